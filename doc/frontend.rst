Front end, interfaces and top
=============================

The top ``ldpc_dec`` wraps the decoder core ``u_dec`` with everything that faces the ports: the
stream inputs and the LLR pipeline, the output packer, the register port and file, the clock
gates and the reset synchronizers. A small frame sequencer ties them together. Everything
below follows from ``LANES`` (Z), and the gearboxes work for any even Z from 24 to 32.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``frame_seq``
     - ``clk``
     - phases, busy flag, vector slots, framing flag
   * - ``side_in``
     - ``clk``
     - side-stream ready, syndrome gearbox, coefficient capture
   * - ``smp_in``
     - front-end gate
     - sample capture
   * - ``fe_norm``
     - front-end gate
     - squared norm of the coefficients and the 16-step division
   * - ``fe_oct``
     - front-end gate
     - octonion product, one component every two cycles
   * - ``fe_scale``
     - front-end gate
     - rounded, saturated scaling
   * - ``fe_pack``
     - front-end gate
     - posterior and degree-one words, syndrome words, ``decode_start``
   * - ``fe_mul``, ``fe_csa``, ``fe_add``
     - (inside the above)
     - two-stage multiplier, carry-save reduction, Kogge-Stone adder
   * - ``dec_out``
     - output gate
     - decision beats and the status beat
   * - ``reg_port``
     - ``clk_reg`` and ``clk``
     - capture, synchronizers, acknowledge
   * - ``reg_file``
     - ``clk``
     - registers, frame latches, code-table access
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - 
     - wrappers

Frame sequence
--------------

``frame_seq`` holds one of four phases. We merged the unload into the decode phase, since the
output packer takes columns while ``decoding`` is still high.

.. list-table::
   :header-rows: 1

   * - phase
     - entered on
     - left on
   * - idle
     - reset, or acceptance of the status beat
     - first syndrome beat taken (frame start)
   * - syndrome
     - frame start
     - 3.5 Z beats taken and the gearbox empty
   * - load
     - end of the syndrome phase
     - ``decode_start``
   * - decode
     - ``decode_start``
     - acceptance of the status beat

``BUSY`` is every phase but idle, and ``STATUS.BUSY`` also the cycle after the acceptance of a
status beat (Output packer). At frame start ``reg_file`` copies ``ITERATIONS``,
``NOISE_GAIN`` and ``CIRCULANTS`` into the frame latches that feed ``u_dec`` and ``fe_norm``,
clears the frame's table-dropped bit, and ``frame_seq`` clears the framing flag. A drop or a
``tlast`` mismatch in the start cycle itself counts for the new frame.

Stream inputs
-------------

The port budgets leave about 50 ps between a ``tvalid`` input and a ``tready`` output, so no
ready output depends on a ``tvalid`` of the same cycle. Each ready is a flop that is set only
after the ``tvalid`` inputs it needs were seen high, and the block relies on the AXI4-Stream
rule that a raised ``tvalid`` stays high until its beat moves.

- Vectors. ``frame_seq`` decides in each cycle whether both ``tvalid`` inputs are high, the load
  phase has vectors left and the 16-cycle slot of the previous vector ends by the next cycle.
  Both ready outputs follow that decision one cycle later, so the sample and the coefficient
  beat always move together, and back-to-back vectors still move every 16 cycles.
- Syndrome. ``side_in`` sets its ready flop when ``s_side_tvalid`` is high and the gearbox will
  have room, in idle only while ``CONTROL.ENABLE`` is 1. It never takes two beats in a row,
  which costs nothing because a beat carries more than one word.
- The capture registers are written on the ready flops alone, and ``tvalid`` only advances the
  counters. A beat that a master withdrew against the rule would be overwritten before use.
- ``s_side_tready`` has a flop of its own, so the port is not loaded by the buffer enables.
- Both ready outputs and ``m_dec_tvalid`` are ANDed with the asynchronous stage of the core
  reset synchronizer. The internal logic uses the flops without it, so a transfer that the stage
  cuts in the two cycles before the internal reset arrives is forgotten with the rest of the
  frame.

