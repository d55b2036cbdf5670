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

The eco stage in the clean run with the new tree (eco-2, eco-3)
----------------------------------------------------------------

In the clean run at 03f4caf (the new clock tree, eco stage in the chain) the routed design
read -45.4 ps of setup (TNS -3,782 ps) and -6.9 ps of hold on extracted parasitics. The
repair brought 125 slew violations, setup and hold all to their 5 ps margins with 119
slew buffers, 94 resized cells, 2 clones and 132 hold buffers.

.. code-block:: text

          0* | ... |  -44.251 |     -671.0 |    -3716.5 |    271 | u_dec.u_post_mem.write_word\[80\]_reg/D
       final | ... |    5.046 |        0.0 |        0.0 |      0 | u_dec.u_post_mem.write_word\[31\]_reg/D
           0 | ... |  -6.941 | -43.448 | u_dec.g_lane[4].u_lane.g_entry[4].entry[12]_reg/SI
       final | ... |   5.016 |   0.000 | u_dec.g_lane[12].u_lane.g_entry[8].entry[7]_reg/SI
   flow: repair (350 cells touched, 486 nets unrouted) done at 196 s
   [ERROR DRT-1231] Pin u_dec.g_lane\[11\].u_lane.g_entry\[4\].entry\[2\]_reg/SI does not have access point

Detailed routing of the 486 nets stopped with DRT-1231 in its third iteration, on a scan
input whose net the repair had not touched. We then rerouted the nets of every cell within
a micron of a touched one (eco-3: 3,897 cells, 8,414 nets), with a whole reroute on the
guides, in the same session, if routing stopped again. It stopped again in the third
iteration (DRT-1231 on ``u_side_in.buffer[119]_reg/SE``). The whole reroute of 73,738 nets
then stayed at 3,433 violations from its eighth iteration to its sixty-fourth, against 0 in
the routing stage's own detailed routing of the same design.

.. code-block:: text

   flow: detailed route stopped (DRT-1231), every signal net is routed again
   flow: 73738 nets unrouted
       Completing 100% with 3433 violations.
   flow: detailed route done at 4054 s

The violations are 1,509 end-of-line keep-outs, 871 shorts, 501 spacings (many to the
supply rails) and 311 end-of-line spacings. Such a database cannot be signed off, so the
final stage takes the routed database again and the eco stage stays outside the chain. We
have not found why the access points are missing. The reroute in the same session after a
stopped detailed routing is the most likely cause of the 3,433 violations, and a reroute in
a session of its own, or rerouting the nets of every cell on a touched net, are the next
things to try.
