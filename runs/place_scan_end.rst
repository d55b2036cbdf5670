Scan chain ends gated with scan_en
==================================

Run ``place-7``: RTL of commit 381f50e at 24 lanes, flow of this commit, ``make place
FLOW_THREADS=8`` (13 min 50 s with synthesis). Slack rests on the typical-only fakeram Liberty
and placement parasitics, so it is an estimate.

Cause and fix
-------------

In ``place-6`` the 15 core chains ended up to 250 um from their ``scan_out`` pins on the north
edge, and the path from each last flop to its pin failed the 200 ps output budget by 123 to
275 ps. The last flop drove the port directly, so the path was live in func mode too.

The stitcher now ends every chain in an AND gate whose other input is ``scan_en``. Outside
shift the port is held at 0, as the RTL ties it, and the path exists only in shift mode, where
the period is 10 ns. The flow's impl mode leaves ``scan_en`` free, so it carries a false path to
the ``scan_out`` ports. ``check_scan`` fails a chain that reaches its port without the gate,
which was seen on a database with the gate of chain 3 removed (``make check-faults``, 11 of 11
faults caught).

Results
-------

============================  ==============  ==============
                              place-6         place-7
============================  ==============  ==============
worst of all (impl mode)      -274.9 ps       -13.5 ps
total negative slack          -3,301 ps       -22.3 ps
failing endpoints             17              2
hold (ideal clocks)           +22.8 ps        +31.0 ps
instances with macros, taps   68,353          68,335
============================  ==============  ==============

The two paths left are ``u_side_in.port_ready`` (-13.5 ps), whose D still takes the port's
tvalid, and ``s_smp_tready`` (-8.8 ps), an output from the core reset synchronizer. Both are
within 2% of the period. Project checks (floorplan, scan, slices, SLVT, placed design in impl,
func and shift) pass, and ``signoff run --early`` on this database passed its five checks.

Pictures: ``place-7_layout.png`` and ``place-7_density.png``.

Not checked: the placement was not repeated. Hold is with ideal clocks only.
