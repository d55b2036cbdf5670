# ldpc_dec

`ldpc_dec` is the reverse-reconciliation decoder of a continuous-variable QKD post-processing
chip. For each vector of eight received quadratures q the far end sends eight coefficients
c = K u y^-1, which carry its own vector y and the code point u of the vector's bits
(K = 2^18). An octonion front end forms p = c q and scales it to LLRs on the decoder's
quarter-nat scale, LLR_k = p_k G / (2^8 |c|^2), with the noise gain G of `NOISE_GAIN`
(G = round(2^11 K / (sqrt(8) sigma^2)), reset 0x0E3E for 1.0 dB). A layered sum-product decoder
with a table-corrected box-plus runs a quasi-cyclic multi-edge-type LDPC code of rate 1/8 (64
core block-columns, 448 layers, 24 lanes) for 1 to 500 iterations. Core decisions and a status
word leave on an AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0 GHz with nine
fakeram7 macros in an L-shaped outline. doc/plan.rst is the specification.

Revision 2 of the front end, at ea7251d and after, changes the function at the ports. Releases
1.x scaled the product by the quadratures' own squared norm, expected the far end to send the unit rotation
2047 u conj(y) / |y|, and reset `NOISE_GAIN` to 0x0100; that scaling gave the least reliable
vectors the largest LLRs (review finding R6). A far end and a register driver written for
releases 1.x must change as doc/integration.rst (Changes from release 1.x) says. The ports,
the protocols, the register map and the frame timing are unchanged. On the same 8,192 frames at
1.0 dB and 50 iterations, revision 2 leaves 2 frames with core bit errors, as many as
floating-point LLRs from the far end's true |y|, against 92 for the first version
(doc/model.rst, Front-end comparison; runs/frontend_rev2.rst).

**This commit is signed off on the clean build `C21`, which carries one RTL change after release
2.0.** C21 is a fresh clone of cdfcd06 with an empty build folder, run once as `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` (264 minutes), and it gave "SIGNOFF PASS ldpc_dec: 28 passed",
with runs/signoff.csv written from its figures (runs/status_mend.rst). `C20`, the same commit
run beside it at `THREADS=7`, gave byte-identical databases from placement to the final one and
the same verdict. The change (984630d) mends the
`STATUS` register: a read performed in the cycle after a status beat's acceptance returned BUSY
0 beside the previous frame's code and count, and now returns BUSY 1 with them, the moment
before the acceptance, so a driver that polls `STATUS` until BUSY is 0 takes the finished
frame's code from the same word (doc/interface.rst, Outcomes where requests meet). Release 2.0
has the flaw. No release has been made from C21: `signoff run --release` was not run on it.

**Release 2.0 carries revision 2 and is signed off on the clean build `C19`.** C19 is a fresh
clone of 9e86fdc with an empty build folder, run once as `make signoff THREADS=7
SIGNOFF_FLAGS=--record` (243 minutes), and it gave "SIGNOFF PASS ldpc_dec: 28 passed", with
runs/signoff.csv written from its figures; `signoff run --release` then gave "SIGNOFF PASS ldpc_dec: 29 passed"
(runs/release.rst, Release 2.0). Release 2.0 is the commit that adds that section of
runs/release.rst. Three changes to the flow led there from revision 2's first clean build `C14`
(runs/frontend_rev2.rst):
- `slice_adopt` (0f76459) keeps the front end's clock gate out of the lane bands' groups; in C14
  the legalizer had taken it 140 um from its 12 registers, and sign-off's clock check failed;
- a flow stage `limits` (79b4158) buffers, on the routed design, nets that the eco rounds leave
  over a slew or capacitance limit, and the Vt stage stops the flow on any violation left; the
  clean build `C15` had failed sign-off's electrical check on 8 pins of one enable net;
- the `limits` stage also trims the clock skew (9e86fdc): a register more than 55 ps before the
  tree's latest gets the tree cell above it swapped in place to its RVT twin; C15 read 62.2 ps of
  register skew at SS against the plan's 60, and C19 reads 53.5 ps.

