# Fetch-block predictor

`fetch_predictor` is the zero-bubble first-level branch predictor of one core
of a two-thread server processor. Each cycle it predicts two chained fetch
blocks (exit slot, exit type and successor address) from a fetch-block table
with skewed-index direction counters, per-thread return stacks and
checkpoints, and sends them to the fetch target queue under credits. It is
built flat in ASAP7 as a 4:1 strip of 328.320 x 82.080 um, with 14 SRAM
macros: eight 256x64 single-port table macros and six 64x64 register files
for the counters. It comes in two speed grades from one RTL, outline and
set of pins: 850 MHz (1176 ps) and 900 MHz (1111 ps). Release 1.4 adds a
derivative of the 900 MHz grade on a 2:1 outline of 231.984 x 116.640 um
for a core whose front end is laid out in two columns (Release 1.4 below),
and release 1.5 a derivative of the 850 MHz strip on 256x32 table macros
for a memory set without the 256x64 shape (Release 1.5 below). Release 1.6
mends the order in which the two threads' redirected passes are served and
lays every configuration out again (Release 1.6 below).

![Routed layout, 900 MHz grade](doc/layout_900.png)

The picture shows the routed base of the 900 MHz grade of release 1.6 (run
33, frozen in commit ce7396c), drawn by `make picture GRADE=900`: the macro
row on the north edge, copy A to the west and copy B to the east, the logic
band below it, and each thread's return stack in its region at its own end
of the strip. The 850 MHz grade's base of release 1.6 has the same
arrangement (`doc/layout.png`, `make picture`, run 33, commit 3af7daf).

![Metal-only change, 900 MHz grade, spare cells marked](doc/layout_900_eco.png)

The second picture shows the 900 MHz change on that base (run 33, commit
ce7396c), drawn by `make picture GRADE=900 CHANGE=thread_enable`: the
standard cells in green, the 47 spare gate groups and the spare flops in
blue, and the 32 spare cells that the change uses in red.

## Release 1.6

Release 1.6 mends the order of redirected passes. Of two threads that wait
with a redirect, rule 1 of the selector now serves the one whose latest
redirect was taken first, where it served the one with more credits, which
let back-to-back redirects of one thread hold the other's redirected pass
past six cycles (Interface Definition, sections 6.2 and 7; Specification,
sections 2 and 3). One register bit in `thread_select` holds the thread of
the latest redirect. The first two blocks after a redirect in cycle r are on
the port in cycle r+4, and by cycle r+6 whenever the thread has two credits
by cycle r+2; the bench asserts that bound for every redirect in every
listed run, held credits included, and its redirect-order case in
`test=redirects` (a thread with held credits against two to four
back-to-back redirects of the other thread) fails the old rule. Ports,
pins, outlines, modes, budgets and targets are unchanged; the model and the
bench follow the RTL, and the release 1.3 patches of the model and bench
are renewed against the changed files.

Every configuration was laid out again from synthesis of the changed RTL
(runs 33 and 34): both strip grades with the release 1.3 change made again
on each new base by the same scripts, the 2:1 derivative and the 256x32
derivative. Each base has a new frozen digest, and the views in `views/`,
the pictures, the spare lists and the sign-off records are those of the new
layouts. No script or patch of an earlier change became unneeded: the
patches of `eco/` and the change's scripts (`flow/enable_eco*.tcl`) build
each strip's change on its new base. `flow/pins_2to1.tcl`, which placed the
2:1 derivative's pins in release 1.4 and last ran at commit 8dcd237, stays
in the tree outside the build: the derivative now keeps every pin of its
release 1.4 abstract, as the strips keep release 1.0's.

The rebuilt layouts needed four mends of the flow (run 33):

- The 850 MHz strip's ECO reads the loop budget as a target
  (`constraints/repair.sdc`), since the new layout left loop B to A at
  +97.7 ps behind a weak last stage.
- Both strips' ECO keeps 40 ps more on the paths from packet bits 112 and
  113, which the thread-enable change loads (`constraints/repair.sdc`,
  `constraints/repair_900.sdc`), and the change takes a polarity whose net
  has little slack from the other through a spare inverter; without them
  the change missed setup at SS (-9.4 ps at 900 MHz) or the +20 ps target.
- The change gates every net of the table write's buffer family, since on
  the new 850 MHz netlist the queue read the true write and only its
  inverted copy reached `resolve_ready`.
- The macro pin check lists a mux inverter resized into a clock inverter
  instead of counting it as an added cell (new self-test fault).

The release runs (run 34) rebuilt every configuration from synthesis in
fresh clones with an empty home folder: `make signoff GRADE=900
SIGNOFF_FLAGS=--release`, `make signoff MEMORY=256x32
SIGNOFF_FLAGS=--release` and `make signoff GRADE=900 OUTLINE=2to1
SIGNOFF_FLAGS=--release` from commit ce7396c, and `make signoff
SIGNOFF_FLAGS=--release` from commit 3af7daf (moved to b7a29d4 before its
change step). The verdicts are in the first row of the table below; every
rebuilt base equalled its frozen digest, and every own sign-off script and
the path report's margins passed.

### Targets of release 1.6

Figures come from the release runs of run 34: the 900 MHz strip and both
derivatives from a fresh clone of commit ce7396c, the 850 MHz strip from a
fresh clone of commit 3af7daf moved to commit b7a29d4 before its change
step (run 34, section 1). Each rebuilt base equals its digest frozen from
run 33, so the figures equal run 33's. Setup and hold are the sign-off command's at SS and FF,
with the path report's worst setup after it; loops and ports are the path
report's at SS; power is `make power-report`'s.

| Target | Limit | 850 MHz base | 850 MHz change | 900 MHz base | 900 MHz change | 2:1 derivative | 256x32 derivative |
|---|---|---|---|---|---|---|---|
| Sign-off command, run 34 | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks (command run again, run 34) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks (command run again, run 34) |
| Core clock, setup at SS (func) | slack >= +20 ps | +32.6 ps; +26.0 ps (path report) | +32.4 ps; +23.1 ps (path report) | +21.8 ps; +25.0 ps (path report) | +21.8 ps; +21.7 ps (path report) | +30.9 ps; +25.7 ps (path report) | +28.5 ps; +22.1 ps (path report) |
| Setup at TT and FF (func) | slack >= 0 | +196.5, +283.2 ps | +196.3, +283.8 ps | +181.0, +247.9 ps | +179.4, +248.5 ps | +176.7, +258.4 ps | +194.1, +288.0 ps |
| Hold at FF (func and shift) | >= +13 ps | +15.8 ps, shift +15.8 ps | +15.8 ps, shift +15.8 ps | +14.8 ps, shift +14.8 ps | +14.8 ps, shift +14.8 ps | +15.0 ps, shift +15.0 ps | +13.1 ps, shift +13.1 ps |
| Scan shift (shift, SS) | 10 ns, slack >= 0 | +6.33 ns | +6.33 ns | +6.39 ns | +6.39 ns | +6.40 ns | +6.32 ns |
| Table-copy loops at SS (path report) | >= +100 ps (850 MHz), >= +20 ps (900 MHz) | +116.2, +106.3 ps | +114.6, +106.2 ps | +41.8, +33.9 ps | +38.8, +33.8 ps | +43.5, +27.1 ps | +113.2, +111.0 ps |
| Port budgets at SS (path report) | 590, 530, 470 ps | met, worst +28.7 ps | met, worst +27.2 ps | met, worst +26.8 ps | met, worst +26.8 ps | met, worst +28.1 ps | met, worst +26.3 ps |
| Macro clock spread | <= 40 ps | 22.7 ps | 22.7 ps | 16.2 ps | 16.2 ps | 25.4 ps | 19.2 ps |
| Hold buffers on the loop pins | 0 | 0 of 164 | 0 of 164 | 0 of 164 | 0 of 164 | 0 of 164 | 0 of 244 |
| Standard-cell power, workload at SS | <= 6.5 mW (850 MHz), <= 6.90 mW (900 MHz) | 6.207 mW (6.194 without spares) | 6.226 mW (6.203 without spares) | 6.651 mW (6.637 without spares) | 6.665 mW (6.645 without spares) | 6.409 mW (6.395 without spares) | 6.293 mW (6.280 without spares) |
| Leakage at SS; SLVT share | <= 0.30 mW; <= 3.0% | 0.154 mW, SLVT 1.01% | 0.154 mW, SLVT 1.01% | 0.165 mW, SLVT 1.20% | 0.165 mW, SLVT 1.20% | 0.164 mW, SLVT 1.20% | 0.160 mW, SLVT 1.10% |
| Power with macros (sign-off) | - | 53.91 mW, macros 47.81 | 53.93 mW, macros 47.81 | 56.99 mW, macros 50.46 | 57.01 mW, macros 50.46 | 56.79 mW, macros 50.48 | 73.40 mW, macros 67.20 |
| Static IR drop at SS | <= 3% | 0.77% | 0.77% | 0.81% | 0.81% | 1.16% | 0.87% |
| Spare cells, farthest logic cell | every cell within 20 um | 45 groups, 8 flops; 17.86 um | 45 groups, 8 flops; 17.86 um | 47 groups, 8 flops; 18.21 um | 47 groups, 8 flops; 18.21 um | 50 groups, 8 flops; 16.79 um | 44 groups, 8 flops; 17.85 um |
| Cell area; cells | <= 100,000 synthesized | 8,025.8 um2; 29393 synthesized | 8,025.8 um2; 29396 synthesized | 8,101.9 um2; 29398 synthesized | 8,101.9 um2; 29434 synthesized | 8,043.0 um2; 29434 synthesized | 8,090.5 um2; 29970 synthesized |
| Mutants; coverage | >= 85%, >= 70%; >= 90% | 100%, 100%; 100%, 99.2% | 100%, 100%; 100%, 99.3% | 100%, 100%; 100%, 99.2% | 100%, 100%; 100%, 99.3% | 100%, 100%; 100%, 99.3% | 100%, 100%; 100%, 99.3% |
| Throughput, blocks per cycle | >= 1.8 | 1.863 | 1.863 | 1.863 | 1.863 | 1.863 | 1.863 |
| Redirect to first two blocks | <= 6 cycles when the thread has two credits by cycle r+2 | asserted in every listed bench run, held credits included; worst 5 cycles where credits were returned | the same | the same | the same | the same | the same |
| Lookup spacing per thread | 2 cycles at least | asserted in every run | the same | the same | the same | the same | the same |
| Frozen base | rebuilt equal to its digest | `base-digest-check` PASS (run 34) | on that base | PASS | on that base | PASS | PASS |
| Die and pins | release 1.0's abstract (strips), release 1.4's (2:1) | 433 of 433 equal | the same | 433 of 433 equal | the same | 433 of 433 equal to release 1.4's | 433 of 433 equal |

