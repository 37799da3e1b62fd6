Testbench
=========

The block is verified at its ports by one testbench, ``gunnison_tb``
(``tb/gunnison_tb.sv``), which instantiates ``gunnison`` once with six
classes. It drives both clocks and both resets, masters the register port,
offers pixels, takes labels and predicts every label bit-exactly from the
factor banks that it has loaded or read back. Each run is chosen with
``+test=NAME`` and seeded with ``+seed=N``, and it ends with ``BENCH PASS``
or ``BENCH FAIL``. ``design.json`` lists the runs, and ``signoff run``
repeats them for the bench, coverage, mutant and gate-level checks.

Checking
--------

.. list-table::
   :header-rows: 1

   * - part
     - behaviour
   * - pixel source
     - a queue of bands with gaps before a pixel and between bands; it holds
       ``pix_valid`` and ``pix_data`` until the band is taken, except in
       ``flag_change``
   * - label sink
     - ``lbl_ready`` high, low, or in random stretches that include stalls
       of 1,100 to 2,700 cycles
   * - label check
     - each label against the bit-exact lane and argmin of the bench, under
       every class mask and factor bank that the pixel could have met
       (configuration epochs), and against ``labels.hex`` where the
       configuration is the file's
   * - latency and interval
     - 538 cycles from the last band to ``lbl_valid`` for every pixel that
       met no ``lbl_ready`` low, and no two labels closer than one frame
   * - register port
     - the acknowledge timing of every access, and ``reg_rdata`` stable
       outside a read
   * - watchdog
     - 4,000,000 core cycles

The vectors are described in Test cases.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload`` (seed 1)
     - all classes from the vectors, 64 pixels back to back, labels against
       ``labels.hex``, the pixel interval and label latency figures, and
       the window for power
   * - ``random`` (seeds 2 and 3)
     - random class mask and threshold, gaps, ``lbl_ready`` stalls, training
       pixels on the same stream with labels beyond ``NUM_CLASSES``, and a
       mask change with the stream running
   * - ``train`` (seed 4)
     - accumulation against the model's bank with window traffic, a factor
       run against ``factor_expected.hex``, classification with the new
       factors, a second run, too few pixels, a constant band, and a class of
       unequal spreads against double precision
   * - ``rewrite`` (seed 5)
     - a factor run while the stream and window traffic go on, commands that
       meet the running engine, and the class mask around the rewrite
   * - ``resets`` (seed 6)
     - core and port resets at every cycle of a transfer, alone and
       together, and around register and window accesses
   * - ``reset_banks`` (seed 7)
     - core resets during a training pixel, early in a factor run and during
       the factor-bank rewrite, and the restart of a marked bank
   * - ``review`` (seed 8)
     - registers after reset, every bank through the window with one-hot
       addresses, classes beyond ``NUM_CLASSES``, dropped pixels, a full
       class, window reads in every write slot, labels held for several
       frames, and ``test_mode``
   * - ``accuracy`` (seed 9, every level but ECO 3 and ECO 4)
     - factor accuracy on the near-copy scene (specification, Factor
       accuracy)
   * - ``flag_change`` (seed 10)
     - label order and label credits with a source that breaks the hold
       rule on band 29
   * - ``reject_count`` (seed 11, ECO 1 on)
     - ``REJECT_COUNT`` against the patched model, with threshold writes,
       held labels, both resets and a clear in the cycle of a label
   * - ``read_clear`` (seed 12, ECO 2 on)
     - ``LABEL_COUNT`` and ``REJECT_COUNT`` cleared by reads, against the
       patched model, with a read in the cycle of a label, a write after a
       read, both resets during a clearing read and revision 3 in ``ID``
   * - ``reset_status`` (seed 13, ECO 3 and ECO 4)
     - ``engine_status`` and then ``clear_reset`` in one run: ``STATUS``
       polled back to back around the end of 384 factor runs, and clear
       commands met by ``rst_n`` alone, ``rrst_n`` alone and both resets
       (sections Bench with ECO 3 and Bench with ECO 4)

Factor accuracy
~~~~~~~~~~~~~~~

``accuracy`` clears all six training banks, streams the 80 training pixels
of each class of the near-copy scene and factors each class on chip. It reads
every factor bank back through the window and compares it with the
double-precision bank of the same class. A coefficient word may differ by one
step plus 2\ :sup:`-9` of the largest word of its row, an offset by two
steps and the log-determinant by 6,554 steps. The double-precision banks are
then taken as the bench's model of the six classes, and the 192 scoring
pixels are streamed. Each label is counted as equal when its class is the one
that the double-precision banks give, and at least 99% must be equal. The run
prints the largest word error and the number of equal labels of each class.

