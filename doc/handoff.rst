Hand-off views
==============

``ldpc_dec`` is hardened flat on ASAP7 with nine SRAM macros (``fakeram7_2048x39``,
``fakeram7_256x256`` and ``fakeram7_64x256``). The kit gives the macros LEF and Liberty but no
layout, so they stay black boxes in every view that has geometry. A top level that places the
block reads the views below, all written from the final database
``build/flow/final/ldpc_dec.odb`` into ``build/handoff``. How the chip places and feeds the block
is in :doc:`integration`.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner or mode
     - written by
   * - ``ldpc_dec.gds``
     - layout, top cell ``ldpc_dec``, SRAMs as empty cells
     - 
     - ``scripts/gds_merge.py`` from ``ldpc_dec.def``
   * - ``ldpc_dec.def``
     - placed and routed design, the source of the GDS
     - 
     - ``write_def``
   * - ``ldpc_dec.lef``
     - abstract with the bounding box as ``SIZE``, obstructions over the L only, signal pins
       on the edges, supply pins ``VDD`` and ``VSS`` on M9
     - 
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions cut back to the L
   * - ``ldpc_dec.v``
     - netlist with every cell (taps and fillers too) and the supply connections, for LVS
     - 
     - ``write_verilog -include_pwr_gnd``
   * - ``ldpc_dec_sim.v``
     - netlist without the physical-only cells, for simulation
     - 
     - ``write_verilog -remove_cells``
   * - ``ldpc_dec_func.sdc``, ``ldpc_dec_shift.sdc``
     - constraints after the clock tree
     - ``func``, ``shift``, SS parasitics
     - ``write_sdc``
   * - ``ldpc_dec_ss.lib``, ``ldpc_dec_ff.lib``, ``ldpc_dec_tt.lib``
     - timing models, libraries ``ldpc_dec_ss``, ``ldpc_dec_ff`` and ``ldpc_dec_tt``
     - SS, FF, TT in ``func``
     - ``write_timing_model``
   * - ``ldpc_dec_ss.spef``, ``ldpc_dec_ff.spef``, ``ldpc_dec_tt.spef``
     - extracted parasitics
     - SS, FF, TT
     - ``extract_parasitics`` with ``rcx_patterns.rules``, ``write_spef``
   * - ``flow/lib/slices.tcl``, ``scripts/check_slices.tcl``
     - the slice script and its check, handed over as they are in the repository
     - 
     - 

Every view comes from an OpenROAD session of its own (``flow/ldpc_dec/views.tcl``, selected by
``HANDOFF_VIEW``), and each file is written under a temporary name and moved into place. Logs
are in ``build/handoff/log``. A cell is physical-only when all of its pins are supplies, which
covers the taps, the fillers and any decap. A cell with signal pins but no Liberty stops the
netlist session.

The abstract
~~~~~~~~~~~~

LEF has no L-shaped ``SIZE``, and the kit defines no ``OVERLAP`` layer that could draw one. The
``SIZE`` is therefore the bounding box, and the notch is told apart by its obstructions:
``write_abstract_lef`` obstructs the whole bounding box on every occupied layer, and the
session replaces each of those rectangles with the L's two (the south arm below the notch and
the west arm beside it). The notch then has no obstruction on any layer, which is the point: the
chip places its privacy-amplification engine there. The SRAMs need no obstructions of their own,
since the L is obstructed on every layer that their LEF obstructs (M1 to M4). The database keeps
its own obstructions over the notch, which only the block's router reads.

Making the views
----------------

.. code-block:: sh

   make -k -j 2 handoff
   make handoff-lib HANDOFF_DB=path/to/other.odb HANDOFF_DIR=build/other

``handoff`` writes all views, runs the slice check on the same database and then runs
``handoff-check``. The single targets are ``handoff-gds``, ``handoff-lef``, ``handoff-lib``,
``handoff-netlist``, ``handoff-spef``, ``handoff-sdc`` (``handoff-sdc-func`` and
``handoff-sdc-shift``) and ``handoff-slices``. ``HANDOFF_THREADS`` (default 2) is the thread count of
each session, so ``-j 2`` stays within four threads. With ``-k`` a failing view does not stop
the others.

We timed each session on the final database of route-4 (signed off as signoff-5, 966,271
instances with the fillers), two at a time with two threads each.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - DEF
     - 6 s
   * - LEF
     - 13 s
   * - both netlists
     - 28 s
   * - SDC, each mode
     - 51 to 58 s
   * - SS, FF and TT models with their SPEF
     - 113 to 122 s each
   * - all views, ``make -k -j 2 handoff``, the check included
     - 285 s
   * - ``handoff-faults``
     - 211 s

