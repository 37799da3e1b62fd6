Gunnison-MLC specification
==========================

Gunnison-MLC is the Gaussian maximum-likelihood land-cover classifier of a
hyperspectral on-board processor. Every pixel of 30 bands is scored against
each enabled land-cover class, labelled with the class of lowest score, and
rejected when that score exceeds a programmable threshold. The block also
accumulates labelled training pixels and turns a class's statistics into a
new set of factors on chip.

The block is one flat level, ``gunnison``, in IHP SG13G2 with the kit's
single-port SRAMs. The core clock ``clk`` runs at 115 MHz (8.70 ns). The
register port has its own clock ``rclk`` at 25 MHz, asynchronous to ``clk``.
The ports and registers are specified in :doc:`interface`, the scoring row
in :doc:`row`, training and factoring in :doc:`factoring`, and the floorplan
and clocking in :doc:`floorplan`.

Classification
--------------

For class *c* with mean vector μ and covariance Σ, the score of a pixel *x*
is the squared Mahalanobis distance plus the log-determinant:

.. math::

   d_c(x) = \sum_{i=0}^{29} z_i^2 + \ln |\Sigma|, \qquad
   z = W (x - \mu) = W x - W \mu

where *W* is the inverse of the lower Cholesky factor *L* of Σ
(Σ = L Lᵀ, W = L⁻¹, so Σ⁻¹ = Wᵀ W). *W* is lower triangular, so row *i*
has the *i*\ +1 coefficients W\ :sub:`i0` to W\ :sub:`ii`. The term Wμ is
folded into one offset a row. The pixel is labelled with the enabled class
of lowest score. Equal scores go to the lower class number.

Six scoring lanes (``NUM_CLASSES`` = 6; the RTL allows 6 to 8) score every pixel in parallel.
Each lane reads its own factor bank, a 512 x 16 SRAM, one word a cycle,
multiplies the word by the band that the row broadcasts in the same cycle,
and accumulates the product. At the end of each row it subtracts the offset,
rounds the residual, squares it and adds it to the score.

Number formats
--------------

Every quantity on the scoring path is a fixed-point integer. The table gives
the stored integer and its real value.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - type
     - real value
   * - band sample *x*\ :sub:`j`
     - 12
     - unsigned
     - *x*\ :sub:`j` (digital number, 0 to 4095)
   * - coefficient *c*\ :sub:`ij`
     - 16
     - signed
     - W\ :sub:`ij` = *c*\ :sub:`ij` / 2\ :sup:`16` (range -0.5 to 0.5)
   * - offset *o*\ :sub:`i`
     - 16
     - signed
     - (Wμ)\ :sub:`i` = *o*\ :sub:`i` / 2\ :sup:`4` (range -2048 to 2048)
   * - accumulator *a*\ :sub:`i`
     - 40
     - signed
     - 2\ :sup:`16` *z*\ :sub:`i`
   * - residual *r*\ :sub:`i`
     - 16
     - signed
     - *z*\ :sub:`i` = *r*\ :sub:`i` / 2\ :sup:`8`
   * - square *q*\ :sub:`i`
     - 31
     - unsigned
     - *z*\ :sub:`i`\ :sup:`2` = *q*\ :sub:`i` / 2\ :sup:`16`
   * - log-determinant *g*
     - 32
     - signed
     - ln \|Σ\| = *g* / 2\ :sup:`16`
   * - score *s*
     - 48
     - signed
     - *d*\ :sub:`c` = *s* / 2\ :sup:`16`
   * - label score
     - 28
     - signed
     - *d*\ :sub:`c` = value / 2\ :sup:`8`
   * - threshold
     - 32
     - signed
     - value / 2\ :sup:`8`

The lane computes, exactly in integers:

.. math::

   a_i = \sum_{j=0}^{i} c_{ij} x_j - o_i \cdot 2^{12}, \qquad
   r_i = \mathrm{sat}_{16}\big(\lfloor (a_i + 2^7) / 2^8 \rfloor\big), \qquad
   q_i = r_i^2

