# Gunnison-MLC

Gunnison-MLC is the Gaussian maximum-likelihood land-cover classifier of a
hyperspectral on-board processor. Each pixel of 30 bands (12-bit) is scored
against every enabled land-cover class by one lane a class, labelled with the
class of lowest score, and rejected when that score exceeds a programmable
threshold. The block also accumulates labelled training pixels and turns a
class's statistics into new factors on chip. It is one flat block,
`gunnison`, in IHP SG13G2 at 115 MHz with six classes (`NUM_CLASSES` = 6),
so 12 SRAM macros, and a register port on its own 25 MHz clock.

![routed design](runs/gunnison_routed.png)

The picture is the routed base (`make finish OUT=build/rev2`, commit
76e3916): factor banks along the north edge above their lanes, training
banks in two rows around the channel in the south-east, and the clock,
register and scan ports in the south-west corner.

**Status: not signed off.** The routed base passes 27 checks of
`signoff run`, DRC and LVS among them, and leaves two open: setup at the slow corner misses by 0.241 ns on four
factor-engine endpoints, and 72 pins exceed the 1.5 ns transition limit and
9 SRAM read-data pins their 64 fF limit. The project's own clock report
misses the skew and insertion targets at the slow corner. Each miss stands
in `signoff/pending` with its figure. RTL freeze is declared at commit
76e3916 (below).

## Targets

Figures of the routed base come from `signoff run signoff/gunnison.toml
-D build=rev2` and the project's own checks on `build/rev2`, at commit
76e3916, with extracted parasitics (runs/routed_base.rst). The main
sign-off figures are recorded in `runs/signoff.csv`, which `signoff run
--record` writes.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, 5% OCV, 0.26 ns setup uncertainty | 8.70 ns | setup WNS -0.241 ns, 4 of 10,217 endpoints (missed) | signoff, routed base |
| hold, slow and fast corners, 40 ps uncertainty | met | passes at every corner | signoff, routed base |
| maximum transition on core nets | 1.5 ns | 72 pins over, worst 1.856 ns (missed) | signoff, routed base |
| clock insertion, slow corner | at most 3.0 ns | 3.069 ns (missed) | `make clock-report`, routed base |
| clock skew, every corner | at most 0.6 ns | 1.262 ns slow (missed), 0.758 ns typical (missed), 0.471 ns fast | `make clock-report`, routed base |
| clock transition | at most 0.5 ns | 0.459 ns | `make clock-report`, routed base |
| port budgets (pix 3.5 ns, lbl 4.35 ns, reg 18 ns) | met from the mean clock arrival | met | signoff, routed base |
| outline | 3:2 at 53% starting utilization | die 1978.83 x 1319.22 um (2,610,512 um2), core 1958.40 x 1296.54 um, 53.0% | `make check-floorplan`, routed base |
| routing layers | Metal1 to TopMetal1 | Metal1 to TopMetal1, no overflow, 0 router violations, 0 antenna violations | signoff, routed base |
| static IR drop, each rail | at most 3% | 0.08% VDD, 0.09% VSS at 43.8 mW (workload activity, typical corner, fed at the assumed TopMetal2 crossings) | signoff, routed base |
| scan | eight chains, shift simulation | 677 x 6, 676 and 80 flops; every chain flushes, `A_MEN` low | `make scan-shift`, routed base |
| pixel interval | at most 525 cycles | 525 | bench `workload` |
| label latency | at most 538 cycles | 531 | bench `workload` |
| size | first estimate about 31,000 cells at eight classes, planned 38,816 logic cells at six, at most 62,000 | 38,816 logic cells, 25% over the first estimate and at the planned size; 40,356 standard cells synthesized, 48,284 placed | `make synth` and `make eco-budget`, routed base |

## What is closed and what is open

Closed: the RTL of every unit at full size, the reference model, the
testbench, coverage over 90% of lines and branches (in CI), constraints for
`func` and `shift`, and the flow from synthesis to GDS and hand-off views:
floorplan, power grid, scan flops, chains stitched by location, clock tree,
global and detailed routing, antenna repair, fill, extraction, timing
models and GDS. The routed base passes equivalence, crossings, LVS, the
router's check, antennas, grid, placement and hold in `signoff run`, and
the project's scan shift, four-state and floorplan checks.

Open, each in `signoff/pending` with its figure: setup at the slow corner,
transition and SRAM pin capacitance, clock skew and insertion at the slow
corner. A post-route ECO
stage (`flow/eco.tcl`) now runs between routing and finishing. On a copy
of the routed base it closed setup at sign-off (+0.203 ns) and left 3
slew pins and 5 SRAM pins over their limits (runs/eco_stage.rst). The
flight revision's ECO (`make flight`) has been tried on the routed
base (runs/flight_eco.rst).

