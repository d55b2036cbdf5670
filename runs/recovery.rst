Hold buffers and leakage recovery
=================================

C12 (eeb6e53) is signed off with 8,900 hold buffers, 12% of its 75,452 placed cells, and
1.26 mW of leakage at TT. Of the pins that its hold buffers feed, 6,167 are scan SI pins and
1,030 are functional (runs/clock_tree_equal/hold_ends.tcl). Every synthesized cell is LVT.
This record covers the new scan order, the hold margins per stage, the Vt recovery stage and
the clean build C13 of 1da158a that carries both.

Scan order along the tree
-------------------------

C12 restitched each chain after the tree by clock arrival in 20 ps buckets, latest first, and
by location within a bucket. We read the hold slack at every SI pin of C12's tree-stage
database (``cts/tree.odb``: tree built, chains ordered, no hold repair) on placement
estimates with the slow and fast corners loaded (``runs/scan_hold/scan_probe.tcl``), and set
each hop's slack against the difference of the two flops' clock arrivals at SS:

======================  =======  ===================  ==============================
hop, capture minus      hops     worst slack, ps      hops inside one cluster,
launch arrival, ps                                    worst slack, ps
======================  =======  ===================  ==============================
-10 to -5               1,507    -19.6                none
-5 to -2                1,745    -28.3                none
-2 to 0                 3,765    -27.5                1,523 at 14.7
0 to 2                  3,738    -26.7                1,493 at 14.7
2 to 5                  1,771    -30.7                none
5 to 10                 1,454    -34.0                none
======================  =======  ===================  ==============================

A hop between two flops behind the same gate clone or leaf buffer (a cluster) never read
below 14.3 ps. A hop between clusters read down to -28 ps even where the capturing flop is
clocked earlier. The arrival difference is not what sets the slack: sign-off derates the
clock paths 0.95 early and 1.05 late, and common-path pessimism removal gives back only the
part that the two paths share. For flops whose clock paths part near the root, a tenth of
nearly the whole insertion delay is left.

``flow/lib/scan_order.tcl`` therefore orders each chain depth first along the tree. A
cluster stays together, its flops in nearest-neighbour order. The clusters under one tree
cell follow one another, so that a hop between clusters parts from the shared path as low in
the tree as the chain's flops allow, and among the cells under one parent the one whose
flops arrive latest comes first. Each chain keeps its flops, so the chain lengths and the
scan-enable tree do not change.

On the same database, with the hold margin of the tree stage (10 ps):

==========================================  ========  ========  =================
order                                       SI < 0    SI < 10   SI net HPWL, um
==========================================  ========  ========  =================
C12: by arrival in 20 ps buckets            985       4,935     116,596
clusters by arrival, 5 ps window (a)        174       1,155     115,532
clusters strictly by arrival (a)            159       602       202,531
along the tree (1da158a)                    41        249       116,666
==========================================  ========  ========  =================

(a) An earlier form of the same file that ordered whole clusters by their mean arrival,
taking the nearest cluster among those within the window of the latest one still to come.
It is not kept. Strict order by arrival nearly doubled the SI wiring.

The tree stage itself (``flow/ldpc_dec/cts.tcl`` of 1da158a on C12's placed database, run
``cts1``) built the same tree as C12 and then repaired setup and hold as before:

================================  ==================  ==================
tree stage                        C12                 cts1 (1da158a)
================================  ==================  ==================
hold endpoints repaired           5,357               658
hold buffers inserted             7,124               1,770
setup after repair, ps            +5.81               +3.49
hold after repair, ps             +9.46               +9.93
design area, um2                  37,545              37,156
================================  ==================  ==================

The shift of the new order was simulated only on the clean build's final netlist
(``make netsim-scan`` in C13's sign-off, below).

Hold margins per stage
----------------------

Every hold repair of the flow keeps 10 ps of margin: the tree stage on placement estimates,
where internal hold paths read up to 9 ps optimistic against the extraction
(runs/correlation.rst), and the global-route stage and the three eco rounds on their own
estimates and extractions. We measured on C12's final database how many of the buffers that
each stage made sign-off still needs (``runs/scan_hold/hold_names.tcl`` attributes each
buffer to the stage whose database first holds its name, and ``runs/scan_hold/hold_need.tcl``
times each string of buffers on the final extraction at SS and FF). A string is free if the
hold slack at every pin it feeds is at least its own delay. The full tables are in
``runs/scan_hold/hold_need.txt``.

=========  ========  ==============  ==================================
stage      buffers   free at 0 ps    free if 10 ps of slack is kept
=========  ========  ==============  ==================================
cts        7,124     4,704           909
route      780       620             153
eco        505       410             50
eco2       333       208             31
eco3       158       103             6
all        8,900     6,045           1,149
=========  ========  ==============  ==================================

The surplus of the tree stage's SI strings peaks between 0 and 10 ps (1,332 strings at 0 to
5 ps and 1,808 at 5 to 10 ps), so most of the free count is the margin itself. The final
stage's timing on the flow's extraction read the same worst hold as sign-off (9.91 and 9.9 ps
at FF), so on a routed database a margin of 10 ps buys 10 ps of slack and no correction.
The counts are an upper bound: each string was tested alone, 561 free strings share their
worst path with another string, and no buffer was taken out and timed again.

