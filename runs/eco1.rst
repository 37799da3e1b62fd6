ECO 1
=====

ECO 1 adds the register ``REJECT_COUNT`` and raises the revision in ``ID``
to 2 (specification, section Design freeze) on the routed databases of
release 1.3. The released RTL, bench, model and flow scripts stay as they
are, so ``make`` still builds release 1.3. The RTL, bench and model changes
are patches in ``eco/`` that ``make eco1-src`` applies to copies under
``build/eco1/src``, and the layout change is a script on release 1.3's final
base database.

Method
------

``make eco1`` runs these steps, each restarted only when its inputs change:

.. list-table::
   :header-rows: 1

   * - step
     - output
     - what it does
   * - synthesis
     - ``build/eco1/synth/1_synth.v``
     - the base's ``flow/synth.tcl``, unchanged, on the patched RTL
   * - patch
     - ``build/eco1/patch.json``, ``build/eco1/1_synth.v``
     - ``scripts/eco_patch.py`` against the base's routed netlist, and again
       against its synthesized netlist, which with the patch applied is
       ECO 1's netlist for the equivalence check
   * - ECO stage
     - ``5_1_eco1.odb``
     - ``eco/eco1.tcl``: the netlist patch, clock leaves, scan links,
       legalization, incremental route and antenna repair
   * - repair rounds
     - ``5_2_eco.odb``, ``5_3_eco.odb``
     - the base's ECO stage (``flow/eco.tcl``), unchanged, twice
   * - finish
     - ``6_final.odb``
     - ``flow/finish.tcl``, unchanged

The flight revision with ECO 1 is ``eco/flight.tcl``, unchanged, run twice on
a copy of ECO 1's ``6_final.odb`` into ``build/flight_eco1``, and finished
with the flight SDC. No rule of the base flow is reached from either folder.

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it
from the synthesis of the patched RTL. Both netlists are simulated with
random vectors, each flop's output and each input port being a variable of
its own, and each net gets the signature of its values together with the
set of flops, ports and macro outputs that it reads. Registers whose
functional inputs differ are changed, and the cone of each changed or new
register is copied from the new netlist back to the first nets whose
signature some net of the base already has. The base gates that drive
nothing afterwards are removed. A self-check applies the patch to the base
in memory and compares every register and endpoint with the new netlist on
131,072 fresh vectors.

With plain random vectors the decode of address 0x0A, ANDed with the access
state and the reset terms, was hit about three times in 65,536 vectors, and
for bit 26 not at all, so ``rdata_core[26]`` first came out unchanged. The
leaf sets catch such a miss, and a quarter of the vectors now give each bus a
whole value (small, one-hot or nearly all ones).

.. list-table::
   :header-rows: 1

   * - registers
     - count
   * - unchanged
     - 5,056
   * - changed (``u_reg_file.rdata_core[0..31]``, D)
     - 32
   * - new (``u_reg_file.reject_count[0..31]``, ``u_label_out.reject_event``)
     - 33
   * - removed
     - 0

.. list-table::
   :header-rows: 1

   * - unit
     - gates added
     - registers added
     - gates removed
   * - ``u_reg_file``
     - 331
     - 32
     - 186
   * - ``u_label_out``
     - 1
     - 1
     - 0

About 132 of the added gates form the counter and about 203 the read path,
with three shared. The synthesis mapped the register file's read mux anew
around the new address, so the patch replaces 186 gates of the old read
path instead of adding an entry to it. Only the register file and the label
output change. The synthesis of the patched RTL also maps the factor engine
and the training accumulator differently (12,837 against 12,876 and 3,227
against 3,217 cells), because the names that Yosys gives in one run shift
with the new signals, but every one of their registers compares equal, so
the patch leaves them as placed.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell of the base is locked. The new registers start on an anchor
register (``ECO1_ANCHORS`` in ``eco/eco1_flow.mk``): the reject event on
``lbl_data[3]``, the label output register whose ``REJECT`` bit it samples,
at the east edge, and each bit of the reject count on the read data
register of the same bit in the register file. The registers and the new
clock buffers are legalized first, and the gates then start at the centre
of the cells that they join and are legalized in turn. Each new cell must
end within 50 um of its start, or the stage fails.

