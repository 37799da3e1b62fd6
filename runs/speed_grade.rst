Speed grade at 7.50 ns
======================

The speed grade ``gunnison_fast`` is ECO 2's function at 7.50 ns on release
1.6's outline (specification, section Speed grade). It is built from RTL by
the released stage scripts with the grade's constraints and four stages of
its own (floorplan reference, section Speed grade), into ``build/fast``.
The runs below were made at pinned thread counts on this machine. Setup is
at the slow corner and hold at the fast corner. Flow figures come from the
flow's own timer, which reads setup about 0.22 ns more pessimistically than
sign-off (record "Timer correlation"). Unit figures come from
``scripts/unit_paths.tcl`` on the kit's Liberty, one corner a session.

Synthesis
---------

The grade's synthesis maps against 7.50 ns (``ABC_CLOCK_PS`` = 7500).
Cells are logic cells without buffers and ties, as
``reports/synth_units.txt`` counts them.

.. list-table::
   :header-rows: 1

   * - netlist
     - logic cells
     - registers
     - cell area (um2)
   * - ECO 2's RTL, released synthesis script
     - 40,320
     - 5,137
     - 611,063
   * - ECO 2's RTL, multipliers as Booth arrays (``grade/synth.tcl``)
     - 38,694
     - 5,137
     - 595,969
   * - the grade's RTL (``grade/fast_rtl.patch``), Booth arrays
     - 40,284
     - 5,183
     - 611,162

Every netlist is within the limit of 62,000 synthesized cells. By unit, the
grade's netlist has 3,404 to 3,457 cells in each lane (322 registers), 12,897
in the factor engine (1,215 registers), 3,174 in the training accumulator,
1,517 in the pixel input, 1,127 in the register file, 462 in the label
output, 391 in the row control, 153 in the register port and 16 at the top.

Trial at placement
------------------

The trial placed each netlist on the released outline with scan flops,
clock gates, 5% OCV and the 0.26 ns setup uncertainty, and the spare array
placed with the design. The judge is placed timing at the slow corner
within 5% of the period, -0.375 ns, with every bank clock the plan's least
lead of 0.05 ns ahead of its read-data registers (floorplan reference,
section Bank clocks).

.. list-table:: setup at the slow corner, flow figures (ns)
   :header-rows: 1

   * - netlist
     - placed WNS, TNS
     - after the repair on the placement
   * - released synthesis
     - -1.232, -70.8
     - -0.886, -4.97 with buffering; -0.372, -4.69 by sizing alone
   * - Booth arrays
     - -0.734, -10.6
     - -0.104, -0.50 by sizing alone
   * - the grade's RTL, Booth arrays
     - -0.472, -19.3
     - -0.107, -0.14 by sizing alone

The released synthesis maps a lane's 16 x 13 multiply as an array of 13
partial products, and its path from ``read_data`` to ``product`` had 28
stages and -1.227 ns. Booth arrays halve the partial products and took the
worst path to -0.734 ns before any repair. The repair with buffering
strung 34 single-fanout rebuffer cells in a row on lane 5's multiplier path,
each about 0.12 ns, and ended worse than sizing alone, so the grade's repair
on the placement resizes and swaps pins but adds no buffer.

With the grade's RTL, ``make fast-paths`` gave every unit and bank within
the limit, worst -0.101 ns (``PASS paths``):

.. list-table:: worst path by unit, placed grade (``build/trial-rtl``)
   :header-rows: 1

   * - unit
     - slack (ns)
     - stages
     - cause
   * - lane 5 (lanes 0 to 4: +0.032 to +0.099)
     - -0.101
     - 26
     - the Booth multiply from ``word_out_data`` to ``product``, sized
   * - factor engine
     - -0.024
     - 23
     - the divider's step from ``dividend`` to ``result``
   * - training accumulator
     - +0.215
     - 0
     - bank 0's clock to read data into ``rdata_q``, the SRAM's own delay
   * - label output
     - +0.479
     - 6
     - ``lbl_ready`` at its 4.35 ns budget into the skid buffer
   * - row control
     - +1.086
     - 14
     - ``band_word`` into ``word_data``
   * - pixel input
     - +1.526
     - 12
     - ``band_word`` into ``train_band``
   * - register file
     - +2.485
     - 12
     - window read data into ``rdata_core``

The factor banks' read data kept +0.357 to +0.364 ns and the training banks'
+0.215 to +0.227 ns with the plan's lead.

