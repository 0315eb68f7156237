# ============================================================================
# clock.tcl : bank clock pins and clock arrival reports
# ============================================================================

# Clock pins of the SRAM banks
proc bank_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst findITerm clk] eq "NULL"} continue
        lappend pins [get_pins [$inst getName]/clk]
    }
    return $pins
}

# Late rising arrival of the clock at a pin, in ps, at one scene
proc clock_arrival {pin_name scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin_name]]
    if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at $pin_name"
    }
    return $late
}

# Mean, least and greatest clock arrival at the registers, from every
# seventh register, which keeps the report short on large levels
proc register_clock_spread {scene} {
    set sinks {}
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[incr count] % 7} continue
        if {[string match "fakeram*" [get_property [$pin instance] ref_name]]} continue
        lappend sinks [clock_arrival [get_full_name $pin] $scene]
    }
    list [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}] \
        [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]
}

proc register_clock_mean {scene} {
    lindex [register_clock_spread $scene] 0
}

# Mean lead of the banks' clock over a given register mean
proc bank_lead {mean scene} {
    set sum 0.0
    set pins [bank_clock_pins]
    foreach pin $pins {
        set sum [expr {$sum + $mean - [clock_arrival [get_full_name $pin] $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# Lead of each bank's clock over the registers' mean
proc report_bank_clocks {scene} {
    lassign [register_clock_spread $scene] mean low high
    set lead {}
    foreach pin [bank_clock_pins] {
        lappend lead [expr {$mean - [clock_arrival [get_full_name $pin] $scene]}]
    }
    puts [format "bank clocks at %s: registers %.1f ps mean, %.1f to %.1f ps, banks %.1f to %.1f ps ahead" \
        $scene $mean $low $high [tcl::mathfunc::min {*}$lead] [tcl::mathfunc::max {*}$lead]]
}

# ----------------------------------------------------------------------------
# Bank branch
# ----------------------------------------------------------------------------

# Takes the banks' clock pins off the clock before the main tree is built, so
# that the tree balances the registers alone. Returns the pins' instances.
proc detach_bank_clocks {} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL"} continue
        $iterm disconnect
        lappend banks $inst
    }
    return $banks
}

# Tree buffers that no clock gate lies ahead of: {instance arrival} pairs
proc ungated_tree_buffers {scene} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "clkbuf_*" [$inst getName]]} continue
        set gated 0
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            if {[string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
                set gated 1
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {!$gated} {
            lappend found [list $inst [clock_arrival [$inst getName]/Y $scene]]
        }
    }
    return $found
}

# Hangs the banks on a tree of their own, fed from the clock port beside the
# main tree's root, and then delays the main tree's trunk with buffers until
# the banks lead the registers' mean by early_ps.
proc build_bank_branch {banks early_ps trunk_master scene} {
    set block [ord::get_db_block]
    set trunk [lindex [lsort -real -index 1 [ungated_tree_buffers $scene]] 0 0]
    set port_net [[$trunk findITerm A] getNet]

    set root [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_master] clkbank_root]
    set branch [odb::dbNet_create $block clkbank]
    $branch setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $branch
    foreach inst $banks {
        [$inst findITerm clk] connect $branch
    }
    lassign [$trunk getLocation] x y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    detailed_placement

    clock_tree_synthesis -clk_nets clkbank \
        -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
        -max_sink_slew 50
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    balance_bank_clocks $banks BUFx4_ASAP7_75t_L $scene

    set lead [bank_lead [register_clock_mean $scene] $scene]
    set added 0
    while {$lead < $early_ps} {
        set buffer [insert_buffer -buffer_cell $trunk_master -load_pins [get_pins [$trunk getName]/A] \
            -buffer_name clktrunk_delay -net_name clktrunk_delay]
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        estimate_parasitics -placement
        set before $lead
        set lead [bank_lead [register_clock_mean $scene] $scene]
        incr added
        if {$lead - $early_ps > ($lead - $before) / 2.0} {
            remove_buffers [list [$buffer getName]]
            estimate_parasitics -placement
            set lead [bank_lead [register_clock_mean $scene] $scene]
            incr added -1
            break
        }
    }
    puts [format "bank branch: %d trunk buffers, banks %.1f ps ahead on average" $added $lead]
}

