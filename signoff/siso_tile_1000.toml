# ============================================================================
# siso_tile_1000.toml    sign-off configuration of the tile, 1000 MHz grade
# ============================================================================

include = "signoff/siso_tile_1000.limits.toml"
design  = "designs/siso_tile.json"

[files]
synth = "build/siso_tile_1000/synth.v"
odb   = "build/siso_tile_1000/final.odb"
gds   = "build/siso_tile_1000/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# GRADE = 1000 gives the functional SDC the grade's period of 1000 ps; the
# shift SDC keeps 10 ns.

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/siso_tile.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/siso_tile.sdc"]
vars = { GRADE = "1000" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench clocks every run at the design's 1.06667 ns unless told
# otherwise, so the workload that gives power runs at the grade's period.
[power]
workload = "test=workload +period_ns=1.0"

# The grade's tile power at TT on the workload stays at or under release
# 1.0.1's 12.22 mW at the slower clock: 11.09 mW scaled to 1000 MHz leaves
# about 0.34 mW for sizing and SLVT leakage.
[[goal]]
figure = "power_mw"
max = 12.22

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
