Training and factoring
======================

Every class owns a training bank, a 512 x 32 SRAM that holds the sums of its
labelled pixels. ``train_accum`` owns all training banks. It adds training
pixels into them, serves the register window and gives the factor engine
access to one bank at a time. ``factor_engine`` turns the sums of one class
into a covariance, factors and inverts it in place in the training bank, and
rewrites the class's factor bank through the scoring row. The formats of the
factor-bank words are those of the specification (Number formats).

Training bank
-------------

.. list-table::
   :header-rows: 1

   * - words
     - content
     - format
   * - 0 to 464
     - cross-product sum S\ :sub:`jk` = Σ x\ :sub:`j` x\ :sub:`k` for
       k ≤ j, at word j(j+1)/2 + k
     - unsigned 32-bit
   * - 465 to 494
     - band sum s\ :sub:`j` = Σ x\ :sub:`j` at word 465 + j
     - unsigned 32-bit
   * - 495
     - count word
     - see below
   * - 496 to 511
     - unused
     -

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - count
     - pixels in the sums, 0 to 255
   * - [30:8]
     -
     - written 0, ignored when read
   * - [31]
     - in progress
     - a training pixel or a factor run has started to change the bank

A count of 0 or a set in-progress bit makes the next training pixel store its
products instead of adding them, and restart the count at 1. No sum can
overflow, because 255 x 4095\ :sup:`2` < 2\ :sup:`32`. After power-up the count
words are random, so software clears every bank with ``COMMAND`` operation 2.

Bank port
---------

Requests for the training banks pass through one shared request register and
then through a register set beside each bank (address, write data, write and
enable), which is placed in the training channel. The enable flops have no
reset and are cleared by logic on the first clock edge of a core reset. One
access enters the pipeline per cycle, chosen in this order:

#. a write of the training accumulator,
#. a window access (``twin_*``),
#. a read of the training accumulator,
#. an access of the factor engine.

Read data is captured beside the bank, selected by class and registered again,
so it returns exactly 5 cycles after the access was granted. A window access
waits at most one cycle, because accumulator writes never fall in two
consecutive cycles. It returns one ``twin_rvalid`` pulse 5 cycles after
``twin_ready``, for a write as well as for a read, and ``twin_busy`` is high
from acceptance to that pulse.

The factor engine reaches the bank of its class through these signals:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``engine_active``
     - engine
     - the engine holds the bank of ``active_class``
   * - ``active_class``
     - engine
     - class of the running command
   * - ``bank_req``, ``bank_write``, ``bank_addr``, ``bank_wdata``
     - engine
     - one access to word ``bank_addr`` of that class
   * - ``bank_gnt``
     - accumulator
     - the access is taken in this cycle
   * - ``bank_rvalid``, ``bank_rdata``
     - accumulator
     - read data, 5 cycles after the grant, in request order

``bank_gnt`` stays low while a training pixel of the engine's class is being
added or a clear of that class is pending.

Accumulation
------------

``pixel_in`` presents a complete training pixel with ``train_pixel_valid``
and its label. The accumulator selects a band with ``train_band_index`` and
samples ``train_band`` two cycles later, so ``pixel_in`` may register the
band once. The pixel is consumed in the cycle where ``train_release`` is
high, and ``train_pixel_valid`` in the following cycle belongs to the next
pixel.

A pixel is dropped at once, with ``drop_event`` and ``train_release`` in the
same cycle, when ``CTRL.TRAIN`` is low, when its label is ``NUM_CLASSES`` or
more, or when the engine is working on its class. Otherwise the accumulator
proceeds as follows:

#. It reads the count word. A class that holds 255 pixels, with the
   in-progress bit clear, drops the pixel.
#. It writes 0x80000000 to the count word.
#. For every row j it updates word (j, j), then (j, j-1) down to (j, 0), then
   the band sum s\ :sub:`j`. Each word is read, the product x\ :sub:`j`
   x\ :sub:`k` from one pipelined 12 x 12 multiplier is added (or stored),
   and the sum is written back 7 cycles after the read. Reads are issued at
   least two cycles apart and never in a cycle reserved for a write, so reads
   and writes alternate.
