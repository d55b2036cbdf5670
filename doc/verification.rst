ldpc_dec verification
=====================

The top-level testbench ``tb/ldpc_dec_tb.sv`` drives ``ldpc_dec`` at its ports and checks it
against :doc:`interface`, :doc:`plan` and the case files in ``tests/cases``, which the model
writes. The block is instantiated once as ``dut`` with its own ``LANES``. The bench uses no
DPI, writes no file and never looks inside the design, so the same runs serve RTL, gate-level
and mutant simulation. Verilator builds it with ``--binary --timing``, and every run is one
entry of plusargs, started from the project root with ``+period_ns`` appended.

``make bench`` builds into ``build/bench/obj`` and runs every entry, three at a time, with a
log per run in ``build/bench/logs``. The entries and RTL files are taken from
``design.json``, so that the sign-off and the make target run the same thing. ``make
bench-icarus`` is a four-state smoke run of the reset test.

Testbench
---------

The bench reads ``ID`` in the first ``clk_reg`` cycle after the first reset and takes Z from
its ``LANES`` field, which must be even and from 24 to 32. Every count below follows from it
(3.5 Z syndrome beats, 64 Z vectors, Z decision beats), and a case file whose line count does
not match stops the run. The bench therefore follows a change of ``LANES`` without a
parameter of its own.

Two stream masters take beats from queues. The side master sends the syndrome beats and then
the coefficient beats of each frame on ``s_side``, and the sample master sends the vectors on
``s_smp``. A master keeps its beat while ``tvalid`` is high and ``tready`` low, as AXI4-Stream
requires, and drives random data and ``tlast`` whenever ``tvalid`` is low. Runs with stalls add
random gaps of 0 to 39 cycles before a beat, random ``m_dec_tready`` and a hold that offers one
input of a vector alone for 48 cycles. The register master runs the four-phase handshake on
``clk_reg`` and randomizes the address, data and write flag while ``reg_req`` is low.

Each queued frame carries its expected output: the Z decision beats from the case file (zero
for a table error) and the status word. We build the status word from the specification as
follows.

.. list-table::
   :header-rows: 1

   * - field
     - expected value
   * - code, layer
     - 0 and 0, or the ``expect.hex`` values of a malformed table
   * - framing
     - 1 only in a frame where the bench misplaces a ``tlast``
   * - dropped
     - 1 only in the frame during which a table write was issued
   * - iterations completed
     - the latched ``ITERATIONS``, or 0 for a table error (all are found in the first
       iteration)
   * - frame number
     - the count of status beats accepted since the last core reset

The monitors below run in every cycle of every run, from the moment a reset has acted. A
failure prints ``BENCH FAIL`` with the cycle, the time and what was expected and seen.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - stream phases
     - ``s_smp_tready`` only in the load phase; ``s_side_tready`` only in the syndrome and load
       phases, and between frames only while ``CONTROL.ENABLE`` is set; neither from the last
       vector to the acceptance of the status beat (that cycle included)
   * - vector transfer
     - both ready outputs equal in the load phase and high only when both ``tvalid`` inputs
       are; two vectors at least 16 cycles apart
   * - output stream
     - ``m_dec_tvalid`` only after the frame's last vector; a stalled beat and its ``tlast``
       held until accepted; Z decision beats without ``tlast``, then the status beat with it;
       every beat equal to its expected value
   * - register handshake
     - ``reg_ack`` rises only on a request and falls only after ``reg_req`` has; ``reg_rdata``
       stable while ``reg_ack`` is high; acknowledge within 16 ``clk_reg`` cycles of the
       request, or within 24 of a reset release when a reset cut the access or ended less
       than 8 cycles before it
   * - resets
     - ready outputs and ``m_dec_tvalid`` low while ``rst_n`` is low, also 0.025 ns after it
       falls; ``reg_ack`` low while either reset is low; no X on the handshake outputs, nor on
       ``m_dec_tdata`` while valid
   * - time-outs
     - every wait has a cycle limit and every run a watchdog; either ends the run with
       ``BENCH FAIL``
   * - case files
     - a missing file, a line that is not one hex word, a word too wide or a wrong line count
       ends the run with ``BENCH FAIL``

The acknowledge bound of 24 cycles adds the 8 cycles within which the port must be ready
after a reset to the 16 cycles of an access. Both bounds are checked only when ``clk`` runs at
1.0 ns and ``clk_reg`` at 5.0 ns, since the specification gives them at nominal periods. At
other periods a hang is still caught after 400 ``clk_reg`` cycles.

Clocks and resets
-----------------

``clk`` toggles every half ``+period_ns``. ``clk_reg`` runs at ``+reg_period_ns`` (5.0 ns
unless set) from a phase of 0.1 to 0.4 ns chosen by the seed. Runs that load the 1,536-entry
code table or several tables use 1.2 ns, and one core reset run 1.8 ns, as listed below. A
register access costs about 1.3 ms of simulation whatever the period, but a ``clk_reg`` edge
costs about twice a ``clk`` edge, and 1.2 ns came out fastest for table loads.

