Spare cells and ECO 2
=====================

ECO 1's revision gains an array of spare cells before its masks are made,
so that a later fix changes only metal and via masks (floorplan reference,
section Spare cells). ECO 2 is the first such fix. A read of
``LABEL_COUNT`` or ``REJECT_COUNT`` now clears the counter, and ``ID``
reads revision 3 (specification, section Design freeze). It is made in
metal alone on the final databases of both revisions with ECO 1.

Method
------

The array is placed by ECO 1's stage (``eco/eco1.tcl`` sources
``eco/spares.tcl``) after ECO 1's own cells hold their sites, and before the
incremental route, which routes the tie nets with the rest. ECO 1's repair
rounds, the finish and the flight ECO run as before.

ECO 2 runs these steps, each restarted only when its inputs change:

.. list-table::
   :header-rows: 1

   * - step
     - output
     - what it does
   * - patch
     - ``build/eco2/patch.json``, ``build/eco2/1_synth.v``
     - ``scripts/eco2_patch.py`` on ECO 1's routed netlist: finds by
       simulation the gates where the old clear terms and the read data's
       bit 0 for address 0 are formed, and the fewest pin reconnections
       and spare gates that form the new ones; checks the patched netlist
       against a synthesis of the ECO 2 RTL; applied to ECO 1's
       synthesized netlist, the list gives the netlist for the
       equivalence check
   * - ECO stage
     - ``5_1_eco2.odb``
     - ``eco/eco2.tcl``: the reconnections, each gate bound to the nearest
       free spare of its kind within 150 um, and a route of the changed
       nets alone on Metal2 to Metal4, with every other net held
   * - finish
     - ``6_final.odb``, GDS and views
     - ``flow/finish.tcl``, unchanged; it adds, moves and removes nothing

The flight revision with ECO 2 is the same patch and stage on the flight's
final database with ECO 1, into ``build/flight_eco2``. The flight ECO is
not run again.

Patch at the roots
~~~~~~~~~~~~~~~~~~

The clear term of each counter loses its ``access_we`` factor. In ECO 1's
netlist the term appears at ten gates, six for the label count and four for
the reject count, some inside an ``a221oi`` or a ``nand3``. At each, one
input is moved from the net that carries the write strobe to a net that
carries the decode state with the core out of reset (``_33172_``, driven by
``_69588_``), or, where the gate reads a shared address decode, to the
already repaired label clear (``_32753_``). Addresses 7 and 10 are never the
window address, so the window term that the old net also carried drops
out. The gates that the patch bypasses stay in place.

Bit 0 of the read data for address 0 changes from 0 to 1. One spare
``xor2`` of the cluster beside the register file flips an input of the
``nand3`` that forms that bit (``eco1_142``) at address 0.

The ten moved pins take ``_69588_`` from 3 to 10 loads, over the kit's
fanout limit of 8. The patch therefore puts a spare buffer on
``_69588_`` for the four pins of the reject count's clear, which leaves 7
loads on the driver and 4 on the buffer.

Held wires
~~~~~~~~~~

The router moves neighbouring wires and the clock trunks in an incremental
route, and neither ``FIXED`` wires nor ``dont_touch`` prevents it. The
stage therefore writes a scratch DEF in which every net but the changed
ones is special, with its wires and patches as special wires, routes the
changed nets in a session of its own from that DEF, and copies their wires
back. A net that only lost pins is not rerouted: the paths that served only
the lost pins are cut, and a check confirms that the rest still joins every
kept pin. A net with wires on Via4 or above that gains a pin would stop the
stage, and none does. A spare whose pins a held wire blocks fails the
route. In development this happened to one ``nand2``, and
``SPARE_EXCLUDE`` then leaves such a spare out so that the next one of its
kind is bound. The spares of the change list have not needed it.

First trial
-----------

The first trial placed the array with the bands in front of the bank pins
kept at their own 20 um, and left the supply pins of the spare cells
unconnected. It ran ECO 1 and the flight ECO on release 1.5's base.

