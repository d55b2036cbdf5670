First placements of the RTL
===========================

Runs ``place-1`` and ``place-2``, both at 32 lanes with the impl constraints, the
SS corner and placement parasitics. ``place-1`` used the RTL of commit e0e5342
with the working tree of that hour, ``place-2`` the RTL of commit b87feb8. Slack
figures rest on the typical-only fakeram Liberty with its 10% derate and are
estimates.

Floorplan
---------

Synthesis of b87feb8 gives 71,305 cells and 10,807 um2 of standard cells (18,225
flops, 5,315 um2), plus 25,633 um2 of macros. Scan adds 25% to the flop area, so
the L core must hold 37,000 um2. At 52% that is 74,000 um2; with the notch taking
a quarter of a 1.3 to 1 box, the core box is 358.8 x 275.9 um and the notch line
lies 137.7 um above the core's south edge. Each of the 32 bands gets 15 rows
(4.05 um). The cells that feed only one lane's registers come to 7,412 um2, which
at 55% density over the 137.7 um stack needs 97.7 um of lane block; the block
runs 109.2 um from the message macros' halo to the bank-mux channel. The south arm
holds, from the west: a 10 um bank-mux channel, the posterior banks stacked with
pins west, a 4 um halo gap, degree-one half 0 facing east, a 14 um packer channel
and half 1 facing west, flush with the east edge.

What changed between the runs
-----------------------------

``place-1`` failed by 1.37 ns, on asynchronous reset paths and on long lane
paths::

    rst_n -> reg_ack                           1    -1371.5  rst_n -> reg_ack
    u_dec -> u_dec                           718     -645.8  u_dec.u_dec_ctrl.slot_reg/QN -> u_dec.g_lane[12].u_lane.u_backward.stage_reduction[0]_reg/D

Reset assertion reaches ``reg_ack`` through the synchronizers' clear arcs, and
the 1 ns bound left nothing after the port's 2 ns output budget. Reset paths now
have two core cycles, and the path to ``reg_ack`` two cycles after its budget.

The lane path had 30 levels of ripple-carry logic behind four buffers of the
``slot`` broadcast. The log also showed that the second placement pass had done
nothing::

    [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

so the lane registers had moved 40 um into their bands while their logic stayed.
For ``place-2`` synthesis maps adders to Kogge-Stone carry trees, and the second
pass is a full timing-driven placement around the held registers. A first try of
that stalled, because the pulled registers overlapped each other::

         2250 |   0.2610 |  2.145456e+06 |   +0.22% |  1.59e+27 |

It was stopped. Registers now take the nearest free spot in their band.

A run in between stopped inside timing-driven placement::

    [CRITICAL RSZ-2008] buffering pin input281/Y: wire step options empty

``input281`` was the input buffer of ``scan_en``, which then drove 19,897 SE
pins. The scan enables are now connected when the chains are stitched, after
global placement.

Results
-------

=====================  ==========  ==========
                       place-1     place-2
=====================  ==========  ==========
setup WNS (ps)         -1371       -147
setup TNS (ns)         -463.0      -11.2
hold WNS (ps, ideal)   +26         +30
instances              81,085      81,642
standard cells         75,426      75,896
cell area (um2)        12,750      13,012
L utilization          52.9%       52.6%
place stage            10 min      17 min
=====================  ==========  ==========

Worst paths of ``place-2`` by unit::

    s_side_tvalid -> u_side_in                      9     -147.1  s_side_tvalid -> u_side_in.beats[6]_reg/D
    s_side_tvalid -> u_reg_file                    66     -146.8  s_side_tvalid -> u_reg_file.table_wfields[1]_reg/D
    s_side_tvalid -> u_frame_seq                   21     -143.0  s_side_tvalid -> u_frame_seq.framing_reg/D
    s_side_tvalid -> u_fe_norm                      3     -123.2  s_side_tvalid -> u_fe_norm.square_step[2]_reg/D
    u_dec.u_dec_ctrl -> u_dec.g_lane[*]            10      -14.2  u_dec.u_dec_ctrl.v_half[0][4]_reg/QN -> u_dec.g_lane[17].u_lane.r_last[3]_reg/D

``s_side_tvalid`` arrives at 550 ps and enters the south edge at x = 314 um, then
takes 390 ps of port driver, wire and buffers to reach the register file and
frame sequencer in the middle of the block. Only a register at the port
(a skid buffer in ``side_in`` whose registered valid feeds the frame logic)
removes this path; the floorplan cannot, because the logic that reads the valid
is spread over four units.

Not checked
-----------

Hold is at ideal clocks; no clock tree, routing or extraction was run. The
``place-2`` density map showed bins above 70% where the held registers had packed
tightly; the next run reserves twice each register's width in its band.