The newest release of the first front end is 1.2 (C13). Releases 1.x expect the first
coefficient convention and stay buildable from their commits.

| figure | C13 (1da158a), release 1.2 | C19 (9e86fdc), release 2.0 | C21 (cdfcd06), this commit |
|---|---|---|---|
| front end | first version | revision 2 | revision 2 |
| sign-off | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed |
| setup at SS, TT, FF, ps | +20.2, +142.5, +201.1 | +20.1, +151.4, +204.4 | +20.0, +144.1, +202.3 |
| hold at SS, TT, FF, ps | +20.1, +18.0, +10.4 | +29.7, +19.1, +10.5 | +26.6, +16.0, +10.6 |
| shift setup at SS, ps | +118.0 | +25.4 | +42.4 |
| placed cells, cell area um2 | 68,675, 11,393.1 | 69,143, 11,439.4 | 69,645, 11,487.8 |
| hold buffers, of them ending on SI pins | 2,114, 426 | 2,438, 417 | 2,724, 455 |
| power, without the SRAMs' stated part, clock tree, mW (estimates) | 65.4, 16.9, 7.5 | 65.5, 17.0, 7.5 | 65.7, 17.2, 7.7 |
| leakage at TT, of it standard cells | 1.179 mW, 18.7 uW | 1.180 mW, 19.8 uW | 1.181 mW, 20.5 uW |
| SLVT cells | 134 | 192 | 248 |
| front-end cells (`make rtl-synth`, 7 units) | 16,832 | 16,832 | not rerun (front-end RTL unchanged) |
| register skew at SS / TT / FF, ps | 58.5 / 47.6 / 43.8 | 53.5 / 48.6 / 48.2 | 68.2 / 56.1 / 49.6 |
| insertion, worst tree-pin slew at SS, ps | 396.9, 66.7 | 394.2, 78.2 | 414.4, 61.6 |
| SRAM leads at FF, ps | 22.0 to 37.1 | 15.5 to 35.1 | -6.7 to 38.7 |
| frames with core bit errors, 8,192 at 1.0 dB, 50 iterations | 92 (first version) | 2 (reference: 2) | as C19 (front end unchanged) |
| wrong-sign LLRs with \|L\| >= 20, at 1.0 dB | 2.11e-2 | 4.28e-4 (reference: 4.28e-4); 3 core LLRs at 40 and up (reference: 3) | as C19 |

Figures from each build's sign-off report, `make check-clocks`, runs/clock_tree_equal/hold_ends.tcl
and `model/convergence.py` (doc/model.rst, runs/frontend_rev2.rst); power and leakage rest on the
SRAMs' typical-only views and are estimates. The front end's cell count is the same in both,
since revision 2 changes only what `fe_norm` squares. Two clock figures of the plan's budget are
worse than C13's and are listed in signoff/pending with their cause: the worst tree-pin slew,
78.2 ps at SS at a gate clone under the cluster buffer `clkbuf_clk_H3_59_3`, a BUFx24 (the
largest buffer) 10 to 19 um from the 16 gate clones that it drives, whose wire resistance takes
the slew from 37.9 ps at its output to up to 78.2 ps; and five SRAM leads at FF of 15.5 to 19.6
ps, under the window's 20 ps, which the eco rounds' tap trim could not raise. The insertion,
394.2 ps at SS, is no worse than C13's, and the skew is within 60 ps at every corner.

![routed ldpc_dec](runs/C21_layout.png)

The picture is the routed design of run `C21` before fill, with its cells drawn by kind: the five
message macros in the west arm, the 24 lane bands east of them, the front end above the macros,
and the posterior and degree-one macros in the south arm. The north-east quarter is the notch
for the neighbouring engine, and `clk` enters at the notch's corner. runs/C21_density.png shows
the cell density; runs/C19_layout.png and runs/C19_density.png show release 2.0's C19; runs/C13_layout.png and runs/C13_density.png show release 1.2's C13, and
runs/C14_*.png and runs/C15_*.png the failed clean builds C14 and C15 (the routed design before
fill, drawn by scripts/flow_picture.tcl).

