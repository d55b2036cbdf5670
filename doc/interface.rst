ldpc_dec interface
==================

The block has three AXI4-Stream ports on ``clk``, a request and acknowledge register port on
``clk_reg``, and scan ports. Everything here can be observed at the ports, and the testbench
checks against this page and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     - 
     - register clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``s_smp_tdata``
     - in
     - 96
     - ``clk``
     - one vector of eight quadratures, q_k in bits 12k+11:12k
   * - ``s_smp_tvalid``, ``s_smp_tlast``
     - in
     - 1
     - ``clk``
     - 
   * - ``s_smp_tready``
     - out
     - 1
     - ``clk``
     - 
   * - ``s_side_tdata``
     - in
     - 128
     - ``clk``
     - syndrome bits, then one coefficient beat per vector (c_k in bits 12k+11:12k, bits
       127:96 ignored), in the convention c = K u y^-1
   * - ``s_side_tvalid``, ``s_side_tlast``
     - in
     - 1
     - ``clk``
     - 
   * - ``s_side_tready``
     - out
     - 1
     - ``clk``
     - 
   * - ``m_dec_tdata``
     - out
     - 64
     - ``clk``
     - decisions, then the status word
   * - ``m_dec_tvalid``, ``m_dec_tlast``
     - out
     - 1
     - ``clk``
     - 
   * - ``m_dec_tready``
     - in
     - 1
     - ``clk``
     - 
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - request and write flag
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - chains 0 to 14 on ``clk``, chain 15 on ``clk_reg``

Either clock may run slower than its rated frequency, in any ratio and any phase; the 16-cycle
acknowledge bound of the register port holds at the nominal periods.

Streams
-------

A beat transfers in a cycle in which ``tvalid`` and ``tready`` are both high. The block keeps
to AXI4-Stream: its ``tvalid`` never waits for ``tready``, and its data holds while ``tvalid``
is high and ``tready`` is low. Its ready outputs follow the other side's ``tvalid`` one cycle
later. The input masters must keep to AXI4-Stream as well: once ``tvalid`` is high it stays
high, with its data and ``tlast``, until the beat transfers, because the block takes a beat on
its registered ready alone.

One frame takes, in this order:

1. 3.5 Z syndrome beats on ``s_side``. Syndrome bit n of the frame is bit n mod 128 of beat
   n / 128, and check (l, t) has bit l Z + t. ``tlast`` is expected on the last beat.
2. 64 Z vectors. Vector v is one ``s_smp`` beat and one ``s_side`` coefficient beat, which
   transfer together: both ready outputs rise only in a cycle in which both ``tvalid`` inputs are
   high and the front end has a free slot, which comes once in 16 cycles at most. ``tlast`` is
   expected on the last beat of each stream.
3. Z decision beats on ``m_dec``. Bit i of beat m is the decision of core variable 64 m + i.
4. One status beat with ``m_dec_tlast`` high.

A ``tlast`` that is missing where expected, or high on another beat, sets the framing flag of
the status word and changes nothing else: the block frames by counting beats.

Back-pressure is free on every stream. A stalled input only lengthens the frame. While
``m_dec_tready`` is low the unload waits, and the decoder of the next frame cannot start before
the status beat has been accepted, so no data is lost. Outside its phase of the frame a ready
output is low, and during a core reset every ready output and ``m_dec_tvalid`` are low.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - table error code, 0 for none (see the specification)
   * - 4
     - framing: a ``tlast`` mismatch on an input stream during this frame
   * - 5
     - a code-table write was dropped during this frame
   * - 24:16
     - iterations completed (the latched count, or the number finished before an error)
   * - 40:32
     - layer of the table error, 0 when there is none
   * - 63:48
     - frame number, counted from 0 after a core reset, modulo 2^16
   * - others
     - 0

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. The
block performs the access and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
master then lowers ``reg_req``, and the block lowers ``reg_ack``. The master raises the next
request only after ``reg_ack`` has fallen. An access is acknowledged within 16 ``clk_reg``
cycles of ``reg_req`` rising when both clocks run at their nominal periods. ``clk_reg`` may stop
between accesses, once ``reg_ack`` has fallen. During a reset the master may lower ``reg_req``
without an acknowledge; the access is then performed or not, and a ``TABLE`` write lands whole
or not at all.

