Scoring row
===========

The scoring row classifies one pixel every 525 cycles. It is a chain of
units that runs from the west pins to the east pins: ``pixel_in`` collects
the bands of a pixel, ``score_seq`` turns the row schedule into one control
word a cycle, ``NUM_CLASSES`` copies of ``score_lane`` each score the pixel
against one class, and ``label_out`` checks the best score against the
threshold and sends the label. The number formats and the scoring
arithmetic are those of the Number formats section of :doc:`specification`.

The row is systolic. ``score_seq`` registers each control word at the west
end, and every lane registers it once more in its pass register before it
hands it to the lane to its east. The band travels in the same word, so no
net except the clock, the resets and the test controls reaches more than
one lane. Each lane reads its own factor bank with the word it holds, and
its finished score enters a compare-and-pass chain that moves east in step
with the control word. The chain ends in ``label_out``.

Factor bank
-----------

Each lane owns one factor bank (``sram_factor``, 512 words of 16 bits).
Row *i* of *W* is stored as its *i* + 1 coefficients followed by its
offset, for rows 0 to 29 in order, so row *i* starts at word
*i* (*i* + 3) / 2.

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to 494
     - rows 0 to 29, each as *c*\ :sub:`i0` to *c*\ :sub:`ii` and then *o*\ :sub:`i`
   * - 495
     - log-determinant *g*, bits [31:16]
   * - 496
     - log-determinant *g*, bits [15:0]
   * - 497 to 510
     - spare, written 0 and read as 0 by software convention
   * - 511
     - valid mark, 0xA5C3 when the bank holds a complete set of factors

Control word
------------

A control word describes one slot. Its access fields name the access that
every lane makes to its factor bank in that slot. Its scoring fields
describe the scoring word read two slots earlier, because the read data of
a word reaches the multiplier two cycles after the access, and the band
for that word is carried in the word that the lane holds at that moment.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - group
     - meaning
   * - ``op``
     - 2
     - access
     - 0 none, 1 scoring read in every enabled lane, 2 write, 3 read
   * - ``window``
     - 1
     - access
     - the write or read comes from the register window and returns a
       response
   * - ``lane``
     - 3
     - access
     - the lane that performs a write or read (``op`` 2 or 3)
   * - ``address``
     - 9
     - access
     - factor-bank word
   * - ``data``
     - 16
     - both
     - write data in a write slot, otherwise the band (bits [11:0]) for
       the scoring word two slots earlier
   * - ``score_valid``
     - 1
     - scoring
     - the word two slots earlier was a scoring read
   * - ``row_first``
     - 1
     - scoring
     - that word is the first coefficient of its row
   * - ``row_offset``
     - 1
     - scoring
     - that word is the offset of its row
   * - ``logdet``
     - 1
     - scoring
     - that word is word 496, the last word of the pixel
   * - ``mask``
     - ``NUM_CLASSES``
     - frame
     - class mask of the frame; a lane uses bit 0 and passes the field
       east shifted down by one bit

The mask field is loaded from ``CLASS_EN`` at the frame start and held
until the next start. A lane reads it from the word in hand whenever it
needs it, and every such use falls within slots 0 to 501 of the frame.
Bits that have been shifted out are zero, so their pass flops are constant
and are removed in synthesis.

Frames
------

A frame is 525 slots long. Slot *t* of a frame is formed by ``score_seq``
in cycle *t* after the start, and its word reaches lane *k* in cycle
*t* + 2 + *k*.

.. list-table::
   :header-rows: 1

   * - slots
     - use
   * - 0 to 496
     - scoring reads of words 0 to 496 in every lane whose class is in the
       mask (``address`` equals the slot number)
   * - 497, 498
     - turnaround, no access
   * - 499 to 524
     - write slots, one factor-bank access each
   * - every cycle while no frame runs
     - write slot

A write slot carries a pending window access if there is one, and
otherwise an engine write if ``fb_wr_valid`` is high. A window access
therefore waits for at most one frame, and an engine write can be taken in
every write slot, which is 26 writes a frame under full traffic.

A frame starts at the end of a cycle in which all of the following hold:

* a complete scoring pixel is waiting in a band buffer;
* a label credit is held;
* the slot counter is at 524 or the row is idle, so that at least 525
  cycles have passed since the last start.

At the start ``score_seq`` takes one credit, samples ``class_enable`` into
the mask, and marks the waiting buffer as the one being scored. The buffer
is released after slot 496, when its last band (row 29, band 29, word 493)
has been read into the word of slot 495.

Lane pipeline
-------------

The table follows the word of scoring slot *u* through lane *k*. Cycle
*P* = *u* + 2 + *k* is the cycle in which the lane's pass register holds
that word. The SRAM enable and write flops are loaded at the same edge as
the pass register, and the pass register's ``address`` and ``data`` fields
drive the SRAM pins directly.