ECO 1's stage put 80 clusters (1,520 cells, 2.19% of the standard-cell
area) with a largest distance of 138.5 um, and routed with 0 violations.
Its largest new-cell move stayed at 43.8 um, and no unchanged cell moved.
After the rounds, setup was +0.339 ns and hold +0.065 ns (stage report).

Sign-off of ECO 1's revision passed 28 checks and failed two:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 210 s
           fail pins: 3040 supply pins are on no net of their kind
   ERROR ir           0 of 1 items passed, 1107 s

``global_connect`` skips a ``dont_touch`` cell, so the spares' supply pins
stayed on no net. The array's script now joins them before it sets
``dont_touch``.

The flight's first round repaired 3 pins at 1.015 ns, and its second round
left 3 pins at 1.023 ns, on ``u_train_accum.bank[0].rdata_q[12]``:

.. code-block:: text

   _71089_/A0                                    1.00    1.03   -0.03 (VIOLATED)
   u_train_accum.bank[0].rdata_q[13]_reg/SCD     1.00    1.02   -0.02 (VIOLATED)
   u_train_accum.bank[0].rdata_q[12]_reg/Q       1.00    1.02   -0.02 (VIOLATED)

In release 1.5 the flight resized that register to ``sg13g2_sdfrbpq_2`` and
moved it 33.6 um west to x 702.24 um. In the trial the second round undid
that resize, because clusters ``c73`` (x 602.2, y 238.1 um) and ``c08``
(x 746.6, y 272.2 um) held the free sites beside it. The read-data
registers of every training bank stand just beyond the 20 um band in front
of its pins, and the flight ECO resizes them, so the array now keeps the
bands clear 40 um deeper.

Second trial
------------

The second trial joined the supplies and kept the bands as before. It
served the first runs of ECO 2.

- The stage refused its first change list: ``eco1_74/A2`` hangs on a
  repair buffer of ``_69590_`` and not on its net. A pin now counts as on
  its driver's net through buffers alone.
- The patch's check counted the 80 spare flops as registers missing from
  the reference. They are now left out of the comparison, and their count
  is printed.

ECO 2 then routed with 0 violations: 10 nets with changed wires, the
reconnected ones, no clock net, in two route rounds. The masks that
changed were Metal1 to Metal4 and Via1 to Via3. Metal1 changed by 7 shapes
(0.05 um2) at the pins of the spare. Sign-off of ECO 2's revision failed
``electrical`` on the fanout of ``_69588_`` (10 against 8), which the
patch's buffer now keeps within the limit.

Third trial
-----------

The third trial kept the bands clear 40 um deeper. It ran ECO 1, the
flight ECO and ECO 2 on ECO 1's revision, and sign-off of both with ECO 1
and with ECO 2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - third trial
   * - clusters, spare and tie cells
     -
     - 84, 1,596
   * - spare area
     -
     - 18,594 um2, 2.30% of the standard-cell area
   * - largest distance to a cluster
     -
     - 134.0 um (limit 150 um)
   * - ECO 1: largest new-cell move at the stage
     - 43.8 um
     - 43.8 um (limit 50 um)
   * - ECO 1: setup, hold after the rounds (stage report)
     - +0.483, +0.061 ns
     - +0.502, +0.057 ns
   * - flight: pins over 1.0 ns after its two rounds
     - 0
     - 3, at up to 1.025 ns
   * - flight: largest move
     - 84.0 um
     - 88.3 um (limit 100 um)

The flight missed again on bank 0's read data. Its first round started
with 3 pins at 1.036 ns and ended with 6 at 1.041 ns on
``rdata_q[12]`` and ``rdata_q[17]``, and its second round left 3 at
1.025 ns on ``rdata_q[12]``. Two resizes were undone in each round. In the
channel in front of bank 0 the rows are 88 to 98% full except between y 257
and 295 um, at 40 to 60%, and release 1.5's flight moved seven of bank 0's
read-data registers into those middle rows (x 702 to 907 um, y 238 to
276 um). Clusters ``c08``, ``c17`` and ``c09`` had taken sites there at
y 274 to 289 um. With the bands kept 60 um deep on the north side, the
middle rows had no room left for the clusters that cover the channel. The
array is therefore thinned where the record shows it: the channel stretch
in front of bank 0 takes no spare, and its cells are held to 300 um instead
of 150 um (floorplan reference, section Spare cells).

