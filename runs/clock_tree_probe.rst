Clock-tree probe on C1's placement
==================================

Why the tree misses the plan's budget (skew 60 ps, insertion 350 ps at SS), and what four
changes to it would gain. Nothing here was routed: every figure is an estimate from placement
at the slow corner, with the fitted wire RC of flow/ldpc_dec/rc.tcl.

What was run
------------

runs/clock_tree_probe/probe.tcl builds the tree stage's two clock trees with the flow's own
procedures (flow/lib/clock_tree.tcl and the settings of flow/ldpc_dec/backend.tcl at 6350556)
on the placed database of the clean build C1 (place/ldpc_dec.odb, md5 d5fe0d95), taps the
SRAMs as the tree stage does, and prints the registers' clock arrivals, SRAM clock pins left
out. Each variant is a Tcl file in the same folder that the probe sources after the flow's
settings and procedures. Each ran in an OpenROAD session of its own at 2 threads::

    FLOW_ROOT=$PWD PROBE_DB=build/flow/place/ldpc_dec.odb PROBE_VARIANT=runs/clock_tree_probe/route_around.tcl \
      FLOW_STAGE=cts FLOW_STAGE_DIR=/tmp/probe openroad -no_init -no_splash -threads 2 -exit runs/clock_tree_probe/probe.tcl

This probe calls the flow's procedures as they stood up to 2080c5c; from ca2a5a8 on they take
other arguments, and runs/clock_tree_equal/probe.tcl is the probe for the tree built since.

On the same placement, C1's tree read at sign-off after routing: mean 408.8 ps, latest
register 457.8 ps, skew 119.5 ps at SS (runs/closure_C1.rst). The probe reads the latest
register 35 ps higher than that and the skew within 2 ps of it.

Variants
--------

=====================================  =======  ========  ======  =====  ============  =======
clk registers (14,961), SS, ps          mean     earliest  latest  skew   clk_reg mean  buffers
=====================================  =======  ========  ======  =====  ============  =======
the flow at 6350556 (no variant)       443.7    371.5     492.9   121.4  328.4         449
route_around.tcl                       443.3    369.8     483.8   113.9  288.5         449
gate_cluster_12.tcl                    441.9    374.2     481.4   107.2  288.5         480
segment_70.tcl                         424.8    347.6     472.2   124.6  255.2         430
levels_2.tcl                           440.0    352.0     497.9   145.9  288.5         398
=====================================  =======  ========  ======  =====  ============  =======

- route_around.tcl: a branch's repeaters follow whichever L, horizontal or vertical first,
  keeps them nearer their points once they are moved clear of the macros. The latest register
  (C1's ``u_deg1_mem`` read fields, whose level-1 repeater had been moved 81 um off its
  branch) comes 9 ps earlier, and ``clk_reg``'s mean 40 ps earlier, since its branch had the
  same detour.
- gate_cluster_12.tcl: the above, with a gate cloned at 12 registers in place of 24. Skew
  falls by another 7 ps, for 31 more cluster buffers.
- segment_70.tcl: the above, with a repeater every 70 um in place of 50: one repeater less on
  the level-1 branches and on the port feed. The mean falls by 19 ps and the skew rises by 11.
- levels_2.tcl: the above, with two levels in the ``clk`` H-tree in place of three. The taps'
  clusters grow and the skew rises by 32 ps.

None of them comes near the budget: the latest register would have to fall by about 110 ps on
these estimates, and the skew by half.

Where the skew comes from
-------------------------

The flow's tree (no variant), registers under each level-1 and level-2 node of ``clk``: the
node's position in um, the arrival at its input, and its registers' arrivals in ps.

.. code-block:: text

    NODE H1_1     @145, 59 in 192 n  3421 min 371.5 mean 405.4 max 421.3 spread 49.8
    NODE H1_22    @228, 57 in 206 n  6521 min 420.9 mean 455.9 max 492.9 spread 72.0
    NODE H1_41    @ 86,176 in 218 n  2032 min 435.8 mean 460.8 max 488.4 spread 52.5
    NODE H1_57    @230,155 in 205 n  2987 min 398.3 mean 449.3 max 479.2 spread 80.9
    NODE H2_2     @136, 34 in 267 n   664 min 371.5 mean 407.3 max 418.1 spread 46.5
    NODE H2_7     @154, 34 in 267 n   975 min 373.2 mean 405.3 max 421.3 spread 48.1
    NODE H2_12    @136, 83 in 267 n   991 min 374.5 mean 404.7 max 420.5 spread 46.0
    NODE H2_17    @154, 83 in 266 n   791 min 379.4 mean 404.9 max 420.5 spread 41.1
    NODE H2_23    @195, 32 in 294 n  2870 min 420.9 mean 456.7 max 475.9 spread 55.0
    NODE H2_28    @311, 30 in 323 n   247 min 421.0 mean 443.4 max 450.3 spread 29.3
    NODE H2_32    @196, 83 in 293 n  2718 min 421.9 mean 454.5 max 476.9 spread 55.0
    NODE H2_37    @293, 93 in 330 n   686 min 440.7 mean 463.0 max 492.9 spread 52.3
    NODE H2_42    @145,133 in 330 n  1096 min 442.9 mean 458.0 max 488.4 spread 45.5
    NODE H2_47    @ 47,194 in 321 n   444 min 444.1 mean 459.9 max 477.1 spread 33.0
    NODE H2_52    @125,186 in 329 n   492 min 435.8 mean 467.9 max 475.6 spread 39.8
    NODE H2_58    @196,131 in 296 n  2288 min 413.5 mean 456.0 max 479.2 spread 65.7
    NODE H2_63    @264,120 in 294 n   568 min 398.3 mean 427.4 max 449.0 spread 50.7
    NODE H2_67    @171,181 in 307 n   131 min 416.2 mean 428.8 max 434.0 spread 17.8

Two causes add up to the 121 ps:

- Branches of one level have the same number of repeaters but not the same length. The
  repeater count of a level comes from its longest branch (109 um at level 1), so the compact
  south-west quarter under ``H1_1`` (3,421 registers beside the message macros) reaches its
  level-2 nodes at 266 to 267 ps, and the other quarters at 293 to 330 ps: up to 64 ps
  between branches.
- Under a single level-2 node the registers still spread by 18 to 81 ps, from the last
  three stages: the tap, the cluster buffer, and then a gate or a leaf buffer. A gate with 24
  registers takes 50 to 66 ps (``ICGx5``, output slew 66 ps), a leaf buffer with 20 free
  registers 27 ps.

The latest register's path has twelve cells (two port repeaters, the root, two repeaters and a
node on each of the next two levels, the tap, the cluster buffer and the gate) at 24 to 66 ps
each. An insertion of 350 ps needs about three cells fewer on that path
at the same stage delays.

Next steps (not tried)
----------------------

- Build each level's branches to equal delay rather than equal count: measure the arrival at
  each node on estimates and pad the early quarters, which lifts the earliest registers by up
  to about 60 ps without moving the latest.
- Give the last stage one delay whatever the sink: gates with fewer registers, or leaf buffers
  loaded like the gates.
- Take route_around.tcl into the flow; it gains on both clocks and changes nothing else.
