run,commit,netlist,stage,core_clk_wns_ns,core_clk_tns_ns,hold_ns,overflow,drc,placed_cells,design_area_um2,record
P1,uncommitted,HYPOTHESES=16 first netlist (26000 cells),8_detail_place,-0.874,-9.75,not run,not run,not run,,,placement-timing.rst
P2,uncommitted,HYPOTHESES=16 after the RTL timing changes,8_detail_place,0.428,0.000,not run,not run,not run,44488,,placement-timing.rst
P3,1197c77,HYPOTHESES=5,8_detail_place,0.263,0.000,not run,not run,not run,37220,2379677,hypotheses.rst
P3-h6,1197c77 with HYPOTHESES=6,HYPOTHESES=6,8_detail_place,0.120,0.000,not run,not run,not run,38038,,hypotheses.rst
P3-h8,1197c77 with HYPOTHESES=8,HYPOTHESES=8,8_detail_place,1.081,0.000,not run,not run,not run,39449,,hypotheses.rst
R1,dbf015a,HYPOTHESES=5 (RTL of eb39e59),13_fill + GDS,2.405,0.000,0.101,0,0,38605,,route-first.rst
F1,dbf015a,HYPOTHESES=5,whole sign-off,2.449,0.000,0.098,0,12 npc.2,40500,,signoff-first.rst
F2,42b8d45,HYPOTHESES=5,whole sign-off (PASS),2.313,0.000,0.108,0,0,40594,,signoff-pass.rst
