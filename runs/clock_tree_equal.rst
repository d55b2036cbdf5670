Clock tree built to equal delay
===============================

The tree of doc/plan.rst (Clock tree) as of 061284f: settings from the stage table
(runs/clock_stage_table.txt), the clk pin at the notch corner, three H-tree levels over
clusters of gates and leaf buffers so that every register sees the same nine cells, gates of
12 registers, and a balance that steps early cells down to weaker masters. It addresses the
two causes that runs/clock_tree_probe.rst found: branches of one level with equal counts over
unequal lengths, and a last stage whose delay depends on the sink. This is the first tree
built to those causes; ca2a5a8 held an earlier form of it (e7 below).

Probe runs
----------

runs/clock_tree_equal/probe.tcl runs the tree stage's ``build_clock_trees`` with the settings
of flow/ldpc_dec/backend.tcl, SRAM taps included, and prints the registers' clock arrivals at
SS on placement estimates. Nothing was routed: every figure in this section is an estimate.
Runs e1 to e6 used C4's placement (place/ldpc_dec.odb of the clean build C4, with clk on the
south edge) and the variant pin_notch.tcl, which moves the clk pin to the notch corner as
flow/ldpc_dec/pins.tcl now places it; e7 used a placement made with the new pins
(``make place THREADS=4`` of the same sources), and so did e8 and the variants va to vf,
which ran on the flow of 061284f's parent with the variant file named (each a Tcl file in
runs/clock_tree_equal/). Each ran at 2 threads::

    FLOW_ROOT=$PWD PROBE_DB=build/flow/place/ldpc_dec.odb PROBE_VARIANT=runs/clock_tree_equal/pin_notch.tcl \
      FLOW_STAGE=cts FLOW_STAGE_DIR=/tmp/probe openroad -no_init -no_splash -threads 2 -exit runs/clock_tree_equal/probe.tcl

The code changed between runs; each row names what it ran. vb and vc (the first run of
levels_3_clustered.tcl) stopped with a Tcl error after their arrival figures, since probe.tcl
was edited while they ran (OpenROAD reads its script as it goes). vd ran the same variant
again, with clk_reg's port feed along the L of smaller detour; vb was not run again, so it has
no SRAM leads. ``levels_3_clus...`` is levels_3_clustered.tcl.

===  ==========================================================  =====  ========  ======  =====  ==============
run  tree                                                        mean   earliest  latest  skew   SRAM leads
===  ==========================================================  =====  ========  ======  =====  ==============
e1   balance by ``swapMaster``                                   460.5  384.0     542.8   158.8  53.1 to 132.4
e2   balance by ``replace_cell``                                 460.5  384.0     542.8   158.8  53.1 to 132.4
e3   ``replace_cell`` and the cell's nets estimated again        419.5  368.1     451.6   83.5   4.9 to 122.3
e4   e3, two regroup passes, port drives the root up to 60 um    404.2  350.5     498.2   147.7  -53.1 to 86.2
e5   e4, balanced again after the SRAM taps                      409.1  357.5     429.6   72.1   36.3 to 86.7
e6   e3, port up to 60 um, balanced again after the SRAM taps    426.2  374.3     448.7   74.4   -21.5 to 153.8
e7   e6 with one balance, taps from BUFx8 or stronger, 3 passes  417.6  366.9     453.1   86.2   -49.9 to 90.1
e8   e5 with taps from BUFx8 or stronger, best of 3 passes       388.7  346.3     409.4   63.1   27.5 to 77.7
va   e8, three levels (levels_3.tcl)                             379.8  314.7     393.9   79.2   37.0 to 89.9
vb   e8, taps drive up to 32 sinks directly (tap_direct_32.tcl)  387.5  348.6     408.1   59.5   (run cut short)
vd   e8, three levels, every tap clustered (levels_3_clus...)    393.0  364.5     405.4   40.9   33.0 to 81.9
ve   vd with BUFx12f repeaters (clustered_x12f.tcl)              382.0  353.1     395.2   42.1   45.6 to 80.4
vf   vd with clusters of 12 (clustered_12.tcl)                   397.8  369.3     409.4   40.1   39.4 to 73.0
vg   ve, then the latest path sized up (speed_up.tcl)            382.0  353.1     395.2   42.1   as ve
vh   ve with BUFx16f root and nodes (nodes_x16f.tcl)             373.1  344.4     385.3   40.9   40.8 to 82.3
vi   ve with gates of 8 registers (gates_8.tcl)                  399.6  368.2     412.4   44.2   41.7 to 88.3
===  ==========================================================  =====  ========  ======  =====  ==============

(clk registers, 14,961, ps at SS. The flow of 6350556 on C1's placement read mean 443.7,
latest 492.9 and skew 121.4 on the same probe, runs/clock_tree_probe.rst.)

- e1 and e2 read the same as each other, and far worse than the balance itself had seen (its
  last pass read the latest register at 389.5 ps). A cell's new master drops the wire
  estimates of its nets, so every trial was timed with no wire on the cell's nets, and the
  balance stepped cells down to BUFx2 on the latest paths. Checked on a small netlist of the
  stage table: after ``replace_cell`` a 70 um stage read 194.6 ps where a full estimate gave
  225.0 ps; estimating the cell's nets again (``est::estimate_parasitic_net``) before the next
  query gave 225.0 ps. From e3 on, the balance does that after every step.
- e3: the balance itself ended with the latest register at 430.6 ps, but the SRAM taps, placed after it, hung from
  drivers that it had weakened, and the final estimate read the latest register 21 ps later.
