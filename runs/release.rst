Releases
========

A release is named by its commit. Release 2.0 is the commit that added the first section below,
release 1.2 is ef606cb, release 1.1 is b0c2dc4 and release 1.0 is a14d010.

Release 2.0: the clean build C19
--------------------------------

Release 2.0 carries revision 2 of the front-end scaling (doc/plan.rst, Front end; review finding
R6) and rests on C19, a fresh clone of 9e86fdc run once as ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` with an empty build folder and the locked files beside the clone
(runs/frontend_rev2.rst, Clean build C19). Against release 1.2 the front end's ``fe_norm``
squares the captured coefficients and ``NOISE_GAIN`` resets to 0x0E3E; the flow adds
``slice_adopt`` (0f76459), the ``limits`` stage with the Vt stage's stop (79b4158) and the
clock skew trim in the ``limits`` stage (9e86fdc). A far end and a register driver of release
1.x must change as doc/integration.rst (Changes from release 1.x) says. The commits after
9e86fdc change records, documents, the README and signoff/pending only: ``git diff --stat
9e86fdc`` lists nothing under rtl/, constraints/, flow/, mk/, scripts/, tb/, tests/, formal/,
model/ or models/, nor the Makefile, design.json or .ci/. C19 is signed off:

.. code-block:: text

   SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build
~~~~~~~~~

==============================  ============  ===============================================
stage                           time          result
==============================  ============  ===============================================
synthesis, floorplan, place     11 min        byte-identical to C15's
clock tree                      19 min        byte-identical to C15's
route, global and detailed      39 min        byte-identical to C15's
eco, eco2, eco3                 84 min        byte-identical to C15's
limits                          26 min        6 trim swaps, 9 buffers, 16 nets routed clean
vt                              10 min        55,929 cells to RVT
final and GDS                   3 min         69,143 placed cells
own scripts and sign-off        50 min        see below
==============================  ============  ===============================================

The whole run took 243 minutes (02:06 to 06:09), beside C18, a CI run and, for its first hour,
the stopped clean build C17. The limits, vt and final databases are byte-identical to C18's.

Sign-off figures
~~~~~~~~~~~~~~~~

======================================  ==========  ==========  ==========
func                                    SS          TT          FF
======================================  ==========  ==========  ==========
setup slack (ps)                        +20.1       +151.4      +204.4
hold slack (ps)                         +29.7       +19.1       +10.5
clk port band (ps, limit 50)            21.7        16.5        18.3
======================================  ==========  ==========  ==========

Shift reads +25.4 ps of setup at SS, on the register crossing under its 1.0 ns max delay. The
worst setup path at SS runs from ``u_fe_oct.g_mul[1].operand_q[8]`` into
``u_fe_oct.g_mul[1].u_mul.sum_q[10]`` (runs/C19_worst_paths.txt). Other figures: clock-pin slew
34.2 ps at TT (limit 60), no pin over a slew or capacitance limit (worst 0.2984 ns against 0.32
at SS, 15.29 fF against 23.04), IR drop 2.31% (16.1 mV) on VDD and 1.43% on VSS, power 65.5 mW
of which 48.5 mW is the SRAMs' stated power and leakage 1.180 mW of which 1,160.1 uW is the
SRAMs' stated leakage, so all are estimates, 0 DRC violations, cell area 11,439.4 um2, 2,438 hold
buffers of which 417 end on SI pins (runs/clock_tree_equal/hold_ends.tcl).

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

================  ==========================================================  ===============
script            figure                                                      result
================  ==========================================================  ===============
check-slices      10,152 lane registers in their 24 bands                     pass
check-slvt        192 of 69,143 cells SLVT (0.3%)                             pass
check-floorplan   53.4% of the L core, 418 pins, 9 macros                     pass
check-scan        16 chains, 15 of 997 flops and one of 87                    pass
check-clocks      skew 53.5 / 48.6 / 48.2 ps; insertion 394.2 ps and slew     fail
                  78.2 ps at SS; five SRAM leads of 15.5 to 19.6 ps at FF
netsim-scan       ``SCAN PASS 16 chains``                                     pass
netsim-reset      ``RESET PASS 1958 checks`` from an all-X start              pass
================  ==========================================================  ===============

check-clocks holds the tree to the plan's budget, which C19 meets on skew and misses on the
insertion (no worse than C13's 396.9 ps), one gate clone's slew (worse than C13's 66.7 ps) and
five SRAM leads at FF; signoff/pending gives them with their causes, and ``make signoff`` exits
with an error after SIGNOFF PASS for that reason alone.

Hand-off
~~~~~~~~

``make handoff HANDOFF_THREADS=2 -j 3`` on C19's final database wrote the 13 views of
doc/handoff.rst, and its check passed (``check_views: 13 views in build/handoff passed``).
``make integration-tables INTEGRATION_RUN=C19 INTEGRATION_SIGNOFF_RUN=C19`` wrote
doc/integration_tables.rst from C19's final database and its sign-off report.

Release verdict
~~~~~~~~~~~~~~~

``signoff run signoff/ldpc_dec.toml --release -j 8`` ran on C19's clone after the build, with its
own ``--out``, 9e86fdc's pending list and runs/signoff.csv as C19's run wrote it (44 minutes,
06:09 to 06:53, beside ``make integration-tables``). The release bars count an open item as a
failure; none was open. The record check compared C19's figures with the file and passed 20 of
20 items.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1417 s
   PASS  clocks       16 of 16 items passed, 2036 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 goes out with the plan's clock budget missed on insertion, one pin's slew and five
SRAM leads at FF, and with the leakage target of the recovery missed, as signoff/pending and the
README say. It keeps the held figures of release 1.2 otherwise: setup and hold >= 0 at every
corner and in shift mode, skew within 60 ps at every corner, 2,438 hold buffers (at most 3,500)
with 417 on SI pins (at most 600), 192 SLVT cells and 19.8 uW of standard-cell leakage (at most
20.6).



Release 1.2: the clean build C13
--------------------------------

Release 1.2 rests on C13, a fresh clone of 1da158a run once as ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` with an empty build folder and the locked files beside the clone, beside
measurements on other builds that used at most 4 more threads (runs/recovery.rst, Clean build
C13). Against release 1.1 it orders the scan chains along the clock tree and adds the Vt recovery
stage; the RTL, the testbench and the test cases are unchanged. The commits after 1da158a change
records, the README and signoff/pending only: ``git diff --stat 1da158a`` lists nothing under rtl/,
constraints/, flow/, mk/, scripts/, tb/, tests/, formal/, model/ or models/, nor the Makefile,
design.json or .ci/. C13 is signed off:

