# ============================================================================
# floorplan.tcl : srse_tile outline, macros, pins and taps
# ============================================================================

source flow/srse_tile/setup.tcl

read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design srse_tile
read_sdc $tile_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is frozen with the RTL at 292.464 x 282.96 um (131 rows of
# 2.16 um, 5,416 sites of 0.054 um), so that the tile's views, the top's die
# and its bump grid never move with a resynthesis. The 66% sizing that set it
# stays as a check: cells with 7% of growth for repair, taps and macros must
# still fit the frozen core at 66%.
set width  292.464
set height 282.96
lassign [instance_areas] cell_area macro_area
set utilization 0.66
set cell_growth 1.07
set core_area [expr {($macro_area + $cell_growth * $cell_area) / $utilization}]
if {$core_area > $width * $height} {
    error [format "cells of %.1f um2 and macros of %.1f um2 need %.1f um2 at 66%%, over the frozen %.1f um2" \
        $cell_area $macro_area $core_area [expr {$width * $height}]]
}

# The core must hold the nine macro columns, four channels of at least 14 um
# of rows after the halos, and the east strip, and three stacked grid banks
# over a south strip of tapped rows.
set grid_bank_width  16.72
set grid_bank_height 84.0
set tap_bank_width   33.25
set tap_bank_height  46.8
set bank_gap         2.16
set macro_halo       2.0
set least_channel    [expr {14.0 + 2 * $macro_halo}]
set east_strip       20.0
set macro_columns    [expr {6 * $grid_bank_width + 3 * $tap_bank_width}]
set least_width      [expr {$macro_columns + 4 * $least_channel + $east_strip}]
if {$width < $least_width} {
    error "a core $width um wide does not hold the macro columns and channels ($least_width um)"
}
set grid_stack [expr {3 * $grid_bank_height + 2 * $bank_gap}]
if {$height < $grid_stack + 14.0 + $macro_halo} {
    error "a core $height um tall does not hold three grid banks over a strip of rows"
}
puts [format "outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $width $height $cell_area $macro_area]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The die snaps to the track grid, so the macros follow its real width.
set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Six grid columns and three tap columns stand from west to east, with the
# lane channel in the middle of the grid columns. The west and east bank
# channels hold only the registers of the banks that face them, and the
# width left over the least channel goes to the lane and tap channels, which
# hold the lane and the window unit.
set spare [expr {$width - $least_width}]
set bank_channel $least_channel
set lane_channel [expr {floor(($least_channel + $spare / 2) / 0.054) * 0.054}]
set tap_channel  [expr {floor(($least_channel + $spare / 2) / 0.054) * 0.054}]

# ----------------------------------------------------------------------------
# Grid banks
# ----------------------------------------------------------------------------

# Each channel has a mirrored column (MY, pins east) on its west side and a
# column in R0 (pins west) on its east side. Columns 0 and 1 face the west
# bank channel, 2 and 3 the lane channel, and 4 and 5 the east bank channel.
# Column 0 is flush with the west edge, and columns 1 and 2, 3 and 4, and 5
# and the first tap column stand back to back.
set grid_x0 0.0
set grid_x1 [snap_x [expr {$grid_x0 + $grid_bank_width + $bank_channel}]]
set grid_x2 [expr {$grid_x1 + $grid_bank_width}]
set grid_x3 [snap_x [expr {$grid_x2 + $grid_bank_width + $lane_channel}]]
set grid_x4 [expr {$grid_x3 + $grid_bank_width}]
set grid_x5 [snap_x [expr {$grid_x4 + $grid_bank_width + $bank_channel}]]

# Stacked banks stand one row pair apart: where they abut, the bottom pin of
# the upper bank and the top of the lower one break the M4 spacing rule.
set grid_rows {}
foreach level {1 2 3} {
    lappend grid_rows [expr {$height - $level * $grid_bank_height - ($level - 1) * $bank_gap}]
}

foreach {column orient x} [list 0 MY $grid_x0 1 R0 $grid_x1 2 MY $grid_x2 \
                                3 R0 $grid_x3 4 MY $grid_x4 5 R0 $grid_x5] {
    set column_x($column) $x
    set column_orient($column) $orient
}

# Banks by column from north to south, a dash for a level left free. The
# lane reads and writes all 16, so it stands in the lane channel and in the
# pocket under column 3, in the middle of the banks' pins. Column 5 leaves
# its middle level free, in line with the tap corridor, so that traffic
# between the grid side and the east pins and tap banks crosses there on
# every layer instead of on M6 over the banks.
set grid_columns {
    0 {s0_a0 s0_a1 s0_a2}
    1 {s1_a0 s1_a1 s1_a2}
    2 {s0_a3 s0_a4 s0_a5}
    3 {s1_a3 s1_a4}
    4 {s0_a6 s0_a7 s1_a5}
    5 {s1_a6 - s1_a7}
}
foreach {column banks} $grid_columns {
    foreach bank $banks y [lrange $grid_rows 0 [llength $banks]-1] {
        if {$bank ne "-"} {
            place_bank *u_grid_${bank}\[./\]* $column_x($column) $y $column_orient($column)
        }
    }
}

# ----------------------------------------------------------------------------
# Tap banks
# ----------------------------------------------------------------------------

# Three columns of four banks, two flush with the north edge and two with
# the south edge. A column of six would wall the grid side off from the east
# pins: global routing found 3,721 nets to cross it over 3,051 tracks. The
# corridor between the north and south pairs carries that traffic on M2 and
# M4 as well. The first column (MY) and the second (R0) face the tap channel,
# which holds the tap multiplexers and the correction pipeline; the third
# (MY) stands back to back with the second and faces the east strip.
set tap_x0 [expr {$grid_x5 + $grid_bank_width}]
set tap_x1 [snap_x [expr {$tap_x0 + $tap_bank_width + $tap_channel}]]
set tap_x2 [expr {$tap_x1 + $tap_bank_width}]

set corridor [expr {$height - 4 * $tap_bank_height - 2 * $bank_gap}]
if {$corridor < 48.0} {
    error "a tap corridor of $corridor um is too narrow"
}
set tap_rows [list [expr {$height - $tap_bank_height}] [expr {$height - 2 * $tap_bank_height - $bank_gap}] \
                   [expr {$tap_bank_height + $bank_gap}] 0.0]

foreach {tap_x orient users} [list $tap_x0 MY {0 1 2 3} $tap_x1 R0 {4 5 6 7} $tap_x2 MY {8 9 10 11}] {
    foreach user $users y $tap_rows {
        place_bank *u_tap_u${user}\[./\]* $tap_x $y $orient
    }
}

puts [format "channels: west %.3f, lane %.3f, east %.3f, tap %.3f, east strip %.3f, tap corridor %.3f um" \
    [expr {$grid_x1 - $grid_bank_width}] [expr {$grid_x3 - $grid_x2 - $grid_bank_width}] \
    [expr {$grid_x5 - $grid_x4 - $grid_bank_width}] [expr {$tap_x1 - $tap_x0 - $tap_bank_width}] \
    [expr {$width - $tap_x2 - $tap_bank_width}] $corridor]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All pins on the east edge, with gw_, cfg_ and ctl_ in the north, tr_ and
# core_clk in the middle, and cor_ and scan_ in the south.
set middle [snap_y [expr {$height / 2}]]
place_pin -pin_name core_clk -layer M4 -location [list $width $middle] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {gw_* cfg_* ctl_* core_rst_n}] \
    -region right:[expr {0.64 * $height}]-[expr {0.97 * $height}]
set_io_pin_constraint -pin_names [port_names {tr_*}] \
    -region right:[expr {0.36 * $height}]-[expr {0.62 * $height}]
set_io_pin_constraint -pin_names [port_names {cor_* scan_*}] \
    -region right:[expr {0.03 * $height}]-[expr {0.34 * $height}]
place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude bottom:* -exclude left:*

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The halo keeps cells off the macro edges, where the bank pins are reached.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_stage 2_floorplan
save_stage 2_floorplan
