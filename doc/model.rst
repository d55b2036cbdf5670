Reference model
===============

The reference model is a bit-exact Python description of ``ldpc_dec`` from the syndrome and
sample streams to the decision beats and the status fields. It runs with plain ``python3`` and
NumPy. Beside it sit a generator for the test cases that the testbench reads, a check that
decodes those cases again from their own files, and a cycle model of the decoder pipeline.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - command
   * - ``model/ldpc_model.py``
     - front end, layered decoder, table checks, decision and status packing
     - imported by the others
   * - ``model/test_model.py``
     - unit tests of the model (unittest, so no pytest is needed)
     - ``make model-test``
   * - ``model/test_cycle_model.py``
     - unit tests of the cycle model
     - ``make model-test``
   * - ``model/mutants.py``
     - the unit tests rerun on 59 deliberately wrong copies of the models, the case generator
       and the RTL
     - ``make model-mutants``
   * - ``model/gen_cases.py``
     - test code, small table, frames, expected decisions, malformed tables
     - ``make cases``
   * - ``model/check_cases.py``
     - decodes ``tests/cases`` from its files as the testbench reads them
     - ``make cases``
   * - ``model/convergence.py``
     - four front ends compared on the same frames of the test code, with LLR statistics, core
       bit errors against the iteration count and the acceptance lines
     - ``python3 model/convergence.py`` with ``--frames``, ``--snr``, ``--gain``,
       ``--iterations``, ``--weak``, ``--variants``, ``--batch``, ``--processes`` and ``--check``
   * - ``model/cycle_model.py``
     - cycle count of the decoder pipeline
     - ``make cycles``

Model
-----

The front end forms the octonion product p = c q from a multiplication table built from the
seven triples of the specification, the squared norm M = ``|c|^2`` of the coefficients, the
divisor D and the rounded and saturated LLRs, all in 64-bit integers. ``front_end_llr`` and
``front_end`` take ``norm_of="samples"`` for the first version, which divided by the squared
norm N = ``|q|^2`` of the quadratures instead. The decoder keeps the posteriors as a (64, Z)
array in the unrotated order P[c][j], so the rotation table of ``dec_ctrl`` is not modelled.
This is enough because the rotation changes only where a value is stored, never its value.
Every lane of a circulant is computed at once, and leading batch axes let the convergence
runs decode many frames and front ends together.

A layer is decoded exactly as the specification lists it. Q is saturated to 8 bits, the
forward totals start from the signed degree-one LLR, the backward totals run from the last
edge, and the extrinsic of edge k is F_k ⊞ B_k+1 (F_d-1 for the last edge). The box-plus is a
255 x 255 table filled from the formula with the integer correction table f. It covers every
operand, since Q, F and B all lie within ±127. Messages are taken as 0 in the first iteration of every frame.

The table check walks the first ``CIRCULANTS`` entries in order and returns the lowest code
that holds on the first failing circulant, with the number of end-of-layer marks before it as
the layer. A frame with a table error returns zero decision beats. We read two points of the
specification in the following way, and the testbench should do the same.

- Iterations completed is 0 for every table error. The table cannot change during a frame, so
  every error is found in the first pass over it.
- A final entry that carries the 448th mark is good, one that carries any other mark count, or
  no mark, is code 4. A 449th mark before the final entry is reported at that mark, with layer
  448.

Unit tests
----------

``make model-test`` runs the 39 tests of the model below and the 12 tests of the cycle model
(see the cycle model section), in about a second.

