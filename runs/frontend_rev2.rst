Front-end scaling, revision 2
=============================

The first version divided each octonion product by the quadratures' squared norm, so the
vectors with the smallest norm, whose bits are the least reliable, got the largest LLRs
(review finding R6). At 84a078c the model's convergence run left 12 of 1,024 frames with core
bit errors at 1.0 dB and 50 iterations. Revision 2 (ea7251d) makes the far end send
c = K u y^-1, so that the coefficients carry the far end's squared norm, and ``fe_norm`` squares
the coefficients instead of the samples. ``NOISE_GAIN`` is derived on the decoder's quarter-nat
scale and resets to 0x0E3E. The derivation is in doc/plan.rst (Front end).

Convergence
-----------

``model/convergence.py`` (e346749) decodes the same frames through four front ends. Both
coefficient conventions come from one draw of bits, y and n. The full tables are in
doc/model.rst (Front-end comparison). At 1.0 dB, 8,192 frames, 50 iterations, Z = 32::

    python3 model/convergence.py --frames 8192 --snr 1.0 --iterations 1,2,3,5,10,50 --batch 64

=========================================  ========  =============  =============  =========
                                           revised   first version  N = |q|^2      reference
=========================================  ========  =============  =============  =========
mean core LLR magnitude                    11.26     16.76          22.51          11.26
degree-one LLRs at ±31                     3.84%     12.14%         26.15%         3.84%
wrong sign, \|L\| >= 20, all LLRs          4.28e-4   2.11e-2        1.54e-2        4.28e-4
wrong sign, \|L\| >= 40, all LLRs          2.24e-8   4.43e-4        3.12e-4        2.24e-8
frames with core bit errors, 1 iteration   73        2,208          893            72
frames with core bit errors, 50            2         92             54             2
=========================================  ========  =============  =============  =========

The acceptance lines pass: 4.28e-4 against at most 6.43e-4, 2.24e-8 against at most 3.35e-8,
and 2 frames against at most 4. The two frames left (1820 and 7553, one bit each) are the same
for the revised front end and the reference. The runs at 0 dB, 1.5 dB and with ``--weak``
(256 frames each) pass as well. With twice the gain (``--gain 0x1c7c --check``) both share
lines fail, so the check can fail. The 40-and-up line rests on 3 LLRs of the reference, so it
resolves little. A scratch comparison on 64 frames found every revised LLR within ±1 of the
reference, almost all of the difference from the rounding of c to integers.

RTL and cases
-------------

Two RTL changes, quoted in runs/rtl_freeze.rst: ``fe_norm`` takes the captured coefficient
beat, and ``reg_file`` resets ``NOISE_GAIN`` to 0x0E3E. ``make cases`` regenerates every case.
frame0 is drawn at -1.0 dB, because at 1.0 dB every candidate seed decodes in one iteration
with the revised LLRs, and the case must show the iteration count. edge0 is rebuilt on the
coefficients' norm and reaches every boundary that ``model/check_cases.py`` lists (M = 0,
M = G, M = G + 1, D = 65535, the 0/-1 step, the ±127 and ±31 clips). ``make bench`` passes its
10 runs with unchanged cycle figures (iteration_cycles 3277, frame_cycles 41324), and sign-off's
design, bench, coverage and mutants checks pass with the draw and verdicts of C13 (28 of 30,
17 of 20). The mutant proofs m10 and m103_frontend, whose miters feed ``fe_norm``, prove again.

Vt stage and the limits at SS
-----------------------------

The Vt stage now lists every pin's slew and capacitance against its limit at SS and keeps no
swap that brings a pin to 95% of its limit or nearer than it was before the stage. On C13's
eco3 database the stage reads the 7 pins above 95% as already there before it:

.. code-block:: none

    vt: limits: 7 pins at 95% or more of their limit at SS, 0 new or nearer, 0 swaps taken back at depth 1
    vt: near its limit: u_dec.g_lane[0].u_lane.g_msg[7].u_gate.u_icg/ENA slew 0.9996 of the limit, before the stage 0.9996
    vt: near its limit: u_dec.g_lane[5].u_lane.g_msg[7].u_gate.u_icg/ENA slew 0.9568 of the limit, before the stage 0.9568