.. code-block:: text

   SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The build
~~~~~~~~~

==============================  ============  ===============================================
stage                           time          result
==============================  ============  ===============================================
synthesis, floorplan, place     12 min        byte-identical to C12's
clock tree                      17 min        C12's tree, chains along it, 1,770 hold buffers
route, global and detailed      40 min        111 hold buffers, 0 violations
eco (balance, repair, route)    41 min        154 hold buffers, routed clean in its first run
eco2                            33 min        40 hold buffers, routed clean in its first run
eco3 (the closing round)        21 min        26 cells sized, 39 hold buffers, routed clean
vt                              8 min         55,908 cells to RVT, setup +20.20 ps on the flow's extraction
final and GDS                   3 min         68,675 placed cells
own scripts and sign-off        53 min        see below
==============================  ============  ===============================================

The whole run took 228 minutes (05:09 to 08:57).

Sign-off figures
~~~~~~~~~~~~~~~~

======================================  ==========  ==========  ==========
func                                    SS          TT          FF
======================================  ==========  ==========  ==========
setup slack (ps)                        +20.2       +142.5      +201.1
hold slack (ps)                         +20.1       +18.0       +10.4
clk port band (ps, limit 50)            18.0        13.1        13.7
clk_reg port band (ps, limit 250)       7.9         5.0         4.3
======================================  ==========  ==========  ==========

Shift reads +118.0 ps of setup and +20.1 ps of hold at SS. The worst setup path at SS runs from
``u_dec.g_lane[7].u_lane.q_reg[1]`` into ``u_dec.u_post_mem.write_word[58]``, at the Vt stage's
floor (runs/C13_worst_paths.txt). Other figures: clock-pin slew 34.2 ps at TT (limit 60), no pin
over a slew or capacitance limit (worst 0.3199 ns against 0.32 at
``u_dec.g_lane[0].u_lane.g_msg[7].u_gate.u_icg/ENA`` at SS, 16.05 fF against 23.04), IR drop 2.29%
(16.0 mV) on VDD and 1.42% on VSS, power 65.4 mW of which 48.5 mW is the SRAMs' stated power and
leakage 1.179 mW of which 1,160.1 uW is the SRAMs' stated leakage, so all are estimates, 0 DRC
violations, 0 router markers, 668,387 um of wire on M2 to M7, cell area 11,393.1 um2.

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

