# ============================================================================
# port_reference.tcl : reference registers that a session picks for srse_top
# ============================================================================

# READ_FROM names a stage database, or flat for the flat link of one corner
set build     $::env(BUILD_ROOT)
set read_from $::env(READ_FROM)
set sdc_out   $::env(SDC_OUT)

# ----------------------------------------------------------------------------
# Stage session
# ----------------------------------------------------------------------------

if {$read_from ne "flat"} {
    source flow/srse_top/setup.tcl
    set ::clock_tree_built 1
    read_db $build/srse_top/$read_from.odb
    read_sdc $top_sdc
}

# ----------------------------------------------------------------------------
# Flat session
# ----------------------------------------------------------------------------

if {$read_from eq "flat"} {
    source flow/lib/stage.tcl
    set corner $::env(CORNER)
    read_libraries $::env(${corner}_LIBS) $::env(MACRO_LIBS)
    read_verilog $build/srse_tile/final/srse_tile.v
    read_verilog $build/srse_top/final/srse_top.v
    link_design srse_top
    read_spef $build/srse_top/final/srse_top.spef
    foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
        read_spef -path $tile $build/srse_tile/final/srse_tile.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/srse_top_func.sdc
}

# ----------------------------------------------------------------------------
# Picks
# ----------------------------------------------------------------------------

write_sdc $sdc_out
set file [open $sdc_out]
set text [read $file]
close $file
set picks [dict create]
foreach {- clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}} $text] {
    dict set picks $clock $pin 1
}
dict for {clock pins} $picks {
    puts "pick $read_from $clock [join [dict keys $pins] " "]"
}
