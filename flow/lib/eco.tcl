# ============================================================================
# eco.tcl : edits on a routed level for the last slew and clock misses
# ============================================================================

# ----------------------------------------------------------------------------
# Finding the misses
# ----------------------------------------------------------------------------

# Load pins over their slew limit in the present timing, from the violator
# report, as a list of {pin slew limit}.
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend found [list $pin $slew $limit]
        }
    }
    return $found
}

# Register clock pins whose slew is over the limit, worst first, as a list of
# {pin slew}.
proc clock_pins_over {limit} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $limit} {
            lappend found [list [get_full_name $pin] $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Location of a pin's instance in microns, or of the port for a top pin.
proc pin_location {pin} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL"} {
        set box [[$iterm getInst] getBBox]
    } else {
        set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# The leaf clock nets below the same clock gate or root as a net: the tree
# is walked up through buffers and inverters to the first other driver, and
# down again to the nets that drive register clock pins and no bank.
proc tree_root {net} {
    while 1 {
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} { return $net }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match BUF* $master] && ![string match INV* $master]} { return $net }
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        set net [get_nets -of_objects $input]
    }
}

proc tree_leaves {root} {
    set leaves {}
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set registers 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend todo [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[string match fakeram* $master]} {
                set registers -1000000
            } else {
                incr registers
            }
        }
        # Nets of the bank branch, which leads on purpose, are left out.
        if {$registers > 0} { lappend leaves $net }
    }
    return $leaves
}

# Moves a register clock pin to the leaf net of its own tree whose driver
# is nearest to it, where the wire to its present leaf runs far (round a
# bank): the leaves of one tree are balanced, and the new wire is short.
proc rehang_clock_pin {pin} {
    set block [ord::get_db_block]
    set net [get_nets -of_objects [get_pins $pin]]
    lassign [pin_location $pin] x y
    set best ""
    set best_distance 1e9
    foreach leaf [tree_leaves [tree_root $net]] {
        set driver [lindex [get_pins -of_objects $leaf -filter "direction == output"] 0]
        lassign [pin_location [get_full_name $driver]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "" || [get_full_name $best] eq [get_full_name $net]} {
        puts "eco: $pin keeps its leaf [get_full_name $net]"
        return 0
    }
    set old_net [$block findNet [get_full_name $net]]
    set new_net [$block findNet [get_full_name $best]]
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $new_net
    # Both nets are routed anew.
    foreach routed [list $old_net $new_net] {
        set wire [$routed getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts [format "eco: %s from %s to %s, whose driver is %.1f um away" \
        $pin [get_full_name $net] [get_full_name $best] $best_distance]
    return 1
}

# Routes a net again, first and within the given length, where its wire
# went far round: the router then gives way to it, not it to the others.
proc reroute_short {pin factor} {
    set block [ord::get_db_block]
    set net [get_nets -of_objects [get_pins $pin]]
    set xs {}
    set ys {}
    foreach p [get_pins -of_objects $net] {
        lassign [pin_location [get_full_name $p]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set limit [expr {max(10.0, $factor * $span)}]
    set_net_routing -max_length $limit $net
    set dbnet [$block findNet [get_full_name $net]]
    set wire [$dbnet getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts [format "eco: %s routed again within %.1f um (pins span %.1f um)" [get_full_name $net] $limit $span]
    return 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc report_eco {label clock_limit} {
    set slews [slew_violators]
    set clocks [clock_pins_over $clock_limit]
    puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d pins over their slew limit, %d clock pins over %.0f ps" \
        $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] [llength $slews] [llength $clocks] $clock_limit]
    foreach entry [lrange $slews 0 9] { puts "  slew  $entry" }
    foreach entry [lrange $clocks 0 9] { puts "  clock $entry" }
}
