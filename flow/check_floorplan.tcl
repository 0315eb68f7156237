# ============================================================================
# check_floorplan.tcl : holds a placed level to its floorplan and scan targets
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/floorplan.tcl

set level $::env(LEVEL)
read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
if {$level eq "srse_top"} {
    read_lef [lindex $::env(TILE_VIEWS) 0]
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / $units}]
set die_y [expr {[$die yMax] / $units}]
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

proc box_um {box} {
    global units
    list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
         [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]
}

# Pin boxes, layers and names of the ports that match the patterns.
proc pins_of {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set hit 0
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
        }
        if {!$hit} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list $name [[$box getTechLayer] getName] {*}[box_um $box]]
            }
        }
    }
    return $found
}

proc layer_index {name} {
    expr {[string range $name 1 end]}
}

# ----------------------------------------------------------------------------
# Macros, halos and orientations
# ----------------------------------------------------------------------------

set halo 2.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set intruders 0
set macro_boxes [lmap inst $macros { box_um [$inst getBBox] }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 1e-3 && $x0 < $mx1 + $halo - 1e-3 &&
            $y1 > $my0 - $halo + 1e-3 && $y0 < $my1 + $halo - 1e-3} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "no cell within the $halo um halo of a macro ($intruders found)"

set unplaced 0
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { incr unplaced }
}
verdict [expr {$unplaced == 0}] "macros fixed in place ($unplaced not fixed)"

if {$level eq "srse_tile"} {
    # A bank's pins lie on its west edge in R0 and on its east edge in MY. The
    # strip beside the pin edge, as tall as the bank, must be free of macros
    # for a channel of at least 14 um after both halos.
    set least_channel [expr {14.0 + 2 * $halo}]
    set blocked {}
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        switch [$inst getOrient] {
            R0 { set strip [list [expr {$x0 - $least_channel}] $y0 $x0 $y1] }
            MY { set strip [list $x1 $y0 [expr {$x1 + $least_channel}] $y1] }
            default { lappend blocked "[$inst getName] [$inst getOrient]"; continue }
        }
        lassign $strip sx0 sy0 sx1 sy1
        set free [expr {$sx0 >= -1e-3 && $sx1 <= $die_x + 1e-3}]
        foreach box $macro_boxes {
            lassign $box mx0 my0 mx1 my1
            if {$mx1 > $sx0 + 1e-3 && $mx0 < $sx1 - 1e-3 && $my1 > $sy0 + 1e-3 && $my0 < $sy1 - 1e-3} {
                set free 0
            }
        }
        if {!$free} { lappend blocked [$inst getName] }
    }
    verdict [expr {[llength $macros] == 28 && ![llength $blocked]}] \
        "28 banks with pins facing a channel of $least_channel um ([llength $macros] banks; blocked: $blocked)"

    # Tap banks 0 to 7 face each other across the tap channel, and 8 to 11
    # face the east strip.
    set wrong {}
    foreach inst $macros {
        if {[regexp {u_tap_u([0-9]+)} [$inst getName] -> user]} {
            set expected [expr {$user >= 4 && $user < 8 ? "R0" : "MY"}]
            if {[$inst getOrient] ne $expected} { lappend wrong [$inst getName] }
        }
    }
    verdict [expr {![llength $wrong]}] "tap banks face the tap channel and the east strip (wrong: $wrong)"

    # The outline frozen with the RTL
    set frozen [expr {abs($die_x - 292.464) < 1e-3 && abs($die_y - 282.96) < 1e-3}]
    verdict $frozen [format "outline %.3f x %.3f um (frozen at 292.464 x 282.960)" $die_x $die_y]
    set aspect [expr {max($die_x, $die_y) / min($die_x, $die_y)}]
    verdict [expr {$aspect <= 1.10}] [format "aspect ratio %.3f (at most 1.10)" $aspect]
} else {
    # West tiles in R0 against the west edge, east tiles in MY against the east edge.
    set wrong {}
    foreach {name orient side} {u_tile0 R0 west u_tile1 R0 west u_tile2 MY east u_tile3 MY east} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { lappend wrong "$name missing"; continue }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set flush [expr {$side eq "west" ? abs($x0) < 1e-3 : abs($x1 - $die_x) < 1e-3}]
        if {[$inst getOrient] ne $orient || !$flush} { lappend wrong "$name [$inst getOrient] $x0" }
    }
    verdict [expr {![llength $wrong]}] "tile orientations and edges ($wrong)"

    lassign [box_um [[$block findInst u_tile1] getBBox]] sx0 sy0 sx1 south_top
    lassign [box_um [[$block findInst u_tile0] getBBox]] nx0 north_bottom nx1 ny1
    lassign [box_um [[$block findInst u_tile2] getBBox]] ex0 ey0 ex1 ey1
    set channel [expr {$north_bottom - $south_top}]
    set spine   [expr {$ex0 - $sx1}]
    verdict [expr {$channel >= 0 && $channel <= 10.0}] [format "channel between tile rows %.2f um (at most 10)" $channel]
    verdict [expr {$spine >= 60.0 && $spine <= 80.0}] [format "spine %.2f um (60 to 80)" $spine]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set utilization [core_utilization]