.. list-table::
   :header-rows: 1

   * - class
     - tests
     - what is checked
   * - ``NumberFormats``
     - 3
     - rnd() rounds half away from zero at k = 1, 2 and 24, sat() is symmetric for 8, 6 and 5
       bits, and full-scale LLRs saturate to +127 and -127
   * - ``Octonions``
     - 7
     - e_i e_j for every triple and its rotations and reversals, e_i e_i = -1, every row and
       column of the table is a permutation, the norm of a product is the product of the
       norms (exactly, for 2,000 random 12-bit pairs), (u conj(x)) x = ``|x|^2`` u, D at
       G = M, G = M - 1, M = 0 and an inexact quotient, M taken from the coefficients whatever
       the quadratures, coefficients on the left, the frame layout of core and degree-one
       variables, the syndrome sign
   * - ``CoefficientNorm``
     - 2
     - c = 0 gives D = 65535 at every gain and LLRs of 0 over a whole frame. For 100 far-end
       coefficient vectors, G = M and G = M - 1 give the D and the LLRs of a plain integer
       computation, and LLRs that differ from those of a rounded D or of D = 65536.
   * - ``RtlWidths``
     - 2
     - the widths declared in ``fe_oct.sv``, ``fe_scale.sv`` and ``fe_norm.sv`` hold p, M, D
       and p_k D over the whole 12-bit range, with the largest p_k D (724 x 2048 x 65535)
       reached at ``|c|^2`` just under G = 65535 and every term of p_k adding, and
       ``GAIN_RESET`` in ``reg_file.sv`` equals ``gen_cases.GAIN``
   * - ``FarEnd``
     - 4
     - σ² = 52,057.1 LSB² and G = 0x0E3E at 1.0 dB, 2896 at 0 dB and 4091 at 1.5 dB, the
       formula of G from -3 to 13 dB and its 16-bit limit at σ = 53.8 LSB, (u y^-1) y = u and
       y (y^-1 u) = u, c rounded half away from zero and saturated at ±2047 for ``|y|`` under
       128 LSB, and c y = K u within sqrt(8) ``|y|`` / 2 for 20,000 vectors, none saturated
   * - ``FloatReference``
     - 2
     - the LLRs of 8 frames at 1.0 dB against L = 8 ``|y|^2`` p_k / (sqrt(8) σ² K) from the
       unrounded coefficients: every LLR within its error bound, a mean difference under 0.3,
       under 3% at ``|L|`` >= 32, and a gain slope within 3e-4 of the one that D's floor and
       G's rounding give. The mean core magnitude must be 11.2 ± 0.3 and the degree-one
       saturation 3.8 ± 0.4%.
   * - ``BoxPlus``
     - 4
     - the table f against round(4 ln(1 + exp(-x/4))), worked examples, symmetry, the bound by
       the weaker operand, and a distance of at most 1.5 from the exact box-plus
   * - ``WeakEdge`` (DR1)
     - 3
     - a layer with L1 = 12 and Q = 9, w, -14, 20 for w = 0, 1 and -1
   * - ``Decoder``
     - 5
     - the second iteration subtracts the stored message, Q and P saturate, the shift runs in
       the direction (t + s) mod Z, decision packing
   * - ``Reference``
     - 2
     - three iterations of a random 448-layer table at Z = 6 against a plain loop over checks
       written from the specification, and a batch of two frames against each frame alone
   * - ``Frames``, ``TableChecks``
     - 2, 3
     - zero decisions and 0 iterations on a table error, status word packing, every table error
       code and layer, and the lowest code winning

``RtlWidths`` reads the RTL from ``rtl/``, or from the folder in ``LDPC_DEC_RTL``, so a
narrowed width in the front end or a changed reset gain fails ``make model-test`` as well.

The weak-edge test compares the message of the edge with w against the direct box-plus of the
other edges in the same grouping, (L1 ⊞ 9) ⊞ (-14 ⊞ 20). It gets -6 whatever w is, within 1.5
of the exact value. The serial total of the layer, which a box-minus decoder would start from,
is 0 for w = 0 and ∓1 for w = ±1, so no box-minus can recover -6 from it.
A second test shows that the strong edges see the weak one: with w = 0 all their messages are 0.

Every test has been seen to fail. ``make model-mutants`` copies the model, the case generator
and the cycle model to ``build/model/mutants``, applies one wrong change at a time, and reruns
both test files on each copy. The 59 mutants are placed as follows.

- 39 in the model, from rounding half down to a layer field moved to bit 31, the norm taken
  from the quadratures and D not capped at 65535.
- 6 in the generator's far end, among them G in nats, σ² from the SNR read as an amplitude
  ratio, coefficients rounded toward zero or clipped at -2048, and K u conj(y) without the
  division by ``|y|^2``.
- 5 in a copy of ``rtl/``, four widths narrowed in ``fe_scale.sv`` and ``fe_oct.sv`` and the
  reset gain put back to 0x0100.
- 9 in the cycle model.

The script fails unless every mutant fails at least one test and every test fails on at least
one mutant. Its last run (``OMP_NUM_THREADS=1 python3 model/mutants.py``, 50 s) ended with::

    59 mutants, 59 caught; 51 tests, 51 seen to fail

The weak-edge test fails on three of them: the extrinsic taken from the layer total, the
backward total that misses Q, and the box-plus without its sign product.

Test code
---------

The test code has 64 core block-columns and 448 layers with 1,536 core circulants. It is built
by ``gen_cases.build_code()`` from fixed seeds.

.. list-table::
   :header-rows: 1

   * - core circulants in a layer
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - layers
     - 100
     - 142
     - 158
     - 26
     - 12
     - 4
     - 6

The layer degrees are shuffled once, so the order of long and short layers is random. Sixteen
columns aim at 30 uses and the other 48 at 22, which gives column degrees of 28 to 30 and 20 to
30. Every column is used at least 20 times.

Each layer passes one column to the next, layer 447 to layer 0 included. That column is the
last circulant of its layer and stands anywhere but first in the next one. The other columns
of a layer are kept out of both neighbours, so consecutive layers share exactly one column. A
two-circulant layer can only pass on the column that it received, and 136 layers do so. The
shifts are drawn so that no pair of columns repeats a shift difference, so the lifted graph has
no four-cycles.

Every check of this code holds a degree-one variable, so each core bit is observed through its
own LLR and, once its neighbours are known, through the 20 to 30 degree-one LLRs of its
checks. The code behaves like a low-density generator-matrix code and converges in two or
three iterations at the SNR below.

