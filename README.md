# Fetch-block predictor

`fetch_predictor` is the zero-bubble first-level branch predictor of one core
of a two-thread server processor. Each cycle it predicts two chained fetch
blocks (exit slot, exit type and successor address) from a fetch-block table
with skewed-index direction counters, per-thread return stacks and
checkpoints, and sends them to the fetch target queue under credits. It is
built flat in ASAP7 at 850 MHz with 14 SRAM macros: eight 256x64 single-port
table macros and six 64x64 register files for the counters.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 08 (commit 9e558be), drawn by
`make picture`: the macro row on the north edge, copy A to the west and copy B
to the east, and the logic band below it.

**Status: signed off.** A clean `make signoff` at commit 9e558be (run 08)
rebuilt the block to GDS, ran the ECO stage, and ended in `SIGNOFF PASS` with
29 checks passed, the record check comparing it with run 07's figures; the
project's own sign-off scripts passed too. The RTL is
frozen at commit 331f00f with the outline in the specification, section 9.2.

## Targets against measured results

Each figure names the run in `runs/` and the commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (func) | 1176 ps, slack >= 0 | +46.8 ps | 08, 9e558be |
| Setup at TT and FF (func) | slack >= 0 | +205 ps, +283 ps | 08, 9e558be |
| Hold at SS, TT, FF (func and shift) | slack >= 0 | +30.8, +19.0, +11.7 ps | 08, 9e558be |
| Scan shift clock (shift, SS) | 10 ns, slack >= 0 | +6.34 ns | 08, 9e558be |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.856 | 08, 9e558be |
| Redirect to first two blocks | <= 6 cycles | 4 to 5 cycles (asserted in every run) | 08, 9e558be |
| Lookup spacing per thread | 2 cycles | asserted in every run | 08, 9e558be |
| SLVT share | <= 35% of instances | 3.07% | 08, 9e558be |
| Static IR drop per rail at SS | <= 3% | 0.95% (6.0 mV) | 08, 9e558be |
| Withdrawn 256x128 instances | 0 | 0 | 08, 9e558be |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 08, 9e558be |
| Macro clock spread (loop budget) | <= 40 ps | 13.6 ps | 08, 9e558be |
| Hold buffers between the address mux and the macros (loop budget) | 0 | 0 of 164 address and enable pins | 08, 9e558be |
| Scan chains | 8, every flip-flop | 8 chains, 14,671 flip-flops shifted | 08, 9e558be |
| Cells (synthesized) | <= 100,000, planned size corrected to about 30,000 | 29,759 (37,978 placed with scan, tree and hold cells) | 08, 9e558be |
| Utilization | 52% at start | 52% start, 59.9% final | 08, 9e558be |
| Power on the workload at SS | - | 54.5 mW (macros 47.8 mW) | 08, 9e558be |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 08, 9e558be |
| Coverage | >= 90% lines and branches | 100%, 100% | 08, 9e558be |
| Hazard cases of the plan's second reading | each case's checks pass, and stop the run on its fault | 5 of 5 pass on the design, 5 of 5 faults caught | `make ci` (bench, bench-selftest), 00663b3 |
| Bench runs in four states | every listed run passes | 10 of 10 | `make ci` (bench-four-state), 00663b3 |

## Open items and weaknesses

- The placer puts thread 1's state at the west end and thread 0's at the
  east, the mirror of the plan. Region guides that force the plan's order
  cost 200 to 400 ps at placement (run 05), so none is used.
- Global routing leaves 63 tracks of overflow after its first pass and 29
  over the adjusted capacity after repair, which detailed routing clears
  with no violation (run 08).
- The repairs after the clock tree are kept from buffering the nets between
  the address mux and the macros, so setup slack at SS fell from 50.9 to
  44.7 ps in the flow's own timing (run 08). The check of hold buffers there
  finds them by the layout tool's "hold" names.
- Timing through the macros, and the macros' power and drop, rest on the
  kit's typical-only views, so those figures are estimates.
- The testbench does not judge the prediction outputs from the second cycle
  of a reset to the first cycle after it, and it drives credits in the first
  cycles after reset that the interface definition does not allow, to cover
  the reset cases.
- The hazard case's faults are changes of the RTL or of the bench's FTQ
  written for the self-test; they show that its checks catch the plan's
  faulty readings, not every fault of those parts.
- The sign-off record (`runs/signoff.csv`) holds run 07's figures; run 08
  was compared with them and not recorded.

## Documents

- `doc/specification.rst`: the specification, with pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats and cycle rules, complete enough to verify from
- `doc/design_review.rst`: findings of the design reviews and what covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
- `tb/README.rst`: the testbench and its runs
- `tools/README.rst`: the tools that run each step, with versions

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, coverage and mutants, the bench's self-test on the hazard case's faults, the flow through placement, equivalence, the early sign-off and the floorplan check |
| `make final` | RTL to GDS under `build/` |
| `make signoff` | clean rebuild to GDS, the sign-off command and the project's own sign-off scripts (scan shift, four-state control outputs, SLVT share, withdrawn shape, macro clock spread, hold buffers between the address mux and the macros) |
| `make bench-selftest` | the hazard run with the model comparison off, once for each fault in `tests/cases` |
| `make bench-four-state` | every listed bench run in the project's simulator, four-state |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`.

## Test command

```
make ci
```
