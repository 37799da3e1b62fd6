Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked
through the plan and the requirements by reading. Each row gives the failing
case as it stood in the plan, its severity, the fix now in the design, and
the testbench run or flow run that covers it. Testbench runs are named by
their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - ``rrst_n`` pulses while a window read waits for a row slot. The
       ``rclk`` side restarts with its acknowledge synchroniser at 0, and
       the late acknowledge of the old read completes a new write that was
       never done. A core reset one cycle after an acknowledge can also
       return cleared read data.
     - serious
     - The core half of the crossing is reset by ``rrst_n`` through its own
       ``reset_sync`` on ``clk``. A register-port reset cancels a pending
       access, and a new window access waits until the row holds none.
     - ``resets``
   * - DR-02
     - The factor run works in place, so afterwards the count still reads
       200 and later training pixels add onto factor words.
     - serious
     - Fewer than 31 pixels is refused with the bank untouched. Every run
       ends by clearing the count, and a count of zero stores instead of
       adding. A pivot error comes before any factor-bank write.
     - ``train``
   * - DR-03
     - With pixels back to back the row has no free slot, so factor-bank
       writes stretch a pixel or wait forever.
     - serious
     - Frames of 525 cycles, 499 for scoring and 26 for writes and window
       accesses.
     - ``rewrite``
   * - DR-04
     - ``rst_n`` asserts just after an edge that writes a training bank,
       and the address and enable flops clear inside the SRAM's input hold
       window.
     - serious
     - Flops at SRAM pins have no reset and clear at a clock edge. The
       count word's in-progress bit marks a half-updated bank, which
       restarts from zero.
     - ``reset_banks``
   * - DR-05
     - A tree built to the base limit of 1.5 ns gives gated subtrees of
       1.1 to 1.4 ns, which the flight limit of 1.0 ns fails on a tree that
       the ECO may not touch.
     - serious
     - The clock tree is built to a transition of at most 0.5 ns.
     - ``make flight-clock-transition`` on the flight revision of the final
       run: 0 of 1,930 clock nets over 1.0 ns, worst 0.238 ns at the slow
       corner
   * - DR-06
     - Two pixels back to back from idle: the second waits in the spare
       buffer and its label comes 987 cycles after its last band.
     - serious
     - ``pixel_in`` holds ``pix_ready`` low on band 29 until the next frame
       start is at most 18 cycles away.
     - ``workload``, ``random``
   * - DR-07
     - The engine's last writes to a class land after a pixel that read the
       new rows with the old log-determinant, and the class is enabled
       before that score reaches the argmin.
     - serious
     - The class mask is sampled at the frame start and travels with the
       pixel. The enable is cleared before the first write and set after
       the last write has reached the lane.
     - ``rewrite``
   * - DR-08
     - ``lbl_ready`` is low for 1,100 cycles with pixels back to back, and
       the third label has nowhere to go.
     - serious
     - Two label credits in ``score_seq``. A frame starts only with a
       credit.
     - ``random``, ``review``
   * - DR-09
     - At four cells a full adder the plan comes to about 37,000 cells
       against 31,000.
     - serious
     - Estimates corrected. The first synthesis sets ``NUM_CLASSES`` to
       come nearest 31,000.
     - first synthesis record in runs
   * - DR-10
     - SRAM inputs repaired to 40 ps fail 60 ps, and long nets pass 1.5 ns
       but fail 1.0 ns, so the flight ECO could exceed its move budget.
     - serious
     - Free sites beside SRAM inputs and in every lane. The ECO's size is
       estimated on the first routed base.
     - flight revision of the final run: 75 of 50,358 placed cells moved
       (budget 1,511), 131 added cells of 1,756 um2 (limit 79,851 um2),
       hold met with 60 ps; 9 pins on one scan-enable net stay over 1.0 ns
       (runs record "Flight revision ECO")
   * - DR-11
     - Scan capture cycles can write random words into the SRAMs, and scan
       leaves the class enables at random.
     - minor
     - ``A_MEN`` is held low while ``test_mode`` is high. Test mode is left
       with ``rst_n`` and ``rrst_n`` asserted before ``test_mode`` falls
       (specification, section Test).
     - none for the exit, since no run loads scan state and then leaves
       test mode. ``review`` holds ``test_mode`` high without scan state
       and checks that no bank is written meanwhile.
   * - DR-12
     - With six classes, a label of 6 or 7 indexes a bank that does not
       exist.
     - minor
     - Such training pixels, commands and window accesses are dropped and
       counted.
     - ``review``
   * - DR-13
     - The row carries only a 12-bit band, so write data and window read
       data have no path.
     - minor
     - A 16-bit pass register a lane for band or write data, a lane field,
       and read data back along the argmin chain.
     - ``review``
   * - DR-14
     - A disabled lane with its clock gate closed stops the control words
       of every lane east of it.
     - minor
     - Pass registers and the argmin chain run on the ungated clock.
     - ``random``, ``review``
   * - DR-15
     - Two south H-tree taps fall on training banks, and horizontal legs
       cannot use TopMetal1.
     - minor
     - Vertical legs on TopMetal1, horizontal legs on Metal5 along the spine
       and channel, taps off the macros.
     - clock-tree run: no tap over a macro
   * - DR-16
     - The gaps between factor banks are too narrow for a halo.
     - minor
     - Hard placement blockages in the gaps.
     - floorplan check in CI
   * - DR-17
     - The port rows quoted the outside delays as inside allowances.
     - minor
     - Restated as inside allowances after uncertainty.
     - none needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A window read in slot 504 of lane *k* reaches the argmin chain in the
       same cycle as lane *k*'s score, and one overwrites the other.
     - serious
     - Window read data is delayed in the lane to the score's depth, so
       chain order follows slot order and the turnaround slots keep them
       apart.
     - ``review``
   * - R2-2
     - A core reset halfway through a factor run leaves the count at 200
       with the in-progress bit clear, so the destroyed sums pass as valid.
     - serious
     - The engine sets the in-progress bit before its first in-place write
       and clears it with the count at the end of the run.
     - ``reset_banks``
   * - R2-3
     - A core reset during a factor-bank rewrite leaves new and old rows
       mixed, and nothing shows it once software enables the class again.
     - serious
     - Word 511 of each factor bank is a valid mark, written 0 before the
       rewrite and 0xA5C3 after it. Software checks it before enabling the
       class.
     - ``reset_banks``
   * - R2-4
     - An asynchronous reset assertion just before a write edge clears the
       address flops upstream of the SRAM pin flops, which then capture a
       mixed address with the enable still set.
     - serious
     - Both resets used on ``clk`` are synchronised in assertion as well as
       release, so every clear is a timed path.
     - reset recovery and removal timing, ``resets``, ``reset_banks``
   * - R2-5
     - A core reset during a window access drops the request in the row
       while the access state, kept by ``rrst_n``, waits forever.
     - serious
     - The access state sees the core reset, and after it acknowledges the
       outstanding access with read data 0 and ``STATUS.ABORT``.
     - ``resets``
   * - R2-6
     - Training counts live in the SRAM and are random after power-up, so
       the first pixels add onto random sums.
     - serious
     - Command 2 clears a class's count word. Software issues it for every
       class after power-up.
     - ``train``