To set each stage's margin from its own path class, we set the tree stage's estimate of hold
slack at every endpoint of C12 against the final extraction, for the endpoints whose fan-in
cone holds the same hold buffers in both databases (``runs/scan_hold/hold_estimates.tcl`` and
``hold_estimates_compare.py``; 48,559 of 50,324 endpoints; ``runs/scan_hold/hold_estimates.txt``).
Final slack minus the estimate, in ps at FF, for endpoints estimated under 30 ps:

==============================  ==========  ======================  ==================
class                           endpoints   margin for 99% at 0 ps  margin for all
==============================  ==========  ======================  ==================
SI                              12,667      6.9                     14.4
functional                      2,110       9.0                     18.0
==============================  ==========  ======================  ==================

The endpoints that later stages had to buffer are missing from that set. Put back with the
delay of their added buffers taken off the final slack (a rough estimate, not timed), the
register-launched endpoints under 30 ps need 11.4 ps (SI) and 10.6 ps (functional) for 99%.
The tree stage's 10 ps therefore matches both classes at about the 99th percentile, and it
was kept. The eco rounds repair on the extraction of the routed design, which read the same
hold as sign-off to 0.01 ps, so their 10 ps is margin and not correction: 410, 208 and 103 of
their 505, 333 and 158 buffers in C12 are free at 0 ps. A smaller eco margin was not tried,
because each change to a routed stage needs a clean build to judge, and the nets those
rounds touch are routed again after their repair. The kit's hold cells (``HB1xp67`` to
``HB4xp67``, kept out by the ``*xp*`` pattern) were not tried either.

Vt recovery
-----------

Synthesis maps every cell to LVT. The kit draws each RVT cell with the outline and pins of its
LVT twin; the two LEF views differ only in the implant layers. A cell can therefore change
Vt in place on the routed design without touching a wire, and the slack after the change is
read on the same extraction. The new stage ``vt`` (``flow/ldpc_dec/vt.tcl``) runs after the
closing eco round on a fresh extraction of its routed result, and the final stage now starts
from it. Clock-tree cells (every buffer, inverter and gate from the clock ports to the clock
pins) and cells on a port's net keep their masters. In passes at falling thresholds of
instance slack (400 ps down to 30 ps), every LVT cell whose worst setup slack at SS is at least
the threshold becomes RVT, and the swaps of that pass are taken back on every path that then
ends below 20 ps. Hold at FF may not fall below the lower of 10 ps and its value before the
stage, and the stage stops if the number of slew or capacitance violations rises.

The floor of 20 ps rests on the correlation of C12's final stage with its sign-off: the
flow's own extraction of the routed design read 51.75 ps of setup at SS and 9.91 ps of hold at
FF, and sign-off 51.7 and 9.9 ps. Nothing is routed after the stage.

Trial ``vt1``, the stage run by hand on C12's closing-round database (``eco3``), at 4 threads,
585 s::

    vt: 59427 LVT cells with an RVT twin, 2787 clock tree cells, 58687 candidates
    vt: before: setup 51.75 ps, hold 9.91 ps, slew violations 0, capacitance violations 0
    vt: threshold  400 ps:  19341 swapped,     0 taken back, setup 51.59 ps
    vt: threshold  250 ps:   7462 swapped,     0 taken back, setup 25.86 ps
    vt: threshold   90 ps:   1542 swapped,   677 taken back, setup 20.04 ps
    vt: threshold   30 ps:   2303 swapped,  2277 taken back, setup 20.05 ps
    vt: after: 55959 of 58687 candidates swapped to RVT; setup 20.05 ps, hold 10.08 ps,
        slew violations 0, capacitance violations 0

