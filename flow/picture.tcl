# ============================================================================
# picture.tcl : layout picture of a placed or routed level
# ============================================================================

source flow/lib/stage.tcl

read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
if {$::env(LEVEL) eq "srse_top"} {
    read_lef [lindex $::env(TILE_VIEWS) 0]
}
read_def $::env(DEF)

# The supply nets are hidden, since their straps would cover the placement.
# A batch session takes display settings only as options of save_image.
set shown {}
foreach option {Nets/Power Nets/Ground} {
    lappend shown -display_option [list $option false]
}
foreach option {{Shape Types/Pins} {Shape Types/Pin Names} {Misc/Scale bar}} {
    lappend shown -display_option [list $option true]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$shown $::env(IMAGE)
