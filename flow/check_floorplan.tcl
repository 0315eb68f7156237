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
    # Grid banks face the lane channels and tap banks the tap channel.
    set wrong {}
    foreach inst $macros {
        set name [$inst getName]
        set orient [$inst getOrient]
        if {[regexp {u_grid_s([01])_a([0-7])} $name -> set antenna]} {
            set expected [expr {$set == 0 ? "MY" : "R0"}]
        } elseif {[regexp {u_tap_u([0-9]+)} $name -> user]} {
            set expected [expr {$user < 6 ? "MY" : "R0"}]
        } else {
            set expected "unknown"
        }
        if {$orient ne $expected} { lappend wrong "$name $orient" }
    }
    verdict [expr {[llength $macros] == 28 && ![llength $wrong]}] \
        "28 banks in their orientations ([llength $macros] banks; wrong: $wrong)"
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
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master]} { incr scan }
    if {[string match "DFF*" $master]} { incr plain }
}
# The tiles' chains pass through the top's scan ports, twelve a tile, so the
# top's own flops share the chains that are left.
set chains [expr {[llength [pins_of {scan_in*}]] - 12 * [llength [lsearch -all -glob [lmap inst $macros { $inst getName }] u_tile*]]}]
set per_chain [expr {$chains > 0 ? int(ceil(double($scan) / $chains)) : $scan}]
verdict [expr {$scan > 0 && $plain == 0}] "scan flops in place ($scan scan, $plain plain)"
verdict [expr {$per_chain <= 2000}] "at most 2,000 flops a chain ($per_chain over $chains chains)"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