.. math::

   s = \sum_{i=0}^{29} q_i + g

sat\ :sub:`16` clamps to -32768 and 32767. The sum of products never exceeds
2\ :sup:`15` x 4095 x 30 < 2\ :sup:`32` in magnitude, so the 40-bit
accumulator cannot overflow, and *s* cannot overflow 48 bits. The label
score is *s* shifted right by 8 (arithmetic, rounding towards minus
infinity) and clamped to the signed 28-bit range.

Score error against double precision
------------------------------------

The factor engine rounds each coefficient to the nearest 2\ :sup:`-16`, so
each W\ :sub:`ij` carries an error of at most 2\ :sup:`-17`. For row *i*
the error in *z*\ :sub:`i` is the sum of these errors weighted by the bands.
Taken as independent and uniform, its standard deviation is

.. math::

   \sigma_{z,i} = \frac{2^{-16}}{\sqrt{12}} \sqrt{\sum_{j \le i} x_j^2}

which for bands near 2000 is at most 0.05 (in units of one standard
deviation of the class) at row 29. The offset adds at most 2\ :sup:`-5`
and the rounding of *r*\ :sub:`i` at most 2\ :sup:`-9`. A residual error
δ in *z*\ :sub:`i` changes the score by about 2 *z*\ :sub:`i` δ, so for a
pixel of its own class (\|z\| near 1) the score error is about 0.1 a row and
0.5 over 30 rows, against a typical score of 30 plus the log-determinant.
The error grows with \|z\|, so it matters least for pixels far from a class.
Coefficients are limited to \|W\| < 0.5, which requires every conditional
standard deviation of the class to exceed about 2 digital numbers. The
factor engine reports a range error for a class that breaks this limit
(:doc:`factoring`). The reference model compares the bit-exact scores with
double precision on its test scenes and prints the classification agreement
and the largest score error; the agreement must be at least 99%.

Factor accuracy
---------------

Neighbouring bands correlate strongly, so a band often nearly repeats a
wider band below it. The factors that the engine writes must then still
match double-precision factors of the same training pixels, rounded to the
bank formats, within these bounds:

.. list-table::
   :header-rows: 1

   * - quantity
     - bound
   * - coefficient *c*\ :sub:`jk`
     - 1 step + 2\ :sup:`-9` of the largest \|\ *c*\ :sub:`jm`\ \| of row *j*
   * - offset *o*\ :sub:`j`
     - 2 steps
   * - log-determinant *g*
     - 0.1 (6,554 steps)
   * - label
     - the same class for at least 99% of the pixels

An error that scales row *j* by 1 + *r* scales *z*\ :sub:`j` by the same
factor and changes the score by about 2 *r* *z*\ :sub:`j`\ :sup:`2`. For a
pixel of its own class, where the squares add up to about 30, *r* =
2\ :sup:`-9` changes the score by at most about 0.12, a quarter of the error
of the formats alone (Score error against double precision). The one step
covers the engine's rounding and that of the format. An offset is formed
from the engine's own row, so one step is allowed beyond its two roundings. A row
error of 2\ :sup:`-9` is a pivot error of 2\ :sup:`-8`, and 30 independent
pivot errors of that size move ln \|Σ\| by about 0.02. The bound of 0.1
also holds for pivot errors of 2\ :sup:`-6`.

The bounds are verified on a near-copy scene of six classes. In each class,
every odd band repeats the even band below it at a gain of 0.8 to 1.0 with
3.5 DN of its own noise. Each class is trained on 80 pixels, and 192 further
pixels are scored. The largest variance of a band divided by its pivot
(σ\ :sub:`jj`/d\ :sub:`j`) reaches 31,000 in this scene.

Frames and throughput
---------------------

