Clock tree: an H-tree of our own
================================

The tree builder balances the 928 gates of ldpc_dec against its 2,073 free registers with
strings of delay buffers, and those strings scale differently from SS to FF
(runs/clock_tree_levels.rst). T3's tree needed 14,561 hold buffers, 10,415 of them on scan
inputs, where a chain hop passes between registers whose clocks drift apart over the corners.
We replaced the builder with a tree of our own in which every register sees the same cells in
the same order (``flow/lib/clock_tree.tcl``, described in the plan's clock-tree section).

All trees below were built by ``flow/ldpc_dec/cts.tcl`` on one placement (the place stage of
a95c83c at 7 threads) and measured with ``scripts/check_clocks.tcl`` in mode func on the tree
stage's ``tree.odb``, before legalization, with placement estimates. These are estimates, not
sign-off figures. Hold buffers and slack come from the same stage's own reports after its
setup and hold repair (both corners loaded).

Variants
--------

- **Halving.** Gates cloned to 24 registers, leaf buffers for free registers, then groups
  halved by count up to one root (fanout 20, then 4). The upper wires ran to 150 um, whose
  delay at the fitted clock RC (41 ohm/um) grows with the square of the length, and the spread
  grew at every level.
- **Geometric H-tree.** Nodes at the middles of the quarters, with repeaters. Nodes that fell on
  the message macros were pushed into the 4 um channels between them, where legalization then
  carried one node 129 um away and a lane's registers came out at 714 ps.
- **Gates sized by their delay.** Each gate was sized up until its delay was under 45 ps. The
  larger gates loaded their clusters more, their input slew rose, and the skew grew.
- **Centroid H-tree.** Nodes at the centroid of their sinks, moved clear of the macros, with the
  same number of repeaters on every branch of a level, so that no wire runs more than 50 um,
  and no other repeaters. Three levels over clusters of 20 (kept), or four levels with the
  taps driving gates directly.

Results
-------

=======================================  ============  ============  ============  ============
clk, placement estimates                 T3 (tree      halving       centroid,     centroid,
                                         builder)                    3 levels      4 levels
=======================================  ============  ============  ============  ============
registers at SS, min / mean / max (ps)   -             327/418/616   320/375/492   327/378/485
register skew at SS / FF (ps)            -             289 / 166     172 / 131     158 / 104
hold buffers after the tree stage        14,561        -             8,192         9,243
setup / hold after the stage (ps)        -14.2/-28.3   -             +3.1/+5.8     +2.5/+3.3
=======================================  ============  ============  ============  ============

T3's tree was built on T3's own placement of 7d0a217; its tree stage at SS on estimates read
439/508/569 ps on T1 (runs/clock_tree_levels.rst). The three-level centroid tree is in the
flow (49678bf). With the ``clk_reg`` tree built by halving it needed 8,041 hold buffers and
read +2.5 and +5.8 ps after the stage. That ``clk_reg`` tree had a skew of 141 ps and a slew
of 221 ps at a leaf, because one group spanned registers 100 um apart. An H-tree of two levels
brought it to 312 to 349 ps at SS (37 ps), measured on the placed database alone.

Where the skew comes from
-------------------------

90% of the registers lie between 340 and 420 ps at SS:

.. code-block:: text

   arrival (ps)  320  340   360   380   400   420  440  460  480
   registers     441  4220  6422  1703  1015  428  248  411  78

The late 1,100 or so are the front end (``u_fe_*``, ``u_smp_in``) on the strip above the
message macros. Their branch runs about 250 um from the root, against about 100 um to the
lane block, through nodes moved off the macros:

.. code-block:: text

   u_fe_norm.remainder[9]_reg/CLK 491.8
   root 97 > 138 > 189 > 237 > 293 > 327 > tap (51,194) 363 > cluster (94,190) 430 > ICGx5 488

Not done
--------

- The front end's branch was not balanced against the rest. A branch of its own from the root
  with fewer repeaters, or the lane block's branches padded to meet it, would narrow the skew.
  Padding would raise the insertion of 13,000 registers.
- The register skew and the insertion still miss the plan's budget (60 and 350 ps at SS), and
  ``make check-clocks`` fails on this tree.
- After routing, in the clean build R1 (runs/release.rst), ``make check-clocks`` read the
  registers at 294 to 413 ps at SS (mean 349, skew 119 ps), 221 to 311 ps at TT and 179 to
  258 ps at FF. The extraction put the tree about 25 ps earlier than the estimates.
