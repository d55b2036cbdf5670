ldpc_dec specification
======================

``ldpc_dec`` decodes one reverse-reconciliation frame of a continuous-variable QKD link at a
time. A front end turns received quadratures and the far end's coefficients into
log-likelihood ratios (LLRs), a layered decoder runs a fixed number of iterations over a
quasi-cyclic multi-edge-type LDPC code, and the hard decisions of the core variables leave on a
stream. The block is hardened flat on ASAP7 at 1.0 GHz with nine fakeram7 macros. Ports and
registers are specified in :doc:`interface`, and the review findings are in :doc:`design_review`.

Sizes
-----

The circulant size Z equals the parameter ``LANES``, an even number from 24 to 32. Every
size below follows from it. The block is built at Z = 24: the first synthesis at 32 lanes gave
76,032 cells, well above the planned 48,000, so the smallest accepted lane count comes nearest
(runs/lanes.rst).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - at Z = 24
   * - core block-columns
     - 64
     - 64
   * - layers (block-rows), each with one degree-one block
     - 448
     - 448
   * - frame length
     - 512 Z bits (64 Z core, 448 Z degree-one)
     - 12,288
   * - core circulants in the table
     - 1 to 2,048 (the test code has 1,536)
     - 1,536
   * - core circulants in one layer
     - 1 to 8
     - 
   * - vectors per frame
     - 64 Z
     - 1,536
   * - syndrome beats
     - 3.5 Z
     - 84
   * - decision beats (then one status beat)
     - Z
     - 24
   * - iterations
     - 1 to 500, set by register
     - 

Code
----

Check t of layer l (t from 0 to Z-1) is connected to one degree-one variable, number
64 Z + l Z + t of the frame, and to one core variable for each core circulant of the layer.
A core circulant names a block-column c (0 to 63) and a shift s (0 to Z-1), and connects check
t to core variable c Z + ((t + s) mod Z). A layer's circulants are stored one after the other in
the code table, and the last one carries the end-of-layer mark. A table is well formed when every
layer has 1 to 8 circulants with distinct columns, every shift is below Z, and the table holds
exactly 448 end-of-layer marks, the last on its final entry.

The decoder is correct for any well-formed table. Its throughput figures assume the ordering
that the test code follows: within a layer, a column shared with the next layer comes last, and
a column shared with the previous layer does not come first. They hold for the test code's layer
degrees. A table that keeps the rule but whose layer degree drops sharply from one layer to the
next misses 2.4 cycles per circulant, since each circulant by which a layer is shorter than the
one before costs about two stall cycles of the edge stack (:doc:`model`, Cycle model): for layers
alternating 6 and 1, ``python3 model/cycle_model.py --sequence 6,1 --repeat 219`` gives 3.43, where
the model counts 2.297 on the test code and the RTL 2.13.

Number formats
--------------

All values are two's complement integers in units of a quarter nat. Every saturation is
symmetric, so that negation never overflows.

.. list-table::
   :header-rows: 1

   * - value
     - bits
     - range
   * - quadrature q, coefficient c
     - 12
     - -2048 to 2047
   * - core LLR, posterior P, variable-to-check Q
     - 8
     - -127 to 127
   * - degree-one LLR L1, forward total F
     - 6
     - -31 to 31
   * - check-to-variable message R
     - 5
     - -15 to 15

``sat_w(x)`` clips x to the range of width w. ``rnd(x, k)`` divides by 2^k and rounds half
away from zero: ``sign(x) * floor((|x| + 2^(k-1)) / 2^k)``.

Front end
---------

Each vector carries eight quadratures q0 to q7 and arrives together with eight coefficients c0
to c7 from the far end. The front end forms the octonion product p = c q (coefficients on the
left). The basis is e0 = 1 and e1 to e7, with ei ei = -1 for i > 0, and for each triple
(i, j, k) of the list below ei ej = ek, ej ek = ei, ek ei = ej, and the reversed products
negated.

    (1, 2, 3), (1, 4, 5), (1, 7, 6), (2, 4, 6), (2, 5, 7), (3, 4, 7), (3, 6, 5)

So p is the sum over i and j of ci qj (ei ej). Each pk is an exact 27-bit sum of eight 24-bit
products. Component k of vector v is variable 8 v + k of the frame. The first 8 Z vectors
therefore carry the core variables, column by column, and the rest the degree-one variables,
layer by layer. A degree-one LLR is stored negated when the syndrome bit of its check is 1.

The scaling below is revision 2. The first version divided by the quadratures' squared norm
instead, which left an error floor (R6 and FE1 in :doc:`design_review`).