The slice script
----------------

``flow/lib/slices.tcl`` holds the lane bands (stored in the database as the property
``slice_bands`` by the floorplan) and the procedures that move every register whose name
contains ``g_lane[t].`` into band t. ``scripts/check_slices.tcl`` fails unless every such
register, lane and shifter registers alike, lies inside its band, and unless every band holds
at least one. On the block's database it is run as:

.. code-block:: sh

   make check-slices CHECK_DB=build/flow/final/ldpc_dec.odb FLOW_THREADS=2

``make handoff`` runs the same check on ``HANDOFF_DB`` (log ``build/handoff/log/slices.log``).
On the final database of route-4 it passed with 9,816 lane registers in 24 bands. The views of
release 1.0 were written from the final database of ``R1`` (the clean build of 49678bf); see
runs/release.rst for their check. The views of release 1.1 were written from the final
database of ``C12``, the clean build of eeb6e53 that sign-off passed (runs/release.rst), and
``make handoff-check`` passed on its 13 views. The views of release 1.2 were written from the
final database of ``C13``, the clean build of 1da158a, and ``make handoff`` passed its check on
the 13 views (runs/release.rst). The views of release 2.0 were written from the final
database of ``C19``, the clean build of 9e86fdc, and ``make handoff HANDOFF_THREADS=2 -j 3``
passed its check on the 13 views ("check_views: 13 views in build/handoff passed";
runs/release.rst). C4's views had passed the same check before.

GDS merge
---------

The merge is a KLayout Python script, run from the repository's root with ``FLOW_HOME`` set:

.. code-block:: sh

   $PYTHON_EXE scripts/gds_merge.py DEF GDS [--black-box REGEX]

The flow's final stage calls it with ``build/flow/final/ldpc_dec.def`` and
``build/flow/final/ldpc_dec.gds``, and ``make final-gds FINAL_DEF=... FINAL_GDS=...`` does the
same by hand. The script reads the DEF with the kit's ``KLayout/asap7.lyt`` for the layer map,
and with the technology LEF, the L, R and SL cell LEFs and the LEF of each macro in the DEF, all
given as absolute paths. The ``.lyt`` names its LEF relative to the DEF's folder. A DEF read
without it keeps its cells but drops every via that the technology LEF defines, with only a
warning. We saw this on a small routed test design, where ``VIA12`` to ``VIA45`` were reported
as invalid and left out.

The cells are then emptied and filled from the kit's L, R and SL cell GDS by name. Macros whose
names match ``--black-box`` (default ``fakeram7_.*``) stay empty and are listed in the log. The
script writes nothing and exits with 1 if any of the following holds:

- a master of the DEF is in no LEF, or has no layout and is not a black box
- the number of instances of a master differs between the DEF and the layout
- a via that the wiring names is defined neither in the DEF nor in the technology LEF, or has no
  geometry after reading
- the top cell's bounding box differs from the bounding box of the DEF's ``DIEAREA``

The die outline is kept on layer 235/0 (``DIEAREA`` in the ``.lyt``). Regions and placement
blockages are not streamed, since the ``.lyt`` has no layer for them.

Timing views
------------

Each corner has its own session that loads only that corner's Liberty, the cells' and the
macros'. With both corners loaded, OpenSTA gives the fast model the slow corner's
clock-to-output. The session extracts the routed database, writes the SPEF, reads it back and
writes the model. The kit has one set of extraction rules, so the three SPEF files hold the same
resistance and capacitance and differ only in the session that wrote them.

The models are written from ``constraints/ldpc_dec.sdc`` in mode ``func`` with
``::clock_tree_built`` set and its ``set_driving_cell`` line taken out. ``write_timing_model``
would otherwise count the driving cell of the clock port into every arc, which makes the top's
hold look better than it is. The SDC views keep the driving cell. Their port budgets refer to
the register whose clock arrives nearest the mean (``-reference_pin``), chosen with the SS
parasitics, so both ``handoff-sdc`` sessions run after ``handoff-ss``. Each sets ``::sdc_mode``
before reading the constraints, so ``ldpc_dec_shift.sdc`` has both clocks at 10 ns and the test
controls held at 1.

The fakeram macros have a typical view only, which the constraints derate by 10% each way at
every corner. In mode ``func`` no data port has a path that starts or ends at an SRAM: only
``clk`` reaches them, at their clock pins. The models' port arcs therefore rest on the cells'
own corners, and the SRAM estimate enters only the block's internal paths, which sign-off
covers. The list is generated from the final database into :doc:`integration_tables`.

A database without signal wiring gets no SPEF. Its models are then written from placement
estimates, which the log states, and ``handoff-spef`` and ``handoff-check`` fail.

Checks
------

