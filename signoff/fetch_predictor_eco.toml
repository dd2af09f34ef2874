# ---------------------------------------------------------------------------
# fetch_predictor_eco.toml  -  thread enable made in metal, 850 MHz
# ---------------------------------------------------------------------------

include = "signoff/fetch_predictor.limits.toml"
design  = "design_eco.json"

# The layout of the metal-only change and the base it is made on; copies
# elsewhere can be named with -D layout=... and -D base=...
[vars]
layout = "build/850/flow/results/asap7/fetch_predictor/thread_enable"
base   = "build/850/flow/results/asap7/fetch_predictor/eco"

[files]
synth = "build/850/synth_patched/fetch_predictor.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Macros: views from the macro set, models of the project's own
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "build/850/macros/lef/fakeram_256x64.lef"
lib   = { slow = "build/850/macros/lib/fakeram_256x64.lib", typical = "build/850/macros/lib/fakeram_256x64.lib", fast = "build/850/macros/lib/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "build/850/macros/lef/fakeregfile_64x64.lef"
lib   = { slow = "build/850/macros/lib/fakeregfile_64x64.lib", typical = "build/850/macros/lib/fakeregfile_64x64.lib", fast = "build/850/macros/lib/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# Frozen base: the change is made in metal and vias alone
# ---------------------------------------------------------------------------

# The router takes the changed nets on M2 to M5. The read flags' enable
# net, which the change must route again, has wire up to M7 in this
# grade's base, so M6, M7, V5 and V6 lose that wire; the layers above stay
# as in the base.
[frozen]
start  = "$base/6_final.def"
keep   = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the thread enable is made of spare cells of the base, joined in metal"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The nets that flow/enable_eco.tcl lists as changed (eco_nets.txt): 70 on
# the base of the selection change
[[goal]]
figure = "nets_rerouted"
max    = 70

# ---------------------------------------------------------------------------
# Hand-off views: the abstract equals the base's, the timing views are the
# change's own
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/fetch_predictor.lef"
built     = "$layout/../../../../views_eco/fetch_predictor.lef"

[[rebuilt]]
committed = "views/fetch_predictor_eco_SS.lib"
built     = "$layout/../../../../views_eco/fetch_predictor_SS.lib"

[[rebuilt]]
committed = "views/fetch_predictor_eco_TT.lib"
built     = "$layout/../../../../views_eco/fetch_predictor_TT.lib"

[[rebuilt]]
committed = "views/fetch_predictor_eco_FF.lib"
built     = "$layout/../../../../views_eco/fetch_predictor_FF.lib"
