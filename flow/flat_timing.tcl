# ============================================================================
# flat_timing.tcl : srse_top timed flat with the tiles' netlists linked in
# ============================================================================

source flow/lib/stage.tcl

# ----------------------------------------------------------------------------
# Placed netlist and estimated parasitics of one level
# ----------------------------------------------------------------------------

# With EXPORT_DB set, the session writes the netlist of a placed level and its
# wire parasitics as estimated from the placement, and stops. No constraints
# are read, so that nets held constant in one mode are estimated as well.
if {[info exists ::env(EXPORT_DB)]} {
    read_libraries $::env(SS_LIBS) $::env(MACRO_LIBS)
    read_db $::env(EXPORT_DB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
    write_verilog $::env(EXPORT_NETLIST)
    exit
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set corner       $::env(CORNER)
set tile_netlist $::env(TILE_NETLIST)
set top_netlist  $::env(TOP_NETLIST)
set tile_spef    $::env(TILE_SPEF)
set top_spef     $::env(TOP_SPEF)
set clock_tree   $::env(CLOCK_TREE)

set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set modes {func constraints/srse_top_func.sdc shift constraints/srse_top_shift.sdc}

# Each tile's registers must clock with the spine's, within the clock skew
# limit, since the SDC counts the port budgets from the mean over both.
set skew_limit $::env(CLOCK_SKEW_PS)

# physical cells of a layout netlist, which have no timing
set physical_only {TAPCELL_* FILLER* DECAP*}

# output pin timing groups of the kit's Liberty files
suppress_message STA 1212

set missing {}
set unbalanced {}
set violated {}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc title {text} {
    puts ""
    puts [string repeat = 78]
    puts $text
    puts [string repeat = 78]
}

# Worst path of one side (max or min) among those the options select, as
# {slack start end}; empty where none is found.
proc worst_path {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set start [get_property [get_property $end startpoint] full_name]
            set finish [get_property [get_property $end endpoint] full_name]
            set worst [list $slack $start $finish]
        }
    }
    return $worst
}

proc slack_text {path} {
    if {![llength $path]} {
        return "no path"
    }
    set slack [lindex $path 0]
    format "%9.1f%s" $slack [expr {$slack < 0 ? " VIOLATED" : ""}]
}

# Objects for a path option; an empty match is recorded as a missing section.
proc objects {command section patterns} {
    global missing
    set found [$command -quiet $patterns]
    if {![llength $found]} {
        lappend missing "$section: nothing matches $patterns"
    }
    return $found
}

# One table row with the setup and hold paths that the options select.
proc path_row {section label args} {
    global missing
    set setup [worst_path max {*}$args]
    set hold  [worst_path min {*}$args]
    foreach path [list $setup $hold] side {setup hold} {
        if {![llength $path]} { lappend missing "$section: $label, no $side path" }
    }
    puts [format "%-40s %-18s %-18s %s -> %s" $label [slack_text $setup] [slack_text $hold] \
        [lindex $setup 1] [lindex $setup 2]]
}

proc table_head {first} {
    puts [format "%-40s %-18s %-18s %s" $first "setup (ps)" "hold (ps)" "worst setup path"]
    puts [string repeat - 120]
}

