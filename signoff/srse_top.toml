# ============================================================================
# srse_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/srse_top.limits.toml", "signoff/srse_top.power.toml"]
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

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.commit_req", "u_cfg_cdc.commit_ack", "u_cfg_cdc.status_req", "u_cfg_cdc.status_ack"]
reason = "the commit and status four-phase hand-shakes, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset_sync.stage2"]
reason = "the APB side's synchronized reset reaches the core side of the commit crossing through a two-flop synchronizer, which holds the commit request low while it reads low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2"]
reason = "the core's synchronized reset reaches the APB side of the commit crossing through a two-flop synchronizer, which blocks the acknowledges and the status snapshot while it reads low"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.commit_table"]
to     = ["u_cfg_cdc.core_table"]
reason = "the transmit table is held stable from the commit request until the acknowledge returns to zero, and the core loads it under its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.snapshot"]
reason = "the status snapshot is held stable while the status request is high, and the APB side loads it under its synchronized request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_tile*.scan_in"]
modes  = ["func"]
reason = "the scan inputs carry no data in functional mode, where scan_en holds every scan multiplexer on its data input; shift mode times them"

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# unread inputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are not decoded; no writable field reaches above bit 9 (ROOT), so write data bits 31:10 are not stored (BUCKSAW-SRSE interface, Registers)"
