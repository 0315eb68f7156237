# ============================================================================
# check_final.tcl : holds a routed level to the continuous-integration gate
# ============================================================================

source flow/lib/stage.tcl

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set failures  0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# A miss passes only where signoff/pending (or PENDING) lists it for this
# level.
set pending {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)} $line -> key]} {
        lappend pending $key
    }
}
close $file

proc listed {check} {
    expr {"$::level:$check" in $::pending}
}

proc miss {ok check text} {
    if {$ok} {
        verdict 1 $text
    } elseif {[listed $check]} {
        puts "open  $text (listed as $::level:$check)"
    } else {
        verdict 0 "$text (not listed in signoff/pending)"
    }
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------

if {$level eq "srse_top"} {
    lassign $::env(TILE_VIEWS) tile_lef tile_ss tile_tt tile_ff
    read_corner_libraries $::env(SS_LIBS) $::env(FF_LIBS) [list $tile_ss] [list $tile_ff]
} else {
    read_corner_libraries $::env(SS_LIBS) $::env(FF_LIBS) $::env(MACRO_LIBS) $::env(MACRO_LIBS)
}
read_db $level_dir/8_final.odb
set ::clock_tree_built 1

# A constraint whose objects match nothing leaves a warning in the reading.
proc read_mode {mode} {
    with_output_to_variable text [list read_sdc constraints/${::level}_${mode}.sdc]
    set empty [regexp -all -line {not found|does nothing} $text]
    verdict [expr {$empty == 0}] "$mode constraints match their objects ($empty warnings)"
    if {$empty} { puts $text }
}
read_mode func
set_propagated_clock [all_clocks]
read_spef $level_dir/final/$level.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The scan input of each chain's first flop, or of a tile, is untimed in
# functional mode, where the paths from scan_in are held off, and timed in
# shift mode.
proc from_scan_port {pin_name} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[string match "scan_in*" [$bterm getName]]} { return 1 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {([string match "*/SI" $pin] || [string match "*/scan_in*" $pin]) && [from_scan_port $pin]} continue
    lappend unconstrained $pin
}
verdict [expr {![llength $unconstrained]}] \
    "no unconstrained endpoint but the chains' first scan inputs ([llength $unconstrained] left: [lrange $unconstrained 0 4])"

# ----------------------------------------------------------------------------
# Macros, supply and wiring
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set illegal {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal [$inst getName]
    }
}
verdict [expr {![llength $illegal]}] "macros fixed inside the core (illegal: $illegal)"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $floating]}] \
    "every supply pin connected ([llength $floating] unconnected[expr {[llength $floating] ? ", first [lindex $floating 0]" : ""}])"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict [expr {$unrouted == 0}] "every signal net routed ($unrouted without wires)"
set faults [check_wiring]
miss [expr {$faults == 0}] routing "wiring without opens ($faults faults)"

# The last routing of each level is its ECO stage.
set route_stage 7_eco
set route_log [open $level_dir/$route_stage.log]
set violations ""
foreach line [split [read $route_log] "\n"] {
    regexp {^router violations (\d+)} $line -> violations
}
close $route_log
if {$violations eq ""} {
    verdict 0 "router violation count found in $route_stage.log"
} else {
    miss [expr {$violations == 0}] routing "no router violation ($violations left)"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc worst_slack {kind} {
    with_output_to_variable text [list report_worst_slack -$kind -digits 1]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst $kind slack in: $text"
    }
    return $slack
}
set setup [worst_slack max]
set hold  [worst_slack min]
miss [expr {$setup >= 0}] slack "setup slack $setup ps over both corners"
miss [expr {$hold >= 0}]  slack "hold slack $hold ps over both corners"

set summary [cell_summary]
verdict [expr {[dict get $summary slvt_pct] <= 25.0}] \
    [format "SLVT share %.1f%% (at most 25%%)" [dict get $summary slvt_pct]]

# The shift constraints are read last, for their objects alone.
read_mode shift

if {$failures} {
    puts "final check: $failures failure(s)"
    exit 1
}
puts "final check: pass"
