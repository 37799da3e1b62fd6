ECO 4
=====

ECO 4 mends a fault that ECO 3 left in the clear command (specification,
section Design freeze). An acknowledged clear was lost in two cases. A
register-port reset alone cancelled a clear that waited for a training
pixel, and a core reset that took effect at the edge at which the
accumulator left its ``CLEAR`` state emptied the request register while the
clear's bit had already fallen. ECO 4 is made in metal alone, with spare
cells of the array, on the final databases of both revisions with ECO 3.

Cause and fix
-------------

The bit of a waiting clear fell at the edge that handed the count-word
write to the request register (``op_valid``), one edge before the bank's
pin registers took it. A core reset in that cycle cleared ``op_valid``, so
the write never reached the bank and nothing was left to perform it. ECO 3
had also moved the waiting clears to the register-port reset, so that a
register-port reset alone cancelled them.

In ECO 4 the new register ``clear_issued`` marks the cycle in which the
write is in the request register, and the bit falls at the next edge, which
loads the pin registers. The core reset clears ``clear_issued``, so a reset
before that edge leaves the bit, and the clear is written again after the
reset. While ``clear_issued`` is set the accumulator holds its state, so
that it cannot enter ``CLEAR`` again for a class whose bit is about to fall.
A clear command taken in the ``CLEAR`` cycle itself may set a lower class,
which would change the class that the next edge clears, so ``clear_issued``
is then left clear and the issued clear stays waiting, to be written once
more. The waiting clears are reset while both resets are asserted.

Method
------

The change list is written by hand (``tests/cases/eco4_changes.json``) in
the names of ECO 3's netlists. ``scripts/eco4_patch.py`` resolves it with
ECO 3's rules (``scripts/eco3_patch.py``, which now takes its registers,
names and vectors from a description of each ECO) and checks it against a
synthesis of the ECO 4 RTL on 16,384 random vectors. A spare flop enters
ECO 2's rules as a buffer on its data input and is then given the flop's
pins and the name of the synthesis's register, ``clear_issued_reg``, so
that the check and the equivalence pair the two. ECO 2's stage script runs
through ``eco/eco4.tcl``, which gives it ECO 4's names as ECO 3's wrapper
does and frees the clock leaf that the new register joins: the tree stage
left every clock net ``dont_touch``, and the first stage stopped on it::

    FAIL eco4: clknet_1_1__leaf_u_train_accum.bank\[0\].u_sram.clk_11 is dont_touch, so spare_c19_flop_0/CLK cannot move

The net is freed while the pin is connected and held again before the
database is written.

.. list-table::
   :header-rows: 1

   * - change
     - pins and spares
   * - ``clear_issued``
     - a spare flop on a leaf of the accumulator's gated clock and on the
       core reset, its data from a ``nor2`` of the inverted ``CLEAR``
       decode and the clear strobe
   * - waiting clears fall one edge later
     - the three pins at which the ``CLEAR`` decode entered the terms of
       the six bits move to ``clear_issued`` (two) and to its inverse (one,
       through a spare ``inv``)
   * - state held while ``clear_issued`` is set
     - an ``a21oi`` with its inputs joined inverts the update enable of
       ``state[1]`` and ``state[2]``, a ``nor2`` of that and
       ``clear_issued`` takes its place, and a ``mux2`` holds ``state[0]``
   * - waiting clears reset by both resets together
     - an ``a21oi`` with two inputs joined forms the NOR of both resets,
       and a ``nand2`` with its inputs joined inverts it onto the six clear
       pins

The change needs eight spares and no reconnection of an existing pin.

A first RTL cleared the bit of the class that the request register held
(``op_valid`` and ``op_class``). Its resolution on the routed netlist
failed, because the bank selects that decode ``op_class`` sit beside the
banks, 700 um or more from the waiting clears, and reach them on Metal5, which the
change must leave::

    FAIL fanout: every copy of _70932_/Y drives 8 pins or more, or has held wires

The RTL then took the class from the waiting clears themselves
(``pending_class``), with the guard on a clear command in the ``CLEAR``
cycle, so that the existing terms of the six bits serve with ``CLEAR``
replaced by ``clear_issued``. That list passed the check against the
synthesis on its first resolution, equal on all 5,122 registers.

Spares and route
----------------