Channel and gain
----------------

``gen_cases.make_frame`` makes a frame as follows.

1. Random bits b for all 512 Z variables, and the syndrome bit of each check as the XOR of its
   degree-one bit and its core bits.
2. Per vector, the far end's vector y = 256 x, with x Gaussian (8 components of unit
   variance), and u_k = (-1)^b_k / sqrt(8) for the vector's bits.
3. ``c = K u y^-1 = K u conj(y) / |y|^2`` with K = 2^18, each component rounded half away
   from zero and saturated to ±2047, so that c y = K u up to the rounding.
4. The quadratures q = y + n, rounded and clipped to ±2047, with Gaussian noise n of variance
   σ² = 256^2 10^(-SNR/10) LSB² per component.

The same draw of bits, x and noise also gives the first version's coefficients
``coeffs_v1 = round(2047 u conj(x) / |x|)``, which the convergence comparison needs. With
``weak=True`` the core vectors' x is scaled by ``WEAK_Y_SCALE`` = 1/4.

We use SNR = 1.0 dB (σ = 228.2 LSB) and G = ``noise_gain()`` = 3646 = 0x0E3E, the reset value
of ``NOISE_GAIN`` (:doc:`plan`, Noise gain). Only frame0 is drawn at ``FRAME0_SNR_DB`` =
-1.0 dB, so that its decisions still change after the first iteration. At the operating point
the convergence run gives a mean core LLR magnitude of 11.26 with no core LLR saturated, and
3.84% of the degree-one LLRs saturate at ±31. The second gain G2 = 0x0100 scales every LLR by 256/3646, about 1/14.

Front-end comparison
--------------------

``model/convergence.py`` decodes frames of the test code at Z = 32 through four front ends and
compares their LLRs and decisions. Each frame is drawn once by ``gen_cases.make_frame`` (bits,
the far end's vectors y and the noise), so every front end sees the same channel. The frame
seeds are [``FRAME_SEED``, 2000 + n], apart from those of ``tests/cases``. The four variants of
a batch of frames are decoded together by ``model.decode``, and the batches are spread over
four processes with one thread each.

- revised: ``model.front_end`` of revision 2, with M taken from the captured coefficients and
  G = ``noise_gain(SNR)`` (3646 at 1.0 dB) unless ``--gain`` is given.
- first version: the release 1.x front end, with the unit-rotation coefficients
  ``coeffs_v1``, the quadratures' squared norm in place of M and G = ``GAIN_V1`` (0x1800).
- ``N = |q|^2``: the rejected weighting, the revision-2 product p scaled in floating point by
  the quadratures' squared norm, ``L = 8 N p_k / (sqrt(8) σ² K)``.
- reference: floating-point LLRs from the far end's true vector,
  ``L = 8 |y|^2 p_k / (sqrt(8) σ² K)``, with p formed from the unrounded coefficients
  ``K u y^-1`` and the integer samples.

``--variants`` takes a subset of ``revised,v1,norm,reference``. ``--batch`` sets the frames
per decode batch (32 by default), which bounds the memory, because the decoder's messages take
about 400 kB a frame and variant.

The two floating-point variants are rounded half away from zero, saturated to 8 bits (core)
and 6 bits (degree-one), and their degree-one signs are flipped by the syndrome as in the
hardware. A wrong-sign LLR is one whose sign disagrees with the transmitted bit, taken before
the syndrome flip for the degree-one LLRs. An LLR of 0 is never counted as wrong. Degree-one
LLRs saturate at 31, so the rows at magnitude 40 count core LLRs only.

We accept the revised front end when all three lines below hold. With ``--check`` the script
exits 1 when one fails, or when the revised or the reference variant is left out.

- The share of wrong-sign LLRs over all LLRs (core and degree-one) at magnitude 20 and up is at
  most 1.5 times that of the reference, or at most 1e-5 where the reference has none.
- The same holds at magnitude 40 and up.
- The number of frames with core bit errors after the last iteration count is at most that of
  the reference plus 2.

Results
~~~~~~~

All figures below come from the model of ea7251d, run by ``model/convergence.py`` as committed in
e346749. The 8,192-frame run
took 847 s with four processes and batches of 64 frames, and each 256-frame run took about
35 s. The revised front end passes every acceptance line in all four runs.

- The revised front end tracks the reference closely. At 1.0 dB it has 57,396 wrong-sign
  LLRs at magnitude 20 and up against the reference's 57,505 (4.28e-4 of 134,217,728 LLRs
  each), 3 core LLRs at 40 and up against 3, and the same 2 frames of 8,192 (frames 1820 and
  7553, one bit each) with errors after 50 iterations.
- The mean core magnitude at 1.0 dB is 11.26 and 3.84 % of the degree-one LLRs saturate, for
  the revised front end and the reference alike.
