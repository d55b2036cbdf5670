Design review
=============

The architecture was reviewed before any design work by reading the requirements and the plan
against concrete cases, and a second reading of the plan added R1 to R5. FE1 to FE4 concern
revision 2 of the front-end scaling, which closes R6. Each finding below names the case that
fails, the fix that the specification now carries, and the test or run that covers it. The
status column says where that test or run stands on the current commit.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Box-minus loses the weak edge. In the first iteration a core LLR that rounds to 0 gives
       Q = 0, the serial box-plus total of the layer is then 0, and total minus Q cannot recover
       the box-plus of the other edges. The bit stays at 0 for the whole frame.
     - high
     - Exact forward-backward box-plus with a per-lane edge stack, no box-minus anywhere.
     - model unit test with a zero and a near-zero Q; the bench's workload run decodes the frame
       ``weak0`` (301 of 1,536 core LLRs zero) and compares it with the model bit for bit
     - see :doc:`verification`
   * - DR2
     - A 12-circulant layer followed by a 2-circulant layer returns the short layer's first
       posterior 27 to 29 cycles after its last read when writes go in read order at one per
       two cycles, against 13.
     - high
     - Posterior writes in any cycle whose bank is free, two backward passes interleaved, each
       layer's first write ahead of older writes, message writes queued for odd slots.
     - cycle model (worst return over every layer); RTL assertion on the 13-cycle return in
       every simulation
     - see :doc:`model`
   * - DR3
     - The stall budget rested on reordering layers, which the requirements forbid (consecutive
       layers share columns, and the table arrives in the code's order). About 3.2 cycles per
       circulant would result.
     - high
     - No layer reordering. The scoreboard stalls for correctness, the cycle model counts the
       test code in its own order, and the pipeline carries a write-data bypass.
     - cycle model; the workload run's FIGURE lines against the locked goals
     - see :doc:`model`
   * - DR4
     - A repeated column in a layer stalls the scoreboard for ever, a long layer corrupts the
       edge stack, a wrong end-of-layer count runs the degree-one address past its end, and a
       shift of Z or more has no meaning.
     - high
     - ``dec_ctrl`` checks every circulant as it reads it and ends the frame with an error code.
     - bench run ``test=malformed``
     - see :doc:`verification`
   * - DR5
     - From a random power-up state with ``rst_n`` at minimum length, control flops reset at
       once and close the clock gates, so gated flops miss their synchronous reset and
       ``m_dec_tvalid`` can be 1 during reset and X after it.
     - high
     - A core reset forces every functional clock gate open, and the minimum reset length
       covers the synchronizer and the deepest synchronous-reset path.
     - bench reset runs from a random start; four-state Icarus reset simulation; gate-level
       simulation from random starts
     - see :doc:`verification`
   * - DR6
     - Neither reset reached the other domain's half of the register handshake, so ``reg_ack``
       could rise during a core reset, or the core could perform an access while the register
       logic was in reset.
     - high
     - Each reset also clears the other domain's half, with release synchronized there. No
       acknowledge appears while either reset is asserted.
     - bench runs with each reset alone asserted in every cycle of a handshake, and both
       together
     - see :doc:`verification`
   * - DR7
     - A code-table write during decoding either corrupts message bits in the same macro word,
       is undone by the circulant's own write-back, or blocks the port for milliseconds.
     - high
     - Table writes are performed only while no frame is busy; otherwise they are acknowledged,
       dropped and flagged. Count and gain are latched at frame start.
     - bench run ``test=during_frame``
     - see :doc:`verification`
   * - DR8
     - The first floorplan's west arm could not hold five macros and a 40 um lane column.
     - high
     - Message macros flush with the west and south edges, pins east; lane bands in the south
       arm east of them; ``dec_ctrl`` by the address pins; front end above the macros.
     - first placement's density and congestion maps and the utilization script
     - see runs/
   * - DR9
     - About five hold buffers on each of 1,233 fakeram inputs push the cell count about 14%
       over the plan at 32 lanes.
     - medium
     - SRAM clock pins tapped ahead of the register tree; hold buffers counted; ``LANES`` set
       from the first synthesis count.
     - first synthesis count and placed-cell count in the run record that sets ``LANES``
     - see runs/
   * - DR10
     - Lanes 0 to 15 would put their message write registers in other lanes' bands, because a
       macro's write pins lie 70 um above its read pins.
     - medium
     - Each lane's read and write registers stay in its own band and drive the pins directly.
     - slice check after routing
     - see runs/
   * - DR11
     - Each 128-bit syndrome beat holds four layers, and a degree-one word holds two layers with
       no write mask, so the syndrome phase takes 224 cycles, not 112.
     - medium
     - ``s_side_tready`` is high every other cycle during the syndrome at Z = 32; the throughput
       table counts 224 cycles.
     - bench stream checks on the side interface; the workload's frame_cycles
     - see :doc:`verification`
   * - R1
     - Layers of 8, 4 and 4 circulants with no shared columns: the third layer's first push
       comes before the first layer's backward pass has read its first edge, so a stack that
       holds two layers is overwritten and a wrong message is written with a good status.
     - high
     - A layer's first message read waits until the backward pass of the layer two before has
       started its last edge. The wait is counted in the cycle model.
     - cycle model on 8, 4, 4 and similar sequences; RTL assertion that no stack entry is
       overwritten unread; decoder unit test with such a table
     - see :doc:`model`
   * - R2
     - Three-circulant layers sharing one column with the next: with the shared column first
       in the next layer, its read waits six cycles (4.0 cycles per circulant), or two with a
       bypass.
     - high
     - The write-data bypass is built, and the table's ordering rule within a layer (a column
       shared with the next layer last, one shared with the previous layer not first) is part
       of the specification; the cycle model runs on a code that follows it.
     - cycle model; workload FIGURE lines
     - see :doc:`model`
   * - R3
     - Reset assertion reached synchronous-reset flops untimed, so a reset during a table write
       could mix address and data bits and damage another table entry.
     - high
     - Every reset passes through two plain flops of the receiving clock after its
       synchronizer, so both edges are timed; the minimum lengths include them.
     - bench resets during table loads, with the table read back; static timing of the reset
       paths
     - see :doc:`verification`
   * - R4
     - With the request synchronized and the address used directly, an address bit arriving
       late in the 2.0 ns port budget could be captured wrongly.
     - high
     - Request, address and data are captured in ``clk_reg`` flops at the port, and the address
       and data crossing is bounded by a maximum delay shorter than the synchronizer's latency.
     - constraints (set_max_delay on the crossing) and the sign-off crossing check
     - see constraints/
   * - R5
     - An access cut by a core reset was never acknowledged, and the four-phase master could
       not lower its request, so the port hung until the register domain was also reset.
     - high
     - A request still high after the resets are released is performed as a new access and
       acknowledged; every access is safe to repeat.
     - bench reset runs check that the master completes
     - see :doc:`verification`
   * - R6
     - Found by the model's convergence run, not by a reading. The first version's front end
       divided the product by the squared norm of the quadratures, so a low-norm vector, whose
       bits are the least reliable, got the largest LLRs. At 1.0 dB about one frame in 40 kept
       one or two wrong core bits for good, while a floating-point weighting by the norm itself
       cleared the same 128 frames.
     - medium
     - Revision 2 of the front-end scaling. The far end sends c = K u y^-1, and the front end
       divides by M = ``|c|^2`` = K^2 / ``|y|^2``, so every LLR grows with ``|y|^2`` as the
       likelihood does (:doc:`plan`, Front end).
     - ``model/convergence.py``, which decodes the same frames with the revised front end, the
       first version, the quadratures' norm and the floating-point reference (:doc:`model`)
     - closed by the convergence comparison in :doc:`model`. On 8,192 frames at 1.0 dB, 2
       frames keep core bit errors after 50 iterations against 92 for the first version, 54
       with N = ``|q|^2`` and 2 for the reference, and 4.28e-4 of the LLRs have the wrong sign
       at ``|L|`` >= 20, as for the reference, against 2.11e-2 for the first version. These
       figures and those of FE1 to FE3 come from the model of the revision-2 commit ea7251d,
       run by ``model/convergence.py``, which was committed after it in e346749.
   * - FE1
     - The quadratures' squared norm keeps the floor. Weighting the new product by
       N = ``|q|^2`` in place of ``|y|^2`` would keep ``fe_norm`` on the samples, but N is
       about ``|y|^2`` + 8 σ², and at 1.0 dB 8 σ² is 79% of the mean ``|y|^2``. A vector with
       a small ``|y|`` still gets a weight set by its noise, and the error floor stays.
     - medium
     - M is taken from the coefficients, which carry K^2 / ``|y|^2``. Only the far end knows y.
     - the model's comparison of the four front ends in :doc:`model`
     - closed. With N = ``|q|^2``, 54 frames of 8,192 keep core bit errors and 1.54e-2 of the
       LLRs have the wrong sign at ``|L|`` >= 20.
   * - FE2
     - The LLR scale was defined twice. The number formats put every LLR in quarter nats, while
       the first version's LLRs took their scale from the far end's amplitude 2047 and a
       ``NOISE_GAIN`` of 0x1800 tuned on the model. Nothing tied the two, so a link at another
       noise level had no rule for the register.
     - medium
     - G = round(2^11 K / (sqrt(8) σ²)) follows from the channel, so LLRk = pk G / (2^8 M) is
       the quarter-nat LLR, and the driver computes G from σ² (:doc:`plan`, Noise gain).
     - model unit test of G's formula against floating-point LLRs (``model/test_model.py``);
       the mean magnitudes and saturation shares printed by ``model/convergence.py``
     - closed. The mean core magnitude at 1.0 dB is 11.26, as for the reference, and 3.84% of
       the degree-one LLRs saturate.
   * - FE3
     - The acceptance criterion was decided by chance. The first version was judged by the
       frames of 128 that kept core bit errors, 3 against none for the floating-point
       weighting. Counts that small move by about their square root from one draw of frames to
       the next, so a comparison of front ends on them could go either way.
     - medium
     - The revised front end is compared with the floating-point reference on the same frames.
       Its shares of wrong-sign LLRs with ``|L|`` >= 20 and >= 40, which count many events,
       must stay within 1.5 times the reference's (10^-5 where the reference has none), and
       its frames with core bit errors after the last iteration within the reference's count
       plus 2 (``model/convergence.py --check``).
     - the convergence run's shares of wrong-sign LLRs with ``|L|`` >= 20 and >= 40 and its
       frame errors on 8,192 frames
     - closed. All three lines pass at 1.0 dB and in the 0 dB, 1.5 dB and weak runs. At twice
       the derived gain both share lines fail.
   * - FE4
     - The edge frame and the divider's unit tests lose their meaning. Both set their corners
       through the quadratures (N = 0, G >= N, the rounding step). With M from the
       coefficients, the first version's edge0 puts 40 core LLRs near the step and clips none
       (72 before), and the unit bench's 360 planted vectors reach no M = 0, no G >= M and no
       rounding tie.
     - medium
     - edge0 is rebuilt on M, with vector kinds at the step between 0 and -1, at D = 65535,
       at M = G and G + 1, at full scale, with c = 0 and with q = 0, and degree-one LLRs
       clipping at ±31 on columns 60 to 63 (``tests/cases/README``). The unit bench's
       generator plants its corners by M.
     - the regenerated edge0, with the check in ``model/check_cases.py`` that prints the
       boundaries reached and fails when one is missed; the front-end unit bench
       (``tb/unit/top_fe_tb.sv``)
     - ``check_cases.py`` finds all ten boundaries in edge0, each at least 10 times (counts
       in ``tests/cases/README``). For the unit bench see :doc:`frontend`.