So C13's worst slew (0.3199 ns against 0.32 ns at a clock-gate enable) comes from the eco
rounds, not from the Vt stage, which moved it by at most 0.0001 of the limit. These enables are
the ends of the message-entry enable broadcast in lanes 0 to 5.

The check of ea7251d walked four levels of fan-in. Run on C13's eco3 database with the share
lowered to 60% (``FLOW_VT_LIMIT_SHARE=0.6``), 32 pins stayed new after every swap within
eight levels was taken back, and the stage stopped. A probe that swapped all 58,695 candidates
and took them all back read every pin as before, so the timing update is exact; the slews come
from swaps further up long strings, such as the entry-enable broadcasts. The stage now takes
back every swap in the fan-in cone of a pin that is still new or nearer, and alternates the hold
and limit passes, because taking a swap back for a limit cost hold (8.63 ps against the 10 ps
floor in that run). Both runs on C13's eco3 database, 2 threads each:

=============================================  ==========================================================
run                                            result
=============================================  ==========================================================
``FLOW_VT_LIMIT_SHARE=0.6``                    32 pins new after eight levels; 72 swaps taken back in
                                               their cones; hold passes again; 44,065 swaps kept,
                                               setup 20.28 ps, hold 10.03 ps
``FLOW_VT_LIMIT_TOLERANCE=-0.01`` (bad input)  ``Error: vt: 7 pins brought nearer than 5% of their
                                               limit``, as it must
default (95%, 0.0005 of the limit)             7 pins, 0 new or nearer, 55,908 swaps kept, setup
                                               20.20 ps, hold 10.42 ps, as with ea7251d
=============================================  ==========================================================

With nothing new or nearer at the first level, the stage's steps are those of ea7251d, so a
build that logs "0 new or nearer, 0 swaps taken back at depth 1" gives the same database with
either script.

Clean build C14
---------------