================  ==========================================================  ===============
script            figure                                                      result
================  ==========================================================  ===============
check-slices      10,152 lane registers in their 24 bands                     pass
check-slvt        134 of 68,675 cells SLVT (0.2%)                             pass
check-floorplan   53.4% of the L core (74,000 cells), 418 pins, 9 macros      pass
check-scan        16 chains, 15 of 997 flops and one of 87                    pass
check-clocks      insertion 396.9 ps and slew 66.7 ps at SS; skew 58.5 /      fail
                  47.6 / 43.8 ps, SRAM leads 22.0 to 73.0 ps
netsim-scan       ``SCAN PASS 16 chains`` (163 s of simulation)               pass
netsim-reset      ``RESET PASS 1958 checks`` from an all-X start              pass
================  ==========================================================  ===============

check-clocks holds the tree to the plan's budget, which C13 meets on skew and the SRAM leads and
misses on insertion and one pin's slew, both worse than in C12; signoff/pending gives them with
their causes, and ``make signoff`` exits with an error after SIGNOFF PASS for that reason alone.

Hand-off
~~~~~~~~

``make handoff HANDOFF_THREADS=2 -j 3`` on C13's final database wrote the 13 views of
doc/handoff.rst, and its check passed (``check_views: 13 views in build/handoff passed``). The
first entry of the rise delay table of ``m_dec_tvalid`` reads 760.5, 541.9 and 416.5 ps in the SS,
TT and FF models (the same entry of C12's SS model read 693.8 ps in release 1.1's record); the
logic behind the outputs is now RVT where its slack allowed. ``make integration-tables
INTEGRATION_RUN=C13 INTEGRATION_SIGNOFF_RUN=C13`` wrote doc/integration_tables.rst from C13's
final database and its sign-off report.

Release verdict
~~~~~~~~~~~~~~~

``signoff run signoff/ldpc_dec.toml --release -j 8`` ran on C13's clone after the build, with its
own ``--out``, 1da158a's pending list (the one check_clocks row with C12's figures; the release
commit gives it C13's and adds the leakage_tt row) and runs/signoff.csv as C13's run wrote it (43
minutes, beside ``make integration-tables``). The release bars count an open item as a failure;
none was open. The record check compared C13's figures with the file and passed 20 of 20 items.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1419 s
   PASS  clocks       16 of 16 items passed, 1972 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending rows check_clocks and leakage_tt name a project script and a target of the
recovery, and no sign-off check, so they hold nothing open in sign-off. Release 1.2 goes out with
the plan's clock budget missed on insertion and one pin's slew, both worse than in release 1.1,
and with the leakage target missed, as signoff/pending and the README say. It meets the hold
buffer targets of the recovery (runs/recovery.rst).



Release 1.1: the clean build C12
--------------------------------

Release 1.1 rests on C12, a fresh clone of eeb6e53 run once as ``make signoff THREADS=7
SIGNOFF_FLAGS=--record`` with an empty build folder and the locked files beside the clone, alone
on the machine up to its final stage; the hand-off views and the layout picture were written
beside its own scripts (runs/clock_tree_equal.rst, Clean build C12). The release commit changes no
design or flow file against eeb6e53: ``git diff --stat eeb6e53`` lists nothing under rtl/,
constraints/, flow/, mk/, scripts/, tb/, tests/, formal/, model/ or models/, nor the Makefile,
design.json or .ci/. C12 is signed off:

.. code-block:: text

   SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is N/A in that run because ``--record`` wrote runs/signoff.csv from it; the
release run below compared C12 with that file.

The build
~~~~~~~~~

==============================  ============  ===============================================
stage                           time          result
==============================  ============  ===============================================
synthesis, floorplan, place     12 min        63,535 cells synthesized
clock tree                      13 min        7,124 hold buffers
route, global and detailed      39 min        780 hold buffers, 0 violations
eco (balance, repair, route)    49 min        505 hold buffers, routed clean in its first run
eco2                            33 min        333 hold buffers, routed clean in its first run
eco3 (the closing round)        21 min        20 cells sized, 158 hold buffers, routed clean
final and GDS                   2 min         75,452 placed cells
own scripts                     10 min        see below
sign-off                        41 min        see above
==============================  ============  ===============================================

The whole run took 220 minutes (23:43 to 03:22), 168 of them to the final database. Every
stage database up to eco2 is byte-identical to C10's, and eco3's and the final one to E5's
(runs/clock_tree_equal.rst).