ECO 1 work order
----------------

The order for ECO 1 (the reject count and ID revision 2 on the released
layouts) was reviewed once before work began, by a reviewer who had the
requirements, the plan, the order and the released project.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - The flight ECO pointed at ECO 1's folder through the base's make
       rules starts its chain at a synthesis of the released RTL. The base
       flow then runs again and overwrites ECO 1's database, or the flight
       starts from release 1.3's base, and either way has no
       ``REJECT_COUNT``.
     - serious
     - The flight ECO's script runs unchanged on a copy of ECO 1's final
       database, by rules of its own in ``eco/eco1_flow.mk``. A make whose
       ``OUT`` or ``FLIGHT_OUT`` names a level with ECO 1 stops unless
       ``ECO_LEVEL`` is set, which leaves the base flow's rules out.
     - sign-off ``rtl`` and ``equiv`` of the flight with ECO 1 against the
       patched RTL and netlist, in release 1.5's run (record *ECO 1*)
   * - DR-19
     - The chains are cut into bands of equal flop count, so the 32 new
       registers beside the register file land in one or two chains, and
       the floorplan check allows chains to differ by one flop.
     - serious
     - Each new register joins the ``clk`` chain of its band, which grows by
       the registers it takes. The floorplan and scan check states the
       lengths with ECO 1 instead of the balance rule.
     - ``make eco1-floorplan``, scan shift simulation of both revisions
       with ECO 1, in release 1.5's run (record *ECO 1*)
   * - DR-20
     - Leaf clusters hold at most 8 sinks and the fanout limit is 8, so 32
       new registers need new leaf buffers, and a frozen clock tree with
       only the registers excepted fails.
     - serious
     - New registers hang on new leaf buffers of at most 8 sinks, copies of
       sibling leaves driven from their input nets, or on a sibling leaf
       that has room. The buffers are excepted in ``[frozen]`` with a
       reason, and the clock report gives the new registers' latency.
     - sign-off ``frozen``, clock report of both revisions with ECO 1, in
       release 1.5's run (record *ECO 1*)
   * - DR-21
     - A rule that lets 1% of cells move by up to 100 um unlocks the base.
       In release 1.0 a register moved 230 um put a ``scan_en`` leaf over
       1.0 ns.
     - serious
     - Unchanged cells stay locked, and new cells are legalized within
       50 um of their starts, registers and clock buffers before the gates.
     - ``make eco1-report`` (unchanged cells moved: 0) in release 1.5's run
       (record *ECO 1*)
   * - DR-22
     - Branches named for side-by-side runs need 28 threads on 15 cores,
       and dropping release 1.3's sign-offs does not shorten the serial
       chain of base, ECO 1, flight ECO and its sign-off.
     - serious
     - ``make signoff`` runs three branches at 6, 4 and 5 threads, and ECO
       1 starts as soon as the base's final database exists. A trial
       measured each stage's wall time before the release run.
     - stage times of the trial and the release run in the run record
       *ECO 1*

