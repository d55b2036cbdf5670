Flow to sign-off timing correlation
===================================

Run ``route-4`` of ``ldpc_dec`` (ASAP7, clk at 1.0 GHz, nine fakeram7 macros) and its
sign-off ``signoff-5``. The flow times mode ``impl`` with the slow and fast corners loaded
together and the kit's ``setRC.tcl`` for its estimates. Sign-off times modes ``func`` and
``shift`` at SS, TT and FF, one corner per session, on a fresh extraction with the kit's
``rcx_patterns.rules``. We wanted to know which of these differences move the numbers that
the flow's repairs aim at.

Method
------

``scripts/correlate.tcl`` times one database in one mode at one corner per OpenROAD session,
with only that corner's Liberty loaded, ``::clock_tree_built`` set and the SDC read in that
mode. Parasitics are loaded before the SDC (the port delays pick their reference register
from the clock arrivals) and again after it, as sign-off does. Sign-off's analysis settings
are applied too: on-chip variation, recovery and removal checks, gating checks.
``CORRELATE_CHECKS=flow`` leaves them out, and a corner written ``slow+fast`` loads both in
one session as the flow's stages do. ``mk/correlate.mk`` runs the sessions four at a time on
one thread each and refuses to print a table unless every session left its row.

Sources compared:

* **global**: ``estimate_parasitics -global_routing`` on ``route/global.odb`` (the state the
  route stage repaired and reported on, guides read back from the database)
* **placement**: ``estimate_parasitics -placement`` on the routed ``route/ldpc_dec.odb``
* **SPEF**: sign-off's ``parasitics/{SS,TT,FF}.spef`` read into the routed database
* **sign-off**: ``report.json`` and ``timing/MODE/CORNER/sta.tsv`` of ``signoff-5``

Sign-off's three SPEF files are one extraction (ASAP7 has one rule set), and they differ
from the flow's own ``final/extracted.spef`` only in the date line.

Before: route-4 as built
------------------------

Worst setup slack and setup TNS in ps. ``impl`` matched ``func`` to the last digit in every
run and is left out of the tables.

=====  =======  ================  ================  ================  ================
mode   corner   global            placement         SPEF              sign-off
=====  =======  ================  ================  ================  ================
func   SS       -56.89 / -7137    -4.03 / -6        -45.37 / -3767    -45.37 / -3767
func   TT       146.03            96.38             137.41            137.41
func   FF       194.27            139.74            190.65            190.65
shift  SS       167.19            158.08            154.83            154.83
shift  TT       412.59            368.05            408.91            408.91
shift  FF       530.27            492.19            547.82            547.82
=====  =======  ================  ================  ================  ================

Worst hold slack in ps and pins over the Liberty max slew:

=====  =======  ===============  ===============  ===============  ===============
mode   corner   global           placement        SPEF             sign-off
=====  =======  ===============  ===============  ===============  ===============
func   SS       +6.16 / 20       -9.61 / 0        -22.82 / 304     -22.82 / 304
func   TT       -0.53 / 0        -24.86 / 0       -17.73 / 270     -17.73 / 270
func   FF       -4.70 / 0        -32.39 / 0       -13.46 / 365     -13.46 / 365
shift  SS       +27.22 / 20      +17.98 / 0       +3.38 / 304      -22.82 / 304
shift  TT       +9.62 / 0        -3.47 / 0        -2.43 / 270      -17.73 / 270
shift  FF       -2.79 / 0        -25.33 / 0       -4.60 / 365      -13.46 / 365
=====  =======  ===============  ===============  ===============  ===============

With sign-off's SPEF and one corner per session, ``func`` reproduces sign-off exactly:
setup -45.37 ps (TNS -3766.8 ps), hold -22.82, -17.73 and -13.46 ps, and 304, 270 and 365
slew pins. The flow's own final stage read -45.37 ps setup but only -6.94 ps hold on the
same SPEF (``final/timing.rpt``). The route stage read -56.89 ps and -4.70 ps after its
repair on global routes (``route/timing_repaired.rpt``).

Causes
------