Every side beat first lands in a 128-bit port register, so the port data reach no shifter. In
the load phase that register is the coefficient capture. The syndrome gearbox behind it keeps
its fill level in units of g = gcd(128, 2Z) bits, the largest unit that divides a beat and a word
(64 at Z = 32, 16 at Z = 24, 4 at Z = 26). In every cycle in which a whole word of 2Z bits is
held, the lowest word is written to ``u_dec`` with the LLR fields 0, and the beat taken in the
cycle before enters at the level left after it. That level must be below one word, so the buffer
needs 128 + 2Z - g bits (128 at Z = 32, 160 at Z = 24), and a beat is accepted when the level
after the current cycle is below three words. At Z = 32 a beat enters every other cycle and the
phase takes 226 cycles at full rate, two more than the 224 writes.

``tlast`` is expected on beat 3.5 Z - 1 of the syndrome and on vector 64 Z - 1 of each stream.
Any mismatch sets the framing flag and changes nothing else.

LLR pipeline
------------

A vector is taken in cycle T. The octonion product needs the captured vector for 16 cycles,
the factor D is not ready before T + 23, and the next vector may arrive at T + 16. We therefore
copy the vector into working registers at T + 16 and run the product then, which costs 192
flops and lets the components stream straight into the scaling without a buffer.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - T
     - sample and coefficient beats taken and captured
   * - T + 1 to T + 4
     - two squares a cycle from the captured coefficient beat
   * - T + 3 to T + 6
     - squares summed into M; at T + 6 the gain and M are loaded into the divider
   * - T + 7 to T + 22
     - 16 restoring steps, D registered at the end of T + 22
   * - T + 16
     - vector copied into the working registers of ``fe_oct``
   * - T + 17 to T + 32
     - operand selection, four products a cycle, component k in cycles 2k and 2k + 1
   * - T + 23 + 2k
     - component p_k ready, k = 0 to 7
   * - T + 27 + 2k
     - LLR of component k pushed into ``fe_pack``

Component k of the product is the sum over i of ±c_i q_j with j = i xor k, because every
triple of the table satisfies k = i xor j. In each cycle the four multipliers take
i = 4h + m (half h, multiplier m), and the sign comes from a 64-bit constant. The sample is
negated at operand selection, so a product is a 12 x 13 multiplication. Four products are
summed in one stage and the two halves of a component in the next, both exact at 26 and 27 bits.

Each multiplier has two stages. The first forms the 14 partial-product rows (12 rows, the
inverted row of the sign bit and its +1) and reduces them in carry-save form through six levels
of full adders. The second adds the two rows. We wrote the reduction and the adders out,
because the synthesis maps a plain ``+`` and the final sum of a Booth multiplier to ripple-carry
chains: a 27-bit sum took 1.3 ns at the SS corner. ``fe_add`` is a Kogge-Stone adder whose
prefix levels carry ``keep``, so the mapper cannot fold them back into a chain.

``fe_norm`` uses two of the same multipliers as squarers and sums M = ``|c|^2`` in carry-save
form. The squarers take the coefficient beat, which ``side_in`` captures in the same cycle T as
the samples and holds for the same 16 cycles, so revision 2 of the scaling moved only their
operands. The pipeline, the 16-cycle slot, the divider, ``fe_scale`` and the syndrome sign are
those of the first version. The formulas and widths are in :doc:`plan` (Front end). The divider
runs D = floor(G 2^16 / M) as 16 restoring steps of a 28-bit subtraction, with D = 65535 when
G >= M, which covers M = 0. Gain and norm are loaded in the cycle in which M is summed, which is
also the last step of the previous division. That step only needs its quotient bit, so the step
has no input mux, and back-to-back vectors share the one divider.

``fe_scale`` has four stages: the magnitude of p_k and a copy of D (the next vector's division
replaces D right after the product stage of the last component), the 26 x 16 product in
carry-save form,
the rounding sum ``(|p_k| D + 2^23) / 2^24``, and the saturation to 127 or 31 with the sign. Rounding
on the magnitude gives half away from zero. The core flag of a vector travels with its tokens,
since it changes while its last components are still in the pipeline.

Packing
-------

``fe_pack`` pushes each LLR into a shift register of 2Z fields of 8 bits. Core LLRs fill the
upper Z fields, and after Z pushes the column is written through ``post_load_*`` in rotation 0.
Degree-one LLRs fill all 2Z fields with their low 6 bits, and after 2Z pushes the word pair of
layers 2a and 2a + 1 is written through ``deg1_*``. Pushes come at most every other cycle, so a
finished word is still in place in the cycle of its write, and the shift register needs no copy.