``handoff-check`` (``scripts/check_views.py``) fails unless every view listed above exists and
is not empty, and unless the following hold:

- each text view has its header lines (``MACRO ldpc_dec`` and ``OBS``, ``module ldpc_dec``,
  both ``create_clock`` lines and a ``-reference_pin`` in each SDC, ``library (ldpc_dec_ss)`` and
  ``cell ("ldpc_dec")``, ``*DESIGN`` and a ``*D_NET`` in each SPEF)
- the GDS has exactly one top cell ``ldpc_dec``, whose bounding box is the DEF's die and whose
  outline on 235/0 is the DEF's ``DIEAREA`` polygon
- the LEF's ``SIZE`` is the die's within 1 nm, and ``VDD`` and ``VSS`` are pins on M9 with
  ``USE POWER`` and ``USE GROUND``
- the LEF has the DEF's pins, and every signal pin shape lies inside the L with one side on
  one of its edges, on M4 for a vertical edge and M5 for a horizontal one
- M1 to M9 are obstructed over the whole L, no layer is obstructed in the notch, and each
  SRAM's footprint is obstructed on every layer that the SRAM's own LEF obstructs (this reads
  the kit's LEF under ``FLOW_HOME``)
- ``ldpc_dec.v`` holds exactly the DEF's instances, master by master, and connects ``VDD``
- ``ldpc_dec_sim.v`` holds the same less every ``TAPCELL``, ``FILLER`` and ``DECAP`` cell, and
  none of those
- ``ldpc_dec_func.sdc`` has ``clk`` at 1 ns and ``clk_reg`` at 5 ns with ``scan_en`` and
  ``test_mode`` held at 0, and ``ldpc_dec_shift.sdc`` has both clocks at 10 ns with both
  controls held at 1

``make handoff-faults`` (``scripts/check_views.sh``) damages the DEF or a view in a copy and
expects a failure that names the fault. On the final database of route-4 all sixteen were
caught:

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - message
   * - a cell master with no LEF and no layout
     - merge
     - ``master INVx1_ASAP7_75t_Q has no layout in the kit's GDS``
   * - no black boxes allowed
     - merge
     - ``master fakeram7_2048x39 has no layout in the kit's GDS``
   * - a via defined nowhere, as with a lost LEF
     - merge
     - ``via VIA23_UNDEFINED (1 uses) has no geometry after reading the DEF``
   * - ``FLOW_HOME`` pointing at no kit
     - merge
     - ``kit file ... does not exist``
   * - empty LEF
     - check
     - ``ldpc_dec.lef is empty``
   * - FF model missing
     - check
     - ``ldpc_dec_ff.lib was not written``
   * - DEF die 1.08 um wider than the GDS
     - check
     - ``top cell spans (0,0;356.184,275.94), the DEF's die is (0,0;357.264,275.94)``
   * - ``VDD`` moved from M9 to M8 in the LEF
     - check
     - ``ldpc_dec.lef has no POWER pin VDD on M9``
   * - ``clk`` moved 1 um into the die
     - check
     - ``pin clk M5 (175056,1000;175080,1300) does not lie on the die edge``
   * - ``clk`` moved from M5 to M4
     - check
     - ``pin clk is on M4, the horizontal edges take M5``
   * - the notch obstructed on M5
     - check
     - ``ldpc_dec.lef obstructs the notch on M5``
   * - the west arm's obstruction left out on M7
     - check
     - ``ldpc_dec.lef leaves part of the L unobstructed on M7``
   * - taps left out of the full netlist
     - check
     - ``ldpc_dec.v differs from the DEF in 1 masters, such as TAPCELL_ASAP7_75t_L (0 against 5325)``
   * - a filler in the simulation netlist
     - check
     - ``ldpc_dec_sim.v has physical-only cells: ['FILLER_ASAP7_75t_R']``
   * - shift SDC missing
     - check
     - ``ldpc_dec_shift.sdc was not written``
   * - the func SDC in place of the shift one
     - check
     - ``ldpc_dec_shift.sdc has clk at 1000.0000 ps, mode shift needs 10000``

Not checked
-----------

- The Liberty models' arcs were not compared with the sign-off's timing or with flat timing of
  the block.
- sign-off's ``drc`` and ``lvs`` were not run on the merged GDS of ``build/handoff``. The merge
  holds the GDS to the DEF only by masters, instance counts, vias and die. ``ldpc_dec.v`` was
  compared with the DEF by instance counts only, not by connectivity.
- The abstract's pins were compared with the L's edges and the DEF's pin names, not with the
  GDS's pin shapes.
- The shift SDC was read back by the check for its clocks and case analysis only. Neither SDC
  was read into a timer after writing.