- e4: regrouping moves each sink to the quarter whose center lies nearest, so that the lane
  registers beside the root are not served from the far side of it. Before the balance the
  latest register came 16 ps earlier than in e3. Five SRAM taps then hung from one net whose
  driver the balance had made a BUFx2, with 169 ps of slew on it, and the latest register
  read 498 ps.
- e5, the best on these estimates: regrouping, and a second balance with the taps in place.
  The SRAM taps, aimed at the mean before the second balance, lead by 36 to 87 ps.
- e6: without regrouping the latest register is 19 ps later than in e5, and two SRAM taps lead
  by 145 and 154 ps.
- e7, the tree of ca2a5a8: one balance, then SRAM taps only from drivers of BUFx8 or
  stronger, three correction passes. The balance ended at 363.0 to 433.6 ps; the taps still
  moved the latest register to 453.1 ps, and ``g_macro[2]`` ended 49.9 ps after the
  registers' mean although an earlier pass had come nearer: the last pass's choice was kept.
  The tree stage of a flow run on the same placement added 8,751 hold buffers (C4: 7,590);
  the worst hold endpoint before repair was ``g_macro[2]``'s ``wd_in[16]``, at -122.8 ps. A
  clean build of ca2a5a8 was started and stopped at its tree stage for this reason.
- e8: regrouping and the second balance back, and each SRAM keeps the choice whose measured
  arrival came nearest its target. All nine leads lie within 27.5 to 77.7 ps.
- va: three levels bring the latest register 15 ps earlier, but taps with up to 24 sinks then
  drive them directly while denser ones add a cluster buffer, and the balance cannot slow
  the direct ones enough: 79 ps of skew.
- vd: three levels with every tap clustered give every register the same depth, and the
  balance ends at 41 ps.
- ve, the tree of 061284f: vd with BUFx12f repeaters, the stage table's cheapest per um.
  The latest register comes 10 ps earlier than in vd at the same skew. One SRAM lead reads
  80.4 ps on these estimates, 0.4 ps over the plan's range.
- vg: stepping up a cell on the latest register's path never brought the tree's latest
  register more than 0.5 ps earlier, since the balance leaves the top of the spread flat
  (99.9% of the registers within 0.3 ps of the latest): the insertion is set by the cells that
  every register shares.
- vh: BUFx16f at the root and the nodes brings every register about 10 ps earlier, at the
  same skew; the smaller input loads the port's wire and each repeater less. It came after
  the clean build C6 of 061284f had started, and was started as a second clean build (C7)
  from a branch.
- vi: gates of 8 registers load the taps with more clones and come 17 ps later.
- A balance check: after its last pass the balance estimates every net afresh and reads the
  arrivals again. From e8 on the two agree to 0.1 ps, so the per-net estimates do not drift.

Where the time goes
-------------------

In ve every register sees nine cells. The latest register's path, and the earliest's, on the
probe's estimates (cell, master, position in um, arrival and slew at its output in ps)::

    TRACE u_dec.u_post_mem.write_word[15]_reg/CLK @217,49 395.2
     clkbuf_clk_H0_0 BUFx24@163,109:76/23
     clkbuf_clk_H0_0_2_r1 BUFx12f@199,109:108/14
     clkbuf_clk_H0_0_2_r2 BUFx12f@229,103:136/14
     clkbuf_clk_H1_22 BUFx24@230,67:177/25
     clkbuf_clk_H1_22_1_r1 BUFx10@224,67:211/30
     clkbuf_clk_H2_23 BUFx24@216,40:256/17
     clkbuf_clk_H3_27 BUFx2@221,57:294/37
     clkbuf_clk_H3_27_0 BUFx10@223,47:340/42
     u_dec.u_post_mem.u_write_gate.u_icg_clone_3 ICGx5@221,49:395/36

    TRACE u_fe_oct.c_work[44]_reg/CLK @228,101 353.1
     clkbuf_clk_H0_0 BUFx24@163,109:76/23
     clkbuf_clk_H0_0_2_r1 BUFx12f@199,109:108/14
     clkbuf_clk_H0_0_2_r2 BUFx12f@229,103:136/14
     clkbuf_clk_H1_22 BUFx24@230,67:177/25
     clkbuf_clk_H1_22_3_r1 BUFx12f@229,75:206/21
     clkbuf_clk_H2_33 BUFx24@238,107:250/17
     clkbuf_clk_H3_35 BUFx2@236,107:282/29
     clkbuf_clk_H3_35_0 BUFx2@228,104:324/46
     u_fe_gate.u_icg_clone_151 ICGx1@228,101:353/14

- The root takes 76 ps with the port's wire of about 55 um; each repeater 28 to 34 ps, each
  node 41 to 45 ps; the tap, the cluster buffer and the gate 38, 46 and 55 ps. The port
  repeaters of C4's tree (two, about 60 ps) are gone.
- The earliest register's path is at the weakest masters the balance may use (BUFx2,
  ICGx1): sizing cannot slow it further. The next step is wire: repeaters of early branches
  placed off their straight path, so that the router lays the extra length.
- On the probe the latest register reads 395 ps, where the plan allows 350 ps after routing.
  The probe read C1's tree 35 ps later than C1's routed sign-off; if that holds here, the
  routed figure would be near 360 ps, still over the budget.

clk_reg's port feed
-------------------