Spare cells and ECO 2 work order
--------------------------------

The order for the spare-cell array in ECO 1's revision and ECO 2 in metal
only (counts cleared by a read, ID revision 3) was reviewed once before
work began, by a reviewer who had the requirements, the plan, the order and
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - A spare scan flop off the chains, with its inputs tied, fails the
       floorplan and scan check twice (a scan flop on no chain, an SCE pin
       off ``scan_en``), and the scan shift simulation counts it into the
       chain lengths.
     - serious
     - Every spare is named ``spare_*``. The floorplan and scan check and
       the scan shift simulation leave out a spare flop whose inputs are
       all on tie-low cells and print their count. A spare flop that a
       change puts to use is judged like every other flop. Their ``-bad``
       runs are unchanged.
     - ``make eco1-floorplan``, ``make eco1-scan-shift``,
       ``make eco2-floorplan`` and ``make eco2-scan-shift`` with their
       ``-bad`` runs in release 1.6's run (record *Spare cells and ECO 2*,
       section Release 1.6 run); for a spare in use, ``make eco4-floorplan``,
       ``make eco4-scan-shift`` and ``make eco4-scan-bad`` at ff928c4
       (record *ECO 4*, section Full scan)
   * - DR-24
     - Sign-off's frozen ``clock_tree`` item records every cell with a
       clock pin, so ECO 1's configuration fails on every spare flop, and
       ECO 2's ``clock_tree`` with no ``except`` forbids using one.
     - serious
     - ECO 1's ``[frozen]`` lists the spare flops under ``except`` with the
       reason. ECO 2 uses no spare flop.
     - sign-off ``frozen`` of the four levels in release 1.6's run (record
       *Spare cells and ECO 2*, section Release 1.6 run)
   * - DR-25
     - ECO 1's patch method copies each changed register's cone, which for
       ECO 2 needs 70 to 140 gates, more than the spares in reach, and its
       removals break ``base_layers``.
     - serious
     - ``scripts/eco2_patch.py`` patches at the roots of the clear terms
       and at the read data's bit 0 for address 0, leaves the replaced
       gates in place, and the stage binds every gate to a spare in reach
       before routing.
     - ECO 2's change list (10 reconnections, 2 spares), sign-off
       ``frozen``, ``equiv`` and ``rtl`` of both ECO 2 levels in release
       1.6's run (record *Spare cells and ECO 2*, section Release 1.6 run)
   * - DR-26
     - After ECO 2 the register file's cluster has given up gates, so a
       spare report that fails on a short cluster or on a spare that is
       not tied and open fails on the result that the order asks for.
     - serious
     - With ECO 2's list of used spares the report holds only the unused
       spares to tied and open, and notes completeness and distances
       without failing on them.
     - ``make eco2-spare-report`` and ``flight-eco2-spare-report`` in
       release 1.6's run (record *Spare cells and ECO 2*, section Release
       1.6 run)
   * - DR-27
     - The array takes free sites that ECO 1's 50 um bound and the flight
       ECO's 100 um bound need.
     - serious
     - The array is placed after ECO 1's cells, outside every placement
       blockage and 40 um beyond the bands in front of the bank pins, and
       in rows under 80% fill. The trials report the largest moves and the
       flight's pins over 1.0 and 0.9 ns. After two flight trials missed
       1.0 ns on bank 0's read data, the channel in front of bank 0 takes
       no spare (floorplan reference, section Spare cells).
     - ECO 1 and flight move reports and the flight's transition in the
       trials and in release 1.6's run (record *Spare cells and ECO 2*)

