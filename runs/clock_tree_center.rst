Clock tree: nodes at the center of their sinks
==============================================

R1 missed the port band at SS by 9.2 ps. Sign-off read the sample input registers at
380.8 ps against the registers' mean of 321.5 ps, with 71 of 402 port registers more than
50 ps from the mean::

    port_skew/func/SS/clk   0.059248 ns (at most 0.05), u_smp_in.samples[2]_reg/CLK at 0.3808, mean 0.3215; 71 of 402 port registers over

Cause
-----

We traced the clock path of ``u_smp_in.samples[2]_reg`` and of the median register on R1's
final database, with sign-off's SS parasitics loaded (arrival and slew at each output, ps).
The H-tree nodes sat at the centroids of their sinks, which the dense lane block pulls down and
to the right, so the root stood at (181, 83) and the front end in the upper arm of the L was
about 290 um of wire away from it:

.. code-block:: text

    u_smp_in.samples[2]_reg  @16,182                      median (lane 9 entry register)  @128,56
    clkbuf_clk_H0_0          @181,83    83/30             clkbuf_clk_H0_0          @181,83    83/30
    clkbuf_clk_H0_0_3_r1     @146,88   118/21             clkbuf_clk_H0_0_1_r1     @156,76   117/14
    clkbuf_clk_H1_43         @147,128  164/38             clkbuf_clk_H1_1          @156,45   148/21
    clkbuf_clk_H1_43_3_r1    @127,128  199/17             clkbuf_clk_H1_1_3_r1     @143,47   175/11
    clkbuf_clk_H2_54         @100,176  240/20             clkbuf_clk_H2_12         @144,62   200/18
    clkbuf_clk_H2_54_2_r1    @65,176   268/11             clkbuf_clk_H2_12_1_r1    @138,63   224/9
    clkbuf_clk_H3_56         @51,194   300/48             clkbuf_clk_H3_13         @138,57   246/17
    clkbuf_clk_H3_56_0       @16,202   344/31             clkbuf_clk_H3_13_0       @135,51   280/44
    u_fe_gate.u_icg          @13,196   407/64             ...u_gate.u_icg          @136,55   344/55

