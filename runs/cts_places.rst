Clock tree buffer places and SRAM tap strings (cts-2 to cts-7)
==============================================================

Sign-off run signoff-2 failed the clocks check on 41 ``clk_reg`` clock pins at 109.8 ps of
slew at TT (limit 60 ps), and our own check-clocks found 293 ps of slew at the SRAM tap
buffers' inputs and SRAM leads of 3.8 to 81 ps at SS against 50 +- 30 ps. We ran the cts stage
up to the legalized tree on the placed database of route-2, six times, and measured each tree
with ``make check-clocks CLOCK_PARASITICS=placement`` at SS and TT in the functional mode.
The figures are placement estimates, before any timing repair and routing.

Cause
-----

The tree builder sets its branch points on a grid over the sinks' bounding box and does not
avoid the SRAMs. In the tree that route-2 used, ``clkbuf_3_5__f_clk_reg`` stood at
(271.4, 58.6) um over the first degree-one macro, and legalization moved it to
(271.5, 92.6) um, 116 um from its ten registers at (311.9, 16.9) um. Four more ``clk_reg``
leaves were 42 to 86 um from their loads, and the register tree has only 93 registers in two
groups 100 um apart. ``-obstruction_aware`` changed nothing (cts-2 gave the same tree).

Each SRAM tap was one strong buffer beside a tree driver and one buffer beside the SRAM, with
one wire of up to 200 um between them. The message macros, far west of every tree driver,
were fed late. Only ``clkbuf`` cells were tap candidates, and their arrivals jump from about
330 ps to 500 ps across the tree builder's delay-buffer string.

Fix
---

- Every leaf buffer is moved to the centre of its loads before legalization, and every buffer
  of the ``clk_reg`` tree, from the leaves up. ``repair_clock_nets -max_wire_length 60`` then
  buffers long clock wires.
- Each SRAM tap is a string of three BUFx12f repeaters spaced evenly from the tree driver to
  the macro, and the BUFx6f beside it. The delay-buffer string's cells are tap candidates.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``clk`` skew SS / TT (ps)
     - ``clk_reg`` skew SS (ps)
     - SRAM lead SS (ps)
     - worst clock slew TT, ``clk`` / ``clk_reg`` (ps)
     - setup WNS / TNS, hold WNS before repair (ps)
   * - cts-1
     - tree of route-2
     - 106.1 / 88.6
     - 69.6
     - -44.3 to 58.4
     - 355.9 / 143.6
     - -94.7 / -20,266, -73.2
   * - cts-2
     - ``-obstruction_aware``
     - 106.1 / 88.6
     - 69.6
     - -44.3 to 58.4
     - 355.9 / 143.6
     - -94.7 / -20,266, -73.2
   * - cts-3
     - leaf buffers to their loads (7 moved)
     - 106.1 / 88.6
     - 27.7
     - -44.3 to 58.4
     - 355.9 / 95.5
     - -94.7 / -20,266, -63.9
   * - cts-4
     - every buffer of both trees to its loads, roots to the ports
     - 169.6 / 134.7
     - 35.5
     - -12.8 to 102.1
     - 305.8 / 91.0
     - -131.6 / -21,707, -85.9
   * - cts-5
     - cts-4 with one repeater halfway along each SRAM tap
     - 169.6 / 134.7
     - 35.5
     - 14.7 to 101.5
     - 139.5 / 91.0
     - -120.9 / -21,976, -87.7
   * - cts-6
     - leaves of ``clk``, all of ``clk_reg``, port wire repeaters, three tap repeaters
     - 94.4 / 82.8
     - 50.6
     - 48.5 to 140.2
     - 58.4 / 73.1
     - -191.2 / -22,601, -75.7
   * - cts-7
     - cts-6 with the delay buffers as tap candidates (adopted)
     - 106.9 / 84.8
     - 50.6
     - 41.0 to 54.4
     - 58.4 / 73.1
     - -140.9 / -24,521, -68.0

cts-2 gave the same tree as cts-1, so ``-obstruction_aware`` changes nothing here. Moving
every buffer of the ``clk`` tree (cts-4 and cts-5) unbalanced it, so only its leaves move. In
cts-6 the three-repeater strings with ``clkbuf`` taps only put the message macros 106 to 140 ps
early, since the nearest candidates come before the delay-buffer string. In cts-7 they tap the
string, and SRAM lead at TT is 21.9 to 34.5 ps.

The message macros' ``ce_in`` is now the worst setup endpoint before repair (-140.9 ps),
since their clock comes 44 to 50 ps early instead of up to 44 ps late. The ``clk_reg`` slew of
73 ps is an estimate. On route-2 the routed slew at the same pin was 0.76 times the estimate,
which would bring it under 60 ps, but that is not measured here. None of these trees was
routed. The clean run at the commit that adopted cts-7 is the first to route one.