Coefficient convention
~~~~~~~~~~~~~~~~~~~~~~

The far end holds its vector y in sample units, y = 256 x with x of unit variance per
component, and the code point u of the vector's eight bits, uk = (-1)^bk / sqrt(8), so that
``|u|`` = 1. For every vector it sends::

    c = K u y^-1 = K u conj(y) / |y|^2,   K = 2^18

with each component rounded half away from zero and saturated to ±2047. Octonions are
alternative, so (u y^-1) y = u. This gives c y = K u and ``|c|`` = K / ``|y|``.

K is capped by saturation. No component of c is larger than ``|c|``, so a component can
saturate only when ``|y|`` < K / 2047, about 128 LSB (``|x|`` < 0.5). About 9 vectors in a
million come that close to 0. With K = 2^19 the bound would be 256 LSB (``|x|`` < 1), reached
by about 1.8 vectors in a thousand. A smaller K leaves fewer bits in c, so M is known more
coarsely.

Scaling
~~~~~~~

The quadratures are q = y + n, with noise n of variance σ² LSB² per component. Left
multiplication by c scales every vector by ``|c|`` and keeps angles, so

    p = c q = K u + c n,

where c n is again isotropic, with variance M σ² per component and M = ``|c|^2``. Component
pk is K uk = ±K / sqrt(8) plus Gaussian noise of variance M σ², so its LLR is
2 K pk / (sqrt(8) σ² M) nats. In quarter nats

    LLRk = 8 K pk / (sqrt(8) σ² M) = pk G / (2^8 M),   G = 2^11 K / (sqrt(8) σ²).

The hardware forms this quotient from the coefficients and the gain G of ``NOISE_GAIN``:

- M = c0^2 + ... + c7^2.
- D = 65535 if G >= M (this covers M = 0), else floor(G 2^16 / M). D is computed by a 16-cycle
  restoring division, once per vector.
- The LLR of component k is ``sat_w(rnd(pk D, 24))``, with w = 8 for core variables and w = 6
  for degree-one variables.

rnd(pk D, 24) is pk G / (2^8 M), up to the truncation of D, rounded half away from zero. The
widths follow from the 12-bit inputs:

.. list-table::
   :header-rows: 1

   * - value
     - format
     - range
   * - ck
     - 12 bits, signed
     - ±2047 from the far end, -2048 accepted
   * - M
     - 26 bits, unsigned
     - up to 8 x 2047^2 = 33,521,672, and 2^25 with components of -2048
   * - G
     - 16 bits, unsigned
     - 0 to 65535
   * - D
     - 16 bits, unsigned
     - 0 to 65535
   * - pk
     - 27 bits, signed
     - up to 8 x 2048^2 = 2^25 in magnitude
   * - pk D
     - 42 bits, signed
     - below 2^41 in magnitude
   * - core LLR
     - 8 bits
     - clipped at ±127
   * - degree-one LLR
     - 6 bits
     - clipped at ±31

Noise gain
~~~~~~~~~~

``NOISE_GAIN`` holds G, 16 bits unsigned, and is latched at frame start. The register driver
computes it from the noise variance σ² of one quadrature in LSB²:

    G = round(2^11 K / (sqrt(8) σ²)) = round(189,812,531 / σ²)

The reset value is the operating point of the test cases, 1.0 dB at 256 LSB per unit of the
far end's component. The model computes G with ``gen_cases.noise_gain()``.

.. list-table::
   :header-rows: 1

   * - SNR, 10 log10(256^2 / σ²)
     - σ (LSB)
     - σ² (LSB²)
     - G
   * - 0 dB
     - 256.0
     - 65,536.0
     - 2896 (0x0B50)
   * - 1.0 dB
     - 228.2
     - 52,057.1
     - 3646 (0x0E3E), reset value
   * - 1.5 dB
     - 215.4
     - 46,395.9
     - 4091 (0x0FFB)

G fits its 16 bits for σ² >= 2,896.4 LSB² (σ >= 53.8 LSB, 13.5 dB at 256 LSB per unit). A
larger σ only makes G smaller, and the rounding of G moves every LLR by at most 0.5 / G of
its value (0.014% at the reset value).

Decoder
-------

The decoder runs layered sum-product decoding. For each iteration, and for each layer l in
table order with circulants k = 0 to d-1 (column ck, shift sk), every lane t computes:

1. Qk = sat8(P[ck][(t + sk) mod Z] - Rold[k]), where Rold is the message stored for the
   circulant, taken as 0 in the first iteration.
