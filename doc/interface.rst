Interface
=========

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - core clock, 8.70 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - west
     - pixel stream valid
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - west
     - pixel stream ready
   * - ``pix_data``
     - in
     - 16
     - ``clk``
     - west
     - [11:0] band sample, [12] training flag, [15:13] class label
   * - ``lbl_valid``
     - out
     - 1
     - ``clk``
     - east
     - label stream valid
   * - ``lbl_ready``
     - in
     - 1
     - ``clk``
     - east
     - label stream ready
   * - ``lbl_data``
     - out
     - 32
     - ``clk``
     - east
     - label word
   * - ``rclk``
     - in
     - 1
     -
     - south, beside the corner
     - register-port clock, 40 ns
   * - ``rrst_n``
     - in
     - 1
     - asynchronous
     - south
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``rclk``
     - south
     - four-phase request
   * - ``reg_we``
     - in
     - 1
     - ``rclk``
     - south
     - write
   * - ``reg_addr``
     - in
     - 8
     - ``rclk``
     - south
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``rclk``
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``rclk``
     - south
     - read data
   * - ``reg_ack``
     - out
     - 1
     - ``rclk``
     - south
     - four-phase acknowledge
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan enable
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``rclk`` (bit 7)
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``rclk`` (bit 7)
     - south
     - scan chain outputs: tied low in the RTL, driven by the last register of each chain in the netlist after scan insertion

Pixel stream
------------

A transfer happens on a rising edge of ``clk`` where ``pix_valid`` and
``pix_ready`` are both high. A pixel is 30 transfers, bands 0 to 29 in
order. Once ``pix_valid`` is high, the source must hold it and ``pix_data``
until the band is taken. The training flag and label are taken from band 29 and apply to the
whole pixel. The block counts the bands itself, so a source must never send
a partial pixel. ``pix_ready`` is low while ``CTRL.STREAM`` is low, while
the core is in reset and for three cycles after, while both band buffers are
full, and on band 29 of a scoring pixel until the next frame start is at
most 18 cycles away. A pixel whose training flag is set is never scored.

Label stream
------------

A label is taken on a rising edge of ``clk`` where ``lbl_valid`` and
``lbl_ready`` are both high. ``lbl_data`` is held while ``lbl_valid`` is
high and ``lbl_ready`` is low. Labels leave in the order of their pixels.
``LABEL_COUNT`` counts each label in the ``clk`` cycle after it is taken,
and from ECO 1 on ``REJECT_COUNT`` counts it in the same cycle when its
``REJECT`` bit is set. That cycle is the counted event of the table in
Requests that meet. From ECO 2 on a read of either counter clears it
(Counters).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - ``CLASS``
     - enabled class of lowest score, or 0 when no class is enabled
   * - [3]
     - ``REJECT``
     - 1 when the label score is greater than ``THRESHOLD``, or when no
       class is enabled
   * - [31:4]
     - ``SCORE``
     - label score of that class, signed, in units of 2\ :sup:`-8`;
       0x7FFFFFF when no class is enabled

``THRESHOLD`` is compared when the label is formed at the east end of the
row, so a write of it applies to every label formed after the write.

The class mask (``CLASS_EN``) is sampled at the start of a pixel's frame
and applies to the whole pixel. A change of ``CLASS_EN`` during a frame
takes effect at the next frame start.

Register port
-------------

The register port is a four-phase handshake on ``rclk``. The master drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. The block
captures the fields on the first ``rclk`` edge at which it samples
``reg_req`` high and holds them until the access ends. When the access is
done it raises ``reg_ack``, with ``reg_rdata`` valid for a read. The master
then lowers ``reg_req``, and the block lowers ``reg_ack``. The master must
hold the fields while ``reg_req`` is high, and must not raise ``reg_req``
again until it has seen ``reg_ack`` low. The block performs one access at a
time. ``reg_ack`` and ``reg_rdata`` come straight from flip-flops.

``reg_rdata`` is loaded only by a read, on the edge that raises ``reg_ack``,
and holds its value through later writes. A core reset never changes it.

.. list-table::
   :header-rows: 1

   * - event
     - ``rclk`` edge, counted from the edge that samples ``reg_req``
   * - ``reg_ack`` rises, register access
     - third or fourth after ``reg_req`` is sampled high
   * - ``reg_ack`` falls
     - third or fourth after ``reg_req`` is sampled low

A register access with a master that answers at once therefore takes 8 to
10 ``rclk`` cycles. A window access adds the time that its bank needs: up to
one frame (525 ``clk`` cycles) and the return through the row for a factor
bank, and a few ``clk`` cycles for a training bank.

Registers
---------

