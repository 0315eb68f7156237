# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set sources   $env(SYNTH_FILES)
set sdc       $env(SYNTH_SDC)
set params    [expr {[info exists env(SYNTH_PARAMS)]   ? $env(SYNTH_PARAMS)   : ""}]
set blackbox  [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]
set extra_lib [expr {[info exists env(SYNTH_EXTRA_LIB)] ? $env(SYNTH_EXTRA_LIB) : ""}]
set rtl_dirs  [expr {[info exists env(SYNTH_DIRS)]     ? $env(SYNTH_DIRS)     : ""}]

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells come first, since the first library sets the time unit (ps).
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $extra_lib {
    read_liberty $lib
}

set_dont_use $env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the source stays under its own name and polarity, so that
# the register-level checks and the scan swap see the flops that the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach param $params {
    lappend rtl_options -parameter $param
}
foreach module $blackbox {
    lappend rtl_options -blackbox $module
}
foreach dir $rtl_dirs {
    lappend rtl_options -library_dir $dir
}
read_rtl {*}$rtl_options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it
# is. Without them the check finds no relation between the registers.
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat
write_netlist $out_dir/synth.v