Sign-off figures
~~~~~~~~~~~~~~~~

======================================  ==========  ==========  ==========
func                                    SS          TT          FF
======================================  ==========  ==========  ==========
setup slack (ps)                        +51.7       +155.7      +204.9
hold slack (ps)                         +22.8       +15.2       +9.9
clk port band (ps, limit 50)            16.2        12.9        15.5
clk_reg port band (ps, limit 250)       8.5         5.5         4.9
======================================  ==========  ==========  ==========

Shift reads +167.1 ps of setup and +22.8 ps of hold at SS. The worst setup path at SS runs in
the front end, from ``u_fe_oct.g_mul[2].operand_c[4]`` into ``u_fe_oct.g_mul[2].u_mul.sum_q[13]``,
and the worst hold path at FF from lane 17's message register into lane 16's entry register
(runs/C12_worst_paths.txt). Other figures: clock-pin slew 34.2 ps at TT (limit 60), no pin over
a slew or capacitance limit (worst 0.28 ns against 0.32, 16.1 fF against 23.04), IR drop 2.30%
(16.1 mV) on VDD and 1.43% on VSS, power 66.1 mW of which 48.5 mW is the SRAMs' stated power, so
both are estimates, 0 DRC violations, 0 router markers, 672,266 um of wire on M2 to M7, cell
area 11,884.9 um2.

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

================  ==========================================================  ===============
script            figure                                                      result
================  ==========================================================  ===============
check-slices      10,152 lane registers in their 24 bands                     pass
check-slvt        143 of 75,452 cells SLVT (0.2%)                             pass
check-floorplan   54.1% of the L core (80,777 cells), 418 pins, 9 macros      pass
check-scan        16 chains, 15 of 997 flops and one of 87                    pass
check-clocks      insertion 388.3 ps and slew 61.1 ps at SS, two SRAM leads   fail
                  of 13.1 and 18.6 ps at FF; skew 50.3 / 46.5 / 45.4 ps
netsim-scan       ``SCAN PASS 16 chains`` (188 s of simulation)               pass
netsim-reset      ``RESET PASS 1958 checks`` from an all-X start              pass
================  ==========================================================  ===============

check-clocks holds the tree to the plan's budget, which C12 meets on skew and misses on three
figures; signoff/pending gives them with their causes, and ``make signoff`` exits with an error
after SIGNOFF PASS for that reason alone.

Hand-off
~~~~~~~~

``make handoff HANDOFF_THREADS=2 -j 3`` on C12's final database wrote the 13 views of
doc/handoff.rst, one OpenROAD session a view and a corner, and its check passed
(``check_views: 13 views in build/handoff passed``). The three timing models differ as their
corners do: the first rise delay of ``m_dec_tvalid`` reads 693.8, 501.7 and 390.7 ps in the SS,
TT and FF models. ``make integration-tables INTEGRATION_RUN=C12 INTEGRATION_SIGNOFF_RUN=C12``
then wrote doc/integration_tables.rst from C12's final database and its sign-off report.
``clk`` is now on the notch's west edge, and its mean insertion delay at SS is 343.9 ps in mode
func against C4's 379.7 ps (doc/integration.rst).

Release verdict
~~~~~~~~~~~~~~~

``signoff run signoff/ldpc_dec.toml --release -j 8`` ran on C12's clone after the build, with
its own ``--out``, eeb6e53's pending list (the one check_clocks row, with C9's and C10's
figures; this commit gives it C12's) and runs/signoff.csv as C12's run wrote it (46 minutes). The release bars count an open item as a failure; none was open. The record check
compared C12's figures with the file and passed 20 of 20 items.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1442 s
   PASS  clocks       16 of 16 items passed, 1943 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ldpc_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list's one row, check_clocks, names a project script and no sign-off check, so it
holds nothing open in sign-off: the plan's clock-tree budget stays missed on the three figures
above, and release 1.1 goes out with them, as signoff/pending and the README say.

Release 1.0: the clean build R1
-------------------------------

R1 is the clean build of ldpc_dec that release 1.0 rests on. It was run as a new checkout
would run it: a fresh clone of 49678bf, an empty build folder and ``make signoff THREADS=10``.
It is the first clean build that went through every stage, the eco stage included, and
through sign-off. It is not signed off.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec (not signed off): 24 passed; failed: electrical, record; open: slack, clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

