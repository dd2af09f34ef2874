# ---------------------------------------------------------------------------
# fetch_predictor_256x32.limits.toml  -  targets of the 256x32 derivative
# ---------------------------------------------------------------------------
# The 850 MHz strip built on 256x32 table macros, for the same slot: the
# same outline, pins, clock and port budgets as the 850 MHz grade. The
# macro set and its count are checked by the project's own scripts.

kind  = "block"
kit   = "asap7"
cells = 100000                       # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                      # per rail

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

# ---------------------------------------------------------------------------
# Power: static IR drop at the slow corner
# ---------------------------------------------------------------------------

# The macro views draw 2.4 mW for each 256x32 (4.8 mW for a bank of two) and
# 4.7 mW for each 64x64 at 850 MHz, above the 2.0 and 1.0 mW that the drop
# limit assumes, so no macro power is added.
[power]
corner = "SS"

# ---------------------------------------------------------------------------
# Clock: 850 MHz functional, 100 MHz scan shift
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ---------------------------------------------------------------------------
# Ports: redirect and resolved records on the north edge, predictions south
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["redirect_*"]
modes    = ["func"]
input_ns = [0.0, 0.590]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

[[timing.port]]
name      = ["resolve_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["predict_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# The synchronous reset is held to the tightest input budget.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.590]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 5.0

# Scan pins are held to the tightest functional budgets in functional mode.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Scan shift: every timed port gets 30% of the 10 ns shift period.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clock
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_blocks_per_cycle"    # FIGURE blocks_per_cycle of the workload run
min    = 1.8

# The outline of the 850 MHz strip: 328.320 x 82.080 um.
[[goal]]
figure = "die_area_um2"
max    = 27100