# Pin of a name from a report, whose brackets are no pattern
proc pin_named {name} {
    get_pins -quiet [string map {[ \\[ ] \\]} $name]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

read_libraries $::env(${corner}_LIBS) $::env(MACRO_LIBS)
read_verilog $tile_netlist
read_verilog $top_netlist

foreach {mode sdc} $modes {
    link_design srse_top

    # The link keeps an unknown cell as an empty box without timing, so
    # every instance must be a module of the netlists or a Liberty cell.
    set empty {}
    foreach cell [get_cells -hierarchical *] {
        dict lappend by_master [get_property $cell ref_name] $cell
    }
    dict for {master cells} $by_master {
        if {[llength [get_lib_cells -quiet */$master]]} continue
        if {[get_property [lindex $cells 0] is_hierarchical]} continue
        set physical 0
        foreach pattern $physical_only {
            if {[string match $pattern $master]} { set physical 1 }
        }
        if {!$physical} { lappend empty "$master ([llength $cells])" }
    }
    unset by_master
    if {[llength $empty]} {
        error "cells with neither a module nor a Liberty cell: $empty"
    }
    foreach tile $tiles {
        set cell [get_cells -quiet $tile]
        if {![llength $cell] || ![get_property $cell is_hierarchical]} {
            error "$tile is not a linked srse_tile"
        }
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # The tiles in MY are mirror images of the one in R0, so one tile SPEF
    # serves every instance.
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
    if {$tile_spef ne ""} {
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------

    # Once a tree is built, the port budgets count from the mean register
    # latency, which the SDC takes over the tiles' registers too.
    set ::clock_tree_built $clock_tree
    read_sdc $sdc
    if {$clock_tree} {
        set_propagated_clock [all_clocks]
    }

    # The top's constraints know no SRAM, so the tile's derates of the SRAM
    # views, which are typical only, are added here.
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    title "srse_top flat, corner $corner, mode $mode"
    puts "tile netlist  $tile_netlist"
    puts "top netlist   $top_netlist"
    puts "tile SPEF     [expr {$tile_spef eq "" ? "none" : $tile_spef}]"
    puts "top SPEF      [expr {$top_spef eq "" ? "none" : $top_spef}]"
    puts "constraints   $sdc"
    puts "clocks        [expr {$clock_tree ? "propagated" : "ideal"}]"
    with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
    set counts [dict create top 0]
    foreach tile $tiles {
        dict set counts $tile 0
    }
    set clock_counts $counts
    set clock_first {}
    foreach line [split $unannotated \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} continue
        set owner [lindex [split $pin /] 0]
        if {$owner ni $tiles} { set owner top }
        dict incr counts $owner
        set object [pin_named $pin]
        if {[llength $object] && [sta::is_clock [lindex $object 0]]} {
            dict incr clock_counts $owner
            if {![dict exists $clock_first $owner]} { dict set clock_first $owner $pin }
        }
    }
    puts "drivers without parasitics  [join [lmap {owner count} $counts { format "%s %d" $owner $count }] ", "]"
    puts "clock drivers among them    [join [lmap {owner count} $clock_counts { format "%s %d" $owner $count }] ", "]"

    # A clock net without parasitics reads as a wire without delay, which
    # moves every register behind it.
    if {$clock_tree} {
        dict for {owner pin} $clock_first {
            lappend missing "$mode: $owner has [dict get $clock_counts $owner] clock drivers without parasitics, first $pin"
        }
    }

    # ------------------------------------------------------------------------
    # Register clock latency
    # ------------------------------------------------------------------------

    # Late arrival of the rising edge at the register clock pins of the
    # spine and of each tile, clock gates and banks left out
    if {$clock_tree} {
        title "Register clock latency, $corner $mode"
        set latency [dict create spine {}]
        foreach tile $tiles {
            dict set latency $tile {}
        }
        foreach pin [all_registers -rise_clock core_clk -clock_pins] {
            set cell [get_property $pin instance]
            if {[get_property $cell is_clock_gate]} continue
            if {[string match fakeram* [get_property $cell ref_name]]} continue
            set owner [lindex [split [get_property $pin full_name] /] 0]
            if {$owner ni $tiles} { set owner spine }
            dict lappend latency $owner [get_property $pin arrival_max_rise]
        }
        puts [format "%-8s %9s %9s %9s %9s %12s" registers count "min (ps)" "max (ps)" "mean (ps)" "offset (ps)"]
        puts [string repeat - 61]
        set spine_mean {}
        dict for {owner values} $latency {
            if {![llength $values]} {
                lappend missing "$mode: no register clock pin in $owner"
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
            if {$owner eq "spine"} { set spine_mean $mean }
            if {$spine_mean eq ""} {
                set offset ""
            } else {
                set offset [format %.1f [expr {$mean - $spine_mean}]]
            }
            set over [expr {$offset ne "" && abs($offset) > $skew_limit}]
            if {$over} { lappend unbalanced "$mode: $owner registers $offset ps from the spine's mean" }
            puts [format "%-8s %9d %9.1f %9.1f %9.1f %12s%s" $owner [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean $offset \
                [expr {$over ? "  OVER $skew_limit" : ""}]]
        }
    }

    # ------------------------------------------------------------------------
    # Setup and hold
    # ------------------------------------------------------------------------

    title "Setup and hold, $corner $mode"
    puts [format "%-6s %10s %12s %9s" check "WNS (ps)" "TNS (ps)" failing]
    foreach side {max min} check {setup hold} {
        set path [worst_path $side]
        if {![llength $path]} {
            lappend missing "$mode: no $check path"
            continue
        }
        with_output_to_variable text { report_tns -$side -digits 3 }
        regexp {tns \S+ (\S+)} $text -> tns
        set failing [llength [find_timing_paths -path_delay $side -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        puts [format "%-6s %10.1f %12.1f %9d%s" $check [lindex $path 0] $tns $failing \
            [expr {$failing ? "  VIOLATED" : ""}]]
        if {$failing} { lappend violated "$mode: $check $failing endpoints, worst [lindex $path 0] ps" }
    }
    report_checks -path_delay max -group_path_count 1 -fields {cap slew fanout} -digits 1
    report_checks -path_delay min -group_path_count 1 -fields {cap slew fanout} -digits 1

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    # The scan ports are false paths in functional mode.
    title "Ports, $corner $mode"
    table_head "port"
    set port_groups [list \
        -from in_valid/in_first/in_data   [get_ports {in_valid in_first in_data*}] \
        -to   in_ready                    [get_ports in_ready] \
        -from res_ready                   [get_ports res_ready] \
        -to   res_valid/res_last/res_data [get_ports {res_valid res_last res_data*}] \
        -from core_rst_n                  [get_ports core_rst_n] \
        -from "APB inputs"                [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
        -to   "APB outputs"               [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]]
    if {$mode eq "shift"} {
        lappend port_groups \
            -from "scan_in\[0:62\]"           [get_ports {scan_in[*]}  -filter "name != scan_in\[63\]"] \
            -to   "scan_out\[0:62\]"          [get_ports {scan_out[*]} -filter "name != scan_out\[63\]"] \
            -from "scan_in\[63\]"             [get_ports {scan_in[63]}] \
            -to   "scan_out\[63\]"            [get_ports {scan_out[63]}]
    }
    foreach {side label ports} $port_groups {
        if {![llength $ports]} {
            lappend missing "$mode ports: no port $label"
            continue
        }
        path_row "$mode ports" $label $side $ports
    }

    # ------------------------------------------------------------------------
    # Tile boundaries
    # ------------------------------------------------------------------------

    # All tile inputs are captured by a register next to their pin and all
    # outputs are driven by one, so a path through a tile pin joins a
    # register or port of the spine to a register of the tile.
    title "Tile boundaries, $corner $mode"
    table_head "boundary"
    foreach tile $tiles {
        set inputs  [get_pins -quiet $tile/* -filter "direction == input && name != core_clk"]
        set outputs [get_pins -quiet $tile/* -filter "direction == output"]
        if {![llength $inputs] || ![llength $outputs]} {
            lappend missing "$mode: $tile has no pins"
            continue
        }
        path_row $mode "into $tile"    -through $inputs
        path_row $mode "out of $tile"  -through $outputs
    }

    # ------------------------------------------------------------------------
    # Spine to bank
    # ------------------------------------------------------------------------

    # In shift mode every register holds its scan input, so the read path is
    # timed in functional mode only. A request passes the spine edge register
    # (u_xbar.tile_tr_*), the tile's input register (u_port.in_*), the bank
    # address and enable registers and the bank, and its data returns through
    # the bank multiplexer register (u_port.mux_data), the output register
    # (u_port.tr_data) and the spine edge register (u_xbar.return_data).
    if {$mode ne "func"} continue

    title "Spine to bank, $corner $mode"
    table_head "tile and stage"
    foreach tile $tiles {
        set section "$mode $tile spine to bank"
        set request  [objects get_pins  $section [lmap port {tr_req tr_peak tr_user* tr_tap*} { string cat $tile/ $port }]]
        set input    [objects get_cells $section $tile/u_port.in_*]
        set tap_reg  [objects get_cells $section [lmap name {tap_addr tap_ce tap_we} { string cat $tile/u_port. $name * }]]
        set grid_reg [objects get_cells $section [lmap name {grid_addr grid_ce grid_we} { string cat $tile/u_port. $name * }]]
        set tap      [objects get_cells $section $tile/u_tap_u*.u_sram]
        set grid     [objects get_cells $section $tile/u_grid_s*.u_sram]
        set mux      [objects get_cells $section [list $tile/u_port.mux_data* $tile/u_port.mux_req*]]
        set output   [objects get_cells $section [list $tile/u_port.tr_data* $tile/u_port.tr_valid*]]
        set reply    [objects get_pins  $section [list $tile/tr_valid $tile/tr_data*]]
        if {[lsearch -glob $missing "$section:*"] >= 0} continue

        path_row $section "$tile spine edge to input register"    -through $request -to $input
        path_row $section "$tile input to tap bank register"      -from $input -to $tap_reg
        path_row $section "$tile tap bank register to tap bank"   -from $tap_reg -to $tap
        path_row $section "$tile input to grid bank register"     -from $input -to $grid_reg
        path_row $section "$tile grid bank register to grid bank" -from $grid_reg -to $grid
        path_row $section "$tile tap bank to multiplexer"         -from $tap -to $mux
        path_row $section "$tile grid bank to multiplexer"        -from $grid -to $mux
        path_row $section "$tile multiplexer to output register"  -from $mux -to $output
        path_row $section "$tile output register to spine edge"   -from $output -through $reply
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

title "Verdict, $corner"
foreach item $unbalanced {
    puts "CLOCK    $item, over the $skew_limit ps limit"
}
foreach item $violated {
    puts "VIOLATED $item"
}
foreach item $missing {
    puts "MISSING  $item"
}
puts "[llength $violated] checks with negative slack"
puts "[llength $unbalanced] register groups off the spine's clock"
puts "[llength $missing] sections missing"
exit [expr {[llength $missing] || [llength $unbalanced] || [llength $violated] ? 1 : 0}]