- **electrical** passed every item (0 pins over the slew or capacitance limit at any corner).
  It failed only because its pending row, written for T3-route, had nothing left to hold.
  The row is removed.
- **record** compared the figures with ``runs/signoff.csv``, which still held T3-route's. The
  file was written again by a run of its own on the same build (``signoff run --record``).
- **slack** is open on setup at SS only: -21.4 ps on 5 of 32,541 endpoints.
- **clocks** is open on the port band at SS only: 59.2 ps against 50.

The lock check is N/A because the build ran outside the project's usual place, where no
locked limits sit beside the checkout. ``signoff lock`` passes in CI.

The build
~~~~~~~~~

==============================  ============  ===============================================
stage                           time          result
==============================  ============  ===============================================
synthesis, floorplan, place     10 min        63,535 cells, core 267.3 um high, 52.1%
clock tree                      5 min         570 gate clones, 8,002 hold buffers
route, global and repair        9 min         0 overflow, 800,734 um, 930 hold buffers
route, detailed                 20 min        0 violations, 18.2 GB
eco, extraction and repair      4 min         +1.1 / +2.0 ps read, +17.7 / +10.0 ps after
eco, routing                    14 min        82 nets with stranded pins, 0 violations
final and GDS                   3 min         75,024 placed cells, 670,952 um of wire
own scripts                     12 min        see below
sign-off                        36 min        see above
==============================  ============  ===============================================

The whole run took 110 minutes, 69 of them to GDS. T3, the last clean build before it, spent
69 minutes in detailed routing alone, with 14,561 hold buffers in the lane block. The eco
routing finished in its first run, with the pre-pass of ``eco_route.tcl`` rerouting 82 nets
whose old wires ended on a pin at a gcell line (runs/eco_route.rst).

Sign-off figures
~~~~~~~~~~~~~~~~

======================================  ==========  ==========  ==========
func                                    SS          TT          FF
======================================  ==========  ==========  ==========
setup slack (ps)                        -21.4       +136.2      +183.2
hold slack (ps)                         +19.2       +14.1       +9.6
clk register mean arrival (ps)          322         239         193
clk port band (ps, limit 50)            59.2        47.8        41.9
======================================  ==========  ==========  ==========

Shift passes setup and hold at every corner. The five failing endpoints are the enables of
the ``g_post[3]`` gates in lanes 0 to 5:

.. code-block:: text

   Startpoint: u_dec.u_msg_mem.field_register[0]_reg
   Endpoint: u_dec.g_lane[0].u_lane.g_post[3].u_gate.u_icg (clock gating check)
     5   18.6  108.4   64.4  950.3 ^ _077177_/Y (AND2x2_ASAP7_75t_SL)
     5   12.4   42.9   68.4 1018.7 ^ place6282/Y (BUFx6f_ASAP7_75t_R)
     8   26.2  175.6   87.3 1106.0 ^ load_slew19335/Y (BUFx2_ASAP7_75t_L)
               216.8   47.1 1153.1 ^ u_dec.g_lane[0].u_lane.g_post[3].u_gate.u_icg/ENA (ICGx3_ASAP7_75t_R)
                      -95.3 1131.6   library setup time
                             -21.4   slack (VIOLATED)

The BUFx2 came from the eco stage's slew repair. Its net was routed again after the repair,
and the 217 ps slew at the gate's enable costs 95 ps of setup time. The eco repair read
+17.7 ps on its own estimates, and the routed design read 39 ps less, as route-4 did
(runs/eco_route.rst). The eco stage's setup margin of 15 ps does not cover that.

The port band fails on the sample input registers (``u_smp_in``), which are clocked at 381 ps
against the registers' mean of 322 ps at SS. They sit at the far end of the H-tree's long
branch to the front end (runs/clock_tree_own.rst).

Other figures: clock-pin slew 53 ps at TT (limit 60), IR drop 2.32% (16.2 mV), power 66.5 mW
of which 48.5 mW is the SRAMs' stated power, so both are estimates, 0 DRC violations, 0
router markers, SLVT 98 of 75,024 cells. The bench runs took 42.4 s against the 40 s
guideline.

The project's scripts
~~~~~~~~~~~~~~~~~~~~~

