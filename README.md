# Gunnison-MLC

Gunnison-MLC is the Gaussian maximum-likelihood land-cover classifier of a
hyperspectral on-board processor. Each pixel of 30 bands (12-bit) is scored
against every enabled land-cover class by one lane a class, labelled with the
class of lowest score, and rejected when that score exceeds a programmable
threshold. The block also accumulates labelled training pixels and turns a
class's statistics into new factors on chip. It is one flat block,
`gunnison`, in IHP SG13G2 at 115 MHz with six classes (`NUM_CLASSES` = 6),
so 12 SRAM macros, and a register port on its own 25 MHz clock. It is
delivered in two revisions: the base, and the flight revision, which an ECO
script makes from the routed base with 60 ps of hold uncertainty and a
1.0 ns transition limit. A faster speed grade, `gunnison_fast`, runs the
same function at 133.3 MHz (7.50 ns) on the same outline and pins, in both
revisions.

![routed base](runs/gunnison_routed.png)

The picture is the routed base of the run below: factor banks along the
north edge above their lanes, training banks in two rows around the channel
in the south-east, and the clock, register and scan ports in the south-west
corner.

## Status

**ECO 4 is signed off on both revisions: `signoff run --release` gave
SIGNOFF PASS on `gunnison_eco4` and `gunnison_flight_eco4` (31 checks
each).** It mends a fault that ECO 3 left in the clear command: an
acknowledged clear was lost when a register-port reset alone met it while
it waited, or when a core reset took effect at the edge that handed its
count-word write to the request register. From ECO 4 on, a reset of either
side alone keeps an acknowledged clear until its count word is written,
and only both resets together cancel it (specification, sections Resets
and Design freeze; interface, Requests that meet). ECO 4 is made in metal
alone on ECO 3's final databases, with 8 spare cells, one of them a flop
that becomes the register `clear_issued` on a leaf of the accumulator's
gated clock and a scan flop on chain 1 with its select on `scan_en`, so
both revisions have full scan in eight chains (742, 723, 716, 715, 715,
715, 716 and 80 flops). It changes the same 7 masks as ECO 2 and ECO 3.
Setup slack is +0.492 ns on the base and +0.399 ns on the flight, hold
slack +0.065 ns and +0.045 ns.

The two levels were signed off side by side at 6 threads each with
`--record`, which wrote their rows into `runs/signoff.csv`, in 44.6 and 48.8 min
(SIGNOFF PASS, 30 checks each, `record` not compared). `signoff run
--release` then gave SIGNOFF PASS on each, 31 checks with `record` against
those rows, in 27.8 and 26.8 min side by side at 6 threads (the release bars leave the kit's
extra DRC rules out above 10,000 cells). Every own check of both levels
passed, the floorplan and scan check and the scan shift with `clear_issued`
on chain 1, and every `-bad` run failed as required (section ECO 4 against
ECO 3). These figures come from the databases of `make eco4` and
`make flight-eco4` built with the scripts and change list of commit
ff928c4. No `make signoff` has run since ECO 4 joined it, so no release
carries ECO 4.

ECO 4's first layout, with `clear_issued` off the chains, was built from
the change list of commit 7526860 and signed off at 6c43173. The present
floorplan and scan check and scan shift fail on it (run record "ECO 4",
section Full scan).

ECO 3 (commit 37567dd) is signed off on both revisions by the runs given in
section ECO 3 against ECO 2, and its levels are built by `make signoff` as
ECO 4's start. Its sign-off configurations, own checks and damaged bench
copies (`signoff/gunnison_eco3.toml`, `signoff/gunnison_flight_eco3.toml`,
`make eco3-checks`, `make flight-eco3-all-checks`) stay in the tree but are
no longer run by `make signoff` or CI. They last ran, and passed, at
37567dd.

**The speed grade at 7.50 ns is not signed off yet, and release 1.7 is not
made.** Its first closing trial met setup and hold at sign-off on the base
(`slack` PASS, +0.059 ns and +0.061 ns, 27 checks passing) and failed
`equiv` and `rtl` on four bank clocks that the bank clock stage had moved
past their clock gates, and the own clock report failed its skew limit at
the slow corner (0.672 ns against 0.6 ns). Both causes are fixed in the
stage. The second closing trial, made from the stage scripts of commit
a3fe221, passed sign-off `equiv`, `rtl`, `slack` (setup
+0.008 ns, hold +0.061 ns) and `electrical` in a partial run, and missed
the own checks by less than 0.03 ns: skew 0.609 ns at the slow
corner, and bank 0's clock 0.029 ns after its read-data registers there
(section Speed grade at 7.50 ns). Release 1.7 is one run of
`make signoff-fast SIGNOFF_ARGS=--record` from a clean checkout at the
beginning of a session.

**Release 1.6 signs off ECO 1's revision with the spare-cell array and ECO
2 in metal only, on both revisions: one `make signoff` exited 0 with
SIGNOFF PASS on `gunnison_eco1`, `gunnison_flight_eco1`, `gunnison_eco2`
and `gunnison_flight_eco2`, every own check passing and every `-bad` run
failing as required, and `signoff run --release` gave SIGNOFF PASS on
each (31 checks). Releases 1.5 and 1.3 stay signed off.**

- ECO 1 (release 1.5) adds the register `REJECT_COUNT` and sets the
  revision in `ID` to 2, as a script on release 1.3's routed databases
  (specification, section Design freeze; run record "ECO 1").
- ECO 1's revision now carries an array of 80 clusters of spare cells,
  placed by ECO 1's stage, so that a later fix changes only metal and via
  masks (floorplan reference, section Spare cells).
- ECO 2 makes a read of `LABEL_COUNT` or `REJECT_COUNT` clear the counter
  and sets the revision in `ID` to 3 (specification, section Design
  freeze). It is made in metal alone on both revisions with ECO 1, as
  levels `gunnison_eco2` and `gunnison_flight_eco2`, with 10 pin
  reconnections and two spare cells, and changes 7 masks, Metal1 to
  Metal4 and Via1 to Via3 (run record "Spare cells and ECO 2").
- Local CI (`.ci/run` from a clean clone with an empty `HOME`) passed at
  fa96be5, 17 steps in 17.3 min, the ECO 2 bench, coverage and mutants
  among them.
- `.ci/run` runs ECO 4's bench, coverage and mutants, and ECO 1's and
  ECO 2's bench without coverage and mutants. ECO 3's bench left CI with
  ECO 4's arrival. CI passed with ECO 3's steps at 8a3a6dd, in 24.9 min,
  and a local run of `.ci/run` from a clean clone of 56eee15 with an empty `HOME` passed 25 steps in 25.5 min at 3 threads, beside ECO 4's release sign-offs (`lock` had no lock to compare there and said N/A).

Release 1.6's figures come from one `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit fbdc874 into an
empty build folder, started at the beginning of a session (run record
"Spare cells and ECO 2", section Release 1.6 run). It exited 0 after
5 h 20 min. In that run:

