# ============================================================================
# srse_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/srse_tile.limits.toml"
design  = "designs/srse_tile.json"

[files]
synth = "build/srse_tile/synth/srse_tile.v"
def   = "build/srse_tile/final/srse_tile.def"
gds   = "build/srse_tile/final/srse_tile.gds"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srse_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srse_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# port budgets, derived in the floorplan document, section Budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.407]
output_ns = [0.0, 0.407]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