show_port_feed.tcl (run vj, on ve's settings) prints the positions of clk_reg's tree cells.
The pin lies on the south edge at x = 305.6 um, and the tree's root at (228.3, 52.4), in the
channel between the south arm's macros. The feed runs up from the pin and then west along
y = 52.4 um; the points that fell on the macros were all moved to the same clear spot, so that
one wire of 81 um remains::

    FEED clkbuf_clk_reg_port_r4  BUFx16f at 228.1, 52.4 from clkbuf_clk_reg_port_r3  slew 69.3
    FEED clkbuf_clk_reg_port_r3  BUFx16f at 309.5, 52.4 from clkbuf_clk_reg_port_r2  slew 14.2
    FEED clkbuf_clk_reg_port_r2  BUFx16f at 309.0, 32.5 from clkbuf_clk_reg_port_r1  slew 19.0
    FEED clkbuf_clk_reg_port_r1  BUFx16f at 311.5,  6.7 from port                    slew 27.7

The first level-1 branch back east (``clkbuf_clk_reg_H0_0_2_r1`` to ``_r2``) has the same
81 um wire and 66.1 ps of slew. Shorter segments do not help while the points collapse onto one
spot; the repeaters must stand in the channels, or the root must move to the feed's end. Not
done in 061284f.

Global route
------------

The flow of 061284f ran to global routes on the same placement as the probes (4 threads),
and was stopped in detailed routing once the clean build C6 had reached the same stage. Against
C4 (the tree of 2080c5c) at the same points:

======================================  ================  ================
after                                   C4                061284f
======================================  ================  ================
tree stage: hold buffers                7,590             7,405
tree stage: setup before repair, ps     -152.2            -213.6
tree stage: setup / hold after, ps      +0.05 / +8.67     +1.57 / +8.86
global routes: setup / hold, ps         -21.66 / -16.57   -7.70 / -4.37
global routes: hold buffers added       1,076             781
======================================  ================  ================

The tree stage still adds about as many hold buffers as before, and the number of endpoints
that need repair hardly moved (5,332 against 5,312). Each hold buffer's chain was followed to
the pin that it ends on, in the tree stage's database of C4 and of the clean build C6 (whose
tree stage equals this run's: the same figures to the buffer):

======================================================  ======  ======
chain ends on                                           C4      C6
======================================================  ======  ======
a register's SI pin (scan shift, driven by a flop)      4,437   4,911
a logic cell's input                                    1,215   444
a register's D pin                                      446     260
an SRAM input                                           56      19
a logic input on a path from an input port              262     268
======================================================  ======  ======

The functional paths needed far fewer fixes with the new tree, but most hold buffers sit on
scan shifts, where a flop's output drives the next flop's SI directly. The chains are ordered
by clock arrival in buckets of 20 ps, and within a bucket the next flop may be clocked up to
20 ps later, while the repair asks for 10 ps of margin on top of 8 ps of hold uncertainty. That
is why these buffers do not follow the tree's skew (reasoning from the counts above; the
slacks of these paths were not read one by one). A narrower bucket, at the cost of longer
chain wires, is the lever that would move them.

vh (BUFx16f at the root and the nodes) was judged the same way, in the clean build C7 of the
branch that held it, whose tree stage added 7,124 hold buffers and left setup at +5.81 ps and
hold at +9.46 ps; on global routes setup read -12.70 ps (TNS -31.7 ps), hold -4.57 ps, and the
repair added 780 hold buffers. C7 was stopped in detailed routing, since its eco rounds lacked
the fix below, and main took vh's setting (6e1bfc8).

Clean builds
------------