2. Forward totals: F0 = L1[l][t], and Fk+1 = Fk ⊞ Qk.
3. Backward totals: Bd-1 = Qd-1, and Bk = Qk ⊞ Bk+1.
4. Extrinsics: Ed-1 = Fd-1, and Ek = Fk ⊞ Bk+1 for k < d-1.
5. New message Rk = sat5(Ek), stored for the circulant.
6. New posterior P[ck][(t + sk) mod Z] = sat8(Qk + Rk).

The box-plus is exact forward-backward, with no box-minus anywhere. With integer operands a
and b::

    a ⊞ b = sgn(a) sgn(b) max(0, min(|a|, |b|) + f(|a| + |b|) - f(||a| - |b||))

where sgn(x) is -1 for x < 0 and +1 otherwise, and f is the correction table, f(x) =
round(4 ln(1 + exp(-x/4))) in quarter nats:

.. list-table::
   :header-rows: 1

   * - x
     - 0
     - 1
     - 2
     - 3
     - 4 to 8
     - 9 and above
   * - f(x)
     - 3
     - 2
     - 2
     - 2
     - 1
     - 0

The magnitude of a ⊞ b never exceeds ``min(|a|, |b|)``, so every forward total fits in 6 bits.
Posteriors start as the core LLRs. After the last iteration, the decision of core variable j is
1 when its posterior is negative and 0 otherwise. There is no early stop, so a frame's length
depends only on the table and the iteration count, within one cycle.

Memories
--------

All nine macros are single-port fakeram7 with one address and no write mask, behind wrapper
modules. Every write carries a whole word. A macro's read data is valid only in the cycle after
the read, and is registered there.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - address
     - word layout
   * - messages (``u_msg_mem``)
     - 5 x fakeram7_2048x39, ``g_macro[0..4]``
     - circulant index
     - bit t of macro m is bit m of lane t's message (t < Z); macro 0 bits 37:32 column,
       macro 1 bits 36:32 shift, macro 2 bit 32 end-of-layer mark; other bits 0
   * - posteriors (``u_post_mem``)
     - 2 x fakeram7_64x256, ``g_bank[0..1]``
     - bank c mod 2, address c / 2
     - bits 8t+7:8t hold the posterior of lane t, in the rotation of the column's last use
   * - degree-one (``u_deg1_mem``)
     - 2 x fakeram7_256x256, ``g_half[0..1]``
     - l / 2, half l mod 2
     - bits 6t+5:6t hold L1 of check (l, t) with the syndrome sign applied; bit 192+t holds the
       syndrome bit

The message word is rewritten with its own table fields at every decoder write, and a table
write through the register port writes zero messages. Posteriors are kept in the rotation of
their last use, so the decoder needs only one shifter. A 64-entry rotation table in
``dec_ctrl`` holds rot[c]. Lane t of column c's stored word holds P[c][(t + rot[c]) mod Z].
A read for shift s is rotated by (s - rot[c]) mod Z, and the written word has rotation s. The
front end writes rotation 0, and the unload rotates each column back by -rot[c].

Frame sequence
--------------

A frame starts when its first syndrome beat is accepted. In idle ``s_side_tready`` rises only
while ``CONTROL.ENABLE`` is 1, so ``ENABLE`` counts in the cycle before that beat.
``ITERATIONS``, ``NOISE_GAIN`` and ``CIRCULANTS`` are latched at the start. The frame runs four
phases, and the next frame can start as soon as the status beat has been accepted.

.. list-table::
   :header-rows: 1

   * - phase
     - what happens
     - cycles at Z = 24
   * - syndrome
     - 3.5 Z side beats are packed into 224 degree-one words of 2 Z syndrome bits each (LLR
       fields 0), one whole-word write per cycle; at Z = 32 ``s_side_tready`` is high every
       other cycle
     - 224 at least
   * - load
     - 64 Z vectors, each a sample beat and a coefficient beat taken in the same cycle, at most
       one per 16 cycles; core LLRs are packed into posterior words, degree-one LLRs into
       degree-one words by read-modify-write
     - 24,576
   * - decode
     - the latched number of iterations over the latched number of circulants
     - 5 x 2.4 x 1,536 at most
   * - unload
     - each column read, rotated back and reduced to sign bits, packed into Z decision beats of
       64 bits, then the status beat with ``tlast``
     - 153 from the first decision beat to the acceptance of the status beat, with
       ``m_dec_tready`` high

Table errors
------------