.. list-table::
   :header-rows: 1

   * - cycle
     - registered at the end of the cycle
   * - *P* − 1
     - pass register, SRAM enable and write, from the word of the lane to
       the west
   * - *P*
     - SRAM access of word *u*
   * - *P* + 1
     - read-data flop, straight from ``A_DOUT``
   * - *P* + 2
     - product: *c* × *x* for a coefficient, −*o* · 2\ :sup:`12` + 2\ :sup:`7`
       for an offset (29 bits); the band comes from the pass register,
       which now holds the word of slot *u* + 2; high half of *g* (copy of
       the read-data flop)
   * - *P* + 3
     - 40-bit accumulator, loaded on ``row_first`` and otherwise added to,
       with its sum fed back in the same cycle
   * - *P* + 4
     - residual *r* = sat\ :sub:`16`\ (⌊(*a* + 2\ :sup:`7`) / 2\ :sup:`8`\ ⌋),
       taken from accumulator bits [39:8] after the row's offset
   * - *P* + 5
     - square *q* = *r*\ :sup:`2` (31 bits)
   * - *P* + 6
     - 48-bit score *s*, which adds *q* at the end of each row

The low 12 bits of an offset product are otherwise zero, so the rounding
constant 2\ :sup:`7` is carried in bit 7 and the accumulator ends each row
at *a* + 2\ :sup:`7`. The residual then needs only a shift and the
saturation. The squarer adds each pair of cross products once, since *r*
times *r* is symmetric.

For word 496 the log-determinant is added to the score in cycle *P* + 2,
from the high half and the read-data flop. Row 29 ends with word 494, whose
square is added at the end of cycle *P* + 4 of word 496. The score is
therefore complete in cycle *P* + 5 of word 496, and the lane's argmin stage
compares it in that cycle and clears the score register at its end. The
score depth is 5 cycles from the pass register.

Only the product, accumulator, residual, square, log-determinant and score
registers are clocked through the lane's ``clock_gate``. Its enable is high
while bit 0 of the mask is set and the pass register holds a scoring field
(``score_valid``) or the score is still being completed. The pass register,
the SRAM enable and write flops, the read-data flop, the window register,
the stage flags and the argmin stage run on the ungated clock, so a lane
whose class is disabled still passes every word and every chain entry.

Argmin chain
------------

Each lane has one chain register: ``valid``, ``window``, ``found``, a
3-bit class and a 48-bit value. Every cycle the lane copies the chain
register of the lane to its west into its own, except in two cycles:

* in the score cycle of a pixel, a lane whose mask bit is set replaces the
  entry with its own class and score when no class has been found yet or
  when its score is less than the entry's score (signed), and sets
  ``found``; ties stay with the lower class, which entered the chain first;
* in cycle *P* + 5 of its own window access, the lane writes a window entry
  whose value holds the read data in bits [15:0].

Lane 0 sees an empty entry from the west. Every entry belongs to one slot
and moves east one lane a cycle, exactly like the control word, so entries
leave the row in slot order and never meet. The window read data is
delayed in the lane to the score depth of 5 cycles for this reason. It is
captured from the read-data flop in cycle *P* + 2 into a 16-bit window
register and held there until cycle *P* + 5. Only one window access is in
the row at a time, so one register a lane is enough.

Label
-----

``label_out`` takes a score entry from the chain register of the last lane
and forms the label word in the same cycle, directly into the output
register.

.. list-table::
   :header-rows: 1

   * - case
     - ``CLASS``
     - ``REJECT``
     - ``SCORE``
   * - a class found
     - the entry's class
     - label score > ``threshold``
     - label score
   * - no class enabled
     - 0
     - 1
     - 0x7FFFFFF

The label score is ``s`` shifted right by 8 and clamped to the signed
28-bit range. The compare with the signed 32-bit threshold uses the label
score sign-extended to 32 bits.

The output register and a skid register sit at the east pins. ``lbl_valid``
and ``lbl_data`` come straight from the output register, and ``lbl_ready``
only selects what the output register loads next. A label that arrives
while the output register is full and not being taken goes into the skid
register. The output register refills from the skid register first, so
labels leave in order.

``label_out`` registers a one-cycle ``label_event`` for every label taken.
The same pulse returns the label credit to ``score_seq``. A window entry
raises ``fwin_rvalid`` for one cycle with ``fwin_rdata`` from the entry,
both from registers.

Label credits
-------------

``score_seq`` holds two credits after reset, one for the output register
and one for the skid register. A frame start takes a credit, and the
``label_event`` of a taken label gives it back one cycle later. With
``lbl_ready`` low, two frames can start and both labels are kept, after
which frames stop until a label is taken. With ``lbl_ready`` high, a label
is taken in the cycle after it appears and its credit is back long before
the next start.

Pixel input
-----------

``pix_valid`` and ``pix_data`` go straight into an input register at the
west pins, together with a copy of the ``pix_ready`` value that was
presented. A band is taken when the input register shows valid and ready,
one cycle after the handshake. ``pix_ready`` comes from a flop.

The two band buffers each hold 30 bands of 12 bits as a shift register
behind its own ``clock_gate``. The gate opens only in a cycle in which a
band is written into that buffer, so after band 29 the buffer holds band
*j* in position *j*. A band counter tracks the position within the pixel,
and the training flag and label are taken from band 29.

