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
