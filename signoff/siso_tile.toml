# ============================================================================
# siso_tile.toml    sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/siso_tile.limits.toml"
design  = "designs/siso_tile.json"

[files]
synth = "build/siso_tile/synth.v"
odb   = "build/siso_tile/final.odb"
gds   = "build/siso_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/siso_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/siso_tile.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Memory outputs, which drive both banks
[[timing.port]]
name    = ["fmem_wdata*", "fmem0_addr*", "fmem0_ce", "fmem0_we", "fmem1_addr*", "fmem1_ce", "fmem1_we"]
load_ff = 10.0

# Every other port, as the tile SDC derives them
[[timing.port]]
name       = "*"
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

# ----------------------------------------------------------------------------
# Memories of the bench, which tests the tile where it stands in the top
# ----------------------------------------------------------------------------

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
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones on the placed database and chains are stitched there; the RTL ties scan_out low"
