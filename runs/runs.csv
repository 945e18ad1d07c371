run,commit,netlist,stage,core_clk_wns_ns,core_clk_tns_ns,hold_ns,overflow,drc,placed_cells,design_area_um2,cell_area_um2,record
P1,uncommitted,HYPOTHESES=16 first netlist (26000 cells),8_detail_place,-0.874,-9.75,not run,not run,not run,,,,placement-timing.rst
P2,uncommitted,HYPOTHESES=16 after the RTL timing changes,8_detail_place,0.428,0.000,not run,not run,not run,44488,,,placement-timing.rst
P3,1197c77,HYPOTHESES=5,8_detail_place,0.263,0.000,not run,not run,not run,37220,2379677,,hypotheses.rst
P3-h6,1197c77 with HYPOTHESES=6,HYPOTHESES=6,8_detail_place,0.120,0.000,not run,not run,not run,38038,,,hypotheses.rst
P3-h8,1197c77 with HYPOTHESES=8,HYPOTHESES=8,8_detail_place,1.081,0.000,not run,not run,not run,39449,,,hypotheses.rst
R1,dbf015a,HYPOTHESES=5 (RTL of eb39e59),13_fill + GDS,2.405,0.000,0.101,0,0,38605,,,route-first.rst
F1,dbf015a,HYPOTHESES=5,whole sign-off,2.449,0.000,0.098,0,12 npc.2,40500,,,signoff-first.rst
F2,42b8d45,HYPOTHESES=5,whole sign-off (PASS),2.313,0.000,0.108,0,0,40594,,,signoff-pass.rst
FS-columns-1,4e479d8 with study settings,HYPOTHESES=5 (28225 cells),8_detail_place + route probe,0.509,0.000,not run,7618,not run,38606,,,floorplan-study.rst
FS-rows-1,4e479d8 with study settings,HYPOTHESES=5 (28225 cells),8_detail_place + route probe,-0.332,-0.332,not run,21,not run,39432,,,floorplan-study.rst
FS-columns,4e479d8 with study settings,HYPOTHESES=5 (28225 cells),14_eco,2.235,0.000,0.090,0,0,34002,,,floorplan-study.rst
FS-rows,4e479d8 with study settings,HYPOTHESES=5 (28225 cells),14_eco,1.775,0.000,0.111,21,0,34307,,,floorplan-study.rst
H5,5380ee3,HYPOTHESES=5,8_detail_place,0.074,0.000,not run,not run,not run,32494,,,hypotheses.rst
H9,5380ee3 with HYPOTHESES=9,HYPOTHESES=9,8_detail_place,0.096,0.000,not run,not run,not run,34959,,,hypotheses.rst
H10,5380ee3 with HYPOTHESES=10,HYPOTHESES=10,8_detail_place,-0.054,-0.054,not run,not run,not run,37099,,,hypotheses.rst
H11,5380ee3 with HYPOTHESES=11,HYPOTHESES=11,8_detail_place,-0.014,-0.014,not run,not run,not run,37677,,,hypotheses.rst
H12,5380ee3 with HYPOTHESES=12,HYPOTHESES=12,8_detail_place,-0.756,-12.450,not run,not run,not run,38281,,,hypotheses.rst
G1,5f60fa7,HYPOTHESES=10,whole sign-off --record (FAIL: ir feed points of the old outline; drc 3 npc.2),1.731,0.000,0.096,0,3 npc.2,37099,,,signoff-45.rst
G2,63560e1,HYPOTHESES=10,whole sign-off --record (stopped after electrical failed),1.753,0.000,0.092,0,not run,37099,,,signoff-45.rst
G3,13cfcf7,HYPOTHESES=10,whole sign-off --record (PASS),1.754,0.000,0.092,0,0,37099,,,signoff-45.rst
REL1,bbb5425,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--release from a clean checkout (PASS),1.754,0.000,0.092,0,0,37099,,,release-1.0.rst
REL1-R,d9ccb02,HYPOTHESES=10,sign-off parasitics slack electrical power (PARTIAL; rebuild of REL1),1.754,0.000,0.092,not run,not run,37099,,,recovery.rst
CAL1-R,f460a88 with max_wire_length 0,HYPOTHESES=10,sign-off parasitics (PARTIAL; wire calibration),not run,not run,not run,not run,not run,37099,,,recovery.rst
C3,uncommitted (read registers in the centre taps),HYPOTHESES=10,sign-off parasitics slack clocks electrical power (FAIL electrical),0.984,0.000,0.086,not run,not run,,,,recovery.rst
C5,ffeb339,HYPOTHESES=10,sign-off parasitics slack clocks electrical power (PARTIAL),0.994,0.000,0.084,not run,not run,,,,recovery.rst
S1,ffeb339 with setup_margin 0.25,HYPOTHESES=10,sign-off slack electrical power (PARTIAL),0.698,0.000,0.087,not run,not run,,,,recovery.rst
C6,3a8a13e with clock_mean_arrival 3.21 (ungated memories),HYPOTHESES=10,sign-off parasitics slack clocks electrical power (PARTIAL),0.744,0.000,0.087,not run,not run,,,,recovery.rst
I3,gated memories (content of 8a6700e),HYPOTHESES=10,sign-off parasitics slack clocks electrical power (PARTIAL),0.288,0.000,0.087,not run,not run,32108,,,recovery.rst
REC11,5d1a062,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--record (PASS),0.288,0.000,0.087,0,0,32108,,,release-1.1.rst
REL11,357e276,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--release from a clean checkout (PASS),0.288,0.000,0.087,0,0,32108,,,release-1.1.rst
ABS1,1e49a0b,HYPOTHESES=10,make gds handoff; flow 14_eco report (GDS byte for byte that of REL11; abstract with pin cut-outs),0.375,0.000,0.086,not run,not run,33501,,504645,area-1.2.rst
AR1,uncommitted (power_recovery 100),HYPOTHESES=10,10_repair on ABS1 clock tree,0.553,0.000,0.120,not run,not run,34280,,497148,area-1.2.rst
AR2,uncommitted (recovery_slack 0.75),HYPOTHESES=10,10_repair on ABS1 clock tree,0.240,0.000,0.120,not run,not run,33307,,456542,area-1.2.rst
AR3,38f28e8,HYPOTHESES=10,make gds handoff; sign-off slack electrical (PARTIAL; PASS both),0.321,0.000,0.079,not run,not run,33556,,459362,area-1.2.rst
I5,46a7384,HYPOTHESES=10,make gds handoff; whole sign-off (FAIL: rebuilt before the views were copied; record),0.420,0.000,0.078,0,0,34216,,475495,release-1.2.rst
REC12,d1a78bc,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--record (PASS; checks 14 of 14),0.420,0.000,0.078,0,0,34216,,475495,release-1.2.rst
REL12,4eb9a8c,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--release from a clean checkout (PASS; checks 14 of 14),0.420,0.000,0.078,0,0,34216,,475495,release-1.2.rst
ECO-M3,uncommitted (spare gates only),release 1.2 layout + loop change,eco on 14_eco; sign-off subset (FAIL: electrical 269 slew pins),0.335,0.000,0.078,not run,0,34216,,,eco-1.3.rst
ECO-A1,0e5ba97,release 1.2 layout + loop change,eco on 14_eco with 100 new cells; sign-off subset (PASS but goals of the bench),0.417,0.000,0.078,not run,0,34316,,476210,eco-1.3.rst
REC13,b801508,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--record (ppmrx PASS; ppmrx_eco OPEN: bench coverage mutants gatesim; checks 14 and 7),0.417,0.000,0.078,0,0,34316,,476210,signoff-1.3.rst
REC14,b4db64f,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--record (ppmrx PASS; ppmrx_eco PASS; checks 14 and 7),0.354,0.000,0.078,0,0,35098,,483825,signoff-1.3.rst
REL13,b4b88dc,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--release from a clean checkout (ppmrx PASS; ppmrx_eco PASS; checks 14 and 7; lock not applicable there and passed alone),0.354,0.000,0.078,0,0,35098,,483825,release-1.3.rst
REC20,uncommitted (the first layout of release 2.0),HYPOTHESES=10,signoff run --record (FAIL: crossings and drc; checks 14 of 15 with spare-reach failing),0.157,0.000,0.070,1 track,1,35917,,481963,release-2.0.rst
REC21,b9bc7e2,HYPOTHESES=10,make signoff layout with signoff run --record (PASS; checks as in release-2.0.rst),0.240,0.000,0.062,1 track,0,35799,,480525,release-2.0.rst
REL20,66e7702,HYPOTHESES=10,make signoff SIGNOFF_FLAGS=--release from a clean checkout (PASS 31; checks 15 of 16 with spare-reach failing),0.240,0.000,0.062,1 track,0,35799,,480525,release-2.0.rst
TR21,2067d5f,HYPOTHESES=10,make eco-layout ECO_CHANGE=eco/trial.tcl on REL20's layout; signoff run --only slack and electrical (PASS),0.240,0.000,0.053,not run,not run,35799,,480525,eco-2.1.rst
S30,uncommitted (two tiers; gate enables on ties),release 2.0 netlist,make route; signoff --only constrained clocks slack (FAIL constrained: 61 unconstrained scan inputs),0.397,0.000,0.042,0,0,36080,,482248,spare-cells.rst
S31,95bd026,release 2.0 netlist,make route; spare-reach; signoff --only constrained clocks slack electrical (PASS),0.286,0.000,0.013,0,0,35754,,481519,spare-cells.rst
W30,uncommitted (release 3.0 RTL on the flow of that hour),release 3.0 netlist (31159 cells),make route (core_clk -0.557 at ss),-0.557,-3.501,0.046,0,0,37025,,492784,area-3.0.rst
R30-7,uncommitted (take-back fix; hold cells),release 3.0 netlist,make route from 10_repair,0.733,0.000,0.050,0,0,37002,,,area-3.0.rst
REC30,0b9e3c2,release 3.0 netlist,make signoff SIGNOFF_FLAGS=--record (FAIL: enable nets named as their flops; slew; clock slew; checks: clock-targets),0.684,0.000,0.061,0,0,36844,,493361,signoff-3.0.rst
C31,67be109,release 3.0 netlist,make gds handoff in build/flow31 (not signed off),0.671,0.000,0.041,0,0,36847,,493426,signoff-3.0.rst
C32,4368cd3,release 3.0 netlist,make gds handoff in build/flow32; signoff run --record (PASS 30); spare-reach FAIL (change tier lanes 2 and 3),0.709,0.000,0.046,0,0,36863,,493003,signoff-3.0.rst
TR32,4368cd3,release 3.0 netlist,make eco-trial-plan (lanes 0 and 1 and the loop) and eco-layout on C32; signoff --only slack electrical (PASS),0.092,0.000,0.046,not run,not run,36863,,,spare-trial-3.0.rst
B34,9a241fa,RTL (bench only),signoff run --only lock design bench at the turn bound of 2 (PASS 20 of 20),,,,,,,,,signoff-3.0.rst
L1,779ec72,mended sources joined,make gds handoff; setup missed at lane 0's verify tests and the frame window,-0.750,-3.630,0.269,0,0,37863,,507957,signoff-3.0.rst
L2,1c41bdc,split verify tests and frame gap,stopped after detailed route,-0.898,-5.709,0.273,0,not run,38671,,517664,signoff-3.0.rst
L3,6e55afb,verify multicycle and place steps side by side,make gds handoff; group read paths missed,-4.370,-290.391,0.327,0,0,39819,,524212,signoff-3.0.rst
C33,3e59d6c,read and leave taken off the place a cycle late,make gds handoff,-0.091,-0.174,0.319,0,0,39148,,518809,signoff-3.0.rst
C34,5305112,place steps formed from the place alone,global route overflowed (5065 gcell edges),not reached,not reached,not reached,5065,not run,,,,signoff-3.0.rst
C35,712cf1b,read and leave taken off the place a cycle late (C33's sources),make gds handoff with the ECO stage's setup round and three more slew rounds; signoff run --record (PASS 30); make checks 14 passed 3 failed (check-layout outline spare-reach),0.042,0.000,0.046,0,0,39148,,518823,signoff-3.0.rst
C36,31e34c8,sign rules (db6764c),make gds handoff with the ECO stage run three times; signoff run --record FAIL (28 passed; electrical: 7 clock pins at 0.539 ns; rebuilt); make checks 15 passed 2 failed (outline spare-reach),0.452,0.000,0.049,0,0,39734,,521226,signoff-3.0.rst
C37,c3ce32d,sign rules (db6764c),make gds handoff from the tree step; signoff run --only lock rebuilt parasitics electrical slack clocks passed; make signoff mixed with a rebuild (not counted); clock-targets failed (insertion 4.165 skew 0.857),0.586,0.000,0.048,0,0,39655,,519871,signoff-3.0.rst
C38,f04a51e,sign rules (db6764c),make FLOW_DIR=build/C38 gds handoff with the spare gates' tap copies; clock-targets mean insertion +64.6 ps; make signoff stopped on electrical FAIL (7 clock pins at 0.683 ns),0.436,0.000,0.067,0,0,39720,,520637,signoff-3.0.rst
C37,f3f8519,sign rules (db6764c),C37 made again from the tree step; signoff run --record (PASS 30); make checks not run again (clock-targets and outline failed before the rebuild),0.587,0.000,0.047,0,0,39655,,519871,signoff-3.0.rst
CT1,f3f8519,sign rules (db6764c),tree step on C37's placed database (C37's 9_cts.def again); clock estimate 3.556-4.452 ns skew 0.896,not reached,not reached,not reached,not run,not run,,,,clock-targets-3.0.rst
CT2,uncommitted,sign rules (db6764c),tree step on C37's placed database with each spare gate beside its tap; clock estimate 3.377-4.261 ns skew 0.884,not reached,not reached,not reached,not run,not run,,,,clock-targets-3.0.rst
CT3,uncommitted,sign rules (db6764c),tree step on C37's placed database with the spare gate trees built first; clock estimate 3.358-4.174 ns skew 0.816,not reached,not reached,not reached,not run,not run,,,,clock-targets-3.0.rst
CT4,uncommitted,sign rules (db6764c),tree step on C37's placed database with the spare gate trees built last; clock estimate 3.295-4.302 ns skew 1.007,not reached,not reached,not reached,not run,not run,,,,clock-targets-3.0.rst
CT5,uncommitted,sign rules (db6764c),tree step on C37's placed database with a spare tap for each side; clock estimate 3.447-4.163 ns skew 0.716,not reached,not reached,not reached,not run,not run,,,,clock-targets-3.0.rst
CT6,08c1d08,sign rules (db6764c),make route from C37's placed database with the spare taps; clock-targets 99 passed (ss 3.333-3.781 ns skew 0.448); signoff --only electrical clocks passed (not a sign-off),0.510,0.000,0.049,0,0,39725,,520961,clock-targets-3.0.rst
C39a,uncommitted,alignment mends (d887ed7),make route in a scratch copy; stopped after the ECO stage's start (lane 3 write strobe through the early-lane eviction to lane 1's place),-0.350,-2.672,0.445,0,not run,,,,alignment-3.0.rst
C39b,uncommitted,alignment mends (53e3e07),make route in a scratch copy; detailed route only (the early-lane count on the read path),-3.120,,0.430,0,not run,,,,alignment-3.0.rst
C39c,uncommitted,alignment mends (4aff6c0),make route in a scratch copy beside C39b's ECO stage; detailed route only (lane 3 restart through the slot adder into its place),-0.115,-0.162,0.299,0,not run,,,,alignment-3.0.rst
C40a,fabad8a,alignment mends,make route; stopped after detailed routing (lane 1 write strobe through the change decision into lane 2's place),-1.042,-29.908,0.172,0,not run,,,,alignment-3.0.rst
C40,25a80d0,alignment mends,make route; ECO with one setup round: 2 pins over 0.5 ns (0.612 on a scan enable net; 0.519 at lane 3's write gate),-0.163,-0.707,0.060,0,not run,39500,,,signoff-3.0.rst
C40e,b6892ff,alignment mends (25a80d0),C40's routed layout in a scratch copy with alternating ECO rounds,-0.190,-0.802,0.060,0,not run,,,,signoff-3.0.rst
C41b,uncommitted,alignment mends (12dafd6),make route with unnamed registers kept out of the fences; stopped in the ECO stage (711 pins over the slew trigger; hold -0.163 ns at ff after detailed routing),0.075,0.000,-0.163,0,not run,,,,signoff-3.0.rst
C41,6e2e5ce,alignment mends (12dafd6),make route; ECO: 5 slew rounds, hold round (212 paths), 4 slew rounds; signoff run --record PASS (30); make checks 14 passed 3 failed (clock-targets lane 2 mean, outline, spare-reach),0.712,0.000,0.080,0,0,39725,,527886,signoff-3.0.rst
LC3,uncommitted,alignment mends (12dafd6),make route on C41's netlist with the port clocks' own leaves (24 registers a leaf); clock-targets 32 of 33 at ss (core_clk mean +50.7 ps),0.603,0.000,0.060,0,not run,39699,,526930,clock-targets-3.0.rst
LC4,28f9e0b,alignment mends (12dafd6),LC3 with the core clock aimed at 3.10 ns; clock-targets 99 of 99,0.606,0.000,0.058,0,not run,39627,,,clock-targets-3.0.rst
PC1,uncommitted,alignment mends (12dafd6),LC3 to the repair stage with slew repair by buf_12/buf_16/clkbuf_16 only,0.759,0.000,0.070,not run,not run,37810,,524552,area-3.0.rst
PC2,uncommitted,alignment mends (12dafd6),LC3 to the repair stage with control trees of 80 loads a buffer,0.747,0.000,0.070,not run,not run,38397,,510168,area-3.0.rst
PC3,uncommitted,alignment mends (12dafd6),LC3's ECO stage with a hold margin of 0.01 ns,0.603,0.000,0.038,0,not run,39489,,525969,area-3.0.rst
C42,5ad54af,frame count (5a928e4),make route from an empty folder; clock-targets core_clk mean +117.0 ps at ss (fail),0.154,0.000,0.084,0,not run,40418,,529492,signoff-3.0.rst
C42a,uncommitted,frame count (5a928e4),C42 to 13_fill with the core clock aimed at 3.05 ns; clock-targets 33 of 33 at ss (core_clk mean -3.1 ps),0.385,0.000,0.049,0,not run,40153,,526967,clock-targets-3.0.rst
C43,22e80d7,frame count (5a928e4),make route from an empty folder with the port leaves and the aim of 3.05 ns; signoff antenna failed on lane 0's din0[1] net (733 against 400); run stopped in the mutants,0.184,0.000,0.076,0,0,40369,,529315,signoff-3.0.rst
C44,60778ea,frame count (5a928e4),C43 with the ECO stage routing the listed memory net again off met4 (two passes); signoff run --record PASS (30); make checks 15 passed 2 failed (outline; spare-reach cell cap),0.184,0.000,0.076,0,0,40369,,529315,signoff-3.0.rst