The 250 ps pass takes setup from 51.8 to 25.9 ps. A check run that swapped every cell of at
least 250 ps at once read 6.3 ps on a clk_reg path of the register file
(``u_reg_port.access_wdata[2]`` into ``u_reg_file.iterations[4]``), all of whose logic cells had
252 ps of slack before, so a path loses far more than one cell's share at SS. That is why each
pass is timed again and taken back where it goes below the floor.
``make netsim-scan`` on the trial's netlist
shifted all 16 chains ("SCAN PASS 16 chains", 192 s), so the RVT masters that the swap
brings in are simulated by the netlist bench.

Leakage by the Liberty's state-independent value at TT, summed over the cells of each database
(an estimate; sign-off weighs each state by the workload):

=====================  ==========  ==========
cells                  C12 eco3    vt1
=====================  ==========  ==========
LVT                    98.4 uW     7.0 uW
RVT                    3.3 uW      12.8 uW
SLVT                   2.9 uW      2.9 uW
standard cells         104.7 uW    22.8 uW
=====================  ==========  ==========

The leakage target of half of C12's 1.26 mW cannot be met by the standard cells. Sign-off's
power report of C12 (``power/instances.tsv``) puts 1,160.1 uW of the 1,255.4 uW in the nine
fakeram7 macros, 128.9 uW each as their typical-only Liberty states it, and 95.3 uW in the
standard cells. With every standard cell gone, leakage would still be 1.16 mW, 84% over
0.63 mW. The SRAM figure is the macros' stated value and an estimate.

FLOW_HOME
---------

The flow reads the kit from ``$FLOW_HOME/platforms/asap7``. Without it, ``.ci/run`` used to
fail only at its place step, after the model, case, cycle and function steps, on "can't read
::env(FLOW_HOME)". Every stage stamp in ``mk/flow.mk`` and the start of ``.ci/run`` now stop at
once. Seen on 1da158a with FLOW_HOME unset and with it set to a missing folder::

    flow: FLOW_HOME must name the OpenROAD flow folder that holds platforms/asap7 (FLOW_HOME='')
    make: *** [mk/flow.mk:56: /tmp/fh/flow/synth/inputs.sha] Error 1
    flow: FLOW_HOME must name the OpenROAD flow folder that holds platforms/asap7 (FLOW_HOME='/nonexistent')
    ci: FLOW_HOME must name the OpenROAD flow folder that holds platforms/asap7 (FLOW_HOME='')

With FLOW_HOME set, ``bash .ci/run`` in a fresh clone of 1da158a with an empty HOME gave
"ci: 5 passed, 0 failed" in 985 s, beside the clean build C13.

Clean build C13
---------------