The stage binds each gate to the nearest free spare of its kind within
150 um, and only the wires of changed nets are routed, every other net
held. After the stop on the clock leaf, ten more runs of the stage on
each revision were needed, nine of them with a route, before both routed
clean and passed sign-off. They are grouped here by what stopped them:

.. list-table::
   :header-rows: 1

   * - runs
     - what stopped them
     - change for the next
   * - 1
     - 7 violations: the outputs of ``spare_c13_nor2_1``, ``spare_c13_inv_1``
       and ``spare_c19_mux2_0`` shorted to held Metal2 wires of a clock
       leaf, ``u_factor_engine.op_a[14]`` and ``net10987``
     - those three spares left out (``ECO4_SPARE_EXCLUDE``)
   * - 2
     - no free inverter within 150 um for the pending clears' reset
     - the reset's OR as a ``mux2`` (``core ? core : port``)
   * - 3
     - 1 violation: the rerouted tie net ``spare_c13_tie1`` too close to
       ``spare_c13_tie0`` once ``spare_c13_inv_0`` had left it
     - ``spare_c13_inv_0`` left out; the route then passed with 0
       violations, but the ``mux2`` OR has a static hazard when the core
       reset falls, which can pulse the clear pins low, so it was replaced
       by a ``nor2`` and an inverting ``nand2`` before any sign-off
   * - 4
     - 1 violation between two tie nets of cluster c13, then, with an
       ``a21oi`` and an ``o21ai`` in their place, 2 at the ``o21ai``'s
       output under a clock net, and with ``spare_c19_o21ai_0`` 2 under
       ``net17800``
     - both ``o21ai`` spares left out, the inverse taken by
       ``spare_c19_a21oi_0`` with its inputs joined; 0 violations
   * - 5
     - the flight's first sign-off failed ``electrical`` alone: the state
       enable's ``nor4_1`` drove the inverter ``spare_c00_inv_1``, 120 um
       away, at 1.008 ns on three pins against the flight's 1.0 ns
     - the enable's inverse from ``spare_c19_a21oi_0`` with its inputs
       joined (a first try with ``B1`` left tied shorted to the tie's
       wire over the output), the clears' inverse from
       ``spare_c13_nand2_0``; 0 violations on both revisions

Each stage stops its first round after 16 iterations, and the second round
routes the nets that the first left beside lost pins afresh, as ECO 3's
does. In the last trial the base's first round fell from 98 violations to
21, and the second ended at 0, with 23 nets routed, 7 trimmed and 30 nets
with changed wires, one of them the clock leaf
``clknet_1_1__leaf_u_train_accum.bank[0].u_sram.clk_11``. The flight gave
the same counts. The spares bound:

.. list-table::
   :header-rows: 1

   * - gate
     - spare
   * - ``clear_issued``
     - ``spare_c19_flop_0``
   * - ``issue`` (its data)
     - ``spare_c19_nor2_0``
   * - ``clear_issued_n``
     - ``spare_c19_inv_1``
   * - ``state_enable_n``
     - ``spare_c19_a21oi_0``
   * - ``state_enable``
     - ``spare_c19_nor2_1``
   * - ``state_hold``
     - ``spare_c00_mux2_0``
   * - ``both_resets``
     - ``spare_c13_a21oi_0``
   * - ``pending_reset``
     - ``spare_c13_nand2_0``

Bench
-----

The run ``reset_status`` of ECO 4's bench patch fails on ECO 3's RTL with
32 errors and passes on ECO 4's in about 2 s::

    BENCH FAIL class 1 count word reads 00000001 after a port reset 0 rclk edges past the clear's acknowledge, expected 00000000
    BENCH FAIL class 2 count word reads 00000003 after a core reset at half cycle 8 of the clear, expected 00000000

The 30 register-port resets are the first case of the fault, and half
cycles 8 and 9, the edge that hands the write to the request register, the
second. ``make eco4-bench-bad`` gave 30, 139, 2 and 2 errors on its four
damaged copies, each on its own cause (testbench document, section Bench
with ECO 4).

Runs
----

