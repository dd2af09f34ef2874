# Fetch-block predictor

`fetch_predictor` is the zero-bubble first-level branch predictor of one core
of a two-thread server processor. Each cycle it predicts two chained fetch
blocks (exit slot, exit type and successor address) from a fetch-block table
with skewed-index direction counters, per-thread return stacks and
checkpoints, and sends them to the fetch target queue under credits. It is
built flat in ASAP7 at 850 MHz as a 4:1 strip of 328.320 x 82.080 um, with
14 SRAM macros: eight 256x64 single-port table macros and six 64x64 register
files for the counters.

![Routed layout](doc/layout.png)

The picture shows the routed block of run 10 (commit 42e44cc), drawn by
`make picture`: the macro row on the north edge, copy A to the west and copy B
to the east, and the logic band below it.

**Release 1.0** (tag `v1.0`). A clean `make signoff` with the sign-off
command's release bars, from a fresh checkout of commit 7f1131a (run 11),
rebuilt the block to GDS, ran the ECO stage, built and read back the hand-off
views, and ended in `SIGNOFF PASS` with 30 checks passed, the committed
views equal to the built ones and the record compared with run 10's. The
project's own sign-off scripts passed too. Nothing is open in
`signoff/pending` or `tb/pending`. The figures below come from that run. The
tag marks a later commit, and the commits between change only documents:
this README, `tb/README.rst`, `tools/README.rst`, the run records and the
figures of the integration notes. The RTL is frozen at
commit 331f00f, with the outline of the specification, section 9.2.

## Targets against measured results

Each figure names the run in `runs/` and the commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die outline | 4:1 strip, at most 27,100 um2 | 328.320 x 82.080 um (4.000:1), 26,948.5 um2 | 11, 7f1131a |
| Core clock, setup at SS (func) | 1176 ps, slack >= 0 | +44.0 ps | 11, 7f1131a |
| Setup at TT and FF (func) | slack >= 0 | +207 ps, +289 ps | 11, 7f1131a |
| Hold at SS, TT, FF (func and shift) | slack >= 0 | +28.1, +17.5, +10.1 ps | 11, 7f1131a |
| Scan shift clock (shift, SS) | 10 ns, slack >= 0 | +6.34 ns | 11, 7f1131a |
| Table-copy loop, copy A macros to copy B address pins, routed at SS | slack >= 0 | +142.6 ps | 11, 7f1131a (`make path-report`) |
| Table-copy loop, copy B macros to copy A address pins, routed at SS | slack >= 0 | +139.5 ps | 11, 7f1131a (`make path-report`) |
| Hold buffers between the address mux and the macros (loop budget) | 0 | 0 of 164 address and enable pins, every cell traced | 11, 7f1131a |
| Macro clock spread (loop budget) | <= 40 ps | 17.7 ps | 11, 7f1131a |
| Global routing overflow | 0 at its end | 0 (4 tracks before the repair) | 11, 7f1131a |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 11, 7f1131a |
| Redirect to first two blocks | <= 6 cycles | 4 to 5 cycles (asserted in every run) | 11, 7f1131a |
| Lookup spacing per thread | 2 cycles | asserted in every run | 11, 7f1131a |
| SLVT share | <= 35% of instances | 10.44% | 11, 7f1131a |
| Static IR drop per rail at SS | <= 3% | 0.77% (4.9 mV) | 11, 7f1131a |
| Withdrawn 256x128 instances | 0 | 0 | 11, 7f1131a |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 11, 7f1131a |
| Scan chains | 8, every flip-flop | 8 chains of 1,833 and 1,834, 14,671 flip-flops shifted | 11, 7f1131a |
| Cells (synthesized) | <= 100,000; planned size corrected to about 30,000 | 29,759 (37,696 placed with scan, tree and hold cells) | 11, 7f1131a |
| Utilization | 52% at start | 52.3% start, 60.1% final | 11, 7f1131a |
| Power on the workload at SS | - | 55.0 mW (macros 47.8 mW) | 11, 7f1131a |
| Hand-off views against the flat block | within 5 ps | largest 2.4 ps (clock to output at SS) | 11, 7f1131a (`make views`) |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 11, 7f1131a |
| Coverage | >= 90% lines and branches | 100%, 100% | 11, 7f1131a |
| Bench runs in four states | every listed run passes | 11 of 11 | `make ci`, 7f1131a |

