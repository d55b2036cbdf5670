Decoder microarchitecture
=========================

``dec_core`` runs the decode and unload phases of a frame and owns the message, posterior and
degree-one memories in every phase. ``dec_ctrl`` holds every counter, pointer and valid bit.
The lanes, the shifter and the memory wrappers are datapath, steered by one-hot selects and
clock-gate enables that are the same for all lanes. This note records how the pipeline of
:doc:`plan` was built and where we had to choose.

Slots and pipeline
------------------

A free-running ``slot`` bit splits the edges into read edges and write edges. Message reads
and posterior reads happen only at read edges and message writes at write edges. Cycle
numbers below count edges from a circulant's message read.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - message read of circulant i (read edge)
   * - 1
     - fields into the wrapper's field register, old messages into the per-lane read registers
       (S1)
   * - R = 2 or later
     - posterior read (read edge) once the table checks, the scoreboard and the posterior queue
       allow it, ``rot[c]`` updated
   * - R+1
     - posterior word register, from bank 0, bank 1 or the write register (bypass)
   * - R+2
     - shifter register, rotation (s - rot[c]) mod Z
   * - R+3
     - Q = sat8(P - Rold) in ``q_reg``
   * - R+4
     - Q and F pushed on the edge stack, or for the last edge of a layer its posterior write
       loaded into the write register
   * - R+5
     - forward total F updated (two-stage box-plus at R+4 and R+5)

The posterior read comes one edge later than in the plan's table. The column comes out of the
message macro, and driving the posterior address from the macro output would break the rule
that macro outputs go straight into registers. The extra edge costs no throughput, since the
posterior read of circulant i and the message read of circulant i+1 share a read edge, and it
does not count in the return latency, which starts at the posterior read.

The floor is therefore two cycles per circulant. A posterior read that cannot issue holds S1
and the next message read, and costs two cycles.

Lanes
-----

A lane holds the old-message delay (three stages), ``q_reg``, the forward total
``f_reg`` with its box-plus, the edge stack, the backward and extrinsic box-plus units, the
posterior write queue and the message write queue. It has no reset and no counters.

- Q, F and the backward and extrinsic totals are kept as sign and magnitude, which is what the
  box-plus needs, so no box-plus input takes an absolute value and no output is negated. The
  messages stay two's complement, as stored in the message macros.
- The box-plus finds the minimum and the class of ``||a| - |b||`` with one subtractor, and the
  class of ``|a| + |b|`` from the low four bits of each magnitude. It matches the model on all
  255 x 255 operand pairs.
- The edge stack has two halves of seven entries of {Q, F}. An eighth entry is not needed,
  because the last Q of a layer stays in ``q_reg`` and seeds the backward pass, and the last
  edge's extrinsic is its forward total.
- The last edge of a layer leaves at R+4 from ``q_reg`` and ``r_last``, a register that holds
  sat5(F) beside F: P = sat8(Q + sat5(F)). In the same cycle ``f_reg`` takes the next layer's
  degree-one LLR.
- The backward pass of half h steps only in cycles in which ``slot`` equals h, so two layers
  interleave on alternate cycles through one backward and one extrinsic unit. A step reads
  stack entry k and two cycles later gives B(k) for the next step of the same half and the
  new message sat5(E(k)), registered, for the write queues.

ASAP7 has no multiplexer cell, and a load-enabled flop costs two cells. Every stored entry
(stack entries, queue entries, the rotation table, the mirrors in ``dec_ctrl``) therefore has
its own ``clock_gate`` and no load multiplexer, and every read of a multi-entry store is a
one-hot AND-OR. This brought ``dec_core`` from about 78,000 to 47,500 cells. There are 34
gates per lane and about 110 in ``dec_ctrl``. Every enable is forced high during reset.

Lane clocking
-------------

Every lane register sits behind exactly one clock gate, and every gate takes the free
``clk``. The lane enable (``lanes_enable`` or ``rst``) is used in two ways:

- Each lane has a gate of its own on the lane enable (``u_lane_gate``), and the shifter has
  one more. These clock the registers that have no enable of their own: the old-message
  delay, ``q_stage``, ``q_out``, ``b_reg``, ``r_step``, the stage registers of the three
  box-plus units and the shifter's output registers.
- ``dec_core`` ANDs the lane enable into every enable that it broadcasts to the gated
  registers (``q_load``, ``push``, ``f_load``, ``first_hold``, ``post_push`` and
  ``msg_load``), once for all lanes. Each stack entry, queue entry, ``q_reg``, ``f_reg`` and
  the held posterior keep their own gate on ``clk``.

A latch-based gate gives clk AND L(en OR se). Two in series give clk AND L((en1 AND en2) OR
se), which is one gate on the AND of the enables with the same test enable, so the lanes see
the same clock edges as with the earlier lane gate in front of the entry gates. With the
stack entries one level deep, the tree no longer needs a string of delay buffers ahead of the
free registers to match a second gate level.

