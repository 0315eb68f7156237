# ============================================================================
# stage.tcl : libraries, stage databases and stage reports
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells go first, since the first Liberty file sets the units (ps, fF).
proc read_libraries {cell_libs macro_libs} {
    foreach lib [concat $cell_libs $macro_libs] {
        read_liberty $lib
    }
}

# The slow corner for setup and the fast one for hold, from the clock tree on.
proc read_corner_libraries {slow_libs fast_libs slow_macro_libs fast_macro_libs} {
    define_corners ss ff
    foreach lib [concat $slow_libs $slow_macro_libs] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $fast_libs $fast_macro_libs] {
        read_liberty -corner ff $lib
    }
}

proc read_lefs {tech_lef lefs} {
    read_lef $tech_lef
    foreach lef $lefs {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# Reads a stage's database with its constraints and wire values.
proc load_stage {name sdc} {
    read_db $::env(BUILD_DIR)/$name.odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Each stage leaves an .odb for the router and a DEF for OpenROAD and sign-off,
# which cannot read the router's database.
proc save_stage {name} {
    write_db  $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Utilization as sign-off measures it, cells, taps and macros over the core
proc core_utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return [expr {100.0 * $used / $core_area}]
}

# Cell count, area and threshold share of the standard cells, taps left out.
proc cell_summary {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    set area  0.0
    array set flavour {L 0 R 0 SL 0}
    set scan 0
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
            incr flavour($vt)
        }
        if {[string match "SDF*" $name]} { incr scan }
        if {[string match "DFF*" $name]} { incr plain }
    }
    dict create cells $count area $area \
        slvt_pct [expr {$count ? 100.0 * $flavour(SL) / $count : 0.0}] \
        lvt_pct  [expr {$count ? 100.0 * $flavour(L) / $count : 0.0}] \
        rvt_pct  [expr {$count ? 100.0 * $flavour(R) / $count : 0.0}] \
        scan_flops $scan plain_flops $plain
}

proc report_stage {name} {
    set summary [cell_summary]
    puts "stage       $name"
    puts [format "cells       %d" [dict get $summary cells]]
    puts [format "cell_area   %.1f" [dict get $summary area]]
    puts [format "utilization %.2f" [core_utilization]]
    puts [format "vt_share    SLVT %.1f  LVT %.1f  RVT %.1f" \
        [dict get $summary slvt_pct] [dict get $summary lvt_pct] [dict get $summary rvt_pct]]
    puts [format "flops       scan %d  plain %d" [dict get $summary scan_flops] [dict get $summary plain_flops]]
    report_worst_slack -max -digits 1
    report_tns -digits 1
}

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# Least setup slack at any pin of an instance. The inputs count too, since
# the setup checks of a register or a clock gate sit on them: a clock gate's
# output is a clock, whose slack says nothing of its enable.
proc cell_slack {inst} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

# Whether an instance belongs to the clock tree: a clock gate, or a cell
# that drives a clock net. Its threshold sets the tree's latency, which the
# tree step balanced.
proc in_clock_tree {inst} {
    if {[[$inst getMaster] isBlock]} { return 0 }
    if {[get_property [get_cells [$inst getName]] is_clock_gate]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Swaps SLVT cells for their LVT twins, which have the same footprint and
# pins, so that the routing stands, until the share is at most limit_pct.
# Cells of the clock tree keep their threshold, and taps, fillers and decaps,
# which the share leaves out, are never swapped. The others go in the order
# of their setup slack, most first, one at a time with timing brought up to
# date, and a swap that leaves less than margin_ps at any of the cell's pins
# is taken back.
proc recover_slvt {limit_pct margin_ps} {
    set db [ord::get_db]
    set summary [dict get [cell_summary] cells]
    set slvt [expr {round([dict get [cell_summary] slvt_pct] * $summary / 100.0)}]
    set limit [expr {int($limit_pct * $summary / 100.0)}]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match "*_ASAP7_75t_SL" $name]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        if {[in_clock_tree $inst]} continue
        set slack [cell_slack $inst]
        if {$slack >= $margin_ps} {
            lappend candidates [list $inst $slack $name]
        }
    }
    set swapped 0
    set kept 0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        if {$slvt <= $limit} break
        lassign $entry inst slack name
        set twin [$db findMaster [string range $name 0 end-2]L]
        if {$twin eq "NULL" || ![$inst swapMaster $twin]} continue
        if {[cell_slack $inst] < $margin_ps} {
            $inst swapMaster [$db findMaster $name]
            incr kept
            continue
        }
        incr swapped
        incr slvt -1
    }
    puts [format "threshold recovery: %d cells to LVT, %d kept as SLVT, SLVT share %.1f%%" \
        $swapped $kept [dict get [cell_summary] slvt_pct]]
}
