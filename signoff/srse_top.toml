# ============================================================================
# srse_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/srse_top.limits.toml"
design  = "designs/srse_top.json"
patience = 3

[files]
synth = "build/srse_top/synth/srse_top.v"
def   = "build/srse_top/final/srse_top.def"
gds   = "build/srse_top/final/srse_top.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srse_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srse_top_shift.sdc"]

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "srse_tile"
lef  = "build/srse_tile/views/srse_tile.lef"
gds  = "build/srse_tile/final/srse_tile.gds"
lib  = { slow = "build/srse_tile/views/srse_tile_ss.lib", typical = "build/srse_tile/views/srse_tile_tt.lib", fast = "build/srse_tile/views/srse_tile_ff.lib" }

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "both resets enter through two-stage synchronizers in their own domain"

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
