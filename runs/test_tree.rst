Scan enable tree
================

``scan_en`` drives 15,626 pins: the SE pins of 14,706 scan flops, the test enables of 904
clock gates and the 16 AND gates in front of ``scan_out``. Until now it got its buffering only
from ``repair_design`` after stitching, which built 197 buffers, 171 of them BUFx24 with up to
about 90 loads each on long nets. The placement estimate put the worst SE pin at 213 ps, well
inside the 320 ps limit, but the routed wires are longer and sign-off found hundreds of pins
over the limit (worst 0.407 ns at SS). ``test_mode`` has six loads and needs no tree of its own.

Tree
----

``flow/lib/test_tree.tcl`` builds the tree from the loads and the lane band geometry stored in
the floorplan, never from cell names:

- Loads inside a lane band are clustered per band, the rest of the die as one domain.
- A cluster is cut in two across its longer side until it has at most 20 loads within 15 um
  of its centroid. A BUFx6f leaf is put at the centroid.
- Each band's leaves hang on one BUFx12f at their centroid. Outside the lanes the leaves are
  joined in groups of at most 24 within 40 um.
- Trunk levels join those drivers within 40 um while they still can. Drivers left over are
  reached from the port buffer by chains of BUFx12f repeaters at most 80 um apart.

The tree is built once the chains are stitched, from the placed loads. Its nets are
dont_touch through ``repair_design`` and released afterwards, so the slew repair of the later
stages can still buffer them. ``slice_adopt`` puts the leaves inside bands into their band's
group with the other cells. A repeater chain from the port turns on the side where its corner
stays inside the L, never in the notch.

The settings are under ``TEST CONTROLS`` in ``flow/ldpc_dec/config.tcl``. At 24 loads on a
BUFx4f the worst leaf came out at 141 ps in a trial on the old placement, against 80 ps at 20
loads on a BUFx6f, so we took the latter.

Results
-------

Both runs start from the same netlist and floorplan (``floorplan.rpt`` and the synthesized
netlist are identical). Slews are at SS. The global route is that of ``congestion.tcl``
(``-allow_congestion``) followed by ``estimate_parasitics -global_routing``.

=======================================  ==============  ==============
scan_en                                  before          after
=======================================  ==============  ==============
tree buffers                             197             931
worst SE pin, placed (ps)                213.2           78.4
SE pins over 320 / 260 ps, placed        0 / 0           0 / 0
worst SE pin, global route (ps)          325.1           93.1
SE pins over 320 / 260 ps, global route  34 / 1,490      0 / 0
worst pin of the tree, global route      325.1           564.1
=======================================  ==============  ==============

=======================================  ==============  ==============
placed design                            before          after
=======================================  ==============  ==============
instances                                68,716          69,385
design area (um2)                        36,316          36,380
worst setup slack (ps)                   -13.5           -50.5
total negative slack (ps)                -22.3           -1,420.5
place stage run time (s)                 690             678
=======================================  ==============  ==============

The worst leaf is 93 ps and the worst band driver 103 ps on global-route parasitics. ``test_mode``
keeps the three buffers of ``repair_design``, with its worst load at 203 ps placed and 251 ps on
global route (227 ps before). The 2 buffers that ``repair_design`` adds on the root are counted
in the 931.

Second trial
------------

The first trial (tables above, old netlist) built the tree before the timing-driven pass as
well, which pulled the flops to its leaves and cost 37 ps of placed setup, and two repeater
chains turned in the notch, leaving input pins at 564 and 436 ps on global route. The tree is
now built only after stitching, and chains turn inside the L. On the netlist with one lane gate
level, the placed timing with the tree equals that without it (worst setup -32.3 ps and TNS
-66.4 ps, against -32.3 and -66.7 in the place stage of the same floorplan without the tree).
The tree has 976 buffers for 15,986 loads. Three repeater hops of about 150 um remain after
legalization (217 ps at the next repeater's input, placed), which the slew repair after the
clock tree and on global routes buffers. Routed slew at sign-off is measured by the next
clean run.

Commands
--------

The place stage (``make place FLOW_THREADS=4``, 678 s) and the placed-design checks (``make
flow-checks FLOW_THREADS=1``, 2 min 40 s) were run. Every check passed: check_placed in modes
impl, func and shift, check_floorplan, check_scan (16 chains), check_slices (9,816 lane
registers in 24 bands) and check_slvt. The slews above come from
``test_tree_report {scan_en test_mode} 320 260``, which the place stage writes to
``test_tree.rpt``, and which was run again after a global route of each placed database.
