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

The picture shows the routed block of release 1.1 (run 14, commit dc2fcc3,
the layout that runs 15 and 16 rebuilt), drawn by `make picture`: the macro
row on the north edge, copy A to the west and copy B
to the east, and the logic band below it.

## Release 1.1

Release 1.1 recovers standard-cell power at the released clock, with the
function, clock, outline and pins of release 1.0. The RTL has 19 more clock
gates, on registers that load in few cycles (doc/design_review.rst, section
4). The flow keeps SLVT cells out of the repairs behind the clock tree,
times the scan enable for hold only, and recovers power in the ECO: cells
with slack go to a higher threshold and a smaller drive, and changed cells on
any path left under the margins go back (run 13). Every signal pin keeps its
layer and shape from the release 1.0 abstract, which `make pins-check`
compares. The Liberty views now carry the block's leakage, the clock's
minimum period and pulse widths, transition and capacitance limits on the
ports and early clock-to-output arcs from early timing.

A clean `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a fresh
checkout of commit 6805365, with an empty home folder (run 16), rebuilt the
block to GDS, ran the ECO stage, built and read back the hand-off views, and
ended in `SIGNOFF PASS` with 30 checks passed, the committed views equal to
the built ones and the record of run 14 compared. The project's own sign-off
scripts, `make power-report` and `make pins-check` among them, passed too.
Nothing is open in `signoff/pending` or `tb/pending`. The figures below come
from that run. The first release run, of commit df7ef2e (run 15), passed the
sign-off command but failed `macro-pin-hold` on an inverter that the repair
had resized into a clock inverter; the check now finds such a cell by its
name. The commits after 6805365 change only documents: this README, the run
records and the notes that give their figures.

### Power targets of release 1.1

The following table gives each target of the release beside its release 1.0
figure, both from `make power-report`.

| Target | Limit | Release 1.0 (run 12, 6131661) | Release 1.1 (run 16, 6805365) |
|---|---|---|---|
| SLVT share of placed standard cells | <= 3.0% | 10.44% (3,935 of 37,696) | 0.84% (318 of 37,741) |
| Standard-cell leakage at SS, workload states | <= 0.30 mW | 0.595 mW | 0.144 mW |
| Standard-cell power on the workload at SS | <= 6.5 mW | 7.280 mW | 6.377 mW |
| Standard-cell leakage at TT and FF | - | 0.063, 0.041 mW | 0.012, 0.008 mW |
| Registers behind a clock gate | - | 92.6% (200 gates) | 95.1% (219 gates) |
| Power on the workload at SS, macros included | - | 54.90 mW | 54.00 mW |

## Targets against measured results

Each figure names the run in `runs/` and the commit that gave it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Die outline | 4:1 strip, at most 27,100 um2 | 328.320 x 82.080 um (4.000:1), 26,948.5 um2 | 16, 6805365 |
| Pins | die and every pin as in release 1.0's abstract | 433 of 433 pins equal in direction, layer and shape | 16, 6805365 (`make pins-check`) |
| Core clock, setup at SS (func) | 1176 ps, slack >= +20 ps | +25.7 ps | 16, 6805365 |
| Setup at TT and FF (func) | slack >= 0 | +205 ps, +290 ps | 16, 6805365 |
| Hold at SS, TT, FF (func and shift) | slack >= +10 ps at FF | +44.1, +26.2, +16.6 ps | 16, 6805365 |
| Scan shift clock (shift, SS) | 10 ns, slack >= 0 | +6.32 ns | 16, 6805365 |
| Table-copy loop, copy A macros to copy B address pins, routed at SS | slack >= +100 ps | +105.8 ps | 16, 6805365 (`make path-report`) |
| Table-copy loop, copy B macros to copy A address pins, routed at SS | slack >= +100 ps | +111.9 ps | 16, 6805365 (`make path-report`) |
| Hold buffers between the address mux and the macros (loop budget) | 0 | 0 of 164 address and enable pins, every cell traced (one inverter resized into a clock inverter, listed) | 16, 6805365 |
| Macro clock spread (loop budget) | <= 40 ps | 20.7 ps | 16, 6805365 |
| Global routing overflow | 0 at its end | 0 (seed 1; seeds 2 and 3 in open items) | 16, 6805365 |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 16, 6805365 |
| Redirect to first two blocks | <= 6 cycles | 4 to 5 cycles (asserted in every run) | 16, 6805365 |
| Lookup spacing per thread | 2 cycles | asserted in every run | 16, 6805365 |
| SLVT share | <= 35% of instances (specification), <= 3.0% (release 1.1) | 0.84% | 16, 6805365 |
| Static IR drop per rail at SS | <= 3% | 0.77% (4.9 mV) | 16, 6805365 |
| Withdrawn 256x128 instances | 0 | 0 | 16, 6805365 |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 16, 6805365 |
| Scan chains | 8, every flip-flop | 8 chains of 1,833 and 1,834, 14,671 flip-flops shifted | 16, 6805365 |
| Cells (synthesized) | <= 100,000; planned size corrected to about 30,000 | 29,456 (37,741 placed with scan, tree and hold cells) | 16, 6805365 |
| Utilization | 52% at start | 52.2% start, 59.8% final | 16, 6805365 |
| Power on the workload at SS | - | 54.08 mW (sign-off), macros 47.6 mW | 16, 6805365 |
| Hand-off views against the flat block | within 5 ps | largest 2.2 ps (late clock to output at SS), early 0.1 ps | 16, 6805365 (`make views`) |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 16, 6805365 |
| Coverage | >= 90% lines and branches | 100%, 99.2% | 16, 6805365 |
| Bench runs in four states | every listed run passes | 11 of 11 | `make ci`, df7ef2e (CI check of a fresh clone) |

## Closed in release 1.1

- The SLVT rise of release 1.0 came from the repairs behind the clock tree
  and at global routing, and from the scan-enable tree, which the flow timed
  as a 590 ps input to every clock gate's test enable (run 12).
- The ECO recovers power on the routed layout, and repeats its repair until
  no check fails and setup and hold keep 20 and 10 ps (run 13).
- The power report splits the standard-cell power by group, kind and
  threshold flavour, gives leakage at each corner, the share of gated
  registers and the stage at which each SLVT cell came in (`make
  power-report`, run 12).
- The hand-off views carry leakage, clock limits, port limits and early
  arcs, and the read-back checks each at each corner (`make views`).

## Open items and weaknesses

- The routing result depends on the placer's seed: the release layout (seed
  1) ends global routing without overflow, but seeds 2 and 3 end with 6 and
  1 tracks over the adjusted capacity, with free tracks under each. Of three
  attempts (stronger spreading, more routing rounds, a smaller M4 reserve)
  only the last helped, from 20 and 10 tracks (run 13).
- The placer chooses where each thread's units go: the checkpoint stores and
  return stacks are not one thread at each end as the plan has it. Region
  guides cost 200 to 400 ps (run 05) or quadrupled the wire length (run 09),
  so none is used.
- Timing through the macros, and the macros' power and drop, rest on the
  kit's typical-only views, so those figures are estimates. The power report
  gives the macros' read data no activity, since the four-state simulation
  leaves it unknown where a macro is not read, and its standard-cell power
  reads 1.3 to 1.9% above the sign-off command's, from the flow's extraction
  (runs 12 and 14).
- The power recovery's resized cells are routed again, which cost up to 25
  ps of setup and left slew misses that a second repair round mends in every
  run so far (run 13).
- The Liberty views' setup and hold values are the writer's own arcs raised
  by each port's derated-minus-plain difference, and the read-back computes
  the new limits with the same rules and timer, so its agreement checks
  where each value sits rather than deriving it a second way. The views'
  leakage takes the timer's default input activity, their minimum period
  counts the scan shift paths (the enable is free in the views' constraints),
  and an early transition can exceed the late one, since it is taken after
  the block's wire (doc/integration.rst, section 9.2).
- OpenSTA passes no rising edge through the kit's clock gate while
  `scan_enable` is held at 1, so the path report and the view read-back time
  mode `func` only; mode `shift` is judged by the sign-off command alone.
- `macro-pin-hold` takes the cells that placement put on each loop path as
  setup buffers and does not judge them, and it knows delay cells by the
  kit's `HB` family name.
- The bench cannot see whether credits in cycle z are taken or dropped, and
  some directed cases send records that name checkpoints a core would not
  send (tb/README.rst, section 4). The self-test faults of the hazard and
  reset cases show that their checks catch the plan's faulty readings, not
  every fault of those parts.
- One branch of the RTL is not covered: the hold branch of the sweep
  counter, which its clock gate of release 1.1 makes unreachable
  (rtl/train_pipeline.sv, line 164).
- The integration notes give the pins, straps and scan chains of the layout
  of run 10, which release 1.1 keeps (pins by `make pins-check`); clock,
  hold, port slack, power and view figures are those of run 14.

## Release 1.0

Release 1.0 is commit 7f1131a, with documents up to commit 6131661. A clean
`make signoff` with the sign-off command's release bars, from a fresh
checkout of commit 7f1131a (run 11), ended in `SIGNOFF PASS` with 30 checks
passed. It is rebuilt from that commit:

```
git checkout 7f1131a
make signoff THREADS=8 SIGNOFF_FLAGS=--release
```

Its figures are in runs/11-release.rst and in the table above, where they
stand beside release 1.1's. Its views are kept in `views/release-1.0/` (the
abstract), and its RTL is that of commit 331f00f.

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
| `make signoff` | clean rebuild to GDS, the hand-off views and their read-back, the sign-off command, the project's own sign-off scripts (scan shift, four-state control outputs, SLVT share, withdrawn shape, macro clock spread, hold buffers between the address mux and the macros, pins against release 1.0, power report) and the path report |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and their read-back |
| `make views-update` | copies the built LEF and Liberty views into `views/` after a layout change |
| `make views-selftest` | the read-back on a moved pin, a removed arc and a view without its limits and leakage, and the pin comparison on a moved and a removed pin, which they must fail |
| `make pins-check` | the built abstract's die and pins against release 1.0's (`views/release-1.0/`) |
| `make power-report` | power of the final layout on the workload at SS by group, kind and flavour, leakage at SS, TT and FF, clock gating and the SLVT cells' stages, against the release 1.1 targets |
| `make power-report-selftest` | the power report's summary on session outputs without the clock-gating data, which it must fail |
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