- `signoff run` gave SIGNOFF PASS on each of the four levels (30 checks
  each), and `signoff run --release` SIGNOFF PASS on each (31 checks),
  each run after its level's branch had ended.
- Release 1.3's two levels, signed off again in the same run, gave
  SIGNOFF PASS (29 and 30 checks) with release 1.3's figures.
- `signoff lock` gave LOCK PASS.
- Every own check passed, and every `-bad` run failed as required.
- The final DEF and netlists of all six levels equal those of the first
  run for release 1.6, at fb04cf6, byte for byte, their GDS do apart from
  the dates in the headers, and the sign-off record is the same. That first run (marked 29800be) exited with status
  2: three own-check steps failed on the SPEF tolerance, which the
  spares' open outputs exceeded, and 93b2bfe corrected them (run record,
  section Release 1.6, first run).

Release 1.5's levels, without the array, are built from a checkout of its
commit (1224841), and release 1.3's from a checkout of 142cf8d. From
release 1.6 on, `make signoff` builds ECO 1's revision with the array, and
release 1.3's levels as the start and as its last branch.

Release 1.5's figures (section ECO 1 against release 1.3) come from one `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a clean checkout of commit 1bf2380 into an
empty build folder (run record "ECO 1", section Release 1.5 run). It
exited 0 after 2 h 59 min, and rebuilt release 1.3's base with databases
equal to release 1.3's run. In that run:

- `signoff run signoff/gunnison_eco1.toml` gave SIGNOFF PASS (30 checks),
  and `signoff run signoff/gunnison_eco1.toml --release` SIGNOFF PASS
  (31 checks).
- `signoff run signoff/gunnison_flight_eco1.toml` gave SIGNOFF PASS (30
  checks), and `signoff run signoff/gunnison_flight_eco1.toml --release`
  SIGNOFF PASS (31 checks).
- Release 1.3's two levels, signed off again in the same run, gave
  SIGNOFF PASS (29 and 30 checks) with release 1.3's figures.
- `signoff lock` gave LOCK PASS.
- Every own check passed, and every `-bad` run failed as required.

| release | commit | run | base | flight revision |
| --- | --- | --- | --- | --- |
| 1.7 | not made | `make signoff-fast SIGNOFF_ARGS=--record` from a clean checkout at the beginning of a session | speed grade `gunnison_fast` | speed grade `gunnison_flight_fast` |
| 1.6 | f88439a | `make signoff` at fbdc874, exited 0 (a first run at fb04cf6, marked 29800be, exited with status 2 on three own-check steps, corrected at 93b2bfe; same databases) | base with ECO 1 and the array: SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks). With ECO 2: SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) | flight with ECO 1 and the array: SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks). With ECO 2: SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) |
| 1.5 | 1224841 | `make signoff` at 1bf2380 | base with ECO 1: SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) | flight with ECO 1: SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) |
| 1.4 | 32d841d | `make signoff` at 2d686c2 | base with ECO 1 (no repeater): SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) | flight with ECO 1: SIGNOFF OPEN (3 pins over 1.0 ns); `signoff run --release` SIGNOFF FAIL, 30 checks pass and `electrical` fails |
| 1.3 | 142cf8d | `make signoff` at a00c310 | SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (30 checks) | SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) |
| 1.2 | e5770a5 | `make signoff` at dca0cde | SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (30 checks) | SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (31 checks) |
| 1.1 | 6883f0d | `make signoff` at aed1de2 | SIGNOFF PASS; `signoff run --release` SIGNOFF PASS (30 checks) | SIGNOFF OPEN (113 pins over 1.0 ns); `signoff run --release` SIGNOFF FAIL, 30 checks pass and `electrical` fails |
| 1.0 | 14feb3a | `make signoff` at d7335cb | SIGNOFF OPEN (one SRAM read-data pin at 67.06 fF) | SIGNOFF FAIL (9 pins over 1.0 ns, two SRAM read-data pins) |

## Speed grade at 7.50 ns

The speed grade is ECO 2's function (`ID` revision 3, `REJECT_COUNT`,
counts cleared by a read) at 133.3 MHz on release 1.6's die and pins,
built from RTL (specification, section Speed grade). `make signoff-fast`
builds its base into `build/fast` and its flight into `build/flight_fast`
from a clean checkout, signs both off and runs their own checks. Its
sources are ECO 2's patched copies with the grade's own patch
(`grade/fast_rtl.patch`), synthesised with Booth multipliers against
7.50 ns. The released stage scripts run with the grade's constraints, and
four stages of its own place the spare array after stitching, repair the
placement by sizing, lead each bank's clock ahead of its read-data
registers and take out the rebuffer rows that the tree stage strings
(floorplan reference, section Speed grade). Every setup repair after the
tree resizes and swaps pins but adds no buffer (`grade/sizing.tcl`).

Release 1.6's six levels are still built by `make signoff`, and
`make released-inputs` (in CI) shows that every stamped stage of them reads
the same files and settings as at release 1.6 (30 stages, 317 inputs),
with a damaged copy that must fail.

The RTL changes of the grade, each for a path that placement, sizing and
repair could not close (specification, section Design freeze):

| unit | change | path before |
| --- | --- | --- |
| factor engine | a logarithm step's difference formed a cycle ahead, in `LOG_SHIFT` | `state` to `log_fraction`, -0.204 ns at global route |
| factor engine | `LOG_END`'s two subtractions as one addition with a carry in | `log_x` to `log_fraction`, -0.530 ns after the repair on the placement |
| factor engine | each accumulator segment as a two-operand addition with its carry folded into a low bit | `m2_negate` to `acc[71]`, -0.080 ns after the post-route rounds |
| score lane | the squarer's negation as one more row of the sum | `residual` to `square`, -0.146 ns at global route |

![routed speed grade](runs/gunnison_fast_routed.png)

The picture is the routed base of the second closing trial, drawn by the
finishing stage and reduced as the other pictures are.

The figures below come from the first closing trial, made from the
scripts of commit 204c0ec (`build/trial-rtl2`, 8 threads; run record
"Speed grade at 7.50 ns"), against release 1.6's levels with ECO 2.