The row runs in frames of 525 cycles. Slots 0 to 496 of a frame read the
497 scoring words (465 coefficients, 30 offsets and two log-determinant
words) of every factor bank, slots 497 and 498 are turnaround, and slots 499
to 524 carry factor-bank writes and window accesses. A frame starts when a
complete scoring pixel is buffered, a label credit is held, and at least 525
cycles have passed since the last frame start. While no frame runs, every
cycle is a write slot. With pixels offered back to back, a pixel therefore
starts every 525 cycles, which is 219,000 pixels a second at 115 MHz.

The latency from the accepted last band of a pixel to ``lbl_valid`` is at
most 538 cycles while ``lbl_ready`` is high. :doc:`row` derives the figure
from the lane pipeline. ``pixel_in`` holds ``pix_ready`` low on band 29 until
the next frame start is at most 18 cycles away, so the bound holds for any
offer pattern.

Label credits
-------------

``score_seq`` holds two label credits, one for the output register of
``label_out`` and one for its skid buffer. A frame starts only with a
credit, which returns when its label is taken on the label stream. A long
stall on ``lbl_ready`` therefore stalls ``pix_ready`` and never loses or
reorders a label.

Training
--------

A pixel whose training flag is set is added to the training bank of its
label and is not scored. The training bank of class *c* is a 512 x 32 SRAM
that holds the sums of cross products, the band sums and a count
(:doc:`factoring`). A pixel is dropped, and counted in ``DROP_COUNT``, when
training is disabled (``CTRL.TRAIN`` low), when its label is
``NUM_CLASSES`` or more, when its class already holds 255 pixels, or when
the factor engine is working on its class.

The factor engine runs on a register command for one class. It forms the
covariance from the sums, factors and inverts it, and rewrites that class's
factor bank. The engine works in place in the training bank, so a run uses
up the sums, and the count is cleared at the end of every run.

Resets
------

The block has two resets, ``rst_n`` for the core and ``rrst_n`` for the
register port. Each is synchronised to its own clock in both assertion and
release by ``reset_sync`` (three stages), so every register with a reset
clears on a clock edge and the clear is a timed path. The SRAM enables clear
on the first edge of the reset. The SRAM address, data and write registers,
the word pipeline between the lanes and the register port's held request
fields have no reset, because each is loaded before it is read. The core
half of the register-port crossing runs on ``clk`` and is reset by
``rrst_n`` through a second ``reset_sync`` on ``clk``. In ``test_mode`` the
synchronisers are bypassed and the pins drive the resets directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - pixel buffers, row, lanes, label output, training accumulator,
       factor engine, ``CTRL``, ``THRESHOLD``, ``CLASS_EN``, counters
     - factor and training bank contents, the register-port crossing, and
       from ECO 4 on an acknowledged clear command until its count word is
       written (:doc:`interface`, Requests that meet)
   * - ``rrst_n``
     - 4 ``rclk`` cycles and 8 ``clk`` cycles
     - the register port on both clocks, ``STATUS.ABORT``, and from ECO 3
       on the command strobe
     - everything else in the core, from ECO 4 on the clear commands that
       wait too

The minimum lengths cover the three synchroniser stages and the deepest
handshake that each reset must clear. Both clocks must run during a reset,
and ``test_mode`` and ``scan_en`` must be low, except ``test_mode`` while
test mode is left (Test). From ECO 4 on the clear commands that wait are
reset only while both synchronised resets are asserted at once, as at
power-up. A reset of one side that ends at the ``clk`` edge at which the
other side's takes effect may still cancel a waiting clear, because the two
can overlap for a moment there.

The control outputs are ``pix_ready`` and ``lbl_valid`` on ``clk`` and
``reg_ack`` on ``rclk``. Each goes low at the third edge of its clock after
the reset pin falls, stays low while the reset is in force, and has a known
value on every edge once the reset has ended. ``reg_rdata`` is zero in the
register-port reset and known after it. ``lbl_data`` is defined only while
``lbl_valid`` is high.