Speed grade work order
----------------------

The work order for the speed grade at 7.50 ns was reviewed once before work
began, with the requirements, the plan, the order, the grade's locked
limits and release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - A read-data register beside its bank keeps about 0.15 ns at 7.50 ns
       with ideal clocks, and the released tree clocks the banks up to
       0.2 ns after other registers.
     - serious
     - Each bank's clock is led ahead of its read-data registers by the
       bank clock stage after the tree, the budget is derived in the
       floorplan reference (section Bank clocks), and the trial's placed
       timing is judged with the plan's 0.05 ns lead.
     - ``make fast-paths`` on the trial's placement, and
       ``make fast-bank-clock`` and sign-off ``slack`` on both closing
       trials (record *Speed grade at 7.50 ns*); on the second, bank 0
       still came 0.029 ns late at the slow corner
   * - DR-29
     - Spares in the channel in front of bank 0 cost the flight its 1.0 ns
       limit on bank 0's read data.
     - serious
     - The channel keeps release 1.6's relief, since the grade's floorplan
       does not shorten bank 0's read-data nets.
     - the flight trial's pins over 1.0 and 0.9 ns on the first routed
       base, and the spare report of the closing trial
   * - DR-30
     - Spares before stitching stop the stitcher, and ``dont_touch`` spare
       flip-flops stop the tree builder.
     - serious
     - The array goes in after stitching and before the tree, placed
       ``FIRM``, with the spare flip-flops free of ``dont_touch`` until the
       bank clock stage.
     - placement and tree logs of every trial, ``make check-floorplan``
       with the spare flops left out
   * - DR-31
     - The flight ECO cost released bases 0.09 to 0.24 ns of setup.
     - serious
     - A flight trial on the first routed base gave its cost, and the
       base's margin was set from it at +0.05 ns.
     - the flight trial and the flight of the first closing trial, both
       without setup cost
   * - DR-32
     - The flight script and shared files are fixed to 8.70 ns, and editing
       them reruns released stages.
     - serious
     - The grade has its own constraints, settings and wrappers, written
       where they follow a released file by ``scripts/make_grade.py``, and
       released stages read unchanged inputs.
     - ``make released-inputs`` and its ``-bad`` run in CI, and the
       flight's judge files at 7.50 ns
   * - DR-33
     - The scan ports' quarter period of 8.70 ns fails sign-off ``sdc`` at
       7.50 ns.
     - minor
     - The grade's shared settings bind them at 1.875 ns.
     - sign-off ``sdc`` of the first closing trial (23 of 23)
   * - DR-34
     - The locked pending row ``*`` admits rows for release 1.6's levels.
     - minor
     - The project's pending list is empty.
     - ``tb/pending`` at this landing
