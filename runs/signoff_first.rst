First routed design and sign-off run
====================================

Run ``route-1``: the tree of ``cts-1`` routed and filled by the flow of commit 28cb326
(``make route final FLOW_THREADS=8``), and ``signoff-1``: ``signoff run
signoff/ldpc_dec.toml -j 10`` on its GDS (37 min 37 s). Slack on paths that touch the
fakeram macros rests on their typical-only views, so it is an estimate.

Routing
-------

Global routing needed seven extra iterations and ended with no overflow, at 15.4% of the
resources (M2 21.8%, M3 22.0%, M4 19.6%). Repair on the global routes met setup, but the
legalization and incremental route after it left -58 ps. Detailed routing at 8 threads took
43 min: 37,041 markers after the first pass, 7,353 after the third, and 0 after the ninth.
The stage now saves the globally routed database and can resume from it
(``FLOW_ROUTE_RESUME=1``), which this run needed once, when an option that this OpenROAD no
longer takes stopped detailed routing.

Sign-off
--------

22 checks passed, among them bench, gatesim (the bench on the synthesized and final
netlists), equiv, rtl, crossings, coverage (100% of lines and branches), mutants (28 of 30
and 17 of 20), routing (0 markers), DRC (0 violations), LVS (ASAP7 has no LVS deck: traced
metal and vias) and grid.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause, and what was done
   * - electrical
     - slew at 667 pins at SS, worst 18.2 ns at two fe_norm flops
     - one TIELO fed over 500 constant inputs across the die; placement now gives each load its own tie cell
   * - slack
     - setup -85 ps at SS (124 endpoints, dec_ctrl to the posterior bank's write word); hold -8.4 ps at FF (17 endpoints); in shift, rst_n to s_smp_tready, s_side_tready and m_dec_tvalid at -1.0 ns
     - not repaired after routing; each reset-to-output bound is now two cycles after its port's own budget
   * - clocks
     - port registers up to 78 ps from their mean (degree-one request data); clock-pin slew 105 ps at TT on 44 clk_reg flops, against 60
     - open
   * - exceptions
     - two exceptions without an adjacent reason
     - each exception now has -comment
   * - power, ir
     - the workload run drives clk_reg at 1.2 ns
     - power takes that run with clk_reg at 5.0 ns
   * - record
     - no row in runs/signoff.csv yet
     - written with --record

=============================  ==============
figures of signoff-1
=============================  ==============
setup slack func SS / TT / FF  -85 / +120 / +174 ps
hold slack func SS / TT / FF   -2.4 / -4.5 / -8.4 ps
placed cells                   81,758
cell area                      12,670 um2
wire length                    780,574 um, 989,988 vias
die                            356.184 x 275.940 um
=============================  ==============

The project's own scripts on the same database: slices, SLVT (0.5%), floorplan (55.2% of
the L), chains traced, scan shift through all 16 chains and the four-state reset run
passed. The clock check failed: register skew 93 to 114 ps against 80, and the message SRAMs
at -15 to +14 ps of lead against 50.