A core reset alone:

* takes effect three ``clk`` cycles after ``rst_n`` falls, because its
  assertion passes the synchroniser too. A band or label transferred in
  those cycles is discarded with the buffers;
* withholds ``pix_ready`` and ``lbl_valid`` while it is in force and until
  three cycles after ``rst_n`` rises, so no pixel or label transfer happens
  while the logic behind the port is in reset;
* discards the buffered pixels, the pixel being scored and any label not
  yet taken;
* stops a training pixel or a factor run. Their bank is marked damaged and
  restarts from zero (:doc:`factoring`);
* clears the class enables. The factor banks keep their contents, and
  software must check each bank's valid mark before it enables the class
  again;
* leaves the register-port handshake running. A register access that
  arrives during the reset waits, unacknowledged, until the reset ends. A
  window access that was outstanding in the row when the reset began is
  completed after the reset with read data 0, and ``STATUS.ABORT`` is set.

A register-port reset alone:

* returns ``reg_ack`` and ``reg_rdata`` to zero and cancels a pending
  access. An access that has not yet entered the row is dropped. One that
  has entered the row completes there (a write is performed) and its result
  is discarded. The next window access is held until the row holds no
  window access;
* keeps a clear command that waits, from ECO 4 on (ECO 3 cancels it);
* changes nothing else in the core registers.

Operating modes
---------------

``CTRL.STREAM`` opens the pixel stream, and ``CTRL.TRAIN`` enables training.
Window accesses and factor commands are allowed in every mode. The timing
modes ``func`` (functional) and ``shift`` (scan shift, both clocks at
40 ns) are described in :doc:`floorplan`.

Test
----

The design has full scan with integrated clock gating and eight chains.
Chains 0 to 6 hold the ``clk`` domain, chain 7 the ``rclk`` domain. Every
SRAM's ``A_MEN`` is held low while ``test_mode`` is high, and each SRAM has
its BIST inputs tied inactive and ``A_DLY`` at 1.

Scan leaves every flop at an arbitrary value, so test mode is left in this
order:

#. ``scan_en`` is lowered.
#. ``rst_n`` and ``rrst_n`` are asserted while ``test_mode`` is still high,
   for at least three edges of each clock.
#. ``test_mode`` is lowered.
#. Both resets are released once their minimum lengths (Resets) have passed.

While ``test_mode`` is high the pins drive the resets directly (Resets), so
the SRAM enable flops are cleared before ``A_MEN`` can follow them, and the
three edges leave the synchronisers asserted when ``test_mode`` falls.
Lowered first, ``test_mode`` would let the next ``clk`` edge perform whatever
SRAM access the last pattern left, a write included, and a reset on ``rst_n`` alone would leave
the register port, which only ``rrst_n`` resets, to perform a scan-loaded
register access after it.

Outside that sequence, in functional operation the chip must hold
``test_mode`` and ``scan_en`` low at all times, before, during and after every
reset. ``scan_in`` carries
nothing and can be at any value. Every flop is a scan flop whose select is
``scan_en``, the reset synchroniser stages included, so while ``scan_en`` is
high or undriven in a reset the synchronisers do not take the reset pin and
the reset does not reach the registers. ``test_mode`` high bypasses the
synchronisers and holds every SRAM disabled.

The scan outputs carry nothing in functional operation, and a scan output
may be unknown after a reset. ``scan_out[i]`` is driven by the last flop of
chain *i*, and the scan stitching picks that flop by placement. A chain that
ends on a register without a reset (Resets) leaves its scan output unknown
in simulation, and at an arbitrary value in silicon, until that register is
first loaded. The training-bank registers are loaded only by an access to
their bank, and the held request fields only by a register access. The chip
must ignore ``scan_out`` outside test mode.

Size
----