| figure | release 1.6, base with ECO 2 | release 1.6, flight with ECO 2 | grade, base (first closing trial) |
| --- | --- | --- | --- |
| clock period | 8.70 ns | 8.70 ns | 7.50 ns |
| setup slack, slow corner (sign-off) | +0.492 ns | +0.399 ns | +0.059 ns; flow judge +0.059 ns after the rounds |
| hold slack, fast corner (sign-off) | +0.065 ns | +0.045 ns (60 ps) | +0.061 ns; the flight trial of this base +0.064 ns with 60 ps |
| worst path by unit (sign-off, slow corner) | | | factor engine +0.059 ns (divider, `dividend` to `result`), lane 2 +0.114 ns and lane 1 +0.146 ns (Booth multiply to `product`), training accumulator +0.297 ns (reset recovery) |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, `equiv` and `rtl` fail on four bank clocks (cause fixed since) |
| synthesized cells (sign-off count), logic cells, registers | 42,095, 40,391, 5,121 | the same | 42,073, 40,209, 5,167 |
| placed cells | 52,349 | 52,375 | 54,189 |
| cell area, utilization | 827,303 um2, 62.1% | 827,700 um2, 62.1% | 850,469 um2, 63.0% |
| wire length | 2,686,168 um | 2,687,394 um | 2,736,049 um |
| power at the workload | 48.64 mW | 48.65 mW | 58.23 mW |
| static IR drop, worst rail (sign-off) | 0.282% | 0.282% | 0.116% |
| clock insertion, skew (sign-off, registers) | 1.970 ns, 0.358 ns | the same | 2.001 ns, 0.405 ns |
| clock skew over every sink, slow corner (`make clock-report`) | 0.382 ns | 0.382 ns | 0.672 ns, over the 0.6 ns limit (cause fixed since) |
| spare array | 80 clusters, 1,600 cells, largest distance 138.9 um (275.7 um in front of bank 0) | the same cells | 79 clusters, 1,580 cells, 18,061 um2 (2.38%), largest distance 138.9 um (279.7 um in front of bank 0, held to 300 um) |
| run time, synthesis to final database | base 47.1 min at 8 threads, ECO 1 35.5 min at 6, ECO 2 10.1 min at 3 | flight ECO 25.6 min at 4 | 68 min at 8 threads; its flight ECO 25 min and its sign-off 59 min, each at 7 threads |

The serial chain of `make signoff-fast`, measured by these trials, is about
3 h: the base, the flight ECO, the flight's sign-off and its checks, with
the base's sign-off and checks beside the flight (run record "Speed grade
at 7.50 ns", section Run time).

## ECO 1 against release 1.3

From release 1.5's run. Sign-off figures are those of `signoff run`, the
rest come from the stage reports and own checks of the same run.

![routed base with ECO 1](runs/gunnison_eco1_routed.png)

| figure | release 1.3 | ECO 1, base | ECO 1, flight revision |
| --- | --- | --- | --- |
| setup slack, slow corner | +0.484 ns (base), +0.400 ns (flight) | +0.483 ns | +0.380 ns |
| hold slack | +0.061 ns (base), +0.041 ns (flight) | +0.061 ns | +0.042 ns |
| maximum transition on core nets | 1.5 ns (base), 1.0 ns (flight) | within 1.5 ns | within 1.0 ns (release 1.4: 3 pins at up to 1.039 ns) |
| cells added, against the start | | 445 (sign-off `frozen`): 332 gates and 32 registers in `u_reg_file`, 1 gate and 1 register in `u_label_out`, 4 clock leaf buffers, 1 repeater on `u_train_accum.bank[0].rdata_q[11]`, 74 repair buffers; 19 antenna diodes besides | 23 added by the flight's rounds, 0.05% of the cell area counted as hold buffers (sign-off goal, limit 10%) |
| cells removed, resized | | 186 gates of the old read path of `u_reg_file` removed, 6 resized | |
| unchanged cells moved | | none (`make eco1-report`); the sign-off counts 3 moved, all of them resized | 6 of 50,675 placed cells moved or removed (`make flight-moves`, budget 1,520); 27 added cells, 23 delay cells and 4 antenna diodes, of 397.4 um2 (`make flight-hold-area`, limit 80,865 um2) |
| largest move of a new cell | | 43.8 um at the ECO stage (limit 50 um), 35.0 um in the repair rounds | 84.0 um (flight limit 100 um) |
| nets with changed wires | | 656 signal and 33 clock nets; 441 signal and 4 clock nets added, 186 removed | |
| reject event | | registered at x 1,951 um beside `lbl_data[3]`, 2,620 um of route to 14 loads in the register file through 4 repeaters | |
| clock insertion, skew | 2.335 ns; 0.402, 0.251, 0.163 ns | 2.334 ns; 0.399, 0.244, 0.160 ns; the 33 new registers at 2.000 to 2.012 ns (slow), 1.265 to 1.274 (typical), 0.858 to 0.872 (fast) | 2.334 ns; 0.400, 0.244, 0.160 ns |
| scan chains | 716 x 3, 715 x 4, 80 | 742, 722, 716, 715, 715, 715, 716, 80 | the same |
| compare points on random simulation (`rtl`) | 74 of 16,889 | 64 of 16,988 | |
| incremental route overflow | one track on Metal2 in the flight's first round | none in the stage and its two rounds | one track on Metal2 in the first round, at GCell 47 129 (x 338.4 um, y 928.8 um) in lane 0's logic, as in release 1.3's flight (`make flight-eco1-overflow`, run after release 1.5's run) |
| power (workload) | 48.37 mW (base), 48.38 mW (flight) | 48.63 mW | 48.64 mW |

Run time, wall clock, on this machine, in release 1.5's run: synthesis to
the base's final database 44.4 min at 8 threads; ECO 1 from its synthesis
to its final database 34.3 min at 6 threads, and the flight ECO on it
25.6 min at 4 threads, beside release 1.3's sign-offs. So ECO 1's path
took 59.9 min against the full flow's 66.4 min (44.4 min for the base and
22.0 min for its flight). ECO 1's sign-off took 47.7 min at 6 threads and
the flight's 65.3 min at 4 threads. The serial chain, from synthesis to the
flight with ECO 1's own checks, took 2 h 58 min (44.4 + 34.3 + 25.6 +
65.3 + 8.4 min), within the six hours that
`make signoff` must take.

## Spare cells and ECO 2

From release 1.6's run (run record "Spare cells and ECO 2", section
Release 1.6 run; four trials before it in the same record). Sign-off
figures are those of `signoff run`, the rest come from the stage reports
and own checks of the same run.

