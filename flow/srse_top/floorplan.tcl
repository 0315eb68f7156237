# ============================================================================
# floorplan.tcl : srse_top outline, tiles, spine pins and taps
# ============================================================================

source flow/srse_top/setup.tcl

read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $tile_lef]]
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design srse_top
read_sdc $top_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops scan_en

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two tile columns beside the spine, and a channel between the tile rows that
# is a multiple of 2.16 um, so that the north tiles sit on rows and tracks.
set tile [find_macro u_tile0]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set tile_width  [expr {[[$tile getMaster] getWidth]  / double($units)}]
set tile_height [expr {[[$tile getMaster] getHeight] / double($units)}]
set spine   70.2
set channel 4.32
set width   [expr {2 * $tile_width + $spine}]
set height  [expr {2 * $tile_height + $channel}]
puts [format "outline: %.3f x %.3f um, tile %.3f x %.3f um" $width $height $tile_width $tile_height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# West tiles keep their pins on the east edge; the east tiles are mirrored so
# that theirs face the spine too.
set spine_west [expr {$tile_width}]
set spine_east [expr {$tile_width + $spine}]
set north_y    [expr {$tile_height + $channel}]
place_bank u_tile0 0.0         $north_y R0
place_bank u_tile1 0.0         0.0      R0
place_bank u_tile2 $spine_east $north_y MY
place_bank u_tile3 $spine_east 0.0      MY

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ingress, APB, clocks and reset on the south edge of the spine, results and
# scan on the north edge.
set margin 2.0
set_io_pin_constraint -pin_names [port_names {in_* apb_* core_clk core_rst_n}] \
    -region bottom:[expr {$spine_west + $margin}]-[expr {$spine_east - $margin}]
set_io_pin_constraint -pin_names [port_names {res_* scan_*}] \
    -region top:[expr {$spine_west + $margin}]-[expr {$spine_east - $margin}]
place_pins -hor_layers M4 -ver_layers {M5 M7} -exclude left:* -exclude right:*

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# The halo equals half the channel, so no rows remain between the tile rows.
set tile_halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $tile_halo -halo_width_y $tile_halo

report_stage 2_floorplan
save_stage 2_floorplan
