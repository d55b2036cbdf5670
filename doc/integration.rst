Integrating ldpc_dec
====================

``ldpc_dec`` is a layered LDPC decoder hardened flat on ASAP7 at 1.0 GHz, with nine fakeram7
SRAM macros inside. The chip places it eight times. The views are described in :doc:`handoff`,
the ports and protocols in :doc:`interface`. Every figure below that depends on the layout is
pulled from the generated :doc:`integration_tables`, whose captions name the run they came
from. After a new run they are regenerated with:

.. code-block:: sh

   make -j 2 integration-tables INTEGRATION_DB=build/flow/final/ldpc_dec.odb \
       INTEGRATION_SIGNOFF=build/signoff/ldpc_dec INTEGRATION_RUN=route-N INTEGRATION_SIGNOFF_RUN=signoff-N

The target runs seven OpenROAD sessions of ``HANDOFF_THREADS`` threads each (one for pins and
chains, six for the clock arrival at each corner and mode) and then
``scripts/integration_tables.py``. The script stops if the sign-off report was not made from
the same database (it compares the report's input hash with the database's) or if its own
measured mean clock arrival differs from the report's by more than 0.5 ps.
``make integration-faults`` shows both stops and a missing figures file failing. On route-4 and
signoff-5 the target took 380 s with ``-j 2``.

Outline and placement
---------------------

The outline is an L, the bounding box without its north-east quarter. The notch is left for
the privacy-amplification engine.

.. include:: integration_tables.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

The LEF cannot draw an L, so its ``SIZE`` is the bounding box. Every layer from M1 to M9 is
obstructed over the two rectangles of the L and nowhere in the notch, so a router sees the
notch as free. A placer that checks overlap by ``SIZE`` will still report the engine in the
notch as an overlap with the block. That overlap is expected and can be waived, since the DEF
and GDS of the block draw the L (``DIEAREA`` and layer 235/0) and hold nothing in the notch.

We expect the following of the chip:

- A halo of 4 um around the L, notch edges included, with no standard cells, macros or
  blockages from the chip. It gives the router room to reach the edge pins, and it is the halo
  the block keeps around its own SRAMs. Two instances are therefore never abutted.
- No chip routing over the L on any layer. Signals in the block use M1 to M7
  (``route_top_layer``), and M8 and M9 carry its power mesh (``flow/ldpc_dec/pdn.tcl``). The
  notch is free on every layer.
- R0, MX, MY and R180 keep every pin on a layer that runs into its edge, and a rotation by
  90 degrees does not. The tables below are for R0.

Pins
----

Signal pins are 0.024 x 0.3 um rectangles on the L's edges, M4 on the vertical edges and M5 on
the horizontal ones, on the routing tracks. The decision stream sits on both inner edges of the
notch, so the engine in the notch can take it with short wires.

.. include:: integration_tables.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

Timing budgets
--------------

The port budgets below are the external share of each path in mode ``func``. They are given
in ``constraints/ldpc_dec.sdc`` (and the written ``ldpc_dec_func.sdc``) relative to the clock
edge at a reference register inside the block, the one whose arrival is nearest the mean
arrival of all registers of that clock (``at_mean_arrival``). An input may use its budget after
that edge, and an output leaves its budget to the chip before the next edge. Hold budgets are
0 ps on both sides.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget (func)
   * - ``s_smp_*``
     - ``clk``
     - 400 ps
   * - ``s_side_*``
     - ``clk``
     - 550 ps
   * - ``m_dec_*``
     - ``clk``
     - 450 ps
   * - ``reg_*``
     - ``clk_reg``
     - 2000 ps
   * - ``scan_in[0:14]``, ``scan_out[0:14]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 200 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``clk_reg``
     - 1000 ps

In mode ``shift`` every port has 2000 ps of the 10 ns period. The resets have no budget but
a maximum delay of 2 ns from the port (see below).

The budgets therefore hold only if the chip's clock arrives at the block's registers when the
chip's own flops see it. The chip's tree must be balanced to the block's mean insertion delay
below, measured from the ``clk`` and ``clk_reg`` pins with extracted parasitics. The budgets
count from the mean, so the mean is the figure to balance to, not the minimum or the maximum.

.. include:: integration_tables.rst
   :start-after: .. arrival-start
   :end-before: .. arrival-end

In mode ``shift`` the timer stops the clock at every clock gate, whose test enable is held at 1,
so the shift SDC chooses its reference among the free-clock registers only. The table gives
their mean in brackets where it differs. Against the shift budgets of 2000 ps the difference is
immaterial.

``clk`` and ``clk_reg`` are asynchronous to each other, and the chip's SDC should treat them
as such at the block's ports. The crossings inside the block are synchronized and bounded in
its own SDC.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the vertical M9 straps of
its mesh (1.6 um wide at a 21.6 um pitch). The chip must feed them from the Pad layer through
V9.

.. include:: integration_tables.rst
   :start-after: .. supplies-start
   :end-before: .. supplies-end