C14 is a fresh clone of ea7251d with an empty build folder and the locked files beside it, run
once as ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` (15:31 to 19:20). The commits after
ea7251d change vt.tcl (ee079ad), the convergence script, the unit benches, documents and records;
C14's vt stage logged ``0 new or nearer, 0 swaps taken back at depth 1``, so ee079ad's script
takes the same steps on it.

==============================  ============  ================================================
stage                           time          result
==============================  ============  ================================================
synthesis, floorplan, place     16 min        new netlist from the revision-2 RTL
clock tree                      18 min        2,057 hold buffers; front-end gate displaced (below)
route, global and detailed      33 min        97 hold buffers, 0 violations
eco (balance, repair, route)    39 min        168 hold buffers
eco2                            33 min        62 hold buffers
eco3 (the closing round)        23 min        49 hold buffers
vt                              11 min        55,951 cells to RVT, setup +20.02 ps, hold +10.15 ps
final and GDS                   4 min
==============================  ============  ================================================

The front end's clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clocks`` on C14's final design reads a register skew of 168.5 ps at SS (limit 60),
an insertion of 496.3 ps and 314.9 ps of slew at ``u_smp_in.samples[9]_reg/CLK``:

.. code-block:: none

    FAIL clk: register skew 168.5 ps exceeds 60.0 ps
    FAIL clk: insertion 496.3 ps at the latest register exceeds 350.0 ps
    FAIL clk: slew 314.9 ps at u_smp_in.samples[9]_reg/CLK exceeds 60.0 ps

The skew, the insertion and the slew come from one cell. ``fe_clk``, the output of the front end's gate
``u_fe_gate.u_icg``, still drives 12 registers after the gate is cloned (10 sample registers
and 2 of ``fe_oct``'s working copy, at x 5 to 11 um, y 183 to 193 um, by the west edge). The
tree stage places the gate at their centre and sizes it to ICGx5, and its database
(cts/tree.odb) has it at (7.9, 189.6). The legalization that follows in the same stage moves it
to (126.2, 117.5), about 140 um away:

.. code-block:: none

    [INFO DPL-0005] Max displacement: +/- 2777 sites horizontally, +/- 370 rows vertically.
    max displacement          190.5 u

C13's tree legalization moved no cell more than 36.6 um. No later stage moves the gate back: it
stays at (126.2, 117.5) in the route, eco, eco2 and eco3 databases. The 12 registers hang on a
wire of about 200 um. Timing accounts for it, so sign-off still closes (below), but the tree
misses the plan's budget by far more than C13.

The cause is the lane bands' groups. Global placement put the gate at (222.4, 114.8), inside the
band area, and ``slice_adopt`` made it a member of group ``lane_20``, as it does for every cell
that lies in a band, so that legalization keeps band cells in their band. When the tree moved
the gate out to its registers, it stayed in the group, and the legalizer took it back into the
band's region. In C13 global placement had the gate at (239.3, 116.4), east of the bands, in no
group. A first trial held the gate FIRM at a free span beside its registers (the second
legalization moved it 0.0 um), but the legalization after hold repair took it back to
(126.2, 117.5) once it was released, which is how the group was found.

``slice_adopt`` now takes a cell that lies outside the bands out of its band's group; lane
registers, which join their band by name, are not affected.

The fix was tried on C14's placement database, with the tree stage run by hand at 4 threads
(C14 used 7; the tree stage's counts of clones, resized gates and balance steps came out the
same). The gate stays at (7.9, 189.5) in no group after the stage, and the largest displacement
of the tree legalization falls from 190.5 to 36.1 um. ``make check-clocks`` on the stage's
database, with placement estimates for the wires, as for every tree-stage reading:

==================================  ===================  ===================
tree stage, placement estimates     C14 (ea7251d)        with the fix
==================================  ===================  ===================
register skew at SS / FF, ps        373.8 / 331.6        56.6 / 61.2
insertion at SS, ps                 714.0                396.8
worst tree-pin slew at SS, ps       466.7 (fe_clk load)  102.8 (a tree buffer)
setup / hold at the stage, ps       -224.8 / -413.7      -218.2 / -87.4
hold buffers of the stage           2,057                2,122
==================================  ===================  ===================

The SRAM leads at FF and the 102.8 ps at a tree buffer read outside the budget on the placement
estimates in both columns; the eco rounds balance the tree on the extracted wires. No clean
build with the fix was run.

Sign-off of C14
~~~~~~~~~~~~~~~

.. code-block:: none

    FAIL  clocks       11 of 16 items passed, 1944 s
            fail port_skew/func/SS/clk: 0.11221 ns (at most 0.05), u_smp_in.samples[9]_reg/CLK at 0.4617, mean 0.3495; 11 of 403 port registers over
            fail slew/func/TT: 302.37 ps (at most 60), u_smp_in.samples[9]_reg/CLK; 12 of 15054 pins over
    SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, timing included. Against C13, from each build's sign-off report,
``make signoff-own`` and runs/clock_tree_equal/hold_ends.tcl on its final design (power
figures are estimates, since they rest on the SRAMs' typical-only views):

===============================================  ======================  ======================
figure                                           C13 (1da158a)           C14 (ea7251d)
===============================================  ======================  ======================
sign-off                                         PASS, 28 passed         FAIL on clocks
setup at SS, TT, FF, ps                          +20.2, +142.5, +201.1   +20.0, +145.5, +205.4
hold at SS, TT, FF, ps                           +20.1, +18.0, +10.4     +29.6, +18.2, +10.1
shift setup at SS, ps                            +118.0                  +23.5
synthesized, placed cells                        63,535, 68,675          63,622, 69,404
cell area, um2                                   11,393.1                11,455.2
hold buffers, of them ending on SI pins          2,114, 426              2,712, 447
cells moved to RVT, SLVT cells                   55,908, 134             55,951, 376
power, without the SRAMs' stated part, mW        65.4, 16.9              65.5, 17.0
clock tree power, mW                             7.5                     7.5
leakage at TT, of it standard cells              1.179 mW, 18.7 uW       1.181 mW, 21.0 uW
front-end cells (unit synthesis, 7 units)        16,832                  16,832
register skew, insertion, worst slew at SS, ps   58.5, 396.9, 66.7       168.5, 496.3, 314.9
===============================================  ======================  ======================

The front-end cell count comes from ``make rtl-synth`` of ``fe_norm``, ``fe_oct``,
``fe_scale``, ``fe_pack``, ``smp_in``, ``side_in`` and ``reg_file`` at both commits (2,914,
6,360, 2,769, 2,314, 293, 1,599 and 583 cells in each); only ``reg_file``'s area moves, by the
reset value's bits. The standard-cell leakage is over the 20.6 uW that C13 allows with 10%,
and C14 has 376 SLVT cells against C13's 134. runs/frontend_rev2/slvt_fanin.tcl, run on each
build's vt database, sorts them by whether they lie in the fan-in of the 12 registers on
``fe_clk``:

================================================  ==========  ==========
SLVT cells (slvt_fanin.tcl on vt/ldpc_dec.odb)    C13         C14
================================================  ==========  ==========
in the fan-in of the 12 ``fe_clk`` registers      0           199
of them hold buffers                              0           157
elsewhere                                         134         177
of them hold buffers                              2           31
================================================  ==========  ==========

Over half of C14's SLVT cells are hold repair and resizing on the paths into the registers
whose clock comes 140 um late, so the leakage excess follows from the same displaced gate. The
31 other SLVT hold buffers end at ``u_side_in.beat`` and its two handshake registers, which
have none in C13; they were not traced further. The shift setup fell too; C15 shows that this is
not from the front end's clock (below). C14's revision-2 RTL is therefore not signed off, and no release is
made from it.

Clean build C15
~~~~~~~~~~~~~~~

C15 is a fresh clone of 93938c5 (revision 2 with the ``slice_adopt`` fix 0f76459 and the Vt
stage of ee079ad) with an empty build folder and the locked files beside it, run once as ``make
signoff THREADS=7 SIGNOFF_FLAGS=--record`` (235 minutes, 20:08 to 00:03):

==============================  ============  ================================================
stage                           time          result
==============================  ============  ================================================
synthesis, floorplan, place     14 min        front-end gate placed at (222.4, 114.8), as in C14
clock tree                      21 min        byte-identical to the tree-stage trial above
route, global and detailed      41 min        hold +10.02 ps after repair (C14 -27.61)
eco (balance, repair, route)    48 min        setup repair clones two buffers onto one enable net
eco2                            34 min
eco3 (the closing round)        20 min        16 hold buffers, 21 cells resized
vt                              7 min         55,918 cells to RVT, setup +20.12 ps, hold +10.50 ps
final and GDS                   3 min         69,132 placed cells
own scripts and sign-off        47 min
==============================  ============  ================================================

The tree stage's database is byte-identical to the trial on C14's placement at 4 threads, and
the front end's gate stays at (7.9, 189.5) beside its registers. Sign-off's clock check passes
(port skew 30.8 / 16.5 / 18.3 ps at SS / TT / FF, clock-pin slew 34.2 ps at TT), and so do
timing, power, IR drop, DRC and the rest. One check fails:

.. code-block:: none

    FAIL  electrical   7 of 13 items passed, 1094 s
            fail slew/func/SS: 8 pins over; worst clone12955/A 0.3928 ns (at most 0.32), clone12954/A 0.3914 ns (at most 0.32)
            fail slew/func/FF: 8 pins over; worst clone12955/A 0.4011 ns (at most 0.32), clone12954/A 0.3997 ns (at most 0.32)
    SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 8 pins are loads of one net, ``net10449``: a BUFx16f at (174.0, 29.7) drives 38 loads up to
67 um away, the enables of the shifter's gate clones and of lane gates, and two BUFx8 clones that
the first eco round's setup repair added to it. The first two rounds' ``repair_design`` logged
``makeBufferedNet failed`` for the drivers on this net and inserted nothing there, and the
closing round found the violation ("Found 1 slew violations") and left it. The Vt stage listed
the pins at up to 1.23 times the limit before and after its swaps, and stopped only where a swap
made a pin worse, so the flow went on to sign-off.

Other figures of C15 against C13 and C14 (the sign-off report; ``make signoff-own``;
runs/clock_tree_equal/hold_ends.tcl; runs/frontend_rev2/slvt_fanin.tcl):

===============================================  ====================  ====================  ====================
figure                                           C13 (1da158a)         C14 (ea7251d)         C15 (93938c5)
===============================================  ====================  ====================  ====================
sign-off                                         PASS                  FAIL on clocks        FAIL on electrical
setup at SS, TT, FF, ps                          +20.2, +142.5, +201.1 +20.0, +145.5, +205.4 +20.1, +149.9, +205.0
hold at SS, TT, FF, ps                           +20.1, +18.0, +10.4   +29.6, +18.2, +10.1   +29.7, +19.1, +10.5
shift setup at SS, ps                            +118.0                +23.5                 +25.4
placed cells, cell area um2                      68,675, 11,393.1      69,404, 11,455.2      69,132, 11,437.6
hold buffers, of them ending on SI pins          2,114, 426            2,712, 447            2,436, 417
SLVT cells                                       134                   376                   192
leakage at TT, of it standard cells              1.179 mW, 18.7 uW     1.181 mW, 21.0 uW     1.180 mW, 19.8 uW
power, clock tree, mW (estimates)                65.4, 7.5             65.5, 7.5             65.5, 7.5
register skew SS/TT/FF, ps (check-clocks)        58.5, 47.6, 43.8      168.5, -, 165.5       62.2, 54.4, 51.2
insertion at SS, worst tree-pin slew, ps         396.9, 66.7           496.3, 314.9          394.2, 78.2
===============================================  ====================  ====================  ====================

With the gate beside its registers, the hold buffers, the SLVT cells and the standard-cell
leakage fall back within their bounds (at most 3,500 and 600, 28%, and 20.6 uW). The shift
setup stays near C14's, so its fall does not come from the front end's clock, as C14's record
supposed: the worst shift path at SS runs from ``u_reg_port.access_address[12]`` to
``u_reg_file.access_rdata[0]`` in both C14 and C15, and from ``u_reg_port.access_wdata[2]`` to
``u_reg_file.iterations[4]`` in C13; it was not traced further. ``make check-clocks`` reads a
register skew of 62.2 ps at SS, 2.2 ps over the plan's 60 ps, with the latest register at 394.2
ps and the earliest at 332.0 ps, 78.2 ps of slew at
``u_dec.g_lane[21].u_lane.g_entry[3].u_gate.u_icg_clone_1/CLK`` (C13: 66.7 ps at another gate
clone), and SRAM leads of 15.5 to 19.6 ps at FF at five macros, under the window's 20 ps. The
tree is the eco rounds' balance of the same tree stage as the trial. The check's listing of the
clock gates' pins at SS spreads from 300.0 ps (``u_fe_gate.u_icg_clone_117``) to 347.5 ps
(``u_fe_gate.u_icg_clone_14``), 47.5 ps, against 303.0 to 342.8 ps, 39.8 ps, in C13, so the
skew grows one level above the registers; why the balance left the front end's gate clones that
far apart was not traced.

The limit repair stage
~~~~~~~~~~~~~~~~~~~~~~

A new stage, ``limits`` (flow/ldpc_dec/limits.tcl), runs between eco3 and vt. On the extraction
of the closing round's routed design it lists every pin over its slew or capacitance limit at
the stage's corners, splits the loads of each such net into clusters of at most 12 loads within
30 um, as the clock tree splits its sinks, keeps the cluster nearest the driver on it, and gives
every other cluster a BUFx8 at its centroid. Setup is then repaired by sizing only and hold as in
the eco rounds, the changed cells are legalized with every other cell locked, and the changed
nets are routed by the eco rounds' routing script. A design with no pin over a limit passes
through unchanged. The Vt stage now stops the flow if any slew or capacitance violation is left
at its end, so that a miss of this kind no longer reaches sign-off.

Trial by hand at 4 threads on C15's eco3 database (build folder seeded with C15's stages):

.. code-block:: none

    limits: 16 pins over a limit on 1 nets: net10449
    limits: net net10449, 10 clusters, 9 buffered
    flow: repair (9 cells touched, 12 nets changed) done at 178 s
    flow: detailed route clean (0 violations in build/flow/limits/eco_drc.rpt)

The 16 pins are the 8 pins at SS and at FF. On a new extraction of the routed result the
design has 0 slew and 0 capacitance violations, setup +39.18 ps and hold +10.01 ps at the flow's
worst (eco3's routed design: +44.54 and +10.01 before the Vt stage), and the slew at the farthest
new buffer's input is 98.2 ps at SS. The stage took 4 minutes to its placed database and 25 to
route beside sign-off's run of C15.

The Vt stage's new stop was seen to fail on a bad input: run by hand at 4 threads on C15's eco3
database, which has the 8 violations, it ended with

.. code-block:: none

    Error: vt.tcl, 419 vt: 8 slew and 0 capacitance violations remain (before the stage: 8 and 0)

Build C16: C15 continued with the limit repair stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C16 is a fresh clone of 79b4158 (the limits stage and the Vt stage's stop) with the locked files
beside it, whose build folder was seeded with copies of C15's synthesis to eco3 folders before
``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` ran (79 minutes, 00:15 to 01:34). Make compares
each stage's inputs by content, found synthesis to eco3 unchanged and began at ``limits``. C16 is
therefore not a clean build: its stages up to eco3 are C15's, which a clean build of 79b4158 at 7
threads would repeat only if the stages repeat exactly, as C13's placement and tree did C12's.