Source that breaks the hold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A legal source cannot complete a scoring pixel while another scoring pixel
waits or while no label credit is held, because ``pixel_in`` holds band 29
of a scoring pixel until the next frame start is near, and that release
requires a credit and no waiting pixel. A training pixel's band 29 is
released at once. ``flag_change`` uses this: its source offers band 29 of a
scoring pixel with the training flag set while ``pix_ready`` is low and
clears the flag in the cycle where the band is taken, which breaks the rule
that ``pix_data`` is held. With ``lbl_ready`` low, two pixels take both
credits, and two such pixels then complete, the first with no credit held and
the second while the first waits. When ``lbl_ready`` rises, the four labels
must come in pixel order, with none lost. The interface leaves a source that
breaks the rule undefined, so this run checks the block's own invariants
(label order, credits) and not a specified response.

Runs outside the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``make accuracy`` and ``make flag-change`` build the bench with Verilator
and run one test each. The bench then uses ``tb/icg_model.sv`` for the kit's
clock gate. ``make accuracy-bad`` scales row 1 of class 5 of the
double-precision reference by 1 + 2\ :sup:`-6`, and the run must fail on
words 2 and 3 of class 5 alone. ``make flag-change-bad`` builds a copy of the
RTL in which ``pixel_in`` moves ``wait_select`` to every scoring pixel that
completes, and the run must fail on the order of pixels 2 and 3 alone.

Bench with ECO 1
~~~~~~~~~~~~~~~~

ECO 1 patches the bench as it patches the RTL (``eco/eco1_tb.patch``), and
``make eco1-src`` applies both to copies under ``build/eco1/src``. The
patched bench expects revision 2 in ``ID`` and reads ``REJECT_COUNT`` after
reset (``review``), after the workload with the threshold at its reset
value (``workload``) and against the rejected labels that it saw
(``random``). It judges each label's threshold by the cycle in which the
label can be formed, so a ``THRESHOLD`` write may come in mid-stream, and a
write that could meet a label fails the run.

The new run ``reject_count`` (seed 11) streams five segments of
``reject_count.hex`` and compares the count after each with the patched
model's count. It writes ``THRESHOLD`` in mid-stream and while labels are
held by ``lbl_ready`` low, applies ``rrst_n`` twice (the count is kept) and
``rst_n`` once (the count, ``LABEL_COUNT`` and ``THRESHOLD`` read their
reset values), and then counts the two labels of a segment with no class
enabled. A clearing write is swept over 22 cycles around a label, and
``REJECT_COUNT`` must read as ``LABEL_COUNT`` cleared in the same cycle. It
reads 1 from the write's own cycle on. The 32-bit wrap of the count is not
reached by any run.

``make eco1-bench-bad`` builds two damaged copies of the patched RTL, in
which a clearing write loses the label of its cycle and in which every label
counts as rejected, and the run must fail on the count alone.

Bench with ECO 2
~~~~~~~~~~~~~~~~

ECO 2's bench patch (``eco/eco2_tb.patch``) follows ECO 1's, and
``make eco2-src`` applies both revisions' patches to copies under
``build/eco2/src``. The patched bench expects revision 3 in ``ID``, and
``reject_count`` counts from each counter's last read. A clear that meets a
label is swept as before, with a read or a write as the clearing access.

The new run ``read_clear`` (seed 12) plays the 31 steps of
``read_clear.hex`` and compares every read with the patched model's value.
It reads each counter twice with labels between and twice with none, reads
in the cycle of a counted label, writes a counter after a read, reads
``DROP_COUNT``, which a read leaves, and reads ``ID``. It also applies
``rrst_n`` and ``rst_n`` each during a clearing read. Both resets together
during one read are not applied.

``make eco2-bench-bad`` builds three damaged copies of the ECO 2 RTL. In the
first a read of ``LABEL_COUNT`` does not clear it, in the second a clear
loses the label of its cycle, and in the third ``ID`` keeps revision 2. The
run must fail on its cause alone in each.

Bench with ECO 3
~~~~~~~~~~~~~~~~