- The first version and ``N = |q|^2`` both keep an error floor. At 1.0 dB, 92 and 54 frames of
  8,192 still have errors after 50 iterations, and their wrong-sign shares at 20 and up are
  2.11e-2 and 1.54e-2, about 50 times the reference's.
- With weak core vectors the revised front end gives the core a mean magnitude of 1.79, as the
  reference does, and both leave one frame of 256 (frame 192, one bit) after 50 iterations.
  The first version and ``N = |q|^2`` give the same vectors their largest LLRs (mean 23.6
  and 29.8, with 17 % of the core LLRs wrong at 20 and up), and 242 and 246 of the 256
  frames end with about half of their core bits wrong.
- Frame 192 is also the one frame left at 0 dB, for both the revised front end and the
  reference. No frame is left at 1.5 dB.

The acceptance lines were seen to fail. ``python3 model/convergence.py --frames 64 --gain
0x1c7c --check``, at twice the derived gain, exits 1 with::

    FAIL wrong sign, magnitude 20 and up: revised 1.13e-02 <= 1.5 x reference 3.78e-04 = 5.66e-04
    FAIL wrong sign, magnitude 40 and up: revised 4.01e-05 <= 1e-05 (reference has none) = 1.00e-05
    PASS frames with core bit errors after 50 iterations: revised 0 <= reference 0 + 2

Note that the line at magnitude 40 rests on few LLRs. At 1.0 dB the reference has 3 of them,
so 5 would fail it, and in the 256-frame runs the reference has none, so the 1e-5 floor
(about 40 LLRs) applies.

1.0 dB, 8,192 frames
~~~~~~~~~~~~~~~~~~~~

``python3 model/convergence.py --frames 8192 --snr 1.0 --iterations 1,2,3,5,10,50 --batch 64``

8192 frames at 32 lanes, SNR 1.0 dB, σ² 52057.1 LSB², revised gain 3646 (0x0e3e), first-version gain 0x1800.

LLR magnitudes (quarter nats)

==============  =======  =============  =============  =========
mean magnitude  revised  first version  ``N = |q|^2``  reference
==============  =======  =============  =============  =========
core            11.26    16.76          22.51          11.26
degree-one      11.03    15.63          17.20          11.03
==============  =======  =============  =============  =========

Saturated LLRs

================  =======  =============  =============  =========
saturated         revised  first version  ``N = |q|^2``  reference
================  =======  =============  =============  =========
core at 127       0.000 %  0.004 %        0.281 %        0.000 %
degree-one at 31  3.839 %  12.136 %       26.145 %       3.843 %
================  =======  =============  =============  =========

Wrong-sign LLRs, share of the LLRs of each group (count)

===============================  ===================  ===================  ===================  ===================
wrong sign                       revised              first version        ``N = |q|^2``        reference
===============================  ===================  ===================  ===================  ===================
core, magnitude 1 and up         1.33e-01 (2228107)   1.40e-01 (2344867)   1.38e-01 (2307746)   1.33e-01 (2228253)
degree-one, magnitude 1 and up   1.33e-01 (15600458)  1.40e-01 (16414412)  1.38e-01 (16156139)  1.33e-01 (15601132)
all, magnitude 1 and up          1.33e-01 (17828565)  1.40e-01 (18759279)  1.38e-01 (18463885)  1.33e-01 (17829385)
core, magnitude 20 and up        4.28e-04 (7182)      2.10e-02 (352979)    1.54e-02 (257552)    4.28e-04 (7187)
degree-one, magnitude 20 and up  4.28e-04 (50214)     2.11e-02 (2479672)   1.54e-02 (1809749)   4.28e-04 (50318)
all, magnitude 20 and up         4.28e-04 (57396)     2.11e-02 (2832651)   1.54e-02 (2067301)   4.28e-04 (57505)
core, magnitude 40 and up        1.79e-07 (3)         3.55e-03 (59493)     2.49e-03 (41810)     1.79e-07 (3)
degree-one, magnitude 40 and up  0                    0                    0                    0
all, magnitude 40 and up         2.24e-08 (3)         4.43e-04 (59493)     3.12e-04 (41810)     2.24e-08 (3)
===============================  ===================  ===================  ===================  ===================

Frames with core bit errors (of 8192)

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           73       2208           893            72
2           2        92             55             2
3           2        92             54             2
5           2        92             54             2
10          2        92             54             2
50          2        92             54             2
==========  =======  =============  =============  =========

Core bit errors

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           73       2717           960            72
2           2        94             55             2
3           2        94             54             2
5           2        94             54             2
10          2        94             54             2
50          2        94             54             2
==========  =======  =============  =============  =========