.. image:: gunnison_fast_placed.png

The picture is the placed grade of the first trial (Booth arrays, released
RTL) after the spare array, drawn by ``make fast-map``: standard cells grey,
macros blue, spares red and the channel in front of bank 0, which takes no
spare, framed in orange. The array has 77 clusters of 20 cells, 1,540 cells
and 17,603 um2 (2.38% of the cell area), the largest distance from a
standard cell to a complete cluster 137.2 um (limit 150 um), 287.2 um in the
channel (held to 300 um), and the register file, the label output and the
row control 6.9, 0.7 and 2.4 um from a cluster.

.. image:: gunnison_fast_congestion.png

The congestion map is a trial global route of the same placement with the
flow's layers and adjustments (``make fast-congestion``): every GCell
outside the macros at 80 to 90% of its capacity yellow, to 100% orange and
over it red. No GCell is over capacity, and 1,012 of 35,627 are at 80% or
more. They gather at the north-west corner of the upper training row and
in the training channel, where the training banks' pins, the read-data
registers and the trunk meet.

First tree and route
--------------------

The first trial went on through the tree and routing (``build/fast``,
8 threads). The tree stage's own setup repair adds buffers, and it strung
262 rebuffer cells in 12 rows, the longest 40, on the multiplier and
factor-engine paths, so setup read -1.125 ns after the stage against
-0.104 ns before it. The stage after the bank clocks took the rows out and
repaired by sizing: -0.156 ns, hold +0.051 ns. Global routing had no
overflow, and its repair left -0.510 ns on the flow's timer, -0.204 ns on
the kit's Liberty with the routes' parasitics. Detailed routing ended with
0 violations and -0.107 ns on the extraction.

.. list-table:: worst paths at global route, first trial (kit Liberty, ns)
   :header-rows: 1

   * - unit
     - slack
     - path
   * - factor engine
     - -0.204
     - ``state`` through the shared subtractor to ``log_fraction``
   * - lane 4 (lanes 1 to 3: -0.113 to -0.035)
     - -0.146
     - ``residual`` through the negation and the squarer to ``square``
   * - lane 5, lane 0
     - +0.031, +0.127
     -
   * - training accumulator
     - +0.091
     - bank 1's read data

The two paths led to the grade's first two RTL changes (specification,
section Design freeze). With them the factor engine's ``LOG_END`` path from
``log_x`` read -0.530 ns after the repair on the placement, because it had
shared the subtractor too, and led to the third.

The released global-route stage and post-route rounds repair setup with
buffering too. On the first trial the global-route stage added 519
rebuffer cells, and on its routed base the rounds took setup from
-0.087 ns to -0.608 ns in the first round and to -2.093 ns in the second,
with a row of rebuffer cells 50 stages deep on a factor-engine path. The
grade therefore runs these released scripts through wrappers
(``grade/global_route_fast.tcl``, ``grade/eco_fast.tcl``, and
``grade/flight_fast.tcl`` for the flight) that source ``grade/sizing.tcl``,
so every setup repair after the tree resizes and swaps pins but adds no
buffer. Hold and electrical repair still buffer.

Flight trial on the first routed base
-------------------------------------

The flight ECO can change neither the tree nor the logic, and in releases
1.1, 1.2 and 1.6 it cost the base 0.09 to 0.24 ns of setup. Its trial ran
the grade's flight (``make flight-fast``, 6 threads) on the first trial's
final database after its rounds by sizing alone (``build/fast``, released
RTL with Booth arrays), which is the grade's first routed base.

.. list-table:: first routed base and its flight
   :header-rows: 1

   * - figure
     - base
     - flight
   * - setup, flow's judge on the extraction
     - -0.093 ns, 6 endpoints
     - -0.093 ns, 6 endpoints
   * - setup, kit Liberty (``scripts/unit_paths.tcl``)
     - -0.314 ns (``log_x`` to ``log_fraction``), lanes from -0.009 ns
     - the same paths, the same figures
   * - hold at the fast corner with 60 ps of uncertainty
     - +0.047 ns
     - +0.060 ns
   * - pins over 1.0 ns and over 0.9 ns (``scripts/slew_pins.tcl``)
     - 2 and 10; the worst 1.017 ns at ``_68092_/A3`` and 1.014 ns at
       ``u_train_accum.bank[3].rdata_q[17]_reg/SCD``
     - 0 and 0
   * - flight changes
     -
     - 24 cells added and 8 resized in two rounds, 6 of 52,530 placed cells
       moved (budget 1,576), 26 added cells of 410.1 um2 (0.05% of the cell
       area), largest move 91.0 um