For the same reason ``clk_reg`` slows to a 40 ns period (``+reg_idle_ns``) while the bench
waits for a frame and has no access outstanding. The wait returns only after two edges at the
run's own period, so no access and no reset pulse sees the slow clock.

Every reset pulse is exactly at the minimum length: it is released 0.05 ns after the later of
the 16th ``clk`` and the 8th ``clk_reg`` rising edge seen while it is low. At 5.0 ns the
``clk_reg`` count decides (40 ns), and at 1.8 ns the ``clk`` count does (16 ns). Both clocks
toggle on a 0.1 ns grid and every bench input, reset included, changes 0.05 ns after an edge,
so nothing the bench drives meets a clock edge.

Runs
----

Times are the wall times of the sign-off's own build of the bench in its bench check
(``-j 4``, on a shared machine), against the RTL named under Results.

.. list-table::
   :header-rows: 1
   :widths: 22 46 14 8

   * - run
     - what it checks
     - finding
     - time (s)
   * - ``+test=workload +reg_period_ns=1.2``
     - Code table, gain G, 5 iterations. Frames 0 to 3 back to back with both inputs always
       valid and ``m_dec_tready`` high, every beat against ``frameN.i5``. Then frame weak0,
       whose core LLRs are mostly 0 and ±1, bit for bit against ``weak0.i5``, and weak0 again
       at 1 iteration against ``weak0.i1`` (``ITERATIONS`` is written while the fifth frame
       runs). ``STATUS`` after. Prints the figures.
     - DR1, DR3, DR11, R2
     - 5.8
   * - ``+test=stalls +seed=1 +reg_period_ns=1.2``
     - Small table, 1 iteration, two frames with random gaps on both inputs, random
       ``m_dec_tready`` and random bits 127:96 in the coefficient beats. The first frame is s0
       against ``s0.i1`` and the second edge0 against ``edge0.i1`` (``+frames=`` sets the
       list, taken in turn). The first frame also offers vector 100's sample without its
       coefficient beat for 48 cycles, and vector 200's coefficient beat without its sample,
       and must not raise the framing flag. The second has ``tlast`` on syndrome beat 55 as
       well and none on the last sample beat, which must raise the framing flag and change
       nothing else.
     - DR11
     - 1.6
   * - ``+test=stalls +seed=2 +faults=13,46 +reg_period_ns=1.2``
     - As above with other gaps, a frame with no ``tlast`` on the last syndrome beat nor on
       the last coefficient beat, and a frame with an extra ``tlast`` on sample 1000 and on
       coefficient beat 7.
     - DR11
     - 2.1
   * - ``+test=regs``
     - At nominal clocks. ID, reset values, every RW register read back with patterns, unused
       bits, STATUS W1C of ``BAD_WRITE`` (and that writing 0 or RO bits does nothing),
       ``ITERATIONS`` 1, 50, 500, 341 and 170 accepted and 0, 501 and 511 refused with the
       value kept, eight unused addresses reading 0 and ignoring writes, TABLE words 1024 and
       2047, the small table written and read back. Then s0 at 50 iterations against
       ``s0.i50``, with ``STATUS.BUSY`` and a TABLE read returning 0 during it.
       ``+long=500`` runs s0 at 500 iterations instead.
     - 
     - 2.9
   * - ``+test=malformed +reg_period_ns=1.2``
     - Every malformed table in turn, each with an s0 frame: status code and layer, zero
       decision beats, Z + 1 beats with ``tlast`` on the last only, 0 iterations and
       ``STATUS[7:4]``. The ten tables of the case set (err_shift only below Z = 32), then the
       small table and s0 against ``s0.i1``. ``+tables=`` names a subset.
     - DR4
     - 6.4
   * - ``+test=during_frame +reg_period_ns=1.2``
     - Frame 0 at 5 iterations with gain G, 1,536 circulants. During it: a TABLE write in the
       syndrome phase and another in the decode, both acknowledged; a TABLE read returning 0;
       ``NOISE_GAIN`` set to G2 at vector 1000; ``ITERATIONS`` 1 and ``CIRCULANTS`` 448 in the
       decode, read back. The frame must match ``frame0.i5`` with status bit 5 set, and after
       it ``TABLE_DROPPED`` is set and both table words are unchanged. With count and
       iterations restored, the next frame must match ``frame0.i5.g2``. ``ENABLE`` is cleared
       during that frame, which must complete, and a third frame offered after it must not
       start within 2,000 cycles.
     - DR7
     - 3.2
   * - ``+test=core_reset +seed=1 +reg_period_ns=1.8``
     - The small table written with ``rst_n`` cutting random writes, then read back whole.
       ``rst_n`` alone during the syndrome phase, the load, the decode and the unload (with the
       output stalled after a random number of beats), each followed by an access in the first
       ``clk_reg`` cycle after release and a check of every reset value. The table is kept, and
       a last s0 frame must match ``s0.i1`` with frame number 0. Reset pulses of 16 ``clk``
       cycles.
     - DR5, R3, R5
     - 3.9
   * - ``+test=core_reset +seed=2``
     - The same at nominal clocks, with other reset points and pulses of 8 ``clk_reg`` cycles.
     - DR5, R3, R5
     - 3.6
   * - ``+test=reg_reset +seed=2``
     - At nominal clocks. ``rst_reg_n`` alone asserted at every 1 ns step across a whole
       access, then ``rst_n`` alone and both together at 3 ns steps; each point cuts a write
       and a read of ``NOISE_GAIN``, and the next access starts in the first cycle after
       release. The outcome must be that of one access (see below). A write request raised
       after the first ``clk_reg`` edge of an ``rst_reg_n`` pulse and dropped before its
       release must not be performed. Then the small table written with ``rst_reg_n``
       cutting writes, and an s0 frame with ``rst_reg_n`` pulses in its syndrome phase, load
       and decode that must match ``s0.i1``, with the registers kept.
     - DR6, R3, R5
     - 2.6
   * - ``+test=reset_start +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Every flop and memory from a random value, and every input random before and during
       the first reset. Then ID in the first ``clk_reg`` cycle after it and every reset value;
       a write cut by both resets; a write raised while ``rst_reg_n`` and then ``rst_n`` are
       low, performed after both end; both resets in a frame; a last s0 frame against
       ``s0.i1``. Then a reset of both domains with ``test_mode`` set, reads of ID and the
       reset values, and ``NOISE_GAIN`` through ``rst_reg_n`` and ``rst_n``.
     - DR5, DR6
     - 1.6