C6 is a fresh clone of 061284f with an empty build folder and the locked files beside it, run
as ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` from 14:10. It passed synthesis, the tree
stage (the same figures as the global-route run above, to the buffer), routing (clean at its
first detailed route, 2,187 s) and the first eco round, and stopped in the second eco round
after 106 minutes::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _080390_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9234/Y' and net 'net9234' at grid (149055, 121695): found route to 1 pins, expected 26
    Error: eco.tcl, 96 RSZ-0074
    flow: eco2 failed, see build/flow/eco2/eco2.log

The setup repair's first iteration read +30.05 ps of worst slack, with 21 endpoints inside its
50 ps margin, when a buffering move could not follow a net's global routes. aa15e4c catches
that error and runs the setup repair again without buffering moves. C6's build was then
resumed with that commit picked onto 061284f (C6r): make redid the eco rounds, whose script had
changed, and everything after them. C6r is therefore not a clean build. C8, a fresh clone of
6e1bfc8 (the tree of 061284f, vh's BUFx16f nodes and the eco fix), was started at 15:58 the
same way.

C6's routed tree
----------------

``make check-clocks`` ran on C6's database after the first eco round (eco/ldpc_dec.odb: routed,
repaired on the extraction and routed again), with the same extraction as the final stage's,
at every corner and mode (func and shift read the same)::

    make check-clocks CHECK_DB=<C6 build>/flow/eco/ldpc_dec.odb CLOCK_DIR=<out> CLOCK_JOBS=6

===================================  ===================  ==================
clk, after routing, ps               C4 (final)           C6 (eco round 1)
===================================  ===================  ==================
registers' mean at SS                410.3                368.0
latest register at SS                459.6                395.7
skew at SS / TT / FF                 116.9 / 89.9 / 77.3  82.5 / 53.2 / 39.9
SRAM leads at SS                     29.6 to 74.0         47.2 to 106.7
SRAM leads at TT                     15.7 to 55.2         30.1 to 72.2
SRAM leads at FF                     8.6 to 45.3          20.4 to 52.6
worst tree slew at SS / TT, clk      79.4 / 54.2          61.0 / 46.7
worst tree slew at SS / TT, clk_reg  120.3 / 95.7         51.1 / 47.7
===================================  ===================  ==================

The check failed at SS only, with seven lines::

    FAIL clk: register skew 82.5 ps exceeds 60.0 ps
    FAIL clk: insertion 395.7 ps at the latest register exceeds 350.0 ps
    FAIL clk: u_dec.u_msg_mem.g_macro[3].u_ram/clk leads the registers' mean by 80.7 ps, planned 50.0 +/- 30.0 ps
    FAIL clk: u_dec.u_msg_mem.g_macro[1].u_ram/clk leads the registers' mean by 106.7 ps, planned 50.0 +/- 30.0 ps
    FAIL clk: u_dec.u_msg_mem.g_macro[0].u_ram/clk leads the registers' mean by 103.5 ps, planned 50.0 +/- 30.0 ps
    FAIL clk: u_dec.u_msg_mem.g_macro[2].u_ram/clk leads the registers' mean by 82.0 ps, planned 50.0 +/- 30.0 ps
    FAIL clk: slew 61.0 ps at macro_clock_tap_4/Y exceeds 60.0 ps

What routing did to the balance:

- The latest register reads 395.7 ps after routing, the probe's 395.2 ps on placement: the
  probe's 35 ps of pessimism on C1's tree did not recur, so the insertion misses the budget by
  46 ps, not by the 10 ps hoped for.
- The earliest register reads 313.2 ps against the probe's 353.1 ps, so the skew at SS is twice
  the probe's. The balance slowed early branches with weak drivers on estimated wires; their
  routed wires are faster than estimated, and a BUFx2's delay follows its load more than a
  BUFx16f's does (reasoning; the early paths were not traced after routing). At TT and FF the
  skew meets 60 ps.
- The five message macros' taps run from the west arm's nodes and arrive 80.7 to 106.7 ps
  ahead of the mean at SS, 20 to 57 ps more than planned; the other four SRAMs lie within 47.2
  to 66.0 ps.
- clk_reg's slew is within the limit at every corner (51.1 ps at SS): the port feed and branch
  repeaters at 40 um and the feed along the L of smaller detour put right C4's 95.7 ps at TT,
  although the probe still read one 81 um wire on the feed.

The next step that these figures point to is a balance on the routed design: the same
step-down on extracted parasitics in an eco round, with the changed nets routed again, and the
SRAM taps aimed from the routed arrivals. runs/clock_tree_equal/routed_balance.tcl tried the
first half on C6's first-eco-round database: it extracts as the flow does, runs the tree
stage's balance with the wires left as routed, and reads the extraction again at the end::

    ROUTED before: clk earliest 313.2 latest 395.7 skew 82.5
    ROUTED balance: 9 351
    ROUTED after: clk earliest 344.4 latest 394.3 skew 49.8
    ROUTED after reading the extraction again: clk earliest 344.4 latest 394.3 skew 49.8

(SS, ps; nine passes, 351 steps down.) Its "before" line equals check-clocks' reading to
0.1 ps. So 351 smaller masters would bring the routed skew at SS within 60 ps, at the routed
wires.

Clock balance in the eco rounds
-------------------------------

93be66f then put the same balance into flow/ldpc_dec/eco.tcl, ahead of
the repair, on the extracted wires; its resized cells are legalized and their nets routed
again with the repair's. One eco round ran on C6's routed database (route/ldpc_dec.odb), by
hand with the stage's three scripts (extract.tcl, eco.tcl, eco_route.tcl at 7 threads), not
through make::

    clock tree balance: clk pass 0, earliest 313.2 ps, latest 393.3 ps, 29 cells stepped down
    clock tree balance: clk after 9 passes, as extracted: earliest 344.8 ps, latest 392.5 ps
    flow: clock balance (9 349 passes and steps down) done at 692 s
    [INFO RSZ-0032] Inserted 406 hold buffers.
    flow: repair (708 cells touched, 1431 nets changed) done at 803 s
    flow: detailed route clean (0 violations in .../eco_drc.rpt)

The round without the balance (C6's own first round) inserted 291 hold buffers and touched 418
cells. ``make check-clocks`` on the round's routed result:

==============================  ==============================  ==============================
clk, ps                         C6's first eco round            the same with the balance
==============================  ==============================  ==============================
skew at SS / TT / FF            82.5 / 53.2 / 39.9              51.3 / 37.5 / 36.0
latest register at SS           395.7                           396.7
SRAM leads at SS                47.2 to 106.7                   46.5 to 82.1
SRAM leads at FF                20.4 to 52.6                    16.3 to 46.1
worst tree slew at SS / TT      61.0 / 46.7                     63.7 / 52.7
==============================  ==============================  ==============================

The skew meets 60 ps at every corner. It still fails the budget on four lines at SS and FF::

    FAIL clk: insertion 396.7 ps at the latest register exceeds 350.0 ps
    FAIL clk: slew 63.7 ps at u_dec.g_lane[23].u_lane.g_entry[3].u_gate.u_icg_clone_1/CLK exceeds 60.0 ps
    FAIL clk: u_dec.u_deg1_mem.g_half[1].u_ram/clk leads the registers' mean by 16.3 ps, planned 50.0 +/- 30.0 ps
    FAIL clk: u_dec.u_msg_mem.g_macro[3].u_ram/clk leads the registers' mean by 82.1 ps, planned 50.0 +/- 30.0 ps

The balance holds the slew under 50 ps at the pins that a stepped cell drives, as extracted
before the round's routing; one gate's clock pin read 63.7 ps after it. Not measured on this
round: the timing after its routing (the second round's extraction would read it), the second
round, and sign-off. The eco balance is in the flow from 93be66f; the clean build C8 (efac958)
does not have it.

Timing and cells at the same point (the flow's own reading on the extraction, before the
second eco round; std cells from the stage's cell report, macros left out):

======================================  ================  ================
                                        C4                C6
======================================  ================  ================
setup / hold, ps                        +6.32 / +8.94     +30.05 / +9.34
hold buffers: tree stage                7,590             7,405
hold buffers: global routes             1,076             781
hold buffers: first eco round           338               291
cells                                   80,031            80,347
cell area, um2                          11,908.3          12,014.3
clock gates (clones included)           1,519             2,164
timing-repair buffers                   13,259            12,793
======================================  ================  ================

Power was not measured on C6: sign-off's power figure comes with the sign-off run, which C6 did
not reach.

Earlier trees for comparison: the probe read the flow of 6350556 on C1's placement at mean
443.7, latest 492.9 and skew 121.4 ps (runs/clock_tree_probe.rst).

SRAM taps and slew in the eco rounds
------------------------------------

What C6's eco round left, read on its databases with ``runs/clock_tree_equal/tap_chain.tcl``
(each pin's driver chain back to the port, at one corner on the extraction, as check_clocks
measures it):

- The 63.7 ps pin (``u_dec.g_lane[23].u_lane.g_entry[3].u_gate.u_icg_clone_1/CLK``) hangs
  from the cluster buffer ``clkbuf_clk_H3_59_7``, a BUFx10 with 15 loads. On C6's routed
  design, before the eco round, the buffer was already a BUFx10 and the pin read 51.7 ps at SS
  on the extraction (a BUFx12f there reads 44.3 ps, a BUFx16f 37.8 ps). The eco round did not
  change the buffer; it routed its net again, since gates on it were resized, and the pin then
  read 63.7 ps.
- The SRAM with the smallest lead at FF, ``u_dec.u_deg1_mem.g_half[1]``, hung from
  ``clkbuf_clk_H1_22_3_r1``, which the balance had left a BUFx5, below the BUFx8 that a tap may
  hang from in the tree stage.

5bf2353 adds three rules to the eco rounds:

- the balance keeps the master of every cell that feeds an SRAM tap;
- before it steps down, every cell whose driven slew is over 50 ps (the tree stage's limit)
  steps up until it is under, and a step down then keeps the slew under 45 ps, 5 ps more
  margin than in the tree stage, for the nets that the round routes again;
- after the balance, each SRAM's tap string is sized one master at a time to bring its lead
  inside 20 to 80 ps at SS and at FF (``macro_tap_trim`` in flow/lib/clocks.tcl). The eco
  stage loads SS and FF, so a pin's latest arrival is its SS late arrival and its earliest its
  FF early one; the SDC derates every tree cell and net by 1.05 late and 0.95 early, so the FF
  late lead that check_clocks reads is the early lead times 1.05/0.95.

One round of it ran by hand on C8's routed database (the same as C9's and C10's, byte for byte),
with the stage's three scripts at 4 threads (the flow runs them at 7), not through make::

    clock tree balance: clk, 180 steps up for slew over 50.0 ps, 7 SRAM tap drivers kept
    clock tree balance: clk after 8 passes, as extracted: earliest 334.7 ps, latest 383.5 ps
    SRAM tap trim: u_dec.u_deg1_mem.g_half[0].u_ram 57.5/12.6 -> 57.5/12.6 ps (SS/FF), 0 steps
    SRAM tap trim: u_dec.u_deg1_mem.g_half[1].u_ram 97.3/42.4 -> 70.9/27.6 ps (SS/FF), 6 steps
    SRAM tap trim: u_dec.u_msg_mem.g_macro[0].u_ram 79.7/36.9 -> 68.7/29.3 ps (SS/FF), 3 steps
    SRAM tap trim: u_dec.u_msg_mem.g_macro[1].u_ram 83.8/40.1 -> 68.0/30.1 ps (SS/FF), 4 steps
    SRAM tap trim: u_dec.u_msg_mem.g_macro[2].u_ram 79.1/32.4 -> 72.3/27.4 ps (SS/FF), 2 steps
    SRAM tap trim: u_dec.u_post_mem.g_bank[1].u_ram 63.9/17.7 -> 63.9/17.7 ps (SS/FF), 0 steps
    [INFO RSZ-0032] Inserted 505 hold buffers.
    flow: detailed route clean (0 violations in .../eco_drc.rpt)

``make check-clocks`` on the round's routed result:

==============================  ====================  ====================
clk, ps                         SS                    FF
==============================  ====================  ====================
skew                            52.8                  40.9
latest register                 388.3                 229.4
SRAM leads                      53.0 to 73.2          13.6 to 36.6
worst tree slew                 60.2 (tap 8's SRAM)   50.2
==============================  ====================  ====================

TT read 43.1 ps of skew, leads of 27.6 to 49.1 ps and 51.8 ps of slew, and passed. The trim
slowed the four SRAMs whose leads were over 80 ps at SS into the window. It found no move for
the two clocked too late at FF: a stronger master in their strings moved no lead by 0.5 ps. Both hang from
``clkbuf_clk_H1_22_4_r1``. From that buffer's input to the SRAM pin, its stage and the string take 138 ps
at SS and 81 ps at FF (0.59), while the registers' mean falls from 369.8 to 207.5 ps (0.56). A
lead of 53 ps at SS is thus 13.6 ps at FF. The string is four lightly loaded cells with 60 um
wires between them, and its wire delay does not shrink with the corner as the tree's loaded
cells do. The round inserted 505 hold buffers, against 315 in C9's first round (the balance
without the new rules) and 267 in C8's (no balance).

Probes of the tap aim, on the placement with clk at the notch (estimates at SS; vh is the tree
of C8 to C10):

====  ==============================================================  ======  ======  =====  ==============
run   tree stage                                                      spread  latest  slew   SRAM leads
====  ==============================================================  ======  ======  =====  ==============
vh    taps of three repeaters aimed at 50 ps (C8 to C10)              40.9    385.3   69.3   40.8 to 82.3
p1    aim 62 ps, tap drivers kept in the tree stage's balance         39.7    392.8   110.2  67.2 to 85.0
p2    four repeaters, the first beside the driver; aim 70 ps          41.7    380.7   69.3   45.9 to 85.2
p3    p2 aiming at 80 ps (aim_80.tcl)                                 42.5    382.5   69.3   63.4 to 109.0
p4    p2 with a late tap costing 3x an early one (aim_late_costs)     41.3    379.2   69.3   48.5 to 80.3
====  ==============================================================  ======  ======  =====  ==============

p1 ran on a working state between 5bf2353 and 62a78c1 that was not committed. Its
larger aim put four taps on level-1 nodes, and its strings' first repeaters, a quarter of the
way out, loaded ``clkbuf_clk_H1_22`` to 110.2 ps of slew at its branch repeater. With the first
repeater beside the driver (p2), the worst slew stayed the port feed's, which routed within the
limit in C6 and in the round above (57.4 ps at SS), and the latest register came 4.6 ps earlier than vh. On C8's
tree, the leads after routing came 6 to 30 ps larger than the tree stage's estimates (mean
15 ps). The trim can only slow a tap, so 62a78c1 takes p2 into the flow: the tree stage aims
early, at 70 ps, and the eco rounds slow the taps that come out over the window. p3's spread
of 46 ps was too wide for the trim, which moved a lead by up to 26 ps in six steps. p4's
cost did not keep the smallest lead up.

Clean builds C9 and C10
-----------------------

Both are fresh clones with an empty build folder and the locked files beside them, run as
``make signoff THREADS=7 SIGNOFF_FLAGS=--record``: C9 of 696edb6 (the eco balance of 93be66f),
C10 of 5bf2353 (the balance's new rules and the SRAM tap trim). They ran side by side, with a
third build for part of the time, and C9 took 224 minutes. C8 (efac958) was stopped in its first eco
round when the machine's runs were ended; its tree-stage and routed databases are
byte-identical to C9's and C10's (compared with cmp).

C9's sign-off::

    FAIL  slack        41 of 42 items passed, 1752 s
            fail setup/func/SS: -0.058798 ns (at least 0), u_dec.u_dec_ctrl.post_count[1]_reg/QN to
            u_dec.g_lane[0].u_lane.g_post[3].u_gate.u_icg/ENA; 6 of 33207 endpoints miss, by 0.1976 ns in all
    SIGNOFF FAIL ldpc_dec (not signed off): 27 passed; failed: slack; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

C10's final stage read -56.08 ps of setup and -1.80 ps of hold on the flow's extraction, on the
same enables, so its sign-off cannot pass either (it was still running when this was written).
The failing path ends in two buffers that the second eco round's repair_design inserted on the
broadcast of the ``g_post[3]`` gate enables to lanes 0 to 7, ``wire18769`` (BUFx3, 12 loads,
25.3 fF) and ``load_slew18768`` (BUFx2, 6 loads, 20.9 fF); neither is in the first round's
database. Routed, the enable's slew reads 171 ps at the gate, and the gate's setup time 92.6 ps.
The round's repair had read +50.2 ps (C9) and +50.2 ps (C10) on its estimates, after
-15.1 and -49.2 ps on the extraction before it. In C4 the second round inserted 9 hold buffers
and changed little; with the clock balance in every round, the second round touched 236 (C9)
and 486 (C10) cells. R1 failed on the same enables for the same reason (runs/release.rst).

``make check-clocks`` on the final databases (clk; SS / TT / FF where three figures are given):

==============================  ====================  ====================  ====================
                                C4                    C9                    C10
==============================  ====================  ====================  ====================
skew, ps                        116.9 / 89.9 / 77.3   45.4 / 39.7 / 38.9    50.2 / 46.5 / 45.4
latest register at SS, ps       459.6                 384.8                 388.3
registers' mean at SS, ps       410.3                 369.5                 371.2
SRAM leads at SS, ps            29.6 to 74.0          40.4 to 94.5          54.2 to 74.6
SRAM leads at FF, ps            8.6 to 45.3           12.1 to 45.9          13.1 to 36.2
worst tree slew at SS, ps       120.3 (clk_reg)       61.2 (tap 4's SRAM)   61.0 (a gate's CLK)
clk_reg slew at SS, ps          120.3                 57.5                  57.4
==============================  ====================  ====================  ====================

C9's sign-off figures against C4's (sign-off's reports; power at the same workload, and an
estimate, since 48.5 mW of it is the SRAMs' stated power):

======================================  ================  ================
                                        C4                C9
======================================  ================  ================
setup at SS / TT / FF, ps               +50.2 / +157.2 /  -58.8 / +154.1 /
                                        +201.2            +203.2
hold at SS / TT / FF, ps                +22.7 / +16.0 /   +21.8 / +12.5 /
                                        +10.0             +9.1
clk port band at SS / TT / FF, ps       43.5 / 33.4 /     19.6 / 15.3 /
                                        28.3              12.3
clock-pin slew at TT, ps                52.3              39.6
power, mW                               66.6              66.0
power without the SRAMs' part, mW       18.1              17.5
cell area, um2                          11,753.7          11,843.5
placed cells                            74,715            74,942
hold buffers: tree stage                7,590             7,124
hold buffers: global routes             1,076             780
hold buffers: eco rounds 1 and 2        338 and 9         315 and 172
hold buffers in all                     9,013             8,391
======================================  ================  ================

C10's rounds inserted 505 and 333 hold buffers. The tree meets the skew limit at every corner
in both builds. The new rules of C10 brought every SRAM lead at SS inside the window, but its
skew came out 5 ps worse than C9's and its two smallest leads at FF stayed under 20 ps; the
slew over 60 ps moved from a tap to a gate's clock pin.

Closing eco round
-----------------

215b1b4 adds a third eco round, eco3, that the final stage takes (``FLOW_ECO_ROUND=close`` in
flow/ldpc_dec/eco.tcl): no clock balance and no tap trim, ``repair_design`` with no slew or
capacitance margin, the setup repair with ``-skip_buffering -skip_gate_cloning
-skip_buffer_removal`` (sizing, pin and Vt swaps), and the hold repair of the other rounds. It
ran by hand on C10's routed second-round database (eco2/ldpc_dec.odb), with the stage's three
scripts at 6 threads, then the final stage's script, not through make.

E4 was a first form of the round that also stepped up every tree and SRAM tap cell whose
driven slew was over 50 ps::

    flow: clock slew (29 steps up of 2787 tree cells for slew over 50.0 ps) done at 158 s
    [INFO RSZ-0094] Found 13 endpoints with setup violations.
    [INFO RSZ-0051] Resized 20 instances: 3 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 189 hold buffers.
    flow: repair (233 cells touched, 500 nets changed) done at 234 s
    flow: detailed route clean (0 violations in .../eco_drc.rpt)

Before it the extraction read -56.08 ps of setup and -1.80 ps of hold, the repair +51.77 and
+10.00 on its estimates, and the final stage, routed, +51.71 ps of setup (converged) and
-16.77 ps of hold, on the SI pins and a few D pins of lanes 5 and 12. The slew that the step-up
was for, 61.0 ps at ``u_dec.g_lane[12].u_lane.g_entry[11].u_gate.u_icg_clone_3/CLK``, is in
lane 12. The step-up was taken out of the round, which is E5 below.

E5 is the round as 215b1b4 has it, on the same database::

    [INFO RSZ-0094] Found 13 endpoints with setup violations.
    [INFO RSZ-0051] Resized 20 instances: 3 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 158 hold buffers.
    flow: repair (174 cells touched, 351 nets changed) done at 216 s
    flow: detailed route clean (0 violations in .../eco_drc.rpt)

The final stage read +51.75 ps of setup and +9.91 ps of hold on the flow's extraction. With
no clock cell changed, the round's hold held once routed, so E4's hold miss came with its 29
clock step-ups. ``signoff run signoff/ldpc_dec.toml --only slack,electrical,clocks`` on E5's
final database (a clone of 215b1b4's flow with the build folder holding E5's final stage and
C10's netlist; its own ``--out``)::

    PASS  electrical   13 of 13 items passed, 464 s
    PASS  slack        42 of 42 items passed, 464 s
    PASS  clocks       16 of 16 items passed, 825 s
    SIGNOFF PARTIAL ldpc_dec (not signed off): 3 passed; not run: lock, design, ...

======================================  ================  ================  ================
sign-off slack, ps                      C4                C10               E5
======================================  ================  ================  ================
setup at SS / TT / FF                   +50.2 / +157.2 /  -56.1 / +155.1 /  +51.7 / +155.7 /
                                        +201.2            +204.9            +204.9
hold at SS / TT / FF                    +22.7 / +16.0 /   +21.7 / +7.5 /    +22.8 / +15.2 /
                                        +10.0             -1.8              +9.9
clk port band at SS / TT / FF           43.5 / 33.4 /     16.2 / 12.9 /     16.2 / 12.9 /
                                        28.3              15.4              15.5
clock-pin slew at TT                    52.3              34.2              34.2
======================================  ================  ================  ================

``make check-clocks`` on E5's final design reads what C10's did: skew 50.3 / 46.5 / 45.4 ps,
insertion 388.3 ps, SRAM leads of 13.1 and 18.6 ps at FF, and 61.1 ps of slew at
``u_dec.g_lane[12].u_lane.g_entry[11].u_gate.u_icg_clone_3/CLK`` at SS. The other sign-off
groups did not run on E5, and E5 is not a clean build: a clean build of the flow with the
closing round (C12, below) followed it.

Where the slew over 60 ps comes from in C10 and E5: the pin's driver is the cluster buffer
``clkbuf_clk_H3_14_0`` (16 loads). It was a BUFx12f at (156.276, 71.280) um in C10's routed
database and after its first eco round; the second round's slew step-up made it a BUFx16f, and
the round's legalization moved the larger cell to (148.284, 70.200) um, 8.0 um west. Its net,
routed again from there, reads 61.0 ps at the gate clone's clock pin (61.1 ps after E5). Read
with a short odb query of the four databases (the driver's master and place); the net's wire
length was not read. A step up that grows a tree cell thus moves it, and E4's hold miss after 29
such steps is consistent with that, though E4's moved cells were not listed. A step up that
keeps the cell in place (only where the larger master fits, or with its neighbours moved
instead) was not tried.

Clean build C12
---------------

C12 is a fresh clone of eeb6e53 (the flow of 215b1b4, with the closing eco round) with the
locked files beside it and an empty build folder, run once as ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` with a HOME of its own, alone on the machine. An earlier start, a clone of
cca23cc with the same flow files, was stopped in routing when the machine's jobs were ended; the run recorded here is
a new clone with a new, empty build folder, started at 23:43, and it reached the final stage at
02:31 (168 minutes). Its HOME held only the command history that Yosys wrote in the earlier
start.