The flight cost no setup on this base, and its hold and transition repair
touched no path within 0.1 ns of the worst. The base's setup margin is
therefore set at +0.05 ns at sign-off, which covers run-to-run differences
of the flight's placement, rather than the 0.09 to 0.24 ns of the released
flights, whose hold buffers landed on near-critical paths at 8.70 ns.

The pins over 1.0 ns on the base are scan-in pins of bank 3's and bank 0's
read-data registers and a gate beside them, not bank 0's read-data nets,
and none is left after the flight's first round. The grade's floorplan does
not shorten bank 0's read-data nets, so the channel in front of bank 0
keeps release 1.6's relief (floorplan reference, section Speed grade).

First closing trial
-------------------

The first closing trial (``build/trial-rtl2``, 8 threads) built the grade
with all four RTL changes from synthesis to its final database in 68 min.

.. list-table:: first closing trial, flow figures (ns)
   :header-rows: 1

   * - stage
     - setup WNS, TNS
     - hold WNS
   * - placement, before and after its repair
     - -0.961, -44.2; -0.078, -0.19
     -
   * - tree stage, then the repair after the tree (95 rebuffer cells in 4
       rows out, the longest 38)
     - -0.643, -1.49; +0.033, 0
     - +0.044
   * - global route, after its repair
     - -0.373, -16.0
     - +0.052
   * - detailed route (0 violations, 0 antenna violations)
     - +0.015, 0
     - +0.032
   * - first and second post-route round, judged on the extraction
     - +0.059, 0; +0.059, 0
     - +0.054; +0.061

Sign-off of its final database (``signoff run signoff/gunnison_fast.toml
-D build=trial-rtl2``, 7 threads) passed ``slack`` (39 items), ``clocks``,
``electrical``, ``sdc``, ``exceptions``, ``constrained``, ``lvs``,
``routing``, ``antenna``, ``bench``, ``coverage`` and the rest that it had
reached, and failed ``equiv`` and ``rtl`` on the clock pins of training
banks 0, 3, 4 and 5:

::

   FAIL  equiv        5 of 6 items passed, 748 s
           fail macros: 4 of 1488 macro inputs differ from the synthesised netlist:
           u_train_accum.bank[5].u_sram.u_macro/A_CLK, u_train_accum.bank[4].u_sram.u_macro/A_CLK,
           u_train_accum.bank[3].u_sram.u_macro/A_CLK, u_train_accum.bank[0].u_sram.u_macro/A_CLK

The bank clock stage had moved the buffer that clocks each of these banks
from the output of the bank's clock gate to the gate's input, so the banks
were clocked ungated. The stage now never climbs past a clock gate. Where a
gate copy clocks its bank alone, the copy climbs instead. The ``rtl``
check also left 379 registers undecided, the Booth multipliers' products
among them. It rests such points on random runs, and it reported them as
errors here because of the difference at the bank clocks.

``make clock-report`` on the same database failed the skew limit at the
slow corner, 0.672 ns against 0.6 ns, from lane 3's bank clock at 1.741 ns
to a factor-engine register behind a clock gate at 2.413 ns. The registers
alone spread over 0.431 ns. On the placement estimates after the tree,
that bank had been 0.515 ns ahead of the latest sink. The stage now keeps
every bank within 0.40 ns of the latest sink on the estimates
(``BANK_CLOCK_SKEW``).

The flight of this base (``build/trial-rtl2-flight``) again cost no setup:
+0.059 ns before and after its two rounds, hold +0.041 ns before and
+0.064 ns after them with 60 ps of uncertainty, and no pin over 1.0 ns.

Second closing trial
--------------------

The second closing trial (``build/trial-rtl3``, 8 threads, stage scripts of
commit a3fe221) started from the first one's tree and ran the bank clock
stage with both fixes, then the rest of the flow. No bank climbed past a gate, and the stage kept every
bank within 0.40 ns of the latest sink on the estimates. It left lane 5's
bank 0.017 ns after its read-data registers at the fast corner on the
estimates, since the one further climb came too early at the slow corner,
and it undid bank 0's second climb for the same reason.

