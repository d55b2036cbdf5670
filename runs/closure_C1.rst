Closure: the clean build C1
===========================

C1 is a fresh clone of 69f0b11 with an empty build folder, run as ``make signoff THREADS=7``.
The commit moves the H-tree's nodes to the centers of their sinks (runs/clock_tree_center.rst),
and it is the first clean build with the second eco round (eco2). C2, a second fresh clone of
the same commit at the same thread count, ran ``make final`` beside it.

Repeatability
-------------

R1 and NU2 (runs/release.rst), two clean builds of the same inputs, first differed after the
tree stage, where ``optimize_mirroring`` had flipped 22 hold buffers differently, and every
route after that differed. That call is gone, and C1 and C2 gave byte-identical databases at
every stage:

.. code-block:: text

    d5fe0d95...  place/ldpc_dec.odb     (both, and R1's)
    b915933b...  cts/ldpc_dec.odb       (both)
    a147d8d9...  route/global.odb       (both)
    df1d2508...  route/ldpc_dec.odb     (both)
    94d50d8b...  eco/ldpc_dec.odb       (both)
    ad63f006...  eco2/ldpc_dec.odb      (both)
    e07e1ac6...  final/ldpc_dec.odb     (both)

The two GDS files differ in 244 bytes, all in the time stamps of the library and structure
records. A clean build at 7 threads therefore reproduces C1's figures, and runs/signoff.csv
holds them.

Flow
----

=====================================  ===================  ===================
stage                                  C1                   R1 (49678bf)
=====================================  ===================  ===================
hold buffers after the tree stage      7,707                8,002
hold buffers on global routes          890                  930
eco repair: setup / hold before (ps)   -15.7 / -12.6        (no eco2 in R1)
eco repair: cells touched, hold bufs   435, 348             -
flow to GDS                            115 min (7 threads)  69 min (10 threads)
=====================================  ===================  ===================

The eco and eco2 rounds both routed in their first runs with no violation.

Sign-off
--------

The first ``make signoff`` gave::

    SIGNOFF FAIL ldpc_dec (not signed off): 25 passed; failed: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every item of every check passed. The three failures were bookkeeping: the pending rows of
slack and clocks had nothing left under them, and runs/signoff.csv still held R1's setup slack
(-21.4 ps against C1's +51.3 ps). The rows were removed at 906e50a.

``signoff run signoff/ldpc_dec.toml --record`` on C1's build, with the rows removed, then
gave::

    SIGNOFF PASS ldpc_dec: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote C1's 18 figures into runs/signoff.csv (2f41ad9). A recording run does not compare
the record, and the lock check is not applicable outside the usual checkout place
(``signoff lock`` in the repository passes).

``make signoff THREADS=7`` in the same checkout, pulled to 2f41ad9, found every stage up to
date (no stage's inputs had changed), ran the project's checks and sign-off in 47 minutes,
and gave::

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check at 20 of 20 items. ``make`` still exited with an error, because
``make signoff-own`` failed on check-clocks (below). This is not yet the single ``make
signoff`` from a fresh clone that closure asks for: C3, a fresh clone of 2f41ad9 at 7 threads
with an empty build folder, was started and had not finished when these records were
written.

=====================================  ===============================================
figure                                 C1
=====================================  ===============================================
setup at SS / TT / FF (func)           +51.3 / +142.7 / +184.4 ps
hold at SS / TT / FF                   +15.1 / +13.3 / +10.0 ps
setup at SS (shift)                    +107.6 ps
port band at SS / TT / FF (clk)        39.8 / 28.9 / 24.4 ps, 0 of 402 over 50 ps
clock-pin slew at TT                   51.8 ps
worst slew, capacitance                0.255 ns (0.32), 19.5 fF (23.04)
static drop VDD / VSS                  2.31% / 1.44%, an estimate (SRAM power stated)
power                                  66.5 mW, 48.5 mW of it the SRAMs' stated power
cell area, placed cells                11,741 um2, 74,617
wire length                            673,591 um, M2 to M7
=====================================  ===============================================

The worst paths are in runs/C1_worst_paths.txt. The worst setup path at SS runs from the port
``s_side_tdata[96]`` into ``u_side_in.beat[96]_reg``. The worst hold path at FF is a scan hop
in lane 4.

Project checks
--------------

``make signoff-own`` on C1's final database:

- check-slices passed (10,152 lane registers in 24 bands), check-slvt passed (104 of 74,617
  cells are SLVT, 0.1%), check-floorplan passed (L core 69,674 um2, 53.9%), check-scan passed
  (16 chains, 15 of 997 flops and one of 87).
- netsim-scan shifted every chain through 1,125 cycles and passed, and netsim-reset passed
  (1,958 checks).
- check-clocks failed on the plan's budget at every corner: skew 119.5 ps and insertion
  457.8 ps at SS, skew 93.6 ps at TT and 78.8 ps at FF, and 77.7 ps of slew at TT at
  ``clkbuf_clk_reg_port_r1/A``. The SRAM leads (38.6 to 79.2 ps at SS) and the ``clk`` tree's
  slew meet it. This is listed in ``signoff/pending`` (check_clocks), so ``make signoff``
  exits with an error after the sign-off run.

Exit criteria
-------------

- Sign-off at every target: every check of ``signoff run`` passes on C1 (SIGNOFF PASS, 28 passed).
- Lane and shifter registers in their slices after routing: check-slices passed.
- The workload at five iterations within requirement 5: 41,324 cycles a frame and 3,277 an
  iteration, 2.13 cycles a circulant (goals pass).
- SLVT at most 28%: 0.1%.

The CI script (.ci/run), which stops at placement, ran in its own fresh clone of 906e50a with
an empty HOME and gave "ci: 5 passed, 0 failed" in 866 s. The sign-off's bench note says the
bench runs took 45 s, over the 40 s at which it warns that gate-level simulation and the
mutants run slowly.
