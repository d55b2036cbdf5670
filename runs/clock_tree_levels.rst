Clock tree: gate levels, gate clones and delay strings
=====================================================

The plan's clock-tree budget asks for about 300 ps of insertion at SS and a register skew
under 60 ps. signoff-5 (route-4) had 470 to 530 ps at SS and 113 ps of skew, with 290 ps of
delay buffers ahead of the free registers to match the edge stack's second gate level. We
tried three trees on the same floorplan. Each was measured with ``scripts/check_clocks.tcl``
at SS, mode func, on the tree stage's ``tree.odb`` (before legalization) with placement
estimates, so the three compare like for like. These are estimates, not sign-off figures.

Attempts
--------

- **route-4, two gate levels.** The lane gate in ``dec_core`` feeds the entry gates, and the
  builder strings 14 BUFx16f ahead of the free registers.
- **T1, one gate level** (RTL at 520d5a0, flow at a5e2d2a). Every lane register sits behind
  exactly one gate on the free clock. The builder now splits the clock into a tree of the
  928 gates and a tree of the 2,073 free registers, and still puts delay strings on both
  sides: 7 buffers ahead of the gates on the path into ``dec_ctrl``'s rotation table. The
  front end's gate alone drives 1,562 registers through a subtree of six levels (205 ps).
- **Clones and strings** (T1's placement with the scan-enable tree, not committed). Every
  gate with more than 40 registers is cloned, one clone for each cluster of 40 placed at the
  cluster (30 gates, 126 clones). The builder then added 14 delay buffers ahead of the gates
  and 20 ahead of the free registers. A step of ours took out every string of three or more
  (105 buffers) and put 8 back ahead of the free registers' root, until the free and gated
  means met (486 and 482 ps).
- **Clones of the large gates only** (T2's placement, not committed). Only the six gates with
  more than 100 registers are cloned (24 clones: the front end, the output packer, the
  shifter and the memories' read and write gates), and the builder's strings are left as
  they are.

Results
-------

======================================  ==========  ==========  ==============  ============
clk at SS, placement estimates (ps)     route-4     T1          clones+strings  large clones
======================================  ==========  ==========  ==============  ============
registers, min                          499         439         437             489
registers, mean                         546         508         490             555
registers, max                          616         569         626             588
register skew                           117         130         189             98
5% to 95% of registers                  524-586     467-531     456-548         517-575
clock gates, mean                       456         431         399             474
worst tree slew                         93          130         188             147
======================================  ==========  ==========  ==============  ============

One gate level took 38 ps off the mean and narrowed the bulk of the registers, but the
insertion stays near 500 ps and the skew above 100 ps. The clones shortened the gated
subtrees to two levels (43 ps from a gate to its registers), yet the mean fell by only another
18 ps: most of the insertion lies in the builder's top levels (100 ps from the ``clk`` port to
the root buffer, then six levels to the gates), not below the gates. The clones' front-end
registers came out late (611 to 626 ps for ``u_smp_in.samples`` and ``u_fe_oct``), and the
eight buffers put back at one place had 188 ps of slew before legalization, so that variant
widened the skew and was not kept. Cloning only the six large gates brought the skew under
100 ps for the first time, but the builder answered with longer strings and the mean rose by
47 ps, so it was not kept either. The flow builds T1's tree.

Not done
--------

The target of 300 ps needs a tree whose top is built by us (a trunk from the port to a few
taps in the lane block, the front end and the south arm) rather than the builder's clustering.
We did not build one in this run. The budget's targets stay in the plan, ``make check-clocks``
holds the tree to them, and the miss is listed in ``signoff/pending``.