Stack select
------------

The backward pass selects a stack entry with the one-hot ``step_select``, which goes to the
backward and extrinsic box-plus of every lane. Sign-off found this broadcast to be the worst
setup path at SS, from ``u_dec_ctrl.step_select`` through two buffer levels into the lanes'
extrinsic stage. Each lane now has its own copy of the register (``g_lane[N].step_select_lane``
in ``dec_core``), which is loaded from ``step_next`` of ``dec_ctrl`` on the free clock with the
same synchronous reset and therefore holds the same value in every cycle. The ``g_lane[N].``
in its name places it in the lane's band. ``dec_ctrl`` keeps its own register for the mirror
read.

Yosys merges flops with equal inputs, so the copies and ``dec_ctrl``'s register carry
``keep``. The synthesized netlist holds all 24 x 14 copies:

.. list-table::
   :header-rows: 1

   * - ``make synth`` at 24 lanes
     - before
     - after
   * - standard cells
     - 63,282
     - 63,535
   * - flops
     - 14,718
     - 15,054
   * - clock gates
     - 904
     - 928

Posterior writes
----------------

One write register feeds both banks. It is loaded, in this order of priority, from the held
first write, the first write of a layer arriving now, the head of the posterior write queue,
or the extrinsic output arriving now. An extrinsic output that finds the register taken goes
into the queue, and a first write that finds it taken goes into the held register.

At a write edge the write register always issues. At a read edge it waits while S1 holds a
column of its bank, so that the arbitration and the lanes' write data depend on registers
only. Two registered hints let it go ahead: S1 stopped by the posterior queue, and S1 already
waiting for its column since the previous edge. In the second case S1 gives way to the write.

The 64-bit scoreboard marks a column from its posterior read until its new word is loaded
into the write register. A read of a marked column waits, except at the edge at which the
word enters the write register. The read then takes the word from the register into the
posterior word register (bypass), which is why a shared column one place from the start of
the next layer costs nothing. The bypass select is registered with the read. Because
``rot[c]`` changes at the read, every later read of the column uses the rotation of the word
it will get.

Queue depths
------------

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - stall
     - bound
   * - posterior writes
     - 6
     - posterior reads stop from 3 entries
     - 3 + 3
   * - messages
     - 10
     - message reads stop from 6 entries, and the queue is then written at every edge
     - 6 + 4

Posterior queue. While posterior reads are stopped the write register issues at every edge,
so the queue grows only when an extrinsic output meets a first write, which takes the
register. Between two read edges the queue can grow by two (a write register blocked at the
read edge, then a held first write), and after the stop at most two first writes remain in
flight, so it never holds more than six.

Message queue. Writes have exactly the read rate, so the queue holds the spread between the
earliest message (a layer's last edge, R+4) and the latest (edge 0 of an eight-circulant
layer, about R+19) and does not drain while reads run at full rate. From six entries the
message reads stop, and the write registers are loaded at every edge, so a write also takes
the read edges. At most three reads are then still in flight, each able to add one message
more than is written in a cycle, and the queue grows by at most one before the stop, so it
never exceeds ten. The assertions in ``dec_ctrl`` check both bounds in every simulation.

Stack halves
------------

Layer L+2 reuses the stack half of layer L. Its first push is at least six edges after its
first message read, and the backward pass of L reads entry 0 in the cycle that starts at
T0 = R + 2k + 2 - h, where R is the posterior read of L's last circulant, k that circulant's
position and h the half. The first message read of L+2 therefore waits until
R + 2k - 3 - h. ``dec_ctrl`` loads a counter per half with 2k - 4 - h at R. This is five cycles
earlier than waiting for the backward pass to start edge 0, and the RTL asserts that no entry
is overwritten before its step has read it.

Table checks
------------

S1 checks each circulant before its posterior read: a repeated column (compared with the
columns of the layer read so far), a ninth circulant, a shift of Z or more, and the code-4
conditions of the mark count and the final entry. The lowest code wins. The check does not
gate the posterior read, so that it stays off the read-issue path. The offending circulant may
still take its posterior read and one more message read may follow, but neither enters the
pipeline, and from the next edge no read is issued. The pipeline then drains (the incomplete
layer never starts its backward pass), and the unload sends zero columns. A repeated column
never reaches its posterior read, since the scoreboard holds it and the frame stops at the
next edge, so it cannot wait for ever on a write of its own layer.

Degree-one LLRs
---------------

The decoder reads one degree-one word per pair of layers, at the first write of the pair's
even layer, and the lanes select the half when ``f_reg`` takes the LLR. The read register
keeps only the LLR fields and syndrome bits of lanes below Z, so unused bits of a port read
are 0. A port request passes the wrapper's input registers, so ``deg1_rvalid`` comes two
cycles after the request.

