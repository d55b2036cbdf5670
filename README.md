# ldpc_dec

`ldpc_dec` is the reverse-reconciliation decoder of a continuous-variable QKD post-processing
chip. An octonion front end rotates each vector of eight received quadratures by the far end's
coefficients and scales it to LLRs, and a layered sum-product decoder with a table-corrected
box-plus runs a quasi-cyclic multi-edge-type LDPC code of rate 1/8 (64 core block-columns, 448
layers, 24 lanes) for 1 to 500 iterations. Core decisions and a status word leave on an
AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0 GHz with nine fakeram7 macros in an
L-shaped outline.

![routed ldpc_dec](runs/C4_layout.png)

The picture is the routed design of run `C4` before fill, with its cells drawn by kind: the five
message macros in the west arm, the 24 lane bands east of them, the front end above the macros,
and the posterior and degree-one macros in the south arm. The north-east quarter is the notch
for the neighbouring engine. runs/C4_density.png shows the cell density.

**`ldpc_dec` is signed off on the clean build `C4`.** C4 is a fresh clone of 2080c5c with an
empty build folder, run once as `make signoff THREADS=7` (166 minutes), and it gave "SIGNOFF PASS
ldpc_dec: 28 passed", with the record check at 20 of 20 items against the figures in
runs/signoff.csv (runs/closure_C3.rst). C3, a fresh clone of 6350556 run the same way, also
passed. C3's placement had mirrored one cell more than C1's, and every database after it
differed, so 2080c5c takes that call (`optimize_mirroring`) out of placement; two clean clones of
2080c5c (`C4`, `C5`) then gave identical placement and tree databases. `make signoff` still exits
with an error after the sign-off run, since the project's own clock-tree check holds the tree to
the plan's budget, which it misses (below).

