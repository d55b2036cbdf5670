# ldpc_dec

`ldpc_dec` is the reverse-reconciliation decoder of a continuous-variable QKD post-processing
chip. An octonion front end rotates each vector of eight received quadratures by the far end's
coefficients and scales it to LLRs, and a layered sum-product decoder with a table-corrected
box-plus runs a quasi-cyclic multi-edge-type LDPC code of rate 1/8 (64 core block-columns, 448
layers, 24 lanes) for 1 to 500 iterations. Core decisions and a status word leave on an
AXI4-Stream port. The block is hardened flat on ASAP7 at 1.0 GHz with nine fakeram7 macros in an
L-shaped outline.

![routed ldpc_dec](runs/R1_layout.png)

The picture is the routed design of run `R1` before fill, with its cells drawn by kind: the five
message macros in the west arm, the 24 lane bands east of them, the front end above the macros,
and the posterior and degree-one macros in the south arm. The north-east quarter is the notch
for the neighbouring engine. runs/R1_density.png shows the cell density.

**Release 1.0 is made, and the block is not signed off.** Release 1.0 is the commit tagged
`v1.0`. Its figures come from run `R1`, a clean build of 49678bf (`make signoff THREADS=10` in a
fresh clone with an empty build folder, 110 minutes); no flow input changed between 49678bf and
the release. Sign-off gave SIGNOFF FAIL: 24 checks pass, setup at SS misses by 21.4 ps on 5
endpoints, the sample input registers lie 59.2 ps from the clock's mean at SS against a port
band of 50 ps, and two failures were bookkeeping (a pending row with nothing left to hold, and
the record of the previous run), both since set right. `signoff run signoff/ldpc_dec.toml
--release` on R1 with the release's pending list and record gave "SIGNOFF FAIL ldpc_dec (not
signed off): 26 passed; failed: slack, clocks", since the release bars count the two open items
as failures. What is open is listed in `signoff/pending` with its figure, and below
(runs/release.rst). The RTL was frozen at 381f50e and changed once since, at 520d5a0, for two
reasons quoted from sign-off reports (runs/rtl_freeze.rst, doc/decoder.rst).

## Targets and results

Figures are from run `R1` at 49678bf unless the row says otherwise. Figures that involve the
fakeram macros rest on their typical-only timing views and are estimates.