The planned size is that of the six-class synthesis of the routed base
(``make synth``), 38,816 logic cells and 4,834 registers, buffers and tie
cells aside. The table gives it by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - registers
     - SRAM macros
   * - ``score_lane``, each of six
     - 3,410 to 3,463 (20,653 in all)
     - 321
     - 1
   * - ``factor_engine``
     - 11,461
     - 905
     - 0
   * - ``train_accum``
     - 3,235
     - 762
     - 6
   * - ``pixel_in``
     - 1,517
     - 770
     - 0
   * - ``reg_file``
     - 934
     - 201
     - 0
   * - ``label_out``
     - 458
     - 84
     - 0
   * - ``score_seq``
     - 389
     - 100
     - 0
   * - ``reg_port``
     - 153
     - 77
     - 0
   * - ``gunnison`` (top level)
     - 16
     - 9
     - 0
   * - total
     - 38,816
     - 4,834
     - 12

The first estimate, about 31,000 cells at eight classes, was low. The
first synthesis (run record *First synthesis and the class count*) put the
factor engine at 11,461 cells against an estimate of 7,500, and a lane at
about 3,450 against 3,000. The specification's ceiling on synthesized
cells is 62,000, twice the first estimate, because the synthesis settings
alone move the count by about half (38,816 to 62,316 cells at six classes
in that record). The six-class netlist is within it.

The flat netlist holds 40,356 standard cells, 1,554 buffers and two tie
cells among them. It has 16 registers fewer than the units, so the
sign-off's size check counts 38,800 logic cells and 4,818 registers. Scan
flops replace the flops one for one. Buffering in placement, the clock
tree and timing repair bring the routed base to 48,284 placed standard
cells, fill, tap and antenna cells aside (``make eco-budget``).

Speed grade
-----------

The speed grade ``gunnison_fast`` runs ``clk`` at 133.3 MHz (7.50 ns). It
has the function of ECO 2's revision (``ID`` revision 3, ``REJECT_COUNT``,
counts cleared by a read), the released outline and the released pin
positions, so that it takes the same slot on the chip. Frames keep their 525
cycles, so the grade scores 253,968 pixels a second, enough for lines of
1,000 pixels at 250 lines a second. It is delivered, as the block is, in a
base and a flight revision (``gunnison_flight_fast``), the flight made from
the grade's routed base by the flight ECO.

.. list-table:: targets of the speed grade
   :header-rows: 1

   * - item
     - base revision
     - flight revision
   * - core clock, slow corner, 5% OCV
     - 7.50 ns, 0.26 ns setup uncertainty
     - 7.50 ns, 0.26 ns setup uncertainty
   * - hold uncertainty, every corner
     - 40 ps
     - 60 ps
   * - maximum transition, core nets
     - 1.5 ns
     - 1.0 ns
   * - port budgets
     - pixel input 3.5 ns, label output 4.35 ns, register port 18 ns, scan
       ports a quarter of the period in ``func`` (1.875 ns)
     - the same
   * - scan shift, register-port clock
     - 25 MHz
     - 25 MHz
   * - clock insertion, skew
     - at most 3.0 ns, skew at most 0.6 ns at every corner
     - the same
   * - SRAM clock pins
     - each macro's ``A_CLK`` arrives no later than its read-data registers,
       at every corner
     - the same
   * - static IR drop
     - at most 3% a rail at the grade's workload power
     - the same
   * - outline and pins
     - die 1978.83 x 1319.22 um and pin positions of release 1.6
     - the same
   * - throughput, latency
     - 525 cycles a pixel, label within 538 cycles, at least 250,000 pixels
       a second
     - the same
   * - flight ECO budgets
     -
     - at most 3% of placed cells moved, hold-buffer area at most 10%,
       largest move 100 um

The grade's sign-off limits are the locked ``gunnison_fast.limits.toml``,
and those of its flight are written from them with the flight's hold
uncertainty and transition limit. The grade is built from ECO 2's RTL with
the changes that Design freeze lists for it, and carries the spare array of
release 1.6 from its placement on (:doc:`floorplan`, section Speed grade).