Sign-off of ECO 1's revision failed ``parasitics`` on one tie net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 358 s
           fail slow_1p08V_125C: 1 of 51370 loaded nets have no or partial
           parasitics (unrouted or open?): spare_c70_tie2

Three inputs of one ``a21oi`` were on that net, and the router joined
``A2`` to the others by a jog inside the cell, which the extraction leaves
as an island. ``lvs`` passed. No two inputs of a spare now share a tie net,
so each cluster has five tie cells, one for each input of its flop.

Otherwise ECO 1's sign-off passed 29 checks, ``frozen``, ``drc``, ``ir`` and
``gatesim`` among them. ``record`` failed because the array's 18,594 um2
lift the cell area to 827,670 um2 against the 809,100 um2 recorded in
release 1.5, which a run with ``--record`` records anew. The sign-off took
57.7 min at 5 threads.

ECO 2 on that start used spares ``spare_c22_xor2_0`` (66.8 um from its
pins) and ``spare_c00_buf_0`` (62.8 um), and routed with 0 violations in
two rounds. 12 nets changed their wires, the 12 whose pins changed, and no
clock net. ECO 2's sign-off failed the same ``parasitics`` item on the
start's tie net, and passed ``frozen`` (with ``base_layers`` and the held
layers), ``electrical``, ``slack``, ``lvs``, ``equiv`` and ``rtl``. In
``rtl`` 66 of 16,988 compare points rest on random simulation, against 64
with ECO 1.

Fourth trial
------------

The fourth trial keeps the channel in front of bank 0 free of spares and
gives each cluster five tie cells. It ran the steps of ``make signoff``
after the base at their pinned thread counts, with the base's final
database of release 1.5 as the start: ECO 1 (6 threads), then side by side
the flight ECO (4), ECO 2 (3) and ECO 1's sign-off (5), then the flight's
ECO 2 (3), and the sign-offs of ECO 2 (3), of the flight with ECO 1 (4)
and of the flight with ECO 2 (3).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - fourth trial
   * - clusters, spare and tie cells
     -
     - 80, 1,600
   * - spare area
     -
     - 18,289 um2, 2.26% of the standard-cell area
   * - largest distance to a cluster
     -
     - 138.9 um (limit 150 um); 275.7 um in the channel in front of
       bank 0 (limit 300 um)
   * - ECO 1: cells added, removed, resized (``make eco1-report``)
     - 445, 186, 6
     - 2,056 (1,600 of them the array), 186, 9
   * - ECO 1: unchanged cells moved
     - 0
     - 0
   * - ECO 1: largest new-cell move at the stage
     - 43.8 um
     - 43.8 um (limit 50 um)
   * - ECO 1: nets routed by the stage
     - 697
     - 1,097
   * - ECO 1: setup, hold after the rounds (stage report)
     - +0.483, +0.061 ns
     - +0.492, +0.066 ns
   * - ECO 1: clock insertion, skew (``make eco1-clock-report``)
     - 2.334 ns; 0.399, 0.244, 0.160 ns
     - 2.319 ns; 0.382, 0.244, 0.159 ns
   * - flight: pins over 1.0 ns after each round
     - 0, 0
     - 3 at up to 1.022 ns, then 0
   * - flight: largest move, cells moved in the first round
     - 84.0 um, 6
     - 84.0 um (limit 100 um), 6

The flight's first round resized and moved the same cells as in release
1.5 and left ``rdata_q[17]`` at 1.022 ns, and its second round repaired
it. On the finish's extraction no pin of the flight is over 0.9 ns, with
ECO 1 or with ECO 2 (``report_check_types -max_slew`` with the limit set
to 1.0 and to 0.9 ns, run by hand).

