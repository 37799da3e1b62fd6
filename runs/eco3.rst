ECO 3
=====

ECO 3 mends two faults of ECO 2's revision (specification, section Design
freeze). A clear command that waited for a training pixel was lost in a
core reset, and ``STATUS.ENGINE_BUSY`` fell one cycle before
``ENGINE_RESULT`` and ``ENGINE_CLASS`` took the outcome of a run. It is made
in metal alone, with spare cells of the array, on the final databases of
both revisions with ECO 2.

Method
------

The change list is written by hand (``tests/cases/eco3_changes.json``) in
the names of ECO 2's netlists. ``scripts/eco3_patch.py`` resolves it on each
netlist and checks the result against a synthesis of the ECO 3 RTL by
simulation. On a routed netlist it takes each new driver from the nearest
buffer of the driver's tree that stays within the fanout limit of 8 and has
no wire on Via4 or above, and it fails when a net that the change touches
has such wires. Applied to ECO 2's synthesized netlist, the list gives
ECO 3's netlist for the equivalence check. ECO 2's stage script
(``eco/eco2.tcl``) then binds the spare gates, reconnects the pins and
routes the changed nets on Metal2 to Metal4 with every other net held, run
through ``eco/eco3.tcl``, which gives the new nets and messages ECO 3's
name. The finishing stage runs unchanged.

.. list-table::
   :header-rows: 1

   * - change
     - pins and spares
   * - command strobe (``cmd_valid``, ``cmd_op``, ``cmd_class``) on the
       register-port reset
     - the clear pins of 6 registers move from the core reset's tree to
       the register-port reset's
   * - pending clears on the register-port reset
     - a spare buffer on the register-port reset drives the clear pins of
       the 6 pending clears
   * - ``ENGINE_BUSY`` read with the done pulse
     - a spare buffer copies the done pulse and takes two of its loads, so
       that it stays within the fanout limit, and two ``nand2`` and an
       ``inv`` form the new read term of the ``STATUS`` read beside the old
       ``a22oi``, whose output no longer feeds the read

First design
------------

The first RTL kept a waiting clear through a reset of either side alone
and cleared it only while both resets were asserted, with a synchronous
clear. In metal that needed, for each of the six pending clears, its clear
pin held high by a spare buffer and a ``mux2`` before its data pin, and a
``nor2`` of both resets, nine spares beside the pending clears. The array
holds one ``mux2`` a cluster, and only three clusters lie within the
stage's 150 um of the pending clears, so the stage stopped::

    FAIL eco3: no free spare within 150 um for pending_3, pending_4, pending_5

Bound within 300 um, the gates found their spares, and the route of the
changed nets stayed at 36 to 52 violations through 58 iterations in
35 min, every one at the pins of the bound ``mux2`` spares, where the tie
nets of their own cluster pass, or at the pending clears' pins::

    Short net:spare_c12_tie1 net:eco3_both_resets Metal2 (65.8, 323.0)
    Short net:net12543 net:eco3_pending_hold Metal2 (244.3, 418.0)

The run was stopped. The second design resets the waiting clears, as the
command strobe, from the register port alone: a core reset keeps them, and
a register-port reset cancels them as it cancels any pending access. In
metal that is one spare buffer on the register-port reset that drives the
six clear pins, with no change at the data pins, and no ``mux2``. The
specification, the interface and the bench run ``clear_reset`` follow the
second design (the register-port reset case expects the clear cancelled).

Route rounds
------------

The first round of the second design's route fell to 9 violations within
a few iterations and stayed there, all of them beside pins that a trimmed
net had lost, whose kept wires still pass the pin (``net12543`` at the
pending clears, ``net12384`` at the command strobe, ``spare_c19_tie2`` at
the buffer that copies the done pulse). ECO 2's stage routes such nets
afresh in a second round, so ECO 3 stops each round after 16 iterations
(``ECO3_ROUTE_ITERATIONS``). The second round ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - violations, first report to last
   * - 1
     - 13 changed nets, 10 trimmed ones kept
     - 139, 53, 46, 12, 9
   * - 2
     - the same and ``net12543``, ``net12384``, ``spare_c19_tie2`` afresh
     - 156, 44, 43, 7, 6, 2, 0

Runs
----

This machine held no build, so release 1.6's databases were rebuilt first,
each level by its own make target at the thread count of release 1.6's
run: the base (``make finish``, 8 threads, 59.1 min), ECO 1 (6 threads,
47.9 min), ECO 2 (3 threads, 15.0 min) and, beside it, the flight ECO
(4 threads, 37.3 min) and the flight's ECO 2 (3 threads, 12.1 min). The
stamps of their 30 stages equal release 1.6's list (``make
released-inputs``). The steps took longer than in release 1.6's run
because bench builds and syntheses ran beside them. Their final databases
were not compared with release 1.6's, which this machine does not hold.