Unload
------

After the last write has issued and the message queue is empty, the unload reads columns 0
to 63 into the shifter with rotation -rot[c], and the sign bits enter a two-column queue that
drives ``column_valid``. Reads are issued against credits, so back-pressure can stop the
unload at any column. With the output ready it delivers a column every two cycles, to save two
columns of registers; :doc:`plan` (Frame sequence) gives the unload's length.

Interface details
-----------------

- ``decoding`` rises the cycle after ``decode_start`` and falls when the last column is
  accepted.
- ``table_done`` pulses two to four cycles after the request, and ``table_rfields`` holds the
  read fields in that cycle.
- A load write clears ``rot[c]`` one cycle after the write.
- The status outputs are loaded when the unload starts.

Results
-------

The unit bench (``make -f mk/unit.mk unit-dec``) decodes the test code, the committed frames
and hand-made tables against ``model/ldpc_model.py`` at Z = 24 and 32, two frames back to
back, checks every decision bit and the status, and runs every malformed table of
``tests/cases``. It also checks the box-plus against the model on all 65,025 operand pairs.
``make -f mk/unit.mk unit-dec-icarus`` decodes the one-circulant-a-layer table in Icarus, so
that an unknown value reaching a decision or a control register would show.

.. list-table::
   :header-rows: 1

   * - table
     - cycles per circulant
   * - test code (1,536 circulants)
     - 2.124
   * - 8, 4, 4, 1, 1, 1, 1 without shared columns
     - 2.331
   * - random layer sizes, no shared columns
     - 2.243
   * - shared column last and second
     - 2.401
   * - shared column last and first (outside the ordering rule)
     - 2.826

On the test code an iteration loses 130 cycles to the scoreboard (a layer reading a column
that the layer two before it has not written yet), 56 to the stack-half rule and 4 to bank
conflicts, and none to the write queues. The worst return of a layer's first posterior write
was 7 cycles in every run.

``model/cycle_model.py`` counts 3,528 cycles an iteration (2.297 a circulant) for the same
code. It applies the stack-half rule as the plan states it, five cycles later than the RTL,
and loses 455 cycles an iteration there, but none at the scoreboard. In the top-level bench
at Z = 24 the workload run gives ``iteration_cycles`` 3277 (2.133 a circulant) and
``frame_cycles`` 41,324 at 5 iterations, so a 200-iteration frame takes 680,339 cycles.

Cells
-----

Yosys with ``abc`` mapped to the RVT SS libraries (``make -f mk/unit.mk unit-dec-synth``):

.. list-table::
   :header-rows: 1

   * - unit
     - Z = 32
     - Z = 24
   * - ``dec_core`` (flat)
     - 47,445
     - 36,693
   * - ``lane`` (each)
     - 1,254
     - 1,254
   * - ``dec_ctrl``
     - 4,444
     - 4,454
   * - ``shifter``
     - 1,536
     - 1,152
   * - ``post_mem``
     - 1,027
     - 771
   * - ``deg1_mem``
     - 938
     - 714
   * - ``msg_mem``
     - 350
     - 270

A lane has 391 flops and 34 clock gates, 196 of the flops in the edge stack, and
``dec_core`` adds 14 flops a lane for its copy of the stack select. The flow's own
synthesis script (LVT, delay-driven mapping with buffers) gives 42,765 cells for
``dec_core`` at Z = 24.

Timing
------

We timed that flow-style netlist of ``dec_core`` alone at Z = 24 in OpenSTA at the SS corner
with a 1.0 ns clock, 30 ps of uncertainty and no wires (``make -f mk/unit.mk unit-dec-sta
LANES=24``). Every path meets with at least 195 ps
to spare. The worst stages are:

.. list-table::
   :header-rows: 1

   * - path
     - cells
     - arrival
   * - S1 and the scoreboard to the message read (``msg_ce``, ``read_index``)
     - 17 to 20
     - 0.72 to 0.76 ns
   * - stack select and seed through the backward and extrinsic box-plus, stage 1
     - 17 to 19
     - 0.67 to 0.70 ns
   * - S1 column through the rotation table to the shift amount
     - 19
     - 0.72 ns
   * - S1 and the scoreboard to the posterior bank address and enables
     - 17
     - 0.60 ns

The message read and posterior read paths cross from ``dec_ctrl`` to macros, and the
backward stage fans one select out to every lane, so the wires of the placed block will take
most of the margin there. Placement at Z = 24 (``runs/place_24_lanes.rst``) found one
decoder path short, the half select of the degree-one LLR into every lane's ``r_last``
(-26 ps). That select and the other forward-total controls now come straight from
registers, and ``r_last`` takes sat5 of the LLR directly. This has not been placed again.
