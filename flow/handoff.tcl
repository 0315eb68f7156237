# ============================================================================
# handoff.tcl : hand-off constraints and their timing read-back
# ============================================================================

source flow/lib/stage.tcl

set level   $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set mode    $::env(MODE)
set corners {ss tt ff}
set tiles   {u_tile0 u_tile1 u_tile2 u_tile3}

# physical cells of a layout netlist, which have no timing
set physical_only {TAPCELL_* FILLER* DECAP*}

# Two warnings of the first timing are expected, and it may fall inside a
# reading that is held to no warning. The kit's XOR and XNOR cells lack a
# timing group at FF, and the case value on scan_en stops at the tiles'
# pins, since their views keep the arcs of both modes, which errs on the
# safe side.
suppress_message STA 1122
suppress_message STA 3793

set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# Runs a reading command and holds it to no warning and no error, since a
# constraint or parasitic that does not apply is only warned about.
proc clean_read {text command} {
    set failed [catch {with_output_to_variable output $command} message]
    if {$failed} {
        append output "\n$message"
    }
    set warnings [regexp -all -nocase -line {\m(warning|error)\M} $output]
    verdict [expr {!$failed && !$warnings}] "$text ($warnings warnings[expr {$failed ? ", stopped" : ""}])"
    if {$failed || $warnings} {
        puts [string trim $output]
    }
    return [expr {!$failed}]
}