The limits stage at 7 threads took the same steps as the trial (16 pins on ``net10449``, 9
buffers, 12 nets changed, routed clean in its first run); the Vt stage read 0 violations and 0
pins at 95% of a limit before and after, and swapped 55,942 cells to RVT (setup 39.18 to 20.12 ps
on the flow's extraction). Sign-off:

.. code-block:: none

    PASS  electrical   13 of 13 items passed, 1030 s
    PASS  slack        42 of 42 items passed, 1037 s
    PASS  clocks       16 of 16 items passed, 1619 s
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew at SS is now 0.2996 ns against 0.32 at ``u_dec.u_dec_ctrl.g_rot[42].value[4]_reg/SI``,
and the worst capacitance 15.29 fF against 23.04. Setup reads +20.1 / +150.4 / +204.6 ps and hold
+29.7 / +19.1 / +10.5 ps at SS / TT / FF, shift setup +25.5 ps at SS; 69,141 placed cells with
11,439.2 um2 of cell area; 2,436 hold buffers, 417 of them ending on SI pins (the stage added no
hold buffer); 192 SLVT cells; power 65.5 mW, clock tree 7.5 mW, leakage 1.180 mW of which 19.8 uW
is the standard cells' (estimates, on the SRAMs' typical-only views); IR drop 2.31%. The clock tree
is C15's: ``make check-clocks`` reads register skew 62.1 ps at SS, insertion 394.2 ps and 78.2 ps
of slew at the same gate clone, so ``make signoff`` exits with an error after SIGNOFF PASS.