Every access is executed in the ``clk`` domain, one at a time, so register accesses are ordered
with each other. Reads have no side effects.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 
     - 31:16 0x4C44, 15:8 0x01, 7:0 LANES
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - 0 ``ENABLE``: a new frame can start
   * - 0x0002
     - ``ITERATIONS``
     - RW
     - 50
     - 8:0 iterations per frame, 1 to 500
   * - 0x0003
     - ``NOISE_GAIN``
     - RW
     - 0x0E3E
     - 15:0 G, unsigned, the noise gain on the quarter-nat scale:
       round(2^11 K / (sqrt(8) σ²)) for a noise variance of σ² LSB², latched at frame start
   * - 0x0004
     - ``CIRCULANTS``
     - RW
     - 1536
     - 11:0 core circulants in the table
   * - 0x0005
     - ``STATUS``
     - RO, W1C
     - 0
     - 0 ``BUSY`` (RO), 1 ``TABLE_DROPPED`` (W1C), 2 ``BAD_WRITE`` (W1C), 7:4 last frame's error
       code (RO), 31:16 frames completed modulo 2^16 (RO)
   * - 0x8000 + i
     - ``TABLE[i]``, i < 2048
     - RW
     - kept
     - 5:0 column, 10:6 shift, 11 end-of-layer mark

Unused bits read as 0. Other addresses read as 0 and ignore writes, and are acknowledged.

The LLRs are in quarter nats only if the far end and the register driver keep to the block's
convention: the far end sends c = K u y^-1 for each vector, and the driver writes G for the
link's noise variance. :doc:`plan` (Front end) gives K, the rounding and saturation of c, the
range of σ that G can serve and the operating point of the reset value.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write of 0 or more than 500 to ``ITERATIONS``
     - the register keeps its value and ``STATUS.BAD_WRITE`` is set
   * - ``ITERATIONS``, ``NOISE_GAIN`` or ``CIRCULANTS`` written during a frame
     - performed; the frame uses the values latched at its start, and the next frame the new ones
   * - ``TABLE[i]`` written while ``BUSY`` (from the first syndrome beat of a frame to the
       acceptance of its status beat)
     - acknowledged and dropped; ``STATUS.TABLE_DROPPED`` is set; the frame's status bit 5 is
       set for a drop performed up to the acceptance of the second-last decision beat, and may be
       clear for a later one
   * - ``TABLE[i]`` read while ``BUSY``
     - acknowledged with data 0
   * - ``TABLE[i]`` written while idle
     - the message word i is written with these fields and zero messages
   * - ``STATUS`` W1C in the cycle in which the block sets the same bit
     - the bit is set
   * - ``STATUS`` read in the cycle in which a status beat is accepted, or in the cycle after
     - returns ``BUSY``, the last frame's code and the frames completed of one moment, before or
       after the acceptance
   * - ``CONTROL.ENABLE`` cleared during a frame
     - the frame completes; no new frame starts
   * - a frame's first syndrome beat in the same cycle as a table write
     - the frame starts and the write is dropped
   * - ``rst_n`` asserted during an access
     - no acknowledge while ``rst_n`` is asserted; registers take their reset values
   * - ``rst_reg_n`` asserted during an access
     - no acknowledge while ``rst_reg_n`` is asserted; an access already performed in ``clk``
       stays done, one not yet performed is not performed
   * - ``reg_req`` still high when the resets are released
     - the access is performed again as a new access and acknowledged within 16 ``clk_reg``
       cycles of the release of the last reset (at most 9 in ``make rtl-top-reg``); since every
       access is safe to repeat, the master sees the outcome of one access
   * - ``reg_req`` raised in the first ``clk_reg`` cycle after a reset is released
     - performed, and acknowledged within 16 ``clk_reg`` cycles of the later of ``reg_req``
       rising and the release of the last reset

Resets and scan
---------------

Each reset must be held low for at least 16 ``clk`` cycles and 8 ``clk_reg`` cycles with both
clocks running. What each reset alone clears is listed in the specification. The code table is
never cleared by a reset. ``scan_en`` and ``test_mode`` must be 0 in functional operation.
In scan shift both clocks run at 100 MHz, ``test_mode`` is 1, which bypasses the reset
synchronizers, and ``scan_en`` is 1, which opens every clock gate.
