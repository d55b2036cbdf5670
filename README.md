# ldpc_dec

`ldpc_dec` is the reverse-reconciliation decoder of a continuous-variable QKD post-processing
chip. An octonion front end rotates each vector of eight received quadratures by the far end's
coefficients and scales it to LLRs, and a layered sum-product decoder with a table-corrected
box-plus runs a quasi-cyclic multi-edge-type LDPC code of rate 1/8 (64 core block-columns, 448
layers, 24 lanes) for 1 to 500 iterations. Core decisions and a status word leave on an
AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0 GHz with nine fakeram7 macros in an
L-shaped outline.

![placed ldpc_dec](runs/place-7_layout.png)

The picture is the placed design of run `place-7`: the five message macros in the west arm, the
24 lane bands east of them, the front end above the macros, and the posterior and degree-one
macros in the south arm. The north-east quarter is the notch for the neighbouring engine.

**The block is not signed off.** It has been synthesized and placed at full size; clock tree,
routing, GDS and the full sign-off run are the next work. What stands open is listed in
`signoff/pending` and below.

## Targets and results

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 ns, setup slack >= 0 | placed, estimate (placement parasitics, typical-only SRAM views): -13.5 ps (2 endpoints, within 2% of the period) | runs/place_scan_end.rst, run place-7 |
| register clock | 5.0 ns, asynchronous | met at placement | run place-7 |
| hold at FF | >= 0 | not yet timed with a clock tree | |
| cycles per core circulant per iteration | <= 2.4 | 2.13 (iteration_cycles 3,277 / 1,536) | bench workload run at commit c1a1471 |
| 200-iteration frame | <= 800,000 cycles | 680,339 (41,324 + 195 x 3,277) | bench workload run at commit c1a1471 |
| first posterior return per layer | <= 13 cycles | assertion holds in every bench run; 5 in the cycle model | model/cycle_model.py, rtl/dec_ctrl.sv |
| lanes | 24 to 32, nearest 48,000 cells | 24 (64,098 synthesized; 63,019 placed cells without taps) | runs/lanes.rst, run place-6 |
| utilization of the L at the floorplan | 52% | 52.0% | runs/place_head.rst |
| SLVT share of cells | <= 28% | 0% at placement | scripts/check_slvt.tcl |
| lane and shifter registers in their bands | all, after routing | all at placement; routing not done | scripts/check_slices.tcl |
| signal layers | M1 to M7 | not routed yet | |
| static IR drop per rail | <= 3% | not measured yet | |

## Status

Closed for this stage:
- the specification (doc/plan.rst), the interface (doc/interface.rst) and the review table
  (doc/design_review.rst);
- the bit-exact Python model, its test cases and the cycle model (doc/model.rst);
- the full RTL at 24 lanes and its self-checking testbench, whose runs pass on RTL, and the
  mutant bars (28 of 30 caught over all modules, 17 of 20 in control logic)
  (`signoff run signoff/ldpc_dec.toml --only lock,design,bench,mutants`);
- synthesis, the L-shaped floorplan, power grid, scan stitching, lane slices and placement,
  with the project's floorplan, scan, slice and SLVT checks and `signoff run --early` passing.

Open:
- placed setup slack: -13.5 ps on the side-stream ready flop and -8.8 ps on `s_smp_tready`,
  within 2% of the period (runs/place_scan_end.rst);
- the front end's gain-over-norm scaling leaves an error floor at 1.0 dB (doc/design_review.rst,
  R6);
- clock tree, routing, GDS, the full sign-off, coverage, hand-off views.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy, GNU make and git, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
No kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, case check, cycle model, sign-off lock, design, bench and mutants, then the flow to placement with its checks and `signoff run --early` |
| `make bench` | the top-level testbench on RTL with Verilator |
| `make model-test cases cycles` | model unit tests, the case generator against the committed cases, the cycle model |
| `make synth floorplan place` | the flow, each stage redone only when its inputs' content changes |
| `make flow-checks` | floorplan, scan, slice, SLVT and placed-design checks on the placed database |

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
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, review, model, decoder and front-end notes, test plan |
| runs/ | the run table and the records of runs that decided something |
