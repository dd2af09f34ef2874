# ---------------------------------------------------------------------------
# fetch_predictor_256x32.toml  -  sign-off of the 256x32 derivative, 850 MHz
# ---------------------------------------------------------------------------

include = "signoff/fetch_predictor_256x32.limits.toml"
design  = "design_256x32.json"

# The layout that is signed off; a copy elsewhere can be named with -D layout=...
[vars]
layout = "build/850_256x32/flow/results/asap7/fetch_predictor/eco"

[files]
synth = "build/850_256x32/synth/fetch_predictor.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Macros: views from the macro set, models of the project's own
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
lef   = "build/850_256x32/macros/lef/fakeram7_256x32.lef"
lib   = { slow = "build/850_256x32/macros/lib/fakeram7_256x32.lib", typical = "build/850_256x32/macros/lib/fakeram7_256x32.lib", fast = "build/850_256x32/macros/lib/fakeram7_256x32.lib" }
model = ["memories/256x32/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/850_256x32/macros/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/850_256x32/macros/lib/fakeregfile_64x64.lib", typical = "build/850_256x32/macros/lib/fakeregfile_64x64.lib", fast = "build/850_256x32/macros/lib/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_256x32.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_256x32.sdc"]

# ---------------------------------------------------------------------------
# Scan, added in the layout
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

# ---------------------------------------------------------------------------
# Hand-off views: the committed copies against those that make views writes
# beside the layout's work folder
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fetch_predictor_256x32.lef"
built     = "$layout/../../../../views/fetch_predictor.lef"

[[rebuilt]]
committed = "views/fetch_predictor_256x32_SS.lib"
built     = "$layout/../../../../views/fetch_predictor_SS.lib"

[[rebuilt]]
committed = "views/fetch_predictor_256x32_TT.lib"
built     = "$layout/../../../../views/fetch_predictor_TT.lib"

[[rebuilt]]
committed = "views/fetch_predictor_256x32_FF.lib"
built     = "$layout/../../../../views/fetch_predictor_FF.lib"
