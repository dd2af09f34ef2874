# Fetch-block predictor

`fetch_predictor` is the zero-bubble first-level branch predictor of one core
of a two-thread server processor. Each cycle it predicts two chained fetch
blocks (exit slot, exit type and successor address) from a fetch-block table
with skewed-index direction counters, per-thread return stacks and
checkpoints, and sends them to the fetch target queue under credits. It is
built flat in ASAP7 at 850 MHz with 14 SRAM macros: eight 256x64 single-port
table macros and six 64x64 register files for the counters.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 03 (commit 331f00f), drawn by
`make picture`: the macro row on the north edge, copy A to the west and copy B
to the east, and the logic band below it.

**Status: not signed off.** The whole sign-off run of the routed block passed
every check but the gate-level runs, power and IR drop, which failed on a
testbench fault that has since been fixed (run 03). The RTL is frozen at
commit 331f00f with the outline in the specification, section 9.2.

## Targets against measured results

Each figure names the run in `runs/` and the commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (func) | 1176 ps, slack >= 0 | +31.6 ps | 03, 331f00f |
| Setup at TT and FF (func) | slack >= 0 | +217 ps, +306 ps | 03, 331f00f |
| Hold at SS, TT, FF (func and shift) | slack >= 0 | +7.2, +8.0, +4.5 ps | 03, 331f00f |
| Scan shift clock (shift, SS) | 10 ns, slack >= 0 | +6.33 ns | 03, 331f00f |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.856 | 03, bench of 86d83be |
| Redirect to first two blocks | <= 6 cycles | 4 to 5 cycles (asserted in every run) | bench of 86d83be |
| Lookup spacing per thread | 2 cycles | asserted in every run | bench of 86d83be |
| SLVT share | <= 35% of instances | 3.35% | 03, 331f00f |
| Static IR drop per rail | <= 3% | not yet measured (run 03 failed before it) | - |
| Withdrawn 256x128 instances | 0 | 0 | 03, 331f00f |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 03, 331f00f |
| Cells (synthesized) | <= 100,000, planned size corrected to about 30,000 | 29,759 (45,918 placed with scan, tree and hold cells) | 03, 331f00f |
| Utilization | 52% at start | 52% start, 62.4% final | 03, 331f00f |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 03, 331f00f |
| Coverage | >= 90% lines and branches | 100%, 100% | 03, 331f00f |

## Open items

- Gate-level runs on the final netlist, power and IR drop: failed in run 03
  because the testbench compared `scan_out`; fixed in the testbench, to be
  repeated.
- Hold slack at FF is +4.5 ps, on scan links between checkpoint flip-flops,
  and 10,036 of the placed cells are hold buffers.
- The placer puts thread 1's state at the west end and thread 0's at the
  east, the mirror of the specification's floorplan (run 02).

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