.. list-table:: second closing trial, flow figures (ns)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
   * - repair after the tree
     - +0.033
     - +0.034
   * - global route, after its repair
     - -0.377
     -
   * - detailed route (0 violations)
     - -0.008
     - +0.031
   * - first and second post-route round, judged on the extraction
     - +0.007; +0.008
     - +0.061; +0.061

A partial sign-off of its final database (``signoff run
signoff/gunnison_fast.toml -D build=trial-rtl3 --only
equiv,rtl,slack,electrical``, 8 threads) passed ``equiv`` (6 of 6 items),
``slack`` (39 of 39, setup +0.008 ns, hold +0.061 ns), ``electrical``
(19 of 19) and ``rtl`` (7 of 7, with the points that it could not prove,
the Booth multipliers' products among them, resting on its random runs). The setup margin is below the +0.05 ns set from the flight
trial, and its worst path is bank 0's read data into ``rdata_q[31]``, whose
bank clock came late (below), then lane 2's multiply at +0.113 ns. On the same database with the extracted parasitics, ``make
clock-report``'s figures were:

::

   insertion_ns 1.887 to 2.496 (g_lane\[3\].u_lane.u_bank.u_macro/A_CLK to u_factor_engine.acc\[13\]_reg/CLK)
     registers        1.993 to 2.140
     gated registers  2.021 to 2.496
     SRAM clock pins  1.887 to 2.143
   FAIL slow skew 0.609 ns, limit 0.60
   PASS typ skew 0.374 ns, limit 0.60
   PASS fast skew 0.236 ns, limit 0.60

and the bank clock report (``scripts/bank_clock_report.tcl``) failed one
bank at the slow and the typical corner:

::

   u_train_accum.bank[0].u_sram.u_macro     clock 2.143  read data 2.115 to 2.422 (32 registers)  lead -0.029
   FAIL slow bank clock after its read-data registers: u_train_accum.bank[0].u_sram.u_macro

Lane 5's bank led by +0.051 ns at the fast corner on the extraction. The
skew over every sink fell from 0.672 to 0.609 ns, and the registers behind
clock gates alone now spread from 2.021 to 2.496 ns. Both misses are within
0.03 ns, and both come from judging the banks on placement estimates, which
moved a bank by up to 0.16 ns against the extraction. The next step is to
adjust the bank clocks once more on the routed database with its extracted
parasitics, as a scripted stage after the rounds, where the figures are
those that sign-off reads.

Run time
--------

The trials measured the stages of ``make signoff-fast`` on this machine.
The first closing trial took 68 min at 8 threads from synthesis to its
final database: synthesis 0.7 min, floorplan and grid 0.1 min, placement
5.5 min, the repair on the placement 1.1 min, the spare array 1.1 min, the
tree 1.8 min, the bank clocks 1.6 min, the repair after the tree 1.2 min,
global routing 7.0 min, detailed routing 17.1 min, the two rounds 11.6 and
12.1 min, and the finish with its views about 7 min. Its flight ECO took
25 min at 7 threads, beside its sign-off at 7 threads, which took 59 min,
most of it in ``drc`` (3,530 s). Its own checks (``make fast-checks``, 5
threads) ran from the floorplan check to the bank clock report's ``-bad``
run in about 16 min. Each passed, and each ``-bad`` run failed as
required, except ``clock-report``, which failed on the skew above. The
spare report that follows was stopped, because its make target named the
final database as a prerequisite and began to rebuild the trial's stages
after the bank clock fixes; the grade's own checks now name no database as
a prerequisite. The spare report, run alone on the same database, passed
(79 clusters, 1,580 cells, largest distance 138.9 um, 280.2 um in front of
bank 0, units 12.5, 0.7 and 0.7 um from a cluster).

The serial chain of ``make signoff-fast`` is therefore the base (about
70 min at 8 threads), the flight ECO (about 25 min at 6), the flight's
sign-off (about 60 min at 6) and the flight's checks and views (about
25 min), about 3 h, with the base's sign-off and checks (about 85 min at 5)
beside the flight. That is within the six hours that the release run may
take, at thread counts that add up to at most 11.

The flight of the second closing trial (``build/trial-rtl3-flight``, 12
threads) added 31 cells and resized 5 in its first round and changed
nothing in its second, with the largest move 73.9 um. On the flight's
judge, setup went from +0.008 to +0.004 ns, a cost of 0.004 ns, and hold
with 60 ps of uncertainty from +0.041 to +0.063 ns, with no pin over
1.0 ns before or after. The flight's final database and its checks were not
reached before this record was written.