Both revisions were built from ECO 3's final databases on this machine,
whose build folder held the databases of the runs in record "ECO 3". ECO 3's
resolved change lists, written again by the reworked ``eco3_patch.py``,
equal the earlier ones but for their run time, and the earlier files were
kept, so ECO 3's stages did not run again. In the last trial each revision
took about 6.5 min at 5 threads from the resolved list to its final
database, the two side by side. ``make eco4-checks`` and
``make flight-eco4-all-checks`` passed at 3 threads beside the sign-offs,
with every ``-bad`` run failing as required (``eco4-route-bad`` with 19
violations, ``eco4-patch-bad`` on its three causes).

Sign-off
--------

The first sign-off, side by side at 6 threads with ``--record``, passed
the base (30 checks) and failed the flight on ``electrical`` alone::

    FAIL  electrical   17 of 19 items passed, 149 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst spare_c00_inv_1/A 1.008 ns (at most 1), _71199_/A1 1.008 ns (at most 1)

After the last change of the list both levels were signed off again the same way
in 46.6 min, with the rows of ``runs/signoff.csv`` written anew. ``drc``
took 2,779 and 2,797 s of it::

    SIGNOFF PASS gunnison_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gunnison_flight_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` on each level, side by side at 5 threads, then
gave SIGNOFF PASS in 31.4 min, 31 checks each, with ``record`` against the
new rows. It leaves the kit's extra DRC rules out, with the note "the kit's
extra rules were not run: this is a release of over 10,000 cells"::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gunnison_eco4: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gunnison_flight_eco4: 31 passed; not applicable: rebuilt, levels, faults

A local run of ``.ci/run`` from a clean clone of 372d273 passed its 25
steps in 24.6 min at 4 threads beside these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 3's revision
     - ECO 4 on it
     - flight with ECO 3
     - ECO 4 on it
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
     - 827,300 um2
     - 827,300 um2
     - 827,700 um2
     - 827,700 um2
   * - wire length
     - 2,688,710 um
     - 2,690,280 um
     - 2,689,940 um
     - 2,691,510 um
   * - power at the workload
     - 48.64 mW
     - 48.64 mW
     - 48.65 mW
     - 48.65 mW
   * - compare points on random simulation (``rtl``)
     - 67 of 16,988
     - 69 of 16,988
     - 67 of 16,988
     - 69 of 16,988

Full scan
---------

The change list above left the spare flop's ``SCD`` and ``SCE`` on their
ties, so ``clear_issued`` was a functional register off the scan chains and
its select was not ``scan_en``. The requirements ask for full scan in
eight chains, and ECO 1 had joined each of its 33 new registers to a chain.
The floorplan and scan check and the scan shift simulation left out every
cell named ``spare_*``, a spare in use too, so both passed on that
revision. Run on its final databases with the rule below, the floorplan
and scan check fails on both revisions::

    note: spare flops in use, judged as scan flops: 1 (spare_c19_flop_0)
    FAIL chains: 1 of 5122 scan flops on no chain: spare_c19_flop_0
    FAIL chains: SCE pins off scan_en, 1 of 5122: spare_c19_flop_0

and the scan shift fails before its simulation, since ECO 1's order lists
5,121 flops and the netlist holds 5,122 scan flops. The databases of that
layout were built with the change list of commit 7526860, and its own
checks and sign-off ran at 6c43173.

The checks now leave out only a spare flop whose inputs are all on tie-low
cells, as the spare report wants an unused spare. A spare with any input
elsewhere is judged like every other flop: on a chain of its clock, with
its ``SCE`` on ``scan_en``, and listed by the scan order. The scan shift
now fails when the order and the netlist count their flops differently,
where it printed a note before.

In the change list, ``clear_issued`` gains a ``scan`` entry: it joins
chain 1 between ``u_train_accum.state[0]_reg`` and
``u_train_accum.state[2]_reg``, whose link ran 50 um from the spare and
whose two flops hang on the spare's own clock leaf
(``clknet_1_1__leaf_u_train_accum.bank[0].u_sram.clk_11``), so the new
scan paths see no skew between leaves. On a netlist with chains,
``scripts/eco4_patch.py`` checks that the ``SCD`` of ``state[2]`` is driven
by the ``Q`` of ``state[0]``, gives the spare that ``SCD`` source, moves the
``SCD`` of ``state[2]`` to the spare's ``Q``, and takes the spare's ``SCE``
from the top of the scan enable tree that feeds ``state[2]``, resolved to
the nearest buffer with room. On the synthesized netlist, which has no
chains, the flop keeps its tied ``SCD`` and ``SCE``, so the netlist that
sign-off compares with the RTL is unchanged. The scan ports stay out of the
functional check, as before, and the scan enable is held at 0 there.

The first resolution stopped on the fanout limit: ``state[0]``'s ``Q``
already drove 7 pins, ``state_hold`` adds one and the spare's ``SCD`` a
second, while the link's move of ``state[2]``'s ``SCD`` takes one off. The
nearest-copy rule of ``scripts/eco3_patch.py`` counted only the loads that
the gate being placed takes off, so ``state_hold`` saw 8 pins. It now
counts the loads that every gate of the list takes off; the final fanout
check of each driver is unchanged. ECO 3's resolved lists, written again
with the new rule, are equal to the earlier ones but for their run time.
They stamp ECO 3's stage by content, so that stage ran again on both
revisions and wrote byte-identical routed databases (same checksum of
``5_1_eco3.odb`` as the earlier run); ECO 3's finished databases were not
written again.

Resolved on the routed netlists, the spare's ``SCD`` comes from
``u_train_accum.state[0]_reg/Q`` and its ``SCE`` from ``place14269/X`` on
both revisions. Both revisions were routed again from ECO 3's final
databases, side by side at 5 threads, each in about 6 min to its final
database. On each the first round fell from 115 violations to 21 after 16
iterations, and the second from 87 to 0. 24 nets were routed and 7
trimmed, 31 nets have changed wires against 30 before (``net14269`` gains
the ``SCE``), and the spares bound are the same eight. The same 7 masks
change, Metal1 by 13 shapes (0.11 um2). The scan order of
each revision is ECO 1's with the spare inserted as flop 258 of chain 1
(``scripts/scan_order_eco.py``, into
``build/eco4/reports/scan_chains_order.txt`` and the flight's
counterpart).

On both revisions the floorplan and scan check passes with chains of 742,
723, 716, 715, 715, 715, 716 and 80 flops and 5,122 ``SCE`` pins on
``scan_en``, and the scan shift passes every chain with 5,378 bits shifted.
``make eco4-scan-bad`` takes the spare off chain 1 again on a copy of the
base (``scripts/unlink_scan_flop.tcl``) and fails the floorplan and scan
check on that flop alone, the scan shift on chain 1 alone, and the scan
shift with ECO 1's order on the order's count.

Both levels were then signed off afresh, side by side at 6 threads with
``--record``, which wrote their rows of ``runs/signoff.csv`` anew. The base
took 44.6 min and the flight 48.8 min, each with own checks at 3 threads
beside it::

    SIGNOFF PASS gunnison_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gunnison_flight_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold slack are as before (+0.492 and +0.065 ns on the base,
+0.399 and +0.045 ns on the flight), power 48.64 and 48.65 mW. The rows
differ from the earlier ones in 2 more timed endpoints (30,874), 80 um more
wire on each revision, and the last digits of the base's setup slack and
of both powers. The two scan
links hold by +0.271 ns (``clear_issued`` to ``state[2]``) and +0.278 ns
(``state[0]`` to ``clear_issued``) at the fast corner on the flight, in
both modes, and their setup slack in ``shift`` is over 39 ns.
``signoff run --release`` then gave SIGNOFF PASS on each, 31 checks with
``record`` against the new rows, in 27.8 min for the base and 26.8 min for
the flight, side by side at 6 threads, with the local CI run beside them::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gunnison_eco4: 31 passed; not applicable: rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gunnison_flight_eco4: 31 passed; not applicable: rebuilt, levels, faults

The local CI run, ``.ci/run`` from a clean clone of 56eee15 with an empty
``HOME`` at 3 threads, passed its 25 steps in 25.5 min.

Not checked
-----------

- No ``make signoff`` has run with ECO 4's branches, and ECO 3's levels
  are built there only as ECO 4's start.
- The tester's patterns for ECO 4's chains are not written here; the scan
  shift simulation shifts random bits through every chain of the netlist
  without delays, and sign-off times the ``shift`` mode.
- The OR of both resets can pulse when one reset ends at the ``clk`` edge
  at which the other takes effect. The sign-off does not judge glitches,
  and no bench run places the two resets so.
- Which spares held wires block was found one route at a time. No check
  predicts it before the stage.
