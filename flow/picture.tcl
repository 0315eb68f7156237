# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

source flow/lib/stage.tcl

read_lefs $::env(TECH_LEF) [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)]
if {$::env(LEVEL) eq "srse_top"} {
    read_lef [lindex $::env(TILE_VIEWS) 0]
}
read_def $::env(DEF)

# Cells and macros only, since the supply straps would hide the placement. A
# batch session takes display settings only as options of save_image.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $::env(IMAGE)