Design freeze
-------------

The RTL is frozen at commit 76e3916, and a change after it needs a reason
from a report, a review or a failing test. One change has been made since.
The factor engine forms L\ :sub:`jk` from W\ :sub:`kk` in Q0.40 instead of
Q0.31 (:doc:`factoring`), because with Q0.31 one class of the near-copy
scene of the bench run ``accuracy`` had 20 coefficient words outside the
bound of Factor accuracy, the largest 71 steps off. With Q0.40 every word is
within it, the largest 4 steps off. A factoring run takes 2,277 cycles more
(:doc:`factoring`, Run length), and the netlist grew from 38,816 to 40,218 logic cells
(the factor engine from 11,461 to 12,876, with 270 more flops). The outline
stayed as frozen, and the planned size above is that of the netlist before
the change.

ECO 1 adds the register ``REJECT_COUNT`` (:doc:`interface`) and raises the
revision in ``ID`` from 1 to 2. Software of the processor counts rejected
labels to judge a scene's cloud cover, and reading one register avoids
decoding every label on the stream. Nothing else changes. The streams, the
timing of every output and every other register behave as in release 1.3.
The change is made as an ECO on the routed databases of release 1.3, with
the RTL change as a patch (``eco/eco1_rtl.patch``), so the frozen RTL still
builds release 1.3. The label output registers each taken label's
``REJECT`` bit as a reject event, in the same cycle as the label event that
``LABEL_COUNT`` counts, and the register file counts it.

ECO 2 makes a read of ``LABEL_COUNT`` or ``REJECT_COUNT`` clear the counter
in the same access, and raises the revision in ``ID`` from 2 to 3. Software
of the processor read each count and then cleared it by a write, so a label
counted between the read and the write was lost from the count. With a read
that clears, consecutive reads return every label once. The read returns the
count as it stood before the ``clk`` cycle in which the block performs the
access. A label counted in that cycle is left out of the value read and
counted after the clear, so the counter then holds 1, as after a write in
that cycle. A write still clears either counter, and ``DROP_COUNT`` keeps
its clear by a write alone. A register-port reset cancels a clearing read as
it cancels any access. If the reset reaches the core half of the port before
the read is performed, the counter keeps its count. If the read was
performed first, it has cleared the counter, and the count that it read is
lost unless the master took ``reg_rdata`` with ``reg_ack`` before the reset.
A core reset holds a clearing read that it meets before the read is
performed until the reset ends, as it holds any register access. The read is
then performed on the counter as the reset left it, so it returns 0 and
loses no label, because no label is counted in the first cycles after a core
reset. A read performed before a core reset returns the count from before
the reset, and the reset then clears the counter as it clears every counter.
Nothing else changes. The streams, the timing of every output and every
other register behave as with ECO 1. The RTL change is a patch applied after
ECO 1's (``eco/eco2_rtl.patch``), so the frozen RTL still builds release 1.3
and ECO 1's patches alone still build ECO 1. The sign-off configuration
``signoff/gunnison_eco2.toml`` takes ECO 2 as a change in metal alone on ECO
1's final database. :doc:`interface` gives each behaviour with the revision
that it belongs to, in the register table and the table of requests that
meet.

ECO 3 keeps a clear command that waits for a training pixel through a core
reset, and holds ``STATUS.ENGINE_BUSY`` until the outcome of a run is
loaded. In ECO 2's revision a core reset cancels such a clear although its
write was acknowledged, so the next pixels of the class are added to the old
sums, and a ``STATUS`` read in the one cycle before the outcome is loaded
shows the engine idle with the outcome of the command before. The command
strobe and the waiting clears are reset by the register port alone, as the
requests of the port that they are, so a clear performed in the cycle in
which a core reset begins is kept too. A register-port reset cancels a
waiting clear, as it cancels any pending access. The revision in ``ID``
stays 3, and nothing else changes. The RTL change is a patch applied after
ECO 2's (``eco/eco3_rtl.patch``), and the sign-off configuration
``signoff/gunnison_eco3.toml`` takes ECO 3 as a change in metal alone on ECO
2's final database.

