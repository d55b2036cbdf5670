# ldpc_dec

`ldpc_dec` is the reverse-reconciliation decoder of a continuous-variable QKD post-processing
chip. An octonion front end rotates each vector of eight received quadratures by the far end's
coefficients and scales it to LLRs, and a layered sum-product decoder with a table-corrected
box-plus runs a quasi-cyclic multi-edge-type LDPC code of rate 1/8 (64 core block-columns, 448
layers, 24 lanes) for 1 to 500 iterations. Core decisions and a status word leave on an
AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0 GHz with nine fakeram7 macros in an
L-shaped outline.

![routed ldpc_dec](runs/route-4_layout.png)

The picture is the routed design of run `route-4`, with its cells drawn by kind: the five
message macros in the west arm, the 24 lane bands east of them, the front end above the
macros, and the posterior and degree-one macros in the south arm. The north-east quarter is
the notch for the neighbouring engine.

**The block is not signed off.** `make signoff` has run end to end, without a stop, on a clean
checkout of 02a8a7e (`signoff-3`: 24 checks pass; slack, clocks and electrical fail). The flow
now holds a new clock tree, whose sign-off run is `signoff-5` (the same 24 pass and the same
three fail), taken on the routed design of a clean run of that tree rather than from an empty
build folder (runs/signoff_uninterrupted.rst). What failed is listed in `signoff/pending` with
its figure, and below. The RTL is frozen at commit 381f50e (runs/rtl_freeze.rst): from here an
RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures that involve the fakeram macros rest on their typical-only timing views and are
estimates.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 ns, setup slack >= 0 | -45 ps at SS on 249 endpoints (dec_ctrl's step select into the lanes' extrinsic box-plus); +137 ps at TT, +191 ps at FF | runs/signoff_uninterrupted.rst, run signoff-5 |
| hold | >= 0 at every corner | -22.8 ps at SS, -17.7 ps at TT, -13.5 ps at FF (19 endpoints), worst on scan input ports | run signoff-5 |
| register clock | 5.0 ns, asynchronous | met; every crossing has its scheme (crossings, 8 of 8 items) | run signoff-5 |
| cycles per core circulant per iteration | <= 2.4 | 2.13 (iteration_cycles 3,277 / 1,536) | bench workload run, sign-off goals |
| 200-iteration frame | <= 800,000 cycles | 680,339 (41,324 + 195 x 3,277) | bench workload run, sign-off goals |
| first posterior return per layer | <= 13 cycles | assertion holds in every bench run; 5 in the cycle model | model/cycle_model.py, rtl/dec_ctrl.sv |
| lanes | 24 to 32, nearest 48,000 cells | 24 (63,282 synthesized standard cells) | runs/lanes.rst, runs/rtl_freeze.rst |
| utilization of the L | 52% at the floorplan | 52.0% at the floorplan, 55.2% on the final design | scripts/check_floorplan.tcl, run signoff-5 |
| SLVT share of cells | <= 28% | 0.5% (381 of 81,801 cells) | scripts/check_slvt.tcl, run signoff-5 |
| lane and shifter registers in their bands | all, after routing | all 9,816 | scripts/check_slices.tcl, run signoff-5 |
| signal layers | M1 to M7 | M2 to M7 used, nothing above | sign-off routing |
| DRC, routing markers | 0 | 0 DRC violations (the deck on 202 of 1,008 windows), 0 router markers | run signoff-5 |
| static IR drop per rail | <= 3% | 2.26% (15.8 mV) at 63.6 mW, fed at 56 VDD and 59 VSS points on the M9 pins; an estimate, since 48.5 mW of it is the SRAMs' stated power | run signoff-5 |
| coverage | >= 90% of lines and branches | 100% and 100% (985 lines, 447 branches) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| clock tree | skew and SRAM lead of the plan, clock slew 60 ps at TT | clk skew 105 ps (sign-off), 112.9 ps at SS (own check); SRAM lead 22 to 73 ps over the corners against 50 +- 30; clock-pin slew 63.5 ps at TT on 2 clk_reg flops; 11 port registers up to 64 ps from their mean against 50 | run signoff-5, make check-clocks |

## Status

Closed:
- the specification (doc/plan.rst), the interface (doc/interface.rst) and the review table
  (doc/design_review.rst);
- the bit-exact Python model, its test cases and the cycle model (doc/model.rst);
- the full RTL at 24 lanes, frozen, with its self-checking testbench, 100% line and branch
  coverage and the mutant bars, and proofs that three of the five surviving mutants are
  equivalent;
- the flow from synthesis to GDS: L-shaped floorplan, power grid with M9 supply pins, scan
  stitched by location and reordered by clock arrival after the tree, lane slices, placement,
  the clock tree with its trim, buffer places and SRAM tap strings, setup and hold repair,
  global and detailed routing, fill, and the GDS merged by KLayout (fakeram macros as black boxes);
- the project's own checks on the final design: slices, SLVT, utilization, scan chains traced
  and shifted in gate-level simulation, a four-state reset run (`make signoff-own`);
- the hand-off views (`make handoff`, doc/handoff.rst), written once from the final database of
  route-4 and passed by their own check.

Open (each with its figure in `signoff/pending`):
- setup at SS (-45 ps) and hold at every corner (-22.8 ps at SS) after routing. The eco
  stage repairs both on the extracted routed design, but its detailed routing stopped on a
  pin without access and a whole reroute did not converge, so it is not in the chain
  (runs/eco_first.rst);
- slew over the 0.32 ns limit on 304 pins at SS, mostly scan-enable pins in the lanes;
- the clock tree: clk register skew 113 ps at SS, 11 port registers outside the 50 ps band,
  and 63.5 to 68.4 ps of clock slew at TT on a few pins against 60;
- mutants 103 and 108 are not settled by proof (`make mutant-proofs`, doc/verification.rst);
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
| `make signoff` | the flow to GDS from whatever is not yet built, every sign-off check, and the project's own scripts on the final design; fails if any of them fails |
| `make bench` | the top-level testbench on RTL with Verilator |
| `make model-test cases cycles` | model unit tests, the case generator against the committed cases, the cycle model |
| `make synth floorplan place cts route eco final` | the flow, each stage redone only when its inputs' content changes; eco repairs slew, setup and hold on the extracted routed design |
| `make signoff-own` | slices, SLVT, utilization, chains, scan shift, four-state reset and clock tree on the final design |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC in build/handoff |
| `make flow-checks` | floorplan, scan, slice, SLVT and placed-design checks on the placed database |
| `make mutant-proofs` | equivalence proofs of the mutants that the bench does not catch (fails while two are unsettled) |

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