::

    frames with core bit errors after 50 iterations (frame: errors)
      revised: 1820: 1, 7553: 1
      first version: 25: 1, 98: 1, 113: 2, 246: 1, 281: 1, 368: 1, 430: 1, 471: 1, 518: 1, 773: 1, 888: 1, 931: 1, ...
      ``N = |q|^2``: 7: 1, 246: 1, 281: 1, 367: 1, 702: 1, 898: 1, 1057: 1, 1348: 1, 1366: 1, 1820: 1, 1951: 1, 2222: 1, ...
      reference: 1820: 1, 7553: 1
    acceptance (revised against reference, wrong-sign shares over all LLRs, core and degree-one)
    PASS wrong sign, magnitude 20 and up: revised 4.28e-04 <= 1.5 x reference 4.28e-04 = 6.43e-04
    PASS wrong sign, magnitude 40 and up: revised 2.24e-08 <= 1.5 x reference 2.24e-08 = 3.35e-08
    PASS frames with core bit errors after 50 iterations: revised 2 <= reference 2 + 2

0 dB, 256 frames
~~~~~~~~~~~~~~~~

``python3 model/convergence.py --frames 256 --snr 0 --batch 64``

256 frames at 32 lanes, SNR 0.0 dB, σ² 65536.0 LSB², revised gain 2896 (0x0b50), first-version gain 0x1800.

LLR magnitudes (quarter nats)

==============  =======  =============  =============  =========
mean magnitude  revised  first version  ``N = |q|^2``  reference
==============  =======  =============  =============  =========
core            9.31     15.76          21.05          9.31
degree-one      9.23     14.84          16.34          9.24
==============  =======  =============  =============  =========

Saturated LLRs

================  =======  =============  =============  =========
saturated         revised  first version  ``N = |q|^2``  reference
================  =======  =============  =============  =========
core at 127       0.000 %  0.002 %        0.260 %        0.000 %
degree-one at 31  1.654 %  10.427 %       23.495 %       1.657 %
================  =======  =============  =============  =========

Wrong-sign LLRs, share of the LLRs of each group (count)

===============================  =================  =================  =================  =================
wrong sign                       revised            first version      ``N = |q|^2``      reference
===============================  =================  =================  =================  =================
core, magnitude 1 and up         1.56e-01 (81792)   1.65e-01 (86723)   1.63e-01 (85503)   1.56e-01 (81776)
degree-one, magnitude 1 and up   1.56e-01 (571318)  1.65e-01 (605488)  1.63e-01 (596712)  1.56e-01 (571374)
all, magnitude 1 and up          1.56e-01 (653110)  1.65e-01 (692211)  1.63e-01 (682215)  1.56e-01 (653150)
core, magnitude 20 and up        2.92e-04 (153)     2.44e-02 (12788)   2.03e-02 (10645)   2.90e-04 (152)
degree-one, magnitude 20 and up  2.89e-04 (1061)    2.47e-02 (90586)   2.03e-02 (74387)   2.92e-04 (1072)
all, magnitude 20 and up         2.89e-04 (1214)    2.46e-02 (103374)  2.03e-02 (85032)   2.92e-04 (1224)
core, magnitude 40 and up        0                  3.76e-03 (1969)    3.68e-03 (1930)    0
degree-one, magnitude 40 and up  0                  0                  0                  0
all, magnitude 40 and up         0                  4.69e-04 (1969)    4.60e-04 (1930)    0
===============================  =================  =================  =================  =================

Frames with core bit errors (of 256)

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           31       239            191            31
2           1        17             7              1
3           1        17             7              1
5           1        17             7              1
10          1        17             7              1
50          1        17             7              1
==========  =======  =============  =============  =========

Core bit errors

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           31       906            407            32
2           1        18             8              1
3           1        18             8              1
5           1        18             8              1
10          1        18             8              1
50          1        18             8              1
==========  =======  =============  =============  =========

::

    frames with core bit errors after 50 iterations (frame: errors)
      revised: 192: 1
      first version: 5: 1, 25: 1, 87: 1, 98: 1, 113: 2, 131: 1, 140: 1, 143: 1, 158: 1, 183: 1, 192: 1, 205: 1, ...
      ``N = |q|^2``: 7: 1, 65: 1, 113: 2, 141: 1, 143: 1, 208: 1, 246: 1
      reference: 192: 1
    acceptance (revised against reference, wrong-sign shares over all LLRs, core and degree-one)
    PASS wrong sign, magnitude 20 and up: revised 2.89e-04 <= 1.5 x reference 2.92e-04 = 4.38e-04
    PASS wrong sign, magnitude 40 and up: revised 0.00e+00 <= 1e-05 (reference has none) = 1.00e-05
    PASS frames with core bit errors after 50 iterations: revised 1 <= reference 1 + 2

1.5 dB, 256 frames
~~~~~~~~~~~~~~~~~~

``python3 model/convergence.py --frames 256 --snr 1.5 --batch 64``

256 frames at 32 lanes, SNR 1.5 dB, σ² 46395.9 LSB², revised gain 4091 (0x0ffb), first-version gain 0x1800.

LLR magnitudes (quarter nats)

==============  =======  =============  =============  =========
mean magnitude  revised  first version  ``N = |q|^2``  reference
==============  =======  =============  =============  =========
core            12.41    17.25          23.44          12.41
degree-one      12.04    16.02          17.72          12.04
==============  =======  =============  =============  =========