Two starts failed this bound before the present one. With every new cell in
one pass at the centres of their nets, a register of the reject count went
51.9 um, and started on the label count's registers, which fill about 70 by
180 um at 50 to 60% cell area, one went 53.2 um. On the read data
registers the largest move was 43.8 um.

The reject event joins the leaf net of the label output registers beside
it, which had room. Four new leaf buffers, copies of the leaf buffers of
the nearest read data registers on those leaves' own input nets, clock 31
bits of the reject count, and the last bit joins a leaf that had room. Each
new register joins the ``clk`` chain of its band, after the chain register
nearest to it, and takes the ``scan_en`` leaf net of the nearest register
whose net has room:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.3
     - ECO 1
     - new registers
   * - 0
     - 716
     - 742
     - 26 bits of the reject count
   * - 1
     - 716
     - 722
     - 6 bits of the reject count
   * - 2 to 5
     - 716, 715, 715, 715
     - the same
     -
   * - 6
     - 715
     - 716
     - the reject event
   * - 7 (``rclk``)
     - 80
     - 80
     -

Routing
~~~~~~~

The stage routes the changed nets incrementally. The global route prints
its usage and overflow by layer into the stage's log, and the stage's report
gives the total (``global_route_overflow``). After an incremental route
the router wrote no congestion report, left no congestion marker or
congested guide in the database, and gave no congestion map (section Flight
incremental route), so the stage's log does not say where an overflow lies.
The router does store its GCell grid, capacity and usage by GCell and
layer, in the database. ``make eco1-overflow`` and ``make
flight-eco1-overflow`` read it from the database of ECO 1's stage and of
each repair round (``scripts/gcell_overflow.tcl``), and report each GCell
over capacity with its place, the nets whose guides cross it and whether
their wires changed in the stage, and the nearest added instance, in
``reports/STAGE_overflow.txt``. Each fails when the database holds no grid,
when the log shows no incremental route, and when the log's congestion
warning (GRT-0115) and the grid disagree. ``make eco1-overflow-bad`` requires
it to fail on ECO 1's stage database with its grid emptied, and on the
stage's log with a congestion warning added. When the detailed router refuses the
guides (DRT-0352), the stage lists the congested guides (net, layer, box) in
``5_1_eco1_congestion.rpt`` and fails. It fails,
keeping the database as ``5_1_eco1_rejected.odb``, unless the detailed route
ends with no violation and no antenna violation. ``make eco1-route-bad``
stops the route after its first iteration, and requires the stage to fail
on the violations that it leaves. In the second trial it failed with 1,812::

    detailed route left 1812 violations and 0 antenna violations; the database
    is kept as build/eco1/route-bad/5_1_eco1_rejected.odb