ECO 2 on ECO 1's revision bound ``spare_c19_xor2_0`` (66.8 um from its
pins) and ``spare_c00_buf_0`` (62.8 um), and routed with 0 violations in
two rounds. 13 nets changed their wires, the 13 whose pins changed: the
reconnected nets, the three tie nets that gave up a spare input, and the
two new outputs. No clock net changed.

Stage times, wall clock, with the other steps beside them:

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
   * - ECO 1, from the patched sources to its final database
     - 6
     - 37.8 min, of which the stage's first 12 min shared the cores with
       an earlier start of the same stage that had not been stopped
   * - flight ECO on it
     - 4
     - 28.9 min
   * - ECO 2, from the patched sources to its final database and netlist
     - 3
     - 10.9 min
   * - ECO 2 on the flight's final database
     - 3
     - 9.4 min

Sign-off of the four levels in the fourth trial:

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup, hold
     - time (threads)
   * - ECO 1 with the array
     - 30 checks pass; ``record`` fails on the cell area (827,300 um2
       against 809,100 um2 recorded in release 1.5) and on 10,314
       excepted endpoints against 10,322
     - +0.492 ns, +0.065 ns
     - 57.6 min (5)
   * - flight with ECO 1 and the array
     - 30 checks pass, ``electrical`` among them; ``record`` fails on the
       cell area, the excepted endpoints and the two flight goals, which
       stay within their limits (moved cells 0.011% against 3%,
       hold-buffer area 0.043% against 10%)
     - +0.399 ns, +0.045 ns
     - 67.7 min (4)
   * - ECO 2 on ECO 1's revision
     - 30 checks pass; ``record`` stops, because ``runs/signoff.csv`` has
       no row for the new level, which a run with ``--record`` writes
     - +0.492 ns, +0.065 ns
     - 94.2 min (3)
   * - ECO 2 on the flight with ECO 1
     - 30 checks pass, ``electrical`` among them; ``record`` has no row yet
     - +0.399 ns, +0.045 ns
     - 93.3 min (3)

The 8 fewer excepted endpoints and 4 fewer timed endpoints come from the
antenna diodes. In the shift mode, the input pin of a diode on the reset
tree counts as a timed endpoint, under both exceptions on the resets (the
half-period ``set_max_delay`` and the hold ``set_false_path``). The
trial's route put 9 diodes there against 13 in release 1.5, so each
exception covers 4,914 endpoints instead of 4,918. The comparison is of the
sign-off's audit lists (``timing/shift/slow_1p08V_125C/audit.tsv``) of the
trial and of release 1.5's ``--release`` run. The function mode's lists
are the same in both.

Release 1.6 run
---------------

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean
checkout of commit fbdc874 into an empty build folder, started at the
beginning of a session. It exited 0 after 5 h 20 min. It built the base
and every level from the sources, signed off all six levels, and ran every
own check, each ``-bad`` run among them failing as required. The three
steps that failed in the first run (section Release 1.6, first run) passed:
``eco1-checks`` with the ECO budget, and ``flight-eco1-checks`` and
``flight-eco2-checks`` with the flight clock transition and the views
check; ``eco1-spef-bad`` failed as required on 2,571 drivers with a
load.

The run's final DEF and netlists of the six levels equal those of the
first run at fb04cf6 byte for byte (``cmp``), and so do their GDS
record by record, once the dates in the library and structure headers
are left out; and ``--record`` wrote
the same rows into ``runs/signoff.csv``, so the figures of the first
run's tables stand for this run: the spare report, ECO 1's report, ECO
2's change list, spares used and mask list, and the sign-off figures
below. The picture of the array (``make spare-map`` on this run's ECO 1
database) equals the first run's pixel for pixel.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--record``
     - setup, hold, power
     - time (threads)
   * - ECO 1 with the array
     - SIGNOFF PASS, 30 checks
     - +0.492 ns, +0.065 ns, 48.64 mW
     - 54.6 min (5)
   * - flight with ECO 1 and the array
     - SIGNOFF PASS, 30 checks
     - +0.399 ns, +0.045 ns, 48.65 mW
     - 68.4 min (4)
   * - ECO 2 on ECO 1's revision
     - SIGNOFF PASS, 30 checks
     - +0.492 ns, +0.065 ns, 48.64 mW
     - 92.5 min (3)
   * - ECO 2 on the flight with ECO 1
     - SIGNOFF PASS, 30 checks
     - +0.399 ns, +0.045 ns, 48.65 mW
     - 92.9 min (3)
   * - release 1.3's base, rebuilt as ECO 1's start
     - SIGNOFF PASS, 29 checks, release 1.3's figures
     - +0.484 ns, +0.061 ns, 48.37 mW
     - 58.0 min (5)
   * - release 1.3's flight revision
     - SIGNOFF PASS, 30 checks, release 1.3's figures
     - +0.400 ns, +0.041 ns, 48.38 mW
     - 62.0 min (5)

