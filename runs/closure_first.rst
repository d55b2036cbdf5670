First closure runs
==================

These runs put the fixes for signoff-5's misses into one flow and built it from an empty
folder. None of them reached SIGNOFF PASS. The RTL changes, the fitted wire RC, the planned
scan-enable tree and the eco stage in the chain each did what they were meant to do, but the
clock tree that the builder made for the new RTL needed three times as many hold buffers as
route-4's, and the routed design came out with a setup miss four times larger.

What went into the flow
-----------------------

- RTL (520d5a0): every lane register behind exactly one clock gate, and a registered copy of
  ``step_select`` in each lane. ``make bench`` and sign-off's design, bench, coverage and
  mutants passed on it.
- Correlation (runs/correlation.rst): the wire RC fitted to route-4's extraction, the SDC read
  again after the parasitics, and the inputs' hold budget 30 ps tighter in mode ``impl``.
- The outline held at the frozen netlist's L (core height 267.300 um).
- The scan-enable tree planned from the floorplan (runs/test_tree.rst).
- BUFx12f at the clock tree's leaves.
- The eco stage in the chain, routing in a session of its own (runs/eco_route.rst), and route
  and eco stopping on any routing violation.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what happened
   * - T1
     - a5e2d2a
     - clean clone, ``make signoff``; no scan-enable tree, no eco. 10,216 hold buffers after
       the tree; the route stage's hold repair on global routes was still running after
       40 min (3,046 endpoints), and the run was stopped.
   * - T2
     - f2e657c
     - clean clone, hold margin 15 ps. 12,508 hold buffers after the tree, setup -78 ps and
       hold -51 ps on global routes (3,310 hold endpoints); stopped in favour of T3.
   * - T3
     - 7d0a217
     - clean clone, ``make signoff THREADS=7``, hold margin 10 ps. 14,561 hold buffers after
       the tree; routed clean (0 violations, 69 min). The eco stage stopped at its
       legalization (DPL-0017: a changed cell found no site in its full lane slice), so make
       stopped before the final stage.
   * - T3-route
     - 7d0a217
     - T3's folder, ``make signoff FLOW_FINAL_FROM=route``: the final stage and sign-off on
       T3's routed database.
   * - T3b
     - 0d21a60 (eco.tcl only)
     - T3's stages up to routing copied, the eco stage again with the fix for DPL-0017. The
       repair went through, and its routing stopped on DRT-1231 in all four runs.

Timing of T3's routed design
----------------------------

``make correlation`` on T3's routed database with its own extraction (the sign-off's rule
set) gave, in ps:

=====  =======  ========  ==========  =======  ==========  =========
mode   corner   setup     setup TNS   hold     hold TNS    slew pins
=====  =======  ========  ==========  =======  ==========  =========
func   SS       -189.96   -5761.74    -4.04    -7.99       392
func   TT       +127.90   0           -23.81   -239.05     106
func   FF       +191.23   0           -37.26   -822.55     77
shift  SS       +41.66    0           +32.44   0           392
shift  TT       +335.53   0           +17.65   0           106
shift  FF       +501.30   0           -6.27    -72.97      77
=====  =======  ========  ==========  =======  ==========  =========

The route stage's own estimate on global routes had read -105 ps of setup at SS (TNS
-3,648 ps), hold -31.8 ps at FF and 186 slew pins. The worst setup paths end at the posterior
bank's write word: a lane's ``r_last`` flop (SDFHx1) drives 23 fF at 294 ps of slew towards
the south arm, launched at 570 ps and captured at 466 ps, so 104 ps of clock skew runs
against it. The worst slews (480 ps) are a lane's stack-entry inputs, whose drivers the
legalization after 14,561 hold buffers had carried away from their loads.

Why the hold buffers
--------------------

On T3's tree, before any hold repair, 3,675 endpoints missed hold at FF in mode ``impl``. The
largest classes are scan shift paths between a lane's stack entries (735, plus about 500 more
between stack, message and posterior entries), the front-end packer into the degree-one
request registers (300) and the ports into their first registers (180). The chains are
ordered by clock arrival at SS, latest first, in buckets of 20 ps, which should make every
shift hold-safe. It does not, because the builder reaches two entry gates of one lane through
different strings of delay buffers: in one such pair the capture flop was 17 ps later than the
launch flop at SS and 55 ps later at FF.

Sign-off of T3-route
--------------------

``make signoff FLOW_FINAL_FROM=route THREADS=6 SIGNOFF_FLAGS=--record`` in T3's folder ended
SIGNOFF OPEN: 24 checks passed (lvs, drc, routing, equiv, rtl, gatesim, crossings, ir, power,
mutants, coverage, bench, goals among them), and slack, clocks and electrical are open. The
project's own scripts passed except ``check-clocks``.

================================  ==============  ==============
figure                            signoff-5       T3-route
================================  ==============  ==============
setup at SS (ps)                  -45.4           -190.0
setup endpoints missing at SS     249             244
hold at SS / TT / FF (ps)         -22.8 / -17.7   -4.0 / -23.8
                                  / -13.5         / -37.3
slew pins over 0.32 ns at SS      304             392
clk port registers over 50 ps     11 (64.1 ps)    30 (62.4 ps)
clock-pin slew at TT (ps)         63.5            122.9
hold buffers after the tree       5,254           14,561
cells placed                      81,801          85,146
power (mW)                        63.6            69.1
static drop                       2.26%           2.37%
================================  ==============  ==============

Sign-off's own extraction read the same setup and hold as ``make correlation`` on the flow's
extraction of the routed design. The route stage's estimate on global routes read setup 85 ps
better than the extraction, where on route-4 the fitted RC had come within 1.4 ps: the fit was
made on route-4's wiring, and in T3 the crowded lane block routes longer than its global
routes.

The eco stage on T3's routed database (T3b)
-------------------------------------------

With the fix for DPL-0017, the repair went through: 499 changed cells left their full slices,
979 cells were touched and 2,023 nets changed, and on the extraction with estimates for the new
nets the repair read +15.5 ps of setup and +10.0 ps of hold. Its routing then stopped on
DRT-1231 in each of the four runs that make allows, every time on another untouched pin whose
net was added for the next run: a stack entry's D pin in lane 14, a shifter register's SI and
two SE pins on nets of the scan-enable tree, ``scan_en_tree_leaf_776`` and
``scan_en_tree_leaf_269``. The tree's nets carried the names of their buffers, which the SPEF
reader took as pins of those buffers (STA-1652); they are named apart since 5413e90, but we
have not shown that this is what the router tripped over. Adding one net a run does not
converge here, so the eco stage has not yet finished on a design of this density.

What is open
------------

- A clock tree whose branches scale alike over the corners, built by us from the top (see
  runs/clock_tree_levels.rst), and a chain order that holds at FF as well as at SS.
- An eco routing that converges on a crowded design: a reroute of every net with a DRT-1231
  pin found by a pin-access pass ahead of routing, instead of one net a run.
