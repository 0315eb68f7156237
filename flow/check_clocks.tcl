# ============================================================================
# check_clocks.tcl : holds a level's clock tree to its latency limits
# ============================================================================

source flow/lib/stage.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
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

# The limits have no default, since the sign-off limits do not state them.
proc limit {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set: the clock limits have no default"
    }
    return $::env($name)
}

set skew_limit    [limit CLOCK_SKEW_PS]
set latency_limit [limit CLOCK_LATENCY_PS]

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

# The top sees each tile through the tile's view of the same corner.
if {$level eq "srse_top"} {
    lassign $::env(TILE_VIEWS) tile_lef tile_ss tile_tt tile_ff
    set macro_libs [dict get [dict create SS $tile_ss TT $tile_tt FF $tile_ff] $corner]
    set macro_kind "tile"
} else {
    set macro_libs $::env(MACRO_LIBS)
    set macro_kind "SRAM"
}
read_libraries $::env(${corner}_LIBS) $macro_libs
read_db $::env(DB)
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Clock wires are priced on M5, where the tree runs, as in the flow's stages.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "level $level, corner $corner, database $::env(DB)"

# ----------------------------------------------------------------------------
# Latency at the clock pins
# ----------------------------------------------------------------------------

# least, greatest and mean of a list
proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Latency is the arrival of the rising clock edge at a sink, with the
# constraints' derates. The minimum is the earliest early arrival and the
# maximum the latest late one. Skew and the macro lead compare late arrivals
# only, so that the derates do not widen them.
puts ""
puts [format "%-9s %-9s %6s %9s %9s %9s %9s" clock sinks count "min (ps)" "max (ps)" "mean (ps)" "skew (ps)"]
puts [string repeat - 67]

# macro instances
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set blocks [$inst getName] 1
    }
}

set results {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set root_nets [lmap port [get_property $clock sources] { get_property [get_nets -of_objects $port] full_name }]

    # sinks by kind, clock gates left out
    set groups [dict create register {} $macro_kind {}]
    set on_root 0
    foreach pin [all_registers -rise_clock $name -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_clock_gate]} continue
        set kind [expr {[dict exists $blocks [get_property $cell full_name]] ? $macro_kind : "register"}]
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        dict lappend groups $kind [list [get_property $pin full_name] $early $late]
        if {[get_property [get_property $pin net] full_name] in $root_nets} { incr on_root }
    }

    dict for {kind sinks} $groups {
        if {![llength $sinks]} continue
        lassign [spread [lmap sink $sinks { lindex $sink 1 }]] early_min
        lassign [spread [lmap sink $sinks { lindex $sink 2 }]] late_min late_max late_mean
        dict set results $name $kind [dict create count [llength $sinks] min $early_min \
            max $late_max mean $late_mean skew [expr {$late_max - $late_min}] sinks $sinks]
        puts [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $name $kind [llength $sinks] \
            $early_min $late_max $late_mean [expr {$late_max - $late_min}]]
    }
    dict set results $name on_root $on_root
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

puts ""
dict for {name result} $results {
    if {![dict exists $result register]} {
        verdict 0 "$name reaches no register"
        continue
    }
    set registers [dict get $result register]

    # Before the tree the clock port's net reaches the registers directly.
    verdict [expr {[dict get $result on_root] == 0}] \
        "$name has a built tree ([dict get $result on_root] register clock pins on the clock port's net)"
    verdict [expr {[dict get $registers skew] <= $skew_limit}] \
        [format "%s register skew %.1f ps (at most %s)" $name [dict get $registers skew] $skew_limit]
    verdict [expr {[dict get $registers max] <= $latency_limit}] \
        [format "%s register latency %.1f to %.1f ps (at most %s)" $name \
            [dict get $registers min] [dict get $registers max] $latency_limit]

    # The macros' branch is built early, so each macro's clock pin must lead
    # the registers' mean latency by an amount within the window.
    if {![dict exists $result $macro_kind]} continue
    lassign [limit MACRO_LEAD_PS] lead_low lead_high
    set mean [dict get $registers mean]
    set leads [lmap sink [dict get $result $macro_kind sinks] { expr {$mean - [lindex $sink 2]} }]
    lassign [spread $leads] lead_min lead_max
    verdict [expr {$lead_min >= $lead_low && $lead_max <= $lead_high}] \
        [format "%s %s clock pins lead the registers by %.1f to %.1f ps (%s to %s)" \
            $name $macro_kind $lead_min $lead_max $lead_low $lead_high]
}

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

set summary [cell_summary]
puts [format "info  %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" [dict get $summary cells] \
    [dict get $summary slvt_pct] [dict get $summary lvt_pct] [dict get $summary rvt_pct]]

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