Every stage database up to the second eco round is byte-identical to C10's, and the closing
round's databases and the final database are byte-identical to E5's (md5 of each stage's
``ldpc_dec.odb``; ``cts/tree.odb`` too)::

    stage      C10        C12        E5
    place      71a8c275   71a8c275   -
    cts        6fc18ccc   6fc18ccc   -
    route      502d99e7   502d99e7   -
    eco        97204537   97204537   -
    eco2       2f2fc55e   2f2fc55e   -
    eco3       -          b5a66553   b5a66553
    final      -          f79daa7f   f79daa7f

So the closing round gives in the flow what it gave by hand, and E5's figures above are C12's.
The round's log reads as E5's::

    [INFO RSZ-0051] Resized 20 instances: 3 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 158 hold buffers.
    flow: repair (174 cells touched, 351 nets changed) done at 267 s

Its sign-off (part of ``make signoff``, 2,439 s)::

    PASS  electrical   13 of 13 items passed, 1102 s
    PASS  slack        42 of 42 items passed, 1106 s
    PASS  clocks       16 of 16 items passed, 1639 s
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ================  ================
sign-off                                C4                C12
======================================  ================  ================
setup at SS / TT / FF, ps               +50.2 / +157.2 /  +51.7 / +155.7 /
                                        +201.2            +204.9