The outcome of a cut access follows from the interface. A write cut by ``rst_reg_n`` alone
leaves the written value, since it is performed once or twice. A write cut by ``rst_n`` leaves
the written value when ``reg_req`` was still high at the release, because it is then performed
again, and the reset value otherwise. A cut read returns the register's value, or its reset
value when ``rst_n`` cut it and ``reg_req`` was still high at the release.

Figures
-------

The workload run prints three figures.

- ``iteration_cycles`` is the largest, over frames 0 to 3, of the cycles from the last vector
  accepted to the first decision beat valid, divided by the 5 iterations and rounded up. The
  pipeline fill and drain, the last posterior writes and the reads of the first output column
  all count against the decoder, so the figure is conservative.
- ``iterations`` is 5.
- ``frame_cycles`` is the larger of the frame 1 and frame 2 starts to the next start, a start
  being the cycle in which the first syndrome beat is accepted.

The locked goals take ``iteration_cycles`` / 1536 as cycles per circulant and
``frame_cycles`` + 195 x ``iteration_cycles`` as the 200-iteration frame.

Results
-------

The runs and figures below are from the RTL at ``LANES`` = 24 as of commit ``381f50e``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``iteration_cycles``
     - 3,277 (2.13 cycles per circulant)
     - 2.4 x 1,536 = 3,686
   * - ``frame_cycles``
     - 41,324
     - 
   * - 200-iteration frame
     - 41,324 + 195 x 3,277 = 680,339
     - 800,000

Every run passes. At ``ba35cd3`` the random-state start failed, because the assertions in
``dec_ctrl`` fired from the random state while ``rst_n`` was already low. Since ``c1a1471``
they wait for the reset stage, and the run passes without a raised error limit.

``make bench-icarus`` passes: from an all-X start, no handshake output is X or high during
the first reset, none is X after it, and the register checks hold. Icarus crashed at the
start of simulation when the stall test kept its frame list in a queue local to the task,
so that list is declared in the module.

The sign-off counted 33.6 s for the ten runs together at ``dae8072``, against 40 s. The
weak0 frame at one iteration added about 28,000 cycles (0.8 s) to the workload run, and
edge0 replaced s0 as the second frame of the stall runs at no cost. Run by hand, one after
the other, the same runs took 32.4 s on a quiet machine and 39.4 s under load from other
jobs, so the margin depends on the machine. ``+test=regs +long=500`` (s0 at 500 iterations against ``s0.i500``) passed in
12.8 s at ``ba35cd3`` and was not run again.

Coverage
--------

The sign-off's coverage check builds the bench with Verilator line coverage and merges the
ten runs. It counts the lines of the RTL, both arms of every ``if`` and ``?:`` and every case
item, with a module's instances counted once, and requires 90 % of each. The figures below
come from::

   signoff run signoff/ldpc_dec.toml --only bench,coverage -j 4 --out build/signoff/coverage

.. list-table::
   :header-rows: 1

   * - measure
     - bench ``8a5bd38``
     - bench with the test-mode reset
   * - lines
     - 985 of 985 (100 %)
     - 985 of 985 (100 %)
   * - branches
     - 446 of 447 (99.78 %)
     - 447 of 447 (100 %)