**The clock tree has been rebuilt since, and no build of the new tree has been signed off yet.**
From 061284f the tree is built to equal delay from a table of stage delays (doc/plan.rst, Clock
tree; runs/clock_stage_table.txt): gates of 12 registers, three H-tree levels over clusters so
that every register sees the same nine cells, early cells slowed by weaker masters on
placement estimates, and the clk pin moved to the notch corner beside the root. From 93be66f
the eco rounds balance the tree again on the extracted wires, and from 5bf2353 they keep the
SRAM tap drivers, step up cells over 50 ps of slew and size each SRAM's tap string for its lead
at SS and FF. The clean builds `C9` (696edb6) and `C10` (5bf2353), each one `make signoff
THREADS=7` in a fresh clone, meet the skew limit at every corner (C9: 45.4 / 39.7 / 38.9 ps at
SS / TT / FF, against C4's 116.9 / 89.9 / 77.3) and bring the latest register at SS from 459.6
to 384.8 ps, the port band at SS from 43.5 to 19.6 ps, the hold buffers from 9,013 to 8,391 and
the power without the SRAMs' stated part from 18.1 to 17.5 mW (C9's sign-off; an estimate).
Both fail sign-off on setup at SS, C9 by 58.8 ps ("SIGNOFF FAIL ldpc_dec (not signed off): 27
passed; failed: slack"), on the enables of lanes 0 to 7's `g_post[3]` gates: the second eco
round's new buffers on that broadcast read +50 ps on the repair's estimates and -58.8 ps once
routed (runs/clock_tree_equal.rst, Clean builds C9 and C10). 215b1b4 adds a closing eco round
(eco3) that leaves the clock tree alone and repairs setup by sizing only; it has run by hand on
C10's routed design (E5, runs/clock_tree_equal.rst, Closing eco round), where sign-off's slack,
electrical and clocks groups passed (setup +51.7 ps at SS, hold +9.9 ps at FF; the other groups
were not run), but not in a clean build: the clean build `C12` of cca23cc was started, and its
placement and tree-stage databases are byte-identical to C10's (cmp); its result is not in this
repository. The plan's tree budget is still missed on
insertion (384.8 ps against 350), on two SRAM leads at FF (12.1 and 18.1 ps against 20) and on
one pin's slew (61.2 ps against 60), so `make check-clocks` fails, with the figures and causes in
signoff/pending. Until a build of the new tree passes, `C4` is the signed-off build, and the
hand-off views and the integration tables are C4's, with clk on the south edge. Release 1.1 has
not been made.

| clk tree and closure | C4 (2080c5c, signed off) | C9 (696edb6) | C10 (5bf2353) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | FAIL: slack | FAIL: slack |
| skew at SS / TT / FF, ps | 116.9 / 89.9 / 77.3 | 45.4 / 39.7 / 38.9 | 50.2 / 46.5 / 45.4 |
| latest register at SS, ps | 459.6 | 384.8 | 388.3 |
| SRAM leads at SS; at FF, ps | 29.6 to 74.0; 8.6 to 45.3 | 40.4 to 94.5; 12.1 to 45.9 | 54.2 to 74.6; 13.1 to 36.2 |
| worst tree slew at SS, ps | 120.3 (clk_reg) | 61.2 | 61.0 |
| setup at SS, hold at FF, ps | +50.2, +10.0 | -58.8, +9.1 | -56.1, -1.8 |
| hold buffers (tree, global routes, eco rounds) | 7,590, 1,076, 338 + 9 | 7,124, 780, 315 + 172 | 7,124, 780, 505 + 333 |
| placed cells, cell area um2 | 74,715, 11,753.7 | 74,942, 11,843.5 | 75,294, 11,873.3 |
| power, and without the SRAMs' stated part, mW (estimates) | 66.6, 18.1 | 66.0, 17.5 | 66.1, 17.6 |

Figures from each build's sign-off report and `make check-clocks` on its final design
(runs/clock_tree_equal.rst). The closing eco round on C10's routed design (E5) read +51.7 ps of
setup at SS and +9.9 ps of hold at FF in sign-off, with C10's clock figures.

Release 1.0 (commit a14d010, from the clean build `R1` of 49678bf) was not signed off: setup at SS
missed by 21.4 ps and the port band at SS by 9.2 ps (runs/release.rst). The RTL was frozen at
381f50e and changed once since, at 520d5a0, for two reasons quoted from sign-off reports
(runs/rtl_freeze.rst, doc/decoder.rst).

## Targets and results

Figures are from run `C4` at 2080c5c unless the row says otherwise. Figures that involve the
fakeram macros rest on their typical-only timing views and are estimates.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 ns, setup slack >= 0 | +50.2 ps at SS (`u_msg_mem.field_register[1]` into `u_dec_ctrl.amount_next[4]`), +157.2 ps at TT, +201.2 ps at FF; shift +102.9 ps at SS | sign-off slack, runs/C4_worst_paths.txt |
| hold | >= 0 at every corner | +22.7 ps at SS, +16.0 ps at TT, +10.0 ps at FF | sign-off slack |
| register clock | 5.0 ns, asynchronous | met; every crossing has its scheme (crossings, 8 of 8 items) | sign-off crossings |
| cycles per core circulant per iteration | <= 2.4 | 2.13 (iteration_cycles 3,277 / 1,536) | bench workload run, sign-off goals |
| 200-iteration frame | <= 800,000 cycles | 680,339 (41,324 + 195 x 3,277) | bench workload run (5 iterations), sign-off goals |
| first posterior return per layer | <= 13 cycles | assertion holds in every bench run; 5 in the cycle model | model/cycle_model.py, rtl/dec_ctrl.sv |
| lanes | 24 to 32, nearest 48,000 cells | 24 (63,535 synthesized standard cells) | runs/lanes.rst, doc/decoder.rst |
| outline | die at most 98,300 um2 | 98,285 um2 (356.184 x 275.940 um), held at the frozen netlist's L | sign-off goals |
| utilization of the L | 52% at the floorplan | 52.1% at the floorplan (an L core of 69,674 um2 against 69,831 um2 for 52%), 53.9% on the final design | floorplan report, scripts/check_floorplan.tcl |
| SLVT share of cells | <= 28% | 0.1% (98 of 74,715 cells) | scripts/check_slvt.tcl |
| lane and shifter registers in their bands | all, after routing | all 10,152 | scripts/check_slices.tcl |
| signal layers | M1 to M7 | M2 to M7 used, nothing above | sign-off routing |
| DRC, routing markers | 0 | 0 DRC violations, 0 router markers | sign-off drc, routing |
| static IR drop per rail | <= 3% | 2.31% (16.2 mV) at 66.6 mW; an estimate, since 48.5 mW of it is the SRAMs' stated power | sign-off ir, power |
| slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 0.273 ns against 0.32, 16.9 fF against 23.04) | sign-off electrical |
| coverage | >= 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| clock tree | the plan's budget: skew 60 ps, insertion 350 ps at SS, slew 60 ps at every tree pin and corner, SRAM lead 20 to 80 ps; sign-off's port band 50 ps | C4: port band 43.5 ps at SS (0 of 402 port registers over), 33.4 ps at TT, 28.3 ps at FF; clock-pin slew 52.3 ps at TT; the plan's budget is missed (own check): clk skew 116.9 ps and insertion 459.6 ps at SS, 95.7 ps of slew at TT at `clk_reg`'s port repeater, one SRAM lead of 8.6 ps at FF. The new tree (C9, final design, not signed off): skew 45.4 / 39.7 / 38.9 ps at SS / TT / FF, insertion 384.8 ps at SS, SRAM leads 40.4 to 94.5 ps at SS and 12.1 to 45.9 ps at FF, 61.2 ps of slew at one SRAM tap at SS, clk_reg 57.5 ps at SS; port band 19.6 ps at SS; C10: skew 50.2 / 46.5 / 45.4 ps, insertion 388.3 ps, leads 54.2 to 74.6 ps at SS and 13.1 to 36.2 ps at FF | sign-off clocks, make check-clocks, runs/clock_tree_equal.rst, runs/clock_tree_probe.rst |
| scan | every chain shifts | 16 chains (15 of 997 flops, one of 87) shift in gate-level simulation | make netsim-scan |