Each degree-one word is read once for its syndrome bits: word 0 in the first cycle of the load
phase and every other word in the cycle after the previous write. The read data are captured on
``deg1_rvalid``. At the write, an LLR whose syndrome bit is 1 is negated and the syndrome bits are
written back. The address counter wraps after the 224 syndrome writes and again after the 224
load writes. ``decode_start`` is a pulse in the cycle after the last write.

Output packer
-------------

``dec_out`` packs the Z-bit columns into 64-bit beats with a gearbox of the same kind (units of
gcd(Z, 64) bits, 64 + Z - gcd bits deep). A column is taken while less than one beat is held,
and a beat is pushed into a two-entry output FIFO whenever the FIFO is not full. The port data
come from a two-way select on the FIFO's read pointer, so ``m_dec_tready`` reaches only that
pointer and the entry count. The free entry is written in every cycle and counts once the write
pointer moves. At Z = 32 this moves two columns every three cycles. After Z beats the status
word is pushed with ``tlast``. Its fields are read from
``u_dec`` (code, layer, iterations), ``frame_seq`` (framing), ``reg_file`` (table-dropped bit and
frame number), and the frame number is the count of status beats accepted since the core reset.
That count and ``STATUS`` bits 7:4 are loaded in the cycle after the acceptance, from a register
of it, so ``m_dec_tready`` does not reach them. ``STATUS.BUSY`` reads 1 in that cycle too, so
that a ``STATUS`` word gives BUSY, code and count of one moment: a read performed up to that
cycle returns the moment before the acceptance, a later one the moment after it.

Register port
-------------

``reg_req`` is captured in a ``clk_reg`` flop and crosses into ``clk`` through ``sync_2ff``.
Flag, address and data are captured beside it while ``reg_req`` is high and are read in ``clk``
without synchronizers, so the constraints must bound that crossing below the synchronizer
latency. The ``clk`` side starts an access when the synchronized request is high and no access
is pending or acknowledged, raises its acknowledge when ``reg_file`` reports it done, and lowers
it when the request falls. That acknowledge crosses back through ``sync_2ff`` in ``clk_reg``,
the read data are captured in the cycle in which it rises, and ``reg_ack`` follows one cycle
later. An access takes at most 9 ``clk_reg`` cycles from ``reg_req`` to ``reg_ack`` in the bench
(table accesses), against 16.

Both synchronizers have a synchronous clear, so that neither presents a level from before a
reset. Each reset clears its own domain and the other domain's half of the handshake.

.. list-table::
   :header-rows: 1

   * - reset
     - ``clk`` side
     - ``clk_reg`` side
   * - ``rst_n``
     - all flops, request synchronizer, pending and acknowledge
     - acknowledge synchronizer, ``reg_ack`` flop, read data
   * - ``rst_reg_n``
     - request synchronizer and acknowledge; new accesses blocked
     - request capture, acknowledge synchronizer, ``reg_ack`` flop

An access already issued to the table port always finishes, because ``u_dec`` expects its
``table_done``. Its acknowledge is simply not given while the port reset is active, and a
request still high after the resets is performed again.

Register file
-------------

``reg_file`` decodes the full 16-bit address and answers a register access in one cycle. A
table access in idle issues ``table_valid`` one cycle later with its fields registered and
waits for ``table_done``. A table access is refused when ``BUSY`` is set or a frame starts in the
decision cycle: a write is then dropped, setting ``STATUS.TABLE_DROPPED`` and the frame's bit 5,
and a read returns 0. The register map is the one of the interface.

Resets and clock gates
----------------------

There are four reset synchronizers, one per reset and clock domain: ``u_reset_core`` and
``u_reset_port`` in ``clk``, ``u_reset_core_reg`` and ``u_reset_port_reg`` in ``clk_reg``. Each
has two flops with asynchronous reset (bypassed when ``test_mode`` is 1) and two plain flops
after them, so the internal reset rises two cycles after the pin falls and falls four cycles
after the pin rises. The asynchronous stage also forces ``s_smp_tready``, ``s_side_tready`` and
``m_dec_tvalid`` (core reset) and ``reg_ack`` (either reset) low at once.