``dec_ctrl`` checks each circulant as it reads it in the decode phase. The first error in table
order ends the frame: no further reads are issued, the pipeline drains, the decision beats
carry zeros, and the status beat gives the code and the layer (the number of end-of-layer marks
before the offending circulant). Codes are checked in the order of the table, and the lowest
code that holds on a circulant is reported. The next frame decodes normally.

.. list-table::
   :header-rows: 1

   * - code
     - error
     - found at
   * - 0
     - none
     - 
   * - 1
     - a column repeated within a layer
     - the repeating circulant
   * - 2
     - a layer with more than 8 core circulants
     - the ninth circulant of the layer
   * - 3
     - a shift of Z or more
     - that circulant
   * - 4
     - ``CIRCULANTS`` is 0 or above 2,048, a 449th end-of-layer mark, or a final entry without
       the mark or with fewer than 448 marks
     - frame start (layer field 0), the mark, or the final entry

Decoder pipeline
----------------

Each core circulant costs one message read, one message write, one posterior read and one
posterior write, so the floor is 2.0 cycles per circulant. Message reads use even cycles and
message writes odd cycles. Posterior reads use odd cycles. A posterior write can issue in any
cycle in which its bank is not read, so the two banks take up to one write per cycle. Cycle
numbers below count from a circulant's message read.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - message read of circulant i
   * - 1
     - table fields and old messages registered, posterior read of column c issued
   * - 2
     - posterior word through the bank mux, registered (or taken from the bypass)
   * - 3
     - shifter, rotation (s - rot[c]) mod Z, registered
   * - 4
     - Q = sat8(P - Rold), registered and pushed on the edge stack with the forward total
   * - 5, 6
     - forward box-plus F = F ⊞ Q, a two-stage pipeline, so the forward loop takes two cycles

Each layer's forward total starts from its degree-one LLR, read one layer ahead. The lane keeps
an edge stack of two halves of 8 entries (Q and F), one half per layer in flight. After a
layer's last Q the edges leave in reverse order. The backward and extrinsic box-plus units are
two-stage pipelines, and the backward passes of two layers interleave on alternate cycles, so
the extrinsic pass reaches one edge per cycle. The layer's last-read column is written first,
about five cycles after its posterior read. Each layer's first posterior write goes ahead of
older layers' remaining writes. New messages wait in a queue for their odd write slots, since a
circulant's message is not read again until the next iteration.

Three rules keep the pipeline correct and hold the latency limit.

- Column scoreboard. A 64-bit scoreboard marks each column with a posterior write pending. A
  posterior read of a marked column waits until the write's data exists. When that data is
  produced while the read is waiting, it is forwarded from the write register into the
  posterior word register (the bypass), so the read needs no second memory access.
- Stack halves. A layer's first message read waits until the backward pass of the layer two
  before it has started its last edge, because that layer's half of the edge stack is the one
  it will overwrite.
- Return latency. A layer's first posterior write issues at most 13 cycles after its last
  posterior read, whatever the sizes of the layers before it, for every table that follows the
  ordering rule. An assertion in the RTL checks this in every simulation. A table outside the
  rule still decodes correctly, but a layer whose shared column comes first can return later
  (the cycle model gives 21 cycles for alternating layers of 8 and 1 with the shared column
  first in both).

A write that meets a read of its own bank waits one cycle. These waits, the scoreboard waits
and the stack-half waits are the only stalls, and all of them are counted in the throughput.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - phase
     - cycles at Z = 32
     - cycles at Z = 24
   * - syndrome
     - 224
     - 224
   * - load
     - 32,768
     - 24,576
   * - decode, 200 iterations x 1,536 circulants x 2.4
     - 737,280
     - 737,280
   * - unload, first decision beat to status acceptance with ``m_dec_tready`` high
     - 156
     - 153
   * - total, against 800,000
     - 770,428
     - 762,233

The unload figures are the bench's workload run (each frame's first decision beat to its status
acceptance, from the run's ``INFO frame`` lines); the one at Z = 32 is that run with ``LANES`` 32
and the cases that ``model/gen_cases.py --lanes 32`` writes.

The requirement is at most 2.4 cycles per core circulant per iteration, stalls included, and a
200-iteration frame within 800,000 cycles. The testbench's workload run decodes back-to-back
frames at 5 iterations and prints ``FIGURE iteration_cycles``, ``FIGURE iterations`` and
``FIGURE frame_cycles`` (frame start to the next frame start). Cycles per circulant are then
iteration_cycles / 1536, and the 200-iteration frame is frame_cycles + (200 - iterations) x
iteration_cycles.

Clocks and resets
-----------------

