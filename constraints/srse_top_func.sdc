# ============================================================================
# srse_top_func.sdc : srse_top functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 813.8 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan multiplexers on their data inputs. With
# the multiplexers on D, the scan ports carry no data, and the chains run
# from pins on one edge to flops across the whole level. Their paths are
# timed in shift mode only. The layout flow sets scan_free, which leaves
# scan_en free and the scan ports timed, so that scan_en gets a buffer tree
# and the shift paths get hold repair.
if {![info exists ::scan_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_false_path -from [get_ports scan_in*]
    set_false_path -to   [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

# ----------------------------------------------------------------------------
# core_clk: ingress
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 370 [get_ports {in_valid in_first in_data*}]
set_input_delay  {*}$core -min   0 [get_ports {in_valid in_first in_data*}]
set_output_delay {*}$core -max 370 [get_ports in_ready]
set_output_delay {*}$core -min   0 [get_ports in_ready]

# ----------------------------------------------------------------------------
# core_clk: results
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 330 [get_ports res_ready]
set_input_delay  {*}$core -min   0 [get_ports res_ready]
set_output_delay {*}$core -max 330 [get_ports {res_valid res_last res_data*}]
set_output_delay {*}$core -min   0 [get_ports {res_valid res_last res_data*}]

# ----------------------------------------------------------------------------
# core_clk: reset and core scan chains
# ----------------------------------------------------------------------------

set core_scan_in  [get_ports {scan_in[*]}  -filter "name != scan_in\[63\]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[63\]"]

set_input_delay  {*}$core -max 407 [get_ports core_rst_n]
set_input_delay  {*}$core -min   0 [get_ports core_rst_n]
set_input_delay  {*}$core -max 407 $core_scan_in
set_input_delay  {*}$core -min   0 $core_scan_in
set_output_delay {*}$core -max 407 $core_scan_out
set_output_delay {*}$core -min   0 $core_scan_out

# The flow times the scan ports at shift mode's least delay, for hold, and
# with no delay as most, since shift mode runs at a tenth of the rate.
if {[info exists ::scan_free]} {
    set_input_delay  {*}$core -max 0 $core_scan_in
    set_output_delay {*}$core -max 0 $core_scan_out
}

# ----------------------------------------------------------------------------
# apb_pclk: APB port and APB scan chain
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min    0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min    0 $apb_outputs
set_input_delay  {*}$apb -max  407 [get_ports {scan_in[63]}]
set_input_delay  {*}$apb -min    0 [get_ports {scan_in[63]}]
set_output_delay {*}$apb -max  407 [get_ports {scan_out[63]}]
set_output_delay {*}$apb -min    0 [get_ports {scan_out[63]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_pclk
# ----------------------------------------------------------------------------

# The commit and status hand-shakes pass through two-flop synchronizers, and
# their data words are held stable until the far side has sampled them. Each
# path between the clocks is bounded to one core_clk period, so that a word
# settles before the synchronized request that qualifies it.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# The clocks have no phase relation, so a hold check between them has no
# meaning. The synchronizers and the stable words above make hold safe.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