Addresses are register numbers (``reg_addr``). A read of an address not in
the table returns 0, and a write to it is ignored. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - read
     - 0x474D\ *nn*\ *rr*
     - [31:16] 0x474D, [15:8] ``NUM_CLASSES``, [7:0] revision: 1 in
       release 1.3, 2 with ECO 1, 3 with ECO 2
   * - 0x01
     - ``CTRL``
     - read, write
     - 0
     - [0] ``STREAM`` opens the pixel stream, [1] ``TRAIN`` enables training
   * - 0x02
     - ``THRESHOLD``
     - read, write
     - 0x7FFFFFFF
     - signed rejection threshold in units of 2\ :sup:`-8`
   * - 0x03
     - ``CLASS_EN``
     - read, write
     - 0
     - bit *c* enables class *c*; bits ``NUM_CLASSES`` and above read 0
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear bits 8 to 10
     - 0
     - see below
   * - 0x05
     - ``COMMAND``
     - write
     -
     - [1:0] operation (1 factor, 2 clear training bank, 0 and 3
       ignored, whatever the class, with no ``STATUS`` bit set), [6:4]
       class; reads 0
   * - 0x06
     - ``DROP_COUNT``
     - read, write clears
     - 0
     - [15:0] training pixels dropped, stops at 0xFFFF
   * - 0x07
     - ``LABEL_COUNT``
     - read, write clears; from ECO 2 on a read clears too
     - 0
     - [31:0] labels sent since the last clear, wrapping (Counters)
   * - 0x08
     - ``WIN_ADDR``
     - read, write
     - 0
     - [8:0] word, [11:9] class, [12] bank (0 factor, 1 training),
       [16] increment the word after each ``WIN_DATA`` access
   * - 0x09
     - ``WIN_DATA``
     - read, write
     -
     - a read or write of the bank word that ``WIN_ADDR`` selects; factor
       words use bits [15:0] and read 0 above
   * - 0x0A
     - ``REJECT_COUNT``
     - read, write clears; from ECO 2 on a read clears too
     - 0
     - [31:0] labels sent with ``REJECT`` set since the last clear,
       wrapping (Counters); from ECO 1 on (in release 1.3 the address
       reads 0)

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [0]
     - ``ENGINE_BUSY``
     - the factor engine is running. Set by a factor command before its
       ``COMMAND`` write is acknowledged, and high through the wait for a
       training pixel of its class. A further factor command is refused
       (result 6) while it is high. From ECO 3 on it falls in the cycle in
       which ``ENGINE_RESULT`` and ``ENGINE_CLASS`` take the outcome, so a
       read that shows it low shows the outcome of the last command. With
       ECO 2 and before it falls one cycle earlier
   * - [3:1]
     - ``ENGINE_RESULT``
     - result of the last factor command: 0 none, 1 done, 2 too few pixels,
       3 damaged bank, 4 non-positive pivot, 5 range error, 6 refused
       because the engine was busy
   * - [6:4]
     - ``ENGINE_CLASS``
     - class of the last factor command
   * - [7]
     - ``TRAIN_BUSY``
     - a training pixel is being accumulated
   * - [8]
     - ``CLEAR_REFUSED``
     - sticky: a clear command met the class that the engine was working on
   * - [9]
     - ``ABORT``
     - sticky: a window access was ended by a core reset and returned 0
   * - [10]
     - ``BAD_CLASS``
     - sticky: a factor or clear command or a window access named a class
       of ``NUM_CLASSES`` or more, and was ignored (a read returned 0)

A write of 1 clears a sticky bit, and a write of 0 leaves it.
``ENGINE_RESULT`` and ``ENGINE_CLASS`` are loaded when the engine reports
the end of a command, a refusal included. A core reset clears
``ENGINE_RESULT``, ``ENGINE_CLASS``, ``CLEAR_REFUSED`` and ``BAD_CLASS``,
and keeps ``ABORT``. ``TRAIN_BUSY`` shows the accumulator's state as it
is.

Counters
~~~~~~~~

``DROP_COUNT`` counts each dropped training pixel, and ``LABEL_COUNT`` and
``REJECT_COUNT`` each label of the label stream (Label stream), one event a
``clk`` cycle. The block performs an access to any register but
``WIN_DATA`` in one ``clk`` cycle, after ``reg_req`` has passed to ``clk``
and before ``reg_ack`` rises, and a read returns the register as it stood
before that cycle. A write to a counter clears it in that cycle. A core
reset clears all three.

From ECO 2 on, a read of ``LABEL_COUNT`` or ``REJECT_COUNT`` also clears it
in the cycle in which the block performs the read. Every label counted
before that cycle is in the value read, and every label counted from that
cycle on is left in the counter, so consecutive reads return each label
exactly once and software needs no write after a read. A read of one
counter leaves the other. An event in the cycle of a clearing read or
write is counted after the clear, so the counter then holds 1. A read of
``DROP_COUNT`` leaves it in every revision, and a write alone clears it.

In release 1.3 and with ECO 1 a read leaves every counter as it is. A
count read and then cleared by a write loses the labels counted between
the two accesses.

Window
------

``WIN_DATA`` reaches every factor bank and every training bank. A factor-bank
access enters the row as a control word in the next write slot, ahead of
factor-engine writes, so it waits at most one frame. A training-bank access
takes the bank for one cycle, ahead of the training accumulator and the
factor engine, which wait that cycle. An access reads or writes the word as
it stands at that moment. A window write into a class that is being trained
or factored therefore changes that run's result, and software must not make
one. A window write to a factor bank of a class that is scoring changes
that class's scores from the next frame on.