## Closed in this release

- The die itself is 4:1 (it was 3.82:1 with the aspect applied to the
  core), within the frozen area (run 09, specification section 9.2).
- Global routing ends without overflow (1,237 tracks on the 4:1 die before
  the fixes): the scan walk, the even spread of the cells and the derating
  of M4 and M6 (run 09).
- The bench judges every output in every cycle, reset cycles included, with
  resets of 2 to 40 cycles in mid-traffic, in a sweep, with a redirect
  pending and with the write queue full; the stimulus that the interface
  forbids runs on its own (`test=forbidden_inputs`).
- `macro-pin-hold` traces every cell between the mux and the macro pins. It
  found 29 pins behind 22 added cells on a layout where the check by names
  found none, and the loop nets are now held through every buffer and
  inverter (run 10).
- The run records give the signed-off paths, both loops' routed slack, each
  port group against its budget, and the clock at SS and FF (run 10).
- The hand-off views are committed in `views/`, read back as an integrator
  would, and compared by sign-off; the integration notes stand alone.

## Open items and weaknesses

- The placer chooses where each thread's units go: thread 1's checkpoint
  store and both return stacks lie in the west half and thread 0's
  checkpoint store at the east end, not one thread at each end as the plan
  has it. Region guides cost 200 to 400 ps (run 05) or quadrupled the wire
  length (run 09), so none is used.
- The routing result depends on the placer's seed: with the same settings,
  seed 2 left 15 tracks of overflow (run 09). The default seed is used.
- Timing through the macros, and the macros' power and drop, rest on the
  kit's typical-only views, so those figures are estimates.
- The Liberty views' setup and hold values are the writer's own arcs raised
  by each port's derated-minus-plain difference, so the read-back's agreement
  on them checks where each value sits, not an independent path search. The
  views carry no output transition or capacitance limits and no minimum
  period or pulse width, and their early clock-to-output arcs reuse the late
  transition tables.
- OpenSTA passes no rising edge through the kit's clock gate while
  `scan_enable` is held at 1, so the path report and the view read-back time
  mode `func` only; mode `shift` is judged by the sign-off command alone.
- `macro-pin-hold` takes the cells that placement put on each loop path as
  setup buffers and does not judge them, and it knows delay cells by the
  kit's `HB` family name.
- The bench cannot see whether credits in cycle z are taken or dropped, and
  some directed cases send records that name checkpoints a core would not
  send (tb/README.rst, section 4).
- The self-test faults of the hazard and reset cases show that their checks
  catch the plan's faulty readings, not every fault of those parts.
- The SLVT share rose from 3.07% (run 08) to 10.44%; the cause was not looked
  into.

## Documents

- `doc/specification.rst`: the specification, with pipeline, floorplan and clocking
- `doc/interface.rst`: ports, formats and cycle rules, complete enough to verify from
- `doc/design_review.rst`: findings of the design reviews and what covers each
- `doc/integration.rst`: notes for chip integration
- `views/`: the committed LEF and Liberty views, written by `make views`
- `runs/`: the table of runs and a record of each run that decided something
- `tb/README.rst`: the testbench and its runs
- `tools/README.rst`: the tools that run each step, with versions

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of the bench, coverage and mutants, the bench in four states, the bench's self-test, the flow through placement, equivalence, the early sign-off and the floorplan check |
| `make final` | RTL to GDS under `build/` |
| `make eco` | the ECO stage on the routed layout |
| `make signoff` | clean rebuild to GDS, the hand-off views and their read-back, the sign-off command, the project's own sign-off scripts (scan shift, four-state control outputs, SLVT share, withdrawn shape, macro clock spread, hold buffers between the address mux and the macros) and the path report |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and their read-back |
| `make views-update` | copies the built LEF and Liberty views into `views/` after a layout change |
| `make views-selftest` | the read-back on a moved pin and on a removed arc, which it must fail |
| `make path-report` | the run record's path lines: worst paths, both loops, port groups, clock |
| `make checks-selftest` | every own sign-off script on its bad input |
| `make bench-selftest` | the hazard and reset runs with the model comparison off, once for each fault |
| `make bench-four-state` | every listed bench run in the project's simulator, four-state |

The project needs the sign-off command `signoff` (only its SIGNOFF PASS
counts as signed off), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`.

## Test command

```
make ci
```