Both paths pass the same nine cells. On the front end's path each stage drives about 45 um of
wire instead of 10 to 15 um and takes 6 to 10 ps longer, which adds up to the 66 ps between
them (413 against 347 ps in this session, which applies the SDC's derates and so reads about 8%
above sign-off's figures).

Fix
---

Each node now sits at the center of its sinks' bounding box, which shortens the longest branch
of every level at the cost of the short ones. The taps and cluster buffers are one size larger,
since the last level's wires run up to 85 um in the sparse right arm, where a BUFx6f tap drove
its clusters at 36 ps of slew. Neither change adds a delay cell.

The variants were built on R1's placement by the tree stage's own procedures and measured at
SS with placement estimates, which read the front end's lateness about 1.7 times what routing
gave on R1 (109.8 against 64 ps in the traced session). The port registers are those that the
func mode times from ``s_smp_*``, ``s_side_*`` and ``m_dec_tready`` or to ``s_smp_tready``,
``s_side_tready`` and ``m_dec_*`` (388 here, 402 in sign-off, which also counts registers of
``clk_reg``). These are estimates, not sign-off figures.

====================================  ===========  ===========  ===========  ===========  ===========
clk at SS, placement estimates        centroids    root at box  root at box  all nodes    all nodes
                                      (R1)         center       center,      at box       at box
                                                                51 um        center       center,
                                                                segments                  larger taps
====================================  ===========  ===========  ===========  ===========  ===========
repeaters per level                   1 1 1        1 1 2        1 1 1        2 2 0        2 2 0
register mean (ps)                    374.6        424.9        408.2        446.7        443.7
latest register (ps)                  491.9        508.2        500.2        497.2        492.9
sample registers, latest (ps)         484.4        480.2        455.9        478.8        477.1
port band (ps)                        109.8        -            58.9         33.9         33.4
port registers over 50 ps             98           -            92           0            0
====================================  ===========  ===========  ===========  ===========  ===========

With only the root moved, the sample registers came within 48 ps of the mean, and the side
input registers became the latest port registers (``u_side_in.beat[86]_reg``, 58.9 ps). Their
cluster buffer stood at (225, 47), 85 um from its tap at (310, 44), the centroid of a quarter
that spans the lower arm. With every node at the center of its box, no port register is more
than 34 ps from the mean. The mean rises by 69 ps, because the longest level-0 branch is now
146 um and takes two repeaters, while the latest register stays where it was, so the spread of
the registers shrinks from 190 to 120 ps. The larger taps and cluster buffers changed the
estimates by less than 5 ps; they stay for the slew margin at the 60 ps limit.

The last column is in the flow at 69f0b11 (``flow/lib/clock_tree.tcl``,
``flow/ldpc_dec/backend.tcl``).

Repeatability
-------------

R1 and NU2, two clean builds of the same inputs at 10 threads, had equal placed databases
and equal ``tree.odb`` files, but their tree-stage databases differed in the orientation of
22 hold buffers at the left edge of the core (R180 against MX, MY against R0), which only
``optimize_mirroring`` changes after ``detailed_placement``. Every route after that differed,
down to setup at SS (-21.4 against +19.7 ps). The tree stage no longer calls
``optimize_mirroring``.

Clean build C1
--------------

C1 is a fresh clone of 69f0b11 with an empty build folder, run as ``make signoff THREADS=7``
(flow to GDS in 115 minutes, 177 minutes with the project's checks and sign-off). C2, a
second fresh clone of the same commit at the same thread count, ran ``make final`` beside it.
The two gave byte-identical databases at every stage (place, tree, cts, global route, route,
eco, eco2, final), and their GDS files differed only in the time stamps of the library and
structure records (17,962,568 records compared).

Sign-off's clock figures on C1 against R1:

==========================================  ===============  ===============
                                            R1 (centroids)   C1 (box centers)
==========================================  ===============  ===============
port band at SS, clk                        59.2 ps (fail)   39.8 ps
port band at TT / FF, clk                   47.8 / 41.9 ps   28.9 / 24.4 ps
port registers over 50 ps at SS             71 of 402        0 of 402
register mean at SS                         321.5 ps         378.2 ps
clock-pin slew at TT                        53.1 ps          51.8 ps
hold buffers after the tree stage           8,002            7,707
setup at SS after eco2 / hold at FF         -21.4 / +9.6 ps  +51.3 / +10.0 ps
==========================================  ===============  ===============

R1 had no eco2 stage, so its setup figure is not comparable. ``make check-clocks`` on C1
(extraction, one corner a session):

.. code-block:: text

    corner   clock    registers  min_ps  mean_ps  max_ps  skew_ps  lead_min_ps  lead_max_ps  worst_slew_ps  worst_slew_pin
    slow     clk      14961      338.2   408.9    457.8   119.5    38.6         79.2         80.5           u_dec.g_lane[16]...entry[13]_reg/CLK
    typical  clk      14961      255.6   308.2    349.2   93.6     28.0         59.2         54.2           clkbuf_clk_H1_22_4_r1/A
    typical  clk_reg  93         213.3   219.8    223.3   10.1     -            -            77.7           clkbuf_clk_reg_port_r1/A
    fast     clk      14961      210.5   253.0    289.3   78.8     22.3         48.8         53.2           clkbuf_clk_H1_22_4_r1/A

The SRAM leads now lie inside the plan's 20 to 80 ps at every corner (R1: 82 and 88 ps on
``msg_mem[0]`` and ``[1]`` at SS). The skew (119.5 ps at SS) is as large as R1's, the latest
register is 45 ps later (457.8 against 413 ps), and the port repeater of ``clk_reg`` still
sees 77.7 ps of slew at TT (R1: 91 ps), so the plan's budget stays a listed miss
(``signoff/pending``, check_clocks).

Traced on C1's final database with sign-off's SS parasitics (arrivals with the SDC's derates),
the registers fall in two groups, at 370 to 390 ps and at 430 to 450 ps. The latest,
``u_dec.u_deg1_mem.read_fields[0][161]_reg`` at 457.8 ps, hangs below the level-1 node
``clkbuf_clk_H1_22`` at (229, 57), whose first repeater on the branch to (293, 94) was moved
off the macros to (310, 58), 81 um away, and that stage alone takes 48 ps (211 to 259 ps).
Repeaters that follow the branch's own path around the macros, rather than the nearest free
point, are the next step for the skew; they were not tried.
