Routing after the repair (eco-4)
================================

The eco stage repairs slew, setup and hold on the extracted routed database of ldpc_dec and
routes the changed nets again. In eco-2 and eco-3 its detailed routing stopped with DRT-1231
on pins that the repair had not touched, and the whole reroute that followed in the same
session ended with 3,433 violations. We split the stage in two OpenROAD sessions and ran it
on the routed database of route-4 with 6 threads. The detailed routing ended with 0
violations in one run, so the final stage now takes the eco stage's database. Timing
after routing still fails (see the figures).

How the stage runs now
----------------------

- ``eco.tcl`` reads the extracted parasitics, repairs as before and legalizes the new and
  resized cells with every other cell locked. It saves ``eco_placed.odb``. The flow has no
  fill before the final stage, so there are no fillers to take out at this point.
- A net counts as changed when the pins on it, or the master, place or orientation of
  their cells, differ from before the repair. The old test looked at cells only and missed
  the 6 pin swaps (RSZ-0043), whose nets kept wires that ended on pins of other nets. The
  744 changed nets are kept in the database as the property ``eco_changed_nets``.
- ``eco_route.tcl`` reads ``eco_placed.odb`` in a session of its own, takes up the wires of
  the changed nets and runs ``detailed_route``. A DRT-1231 stop adds the named pin's net to
  ``reroute_nets.txt`` and ends the session with code 3. make then runs the session again
  from the placed database, up to ``FLOW_ECO_ROUTE_RUNS`` (4) times. This run did not need
  the second pass.
- The route and eco stages end with ``route_drc_check`` (``flow/ldpc_dec/eco_drc.tcl``). It
  counts the markers in the ``-output_drc`` report, compares them with
  ``detailed_route_num_drvs`` and stops the stage unless both are 0. A missing report
  stops it too. ``make check-route-fault`` feeds it a report with one marker and passes
  only if the check fails.

Cause of DRT-1231
-----------------

The router raises DRT-1231 while it sets up a routing window (``initNet_term_helper`` in
``FlexDR_init.cpp``). A routed net picks up a pin wherever one of its vias or wire ends lies
on the pin, and the window keeps only those of the pin's access points that lie inside it.
If none do, routing stops. The access points are computed again in every routing session,
so an old via that is not on one of the new access points can trigger it when the pin
straddles a window edge.

This run's repair repeats the counts of eco-2 (350 cells touched, 119 slew buffers, 94
resized cells, 2 clones, 132 hold buffers), so we looked up the pins that eco-2 and eco-3
named in ``eco_placed.odb``:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dec.g_lane\[11\].u_lane.g_entry\[4\].entry\[2\]_reg/SI does not have access point
   u_dec.g_lane\[11\]...entry\[2\]_reg/SI: SDFHx1_ASAP7_75t_L at 192.078 65.07 MX PLACED; net net18335 wire 1 changed 0 pins 2
     near: place10849 BUFx2_ASAP7_75t_SL at 194.94 65.07 MX (on changed net net10861)
   u_side_in.buffer\[119\]_reg/SE: SDFHx1_ASAP7_75t_L at 231.336 109.35 MX PLACED; net net11225 wire 1 changed 0 pins 93

Both cells are still on the site and in the orientation that route-4 gave them, and
``check_placement`` found no overlap after legalization. Both nets keep their wires from
route-4. The second flop has no cell on a changed net within 2 um. So legalization and the
shapes of new cells do not explain the stop. The likely cause is an old via that lies on a
pin where the eco session's router put no access point. We did not confirm this, because
the access points of the two sessions were never compared.

The database also showed that ``global_route -end_incremental`` takes up the wires of
every net that the repair marked dirty. That includes nets where it only tried a move and
then undid it. ``eco_placed.odb`` holds 1,483 nets without wires, 744 changed and 739
unchanged, and our own unrouting found nothing left to take up (``flow: 0 nets unrouted``).
The old script unrouted its nets before ``-end_incremental`` in the same session, so its
routing had the same 1,483 nets to route.

In a session of its own, on the saved placement, routing did not stop. We did not run the
old single-session script again, so we cannot say which of the two changes removed the stop:
the new session, or the pin-swap nets that are now rerouted. We never needed the
reroute-and-run-again path, and it has not been exercised on the design.

Figures
-------

Timing before and after the repair comes from the eco stage's own reports.
``timing_before`` reads the extracted parasitics of route-4. ``timing_repaired`` uses the
repair's estimates for the new nets. The routed figures come from ``final.tcl``, run by hand
on the eco stage's database in a folder of its own (extraction of the routed design).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (route-4)
     - After repair
     - After routing
   * - Setup WNS at SS (ps)
     - -45.37
     - +5.05
     - -35.55
   * - Setup TNS (ps)
     - -3,782.27
     - 0.00
     - -1,617.72
   * - Hold WNS at FF (ps)
     - -6.94
     - +5.02
     - -5.62
   * - Slew violators (pins)
     - 396 (125 nets)
     - 3 (at most 3.2 ps over)
     - not reported
   * - Detailed routing violations
     - 3,433 (eco-3)
     - 
     - 0

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Peak memory
   * - Extraction (own session)
     - about 1 min
     - 
   * - Repair and legalization
     - 242 s
     - 
   * - Detailed routing (12 iterations, 1,483 nets)
     - 27 min 37 s
     - 15.9 GB (router), 16.3 GB RSS
   * - ``make eco`` in all
     - 43 min 5 s
     - 16.3 GB

The repair's margins did not hold once the design was routed and extracted. Setup stays
9.8 ps better than route-4 and its TNS is less than half, but it still fails by 35.6 ps, and
hold fails by 5.6 ps (``u_dec.g_lane[4].u_lane.g_entry[8].entry[7]_reg/SI``). eco-3, after
its whole reroute, read -47 ps, -1,990 ps and -12.7 ps. The repair times its new nets on its
own estimates (EST-0027 is printed before each repair command), and 739 further nets lost
their wires and were routed again. Either can account for the gap, and we have not
separated them. Closing timing needs a second repair pass on the parasitics extracted
after this routing, or larger margins. This run tried neither.

The routing iterations went from 11,467 violations after the first to 1,831, 1,133, 207,
151, 142 and 11, then 8 and 7 in the guide-tile iterations. The twelfth, a stubborn-tiles
iteration, ended at 0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   flow: detailed route done at 2268 s
   flow: detailed route clean (0 violations in build/flow/eco/eco_drc.rpt)

Commands
--------

.. code-block:: text

   make eco FLOW_THREADS=6                      43 min 5 s, exit 0
   make check-route-fault                       caught  one marker by route_drc_check
   FLOW_STAGE=final FLOW_STAGE_DIR=build/flow/final_eco \
     FLOW_INPUT_DB=build/flow/eco/ldpc_dec.odb openroad ... flow/ldpc_dec/final.tcl

What was not checked
--------------------

- The eco stage's database was not signed off, and the GDS was not merged from it.
- The routed figures above come from ``final.tcl`` alone. Slew after routing was not
  reported.
- ``check_antennas`` wrote an empty report, and we did not look further into antennas.
- The new check in ``route.tcl`` changes the route stage's hash, so the next ``make`` runs
  routing again. It has not yet run at the end of a real route stage. Only the eco stage
  and the one-marker case have exercised it.
- The comment above the changed-net list in ``eco.tcl`` was reworded after the run.

On the clean run T3
-------------------

On T3's routed database (14,561 hold buffers after the tree, a nearly full lane block) the
stage first stopped at its legalization (DPL-0017: a changed cell found no site in its full
lane slice). With changed cells other than registers leaving their slices on that error
(0d21a60), the repair went through (run T3b), but the routing stopped on DRT-1231 in each of
the four runs that make allows, every time on another pin: a stack entry's D pin, a shifter
register's SI pin and two SE pins on scan-enable tree nets. Adding one net a run does not
converge on a design this dense (runs/closure_first.rst).

Pins beside their access points (T3b)
-------------------------------------

On T3b's placed database the eco routing stopped on DRT-1231 in all four runs, once in
iteration 0 and three times in iteration 2, each time on an untouched pin of a net that kept
its wires from the route stage. We looked at those four pins in ``eco_placed.odb`` and found
the same picture each time. The net's old M2 wire ends on the pin exactly on a gcell line
(the database's grid is 570 dbu, or 0.57 um, in both directions), and every access point of
the pin lies on one side of that line:

.. code-block:: text

   pin                                                   wire ends on pin       access point
   u_dec.g_lane[14].u_lane.g_entry[2].entry[7]_reg/D     195510, 195525 (M2)    195525 M2
   u_dec.u_shifter.g_lane[17].rotated[2]_reg/SI          188649, 188670 (M2)    188577 M2
   u_dec.g_lane[4].u_lane.g_msg[6].entry[2]_reg/SE       196641, 196650 (M2)    196641 M1
   u_dec.u_dec_ctrl.g_unload[1].entry[3]_reg/SE          172701, 172710 (M2)    171729 M1

195510, 188670, 196650 and 172710 are multiples of 570. The split ends appear to come from
the route stage, which cuts its wires at the edges of its routing windows, and those edges
lie on gcell lines. A window of the eco session whose edge falls on the same line then holds
the wire end on the pin but none of the pin's access points, which is the case that
``initNet_term_helper`` stops on. A run stops at the first window that meets such a pin, so
each run named another one.

Pre-pass
~~~~~~~~

``eco_route.tcl`` now walks every routed net before detailed routing. It decodes the wire,
keeps the path points and via ends that lie on one of the net's own pin shapes on the same
layer, and flags the pin when such an end sits on a gcell line and the pin's access points
are not on both sides of it (or on it). The flagged nets are unrouted together with the
changed ones, and each pin is written to ``stranded_pins.txt``. The pass takes about a
minute, most of it for reading the database.

Tcl sees only the preferred access points that the route stage saved
(``dbITerm getPrefAccessPoints``). ``getAccessPoints`` and ``dbMPin getPinAccess`` return
SWIG pointers to a map and to nested vectors that neither Tcl nor Python can index. The pass
therefore takes the preferred point for the whole set, which can only add nets. It looks at
wire ends on gcell lines only. A wire end elsewhere on a pin, away from every access point,
would still stop the router, and the DRT-1231 rerun is kept for that case.

.. code-block:: text

   flow: 82 stranded pins found done at 86 s
   flow: 82 nets unrouted (changed, 2105 listed) done at 86 s

The 82 pins include the four above and are on 82 nets. 57 are flop pins (28 SI, 14 SE,
14 D, 1 RESETN) and 25 are ``rd_out`` and ``wd_in`` pins of seven of the fakeram macros. The 2,023 changed nets
had lost their wires already (2,762 nets of the placed database have none), so the session
routed 2,844 nets.

What did not work
~~~~~~~~~~~~~~~~~

- We first flagged every pin with a wire end outside the gcells of its preferred access
  points. That flagged 84,849 pins on 47,081 nets, because the router connects to the other
  access points of a pin as well. Only the ends on gcell lines matter.
- ``pin_access`` run on its own took 655 s at 4 threads and found no pin without access
  points (``#stdCellPinNoAp = 0``, ``#macroNoAp = 0``). The preferred points of the four
  pins came out the same as the saved ones. The stage does not run it. ``detailed_route``
  computes pin access again anyway (5 min 39 s at 8 threads), and the router keeps the
  design that it read for ``pin_access``. We did not check whether that design would see the
  wires taken up afterwards.

Result
~~~~~~

The first run with the pre-pass finished. The violations went from 22,319 after iteration 0
to 3,966, 2,883, 848, 450, 203, 111 and 53, then 42, 21 and 21 in the guide-tile iterations.
The stubborn-tiles iteration ended at 0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:32:04, elapsed time = 00:25:38, memory = 16068.21 (MB), peak = 17541.30 (MB)
   flow: detailed route done at 2001 s
   flow: peak memory 17.1 GB
   flow: detailed route clean (0 violations in build/flow/eco/eco_drc.rpt)

.. list-table::
   :header-rows: 1

   * - Run
     - Nets unrouted by the session
     - Outcome
     - Violations
     - Time
   * - T3b run 1 (7 threads)
     - 0
     - stop, DRT-1231 in iteration 0
     - 
     - not logged
   * - T3b runs 2 to 4 (7 threads)
     - 1, 2, 3
     - stop, DRT-1231 in iteration 2
     - 
     - not logged
   * - pre-pass (8 threads)
     - 82
     - finished after 12 iterations
     - 0
     - 33 min 36 s (router 25 min 38 s), 17.1 GB peak

Fallback modes
~~~~~~~~~~~~~~

- A DRT-1231 stop still adds the pin's net to ``reroute_nets.txt`` and ends the session with
  code 3. We exercised both branches with a stand-in ``detailed_route`` that raises
  DRT-1231. ``mw_valid_reg/CLK`` ended with code 3 and added ``clknet_leaf_20_clk_regs``,
  and ``mw_valid_reg/SI``, whose net the pre-pass had unrouted, stopped the session with an
  error.
- ``FLOW_ECO_REROUTE=signal`` takes up the wires of every signal net and routes from the
  global-route guides. Clock nets (4,648 with wires) and the power grid keep theirs. On this
  database it unroutes 79,475 nets. Every routed net has guides, and the 730 nets without
  guides all have a single pin. The stage stops if a net that it unroutes has no guides.
  The mode was run up to ``detailed_route`` only, so its routing is not checked.
- Any other value of ``FLOW_ECO_REROUTE`` stops the stage.

Commands
~~~~~~~~

.. code-block:: text

   FLOW_ROOT=$PWD FLOW_LANES=24 FLOW_THREADS=8 FLOW_TIMING_DRIVEN=1 FLOW_ROUTE_RESUME=0 \
     FLOW_STAGE=eco FLOW_STAGE_DIR=build/flow/eco \
     openroad -no_init -no_splash -threads 8 -exit flow/ldpc_dec/eco_route.tcl
                                                33 min 36 s, exit 0, 0 violations

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The stage ran by hand, not through ``make eco``. The make rule was only printed with
  ``make -n``.
- The routed database was not extracted, timed, taken through the final stage or signed
  off.
- We did not find out how many of the 82 nets would really have stopped the router.
- The session's own access points were compared with the saved ones for the four pins only.
- The pre-pass has no test case in the repository. It was shown to flag the four nets
  that DRT-1231 named on T3b.
- ``check_antennas`` found 0 net and 0 pin violations, and its report file was empty again.
- The comment above the pre-pass in ``eco_route.tcl`` was reworded after the run. No code
  line changed.