Two clock gates sit in front of the front end (enable: syndrome or load phase) and the output
packer (enable: decode phase). Both enables are ORed with the timed core reset, and the test
enable is ``scan_en``. ``side_in``, ``frame_seq``, ``reg_file`` and ``reg_port`` run on the free
clock, since they must see a frame start in idle. Every pulse flop in a gated unit clears
before its phase ends. ``models/ICGx1_ASAP7_75t_R.sv`` is a latch model of the cell for
simulation only.

The minimum reset lengths of the specification (16 ``clk`` and 8 ``clk_reg`` cycles) hold with
margin for every structure here:

- A synchronous-reset flop behind a clock gate needs two edges of internal reset, one to open
  the gate and one to clear. Any pin pulse gives at least that.
- The port reset in ``clk`` must outlast a table access in flight (9 ``clk`` cycles).
- The request capture clears three ``clk_reg`` edges (at most 15 ns) after ``rst_reg_n`` falls,
  and the ``clk`` synchronizer must see it low before the port reset in ``clk`` ends, four
  ``clk`` cycles after the pin rises. A pulse of 3 ``clk_reg`` cycles suffices.
- After release, ``reg_req`` is captured again after four ``clk_reg`` cycles. The stream readies
  can rise five ``clk`` cycles after ``rst_n``, once ``CONTROL.ENABLE`` has been set again. Both
  are within the 8 cycles of the interface.

Decisions
---------

The interface leaves a few points open. We chose these.

- An ``ITERATIONS`` write is checked on all 32 bits, so a value with bits above 8 set counts as
  more than 500 and sets ``BAD_WRITE``.
- A table read in the cycle of a frame start returns 0, like a write there is dropped.
- The frame's bit 5 covers drops until the status word enters the output FIFO. A drop while the
  status beat waits for ``m_dec_tready`` sets ``STATUS.TABLE_DROPPED`` only, since the beat must
  not change while valid.
- ``ENABLE`` is sampled one cycle before the first syndrome beat, when the ready flop is set.
- The read-data flops of the register port are cleared by the core reset only.
- The flag, address and data capture flops of the register port have no reset. They hold datapath
  values that are only read while the captured request is high.

Verification
------------

The unit benches run with Verilator 5.046 (``--binary --timing``) and Icarus 13, with the real
``dec_core``, through ``make rtl-unit``.

``tb/unit/top_gen.py`` draws three frames from the revision-2 channel over one random code
table: G = 3646 from the reset value, G = 0xFFFF, and G = 2896 at 0 dB. Each frame carries 35
boundary vectors at random places (FE4 in :doc:`design_review`).

.. list-table::
   :header-rows: 1

   * - bench
     - what it checks
     - result
   * - ``top_fe_tb`` at Z = 32, 26 and 24, full rate and with random gaps
     - three frames through the ports; the factor D of ``fe_norm`` and the product at every
       component, the LLRs after rounding and clipping, every syndrome, posterior and
       degree-one write against the model, bit for bit; the boundary vectors (M = 0, M = G,
       G + 1 and G + 2, coefficients at ±2047 and -2048, the largest ``|p_k D|``, ``p_k D`` at
       and next to ±2^23, the ±127 and ±31 clips); the ``NOISE_GAIN`` reset value and the gain
       latched at frame start; decisions and status words against the model; a table write
       and read dropped during a frame; ``ITERATIONS`` latched at frame start; a misplaced
       syndrome ``tlast`` setting only the framing bit; vectors never closer than 16 cycles
     - pass (36,864 products and LLRs checked at Z = 24)
   * - ``top_reg_tb`` at ``LANES`` (24 and 32 run), ``clk_reg`` half period 2.5 and 2.37 ns
     - register map and reset values, ``ITERATIONS`` range and ``BAD_WRITE``, W1C, table while
       idle; ``rst_n``, ``rst_reg_n`` and both at minimum length, started 0 to 79 ``clk`` cycles
       after ``reg_req`` rises (240 cuts); no ``reg_ack`` or stream handshake during a reset, the
       master always completes, one write's outcome, neighbouring table entries unchanged;
       acknowledge within 16 ``clk_reg`` cycles
     - pass, worst acknowledge 9 cycles
   * - ``top_xcheck_tb`` (Icarus) at ``LANES`` (24 and 32 run)
     - both resets at minimum length from an unknown state, no X on the control outputs and the
       control state, an ID read afterwards
     - pass