hold at SS / TT / FF, ps                +22.7 / +16.0 /   +22.8 / +15.2 /
                                        +10.0             +9.9
clk port band at SS / TT / FF, ps       43.5 / 33.4 /     16.2 / 12.9 /
                                        28.3              15.5
clock-pin slew at TT, ps                52.3              34.2
placed cells                            74,715            75,452
cell area, um2                          11,753.7          11,884.9
power; without the SRAMs' stated        66.6; 18.1        66.1; 17.6
part, mW (estimates)
======================================  ================  ================

The power is read at TT on the same workload run (``+test=workload +reg_period_ns=5.0``) in both
builds. The new tree takes 0.5 mW from the logic's part. C12 has 737 placed cells and
131.2 um2 of cell area more than C4, while its hold buffers are 113 fewer; the rest (tree
cells, gate clones, repair buffers) was not counted stage by stage.

The hold buffers per stage are 7,124 after the tree stage, 780 on global routes, and 505, 333
and 158 in the three eco rounds: 8,900 in all, against C4's 9,013 (7,590, 1,076, 338 and 9).
runs/clock_tree_equal/hold_ends.tcl follows each chain of hold buffers (instances named
``hold*``) on a database to the pins that it feeds. On the two final databases (pins counted
once for each chain that feeds them; a chain can feed several):

