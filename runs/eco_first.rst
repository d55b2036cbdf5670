Repair after routing (eco-1)
============================

Run signoff-2 missed setup by 58.4 ps at SS on 86 endpoints and hold by 10.8 ps at FF on 17,
and 45 pins broke the 0.32 ns slew limit at SS. The flow repaired nothing once the design was
routed. Its eco stage, written then, stopped in ``repair_timing`` with RSZ-0074 on the global
routes that OpenROAD restores from the routed database's guides, after many GRT-0304 warnings
that those guides miss a pin.

We ran the rewritten eco stage on the routed database of route-2 with 4 threads.

What the stage does
-------------------

- Parasitics are extracted in a session of their own and read for each corner. The stage's
  first timing report gave -58.42 ps of setup and -11.86 ps of hold with the same 45 slew
  violators as sign-off, which read -58.415 ps and -10.843 ps.
- ``global_route`` runs once on the routed design, ahead of ``global_route
  -start_incremental``. With that the repair went through: no RSZ-0074.
- ``repair_design`` with a 20% slew margin, then setup repair at a 5 ps margin and hold repair
  at a 5 ps margin.
- New cells join the lane slice they stand in. Old cells keep their group: adopting all cells
  again put 189 routed cells, which lie in the gaps between slices, into a slice that they are
  outside of (DPL-0008), and restoring the groups from a list taken after the repair dropped
  the new cells from theirs (45 failures in DPL-0036). Both were found in this run and fixed
  before the next.
- Unchanged cells are locked through legalization, the wires of every touched cell's nets are
  destroyed, and ``detailed_route`` routes them again.

Figures
-------

.. code-block:: text

   [INFO RSZ-0034] Found 121 slew violations.
   [INFO RSZ-0038] Inserted 120 buffers in 115 nets.
          0* | ... |  -58.415 |     -764.0 |    -1136.4 |    107 | u_dec.u_post_mem.write_word\[83\]_reg/D
       final | ... |    5.161 |        0.0 |        0.0 |      0 | ...
   [INFO RSZ-0051] Resized 180 instances: 33 up, 0 up match, 0 down, 147 VT
           0 | ... | -11.846 | -44.571 | u_side_in.framing_error_reg/D
       final | ... |   5.008 |   0.000 | u_dec.g_lane[1].u_lane.g_msg[0].entry[0]_reg/SI
   [INFO RSZ-0032] Inserted 77 hold buffers.
   flow: repair (363 cells touched, 604 nets unrouted) done at 269 s

Setup was met by resizing alone, 147 of the 180 changes being a faster Vt. Legalization moved
55 cells, at most 78.5 um.

What was not measured
---------------------

Detailed routing ran for about 20 minutes. Its first iteration took 11 minutes and ended with
about 8,000 violations, which the later iterations must clear. We stopped it in the second
iteration, at 18.5 GB, since a clean run's detailed routing needs about 19 GB as well and two
clean runs were under way on the 47 GB machine. The repaired
database was neither routed to the end nor extracted, and its slack after routing is not
known from this run. Each repair command printed EST-0027 (no estimated parasitics, wire load
models used) although the extracted parasitics were read. The repair's own figures matched
sign-off's at the start, so the warning seems to concern only the nets that a repair changes,
but that was not checked.