ECO 3 then ran on both revisions at once, at 5 threads each, from the
change list to the final database in 10.1 min, with the stage scripts of
commit bea7494. Both revisions resolved the list to the same drivers and
bound the same five spares. Each stage routed 16 nets in two rounds and
left 0 violations, and ``make eco3-checks`` passed in 21.0 min at 4
threads, with every ``-bad`` run failing as required (``eco3-route-bad``
with 41 violations, ``eco3-patch-bad`` on its three causes,
``eco3-bench-bad`` with 66, 1 and 8 errors). The run ``reset_status``
built on ECO 2's RTL gives 74 errors, 8 on ``STATUS`` reads after a factor
run and 66 on class 1's count word (the fault's own case, 57 core resets
of the sweep and the 8 register-port resets, which ECO 2 does not let
cancel the clear)::

    BENCH FAIL STATUS reads 0000001a (result 5, class 1) with ENGINE_BUSY 0 after factor run 30, expected 0000000a (result 5, class 0) (cycle 65554)
    BENCH FAIL class 1 count word reads 00000003 after a core reset 5 cycles past the clear's acknowledge, expected 00000000 (cycle 408387)

A first sign-off of the base with ECO 3 stopped after its checks had run
to ``power``: every check passed but ``electrical``, which found the new
``nand2`` of the ``STATUS`` term on ``fanout17810/X`` at 9 pins against
the limit of 8. The change list named that input as the driver of a pin
(``from:``), which the resolver took as it stood. It now takes the nearest
copy of that driver's tree within the limit, as for every other driver,
and fails on any driver that would pass it. The second build and
sign-off of both revisions follow.

Sign-off
--------

The second build of both revisions was signed off with ``signoff run`` at
6 threads on the base and 5 on the flight, side by side, in 72.1 and
77.7 min. Each passed 30 checks and failed ``record`` alone::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gunnison_eco3: run once with --record, and commit it
    SIGNOFF FAIL gunnison_eco3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2's revision (release 1.6)
     - ECO 3 on it
     - flight with ECO 2 (release 1.6)
     - ECO 3 on it
   * - setup slack, slow corner
     - +0.492 ns
     - +0.492 ns
     - +0.399 ns
     - +0.399 ns
   * - hold slack
     - +0.065 ns
     - +0.065 ns
     - +0.045 ns
     - +0.045 ns
   * - cell area
     - 827,303 um2
     - 827,300 um2
     - 827,700 um2
     - 827,700 um2
   * - power at the workload
     - 48.64 mW
     - 48.64 mW
     - 48.65 mW
     - 48.65 mW
   * - compare points on random simulation (``rtl``)
     - 66 of 16,988
     - 67 of 16,988
     - 66 of 16,988
     - 67 of 16,988

A run of ``bench``, ``size``, ``placement``, ``routing``, ``power``,
``slack``, ``exceptions``, ``constrained`` and ``record`` with
``--record`` on each level (the base's ``constrained`` in a run of its
own) then wrote its 17 figures into ``runs/signoff.csv``, equal to those of
the full runs.

A full ``signoff run`` of each level against those rows followed, on the
same databases, side by side at 7 threads each. Both gave SIGNOFF PASS in
51.4 min, with the figures above; ``drc`` took 3,083 and 3,094 s of it::

    PASS  slack        39 of 39 items passed, 171 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gunnison_eco3: 31 passed; not applicable: rebuilt, levels, faults

    PASS  slack        39 of 39 items passed, 170 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gunnison_flight_eco3: 31 passed; not applicable: rebuilt, levels, faults

``signoff run --release`` on each level, side by side at 7 threads, then
gave SIGNOFF PASS in 23.4 min, 31 checks each. It leaves the kit's extra
DRC rules out, with the note "the kit's extra rules were not run: this is a
release of over 10,000 cells".

Not checked
-----------

- No ``make signoff`` has run with ECO 3's branches, so the serial chain of
  about 5 h 40 min is an estimate from release 1.6's steps and these.
- The rebuilt databases of release 1.6's levels were not compared with
  release 1.6's run, which this machine does not hold. Their stage inputs
  equal release 1.6's list.
- No run of the sign-off's list checks a factor command performed in the
  cycle in which a core reset begins. A scratch copy of the bench showed it
  stopped with no result, as with ECO 2.
