Models
======

Reference model
---------------

The reference model (``model/gunnison_model.py``) computes what the block
delivers at its ports for a given set of factor banks and pixels. It scores
a pixel against a factor bank exactly as a lane does, forms the label word,
adds training pixels into a training bank, and scores the same pixels in
double precision from the class statistics that the banks were quantized
from. It needs Python 3 and numpy only. ``model/make_cases.py`` writes the
testbench vectors from it into ``tests/cases``, whose README lists the files
and their formats. ``model/make_copy_case.py`` writes the near-copy scene of
the factor accuracy requirement (specification, Factor accuracy) in the same
way, with double-precision factor banks of its classes, and prints how far
the factor engine's model lies from them.

Scoring
~~~~~~~

The model follows the integer arithmetic of the specification (section
Number formats) in two forms. ``lane_score`` walks the 497 scoring words of
one bank in slot order, as a lane reads them, and ``block_scores`` computes
the same sums as a matrix product for many pixels at once. The argmin
compares the full 48-bit scores, as the argmin chain does (Scoring row,
section Argmin chain), and equal scores go to the lower class. Two classes with the same label score can therefore
still be told apart, and the label carries the winner's label score.

The scene's factor banks are quantized from double precision by rounding
half up, :math:`\lfloor v \cdot 2^n + 1/2 \rfloor`, to the coefficient,
offset and log-determinant formats, and each bank carries the valid mark.

Scene
~~~~~

The synthetic scene has eight land-cover classes. Each has a smooth 30-band
mean spectrum, for band centres spread evenly from 430 to 2,380 nm. The
covariance of a class is the sum of three parts:

* A band spread (a fraction of the mean plus a floor), correlated between
  bands by a kernel that is 90% squared-exponential and 10% exponential in
  band distance.
* A brightness term proportional to the outer product of the mean, which
  stands for changes in illumination.
* Independent noise on every band.

The noise keeps every pivot of the Cholesky factor above the noise level.
Pixels are drawn from each class's Gaussian, rounded and clipped to 12 bits.
The seeds are fixed in the code, so the scene and the vectors repeat
exactly.

.. list-table::
   :header-rows: 1

   * - class
     - name
     - mean (DN)
     - noise (DN)
     - correlation length (bands)
     - smallest pivot (DN)
     - largest \|W\ :sub:`ij`\|
     - ln \|Σ\|
   * - 0
     - water
     - 250 to 950
     - 3.5
     - 5
     - 6.5
     - 0.154
     - 118.8
   * - 1
     - bare soil
     - 1,099 to 2,396
     - 8
     - 6
     - 23.8
     - 0.051
     - 208.0
   * - 2
     - wheat
     - 422 to 2,880
     - 8
     - 4
     - 16.8
     - 0.061
     - 210.0
   * - 3
     - maize
     - 383 to 3,276
     - 20
     - 4
     - 29.2
     - 0.034
     - 231.1
   * - 4
     - forest
     - 301 to 2,280
     - 6
     - 5
     - 11.6
     - 0.086
     - 183.9
   * - 5
     - urban
     - 1,344 to 1,800
     - 12
     - 3
     - 51.8
     - 0.027
     - 242.7
   * - 6
     - grassland
     - 552 to 2,489
     - 8
     - 4
     - 19.4
     - 0.057
     - 217.8
   * - 7
     - cloud
     - 2,841 to 3,439
     - 15
     - 6
     - 38.2
     - 0.027
     - 226.8

Every class lies well inside the limits of the number formats, and the
largest whitened mean \|(Wμ)\ :sub:`i`\| is 17.5. The two crops overlap
slightly. Class 3 has the largest noise, so that 40 of its pixels give a
sample covariance that factors inside the same limits. Class 0 is the
tightest, and more than half of the pixels of the other classes saturate a
residual against it.

Comparison with double precision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/gunnison_model.py`` draws 500 pixels of each class, scores
them bit-exactly against the quantized banks and in double precision against
the true statistics, and prints::

   classification agreement  4000 of 4000 pixels (100.00%)
   score error, chosen class  largest 1.8837  rms 0.4034
   score error, all classes   largest 55.9761  rms 7.9007  (29998 unsaturated pairs)
   pairs with a saturated residual  2002 of 32000

The score error is the label score (in units of 2\ :sup:`-8`) less the
double-precision score. The chosen class is the class of the bit-exact
label. The line for all classes covers every pixel and class pair in which
no residual saturates, because a saturated residual caps the score. The
error of the chosen class agrees with the estimate in the specification
(section Score error against double precision). It grows with \|z\|, so
the largest errors fall on pairs of a pixel with a distant class.

Training accumulation
~~~~~~~~~~~~~~~~~~~~~

Training banks are built with ``accumulate`` from the factor engine's model
(``model/factor_model.py``), which holds a bank as 512 words. The reference
model keeps its own version, ``local_accumulate``, written from the training
bank map, and the self-check runs the same tests on both. A pixel is stored
instead of added when the count is zero or the in-progress bit (bit 31) is
set, and the count then starts at 1. A pixel that finds a count of 255 is
dropped and leaves the bank unchanged. Words 496 to 511 are never written.

Self-check
~~~~~~~~~~

``python3 model/gunnison_model.py`` prints a ``FAIL`` line for each failed
check and exits with status 1.

.. list-table::
   :header-rows: 1

   * - check
     - covers
   * - known answers
     - rounding at residual sums of 128, -128 and -129, the offset, the
       floor of the label shift on a negative score, saturation at both
       ends, the largest label score, ties, the argmin on the full score
       where label scores are equal, the class mask, the threshold compare
       and the empty mask
   * - word walk
     - ``lane_score`` against ``block_scores`` for 32 scene pixels on every
       class
   * - scene limits
     - mean range, pivots, coefficient and offset ranges, rounding of the
       coefficients and log-determinant, spare words and valid mark of
       every bank
   * - agreement
     - at least 99% of the 4,000 scene pixels labelled alike
   * - training
     - for both versions of ``accumulate``, the sums of 255 pixels, the drop
       of the 256th and 257th, the spare words left alone and the restart
       on the in-progress bit
   * - committed cases
     - ``labels.hex``, ``train_bank.hex`` and ``factor_expected.hex``
       recomputed from the other committed vectors, and a result of 1
       (done) from the factor engine's model