C16's ``--record`` wrote its figures into the clone's runs/signoff.csv; the repository keeps
C13's, since release 1.2 is the signed-off release and no release is made from C16. Release 2.0
needs a clean build of 79b4158 or later that is signed off, then the hand-off views, the
integration tables and the release run; none of these was run for C16.

The clock skew trim
~~~~~~~~~~~~~~~~~~~

C15 and C16 share one tree and read 62.1 to 62.2 ps of register skew at SS against the plan's 60
ps. runs/frontend_rev2/register_arrivals.tcl lists every register's clock arrival as
``make check-clocks`` measures it, with the tree cells above it. On C16's final database at SS:

.. code-block:: none

    register_arrivals: 14961 registers at slow, earliest 332.0 ps, latest 394.2 ps, skew 62.1 ps
    register_arrivals: 8 registers within 5 ps of the earliest
    register_arrivals: 18 registers within 10 ps of the earliest

The skew rests on a handful of early registers. The earliest, ``u_fe_oct.token_core[2]`` at
332.0 ps, hangs from the front end's gate clone ``u_fe_gate.u_icg_clone_54`` (ICGx1) below the
cluster node ``clkbuf_clk_H3_60`` (BUFx2); ``u_reg_file.gain[12]``, ``gain[14]``, ``gain[15]``
and ``u_dec.u_dec_ctrl.load_column[3]`` at 332.5 ps hang from the leaf buffer
``clkbuf_clk_leaf_160`` (BUFx2). The latest, ``u_dec.g_lane[8].u_lane.u_extrinsic.stage_minimum[2]``
at 394.2 ps, hangs from lane 8's gate clone ``u_lane_gate.u_icg_clone_3`` (ICGx5). The eco rounds'
balance (flow/lib/clock_tree.tcl, balance_clock_tree) slows an early branch only by stepping a
cell down within its family of sizes, and it had already taken the cells above the earliest
registers down to BUFx2 and ICGx1, the smallest of their families; the closing round and the limit
repair then move the tree's loads once more without a balance.