| target | limit | measured | where |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 1.0 ns, setup slack >= 0 | -21.4 ps at SS on 5 of 32,541 endpoints (the enables of lanes 0 to 5's `g_post[3]` clock gates); +136 ps at TT, +183 ps at FF; shift passes | sign-off slack, runs/release.rst |
| hold | >= 0 at every corner | +19.2 ps at SS, +14.1 ps at TT, +9.6 ps at FF | sign-off slack |
| register clock | 5.0 ns, asynchronous | met; every crossing has its scheme (crossings, 8 of 8 items) | sign-off crossings |
| cycles per core circulant per iteration | <= 2.4 | 2.13 (iteration_cycles 3,277 / 1,536) | bench workload run, sign-off goals |
| 200-iteration frame | <= 800,000 cycles | 680,339 (41,324 + 195 x 3,277) | bench workload run (5 iterations), sign-off goals |
| first posterior return per layer | <= 13 cycles | assertion holds in every bench run; 5 in the cycle model | model/cycle_model.py, rtl/dec_ctrl.sv |
| lanes | 24 to 32, nearest 48,000 cells | 24 (63,535 synthesized standard cells) | runs/lanes.rst, doc/decoder.rst |
| outline | die at most 98,300 um2 | 98,285 um2 (356.184 x 275.940 um), held at the frozen netlist's L | sign-off goals |
| utilization of the L | 52% at the floorplan | 52.1% at the floorplan (an L core of 69,674 um2 against 69,831 um2 for 52%), 53.9% on the final design | floorplan report, scripts/check_floorplan.tcl |
| SLVT share of cells | <= 28% | 0.1% (98 of 75,024 cells) | scripts/check_slvt.tcl |
| lane and shifter registers in their bands | all, after routing | all 10,152 | scripts/check_slices.tcl |
| signal layers | M1 to M7 | M2 to M7 used, nothing above | sign-off routing |
| DRC, routing markers | 0 | 0 DRC violations, 0 router markers | sign-off drc, routing |
| static IR drop per rail | <= 3% | 2.32% (16.2 mV) at 66.5 mW; an estimate, since 48.5 mW of it is the SRAMs' stated power | sign-off ir, power |
| slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (worst 0.256 ns against 0.32, 17.6 fF against 23.04) | sign-off electrical |
| coverage | >= 90% of lines and branches | 100% and 100% | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| clock tree | the plan's budget: skew 60 ps, insertion 350 ps at SS, slew 60 ps at TT; sign-off's port band 50 ps | clk skew 119 ps and insertion 413 ps at SS (own check); port band 59.2 ps at SS on 71 of 402 port registers, 47.8 ps at TT, 41.9 ps at FF; clock-pin slew 53 ps at TT | make check-clocks, sign-off clocks, runs/clock_tree_own.rst |
| scan | every chain shifts | 16 chains (15 of 997 flops, one of 87) shift in gate-level simulation | make netsim-scan, runs/release.rst |

## Status

Closed:
- the specification (doc/plan.rst), the interface (doc/interface.rst) and the review table
  (doc/design_review.rst);
- the bit-exact Python model, its test cases and the cycle model (doc/model.rst);
- the RTL at 24 lanes with every lane register behind one clock gate and a step-select copy in
  each lane, its self-checking testbench, 100% line and branch coverage and the mutant bars, and
  proofs that the five surviving mutants change no output;
- the flow from synthesis to GDS on committed files, with the outline held at 98,285 um2, the
  wire RC fitted to an extraction (runs/correlation.rst), a clock tree of our own
  (runs/clock_tree_own.rst), a scan-enable tree planned from the floorplan (runs/test_tree.rst),
  and an eco stage that repairs on the extraction and routes in a session of its own, rerouting
  the nets whose wires end beside every access point of a pin (runs/eco_route.rst); route and
  eco stop on any routing violation;
- a clean build through every stage and sign-off (`R1`, runs/release.rst); hold, slew,
  capacitance and clock-pin slew pass at every corner;
- the project's own checks on the final design (`make signoff-own`): slices, SLVT, utilization,
  chains traced and shifted in gate-level simulation and a four-state reset pass; the two
  simulations needed the models of the larger clock gates, added after R1 (runs/release.rst);
- the hand-off views and their check (`make handoff`, doc/handoff.rst), and the integration
  notes (doc/integration.rst) with their tables generated from `R1`;
- CI: `bash .ci/run` gave "ci: 5 passed, 0 failed" in 1,005 s at 5120b99 and in 1,043 s at the
  release commit (a14d010), each in a fresh clone with an empty HOME.

Open (each with its figure in `signoff/pending`):
- setup at SS, -21.4 ps on 5 endpoints, after the eco stage's routing took 39 ps from what its
  repair had read; after release 1.0, a 50 ps eco margin and a second eco round on R1's routed
  database closed it (E3: +52.7 ps at SS, hold +10.0 ps at FF), and the flow now runs that round
  as the stage eco2, which no clean build has run yet (runs/release.rst);
- the port band at SS, 59.2 ps against 50, on the sample input registers at the end of the
  H-tree's branch to the front end;
- the clock tree's own budget (skew 119 ps, insertion 413 ps at SS);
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
| `make synth floorplan place cts route eco eco2 final` | the flow, each stage redone only when its inputs' content changes; eco repairs slew, setup and hold on the extracted routed design and routes the changed nets in a session of its own, and eco2 does the same once more on eco's routed result; route, eco and eco2 stop on any routing violation (`make check-route-fault`) |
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
