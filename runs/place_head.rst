Placement of the current RTL
============================

Run ``place-4``: RTL of commit 4795537 at 24 lanes, built twice with the same
scripts (``place-4a`` and ``place-4b``), then globally routed before any clock
tree (``make place-congestion``). Slack rests on the typical-only fakeram
Liberty and is an estimate. Pictures: ``place-4_layout.png`` and
``place-4_density.png`` (from ``place-4b``).

Results
-------

The floorplan came out as for ``place-3`` within half a micron: a 348.2 x 267.8 um
core box, an L core of 69,945 um2, 24 bands of 5.40 um and a 98.6 um lane block.

============================  ==========  ==========
                              place-4a    place-4b
============================  ==========  ==========
setup WNS (ps)                -191.4      -159.4
setup TNS (ns)                -10.4       -11.6
hold WNS (ps, ideal clocks)   +27.3       --
instances                     69,370      69,353
repair buffers                4,417       4,400
cell area with taps (um2)     10,742      10,744
L utilization                 52.0%       52.0%
place stage                   680 s       --
============================  ==========  ==========

The two builds differ although synthesis reports the same cells and the
floorplan report is identical. Two syntheses of the same sources give netlists
that differ in the order of the alias buffers that ``insbuf`` adds, which changes
instance order and with it the placement. Run-to-run spread is therefore about
30 ps of WNS, and a single run decides nothing finer than that.

Global route of ``place-4b`` on M2 to M7 at the kit's 0.25 adjustment::

    M2             1328085        256535           19.32%             0 /  0 /  0
    M3             1730195        359854           20.80%             0 /  0 /  0
    M4             1324345        211009           15.93%             0 /  0 /  0
    M5             1514829        102321            6.75%             0 /  0 /  0
    M6             1229610        133010           10.82%             0 /  0 /  0
    M7             1316331         10451            0.79%             0 /  0 /  0
    Total          8443395       1073180           12.71%             0 /  0 /  0

No gcell overflows. M7 carries almost nothing, so the channels between the
message macros and over them have room for the wires to the farther macros.

Worst paths by unit (``place-4b``)::

    s_side_tvalid -> u_frame_seq                   21     -159.4  s_side_tvalid -> u_frame_seq.vectors[10]_reg/D
    s_side_tvalid -> u_reg_file                    66     -156.6  s_side_tvalid -> u_reg_file.table_dropped_reg/D
    s_side_tvalid -> u_side_in                      9     -155.9  s_side_tvalid -> u_side_in.beats[6]_reg/D
    s_side_tvalid -> u_fe_norm                      7     -148.5  s_side_tvalid -> u_fe_norm.pick[2]_reg/D
    u_dec.u_dec_ctrl -> u_dec.g_lane[*]            22      -23.6  u_dec.u_dec_ctrl.step_seed_reg/QN -> u_dec.g_lane[5].u_lane.u_backward.stage_reduction[0]_reg/D

The side-stream logic sits above the south-arm macros, near the notch line
(``u_side_in.beats[0]_reg`` at 219, 136 um; frame sequencer and register file at
157, 137 um), while ``s_side_tvalid`` enters the south edge under the macros.
The path spends 240 ps in the port driver and three repeaters before its first
gate::

    550.0  550.0 ^ input external delay
     73.6  623.6 ^ s_side_tvalid (in)
     82.1  705.7 ^ wire1984/Y (BUFx12_ASAP7_75t_R)
     84.8  790.5 ^ place10885/Y (BUFx6f_ASAP7_75t_R)
     58.4  848.9 ^ place10884/Y (BUFx6f_ASAP7_75t_R)

With 420 ps left after the input budget and uncertainty, the valid must be
registered next to its pins (in ``side_in``) before it reaches four units. The
``dec_ctrl`` paths broadcast one control register to every lane; ``init[2]``
needs 400 ps of buffers and wire before the lane logic starts in ``place-4a``.
They need a registered copy per group of lanes.

CI run
------

``make ci-place THREADS=8`` on the RTL of commit fd484cf (``ci-2``) took 11 min
35 s. Every check of the project passed. The early sign-off run passed lock,
placement (taps), exceptions and constrained, and failed ``sdc`` only on items
that need port entries in ``signoff/ldpc_dec.toml``::

    fail driver/func: clk, clk_reg, m_dec_tready and 296 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: m_dec_tdata[0], m_dec_tdata[10], m_dec_tdata[11] and 114 more: no [[timing.port]] gives load_ff (the SDC has 4)
    fail input_delay/shift: m_dec_tready, reg_addr[0], reg_addr[10] and 292 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

With those entries added to a copy of the configuration, the same run gave
``SIGNOFF PARTIAL`` with all five early checks passing (``ci-1``).

Not checked
-----------

No clock tree, hold repair at the fast corner, detailed routing or extraction.
The routing congestion map was not drawn, since no gcell overflowed.
