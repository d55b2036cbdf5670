run,id,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
flow_bringup,dev-1,place,,,,,,27281,14050,development netlist (ports and macros); flow and checks proved; no timing meaning
place_lanes,place-1,place,-1371,-463000,26,,,38383,81085,RTL e0e5342 and working tree; ripple adders; second pass skipped (GPL-0156); reset bound 1 ns
place_lanes,place-2,place,-147,-11153,30,,,38645,81642,RTL b87feb8; Kogge-Stone; registers packed into bands then timing-driven pass; worst: s_side_tvalid input paths
place_24_lanes,place-3,place,-114,-6986,32,,,36307,68956,RTL b87feb8 at 24 lanes; registers spaced at twice their width; worst: s_side_tvalid input paths
place_24_lanes,ci-1,place,,,,,,,72214,CI variant placed by wirelength; all checks and early sign-off passed; 9 min 8 s
place_head,place-4a,place,-191,-10434,27,,,36375,69370,RTL 4795537 at 24 lanes; worst: s_side_tvalid input paths and dec_ctrl broadcast
place_head,place-4b,place,-159,-11560,,0,,36377,69353,same sources rebuilt; differs by netlist buffer order; global route 12.7% usage and no overflow
place_head,ci-2,place,,,,,,,73037,CI on the RTL of fd484cf placed by wirelength; own checks pass; early sdc fails until the port entries are in signoff/ldpc_dec.toml; 11 min 35 s
place_repeatable,place-5a,place,-232,-17456,28,,,36271,67951,aliases as sorted assigns; scan_out ports merged into one net (fixed in synthesis); worst: s_side_tvalid input paths
place_repeatable,place-5b,place,-176,-13387,29,,,36285,68049,output ports buffered in synthesis; scan chains whole again; worst: s_side_tvalid input paths and dec_ctrl broadcast
place_inputs,place-6,place,-275,-3301,23,,,36300,68353,RTL 381f50e; functional worst -45 ps (port_ready); 15 scan_out paths -123 to -275 ps in impl mode
place_scan_end,place-7,place,-14,-22,31,,,36299,68335,chain ends gated with scan_en; worst: port_ready and s_smp_tready
cts_first,cts-1,cts,-21,-88,-12.5,,,38358,85762,delay-buffer trim; chains reordered by clock arrival; 8830 hold buffers; message SRAMs 11 to 34 ps late
signoff_first,route-1,final,-85,-1192,-8.4,0,0,38459,81758,detailed route 43 min to 0 markers; signoff-1 failed electrical slack clocks exceptions power record
signoff_clean,route-2,final,-58,-1172,-10.8,0,0,38468,81638,clean rebuild 110 min to GDS; signoff-2: 24 passed; slack clocks electrical failed
cts_places,cts-2,cts,-95,-20266,-73.2,,,,,route-2 placement; -obstruction_aware; same tree as route-2; legalized tree before repair
cts_places,cts-3,cts,-95,-20266,-63.9,,,,,leaf buffers moved to their loads; clk_reg skew 27.7 ps; before repair
cts_places,cts-4,cts,-132,-21707,-85.9,,,,,every buffer of both trees moved; clk skew 169.6 ps; rejected; before repair
cts_places,cts-5,cts,-121,-21976,-87.7,,,,,cts-4 with one SRAM tap repeater; tap slew 139.5 ps at TT; before repair
cts_places,cts-6,cts,-191,-22601,-75.7,,,,,three tap repeaters; message SRAMs 106 to 140 ps early; before repair
cts_places,cts-7,cts,-141,-24521,-68.0,,,,,delay buffers as tap candidates; SRAM lead 41 to 54 ps at SS; adopted; before repair
eco_first,eco-1,eco,,,,,,,,on route-2: slew 121 fixed; setup -58.4 to +5.2 ps; hold -11.8 to +5.0 ps; 604 nets unrouted; stopped in detailed routing
signoff_uninterrupted,route-3,final,-57,-986,-11.6,0,0,38468,81638,clean clone of 02a8a7e; make signoff end to end in 136 min; signoff-3: 24 passed; slack clocks electrical open
signoff_uninterrupted,route-4,route,-45,-3782,-6.9,0,0,38486,,clean clone of 03f4caf; new clock tree; 5254 hold buffers; flow's extracted figures at the final stage
eco_first,eco-2,eco,,,,,,,,route-4 repaired to +5.0 ps setup and hold; detailed routing stopped with DRT-1231
eco_first,eco-3,eco,-47,-1990,-12.7,,3433,38523,,neighbours rerouted; DRT-1231 again; whole reroute in the same session stuck at 3433 violations; signoff-4
signoff_uninterrupted,signoff-5,final,-45,-3767,-22.8,0,0,38486,,route-4 final from the routed database at d267c82; 24 passed; slack clocks electrical open
closure_first,T1,route,-52,-1300,-58.3,0,,,,clean clone of a5e2d2a; one gate level and step_select copies; 10216 hold buffers after the tree; stopped during hold repair on global routes (3046 endpoints); figures at global route
closure_first,T2,route,-78,-432,-50.8,0,,,,clean clone of f2e657c; hold margin 15 ps; 12508 hold buffers after the tree; stopped during hold repair on global routes (3310 endpoints); figures at global route
closure_first,T3,route,-190,-5762,-37.3,0,0,,85146,clean clone of 7d0a217; 14561 hold buffers after the tree; routed clean in 69 min; eco stopped on DPL-0017; figures from the extraction of the routed design
closure_first,T3-route,final,-190,-5762,-37.3,0,0,13164,85146,final stage and sign-off on T3's routed database; 24 passed; slack clocks electrical open; 392 slew pins
closure_first,T3b,eco,15.5,0,10.0,,,,,eco stage on T3's routed database with the DPL-0017 fix at 0d21a60; 499 cells left full slices; figures are the repair's own (extraction plus estimates); routing stopped on DRT-1231 in all four runs
release,R1,final,-21.4,-47.7,9.6,0,0,11770,75024,clean clone of 49678bf; own H-tree; 8002 hold buffers after the tree and 9297 in all; eco routed in its first run; sign-off FAIL on bookkeeping (electrical pending row and record) with slack (5 endpoints) and clocks (port band 59.2 ps at SS) open
release,E2,final,-0.6,-0.6,9.8,0,0,,,eco stage again on R1's routed database with a setup margin of 50 ps (not in the release build); repair read +53.0 ps; routed in its first run; signoff --only slack electrical clocks
release,E3,final,52.7,0,10.0,0,0,,,second eco round by hand on E2's routed result (8 cells touched; 66 nets routed); signoff --only slack electrical clocks: every slack and electrical item passes; port band open
release,NU2,final,19.7,0,9.8,0,0,11772,,clean clone of the release commit a14d010 run as a new checkout (make signoff THREADS=10); stage stamps equal R1's; routing differed from R1 from the route stage on; slack passes; port band 59.0 ps open; record fails against R1's figures
clock_tree_center,C1,final,51.3,0,10.0,0,0,11741,74617,clean clone of 69f0b11 (make signoff THREADS=7); H-tree nodes at the center of their sinks' box; 7707 hold buffers after the tree; eco and eco2 routed in their first runs; every sign-off check passed; the first run failed only on the slack and clocks pending rows and R1's record; port band 39.8 ps at SS
clock_tree_center,C2,final,,,,,,,,second clean clone of 69f0b11 at THREADS=7 beside C1 (make final); databases byte-identical to C1's at every stage and GDS equal but for its time stamps; make handoff on it passed its check
closure_C1,C1-record,final,51.3,0,10.0,0,0,11741,74617,signoff run --record on C1 with the slack and clocks rows removed: SIGNOFF PASS (27 passed; record not compared); figures written to runs/signoff.csv at 2f41ad9
closure_C1,C1-verify,final,51.3,0,10.0,0,0,11741,74617,make signoff THREADS=7 in C1 pulled to 2f41ad9: no stage rebuilt; SIGNOFF PASS (28 passed; record 20 of 20); make exits with an error on check-clocks (listed)
clock_tree_probe,probe-C1,cts,,,,,,,,clock-tree probe on C1's placement (estimates at SS): flow tree skew 121.4 ps and latest 492.9 ps; route_around 113.9/483.8; 12 registers a gate 107.2/481.4; 70 um segments 124.6/472.2; two levels 145.9/497.9
closure_C3,C3,final,50.4,0,10.0,0,0,11742,74650,clean clone of 6350556 (make signoff THREADS=7); placement mirrored 22128 instances where C1 mirrored 22127 and every later database differed; SIGNOFF PASS (28 passed; record 20 of 20); make exits with an error on check-clocks (listed)
closure_C3,C4,final,50.2,0,10.0,0,0,11754,74715,clean clone of 2080c5c (make signoff THREADS=7); no optimize_mirroring in placement; SIGNOFF PASS (28 passed; record 20 of 20); own checks pass but check-clocks (listed); README figures
closure_C3,C5,cts,,,,,,,,second clean clone of 2080c5c at THREADS=7 beside C4 (make cts); place and cts databases byte-identical to C4's
clock_tree_equal,probe-e,cts,,,,,,,,equal-delay tree probes e1 to e8 (estimates at SS; e1 to e6 on C4's placement with clk moved to the notch): e1/e2 balance timed without wire on resized cells' nets (invalid); e3 skew 83.5 latest 451.6; e5 regroup and second balance 72.1/429.6; e7 (ca2a5a8) 86.2/453.1 with one SRAM lead at -49.9 ps; e8 63.1/409.4
clock_tree_equal,probe-v,cts,,,,,,,,variants on a placement with clk at the notch (estimates at SS): three levels 79.2/393.9; taps direct to 32 sinks 59.5/408.1; three levels with every tap clustered 40.9/405.4; with BUFx12f repeaters 42.1/395.2 (061284f); clusters of 12 40.1/409.4
clock_tree_equal,W1,route,-7.7,-16.2,-4.37,0,,,,061284f's flow on the probes' placement at 4 threads stopped in detailed routing; tree stage 7405 hold buffers (C4 7590); global routes setup -7.70 ps hold -4.37 ps (C4 -21.66/-16.57) and 781 hold buffers (C4 1076)
clock_tree_equal,probe-v2,cts,,,,,,,,further variants on ve (estimates at SS): latest path sized up gains nothing (flat top); BUFx16f root and nodes 40.9/385.3 (branch candidate/nodes-x16f); gates of 8 registers 44.2/412.4; clk_reg port feed collapses onto one spot over the south macros (81 um wire; 69.3 ps slew)
clock_tree_equal,C6,eco2,,,,,,,,clean clone of 061284f (make signoff THREADS=7 SIGNOFF_FLAGS=--record); tree stage 7405 hold buffers; route clean at the first detailed route; eco2's setup repair stopped on RSZ-0074 (a buffering move that could not follow a net's global routes) after 106 minutes
clock_tree_equal,C7,route,-12.7,-31.7,-4.57,0,,,,clean clone of branch candidate/nodes-x16f (BUFx16f root and nodes); tree stage 7124 hold buffers; global routes setup -12.70 ps hold -4.57 ps and 780 hold buffers; stopped in detailed routing for the eco fix
clock_tree_equal,C6-eco,eco,30.1,0,9.3,,0,12014,80347,C6's first eco round's database (061284f); check-clocks: clk skew 82.5/53.2/39.9 ps at SS/TT/FF (C4 116.9/89.9/77.3) and insertion 395.7 ps (C4 459.6); four SRAM leads 80.7 to 106.7 ps and one tap slew 61.0 ps at SS; the routed-balance probe brings the SS skew to 49.8 ps with 351 smaller masters at the routed wires (not in the flow)
clock_tree_equal,eco-balance,eco,,,,,0,,,one eco round with the clock balance on C6's route database (by hand; the flow of 93be66f): 349 steps down; 406 hold buffers; routing clean; check-clocks skew 51.3/37.5/36.0 ps at SS/TT/FF; insertion 396.7 ps; slew 63.7 ps at one gate clock pin at SS; SRAM leads 16.3 ps at FF and 82.1 ps at SS
clock_tree_equal,probe-p,cts,,,,,,,,SRAM tap aim probes on the placement with clk at the notch (estimates at SS; spread/latest/worst slew/lead range): p1 aim 62 with tap drivers kept 39.7/392.8/110.2/67.2-85.0 (uncommitted state); p2 stub and four repeaters aim 70 (62a78c1) 41.7/380.7/69.3/45.9-85.2; p3 aim 80 42.5/382.5/69.3/63.4-109.0; p4 late taps cost 3x 41.3/379.2/69.3/48.5-80.3
clock_tree_equal,eco-trim,eco,,,,,0,,,one eco round of 5bf2353 on C8's route database (by hand at 4 threads; the repair read +50.8 ps setup and +10.0 ps hold on its own estimates): 180 steps up and 323 down; trim brought four SRAM leads over 80 ps at SS inside the window; 505 hold buffers; routing clean; check-clocks skew 52.8/43.1/40.9 ps at SS/TT/FF; insertion 388.3 ps; slew 60.2 ps at tap 8's SRAM pin at SS; leads 13.6 and 19.1 ps at FF
clock_tree_equal,C9,signoff,-58.8,-197.6,9.1,0,0,11843,74942,clean clone of 696edb6 (make signoff THREADS=7 SIGNOFF_FLAGS=--record; 224 min beside two other builds): SIGNOFF FAIL 27 passed; failed: slack (setup at SS -58.8 ps on lanes 0 to 7's g_post[3] gate enables after the second eco round's new buffers); check-clocks skew 45.4/39.7/38.9 ps; insertion 384.8 ps; SRAM leads 12.1 and 18.1 ps at FF and 94.5 ps at SS; slew 61.2 ps at one tap; power 66.0 mW; hold buffers 7124/780/315/172
clock_tree_equal,C10,final,-56.1,-218.3,-1.8,0,0,,,clean clone of 5bf2353 (make signoff THREADS=7 SIGNOFF_FLAGS=--record): final stage setup -56.08 ps (same enables) and hold -1.80 ps on the flow's extraction; check-clocks skew 50.2/46.5/45.4 ps; insertion 388.3 ps; SRAM leads 54.2 to 74.6 ps at SS and 13.1 to 36.2 ps at FF; slew 61.0 ps at one gate clock pin; hold buffers 7124/780/505/333
clock_tree_equal,C11,route,,,,,,,,clean clone of 62a78c1 (tap strings with a stub; aim 70 ps): stopped in detailed routing by the out-of-memory killer with three builds running; its tree stage's leads 36.1 to 82.5 ps on estimates at SS
clock_tree_equal,E4,final,51.7,0,-16.8,,0,,,"closing eco round by hand on C10's eco2 database with 29 clock cells stepped up for slew: 20 cells sized, 189 hold buffers, routing clean; final stage setup +51.71 ps and hold -16.77 ps on lanes 5 and 12"
clock_tree_equal,E5,final,51.7,0,9.9,,0,,,"closing eco round of 215b1b4 by hand on C10's eco2 database: 20 cells sized, 158 hold buffers, routing clean; signoff --only slack,electrical,clocks: 42/42, 13/13 and 16/16 passed (setup +51.7/+155.7/+204.9 ps, hold +22.8/+15.2/+9.9 ps); check-clocks as C10 (insertion 388.3 ps, leads 13.1 and 18.6 ps at FF, slew 61.1 ps)"
clock_tree_equal,C10-signoff,signoff,-56.1,-218.3,-1.8,0,0,11873,75294,C10's sign-off: SIGNOFF FAIL 27 passed; failed: slack (setup at SS -56.1 ps on lane 0's g_post[3] enable; hold at FF -1.8 ps on lane 12's SI pins); power 66.1 mW (17.6 without the SRAMs' stated part); hold buffers 8742 in all
clock_tree_equal,C12,signoff,51.7,0,9.9,0,0,11885,75452,clean clone of eeb6e53 (flow of 215b1b4 with the closing eco round; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 220 min alone): SIGNOFF PASS 28 passed; databases byte-identical to C10 up to eco2 and to E5 after; setup +51.7/+155.7/+204.9 ps and hold +22.8/+15.2/+9.9 ps; port band 16.2 ps at SS; check-clocks skew 50.3/46.5/45.4 ps and fails insertion 388.3 ps and SRAM leads 13.1 and 18.6 ps at FF and slew 61.1 ps; hold buffers 7124/780/505/333/158 (8900); power 66.1 mW (17.6 without the SRAMs' stated part); release 1.1
recovery,scan-probe,cts,,,,,,,,"SI hold on C12's cts/tree.odb on placement estimates (runs/scan_hold/scan_probe.tcl): SI pins under 10 ps 4935 with C12's order, 1155 and 602 for two earlier forms ordering clusters by arrival, 249 along the tree; SI net HPWL 116596 and 116666 um"
recovery,cts1,cts,3.5,0,9.9,,,37156,,"tree stage of 1da158a on C12's placed database at 7 threads: same tree as C12, 658 hold endpoints and 1770 hold buffers (C12 5357 and 7124); database byte-identical to C13's"
recovery,hold-need,final,,,,,,,,"C12's final database on its extraction (runs/scan_hold/hold_need.tcl): 6045 of 8900 hold buffers in strings that sign-off does not need at 0 ps, 1149 with 10 ps kept; tree stage 4704 and 909 of 7124"
recovery,vt1,vt,20.1,0,10.1,,,,,"Vt recovery stage by hand on C12's eco3 database at 4 threads: 55959 of 58687 candidate LVT cells to RVT, setup 51.75 to 20.05 ps, hold 9.91 to 10.08 ps, no slew or capacitance violation; standard-cell leakage by Liberty value 104.7 to 22.8 uW; netsim-scan passed"
recovery,C13,signoff,20.2,0,10.4,0,0,11393,68675,"clean clone of 1da158a (chains along the tree, Vt recovery stage; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 228 min): SIGNOFF PASS 28 passed; place and cts databases byte-identical to C12's and cts1's; hold buffers 1770/111/154/40/39 (2114), SI pins fed 426; 55908 cells to RVT; setup +20.2/+142.5/+201.1 ps and hold +20.1/+18.0/+10.4 ps; power 65.4 mW (16.9 without the SRAMs' stated part), leakage 1.179 mW (18.7 uW standard cells); check-clocks skew 58.5/47.6/43.8 ps, SRAM leads within window, fails insertion 396.9 ps and slew 66.7 ps; release 1.2"
frontend,C14,signoff,20.0,0,10.1,0,0,11455,69404,"clean clone of ea7251d (revision 2 of the front end; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 234 min): SIGNOFF FAIL 27 passed, failed clocks (port skew 112/126/133 ps at SS/TT/FF, 302 ps clock slew at TT, at the 12 registers of u_fe_gate.u_icg, which the tree legalization took 140 um back into lane band 20's region); setup +20.0/+145.5/+205.4 ps, hold +29.6/+18.2/+10.1 ps, shift setup +23.5 ps; hold buffers 2339/94/168/62/49 (2712), SI pins fed 447; 55951 cells to RVT; power 65.5 mW (17.0 without the SRAMs' stated part), leakage 1.181 mW (21.0 uW standard cells); check-clocks skew 168.5 ps, insertion 496.3 ps, slew 314.9 ps"
frontend,cts-fix,cts,-218.2,-12081.8,-87.4,,,,,"tree stage by hand at 4 threads on C14's place database with slice_adopt releasing cells outside the bands (0f76459): front-end gate stays at (7.9, 189.5) in no group; legalizer's largest move 36.1 um (C14 190.5); check-clocks on placement estimates skew 56.6/61.2 ps at SS/FF, insertion 396.8 ps (C14 373.8/331.6 and 714.0); 2122 hold buffers"
frontend,C15,signoff,20.1,0,10.5,0,0,11438,69132,"clean clone of 93938c5 (revision 2 with slice_adopt fix; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 235 min): SIGNOFF FAIL 27 passed, failed electrical (8 pins of net10449, a 38-load enable net that eco repair_design gave up on, at up to 0.3928/0.4011 ns slew at SS/FF against 0.32); clocks pass (port skew 30.8/16.5/18.3 ps); front-end gate at (7.9, 189.5); setup +20.1/+149.9/+205.0 ps, hold +29.7/+19.1/+10.5 ps, shift setup +25.4 ps at SS; hold buffers 2055/136/135/94/16 (2436), 417 on SI; SLVT 192; leakage 1.180 mW, 19.8 uW standard cells; check-clocks skew 62.2/54.4/51.2 ps, insertion 394.2 ps, slew 78.2 ps (runs/frontend_rev2.rst)"
frontend,limits-trial,limits,39.2,,10.0,,0,,,"limit repair stage (flow/ldpc_dec/limits.tcl) by hand at 4 threads on C15's eco3 database: 16 pins over the slew limit on 1 net, 9 buffers, 12 nets rerouted clean; then 0 slew and 0 capacitance violations on extraction, setup +39.18 ps and hold +10.01 ps before vt"
frontend,C16,signoff,20.1,0,10.5,0,0,11439,69141,"fresh clone of 79b4158 (limits stage, Vt stop) with its build folder seeded with C15's synthesis to eco3 (make found them unchanged by content and began at limits; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 79 min); not a clean build: SIGNOFF PASS 28 passed; limits: 9 buffers on net10449, 12 nets rerouted clean; worst slew 0.2996 ns at SS (limit 0.32); setup +20.1/+150.4/+204.6 ps, hold +29.7/+19.1/+10.5 ps, shift setup +25.5 ps; 2436 hold buffers, 417 on SI; SLVT 192; leakage 1.180 mW, 19.8 uW standard cells; check-clocks skew 62.1 ps at SS, insertion 394.2 ps, slew 78.2 ps (C15's tree)"
frontend,C17,route,,,,,,,,"clean clone of 85a88ac (make signoff THREADS=7 SIGNOFF_FLAGS=--record), stopped by hand in its route stage once the skew trim (9e86fdc) was committed, since it could not meet the skew; its floorplan and place databases are byte-identical to C15's"
frontend,trim-probe,final,,,,,,,,"clock skew trim of 9e86fdc run by hand on C16's final database at SS alone (OpenSTA, no routing): 5 BUFx2 cells swapped to RVT, earliest register 332.0 -> 339.3 ps, latest 394.2 ps, skew 54.9 ps; runs/frontend_rev2/register_arrivals.tcl on C16: 62.1/51.2 ps at SS/FF, 8 registers within 5 ps of the earliest; clkbuf_clk_H3_59_3 (BUFx24) slew 37.9 ps at its output, 50.2-78.2 ps at its 16 gate clones (8.16 fF wire)"
frontend,C18,signoff,20.1,0,10.5,0,0,11439,69143,"fresh clone of 9e86fdc (skew trim in the limits stage) with its build folder seeded with C15's synthesis to eco3 (make began at limits; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 87 min); not a clean build: SIGNOFF PASS 28 passed; trim 6 BUFx2 swaps to RVT, 53.6 ps on the stage's extraction; limits 9 buffers on net10449, 16 nets rerouted clean; setup +20.1/+151.4/+204.4 ps, hold +29.7/+19.1/+10.5 ps, shift setup +25.5 ps; SLVT 192; leakage 1.180 mW, 19.8 uW standard cells; check-clocks skew 53.5/48.6/48.2 ps, insertion 394.2 ps, slew 78.2 ps, SRAM leads at FF from 15.5 ps"
frontend,C19,signoff,20.1,0,10.5,0,0,11439,69143,"clean clone of 9e86fdc (skew trim in the limits stage; make signoff THREADS=7 SIGNOFF_FLAGS=--record; 243 min): SIGNOFF PASS 28 passed; databases byte-identical to C15's up to eco3 and to C18's from limits to final; setup +20.1/+151.4/+204.4 ps, hold +29.7/+19.1/+10.5 ps, shift setup +25.4 ps; 2438 hold buffers, 417 on SI; SLVT 192; leakage 1.180 mW, 19.8 uW standard cells; check-clocks skew 53.5/48.6/48.2 ps, insertion 394.2 ps, slew 78.2 ps; make handoff 13 views passed; signoff run --release: SIGNOFF PASS 29 passed, record 20 of 20; release 2.0"
status,C20,signoff,,,,,,,,"clean clone of cdfcd06 (STATUS mend 984630d; make signoff THREADS=7 SIGNOFF_FLAGS=--record, from 23:09): databases byte-identical to C21's from placement to final; SIGNOFF PASS 28 passed (281 min); a first start from 984630d was stopped in placement"
status,C21,signoff,20.0,0,10.6,0,0,11488,69645,"clean clone of cdfcd06 (STATUS mend 984630d; make signoff THREADS=8 SIGNOFF_FLAGS=--record; 264 min, beside C20): SIGNOFF PASS 28 passed; setup +20.0/+144.1/+202.3 ps, hold +26.6/+16.0/+10.6 ps, shift setup +42.4 ps; 2724 hold buffers, 455 on SI; SLVT 248; leakage 1.181 mW, 20.5 uW standard cells; check-clocks fails: skew 68.2/56.1/49.6 ps, insertion 414.4 ps, slew 61.6 ps, SRAM leads -6.7 to 84.1 ps; make handoff 13 views passed; no release run"