======================================================  ======  ======
final database                                          C4      C12
======================================================  ======  ======
hold buffers                                            9,013   8,900
chains                                                  7,144   7,140
pins fed: a register's SI pin                           5,137   6,167
pins fed: a D pin                                       455     238
pins fed: another logic input (A, A1, B, ...)           1,765   773
pins fed: an SRAM input                                 111     19
chains of 1 / 2 / 3 / 4 / 5 buffers                    5,918 / 5,829 /
                                                        678 /   887 /
                                                        460 /   399 /
                                                        81 / 7  25 / 0
======================================================  ======  ======

So the new tree halves the hold fixes on functional paths (D pins and logic inputs, 2,220 to
1,011, and SRAM inputs 111 to 19), as the tree stage's counts above had shown for C6, while the
chains on scan shifts grow by 1,030 and take back nearly all of it. Why the shift chains grow
was not traced; the scan order is built from the tree's arrivals in 20 ps buckets
(``flow/lib/scan_order.tcl``), and the tree's new arrivals give it a new order. The script was
seen to fail on a missing database and on the placed database, which has no hold buffers.

``make check-clocks`` on C12's final design (part of ``make signoff``)::

    check_clocks slow-func: FAILED (2)
      FAIL clk: insertion 388.3 ps at the latest register exceeds 350.0 ps
      FAIL clk: slew 61.1 ps at u_dec.g_lane[12].u_lane.g_entry[11].u_gate.u_icg_clone_3/CLK exceeds 60.0 ps
    check_clocks fast-func: FAILED (2)
      FAIL clk: u_dec.u_deg1_mem.g_half[0].u_ram/clk leads the registers' mean by 13.1 ps, planned 50.0 +/- 30.0 ps
      FAIL clk: u_dec.u_post_mem.g_bank[1].u_ram/clk leads the registers' mean by 18.6 ps, planned 50.0 +/- 30.0 ps
    check_clocks typical-func: passed

The shift mode reads the same at each corner. Its table, mode func:

=======  ========  =========  ========  ========  ==============  ==========  ===============
corner   clock     registers  mean ps   max ps    skew ps         SRAM leads  worst slew ps
=======  ========  =========  ========  ========  ==============  ==========  ===============
SS       clk       14,961     371.1     388.3     50.3            54.1-74.6   61.1
TT       clk       14,961     266.1     287.0     46.5            27.6-49.1   55.2
FF       clk       14,961     207.2     230.5     45.4            13.1-36.1   54.9
SS       clk_reg   93         316.1     319.3     12.8            -           57.4
TT       clk_reg   93         242.2     244.6     8.5             -           53.9
FF       clk_reg   93         200.6     203.7     8.6             -           52.6
=======  ========  =========  ========  ========  ==============  ==========  ===============

The worst slew of ``clk`` is at the gate clone in lane 12 at every corner (the cluster buffer
that eco2's step-up grew and moved, above); ``clk_reg``'s is at its port repeater
``clkbuf_clk_reg_port_r4/A`` (C4: 120.3 ps at SS, 95.7 ps at TT).
