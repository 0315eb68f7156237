# ============================================================================
# scan.tcl : scan flop swap and chain stitching by database edit
# ============================================================================

# ----------------------------------------------------------------------------
# Flop classes
# ----------------------------------------------------------------------------

# The netlist is flat, so the synchronizers are known by their instance names,
# u_*_reset_sync for srse_reset_sync and u_*_sync for srse_sync.
proc is_reset_sync_flop {name} {
    string match "*reset_sync.stage*" $name
}

proc is_sync_first_stage {name} {
    expr {[string match "*_sync.stage1*" $name] && ![is_reset_sync_flop $name]}
}

proc is_scan_flop {inst} {
    string match "SDFH*" [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replaces every DFFHQNx<n> by SDFHx<n> of the same threshold, with SE on the
# scan enable net. Both have QN, so the data polarity stays. Until the chains
# are stitched by location after placement, each SI reads its own QN, which
# holds the pin at a defined value and adds no port load. The reset
# synchronizers stay plain flops and off the chains, so that shifting never
# resets the design.
proc swap_scan_flops {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "scan enable net $scan_enable not found"
    }
    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $old_master -> drive vt]} continue
        set name [$inst getName]
        if {[is_reset_sync_flop $name]} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_scan_loop]
            [$scan_inst findITerm QN] connect $output
        }
        [$scan_inst findITerm SI] connect $output
        incr swapped
    }
    puts "scan swap: $swapped flops, $kept reset synchronizer flops kept"
    return $swapped
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock
# gates, so that gated branches count as their root clock.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "ICG*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Orders flops in a band as a serpentine of rows about 10 um tall. The number
# of rows is even, so a chain starts and ends at the band's east end, near
# the pins of the tile.
proc serpentine {flops} {
    set ys [lmap entry $flops { lindex $entry 2 }]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set rows [expr {max(2, 2 * int(round(($y_high - $y_low) / 20.0)))}]
    set pitch [expr {($y_high - $y_low) / $rows + 1e-6}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set members {}
        foreach entry $flops {
            set index [expr {min($rows - 1, int(([lindex $entry 2] - $y_low) / $pitch))}]
            if {$index == $row} { lappend members $entry }
        }
        set direction [expr {$row % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real -index 1 $direction $members]
    }
    return $order
}

# The first stage of a synchronizer samples an asynchronous input and may go
# metastable at capture, so it must not drive a scan output. Where a chain
# would end on one, the last other flop moves to the end.
proc keep_sync_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position > 0 && [is_sync_first_stage [[lindex $chain $position 0] getName]]} {
        incr position -1
    }
    if {$position == $last} {
        return $chain
    }
    set moved [lrange $chain [expr {$position + 1}] end]
    return [concat [lrange $chain 0 $position-1] $moved [list [lindex $chain $position]]]
}

# Connects a port's bit to a net, creating the net for an unconnected input.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan]
        $bterm connect $net
    }
    return $net
}

# Removes the tie and buffers that held an output port at a constant, then
# lets the port read the given net.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    $bterm disconnect
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads   {}
        set drivers {}
        foreach iterm [$old_net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lappend drivers [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        if {[llength $loads] || [llength $drivers] != 1} break
        set driver [lindex $drivers 0]
        set master [[$driver getMaster] getName]
        set next "NULL"
        if {[regexp {^(BUF|HB)} $master]} {
            set next [[$driver findITerm A] getNet]
        } elseif {![string match "TIE*" $master]} {
            break
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
    }
    $bterm connect $net
}

# A buffer next to an output pin, driven by the given net. A chain may end
# far from its pin, and the buffer keeps the port's drive and slew the same
# for every chain, also under the load of the next level's wire.
proc port_buffer {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    regsub -all {[][]} $name _ base
    set buffer [odb::dbInst_create $block $master ${base}buffer]
    set output [odb::dbNet_create $block ${base}buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    set pin  [$bterm getBBox]
    set die  [$block getDieArea]
    set x [expr {min(max([$pin xMin], [$die xMin]), [$die xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$die yMin]), [$die yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Stitches the scan flops of one clock domain into chains on the listed port
# bits. Each chain takes an equal share of the flops by height, in a
# serpentine.
proc stitch_scan_chains {clock bits} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {[clock_root [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / $units}] [expr {$y / $units}]]
    }
    set flops [lsort -real -index 2 $flops]
    set total [llength $flops]
    set count [llength $bits]
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set chain [keep_sync_off_end [serpentine [lrange $flops $first $last]]]
        set bit [lindex $bits $index]

        set net [port_net "scan_in\[$bit\]"]
        foreach entry $chain {
            set inst [lindex $entry 0]
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $net
            set net [[$inst findITerm QN] getNet]
        }
        drive_port "scan_out\[$bit\]" [port_buffer "scan_out\[$bit\]" $net]
        lappend lengths [llength $chain]
    }
    puts "scan chains on $clock: $total flops, lengths $lengths"
    return $lengths
}