ECO 3's bench patch (``eco/eco3_tb.patch``) follows ECO 2's and adds the
tests ``clear_reset`` and ``engine_status``, which the run ``reset_status``
plays one after the other. The sign-off takes at most 12 runs, so ECO 3's
list holds ``reset_status`` in place of ``accuracy``, which checks the
factor engine that no ECO changes and runs on the frozen RTL with
``make accuracy``. In ``clear_reset`` three pixels of class 1 are added, and each case
starts a pixel of class 0, writes ``COMMAND`` to clear class 1 while that
pixel is in progress, and applies a reset. After ``rst_n`` alone, falling
at each cycle from 8 cycles before the request is sampled on ``clk`` to 6
cycles past the end of its handshake, class 1's count word must read 0, and
one more pixel must restart its sums (count word 1, a cross product and a
band sum against the model). After ``rrst_n`` alone, at 0 to 7 ``rclk``
edges past the acknowledge, and after both resets together, the count word
must keep its count, and the next pixel must add to it.

In ``engine_status`` every variance and band sum of training banks 0 and 1
is written 0, and each run sets one variance to 0xFFFFFFFF, writes count 31
and starts a factor command, which ends with result 5. The first ``STATUS``
read follows the command by 72 to 135 cycles, and further reads follow back
to back, at most 51 cycles apart. The first read with ``ENGINE_BUSY`` 0 must
show result 5 and the class of that run. Since one band's runs take the same
time, the 64 first-read positions cover every cycle around the run's end.

``make eco3-bench-bad`` builds three damaged copies of the ECO 3 RTL. In the
first the core reset cancels a waiting clear, in the second the command strobe
is reset by the core reset, and in the third ``ENGINE_BUSY`` falls before
the outcome is loaded. ``reset_status`` must fail on its cause alone in
each.

Bench with ECO 4
~~~~~~~~~~~~~~~~

ECO 4's bench patch (``eco/eco4_tb.patch``) follows ECO 3's and extends
``clear_reset`` within the same run ``reset_status``. A register-port reset
of its minimum length now keeps a clear that waits behind a pixel of class
0. It falls at 0 to 7 ``rclk`` edges past the acknowledge, every 16 edges up
to 184, and at each edge from 200 to 216, which covers the cycles in which
the clear is performed after the pixel. Class 1's count word must then read
0, and the next pixel must restart it. With ``CTRL`` at 0 and every count
word at 3, a core reset of its minimum length falls at each half cycle from
24 before the ``clk`` edge that precedes the sampling of ``reg_req`` to
about 50 cycles past the clear's write, 140 points in all, for a class that
moves round the classes. The cleared class must read 0 and every other
class 3. In a last part a clear of class 3 waits behind a pixel, and a clear
of class 1 or 2 is requested at 13 offsets around the cycle in which class 3
is performed, so that at offset 0 its command is taken in that ``CLEAR``
cycle. Both classes must read 0, the others keep their counts, and one more
pixel restarts each. Every reset that the run applies is checked against
its minimum length, and ECO 3's parts now release ``rst_n`` at the same
phase of ``clk`` at which it fell, where they held it up to 6.7 ns short of
8 cycles before. The run takes about 2 s.

``make eco4-bench-bad`` builds four damaged copies of the ECO 4 RTL. In the
first the waiting clears are reset by the register port alone, as in ECO 3,
in the second the state is not held while ``clear_issued`` is set, in the
third a waiting clear's bit falls at the ``CLEAR`` edge, as in ECO 3, and in
the fourth ``clear_issued`` is set in a ``CLEAR`` cycle that takes another
clear command. ``reset_status`` must fail on its cause alone in each. ECO
3's RTL fails the run with 32 errors, 30 at the register-port resets and 2
at the core resets that meet the edge at which the write enters the request
register.

Not covered: only the count words are checked after a clear, not the rest
of the bank. A register-port reset before the acknowledge and a clear of
the same or a higher class taken in a ``CLEAR`` cycle are not run. The
window of ``rrst_n`` edges around the clear's performance is set for the
8.70 ns clock. From reading the code, not from a run, the ``resets`` run of
the frozen bench and the ``read_clear`` run of ECO 2's patch can start an
``rrst_n`` pulse at any phase of ``rclk``, so that it may last a little over
3 ``rclk`` cycles instead of 4.

Four-state bench
----------------