#. After the last write it writes the new count with bit 31 clear and
   releases the pixel.

A pixel occupies the accumulator for 1,006 cycles, from the cycle that
accepts it to the release, both included, when no window access intervenes.
With pixels offered back to back the next one is accepted in the cycle after
the release, every 1,006 cycles. ``train_busy`` is high from step 1 to the
release.

Clear command
-------------

``COMMAND`` operation 2 writes 0 to the count word of its class. It is
refused with ``clear_refused`` while the engine works on that class.
Otherwise it is held pending until no training pixel is in progress, written
ahead of the next training pixel, and acknowledged with ``clear_done``. A
clear that is pending when a factor command for the same class arrives is
written first, and the run then reports too few pixels.

Factor engine
-------------

A factor command (``cmd_valid`` with operation 1) starts a run for its class
when the engine is idle. While a run goes on, a further command is answered
with result 6 and its own class and the run continues. Every command ends with
one ``engine_done`` pulse, and ``engine_result`` and ``engine_class`` hold
the outcome until the next pulse.

.. list-table::
   :header-rows: 1

   * - result
     - name
     - condition
     - bank afterwards
     - factor bank
   * - 1
     - done
     - every check passed
     - count word 0, sums consumed
     - rewritten, class enabled
   * - 2
     - too few pixels
     - count below 31
     - untouched
     - untouched
   * - 3
     - damaged bank
     - in-progress bit set
     - count word 0
     - untouched
   * - 4
     - non-positive pivot
     - a pivot d\ :sub:`i` ≤ 0
     - count word 0, sums consumed
     - untouched
   * - 5
     - range error
     - a result outside its format (see Range limits)
     - count word 0, sums consumed
     - untouched
   * - 6
     - busy
     - command during a run
     - (the run goes on)
     - (the run goes on)

Run sequence
~~~~~~~~~~~~

The run keeps these rules in this order:

#. It waits until no training pixel of its class is in progress and no clear
   of its class is pending, then reads the count word.
#. It writes the count word with bit 31 set before its first in-place write.
#. It computes the covariance, the Cholesky factor, the inverse factor, the
   offsets and the log-determinant, in place. Each result is checked against
   its format as it is produced, and a failed check ends the run at once.