**Mode.** ``impl`` times exactly as ``func`` here, for setup, hold and slew. It adds the
test-control paths at 10 ns and drops ``scan_out``, and neither is critical. The flow does
not need ``shift`` for setup (155 ps of slack at SS).

**Liberty conditions (shift only).** Sign-off reads its own copy of the SEQ libraries, in
which the ``when`` condition of the ICG ``CLK``-to-``GCLK`` arc is removed. With the kit's
files the case analysis of ``shift`` disables that arc on gates whose enable is constant, so
the flops behind them get no clock and their hold checks vanish. The SS hold in ``shift``
was +3.38 ps here, and the failing path of sign-off (``scan_in[7]`` to
``u_dec.u_dec_ctrl.g_mirror[0].column[5]_reg/SI``) was reported as unconstrained. ``func``
is not affected on this design, so the flow, which times ``impl``, is not either.

**Corners loaded together.** Every port delay in the SDC is given against the register
nearest the mean clock arrival (``at_mean_arrival``). With the slow and fast Liberty loaded
in one session (the flow's stages, here rerun with ``slow+fast`` and the SPEF), setup is
unchanged at -45.37 ps but the worst hold reads -13.68 ps instead of -22.82 ps. It is the
same path (``scan_in[7]`` to ``u_dec.u_dec_ctrl.g_mirror[0].column[5]_reg/SI``) with the
same required time (613.51 ps) and a data arrival 9.1 ps later, so the launch latency at the
reference register mixes the two corners. The slew count becomes the union of both corners
(396 pins). The final stage read only -6.94 ps, the fast corner's register path
(``u_dec.g_lane[4].u_lane.g_entry[4].entry[12]_reg/SI``, -6.94 ps at FF in sign-off too),
with the port paths hidden further. That stage reads the SDC before the SPEF, so its
reference registers are picked on ideal wires. This last step is an inference from the
order in ``final.tcl`` and was not rerun. Every hold violator at sign-off is a scan (SI) or
port path.

**Derates.** The SDC sets them (5% on cells and nets, 10% on the fakeram arcs) and both
tools read the same file, so they cause no difference. They are counted in every figure.

**Wire RC.** With one corner per session and the mode fixed, what is left between the
global-route estimate and the SPEF is the wire model. At SS the kit's ``setRC.tcl`` reads
setup 11.5 ps worse than the SPEF (TNS -7137 ps against -3767 ps) and hold 29 ps better.
Sign-off's slew violators are led by flop SE pins of the scan-enable tree (407 ps against
the 320 ps limit), and the estimate shows 20 violators where the extraction has 304. The
placement estimate on the routed database is optimistic on setup by 41 ps and shows no
slew violator at all.

Wire RC fit
-----------

``scripts/rc_fit.py`` fits, by least squares, each net's extracted C (ground and coupling)
and resistor sum from sign-off's SPEF against its length per layer, for signal and clock
nets (signal type CLOCK) apart. Nets under 5 um are left out. Two sets of lengths were
tried:

* routed: centreline length per layer from the routed database's wires, and the cut count
  per via layer. These agree with sign-off's ``wire_length_M*_um`` to the micron.
* global: the lengths that ``estimate_parasitics -global_routing`` itself uses on
  ``global.odb``, read back from three estimates with unit R on one layer and unit C on
  another, and the R of the router's own vias from a fourth estimate.

R is fitted after the via resistance is taken off (the kit's values, which sign-off also
sets before extracting). ``set_layer_rc`` has no clock form, so the layers take the signal
fit and the clock fit goes into ``set_wire_rc -clock`` only. The global fit is the one
written to ``flow/ldpc_dec/rc.tcl``, since it calibrates the estimate that the route stage
repairs on.

Per-layer values of the global fit against the kit (R in kohm/um, C in fF/um, signal nets):

=====  =========  =========  =====  ======  ======  =====
layer  R kit      R fit      ratio  C kit   C fit   ratio
=====  =========  =========  =====  ======  ======  =====
M2     4.623e-2   3.362e-2   0.73   0.1845  0.1576  0.85
M3     3.633e-2   3.399e-2   0.94   0.1540  0.1388  0.90
M4     2.031e-2   2.462e-2   1.21   0.1894  0.2199  1.16
M5     1.930e-2   1.925e-2   1.00   0.1716  0.1889  1.10
M6     1.186e-2   1.123e-2   0.95   0.1761  0.1654  0.94
M7     1.253e-2   1.219e-2   0.97   0.1470  0.1877  1.28
=====  =========  =========  =====  ======  ======  =====