The static drop limit is 3% per rail from the chip's supply to any cell. The block's figure is
computed with ideal supplies at points every 50 um along each M9 strap
(``signoff/power_sources.toml``), so the chip must connect to every strap at least that
densely. Because the drop of the chip's grid up to those points adds to the block's own, the
chip's grid is left with the difference at each instance, shared by all eight.

.. include:: integration_tables.rst
   :start-after: .. power-start
   :end-before: .. power-end

Resets and register port
------------------------

Each reset is asserted asynchronously and released through synchronizers in both clock
domains. Both must be held low for at least 16 ``clk`` cycles and 8 ``clk_reg`` cycles, with
both clocks running. The chip may assert either alone.

.. list-table::
   :header-rows: 1

   * - reset
     - alone it clears
     - it keeps
   * - ``rst_n``
     - every ``clk`` flop (registers to reset values, the frame abandoned, streams not ready)
       and the ``clk_reg`` acknowledge and read data
     - the code table in the message macros
   * - ``rst_reg_n``
     - the ``clk_reg`` request capture, synchronizers and acknowledge, and the ``clk`` half of
       the handshake
     - registers, the code table and a frame in progress

The reset ports are timed with a maximum delay of 2 ns to the synchronizers and carry no hold
check, so the chip's reset tree only needs to be free of glitches.
After release, each port is ready within 8 cycles of its clock.

The register port is a four-phase handshake on ``clk_reg``. The master raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises, then
lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next request. ``reg_rdata`` is
valid while ``reg_ack`` is high. An access cut by a reset is not acknowledged while that reset
is asserted, and every access is safe to repeat. The register map is in :doc:`interface`.

Scan
----

Scan shift runs both clocks at 100 MHz with ``scan_en`` and ``test_mode`` at 1, which opens
every clock gate and bypasses the reset synchronizers. Both must be tied or driven to 0 in
functional operation, where the SDC holds them at 0. Each ``scan_out`` is gated by ``scan_en``,
so it is 0 outside shift.

.. include:: integration_tables.rst
   :start-after: .. chains-start
   :end-before: .. chains-end

The chains are reordered by clock arrival inside the block and need no lockup latch at their
ends. Between chains of two instances, or between a ``clk`` chain and the ``clk_reg`` chain,
the chip must add its own lockup stage if it concatenates them.

Changes from release 1.x
------------------------

Release 2.0 carries revision 2 of the front-end scaling (:doc:`plan`, Front end), which is in
the RTL from ea7251d on; it rests on the clean build C19 of 9e86fdc (runs/release.rst). The ports,
the stream and register protocols, the register map and the timing of a frame are those of
release 1.x. Two things change outside the block:

- The far end sends c = K u y^-1 for each vector, in place of the unit rotation
  2047 u conj(y) / ``|y|`` of release 1.x.
- The register driver computes ``NOISE_GAIN`` from the link's noise variance with the formula
  of the plan, in place of the tuned value 0x1800 of release 1.x. The reset value changes from
  0x0100 to 0x0E3E.

Releases 1.x expect the first convention. The block cannot tell the two apart, and ``ID`` reads
the same in both, so a far end or a driver of one release gives wrongly scaled LLRs on the
other without any error flag.

Estimates and open items
------------------------

- The fakeram macros have only a typical timing view. Their arcs are used at every corner
  with a 10% derate each way (early 0.90, late 1.10). No port's data path starts or ends at an
  SRAM in mode ``func``, only ``clk`` reaches their clock pins, so the Liberty models' port arcs
  rest on the cells' own corners.

  .. include:: integration_tables.rst
     :start-after: .. macros-start
     :end-before: .. macros-end

- The SRAMs' power is what their Liberty and the sign-off configuration state, so the power
  and static drop above are estimates.
- Review finding R6 (:doc:`design_review`) is closed by revision 2 of the front-end scaling,
  which release 2.0 carries.
- The tables come from run ``C21``, the clean build of cdfcd06 with the ``STATUS`` mend, on
  which one ``make signoff`` gave SIGNOFF PASS (runs/status_mend.rst); they were not compared
  with release 2.0's. Release 2.0 rests on ``C19``, the clean build of 9e86fdc
  (runs/release.rst), and the rest of this item compares C19. Against release 1.2
  (``C13``) the pins are unchanged, the tree is built by the same steps, with six cells
  swapped to RVT by the skew trim, the mean insertion delay of ``clk`` at SS reads 346.6 ps
  against 343.5 ps; the timing models' output delays were not compared with release 1.2's.
  Against release 1.1 (``C12``), release 1.2 had made most logic
  RVT, so the outputs' delays in the timing models became later (760.5 ps against 693.8 ps).
  Against earlier releases: the clock tree is built
  to equal delay (doc/plan.rst, Clock tree), and two changes from release 1.0 (``R1``) and from
  ``C4`` matter to the chip: ``clk`` has moved from the south edge to the notch's west edge, at
  (182.262, 143.292) um on M4, beside the tree's root; and the mean insertion delay of ``clk``
  at SS is 343.5 ps in mode func, against 379.7 ps in ``C4``. A chip balanced to earlier tables
  must be balanced again to these, and route ``clk`` to its new pin.