``clk`` (1.0 GHz) drives all logic except the register port's handshake and capture logic,
which runs on ``clk_reg`` (200 MHz, asynchronous). Integrated clock gates (ICGx1_ASAP7_75t_R,
in a wrapper) sit in front of the front end, the lanes and shifter, and the output packer. Their
test enable is ``scan_en``, and a core reset forces every functional gate open, so that gated
flops see their synchronous reset.

Each reset enters through a synchronizer with asynchronous assertion and synchronous release,
bypassed when ``test_mode`` is 1. Two further plain flops of the receiving clock follow it
before the reset reaches synchronous-reset logic or a clock-gate enable, so both edges of the
internal reset are timed. Flops outside the synchronizers use synchronous reset or none, since
ASAP7 has no scan flop with an asynchronous reset. The stream ready outputs and ``reg_ack`` are
also forced low by the asynchronous stage, so no port accepts a transfer while the logic behind
it is in reset.

The register handshake is described in :doc:`interface`. The request is captured in a
``clk_reg`` flop at the port and crosses into ``clk`` through a two-flop synchronizer. The
address, write flag and write data are captured in ``clk_reg`` flops beside it and are held
stable by the protocol while the request is high, so they cross as qualified data with a
maximum delay shorter than the synchronizer's latency. The acknowledge crosses back through a
two-flop synchronizer in ``clk_reg``, and the read data, stable while the acknowledge is high,
is captured in ``clk_reg`` flops.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and 8 ``clk_reg`` cycles, both clocks running
     - every ``clk`` flop (registers to their reset values, the frame abandoned, streams not
       ready, no decision beat valid) and the ``clk_reg`` side's acknowledge and read-data
       flops; the code table in the message macros is kept
   * - ``rst_reg_n`` alone
     - 16 ``clk`` cycles and 8 ``clk_reg`` cycles, both clocks running
     - the ``clk_reg`` capture, synchronizer and acknowledge flops, and the ``clk`` side's half
       of the handshake; registers, the table and a frame in progress are kept

An access cut by either reset is not acknowledged while that reset is asserted. If ``reg_req``
is still high after both resets have been released, the access is performed as a new one and
acknowledged. Every register access is safe to repeat. The block is ready for a new transfer on
each port within 8 cycles of its clock after its reset is released.

Clock tree
----------

``clk`` reaches two kinds of sink: registers on the free clock and registers behind exactly
one clock gate. The front end, the output packer, the memories' wrappers, ``dec_ctrl``'s
stores and every lane register are gated once. Each lane has its own gate for the registers
without an enable, and the lane enable is ANDed into the broadcast entry enables in
``dec_core``, so no register sits behind two gates (:doc:`decoder`). The tree is our own
(``flow/lib/clock_tree.tcl``), built on the placed design, and the clock wires are estimated
with the clock RC fitted to an extraction (``flow/ldpc_dec/rc.tcl``) and routed on M4 to M7.

Stage table
~~~~~~~~~~~

The tree is built to equal delay rather than to an equal count of cells. Its settings come
from the delay of one stage at SS on the fitted clock RC, read on placement estimates of small
netlists by ``scripts/clock_stage_table.tcl`` (``make clock-stage-table``; the full table is
runs/clock_stage_table.txt). Delay and slew in ps:

.. list-table::
   :header-rows: 1

   * - repeater stage, input to the next input
     - 30 um
     - 50 um
     - 70 um
     - 90 um
     - 110 um
   * - BUFx12f
     - 25.5 / 20.4
     - 34.9 / 36.5
     - 45.9 / 58.4
     - 59.3 / 86.6
     - 74.0 / 120.8
   * - BUFx16f
     - 27.6 / 19.3
     - 37.1 / 35.0
     - 48.6 / 56.9
     - 62.2 / 84.9
     - 77.1 / 118.8
   * - BUFx24
     - 32.1 / 19.6
     - 41.5 / 34.3
     - 53.4 / 55.5
     - 67.8 / 83.0
     - 83.2 / 116.4

.. list-table::
   :header-rows: 1

   * - last stage, to the latest of N registers over 16 um
     - N = 4
     - 8
     - 12
     - 16
     - 24
   * - ICGx3
     - 37.1 / 36.1
     - 42.7 / 48.9
     - 47.7 / 59.7
     - 55.8 / 78.0
     - 65.9 / 101.2
   * - ICGx5
     - 37.2 / 27.0
     - 41.0 / 34.6
     - 44.4 / 41.1
     - 49.5 / 51.7
     - 56.0 / 65.9
   * - BUFx4f
     - 25.1 / 23.1
     - 28.5 / 30.5
     - 31.4 / 36.9
     - 36.3 / 48.3
     - 42.6 / 62.4
   * - BUFx6f
     - 22.0 / 17.3
     - 24.3 / 22.3
     - 26.4 / 26.7
     - 29.8 / 34.3
     - 34.0 / 44.0