Residuals, as each net's predicted total against its extracted total (25,268 signal nets,
and 454 clock nets that have global routes over 5 um):

=============================  =======  =========  =======  =======  =========  =======
model                          C sum    C median   C p90    R sum    R median   R p90
=============================  =======  =========  =======  =======  =========  =======
signal, routed, kit layers     -6.1%    14.4%      25.4%    +10.3%   8.6%       19.1%
signal, routed, fitted         -2.9%    11.1%      25.6%    -0.1%    0.6%       1.2%
signal, global, kit layers     -1.7%    13.8%      38.1%    +7.3%    11.6%      34.6%
signal, global, fitted         -3.3%    13.4%      30.7%    -0.2%    9.9%       26.0%
clock, global, kit layers      +18.0%   22.7%      60.7%    +20.8%   22.0%      36.3%
clock, global, fitted          +0.7%    12.4%      36.2%    +1.4%    4.4%       20.6%
=============================  =======  =========  =======  =======  =========  =======

Against the routed wires R fits to about 1% per net, as it should for a geometric quantity.
C does not fit closely from lengths alone (median 11 to 14% per net), because coupling and
the fringe at the pins vary from net to net. Against the global routes both spread more,
because the router's path is not the detailed route. The kit's layer values are close in
total (C -1.7%, R +7.3% on global routes). Most of the kit's clock nets are short or have
no global route (454 of 2,877 have over 5 um), so for the clock the ``set_wire_rc -clock``
values matter more than the layers.

After: global-route estimate with rc.tcl
----------------------------------------

Setup and hold in ps and slew pins at each corner of ``func``, for the kit's ``setRC.tcl``,
the fitted ``rc.tcl`` and sign-off (s/o) (``shift`` moved the same way
and keeps at least 182 ps of setup slack):

=======  ==========  ==========  ==========  =========  =========  =========  =====  =====  =====
corner   setup kit   setup fit   setup s/o   hold kit   hold fit   hold s/o   slew   slew   slew
                                                                              kit    fit    s/o
=======  ==========  ==========  ==========  =========  =========  =========  =====  =====  =====
SS       -56.89      -43.98      -45.37      +6.16      +2.10      -22.82     20     11     304
TT       146.03      150.59      137.41      -0.53      -3.65      -17.73     0      0      270
FF       194.27      191.09      190.65      -4.70      -12.10     -13.46     0      0      365
=======  ==========  ==========  ==========  =========  =========  =========  =====  =====  =====

Setup TNS at SS went from -7137 ps to -3201 ps (sign-off -3767 ps). The fit brings setup at
SS and hold at FF within 1.5 ps of sign-off. It does not bring the SS hold of the port paths
(+2.10 against -22.82 ps) nor the slew count (11 against 304) near: those most likely come
from the clock latencies behind the port references and from the scan-enable tree, which a
per-layer R and C does not reach. Two earlier fits read too optimistic at SS: the routed-length fit
-34.09 ps, and the global fit with the detailed route's via R taken off -23.34 ps. Both
most likely lose R because the global router has far fewer vias than the detailed route,
which is why the router's own via R is taken off in the fit that was kept.

On the next build (T3)
----------------------

The clean run T3 used the fitted RC. ``make correlation`` on its global routes and on its
routed database with its own extraction (the same rule set as sign-off, which read the same
figures to the last digit) gave, in mode ``func``:

=======  ================  ================  ================
corner   global, setup     SPEF, setup       SPEF, sign-off
=======  ================  ================  ================
SS       -105.02 / -3648   -189.96 / -5762   -189.96 / -5762
TT       +123.18           +127.90           +127.90
FF       +192.45           +191.23           +191.23
=======  ================  ================  ================

=======  ============  ============  ===========  ===========
corner   global hold   SPEF hold     global slew  SPEF slew
=======  ============  ============  ===========  ===========
SS       -10.59        -4.04         186          392
TT       -18.68        -23.81        37           106
FF       -31.78        -37.26        20           77
=======  ============  ============  ===========  ===========

