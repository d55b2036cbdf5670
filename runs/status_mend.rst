STATUS word of one moment: clean build C20
==========================================

The change
----------

A ``STATUS`` read performed in the cycle after the acceptance of a status beat returned
``BUSY`` 0 beside the previous frame's code and count (runs/rtl_freeze.rst, STATUS word of one
moment). 984630d gives ``BUSY`` as ``busy | frame_done`` in the read multiplexer of
``reg_file``, and cdfcd06 puts the bench's check of it into the malformed run. The design needed a
new layout: the machine that held C19's databases had been replaced, so an ECO on the released
database would first have had to rebuild it, which takes as long as a new run.

Builds
------

Two clean builds of cdfcd06 were started side by side, each a fresh clone with an empty build
folder and the locked files beside the clone, run as ``make signoff SIGNOFF_FLAGS=--record``:

========  =======  =========================================================================
run       threads  outcome
========  =======  =========================================================================
C20       7        byte-identical databases to C21; SIGNOFF PASS, 28 passed (23:09 to 03:49)
C21       8        264 minutes (23:09 to 03:33): SIGNOFF PASS, 28 passed; ``make signoff`` exits 2 on the project's check-clocks
========  =======  =========================================================================

C21 was started at a lower priority as a second chance, in case a build at another thread count
placed differently. It did not: ``sha1sum`` shows the placement, tree, route, eco3, limits, vt
and final databases of C20 and C21 byte-identical, so at this design the flow gives the same
layout at 7 and 8 threads. The GDS files differ only in their sha1, since the merge stamps a
date. A first start of both from 984630d was stopped in placement after a few minutes, when the
bench's check moved into the malformed run (cdfcd06); the flow's inputs are the same in both
commits.

Clean build C21
---------------

C21 ran from 23:09 to 03:33 beside C20, a CI run and ``make mutant-proofs``:

.. code-block:: none

    SIGNOFF PASS ldpc_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +20.0 / +144.1 / +202.3 ps and hold +26.6 / +16.0 / +10.6 ps at SS / TT / FF, shift setup
+42.4 ps at SS; 69,645 placed cells, 11,487.8 um2; 2,724 hold buffers, 455 of them ending on SI
pins (runs/clock_tree_equal/hold_ends.tcl); 248 SLVT cells; power 65.7 mW, leakage 1.181 mW of
which 20.5 uW is the standard cells' (estimates, on the SRAMs' typical-only views); static drop
2.30% on VDD; port band 29.2 ps. ``make handoff`` passed its check on 13 views, and
``make integration-tables`` wrote doc/integration_tables.rst from C21. runs/C21_layout.png,
runs/C21_density.png and runs/C21_worst_paths.txt are from its final database and reports.

``make check-clocks`` (the plan's budget, the project's own check) fails on four figures, where
C19 had failed on three (C20 reads the same):

=====================================  ======================  ======================
figure                                 C19 (9e86fdc)           C21 (cdfcd06)
=====================================  ======================  ======================
register skew, SS / TT / FF, ps        53.5 / 48.6 / 48.2      68.2 / 56.1 / 49.6
latest register at SS, ps              394.2                   414.4
worst tree-pin slew at SS, ps          78.2                    61.6 (macro_clock_tap_4/Y)
SRAM leads at FF, ps                   15.5 to 35.1            -6.7 to 38.7
=====================================  ======================  ======================

The one-gate change to ``reg_file`` gave a new synthesis and so a new placement and tree. The
limits stage's skew trim made 6 swaps in 2 passes and stopped with the earliest register at
346.3 ps against the latest at 414.6 ps on its own estimate: the spread comes from the late
side, 20 ps later than C19's latest register, which swaps to slower cells cannot mend. The
SRAM leads come from the eco rounds' tap sizing, which logs the taps it cannot improve; the
post-memory bank 0 macro's clock arrives 6.7 ps after the registers' mean at FF, and at SS the
message macro 1 leads by 84.1 ps, over the window's 80. Why this
placement gives a later tree was not traced, and no change to the tree was tried.