First trial
-----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran at commit 9769abf from a
checkout whose ``build/gunnison`` was a copy of release 1.3's run (the place,
tree and route databases of that run, so the base step had nothing to do).
ECO 1's chain built, and its repair rounds closed setup from -3.206 ns
(45 endpoints, the reject event's unbuffered net at 4.63 ns of transition)
to +0.494 and +0.474 ns in their judging sessions.

Two faults stopped it.

- The new registers were created with bare brackets in their names
  (``u_reg_file.reject_count[4]_reg``), where the base's flattened registers
  keep them escaped. The extraction then wrote names that the timer could
  not find (STA-1650 and STA-1648 on every pin of the new registers), the
  repair rounds timed those nets on placement estimates, and the sign-off
  of ``gunnison_eco1`` failed ``parasitics`` (111 nets with no or partial
  parasitics) and could not run ``power`` and ``ir`` ("the parasitics do
  not fit the layout"). Its other 27 checks passed, ``drc``, ``lvs``,
  ``equiv``, ``frozen`` and ``slack`` among them (setup +0.474 ns, hold
  +0.061 ns). The stage now escapes the brackets (commit e275247), and the
  rerun's repair rounds printed no STA-1650.
- The flight ECO's first round on that database stopped in the detailed
  router::

      [WARNING GRT-0115] Global routing finished with congestion.
      [ERROR DRT-0352] Input route guides are congested.

  The round had added 23 cells, resized 7 and moved 6 (84 um at most), as
  the release 1.3 flight's first round did (27, 9 and 9). The same round on
  a copy of the same database, run again by hand at 3 and at 4 threads
  with the router wrapped so that it lists the congested guides after it
  returns, routed both times, and no stored guide was congested. The cause
  is not found. The ECO stage of the flight (``flow/eco.tcl``) is release
  1.3's and was not changed, so it writes no congestion report of its own.
  ECO 1's own stage lists the congested guides when the router refuses
  them.

``make signoff`` also ended its branches early, because the recipe runs in
a shell with ``-e`` and a failing sign-off left its branch before the next
step. Each step now records its status without ending the branch.

Second trial
------------

``make signoff SIGNOFF_RELEASE13=0 THREADS=8 SIGNOFF_ARGS=--record`` ran at
commit e275247 with the make fix of ab91711, in a second checkout whose
``build/gunnison`` was again a copy of release 1.3's run. The ECO stage gave::

    route_violations 0
    antenna_violations 0
    global_route_overflow 0
    cells_added 370
    cells_removed 186
    unchanged_cells_moved 0
    largest_new_cell_move_um 43.80 u_reg_file.reject_count\[11\]_reg
    nets_routed 695

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - threads
     - result
   * - synthesis of the patched RTL
     - 1.3 min
     - 1
     - 40,364 cells (release 1.3: 40,218)
   * - patch, both derivations
     - 0.8 min
     - 1
     - 33 registers and 333 gates added, 186 gates removed
   * - ECO stage
     - 16.8 min
     - 6
     - 0 violations, largest move 43.8 um
   * - first repair round
     - 6.4 min
     - 6
     - setup -3.210 to +0.490 ns; 72 added, 16 resized, 10 moved
   * - second repair round
     - 12.2 min
     - 6
     - setup +0.490 ns kept; 3 added, 2 resized
   * - finish
     - 3.0 min
     - 6
     -
   * - flight ECO, two rounds and finish
     - 27.7 min
     - 4
     - 23 added, 7 resized, 6 moved in the first round; 3 pins over 1.0 ns left
   * - sign-off ``gunnison_eco1``
     - 59 min
     - 6
     - SIGNOFF PASS, 29 checks, setup +0.490 ns, hold +0.061 ns
   * - sign-off ``gunnison_flight_eco1``
     - 71 min
     - 4
     - SIGNOFF FAIL on ``electrical`` alone (28 checks pass), setup +0.392 ns, hold +0.043 ns

The first repair round's judge found the reject event's net, 2,616 um long
once buffered, at 4.63 ns of transition unbuffered, and the round put four
repeaters on it (``sg13g2_buf_4``, ``buf_8`` and two ``buf_1``).

The rtl check of ``gunnison_eco1`` proved 5,093 of 5,157 registers' next
states and left 64 of 16,988 compare points to its random runs (release 1.3:
74 of 16,889): 57 in the lanes' squares, 5 in their products and one product each in the factor
engine and the training accumulator. ``equiv``
against the patched netlist proved every point. The frozen check counted 445
cells added, 186 removed, 9 resized and 4 moved against release 1.3's final
base, and 1,320 nets rerouted, with the 33 new registers and the four new
leaf buffers under ``except``.

The flight's sign-off failed ``electrical`` on three pins of
``u_train_accum.bank[0].rdata_q[11]``, at up to 1.039 ns against 1.0 ns, as
the stage's own judge had found (1.018 ns after the first round, 1.039 ns
after the second). The net has the same pins and places as in release
1.3's flight, whose rounds met the limit on it, and its driver stays
``sg13g2_sdfrbpq_1`` with the far load 520 um away. The second round undid
one resize for want of a site within 100 um. The cause was traced later, on
this trial's databases (section Flight transition with ECO 1). The item
stands in ``signoff/pending``.

ECO 1's own checks (``make eco1-checks``) ran in 19.5 min after its
sign-off and passed, each ``-bad`` run failing as required: the ECO report
(no unchanged cell moved; 2,007 moved in the damaged copy), the floorplan
and scan check with the stated chain lengths (release 1.3's lengths fail on
the lengths alone), the clock report (insertion 2.340 ns, skew 0.401, 0.249
and 0.162 ns, the 33 new registers at 2.000 to 2.012 ns at the slow corner),
the clock layers, the scan shift of all eight chains (5,121 flops; chain 3
broken fails alone), the four-state runs, the ECO budget and the read data.
The clock report's new-register lines came from a rerun by hand with the
name match of commit fe5383c, since the branch's run matched only the 32
bits of the count. The flight's own checks and views (``make flight-eco1-all-checks``) ran in
8.3 min after its sign-off and passed, each ``-bad`` run failing as required:
7 of 50,675 placed cells moved or removed (budget 1,520), 27 added cells of
397.4 um2 (limit 80,867 um2), no clock net over 1.0 ns (worst 0.252 ns), the
clock report as in the base with ECO 1, macros and grid unchanged, read data
at most 21.43 fF, scan shift and four-state runs, and the views of both
revisions. The whole trial took 109 min of wall time after ECO 1's final
database, and with the base's 58 min and ECO 1's 40.5 min the serial chain of
a full ``make signoff`` comes to about 3 h 25 min.

Release 1.4 run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 2d686c2 into an empty build folder, from 18:15:47 to 21:19:40
(exit 0). The base's databases are equal to those of release 1.3's
run at a00c310 (SHA-256, first twelve digits)::

    build/gunnison/1_synth.v     851d31159ded
    build/gunnison/4_place.odb   279bc66fb9ce
    build/gunnison/5_cts.odb     ed4fb131f329
    build/gunnison/5_route.odb   63a90b8a6239
    build/gunnison/5_2_eco.odb   fc221d5ac1bd
    build/gunnison/6_final.odb   9d6b3ff702b2

The flight's round and final databases are equal to release 1.3's too
(``build/flight/6_final.odb`` 9a1bb7f05431). The base's GDS differs from
release 1.3's only in the time stamps of its library record and of its 262
structure records. ECO 1's synthesis, patch,
stage, round and final databases, and the flight's first round, are equal
to the second trial's by the same checksums, so the second trial's figures
above are this run's too.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - threads
     - result
   * - base, synthesis to final database
     - 48.2 min
     - 8
     - as release 1.3
   * - ECO 1: synthesis, patch, stage, two rounds, finish
     - 33.0 min (1.1, 0.6, 13.6, 6.0, 9.8, 1.9)
     - 6
     - 0 router and 0 antenna violations, largest move 43.8 um
   * - flight ECO on ECO 1: two rounds, finish
     - 24.7 min (7.7, 13.7, 3.3)
     - 4
     - 23 added, 7 resized, 6 moved in the first round (GRT-0115); 3 pins over 1.0 ns left
   * - sign-off ``gunnison_eco1``
     - 45.0 min
     - 6
     - SIGNOFF PASS, 30 checks
   * - ECO 1's own checks
     - 17.3 min
     - 6
     - pass, each ``-bad`` run failing
   * - sign-off ``gunnison_flight_eco1``
     - 64.3 min
     - 4
     - SIGNOFF OPEN, 29 checks pass, ``electrical`` open
   * - the flight with ECO 1's own checks and views
     - 9.3 min
     - 4
     - pass, each ``-bad`` run failing
   * - sign-off ``gunnison`` and the base's own checks
     - 49.3 min and 5.2 min
     - 5
     - SIGNOFF PASS, 29 checks
   * - flight ECO on the base
     - 22.3 min
     - 5
     - as release 1.3
   * - sign-off ``gunnison_flight``
     - 52.6 min
     - 5
     - SIGNOFF PASS, 30 checks
   * - the flight's own checks and views
     - 6.4 min
     - 5
     - pass, each ``-bad`` run failing

The serial chain, from synthesis to the end of the flight with ECO 1's own
checks, took 2 h 59 min (48.2 + 33.0 + 24.7 + 64.3 + 9.3 min), and the whole
run 3 h 04 min, within the six hours that it must take. ECO 1 on the base took 33.0 min from
its synthesis to its final database, against 48.2 min for the base flow
from synthesis; with the flight ECO on it, 57.7 min against 70.5 min.

The sign-offs:

- ``gunnison_eco1``: SIGNOFF PASS, 30 checks (``lock`` among them); setup
  +0.490 ns, hold +0.061 ns, 48.63 mW; ``frozen`` counted 445 added, 186
  removed, 9 resized and 4 moved cells and 1,320 nets rerouted; ``rtl``
  left 64 of 16,988 compare points to its random runs.
- ``gunnison_flight_eco1``: SIGNOFF OPEN; 29 checks pass and ``electrical``
  is open on the three pins of ``signoff/pending`` (worst 1.039 ns at
  ``_71096_/A0``); setup +0.392 ns, hold +0.043 ns, 48.64 mW.
- ``gunnison``: SIGNOFF PASS, 29 checks; ``gunnison_flight``: SIGNOFF
  PASS, 30 checks; with the figures of release 1.3's run.

Then, in the same checkout with this run's ``runs/signoff.csv``, each with
its own ``--out``:

- ``signoff run signoff/gunnison_eco1.toml --release -j 6``: SIGNOFF PASS,
  31 checks (``record`` among them), in 26 min.
- ``signoff run signoff/gunnison_flight_eco1.toml --release -j 4``:
  SIGNOFF FAIL (exit 1); 30 checks pass (``record`` among them) and
  ``electrical`` fails on the same three pins, since a release admits no
  open item; 37 min.
- ``signoff lock``: LOCK PASS (0 of 1 locked files missing or changed).

``runs/release14_signoff.txt`` holds the sign-off logs' lines other than
passes and notes, and the step times. This run is release 1.4. Its base
with ECO 1 is signed off; its flight revision with ECO 1 is not, and keeps
the miss below.

Flight transition with ECO 1
----------------------------

The three pins over 1.0 ns in the flight with ECO 1 lie on one net,
``u_train_accum.bank[0].rdata_q[11]``: the read data register of bit 11 in
training bank 0 (``sg13g2_sdfrbpq_1`` at x 724.3, y 238.1 um) drives the
scan input of the next register, 11 um away, and ``_71096_/A0``, a
``sg13g2_mux4_1`` 520 um to the east. The pins and places are the same on
release 1.3's flight and on the flight with ECO 1. The net's route and
capacitance were read from the databases and the slow corner's extraction of
release 1.3's run and of the second trial, stage by stage:

.. list-table::
   :header-rows: 1

   * - database
     - Metal2 / Metal3 / Metal4 / Metal5, um
     - capacitance, slow corner
   * - release 1.3, base, final
     - 9.2 / 244.4 / 25.2 / 271.4
     - 111.7 fF
   * - ECO 1, after the ECO stage
     - the same wires
     -
   * - ECO 1, after its first repair round
     - 9.2 / 12.7 / 31.0 / 502.2
     -
   * - ECO 1, final
     - 9.2 / 6.5 / 24.2 / 511.0
     - 110.3 fF
   * - release 1.3, flight, after its first round
     -
     - 115.0 fF
   * - release 1.3, flight, final
     - 12.5 / 65.1 / 15.1 / 481.1
     - 114.5 fF
   * - flight with ECO 1, after its first round
     -
     - 135.0 fF
   * - flight with ECO 1, final
     - 8.3 / 2.2 / 16.9 / 543.6
     - 142.0 fF

ECO 1's first repair round rerouted the net, though none of its pins
changed, and put it on Metal5 for most of its length; its capacitance stayed
at 110 fF. The flight's first round upsizes the scan load
(``rdata_q[12]_reg`` to ``sg13g2_sdfrbpq_2``, moved 33.6 um) on both
databases, and so routes the net again. On ECO 1's database the new route
runs 544 um on Metal5 beside ``net17729`` (a ``sg13g2_buf_8`` net with
471 um on Metal5 along the same rows), with 35.2 fF of coupling to it and
27.6 fF to ``u_train_accum.op_addr[3]``; on release 1.3's, the coupling to
``op_addr[3]`` was 19.7 fF, to ``net17729`` 3.4 fF, and to no other
neighbour more than 10.3 fF. The net then carries 142 fF on the one ``sg13g2_sdfrbpq_1``.

The flight's second round found the net over the limit and upsized its
driver. With the other cells locked, the legalizer's nearest site for
``sg13g2_sdfrbpq_2`` lay 128.6 um away, beyond the flight's 100 um, and the
round undid the resize. The same resize, tried by hand with every other cell
locked, lands 128.6 um away on release 1.3's flight after its first round
too, and 69.5 um away on the final base databases of release 1.3 and of
ECO 1. The want of a site is therefore not ECO 1's placement: the flight's
first round takes the nearer sites on both. The difference between the two
flights is the route of the net.

A repeater closes the miss in an experiment. One ``sg13g2_buf_2`` was put
on the net before its far load, by ``insert_buffer``, on a copy of the
second trial's ECO 1 final database, legalized with every other cell locked
(24.0 um from its target, at x 758.4, y 234.4 um), and routed incrementally
(0 router violations, 0 antenna violations). The flight's two rounds,
``eco/flight.tcl`` unchanged at 4 threads, then ran on it:

- first round: 36 added, 7 resized, 6 moved (84.0 um at most), and
  GRT-0115 again;
- second round: 3 slew violations found (worst 1.021 ns on its judge),
  3 resized and 2 moved (82.7 um at most), none undone;
- after the second round, on the round's extraction at the slow corner:
  no pin over 1.0 ns (OpenSTA's ``report_check_types -max_slew``), the
  net at 0.160 ns at the register and 0.421 ns at ``_71096_/A0``; setup
  +0.392 ns and hold +0.064 ns at the fast corner on the round's judge.

The experiment was not finished or signed off. The repeater is a cell that
the change itself does not need, so it widens the patch beyond the change
(section Netlist patch), and the figures above are what would justify it as
the smallest wider change. It is not in release 1.4's ECO stage, and release
1.4's flight with ECO 1 keeps the miss. The stage adds it since (section
Repeater in the ECO stage).

Repeater in the ECO stage
-------------------------

Since release 1.4, ECO 1's stage adds the repeater of the experiment above
(``ECO1_REPEATERS`` in ``eco/eco1_flow.mk``, section repeaters of
``eco/eco1.tcl``): one ``sg13g2_buf_2``, ``eco1_rdata_q11_rep``, takes
``_71096_/A0`` from ``u_train_accum.bank[0].rdata_q[11]``, starts at x 740,
y 240 um, and is legalized after the gates within the same 50 um. It is the
one cell of the stage that the change itself does not need, and the figures
of the previous section are its reason.

A trial ran both chains on release 1.4's base database, at the thread
counts of release 1.4's run, with the stage's repeater written into a copy
of the stage script; the stage as committed then ran again on the same
inputs and gave the same stage database (SHA-256 a91801a39f46). Against
release 1.4's run:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.4
     - trial with the repeater
   * - ECO stage
     - 370 cells added, 695 nets routed, 0 and 0 violations
     - 371 added, 697 routed, 0 and 0 violations; the repeater at x 758.4,
       y 234.4 um, 24.0 um from its start; largest move 43.8 um
   * - first repair round
     - 72 added, 16 resized, 10 moved
     - 73 added, 15 resized, 8 moved
   * - second repair round
     - 3 added, 2 resized; setup +0.490 ns, hold +0.061 ns
     - 1 added; setup +0.483 ns, hold +0.061 ns; no pin over the
       transition limit on the round's judge
   * - flight, first round
     - 23 added, 7 resized, 6 moved, GRT-0115
     - the same counts, GRT-0115
   * - flight, second round
     - 3 resized by the repair, one of them undone; 3 pins over 1.0 ns left
     - 2 resized, none undone; no pin over 1.0 ns; setup +0.380 ns, hold
       +0.062 ns at the fast corner (the round's judge)

After the flight's second round, the net reads 0.161 ns at the register
and 0.387 ns at ``_71096_/A0`` (OpenSTA on the round's extraction at the
slow corner). The trial's flight was finished with ``flow/finish.tcl`` and
given to ``signoff run signoff/gunnison_flight_eco1.toml -D eco=trial_eco1
-D flight=trial_flight_eco1 --only electrical,parasitics``: ``parasitics``
passed, and ``electrical`` passed its 19 items of limits and failed only
its pending item, since nothing failed under the row that then stood in
``signoff/pending``. The row was then removed. The full sign-off of both
revisions with the repeater, with their own checks and views, ran in
release 1.5's run (section Release 1.5 run), whose databases are equal to
this trial's.

Flight incremental route
------------------------

The flight's first round on ECO 1's database ends its incremental global
route with GRT-0115 (congestion) in both trials and in the release run, and
its detailed route then ends with 0 violations. The flight's stage
(``flow/eco.tcl``, release 1.3's) passes ``-congestion_report_file`` to the
incremental route, but no file is written. To find where the overflow lay,
the round was run again by hand on the second trial's ECO 1 database (equal
to the release run's, by checksum), at 3 threads, from a copy of the stage
with two additions after the incremental route: ``-verbose``, and a dump of
the database's marker categories and of every guide marked congested. The
round repeated itself (23 added, 7 resized, 6 moved, 84.0 um at most,
98 nets rerouted, GRT-0115), and printed::

    [INFO GRT-0009] rerouting 66 nets.
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           78395           289            0.37%             0 /  1 /  1
    Metal3          177505           655            0.37%             0 /  0 /  0
    Metal4          355399           138            0.04%             0 /  0 /  0
    Metal5          512020           802            0.16%             0 /  0 /  0
    TopMetal1          57459            34            0.06%             0 /  0 /  0
    Total          1180778          1918            0.16%             0 /  1 /  1

The overflow is one track on Metal2, in the vertical direction, among the
nets that the round reroutes. The database held no congestion marker (only
the two shorts at x 608.5, y 549 um that ECO 1's stage kept from the fifth
iteration of its detailed route, whose later iterations ended with 0
violations), and no guide was marked congested. The congestion map
(``gui::dump_heatmap Routing``), tried on ECO 1's stage database after an
incremental route that changed nothing, stopped with GUI-0072 ("not populated with data"). Where
on the die the one track lay was therefore not known from the router.

The router stores its GCell grid in the database, with the capacity and
usage of every GCell on every layer. ``scripts/gcell_overflow.tcl`` (commit
340676a) read it from release 1.4's run (commit 2d686c2, folder
``build/flight_eco1``) with ``make flight-eco1-overflow``, and from
release 1.3's flight in the same run by the same script (``build/flight``,
run by hand). Both first rounds overflow the same GCell, and no other::

    over Metal2 GCell 47 129: x 338.4 to 345.6 um, y 928.8 to 936.0 um, usage 16 of 15

The GCell lies in lane 0's logic, beside
``g_lane[0].u_lane.word_out_data[2]_reg``, with 12 nets whose Metal2 guides
cross it. Its column already stood at 15 of 15 in each round's input
database. Each first round places a delay cell 4.8 um from the GCell's
centre (``hold17860`` with ECO 1, on ``g_lane[0].u_lane.band[7]``;
``hold17786`` in release 1.3's flight). With ECO 1, the wires of all 12 nets
through the GCell are the same after the round as before it; in release
1.3's flight, one of them (``g_lane[0].u_lane.band[2]``) was rerouted. The
second rounds' grids have no GCell over capacity, and ECO 1's stage and its
two repair rounds none either (``make eco1-overflow`` on the same run).
The overflow is one track in one GCell, at the global route's estimate;
the detailed route of every round ended with 0 violations.

Release 1.5 run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout
of commit 1bf2380 (ECO 1's stage with its repeater) into an empty build
folder, from 23:24:18 to 02:23:55 (exit 0). Its databases are equal
(SHA-256, first twelve digits) to those named below:

- the base's, from ``build/gunnison/4_place.odb`` (279bc66fb9ce) to
  ``6_final.odb`` (9d6b3ff702b2), and the flight's (``build/flight/6_final.odb``
  9a1bb7f05431), to release 1.3's and 1.4's runs;
- ECO 1's stage database (a91801a39f46) and final database
  (7fa4109db4c0), and the flight with ECO 1's final database
  (86008b8f15bf), to the trial of section Repeater in the ECO stage.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - threads
     - result
   * - base, synthesis to final database
     - 44.4 min
     - 8
     - as release 1.3
   * - ECO 1: synthesis, patches, stage, two rounds, finish
     - 34.3 min (1.1, 0.6, 13.9, 9.6, 6.3, 2.8)
     - 6
     - 371 added at the stage (the repeater among them), 0 router and 0 antenna violations, largest move 43.8 um; rounds 73 and 1 added
   * - flight ECO on ECO 1: two rounds, finish
     - 25.6 min (8.3, 14.1, 3.1)
     - 4
     - first round 23 added, 7 resized, 6 moved (GRT-0115), 3 pins at up to 1.037 ns before it and none after; second round 2 resized, none undone
   * - sign-off ``gunnison_eco1``
     - 47.7 min
     - 6
     - SIGNOFF PASS, 30 checks
   * - ECO 1's own checks
     - 17.6 min
     - 6
     - pass, each ``-bad`` run failing
   * - sign-off ``gunnison_flight_eco1``
     - 65.3 min
     - 4
     - SIGNOFF PASS, 30 checks
   * - the flight with ECO 1's own checks and views
     - 8.4 min
     - 4
     - pass, each ``-bad`` run failing
   * - sign-off ``gunnison`` and the base's own checks
     - 51.0 min and 5.3 min
     - 5
     - SIGNOFF PASS, 29 checks
   * - flight ECO on the base
     - 22.0 min
     - 5
     - as release 1.3
   * - sign-off ``gunnison_flight``
     - 50.5 min
     - 5
     - SIGNOFF PASS, 30 checks
   * - the flight's own checks and views
     - 6.4 min
     - 5
     - pass, each ``-bad`` run failing

The serial chain, from synthesis to the end of the flight with ECO 1's own
checks, took 2 h 58 min (44.4 + 34.3 + 25.6 + 65.3 + 8.4 min), and the whole
run 2 h 59 min, within the six hours that it must take. ECO 1 on the base
took 34.3 min from its synthesis to its final database, against 44.4 min
for the base flow; with the flight ECO on it, 59.9 min against 66.4 min.

The sign-offs:

- ``gunnison_eco1``: SIGNOFF PASS, 30 checks (``lock`` among them); setup
  +0.483 ns, hold +0.061 ns, 48.63 mW; ``frozen`` counted 445 added, 186
  removed, 6 resized and 3 moved cells (the 3 moved are resized cells) and
  1,305 nets rerouted; ``rtl`` left 64 of 16,988 compare points to its
  random runs.
- ``gunnison_flight_eco1``: SIGNOFF PASS, 30 checks; setup +0.380 ns, hold
  +0.042 ns, 48.64 mW; ``electrical`` passed all 19 items; ``frozen``
  counted 23 added, 9 resized and 6 moved cells and 122 nets rerouted, and
  the goals 0.012% of cells moved and 0.05% of the cell area as hold
  buffers.
- ``gunnison``: SIGNOFF PASS, 29 checks; ``gunnison_flight``: SIGNOFF
  PASS, 30 checks; with the figures of release 1.3's run.

ECO 1's own checks gave: 464 cells added against release 1.3 (445 logic
and clock, 19 antenna diodes), 186 removed, 6 resized, no unchanged cell
moved; 656 signal and 33 clock nets rerouted; the reject event's route
2,620.0 um through 4 repeaters to 14 loads; chains 742, 722, 716, 715, 715,
715, 716 and 80, each flushing in the shift simulation; insertion 2.334 ns
and skew 0.399, 0.244 and 0.160 ns, the new registers at 2.000 to
2.012 ns (slow); 139 of 4,894 um of the upper clock nets below Metal5; 31
of 760 instances in the base's ECO budget; read data at most 20.05 fF; and
1,814 violations in ``make eco1-route-bad``. The flight's: 6 of 50,675
placed cells moved or removed, 27 added cells of 397.4 um2 (23 delay cells
and 4 antenna diodes), no clock net over 1.0 ns (worst 0.249 ns), clock
report as the base's with skew 0.400 ns at the slow corner, macros and grid
unchanged, read data at most 21.39 fF, scan shift, four-state runs and
views.

Then, in the same checkout with this run's ``runs/signoff.csv``, each with
its own ``--out``:

- ``signoff run signoff/gunnison_eco1.toml --release -j 6``: SIGNOFF PASS,
  31 checks (``record`` among them), in 22.2 min.
- ``signoff run signoff/gunnison_flight_eco1.toml --release -j 4``:
  SIGNOFF PASS, 31 checks (``record`` among them), in 37.3 min.
- ``signoff lock``: LOCK PASS (0 of 1 locked files missing or changed).

``runs/release15_signoff.txt`` holds the sign-off logs' lines other than
passes and notes, and the step times. This run is release 1.5. Both
revisions with ECO 1 are signed off, with ``--release``, and the miss of
release 1.4 is closed by the repeater.

After the run, from a checkout of commit 340676a with its build folder
pointing at this run's, ``make eco1-overflow eco1-overflow-bad
flight-eco1-overflow`` passed, its two damaged runs failing as required.
The flight's first round overflowed one GCell, as in release 1.4's run::

    over Metal2 GCell 47 129: x 338.4 to 345.6 um, y 928.8 to 936.0 um, usage 16 of 15

The delay cell placed nearest to it is ``hold17858``, 4.8 um from its
centre; of the 12 nets through it, ``g_lane[0].u_lane.band[2]`` was
rerouted by the round and the other 11 kept their wires. ECO 1's stage, its
two rounds and the flight's second round have no GCell over capacity.