ECO 4 keeps an acknowledged clear command until its count word is written,
through a reset of either side alone. ECO 3 cleared a waiting clear's bit at
the edge that handed its write to the request register, and a core reset
that took effect at that edge emptied the register before the write reached
the bank's pin registers, so the clear was lost. ECO 3 also cancelled a
waiting clear in a register-port reset, although its write had been
acknowledged. In ECO 4 the bit falls one edge later, at the edge that loads
the pin registers, marked by the new register ``clear_issued``. A core reset
before that edge clears ``clear_issued`` with the request register, so the
clear is written again after the reset. The sequence holds its state while
``clear_issued`` is set, so that no other clear and no training pixel starts
before the bit has fallen. A clear command taken in the cycle in which a
clear is issued may change which class waits first, so ``clear_issued`` is
then left clear and the issued clear is written once more. The waiting
clears are reset only by both resets together. The revision in ``ID``
stays 3, and nothing else changes. The RTL change is a patch applied after
ECO 3's (``eco/eco4_rtl.patch``), and the sign-off configuration
``signoff/gunnison_eco4.toml`` takes ECO 4 as a change in metal alone on ECO
3's final database.

The speed grade changes the RTL in four places, as a patch applied after
ECO 2's (``grade/fast_rtl.patch``), so release 1.6's levels build as
before. None changes a cycle. The row schedule keeps one
multiply-accumulate a cycle with the 40-bit sum fed back in the same cycle,
and the locked bench passes all 12 runs with 525 cycles a pixel and a label
latency of 531 cycles. Each path was the worst of its unit after placement,
sizing and repair had done what they could (run record *Speed grade at
7.50 ns*).

- The factor engine forms the difference of a logarithm step,
  ``log_fraction - log_entry``, in the state ``LOG_SHIFT``, which always
  comes just before ``LOG_STEP``, into the new register ``log_stepped``.
  ``LOG_STEP`` then only selects it by the sign of the candidate. Before,
  the state decode chose between the two subtractions that share one
  subtractor, ahead of its carry chain, and the path from ``state`` to
  ``log_fraction`` read -0.204 ns at global route on the grade's first
  routed base. The change adds 40 flops.
- In ``LOG_END`` the factor engine subtracted (2\ :sup:`31` - *x*) / 2,
  rounded down, from ``log_fraction``, a subtraction behind a subtraction.
  It now adds 2\ :sup:`40` - 2\ :sup:`30` + *x* / 2 with the low bit of *x*
  as carry in, which is the same value modulo 2\ :sup:`40` for every *x* of
  31 bits. Once the first change had separated it, this path from
  ``log_x`` read -0.530 ns after the repair on the placement.
- Each 18-bit segment of the factor engine's accumulator was formed as a
  sum of three operands, the segment's save and carry vectors and a one-bit
  carry in, which the synthesis maps as a ripple adder. It is now one
  addition of two operands with the carry in set in a new low bit of both,
  which maps to a parallel-prefix adder and gives the same sum. The path
  from ``m2_negate`` to ``acc`` read -0.111 ns after routing the grade with
  the other changes, and the post-route rounds left it at -0.080 ns.
- A lane's squarer takes a negative residual *r* as (~\ *r*)² + 2 ~\ *r* + 1,
  so the negation becomes one more row of the sum instead of a 16-bit carry
  chain ahead of it. The path from ``residual`` to ``square`` read
  -0.146 ns at global route on the first routed base. The two forms were
  evaluated for all 65,536 residuals and agree with *r*\ ².