Saturated LLRs

================  =======  =============  =============  =========
saturated         revised  first version  ``N = |q|^2``  reference
================  =======  =============  =============  =========
core at 127       0.000 %  0.005 %        0.291 %        0.000 %
degree-one at 31  5.548 %  12.942 %       27.861 %       5.552 %
================  =======  =============  =============  =========

Wrong-sign LLRs, share of the LLRs of each group (count)

===============================  =================  =================  =================  =================
wrong sign                       revised            first version      ``N = |q|^2``      reference
===============================  =================  =================  =================  =================
core, magnitude 1 and up         1.22e-01 (63898)   1.28e-01 (67044)   1.26e-01 (65961)   1.22e-01 (63906)
degree-one, magnitude 1 and up   1.22e-01 (446554)  1.28e-01 (468060)  1.26e-01 (460657)  1.22e-01 (446528)
all, magnitude 1 and up          1.22e-01 (510452)  1.28e-01 (535104)  1.26e-01 (526618)  1.22e-01 (510434)
core, magnitude 20 and up        4.65e-04 (244)     1.92e-02 (10056)   1.33e-02 (6982)    4.65e-04 (244)
degree-one, magnitude 20 and up  4.75e-04 (1743)    1.93e-02 (70829)   1.33e-02 (48755)   4.75e-04 (1745)
all, magnitude 20 and up         4.74e-04 (1987)    1.93e-02 (80885)   1.33e-02 (55737)   4.74e-04 (1989)
core, magnitude 40 and up        0                  3.32e-03 (1742)    2.05e-03 (1073)    0
degree-one, magnitude 40 and up  0                  0                  0                  0
all, magnitude 40 and up         0                  4.15e-04 (1742)    2.56e-04 (1073)    0
===============================  =================  =================  =================  =================

Frames with core bit errors (of 256)

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           1        23             5              1
2           0        3              1              0
3           0        3              1              0
5           0        3              1              0
10          0        3              1              0
50          0        3              1              0
==========  =======  =============  =============  =========

Core bit errors

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           1        24             5              1
2           0        3              1              0
3           0        3              1              0
5           0        3              1              0
10          0        3              1              0
50          0        3              1              0
==========  =======  =============  =============  =========

::

    frames with core bit errors after 50 iterations (frame: errors)
      revised: none
      first version: 98: 1, 113: 1, 246: 1
      ``N = |q|^2``: 7: 1
      reference: none
    acceptance (revised against reference, wrong-sign shares over all LLRs, core and degree-one)
    PASS wrong sign, magnitude 20 and up: revised 4.74e-04 <= 1.5 x reference 4.74e-04 = 7.11e-04
    PASS wrong sign, magnitude 40 and up: revised 0.00e+00 <= 1e-05 (reference has none) = 1.00e-05
    PASS frames with core bit errors after 50 iterations: revised 0 <= reference 0 + 2

Weak core vectors, 1.0 dB, 256 frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/convergence.py --frames 256 --weak --batch 64``

256 frames at 32 lanes, SNR 1.0 dB, weak core vectors, σ² 52057.1 LSB², revised gain 3646 (0x0e3e), first-version gain 0x1800.

LLR magnitudes (quarter nats)

==============  =======  =============  =============  =========
mean magnitude  revised  first version  ``N = |q|^2``  reference
==============  =======  =============  =============  =========
core            1.79     23.61          29.82          1.79
degree-one      11.02    15.63          17.20          11.03
==============  =======  =============  =============  =========

Saturated LLRs

================  =======  =============  =============  =========
saturated         revised  first version  ``N = |q|^2``  reference
================  =======  =============  =============  =========
core at 127       0.000 %  0.065 %        2.929 %        0.000 %
degree-one at 31  3.832 %  12.129 %       26.156 %       3.835 %
================  =======  =============  =============  =========

Wrong-sign LLRs, share of the LLRs of each group (count)

===============================  =================  =================  =================  =================
wrong sign                       revised            first version      ``N = |q|^2``      reference
===============================  =================  =================  =================  =================
core, magnitude 1 and up         3.02e-01 (158238)  3.87e-01 (202923)  3.84e-01 (201498)  3.02e-01 (158430)
degree-one, magnitude 1 and up   1.33e-01 (487828)  1.40e-01 (513289)  1.38e-01 (505356)  1.33e-01 (487814)
all, magnitude 1 and up          1.54e-01 (646066)  1.71e-01 (716212)  1.69e-01 (706854)  1.54e-01 (646244)
core, magnitude 20 and up        0                  1.75e-01 (91494)   1.68e-01 (88180)   0
degree-one, magnitude 20 and up  4.15e-04 (1522)    2.12e-02 (77760)   1.54e-02 (56386)   4.15e-04 (1522)
all, magnitude 20 and up         3.63e-04 (1522)    4.04e-02 (169254)  3.45e-02 (144566)  3.63e-04 (1522)
core, magnitude 40 and up        0                  5.67e-02 (29747)   8.19e-02 (42944)   0
degree-one, magnitude 40 and up  0                  0                  0                  0
all, magnitude 40 and up         0                  7.09e-03 (29747)   1.02e-02 (42944)   0
===============================  =================  =================  =================  =================

