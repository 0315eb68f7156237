# ============================================================================
# srse_tile_func.sdc : srse_tile functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 813.8 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan multiplexers on their data inputs, which
# leaves the scan inputs without a timed path. The layout flow sets
# scan_free, which leaves scan_en free and the scan ports timed, so that
# scan_en gets a buffer tree and the shift paths get hold repair.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs take 10% either way and their
# setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set tile_inputs  [get_ports {core_rst_n gw_* tr_req tr_peak tr_user* tr_tap* cor_* cfg_* ctl_start ctl_set scan_in*}]
set tile_outputs [get_ports {tr_valid tr_data* ctl_done ctl_idle scan_out*}]

# Timing views are written without drivers, since a driver on core_clk
# would be counted into every arc of the view.
if {![info exists ::tile_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk interface
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 407 $tile_inputs
set_input_delay  {*}$core -min  20 $tile_inputs

# The flow times the scan ports at shift mode's least delay, for hold, and
# with no delay as most, since shift mode runs at a tenth of the rate. The
# other inputs keep the functional budget as most and take shift mode's
# least delay (none), so that hold repair covers both modes.
if {[info exists ::scan_free]} {
    set_input_delay  {*}$core -min 0 $tile_inputs
    set_input_delay  {*}$core -max 0 [get_ports scan_in*]
    set_input_delay  {*}$core -min 0 [get_ports scan_in*]
    set_output_delay {*}$core -max 0 [get_ports scan_out*]
}
set_output_delay {*}$core -max 407 $tile_outputs
set_output_delay {*}$core -min   0 $tile_outputs

# With scan_en held at 0 the scan flops still carry setup checks on SI, so
# the scan input ports keep a timed path to the first flop of each chain,
# which lies up to a tile height from its pin. No register takes SI in this
# mode: the equivalence proofs with scan_en at 0 find no register that
# depends on scan_in. Shift mode times these paths.
if {![info exists ::scan_free]} {
    set_false_path -from [get_ports scan_in*]
}