if {$level eq "srse_tile"} {
    verdict [expr {abs($utilization - 66.0) <= 1.0}] [format "utilization %.2f%% (66 +- 1)" $utilization]
} else {
    # At the top the rows lie in the spine alone, so this is the spine's share.
    lassign [instance_areas] cell_area macro_area
    set core [$block getCoreArea]
    set rows_area [expr {[$core dx] * double([$core dy]) / $units / $units}]
    puts [format "info  spine rows %.0f um2, cells %.0f um2, %.1f%% used" \
        $rows_area $cell_area [expr {100.0 * $cell_area / $rows_area}]]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set top_layer [expr {$level eq "srse_tile" ? 6 : 7}]
set high {}
foreach pin [pins_of {*}] {
    if {[layer_index [lindex $pin 1]] > $top_layer} { lappend high [lindex $pin 0] }
}
verdict [expr {![llength $high]}] "signal pins at or below M$top_layer ([llength $high] above)"

set supply_top [expr {$level eq "srse_tile" ? 6 : 9}]
set high_supply 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set layer [$via getTopLayer]
            }
            if {[layer_index [$layer getName]] > $supply_top} { incr high_supply }
        }
    }
}
verdict [expr {$high_supply == 0}] "supply wires at or below M$supply_top ($high_supply above)"

if {$level eq "srse_tile"} {
    set off_edge {}
    foreach pin [pins_of {*}] {
        lassign $pin name layer x0 y0 x1 y1
        if {abs($x1 - $die_x) > 1e-3} { lappend off_edge $name }
    }
    verdict [expr {![llength $off_edge]}] "all signal pins on the east edge ([llength $off_edge] elsewhere: [lrange $off_edge 0 4])"

    # Pin bands from north to south.
    proc band {patterns} {
        set ys [lmap pin [pins_of $patterns] { expr {([lindex $pin 3] + [lindex $pin 5]) / 2} }]
        list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
    }
    lassign [band {gw_* cfg_* ctl_*}] north_low north_high
    lassign [band {tr_*}]             middle_low middle_high
    lassign [band {cor_* scan_*}]     south_low south_high
    lassign [band {core_clk}]         clock_y
    verdict [expr {$north_low > $middle_high && $middle_low > $south_high}] \
        [format "pin order gw_/cfg_/ctl_ %.1f-%.1f, tr_ %.1f-%.1f, cor_/scan_ %.1f-%.1f" \
            $north_low $north_high $middle_low $middle_high $south_low $south_high]
    verdict [expr {$clock_y > $middle_low && $clock_y < $middle_high}] \
        [format "core_clk at %.1f among the tr_ pins" $clock_y]
} else {
    set spine_west [lindex [box_um [[$block findInst u_tile1] getBBox]] 2]
    set spine_east [lindex [box_um [[$block findInst u_tile3] getBBox]] 0]
    foreach {patterns edge} {{in_* apb_*} south {res_*} north} {
        set wrong {}
        foreach pin [pins_of $patterns] {
            lassign $pin name layer x0 y0 x1 y1
            set on_edge [expr {$edge eq "south" ? abs($y0) < 1e-3 : abs($y1 - $die_y) < 1e-3}]
            if {!$on_edge || $x0 < $spine_west || $x1 > $spine_east} { lappend wrong $name }
        }
        verdict [expr {![llength $wrong]}] "$patterns on the $edge edge of the spine ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
    }

    # Edge pins stand clear of the supply straps on their layer, whose via
    # pads reach the die edge: at least the clearance in x from a strap that
    # lies within a micron of the pin in y.
    set clearance 0.2
    set straps {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                dict lappend straps [[$box getTechLayer] getName] [box_um $box]
            }
        }
    }
    set close {}
    foreach pin [pins_of {*}] {
        lassign $pin name layer x0 y0 x1 y1
        if {![dict exists $straps $layer]} continue
        foreach strap [dict get $straps $layer] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 - $clearance < $x1 - 1e-4 && $x0 + 1e-4 < $sx1 + $clearance
                && $sy0 - 1.0 < $y1 && $y0 < $sy1 + 1.0} {
                lappend close $name
                break
            }
        }
    }
    verdict [expr {![llength $close]}] \
        "edge pins $clearance um or more from the supply straps on their layer ([llength $close] closer: [lrange $close 0 4])"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

source flow/lib/scan.tcl