Frames with core bit errors (of 256)

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           256      256            256            256
2           49       256            256            60
3           2        256            256            1
5           1        250            252            1
10          1        242            246            1
50          1        242            246            1
==========  =======  =============  =============  =========

Core bit errors

==========  =======  =============  =============  =========
iterations  revised  first version  ``N = |q|^2``  reference
==========  =======  =============  =============  =========
1           106183   196607         193132         105404
2           722      191383         185960         561
3           11       194550         189217         1
5           1        222691         224040         1
10          1        239845         242025         1
50          1        244377         246625         1
==========  =======  =============  =============  =========

::

    frames with core bit errors after 50 iterations (frame: errors)
      revised: 192: 1
      first version: 0: 997, 1: 1000, 2: 1011, 3: 1042, 4: 1052, 5: 1021, 6: 998, 7: 974, 8: 1083, 9: 1019, 10: 987, 11: 1027, ...
      ``N = |q|^2``: 0: 1035, 1: 1016, 2: 1028, 3: 1052, 4: 1037, 5: 967, 6: 992, 7: 953, 8: 997, 9: 982, 10: 979, 11: 1001, ...
      reference: 192: 1
    acceptance (revised against reference, wrong-sign shares over all LLRs, core and degree-one)
    PASS wrong sign, magnitude 20 and up: revised 3.63e-04 <= 1.5 x reference 3.63e-04 = 5.44e-04
    PASS wrong sign, magnitude 40 and up: revised 0.00e+00 <= 1e-05 (reference has none) = 1.00e-05
    PASS frames with core bit errors after 50 iterations: revised 1 <= reference 1 + 2

Test cases
----------

``tests/cases/README`` lists every file and its format, and describes how weak0 and edge0 are
built. ``make cases`` regenerates the set, decodes every frame again from the written files
with ``check_cases.py``, and fails if the result differs from the committed files. The
committed set is for Z = 24, the lane count of the RTL (``LANES`` in ``model/gen_cases.py``),
and includes the code-3 table ``err_shift``. The generator prints the figures below for it.

.. list-table::
   :header-rows: 1

   * - frame
     - table
     - core LLRs 0 / ±1
     - core bit errors
   * - frame0
     - code
     - 44 / 56
     - 1 after 1 iteration, 0 after 5 and 50, 156 after 5 with G2
   * - frame1 to frame3
     - code
     - 61 / 97, 46 / 82, 42 / 98
     - 0 after 5
   * - s0
     - small
     - 44 / 117
     - 2 after 1, 50 and 500
   * - weak0
     - code
     - 301 / 518
     - 351 after 1, 0 after 5
   * - edge0
     - small
     - 801 / 395
     - 786 after 1, since the decisions follow the core LLRs' signs and not the bits

frame0 is the first seed from 1000 on whose decisions change between one and five iterations
and between the two gains (seed 1002), so that the iteration count and the gain can both be
seen in the decisions. The small table has one circulant a layer on column 9 l mod 64, so each
core bit has only seven checks. s0 keeps 2 wrong bits, which suits its use in resets and long
runs. edge0 places its core vectors at the front end's boundaries and clips its degree-one LLRs
on columns 60 to 63, as the README describes. ``check_cases.py`` prints the ten boundaries that
edge0 reaches and fails when one of them is missed. ``python3 model/gen_cases.py --lanes 32``
writes the Z = 32 set to ``build/model/cases_z32``.

Cycle model
-----------

``cycle_model.py`` runs the decoder pipeline one cycle at a time. Cycle numbers below count
from a circulant's message read, as in the specification.

.. list-table::
   :header-rows: 1

   * - cycle
     - step in the model
   * - 0 (even)
     - message read
   * - 1 (odd)
     - posterior read, unless the scoreboard marks the column
   * - 2
     - posterior word registered from the bank or from the bypass
   * - 3, 4
     - shifter, then Q registered
   * - 5 for the last edge
     - R = sat5(F_d-1) and P = Q + R, written from cycle 6 (five cycles after the read)
   * - from 5, every other cycle
     - one edge of the layer enters the backward and extrinsic unit, oldest layer first, one
       edge per cycle over all layers; its P is ready three cycles later

A posterior write issues in any cycle in which its bank is not read, one per cycle. A layer's
first write goes ahead of all other writes, and the others go in the order in which their data
appeared. Message writes take odd cycles from a queue. A read of a column with a pending write
takes the write data in cycle 2 if it exists by then, and otherwise holds the pipeline until it
does. A layer's first message read waits until the backward pass of the layer two before has
started its last edge, and the model asserts that no stack entry is overwritten before it is
read. It keeps the writes to one column in read order, and asserts that no message is read
again before it is written and that the pipeline does not hang.