After each level's branch had ended, ``signoff run --release`` gave
SIGNOFF PASS on each of the four levels, 31 checks each (38.4 and
40.9 min at 4 threads for ECO 1 and its flight, 55.9 and 57.8 min at 3
threads for the two ECO 2 levels), and after the run ``signoff lock`` gave LOCK PASS.

``runs/release16_signoff.txt`` (written by ``scripts/release_excerpts.sh``) holds this run's excerpts: the sign-off
logs' lines other than passes and notes, of the run and of the
``--release`` runs, the lock, the spare reports, ECO 2's stage reports,
spares used and mask lists, and the step times.

Stage times in the run, wall clock:

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start
     - time
   * - base, synthesis to its final database
     - 8
     - 0
     - 47.1 min
   * - ECO 1, from the patched sources to its final database
     - 6
     - 47.1 min
     - 35.5 min
   * - ECO 2 on it
     - 3
     - 82.7 min
     - 10.1 min
   * - flight ECO on ECO 1's database
     - 4
     - 82.7 min
     - 25.6 min
   * - ECO 2 on the flight's database
     - 3
     - 108.2 min
     - 9.0 min
   * - sign-off of ECO 1, then its own checks
     - 5
     - 82.7 min
     - 54.6 + 28.3 min
   * - sign-off of the flight with ECO 1, then its own checks
     - 4
     - 108.2 min
     - 68.4 + 14.8 min
   * - sign-off of ECO 2, then its own checks
     - 3
     - 92.8 min
     - 92.5 + 15.8 min
   * - sign-off of the flight with ECO 2, then its own checks
     - 3
     - 117.2 min
     - 92.9 + 18.5 min
   * - release 1.3's sign-off, own checks, flight, its sign-off and views
     - 5
     - 165.5 min
     - 58.0 min, then the checks, the flight (23.1 min) and its sign-off
       (62.0 min)

The serial chain was release 1.3's branch, which started when ECO 1's
branch ended at 165.5 min. ECO 2's path, from its patched sources to its
final database, took 10.1 min at 3 threads against ECO 1's 35.5 min at 6
threads, and 9.0 min on the flight revision against the flight ECO's
25.6 min at 4 threads.

Release 1.6, first run
----------------------

