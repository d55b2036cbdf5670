RTL freeze
==========

The RTL is frozen at commit 381f50e, the RTL of every run since ``place-6``. The first full
pass (clock tree, routing, GDS and the whole sign-off run) called for no RTL change: its
misses are in the flow and the layout, and are listed in ``signoff/pending``. From here an
RTL change needs a reason from a report, a review finding or a failing test.

Synthesized netlist at freeze
-----------------------------

``make synth`` (Yosys, LVT cells, 1,000 ps target, 24 lanes), ``build/flow/synth/area.rpt``:

=================================  ==============  ==============
                                   cells           area (um2)
=================================  ==============  ==============
standard cells                     63,282          9,323.7
of which flops                     14,718          4,292.5
of which clock gates               904             237.2
of which buffers and inverters     10,128          580.6
SRAM macros (Liberty area)         9               25,307.9
total                              63,291          34,631.6
=================================  ==============  ==============

After scan replacement, placement, the clock tree and repair, the placed design of ``cts-1``
held 80,437 standard cells (taps excluded) with a design area of 38,358 um2, macros included.
The core is the L of 69,674 um2 at 55.1% utilization. A die-area goal for the outline can be
set from these figures; the bench's coverage was 985 of 985 lines and 447 of 447 branches at
freeze.

Change after freeze (520d5a0)
-----------------------------

One RTL change was made after freeze, for two lines of signoff-5's reports, quoted in the
commit and in doc/decoder.rst:

- the clock report's 290 ps of delay buffers ahead of the free registers, which matched the edge
  stack's second gate level: every lane register now sits behind exactly one gate on the free
  clock, with the lane enable ANDed into the broadcast entry enables in ``dec_core``;
- the worst setup path, from ``u_dec_ctrl.step_select`` into a lane's extrinsic stage: each lane
  now loads its own copy of the register from ``step_next``.

The ports see the same cycles: ``make bench`` passes every run with the same cycle counts, and
sign-off's design, bench, coverage (989 of 989 lines, 449 of 449 branches) and mutants (28 of
30, 17 of 20) checks pass. Synthesis gives 63,535 standard cells (15,054 flops, 928 clock
gates). The outline stays at the frozen netlist's L, so the floorplan starts at 52.1%.

Front-end scaling, revision 2
-----------------------------

The freeze is lifted for the front end and the register file's reset value alone. The reason
is review finding R6, from the model's convergence run at 84a078c::

    python3 model/convergence.py --frames 1024 --iterations 50
      1.0 dB: 12 of 1,024 frames with core bit errors; with --norm-weighted: 1

The first version divided each product by the quadratures' squared norm, so the least
reliable vectors got the largest LLRs. Revision 2 (doc/plan.rst, Front-end scaling) moves the
far end's squared norm into the coefficients, c = K u y^-1, and makes two RTL changes:

- ``fe_norm``'s squarers take the captured coefficient beat instead of the samples. The side
  beat is captured in the same cycle as the sample beat and held for the 16-cycle slot, so the
  sequence, the divider and the factor's timing are unchanged;
- ``reg_file`` resets ``NOISE_GAIN`` (and the frame's latched copy) to 0x0E3E, the gain of the
  operating point on the quarter-nat scale, in place of 0x0100.

``make bench`` passes all 10 runs on the regenerated cases with the same cycle figures
(iteration_cycles 3277, frame_cycles 41324). Sign-off's design, bench, coverage and mutants
checks (``signoff run --only design,bench,coverage,mutants``) pass, with the same mutant draw
and verdicts as before: 28 of 30 and 17 of 20. The survivor in ``fe_norm`` (m10) is still
settled by ``formal/mutants/m10.sby``, whose miter now feeds the coefficients, and the
``m103_frontend`` job proves again after the same port change.

STATUS word of one moment (984630d)
-----------------------------------

One change to ``reg_file``, for a failing read: a ``STATUS`` read performed in the cycle after
the acceptance of a status beat returned ``BUSY`` 0 beside the previous frame's code and count,
since ``frame_seq``'s phase turns idle at the edge that ends the acceptance cycle, while
``last_error`` and ``frame_number`` load from ``frame_done``, a register of the acceptance that
keeps ``m_dec_tready`` off their inputs, one edge later. The read multiplexer now gives ``BUSY``
as ``busy | frame_done``, so that word is of the moment before the acceptance. No other
``STATUS`` field comes from a register of the acceptance or the frame start: ``TABLE_DROPPED``
and ``BAD_WRITE`` follow register accesses. The frame sequence, the stream ports and the
acceptance of table accesses are unchanged.

The bench's malformed run holds each of its 11 status beats with ``m_dec_tready`` low and
accepts it k = 0 to 10 ``clk`` cycles after a ``STATUS`` read's ``reg_req`` rises
(``status_read_around``); every word must be that of the moment before or after the acceptance,
and both must be seen. On the previous ``reg_file`` the run fails::

    BENCH FAIL cycle 50759, 50758.55 ns: STATUS read, acceptance 1 clk cycles after reg_req: 00010010, not 00010011 or 00020020

and with the change it passes, with 10 words of the moment before and 1 after. ``make bench``
passes all 10 runs with the same cycle figures (iteration_cycles 3277, frame_cycles 41324), and
``make rtl-top-reg`` passes at both ``clk_reg`` periods. ``signoff run --only
design,bench,coverage,mutants`` on ebb39c0 passes its four checks: the bench's 10 runs take 56 s
in all, coverage is 989 of 989 lines and 449 of 449 branches, and the mutant draw is the same as
before, 28 of 30 and 17 of 20, with the same five survivors (m10, m22, m90, m103, m104).
``make mutant-proofs`` proves every job again once formal/mutants/prepare.py takes m90's edit
from line 176 of ``reg_file.sv``, where the change moved it (m90 proved in 3 s, m104 in 438 s).
