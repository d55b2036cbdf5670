Repeatable synthesis
====================

Runs ``place-5a`` and ``place-5b``: RTL of commit 4795537 at 24 lanes, after the
change that keeps net aliases as sorted assign statements instead of buffers.

Two syntheses of the same sources had given netlists that differed only in the
order of the 1,459 alias buffers that ``insbuf`` adds, and two placements of
them differed by 32 ps of WNS (``place-4a`` and ``place-4b``). Written as
assign statements and sorted, the aliases give byte-identical netlists from two
runs, and 1,459 buffers that only added delay are gone (62,911 cells).

``place-5a`` then showed a new failing group::

    u_reg_port -> scan_out[*]                      15     -224.2  u_reg_port.access_address[12]_reg/QN -> scan_out[0]

The sixteen ``scan_out`` ports, tied low in the RTL, were now assign aliases of
one tie net, so OpenROAD gave them a single net and one port buffer; stitching
reconnected that buffer for each chain in turn, and chain 15's last flop, a
``clk_reg`` register, ended up driving every ``scan_out`` pin. ``check_scan``
fails on such a database (a chain that does not reach its port). Synthesis now
buffers output ports that would alias another net (``insbuf`` on ``o:*``), which
adds 112 cells, and keeps the other aliases as sorted assigns.

``place-5a`` otherwise gave -231.5 ps on the ``s_side_tvalid`` paths and a
52.5 ps miss from the core reset synchronizer to ``s_smp_tready``. ``place-5b``,
with the port buffers, reached -175.8 ps (TNS -13.4 ns, hold +29.4 ps at ideal
clocks, 68,049 instances) with all 16 chains whole and the same two causes.
