# ============================================================================
# pdn.tcl : srse_top power grid
# ============================================================================

source flow/srse_top/setup.tcl
load_stage 2_floorplan $top_sdc

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Spine rails and straps as in the tile, M7 straps over spine and tiles, and
# an M8 and M9 mesh that carries the supply pins. The cut pitches keep the
# via arrays of M6 to M7 and M8 to M9 within the spacing rules.
#
# M8 and M9 carry no signal. Each bump's current spreads sideways through
# them to the tiles, so both take straps of 2 um, the widest the layers
# allow, a VDD and VSS pair every 6 um, where 1 um is the least spacing
# beside a strap that wide. Fed at the bumps, straps of 1.6 um at 10.8 and
# 21.6 um dropped 4.65% on VDD against 2.5% (*Top: whole sign-off run*,
# section Bump feed).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0   -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0   -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# The tiles' supply pins are their M6 straps, reached from the M7 straps.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells srse_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Pins clear of the straps
# ----------------------------------------------------------------------------

# The M5 straps' via pads on the edge rails reach the die edge, so a pin on a
# strap's track shorts to it and one beside it breaks the end-of-line rule.
# The pins are placed again, on the floorplan's sides, off the x spans of
# the M5 and M7 straps widened by the clearance.
proc strap_exclusions {layers clearance} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set spans {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ni $layers} continue
                if {[$box getDX] >= [$box getDY]} continue
                lappend spans [list [expr {[$box xMin] / $units - $clearance}] \
                                    [expr {[$box xMax] / $units + $clearance}]]
            }
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span lo hi
        if {[llength $merged] && $lo <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $hi)}]
        } else {
            lappend merged [list $lo $hi]
        }
    }
    set args {}
    foreach span $merged {
        foreach edge {bottom top} {
            lappend args -exclude [format "%s:%.3f-%.3f" $edge {*}$span]
        }
    }
    return $args
}

set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set spine_west [expr {[[[find_macro u_tile1] getBBox] xMax] / $units}]
set spine_east [expr {[[[find_macro u_tile3] getBBox] xMin] / $units}]
set margin 2.0
set_io_pin_constraint -pin_names [port_names {in_* apb_* core_clk core_rst_n}] \
    -region bottom:[expr {$spine_west + $margin}]-[expr {$spine_east - $margin}]
set_io_pin_constraint -pin_names [port_names {res_* scan_*}] \
    -region top:[expr {$spine_west + $margin}]-[expr {$spine_east - $margin}]
# The spans keep the pins' centre lines off, so they are widened by half
# the widest pin (0.032 um on M7) beyond the 0.2 um clearance: with 0.2
# alone, scan_en stood 0.192 um from an M7 strap.
set exclusions [strap_exclusions {M5 M7} 0.216]
puts "pin exclusions: [expr {[llength $exclusions] / 4}] strap spans on each edge"
place_pins -hor_layers M4 -ver_layers {M5 M7} -exclude left:* -exclude right:* {*}$exclusions

save_stage 3_pdn
