First routed base and its sign-off run
======================================

The six-class design was taken through global and detailed routing, fill,
antenna repair, extraction and GDS, and ``signoff run`` judged it whole in
``func`` and ``shift`` at the slow, typical and fast corners. Two routed
bases were made. The first found three faults of the flow, and the second,
with those fixed, is the routed base of the design.

First routed base
-----------------

Built with ``make finish`` into ``build/gunnison`` and judged with
``signoff run signoff/gunnison.toml``. Detailed routing on eight threads
took 8 minutes to 0 violations. The antenna repair that followed stopped
at once::

    [INFO GRT-0012] Found 4 antenna violations.
    [WARNING DPL-0037] Use remove_fillers before detailed placement.
    [ERROR DPL-0036] Detailed placement failed.

The fill had been placed before detailed routing, so the diodes found no
free site. ``flow/route.tcl`` now removes the fill for each repair round
and places it again before the router's next pass.

The sign-off run then failed three checks on faults of the flow::

    fail reset/rst_n: rst_n to u_core_reset.stage1_reg: stage 2 of 3 (u_core_reset.stage2_reg)
        must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], u_core_reset.stage3_reg
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_rclk/X 16 (at most 8)
    fail slew/func/slow_1p08V_125C: 97 pins over; worst _58310_/B1 2.444 ns (at most 1.5)

Chain 0 ended on the second stage of the core reset synchronizer. The
stitch only kept first stages off the chain ends, and now keeps every
synchronizer register off them (the floorplan check too). The tool's
``rclk`` tree left its root driving 16 buffers, and ``flow/cts.tcl`` now
splits any clock net with more than 8 loads behind buffers. The worst
slews were on wires from the spine over the upper training row to the
channel (``_58309_`` at y = 524 um driving two gates at y = 278 um,
160 fF), which the repair after global route had judged on its estimate.
That repair now keeps 20% margins on slew and capacitance and 0.2 ns on
setup. Setup at the slow corner read -0.269 ns on 7 endpoints.

Routed base
-----------

The same flow with those fixes, into ``build/rev2`` (``make finish
OUT=build/rev2``, eight threads, 21 minutes from placement to the routed
database), judged with ``signoff run signoff/gunnison.toml -D build=rev2``.

Global route left no overflow::

    Metal2          164074         82522           50.30%             0 /  0 /  0
    Metal3          286850        139667           48.69%             0 /  0 /  0
    Metal4          406626         44972           11.06%             0 /  0 /  0
    Metal5          577391         68288           11.83%             0 /  0 /  0
    TopMetal1          58078           179            0.31%             0 /  0 /  0

Detailed routing went from 11,888 violations in its first pass to 0 in
its eighth, and two rounds of antenna repair each routed again to 0
(2,480,894 um of wire, 345,349 vias). The flow's own extraction gave
setup -0.070 ns and hold -0.031 ns at nominal RC.

.. list-table:: sign-off of the routed base
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants
     - pass (mutants with the three survivors listed in the README)
   * - structure, crossings, equivalence, RTL against netlist
     - pass, with ``scan_en`` held at 0
   * - placement, macros, grid, routing, antennas, LVS
     - pass
   * - DRC (main, extra and well rules, without density)
     - pass, 0 markers, in 61 minutes
   * - gate simulation, power, IR drop
     - pass: 43.8 mW over the streaming window, 0.08% drop on VDD and
       0.09% on VSS
   * - corners, parasitics, clocks, constraints, exceptions, SDC
     - pass
   * - slack
     - setup -0.241 ns at the slow corner, 4 of 10,217 endpoints; hold
       passes, worst +0.010 ns
   * - electrical
     - 72 pins over 1.5 ns at the slow corner (worst 1.856 ns), 9 SRAM
       read-data pins over 64 fF (worst 92.7 fF)

The worst setup path runs from ``u_factor_engine.acc[53]`` to
``acc[70]``. Its launch flop hangs on one factor-engine gate copy under
the south-west tap and its capture flop on another under the south-east
tap, and their clocks differ by 0.55 ns; ``acc[53]`` also drives 202 fF
with a 1.26 ns edge::

    2.1651 ^ u_factor_engine.u_clock_gate.u_cell_24/GCLK (sg13g2_slgcp_1)
    2.5157 ^ u_factor_engine.acc[53]_reg/CLK (sg13g2_sdfrbpq_1)
    3.7348 ^ u_factor_engine.acc[53]_reg/Q (sg13g2_sdfrbpq_1)
    ...
   10.6632 ^ u_factor_engine.acc[70]_reg/CLK (sg13g2_sdfrbpq_1)