Both columns are against the RTL of ``381f50e``. The only branch that the earlier bench
missed was the ``test_mode`` arm of the synchronizer bypass in ``reset_sync``, because every
run held ``test_mode`` at 0. The reset_start run now raises ``test_mode`` inside a pulse of
both resets, with ``scan_en`` at 0, and releases the resets with the synchronizers bypassed.
ID and every reset value are read, and ``NOISE_GAIN`` is written and must keep its value
through ``rst_reg_n`` and return to its reset value after ``rst_n``. ``test_mode`` falls again
inside a last pulse of both resets, before the table load, so the frame of the run sees the
normal reset path. The reset monitors run throughout. Against a copy of ``reset_sync`` whose
bypass holds ``stage_n`` high, the run fails at the ``NOISE_GAIN`` read after ``rst_n``.

The check does not count 11 points in constant functions or in code that parameters switch
off. ``signoff/coverage.toml`` holds no exclusion, since nothing else is left uncovered.

In the same sign-off run the bench check passed with 32.9 s of RTL simulation for the ten
runs, reset_start taking 1.3 s. ``make bench`` gave 33.9 s of run time.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and
the bench must catch 26 and 14. Most survivors of the first draw were small LLR and message
errors that five iterations of a converging decoder hide, so we added frames where such
errors reach the decisions. weak0 at one iteration follows its first messages closely, and
edge0 shows the sign of every core LLR outside columns 60 to 63, with its vectors set on the
boundaries of the front end (``tests/cases/README``). The draws below ran on the first
version's edge0, which had its components on the rounding step of the quadratures' norm. A
register-port reset check covers the request held only inside ``rst_reg_n``.

.. list-table::
   :header-rows: 1

   * - draw
     - first draw, RTL ``d07fa14``
     - bench ``dae8072``, RTL ``381f50e``
     - bench ``462d31c``, RTL ``520d5a0``
     - bar
   * - all modules
     - 21 of 30
     - 28 of 30
     - 28 of 30
     - 26
   * - control logic
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 14

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 2
     - lane 5 extrinsic box-plus, minimum bit 1 stuck at 1
     - workload (weak0.i1)
   * - 6
     - octonion multiplier 3, partial-product bit inverted (each product off by ±64)
     - stalls, either seed (edge0.i1)
   * - 14
     - scaling carry-save tree, one carry bit (p_k D off by ±2^10 for some operands)
     - stalls, either seed (edge0.i1)
   * - 18
     - register-port reset in ``clk`` never asserted
     - reg_reset (request inside ``rst_reg_n``)
   * - 21
     - shifter output of lane 8, bit 2 stuck at 0
     - workload (weak0.i1)
   * - 26
     - lane 11 posterior write data, bit 1 stuck at 1
     - workload (weak0.i1)
   * - 28
     - lane 15 posterior queue entry 1, bit 1 stuck at 1
     - workload (weak0.i1, 3 beats differ)

Each of these was first checked one at a time on a build of the mutated netlist, and the
sign-off run confirmed the runs named above.

The draw on RTL ``520d5a0`` leaves five survivors. None of them changes a port of
``ldpc_dec`` as far as we can tell, so no bench run can catch them, and we settle them by
proof with ``make mutant-proofs`` (``formal/mutants``) instead. A job is named after the
number of its mutant in the sign-off's ``mutants.csv``. It runs the original and the mutated
module side by side on shared inputs and asserts that every output of the module is equal.
Reset is assumed in the first cycle, and every flop is assumed equal to its partner in that
cycle, so both copies start from one power-up state. The flops outside a short list per
mutant are also asserted equal on every cycle, which serves as the induction invariant.

The job stops if Yosys drops a pairing, or if the start-state assumption has been folded to a
constant. The second happens when an opt pass runs ahead of the pairing, because the pairs
are still undriven at that point, and the job would then compare two unrelated start states.
Arrays that Yosys keeps as memories are mapped to flops with ``memory_collect`` and
``memory_map`` before the pairing, since ``memory`` itself runs ``opt_clean``. Three targets
show that the scripts can fail.

.. list-table::
   :header-rows: 1

   * - target
     - damaged case
     - expected
   * - ``make mutant-proofs-fault``
     - slot counter that stops at 13
     - counterexample on a flop pair after 20 steps
   * - ``make mutant-proofs-fold-fault``
     - m22 with ``opt_clean`` ahead of the pairing
     - job stopped, assumption folded
   * - ``make mutant-proofs-contract-fault``
     - queue contract that never counts a load of entry 3
     - induction fails