What the table sets:

- A repeater stage costs 0.66 ps/um at 70 um with a BUFx12f, the cheapest driver in the table
  (BUFx16f 0.69, BUFx24 0.76), but its slew passes 58 ps there. Repeaters are BUFx12f and
  stand every 60 um at most, so that the slew stays under the limit at SS.
- A clock gate costs 37 ps even with four registers. A gate with 24 registers took 56 ps and
  gave 66 ps of slew, a leaf buffer 25 ps: the probe's second cause. Gates now drive at most 12
  registers within 20 um (ICGx5: 44 ps), leaf buffers 20 free registers within 20 um
  (BUFx6f: 31 ps), and the balance below slows the early ones.
- Each stage above the last costs 30 to 45 ps, so an insertion of 350 ps allows about nine
  cells from the port. The clk pin moves to the notch corner, within 60 um of the sinks' box
  center where the root stands, and the port drives the root directly: the two port repeaters
  of the earlier trees are gone. The stage count is then set by the levels: a level costs a
  node and its repeaters, and a tap that drove its sinks directly saved one stage only where
  the balance could not pad the others to match (runs/clock_tree_equal.rst).

Structure
~~~~~~~~~

- Every register sits exactly one cell below the tree, a clock gate or a leaf buffer. A gate
  with more than 12 registers, or with registers spread over more than 20 um, is cloned, one
  clone for each cluster of its registers, placed at the cluster and sized to its load (ICGx3
  to ICGx5).
- An H-tree of three levels feeds the gates and leaf buffers. Each node, a BUFx16f, sits at the
  center of its sinks' bounding box and drives the four quarters that this point cuts its box
  into; two regroup passes then move each sink to the quarter whose center lies nearest, so
  that sinks beside a node are not served from the far side of it. Every branch of a level
  gets the same number of BUFx12f repeaters, enough that no wire runs more than 60 um. Every
  tap of the last level gathers its gates and leaf buffers in clusters of 16 within 30 um,
  each with a BUFx16f, so that every register sees the same depth: the root, two repeaters,
  a level-1 node, a repeater, a level-2 node, the tap, the cluster buffer and the gate or leaf
  buffer, nine cells from the port.