The limits stage (9e86fdc) therefore trims the skew on the extraction of the closing round's
routed design before its repair: a register more than 55 ps (the plan's 60 less 5 ps of margin
for the stage's multi-corner reading) before the tree's latest gets the tree cell above it
swapped in place to its RVT twin, which the kit draws with the same outline and pins, so that no
wire changes; where that cell is already RVT, as the gates are, its parent is tried, up to three
cells above the register. A swap stays only if the latest register under the cell stays at or
before the tree's latest and the slew at every pin that it drives stays within 45 ps, and a cell
with an SRAM tap below it keeps its master, since five SRAMs' leads at FF already lie under their
window. Run by hand on C16's final database at SS alone, the trim swapped five BUFx2 cells
(``clkbuf_clk_H3_60``, ``clkbuf_clk_leaf_160``, ``clkbuf_clk_H3_68``, ``clkbuf_clk_leaf_163`` and
``clkbuf_clk_H3_35``) and took the earliest register from 332.0 to 339.3 ps, 54.9 ps before the
latest.

The worst tree-pin slew has another cause, which the trim does not touch. runs/frontend_rev2/
register_arrivals.tcl with ``ARRIVALS_CELL=clkbuf_clk_H3_59_3`` shows the cluster buffer
``clkbuf_clk_H3_59_3``, a BUFx24 (the largest of its family), at (212, 128), 10 to 19 um east of
the 16 gate clones of lanes 21 to 23 that it drives. Its net has 8.16 fF of wire and 21.1 to
32.9 fF of pins; the slew is 37.9 ps at the buffer's output and 50.2 to 78.2 ps at the clones'
clock pins, the worst at ``u_dec.g_lane[21].u_lane.g_entry[3].u_gate.u_icg_clone_1/CLK``, so the
wire's resistance between the buffer and its far clones makes it, and no larger driver exists.

The worst shift-mode setup path at SS (+25.5 ps in C16, +118.0 in C13) is the register crossing
from ``u_reg_port.access_address[12]`` (clk_reg) to ``u_reg_file.access_rdata[0]`` (clk) under the
SDC's 1.0 ns ``set_max_delay -ignore_clock_latency``. Func mode reads the same path with the same
slack, above the clk paths' worst of +20.1 ps, so only shift mode, where the clk paths have more
slack, shows it as its worst. The path crosses from the register port to the
register file through four repeaters (``place8886``, ``wire10565``, ``place8885``, ``place8884``,
0.24 ns of its 0.95 ns) in C16's sign-off report (timing/shift/SS/setup.rpt). It is not traced further.

Build C18: C15 continued with the skew trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C18 is a fresh clone of 9e86fdc with the locked files beside it, whose build folder was seeded
with copies of C15's synthesis to eco3 folders, as C16's was, before ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` ran (87 minutes, 02:03 to 03:30). Make began at ``limits``, so C18 is
not a clean build either; it shows what the limits stage of 9e86fdc makes of C15's eco3
database. A clean build of 85a88ac (C17), started before the trim was written, was stopped in its
route stage once the trim was committed, since it could not give the skew.

.. code-block:: none

    clock skew trim: clk pass 0, earliest 332.1 ps, latest 394.4 ps, 7 drivers of registers before 339.4 ps
    clock skew trim: clk after 2 passes and 6 swaps: earliest 340.8 ps, latest 394.4 ps
    flow: clock skew trim (6 swaps, 53.6 ps from the earliest to the latest register) done at 118 s
    limits: 16 pins over a limit on 1 nets: net10449
    flow: repair (11 cells touched, 16 nets changed) done at 167 s
    flow: detailed route clean (0 violations in build/flow/limits/eco_drc.rpt)

The six swaps are the five of the trial by hand and ``clkbuf_clk_leaf_151``, all BUFx2 to their
RVT twins; the split of ``net10449`` is C16's (9 buffers), and the repair touched two more cells
than C16's. The Vt stage read 0 violations and 0 pins at 95% of a limit after its swaps, and left
setup at +20.12 ps and hold at +10.50 ps on the flow's extraction. Sign-off:

.. code-block:: none

    PASS  electrical   13 of 13 items passed, 1343 s
    PASS  slack        42 of 42 items passed, 1349 s
    PASS  clocks       16 of 16 items passed, 2692 s
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make check-clocks`` on C18's final database, against C16's:

===============================================  ====================  ====================
figure                                           C16                   C18
===============================================  ====================  ====================
register skew SS / TT / FF, ps                   62.1 / 54.4 / 51.2    53.5 / 48.6 / 48.2
earliest, latest register at SS, ps              332.0, 394.2          340.7, 394.2
worst tree-pin slew at SS, ps                    78.2                  78.2
SRAM leads at FF, ps                             15.5 to 35.0          15.5 to 35.1
===============================================  ====================  ====================

The skew is within the plan's 60 ps at every corner. The insertion (394.2 ps), the slew at
``clkbuf_clk_H3_59_3``'s far clones and the five SRAM leads at FF are as before, and the check
still fails on them, so ``make signoff`` exits with an error after SIGNOFF PASS. Other figures:
setup +20.1 / +151.4 / +204.4 ps and hold +29.7 / +19.1 / +10.5 ps at SS / TT / FF, shift setup
+25.4 ps at SS (0.02545 ns); 69,143 placed cells with 11,439.4 um2 of cell area; 192 SLVT cells (0.3%); power
65.5 mW, clock tree 7.5 mW, leakage 1.180 mW of which 19.8 uW is the standard cells' (estimates,
on the SRAMs' typical-only views); worst slew 0.2984 ns against 0.32 at SS; IR drop 2.31%; the
project's slice, floorplan, scan, netsim-scan and netsim-reset checks passed.

Clean build C19
~~~~~~~~~~~~~~~

C19 is a fresh clone of 9e86fdc with an empty build folder and the locked files beside the clone,
run once as ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` (243 minutes, 02:06 to 06:09), beside
C18, a CI run and, for its first hour, the stopped clean build C17. ``sha1sum`` shows its
floorplan, placement, tree, route, eco, eco2 and eco3 databases byte-identical to C15's, and its
limits, vt and final databases byte-identical to C18's, so its figures are C18's:

.. code-block:: none

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +20.1 / +151.4 / +204.4 ps and hold +29.7 / +19.1 / +10.5 ps at SS / TT / FF, shift setup
+25.4 ps at SS; 69,143 placed cells, 11,439.4 um2; 2,438 hold buffers (2,436 after eco3, 2 added
by the limits stage's hold repair), 417 of them ending on SI pins
(runs/clock_tree_equal/hold_ends.tcl); 192 SLVT cells; leakage 1.180 mW of which 19.8 uW is the
standard cells' (estimates); ``make check-clocks``: register skew 53.5 / 48.6 / 48.2 ps, insertion
394.2 ps and 78.2 ps of slew at SS, SRAM leads at FF from 15.5 ps. ``make handoff`` passed on its
13 views, and ``signoff run --release`` gave "SIGNOFF PASS ldpc_dec: 29 passed" with the record at
20 of 20 (runs/release.rst, Release 2.0). runs/scan_hold/hold_need.tcl, run on
C19, stopped on a hold buffer that the limits stage added ("hold buffer hold13171 is in none of
the stage lists"), since the stage lists given to it ended at eco3; it gave no figure.