.. list-table::
   :header-rows: 1

   * - mutant
     - level and engine
     - result
   * - 10 (``fe_norm``, ``square_step == 3'd6`` compared with 7)
     - ``fe_norm``, smtbmc yices, induction depth 4
     - proved, with no limit on vector spacing
   * - 22 (``frame_seq``, slot counter stops at 14)
     - ``frame_seq``, abc pdr
     - proved
   * - 90 (``reg_file``, ``table_wait`` set by a dropped access)
     - ``reg_file``, abc pdr, two port contracts assumed
     - proved, contracts proved separately
   * - 103 (``frame_seq``, ``load_start`` stuck at 1)
     - ``frame_seq``, ``fe_pack`` and ``deg1_mem`` with one tracked store word, smtbmc yices,
       induction depth 12, front-end, decoder and status contracts assumed
     - proved, contracts proved separately
   * - 104 (``dec_ctrl``, message queue entries not loaded in reset)
     - ``dec_ctrl`` with one lane, smtbmc yices, induction depth 2, queue contract assumed
     - proved, contract proved separately

Mutant 22 is the slot-counter mutant that was numbered 20 in the earlier draw. Mutant 108 of
that draw (``iterations_done`` loaded outside ``running``) is no longer drawn, and its job has
been removed.

- 10: the extra step 7 adds only zero squares to ``norm``, and ``norm`` is cleared at step 3
  before it is used again. The invariant states that the two step counters are equal or 0
  and 7, and that ``norm`` is equal at steps 4 to 6. The argument does not need vectors to be
  16 cycles apart. No sum in ``fe_norm`` is wider than 27 bits, so Yices serves here.
- 90: the proof assumes that an access starts only after the previous one is done, and that
  ``table_done`` comes only for an outstanding table request. The first is proved on
  ``reg_port``. The second is proved on ``dec_ctrl`` under the rule of one request at a time,
  and that rule is proved on the original ``reg_file`` within the same job.
- 104: the reset term of ``msg_load`` only opens the clock gates of the message queue entries
  during reset, in ``dec_ctrl`` and in every lane. The entries have no reset, and an entry is
  selected only between the read pointer and the write pointer, which are reset, so every
  entry is written before it is read. ``msg_load`` differs at the output of ``dec_ctrl``, so
  the job (``miter_dec_lane.sv``) takes each copy of ``dec_ctrl`` together with one lane,
  wired as in ``dec_core``, with the lane's data inputs free and shared. It asserts that both
  lane outputs and every ``dec_ctrl`` output other than ``msg_load`` are equal, and
  ``msg_load`` as well outside reset. One lane stands for all of them, because every lane
  takes the same controls and only its own data. ``msg_load`` reaches nothing else in
  ``dec_core``, so the shifter and the memories see equal inputs in both copies.

  The job assumes a contract of the original ``dec_ctrl``. An entry is selected only after it
  has been loaded since the last reset, outside reset and with ``lanes_enable`` high. With
  that, a loaded entry is asserted equal in both copies, and the induction closes at depth 2.
  The job ``msg_queue`` proves the contract by induction on three invariants.

  * At most one of ``idle``, ``running`` and ``unloading`` is set.
  * The pipeline is empty unless ``running`` is set, so every load comes with the lanes
    enabled.
  * Either every entry has been loaded, or the ``msg_count`` entries from ``msg_rptr`` on
    have been loaded, with ``msg_count`` below 10 and ``msg_wptr`` equal to ``msg_rptr`` plus
    ``msg_count`` modulo 10.

  The m104 job takes about 4.5 minutes, most of it in building the model. The same miter
  under abc pdr without the contract was still undecided after 20 minutes.
- 103: with ``load_start`` held at 1, ``read_pending`` in ``fe_pack`` is set from the first
  syndrome cycle on, and the degree-one store is read in every free cycle of the load phase
  instead of once after each write. ``load_start`` is an output of ``frame_seq``, so the
  comparison has to be made at the enclosing block. We went through the RTL for back-to-back
  frames, a reset in the load phase, ``ENABLE`` low, stalls on both streams, register writes
  during a load and ``scan_en`` high, and found no input sequence that changes a port of
  ``ldpc_dec``. Every extra read is at the word about to be written, and a load write puts
  back the syndrome bits it read, so both designs write the same words. The last extra read,
  at word 0 in the cycle after the last write, reaches the macro in the first decode cycle,
  one cycle ahead of the decoder's own first read. The lanes take ``l1`` only with
  ``f_init``, two cycles or more after a decoder read, so a read register loaded by an extra
  read or during a reset is never used. The argument rests on three contracts at the edge of
  the three blocks.

  * Front end: syndrome words come only in the syndrome phase. LLRs reach ``fe_pack`` only in
    the load phase, from its ninth cycle on, never in two cycles in a row and never with
    ``decode_start``. The original's first read of a load reaches ``signs`` in the sixth
    cycle, and the first LLR of a frame comes more than 20 cycles after the first vector
    take.
  * Decoder: ``dec_ctrl`` leaves idle exactly when ``start`` is set, one cycle after
    ``decode_start``. It reads the store only outside idle and sets ``f_init`` only two cycles
    or more after a read of the same run.
  * Status: the status beat is taken only while ``dec_ctrl`` is idle with no ``start``, so a
    load phase never overlaps a run.

  The m103 job (``m103_miter.sv``) holds both copies of ``frame_seq``, ``fe_pack`` on its gated
  clock and ``deg1_mem``, wired as in ``ldpc_dec`` and ``dec_core``, with a reduced
  ``dec_ctrl`` (``start``, ``idle`` and a read monitor) that obeys the decoder contract. Each
  macro is replaced by ``m103_ram.sv``, which keeps only the word at an address chosen freely
  and then held, and reads every other address and every idle cycle as a free value. The job
  asserts that every ``frame_seq`` output but ``load_start`` and every ``fe_pack`` output that
  leaves the block are equal, that the tracked word is equal in both copies, which covers
  every write, and that ``l1`` is equal whenever ``f_init`` is set and the original's read
  register holds the tracked word. The ten flops that the mutation changes are listed in
  ``m103.differ``. ``run.sh`` still starts them equal but leaves them out of the tied
  comparison. The induction closes at depth 12 with these invariants:

  * ``dec_ctrl`` is idle with no ``start`` in the load phase, and a run lies in the decode
    phase. ``decode_start`` and ``load_write`` come only in the load phase, and a load write
    only when the address has not moved for 8 cycles.
  * Every port request of the original is also one of the mutant's. An extra request is a
    read while ``dec_ctrl`` is idle, and a run has no port requests.
  * During a run, from one cycle after a decoder read, the read data agree, and from two
    cycles after it the read registers agree.
  * A read at the tracked address in the load phase carries the stored syndrome bits into the
    read register and then into ``signs``. From the fifth cycle after the address moves to
    the tracked word, ``signs`` holds them in both copies, so a load write there writes the
    same word.

  The decoder contract is proved on the original ``dec_ctrl`` by the job ``m103_decoder``,
  with two invariants taken from ``msg_queue`` and five on ``init``, the pipeline and the read
  monitor. The status contract is proved by the job ``m103_status`` on ``frame_seq``,
  ``dec_ctrl`` and ``dec_out`` on its gated clock. Its invariants tie the unload counters of
  ``dec_ctrl`` to the column count and the gearbox level of ``dec_out`` (three times the
  columns equal the level plus eight times the beats), and mark a held last entry as the sent
  status beat. That job assumes that ``decode_start`` comes only in the load phase, which m103
  proves. Neither result in a cycle depends on the other job's assumption in the same cycle,
  so there is no first cycle in which one of them fails.

  The front-end contract is proved by the job ``m103_frontend`` on the original
  ``frame_seq``, ``smp_in``, ``side_in``, ``fe_norm``, ``fe_oct``, ``fe_scale`` and
  ``fe_pack``, with the front-end clock gate, wired as in ``ldpc_dec``. Every input that
  reaches these units from elsewhere is free, the reset, ``scan_en``, ``enable`` and
  ``status_taken`` included, and reset is assumed in the first cycle only. ``fe_enable``,
  ``load_age`` and ``push_q`` are copied from ``m103_miter.sv``, so the two assertions read
  exactly as the miter's two assumptions. The prefix adders of the datapath form word-level
  loops that ``opt_clean`` keeps, so the job script deletes every cell outside the input cone
  of the assertions. Only the control of ``frame_seq``, ``side_in``, ``fe_oct``, ``fe_scale``
  and ``fe_pack`` is left, 29 registers of 85 bits, and the induction closes at depth 3 with
  these invariants:

  * The gearbox level is 0 outside the syndrome phase. In the syndrome phase, in units of 16
    bits, eight times the beats that have entered the buffer equal three times the words
    written plus the level. The address therefore wraps to 0 with the last of the 224
    syndrome words.
  * Outside the load phase the vector slot, ``fe_oct``, ``fe_scale`` and the fill of
    ``fe_pack`` are empty. The vector count is 0 in the syndrome phase, 1,536 in the decode
    phase, and one of the two when idle.
  * The octonion steps and the pipeline tokens alternate between the two halves, so no two
    LLRs are adjacent, and a vector reaches ``fe_oct`` only at its step 15 or when it is idle.
  * In the load phase, eight LLRs for each vector taken equal the LLRs that ``fe_pack`` has
    taken plus those still in the slot, in ``fe_oct`` and in the pipeline. The first 1,536
    LLRs fill core words of 24, and the rest degree-one words of 48, which ``address`` and
    ``load_write`` count. The core flag of every token tells whether its LLR is one of the
    first 1,536.
  * In the first eight cycles of the load phase at most one vector has been taken, and its
    slot count is below ``load_age``, so nothing has left the slot.

  The first vector is taken in the second cycle of the load phase at the earliest, and its
  first LLR reaches ``fe_pack`` 27 cycles later, in the 29th cycle. A damaged contract that
  keeps LLRs out of the first 29 cycles fails there, 257 cycles after reset, after a syndrome
  phase of 226 cycles.

  The job's state is unknown in its first cycle, so the syndrome rule is asserted from the
  second cycle on, as every contract job asserts its contract. The LLR rule leaves out reset
  cycles itself and is asserted in every cycle. m103 first assumed the syndrome rule in its
  first cycle too, a reset cycle, where no job can prove it. That assumption is now guarded by
  ``!first`` like the decoder and status assumptions, which only drops an assumption of m103,
  and m103 still proves.

  .. list-table::
     :header-rows: 1

     * - run
       - result
     * - ``run.sh m103 900 103``, smtbmc yices, depth 12
       - proved, 169 s to 245 s in four runs
     * - ``run.sh m103_decoder 900``, smtbmc yices, depth 3
       - proved in 1 s
     * - ``run.sh m103_status 900``, smtbmc yices, depth 3
       - proved in 1 s to 2 s
     * - ``run.sh m103_frontend 900``, smtbmc yices, depth 3
       - proved in 2 s to 3 s
     * - an earlier m103 miter without the invariants, abc pdr
       - undecided, timed out after 900 s
     * - ``make mutant-proofs-m103-fault``, both decoder read rules dropped, base case only
       - counterexample at step 6 on ``l1`` in 118 s
     * - ``make mutant-proofs-m103-decoder-fault``, read monitor that misses the first read
       - counterexample at step 4 in 2 s
     * - ``make mutant-proofs-m103-status-fault``, ``decode_start`` in any phase
       - counterexample on the run invariant in 1 s
     * - ``make mutant-proofs-m103-frontend-fault``, no LLR before the 30th cycle of the load
         phase, abc bmc3 to step 270
       - counterexample at step 257 on the contract assertion, 252 s to 309 s in three runs

  In the m103 fault case a decoder read in the load phase loses the macro to the mutant's
  extra read, so the lanes take different ``l1``. The first model build ran for 15 minutes
  without finishing, because ``memory_map`` expanded ``fields`` of ``fe_pack`` into some
  29,000 multiplexers per copy. The jobs read the RTL with ``--no-implicit-memories``, and the
  build now takes about 30 s. The observed signals and the free read data are declared as
  nets, and connected with ``-nounset``, since an undriven variable reads as a constant X and
  ``connect -set`` would cut its aliases.

Every job of ``make mutant-proofs`` proves, every contract that a job assumes is proved by a
job of its own, and ``FORMAL_OPEN`` is empty, so the target passes ("mutant-proofs: all proved" in about 10 minutes, with m103 in
224 s and m104 in 290 s).

The draw follows the text of each expression. Between the runs on ``381f50e`` and ``520d5a0``
the slot-counter mutant moved from 20 to 22, mutant 104 is new and 108 is gone. The bench is
unchanged. In the sign-off run on ``520d5a0`` it counted 38.9 s of RTL simulation for the ten
runs, against 40 s, which leaves no room for another run of the present length.

Not checked
-----------

- Frame 0 at 1 and 50 iterations (``frame0.i1``, ``frame0.i50``) is not run, and s0 at 500
  iterations only by hand, for time.
- A STATUS W1C in the cycle in which the block sets the same bit, and a table write in the
  cycle of a frame's first syndrome beat, need cycle alignment across the two clock domains
  that the port does not offer. Neither is checked.
- The stream ready outputs within 8 cycles of a core reset are not checked, because
  ``ENABLE`` is 0 after that reset and the block must not take a frame then.
- ``s_side_tready`` every other cycle in the syndrome phase is not checked beyond its effect
  on ``frame_cycles``.
- ``scan_en``, ``scan_in`` and ``scan_out`` are held at 0 on RTL, where the chains do not
  exist yet. ``test_mode`` is raised only in the reset_start run. Shift through the chains is
  checked on the netlist (Gate-level scripts).
- The RTL's own assertions (13-cycle return, stack overwrite) run in every simulation; the
  bench does not restate them.

Gate-level scripts
------------------

Two Icarus runs check the flat netlist that OpenROAD writes: a scan shift through every
chain, and a four-state reset in functional mode. Both read ``build/flow/final/ldpc_dec.v``
unless ``NETLIST`` names another file, and write under ``build/netsim``.

.. list-table::
   :header-rows: 1

   * - target
     - script and bench
     - run
   * - ``make netsim-scan``
     - ``scripts/netsim_scan.py``, ``tb/netsim/scan_tb.sv``
     - scan shift of all 16 chains
   * - ``make netsim-reset``
     - ``scripts/netsim_reset.py``, ``tb/netsim/reset_tb.sv``
     - reset from an all-X start, then an ``ID`` read
   * - ``make netsim-faults``
     - both scripts with ``--fault``
     - each damaged case must fail on its own fault
   * - ``make netsim-netlist``
     - 
     - writes ``build/netsim/netlist/ldpc_dec.v`` from ``NETSIM_DB`` (the placed database
       unless set), for runs ahead of the final stage

Netlist and cell models
~~~~~~~~~~~~~~~~~~~~~~~

``tb/netsim/netlist.py`` reads the netlist into a copy for simulation. Tap, filler and decap
cells are left out. OpenROAD lets a clock-tree buffer take the name of the net it drives,
which Verilog does not allow, so such an instance gets the suffix ``_cell`` in the copy.

The kit has no Verilog for the L and SL cells, so the standard cells are modelled from the TT
Liberty files with yosys ``read_liberty``, for the cells that the netlist uses only. The clock
gate and the SRAM macros come from ``models/``. A cell that has no model stops the run, and so
does a sequential cell that ``tb/netsim/cells_tb.sv`` has no checker for. That bench runs
before every netlist simulation and compares each sequential model against its function
under random inputs:

- SDFH: QN is the inverse of SI when SE is high and of D when it is low.
- DFFHQN: QN is the inverse of D.
- DFFASRHQN: RESETN low sets QN to 1 and SETN low sets it to 0 without a clock edge. SETN
  wins when both are low, as in the Liberty file.
- ICG: GCLK follows CLK for a whole high phase when ENA or SE was high at its rising edge.

Every flop starts at X, and no value is randomized.

Scan shift
~~~~~~~~~~

The script traces each chain in the netlist from ``scan_in[n]`` through SI pins to
``scan_out[n]``, looking through buffers and inverters, and counts its flops and the
inversions on the way (one per SDFH, one per inverter). A chain that forks, breaks, ends at
another port or reaches its port without the AND gate on ``scan_en`` fails the run before
simulation. The lengths go into the bench as a generated include.

The bench holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks at 100 MHz, with
``clk_reg`` 2.5 ns behind ``clk``. Chain 15 shifts on ``clk_reg`` and the others on ``clk``.
Each chain gets its own 32-bit LFSR sequence, as long as the longest chain plus 128 bits. On
every falling edge of its clock, after n rising edges, a chain of length L must show input bit
n - L at ``scan_out``, inverted when the chain has an odd number of inversions. At least 64
bits must be compared on every chain. A wrong bit prints ``SCAN FAIL`` with the chain, the
cycle and the bit of the pattern.

Reset
~~~~~

The bench runs ``clk`` at 1.0 GHz and ``clk_reg`` at 200 MHz, a quarter period behind, with
``scan_en`` and ``test_mode`` at 0 and every stream input idle. Both resets are low from time
0 and are released after 16 ``clk`` and 8 ``clk_reg`` rising edges, the minimum in
:doc:`interface`. Six cycles after its release (the two synchronizer and two hold stages,
plus two) each domain is checked on every falling edge until the run ends at 400 ``clk``
cycles:

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - ``s_smp_tready``, ``s_side_tready``, ``m_dec_tvalid``, ``m_dec_tlast``
     - 0 or 1, checked on ``clk``
   * - ``scan_out``
     - 0, checked on ``clk``
   * - ``reg_ack``
     - 0 or 1, checked on ``clk_reg``
   * - ``reg_rdata``
     - no X or Z while ``reg_ack`` is high for the ``ID`` read, and bits 31:8 equal to
       0x4C4401
   * - ``ID`` read
     - acknowledged within 16 ``clk_reg`` cycles, and ``reg_ack`` low within 16 cycles of
       ``reg_req`` falling

The read starts once both domains are checked. A failure prints ``RESET FAIL`` with the port,
at most three times for each port, and a count for each port at the end.

Fault cases
~~~~~~~~~~~

``make netsim-faults`` damages a copy of the netlist or of the cell models and expects each
run to fail with the message named below. A run that fails for another reason, such as a
missing netlist, fails the target.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - expected failure
   * - ``cell-model``
     - QN of the first SDFH model not inverted
     - ``CELLS FAIL SDFH...``
   * - ``scan-cut``
     - SI of the middle flop of chain 3 left open
     - the trace reports that chain 3 breaks
   * - ``scan-enable``
     - SE of the same flop tied low through an added TIELO cell, which the trace does not see
     - ``SCAN FAIL chain 3 cycle ...``
   * - ``reset-sync``
     - RESETN of both ``u_reset_core`` synchronizer flops tied high
     - ``RESET FAIL`` on a control output

Results
~~~~~~~

Times are wall times of the make targets on the shared machine, with the three targets of
the placed database run at the same time. Each target runs one Icarus process at a time, and
compiling the netlist takes about 10 s of it.

.. list-table::
   :header-rows: 1

   * - netlist
     - run
     - result
     - time (s)
   * - placed database
     - ``netsim-scan``
     - pass, 16 chains (15 of 974 or 975 flops, chain 15 of 87), 129 to 1,017 bits each
     - 143
   * - placed database
     - ``netsim-reset``
     - pass, ``ID`` 0x4C440118 after 4 ``clk_reg`` cycles
     - 23
   * - placed database
     - ``netsim-faults``
     - all four cases fail as expected
     - 170
   * - CTS stage, after timing repair (80,446 instances)
     - ``netsim-scan``, ``netsim-reset``
     - pass, with 9 instances renamed
     - 157, 21

The scan shift simulates 1,103 cycles at about 9 cycles per second. We kept Icarus for both
runs, so that the scan shift also starts from X and an unflushed stage shows at the port.

Limits
~~~~~~

- Simulation is zero-delay. Hold and setup of the shift paths are left to timing analysis.
- Only shift is checked. Capture with ``scan_en`` low in test mode is not run.
- One synchronizer flop that loses its reset is not seen. With the clocks running during
  reset, the other stage or the data input clears it within a cycle. Tying RESETN high on
  ``u_reset_core.sync_n[1]`` alone (``--fault stage``) passes, and the fault case therefore
  removes the reset from both stages.
- The reset run reads only the ``ID`` register and sends no frame.
- The final netlist was not yet run (see Results).
