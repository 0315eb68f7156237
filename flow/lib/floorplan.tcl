# ============================================================================
# floorplan.tcl : macro lookup, grid snapping and area sums
# ============================================================================

# The one macro instance whose name matches the pattern.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Places a macro by its lower-left corner and fixes it.
proc place_bank {pattern x y orient} {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Rounds up to a multiple of the pitch, such as the site (0.054), the row
# (0.27) or 2.16 um, which is a whole number of rows and of M4 tracks.
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}
proc snap_x {value} {
    snap_up $value 0.054
}
proc snap_y {value} {
    snap_up $value 0.27
}

# Area in um2 of the standard cells and of the macros of the block.
proc instance_areas {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set cells  0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros
}

# Pins of the listed ports whose names match the patterns.
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