``tb/four_state_tb.sv`` checks that both resets bring every control output
to a known value from an unknown start. ``scripts/four_state.sh`` runs it
under Icarus Verilog, which keeps unknown values where Verilator does not,
with the kit's cell and SRAM models (``FUNCTIONAL``) and no delays. It runs
on the RTL, where six lines are rewritten in copies to forms that Icarus
reads, or on a netlist given with ``--netlist``.

Both clocks run from the start. ``test_mode`` and ``scan_en`` are low from
time zero, as the specification requires in functional operation (Test).
Both reset pins and every other input are unknown until 21.3 ns, between
two ``clk`` edges. Both resets are then held low, ``rst_n`` for 8 ``clk``
cycles and ``rrst_n`` for 160 ns (4 ``rclk`` cycles), and released.
``pix_valid`` and ``reg_req`` go low as their reset ends. ``pix_data``,
``lbl_ready``, ``reg_we``, ``reg_addr``, ``reg_wdata`` and ``scan_in`` stay
unknown for the whole run. The run ends 1,200 ``clk`` cycles after the
release.

.. list-table::
   :header-rows: 1

   * - check
     - clock
     - edges judged
   * - ``pix_ready`` and ``lbl_valid`` low in core reset
     - ``clk``
     - from the fourth edge after ``rst_n`` falls to the third after it
       rises
   * - ``reg_ack`` low and ``reg_rdata`` zero in port reset
     - ``rclk``
     - from the fourth edge after ``rrst_n`` falls until it rises
   * - ``pix_ready`` and ``lbl_valid`` known after release
     - ``clk``
     - every later edge
   * - ``reg_ack`` and ``reg_rdata`` known after release
     - ``rclk``
     - every edge after ``rrst_n`` rises

A check that samples no edge fails. ``lbl_data`` and each bit of
``scan_out`` are recorded on the same edges and not judged, because the
specification defines neither of them there. The log gives the number of
edges on which each of them was unknown.

A damaged run must fail on its own checks, with every failing check
sampled, the first miss of each on an unknown value and at least one output
caught unreset inside a reset window. A known wrong value points to a fault
other than a lost reset. On a netlist, ``pix_ready known after release``
must also miss. A crash or a time-out does not count as the required
failure.

.. list-table::
   :header-rows: 1

   * - damage
     - option
     - stimulus
   * - no reset
     - ``--no-reset``
     - both reset pins go from unknown straight to high at 21.3 ns
   * - ``scan_en`` unknown
     - ``--scan-en-unknown``
     - ``scan_en`` unknown until both resets have ended, then low

The RTL and the synthesized netlist contain no scan flops, so ``scan_en``
unknown does not fail there (with ``--scan-en-unknown`` both pass their 8
checks), and their ``-bad`` targets use only the missing reset.

.. list-table::
   :header-rows: 1

   * - target
     - netlist
     - ``-bad`` damages
   * - ``four-state``
     - RTL
     - no reset
   * - ``four-state-netlist``
     - ``build/gunnison/1_synth.v``
     - no reset
   * - ``four-state-routed``
     - ``build/gunnison/6_final.v``
     - no reset, ``scan_en`` unknown
   * - ``four-state-flight``
     - ``build/flight/6_final.v``
     - no reset, ``scan_en`` unknown

The netlist is not a prerequisite of any target, so a missing netlist fails
the run. ``make signoff`` runs the base's targets among the own checks and
the flight's pair after ``flight-checks``.

Results
~~~~~~~

The figures below come from the eight targets, run one at a time with
``make THREADS=2 TARGET``, on copies of ``1_synth.v`` and ``6_final.v`` of
both revisions from the final run at d7335cb.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``four-state``
     - 8 of 8 checks pass, 8 and 1 edges in the resets, 1,208 ``clk`` and
       261 ``rclk`` edges after them
   * - ``four-state-bad``
     - fails as required, 6 of 8 checks missed, because the RTL keeps
       ``pix_ready`` low on an unknown stream enable
   * - ``four-state-netlist``
     - 8 of 8 pass; ``scan_out`` is tied low in this netlist
   * - ``four-state-netlist-bad``
     - fails as required, 8 of 8 missed
   * - ``four-state-routed``
     - 8 of 8 pass; ``scan_out[0]`` to ``[2]`` known on every edge,
       ``scan_out[3]`` to ``[6]`` unknown on 1,208 of 1,208 ``clk`` edges
       and ``scan_out[7]`` on 261 of 261 ``rclk`` edges
   * - ``four-state-routed-bad``
     - fails as required, 8 of 8 missed without a reset and 8 of 8 with
       ``scan_en`` unknown
   * - ``four-state-flight``
     - as the base, the same three scan outputs known and five unknown
   * - ``four-state-flight-bad``
     - as the base

