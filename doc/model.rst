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
     - the unit tests rerun on 45 deliberately wrong models
     - ``make model-mutants``
   * - ``model/gen_cases.py``
     - test code, small table, frames, expected decisions, malformed tables
     - ``make cases``
   * - ``model/check_cases.py``
     - decodes ``tests/cases`` from its files as the testbench reads them
     - ``make cases``
   * - ``model/convergence.py``
     - core bit errors of the test code against the iteration count
     - ``python3 model/convergence.py``
   * - ``model/cycle_model.py``
     - cycle count of the decoder pipeline
     - ``make cycles``

Model
-----

The front end forms the octonion product p = c q from a multiplication table built from the
seven triples of the specification, the squared norm N, the divisor D and the rounded and
saturated LLRs, all in 64-bit integers. The decoder keeps the posteriors as a (64, Z) array in
the unrotated order P[c][j], so the rotation table of ``dec_ctrl`` is not modelled. This is
enough because the rotation changes only where a value is stored, never its value. Every lane
of a circulant is computed at once, and a leading batch axis lets the convergence runs decode
many frames together.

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

``make model-test`` runs the 29 tests of the model below and the 12 tests of the cycle model
(see the cycle model section), in under a second.

.. list-table::
   :header-rows: 1

   * - group
     - what is checked
   * - number formats
     - rnd() rounds half away from zero at k = 1, 2 and 24, sat() is symmetric for 8, 6 and 5
       bits, and full-scale LLRs saturate to +127 and -127
   * - octonions
     - e_i e_j for every triple and its rotations and reversals, e_i e_i = -1, every row and
       column of the table is a permutation, the norm of a product is the product of the
       norms (exactly, for 2,000 random 12-bit pairs), and c x = 2047 ``|x|`` u for the channel's
       coefficients
   * - front end
     - D at G = N, G = N - 1, N = 0 and an inexact quotient, coefficients on the left, the
       frame layout of core and degree-one variables, the syndrome sign
   * - box-plus
     - the table f against round(4 ln(1 + exp(-x/4))), worked examples, symmetry, the bound by
       the weaker operand, and a distance of at most 1.5 from the exact box-plus
   * - weak edge (DR1)
     - a layer with L1 = 12 and Q = 9, w, -14, 20 for w = 0, 1 and -1
   * - decoder
     - the second iteration subtracts the stored message, Q and P saturate, the shift runs in
       the direction (t + s) mod Z, decision packing
   * - reference
     - three iterations of a random 448-layer table at Z = 6 against a plain loop over checks
       written from the specification, and a batch of two frames against each frame alone
   * - frames and tables
     - zero decisions and 0 iterations on a table error, status word packing, every table error
       code and layer, and the lowest code winning

The weak-edge test compares the message of the edge with w against the direct box-plus of the
other edges in the same grouping, (L1 ⊞ 9) ⊞ (-14 ⊞ 20). It gets -6 whatever w is, within 1.5
of the exact value. The serial total of the layer, which a box-minus decoder would start from,
is 0 for w = 0 and ∓1 for w = ±1, so no box-minus can recover -6 from it.
A second test shows that the strong edges see the weak one: with w = 0 all their messages are 0.

Every test has been seen to fail. ``make model-mutants`` copies both models to
``build/model/mutants``, applies one wrong change at a time (36 to the model, from rounding half
down to a layer field moved to bit 31, and 9 to the cycle model), and reruns both test files
on each copy. It fails unless every mutant fails at least one test and every test fails on at
least one mutant. Its last run ended with::

    45 mutants, 45 caught; 41 tests, 41 seen to fail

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

A frame is made as follows.

1. Random bits b for all 512 Z variables, and the syndrome bit of each check as the XOR of its
   degree-one bit and its core bits.
2. Per vector, Bob's Gaussian x (8 components of unit variance) and u_k = (-1)^b / sqrt(8)
   for the vector's bits.
3. ``c = round(2047 u conj(x) / |x|)``, so that ``c x = 2047 |x| u``.
4. Alice's quadratures q = round(256 (x + n)), clipped to 12 bits, with Gaussian noise n of
   variance 10^(-SNR/10).