**RTL freeze** is declared at commit 76e3916. From here on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. Since the freeze, the factor engine forms L\_jk from W\_kk in Q0.40
instead of Q0.31, for the bench run `accuracy` (Factor accuracy in the
specification). With Q0.31, one class of its near-copy scene had 20
coefficient words outside the bound, the largest 71 steps off. With Q0.40
every word is within it, the largest 4 steps off. The engine keeps nine
more bits for each of the 30 pivots, and a run takes 71,333 cycles instead of
69,236. Synthesis of this revision (`make synth OUT=build/synth`) gives
40,218 logic cells against 38,816, the factor engine 12,876 against 11,461,
with 270 more flops. The routed base and every figure of it above predate
that change, and `design.json` gained the runs `accuracy` and
`flag_change`. Timing has not been run on the changed RTL.

Known weaknesses: one of the 50 drawn mutants survives, bit 4 of the factor
engine's `largest` inverted. It changes no output, because the class
exponent reads only bits 12 to 30 of `largest` (Testbench, section Mutants),
but `signoff` does not decide that proof in time. The `wait_select` and
frame-start credit mutants are reached only by a source that changes band
29's training flag while it is stalled, which the bench run `flag_change`
does. The mutant run catches 29 of 30 over all modules and 20 of 20 in
control logic, and coverage reaches 97.5% of lines and 96.3% of branches
(`signoff run --only mutants` and `--only coverage`, this revision).
On the RTL, `pixel_in`'s
`if (stream_enable && ...)` takes its else branch on an unknown enable, so
the RTL four-state run keeps `pix_ready` low without a reset. The same run
on the synthesized netlist (`make four-state-netlist`) shows `pix_ready`
unknown on every judged edge without a reset, and every control output
known with both resets. That run is zero-delay with the kit's cell and SRAM
models, and in `1_synth.v` the scan outputs are tied low until the chains
are stitched, so its two scan checks judge nothing on that netlist. A probe
of the same bench on the routed netlist (`6_final.v`, not a target) fails.
With `scan_en` unknown during the resets, as the bench drives it, no
register clears, because the reset synchronizers are scan flops whose
select is then unknown. With `scan_en` low from the start every control
output passes, but `scan_out[0]`, `[1]` and `[7]` stay unknown, because
chains 0, 1 and 7 end on data registers (`u_reg_file.access_addr[6]`,
`u_train_accum.sum[22]`, `u_reg_port.wdata_hold[22]`). Icarus
reads six lines of the RTL only after rewriting them to equal forms, which
`scripts/four_state.sh` does in copies.
The factor engine (11,461 cells in
the routed base, 12,876 after the change) and the lanes (about 3,450 each) are
larger than first estimated, and the factor engine spreads over 770 x 550 um
across two taps, which drives its setup and skew misses.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and the installed tools that it and the flow call: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| command | does |
| --- | --- |
| `make test` | the test command: both model self-checks and the floorplan check on a ports-and-banks netlist, once clean and once with a pin moved, which must fail |
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and scan chains into `build/gunnison/` |
| `make finish` | clock tree, global and detailed routing, the post-route ECO stage, extraction, hand-off views and GDS |
| `make flight` | the flight revision, an ECO on a copy of the base's final database, into `build/flight/` |
| `make ci-flow` | the flow through global placement with the placed-design checks and `signoff run --early` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the whole flow, every own check and `signoff run signoff/gunnison.toml` |
| `make scan-shift`, `make four-state`, `make four-state-netlist`, `make clock-report`, `make eco-budget`, `make wire-walk` | the own checks, each with a `-bad` run that must fail where one exists |
| `make accuracy`, `make flag-change` | the bench runs `accuracy` and `flag_change` outside the sign-off, each with a `-bad` run that must fail |
| `make views` | the hand-off views of the base and the flight revision in `views/` of each build folder, then `make check-views` and `make compare-sdc` (each with a `-bad` run that must fail) |
| `make flight-checks` | the flight revision's own checks against the base: moves, hold-buffer area, clock transition, macros and grid, each with a `-bad` run that must fail |
| `bash .ci/run` | continuous integration |

Each stage is redone only when the content of its inputs changes. Set
`THREADS` to pin the thread count (default 8).

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and its pending list |
| `model/` | the reference model and the vector generator |
| `tests/cases/` | vectors written by `model/make_cases.py` and `model/make_copy_case.py`, and a ports-and-banks netlist |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `eco/` | the flight revision's ECO settings and make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, row, factoring, floorplan, crossings, model, testbench and design review |
| `runs/` | run table, run records and pictures |