================  ==========================================================  ===============
script            figure                                                      result
================  ==========================================================  ===============
check-slices      10,152 lane registers in their 24 bands                     pass
check-slvt        98 of 75,024 cells SLVT (0.1%)                              pass
check-floorplan   53.9% of the L core (80,349 cells), 418 pins, 9 macros      pass
check-scan        16 chains, 15 of 997 flops and one of 87                    pass
check-clocks      clk skew 119 ps and insertion 413 ps at SS                  fail
netsim-scan       shift through all 16 chains                                 fail, then pass
netsim-reset      1,958 checks from an all-X start                            fail, then pass
================  ==========================================================  ===============

Both gate-level simulations stopped in R1 with ``no model for ICGx2_ASAP7_75t_R`` and the
three larger gates, which the new tree sizes to their load. The models were added at bbbcf32,
and the two simulations were run again on R1's final netlist: ``SCAN PASS 16 chains`` (157 s
of simulation) and ``RESET PASS 1958 checks``. No flow input changed between 49678bf and
bbbcf32, so a clean build of bbbcf32 gives the same database.

check-clocks holds the tree to the plan's budget, which it misses (signoff/pending).

Hand-off
~~~~~~~~

``make handoff`` on R1's final database wrote the 13 views of doc/handoff.rst, and its check
passed (``check_views: 13 views in build/handoff passed``), the slice check included.
``make integration-tables`` then wrote doc/integration_tables.rst from R1's final database and
its sign-off report.

New checkout
~~~~~~~~~~~~

A clone of cd6cfd7, started as a new user would start it (empty HOME, the README's ``make
signoff THREADS=10``), matched R1 through the clock tree and was stopped in routing to free
the machine. A second clone, of the release commit a14d010 (NU2), then ran ``make signoff
THREADS=10`` and ``make handoff`` the same way. Its stage stamps equal R1's at every stage.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec (not signed off): 25 passed; failed: slack, record; open: clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same inputs at the same thread count did not give the same routed design. The tree stage
inserted the same 8,002 hold buffers, but the route stage's global routes came out at
800,791 um against R1's 800,734 um, its repair inserted 966 hold buffers against 930, and the
eco repair touched 388 cells against 439. NU2's final database read +19.7 ps of setup at SS in
sign-off (R1: -21.4 ps), with hold +19.7, +15.2 and +9.8 ps, so its slack group failed only
because the pending row had nothing left to hold. The record check failed for the same reason
(setup 0.0197 ns against the recorded -0.0214 ns). The port band read 59.0 ps, as in R1. The
project's scripts gave the same results as R1's, with the gate-level simulations passing now
that the models are in: check-clocks fails, and the rest pass. ``make handoff`` then built the
views from NU2's final database, and its check passed (``check_views: 13 views in
build/handoff passed``, exit 0).

Not done
~~~~~~~~

- A larger eco margin was tried outside this build (E2 in runs/runs.csv). The eco stage ran
  again on R1's routed database with a setup margin of 50 ps in place of 15. Its repair read
  +53.0 ps, its routing finished in the first run (82 nets with stranded pins, 0 violations,
  15 minutes), and ``signoff run --only slack,electrical,clocks`` then read -0.6 ps of setup at
  SS on one endpoint (lane 0's ``g_post[3]`` gate enable again, now from
  ``u_dec_ctrl.post_count[0]``), +9.8 ps of hold at FF, no slew or capacitance violation, and
  the same port band.
- A second round (E3) then ran the eco scripts by hand on E2's routed result: extraction,
  repair (8 cells touched, 17 nets changed, +52.8 ps on its estimates, 5 hold buffers) and
  routing (66 nets, 0 violations). ``signoff run --only slack,electrical,clocks`` on its final
  database passed every slack and electrical item: setup +52.7 ps at SS, +152.7 ps at TT and
  +196.9 ps at FF, hold +19.2, +14.1 and +10.0 ps. Both groups failed only because their
  pending rows had nothing left to hold. The port band stayed open at 59.2 ps.
- The round is now the flow's stage eco2 (``mk/flow.mk``), and the final stage takes its
  database. ``make final THREADS=8`` on E2's build ran eco2 and the final stage through the
  new rules: the same 8 cells touched, routing clean in its first run, and the final stage read
  +52.7 ps of setup and +10.0 ps of hold, as E3 did. No clean build has run eco2 yet.
- The port band needs the front end's branch brought in by about 10 ps at SS.
- ``signoff run signoff/ldpc_dec.toml --release`` ran on this build with the release's pending
  list and the record of R1's figures. It gave the verdict below, since the release bars count
  the open items as failures. The record check passed 20 of 20.

.. code-block:: text

   SIGNOFF FAIL ldpc_dec (not signed off): 26 passed; failed: slack, clocks; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults
