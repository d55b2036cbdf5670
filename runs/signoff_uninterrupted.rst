Uninterrupted clean sign-off run, and the run with the new tree and the eco stage
==================================================================================

Run signoff-3
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 02a8a7e, with an
empty build folder, ran from 06:04 to 08:20 (136 minutes) without a stop or a pulled commit:
synthesis to GDS, the project's scripts on the final design, then the whole sign-off run. It
ended ``SIGNOFF OPEN`` with 24 checks passed and slack, clocks and electrical open, and the
make failed, as it must, on the clock check of our own scripts and on the sign-off.

The flow repeated route-2 (5,456 hold buffers at the tree, -34.7 ps of setup after repair on
the global routes, 0 router markers). Slack on paths through the fakeram macros rests on
their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-2 (route-2)
     - signoff-3
   * - setup at SS
     - -58.4 ps, 86 endpoints
     - -57.0 ps, 78 endpoints (dec_ctrl ``w_column`` to the posterior write word)
   * - hold
     - -10.8 ps at FF, 17 endpoints
     - -11.6 ps at FF, 17 endpoints; -0.8 ps at SS and -6.1 ps at TT, 2 endpoints each
   * - electrical
     - 45 pins over 0.32 ns at SS
     - 274 pins at SS, 297 at FF, worst 0.440 ns (the lanes' ``u_held_gate`` enables)
   * - clocks
     - ``clk_reg`` pin slew 109.8 ps at TT, one port register over the band
     - ``clk_reg`` pin slew 114.3 ps at TT (43 pins), one port register 3.7 ps over the band
   * - IR drop, power
     - 2.26%, 63.5 mW
     - 2.26%, 63.5 mW
   * - DRC, router markers
     - 0, 0
     - 0, 0

Of our scripts, slices, SLVT, floorplan (55.2% of the L), chains, the scan shift through all
16 chains and the four-state reset passed. check-clocks failed as in signoff-2: ``clk``
register skew 101.3 ps at SS against 80, and SRAM lead -25.9 to 81.8 ps against 50 +- 30,
the message macros lowest.

Runs signoff-4 and signoff-5
----------------------------

A second clean clone, of 03f4caf (the new clock tree of runs/cts_places.rst and the eco stage
in the chain), ran ``make signoff THREADS=8`` from 06:55 while signoff-3 was running. It built
synthesis to routing (route-4) and stopped in the eco stage with DRT-1231. The eco stage was
changed (701cfb9), pulled into that clone, and ``make signoff`` invoked again there redid only
the eco stage, the final stage and the checks (signoff-4, 08:50 to 10:49). Its eco routing
ended with 3,433 violations (runs/eco_first.rst). Sign-off's drc and routing checks passed on
that database all the same, since the deck runs on 202 of the 1,008 windows and the routing
check reads connectivity, so those two passes say nothing about the router's markers.

The final stage then went back to the routed database (d267c82). A third clone of that commit
took the synthesis to routing stages of the second clone, whose input hashes matched, and
``make signoff THREADS=6`` redid the final stage and the checks (signoff-5, from 10:09). This
is the flow that the repository holds, and signoff-5 is its sign-off. It was not rebuilt from
an empty build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (02a8a7e)
     - signoff-5 (route-4, new tree)
   * - hold buffers at the tree
     - 5,456
     - 5,254
   * - setup at SS
     - -57.0 ps, 78 endpoints, TNS -0.99 ns
     - -45.4 ps, 249 endpoints, TNS -3.77 ns
   * - hold
     - -11.6 ps at FF, 17 endpoints
     - -22.8 ps at SS, -13.5 ps at FF, 19 endpoints at FF
   * - electrical, pins over 0.32 ns at SS
     - 274, worst 0.440 ns
     - 304, worst 0.407 ns
   * - clocks, clock-pin slew at TT
     - 114.3 ps, 43 pins
     - 63.5 ps, 2 pins
   * - clocks, port registers outside 50 ps of the mean at SS
     - 1, 53.7 ps
     - 11, up to 64.1 ps
   * - SRAM lead over the corners (own check)
     - -25.9 to 81.8 ps
     - 22.3 to 72.7 ps
   * - clk register skew at SS (own check)
     - 101.3 ps
     - 112.9 ps

The new tree put every SRAM within its lead band and took the clock slew from 114 to 63.5 ps,
but the core tree's skew rose and more port registers left the 50 ps band. The worst setup
path is now dec_ctrl's ``step_select`` into the lanes' extrinsic box-plus. The worst hold
misses at SS and TT are on scan input ports (``scan_in[7]``, ``scan_in[11]``), where the
flow's own report on the same database read -6.9 ps. That difference was not investigated.

The worst paths of signoff-5 are in ``signoff-5_worst_paths.txt``. In the hold path the port's
budget counts from a lane register clocked at 457.5 ps, while the capturing flop,
``dec_ctrl``'s ``g_mirror[0].column[5]``, is clocked at 601.7 ps behind its own gate, the same
kind of port register that the clocks check finds outside the 50 ps band.