# Only the reset synchronizer flops stay plain.
set scan_flops {}
set plain_other {}
set plain_sync 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} {
        lappend scan_flops $inst
    } elseif {[string match "DFF*" $master]} {
        if {[is_reset_sync_flop [$inst getName]]} {
            incr plain_sync
        } else {
            lappend plain_other [$inst getName]
        }
    }
}
verdict [expr {[llength $scan_flops] > 0 && ![llength $plain_other]}] \
    "scan flops in place ([llength $scan_flops] scan, $plain_sync reset synchronizer, [llength $plain_other] other plain)"

# The loads and scan output ports that a net reaches, through buffers and
# inverters that repair may have put on it.
proc net_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    list $loads $ports
}

# The scan flops whose SI a net reaches, and the scan output ports.
proc scan_loads {net} {
    lassign [net_loads $net] loads ports
    set inputs {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
            lappend inputs $inst
        }
    }
    list $inputs $ports
}

# Walks a chain from its scan_in port bit and returns the flops in order and
# the error that ended the walk, if any.
proc walk_chain {bit} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "scan_in\[$bit\] unconnected"]
    }
    set net [$bterm getNet]
    set chain {}
    while {1} {
        lassign [scan_loads $net] inputs ports
        if {[llength $inputs] == 0 && [llength $ports] == 1} {
            if {[lindex $ports 0] ne "scan_out\[$bit\]"} {
                return [list $chain "ends on [lindex $ports 0]"]
            }
            return [list $chain ""]
        }
        if {[llength $inputs] + [llength $ports] != 1} {
            return [list $chain "[llength $inputs] SI pins and [llength $ports] ports after [llength $chain] flops"]
        }
        set inst [lindex $inputs 0]
        if {[llength $chain] > 2000} {
            return [list $chain "longer than 2000 flops"]
        }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
}

if {$level eq "srse_tile"} {
    set chain_plan {core_clk {0 1 2 3 4 5 6 7 8 9 10 11}}
} else {
    set chain_plan {core_clk {48 49 50 51 52 53 54 55 56 57 58 59 60 61 62} apb_pclk {63}}
}

set on_chain {}
set lengths {}
set broken {}
set mixed {}
set sync_ends {}
foreach {clock bits} $chain_plan {
    foreach bit $bits {
        lassign [walk_chain $bit] chain error
        lappend lengths [llength $chain]
        if {$error ne ""} { lappend broken "chain $bit: $error" }
        foreach inst $chain {
            dict incr on_chain [$inst getName]
            set root [clock_root [$inst findITerm CLK]]
            if {$root ne $clock} { lappend mixed "chain $bit: [$inst getName] on $root" }
        }
        if {[llength $chain] && [is_sync_first_stage [[lindex $chain end] getName]]} {
            lappend sync_ends "chain $bit"
        }
    }
}
set missing 0
foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]] || [dict get $on_chain [$inst getName]] != 1} {
        incr missing
    }
}
puts "info  chain lengths $lengths"
verdict [expr {![llength $broken]}] "chains run from scan_in to scan_out ([llength $broken] broken: [lrange $broken 0 3])"
verdict [expr {$missing == 0}] "every scan flop on exactly one chain ($missing not)"
verdict [expr {[tcl::mathfunc::max {*}$lengths] <= 2000}] \
    "at most 2,000 flops a chain (longest [tcl::mathfunc::max {*}$lengths], shortest [tcl::mathfunc::min {*}$lengths])"
verdict [expr {![llength $mixed]}] "one clock domain a chain ([llength $mixed] flops elsewhere: [lrange $mixed 0 3])"
verdict [expr {![llength $sync_ends]}] "no chain ends on a synchronizer's first stage ($sync_ends)"

# The tiles' chains pass through the top: scan_in[12t+i] feeds u_tile<t>
# scan_in[i], and its scan_out[i] drives scan_out[12t+i].
if {$level eq "srse_top"} {
    set wrong {}
    foreach tile {0 1 2 3} {
        set inst [$block findInst u_tile$tile]
        for {set i 0} {$i < 12} {incr i} {
            set bit [expr {12 * $tile + $i}]
            lassign [net_loads [[$block findBTerm "scan_in\[$bit\]"] getNet]] loads ports
            set names [lmap iterm $loads { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
            if {$names ne [list [list u_tile$tile "scan_in\[$i\]"]]} { lappend wrong "in $bit" }
            lassign [net_loads [[$inst findITerm "scan_out\[$i\]"] getNet]] loads ports
            if {[llength $loads] || $ports ne [list "scan_out\[$bit\]"]} { lappend wrong "out $bit" }
        }
    }
    verdict [expr {![llength $wrong]}] "tile chains on scan ports 0 to 47 ([llength $wrong] wrong: [lrange $wrong 0 3])"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