We use SNR = 1.0 dB and G = 0x1800. At this point the core LLRs have a mean magnitude of 16.8
(1.5% zero, under 0.01% saturated) and the degree-one LLRs 15.6 (12% saturated). No
quadrature was clipped in 20 frames. The second gain G2 = 0x0400 scales every LLR by 1/6.

Convergence
-----------

``python3 model/convergence.py --frames 128`` decodes 128 frames of the test code that are not
in ``tests/cases`` (262,144 core bits, 38,649 of them with a wrong LLR sign).

.. list-table::
   :header-rows: 1

   * - iterations
     - 1
     - 2
     - 3
     - 5
     - 10
     - 50
   * - frames with core bit errors
     - 36
     - 3
     - 3
     - 3
     - 3
     - 3
   * - core bit errors
     - 48
     - 4
     - 4
     - 4
     - 4
     - 4

Frames converge in two iterations, but about one frame in 40 keeps one or two wrong bits for
ever. The same run gives 2 such frames of 128 at 1.5 dB (``--snr 1.5``) and 1 at 1.0 dB with
G = 0x1000 (``--gain 0x1000``), so the floor moves little with the SNR or the gain.

The floor comes from the front end's weighting. It divides by N, so a vector with a small norm
gets large LLRs, while its bits are the least reliable ones because ``|x|`` is small too. The
likelihood ratio grows with ``|x|`` instead. ``--norm-weighted`` replaces the front end by
floating-point LLRs ``8 |q| p_k / (sqrt(8) σ²)``, with q and p divided by their scale factors
and ``|q|`` standing in for Bob's ``|x|``, rounded and saturated in the same way. With those,
none of the same 128 frames keeps an error from two iterations on, at 1.0 dB or at 0 dB. The
test frames in ``tests/cases`` all reach b, and the model follows the specification, but the
scaling deserves a second look before the block is used on a link.

With ``--weak`` the core coefficients are scaled by 1/16 as in ``weak0``. Then 26% of the core
LLRs are 0 and their mean magnitude is 1.0. All 32 frames of that run have 886 core bit errors
in total after one iteration and none after two.

Test cases
----------

``tests/cases/README`` lists every file and its format. ``make cases`` regenerates the set,
decodes every frame again from the written files with ``check_cases.py``, and fails if the
result differs from the committed files. The committed set is for Z = 24, the lane count of
the RTL (``LANES`` in ``model/gen_cases.py``), and adds the code-3 table ``err_shift``. The
figures below were printed by the generator for the Z = 32 set, written before the lane count
was chosen. At Z = 24 the generator prints 17 / 47 zero and ±1 core LLRs for frame0 with 2 core
bit errors after 1 iteration and 0 after 5, 7 errors for s0 at every count, and 428 / 735 for
weak0 with 19 errors after 1 iteration and 0 after 5.

.. list-table::
   :header-rows: 1

   * - frame
     - table
     - core LLRs 0 / ±1
     - core bit errors
   * - frame0
     - code
     - 24 / 63
     - 1 after 1 iteration, 0 after 5 and 50, 1 after 5 with G2
   * - frame1 to frame3
     - code
     - 37 / 71, 17 / 72, 28 / 55
     - 0 after 5
   * - s0
     - small
     - 26 / 56
     - 12 after 1, 50 and 500
   * - weak0
     - code
     - 542 / 1040
     - 36 after 1, 0 after 5

Frame 0 is the first seed from 1000 on whose decisions change between one and five iterations
and between the two gains (seed 1035), so that the iteration count and the gain can both be
seen in the decisions. The small table has one circulant a layer on column 9 l mod 64, so each
core bit has only seven checks. s0 keeps 12 wrong bits, which suits its use in resets and long
runs. ``python3 model/gen_cases.py --lanes 32`` writes the Z = 32 set to
``build/model/cases_z32``.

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

A 200-iteration frame then takes 224 + 32,768 + 200 x 3,528 + about 100 = 738,692 cycles,
against 800,000.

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
prints ``FAIL first-posterior return of 21 cycles exceeds 13``. Changing ``GAIN2`` in the
generator made ``make cases`` fail on eight changed files, and ``check_cases.py`` failed on a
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