proc physical {master} {
    foreach pattern $::physical_only {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# With SDC_OUT set, the session resolves the mode's constraints on the final
# database and writes them out, then stops. The port budgets count from the
# mean register clock arrival, which the written file holds as a reference
# pin, so that it reads without the procedures that the constraints source.
if {[info exists ::env(SDC_OUT)]} {
    if {$level eq "srse_top"} {
        read_corner_libraries $::env(SS_LIBS) $::env(FF_LIBS) \
            [list $handoff/srse_tile_ss.lib] [list $handoff/srse_tile_ff.lib]
    } else {
        read_corner_libraries $::env(SS_LIBS) $::env(FF_LIBS) $::env(MACRO_LIBS) $::env(MACRO_LIBS)
    }
    read_db $::env(LEVEL_DIR)/8_final.odb
    read_spef $::env(LEVEL_DIR)/final/$level.spef

    set ::clock_tree_built 1
    clean_read "$mode constraints of $level read on the final database" \
        [list read_sdc constraints/${level}_$mode.sdc]
    set_propagated_clock [all_clocks]
    if {$failures} {
        exit 1
    }
    write_sdc $::env(SDC_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Views and libraries
# ----------------------------------------------------------------------------

set lefs [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
if {$level eq "srse_top"} {
    lappend lefs $handoff/srse_tile.lef
}
read_lefs $::env(TECH_LEF) $lefs

define_corners {*}$corners
foreach corner $corners {
    set libs [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
    if {$level eq "srse_top"} {
        lappend libs $handoff/srse_tile_$corner.lib
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

puts ""
puts "read-back of $level, mode $mode"
puts "netlist      $handoff/$level.v"
read_verilog $handoff/$level.v

# The link stops on a cell without a LEF view, but only warns of a missing
# pin, whose connection it drops, and of a cell without timing.
set linked [expr {![catch {with_output_to_variable link_output {link_design $level}} message]}]
set link_warnings {}
foreach line [split $link_output \n] {
    if {![regexp -nocase {\m(warning|error)\M} $line]} continue
    if {[regexp {master (\S+) has no liberty cell} $line -> master] && [physical $master]} continue
    lappend link_warnings [string trim $line]
}
if {!$linked} {
    lappend link_warnings $message
}
verdict [expr {$linked && ![llength $link_warnings]}] \
    "$level linked without a warning ([llength $link_warnings] left)"
foreach line [lrange $link_warnings 0 9] {
    puts "      $line"
}
if {!$linked} {
    puts "handoff read-back: link failed"
    exit 1
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
puts "instances    [llength [$block getInsts]] of [dict size $masters] cells"

# Every cell but the physical ones has timing, and the blocks' LEF and
# Liberty pins agree bit for bit. The kit's own cells are left to the link,
# since a few of them carry internal Liberty pins (IQ) that their LEF lacks.
proc lef_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend names [$mterm getName]
    }
    lsort $names
}

set untimed {}
set mismatched {}
set db [ord::get_db]
dict for {name count} $masters {
    if {[physical $name]} continue
    set lib_cells [get_lib_cells -quiet */$name]
    if {![llength $lib_cells]} {
        lappend untimed "$name ($count)"
        continue
    }
    set master [$db findMaster $name]
    if {![$master isBlock]} continue
    set lef [lef_pins $master]
    foreach lib_cell $lib_cells {
        if {[lsort [lmap pin [get_lib_pins -of_objects $lib_cell] { get_name $pin }]] ne $lef} {
            lappend mismatched [get_full_name $lib_cell]
        }
    }
}
verdict [expr {![llength $untimed]}] "every cell but fill and taps has timing (untimed: $untimed)"
verdict [expr {![llength $mismatched]}] "block LEF and Liberty pins agree (differ: [lrange $mismatched 0 9])"

# ----------------------------------------------------------------------------
# Tile abstract and timing views
# ----------------------------------------------------------------------------

if {$level eq "srse_top"} {
    set wrong {}
    foreach tile $tiles {
        set inst [$block findInst $tile]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne "srse_tile"} {
            lappend wrong $tile
        }
    }
    verdict [expr {![llength $wrong]}] "[join $tiles ", "] are instances of srse_tile (wrong: $wrong)"

    foreach corner $corners {
        verdict [expr {[llength [get_lib_cells -quiet srse_tile_$corner/srse_tile]] == 1}] \
            "srse_tile has a timing view at [string toupper $corner]"
    }

    # The grid leaves its pins on M6 straps across the whole tile. The
    # abstract also keeps the rail and stripe ends that touch the outline,
    # on lower layers, which are only listed.
    set tile  [$db findMaster srse_tile]
    set width [$tile getWidth]
    set off_edge {}
    set straps [dict create VDD 0 VSS 0]
    set lower [dict create]
    foreach mterm [$tile getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {!$supply} {
                    if {[$box xMax] != $width} { lappend off_edge $name }
                } elseif {$layer ne "M6"} {
                    dict set lower $name $layer 1
                } elseif {[$box xMin] == 0 && [$box xMax] == $width} {
                    dict incr straps $name
                }
            }
        }
    }
    verdict [expr {[$tile isBlock]}] "srse_tile abstract is a block"
    verdict [expr {![llength $off_edge]}] \
        "signal pins on the east edge ([llength [lef_pins $tile]] pins, off the edge: [lrange [lsort -unique $off_edge] 0 9])"
    verdict [expr {[dict size $straps] == 2 && [dict get $straps VDD] && [dict get $straps VSS]}] \
        "supply pins VDD and VSS on M6 straps across the tile ([join [lmap {name count} $straps { format "%s %d" $name $count }] ", "])"
    dict for {name layers} $lower {
        puts "note  $name also has edge shapes on [join [lsort [dict keys $layers]] ", "]"
    }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the corners' files hold the same
# extraction and differ only in the libraries that time them.
foreach corner $corners {
    clean_read "parasitics at [string toupper $corner]" \
        [list read_spef -corner $corner $handoff/${level}_$corner.spef]
}

# A driver whose net has no load, such as a full adder's unused carry, has
# nothing to annotate.
proc loaded {name} {
    set name [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed 0
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    if {[loaded $name]} {
        lappend unannotated $name
    }
}
set counted [regexp {Found (\d+) unannotated} $annotation -> total]
verdict [expr {$counted && $total == $listed}] "annotation report read ($listed drivers listed)"
verdict [expr {![llength $unannotated]}] \
    "every loaded driver has parasitics ([llength $unannotated] without[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}])"

set constrained [clean_read "$mode constraints" [list read_sdc $handoff/${level}_$mode.sdc]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Worst path of one side at one corner, as {slack start end}
proc worst_path {side corner} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

if {$constrained} {
    set rows {}
    set untimed_checks {}
    foreach corner $corners {
        foreach side {max min} check {setup hold} {
            set path [worst_path $side $corner]
            if {![llength $path]} {
                lappend untimed_checks "$check [string toupper $corner]"
                continue
            }
            lassign $path slack start end
            lappend rows [format "%-6s %-6s %-6s %10.1f  %s -> %s" \
                $mode [string toupper $corner] $check $slack $start $end]
        }
    }
    verdict [expr {![llength $untimed_checks]}] \
        "setup and hold paths at every corner (none: [join $untimed_checks ", "])"

    puts ""
    puts [format "%-6s %-6s %-6s %10s  %s" mode corner check "slack (ps)" "worst path"]
    puts [string repeat - 100]
    puts [join $rows \n]
    puts ""
}

if {$failures} {
    puts "handoff read-back: $failures failure(s)"
    exit 1
}
puts "handoff read-back: pass"
