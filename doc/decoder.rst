Decoder microarchitecture
=========================

``dec_core`` runs the decode and unload phases of a frame and owns the message, posterior and
degree-one memories in every phase. ``dec_ctrl`` sequences everything, and the lanes, the
shifter and the memory wrappers are datapath without their own state machines. This note
records how the pipeline of :doc:`plan` was built and where we had to choose.

Slots and pipeline
------------------

A free-running ``slot`` bit splits the edges into read edges and write edges. Message reads
and posterior reads happen only at read edges, message writes only at write edges. Cycle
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
   * - 2 or later
     - posterior read (read edge, R), scoreboard and table checks passed, ``rot[c]`` updated
   * - R+1
     - posterior word register, from the bank mux or from the write register (bypass)
   * - R+2
     - shifter register, rotation (s - rot[c]) mod Z
   * - R+3
     - Q = sat8(P - Rold) in ``q_reg``
   * - R+4
     - Q and F pushed on the edge stack, or for the last edge of a layer the first posterior
       write loaded into the write register
   * - R+5
     - forward total F updated (two-stage box-plus, R+4 and R+5)

The posterior read is one edge later than in the plan's table. The column comes out of the
message macro, and driving the posterior address from the macro output would break the rule
that macro outputs go straight into registers. The extra edge costs nothing in throughput,
since the read and the next message read still share a read edge, and it does not count in
the return latency, which starts at the posterior read.

Each circulant takes one read edge for its message read and one for its posterior read, and
both happen at the same edge for consecutive circulants, so the floor is two cycles per
circulant. A posterior read that cannot issue holds S1 and the next message read, and costs
two cycles.

Lanes
-----

Every lane holds the old-message delay (three free-running stages), ``q_reg``, the forward
total ``f_reg`` with its two-stage box-plus, the edge stack, the backward and extrinsic
box-plus units, the posterior write queue and the message write queue. The lane has no
reset and no counters. Every index and enable comes from ``dec_ctrl`` and is the same for all
lanes.

- The edge stack has two halves of seven entries of {Q, F}. An eighth entry is not needed,
  because the last Q of a layer stays in ``q_reg`` and seeds the backward pass, and the last
  edge's extrinsic is its forward total.
- The last edge of a layer leaves at R+4 straight from ``q_reg`` and ``f_reg``:
  P = sat8(Q + sat5(F)). In the same cycle ``f_reg`` takes the next layer's degree-one LLR.
- The backward pass of half h steps only in cycles in which ``slot`` equals h, so the two
  halves interleave on alternate cycles through one backward and one extrinsic unit. A step
  reads stack entry k, and two cycles later gives B(k) for the next step of the same half and
  E(k) for the write queues.

Posterior writes
----------------

One write register feeds both banks. It is loaded, in this order of priority, from the held
first write, the first write of a layer arriving now, the head of the posterior write queue,
or the extrinsic output arriving now. An extrinsic output that finds the register taken goes
into the queue, and a first write that finds it taken goes into the held register, which
drains at the next write edge at the latest. A write register whose bank meets a read
candidate waits one cycle, which is always a write edge, so every write issues within two
cycles of being loaded.

The 64-bit scoreboard marks a column from its posterior read until its new word is loaded
into the write register. A read of a marked column waits. The read may issue at the edge at
which the word enters the write register, and then takes the word from the register into the
posterior word register (bypass). The bypass select is registered with the read. Because
``rot[c]`` is updated at the read, any later read of the column uses the rotation of the word
it will get, from the bypass or from the bank.

The posterior queue has four entries. Posterior reads stop while it holds two or more, which
frees every edge for the write register, so it drains at one entry a cycle while at most one
extrinsic arrives a cycle.

Message writes
--------------

New messages go into a per-lane queue, up to two a cycle (a layer's first message and an
extrinsic), and leave at one per write edge through the wrapper's write registers, rewritten
with their own fields. Writes have exactly the read rate, so the queue does not drain while
reads run at full rate and only holds the difference in latency between the earliest message
(the first write, R+4) and the latest (edge 0 of an eight-circulant layer, about R+19). Half
of that spread plus one is eight, and we use ten entries. Reads never wait for the message
queue, and an assertion checks that it never overflows.

Stack halves
------------

Layer L+2 reuses the stack half of layer L. Its first push is at least six edges after its
first message read, and the backward pass of L reads entry 0 in the cycle starting
T0 = R + 2k + 2 - h, where R is the posterior read of L's last circulant, k that circulant's
position and h the half. The first message read of L+2 therefore waits until
R + 2k - 3 - h. ``dec_ctrl`` loads a counter per half with 2k - 4 - h at R. This is five cycles
earlier than waiting for the backward pass to start edge 0, and the RTL asserts that no entry
is overwritten before its step has read it.

Table checks
------------

S1 checks each circulant before its posterior read: a repeated column (compared with the
columns of the layer read so far), a ninth circulant, a shift of Z or more, and the code-4
conditions of the mark count and the final entry. The lowest code wins. At the first error no
further read is issued, the pipeline drains (the incomplete layer never starts its backward
pass), and the unload sends zero columns. Because the repeated column is caught at S1, the
scoreboard never waits on a column that the same layer still has to write.

Degree-one LLRs
---------------

The decoder reads one degree-one word per pair of layers, at the first write of the pair's
even layer, and the lanes select the half when ``f_reg`` takes the LLR. The read register
keeps only the LLR fields and syndrome bits of lanes below Z, so unused bits of a port read
are 0. A port read returns data two cycles after the request (``deg1_rvalid``), because the
request passes the wrapper's input registers first.

Unload
------

After the last write has issued and the message queue is empty, the unload reads columns 0
to 63 into the shifter with rotation -rot[c], and the sign bits enter a four-column queue that
drives ``column_valid``. Reads are issued against credits, so back-pressure can stop the
unload at any column.

Interface details
-----------------

- ``decoding`` rises the cycle after ``decode_start`` and falls when the last column is
  accepted.
- ``table_done`` pulses two to three cycles after the request, and ``table_rfields`` holds the
  read fields in that cycle.
- The status outputs are loaded when the unload starts.

Results
-------

The unit bench (``make -f mk/unit.mk unit-dec``) decodes the test code and hand-made tables
against ``model/ldpc_model.py`` at Z = 32 and 24 and checks every decision bit, the status
and every table error of ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - table
     - cycles per circulant
   * - test code (1,536 circulants)
     - 2.126
   * - 8, 4, 4, 1, 1, 1, 1 without shared columns
     - 2.306
   * - random layer sizes, no shared columns
     - 2.247
   * - shared column last and second
     - 2.396
   * - shared column last and first (outside the ordering rule)
     - 2.826

The worst return of a layer's first posterior write was 7 cycles in every run.