### Open items of release 1.6

- The 900 MHz base's setup at SS is +21.8 ps on the sign-off command,
  1.8 ps above the +20 ps target (path report +25.0 ps); its change keeps
  +21.7 ps on the path report.
- The 256x32 derivative's hold at FF is +13.1 ps, 0.1 ps above the +13 ps
  reserve (the derivative has no metal-only change step); the 900 MHz
  grade's is +14.8 ps.
- The reserve of 40 ps on the paths from packet bits 112 and 113 is the
  smallest round figure that covered the change's spare buffer (17.6 ps)
  with the +20 ps margin on both bases; no other figure was tried.
- The 850 MHz change's release run came from a clone of commit 3af7daf
  moved to commit b7a29d4, which adds only the change's views and record,
  before its change step; the other configurations' release runs came from
  one clone of commit ce7396c. Two of their sign-off commands were ended by
  the machine running out of memory with four at once and were run again
  on the same builds (run 34).
- `.ci/run` on a fresh clone of commit b7a29d4 stopped at the 2:1
  derivative's floorplan self-test, whose pin fault no longer changed the
  DEF once the pins became FIXED; after the mend (commit d4cb180) the
  remaining steps of `make ci` were run in that clone and passed, and no
  complete `.ci/run` of the final commit was run here.
- The integration notes' figures in sections 3 to 13 are those of the
  layouts that they name; section 14 gives the figures of the layouts of
  release 1.6.
- The 256x32 derivative synthesizes to 29,970 cells against 29,468 in
  release 1.5, for one register bit more in the RTL; the cause was not
  looked into.
- The figures of the two spoiled builds of run 33 were not kept.

## Release 1.5

Release 1.5 adds a second derivative: the 850 MHz strip on a memory set
that has a 256x32 single-port table macro and no 256x64 one, for the same
slot as the strip (Specification, section 16; Integration Notes, section
13). It keeps the strip's outline of 328.320 x 82.080 um, release 1.0's
433 pins at their places, the clock, modes, port budgets and targets of the
850 MHz strip base of release 1.3. Each table wrapper holds two 256x32
macros, word 0 and word 1 of one row, so the derivative has 22 macros: 16
table macros of 256x32 and the six 64x64 counter banks. Its RTL, model and
bench are release 1.3's with the patches of `eco/` applied and its own
table wrapper (`memories/256x32/table_ram.sv`), so it carries the
per-thread prediction enable in its base layers and has no metal-only
change step. Both strip grades and the 2:1 derivative build exactly as
before.

![Routed layout, 256x32 derivative](doc/layout_850_256x32.png)

The picture shows the derivative's routed layout of release 1.6 (run 33,
commit ce7396c),
drawn by `make picture MEMORY=256x32`: the 22 macros in one row along the
north edge, copy A to the west and copy B to the east as mirror images, the
table macros in pairs of the same word of both ways facing across 5 um pin
channels, the counter banks at the inner ends across 8 um channels, the
logic band below, and each thread's return stack in its region at its own
end.

The derivative builds beside the strips and the 2:1 derivative:

```
make signoff MEMORY=256x32 THREADS=8 SIGNOFF_FLAGS=--release   # 256x32 derivative, build/850_256x32
```