## Status

Closed:
- the specification (doc/plan.rst), the interface (doc/interface.rst) and the review table
  (doc/design_review.rst);
- the bit-exact Python model, its test cases and the cycle model (doc/model.rst);
- the RTL at 24 lanes with every lane register behind one clock gate and a step-select copy in
  each lane, its self-checking testbench, 100% line and branch coverage and the mutant bars, and
  proofs that the five surviving mutants change no output;
- the flow from synthesis to GDS on committed files, with the outline held at 98,285 um2, the
  wire RC fitted to an extraction (runs/correlation.rst), a clock tree of our own whose nodes sit
  at the centers of their sinks (runs/clock_tree_own.rst, runs/clock_tree_center.rst), a
  scan-enable tree planned from the floorplan (runs/test_tree.rst), and eco rounds that
  repair on the extraction and route in a session of their own, rerouting the nets whose wires
  end beside every access point of a pin (runs/eco_route.rst); route and eco stop on any
  routing violation. C4 was built with two eco rounds; the flow now runs two that balance the
  clock and a closing one (eco3) that only sizes and repairs hold;
- repeatable builds at a fixed thread count, as far as shown: two clean builds of 69f0b11 at
  `THREADS=7` (`C1`, `C2`) gave byte-identical databases at every stage, but a third (`C3`)
  mirrored one cell more in placement; 2080c5c takes that call out, and two clean builds of it
  (`C4`, `C5`) gave identical placement and tree databases (runs/closure_C3.rst);
- sign-off of the clean build `C4`, one `make signoff` in a fresh clone: SIGNOFF PASS
  (runs/closure_C3.rst); C3 (6350556) passed the same way, and C1 passed after its record was
  written (runs/closure_C1.rst);
- the project's own checks on C4's final design (`make signoff-own`): slices, SLVT, utilization,
  chains traced and shifted in gate-level simulation and a four-state reset pass;
- the hand-off views and their check (`make handoff`, doc/handoff.rst), and the integration
  notes (doc/integration.rst) with their tables generated from `C4`;
- the clock tree built to equal delay (doc/plan.rst, runs/clock_tree_equal.rst), with the stage
  table it comes from (`make clock-stage-table`), a probe that judges a variant on one placement,
  and `make check-clocks` reading the slew at every tree pin at every corner and mode and
  failing where one is over 60 ps (seen to fail on C4's final design with the limit tightened to
  20 ps: `make check-clocks-slew-fault`, "slew 79.4 ps at ... exceeds 20.0 ps");
- CI: `bash .ci/run` gave "ci: 5 passed, 0 failed" in 1,043 s at the release commit (a14d010),
  in 866 s at 906e50a, in 1,033 s at b03c4fa (2080c5c and the clock-tree probe record, beside
  two flow runs), in 886 s at fb86315, in 866 s at ca2a5a8, in 974 s at 6e1bfc8 (the new
  tree; beside two flow runs), in 893 s at efac958, in 870 s at 93be66f (the eco balance) and in 1,144 s at 215b1b4 (the
  closing eco round; beside two flow runs), each in a fresh clone with an empty HOME.