![spare array of ECO 1's revision](runs/gunnison_eco1_spares.png)

The picture is the array on ECO 1's final database in release 1.6's run
(`make spare-map`; drawn in the first run and equal, pixel for pixel, to
the same map of the release run): standard cells grey, SRAM macros blue, spare cells red
(drawn 4 um larger), and, framed in orange, the channel in front of
bank 0, which takes no spare.

ECO 1 with the array against release 1.5:

| figure | release 1.5 | ECO 1 with the array | flight with ECO 1 and the array |
| --- | --- | --- | --- |
| spare array (`make spare-report`) | none | 80 clusters of 20 cells, 1,200 spare cells and 400 tie cells, 18,289 um2 (2.26% of the standard-cell area); largest distance from a standard cell to a complete cluster 138.9 um (limit 150 um), and 275.7 um in the channel in front of bank 0, held to 300 um (floorplan reference, section Spare cells); the register file 8.1 um, the label output 3.8 um and the row control 5.0 um from a cluster (limit 50 um) | the same cells, none moved (`make flight-spare-report`) |
| setup, hold (sign-off) | +0.483 ns, +0.061 ns (base with ECO 1); +0.380 ns, +0.042 ns (flight with ECO 1) | +0.492 ns, +0.065 ns | +0.399 ns, +0.045 ns |
| cells added, removed, resized (`make eco1-report`) | 445, 186, 6 | 2,056 (1,600 of them the array, 95 antenna diodes), 186, 9 | 26 added by the flight's rounds, 381.0 um2 (`make flight-hold-area`, limit 82,644 um2) |
| unchanged cells moved | none | none; largest new-cell move 43.8 um at the stage (limit 50 um) | 6 of 52,191 placed cells moved by the flight's first round (budget 1,566), largest move 84.0 um (limit 100 um) |
| nets with changed wires (`make eco1-report`) | 656 signal and 33 clock nets; 441 signal and 4 clock nets added, 186 removed | 976 signal and 55 clock nets; 837 signal and 4 clock nets added, 186 removed; the stage routed 1,097 nets against 697 | |
| incremental route overflow (`make eco1-overflow`, `flight-eco1-overflow`) | none in ECO 1; one Metal2 track in the flight's first round | none in the stage and its two rounds | none in either round |
| flight pins over 1.0 ns and over 0.9 ns | 0 | | 3 at up to 1.022 ns on bank 0's `rdata_q[17]` after the first round, 0 after the second; sign-off `electrical` passes at 1.0 ns |
| clock insertion, skew (`make eco1-clock-report`) | 2.334 ns; 0.399, 0.244, 0.160 ns | 2.319 ns; 0.382, 0.244, 0.159 ns; the 33 registers of ECO 1 at 1.994 to 2.010 ns (slow) | 2.319 ns; 0.382 ns slow |
| power (workload) | 48.63 mW (base with ECO 1), 48.64 mW (flight) | 48.64 mW | 48.65 mW |
| compare points on random simulation (`rtl`) | 64 of 16,988 | 64 of 16,988 | |

ECO 2 against its start, on both revisions:

| figure | ECO 2 on ECO 1's revision | ECO 2 on the flight with ECO 1 |
| --- | --- | --- |
| change | 10 pin reconnections, a spare `xor2` for ID bit 0 and a spare buffer that keeps `_69588_` within the fanout limit of 8 (`scripts/eco2_patch.py`) | the same change list |
| spares used | `spare_c19_xor2_0`, `spare_c00_buf_0` | the same two |
| nets with changed wires | 13: the 4 reconnected nets, the 4 nets that lost pins, the 3 tie nets that gave up a spare input, and the 2 new outputs; no clock net | the same 13; no clock net |
| cells added, removed, resized or moved | none (sign-off `frozen` with `base_layers`, `clock_tree`, `pins`, `pin_order` and `outline`, and the held layers Via4 to TopMetal1 unchanged) | none |
| router and antenna violations | 0, 0 | 0, 0 |
| masks changed (`make eco2-masks`) | 7: Metal1 to Metal4 and Via1 to Via3; Metal1 by 3 shapes (0.04 um2) at the spares' pins; nothing below Metal1 and nothing from Via4 up | the same 7 |
| spare report (`make eco2-spare-report`) | every unused spare tied and open; with the two used spares gone, the register file's nearest complete cluster is 108.9 um away and the largest distance 216.4 um, noted | the same |
| setup, hold (sign-off) | +0.492 ns, +0.065 ns, as its start | +0.399 ns, +0.045 ns, as its start |
| compare points on random simulation (`rtl`) | 66 of 16,988, against 64 with ECO 1 | 66 of 16,988 |
| run time, wall clock | 10.1 min at 3 threads from its patched sources to its final database, against ECO 1's 35.5 min at 6 threads | 9.0 min at 3 threads, against the flight ECO's 25.6 min at 4 threads |
| sign-off time | 92.5 min at 3 threads | 92.9 min at 3 threads |

## ECO 3 against ECO 2

From the runs of ECO 3 on this machine, with the stage scripts of commit
bea7494 (run record "ECO 3"). Sign-off figures are those of `signoff run`,
the rest come from the stage reports and own checks of the same runs.

| figure | ECO 3 on ECO 2's revision | ECO 3 on the flight with ECO 2 |
| --- | --- | --- |
| change | the clear pins of the command strobe (`cmd_valid`, `cmd_op`, `cmd_class`) moved from the core reset to the register-port reset (6 reconnections); a spare buffer on the register-port reset drives the clear pins of the six pending clears; a spare buffer copies the engine's done pulse and takes two of its loads, and two `nand2` and an `inv` form the `STATUS` read term with the done pulse read as busy (`tests/cases/eco3_changes.json`, resolved by `scripts/eco3_patch.py`) | the same list, resolved on the flight's netlist to the same drivers |
| spares used | `spare_c13_buf_0`, `spare_c19_buf_0`, `spare_c19_nand2_0`, `spare_c19_nand2_1`, `spare_c19_inv_0` | the same five |
| nets with changed wires | 23, no clock net; two route rounds of 16 iterations, 0 router, antenna and rule-check violations | the same |
| cells added, removed, resized or moved | none (sign-off `frozen`, with the held layers Via4 to TopMetal1 unchanged) | none |
| masks changed (`make eco3-masks`) | 7: Metal1 to Metal4 and Via1 to Via3; Metal1 by 3 shapes (0.09 um2); nothing below Metal1 and nothing from Via4 up | the same 7 |
| spare report (`make eco3-spare-report`) | every unused spare tied and open; with the seven spares of ECO 2 and ECO 3 gone, the register file's nearest complete cluster is 108.9 um away and the largest distance 245.5 um (216.4 um with ECO 2), noted | the same |
| setup, hold (sign-off) | +0.492 ns, +0.065 ns, as ECO 2's revision | +0.399 ns, +0.045 ns (60 ps), as the flight with ECO 2 |
| compare points on random simulation (`rtl`) | 67 of 16,988, against 66 with ECO 2 | 67 of 16,988 |
| clock insertion, skew (`make eco3-clock-report`) | 2.319 ns; 0.382, 0.244, 0.159 ns, as with ECO 2 | 2.319 ns; 0.382, 0.244, 0.159 ns |
| bench | the run `reset_status` (seed 13) fails on ECO 2's RTL with 74 errors (8 on `STATUS` reads, 66 on count words) and passes on ECO 3's; sign-off `bench` 16 of 16 with 12 runs, `accuracy` left out of ECO 3's list (testbench document, section Bench with ECO 3) | the same RTL |
| run time, wall clock | 10.1 min at 5 threads from the change list to the final database, beside the flight | 10.1 min at 5 threads |
| sign-off (`signoff run`) | SIGNOFF PASS, 31 checks, 51.4 min at 7 threads beside the flight's | SIGNOFF PASS, 31 checks, 51.4 min at 7 threads beside the base's |

## ECO 4 against ECO 3

From the runs of ECO 4 on this machine, with the scripts and change list
of commit ff928c4 (run record "ECO 4", sections Spares and route, Sign-off
and Full scan). Sign-off figures are those of
`signoff run`, the rest come from the stage reports and own checks of the
same runs.

![routed base with ECO 4](runs/gunnison_eco4_routed.png)

| figure | ECO 4 on ECO 3's revision | ECO 4 on the flight with ECO 3 |
| --- | --- | --- |
| change | the new register `clear_issued` from a spare flop, which lets each waiting clear's bit fall at the edge that loads the bank's pin registers (three pins of the clear terms move to it); the state held while it is set (two spares at the enable of `state[1]` and `state[2]`, a `mux2` at `state[0]`); the waiting clears reset by both resets together (two spares at their six clear pins); `clear_issued` on scan chain 1 between `state[0]` and `state[2]`, with its `SCE` on `scan_en` (`tests/cases/eco4_changes.json`, resolved by `scripts/eco4_patch.py`) | the same list, resolved on the flight's netlist to the same drivers |
| spares used | `spare_c19_flop_0`, `spare_c19_nor2_0`, `spare_c19_inv_1`, `spare_c19_a21oi_0`, `spare_c19_nor2_1`, `spare_c00_mux2_0`, `spare_c13_a21oi_0`, `spare_c13_nand2_0`; six spares whose pins held wires cover are left out (`ECO4_SPARE_EXCLUDE`) | the same eight |
| nets with changed wires | 31, one of them a clock leaf of the accumulator, which gains the new register, and one a scan enable net, which gains its `SCE`; two route rounds of 16 iterations, 0 router, antenna and rule-check violations; `make eco4-route-bad` fails with 15 violations | the same |
| scan chains (`make eco4-floorplan`, `make eco4-scan-shift`) | 742, 723, 716, 715, 715, 715, 716 and 80 flops, 5,122 `SCE` pins on `scan_en`, every chain shifted; order in `build/eco4/reports/scan_chains_order.txt`; `make eco4-scan-bad` fails both checks with `clear_issued` unlinked | the same (`make flight-eco4-floorplan`, `make flight-eco4-scan-shift`) |
| cells added, removed, resized or moved | none; sign-off `frozen` passes with the new register listed as the one change to the clock tree | none |
| masks changed (`make eco4-masks`) | 7: Metal1 to Metal4 and Via1 to Via3; Metal1 by 13 shapes (0.11 um2); nothing below Metal1 and nothing from Via4 up | the same 7 |
| spare report (`make eco4-spare-report`) | every unused spare tied and open; with the 15 spares of ECO 2 to ECO 4 gone, the register file's nearest complete cluster is 108.9 um away and the largest distance 245.5 um, as with ECO 3 | the same |
| setup, hold (sign-off) | +0.492 ns, +0.065 ns | +0.399 ns, +0.045 ns (60 ps) |
| compare points on random simulation (`rtl`) | 69 of 16,988, against 67 with ECO 3 | 69 of 16,988 |
| clock insertion, skew (`make eco4-clock-report`) | 2.319 ns; 0.381, 0.243, 0.159 ns | 2.319 ns; 0.381, 0.243, 0.159 ns |
| bench | the run `reset_status` (seed 13) fails on ECO 3's RTL with 32 errors (30 register-port resets, 2 core resets at the edge that issues the write) and passes on ECO 4's in about 2 s; sign-off `bench` 16 of 16 with 12 runs (testbench document, section Bench with ECO 4) | the same RTL |
| run time, wall clock | about 6 min at 5 threads from the change list to the final database, beside the flight | about 6 min at 5 threads |
| sign-off (`signoff run`) | SIGNOFF PASS with `--release`, 31 checks, 27.8 min at 6 threads beside the flight's; with `--record` 30 checks in 44.6 min at 6 threads beside the flight's | SIGNOFF PASS with `--release`, 31 checks, 26.8 min at 6 threads; with `--record` 30 checks in 48.8 min at 6 threads |

## Targets

This table gives release 1.3's two levels. Every figure comes from one
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of
commit a00c310 into an empty build folder (`build/gunnison` and
`build/flight`), with extracted parasitics. Release 1.4's, 1.5's and 1.6's runs
rebuilt both levels with the same databases and sign-off figures (release
1.6's final DEF and netlists equal release 1.5's byte for byte); ECO 1's figures are in
the section above. The
sign-off figures are those of `signoff run signoff/gunnison.toml` and
`signoff run signoff/gunnison_flight.toml` in that run, recorded in
`runs/signoff.csv`, and the rest come from the project's own checks in the
same run.

| target | specification | base | flight revision | source |
| --- | --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns | +0.484 ns | +0.400 ns | sign-off `slack` |
| hold at every corner | 40 ps uncertainty (base), 60 ps (flight) | +0.061 ns | +0.041 ns | sign-off `slack` |
| maximum transition on core nets | 1.5 ns (base), 1.0 ns (flight) | every pin within 1.5 ns; worst 1.042 ns on flow extraction | every pin within 1.0 ns; none over 0.9 ns on the flow's extraction | sign-off `electrical` |
| SRAM pin capacitance | 64 fF on read data | every pin within; worst read-data pin 20.05 fF | every pin within; worst read-data pin 24.46 fF | sign-off `electrical`, `make read-data`, `make flight-read-data` |
| clock insertion, slow corner | at most 3.0 ns | 2.335 ns | 2.335 ns | `make clock-report`, `make flight-clock-report` |
| clock skew, every corner | at most 0.6 ns | 0.402 ns slow, 0.251 ns typical, 0.163 ns fast | 0.395 ns slow, 0.251 ns typical, 0.163 ns fast | `make clock-report`, `make flight-clock-report` |
| clock transition | at most 0.5 ns (1.0 ns in the flight) | 0.247 ns | 0 of 2,021 clock nets over 1.0 ns, worst 0.247 ns | `make clock-report`, `make flight-clock-transition` |
| upper clock levels on Metal5 and TopMetal1 | floorplan reference, section Clock layers | 136 of 4,895 um below Metal5 (limit 10%), no Metal5 wire at the default width | the same | `make clock-layers`, `make flight-clock-layers` |
| ECO moves | at most 3% of placed instances | two ECO rounds: 31 added, 80 resized, 45 moved, of 50,416 placed cells | 9 of 50,416 moved or removed (budget 1,512) | `make eco-budget`, `make flight-moves` |
| hold-buffer area | at most 10% of standard-cell area | | 31 new instances (every one but fill), 463 um2 against 80,417 um2 | `make flight-hold-area` |
| port budgets (pix 3.5 ns, lbl 4.35 ns, reg 18 ns) | met from the mean clock arrival | met | met | sign-off `sdc`, `slack` |
| outline | 3:2 at 53% starting utilization, fixed at RTL freeze | die 1978.83 x 1319.22 um (2,610,512 um2), 54.0% at the start | same | `make check-floorplan`, sign-off goal `die_area_um2` |
| routing layers | Metal1 to TopMetal1 | 0 router violations, 0 antenna violations | 0 router violations, 0 antenna violations | sign-off `routing`, `antenna` |
| DRC and LVS | no violation | pass, LVS pass | pass, LVS pass | sign-off `drc`, `lvs` |
| static IR drop, each rail | at most 3% | 0.09% VDD, 0.28% VSS at 48.4 mW (workload activity, fed at the assumed TopMetal2 crossings) | 0.09% VDD, 0.28% VSS at 48.4 mW | sign-off `ir` |
| equivalence to the RTL | proven | pass (with `scan_en` at 0) | pass (with `scan_en` at 0) | sign-off `equiv`, `rtl` |
| scan | eight chains, shift simulation | 716 x 3, 715 x 4 and 80 flops, every chain flushes | frozen | `make scan-shift` |
| four-state run, routed netlist | control outputs known after the resets, test controls low | pass; `scan_out[7]` unknown (specification, Test) | pass, as the base | `make four-state-routed`, `make four-state-flight` |
| pixel interval | at most 525 cycles | 525 | same RTL | bench `workload` |
| label latency | at most 538 cycles | 531 | same RTL | bench `workload` |
| size | first estimate about 31,000 cells at eight classes; planned size in the specification; at most 62,000 | 40,218 logic cells by synthesis, 41,906 cells by the sign-off count, 50,416 placed | the base netlist and 27 cells added by the ECO rounds | sign-off `size`, synthesis |

## Open

Releases 1.3, 1.5 and 1.6 have no open item in the pending list
(`tb/pending`, which is empty and the project's one list). These remain,
from release 1.6's run, the speed grade's trials, the runs of ECO 3 and ECO 4 and the repository since:

| item | figure | record |
| --- | --- | --- |
| ECO 4 in a release | both levels are signed off by `signoff run` on the databases of `make eco4` and `make flight-eco4`; no `make signoff` has run with ECO 4's branches, so no release carries ECO 4. From release 1.6's step times and those of ECO 3 and ECO 4, the serial chain of `make signoff` through the flight with ECO 4 comes to about 5 h 50 min (47.1 + 35.5 + 25.6 + 9.0 + 117.2 min to the end of the flight's branch with ECO 2, then 10.1 min for the flight's ECO 3, about 6 min for its ECO 4, about 78 min at 5 threads, as the flight's ECO 3 took, for its sign-off and about 20 min for its checks), within its six hours by about 10 min | "ECO 4", section Runs |
| ECO 3 and ECO 4 in the speed grade | the grade's sources are ECO 2's with the grade's patch, so the faults that ECO 3 and ECO 4 mend remain in the grade until its sources take their patches | specification, section Design freeze |
| `ID` revision | ECO 3 and ECO 4 leave `ID` at revision 3, so software cannot tell their revisions from ECO 2's by that register | integration notes, sections ECO 3 and ECO 4 |
| a clear met by the other side's reset | the waiting clears are reset through the OR of both synchronised resets, so a reset of one side that ends at the `clk` edge at which the other's takes effect may pulse that OR low and cancel a waiting clear; the sign-off does not judge glitches, and no bench run places the two resets so | specification, section Resets |
| a clear taken while another is issued | a clear command taken in the cycle in which another clear is issued leaves `clear_issued` clear, so the issued clear is written a second time, which changes nothing in the bank; the bench runs this for a lower class, not for the same or a higher one | run record "ECO 4", section Cause and fix; testbench document, section Bench with ECO 4 |
| factor command met by a core reset | a factor command performed in the cycle in which a core reset begins is stopped with no result (`ENGINE_RESULT` 0 after the reset), as a core reset stops a factor run; in every revision, and no row of the requests that meet names it | specification, section Resets |
| leaving test mode | the exit in four steps (specification, section Test) is specified, and no bench run loads scan state and then leaves test mode | design review, DR-11 |
| ECO 4's bench list | the sign-off takes at most 12 runs, so the lists of ECO 3 and ECO 4 hold `reset_status` in place of `accuracy`, which runs on the frozen RTL (`make accuracy`); CI runs coverage and mutants on ECO 4's level and the bench alone on ECO 1's and ECO 2's | testbench document, sections Bench with ECO 3 and Bench with ECO 4; `.ci/run` |
| reset lengths in other runs | from reading the code, not from a run, the `resets` run of the frozen bench and the `read_clear` run of ECO 2's patch can start an `rrst_n` pulse at any phase of `rclk`, so that it may last a little over 3 `rclk` cycles instead of 4; `reset_status` checks every reset that it applies against the minimum | testbench document, section Bench with ECO 4 |
| spare reach after ECO 4 | with the 15 spares of ECO 2 to ECO 4 used, the register file's nearest complete cluster is 108.9 um away (target 50 um) and the largest distance 245.5 um (target 150 um); six spares near the accumulator were left out of ECO 4 because held wires cover their pins | `make eco4-spare-report`; run record "ECO 4", section Spares and route |
| speed grade signed off | not yet: the first closing trial failed sign-off `equiv` and `rtl` on four bank clocks and the own clock report's skew; the second closing trial, with both causes fixed, was not signed off in full; release 1.7 is not made | "Speed grade at 7.50 ns" |
| grade's setup margin | +0.059 ns at sign-off on the first closing trial and +0.008 ns on the second, against the +0.05 ns set from the flight trial; the flights of the two closing trials cost 0.000 and 0.004 ns of setup on the flow's judge. On the first the factor engine's divider was the closest path, on the second bank 0's read data into `rdata_q[31]` (+0.008 ns, with the bank's clock 0.029 ns late), then lane 2's Booth multiply (+0.113 ns) | "Speed grade at 7.50 ns", sections Flight trial, First and Second closing trial |
| bank clocks and skew on the routed grade | the bank clock stage works on placement estimates, which moved a bank by up to 0.16 ns against the extraction. On the second closing trial `make clock-report` read 0.609 ns of skew at the slow corner (limit 0.6 ns), from lane 3's bank at 1.887 ns to a factor-engine register behind a gate at 2.496 ns, and the bank clock report read bank 0's clock 0.029 ns after its earliest read-data register at the slow corner and 0.006 ns at the typical one. The next step is a bank clock adjustment on the routed database with its extraction, after the rounds | floorplan reference, section Bank clocks; "Speed grade at 7.50 ns", section Second closing trial |
| grade's CI time | the grade's bench, coverage and mutants add about 5 min to CI at 8 threads, over its 20-minute aim | `.ci/run` |
| spare reach in front of bank 0 | the channel between the training rows in front of bank 0 takes no spare, so its cells are up to 275.7 um from a complete cluster (held to 300 um), against 150 um everywhere else | "Spare cells and ECO 2", sections Third trial and Release 1.6 run |
| flight transition margin | with the array the flight's first round leaves bank 0's `rdata_q[17]` at 1.022 ns, and its second round repairs it; the read-data nets of bank 0 run about 550 um and sit near the 1.0 ns limit | "Spare cells and ECO 2", sections Fourth trial and Release 1.6 run |
| ECO 1's rerouted nets | with the array ECO 1 changes the wires of 976 signal and 55 clock nets against release 1.3, where ECO 1 without it changed 656 and 33. `make eco1-clock-nets` lists the 55: the same 6 nets whose pins changed, 2 upper clock nets, and 47 with the start's pins and new wires; of the 26 clock nets that only the array's ECO 1 changes, 21 have a spare or a spare's tie cell within 10 um of a pin. That the router moved them round the array is read from that nearness alone; which segments moved is not shown | "Spare cells and ECO 2", section Clock nets that ECO 1 rewires; `runs/eco1_clock_nets.txt` |
| ECO 2's stage | a net with wires on Via4 or above that gains a pin stops the stage, and a spare whose pins a held wire blocks must be left out by hand (`SPARE_EXCLUDE`); neither happened in release 1.6's run, and ECO 4, which runs the same stage, needed six spares left out, found one route at a time | "Spare cells and ECO 2", section Held wires; "ECO 4", section Spares and route |
| ECO 2's patch check | `scripts/eco2_patch.py` checks its patch by simulation (12,288 vectors); sign-off `equiv` and `rtl` prove it | "Spare cells and ECO 2", section Patch at the roots |
| patch size | the synthesis mapped the read mux anew, so 203 gates of the new read path replace 186 of the old one, beside the 132 of the counter | "ECO 1", section Netlist patch |
| clock wires redrawn | ten upper clock nets are rerouted on purpose by every round of ECO 1 and of the flight ECO | "ECO legalization", section Clock wires |
| repeater | ECO 1's one repeater is a cell that the change does not need; it serves the flight's transition limit on a net whose route ECO 1's repair rounds changed | "ECO 1", section Repeater in the ECO stage |

Release 1.5's flight overflowed one Metal2 track in its first round (record
"ECO 1", section Flight incremental route); with the array, release 1.6's
flight and ECO 1 rounds overflow none (`make eco1-overflow`,
`flight-eco1-overflow`, both run within the release's `make signoff`).
ECO 1's stage fails on router or antenna violations, and
`make eco1-route-bad` shows it failing on a route stopped after its first
iteration (5,338 violations in release 1.6's run). ECO 2's stage fails the
same way (`make eco2-route-bad`, 2 violations).

Known limitations are kept with their subject, one line each here:

- the surviving mutant (bit 4 of the factor engine's `largest`), the
  mutants reached only by the bench run `flag_change`, and the four-state
  bench's reach: the testbench document, sections Mutants and Four-state
  bench;
- the scan outputs, which may stay unknown after reset in functional
  operation: the specification, section Test;
- the RTL change since the freeze: the specification, section Design
  freeze;
- the flow's timing on the kit's Liberty, 0.22 ns more pessimistic for
  setup than the sign-off's: run record "Timer correlation";
- the ECO's redrawn clock wires: run record "ECO legalization", section
  Clock wires;
- the leaf balancing of the tree stage, which works on the placement
  estimate and does not see the upper layers: run record "Clock upper
  levels on Metal5 and TopMetal1", section Release 1.2 run;
- the 74 of 16,889 compare points of the RTL-against-netlist check that
  rest on random simulation (64 of 16,988 with ECO 1): run record "Base
  closure on the present netlist", section Release 1.2 run, and "ECO 1";
- the reject count's 32-bit wrap, which no bench run reaches: the
  testbench document, section Bench with ECO 1.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and the installed tools that it and the flow call: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| command | does |
| --- | --- |
| `make test` | the test command: both model self-checks and the floorplan check on a ports-and-banks netlist, once clean and once with a pin moved, which must fail |
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement with the read-data registers beside their banks, and scan chains into `build/gunnison/` |
| `make finish` | clock tree, global and detailed routing, two post-route ECO rounds, extraction, timing views and GDS |
| `make flight` | the flight revision, an ECO in two rounds on a copy of the base's final database, into `build/flight/` |
| `make views` | the hand-off views of both revisions (GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, standalone SDC) in `views/` of each build folder, then `make check-views` and `make compare-sdc` |
| `make eco1`, `make flight-eco1` | ECO 1 on release 1.3's final base database into `build/eco1/` (patched sources, their synthesis, the netlist patch, `eco/eco1.tcl` with its one repeater, two repair rounds, finish), and the flight ECO on a copy of its final database into `build/flight_eco1/` |
| `make eco2`, `make flight-eco2` | ECO 2 in metal only on the final databases of both revisions with ECO 1, into `build/eco2/` and `build/flight_eco2/`: patched sources, the synthesis of the ECO 2 RTL, the change list (`scripts/eco2_patch.py`) and the patched netlist, `eco/eco2.tcl`, finish |
| `make signoff` | every level from scratch: the base, then each database as soon as its start exists (ECO 1 at 6 threads, the flight ECO at 4, each ECO 2 at 3, each ECO 3 at 5 once ECO 2's branch of its revision has ended, each ECO 4 at 5 on its ECO 3) and each level's sign-off and own checks in a branch of its own (5, 4, 3 and 3 threads for ECO 1 and ECO 2, 5 and 5 for ECO 4; ECO 3's levels are built as ECO 4's start and not signed off), and release 1.3's two levels with their sign-offs once ECO 1's branch has ended (left out with `SIGNOFF_RELEASE13=0`), every own check and the views (`SIGNOFF_ARGS=--record` or `--release` passes through); step times go to `build/signoff_times.txt` |
| `make ci-flow` | the flow through global placement with the placed-design checks and `signoff run --early` |
| `make check-floorplan`, `make scan-shift`, `make four-state`, `make four-state-netlist`, `make four-state-routed`, `make clock-report`, `make clock-layers`, `make read-data`, `make eco-budget` | the base's own checks in `make signoff`, each with a `-bad` run that must fail |
| `make eco1-checks`, `make flight-eco1-all-checks` | the own checks of both revisions with ECO 1: the ECO report (cells, moves, rerouted nets, the reject event's route), the route-violation failure of the stage, the SPEF tolerance's failure on a SPEF without every 20th net (`eco1-spef-bad`), the congestion report of each incremental route (`eco1-overflow`, `flight-eco1-overflow`, from the router's GCell grid in each database), floorplan and chain lengths, clock report with the new registers' latency, clock layers, scan shift, four-state, ECO budget, read data, and the flight checks and views, with `-bad` runs |
| `make eco1-clock-nets` | the clock nets whose wires ECO 1 changed against its start, one a line (`build/eco1/reports/clock_nets.tsv`): upper clock net, pins changed, or the start's pins with new wires, and the nearest cell that ECO 1 added; a report outside `make signoff`, failing only when an input is missing or no clock net changed |
| `make eco1-src`, `make eco1-bench`, `make eco1-bench-bad`, `make eco1-model` | the patched RTL, bench and model under `build/eco1/src/`, the bench run `reject_count`, its two damaged copies, and the patched model's self-check |
| `make eco2-checks`, `make flight-eco2-all-checks` | the own checks of both revisions with ECO 2: the stage report, the route-violation failure of the stage, the mask list by GDS XOR against the start (`eco2-masks`, with `eco2-masks-bad` on a GDS with one cell moved), the spare report with the spares used, the patch's failure on damaged inputs, floorplan and chain lengths, scan shift, clock report, clock layers, four-state, read data, the bench run `read_clear` and its damaged copies, and the flight checks and views |
| `make spare-report`, `make spare-report-bad` | the spare report of ECO 1's revision (`flight-spare-report` for the flight): spares by kind and cluster, ties, open outputs, tie-net loads, the largest distance from a standard cell to a complete cluster, and two damaged databases that must fail |
| `make spare-map` | the picture of the spare array on ECO 1's final database (`build/eco1/reports/spare_map.png`), from `scripts/spare_map.tcl` and `scripts/spare_map.py` |
| `make eco2-src`, `make eco2-bench`, `make eco2-bench-bad`, `make eco2-model` | the RTL, bench and model with ECO 1's and ECO 2's patches under `build/eco2/src/`, the bench run `read_clear`, its three damaged copies, and the patched model's self-check |
| `make flight-checks` | the flight revision's own checks: moves, hold-buffer area, clock transition, clock report, macros and grid (each with a `-bad` run), read data and clock layers; `make four-state-flight` runs after it |
| `make clock-report-grt`, `make read-data-grt`, `make wire-walk`, `make fit-layer-rc` | diagnostics: the clock report and the read-data capacitance on global-route parasitics, the router's reading of every stored wire (with `wire-walk-bad`), and the layer RC fitted to an extraction |
| `make eco3`, `make flight-eco3` | ECO 3 in metal only on the final databases of both revisions with ECO 2, into `build/eco3/` and `build/flight_eco3/`: patched sources, the synthesis of the ECO 3 RTL, the hand-written change list (`tests/cases/eco3_changes.json`) resolved on each revision's routed netlist by `scripts/eco3_patch.py`, ECO 2's stage script through `eco/eco3.tcl`, finish |
| `make eco3-checks`, `make flight-eco3-all-checks` | the own checks of both revisions with ECO 3, as for ECO 2: the stage report and its failure on a route stopped after one iteration, the mask list, the spare report with the spares of ECO 2 and ECO 3, the change list's failure on damaged inputs (`eco3-patch-bad`), floorplan and chain lengths, scan shift, clock report, clock layers, four-state, read data, the bench run `reset_status` and its damaged copies, and the flight checks and views |
| `make eco3-src`, `make eco3-bench`, `make eco3-bench-bad` | the RTL and bench with the patches of ECO 1, ECO 2 and ECO 3 under `build/eco3/src/`, the bench run `reset_status`, and its three damaged copies of the RTL |
| `make eco4`, `make flight-eco4` | ECO 4 in metal only on the final databases of both revisions with ECO 3, into `build/eco4/` and `build/flight_eco4/`: patched sources, the synthesis of the ECO 4 RTL, the hand-written change list (`tests/cases/eco4_changes.json`) resolved on each revision's routed netlist by `scripts/eco4_patch.py`, ECO 2's stage script through `eco/eco4.tcl` with the spares of `ECO4_SPARE_EXCLUDE` left out, finish |
| `make eco4-checks`, `make flight-eco4-all-checks` | the own checks of both revisions with ECO 4, as for ECO 3, with the spares of ECO 2, ECO 3 and ECO 4 counted as used, the chain lengths and scan order with `clear_issued` on chain 1 (`scripts/scan_order_eco.py`), the flight's floorplan and scan check, and `eco4-scan-bad`, which unlinks `clear_issued` on a copy of the base (`scripts/unlink_scan_flop.tcl`) and must fail the floorplan and scan check and the scan shift |
| `make eco4-src`, `make eco4-bench`, `make eco4-bench-bad` | the RTL and bench with the patches of ECO 1 to ECO 4 under `build/eco4/src/`, the bench run `reset_status`, and its four damaged copies of the RTL |
| `make signoff-fast` | both levels of the speed grade from scratch: the grade's flow to its final database at 8 threads, then the flight ECO at 6 threads beside the grade's sign-off and own checks at 5, then the flight's sign-off and own checks at 6 (`SIGNOFF_ARGS=--record` or `--release` passes through); step times go to `build/signoff_fast_times.txt` |
| `make fast-place`, `make fast-cts`, `make fast-global-route`, `make fast-finish`, `make flight-fast` | the speed grade's stages into `build/fast/` (patched sources, the grade's synthesis, the released floorplan and placement, the repair on the placement, the spare array, the tree, the bank clock stage, the repair after the tree, routing and the rounds, finish) and its flight into `build/flight_fast/` |
| `make fast-paths`, `make fast-congestion`, `make fast-map` | the grade's trial reports on its placement: the worst path of each unit and bank at the slow corner with the bank clocks' planned lead (with `fast-paths-bad`), the congestion map of a trial global route, and the placed picture |
| `make fast-checks`, `make flight-fast-checks` | the own checks of both revisions of the grade, as for release 1.6's levels: floorplan and chains, scan shift, four-state on the routed netlist, clock report, clock layers, read data, ECO budget, bank clocks against their read-data registers (`fast-bank-clock`), spare report, the flight checks and the views, each with its `-bad` run |
| `make released-inputs`, `make released-inputs-bad` | the inputs of every stamped stage of release 1.6's six levels against `tests/cases/released_inputs.txt`, and a damaged copy and a changed setting that must fail |
| `make grade-files`, `make grade-files-check` | the grade's constraints, sign-off settings, synthesis script and design description written by `scripts/make_grade.py` from the released ones, and the check that the committed copies equal its output |
| `make accuracy`, `make flag-change` | the bench runs `accuracy` and `flag_change` outside the sign-off, each with a `-bad` run that must fail |
| `bash .ci/run` | continuous integration |

Each stage is redone only when the content of its inputs changes. Set
`THREADS` to pin the thread count (default 8).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench (locked) and the pending list |
| `model/` | the reference model and the vector generators |
| `tests/cases/` | vectors written by `model/make_cases.py`, `model/make_copy_case.py` and the ECO patches' generators, a ports-and-banks netlist, and hand-written change lists of ECO 2, ECO 3 and ECO 4 |
| `constraints/` | SDC by mode, for the base and the flight revision, and for both revisions of the speed grade (written by `scripts/make_grade.py`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `grade/` | the speed grade's make rules, stage scripts and wrappers, its RTL patch, and the design description and synthesis script that `scripts/make_grade.py` writes |
| `eco/` | the flight revision's ECO settings, the patches, stage scripts and design descriptions of ECO 1 to ECO 4, the spare-cell array, and their make rules |
| `scripts/` | the project's own checks and diagnostics |
| `signoff/` | sign-off configurations of both revisions, of both with ECO 1 to ECO 4, and of both revisions of the speed grade, the locked limits and the flights' limits |
| `doc/` | specification, interface, row, factoring, floorplan, integration, crossings, model, testbench and design review |
| `runs/` | run table, run records and pictures |