At full rate the syndrome phase takes 226 cycles and the load phase 32,797 cycles at Z = 32
(2,048 slots of 16 cycles and the 29-cycle tail of the last vector).

The top-level bench (``tb/ldpc_dec_tb.sv``, at the project's LANES = 24) was also run on this
RTL with all of ``rtl/``. Nine of its ten runs pass (workload, two stalls runs, one with faults,
regs, malformed, during_frame, two core_reset runs, reg_reset). The tenth, ``reset_start`` with
random initial values, stops at 1 ns on an assertion in ``dec_ctrl.sv`` (message write queue
overflow) that fires before the core reset has reached ``u_dec``, which takes two ``clk`` cycles
by design. The workload run printed 3,277 cycles per iteration (2.13 per circulant) and 41,324
cycles per frame at 5 iterations, which gives 680,339 cycles for a 200-iteration frame.

``top_fe_tb`` passed once at Z = 28 and 30 (``RTL_LANES_LIST="28 30"``) on the first version and
was not run there on revision 2. ``tb/unit/faults/run.sh`` shows the front-end and register
benches failing on 19 planted faults (flipped expected values, model mutants, RTL mutants).
Not covered
here: ``scan_en`` and ``test_mode`` at 1, gate-level simulation, and a frame ended by a table
error, which the top-level bench covers.

Synthesis and timing
--------------------

``make rtl-synth`` maps each unit with Yosys (``synth -booth``, ABC) on the ASAP7 RVT SS
libraries, with ``dec_core`` as a black box. ``make rtl-sta`` times the unplaced top at 1.0 ns
with the port budgets of the limits file and the register crossing bounded to 1.0 ns, after
OpenROAD buffering and sizing with no wire load. Paths into and out of ``u_dec`` are not timed
there. The longest crossing path, from the captured address into the ``NOISE_GAIN`` enable,
takes 0.52 ns before sizing.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at Z = 24
     - cells at Z = 32
   * - ``fe_oct`` (four ``fe_mul``)
     - 6,360
     - 6,360
   * - ``fe_norm`` (two ``fe_mul``)
     - 2,914
     - 2,914
   * - ``fe_scale``
     - 2,769
     - 2,769
   * - ``fe_pack``
     - 2,314
     - 2,921
   * - ``side_in``
     - 1,596
     - 1,095
   * - ``dec_out``
     - 1,050
     - 874
   * - ``fe_mul``
     - 1,020
     - 1,020
   * - ``reg_file``
     - 583
     - 591
   * - ``smp_in``
     - 292
     - 292
   * - ``reg_port``
     - 272
     - 272
   * - ``frame_seq``
     - 109
     - 113
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - 8, 5, 1
     - 8, 5, 1
   * - ``ldpc_dec`` without ``dec_core``
     - 18,258
     - 18,267

These counts are from the first version and were not rerun for revision 2, which changes
only the operands of the squarers in ``fe_norm`` and the reset value of ``NOISE_GAIN``.

The gearboxes cost more at Z = 24 than at Z = 32, because g falls from 64 to 16 in ``side_in``
and from 32 to 8 in ``dec_out``, so their shifters have more offsets.

The ``keep`` on the prefix adders costs about 15% of these cells. Before that change and the
carry-save multipliers, the worst path was 0.79 ns late (the 26 x 16 scaling product), the
division step 0.55 ns and a 27-bit sum 0.36 ns, all through ripple chains. With them, and with
the stream readies registered, the top meets 1.0 ns after sizing. Before sizing, only high
fanouts that sizing buffers are late: ``llr_valid`` into the 512 shift-register enables of
``fe_pack`` (0.14 ns) and the fill level into the 160 insertion selects of the syndrome buffer
at Z = 24 (0.17 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - logic in one cycle
   * - ``fe_mul`` stage 1
     - operand register, 14 partial-product rows, six full-adder levels
   * - ``fe_mul`` stage 2, sums in ``fe_oct`` and ``fe_norm``
     - at most two full-adder levels and a 24 to 27-bit Kogge-Stone adder
   * - division step
     - 28-bit Kogge-Stone subtraction and a 26-bit select
   * - ``fe_scale`` product
     - 16 rows, six full-adder levels
   * - ``fe_scale`` rounding
     - one full-adder level and a 42-bit Kogge-Stone adder
   * - stream inputs
     - ``tvalid`` to the ready flops and counters, a few gates