The first ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` for release
1.6 ran from a clean checkout of commit fb04cf6 (marked 29800be) into an empty build folder, started at the
beginning of a session. It built the base and every level from the
sources and signed off all six levels. The databases of ECO 1, of the
flight ECO and of both ECO 2 levels gave the fourth trial's figures: the
same spare report, stage reports, change list, spares used and mask list.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off with ``--record``
     - setup, hold, power
     - time (threads)
   * - ECO 1 with the array
     - SIGNOFF PASS, 30 checks
     - +0.492 ns, +0.065 ns, 48.64 mW
     - 57.6 min (5)
   * - flight with ECO 1 and the array
     - SIGNOFF PASS, 30 checks
     - +0.399 ns, +0.045 ns, 48.65 mW
     - 72.1 min (4)
   * - ECO 2 on ECO 1's revision
     - SIGNOFF PASS, 30 checks
     - +0.492 ns, +0.065 ns, 48.64 mW
     - 98.4 min (3)
   * - ECO 2 on the flight with ECO 1
     - SIGNOFF PASS, 30 checks
     - +0.399 ns, +0.045 ns, 48.65 mW
     - 97.7 min (3)
   * - release 1.3's base, rebuilt as ECO 1's start
     - SIGNOFF PASS, 29 checks, release 1.3's figures
     - +0.484 ns, +0.061 ns, 48.37 mW
     - 56.6 min (5)
   * - release 1.3's flight revision
     - SIGNOFF PASS, 30 checks, release 1.3's figures
     - +0.400 ns, +0.041 ns, 48.38 mW
     - 60.9 min (5)

``--record`` wrote the rows of the four levels into ``runs/signoff.csv``.
After each level's branch had ended, ``signoff run --release`` gave
SIGNOFF PASS on each of the four levels (31 checks each; 41.5 and 40 min at 4
threads for ECO 1 and its flight, 58 and 56 min at 3 threads for the two
ECO 2 levels, beside release 1.3's branch), and after the run ``signoff lock`` gave LOCK PASS.
The base's and the flight's final DEF and netlist are those of release 1.5,
byte for byte.

The run exited with status 2. Every own check ran, and three steps failed on one
cause:

.. code-block:: text

   FAIL eco budget: build/eco1/6_final_slow.spef leaves 1121 drivers of 51435 nets unannotated
   FAIL clock transition slow: build/flight_eco1/6_final_slow.spef leaves 1121 drivers of 51457 nets unannotated
   FAIL views: gunnison_slow.spef leaves 1121 drivers unannotated

The checks that read a SPEF allowed 1% of the nets (514) to have an
unannotated driver. The spare cells' 1,120 open outputs, with their
unused tie cells, and one unloaded buffer of the base are drivers with no
load, so no wire, and no SPEF holds them. They took ECO 1's revision and
both flight levels over that share in ``make eco1-eco-budget``,
``flight-clock-transition`` (and its ``-bad`` run, which failed on the
same line before its damage was judged) and the views check of
``flight-eco1-views`` and ``flight-eco2-views``. Every other own check and
``-bad`` run passed or failed as required, those of ECO 2's revision
(``make eco2-checks``) and release 1.3's among them. The fourth trial had
run the spare report, the ECO 1 and ECO 2 reports, the floorplan, clock
and mask checks, but not these three.

Commit 93b2bfe makes the 1% count only drivers with a load, and notes the
others. ``make eco1-spef-bad`` (a slow SPEF without every 20th net) fails
on 2,571 loaded drivers, and the views check fails on the same damage.
The three failed steps were then rerun at 93b2bfe on copies of the run's
databases: ``flight-eco1-all-checks`` and ``flight-eco2-all-checks``
whole, and ``eco1-eco-budget`` with the new ``eco1-spef-bad``. All
passed, and every ``-bad`` run among them failed as required. The copy of
ECO 2's flight stage ran again, because its stage reads
``scripts/checks.tcl``; it gave the same database content, so the finish
was not redone, and the final DEF, netlist and GDS equal the run's byte for
byte. The run itself stays as it ended, with status 2.

``runs/release16_first_run_signoff.txt`` (the same script) holds the first run's sign-off logs' lines other than
passes and notes, of the run and of the ``--release`` runs, the lock, the
spare reports, ECO 2's stage reports, spares used and mask lists, and the
step times. ``runs/eco2_trial4_excerpts.txt`` holds the fourth trial's.

Stage times in the run, wall clock:

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start
     - time
   * - base, synthesis to its final database
     - 8
     - 0
     - 45.6 min
   * - ECO 1, from the patched sources to its final database
     - 6
     - 45.6 min
     - 35.4 min
   * - ECO 2 on it
     - 3
     - 81.0 min
     - 11.8 min
   * - flight ECO on ECO 1's database
     - 4
     - 81.0 min
     - 28.6 min
   * - ECO 2 on the flight's database
     - 3
     - 109.6 min
     - 10.1 min
   * - sign-off of ECO 1, then its own checks
     - 5
     - 81.0 min
     - 57.6 + 25.7 min
   * - sign-off of the flight with ECO 1, then its own checks
     - 4
     - 109.6 min
     - 72.1 + 9.9 min
   * - sign-off of ECO 2, then its own checks
     - 3
     - 92.8 min
     - 98.4 + 17.3 min
   * - sign-off of the flight with ECO 2, then its own checks
     - 3
     - 119.7 min
     - 97.7 + 12.8 min
   * - release 1.3's sign-off, own checks, flight, its sign-off and views
     - 5
     - 164.3 min
     - 56.6 min, then the checks, the flight (24.2 min) and its sign-off
       (60.9 min)

The run took 5 h 17 min, within the six hours that ``make signoff`` must
take. Its serial chain was release 1.3's branch, which started when ECO 1's
branch ended at 164.3 min.

ECO 2's path, from its patched sources to its final database, took
11.8 min at 3 threads against ECO 1's 35.4 min at 6 threads, and
10.1 min on the flight revision against the flight ECO's 28.6 min at 4
threads.

Clock nets that ECO 1 rewires
-----------------------------

With the array, ECO 1 changes the wires of 55 clock nets against release
1.3's base, where ECO 1 without it changed 33. ``make eco1-clock-nets``
(``scripts/eco1_clock_nets.tcl``) lists them with what the databases show
of each, and ``runs/eco1_clock_nets.txt`` holds its listings on release
1.6's run and on an ECO 1 database built before the array, whose
``make eco1-report`` gives release 1.5's counts.

.. list-table::
   :header-rows: 1

   * - clock nets with changed wires
     - without the array
     - with the array
   * - pins changed: the four leaves of ECO 1's new clock buffers, and
       the leaves that took ``reject_count[0]`` and ``reject_event``
     - 6
     - 6, the same nets
   * - upper clock nets (rerouted on purpose by every round)
     - 5
     - 2
   * - the start's pins, new wires
     - 22
     - 47
   * - total
     - 33
     - 55

29 nets are in both lists. Of the 26 that only the array's ECO 1
changes, all keep the start's pins: 21 have a spare cell or a spare's
tie cell within 10 um of one of their pins, 3 one within 16.7 to 22.6 um,
and 2 one of ECO 1's own cells or diodes nearest. The 4 nets that only
ECO 1 without the array changes are three upper clock nets and one net
below the west-south clock tap. The array sits in free sites beside the leaves, and its
400 tie nets are routed in the same stage, so the detailed router moves
leaf wires round them. That cause is read from the nearness alone: the
listing does not show which segments moved, and no run without the tie
nets was made to separate them. The clock figures with the array are
within the limits (insertion 2.319 ns, skew 0.382 ns at the slow corner,
section Release 1.6 run).

Run time
--------

``make signoff`` builds each database as soon as its start exists and runs
each level's sign-off and own checks in a branch of its own, at pinned
thread counts that add up to at most 15 (the Makefile, section on
``make signoff``). The serial chain is the base, ECO 1, the flight ECO,
the flight's ECO 2, and the flight's sign-off with ECO 2 and its own
checks. From release 1.5's base time and the fourth trial's steps it comes
to about 44.4 + 37.8 + 28.9 + 9.4 min and the flight-with-ECO-2 sign-off
at 3 threads (93.3 min in the trial), 3 h 34 min, and about 3 h 50 min with the own checks that follow. Release 1.3's sign-offs start when ECO 1's
branch has ended, at about 44.4 + 37.8 + 57.6 min and ECO 1's own checks
(17.6 min in release 1.5), and take about 133 min at 5 threads in release
1.5's run, so the run ends at about 4 h 50 min. Release 1.6's first run took
5 h 17 min: ECO 1's own checks took 25.7 min and release 1.3's branch
about 2 h 33 min beside the ``--release`` runs and the other branches
(section Release 1.6, first run). The release run took 5 h 20 min, with ECO
1's own checks at 28.3 min and release 1.3's branch at about 2 h 35 min (section
Release 1.6 run).