**The first version of `ldpc_dec` is signed off on the clean build `C13`, and release 1.2 is made
from it.** C13 is a
fresh clone of 1da158a with an empty build folder, run once as `make signoff THREADS=7
SIGNOFF_FLAGS=--record` (228 minutes), and it gave "SIGNOFF PASS ldpc_dec: 28 passed", with
runs/signoff.csv written from its figures (runs/recovery.rst, Clean build C13; runs/release.rst).
Its placement database is byte-identical to C12's, and its tree stage builds C12's tree before
the new chain order.
`make signoff` still exits with an error after the sign-off run, since the project's own
clock-tree check holds the tree to the plan's budget, which it misses on two figures (below and
signoff/pending). Release 1.2 is commit ef606cb, which adds its release record (runs/release.rst,
with the verdict of `signoff run --release`: "SIGNOFF PASS ldpc_dec: 29 passed", record 20 of 20);
release 1.1 (b0c2dc4, from C12 of eeb6e53) stays buildable from its commit.

C13 carries two changes against C12 (runs/recovery.rst). The scan chains are restitched along
the clock tree, cluster by cluster, so that a shift hop stays under one gate clone or leaf
buffer where it can and otherwise parts from the shared clock path as low in the tree as the
chain allows; the tree stage then repairs 658 hold endpoints instead of 5,357. A Vt recovery
stage after the closing eco round swaps LVT cells with setup slack to spare to their RVT twins
in place, which the kit draws with the same outline and pins, down to a floor of 20 ps of setup
at SS; nothing is routed after it. The leakage target of the recovery (0.63 mW) cannot be met:
the nine SRAMs alone state 1.16 mW.

The clock tree is built to equal delay from a table of stage delays (doc/plan.rst, Clock tree;
runs/clock_stage_table.txt): gates of 12 registers, three H-tree levels over clusters so that
every register sees the same nine cells, early cells slowed by weaker masters on placement
estimates, and the clk pin moved to the notch corner beside the root (061284f). The first two
eco rounds balance the tree again on the extracted wires, keep the SRAM tap drivers, step up
cells over 50 ps of slew and size each SRAM's tap string for its lead at SS and FF (93be66f,
5bf2353), and a closing round (eco3, 215b1b4) repairs setup by sizing only and hold, leaving
the tree alone. Against `C12` (eeb6e53), the clean build of release 1.1:

| hold buffers, leakage and closure | C12 (eeb6e53) | C13 (1da158a) |
|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS |
| hold buffers (tree, global routes, eco rounds) | 7,124, 780, 505 + 333 + 158 | 1,770, 111, 154 + 40 + 39 |
| hold buffers in all | 8,900 | 2,114 |
| scan SI pins, functional pins fed by hold buffers | 6,167, 1,030 | 426, 1,048 |
| placed cells, cell area um2 | 75,452, 11,884.9 | 68,675, 11,393.1 |
| LVT, RVT, SLVT cells | 59,427, 15,882, 143 | 3,524, 65,017, 134 |
| power, and without the SRAMs' stated part, mW (estimates) | 66.1, 17.6 | 65.4, 16.9 |
| clock tree power, leakage at TT, mW | 7.5, 1.255 | 7.5, 1.179 |
| leakage of the standard cells, uW | 95.3 | 18.7 |
| setup at SS, TT, FF, ps | +51.7, +155.7, +204.9 | +20.2, +142.5, +201.1 |
| hold at SS, TT, FF, ps | +22.8, +15.2, +9.9 | +20.1, +18.0, +10.4 |
| clk port band at SS, ps | 16.2 | 18.0 |
| skew at SS / TT / FF, ps | 50.3 / 46.5 / 45.4 | 58.5 / 47.6 / 43.8 |
| latest register at SS, ps | 388.3 | 396.9 |
| SRAM leads at FF, ps | 13.1 to 36.1 | 22.0 to 37.1 |
| worst tree pin slew, ps | 61.1 at SS | 66.7 at SS |