# The branch's tree spreads the banks by about 30 ps, so that the last bank
# clocked leads the registers by too little at FF. Each bank that arrives
# early gets buffers ahead of its leaf buffer, to within half a buffer's
# delay of the latest bank, and each leaf buffer is then sized to bring its
# bank nearest the banks' mean.
proc balance_bank_clocks {banks buffer_master scene} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set arrivals [lmap inst $banks { clock_arrival [$inst getName]/clk $scene }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "bank clocks before balancing: %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] $latest]
    set added 0
    foreach inst $banks {
        set pin [$inst getName]/clk
        if {[llength [[[$inst findITerm clk] getNet] getITerms]] != 2} {
            error "bank $pin shares its leaf buffer"
        }
        set gap [expr {$latest - [clock_arrival $pin $scene]}]
        # The delay goes ahead of the bank's own leaf buffer, which keeps
        # driving the bank's large clock pin.
        set leaf [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        set location [lmap coordinate [$leaf getLocation] { expr {double($coordinate) / $units} }]
        while {$gap > 0} {
            set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins [$leaf getName]/A] \
                -location $location -buffer_name clkbank_delay -net_name clkbank_delay]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            [[$buffer findITerm A] getNet] setSigType CLOCK
            estimate_parasitics -placement
            set before $gap
            set gap [expr {$latest - [clock_arrival $pin $scene]}]
            incr added
            if {$gap < -($before - $gap) / 2.0} {
                remove_buffers [list [$buffer getName]]
                estimate_parasitics -placement
                set gap [expr {$latest - [clock_arrival $pin $scene]}]
                incr added -1
                break
            }
        }
    }

    # Leaf sizes
    set arrivals [lmap inst $banks { clock_arrival [$inst getName]/clk $scene }]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
               BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set resized 0
    foreach inst $banks {
        set pin [$inst getName]/clk
        set leaf [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        set best [$leaf getMaster]
        set best_error [expr {abs([clock_arrival $pin $scene] - $target)}]
        set original $best
        foreach size $sizes {
            $leaf swapMaster [[ord::get_db] findMaster $size]
            estimate_parasitics -placement
            set error [expr {abs([clock_arrival $pin $scene] - $target)}]
            if {$error < $best_error} {
                set best [$leaf getMaster]
                set best_error $error
            }
        }
        $leaf swapMaster $best
        if {$best ne $original} { incr resized }
    }
    estimate_parasitics -placement
    set arrivals [lmap inst $banks { clock_arrival [$inst getName]/clk $scene }]
    puts [format "bank clocks balanced: %d buffers, %d leaves resized, banks %.1f to %.1f ps" $added $resized \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Register clock pins below a clock net, through tree buffers, at most limit
proc registers_below {net limit} {
    set found {}
    set nets [list $net]
    while {[llength $nets] && [llength $found] < $limit} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match "clkbuf_*" [$inst getName]] || [string match "BUF*" $master]} {
                    set out [$inst findITerm Y]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                } elseif {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set nets $next
    }
    lrange $found 0 [expr {$limit - 1}]
}

proc mean_arrival {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

# A branch behind a clock gate that arrives early against the registers'
# mean gets buffers ahead of the gate's clock pin, one at a time, until it is
# within half a buffer's delay.
proc balance_gated_branches {buffer_master scene} {
    set mean [register_clock_mean $scene]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "ICG*" [[$inst getMaster] getName]]} continue
        set gate [$inst getName]
        set sinks [registers_below [[$inst findITerm GCLK] getNet] 64]
        if {![llength $sinks]} continue
        set gap [expr {$mean - [mean_arrival $sinks $scene]}]
        set added 0
        while {$gap > 0} {
            set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $gate/CLK] \
                -buffer_name clkgate_delay -net_name clkgate_delay]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            [[$buffer findITerm A] getNet] setSigType CLOCK
            estimate_parasitics -placement
            set before $gap
            set gap [expr {$mean - [mean_arrival $sinks $scene]}]
            incr added
            if {$gap < -($before - $gap) / 2.0} {
                remove_buffers [list [$buffer getName]]
                estimate_parasitics -placement
                set gap [expr {$mean - [mean_arrival $sinks $scene]}]
                incr added -1
                break
            }
        }
        puts [format "gated branch %s: %d buffers, %.1f ps from the registers' mean" $gate $added [expr {-$gap}]]
    }
}