In the release 1.1 run (``make signoff`` at aed1de2) the scan chains were
stitched on the new placement, and ``four-state-routed`` and
``four-state-flight`` each passed 8 of 8 checks with ``scan_out[0]`` to
``[6]`` known on every edge and ``scan_out[7]`` unknown on 261 of 261
``rclk`` edges. Both ``-bad`` runs failed as required. The release 1.2
run (``make signoff`` at dca0cde) gave the same: 8 of 8 checks passed on
each routed netlist, ``scan_out[0]`` to ``[6]`` known on all 1,208
``clk`` edges, ``scan_out[7]`` unknown on 261 of 261 ``rclk`` edges, and
both ``-bad`` runs failed as required. The ``make signoff`` at a00c310 gave the same
again.

Chains 0 to 2 end on registers with a reset (``access_wdata[13]`` of
``reg_file``, ``op_a[15]`` and ``product[72]`` of ``factor_engine``). Chains
3 to 6 end on the address and write-data registers of training banks 0 to 2,
and chain 7 on the held write data of ``reg_port``, none of which has a
reset. In the flight netlist the same registers drive the scan outputs. The
bench as it was before ``scan_en`` was held low, with ``scan_en`` unknown
until the core reset ended, missed all 10 of its checks on the same base
netlist, because no register cleared.

Known weaknesses of the four-state bench:

* The runs have no delays, so they show reset values and unknown
  propagation and not a race at a clock edge.
* Only one reset order is driven, both resets together from power-up.
* Both damages fail all 8 checks on the routed netlists, so the log alone
  does not tell them apart. Each damaged run differs from the passing run
  by one option only.
* ``test_mode`` is held low in every run and is not varied.
* Continuous integration stops at global placement and runs only the RTL
  and synthesized-netlist targets. The routed targets, with their ``-bad``
  runs, run only in ``make signoff`` (in release 1.5's run:
  ``four-state-routed``, ``four-state-flight``, ``eco1-four-state`` and
  ``flight-eco1-four-state``, each passing and each damaged run failing).

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic. On the RTL with ``L_jk`` formed in Q0.40 and the runs up to
``accuracy``, the same three survived as before the change:

.. list-table::
   :header-rows: 1

   * - mutant
     - reached by
   * - ``pixel_in``: ``!pixel_waiting`` stuck at 1 in the update of
       ``wait_select``
     - a scoring pixel that completes while another waits, only with a
       source that breaks the hold rule; killed by ``flag_change``
   * - ``score_seq``: ``credits != 0`` stuck at 1 in ``frame_start``
     - a scoring pixel that waits with no credit held, only with a source
       that breaks the hold rule; killed by ``flag_change``
   * - ``factor_engine``: bit 4 of ``largest`` inverted
     - no input (redundant)

Bit 4 of ``largest`` cannot change an output. ``largest`` keeps the largest
diagonal quotient of the first covariance pass, and ``EXPONENT`` reads only
its bits 12 to 30. Inverting bit 4 changes only bits 4 to 0, with no carry
upwards. The comparison of a new quotient with ``largest`` can then differ
only where the two agree in bits 30 to 5, and in that case either result
leaves bits 30 to 5 as they were. Bits 30 to 5 therefore follow the same
values in the mutant as in the design, and so do the class exponent and
every later result. ``signoff`` does not decide this proof within its time
limit and counts the mutant as a survivor.

With ``flag_change``, the mutant run catches 29 of 30 mutants over all
modules (96.7%) and 20 of 20 in control logic (100%, with three more proved
equivalent), and only the bit-4 mutant survives. The coverage run reaches
97.5% of lines (1,557 of 1,597) and 96.3% of branches (668 of 694). Both
figures are from ``signoff run signoff/gunnison.toml --only mutants`` and
``--only coverage`` on the RTL and bench of this revision.

Known weaknesses
----------------

* The bit-4 mutant of ``largest`` stays a survivor, as no test can reach
  it.
* ``flag_change`` is the only run that breaks an interface rule, and only
  the training flag of band 29. Other changes of ``pix_data`` during a stall
  are not driven.
* The accuracy bounds are checked on one near-copy scene of six classes.
