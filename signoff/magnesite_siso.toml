# ============================================================================
# magnesite_siso.toml    sign-off configuration of the top level
# ============================================================================

# The bump sites, which both speed grades share with the die, are a file of
# their own.
include = ["signoff/magnesite_siso.limits.toml", "signoff/magnesite_siso_bumps.toml"]
design  = "designs/magnesite_siso.json"

# The top holds 8 tiles and 32 memories on a 1 mm die; its tools get three
# times their default time.
patience = 3

[files]
synth = "build/magnesite_siso/synth.v"
odb   = "build/magnesite_siso/final.odb"
gds   = "build/magnesite_siso/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/magnesite_siso.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/magnesite_siso.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beside the detector and LDPC lanes
# ----------------------------------------------------------------------------

# Reset and scan ports take the lanes' budgets, in both modes, and so do the
# lanes themselves in shift mode.
[[timing.port]]
name     = ["clk", "rst_n", "scan_en", "scan_in*", "scan_tile_in*"]
input_ns = [0.0, 0.48]
driver   = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_out*", "scan_tile_out*"]
output_ns = [0.0, 0.53]
load_ff   = 4.0

[[timing.port]]
name      = ["det_*", "ldpc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.53]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Hardened tile and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "siso_tile"
lef  = "build/siso_tile/siso_tile.lef"
gds  = "build/siso_tile/final.gds"
lib  = { slow = "build/siso_tile/siso_tile_SS.lib", typical = "build/siso_tile/siso_tile_TT.lib", fast = "build/siso_tile/siso_tile_FF.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_tile_in*", "scan_tile_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones on the placed database and chains are stitched there; the RTL ties scan_out low"