- A branch's repeaters follow whichever L, horizontal or vertical first, keeps them nearer
  their points once they are moved clear of the macros (the probe's route-around variant).
- ``clk_reg`` gets an H-tree of two levels over its leaf buffers. Its port feed starts with a
  BUFx16f at the pin and repeats every 40 um.

Balance
~~~~~~~

The probe's first cause was a level whose branches have the same count of cells over
different lengths. The tree is now balanced to equal arrival on placement estimates at SS by
driver size, never by added cells: each pass reads every register's arrival and walks the
tree from the port down, and a cell whose latest register is earlier than the tree's latest
by more than 8 ps steps down one master of its kind (BUFx24 down to BUFx2, ICGx5 down to
ICGx1) while its latest register stays at or before the tree's latest and the slew at every
pin that it drives stays under 50 ps. A cell that changed leaves its subtree to the next pass;
there are at most eight. The SRAM taps follow, each from a driver that the balance left at
BUFx8 or stronger.

Budget
~~~~~~

The targets below come from the timing budget, and ``make check-clocks`` holds the built tree
to them at every corner and mode on the final design.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - limit
     - from
   * - insertion of ``clk`` at SS, latest register
     - 300 ps
     - 350 ps
     - on-chip variation: 5% on the part of two clock paths that they do not share costs a
       setup path about 2 x 0.05 x 250 ps, and the port budgets shift with the insertion
   * - register skew of each clock
     - 40 ps
     - 60 ps
     - the port band of 50 ps around the mean at every corner, and hold: a flop's
       clock-to-output at FF (about 25 ps) covers the skew of a short path with no buffer
   * - slew at every pin of the tree (buffers, gates, clock pins), every corner
     - 50 ps
     - 60 ps
     - sign-off's limit on clock pins at TT, held at SS too, since the tree is built to
       meet it at the slow corner
   * - SRAM lead on the registers' mean
     - 50 ps
     - 20 to 80 ps
     - the fakeram inputs' hold at FF (about 60 ps)

With two levels (route-4) the tree builder needed 290 ps of delay buffers ahead of the free
registers, insertion was 470 to 530 ps at SS and the skew 113 ps, and hold repair added 5,254
buffers. With one level (T3) the builder still strung delay buffers on both sides, the routed
insertion was 602 ps at the latest register and the skew 162 ps at SS, and hold repair added
14,561 buffers (runs/clock_tree_levels.rst). On the same placement, the tree above brings the
registers' mean at SS to 375 ps and the tree stage's hold buffers to 8,041, on estimates. Its
skew is still 172 ps, since the front end's registers come out about 100 ps after the lane
block's. After routing, in the clean build R1, the registers' mean at SS was 349 ps, the latest
413 ps and the skew 119 ps, and hold repair added 9,297 buffers in all (runs/clock_tree_own.rst,
runs/release.rst). With the nodes at the centers of their boxes (the clean build C1), the mean
at SS rose to 409 ps, the latest register to 458 ps, and the skew stayed at 120 ps, while the
port registers came within 40 ps of the mean and the SRAM leads within 39 to 79 ps
(runs/clock_tree_center.rst). The clean build C4 of the same tree read 410 ps, 460 ps and 117 ps
(runs/closure_C3.rst). Neither tree meets this budget. A probe on C1's placement traces the skew
to branches of one level that carry the same number of repeaters over different lengths, and to
the last stage, where a gate takes about twice a leaf buffer's delay (runs/clock_tree_probe.rst).
The tree above, built to equal delay from the stage table, addresses both causes. On the probe
it read 41 ps of skew and 385 ps at the latest register at SS. After routing, in the clean
build C6 of 061284f (with BUFx24 nodes, read on its first eco round), it read 82.5 ps of skew at
SS, 53.2 ps at TT and 39.9 ps at FF, and 395.7 ps at the latest register: the routed wires made
the slowed early branches faster again, and the insertion is set by the nine cells that every
register shares. The same balance run on the routed wires brought the skew at SS to 49.8 ps in a
probe, and the eco rounds now repeat it on the extracted wires: one round on C6's routed
database read 51.3, 37.5 and 36.0 ps of skew at SS, TT and FF (runs/clock_tree_equal.rst).
The insertion, 396.7 ps, still misses the budget. In the clean builds C9 (696edb6) and C10
(5bf2353), on their final designs, the skew read 45.4 / 39.7 / 38.9 ps and 50.2 / 46.5 / 45.4 ps at
SS / TT / FF, within the limit at every corner, and the latest register 384.8 and 388.3 ps at SS.
Both miss the budget on the insertion, on two SRAM leads at FF (12.1 and 18.1 ps in C9) and on
one pin's slew (61.2 and 61.0 ps at SS) (runs/clock_tree_equal.rst, Clean builds C9 and C10).
The clean build C12 (eeb6e53), with a closing eco round that leaves the tree alone, passed
sign-off and is release 1.1. It reads the same tree as C10: skew 50.3 / 46.5 / 45.4 ps at SS /
TT / FF, the latest register at 388.3 ps at SS, SRAM leads of 13.1 and 18.6 ps at FF and 61.1 ps
of slew at one gate clone's clock pin at SS (runs/clock_tree_equal.rst, Clean build C12).
The clean build C13 (1da158a), which orders the chains along the tree and adds the Vt recovery
stage, passed sign-off and is release 1.2. Its tree stage builds C12's tree, and the eco rounds'
balance then gives skew 58.5 / 47.6 / 43.8 ps, the latest register at 396.9 ps at SS, SRAM leads
of 22.0 to 37.1 ps at FF, inside the window, and 66.7 ps of slew at the same gate clone's clock
pin at SS (runs/recovery.rst, Clean build C13).
The clean build C19 (9e86fdc), with revision 2 of the front end, the limit repair stage and its
skew trim, passed sign-off and is release 2.0. Its eco rounds' balance left register skew of 62.2
ps at SS (C15, the same build without the trim); the trim's six swaps give 53.5 / 48.6 / 48.2 ps at SS /
TT / FF, with the latest register at 394.2 ps at SS, five SRAM leads of 15.5 to 19.6 ps
at FF, under the window, and 78.2 ps of slew at a gate clone's clock pin at SS, from the wire
between a BUFx24 cluster buffer and its far clones (runs/frontend_rev2.rst, The clock skew trim
and Clean build C19).

Steps
~~~~~

Two steps follow the tree.

- The nine SRAM clock pins are taken off before the tree is built. Once the tree is balanced,
  each gets a buffer beside it and a string of three repeaters from a buffer of BUFx8 or
  stronger in the tree of its own clock net, aiming at 50 ps ahead of the registers' mean,
  which gives the read paths that time; three passes correct each choice by the delay that
  the pass before measured.
- After routing, each eco round that balances the clock sizes every SRAM's tap string, one master
  at a time, to bring its lead inside 20 to 80 ps at SS and FF (``macro_tap_trim``); a stronger
  master makes no tap measurably earlier, so the trim only takes back leads that came out over
  the window. The closing eco round leaves the tree alone.
- The limit repair stage after the closing round trims the skew on its extraction: a register
  more than 55 ps (the 60 ps budget less 5 ps of margin) before the tree's latest gets the tree
  cell above it, or one of that cell's two parents, swapped in place to its RVT twin, which has
  the same outline and pins, so no wire changes; a swap stays only if no register under the cell
  becomes later than the tree's latest and the cell's driven slew stays within 45 ps, and a cell
  with an SRAM tap below it keeps its master (flow/ldpc_dec/limits.tcl, trim_clock_skew).
- Every scan chain keeps its flops and is reordered by clock arrival, latest first, in buckets
  of 20 ps, so a shift never passes to a flop clocked later by more than a bucket and the
  chains need no hold buffers for the tree's skew.

The constraints are read again once the tree is built, so the port budgets count from the mean
arrival of the registers that the ports reach.

Floorplan
---------

The outline is an L: the bounding box is 1.3 wide to 1 high, and the north-east quarter is cut
away for the privacy-amplification engine. The core is sized for 52% utilization (cells, taps
and macros over the L-shaped core). The netlist frozen at RTL freeze sets the size (a core
height of 267.3 um and a die of 356.184 x 275.940 um), and later netlists keep it.

- West arm. The five message macros stand side by side, flush with the west and south core
  edges, with pins facing east. Bit t of every macro belongs to lane t, so a lane's read pins lie
  at one height in all five macros.
- Lane block. Each lane and its shifter bits occupy one horizontal band, stacked in lane order
  from the south edge, east of the message macros. Every register whose name contains
  ``g_lane[t].`` (the lane ``g_lane[t].u_lane``, the shifter's ``u_shifter.g_lane[t]`` and the
  message wrapper's ``u_msg_mem.g_lane[t]``) is placed in band t by the slice script.
- ``dec_ctrl`` sits east of the macros' address pins, between the lane block and the notch.
- North-west quarter, above the message macros: the front end, beside the sample pins on the
  west edge.
- South arm, east of the lane block: the two posterior banks with pins facing west and the bank
  mux beside them, then the degree-one pair, with ``fe_pack`` between them. The side-information
  and register pins lie on the south edge below them, with the register port and file.
- The output packer sits at the notch's inner corner, with the decision pins on the notch's
  inner edges.
- Macros keep 4 um halos. Signals route on M1 to M7, and the power grid has M1 and M2 rails,
  M5 and M6 straps, M5 straps over the macros' supply pins and an M8 and M9 mesh with the
  block's supply pins on M9. Static drop must stay under 3% per rail with 3 mW per message macro
  and 2 mW per other macro.

RTL freeze
----------

The RTL is frozen at commit 381f50e, after the first pass to GDS and through the whole
sign-off run, which called for no RTL change. From there an RTL change needs a reason from a
report, a review finding or a failing test. The synthesized cells and area at freeze are in
``runs/rtl_freeze.rst``. Revision 2 of the front-end scaling is such a change, for R6:
``fe_norm`` squares the coefficients instead of the quadratures, and ``NOISE_GAIN`` resets to
0x0E3E.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``smp_in``, ``side_in``
     - stream skid buffers, syndrome packing and coefficient sequencing
   * - ``fe_oct``
     - octonion product with four 12 x 12 multipliers over the 16-cycle slot
   * - ``fe_norm``, ``fe_scale``
     - squared norm of the coefficients, 16-cycle division of gain over norm, eight rounded
       scalings per vector
   * - ``fe_pack``
     - core LLRs into posterior words, degree-one LLRs into degree-one words with the syndrome
       sign applied
   * - ``reg_port``, ``reg_file``
     - handshake capture and synchronizers, registers and code-table access
   * - ``dec_ctrl``
     - iteration, layer and circulant sequencing, memory slots, write priority, column
       scoreboard, rotation table and table checks
   * - ``shifter``
     - cyclic rotation of Z lanes of 8 bits by any amount mod Z, registered
   * - ``lane`` x Z
     - Q = P - R, check node with forward box-plus, edge stack and backward box-plus,
       P = Q + R, message queue
   * - ``dec_out``
     - decision packing and the status beat
   * - wrappers
     - macros with their input registers and bank mux, clock gates, reset synchronizers
