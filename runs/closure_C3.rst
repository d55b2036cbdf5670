Closure: the clean builds C3 and C4
===================================

Two fresh clones, each with an empty build folder, run as ``make signoff THREADS=7``. C3 is a
clone of 6350556, the commit whose flow C1 built (runs/closure_C1.rst). C4 is a clone of
2080c5c, which takes ``optimize_mirroring`` out of the placement stage after C3 showed that call
to vary. Both gave SIGNOFF PASS with the record check at 20 of 20 items. C4 is the build that
the README's figures come from.

C3: placement varied
--------------------

C1 and C2 had given byte-identical databases at every stage (runs/closure_C1.rst). C3, from the
same flow files and netlist, did not. Its placement log matches C1's line for line up to the
mirroring step, where the two differ by one instance::

    C1   [INFO DPL-0020] Mirrored 22127 instances      HPWL after 554837.3 u
    C3   [INFO DPL-0020] Mirrored 22128 instances      HPWL after 554837.4 u

Every database after it differs (md5 of each stage's ``ldpc_dec.odb``):

=========  ==========  ==========  ==========  ==========
stage      C1          C3          C4          C5
=========  ==========  ==========  ==========  ==========
place      d5fe0d95    82e0cc22    adbff23d    adbff23d
cts        b915933b    39da771b    e4231615    e4231615
route      df1d2508    c1623428    6ce9c537    -
eco        94d50d8b    5897ecba    da59d990    -
eco2       ad63f006    b307821c    b4a9bb08    -
final      e07e1ac6    708488c4    03f9a8b1    -
=========  ==========  ==========  ==========  ==========

The cts stage already left out ``optimize_mirroring`` for the same reason (R1 and NU2 mirrored
22 hold buffers differently, runs/release.rst). At 2080c5c the placement stage leaves it out
too, for 1.2% more placed wire (HPWL 561,407 um where mirroring gave 554,837 um).

C4 and C5 are two fresh clones of 2080c5c at 7 threads, run side by side (C4 ``make signoff``,
C5 ``make cts``). Their placement and tree databases (``place/ldpc_dec.odb``, ``cts/tree.odb``
and ``cts/ldpc_dec.odb``) are byte-identical. That is one pair of builds: it shows the call that
varied is gone, not that no other step can vary. C1 and C2 had also matched, and
C3 still differed.

Flow
----

=====================================  ==============  ==============  ==============
stage                                  C1 (69f0b11)    C3 (6350556)    C4 (2080c5c)
=====================================  ==============  ==============  ==============
hold buffers after the tree stage      7,707           7,744           7,590
hold buffers on global routes          890             not printed     1,076
eco: setup / hold before (ps)          -15.7 / -12.6   -12.7 / -11.7   -14.7 / -10.4
eco and eco2 hold buffers              348, n/a        304, 11         338, 9
eco and eco2 detailed routes           1, 1            1, 1            1, 1
flow to GDS                            115 min         106 min         117 min
make signoff in all                    177 min         157 min         166 min
=====================================  ==============  ==============  ==============

C3 and C4 ran side by side at 7 threads each, with the CI script beside them for 17 minutes.
C3's global-route hold repair printed its table but no count of buffers, and C1's record
(runs/closure_C1.rst) does not give eco2's.

Sign-off
--------

Both runs ended with::

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and make exited with an error, because ``make signoff-own`` failed on check-clocks (below).
Neither run rebuilt or recorded anything by hand: the record check compared each with C1's
figures in runs/signoff.csv and passed 20 of 20 items. The lock check is not applicable in a
clone outside the usual checkout place; ``signoff lock`` in the repository passes.

=====================================  ===============================  ===============================
figure                                 C3                               C4
=====================================  ===============================  ===============================
setup at SS / TT / FF (func)           +50.4 / +154.1 / +208.9 ps       +50.2 / +157.2 / +201.2 ps
hold at SS / TT / FF                   +21.9 / +15.9 / +10.0 ps         +22.7 / +16.0 / +10.0 ps
setup at SS (shift)                    +99.9 ps                         +102.9 ps
port band at SS / TT / FF (clk)        38.0 / 27.0 / 21.8 ps            43.5 / 33.4 / 28.3 ps
clock-pin slew at TT                   51.4 ps                          52.3 ps
worst slew, capacitance                0.255 ns, 18.96 fF               0.273 ns, 16.94 fF
static drop VDD / VSS                  2.31% / 1.44%, an estimate       2.31% / 1.44%, an estimate
power                                  66.5 mW                          66.6 mW
cell area, placed cells                11,742 um2, 74,650               11,754 um2, 74,715
wire length                            674,406 um                       675,517 um
=====================================  ===============================  ===============================

In both, 48.5 mW of the power is the SRAMs' stated power, so power and drop are estimates.
C4's worst setup path at SS runs from ``u_dec.u_msg_mem.field_register[1]_reg`` into
``u_dec.u_dec_ctrl.amount_next[4]_reg``, the same path as C3's; C1's worst was the port path
``s_side_tdata[96]`` into ``u_side_in``, at +51.3 ps. C4's worst hold path at FF is a scan hop
in lane 12 (runs/C4_worst_paths.txt).

Project checks
--------------

``make signoff-own`` on C4's final database:

- check-slices passed (10,152 lane registers in 24 bands), check-slvt passed (98 of 74,715
  cells are SLVT, 0.1%), check-floorplan passed (L core 69,674 um2, 53.9%), check-scan passed
  (16 chains, 15 of 997 flops and one of 87).
- netsim-scan shifted every chain through 1,125 cycles and passed, and netsim-reset passed
  (1,958 checks).
- check-clocks failed on the plan's budget: ``clk`` skew 116.9 ps at SS, 89.9 at TT and 77.3
  at FF; insertion 459.6 ps at the latest register at SS (mean 410.3 ps); 95.7 ps of slew at TT
  at ``clkbuf_clk_reg_port_r1/A``; and the lead of ``u_dec.u_msg_mem.g_macro[0].u_ram`` on the
  registers' mean, 8.6 ps at FF and 15.7 ps at TT against the planned 20 to 80 ps. The other
  leads lie within 29.6 to 74.0 ps at SS.

C3's check-clocks failed on the same figures at other values: skew 116.8 ps and insertion
458.9 ps at SS, 66.0 ps of slew at TT at the same ``clk_reg`` repeater, and two message macros
leading by 93.7 and 88.9 ps at SS, over the 80 ps bound. Between C1 and C3, which differ by one
mirrored cell, the largest SRAM lead moved by 15 ps and the ``clk_reg`` repeater's slew by 12 ps;
C4's slew is 18 ps over C1's. These figures hang on a few routed wires.
The budget stays in signoff/pending (check_clocks), and runs/clock_tree_probe.rst traces the
skew to its causes.

Exit criteria on C4
-------------------

- Sign-off at every target: SIGNOFF PASS, 28 passed, from one ``make signoff`` in a fresh clone
  with an empty build folder.
- Lane and shifter registers in their slices after routing: check-slices passed.
- The workload at five iterations within requirement 5: 41,324 cycles a frame and 3,277 an
  iteration, 2.13 cycles a circulant (goals pass).
- SLVT at most 28%: 0.1%.

The CI script (.ci/run) ran in a fresh clone of b03c4fa (2080c5c and the clock-tree probe
record) with an empty HOME, beside C3 and C4, and gave "ci: 5 passed, 0 failed" in 1,033 s.
