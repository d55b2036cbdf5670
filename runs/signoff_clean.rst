Clean rebuild and second sign-off run
=====================================

Run ``route-2`` and ``signoff-2``: ``make signoff THREADS=8`` in a fresh clone of commit
e32cbc0, with an empty build folder. Synthesis to GDS took 110 min at 8 threads (detailed
routing 60 min of it). Four later commits were pulled into the clone while it ran, each
before the first stage that reads the files it changed: the exceptions' reasons as
``-comment`` (constraints, comments only; placement had already read the file), the
extraction that reads the SPEF back by corner name, the power workload at 5 ns, and
``SIGNOFF_FLAGS``. The make was stopped once the GDS was written, and the sign-off run was
started by hand with ``--record`` at d7ea9c4, since a make invoked again would have redone
placement for the constraints' new comments. The project's scripts ran from the first make.
Slack on paths that touch the fakeram macros rests on their typical-only views, so it is an
estimate.

Flow
----

============================  ==============  ==============
                              route-1         route-2
============================  ==============  ==============
tie cells                     1 per value     383
hold buffers at the tree      8,830           5,456
setup after the tree (est.)   -21.1 ps        -14.1 ps
hold after the tree (est.)    -12.5 ps        -19.2 ps
global route usage            15.4%           15.4%, no overflow
setup at global route         -58.2 ps        -34.7 ps
detailed route                0 markers       0 markers, 60 min
SRAM lead, message macros     -34 to -11 ps   -44 to +7 ps
SRAM lead, other macros       20 to 43 ps     39 to 58 ps
============================  ==============  ==============

Not done: no repair after detailed routing. The eco stage (repair on extracted parasitics,
touched nets rerouted) stops in repair_timing with RSZ-0074 ("failed to build tree from
global routes") on the global routes that OpenROAD restores after detailed routing, and is
not in the chain.

Sign-off
--------

24 checks passed, among them bench, gatesim, equiv, rtl, crossings, coverage (100% of lines
and branches), mutants (28 of 30, 17 of 20), routing (0 markers), DRC (0 violations on the
202 windows that the deck ran), LVS (traced metal and vias; ASAP7 has no LVS deck), grid,
power (63.5 mW, 48.5 mW of it the SRAMs' stated power) and IR (2.26%, 15.8 mV, fed at the M9
feed points). The record check wrote runs/signoff.csv. Three checks failed, and are in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - signoff-1
     - signoff-2
   * - electrical
     - 667 pins over the slew limit at SS, worst 18.2 ns (one tie cell for 500 loads)
     - 45 pins at SS, worst 0.436 ns (the lanes' clock-gate enables)
   * - slack, setup
     - -85 ps at SS, 124 endpoints; shift reset-to-output -1.0 ns
     - -58 ps at SS, 86 endpoints; shift met (+161 ps)
   * - slack, hold
     - -8.4 ps at FF, 17 endpoints
     - -10.8 ps at FF, 17 endpoints
   * - clocks
     - clk_reg pin slew 105 ps at TT; port registers up to 78 ps from their mean
     - clk_reg pin slew 110 ps at TT; one port register 0.4 to 4.5 ps outside 50 ps
   * - exceptions, power, ir
     - failed
     - passed

The worst failing paths are in ``signoff-2_worst_paths.txt``. The project's scripts on the
final design: slices, SLVT (0.5%), floorplan (55.2% of the L), chains, scan shift through all
16 chains (after the trace was allowed deeper buffer strings on the scan enable) and the
four-state reset passed. The clock check failed: clk register skew 101 ps at SS against 80,
SRAM lead 3.8 to 81 ps at SS against 50 +- 30, and 293 ps of slew at TT on the wire that
feeds each SRAM tap.

Not done: the hand-off views were not written from this database, and no ECO ran.
