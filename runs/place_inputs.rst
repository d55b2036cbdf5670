Placement with registered stream takes
======================================

Run ``place-6``: RTL of commit 381f50e at 24 lanes, ``make place FLOW_DIR=build/place6
FLOW_THREADS=6``. Slack rests on the typical-only fakeram Liberty and placement parasitics, so
it is an estimate.

Cause and fix
-------------

In ``place-4`` and ``place-5`` every failing functional path started at ``s_side_tvalid``: the
port's valid, 550 ps into the cycle, was ANDed into the take signals that reach the frame
sequencer, the register file, the syndrome gearbox and the front end. The ready outputs were
already flops set one cycle after tvalid was seen high, and an AXI4-Stream master holds tvalid
until its beat moves. So the takes are now the ready flops alone, and the tlast checks are
registered beside the port. The interface document states the rule that the input masters must
keep.

Results
-------

============================  ==============  ==============
                              place-5b        place-6
============================  ==============  ==============
RTL                           4795537         381f50e
worst functional path (clk)   -175.8 ps       -45.0 ps
failing clk endpoints         about 100       2
worst of all (impl mode)      -175.8 ps       -274.9 ps
hold (ideal clocks)           +29 ps          +22.8 ps
instances with macros, taps   68,049          68,353
============================  ==============  ==============

The two clk paths left end at ``u_side_in.port_ready`` (-45.0 ps) and
``u_frame_seq.ready_q`` (-11.5 ps): the ready flops themselves, whose D still takes the port's
tvalid. The side pins sit under the south-arm macros, and about 240 ps goes on the port driver
and repeaters before the first gate.

A new group of 15 failures shows in the impl mode that the flow reports: the path from each
core chain's last flop to its ``scan_out`` pin (-123 to -275 ps against the 200 ps output
budget at 1 ns). The chains are cut from a serpentine that runs from the north edge down, and
the pins are on the north edge, so the chains in the south end up to 250 um from their pins.
In the func mode of sign-off these paths are timed too, because the last flop drives the port
directly. Two fixes are open: end each chain at the flop nearest its pin, or gate each chain's
end with ``scan_en`` so that the port is held at 0 outside shift, as the RTL ties it.

Pictures: ``place-6_layout.png`` and ``place-6_density.png``.

Not checked: the placement was not repeated, so the run-to-run spread of about 30 ps measured
in ``place-4`` applies. No clock tree, hold repair, routing or extraction.
