# ============================================================================
# magnesite_siso_1000.toml    sign-off configuration of the top, 1000 MHz grade
# ============================================================================

# The bump sites, which both speed grades share with the die, are a file of
# their own.
include = ["signoff/magnesite_siso_1000.limits.toml", "signoff/magnesite_siso_bumps.toml"]
design  = "designs/magnesite_siso.json"

# The top holds 8 tiles and 32 memories on a 1 mm die; its tools get three
# times their default time.
patience = 3

[files]
synth = "build/magnesite_siso_1000/synth.v"
odb   = "build/magnesite_siso_1000/final.odb"
gds   = "build/magnesite_siso_1000/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# GRADE = 1000 gives the functional SDC the grade's period of 1000 ps; the
# shift SDC keeps 10 ns.

[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc", "flow/constraints/magnesite_siso.sdc"]
vars = { GRADE = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc", "flow/constraints/magnesite_siso.sdc"]
vars = { GRADE = "1000" }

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
# Power
# ----------------------------------------------------------------------------

# The bench clocks every run at the design's 1.06667 ns unless told
# otherwise, so the workload that gives power runs at the grade's period.
[power]
workload = "test=workload +period_ns=1.0"

# ----------------------------------------------------------------------------
# Hardened tile and memories
# ----------------------------------------------------------------------------

# The 1000 MHz tile: its views and its own sign-off run

[[macro]]
name = "siso_tile"
lef  = "build/siso_tile_1000/siso_tile.lef"
gds  = "build/siso_tile_1000/final.gds"
lib  = { slow = "build/siso_tile_1000/siso_tile_SS.lib", typical = "build/siso_tile_1000/siso_tile_TT.lib", fast = "build/siso_tile_1000/siso_tile_FF.lib" }
report = "build/signoff/siso_tile_1000/report.json"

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