C13 is a fresh clone of 1da158a (the tree order and the Vt stage) with the locked files beside
it and an empty build folder, run once as ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` with
a HOME of its own, from 05:09 to 08:57 (228 minutes), beside the runs and measurements above.
Its synthesis, floorplan and placement databases are byte-identical to C12's, and its tree
stage's to cts1's (md5 of ``place/ldpc_dec.odb``, ``cts/ldpc_dec.odb`` and ``cts/tree.odb``), so
everything it changes starts at the chain order. Every routing run finished clean in its first
run. Sign-off::

    PASS  slack        42 of 42 items passed, 1627 s
    PASS  clocks       16 of 16 items passed, 2104 s
    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The Vt stage in C13::

    vt: 59432 LVT cells with an RVT twin, 2787 clock tree cells, 58695 candidates
    vt: before: setup 49.53 ps, hold 10.01 ps, slew violations 0, capacitance violations 0
    vt: after: 55908 of 58695 candidates swapped to RVT; setup 20.20 ps, hold 10.42 ps,
        slew violations 0, capacitance violations 0

Hold buffers by the stage that made them, and the pins that the strings feed on the final
database (``runs/clock_tree_equal/hold_ends.tcl``; functional pins are every pin other than SI):

=================================  ===============================  ===============================
figure                             C12 (eeb6e53)                    C13 (1da158a)
=================================  ===============================  ===============================
tree, global routes, eco rounds    7,124, 780, 505 + 333 + 158      1,770, 111, 154 + 40 + 39
hold buffers in all                8,900                            2,114
SI pins fed                        6,167                            426
functional pins fed                1,030                            1,048
placed cells                       75,452                           68,675
cell area, um2                     11,884.9                         11,393.1
LVT, RVT, SLVT cells               59,427, 15,882, 143              3,524, 65,017, 134
=================================  ===============================  ===============================

Sign-off figures (C12 from runs/clock_tree_equal.rst, C13 from its report):

=====================================================  ====================  ====================
figure                                                 C12                   C13
=====================================================  ====================  ====================
setup at SS / TT / FF, ps                              +51.7 / +155.7 /      +20.2 / +142.5 /
                                                       +204.9                +201.1
hold at SS / TT / FF, ps                               +22.8 / +15.2 / +9.9  +20.1 / +18.0 / +10.4
shift setup at SS, ps                                  +167.1                +118.0
clk port band at SS / TT / FF, ps (limit 50)           16.2 / 12.9 / 15.5    18.0 / 13.1 / 13.7
worst slew against the Liberty limit at SS, ns         0.28 of 0.32          0.3199 of 0.32
power at TT on the workload, mW (estimate)             66.1                  65.4
without the SRAMs' stated part, mW                     17.6                  16.9
clock tree, mW                                         7.5                   7.5
leakage, mW                                            1.255                 1.179
of it in the standard cells, uW                        95.3                  18.7
IR drop on VDD                                         2.30%                 2.29%
=====================================================  ====================  ====================

The worst setup path at SS is now ``u_dec.g_lane[7].u_lane.q_reg[1]`` into
``u_dec.u_post_mem.write_word[58]`` at +20.2 ps (runs/C13_worst_paths.txt), the floor that the
Vt stage kept. The worst slew against the Liberty limit is at a clock gate's enable,
``u_dec.g_lane[0].u_lane.g_msg[7].u_gate.u_icg/ENA``, 0.3199 ns against 0.32 at SS. The Vt
stage checks slew violations only, and it let that pin come within 0.1 ps of its limit.

The project's scripts all pass except check-clocks: ``make netsim-scan`` shifted the 16 chains of
the new order in gate-level simulation ("SCAN PASS 16 chains"), and check-scan traced them at
their old lengths (15 of 997 flops and one of 87). Its figures on C13's final database
against C12's:

============================================  ======================  ======================
figure                                        C12                     C13
============================================  ======================  ======================
skew at SS / TT / FF, ps (limit 60)           50.3 / 46.5 / 45.4      58.5 / 47.6 / 43.8
latest register at SS, ps (limit 350)         388.3                   396.9
SRAM leads at FF, ps (window 20 to 80)        13.1 to 36.1            22.0 to 37.1
worst tree pin slew, ps (limit 60)            61.1 at SS              66.7 at SS, 61.5 at TT,
                                                                      62.3 at FF
============================================  ======================  ======================

The SRAM leads are inside their window at every corner for the first time, and the skew stays
within 60 ps, but the insertion is 8.6 ps later and the slew at
``u_dec.g_lane[12].u_lane.g_entry[11].u_gate.u_icg_clone_3/CLK`` 5.6 ps higher than C12's.
``make check-clocks`` on C13's ``eco3`` database, before the Vt stage, read 397.0 ps, 58.6 ps
of skew and 66.7 ps of slew at SS, so the Vt stage moved the tree by at most 0.3 ps. The
change comes from the eco rounds' clock balance, which ran on a design with other buffers and
wires (``clock balance (8 340 197 passes, steps down and steps up)`` in C13's first round
against ``(8 323 180 ...)`` in C12's). Which steps moved the latest register was not traced.

The hold buffers that C13 still needs were measured as for C12 (``hold_need.tcl`` on C13's
final database and its extraction, runs/scan_hold/hold_need_C13.txt): 1,775 of the 2,114 are in
strings that sign-off does not need at 0 ps, and 1,055 with 10 ps kept, against 1,149 of 8,900
for C12. The Vt stage slows the data paths after the last hold repair, so it leaves hold slack
that the buffers no longer need. A removal of those buffers on the routed database was not
tried.

Against the targets:

=========================================  ==============  =========================
target                                     limit           C13
=========================================  ==============  =========================
hold buffers ending on SI pins             600             426 SI pins fed
hold buffers in all                        3,500           2,114
leakage at TT                              0.63 mW         1.179 mW, missed
=========================================  ==============  =========================

Held from C12: setup at SS and hold at every corner are met in sign-off, the port bands, shift
mode, the die and the floorplan's utilization, all 10,152 lane and shifter registers in their
bands, SLVT at 0.2%, IR drop 2.29%, 0 DRC violations and skew within 60 ps at every corner. Not
held: the insertion (396.9 against 388.3 ps) and the worst tree pin slew (66.7 against 61.1 ps),
both already over the plan's budget in C12. The leakage target is out of reach of any flow
change, as the Vt section above shows.
