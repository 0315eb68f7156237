# ============================================================================
# stage.tcl : libraries, stage databases and stage reports
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells go first, since the first Liberty file sets the units (ps, fF).
proc read_libraries {cell_libs macro_libs} {
    foreach lib [concat $cell_libs $macro_libs] {
        read_liberty $lib
    }
}

proc read_lefs {tech_lef lefs} {
    read_lef $tech_lef
    foreach lef $lefs {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# Reads a stage's database with its constraints and wire values.
proc load_stage {name sdc} {
    read_db $::env(BUILD_DIR)/$name.odb
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Each stage leaves an .odb for the router and a DEF for OpenROAD and sign-off,
# which cannot read the router's database.
proc save_stage {name} {
    write_db  $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Utilization as sign-off measures it, cells, taps and macros over the core
proc core_utilization {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return [expr {100.0 * $used / $core_area}]
}

# Cell count, area and threshold share of the standard cells, taps left out.
proc cell_summary {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    set area  0.0
    array set flavour {L 0 R 0 SL 0}
    set scan 0
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match "TAPCELL*" $name]} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
            incr flavour($vt)
        }
        if {[string match "SDF*" $name]} { incr scan }
        if {[string match "DFF*" $name]} { incr plain }
    }
    dict create cells $count area $area \
        slvt_pct [expr {$count ? 100.0 * $flavour(SL) / $count : 0.0}] \
        lvt_pct  [expr {$count ? 100.0 * $flavour(L) / $count : 0.0}] \
        rvt_pct  [expr {$count ? 100.0 * $flavour(R) / $count : 0.0}] \
        scan_flops $scan plain_flops $plain
}

proc report_stage {name} {
    set summary [cell_summary]
    puts "stage       $name"
    puts [format "cells       %d" [dict get $summary cells]]
    puts [format "cell_area   %.1f" [dict get $summary area]]
    puts [format "utilization %.2f" [core_utilization]]
    puts [format "vt_share    SLVT %.1f  LVT %.1f  RVT %.1f" \
        [dict get $summary slvt_pct] [dict get $summary lvt_pct] [dict get $summary rvt_pct]]
    puts [format "flops       scan %d  plain %d" [dict get $summary scan_flops] [dict get $summary plain_flops]]
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
