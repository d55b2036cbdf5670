Placement at 24 lanes
=====================

Run ``place-3``: RTL of commit b87feb8 at ``LANES`` = 24, the project's lane
count, through ``make place`` with the impl constraints at SS and placement
parasitics. Slack rests on the typical-only fakeram Liberty (10% derate) and is
an estimate. The layout and density pictures are ``place-3_layout.png`` and
``place-3_density.png``.

Floorplan
---------

Synthesis gives 64,098 cells, 9,352 um2 of standard cells (4,231 um2 of flops)
and 25,633 um2 of macros. With 25% more flop area for scan, the L core at 52%
is 69,674 um2: a 347.5 x 267.3 um core box whose north-east quarter is cut
away. The 24 bands have 20 rows each (5.40 um) and stack 129.6 um from the south
edge to the notch line. The lane cells need 75.4 um of block at 55% density; the
block has 98.0 um. Held registers now reserve twice their width in their band,
and the density map no longer shows the solid rows of ``place-2``.

Results
-------

============================  ==========
setup WNS                     -113.8 ps
setup TNS                     -7.0 ns
hold WNS (ideal clocks)       +31.8 ps
instances                     68,956
flops (all scan but 12)       14,507
clock gates                   904
repair buffers                4,290
cell area with taps           10,674 um2
L utilization                 52.1%
scan chains                   15 of 960 or 961 on clk, 87 on clk_reg
place stage                   758 s (second pass 554 s)
============================  ==========

Worst paths by unit::

    s_side_tvalid -> u_frame_seq                   19     -113.8  s_side_tvalid -> u_frame_seq.vectors[10]_reg/D
    s_side_tvalid -> u_fe_norm                      3     -112.1  s_side_tvalid -> u_fe_norm.square_step[2]_reg/D
    s_side_tvalid -> u_reg_file                    65     -112.0  s_side_tvalid -> u_reg_file.table_index[4]_reg/D
    s_side_tvalid -> u_side_in                      9      -98.5  s_side_tvalid -> u_side_in.beats[6]_reg/D
    u_dec.u_dec_ctrl -> u_dec.g_lane[*]             6      -25.7  u_dec.u_dec_ctrl.v_half[0][4]_reg/QN -> u_dec.g_lane[11].u_lane.r_last[3]_reg/D
    u_reset_core -> s_side_tready                   1       -7.3  u_reset_core.sync_n[1]_reg/QN -> s_side_tready

All failing paths but seven start at ``s_side_tvalid``, which feeds the frame
sequencer, register file and front end without a register at the port. The
seven others carry ``dec_ctrl``'s per-half valid into every lane's ``r_last``
register, a broadcast across the 130 um stack. Both are for the RTL: a
registered valid in ``side_in``, and a copy of the valid per group of lanes.

We tried ``repair_timing -setup`` on this database. It took WNS from -113.8 to
-91.6 ps and TNS from -7.0 to -4.5 ns in its first pass and then cycled between
the two worst endpoints without gain, so it was stopped and is not part of the
placement stage.

CI run
------

``make ci-place`` on the same RTL, placed by wirelength alone, took 9 min 8 s at
8 threads: synthesis 1.7 min, floorplan 0.3 min, placement 6.3 min, the checks
side by side 2.1 min, and the early sign-off run 2 min. Every check passed, and
the early run gave::

    PASS  placement    2 of 2 items passed, 8 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  constrained  19 of 19 items passed, 115 s
    PASS  sdc          21 of 21 items passed, 116 s
    SIGNOFF PARTIAL ldpc_dec (not signed off): 5 passed

That run read a copy of the sign-off configuration with three port entries
added (driver and load of every port, the scan ports' budget in func, and every
port's budget in shift). Without them ``sdc`` fails on those items.
``make check-faults`` on the CI database caught all ten damaged inputs, as on
the development netlist.

Not checked
-----------

No clock tree, hold repair, routing or extraction. Global routing overflow was
not measured. The SLVT share is 0% because placement uses LVT and RVT only.
