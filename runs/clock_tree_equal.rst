Clock tree built to equal delay
===============================

The tree of doc/plan.rst (Clock tree) as of ca2a5a8: settings from the stage table
(runs/clock_stage_table.txt), the clk pin at the notch corner, four H-tree levels whose taps
drive their gates and leaf buffers directly, gates of 12 registers, and a balance that steps
early cells down to weaker masters. It addresses the two causes that runs/clock_tree_probe.rst
found: branches of one level with equal counts over unequal lengths, and a last stage whose
delay depends on the sink. This is the first tree built to those causes.

Probe runs
----------

runs/clock_tree_equal/probe.tcl runs the tree stage's ``build_clock_trees`` with the settings
of flow/ldpc_dec/backend.tcl, SRAM taps included, and prints the registers' clock arrivals at
SS on placement estimates. Nothing was routed: every figure in this section is an estimate.
Runs e1 to e6 used C4's placement (place/ldpc_dec.odb of the clean build C4, with clk on the
south edge) and the variant pin_notch.tcl, which moves the clk pin to the notch corner as
flow/ldpc_dec/pins.tcl now places it; e7 used a placement made with the new pins
(``make place THREADS=4`` of the same sources). Each ran at 2 threads::

    FLOW_ROOT=$PWD PROBE_DB=build/flow/place/ldpc_dec.odb PROBE_VARIANT=runs/clock_tree_equal/pin_notch.tcl \
      FLOW_STAGE=cts FLOW_STAGE_DIR=/tmp/probe openroad -no_init -no_splash -threads 2 -exit runs/clock_tree_equal/probe.tcl

The code changed between runs; each row names what it ran.

====  ==========================================================  =======  ========  ======  ======  ================
run   tree                                                         mean     earliest  latest  skew    SRAM leads
====  ==========================================================  =======  ========  ======  ======  ================
e1    balance by ``swapMaster``                                    460.5    384.0     542.8   158.8   53.1 to 132.4
e2    balance by ``replace_cell``                                  460.5    384.0     542.8   158.8   53.1 to 132.4
e3    ``replace_cell`` and the cell's nets estimated again         419.5    368.1     451.6   83.5    4.9 to 122.3
e4    e3, two regroup passes, port drives the root up to 60 um     404.2    350.5     498.2   147.7   -53.1 to 86.2
e5    e4, balanced again after the SRAM taps                       409.1    357.5     429.6   72.1    36.3 to 86.7
e6    e3, port up to 60 um, balanced again after the SRAM taps     426.2    374.3     448.7   74.4    -21.5 to 153.8
e7    e6 with one balance, taps from BUFx8 or stronger, 3 passes   417.6    366.9     453.1   86.2    -49.9 to 90.1
====  ==========================================================  =======  ========  ======  ======  ================

(clk registers, 14,961, ps at SS. The flow of 6350556 on C1's placement read mean 443.7,
latest 492.9 and skew 121.4 on the same probe, runs/clock_tree_probe.rst.)

- e1 and e2 read the same as each other, and far worse than the balance itself had seen (its
  last pass read the latest register at 389.5 ps). A cell's new master drops the wire
  estimates of its nets, so every trial was timed with no wire on the cell's nets, and the
  balance stepped cells down to BUFx2 on the latest paths. Checked on a small netlist of the
  stage table: after ``replace_cell`` a 70 um stage read 194.6 ps where a full estimate gave
  225.0 ps; estimating the cell's nets again (``est::estimate_parasitic_net``) before the next
  query gave 225.0 ps. From e3 on, the balance does that after every step.
- e3: the balance itself ended with the latest register at 430.6 ps, but the SRAM taps, placed after it, hung from
  drivers that it had weakened, and the final estimate read the latest register 21 ps later.
- e4: regrouping moves each sink to the quarter whose center lies nearest, so that the lane
  registers beside the root are not served from the far side of it. Before the balance the
  latest register came 16 ps earlier than in e3. Five SRAM taps then hung from one net whose
  driver the balance had made a BUFx2, with 169 ps of slew on it, and the latest register
  read 498 ps.
- e5, the best on these estimates: regrouping, and a second balance with the taps in place.
  The SRAM taps, aimed at the mean before the second balance, lead by 36 to 87 ps.
- e6: without regrouping the latest register is 19 ps later than in e5, and two SRAM taps lead
  by 145 and 154 ps.
- e7, the tree that the clean build C6 runs: one balance, then SRAM taps only from drivers of
  BUFx8 or stronger, three correction passes. The balance ended at 363.0 to 433.6 ps; the
  taps still moved the latest register to 453.1 ps, and ``g_macro[2]`` ends 49.9 ps after the
  registers' mean.

Regrouping (e5) was the better tree on these estimates, by 19 ps at the latest register and
14 ps of skew, but its run ended after the clean build C6 had started from e7's settings;
it is the first change to try next.

Where the skew is left
----------------------

In e7 the balance stops at 70 ps of spread. The earliest registers lie in the compact
south-west quarter beside the message macros, and every cell above them is already at the
weakest master that it may take::

    TRACE u_dec.u_msg_mem.g_lane[6].write_message[0]_reg/CLK @148,42 366.9
     clkbuf_clk_H0_0 BUFx24@163,109:76/24
     clkbuf_clk_H0_0_1_r1 BUFx2@144,106:112/29
     clkbuf_clk_H0_0_1_r2 BUFx2@144,83:148/30
     clkbuf_clk_H1_1 BUFx3@144,60:190/44
     clkbuf_clk_H1_1_2_r1 BUFx2@153,52:227/25
     clkbuf_clk_H2_23 BUFx3@154,35:267/47
     clkbuf_clk_H3_34 BUFx4f@149,50:311/40
     clkbuf_clk_H4_35 BUFx12f@148,46:344/25
     clkbuf_clk_leaf_10 BUFx4f@147,42:367/10

(cell, master, position in um, arrival and slew at its output in ps.) Sizing alone cannot
slow this quarter further; the next step is wire: repeaters of the early branches placed off
their straight path, so that the router lays the extra length. The latest register sits below
the densest tap, where clusters with their own buffer add one stage::

    TRACE u_dec.g_lane[8].u_lane.g_entry[1].entry[5]_reg/CLK @170,52 453.1
     clkbuf_clk_H0_0 BUFx24@163,109:76/24
     clkbuf_clk_H0_0_2_r1 BUFx16f@202,109:113/13
     clkbuf_clk_H0_0_2_r2 BUFx16f@229,97:145/13
     clkbuf_clk_H1_86 BUFx24@229,58:187/24
     clkbuf_clk_H1_86_1_r1 BUFx16f@205,58:224/26
     clkbuf_clk_H2_87 BUFx24@195,32:267/24
     clkbuf_clk_H3_98 BUFx24@179,45:321/18
     clkbuf_clk_H4_101 BUFx2@171,53:359/39
     clkbuf_clk_H4_101_1 BUFx16f@175,54:400/39
     u_dec.g_lane\[8\].u_lane.g_entry\[1\].u_gate.u_icg_clone_2 ICGx4@175,50:452/36

Its tap was stepped down to BUFx2 while its subtree was early. The final estimate, after the
SRAM taps, reads the latest register 19.5 ps later than the balance's last pass did; whether
the taps' loads or the estimate itself moved it was not traced. The path has ten cells; the
port repeaters of the earlier trees are gone, but the tree runs about 230 um from the root to
this register, which lies 64 um from the root in a straight line.
