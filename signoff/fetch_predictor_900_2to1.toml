# ---------------------------------------------------------------------------
# fetch_predictor_900_2to1.toml  -  sign-off of the 2:1 derivative, 900 MHz
# ---------------------------------------------------------------------------

include = "signoff/fetch_predictor_900_2to1.limits.toml"
design  = "design_900_2to1.json"

# The layout that is signed off; a copy elsewhere can be named with -D layout=...
[vars]
layout = "build/900_2to1/flow/results/asap7/fetch_predictor/eco"

[files]
synth = "build/900_2to1/synth/fetch_predictor.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Macros: views from the macro set, models of the project's own
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/900_2to1/macros/lef/fakeram_256x64.lef"
lib   = { slow = "build/900_2to1/macros/lib/fakeram_256x64.lib", typical = "build/900_2to1/macros/lib/fakeram_256x64.lib", fast = "build/900_2to1/macros/lib/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/900_2to1/macros/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/900_2to1/macros/lib/fakeregfile_64x64.lib", typical = "build/900_2to1/macros/lib/fakeregfile_64x64.lib", fast = "build/900_2to1/macros/lib/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
committed = "views/fetch_predictor_900_2to1.lef"
built     = "$layout/../../../../views/fetch_predictor.lef"

[[rebuilt]]
committed = "views/fetch_predictor_900_2to1_SS.lib"
built     = "$layout/../../../../views/fetch_predictor_SS.lib"

[[rebuilt]]
committed = "views/fetch_predictor_900_2to1_TT.lib"
built     = "$layout/../../../../views/fetch_predictor_TT.lib"

[[rebuilt]]
committed = "views/fetch_predictor_900_2to1_FF.lib"
built     = "$layout/../../../../views/fetch_predictor_FF.lib"
