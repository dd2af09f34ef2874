# Fetch-block predictor

`fetch_predictor` is the zero-bubble first-level branch predictor of one core
of a two-thread server processor. Each cycle it predicts two chained fetch
blocks (exit slot, exit type and successor address) from a fetch-block table
with skewed-index direction counters, per-thread return stacks and
checkpoints, and sends them to the fetch target queue under credits. It is
built flat in ASAP7 at 850 MHz with 14 SRAM macros: eight 256x64 single-port
table macros and six 64x64 register files for the counters.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 07 (commit 3065188), drawn by
`make picture`: the macro row on the north edge, copy A to the west and copy B
to the east, and the logic band below it.

**Status: signed off.** A clean `make signoff` at commit 3065188 (run 07)
rebuilt the block to GDS, ran the ECO stage, and ended in `SIGNOFF PASS` with
28 checks passed; the project's own sign-off scripts passed too. The RTL is
frozen at commit 331f00f with the outline in the specification, section 9.2.

## Targets against measured results

Each figure names the run in `runs/` and the commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (func) | 1176 ps, slack >= 0 | +54.2 ps | 07, 3065188 |
| Setup at TT and FF (func) | slack >= 0 | +216 ps, +300 ps | 07, 3065188 |
| Hold at SS, TT, FF (func and shift) | slack >= 0 | +30.6, +19.1, +11.8 ps | 07, 3065188 |
| Scan shift clock (shift, SS) | 10 ns, slack >= 0 | +6.35 ns | 07, 3065188 |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.856 | 07, 3065188 |
| Redirect to first two blocks | <= 6 cycles | 4 to 5 cycles (asserted in every run) | 07, 3065188 |
| Lookup spacing per thread | 2 cycles | asserted in every run | 07, 3065188 |
| SLVT share | <= 35% of instances | 4.24% | 07, 3065188 |
| Static IR drop per rail at SS | <= 3% | 0.94% (5.9 mV) | 07, 3065188 |
| Withdrawn 256x128 instances | 0 | 0 | 07, 3065188 |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 07, 3065188 |
| Macro clock spread (loop budget) | <= 40 ps | 12.3 ps | 07, 3065188 |
| Scan chains | 8, every flip-flop | 8 chains, 14,671 flip-flops shifted | 07, 3065188 |
| Cells (synthesized) | <= 100,000, planned size corrected to about 30,000 | 29,759 (38,171 placed with scan, tree and hold cells) | 07, 3065188 |
| Utilization | 52% at start | 52% start, 59.9% final | 07, 3065188 |
| Power on the workload at SS | - | 54.5 mW (macros 47.8 mW) | 07, 3065188 |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 07, 3065188 |
| Coverage | >= 90% lines and branches | 100%, 100% | 07, 3065188 |

## Open items and weaknesses

- Four hold buffers sit between the address mux and the counter banks'
  address and write-enable pins, against the specification's rule
  (section 11) that hold is fixed ahead of the mux (runs 04 and 07).
- The placer puts thread 1's state at the west end and thread 0's at the
  east, the mirror of the plan. Region guides that force the plan's order
  cost 200 to 400 ps at placement (run 05), so none is used.
- Global routing leaves an overflow of 62 tracks before detailed routing,
  which clears it with no violation (run 07).
- Timing through the macros, and the macros' power and drop, rest on the
  kit's typical-only views, so those figures are estimates.
- The testbench does not judge the prediction outputs from the second cycle
  of a reset to the first cycle after it, and it drives credits in the first
  cycles after reset that the interface definition does not allow, to cover
  the reset cases.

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
| `make ci` | the test command: sign-off checks of the bench, coverage and mutants, the flow through placement, equivalence, the early sign-off and the floorplan check |
| `make final` | RTL to GDS under `build/` |
| `make signoff` | clean rebuild to GDS, the sign-off command and the project's own sign-off scripts |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`.

## Test command

```
make ci
```
