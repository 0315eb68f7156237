# ============================================================================
# ir_top.tcl : the top's static drop with each tile's current on its straps
# ============================================================================

# Sign-off's drop analysis places a hardened block's current at the centre
# of each of its supply pin shapes. The tile's supply pins are its M6 straps,
# each one shape across the whole tile, so each tile's current enters the
# top's grid on three lines (the tile's centre line and its two edges). In
# silicon it enters each strap along its length, from the tile's own M5
# straps. This analysis gives the same grid, sources, resistances and
# instance powers to the layout tool's own solver, whose result does not
# depend on how a pin's metal is cut into shapes (the same drop with each
# strap whole or cut at the tile's M5 pitch), and holds the worst drop of
# each rail to the top's share.
#
# Settings: DEF (the top's final layout), TILE_LEF, POWER (the top's
# instance powers, a tab-separated report with a header line naming the
# columns instance and total_mw, or total_w), MACRO_MW (pairs of a master
# and the power in mW that each of its instances adds, as sign-off adds a
# hardened block's own run's power), LIMIT_PCT, VOLTS, OUT (folder for the
# voltage files), SOURCES (sign-off's bump points, see Drop below) and
# SCALE (multiplies every power; 1 but for the self-test).

source flow/lib/stage.tcl

set volts     $::env(VOLTS)
set limit_pct $::env(LIMIT_PCT)
set scale     [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.0}]
set out       $::env(OUT)
file mkdir $out

read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $::env(TILE_LEF)]]
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# The kit's layer resistances per micron at the layer's minimum width (the
# platform's set_layer_rc lines, in kilohms), as ohms per square; M8 and M9,
# which the kit leaves out, take M7's ohms per square. Via resistances are
# per cut.
proc kit_resistances {file} {
    set values {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r]} {
            dict set values $layer [list wire $r]
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer r]} {
            dict set values $layer [list via $r]
        }
    }
    close $handle
    return $values
}

set kit [kit_resistances $::env(PLATFORM_DIR)/setRC.tcl]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "the technology has no layer $name" }
    if {$name in {M8 M9}} {
        set kind wire
        set ohms $m7_ohms
    } else {
        if {![dict exists $kit $name]} { error "the kit gives no resistance for $name" }
        lassign [dict get $kit $name] kind r
        if {$kind eq "wire"} {
            set ohms [expr {1000.0 * $r * [$layer getWidth] / $units}]
        } else {
            set ohms [expr {1000.0 * $r}]
        }
        if {$name eq "M7"} { set m7_ohms $ohms }
    }
    $layer setResistance $ohms
    puts [format "resistance %-3s %.3f ohm%s" $name $ohms [expr {$kind eq "wire" ? " a square" : " a cut"}]]
}

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------

set handle [open $::env(POWER)]
set lines [split [read $handle] "\n"]
close $handle
set header [split [lindex $lines 0] "\t"]
set name_column [lsearch -exact $header instance]
set mw_column   [lsearch -exact $header total_mw]
set w_column    [lsearch -exact $header total_w]
if {$name_column < 0 || ($mw_column < 0 && $w_column < 0)} {
    error "the power report's header names no instance and total power column: $header"
}
# The report names instances without the layout's escapes.
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] [$inst getName]
}
set macro_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {}}]
dict for {master mw} $macro_mw {
    if {![string is double -strict $mw]} { error "no power for $master: $mw" }
}
set total 0.0
set count 0
set tiles 0.0
foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    if {$mw_column >= 0} {
        set watts [expr {1e-3 * [lindex $fields $mw_column]}]
    } else {
        set watts [lindex $fields $w_column]
    }
    if {![string is double -strict $watts]} { error "unread power line: $line" }
    if {![dict exists $by_name $name]} { error "the power report names $name, which the layout lacks" }
    set master [[$block findInst [dict get $by_name $name]] getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set watts [expr {$watts + 1e-3 * [dict get $macro_mw [$master getName]]}]
    }
    set watts [expr {$scale * $watts}]
    set_pdnsim_inst_power -inst [dict get $by_name $name] -power $watts
    set total [expr {$total + $watts}]
    if {[string match u_tile* $name]} { set tiles [expr {$tiles + $watts}] }
    incr count
}
if {!$count} { error "the power report lists no instance" }
puts [format "powers: %d instances, %.1f mW in all, %.1f mW in the tiles" $count [expr {1e3 * $total}] [expr {1e3 * $tiles}]]

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

# Each rail is fed at its bumps: the points of sign-off's power.sources in
# SOURCES (a configuration fragment with one ["M9", x, y] entry a line under
# sources.VDD and sources.VSS), each a 0.2 um square on the rail's M9 strap
# that replaces the rail's pins.
proc bump_points {file net} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set points {}
    set inside 0
    foreach line $lines {
        if {[regexp "^sources\\.$net\\s*=" $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^\s*\]} $line]} break
        if {![regexp {^\s*\[\s*"M9"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> x y]} {
            error "unread line of $file under sources.$net: $line"
        }
        lappend points [list $x $y]
    }
    if {![llength $points]} { error "$file gives no source point of $net" }
    return $points
}

proc feed_at_bumps {net points} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set supply [$block findNet $net]
    set port ""
    foreach term [$supply getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
        if {$port eq ""} { set port $term }
    }
    if {$port eq ""} { error "$net has no block pin to feed" }
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.1 * $units)}]
    foreach point $points {
        lassign $point x y
        set cx [expr {round($x * $units)}]
        set cy [expr {round($y * $units)}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    puts [format "%s fed at %d bump points on M9" $net [llength $points]]
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set failures 0
foreach net {VDD VSS} {
    feed_at_bumps $net [bump_points $::env(SOURCES) $net]
}
foreach net {VDD VSS} {
    set file $out/$net.voltage.csv
    file delete $file
    analyze_power_grid -net $net -voltage_file $file
    set handle [open $file]
    set rows [lrange [split [read $handle] "\n"] 1 end]
    close $handle
    set worst 0.0
    set where ""
    set read 0
    foreach row $rows {
        if {$row eq ""} continue
        set fields [split $row ,]
        set v [lindex $fields 5]
        if {![string is double -strict $v]} { error "unread line of $file: $row" }
        set drop [expr {$net eq "VDD" ? $volts - $v : $v}]
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s (%s, %s)" [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
        incr read
    }
    if {!$read} { error "$file holds no voltage" }
    set pct [expr {100.0 * $worst / $volts}]
    set ok [expr {$pct <= $limit_pct}]
    if {!$ok} { incr failures }
    puts [format "%s  %s drop %.3f%% (%.2f mV) at %s, at most %.1f%%" \
        [expr {$ok ? "pass" : "FAIL"}] $net $pct [expr {1e3 * $worst}] $where $limit_pct]
}
puts "$failures failed"
if {$failures} { exit 1 }