A second whole run with ``--record`` wrote ``runs/signoff.csv`` and ended::

    figures: ... synth_cells=40356 die_area_um2=2.6105e+06 core_area_um2=2.5391e+06 cell_area_um2=7.5478e+05
      wire_length_um=2.4809e+06 power_mw=43.778 period_ns=8.7 setup_slack_ns=-0.24142 hold_slack_ns=0.010165 ...
    SIGNOFF FAIL gunnison (not signed off): 27 passed; failed: record; open: slack, electrical;
      not applicable: frozen, rebuilt, levels, faults

The one failure was the pending row for the record file, which that run
wrote, and the row has been removed, so the same database now gives
SIGNOFF OPEN with slack and electrical open.

Own checks on the routed base
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan``
     - pass: 53.0% at the start, keep-outs, pins, macros, layers, 8 chains
       (677 x 6, 676, 80)
   * - ``make check-floorplan-bad``
     - fails as required, on the moved pin and on the broken chain 3
   * - ``make scan-shift``
     - pass: every chain of ``6_final.v`` flushed, 4,818 flops, ``A_MEN``
       low on all 12 SRAMs
   * - ``make scan-shift-bad``
     - fails as required, on chain 3 alone
   * - ``make four-state``, ``make four-state-bad``
     - pass on the RTL, and fail without a reset as required
   * - ``make four-state-netlist``, ``make four-state-netlist-bad``
     - pass on ``1_synth.v``; without a reset 8 of 10 checks miss, against
       6 on the RTL, because ``pix_ready``, which the RTL keeps low, is
       unknown in the reset window and on all 1,208 edges after it
   * - ``make clock-report``
     - slow skew 1.262 ns and insertion 3.069 ns miss; fast skew 0.471 ns
       and clock transition 0.459 ns pass
   * - ``make eco-budget``
     - 52 hold endpoints under 60 ps, 105 nets over 1.0 ns, 0 clock nets
       over 1.0 ns; 261 instances estimated against 724 (half of 3% of
       48,284), so the base margins stay

ECO stage
---------

A post-route repair stage was tried on copies of the routed database, to
fix the last setup and transition misses. ``repair_timing`` with the
extracted parasitics stopped with a segmentation fault at its first
iteration, with and without the fill removed. With placement parasitics
it found nothing to repair. ``repair_design`` ran, but the router then
stopped on wires left from moved cells (``DRT-1010 Unsupported
non-orthogonal wire``). Reading the global routes back before the repair
gave ``EST-0104 inconsistent parasitics state``. With the incremental
global route started ahead of the repair and the extracted parasitics,
``repair_design`` resized 36 cells and inserted 38 buffers, and 197 nets
lost their wires, but the router stopped again at DRT-1010 on 44 nets,
among them untouched port nets such as ``reg_rdata[0]`` and
``scan_out[7]``::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(41.28, 0.42) end=(40.8, 0.84), layer Metal2 on net reg_rdata[0]

Destroying the wires of the refused nets and routing again got past it,
but the router then routed the whole block afresh (11,525 violations in
its first pass, 0 in the end, 17 minutes in all). That trial database,
streamed and judged with ``signoff run --only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - figure
     - routed base
     - after the repair_design trial
   * - pins over 1.5 ns, slow corner
     - 72 (worst 1.856 ns)
     - 3 (worst 1.509 ns)
   * - SRAM pins over 64 fF, slow corner
     - 9 (worst 92.7 fF)
     - 3 (worst 76.3 fF)
   * - setup WNS, slow corner
     - -0.241 ns, 4 endpoints
     - -0.493 ns, 5 endpoints

The trial mends most of the electrical misses but loses setup in the new
routing, so it is not part of the flow. No ECO stage is part of the flow
yet.

Not run
-------

The density rules of the kit's DRC deck were not asked for. No flight
revision was built.
