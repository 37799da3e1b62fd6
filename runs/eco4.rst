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
     - an ``inv`` and a ``nor2`` gate the update enable of ``state[1]`` and
       ``state[2]``, and a ``mux2`` holds ``state[0]``
   * - waiting clears reset by both resets together
     - a ``mux2`` that selects the core reset while it is released and the
       register-port reset while it is asserted drives the six clear pins
