First clock tree
================

Run ``cts-1``: placement of ``place-7``, flow of commit e9545f5, ``make cts FLOW_THREADS=8``
(13 min 16 s). Slack is from placement parasitics with the clock wires estimated on M5, and
rests on the typical-only fakeram Liberty, so it is an estimate.

Tree
----

The tree builder gives the core clock three kinds of sink: registers on the free clock,
registers behind one clock gate (the front end, the output stage and lane control), and the
edge-stack entries behind two (the lane gate, then one gate an entry). To meet the gated
branches it strings delay buffers ahead of the free registers, 14 of them (290 ps) on the
first tree, and overshoots: the free registers came out latest.

===========================  ==============  ==============  ==============
registers on clk (SS, ps)    count           median          range
===========================  ==============  ==============  ==============
free                         1,733           566             552 to 631
behind one gate              5,184           542             508 to 594
behind two gates             7,704           514             495 to 530
===========================  ==============  ==============  ==============

The stage now takes out as many of those delay buffers as bring the free registers' mean
nearest to the gated ones'. Two went, and the means moved from 560 and 525 ps to 524 and
524 ps. The spread inside each group stays, so register skew is about 100 ps at SS.

Scan order
----------

After the tree, hold repair on the first trial found 10,245 failing endpoints, most of them
scan inputs, because chains cut by location pass between flops whose clocks differ by up to
130 ps. The stage now reorders each chain, keeping its flops, latest clock first in buckets of
20 ps and by location inside a bucket. Failing hold endpoints before repair fell from 4,281 to
2,839 on the same tree, and the worst scan input from -143 ps to -22 ps (clk_reg chain). The
chains are 2 to 6 buckets each.

SRAM taps
---------

The SRAM clock pins are taken off before the tree and each gets a buffer beside it, fed from a
driver of its own clock's tree (never from below a clock gate that the SRAM was not behind; a
first version tapped the message macros from the front end's gated clock, and was thrown out).
The target was 50 ps ahead of the registers' mean. It was not reached for the message macros:
the free clock's tree has no driver in the west arm early enough, and the long wire from a
trunk driver came out 11 to 34 ps late.

===========================  ==============
SRAM                         lead (ps, SS)
===========================  ==============
degree-one halves            27.4, 27.0
message macros 0 to 4        -34.2 to -10.7
posterior banks              43.0, 20.3
===========================  ==============

Repair and results
------------------

Setup repair at SS fixed the 508 failing endpoints, mostly by Vt swaps (290 cells to SLVT).
Hold repair at FF inserted 8,830 buffers (+2.6% area) and left 20 or so endpoints at up to
-12.5 ps (``u_deg1_mem.request_data``).

=============================  ==============
after repair (cts-1)
=============================  ==============
setup WNS                      -21.1 ps (dec_ctrl to lanes)
setup TNS                      -88 ps
hold WNS at FF                 -12.5 ps
instances                      85,762 with macros and taps
utilization of the L           55.1%
SLVT share                     0.4%
=============================  ==============

The floorplan, scan, slice and SLVT checks pass on this database.

Not done: the tree's own insertion delay (about 530 ps at SS) and the skew inside each group
were not worked on, and the message macros are not clocked ahead of the registers.