`MEMORY=256x64` is the default and builds what it built before;
`MEMORY=256x32` with `GRADE=900`, `OUTLINE=2to1` or `CHANGE` stops with an
error. With `MEMORY=256x32`, `make signoff` empties `build/850_256x32`,
copies the kit's 256x32 and 64x64 views into its macro set, synthesizes the
patched RTL with the derivative's wrapper (`make patched`), builds the
layout with the derivative's settings over the strip's
(`flow/config_256x32.mk`: `flow/macro_place_256x32.tcl`,
`flow/pdn_256x32.tcl`, `flow/cts_pre_256x32.tcl`, and
`constraints/repair_256x32.sdc` as the repairs' constraints), its views and
their read-back, runs `signoff/fetch_predictor_256x32.toml` (the locked
`signoff/fetch_predictor_256x32.limits.toml` with `design_256x32.json`),
the project's own sign-off scripts and the path report. Its functional and
shift constraints are made from the strip's by `make grade-files`, with
only the typical-only macro derates naming the 256x32 and 64x64 cells. The
project's own checks and reports take the macro shapes, models and counts
(22 macros, 28 macro clock pins, 244 loop pins) from the Makefile's memory
settings. Every file that the derivative writes or compares carries its
own name: views `views/fetch_predictor_256x32*`, frozen digest
`signoff/base_850_256x32.digest`, spare-cell list
`runs/spares-850_256x32.txt`, picture `doc/layout_850_256x32.png` and the
rows `fetch_predictor_256x32` of `runs/signoff.csv`. Its pin reference is
release 1.0's abstract. After the build changes, and before the first
floorplan trial, both strip bases and the 2:1 derivative were rebuilt from
empty build folders and each equals its frozen digest (run 30).

The floorplan and the macro clock branch were decided by ten trials on the
routed layout (run 30). Facing the two words of one wrapper kept the loops
above +120 ps but drew 6.706 mW of standard-cell power against 6.5 mW;
facing the same word of both ways drew 6.409 mW with loop B to A at
+88.8 ps. The tree builder's copies of the macro clock branch cost a loop
34 ps, and its own branch over the 28 pins spread the macro clocks 47.6 ps
and deepened the whole tree, so the branch ends in a held leaf buffer for
each pin channel. The kept layout faces the ways and gives the repairs the
loop budget as their target: loops +110.5 and +108.9 ps, 6.376 mW, spread
18.1 ps, and no overflow on placer seeds 1, 2 and 3.

A clean `make signoff MEMORY=256x32 THREADS=8 SIGNOFF_FLAGS=--record` from
a fresh clone of commit 9a83a53 with an empty home folder (run 31) passed
28 checks of the sign-off command and failed `rebuilt` only, since the
derivative's views were not committed yet; every own sign-off script but
`base-digest-check`, which had no digest yet, and the path report's margins
passed. The views, the digest, the picture and the records of that build
were then committed (commit 4daee4d).

The release runs (run 32), from one fresh checkout of commit 9edcd01 with
an empty home folder, built the 256x32 derivative, both strip grades and
the 2:1 derivative from synthesis: `make signoff MEMORY=256x32 THREADS=8
SIGNOFF_FLAGS=--release`, `make signoff` of each strip grade and `make
signoff GRADE=900 OUTLINE=2to1` with `--release`, with no more than two
sign-off commands at once. Every configuration ended in `SIGNOFF PASS`:
the 256x32 derivative (30 checks), each strip's base (30) and change (31)
and the 2:1 derivative (30), with the lock, the committed views, the goals
and the records compared. `base-digest-check` found the 256x32 derivative
equal to `signoff/base_850_256x32.digest`, each strip base equal to its
frozen digest of release 1.3 and the 2:1 derivative equal to its digest of
release 1.4; `pins-check` found the 256x32 derivative's and each strip's
pins equal to release 1.0's and the 2:1 derivative's equal to its own
release 1.4 abstract; every other own sign-off script, `macro-set-final`
among them, and the path report's margins passed for each configuration.
Every figure of the 256x32 derivative equals run 31's, and those of the
strips and of the 2:1 derivative equal runs 26 and 28, so the release 1.3
and 1.4 tables below stand. `.ci/run` passed on a fresh clone of commit
9edcd01 with an empty home folder (12 minutes); `make ci` now also checks
the 256x32 derivative's constraints, runs its bench, coverage and mutants
and its four-state bench, and takes it through placement, its floorplan
check and self-tests, equivalence and the early sign-off. The commits after
9edcd01 change only documents.

### Targets of the 256x32 derivative, release 1.5

Figures of the derivative come from run 32 (commit 9edcd01) and equal
those of run 31 (commit 9a83a53), whose build was frozen. The last column
gives the 850 MHz strip's base of release 1.3 (run 26). A dash is a figure
that does not apply.

| Target | Limit | 256x32 derivative | 850 MHz strip base, release 1.3 |
|---|---|---|---|
| Core clock, setup at SS (func) | 1176 ps, slack >= +20 ps | +27.9 ps (command); +24.5 ps (path report's worst, `redirect_valid` to the output register's clock-gate enable) | +27.0 ps; +25.2 ps |
| Setup at TT and FF (func) | slack >= 0 | +197.9 ps, +291.1 ps | +195.9 ps, +274.9 ps |
| Hold at FF (func and shift) | >= +13 ps | +14.8 ps in both modes (SS +46.5, TT +27.9) | +15.4 ps |
| Hold buffers on the 244 address and enable pins of the loops | 0 | 0 (`make macro-pin-hold`) | 0 of 164 |
| Scan shift (shift, SS) | 10 ns, slack >= 0 | +6.32 ns | +6.32 ns |
| Table-copy loops at SS (`make path-report`) | >= +100 ps | +110.5 ps (A to B), +108.9 ps (B to A) | +119.7 ps, +126.0 ps |
| Port budgets (`make path-report`, setup at SS) | 590, 530, 470 ps | met: redirect +24.5, reset +28.5, credits +25.2, records in +117.1, ready out +76.3, predictions out +380.1 ps | met: +31.0, +36.6, +25.6, +82.1, +88.1, +354.6 ps |
| Macro clock spread (loop budget) | <= 40 ps | 18.1 ps over 28 pins | 14.6 ps over 20 |
| Standard-cell power on the workload at SS (`make power-report`) | <= 6.5 mW | 6.376 mW; 6.363 mW without the spare cells | 6.241 mW; 6.227 mW |
| Spare cells' power on the workload at SS | <= 50 uW | 13.0 uW | 13.3 uW |
| Standard-cell leakage at SS, workload states | <= 0.30 mW | 0.160 mW | 0.165 mW |
| SLVT share of placed standard cells, spare cells apart | <= 3.0% | 1.09% | 1.30% |
| Power on the workload at SS, macros included (sign-off) | - | 73.47 mW, macros 67.21 mW; 116.6 mA at 0.63 V | 53.95 mW, macros 47.81 mW |
| Static IR drop per rail at SS | <= 3% | 0.77% (4.86 mV) VDD, 0.66% VSS | 0.77% (4.86 mV) |
| Global routing overflow, seeds 1, 2 and 3, after the repairs | 0 | 0, 0, 0 (first route 0, 0, 0; run 30) | 0, 0, 0 |
| Die and pins | release 1.0's abstract (`make pins-check`) | 328.320 x 82.080 um, 26,948.5 um2 (goal at most 27,100); 433 of 433 pins equal | 328.320 x 82.080 um; 433 of 433 |
| Macros | 16 x 256x32, 6 x 64x64; no 256x64, no 256x128 | 22 as specified (`make macro-set-final`), 0 withdrawn | 8 x 256x64, 6 x 64x64 |
| Routing layers | signals M2 to M7 | 0 signal wires above M7 | the same |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 1.863 |
| Scan chains | 8, balanced, every flip-flop | 8 chains of 1,835 and 1,836; 14,682 flip-flops shifted, 8 spare among them | 8 chains; 14,679 |
| Cells | <= 100,000 synthesized | 29,468 synthesized from the patched RTL; 37,816 placed, and 820 spare cells apart | 29,456; 36,901 |
| Spare cells | every logic cell within 20 um of a group, eight spare flops | 45 groups and 8 flops; farthest 17.84 um (`make spare-report`) | 47 groups; 17.85 um |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 (the derivative's RTL) | 30 of 30, 20 of 20 |
| Coverage | >= 90% lines and branches | 100%, 99.2% (the derivative's RTL) | 100%, 99.2% |
| Equivalence and RTL | the layout against the derivative's RTL | `equiv` and `rtl` pass | against the released RTL |
| Hand-off views against the flat block | within 5 ps | largest 0.2 ps | largest 0.2 ps |
| Frozen base | rebuilt equal to its digest | `base-digest-check` PASS against `signoff/base_850_256x32.digest` (run 32) | PASS against `signoff/base_850.digest` |

### Open items of release 1.5

- Hold at FF is +14.8 ps, 1.8 ps above the +13 ps reserve for a later
  metal-only change (runs 31 and 32).
- The loops keep +110.5 and +108.9 ps against the strip's +119.7 and
  +126.0 ps, because the repairs hold them to the budget rather than the
  floorplan leaving them above it. The flow's own constraints
  (`constraints/repair_256x32.sdc`) carry the budget as a maximum delay on
  each loop; sign-off and the views read `constraints/func_256x32.sdc`
  alone.
- Each copy's address multiplexer and its buffer tree stand where the
  placer put them: the plan's placement at the centre of the copy's four
  table channels with equal branches was not made, and their places were
  not measured.
- The plan's third floorplan trial, narrower table channels, was not run,
  since the kept layout met the loops at 5 um (run 30).
- The macro clock branch's channel leaves drive the clock pins 26 to 42 um
  up the channels, and at the tree's stage the estimated slew at the
  macro clock pins reached 288 ps; the sign-off command's `clocks` and
  `electrical` checks pass on the routed layout.
- The figures of trials 2 and 4 that run 30 leaves out were lost when their
  work folder was used again.
- The derivative's standard-cell power stands 0.124 mW under its 6.5 mW
  bar, of which the macro clock branch's buffer and channel leaves draw
  about 0.32 mW.
- The integration notes give the derivative's supply current beside the
  strip's (MD-05); the parent's check of its grid against it is the
  parent's.

## Release 1.4

Release 1.4 adds a derivative: the 900 MHz grade laid out on a 2:1 outline,
for a derivative core whose front end is in two columns, between the same
neighbours as the strip (Specification, section 15; Integration Notes,
section 12). Its RTL, model and bench are release 1.3's with the patches of
`eco/` applied, so it carries the per-thread prediction enable in its base
layers and has no metal-only change step. The 4:1 strip stays the product
that the requirements define: both strip grades, base and change, build
exactly as in release 1.3 and are signed off again in this release.

![Routed layout, 2:1 derivative](doc/layout_900_2to1.png)

The picture shows the derivative's routed layout of release 1.6 (run 33,
commit ce7396c),
drawn by `make picture GRADE=900 OUTLINE=2to1`: the die of 231.984 x 116.640
um (27,058.6 um2, 1.989:1), the eight table macros along the north edge,
copy A to the west and copy B to the east as mirror images, the six counter
banks in a second row under their own copy's tables, facing the same four
pin channels, the 12 um corridor between the copies, the logic band below,
and each thread's return stack in its region at its own end.

The derivative and both strips build from one checkout:

```
make signoff GRADE=900 OUTLINE=2to1 THREADS=8 SIGNOFF_FLAGS=--release   # derivative, build/900_2to1
make signoff THREADS=8 SIGNOFF_FLAGS=--release                          # 850 MHz strip, build/850
make signoff GRADE=900 THREADS=8 SIGNOFF_FLAGS=--release                # 900 MHz strip, build/900
```

`OUTLINE=strip` is the default. With `OUTLINE=2to1`, `make signoff`
empties `build/900_2to1`, synthesizes the patched RTL (`make patched`),
builds the layout with the derivative's own settings over the strip's
(`flow/config_2to1.mk`: outline, `flow/macro_place_2to1.tcl`, the pins of
its release 1.4 abstract, `flow/grt_pre_2to1.tcl`), its views and their
read-back, runs `signoff/fetch_predictor_900_2to1.toml` (the locked
`signoff/fetch_predictor_900_2to1.limits.toml` with `design_900_2to1.json`),
the project's own sign-off scripts and the path report. Every file that the
derivative writes or compares carries its own name: views
`views/fetch_predictor_900_2to1*`, frozen digest
`signoff/base_900_2to1.digest`, pin reference
`views/release-1.4/fetch_predictor_900_2to1.lef`, spare-cell list
`runs/spares-900_2to1.txt`, picture `doc/layout_900_2to1.png` and the rows
`fetch_predictor_900_2to1` of `runs/signoff.csv`. The strip's flow scripts
and settings are unchanged, and both strip bases, rebuilt after the build
changes, equal their frozen digests (run 27).

The floorplan was decided by placement and global-route trials (run 27).
The first plan met every timing bar at placement and after the clock tree,
and ended global routing 12 tracks over on M6 above the counter banks, where
the macros leave M6 as the only horizontal layer. The kept floorplan puts
2.16 um of routing channel between the macro rows, keeps 10% of M6 for
vias rather than 15%, keeps the pockets between back-to-back banks free of
cells, and widens the corridor from 10 to 12 um. Global routing then ends
without overflow after the repairs on placer seeds 1, 2 and 3.

The release runs (run 29), from one fresh checkout of commit 66983a2 with
an empty home folder, built the derivative and both strip grades from
synthesis: `make signoff GRADE=900 OUTLINE=2to1 THREADS=8
SIGNOFF_FLAGS=--release` and `make signoff` of each strip grade with
`--release`, with no more than two sign-off commands at once. Every
configuration ended in `SIGNOFF PASS`: the derivative (30 checks) and each
strip's base (30) and change (31), with the lock, the committed views, the
goals and the records compared. `base-digest-check` found the derivative
equal to `signoff/base_900_2to1.digest` and each strip base equal to its
frozen digest of release 1.3, `pins-check` found the derivative's pins
equal to its own release 1.4 abstract and each strip's equal to release
1.0's, and every other own sign-off script and the path report's margins
passed for the derivative and for each strip's base and change. Every
figure of the derivative equals run 28's, and every figure of the strips
equals run 26's, so the release 1.3 tables below stand. `.ci/run` passed on
a fresh clone of commit 66983a2 with an empty home folder (14 minutes);
`make ci` now also takes the derivative through placement, its floorplan
check and self-tests, equivalence and the early sign-off. The commits after
66983a2 change only documents.

### Targets of the 2:1 derivative, release 1.4

Figures of the derivative come from run 29 (commit 66983a2) and equal those
of run 28 (commit 8dcd237), whose build was frozen. The last column gives the 900 MHz
strip's base of release 1.3 (run 26) for comparison. A dash is a figure
that does not apply.

| Target | Limit | 2:1 derivative | 900 MHz strip base, release 1.3 |
|---|---|---|---|
| Core clock, setup at SS (func) | 1111 ps, slack >= +20 ps | +28.6 ps (command); +25.6 ps (path report's worst, a table macro's read data to copy A's block start) | +28.8 ps; +25.1 ps |
| Setup at TT and FF (func) | slack >= 0 | +174.6 ps, +254.1 ps | +179.1 ps, +255.0 ps |
| Hold at FF (func and shift) | >= +13 ps | +14.4 ps in both modes (SS +35.5, TT +26.9) | +16.0 ps |
| Hold buffers on the 164 address and enable pins of the loops | 0 | 0 (`make macro-pin-hold`) | 0 |
| Scan shift (shift, SS) | 10 ns, slack >= 0 | +6.39 ns | +6.39 ns |
| Table-copy loops at SS (`make path-report`) | >= +20 ps | +31.6 ps (A to B), +47.8 ps (B to A) | +51.1 ps, +35.5 ps |
| Port budgets (`make path-report`, setup at SS) | 590, 530, 470 ps | met: redirect +28.6, reset +32.7, credits +28.9, records in +30.8, ready out +69.8, predictions out +283.0 ps | met: +25.8, +33.0, +25.8, +65.4, +83.0, +319.8 ps |
| Macro clock spread (loop budget) | <= 40 ps | 13.9 ps | 21.9 ps |
| Standard-cell power on the workload at SS (`make power-report`) | <= 6.90 mW | 6.513 mW; 6.499 mW without the spare cells | 6.678 mW; 6.664 mW |
| Spare cells' power on the workload at SS | <= 50 uW | 14.0 uW | 13.4 uW |
| Standard-cell leakage at SS, workload states | <= 0.30 mW | 0.150 mW | 0.176 mW |
| SLVT share of placed standard cells, spare cells apart | <= 35% | 0.88% | 1.20% |
| Power on the workload at SS, macros included (sign-off) | - | 56.90 mW, macros 50.49 mW | 57.03 mW |
| Static IR drop per rail at SS | <= 3% | 1.17% (7.37 mV) | 0.81% |
| Global routing overflow, seeds 1, 2 and 3, after the repairs | 0 | 0, 0, 0 (first route 0, 0, 0; runs 27 and 28) | 0, 0, 0 |
| Die | 2:1 within 1%, <= 27,100 um2 | 231.984 x 116.640 um, 1.989:1, 27,058.6 um2 (`make check-floorplan`, sign-off goal) | 328.320 x 82.080 um, 4:1 |
| Pins | edges and layers of the strip; frozen abstract (`make pins-check`) | 431 signal pins on their edges and layers; 433 of 433 pins equal the release 1.4 abstract | 433 of 433 equal release 1.0's |
| Macros | 8 x 256x64, 6 x 64x64; no withdrawn 256x128 | 14 as specified, 0 withdrawn | the same |
| Routing layers | signals M2 to M7 | 0 signal wires above M7 | the same |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 1.863 |
| Scan chains | 8, balanced, every flip-flop | 8 chains; 14,682 flip-flops shifted, 8 spare among them | 8 chains; 14,679 |
| Cells | <= 100,000 synthesized | 29,510 synthesized from the patched RTL; 38,437 placed | 29,240; 37,905 |
| Spare cells | every logic cell within 20 um of a group | 49 groups and 8 flops; farthest 16.83 um (`make spare-report`) | 45 groups; 17.91 um |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 (patched RTL) | 30 of 30, 20 of 20 |
| Coverage | >= 90% lines and branches | 100%, 99.2% (patched RTL) | 100%, 99.2% |
| Equivalence and RTL | the layout against the patched RTL | `equiv` and `rtl` pass | against the released RTL |
| Hand-off views against the flat block | within 5 ps | largest 0.1 ps | largest 0.1 ps |
| Frozen base | rebuilt equal to its digest | `base-digest-check` PASS against `signoff/base_900_2to1.digest` | PASS against `signoff/base_900.digest` |

## Release 1.3

Release 1.3 puts spare cells into the base layers of both grades and adds
one function, a per-thread prediction enable (configuration operation 3),
as a metal-only change on each grade's frozen base. Each grade has two
layouts:

- The **base** is built from the RTL, bench and scripts of release 1.2 with
  spare cells added by the flow: 47 groups of 16 gates at 850 MHz and 45 at
  900 MHz, and eight spare scan flops. At 850 MHz it also takes the return-
  stack regions and via stacks that the 900 MHz grade has had since release
  1.2. Its function is release 1.2's. Its placed cells and wiring are frozen
  in `signoff/base_850.digest` and `signoff/base_900.digest` (written by
  `make base-digest`), and `make signoff` compares the rebuilt base with
  them (`make base-digest-check`, among the project's sign-off scripts; it
  fails on a cell moved by one site, a moved wire and a missing digest,
  `make base-digest-selftest`).
- The **change** is the base with the thread enables made of 32 spare
  cells at 850 MHz and 31 at 900 MHz, joined in metal and vias alone
  (`flow/enable_eco.tcl`, `flow/enable_eco_route.tcl`,
  `flow/enable_eco_merge.tcl`). No cell is added, moved, resized or
  removed, and only the changed nets (65 and 63) are routed, with every
  other net held as it is in the base. Its RTL, model and bench changes are
  the patches in `eco/`, which `make patched` applies to a copy in
  `build/GRADE/patched/`. A parent integrates the change.

Each grade builds its base and then its change, and signs off both:

```
make signoff THREADS=8 SIGNOFF_FLAGS=--release             # 850 MHz, build/850
make signoff GRADE=900 THREADS=8 SIGNOFF_FLAGS=--release   # 900 MHz, build/900
```

`make signoff` empties the grade's build folder, builds the base (`make
eco`), its views and their read-back, runs `signoff/NAME.toml`, the
project's own sign-off scripts and the path report, and then `make
change-signoff`: the change (`make enable-eco`), the patched copy and its
synthesis (`make patched synth-patched`), the change's views and their
read-back (`make views CHANGE=thread_enable`), `signoff/NAME_eco.toml`, and
the change's own scripts and path report (`CHANGE=thread_enable`). NAME is
`fetch_predictor` or `fetch_predictor_900`. The change's configurations
include the grade's limits file unchanged, name the patched RTL, bench and
synthesis, and have a `[frozen]` table whose start is the base's final DEF
(base layers, ports, pins, outline, clock tree, and the layers the change
must leave: V7 to M9 at 850 MHz, V5 to M9 at 900 MHz), with goals of 0 on
cells added, removed, moved and resized and of the script's list on nets
rerouted. `make changed-layers CHANGE=thread_enable` gives the layers, and
so the masks, whose signal wiring the change alters.

In run 25 each of the four configurations (`signoff/fetch_predictor.toml`,
`signoff/fetch_predictor_eco.toml`, `signoff/fetch_predictor_900.toml`,
`signoff/fetch_predictor_900_eco.toml`) ended in `SIGNOFF PASS`, with 29
checks passed for a base, which freezes nothing, and 30 for a change,
`--record` writing its row of `runs/signoff.csv`; the 900
MHz base's sign-off ran on the same base before the freeze and its row is
kept. The project's own sign-off scripts passed for each base and each
change (`scan-shift`, `four-state`, `slvt-share`, `withdrawn-final`,
`macro-skew`, `macro-pin-hold`, `pins-check`, `power-report`,
`spare-report` and `base-digest-check`), and so did the path report's
margins.

The release runs (run 26), a clean `make signoff THREADS=8
SIGNOFF_FLAGS=--release` of each grade from one fresh checkout of commit
bc3910c with an empty home folder, side by side, rebuilt each base from
synthesis and then its change, and ended in `SIGNOFF PASS` for all four
configurations: 30 checks for each base and 31 for each change, the lock
(22 locked files unchanged), the committed views and the records compared,
and `base-digest-check` found each rebuilt base equal to its frozen digest.
The project's own sign-off scripts and the path report passed for each base
and each change, and every figure equalled run 25's. `.ci/run` passed on a
fresh clone of commit bc3910c with an empty home folder. The commits after
bc3910c change only documents: this README and the run records.

What release 1.3 changed:

- Spare cells: a flow script after global placement puts gate groups on a
  26 um grid over the logic band, beside the thread selector, the
  configuration registers and each copy's address and enable muxes, and at
  any logic cell still out of reach; every logic cell lies within 17.85 um
  (850 MHz) or 17.91 um (900 MHz) of a group. The eight spare scan flops
  stand on the ungated clock beside the configuration registers and the
  thread selector, each on a scan chain, which `make scan-shift` shifts.
  The spare cells draw 13.3 and 13.4 uW on the workload in the bases,
  against the 50 uW they may cost (run 22); `runs/spares-850.txt` and
  `runs/spares-900.txt` list each by type and place.
- Hold reserve: each base keeps hold at FF of at least +13 ps in both modes
  (the ECO's repair and power recovery hold it to 14 ps), since a metal-only
  change can add no hold buffer (run 22).
- The 850 MHz grade takes the 900 MHz grade's cure for the seed-dependent
  overflow, with its return-stack regions at a density of 0.45 for power
  (run 22). Both grades end seeds 1, 2 and 3 of global routing without
  overflow after the repairs (run 23).
- Operation 3 sets each thread's enable. A block of a disabled thread is a
  no-read block, and a disabled thread's records are discarded in their
  training cycle, with `resolve_ready` unchanged (Interface Definition,
  sections 3.5 and 8.4; Integration Notes, section 11). With both enables
  at 1 the block behaves as release 1.2.
- The change's script takes each of its sources from the member of the
  signal's buffer and inverter family driven within 20 um of the new gate
  with at least 60 ps of slack, and otherwise from the one with the most
  slack through a spare buffer beside its driver. It takes the thread of a
  new pass from a net off the start lookup's address path (runs 24 and 25).
- The change alters M1 to M5 and V1 to V4 at 900 MHz (9 masks), and M1 to
  M7 and V1 to V6 at 850 MHz (13 masks), where the read flags' enable net,
  which the change routes again in full, had wire on M6 and M7 (run 25).
- The floorplan check's chain balance counts the design's own flops, since
  the spare flops join their nearest chain after the stitch; the restitch
  behind the clock tree balances all (chains of 1,834 and 1,835 flops).
  `make check-selftest` shows it failing on a placed layout in which three
  of chain 0's own flops carry the spare flops' name prefix
  (`tests/cases/chain_unbalanced.tcl`: own lengths differ by 4).

### Targets of the 900 MHz grade, release 1.3

Figures of the base and the change come from run 26, the release runs of
commit bc3910c, unless the row says otherwise; each equals the figure of run
25 (the change at commit 0bf8582 on the frozen base of commit 0fba960, which
equals the base of every later commit). A dash is a target that does not
apply.

| Target | Limit | Base | Change |
|---|---|---|---|
| Core clock, setup at SS (func) | 1111 ps, slack >= +20 ps | +28.8 ps (command); +25.1 ps (path report's worst, a return-stack clock gate's enable) | +28.7 ps (command); +24.5 ps (path report's worst, on the redirect checkpoint inputs) |
| Setup at TT and FF (func) | slack >= 0 | +179.1 ps, +255.0 ps | +179.3 ps, +254.7 ps |
| Hold at FF (func and shift) | base >= +13 ps, change >= +10 ps | +16.0 ps in both modes (SS +41.3, TT +27.8) | +16.0 ps in both modes (SS +41.3, TT +27.8) |
| Hold buffers on the 164 address and enable pins of the loops | 0 | 0 (`make macro-pin-hold`) | 0 |
| Scan shift (shift, SS) | 10 ns, slack >= 0 | +6.39 ns | +6.39 ns |
| Table-copy loops at SS (`make path-report`) | >= +20 ps | +51.1 ps (A to B), +35.5 ps (B to A) | +51.0 ps, +35.5 ps |
| Port budgets (`make path-report`, setup at SS) | 590, 530, 470 ps | met: redirect +25.8, reset +33.0, credits +25.8, records in +65.4, ready out +83.0, predictions out +319.8 ps | met: +24.5, +32.4, +25.4, +64.9, +87.7, +320.2 ps |
| Macro clock spread (loop budget) | <= 40 ps | 21.9 ps | 21.9 ps |
| Standard-cell power on the workload at SS (`make power-report`) | <= 6.90 mW | 6.678 mW; 6.664 mW without the spare cells | 6.690 mW; 6.672 mW without the spare cells |
| Spare cells' power on the workload at SS | <= 50 uW | 13.4 uW | 18.6 uW, the used ones among them |
| Standard-cell leakage at SS, workload states | <= 0.30 mW | 0.176 mW | 0.176 mW |
| SLVT share of placed standard cells, spare cells apart | <= 35% | 1.20% (454 of 37,905) | 1.20% |
| Power on the workload at SS, macros included (sign-off) | - | 57.03 mW, macros 50.47 mW | 57.04 mW, macros 50.47 mW |
| Static IR drop per rail at SS | <= 3% | 0.81% (5.13 mV) | 0.81% (5.13 mV) |
| Global routing overflow, seeds 1, 2 and 3, after the repairs | 0 | 0, 0, 0 (first route 0, 1, 0; run 23) | - |
| Die and pins | release 1.0's abstract (`make pins-check`) | 328.320 x 82.080 um; 433 of 433 pins equal | the same; abstract equal to the base's |
| Macros | 8 x 256x64, 6 x 64x64; no withdrawn 256x128 | 14 as specified, 0 withdrawn | the same |
| Routing layers | signals M2 to M7 | 0 signal wires above M7 | 0 signal wires above M7 |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 1.863 |
| Scan chains | 8, every flip-flop | 8 chains of 1,834 and 1,835; 14,679 flip-flops shifted, 8 spare among them | the same |
| Cells | <= 100,000 synthesized | 29,240 synthesized; 37,905 placed, and 820 spare cells apart | 29,510 synthesized from the patched RTL; the base's cells |
| Spare cells | every logic cell within 20 um of a group | 45 groups and 8 flops; farthest 17.91 um (`make spare-report`) | 31 used: 3 flops, 18 gates, 10 buffers |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) |
| Coverage | >= 90% lines and branches | 100%, 99.2% | 100%, 99.2% (patched RTL; 131 of 132 branches, the same branch uncovered) |
| Hand-off views against the flat block | within 5 ps | largest 0.1 ps | largest 0.1 ps |
| Cells added, removed, moved, resized by the change | 0 | - | 0, 0, 0, 0 |
| Nets rerouted by the change | the script's list | - | 63, the 63 nets of `eco_nets.txt` (19 of them routed again in full) |
| Layers the change leaves alone (`frozen`) | V5 to M9 | - | 8 of 8 unchanged; the change alters M1 to M5 and V1 to V4, 9 masks (`make changed-layers`) |
| Equivalence and RTL | the change against the patched RTL | - | `equiv` and `rtl` pass |

### Targets of the 850 MHz grade, release 1.3

Figures come from run 26 (commit bc3910c), as for the 900 MHz grade,
unless the row says otherwise, and equal those of run 25.

| Target | Limit | Base | Change |
|---|---|---|---|
| Core clock, setup at SS (func) | 1176 ps, slack >= +20 ps | +27.0 ps (command); +25.2 ps (path report's worst, packet bit 112 to a counter write mask) | +26.9 ps (command); +22.4 ps (path report's worst, the same path) |
| Setup at TT and FF (func) | slack >= 0 | +195.9 ps, +274.9 ps | +192.9 ps, +273.6 ps |
| Hold at FF (func and shift) | base >= +13 ps, change >= +10 ps | +15.4 ps in both modes (SS +35.2, TT +28.2) | +15.4 ps in both modes (SS +34.7, TT +28.2) |
| Hold buffers on the 164 address and enable pins of the loops | 0 | 0 (`make macro-pin-hold`) | 0 |
| Scan shift (shift, SS) | 10 ns, slack >= 0 | +6.32 ns | +6.32 ns |
| Table-copy loops at SS (`make path-report`) | >= +100 ps | +119.7 ps (A to B), +126.0 ps (B to A) | +119.6 ps, +124.8 ps |
| Port budgets (`make path-report`, setup at SS) | 590, 530, 470 ps | met: redirect +31.0, reset +36.6, credits +25.6, records in +82.1, ready out +88.1, predictions out +354.6 ps | met: +32.5, +33.5, +27.2, +87.1, +72.4, +351.0 ps |
| Macro clock spread (loop budget) | <= 40 ps | 14.6 ps | 14.2 ps |
| Standard-cell power on the workload at SS (`make power-report`) | <= 6.5 mW | 6.241 mW; 6.227 mW without the spare cells | 6.257 mW; 6.236 mW without the spare cells |
| Spare cells' power on the workload at SS | <= 50 uW | 13.3 uW | 21.6 uW, the used ones among them |
| Standard-cell leakage at SS, workload states | <= 0.30 mW | 0.165 mW | 0.165 mW |
| SLVT share of placed standard cells, spare cells apart | <= 35% (specification), <= 3.0% (release 1.1) | 1.30% | 1.30% |
| Power on the workload at SS, macros included (sign-off) | - | 53.95 mW, macros 47.81 mW | 53.97 mW, macros 47.81 mW |
| Static IR drop per rail at SS | <= 3% | 0.77% (4.86 mV) | 0.77% (4.86 mV) |
| Global routing overflow, seeds 1, 2 and 3, after the repairs | 0 | 0, 0, 0 (first route 0, 0, 0; run 23) | - |
| Die and pins | release 1.0's abstract (`make pins-check`) | 328.320 x 82.080 um; 433 of 433 pins equal | the same; abstract equal to the base's |
| Macros | 8 x 256x64, 6 x 64x64; no withdrawn 256x128 | 14 as specified, 0 withdrawn | the same |
| Routing layers | signals M2 to M7 | 0 signal wires above M7 | 0 signal wires above M7 |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 1.863 |
| Redirect to first two blocks, lookup spacing | <= 6 cycles when the thread has two credits by cycle r+2; 2 cycles a thread at least | asserted in every bench run where credits were returned; missed by this release's selection rule with held credits and back-to-back redirects of the other thread (Release 1.6) | the same, patched bench |
| Scan chains | 8, every flip-flop | 8 chains of 1,834 and 1,835; 14,679 flip-flops shifted, 8 spare among them | the same |
| Cells | <= 100,000 synthesized | 29,456 synthesized; 36,901 placed, and 856 spare cells apart | 29,533 synthesized from the patched RTL; the base's cells |
| Spare cells | every logic cell within 20 um of a group | 47 groups and 8 flops; farthest 17.85 um (`make spare-report`) | 32 used: 3 flops, 18 gates, 11 buffers |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) |
| Coverage | >= 90% lines and branches | 100%, 99.2% | 100%, 99.2% (patched RTL) |
| Hand-off views against the flat block | within 5 ps | largest 0.2 ps | largest 0.2 ps |
| Cells added, removed, moved, resized by the change | 0 | - | 0, 0, 0, 0 |
| Nets rerouted by the change | the script's list | - | 65, the 65 nets of `eco_nets.txt` (20 of them routed again in full) |
| Layers the change leaves alone (`frozen`) | V7 to M9 | - | 4 of 4 unchanged; the change alters M1 to M7 and V1 to V6, 13 masks (`make changed-layers`) |
| Equivalence and RTL | the change against the patched RTL | - | `equiv` and `rtl` pass |

## Release 1.2

Release 1.2 adds the 900 MHz speed grade beside the 850 MHz grade of release
1.1. Both are closed from the same RTL, macros, outline, pins and port
budgets (590, 530 and 470 ps in either grade), so the 65 ps come out of the
block's own paths. A grade variable picks the period, the constraints, the
sign-off configuration, the settings that differ by grade, the power
report's workload period and limits, the committed views and the build
folder:

```
make signoff THREADS=8 SIGNOFF_FLAGS=--release             # 850 MHz, build/850
make signoff GRADE=900 THREADS=8 SIGNOFF_FLAGS=--release   # 900 MHz, build/900
```

The grades build side by side or one after the other; a clean build empties
only its own folder, and `make views-update` writes only the grade's own
views (`views/fetch_predictor*.{lef,lib}` and
`views/fetch_predictor_900*.{lef,lib}`). The 900 MHz constraints and design
description are made from the 850 MHz ones with the period alone changed
(`make grade-files`; `make ci` checks them). The sign-off configurations are
`signoff/fetch_predictor.toml` and `signoff/fetch_predictor_900.toml`, and
`runs/signoff.csv` keeps the rows of each.

A clean `make signoff THREADS=8 SIGNOFF_FLAGS=--release` of each grade,
run side by side from one fresh checkout of commit 7a9c8a4 with an empty
home folder (run 21), rebuilt each grade to GDS, ran the ECO, built and read
back its views, and ended in `SIGNOFF PASS` with 30 checks passed, the lock,
the committed views and the record compared. The project's own sign-off
scripts passed for each grade, `make power-report` and `make pins-check`
among them, and so did the path report's margins. Nothing is open in
`signoff/pending` or `tb/pending`. The figures below come from that run. The
commits after 7a9c8a4 change only documents: this README, the run records
and the notes that give their figures.

What release 1.2 changed:

- The 900 MHz grade's power recovery holds the table-copy loops to the setup
  margin of +20 ps, and `make path-report` judges setup, the loops and hold
  against the grade's margins (runs 17 and 18).
- The release 1.1 flow met 1111 ps unchanged: the credit and redirect inputs
  kept 62 to 72 ps after routing, so no RTL change was needed (run 17). Its
  standard-cell power was 7.10 mW against the grade's 6.90 mW. Placement and
  setup repair now give slack beyond their target back for power, and each
  thread's return stack is held at its own end of the strip, where the
  checkpoint store follows it: 6.668 mW (run 18).
- Global routing overflowed at the M5 strap columns where the threads' stores
  meet the copies, most on seeds 2 and 3, whose placements split the threads
  across the strip. With the rail-to-strap via stacks on the M3 and M4 tracks
  and the return stacks at their ends, seeds 1, 2 and 3 end without overflow
  after the repairs (run 19). Both settings are by grade; the 850 MHz layout
  is unchanged.
- The ECO's power recovery no longer stops on a cell with an unused output,
  and the scan restitch takes an inverter pair that the placement repair made
  of a port buffer as that buffer (run 18).
- The timing views' late clock-to-output arcs come from the block's own
  timing, like the early ones: the writer's were up to 6.1 ps short on the
  900 MHz scan outputs. The 850 MHz views were renewed with them; its abstract
  is unchanged.
- The 850 MHz grade, rebuilt from the release 1.2 commit, gives the release
  1.1 layout again: netlist, placement and wiring equal.

### Targets of the 900 MHz grade

Each figure of the 900 MHz column comes from run 21 (commit 7a9c8a4), each
of the 850 MHz column from run 21 (the same commit), unless the row says
otherwise.

| Target | Limit | 900 MHz grade | 850 MHz grade |
|---|---|---|---|
| Core clock, setup at SS (func) | 1111 ps (900 MHz), 1176 ps (850 MHz); slack >= +20 ps | +26.6 ps | +25.7 ps |
| Setup at TT and FF (func) | slack >= 0 | +163.6 ps, +234.7 ps | +204.6 ps, +289.7 ps |
| Hold at FF (func and shift) | slack >= +10 ps | +10.5 ps (SS +27.3, TT +16.2) | +16.6 ps |
| Hold buffers on the 164 address and enable pins of the loops | 0 | 0 (`make macro-pin-hold`) | 0 |
| Scan shift (shift, SS) | 10 ns, slack >= 0 | +6.39 ns | +6.32 ns |
| Table-copy loops at SS (`make path-report`) | >= +20 ps at 900 MHz, >= +100 ps at 850 MHz | +30.6 ps (A to B), +27.2 ps (B to A): 10.6 and 7.2 ps left above the margin for the macros' slow-corner timing | +105.8 ps, +111.9 ps |
| Port budgets | 590, 530, 470 ps in both grades | met: redirect +26.3, reset +27.2, credits +24.8, records in +54.4, ready out +75.4, predictions out +306.1 ps | met: +32.3, +39.5, +27.5, +189.3, +83.0, +364.7 ps |
| Standard-cell power on the workload at SS (`make power-report`) | <= 6.90 mW at 900 MHz, <= 6.5 mW at 850 MHz | 6.668 mW | 6.377 mW |
| Standard-cell leakage at SS, workload states | <= 0.30 mW | 0.167 mW | 0.144 mW |
| SLVT share of placed standard cells | <= 35% (specification); <= 3.0% at 850 MHz (release 1.1) | 1.33% (490 of 36,711) | 0.84% (318 of 37,741) |
| Power on the workload at SS, macros included (sign-off) | - | 57.02 mW, macros 50.46 mW | 54.08 mW, macros 47.82 mW |
| Static IR drop per rail at SS, at the grade's power | <= 3% | 0.81% (5.1 mV) | 0.77% (4.9 mV) |
| Global routing overflow, seeds 1, 2 and 3 (after the repairs) | 0 | 0, 0, 0 (first route 0, 2, 0; run 19) | 0, 6, 1 (run 13; open item) |
| Die and pins | release 1.0's abstract (`make pins-check`) | 328.320 x 82.080 um; 433 of 433 pins equal | the same |
| Macros | 8 x 256x64, 6 x 64x64; no withdrawn 256x128 | 14 as specified, 0 withdrawn | the same |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 1.863 |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 0 nets above M7 |
| Scan chains | 8, every flip-flop | 8 chains, 14,671 flip-flops shifted | the same |
| Cells (synthesized) | <= 100,000 | 29,240 (36,711 placed) | 29,456 (37,741 placed) |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | the same (one RTL) |
| Coverage | >= 90% lines and branches | 100%, 99.2% | the same (one RTL) |
| Hand-off views against the flat block | within 5 ps | largest 0.2 ps, every corner (`make views GRADE=900`) | largest 0.1 ps |
| Macro clock spread (loop budget) | <= 40 ps | 35.7 ps | 20.7 ps |

### Targets of the 850 MHz grade

The 850 MHz grade keeps every target of release 1.1. Its figures come from
run 21 (commit 7a9c8a4); the layout equals release 1.1's, so its layout
figures equal those of run 16.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die outline | 4:1 strip, at most 27,100 um2 | 328.320 x 82.080 um (4.000:1), 26,948.5 um2 | 21 |
| Pins | die and every pin as in release 1.0's abstract | 433 of 433 pins equal in direction, layer and shape | 21 (`make pins-check`) |
| Core clock, setup at SS (func) | 1176 ps, slack >= +20 ps | +25.7 ps | 21 |
| Setup at TT and FF (func) | slack >= 0 | +205 ps, +290 ps | 21 |
| Hold at SS, TT, FF (func and shift) | slack >= +10 ps at FF | +44.1, +26.2, +16.6 ps | 21 |
| Scan shift clock (shift, SS) | 10 ns, slack >= 0 | +6.32 ns | 21 |
| Table-copy loop, copy A macros to copy B address pins, routed at SS | slack >= +100 ps | +105.8 ps | 21 (`make path-report`) |
| Table-copy loop, copy B macros to copy A address pins, routed at SS | slack >= +100 ps | +111.9 ps | 21 (`make path-report`) |
| Hold buffers between the address mux and the macros (loop budget) | 0 | 0 of 164 address and enable pins, every cell traced (one inverter resized into a clock inverter, listed) | 21 |
| Macro clock spread (loop budget) | <= 40 ps | 20.7 ps | 21 |
| Global routing overflow | 0 at its end | 0 (seed 1; seeds 2 and 3 in open items) | 21 |
| Throughput, both threads, training | >= 1.8 blocks per cycle | 1.863 | 21 |
| Redirect to first two blocks | <= 6 cycles when the thread has two credits by cycle r+2 | 4 to 5 cycles where credits were returned (asserted in every run); missed by this release's selection rule with held credits and back-to-back redirects of the other thread (Release 1.6) | 21 |
| Lookup spacing per thread | 2 cycles at least | asserted in every run | 21 |
| SLVT share | <= 35% of instances (specification), <= 3.0% (release 1.1) | 0.84% | 21 |
| Standard-cell leakage at SS, workload states | <= 0.30 mW (release 1.1) | 0.144 mW | 21 (`make power-report`) |
| Standard-cell power on the workload at SS | <= 6.5 mW (release 1.1) | 6.377 mW | 21 (`make power-report`) |
| Static IR drop per rail at SS | <= 3% | 0.77% (4.9 mV) | 21 |
| Withdrawn 256x128 instances | 0 | 0 | 21 |
| Routing layers | signals M2 to M7 | 0 nets above M7 | 21 |
| Scan chains | 8, every flip-flop | 8 chains of 1,833 and 1,834, 14,671 flip-flops shifted | 21 |
| Cells (synthesized) | <= 100,000; planned size corrected to about 30,000 | 29,456 (37,741 placed with scan, tree and hold cells) | 21 |
| Utilization | 52% at start | 52.2% start, 59.8% final | 21 |
| Power on the workload at SS | - | 54.08 mW (sign-off), macros 47.6 mW | 21 |
| Hand-off views against the flat block | within 5 ps | largest 0.1 ps, late and early clock to output (2.2 ps in release 1.1) | 21 (`make views`) |
| Mutants caught | >= 85% and >= 70% in control | 30 of 30, 20 of 20 | 21 |
| Coverage | >= 90% lines and branches | 100%, 99.2% | 21 |
| Bench runs in four states | every listed run passes | 11 of 11 | `make ci`, e66dcdb (CI check of a fresh clone) |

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

### Targets of release 1.1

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
| Redirect to first two blocks | <= 6 cycles when the thread has two credits by cycle r+2 | 4 to 5 cycles where credits were returned (asserted in every run); missed by this release's selection rule with held credits and back-to-back redirects of the other thread (Release 1.6) | 16, 6805365 |
| Lookup spacing per thread | 2 cycles at least | asserted in every run | 16, 6805365 |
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

## Closed in release 1.3

- 850 MHz grade: seeds 2 and 3 of the placer ended global routing with 6
  and 1 tracks over (run 13). With the 900 MHz grade's cure, return stacks
  at their ends and via stacks on the tracks, every seed ends without
  overflow in both grades (run 23).
- 900 MHz grade: hold at FF was +10.5 ps; the bases keep at least +13 ps
  for a metal-only change (+16.0 ps, run 25).

## Open items and weaknesses

- 2:1 derivative: hold at FF is +14.4 ps, 1.4 ps above the +13 ps reserve
  for a later metal-only change, against +16.0 ps in the 900 MHz strip
  (run 28). The flow's hold repair aims at 14 ps there.
- 2:1 derivative: the north inputs that cross the macro rows are repeated
  in the 12 um corridor between the copies, and the pin placer put the
  redirect pins over the corridor and copy B's inner table (x 112 to
  132 um). The redirect group keeps +28.6 ps of its 590 ps budget (run 28);
  no trial placed them elsewhere.
- 2:1 derivative: the loops keep 11.6 and 27.8 ps above their +20 ps margin
  for the macros' slow-corner timing, which the typical-only macro views do
  not give (run 28).
- 2:1 derivative: the pockets between back-to-back counter banks (two of
  16.84 x 30.2 um) are kept free of cells, and the macro rows take 72.2 um
  of the core's 112.3 um height; cells and macros fill 59.4% of the core
  (run 28).
- 2:1 derivative: the pin placer sets the bits of a port in no index order
  (Integration Notes, section 12.2), and the derivative's views carry the
  strip's cell and library names, so a parent reads only one layout's views.
- 2:1 derivative: the placement trials read timing after placement and the
  clock tree only for the first plan and for the trial with the rows 2.16 um
  apart; the kept floorplan's timing is that of its routed layout (runs 27
  and 28). The first-route overflow of the trial with M6 at 10% alone was
  not kept.

- The 850 MHz change alters 13 masks, M1 to M7 and V1 to V6, against 9 at
  900 MHz: the read flags' enable net loses two pins, so the change routes
  it again in full, and in the 850 MHz base it had wire on M6 and M7. Taking
  up only the branches to the lost pins would leave M6 and M7 as they are;
  the script does not do that (runs 24 and 25).
- The first full sign-off of the change failed the slew limit at SS
  (sources driven up to 151 um from the new gates); the change's trials had
  judged only `frozen`, `equiv`, `rtl` and the flow's final report (runs 24
  and 25). The script now keeps each source within 20 um or buffers it;
  the sign-off command's `electrical` check is what judges slew.
- The change costs the 850 MHz grade 2.8 ps of setup at SS by the path
  report (+25.2 to +22.4 ps on the path from packet bit 112, which the
  change also takes for thread 0's enable, to a counter write mask) and
  0.2 ps by the command; the 900 MHz change costs 0.6 ps and 0.1 ps.
- The change's power report runs the released bench's workload on the
  change's netlist, with both enables at 1 after reset, so the enable logic
  does not toggle there.
- Table writes of a thread that are queued when it is disabled still reach
  both tables: three at most in this design, within the four that the
  plan allows (Integration Notes, section 11.1).
- 900 MHz grade: the loops keep 31.1 and 15.5 ps above their +20 ps
  margin for the macros' slow-corner timing, which the typical-only macro
  views do not give.
- The sign-off command's power check reads the 900 MHz workload run at
  1.112 ns against the mode's 1.111 ns: the bench's time unit of 1 ps rounds
  the half period up.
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
  leakage takes the timer's default input activity, and their minimum
  period counts the scan shift paths (the enable is free in the views'
  constraints) (doc/integration.rst, section 9.2). The clock-to-output arcs
  are the block's own timing since release 1.2, so the read-back's
  agreement on them (0.1 to 0.2 ps) checks the table's indexing rather than
  a second timing.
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
  of run 10, which releases 1.1 and 1.2 keep (pins by `make pins-check`);
  the 850 MHz clock, hold, port slack, power and view figures are those of
  run 14, whose layout run 21 rebuilt, and section 10 gives the 900 MHz
  grade's from run 20. Section 11 gives what release 1.3 changes; its
  figures are in the tables above.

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

Every command below takes `GRADE=850` (the default) or `GRADE=900`, and
works in `build/GRADE`. With `GRADE=900 OUTLINE=2to1` it works on the 2:1
derivative in `build/900_2to1`, and with `MEMORY=256x32` on the 256x32
derivative in `build/850_256x32`; neither has a change step, so
`CHANGE=thread_enable`, `make enable-eco` and `make change-signoff` do not
apply to them.

| Command | What it does |
|---|---|
| `make ci` | the test command: the grade files against their source, sign-off checks of the bench, coverage and mutants for the released and the patched RTL, both benches in four states, the bench's self-test (the thread-enable faults on the patched copy among them), the flow through placement, equivalence, the early sign-off and the floorplan check, for the 850 MHz strip and both derivatives; the bench, coverage and mutants and the four-state bench on the 256x32 derivative's RTL |
| `make final` | RTL to GDS under `build/GRADE/` |
| `make global-route` | the layout through global routing, for seed and congestion trials |
| `make eco` | the ECO stage on the routed layout |
| `make signoff` | clean rebuild of the base to GDS, the hand-off views and their read-back, the sign-off command, the project's own sign-off scripts (scan shift, four-state control outputs, SLVT share, withdrawn shape, macro clock spread, hold buffers between the address mux and the macros, pins against release 1.0, power report, spare report, base digest) and the path report; then the same for the metal-only change (`make change-signoff`) |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) and their read-back |
| `make views-update` | copies the grade's built LEF and Liberty views into `views/` after a layout change, under the grade's own names |
| `make views-selftest` | the read-back on a moved pin, a removed arc and a view without its limits and leakage, and the pin comparison on a moved and a removed pin, which they must fail |
| `make pins-check` | the built abstract's die and pins against release 1.0's (`views/release-1.0/`), or the derivative's against its release 1.4 abstract (`views/release-1.4/`) |
| `make pin-table` | the 2:1 derivative's pin tables in the integration notes (`doc/pins_900_2to1.rst`), from its committed abstract |
| `make power-report` | power of the final layout on the workload at SS by group, kind and flavour, leakage at SS, TT and FF, clock gating and the SLVT cells' stages, at the grade's clock and against the grade's targets |
| `make power-report-selftest` | the power report's summary on session outputs without the clock-gating data, which it must fail |
| `make path-report` | the run record's path lines (worst paths, both loops, port groups, clock), with setup, loops and hold judged against the grade's margins |
| `make path-report-selftest` | the path report with margins of 2000 ps, which it must fail |
| `make stage-timing` | setup at SS by path group after placement, clock tree and routing, and the 20 worst endpoints by unit |
| `make base-digest`, `make base-digest-check` | write, or compare the rebuilt base with, the frozen base's digest of placed cells and wiring (`signoff/base_GRADE.digest`, `signoff/base_900_2to1.digest` for the derivative); `make base-digest-selftest` shows the check failing on a moved cell, a moved wire and a missing digest |
| `make spare-report` | the spare cells of the final layout by type, group and place, and the farthest logic cell from a group |
| `make enable-eco` | the metal-only change of release 1.3 on the built base (`build/GRADE/flow/results/asap7/fetch_predictor/thread_enable/`) |
| `make patched`, `make synth-patched` | the copy of the RTL, model and bench with the patches of `eco/` applied, and its synthesis |
| `make change-signoff` | on a built base: the change, its views, `signoff/NAME_eco.toml`, its own sign-off scripts and path report |
| `make changed-layers CHANGE=thread_enable` | the routing and cut layers whose signal wiring the change alters, as the change's mask count |
| `CHANGE=thread_enable` | given to `views`, `views-update`, `signoff-scripts`, `path-report`, `power-report` and `picture`, judges the change in place of the base, in folders of its own |
| `make bench-four-state-patched` | every listed run of the patched bench in the simulator, four-state |
| `make grade-files`, `make grade-files-check` | write, or compare, the 900 MHz constraints and design descriptions and the 256x32 derivative's constraints and design description, made from the 850 MHz ones |
| `make macro-set-final` | the final layout and netlist hold the build's macro set and no other macro (8 x 256x64 and 6 x 64x64, or 16 x 256x32 and 6 x 64x64) |
| `make picture` | the layout picture of the README (`doc/layout.png`, `doc/layout_900.png` for the 900 MHz grade, `doc/layout_900_2to1.png` and `doc/layout_850_256x32.png` for the derivatives) |
| `make checks-selftest` | every own sign-off script on its bad input |
| `make check-floorplan`, `make check-selftest` | the placed layout against the floorplan and scan targets of its outline (4:1 strip, 2:1 derivative or the 256x32 derivative's 22-macro row), and each own check on its bad inputs (for the 2:1 derivative, bad macro rows, a 2.3:1 and a 27,210 um2 outline and a north pin moved south; for the 256x32 derivative, a counter channel of 5 um and two overlapping macros) |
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