Figures from each build's sign-off report, `make check-clocks` and
runs/clock_tree_equal/hold_ends.tcl on its final design (runs/clock_tree_equal.rst,
runs/recovery.rst). Setup at SS falls to the Vt stage's floor. The SRAM leads are in their
window at every corner, but the insertion and the slew at one gate clone's clock pin are
worse than C12's; the Vt stage moved them by at most 0.3 ps, and the change comes from the eco
rounds' clock balance on the new design. Earlier trees are compared in
runs/clock_tree_equal.rst (C4 against C12).

Release 1.2 is C13's: its layout picture, runs/C13_worst_paths.txt, the hand-off views written
and checked by `make handoff` on its final database, the integration tables of that release and
the verdict of `signoff run --release` (runs/release.rst); release 2.0 has the same records from
C19. Release 1.1 was C12's, with the same records. Release 1.0 (commit a14d010, from the clean build `R1` of 49678bf) was not
signed off: setup at SS missed by 21.4 ps and the port band at SS by 9.2 ps. The RTL was frozen
at 381f50e and changed once since, at 520d5a0, for two reasons quoted from sign-off reports
(runs/rtl_freeze.rst, doc/decoder.rst).

## Targets and results

Figures are from run `C21` at cdfcd06, the clean build of this commit, unless the row says
otherwise; release 2.0's C19 and release 1.2's C13 are in the tables above. Figures that involve the fakeram macros rest
on their typical-only timing views and are estimates.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 ns, setup slack >= 0 | +20.0 ps at SS (`u_dec.g_lane[13].step_select_lane[11]` into `u_dec.g_lane[13].u_lane.u_backward.stage_reduction[0]`), the Vt recovery stage's floor, +144.1 ps at TT, +202.3 ps at FF; shift +42.4 ps at SS, on the register crossing under its 1.0 ns max delay | sign-off slack, runs/C21_worst_paths.txt |
| hold | >= 0 at every corner | +26.6 ps at SS, +16.0 ps at TT, +10.6 ps at FF | sign-off slack |
| register clock | 5.0 ns, asynchronous | met; every crossing has its scheme (crossings, 8 of 8 items) | sign-off crossings |
| cycles per core circulant per iteration | <= 2.4 | 2.13 (iteration_cycles 3,277 / 1,536) on the test code; it holds for the test code's layer degrees, and a table whose layer degree drops sharply misses 2.4 (doc/plan.rst, Code) | bench workload run, sign-off goals |
| 200-iteration frame | <= 800,000 cycles | 680,339 (41,324 + 195 x 3,277) | bench workload run (5 iterations), sign-off goals |
| first posterior return per layer | <= 13 cycles | assertion holds in every bench run; 5 in the cycle model | model/cycle_model.py, rtl/dec_ctrl.sv |
| lanes | 24 to 32, nearest 48,000 cells | 24 (63,527 synthesized standard cells) | runs/lanes.rst, doc/decoder.rst, sign-off size |
| outline | die at most 98,300 um2 | 98,285 um2 (356.184 x 275.940 um), held at the frozen netlist's L | sign-off goals |
| utilization of the L | 52% at the floorplan | 52.1% at the floorplan (an L core of 69,674 um2 against 69,831 um2 for 52%), 53.5% on the final design | floorplan report, scripts/check_floorplan.tcl |
| SLVT share of cells | <= 28% | 0.4% (248 of 69,645 cells) | scripts/check_slvt.tcl |
| lane and shifter registers in their bands | all, after routing | all 10,152 | scripts/check_slices.tcl |
| signal layers | M1 to M7 | 0 nets above M7 | sign-off routing |
| DRC, routing markers | 0 | 0 DRC violations, 0 router markers | sign-off drc, routing |
| static IR drop per rail | <= 3% | 2.30% (16.1 mV) on VDD and 1.45% on VSS at 65.7 mW; an estimate, since 48.5 mW of it is the SRAMs' stated power | sign-off ir, power |
| slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 0.3035 ns against 0.32 at _060310_/A at SS, 11.6 fF against 23.04 at FF) | sign-off electrical |
| coverage | >= 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| clock tree | the plan's budget: skew 60 ps, insertion 350 ps at SS, slew 60 ps at every tree pin and corner, SRAM lead 20 to 80 ps; sign-off's port band 50 ps | port band 26.4 ps at SS (0 of 402 port registers over), 20.6 ps at TT, 18.0 ps at FF; clock-pin slew 33.3 ps at TT. The plan's budget (own check) is missed on four figures: skew 68.2 / 56.1 / 49.6 ps at SS / TT / FF (C19: 53.5 / 48.6 / 48.2), insertion 414.4 ps at the latest register at SS (C19: 394.2), 61.6 ps of slew at `macro_clock_tap_4/Y` at SS (C19: 78.2 at a gate clone), and SRAM leads from -6.7 ps at FF to 84.1 ps at SS (C19: five at FF of 15.5 to 19.6 ps) | sign-off clocks, make check-clocks, signoff/pending, runs/status_mend.rst |
| hold buffers | at most 3,500, at most 600 ending on SI pins (the recovery's targets) | 2,724, 455 of them ending on SI pins (C19: 2,438, 417) | runs/clock_tree_equal/hold_ends.tcl, runs/recovery.rst |
| leakage at TT | at most 0.63 mW (the recovery's target); release 2.0: at most 10% over C13's 18.7 uW of standard-cell leakage | 1.181 mW, missed against 0.63 mW: 1,160.1 uW is the nine SRAMs' stated leakage (an estimate); 20.5 uW the standard cells', 9.6% over C13's 18.7 uW | sign-off power, signoff/pending, runs/recovery.rst |
| scan | every chain shifts | 16 chains (15 of 997 flops, one of 87) shift in gate-level simulation | make netsim-scan |

## Status

Closed:
- the specification (doc/plan.rst), the interface (doc/interface.rst) and the review table
  (doc/design_review.rst), at revision 2 of the front-end scaling, with R6 and FE1 to FE4 closed
  by their runs;
- revision 2 in the model, the cases and the RTL: the convergence comparison of four front ends
  passes its acceptance lines at 0, 1.0 and 1.5 dB and with weak vectors (doc/model.rst), the
  edge case reaches every front-end boundary that model/check_cases.py lists, the model's unit
  tests and 59 model mutants pass, the front-end unit bench checks D and the LLRs on the
  boundaries (tb/unit/faults/run.sh shows its checks failing on 19 planted faults), and sign-off's
  design, bench, coverage and mutants checks pass on it (28 of 30, 17 of 20);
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
  clock and a closing one (eco3) that only sizes and repairs hold, and C12 was built so; the
  chains are ordered along the clock tree, and a Vt recovery stage (vt) follows the closing
  round, and C13 was built so (runs/recovery.rst); a limit repair stage (limits) between the
  closing round and vt buffers nets still over a slew or capacitance limit and trims the clock
  skew by in-place RVT swaps, and the Vt stage stops the flow on any violation left, and C19 was
  built so (runs/frontend_rev2.rst);
- repeatable builds at a fixed thread count, as far as shown: two clean builds of 69f0b11 at
  `THREADS=7` (`C1`, `C2`) gave byte-identical databases at every stage, but a third (`C3`)
  mirrored one cell more in placement; 2080c5c takes that call out, and two clean builds of it
  (`C4`, `C5`) gave identical placement and tree databases (runs/closure_C3.rst); C12 of eeb6e53
  and C10 of 5bf2353, whose flows differ by the closing round and a procedure written anew in
  the same form, gave byte-identical databases up to the second eco round; C13 of 1da158a gave
  C12's placement database byte for byte; C19 of 9e86fdc gave C15's (93938c5) databases byte for
  byte up to eco3, and C18's (C15 continued with the trim) from the limits stage to the final database;
  C20 of cdfcd06 at `THREADS=7` and C21 of the same commit at `THREADS=8` gave byte-identical
  databases at every stage from placement to the final database;
- sign-off of the clean build `C21` of cdfcd06 (the STATUS mend), one `make signoff` in a fresh
  clone: SIGNOFF PASS, 28 passed (runs/status_mend.rst), with runs/signoff.csv written from it;
  of the clean build `C19` of revision 2 before the mend the same way: SIGNOFF PASS, 28 passed
  (runs/frontend_rev2.rst, Clean build C19); of the clean build `C13` of the first version the same way (runs/recovery.rst); before it,
  `C12` of the same tree without the recovery (runs/clock_tree_equal.rst), `C4` of the earlier tree passed the same way
  (runs/closure_C3.rst), as did C3 (6350556), and C1 after its record was written
  (runs/closure_C1.rst);
- the project's own checks on C21's final design (`make signoff-own`): slices, SLVT,
  utilization, chains traced and shifted in gate-level simulation and a four-state reset pass;
  check-clocks fails (below);
- release 2.0 from C19 (runs/release.rst): the hand-off views and their check (`make handoff`,
  doc/handoff.rst), the integration notes (doc/integration.rst) with their tables generated from
  `C19`, and the verdict of `signoff run --release`; release 1.2 from C13 and release 1.1 from
  C12 the same way;
- the hold buffers: 2,724 in C21 (455 on SI pins), 2,438 in C19 and 2,114 in C13 against C12's 8,900, with 417 and 426 SI pins fed against 6,167, from
  the chain order along the tree; the tree stage's 10 ps hold margin set against the correlation
  of its estimates with sign-off for the SI and the functional endpoints (6.9 and 9.0 ps needed
  for 99% of those estimated under 30 ps; runs/recovery.rst);
- the clock tree built to equal delay (doc/plan.rst, runs/clock_tree_equal.rst), with the stage
  table it comes from (`make clock-stage-table`), a probe that judges a variant on one placement,
  and `make check-clocks` reading the slew at every tree pin at every corner and mode and
  failing where one is over 60 ps (seen to fail on C4's final design with the limit tightened to
  20 ps: `make check-clocks-slew-fault`, "slew 79.4 ps at ... exceeds 20.0 ps");
- CI: `bash .ci/run` gave "ci: 5 passed, 0 failed" in 1,043 s at the release commit (a14d010),
  in 866 s at 906e50a, in 1,033 s at b03c4fa (2080c5c and the clock-tree probe record, beside
  two flow runs), in 886 s at fb86315, in 866 s at ca2a5a8, in 974 s at 6e1bfc8 (the new
  tree; beside two flow runs), in 893 s at efac958, in 870 s at 93be66f (the eco balance), in 1,144 s at 215b1b4 (the
  closing eco round; beside two flow runs) and in 1,055 s at 609aa59 (C12's records, one commit
  before release 1.1, which changes records only; beside the release's sign-off run) and in
  985 s at 1da158a (the flow of C13; beside C13) in 990 s at ee079ad (revision 2 and the Vt
stage's limit check; beside C14) and in 981 s at 0f76459 (the slice_adopt fix), in 1,112 s at ca6ab01 (beside C15) and in
927 s at 0b70790 (the limits stage; beside C16), in 893 s at 7f215fe (the skew trim; beside C19), in 1,052 s at 44bfc23 (release 2.0) and in 1,162 s at
ebb39c0 (the STATUS mend, its bench check and the documents; beside C20 and C21) and in 1,106 s at
3833a63 (C21's records), each in a fresh
clone with an empty HOME;
  with FLOW_HOME unset, `.ci/run` and every flow stage stop at once and say so.

Open (each with its figure in `signoff/pending` where it has one):
- the clock tree's own budget from the plan, which `make check-clocks` holds, misses on four
  figures in C21 (and C20): register skew 68.2 / 56.1 / 49.6 ps at SS / TT / FF (53.5 ps at SS in C19),
  over 60 ps at SS; insertion 414.4 ps at SS against 350 (394.2 ps in C19), set by the nine
  cells that every register shares; 61.6 ps of slew at `macro_clock_tap_4/Y` at SS; and SRAM
  leads outside the 20 to 80 ps window, from -6.7 ps at FF (post-memory bank 0, whose clock
  comes after the registers' mean) to 84.1 ps at SS (message macro 1), which the eco rounds'
  tap sizing could not bring in. The one-gate RTL change gave a new placement and tree; why that
  tree is later was not traced, and no tree change was tried (runs/status_mend.rst).
  `make signoff` therefore exits with an error after the sign-off run;
- the leakage target of the recovery, 0.63 mW at TT: C21 reads 1.181 mW, of which the SRAMs'
  stated leakage is 1,160.1 uW, so no standard-cell change can meet it (signoff/pending);
- the hold margins of the routed stages: the eco rounds repair with 10 ps on an extraction that
  matches sign-off, and 1,775 of C13's 2,114 hold buffers are in strings that sign-off no longer
  needs once the Vt stage has slowed the data paths (runs/scan_hold/hold_need_C13.txt); a smaller
  eco margin, removal of those buffers, and the kit's hold cells were not tried;
- the shift-mode setup at SS fell from +118.0 ps (C13) to +25.4 ps (C19) and reads +42.4 ps in
  C21; its worst path is the register crossing from the register port's captured address to the
  register file's read data (`u_reg_port.access_address[6]` to `u_reg_file.access_rdata[5]` in
  C21) under the SDC's 1.0 ns max delay; in C19 it ran through four repeaters between the register
  port and the register file, and why revision 2's placement lengthened it was not traced;
- the `limits` stage splits a net's loads into clusters of at most 12 within 30 um; on the one
  net it buffered in C19 that gave 9 buffers, some for one or two loads, and fewer were not tried;
  in C21 it buffers no net.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy, GNU make and git, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
No kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, case check, cycle model, sign-off lock, design, bench, coverage and mutants, then the flow to placement with its checks and `signoff run --early` |
| `make signoff THREADS=7` | the flow to GDS from whatever is not yet built, every sign-off check, and the project's own scripts on the final design; fails if any of them fails. runs/signoff.csv holds the figures of the clean build C21 at 8 threads (C20 at 7 threads gave the same databases), written by `SIGNOFF_FLAGS=--record`; release 2.0's `signoff run --release` compared C19 with the figures of its own commit |
| `make clock-stage-table` | the clock tree's stage table at SS on the fitted RC (runs/clock_stage_table.txt), from which the tree's settings are chosen |
| `make check-clocks` | the plan's clock-tree budget on the final design (or `CHECK_DB=`), at every corner and mode; `check-clocks-slew-fault` and `check-clocks-insertion-fault` show it failing on a tightened limit |
| `make bench` | the top-level testbench on RTL with Verilator |
| `make model-test cases cycles` | model unit tests, the case generator against the committed cases, the cycle model |
| `make synth floorplan place cts route eco eco2 eco3 limits vt final` | the flow, each stage redone only when its inputs' content changes; cts builds the tree and orders the chains along it; eco balances the clock tree again on the extracted routed design, repairs slew, setup and hold, and routes the changed nets in a session of its own; eco2 does the same once more on eco's routed result, and eco3 repairs setup by sizing only and hold, leaving the clock tree alone; limits trims the clock skew by swapping the tree cells above registers more than 55 ps before the latest to their RVT twins in place, buffers the far loads of any net still over a slew or capacitance limit, and routes the changed nets (a design with neither passes through unchanged); vt swaps LVT cells with setup slack to spare to RVT in place and stops the flow if any slew or capacitance violation is left; route and the eco rounds stop on any routing violation (`make check-route-fault`) |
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