Open (each with its figure in `signoff/pending` where it has one):
- a signed-off build of the new tree: C9 and C10 fail sign-off on setup at SS (above). The
  closing eco round (eco3) has not run in a clean build; by hand on C10's routed design (E5) it
  passed sign-off's slack, electrical and clocks groups (runs/clock_tree_equal.rst, Closing eco
  round). The clean build C12 was started; release 1.1 waits for its sign-off;
- the clock tree's own budget from the plan, which `make check-clocks` holds: skew is met at
  every corner in C9 and C10, but the insertion at SS is 384.8 ps (C9) against 350, set by the
  nine cells that every register shares; the two SRAMs fed from `clkbuf_clk_H1_22_4_r1` lead by
  12.1 and 18.1 ps at FF, since their strings' wire delay does not shrink with the corner and
  sizing cannot make them earlier; and one pin reads 61.2 ps of slew at SS. `make signoff`
  therefore exits with an error after sign-off. A tap string that starts beside its driver and
  aims early (62a78c1, taken out again) was judged only on the probe;
- the hold buffers fell by 622, not by the thousands that the skew was to give back: the tree
  stage adds 7,124 (C4: 7,590) and the global routes 780 (1,076), while the eco rounds' clock
  balance adds its own (C9: 315 and 172, against C4's 338 and 9). By reasoning from the counts,
  most of the tree stage's chains end on scan SI pins and are set by the chain order's 20 ps
  buckets and the 18 ps of hold uncertainty and margin rather than by the skew;
- the front end's gain-over-norm scaling leaves an error floor at 1.0 dB (doc/design_review.rst,
  R6).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy, GNU make and git, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
No kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, case check, cycle model, sign-off lock, design, bench, coverage and mutants, then the flow to placement with its checks and `signoff run --early` |
| `make signoff THREADS=7` | the flow to GDS from whatever is not yet built, every sign-off check, and the project's own scripts on the final design; fails if any of them fails. runs/signoff.csv holds the figures of a clean build at 7 threads (C1), and the clean builds C3 and C4 came within its tolerances |
| `make clock-stage-table` | the clock tree's stage table at SS on the fitted RC (runs/clock_stage_table.txt), from which the tree's settings are chosen |
| `make check-clocks` | the plan's clock-tree budget on the final design (or `CHECK_DB=`), at every corner and mode; `check-clocks-slew-fault` and `check-clocks-insertion-fault` show it failing on a tightened limit |
| `make bench` | the top-level testbench on RTL with Verilator |
| `make model-test cases cycles` | model unit tests, the case generator against the committed cases, the cycle model |
| `make synth floorplan place cts route eco eco2 eco3 final` | the flow, each stage redone only when its inputs' content changes; eco balances the clock tree again on the extracted routed design, repairs slew, setup and hold, and routes the changed nets in a session of its own; eco2 does the same once more on eco's routed result, and eco3 repairs setup by sizing only and hold, leaving the clock tree alone; route and the eco rounds stop on any routing violation (`make check-route-fault`) |
| `make signoff-own` | slices, SLVT, utilization, chains, scan shift, four-state reset and clock tree on the final design |
| `make handoff` | GDS, DEF, LEF, SS, TT and FF Liberty and SPEF, the full and the simulation netlist, SDC for func and shift, and the slice check, in build/handoff (doc/handoff.rst) |
| `make integration-tables` | the layout figures of doc/integration.rst from a final database and its sign-off report |
| `make correlation`, `make rc-fit` | the flow's timing against sign-off's, one corner a session, and the wire RC fitted to an extraction (runs/correlation.rst) |
| `make flow-checks` | floorplan, scan, slice, SLVT and placed-design checks on the placed database |
| `make mutant-proofs` | equivalence proofs of the mutants that the bench does not catch, and of the contracts they assume (fails while a contract has no proof) |

`build/` holds every result and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the fakeram7 macros and the clock-gate cell |
| tb/ | the top-level testbench; tb/unit holds unit benches |
| model/ | the Python reference model, case generator and cycle model |
| tests/cases/ | generated test cases, with their generator named in tests/cases/README |
| constraints/ | the SDC, one file for the modes func, shift and impl |
| flow/ | the Tcl flow library (flow/lib) and the block's stage scripts (flow/ldpc_dec) |
| scripts/ | the project's own checks |
| formal/ | the mutant equivalence proofs |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, review, model, decoder and front-end notes, test plan |
| runs/ | the run table and the records of runs that decided something |