.. list-table::
   :header-rows: 1

   * - buffer state
     - meaning
     - left when
   * - free
     - empty or being filled
     - band 29 is taken
   * - waiting
     - complete scoring pixel
     - its frame starts
   * - scoring
     - bands read by the row
     - slot 496 of its frame
   * - training
     - presented to ``train_accum``
     - ``train_release``

A training pixel is presented on ``train_pixel_valid`` and
``train_pixel_label`` until ``train_release``. ``train_band`` is registered
from the band that ``train_band_index`` selected in the cycle before. When
both buffers hold training pixels, they are presented in the order they
arrived. A training pixel never enters the row.

``pix_ready`` is high only when ``CTRL.STREAM`` is set, the core is out of
reset and the buffer that will take the next band is free. The handshake
and the band counter are one cycle apart, so the flop is set for a band
that may be number *n* or *n* + 1. Bands 0 to 28 are taken without a gap.
``pix_ready`` is then low for at least one cycle, until the counter shows
that band 29 is next, and is raised for band 29 only when one of these
holds:

* the waiting band is seen in the input register with the training flag
  set;
* ``score_seq`` allows the last band (``last_band_enable``).

``last_band_enable`` is high while the slot counter is at 503 or more (or
the row is idle), a credit is held and no complete scoring pixel is
waiting. The first transfer of band 29 is then at most 21 cycles before
the slot counter reaches 524. After band 29, ``pix_ready`` is low for one
more cycle while the buffers change over. The training peek relies on the
source holding ``pix_valid`` and ``pix_data`` until the band is taken.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``pixel_waiting``
     - ``pixel_in``
     - ``score_seq``
     - a complete scoring pixel waits for its frame
   * - ``frame_start``
     - ``score_seq``
     - ``pixel_in``
     - the frame starts at the end of this cycle
   * - ``band_index``
     - ``score_seq``
     - ``pixel_in``
     - band of the scoring word two slots back
   * - ``band``
     - ``pixel_in``
     - ``score_seq``
     - that band, read from the buffer being scored
   * - ``bands_done``
     - ``score_seq``
     - ``pixel_in``
     - slot 496, the buffer being scored is free at the end of the cycle
   * - ``last_band_enable``
     - ``score_seq``
     - ``pixel_in``
     - band 29 of a scoring pixel may be taken

Latency
-------

The table counts from the cycle in which the last band is handed over
while the row is free to start at once, for ``NUM_CLASSES`` = 8.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - −3
     - handshake of band 29
   * - −2
     - band in the input register
   * - −1
     - band in the buffer, pixel waiting, frame start at the end of the
       cycle
   * - 0
     - word of slot 0 formed
   * - 2
     - word of slot 0 in the pass register of lane 0
   * - 498 + *k*
     - word of slot 496 in the pass register of lane *k*
   * - 503 + *k*
     - score complete and compared in lane *k*
   * - 511
     - best entry in the chain register of lane 7
   * - 512
     - ``lbl_valid`` high

The latency is 515 cycles, or 507 + ``NUM_CLASSES`` in general. When the
start has to wait for slot 524 of the previous frame, ``last_band_enable``
limits the wait to 18 cycles, so the latency with ``lbl_ready`` high is at
most 533 cycles for any offer pattern. Pixels offered back to back meet
this wait every frame, so each of their labels follows its last band by
533 cycles, and frames start every 525 cycles.

Requests into the row
---------------------

.. list-table::
   :header-rows: 1

   * - request
     - taken
     - performed
     - busy
   * - engine write (``fb_wr_valid``)
     - in a write slot cycle *t* with no window access pending, straight
       into the word of that slot
     - at the end of cycle *t* + 2 + *c* in lane *c*
     - ``fb_wr_busy`` high from cycle *t* + 1 until the last accepted write
       is performed
   * - window access (``fwin_valid``)
     - when no other window access is pending or in the row, into a
       holding register
     - in the first write slot *t* after it was taken, in lane *c*
     - ``fwin_busy`` high from the cycle after it is taken through the
       cycle of ``fwin_rvalid``

Every window access, write or read, returns one ``fwin_rvalid`` pulse in
cycle *t* + 8 + ``NUM_CLASSES``, whatever its lane, with the read data on
``fwin_rdata`` for a read. The window class must be below ``NUM_CLASSES``,
because no lane answers any other class. ``fwin_ready`` and ``fb_wr_ready``
are low while the core is in reset.

Reset
-----

Every register of the row is cleared by the core reset, except the pass
register's ``address`` and ``data`` fields, which drive SRAM pins and have
no reset. The SRAM enable and write flops are loaded with zero from the
first edge of the reset. The reset discards the buffered pixels, the frame
in progress, any label not yet taken, and a window access that is pending
or in the row, whose ``fwin_busy`` falls with the reset. The factor banks
keep their contents. After the reset ``score_seq`` holds two credits and
the row is idle.
