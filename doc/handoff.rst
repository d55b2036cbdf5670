Hand-off views
==============

``ldpc_dec`` is hardened flat on ASAP7 with nine SRAM macros (``fakeram7_2048x39``,
``fakeram7_256x256`` and ``fakeram7_64x256``). The kit gives the macros LEF and Liberty but no
layout, so they stay black boxes in every view that has geometry. A top level that places the
block reads the views below, all written from the final database
``build/flow/final/ldpc_dec.odb`` into ``build/handoff``.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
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
     - abstract, supply pins ``VDD`` and ``VSS`` on M9
     - 
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``ldpc_dec.v``
     - gate-level netlist without taps
     - 
     - ``write_verilog``
   * - ``ldpc_dec.sdc``
     - constraints of mode ``func`` after the clock tree
     - SS parasitics
     - ``write_sdc``
   * - ``ldpc_dec_ss.lib``, ``ldpc_dec_ff.lib``
     - timing models, libraries ``ldpc_dec_ss`` and ``ldpc_dec_ff``
     - SS, FF
     - ``write_timing_model``
   * - ``ldpc_dec_ss.spef``, ``ldpc_dec_ff.spef``
     - extracted parasitics
     - SS, FF
     - ``extract_parasitics`` with ``rcx_patterns.rules``, ``write_spef``

Every view comes from an OpenROAD session of its own (``flow/ldpc_dec/views.tcl``, selected by
``HANDOFF_VIEW``), and each file is written under a temporary name and moved into place. Logs
are in ``build/handoff/log``.

Making the views
----------------

.. code-block:: sh

   make -k -j 2 handoff
   make handoff-lib HANDOFF_DB=path/to/other.odb HANDOFF_DIR=build/other

``handoff`` writes all views and then runs ``handoff-check``. The single targets are
``handoff-gds``, ``handoff-lef``, ``handoff-lib``, ``handoff-netlist``, ``handoff-spef`` and
``handoff-sdc``. ``HANDOFF_THREADS`` (default 2) is the thread count of each session, so
``-j 2`` stays within four threads. With ``-k`` a failing view does not stop the others.

We timed each step on a copy of the placed database (68,335 instances), with two sessions at
a time and two threads each. The placed database has no clock tree and no wiring, so these
times are a lower bound for the final one.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - DEF
     - 1 s
   * - GDS merge
     - 4 s
   * - LEF
     - 3 s
   * - netlist
     - 14 s
   * - SDC
     - 27 s
   * - SS model (18 s of it reading the SDC)
     - 40 s
   * - FF model
     - 42 s
   * - all views, ``make -k -j 2 handoff``
     - 73 s
   * - ``handoff-check``
     - 2 s
   * - ``handoff-faults``
     - 11 s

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
writes the model. The kit has one set of extraction rules, so both SPEF files hold the same
resistance and capacitance and differ only in the session that wrote them.

The models are written from ``constraints/ldpc_dec.sdc`` in mode ``func`` with
``::clock_tree_built`` set and its ``set_driving_cell`` line taken out. ``write_timing_model``
would otherwise count the driving cell of the clock port into every arc, which makes the top's
hold look better than it is. The SDC view keeps the driving cell. Its port budgets refer to the
register whose clock arrives nearest the mean (``-reference_pin``), chosen with the SS
parasitics, so ``handoff-sdc`` runs after ``handoff-ss``.

A database without signal wiring gets no SPEF. Its models are then written from placement
estimates, which the log states, and ``handoff-spef`` and ``handoff-check`` fail.

Checks
------

``handoff-check`` (``scripts/check_views.py``) fails unless every view listed above exists and
is not empty, and unless the following hold:

- each text view has its header lines (``MACRO ldpc_dec``, ``module ldpc_dec``, both
  ``create_clock`` lines, ``library (ldpc_dec_ss)`` and ``cell ("ldpc_dec")``, ``*DESIGN`` and a
  ``*D_NET`` in each SPEF)
- the GDS has exactly one top cell ``ldpc_dec``, whose bounding box is the DEF's die and whose
  outline on 235/0 is the DEF's ``DIEAREA`` polygon
- the LEF's ``SIZE`` is the die's within 1 nm, and ``VDD`` and ``VSS`` are pins on M9 with
  ``USE POWER`` and ``USE GROUND``

``make handoff-faults`` (``scripts/check_views.sh``) damages the DEF or a view in a copy and
expects a failure that names the fault. On the placed database all eight faults were caught:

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

Not checked
-----------

- ``make -j4 handoff HANDOFF_THREADS=2`` ran once on the final database of route-4 (run
  signoff-5) in 147 s and wrote every view, the SPEF of each corner included, and
  ``handoff-check`` passed on all 9. The step times above are still those of the placed
  database. The Liberty models' arcs were not compared with the sign-off's timing.
- sign-off's ``drc`` and ``lvs`` were not run on the merged GDS. The merge holds the GDS to the
  DEF only by masters, instance counts, vias and die.
- The models were not compared with flat timing of the block, and the abstract's pins were not
  compared with the GDS.
