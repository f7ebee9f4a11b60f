# ============================================================================
# magnesite_siso.toml    sign-off configuration of the top level
# ============================================================================

include = "signoff/magnesite_siso.limits.toml"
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
# Bump sites
# ----------------------------------------------------------------------------

# Written by flow/bump_sources.py from the top's grid: each rail has a bump
# on every other M9 strap of its net, 50 um apart in x and in y, and the VSS
# columns sit between the VDD ones.
[power]
sources.VDD = [
    ["M9",   10.360,  22.200], ["M9",   10.360,  72.200], ["M9",   10.360, 122.200], ["M9",   10.360, 172.200],
    ["M9",   60.360,  22.200], ["M9",   60.360,  72.200], ["M9",   60.360, 122.200], ["M9",   60.360, 172.200],
    ["M9",  110.360,  22.200], ["M9",  110.360,  72.200], ["M9",  110.360, 122.200], ["M9",  110.360, 172.200],
    ["M9",  160.360,  22.200], ["M9",  160.360,  72.200], ["M9",  160.360, 122.200], ["M9",  160.360, 172.200],
    ["M9",  210.360,  22.200], ["M9",  210.360,  72.200], ["M9",  210.360, 122.200], ["M9",  210.360, 172.200],
    ["M9",  260.360,  22.200], ["M9",  260.360,  72.200], ["M9",  260.360, 122.200], ["M9",  260.360, 172.200],
    ["M9",  310.360,  22.200], ["M9",  310.360,  72.200], ["M9",  310.360, 122.200], ["M9",  310.360, 172.200],
    ["M9",  360.360,  22.200], ["M9",  360.360,  72.200], ["M9",  360.360, 122.200], ["M9",  360.360, 172.200],
    ["M9",  410.360,  22.200], ["M9",  410.360,  72.200], ["M9",  410.360, 122.200], ["M9",  410.360, 172.200],
    ["M9",  460.360,  22.200], ["M9",  460.360,  72.200], ["M9",  460.360, 122.200], ["M9",  460.360, 172.200],
    ["M9",  510.360,  22.200], ["M9",  510.360,  72.200], ["M9",  510.360, 122.200], ["M9",  510.360, 172.200],
    ["M9",  560.360,  22.200], ["M9",  560.360,  72.200], ["M9",  560.360, 122.200], ["M9",  560.360, 172.200],
    ["M9",  610.360,  22.200], ["M9",  610.360,  72.200], ["M9",  610.360, 122.200], ["M9",  610.360, 172.200],
    ["M9",  660.360,  22.200], ["M9",  660.360,  72.200], ["M9",  660.360, 122.200], ["M9",  660.360, 172.200],
    ["M9",  710.360,  22.200], ["M9",  710.360,  72.200], ["M9",  710.360, 122.200], ["M9",  710.360, 172.200],
    ["M9",  760.360,  22.200], ["M9",  760.360,  72.200], ["M9",  760.360, 122.200], ["M9",  760.360, 172.200],
    ["M9",  810.360,  22.200], ["M9",  810.360,  72.200], ["M9",  810.360, 122.200], ["M9",  810.360, 172.200],
    ["M9",  860.360,  22.200], ["M9",  860.360,  72.200], ["M9",  860.360, 122.200], ["M9",  860.360, 172.200],
    ["M9",  910.360,  22.200], ["M9",  910.360,  72.200], ["M9",  910.360, 122.200], ["M9",  910.360, 172.200],
    ["M9",  960.360,  22.200], ["M9",  960.360,  72.200], ["M9",  960.360, 122.200], ["M9",  960.360, 172.200],
    ["M9", 1010.360,  22.200], ["M9", 1010.360,  72.200], ["M9", 1010.360, 122.200], ["M9", 1010.360, 172.200],
]
sources.VSS = [
    ["M9",   32.160,  22.200], ["M9",   32.160,  72.200], ["M9",   32.160, 122.200], ["M9",   32.160, 172.200],
    ["M9",   82.160,  22.200], ["M9",   82.160,  72.200], ["M9",   82.160, 122.200], ["M9",   82.160, 172.200],
    ["M9",  132.160,  22.200], ["M9",  132.160,  72.200], ["M9",  132.160, 122.200], ["M9",  132.160, 172.200],
    ["M9",  182.160,  22.200], ["M9",  182.160,  72.200], ["M9",  182.160, 122.200], ["M9",  182.160, 172.200],
    ["M9",  232.160,  22.200], ["M9",  232.160,  72.200], ["M9",  232.160, 122.200], ["M9",  232.160, 172.200],
    ["M9",  282.160,  22.200], ["M9",  282.160,  72.200], ["M9",  282.160, 122.200], ["M9",  282.160, 172.200],
    ["M9",  332.160,  22.200], ["M9",  332.160,  72.200], ["M9",  332.160, 122.200], ["M9",  332.160, 172.200],
    ["M9",  382.160,  22.200], ["M9",  382.160,  72.200], ["M9",  382.160, 122.200], ["M9",  382.160, 172.200],
    ["M9",  432.160,  22.200], ["M9",  432.160,  72.200], ["M9",  432.160, 122.200], ["M9",  432.160, 172.200],
    ["M9",  482.160,  22.200], ["M9",  482.160,  72.200], ["M9",  482.160, 122.200], ["M9",  482.160, 172.200],
    ["M9",  532.160,  22.200], ["M9",  532.160,  72.200], ["M9",  532.160, 122.200], ["M9",  532.160, 172.200],
    ["M9",  582.160,  22.200], ["M9",  582.160,  72.200], ["M9",  582.160, 122.200], ["M9",  582.160, 172.200],
    ["M9",  632.160,  22.200], ["M9",  632.160,  72.200], ["M9",  632.160, 122.200], ["M9",  632.160, 172.200],
    ["M9",  682.160,  22.200], ["M9",  682.160,  72.200], ["M9",  682.160, 122.200], ["M9",  682.160, 172.200],
    ["M9",  732.160,  22.200], ["M9",  732.160,  72.200], ["M9",  732.160, 122.200], ["M9",  732.160, 172.200],
    ["M9",  782.160,  22.200], ["M9",  782.160,  72.200], ["M9",  782.160, 122.200], ["M9",  782.160, 172.200],
    ["M9",  832.160,  22.200], ["M9",  832.160,  72.200], ["M9",  832.160, 122.200], ["M9",  832.160, 172.200],
    ["M9",  882.160,  22.200], ["M9",  882.160,  72.200], ["M9",  882.160, 122.200], ["M9",  882.160, 172.200],
    ["M9",  932.160,  22.200], ["M9",  932.160,  72.200], ["M9",  932.160, 122.200], ["M9",  932.160, 172.200],
    ["M9",  982.160,  22.200], ["M9",  982.160,  72.200], ["M9",  982.160, 122.200], ["M9",  982.160, 172.200],
]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_tile_in*", "scan_tile_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones on the placed database and chains are stitched there; the RTL ties scan_out low"