#. Only after all checks have passed does it pulse ``enable_clear``, write
   factor-bank word 511 to 0, write the 497 words in order (row i holds its
   i+1 coefficients and then its offset, rows 0 to 29 at words 0 to 494, the
   log-determinant's high half at 495 and low half at 496), and write word
   511 to 0xA5C3. Every write is one ``fb_wr_valid`` and ``fb_wr_ready``
   transfer.
#. It waits until ``fb_wr_busy`` is low and pulses ``enable_set``.
#. It writes the count word to 0, whatever the outcome, except for result 2.

Number formats
~~~~~~~~~~~~~~

Every word that the engine keeps in the bank is a 32-bit two's complement
integer. The class exponent *e* (even, 0 to 18) and *h* = *e*/2 are explained
under Covariance.

.. list-table::
   :header-rows: 1

   * - quantity
     - stored integer
     - real value
   * - covariance Σ\ :sub:`jk`
     - σ, signed Q22.9
     - Σ\ :sub:`jk` = σ / 2\ :sup:`9+e` DN\ :sup:`2`
   * - partial sum t
     - signed Q22.9
     - as the covariance
   * - factor L\ :sub:`jk`, k < j
     - signed Q11.20
     - L\ :sub:`jk` = value / 2\ :sup:`20+h` DN
   * - inverse factor W\ :sub:`jk`, diagonal included
     - signed Q0.31
     - W\ :sub:`jk` = value / 2\ :sup:`31-h`
   * - offset
     - signed, 16 bits used
     - (Wμ)\ :sub:`j` = value / 2\ :sup:`4`
   * - log-determinant (register)
     - signed 32-bit
     - ln \|Σ\| = value / 2\ :sup:`16`

The accumulator is 72 bits wide, so every sum of products is exact and
rounding happens only where a result is stored. Rounding is to nearest with
halves rounded up, written
:math:`\mathrm{round}(v / 2^n) = \lfloor (v + 2^{n-1}) / 2^n \rfloor`.

Arithmetic units
~~~~~~~~~~~~~~~~

One signed 32 x 17 multiplier forms a 32 x 32 product in two passes, the low
16 bits of the second operand (zero-extended) and then its high 16 bits (sign-
or zero-extended). Each pass is formed as four registered 16 x 8 and 16 x 9
partial products, which are added into the accumulator through three
carry-save levels. The
accumulator is kept in four 18-bit segments whose carries move up one segment
a cycle, so a result settles three cycles after the last product. A product
issued from the bank port reaches the accumulator 3 cycles after its second
operand.

A restoring divider produces one quotient bit a cycle with a 16-bit divisor.
It divides the magnitude of the accumulator, taken as its one's complement
when negative. A quotient that does not fit its width is a range error.

One right shifter with a guard bit rounds the reciprocal square root to its
final scale, converts W to the 16-bit coefficient format (shift 15 - *h*) and
serves the logarithm steps. Its output is registered, and the rounding
increment and the range checks follow in the next cycle.

Covariance
~~~~~~~~~~

With N pixels, the engine first computes the diagonal alone with *e* = 0 to
find the largest variance σ\ :sub:`max` (in Q22.9). The class exponent is the
largest even *e* ≤ 18 with σ\ :sub:`max` 2\ :sup:`e` < 2\ :sup:`31`, which
puts the largest variance into the upper two bits of the format. Then for
every (j, k), k ≤ j:

.. math::

   M = (N 2^e) S_{jk} - (2^h s_j)(2^h s_k), \qquad
   \sigma_{jk} = \pm \mathrm{round}\big(\hat{M}\, 2^{9} / N^2\big), \qquad
   \hat{M} = \begin{cases} M & M \ge 0 \\ -M - 1 & M < 0 \end{cases}

The product is exact in the accumulator. :math:`\hat{M}` is the magnitude
that the divider takes (Arithmetic units). It is divided by N\ :sup:`2` with
one extra quotient bit (32 quotient bits in all), the result is rounded with
that bit, and the sign of M is applied. This is the
maximum-likelihood covariance (divided by N), scaled by 2\ :sup:`e`.

Cholesky factor
~~~~~~~~~~~~~~~

Row by row, for k = 0 to j:

.. math::

   t = \mathrm{round}\Big(\big(\sigma_{jk}\, 2^{31} - \sum_{m<k} L_{jm} L_{km}\big) / 2^{31}\Big)

For k < j the engine stores L\ :sub:`jk` = round(t W'\ :sub:`kk` / 2\ :sup:`29`)
over σ\ :sub:`jk`, where W'\ :sub:`kk` is W\ :sub:`kk` in Q0.40. The bank holds
W\ :sub:`kk` in Q0.31, and the engine keeps the nine bits below it for each
row in a register of its own. A wide band has a pivot near 2\ :sup:`31`, which
leaves W\ :sub:`kk` only about 20 significant bits in Q0.31 (see Error against
double precision). The product with the nine low bits is formed first, shifted
right by 9 in the accumulator, and the product with the bank word is added.

For k = j, t is the pivot d\ :sub:`j` in Q22.9. The run stops with result 4
if t ≤ 0 and with result 5 if t < 2048 x 2\ :sup:`e` (a conditional variance
below 4 DN\ :sup:`2`). Otherwise the engine stores W\ :sub:`jj` =
1/√d\ :sub:`j` in Q0.31 on the diagonal and adds ln d\ :sub:`j` to the
log-determinant. A t or L that does not fit 32 bits is a range error.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The pivot is shifted left by an even amount 2p (p ≤ 9) into m in
[2\ :sup:`29`, 2\ :sup:`31`), a Q2.29 value between 1 and 4. Bits m[30:26]
select a seed y\ :sub:`0` = seed / 2\ :sup:`8` from the table below, which is
1/√m at the middle of each interval, good to about 3%. Three Newton steps
follow, in Q2.30:

.. math::

   a = \mathrm{round}(y^2 / 2^{30}), \quad
   c = \big\lfloor (3 \cdot 2^{59} + 2^{28} - m a) / 2^{29} \big\rfloor, \quad
   y \leftarrow \mathrm{round}(y c / 2^{31})

The error falls from 2\ :sup:`-5` to 2\ :sup:`-9`, 2\ :sup:`-18` and the
format's 2\ :sup:`-30`. W\ :sub:`jj` = round(y / 2\ :sup:`9-p`) in Q0.31, and
y 2\ :sup:`p` is W\ :sub:`jj` in Q0.40. A
W\ :sub:`jj` whose coefficient rounds above 32767 is a range error.

.. list-table::
   :header-rows: 1

   * - m[30:26]
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
   * - seed
     - 248
     - 235
     - 223
     - 214
     - 205
     - 197
     - 190
     - 184
     - 178
     - 173
     - 168
     - 164
   * - m[30:26]
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
   * - seed
     - 160
     - 156
     - 153
     - 149
     - 146
     - 143
     - 141
     - 138
     - 136
     - 133
     - 131
     - 129

Logarithm
~~~~~~~~~

The same m gives ln d\ :sub:`j` = E ln 2 + ln x with x = m/2 (when m ≥ 2) or
x = m, in [1, 2) as Q1.30, and E = 20 - 2p (plus 1 when m ≥ 2). For k = 1 to
16 the engine forms x + ⌊x / 2\ :sup:`k`⌋. When this stays below 2, it becomes
the new x and T\ :sub:`k` is subtracted from the fraction. At the end x is
within 2\ :sup:`-15` of 2, and ⌊(2 - x)/2⌋ is subtracted as well, so

.. math::

   \ln d_j = (E + 1) \ln 2 - \sum T_k - (2 - x)/2

The integer multiples of ln 2 and the fraction (in units of 2\ :sup:`-30`) are
summed separately over the 30 pivots, the multiple starting at -30 *e*. At the
end g = round((multiple x 744261118 + fraction) / 2\ :sup:`14`), where
744261118 is ln 2 in units of 2\ :sup:`-30`.

.. list-table::
   :header-rows: 1

   * - k
     - T\ :sub:`k` = round(2\ :sup:`30` ln(1 + 2\ :sup:`-k`))
     - k
     - T\ :sub:`k`
   * - 1
     - 435364845
     - 9
     - 2095107
   * - 2
     - 239598564
     - 10
     - 1048064
   * - 3
     - 126468572
     - 11
     - 524160
   * - 4
     - 65095192
     - 12
     - 262112
   * - 5
     - 33040817
     - 13
     - 131064
   * - 6
     - 16647494
     - 14
     - 65534
   * - 7
     - 8356010
     - 15
     - 32768
   * - 8
     - 4186133
     - 16
     - 16384

Inverse factor
~~~~~~~~~~~~~~

Rows 1 to 29 are inverted in order, and within a row the columns k = 0 to j-1
in order, so each W\ :sub:`jk` replaces L\ :sub:`jk` after its last use:

.. math::

   u = \mathrm{round}\Big(\sum_{m=k}^{j-1} L_{jm} W_{mk} / 2^{30}\Big), \qquad
   W_{jk} = \mathrm{round}(-u\, W_{jj} / 2^{21})

u is held in Q10.21. A u or W that does not fit 32 bits, or a W whose
coefficient round(W / 2\ :sup:`15-h`) is outside the signed 16-bit range, is a
range error.

Offsets
~~~~~~~

Rows 29 down to 0 are processed, so offset j can replace s\ :sub:`j`, which
no later row needs:

.. math::

   P = \sum_{k \le j} W_{jk}\, 2^h s_k, \qquad
   o_j = \pm \mathrm{round}\big(\hat{P} / (N\, 2^{27})\big)

where :math:`\hat{P}` is formed from P as :math:`\hat{M}` from M (Covariance).
It is shifted right by 26, divided by N with 16 quotient bits and
rounded with the last one. A quotient that overflows or an offset magnitude
above 32767 is a range error.

Factor-bank words
~~~~~~~~~~~~~~~~~

Coefficient c\ :sub:`jk` is the low 16 bits of round(W\ :sub:`jk` /
2\ :sup:`15-h`), offset o\ :sub:`j` the low 16 bits of the stored offset, and
the log-determinant g is written as g[31:16] and g[15:0].

Run length
~~~~~~~~~~

The figures are the cycles in which ``ENGINE_BUSY`` is high in the first
factor run of the bench run ``train`` (seed 4), a 40-pixel class with an idle
row and no other traffic, split by the engine's state. The bench's own note
for that run reads 71,333 cycles, because it counts from its ``COMMAND``
write to the ``STATUS`` poll that finds the engine idle.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - count word, mark, N\ :sup:`2`
     - 14
   * - diagonal and class exponent
     - 1,441
   * - covariance
     - 22,749
   * - Cholesky factor, square roots, logarithms
     - 22,084
   * - inverse factor
     - 17,681
   * - offsets
     - 1,792
   * - log-determinant and factor-bank rewrite
     - 5,463
   * - run
     - 71,224

Under scoring traffic the rewrite is paced by the row's write slots. The
engine reads its next word after each write is taken, so it offers a write
every 11 cycles, and with pixels offered back to back it takes about 3 writes
a frame (slots 499, 510 and 521). The 499 writes then take about 166 frames,
and the class stays disabled for about 87,000 cycles (86,970 in the bench run
``rewrite``, seed 5), against 5,463 cycles for the whole last step with an
idle row.

Training of another class and window reads during the run delay it, because
they come first on the bank port. With 40 pixels of another class and 300
window reads the same run took 105,922 cycles, measured before the change
to L\ :sub:`jk`. A run with a constant band in the bench run ``train``
stops at its pivot after 31,284 cycles.

Error against double precision
------------------------------

The double-precision reference forms the maximum-likelihood mean and
covariance of the pixels, its Cholesky factor, the inverse and the offsets.
The engine's own error comes from five roundings: σ and t to 2\ :sup:`-10`
of a Q22.9 step, L to 2\ :sup:`-21`, u to 2\ :sup:`-22` and W to
2\ :sup:`-32`, all in the scaled units. The first two dominate. In DN they
amount to δ = 2\ :sup:`-(10+e)` DN\ :sup:`2` in every covariance element and
every partial sum. A perturbation δ of the covariance moves the conditional
variance d\ :sub:`j` by at most δ(1 + β\ :sub:`j`)\ :sup:`2`, where
β\ :sub:`j` = Σ\ :sub:`k<j` \|W\ :sub:`jk`/W\ :sub:`jj`\| is the sum of the
magnitudes of the regression weights of band j on the bands before it. Row j
of W scales as d\ :sub:`j`\ :sup:`-1/2`, so

.. math::

   |\delta W_{jk}| \lesssim |W_{jk}| \frac{\delta (1 + \beta_j)^2}{2 d_j}

The exponent keeps δ small whatever the signal level. The largest variance
fills 2\ :sup:`29` to 2\ :sup:`31` steps of the Q22.9 grid, so δ is
2\ :sup:`-30` to 2\ :sup:`-32` of the largest variance. For a class with a
largest standard deviation of 180 DN (*e* = 6), σ\ :sub:`cond` ≥ 3 DN and
β ≤ 4, the bound gives about 2\ :sup:`-17`, half a step of the coefficient
format. The same pivot errors, δ(1 + β)\ :sup:`2`/d\ :sub:`j` relative, make
up the error of ln \|Σ\|. The reciprocal square root (2\ :sup:`-30`
relative), the logarithm table (2\ :sup:`-26` a pivot) and the ln 2 constant
add less than 2\ :sup:`-20`.

A band that nearly repeats a wider band adds one more error. L\ :sub:`jk`
carries the relative error ε of W'\ :sub:`kk`, and d\ :sub:`j` = σ\ :sub:`jj`
- Σ L\ :sub:`jm`\ :sup:`2` then moves by up to 2ε σ\ :sub:`jj`, so row j moves
by up to

.. math::

   \frac{|\delta W_{jj}|}{W_{jj}} \lesssim \varepsilon \frac{\sigma_{jj}}{d_j}

The ratio σ\ :sub:`jj`/d\ :sub:`j` is large exactly when band j nearly repeats
earlier bands. It reaches 31,000 on the near-copy scene of the specification
(Factor accuracy) and 2\ :sup:`20` at the range limits (a variance of
2047.5\ :sup:`2` DN\ :sup:`2` over a pivot of 4 DN\ :sup:`2`). With W\ :sub:`kk`
in Q0.31, ε reaches 2\ :sup:`-21` for the widest band, whose W\ :sub:`kk` is
near 2\ :sup:`20`, which allows up to 1.5% on that scene. In Q0.40, ε is at most
2\ :sup:`-29`, the error of y, so the row error stays below 2\ :sup:`-9` over
the whole range, the bound of the specification.

On such a row β\ :sub:`j` is large (up to 166 on the near-copy scene), and the
bound on δW above is far above what is measured. The roundings take either
sign, so they move d\ :sub:`j` by about δ times the root of the sum of the
squared products of the row's weights rather than by δ(1 + β\ :sub:`j`)\ :sup:`2`.

The reference model checks this on six synthetic classes of 40 to 200
pixels with smooth, correlated spectra and conditional standard deviations
of 3 to 57 DN:

.. list-table::
   :header-rows: 1

   * - figure
     - largest value
   * - coefficient error, 16-bit result
     - 0.526 x 2\ :sup:`-16`
   * - coefficient error of W before rounding to 16 bits
     - 0.068 x 2\ :sup:`-16`
   * - offset error
     - 0.031 DN
   * - log-determinant error
     - 8.1 x 10\ :sup:`-6`
   * - score error over the class's own pixels
     - 1.36
   * - score error of exact factors rounded to the same formats
     - 1.36

The engine therefore adds nothing visible to the score error, which comes
from the factor-bank formats themselves. The figures are printed by
``python3 model/factor_model.py``.

On the near-copy scene, ``python3 model/make_copy_case.py`` and the bench run
``accuracy`` give the same figures. The largest coefficient error is 4 steps,
every word lies within the specification's bound, the log-determinant is
within 12 steps of 2\ :sup:`-16`, and all 192 labels agree with those of
double-precision factors. With L\ :sub:`jk` formed from W\ :sub:`kk` in
Q0.31, 20 coefficient words of class 5 lay outside the bound, the largest
71 steps (W\ :sub:`11`, 0.34%), and its log-determinant was 385 steps off.

Range limits
------------

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - result when broken
   * - pixels in the class
     - 31 to 255
     - 2 below 31 (the accumulator stops at 255)
   * - smallest conditional standard deviation
     - above 2 DN (pivot ≥ 4 DN\ :sup:`2` and round(2\ :sup:`16`/√d) ≤ 32767)
     - 4 when d ≤ 0, else 5
   * - coefficient
     - \|W\ :sub:`jk`\| < 0.5 - 2\ :sup:`-17`
     - 5
   * - offset
     - \|(Wμ)\ :sub:`j`\| < 2048 - 2\ :sup:`-5`
     - 5
   * - covariance
     - any bank written by the accumulator (variances up to 2047.5\ :sup:`2`
       DN\ :sup:`2` fit Q22.9)
     - 5 for a bank altered through the window
   * - class exponent
     - *e* ≤ 18, reached only for a largest variance below 4 DN\ :sup:`2`,
       which already fails the pivot limit
     -

Resets
------

A core reset stops a training pixel or a run and leaves the in-progress bit
of that bank set, since the bit is written before the first in-place write
and cleared only with the final count. The next training pixel of the class
then restarts the sums at one pixel, and the next factor command reports
result 3 and clears the count word. A reset during the factor-bank rewrite
leaves word 511 at 0 and the class disabled. Software checks the mark before
it enables the class again.