Hold and the faster corners correlate within 7 ps, but setup at SS reads 85 ps optimistic on
global routes. The fit came from route-4, whose lane block had room. T3's lane block held
14,561 hold buffers after the tree (runs/closure_first.rst), and its detailed routes there run
longer than the global routes, which no per-layer R and C can foresee. The fit should be made
again on a run whose placement is close to the one it is used for.

Commands
--------

All runs used the route-4 build folder read-only, one thread per session and at most four
sessions at once (about 50 s per single-corner session and 1.7 GB, 150 s for ``slow+fast``).

.. code-block:: sh

   make correlation CORRELATE_DB=<route-4>/route/global.odb CORRELATE_PARASITICS=global
   make correlation CORRELATE_DB=<route-4>/route/ldpc_dec.odb CORRELATE_PARASITICS=placement
   make correlation CORRELATE_DB=<route-4>/route/ldpc_dec.odb CORRELATE_PARASITICS=spef \
       CORRELATE_SPEF_DIR=<signoff-5>/parasitics
   make correlation CORRELATE_DB=<route-4>/route/ldpc_dec.odb CORRELATE_PARASITICS=spef \
       CORRELATE_SPEF_DIR=<signoff-5>/parasitics CORRELATE_MODES="impl func" \
       CORRELATE_CORNERS=slow+fast CORRELATE_CHECKS=flow
   make rc-fit RC_FIT_DB=<route-4>/route/ldpc_dec.odb RC_FIT_GLOBAL_DB=<route-4>/route/global.odb \
       RC_FIT_SPEF=<signoff-5>/parasitics/SS.spef RC_FIT_RUN="..."
   make correlation CORRELATE_DB=<route-4>/route/global.odb CORRELATE_PARASITICS=global \
       CORRELATE_RC=flow/ldpc_dec/rc.tcl CORRELATE_MODES="func shift"

The target was seen to fail on a bad input: with ``CORRELATE_SPEF_DIR`` pointing at a
folder that does not exist, the session stopped on ``cannot read file .../SS.spef``, no row
was written, and ``make correlation`` exited with an error without printing a table.

Flow settings proposed
----------------------

* ``flow_set_rc`` in ``flow/lib/flow.tcl`` can source ``flow/ldpc_dec/rc.tcl`` instead of
  the kit's ``setRC.tcl``. The route stage's setup estimate then lies within 1.4 ps of
  sign-off at SS on this run. ``cts.tcl`` sets ``set_wire_rc -clock -layer M5`` after
  ``flow_set_rc``, which overrides the fitted clock values. That line was not measured
  against the fit.
* Mode ``impl`` times as ``func`` here and should stay the flow's mode. ``shift`` needs no
  setup repair (155 ps of slack at SS).
* Setup repair can aim at 0 ps with the fitted RC. With the kit's RC it aimed 11.5 ps
  beyond what sign-off needs.
* Hold on the port paths cannot be aimed at from any estimate here. Only the extracted
  view sees them, and with both corners loaded it reads them 9.1 ps optimistic. A hold
  repair on the SPEF (the ``eco`` stage) needs the SDC read after the parasitics and a hold
  margin of at least 10 ps, so 15 ps rather than ``eco_hold_margin`` 5, to land at 0 ps in
  sign-off at SS. ``final.tcl`` reads the SDC before ``read_spef_all_corners`` and should
  read it after, as sign-off does.
* A typical corner does not need to be added to ``stage_corners``. Every hold violator at
  TT in sign-off (six endpoints, worst -17.73 ps) also fails at SS or FF, and TT lies
  between the two.

Not checked
-----------

* The ``slow+fast`` rerun used the flow's checks (no recovery, removal or gating checks).
  Setup and hold matched the single-corner runs' paths, but the two kinds of session differ
  in more than the corners.
* The final stage's -6.94 ps was not rerun with the SDC read before the SPEF.
* The ``shift`` hold gap was traced to one path with the kit's libraries; sign-off's SEQ
  copies were not read into a correlation session.
* The fit takes one design and one extraction. It was not checked on another run.