A window write is acknowledged once its bank has performed it, and a window
read once its data has returned. When ``WIN_ADDR`` bit 16 is set, the word
field advances by one after each completed ``WIN_DATA`` access and wraps
from 511 to 0. The class and bank fields never advance. An access that
names a class of ``NUM_CLASSES`` or more is ignored, returns 0 for a read,
sets ``STATUS.BAD_CLASS`` and leaves the word field as it was. The class is
checked for both banks.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - window access to a factor bank during a frame
     - served in the frame's write slots, ahead of factor-engine writes
   * - window access to a training bank during training or factoring
     - served within a few cycles; the run waits one cycle
   * - factor command while the engine runs
     - refused, ``ENGINE_RESULT`` 6, the running command goes on
   * - factor command for a class whose training pixel is in progress
     - the engine waits for that pixel to finish, then starts
   * - training pixel for the class being factored
     - dropped and counted
   * - clear command for the class being factored
     - refused, ``STATUS.CLEAR_REFUSED`` set
   * - clear command during a training pixel of that class
     - performed after that pixel
   * - core reset alone, from the cycle in which a clear command is
       performed until its count word is written
     - from ECO 4 on: the clear is kept and written after the reset, ahead
       of the next training pixel, so the bank's count word reads 0. ECO 3
       keeps a clear that waits for a training pixel but loses one whose
       write is in flight when the reset takes effect, and ECO 2 and
       before cancel a waiting clear
   * - register-port reset alone while a clear command waits
     - from ECO 4 on: the clear is kept and performed as if no reset had
       come. ECO 3 cancels it, and ECO 2 and before keep it
   * - both resets together while a clear command waits
     - the clear is cancelled, as at power-up, and the bank keeps its sums
   * - ``CLASS_EN`` write or factor-engine enable change in mid-pixel
     - takes effect at the next frame start
   * - software write of ``CLASS_EN`` in the cycle of an engine enable change
     - the engine's change is applied after the write
   * - training pixel for a full class (255 pixels)
     - dropped and counted
   * - label of ``NUM_CLASSES`` or more
     - dropped and counted
   * - command or window access to a class of ``NUM_CLASSES`` or more
     - ignored, ``STATUS.BAD_CLASS`` set, a read returns 0
   * - register access while the core is in reset
     - not acknowledged until the reset ends, then performed on the
       registers as the reset left them (a ``WIN_DATA`` access uses
       ``WIN_ADDR`` 0)
   * - core reset while a window access waits for its bank or its response
     - acknowledged after the reset with read data 0 and ``STATUS.ABORT``
       set; a write may or may not have been performed
   * - core reset after an access has been performed, before or after
       ``reg_ack`` rises
     - acknowledged normally, and a read returns the value from before
       the reset
   * - register-port reset during a window access
     - the access is cancelled. One that has entered the row or the
       training bank completes there and its response is discarded. The
       next window access to the same kind of bank is held until that
       response has returned
   * - write of 1 to a ``STATUS`` sticky bit in the cycle that sets it
     - the bit stays set
   * - write to ``DROP_COUNT``, ``LABEL_COUNT`` or ``REJECT_COUNT`` in
       the cycle of a counted event
     - the counter is cleared and the event counted, so it reads 1
   * - read of ``LABEL_COUNT`` or ``REJECT_COUNT`` in the cycle of a
       counted event
     - from ECO 2 on: the read returns the count before the event, and the
       counter is cleared and the event counted, so it then holds 1, as
       after a write; the next read returns the event. In release 1.3 and
       with ECO 1 the read returns the count before the event and the
       counter keeps counting
   * - read and write of ``LABEL_COUNT`` or ``REJECT_COUNT``
     - never in one cycle, as the block performs one access at a time.
       From ECO 2 on each clears the counter in its own cycle: a read
       after a write returns the labels counted since the write, and a
       write after a read clears those counted since the read, which no
       read then returns
   * - core reset during a read of ``LABEL_COUNT`` or ``REJECT_COUNT``
     - from ECO 2 on: a read that the reset meets before it is performed
       waits until the reset ends and is then performed on the counter as
       the reset left it. It returns 0 and leaves 0, because no label is
       counted in the first cycles after a core reset. A read performed
       before the reset is acknowledged normally with the count from
       before the reset, and the reset then clears the counter, as it
       clears every counter
   * - register-port reset during a read of ``LABEL_COUNT`` or
       ``REJECT_COUNT``
     - from ECO 2 on: the read is cancelled as any access. If the reset
       reaches the core half of the port before the read is performed, the
       counter is not cleared and keeps counting. If the read was
       performed first, it has cleared the counter, and the count that it
       returned is lost unless the master took ``reg_rdata`` with
       ``reg_ack`` before the reset. The other counter is left as it is

Software sequences
------------------

After power-up, software must clear every training bank (``COMMAND`` with
operation 2) before the first training pixel, because the count words start
at random values. Before it enables a class after a core reset or a
power-up, software must read the factor bank's valid mark (word 511) and
enable the class only if it reads 0xA5C3. After loading a factor bank
through the window, software writes the valid mark itself.