``make cycles`` prints the test code over five iterations, then the sequences below. It fails
above 2.4 cycles per circulant on the test code or a return above 13 cycles on any of them.

.. list-table::
   :header-rows: 1

   * - layers
     - cycles per circulant
     - stack-half stalls
     - scoreboard stalls
     - worst return
   * - test code, 5 iterations
     - 2.297 (3,528 per iteration)
     - 2,276 cycles
     - 0
     - 5
   * - 8, 4, 4 without shared columns
     - 3.19 (51 cycles in all)
     - 8 cycles, third layer
     - 0
     - 5
   * - 8, 2 alternating, shared columns
     - 3.200
     - 708 cycles
     - 0
     - 5
   * - 8, 2 alternating, no shared columns
     - 3.200
     - 708 cycles
     - 0
     - 5
   * - 8, 1, 1, 8 alternating, shared where the rule allows
     - 2.778
     - 420 cycles
     - 0
     - 5
   * - small table
     - 3.000
     - 1,342 cycles in 3 iterations
     - 0
     - 5

The plan holds on the test code. Every stall there comes from the stack-half rule. Each
circulant by which a layer is shorter than the one before it costs just under two cycles (455
stall cycles an iteration against 256 such circulants). The scoreboard never stalls, because
the ordering rule puts a shared column at least second in the next layer, where its read meets
the previous layer's first write in the bypass (1,110 such reads in five iterations). Writes
wait 545 cycles in all for a read of their bank and 1,049 for the write port, but no read waits
for them. At most two posterior writes and four messages are queued.

A 200-iteration frame then takes 224 + 32,768 + 200 x 3,528 + 156 (the unload that the bench
measures at Z = 32, :doc:`plan`, Throughput) = 738,748 cycles, against 800,000.

Layer orders with large drops in degree miss 2.4, as the 8, 2 alternation shows. The smallest
change that we found is a third half in the edge stack (8 more Q and F entries a lane), with
the stack-half rule moved to the layer three before. ``python3 model/cycle_model.py --halves 3``
gives 2.034 cycles per circulant on the test code and 2.000 on the 8, 2 alternation, with a
worst return of 9 cycles.

Readings and hazards
--------------------

The following points are not spelled out in the specification. The model takes the reading
given here, and the RTL must match it.

- A column can have two pending writes, from consecutive layers, because the later layer reads
  it through the bypass before the earlier write issues. This happens 1,110 times in five
  iterations of the test code. The scoreboard mark must therefore be cleared only by the write
  of the latest read of the column (for example by keeping the circulant index of that read).
  A mark cleared by the older write lets the layer after next read a stale word.
- The model lets a read take the data of a write that exists but has not yet issued (a queued
  write). This never occurs with two stack halves and occurs 15 times with three.
- The return limit holds for tables that keep the ordering rule. Outside it, a layer's last
  read can wait for the bypass, and the return grows by that wait. Layers of 8 and 1 where the
  shared column is first in the later layer give 7 cycles, and where it is first in both layers
  21 cycles (``--sequence 8,1 --shared early``). The RTL assertion on the return can fire on
  such a well-formed table, so the testbench tables keep the rule.
- A stall that both the scoreboard and the stack-half rule cause is counted as a stack-half
  stall.

The cycle model has its own tests. They pin the timing of a single layer (writes 5, 7 and 9
cycles after the last read), the bypass of a shared column in second place, the wait of one in
first place or written last, the 8-cycle stack-half wait of 8, 4, 4, the bank-read wait of a
write, the first-write priority and the return limit on the sequences above. Two of them show
the assertions at work: with the stack-half rule switched off, 8, 4, 4 overwrites a stack
entry, and a column repeated within a layer ends in the deadlock assertion, which is the hang
of DR4. The nine cycle-model mutants above include a backward pass at one edge a cycle, the
stack rule applied to the previous layer, and a write port that ignores bank reads.

The limits were also seen to fail from the command line. ``--sequence 8,2`` exits with
``FAIL 3.203 cycles per circulant exceeds 2.4``, and ``--sequence 8,1 --shared early`` also
prints ``FAIL first-posterior return of 21 cycles exceeds 13``. A copy of the generator with
``GAIN2`` = 0x0180 writes eight files that differ from the committed set (frame0 moves to seed
1003), which is the difference that ``make cases`` fails on. ``check_cases.py`` exits 1 on a
copy of the cases with one decision digit and one expected error code changed.

Not modelled
------------

- The front end's timing (16-cycle slots, the division), the syndrome, load and unload phases,
  stream handshakes, back-pressure, the register port and resets. The cycle model covers only
  the decode phase, and iterations follow each other with no gap.
- The degree-one read one layer ahead, which is assumed never to stall.
- Table checks in the cycle model, which runs on well-formed tables only.
- Frame-number, framing and table-dropped bits of the status word, which the model packs from
  arguments but does not derive.
