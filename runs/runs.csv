run,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
bank-place-qd6,mfs_bank,place,9ec62e3,-11.9,-4495.7,57.0,0,,12530,2663.8,scan_en timed in one cycle against its 560 ps input budget
bank-place,mfs_bank,place,9ec62e3,2.5,0.0,57.0,0,,12525,2659.2,scan_en setup over ten cycles in the flow constraints
bank-cts-a,mfs_bank,cts,9ec62e3,8.9,0.0,11.1,,,14811,,fixed clusters of 30 sinks; SRAMs on two channel buffers; hold margin 15 ps; 1611 hold buffers
bank-cts-b,mfs_bank,cts,9ec62e3,1.4,0.0,9.7,,,15957,,one BUFx16f for all eight SRAM clocks: 252 ps edge at the SRAMs; 2758 hold buffers
bank-cts-c,mfs_bank,cts,9ec62e3,20.1,0.0,11.1,,,14530,,clusters left to the tree builder; one buffer per SRAM pair: 110 ps edge; 1251 hold buffers
bank-cts-d,mfs_bank,cts,9ec62e3,20.1,0.0,8.2,,,13932,,one buffer per SRAM: 43 ps edge; hold margin 10 ps; 649 hold buffers
bank-route-a,mfs_bank,global route,9ec62e3,2.4,0.0,1.0,0,,14431,,after repair on global-route parasitics
bank-route-a,mfs_bank,final,9ec62e3,6.7,0.0,3.2,0,0,14431,2797.3,OpenRCX
bank-signoff-a,mfs_bank,signoff,9ec62e3,6.7,0.0,0.6,0,0,14431,2797.3,SIGNOFF FAIL: electrical (33 pins over 320 ps; 248 ports without a buffer); hold 0.6 ps on an unbuffered input at SS
bank-cts-e,mfs_bank,cts,7e0bff6,20.1,0.0,8.2,,,14476,,buffers on every port; 460 hold buffers
bank-route-b,mfs_bank,global route,7e0bff6,-5.5,-10.8,2.6,0,,,,slew and load repaired with 25% margin: 165 buffers in 83 nets; hold margin 12 ps
bank-route-b,mfs_bank,final,7e0bff6,3.0,0.0,1.3,0,0,15251,2864.5,OpenRCX; one pin over the slew limit (324 ps)
bank-signoff-b,mfs_bank,signoff,7e0bff6,3.0,0.0,1.3,0,0,15251,2864.5,SIGNOFF FAIL: electrical (one pin at 324 ps)
bank-cts-f,mfs_bank,cts,075e2e3,55.6,0.0,8.2,,,14481,,setup margin 30 ps; hold buffers kept off paths within 30 ps of a setup miss; 465 hold buffers
bank-route-c,mfs_bank,global route,075e2e3,9.4,0.0,2.9,0,,,,slew margin 35%: 280 buffers in 139 nets; hold margin 16 ps
bank-route-c,mfs_bank,final,107874a,3.3,0.0,1.6,0,0,15723,2899.6,OpenRCX
bank-signoff-c,mfs_bank,signoff,107874a,3.3,0.0,1.6,0,0,15723,2899.6,SIGNOFF PASS; IR drop 0.25%; power 56.9 mW
bank-route-d,mfs_bank,global route,c319e5b,9.4,0.0,16.0,0,,,,second hold repair after legalization and incremental route: 68 endpoints
bank-route-d,mfs_bank,final,c61c0bf,5.2,0.0,12.6,0,0,15801,2905.3,OpenRCX
bank-signoff-d,mfs_bank,signoff,c61c0bf,5.2,0.0,12.3,0,0,15801,2905.3,SIGNOFF PASS; IR drop 0.25%; power 56.9 mW; recorded in runs/signoff.csv
top-place-a,mfs_top,place,c83a565,-772.3,-386700,11.1,,,48252,,scan_en timed in one cycle; spine release update and commit queue up to -322 ps with functional constraints
top-place-b,mfs_top,place,81b0c37,-7.0,-9.0,15.2,,,49803,9381.8,after the spine retime and scan_en over ten cycles; scratch folder at three threads
top-cts-a,mfs_top,cts,c83a565,,,,,,,,bank pins on the macro tree: 721 delay buffers and every register branch delayed to the banks; not timed further
top-cts-b,mfs_top,cts,f60c77a,-196.2,-12854.7,5.4,,,,,bank pins on their own feed chains balanced to the spine (script edits committed in 1cad4ee); views from bank placement with ideal clocks
top-cts-c,mfs_top,cts,1cad4ee,-189.8,-9618.6,5.4,,,53245,,propagated bank views from placement parasitics; gated branches delayed; 2258 hold buffers
top-cts-x1,mfs_top,cts,1cad4ee,-192.4,-34187.9,6.5,,,56060,,each clock gate split into copies of at most 24 registers (not kept); 4414 hold buffers
bank-signoff-e,mfs_bank,signoff,78e662c,5.2,0.0,12.3,0,0,15801,2905.3,SIGNOFF PASS (28 passed) on the fourth layout in sign-off's default folder for the top's levels check
top-place-c,mfs_top,place,29206c2,-41.2,-585.1,-100.2,,,46206,8890.2,ideal bank views with the routed bank's SPEF; six threads; hold with ideal clocks
top-cts-d,mfs_top,cts,b01485b,-123.6,-6770.3,1.3,,,54029,,on top-place-c with the bank's SPEF views; 4197 hold buffers; stopped at the supply check (clock buffers held before global_connect); no database written
top-cts-e,mfs_top,cts,3ce20c7,-123.4,-6150.9,2.6,,,54009,,on top-place-c with the bank's SPEF views; 1621 clock buffers; 4179 hold buffers; bank registers within 8 ps of the spine's mean at SS and 25 ps at FF
bank-signoff-f,mfs_bank,signoff,550ee46,5.2,0.0,12.3,0,0,15801,2905.3,SIGNOFF PASS (27 passed) with the bench that kills the three survivors; power 58.2 mW on the new workload; recorded in runs/signoff.csv
top-route-a,mfs_top,global route,3ce20c7,-141.1,-5161.9,2.9,0,,,,setup repair bounded to 100 moves; hold repaired with an 8 ps margin; no congestion marker
top-route-a,mfs_top,detailed route,3ce20c7,,,,0,152,,,stopped at the 19th iteration: 113 of 120 markers in the 15th were fixed shorts between west-edge M4 port pins and VDD via pads under the first M5 strap; no database
top-function-a,mfs_top,function,fbd0879,,,,,,,,SIGNOFF PARTIAL: lock design bench coverage mutants pass; mutants 30 of 30 and 19 of 20 (survivor 98 reorders returns between banks)
top-route-x2,mfs_top,detailed route,3ce20c7,,,,0,5,,,"scratch detailed route from top-route-a's global route at 14 threads, at most 30 iterations: 5 markers after the 27th; fill, GDS and sign-off not run in the session"
top-route-x2,mfs_top,detailed route,3ce20c7,,,,0,6,,,end of the scratch route after 30 iterations: all 6 markers at the sensor's pin sensor_value[2] (M5) under a core VSS M6 strap; the straps are cut over the sensor's pin column at cbf6edb
top-function-b,mfs_top,function,ae7f8e7,,,,,,,,SIGNOFF PARTIAL: lock design bench coverage mutants pass on the RTL with enable registers in place of the port return and broadcast clock gates; 4.00 accesses per cycle; read latency 8; lines 474 of 474 and branches 166 of 166; mutants 30 of 30 and 19 of 20 (survivor 98 reorders returns between banks)
top-place-d,mfs_top,place,cbf6edb,-34.5,-454.3,-101.3,,,46200,8889.6,RTL with the port return and broadcast clock gates; floorplan with the M5 offset and the M6 cut over the sensor pins; 8 threads
top-cts-f,mfs_top,cts,cbf6edb,-115.1,-6607.9,8.3,,,53970,,worst at the write head gate's enable as in top-cts-e; hold +15.3 ps SS and +8.3 ps FF
top-route-b,mfs_top,global route,cbf6edb,-133.0,-21326.6,0.1,0,,,,detailed route killed by the kernel's out-of-memory handler at 60% of its first pass while a scratch ECO session ran beside it (47 GB machine); not resumed because the RTL had moved on
top-place-v2,mfs_top,place,ae7f8e7,-60.2,-62794.9,-106.3,,,54145,9780.7,enable registers in place of the port return and broadcast clock gates; 6 threads; SLVT 18.1%; utilization 67.88%
top-cts-v2,mfs_top,cts,ae7f8e7,-111.0,-138864.1,8.0,,,60253,,no clock-gate enable among the misses; worst from c0_ret_ready through the return output load into payload_q (-111.0) and the broadcast data loads (-98.8); hold +11.0 ps SS and +8.0 ps FF; 1663 clock and 2850 hold buffers; 6 threads
top-final-v2,mfs_top,global route,c7b6523,-146.7,-186469.9,-11.0,0,,,,RTL ae7f8e7; setup repair on global-route parasitics did not move the worst path (-139.9 ps before the incremental route); 14 threads from here on
top-final-v2,mfs_top,detailed route,c7b6523,,,,0,0,,,0 violations after the 6th iteration; 1 h 13 min; 35.4 GB peak
top-final-v2,mfs_top,final,c7b6523,-150.3,-179540.5,-9.8,0,0,60495,10325.1,extracted with the flow constraints; hold +20.1 ps at SS; GDS with the bank's layout merged
top-flat-v2,mfs_top,flat timing,c7b6523,-128.1,,-9.8,,,,,both netlists and each bank copy's SPEF; func SS setup -128.1 and FF hold -9.8; shift SS +543.1 and FF hold -3.0
top-signoff-a,mfs_top,sign-off,c7b6523,-116.6,-136800.0,-10.5,,,,,first whole sign-off run on top-final-v2 (-j 6); stopped at the end of a session after drc; setup at SS in func and hold at FF; 20 pins over the slew limit
top-ir-spread,mfs_top,ir drop,be7f082,,,,,,,,make ir-spread on top-final-v2 with each bank's current fed along its M6 straps: 0.73% VDD and 1.20% VSS (standard cells) and 0.05% VDD_SENSOR; 2.25% on VDD with the pins whole as the sign-off check feeds them
bank-signoff-g,mfs_bank,sign-off,be7f082,5.2,0.0,12.3,,0,,,whole sign-off run of the bank's layout of bank-signoff-f on the frozen RTL (ae7f8e7) and its bench: SIGNOFF PASS; figures as recorded
top-eco-vt,mfs_top,eco,7d20718,-150.3,-179540.5,-9.8,,,,,scratch: repair_timing -setup -sequence vt_swap on the routed top with the final SPEF; no move on the worst endpoint (all SLVT) in seven passes; then a segmentation fault in the global router's callback at the first swap; no figure after
top-signoff-b,mfs_top,sign-off,7d20718,,,,,,,,checks the first whole run had not reached (--only) on top-final-v2: sdc constrained exceptions pass; clocks open on two clock pins (117 and 106 ps at TT; limit 60); ir open (2.25% VDD and 2.65% VSS at the banks' terminals); macros routing levels fail only on stale pending rows
top-signoff-d,mfs_top,sign-off,495859a,,,,,0,,,--only routing on top-final-v2 without the routing row: PASS 6 of 6
top-signoff-c,mfs_top,sign-off,4651292,-116.6,-136800.0,-10.5,,0,60495,10325.1,whole sign-off run on top-final-v2 (-j 8 --record): SIGNOFF FAIL; 24 checks pass; routing fails only on a stale pending row (passes in top-signoff-d); open: ir (tool: row) slack clocks electrical; 4 h
rtl_try,mfs_top,function,1d1f622,,,,,,,,first machine: sign-off --only lock design bench coverage on the changed RTL: all pass; 4.00 accesses per cycle; read latency 8
mutants_new,mfs_top,mutants,1d1f622,,,,,,,,first machine: 30 of 30 (all) and 19 of 20 (control); survivor 98 inverts the return output's load in the round-robin pointer update
four-state-c,mfs_top,four-state,8bbcfab,,,,,,,,first machine: scripts/four_state.sh mfs_top: 12 passed and 0 failed on the RTL and the synthesized netlist of 1d1f622
rr_bench,mfs_top,function,e02de9b,,,,,,,,first machine: sign-off --only bench with the return_order run: pass
rr_mutants,mfs_top,mutants,e02de9b,,,,,,,,first machine: 30 of 30 (all) and 20 of 20 (control): return_order kills mutant 98
rr_mutant_out,mfs_top,function,e02de9b,,,,,,,,first machine: the bench on mutant 98 alone fails: returns came from banks 0 1 2 0 1 2 3 0 3 against 0 1 2 3 0 1 2 3 0
bank-signoff-h,mfs_bank,sign-off,e02de9b,5.2,0.0,12.3,,0,15801,2905.3,first machine: whole sign-off run (-j 5 --record) on the bank's layout with the new port and return RTL and bench: SIGNOFF PASS (27 passed); power 58.2 mW
top-ir-retry,mfs_top,ir drop,e02de9b,,,,,,,,first machine: --only ir on top-final-v2: OPEN at 2.1983% (VDD; u_bank0) and 2.5901% (VSS; u_bank3) with each bank's current fed at one point; the tool: row stays
top-eco-probe-a,mfs_top,eco,1d1f622,,,,,17,,,first machine: scratch on top-final-v2: wires of 10 nets destroyed and an incremental detailed route (2 threads): 17 violations at 10% of the first pass
top-eco-probe-b,mfs_top,eco,1d1f622,,,,,774751,,,first machine: scratch ECO with extract_parasitics in the same session: 774751 violations at 10% of the first pass (every net rerouted); stopped
top-eco-probe-c,mfs_top,eco,1d1f622,,,,,309,,,first machine: scratch ECO reading the extracted SPEF from a file (3 threads): 3 of 10024 clock pins over 55 ps at SS; 11 slew and 7 hold buffers; 107 nets rerouted; 106 violations at 10% and 309 at 30% of the first pass; stopped
top-place-v3,mfs_top,place,8bbcfab,-68.7,-31200.0,-103.5,,,53471,,first machine: RTL 8bbcfab with the stage scripts of 1d1f622 (placement at 50 ps more setup uncertainty); 14 threads; hold with ideal clocks; SLVT 11.1%; utilization 67.87%
top-cts-v3,mfs_top,cts,8bbcfab,-82.4,-39800.0,-13.1,,,59253,,first machine: hold -1.5 ps SS and -13.1 ps FF; 1665 clock buffers; 2535 hold buffers; 1 leaf buffer; worst c2_ret_ready to u_broadcast return_two and payload_q and write_select to req_addr
top-final-v3,mfs_top,global route,8bbcfab,-136.2,-99900.0,8.1,0,,,,first machine: -152.7 ps setup and -37.9 ps hold before repair; second round mended 245 slew violations with 201 buffers and 91 hold endpoints; the machine was replaced during the route stage and no database was kept
top-function-c,mfs_top,function,6931e55,,,,,,,,second machine: sign-off --only lock design bench coverage mutants: all pass; 485 of 485 lines and 174 of 174 branches; 30 of 30 and 20 of 20 mutants; 4.00 accesses per cycle; read latency 8
bank-final-r,mfs_bank,final,6931e55,5.2,0.0,12.6,0,0,15801,2905.3,second machine: make bank-final bank-views from an empty build folder at six threads: the figures of bank-route-d's final stage; 0 violations after the router's last iteration
make-test-r,both,function,6931e55,,,,,,,,second machine: make test (lock design bench at both levels): all pass; 4.00 accesses per cycle; read latency 8
bank-signoff-i,mfs_bank,sign-off,6931e55,5.2,0.0,12.3,,0,15801,2905.3,second machine: whole sign-off run (-j 5 --record) on bank-final-r: SIGNOFF PASS (27 passed); IR drop 0.26% (VDD) and 0.23% (VSS); power 58.2 mW; 17 min
top-final-v4,mfs_top,place,6931e55,-68.7,-31187.7,-103.5,,,53471,9773.3,second machine from an empty build folder; ten threads; the figures of top-place-v3; SLVT 11.1%; utilization 67.87%
top-final-v4,mfs_top,cts,6931e55,-82.4,-39815.7,-13.1,,,59253,,the figures of top-cts-v3; hold -1.5 ps SS; 1665 clock and 2535 hold buffers; input paths lose about 67 ps to the 5% derates on 671 ps of clock latency
top-final-v4,mfs_top,global route,6931e55,,,,,,,,route stage stopped in its second repair round: RSZ-3006 at a held clock gate's enable (u_return.bank[0].core[2].entry[0].u_hold_gate); no database
top-final-v4,mfs_top,global route,8007652,-128.3,-92976.8,12.1,0,,,,nets into held cells held during repair_design (429); hold +18.4 ps SS; second round 208 slew and 102 hold buffers; 14 threads
top-final-v4,mfs_top,detailed route,8007652,,,,0,0,,,0 violations after the 7th iteration; 42 min at 14 threads; 32.9 GB peak
top-final-v4,mfs_top,eco,8007652,,,,,0,,,first ECO run: route ended with 0 violations after 5 passes (33 min) but the stage's supply check failed on the 15 hold buffers (30 pins); no database
top-final-v4,mfs_top,eco,9041825,-126.6,-69204.6,0.4,,0,,,extracted: before -126.7 ps setup SS and -13.8 ps hold FF; after +22.5 ps hold SS; 1 clock leaf buffer (clock pins over 55 ps at SS from 1 to 0); 15 hold buffers; 32 nets routed again
top-final-v4,mfs_top,final,9041825,-126.6,-69204.6,0.4,0,0,59785,10322.9,extracted with the flow constraints; hold +22.5 ps at SS; GDS with the bank's layout merged; about three hours from synthesis to GDS without the two stopped runs
top-signoff-v4-timing,mfs_top,sign-off,9041825,-96.6,-36120.0,-14.0,,,59785,10322.9,--only slack electrical clocks on top-final-v4: electrical and clocks meet every limit (each fails only on its stale pending row; both removed); clock-pin slew 34.8 ps at TT; port skew 27.4 ps; slack open: setup 1113 of 22432 endpoints; hold -16.0 ps SS and -9.0 ps TT at input ports
top-flat-v4,mfs_top,flat timing,9041825,-131.4,,0.4,,,,,make flat-timing on top-final-v4: func SS setup -131.4 and FF hold +0.4; shift SS setup +478.1 and FF hold -0.9
top-scan-v4,mfs_top,scan shift,9041825,,,,,,,,make scan-shift LEVEL=mfs_top on top-final-v4: 24 passed and 0 failed
top-floorplan-v4,both,floorplan check,9041825,,,,,,,,make check-floorplan on bank-final-r and top-final-v4: all passed; bank 53.72% placed; channels 10.008 um; SLVT 10.7% and 11.1%
four-state-d,mfs_top,four-state,9041825,,,,,,,,make four-state LEVEL=mfs_top: 12 passed and 0 failed on the RTL and synthesized netlist of 8bbcfab
top-signoff-v4-rest,mfs_top,sign-off,4e86a3b,,,,,,,,"--only the layout logic and timing-audit checks but drc on top-final-v4: size structure equiv gatesim rtl lvs parasitics corners placement grid exceptions constrained sdc crossings macros power pass; ir open on its tool: row at 2.2511% (VDD; u_bank0) and 2.6526% (VSS; u_bank3), VDD_SENSOR passes; routing and levels pass; SIGNOFF PARTIAL with 18 passed; 1 h 30 min"
top-ir-retry-d,mfs_top,sign-off,304431c,,,,,,,,signoff 1.6d --only ir on top-final-v4 (scratch out folder): pass; VDD 0.70157% (clkbuf_6_13_0_clk_regs) VSS 1.146% (output49820) VDD_SENSOR 0.045429% against 1.5%; 1474 s; the mfs_top:ir tool: row is removed
top-function-d,mfs_top,function,35837d5,,,,,,,,sign-off --only lock design bench coverage mutants: all pass; 487 of 487 lines and 174 of 174 branches; 30 of 30 and 20 of 20 mutants; 4.00 accesses per cycle; read latency 8
bank-final-s,mfs_bank,final,4fe9b87,-11.8,-40.5,10.3,0,0,16239,2941.4,core sized for 53% of the placed design: die 149.688 x 184.68 um; 53.04% placed; GRT +0.7 ps; extracted -11.8 ps setup SS (u_queue3.stored_q to u_sram0 wd_in through two hold buffers) and +10.3 ps hold FF; not taken: the bank keeps bank-final-r (reverted at c25bc9f)
bank-signoff-j,mfs_bank,sign-off,c25bc9f,5.2,,12.3,,,15801,2905.3,whole sign-off run on bank-final-r's layout with the RTL and bench of 35837d5: SIGNOFF PASS 27 passed; 17 min
top-place-v5,mfs_top,place,2067c9f,-67.5,-13648.3,-108.9,,,52026,9549.1,RTL 35837d5; 10 threads 1 h 35 min; SLVT 15.5%; estimated parasitics and ideal clocks
top-final-v5,mfs_top,cts,2067c9f,-63.9,-24335.2,-12.8,,,58568,,RTL 35837d5; 10 threads 2 h 48 min; hold +4.1 ps SS; 1724 clock and 2669 hold buffers; budgets' reference register within 1 ps of the mean; banks within 15.4 ps of the spine at SS and 27.9 ps at FF
top-final-v5,mfs_top,global route,3461c8f,-76.5,-25057.3,4.8,0,,,,14 threads 1 h 25 min; hold +17.5 ps SS; the session stopped in detailed route and the stage ran again from 4_cts.odb
top-final-v5,mfs_top,detailed route,3461c8f,,,,0,0,,,0 violations after the 6th pass; about an hour at 14 threads
top-final-v5,mfs_top,eco,3461c8f,-78.5,-21546.4,-9.1,,,,,"extracted before: setup -78.5 ps SS, +116.9 FF, hold +1.6 ps SS and -9.1 ps FF; 0 of 10416 clock pins over 55 ps; the setup repair stopped with RSZ-0074 (a buffering move found net37947's global routes short of its pins); no database"
top-final-v5,mfs_top,eco,e4de70f,-62.4,,,,,,,"setup repair by sizing: -78.5 to -62.4 ps in the first 20 moves, 460 cells resized (337 Vt swaps); 10 hold buffers; 1303 nets routed again; the router stopped 3.5 min in with DRT-1231 (core[3].u_port.read_select[23] SE without access point); no database"
top-final-v5,mfs_top,eco,a3b49c3,-62.4,,,,,,,"second ECO run: the same repairs (460 resized, 10 hold buffers, 1303 nets); the router stopped again with DRT-1231 at the same pin; the retry found no pin name, since the log had not been written out when the stage read it; no database"
bank-final-t,mfs_bank,final,b71e9df,5.2,0.0,12.6,0,0,15801,2905.3,third machine: make bank-final bank-views from an empty build folder at six threads in 40 min; the figures of bank-final-r (GRT +9.4 ps and +16.0 ps; 53.72% placed)
bank-signoff-k,mfs_bank,sign-off,b71e9df,5.2,,12.3,,0,15801,2905.3,whole sign-off run (-j 4) on bank-final-t: SIGNOFF PASS (28 passed) in 23 min; the figures of runs/signoff.csv
bank-final-u,mfs_bank,final,b71e9df,-4.3,-8.5,9.8,0,0,16255,2942.6,scratch checkout (not committed): floorplan of 4fe9b87 (53.04% placed) and setup margin 25 ps in the route stage's repairs; GRT +21.1 ps; extracted -4.3 ps SS through hold8757 (BUFx2 at 154 ps slew) into u_sram0 wd_in[84]; not taken
bank-eco-probe-a,mfs_bank,eco probe,b71e9df,19.8,0.0,9.8,,,,,sizing-only setup repair on bank-final-u's extracted parasitics in a probe session: one cell resized; -4.3 to +19.8 ps at SS; not routed
eco-route-probe-a,mfs_bank,eco probe,1de967a,,,,,0,,,22 nets of bank-final-t's routed database unrouted in an incremental global route; the database written; a new session's detailed_route read the guides from it and ended with 0 violations in 29 min at 4 threads
bank-final-v,mfs_bank,final,dc41d05,19.8,0.0,10.0,0,0,16255,2942.6,bank-final-u with a bank ECO stage (scratch checkout; scripts on branch bank-53): one cell resized and two nets routed again; the ECO route stopped with DRT-1231 at an untouched SE pin in its second pass and ended with 0 violations after that pin's net was unrouted; 53.04% placed; die 149.688 x 184.68 um
bank-signoff-l,mfs_bank,sign-off,dc41d05,19.8,,5.6,,0,16255,2942.6,whole sign-off run (-j 4) on bank-final-v from the scratch checkout: SIGNOFF PASS (27 passed; lock not applicable outside the project folder) in 24 min; die 27644 um2; 58.3 mW
top-final-v6,mfs_top,place,1de967a,-67.5,-13648.3,,,,52026,9549.1,third machine: make top-cts NUM_CORES=10 from synthesis on bank-final-t; RTL 35837d5; the placement figures of top-final-v5 to the digit (SLVT 15.5%; 67.74% of the core); 1 h 10 min from synthesis
top-final-v6,mfs_top,cts,1de967a,-63.9,-24335.2,-12.8,,,58568,,third machine at 10 threads in 2 h 34 min: the figures of top-final-v5's tree stage to the digit (hold +4.1 ps SS; 1724 clock and 2669 hold buffers; banks within 15.4 ps of the spine at SS and 27.9 ps at FF); the setup repair ran past its 400 iterations (about 13 to 30 s a move)
top-final-v6,mfs_top,global route,df6fd29,-77.0,-23382.7,9.2,0,,,,the stage started again from 4_cts.odb at 10 threads after its first start was stopped with the machine; 2 h 06 min; setup repair went on for 215 moves past its 100 iterations from -93.5 ps (784 resized of which 711 Vt swaps; 22 buffers); hold +16.4 ps SS; second round 433 slew and 244 hold buffers
top-final-v6,mfs_top,detailed route,df6fd29,,,,0,0,,,0 violations after the 8th pass; 1 h 06 min at 14 threads; 29.7 GB peak
top-final-v6,mfs_top,eco,df6fd29,-62.1,-13695.8,,,,,,ECO repair at 10 threads in 1 h 01 min: extracted before -79.7 ps setup SS and -17.1 ps SS / -22.3 ps FF hold; sizing-only setup repair to -62.1 ps (404 resized of which 327 Vt swaps); 130 hold buffers; 1449 nets unrouted for the ECO route
bank-final-w,mfs_bank,global route,5522cda,21.1,0.0,16.0,0,0,,,make bank-final on branch bank-53 with relative stamps and the shared flow procs; 53.04% placed; after the tree +38.6 ps SS and +9.0 ps hold FF (14896 cells); detailed route 0 violations in 48 min at 4 threads (12.0 GB peak); ECO and final not run at this commit
top-final-v6,mfs_top,eco route,df6fd29,,,,,0,,,eco_route.sh at 14 threads in 1 h 31 min: start 1 stopped with DRT-1231 at u_return.bank[2].core[3].entry[0].payload_q[18] D and start 2 at u_return.bank[3].core[1].entry[1].payload_q[23] SE (neither touched by the repair); each retry took that pin's net off its wire; start 3 ended with 0 violations (30.6 GB peak)
top-final-v6,mfs_top,final,df6fd29,-60.7,-14355.2,2.9,0,0,59778,10290.3,extracted with the flow constraints after the ECO route: hold +9.9 ps SS; GDS with the banks' layout merged; 0 clock pins over 55 ps at SS
top-signoff-v6-timing,mfs_top,sign-off,df6fd29,-58.1,-12180.0,,,,59778,10290.3,signoff run --only slack electrical clocks -j 5 on top-final-v6: electrical passes 13 of 13; slack 34 of 36: setup func SS -58.1 ps (released_q to core[0].u_port.write_select[21]; 621 of 23204 endpoints) and output setup func SS -10.5 ps (u_reset_sync.u_second to c3_ret_valid; 2 of 571); hold met in both modes at SS TT and FF; 19 min for those two checks
top-flat-v6,mfs_top,flat timing,df6fd29,-101.4,,-9.5,,,,,make flat-timing on top-final-v6: func SS setup -101.4 (core[3].u_port.write_select[44]) and FF hold -9.5 (u_broadcast.core[1].bank[3].valid_q into u_bank3/u_queue1.input_valid_q; 3 endpoints); shift SS setup +549.1 and FF hold -9.5
top-scan-v6,mfs_top,scan shift,df6fd29,,,,,,,,make scan-shift LEVEL=mfs_top on top-final-v6: 24 passed and 0 failed
four-state-e,mfs_top,four-state,df6fd29,,,,,,,,make four-state LEVEL=mfs_top on the RTL and the synthesized netlist of top-final-v6 (RTL 35837d5): 12 passed and 0 failed
top-floorplan-v6,both,floorplan check,df6fd29,,,,,,,,make check-floorplan on bank-final-t and top-final-v6: all passed; bank 53.72% placed; channels 10.008 um; SLVT 10.7% and 15.5%
bank-final-w,mfs_bank,final,5522cda,19.8,0.0,10.0,0,0,16255,2942.6,make bank-final bank-views at 4 threads: ECO stage as in bank-final-v (before -4.3 ps SS; one cell resized; 2 nets routed again; ECO route start 1 stopped with DRT-1231 at u_queue3 entry_q[71] SE and start 2 ended clean); the figures of bank-final-v to the digit; die 149.688 x 184.68 um
top-floorplan-v7,mfs_top,floorplan,c7a10e3,,,,,,,,"make top-floorplan on bank-final-w's views: die 369.414 x 506.79 um (notch 73.926 x 126.9 um; spine 70.038 um; core 177654.6 um2); the first start stopped at the power-source check (the bumps move with the die) and the regenerated signoff/mfs_top_power.toml was committed; a rerun had passed without the check, fixed in c7a10e3"
bank-signoff-m,mfs_bank,sign-off,02fa410,19.8,,5.6,,0,16255,2942.6,whole sign-off run (-j 4) on bank-final-w from the bank-53 worktree at the main line's scripts: SIGNOFF PASS (27 passed; lock not applicable outside the project folder) in 22 min; die 27644 um2; core 26219 um2; 58.3 mW
top-signoff-v6-clocks,mfs_top,sign-off,df6fd29,,,,,,,,clocks check of top-signoff-v6-timing: 15 of 16 items pass; port skew 51.5 ps at SS (limit 47.15 ps) at core[0].u_port.write_data_q[118] (581.1 ps against a mean of 632.6 ps); 1 of 3385 port registers; 6733 s
top-signoff-v6-drc,mfs_top,sign-off,df6fd29,,,,,0,,,signoff run --only drc -j 5 on top-final-v6: PASS 3 of 3 in 3458 s; the deck ran on 378 of 1887 windows; markers only in the 16 rules that stock blocks break too
top-place-v7,mfs_top,place,30fd38c,-61.9,-14707.2,-101.1,,,52008,9552.6,make top-place NUM_CORES=8 on bank-final-w's views (53.04% bank; floorplan of top-floorplan-v7); RTL 35837d5; 52 min; 678 endpoints under zero in the probe (write select copies 153 at -56.5 ps; bank 0 write data 122 at -53.0 ps); 67.84% of the core
top-function-e,mfs_top,function,c52db8c,,,,,,,,sign-off --only design bench coverage mutants: all pass; 483 of 483 lines and 173 of 173 branches; 30 of 30 and 20 of 20 mutants; 4.00 accesses per cycle; read latency 8; port skid buffers under pointers
top-place-v8a,mfs_top,place,c52db8c,-73.2,-6889.8,-99.8,,,54806,9985.5,make top-place NUM_CORES=4 from synthesis beside top-place-v7; 316 endpoints under zero in the probe; worst from the write out pointer (merged by synthesis into a select copy) into u_broadcast.req_addr
top-function-f,mfs_top,function,8c747d1,,,,,,,,sign-off --only design bench coverage mutants: all pass; 495 of 495 lines and 179 of 179 branches; 30 of 30 and 20 of 20 mutants; 4.00 accesses per cycle; read latency 8
top-place-v8b,mfs_top,place,8c747d1,-73.4,-10140.2,-101.1,,,55485,10030.8,make top-place NUM_CORES=8; 430 endpoints under zero in the probe; worst from a reader's out-pointer copy (64 select multiplexers) into u_broadcast.req_addr; 160 write select copies behind c2/c3_wr_column at -47.7 ps
top-function-g,mfs_top,function,56f1519,,,,,,,,sign-off --only design bench coverage mutants: all pass; 496 of 496 lines and 179 of 179 branches; 30 of 30 and 20 of 20 mutants; 4.00 accesses per cycle; read latency 8
top-place-v8c,mfs_top,place,56f1519,-46.4,-3859.0,-100.9,,,55222,9837.2,make top-place NUM_CORES=12 from synthesis (46 min); entries hold slot and column one-hot; 68.00% of the core; SLVT 15.5%; the tree stage started on it
test-h,both,test,56f1519,,,,,,,,make test (sign-off --only lock design bench at both levels): lock 2/2 design 14/14 bench 15/15 (bank) and 16/16 (top) pass; 4.00 accesses per cycle; read latency 8
top-cts-v8c,mfs_top,cts,56f1519,-55.0,-4179.3,9.0,,,61798,,make top-cts NUM_CORES=14 on top-place-v8c: scan and tree stage in 21 min (v6's tree stage 2 h 34 min); setup repair ended at -54.3 ps on 309 endpoints (worst u_broadcast.req_addr); hold +21.5 ps SS and +9.0 ps FF after 125 hold buffers in the stage's last pass; 1680 clock buffers; mean clock arrival 656.5 ps SS
top-grt-v8c,mfs_top,global route,56f1519,-61.9,-2935.4,10.4,0,,63018,,make top-grt NUM_CORES=12 on top-cts-v8c: 25 min (v6: 2 h 06 min at 10 threads); no overflow and 0 congestion markers; hold +14.6 ps SS and +10.4 ps FF; the worst endpoints into u_broadcast.req_addr and valid_q behind the send decision (v6 at global route: -77.0 ps and -23.4 ns)
top-route-v8c,mfs_top,detailed route,56f1519,,,,,2,,,"make top-route NUM_CORES=14 on top-grt-v8c: about 65 min, 29.0 GB peak; the router ends with 2 violations (v6: 0); the ECO stage's route follows"
bank-final-x,mfs_bank,final,54e94c7,19.8,0.0,10.0,0,0,16255,2942.6,make bank-final bank-views NUM_CORES=4 from an empty build folder on a fourth machine: 2 h 03 min (synthesis to the tree 13 min; detailed route 46 min at 12.0 GB peak; ECO route 57 min in two starts; the first stopped with DRT-1231 at u_queue3 entry_q[71] SE as in bank-final-w); after the tree +38.6 ps SS and +9.0 ps hold FF (14896 cells); ECO before -4.3 ps SS; the figures of bank-final-w to the digit
bank-signoff-n,mfs_bank,sign-off,54e94c7,19.8,,5.6,,0,16255,2942.6,whole sign-off run (-j 3) on bank-final-x from the project folder: SIGNOFF PASS (28 passed; lock 2 of 2) in 26 min; die 27644 um2; core 26219 um2; 58.3 mW; figures not written to runs/signoff.csv (run without --record)
top-place-v9,mfs_top,place,54e94c7,-46.4,-3859.0,-100.9,,,55222,9837.2,make top-place NUM_CORES=12 on bank-final-x's views from an empty top build folder (RTL 56f1519): 51 min with synthesis and floorplan; the figures of top-place-v8c to the digit; floorplan as top-floorplan-v7 (369.414 x 506.79 um) and the committed bump list unchanged
top-cts-v9,mfs_top,cts,54e94c7,-55.0,-4179.3,9.0,,,61798,,make top-cts NUM_CORES=14 on top-place-v9: scan and tree stage in 13 min; the figures of top-cts-v8c to the digit (hold +21.5 ps SS; 1680 clock buffers; 2637 hold buffers; mean clock arrival 656.5 ps SS); worst endpoints core[2].u_port.message_slot_row (-55.0 ps from c2_msg_slot through the slot decode) and u_broadcast.req_addr (-52.8 ps)
top-grt-v9,mfs_top,global route,54e94c7,-61.9,-2935.4,10.4,0,,,,make top-grt NUM_CORES=12 on top-cts-v9: 21 min; no overflow and 0 congestion markers; hold +14.6 ps SS and +10.4 ps FF; the figures of top-grt-v8c to the digit
bank-signoff-o,mfs_bank,sign-off,860766e,19.8,,5.6,,0,16255,2942.6,whole sign-off run (-j 3 --record) on bank-final-x: SIGNOFF PASS (27 passed; record not applicable as it writes) in 26 min; figures written to runs/signoff.csv (power 58.282 mW; wire 230560 um)
top-route-v9,mfs_top,detailed route,9a46da3,,,,,2,,,"make top-route NUM_CORES=14 on top-grt-v9: 63 min, 29.2 GB peak; the router ends with 2 violations as in top-route-v8c; the ECO stage's route follows"
top-eco-v9,mfs_top,eco,f7b8821,-50.4,-1564.7,0.5,,2,,,make top-final NUM_CORES=14 (ECO stage): extracted before repair -96.1 ps SS and -21.9 ps hold FF; sizing repair (489 resized) to -50.6 ps; 174 hold buffers; 1839 nets routed again; ECO route start 1 stopped with DRT-1231 at a return payload SE pin and start 2 kept the route's 2 markers (M6 shorts of bank_ret_data[216] with u_bank1 at its edge); after -50.4 ps SS and +0.5 ps hold FF by the flow; about 60 min
top-final-v9,mfs_top,final,06f7b94,-50.4,-1564.7,0.5,,2,63192,10617.7,make top-final NUM_CORES=14 final stage on top-eco-v9: fill; GDS with the banks' layout; extraction; FLOW-CHECK final pass; -50.4 ps SS and +0.5 ps hold FF by the flow; the 2 router markers of top-eco-v9 remain; layout picture runs/mfs_top-final-v9.png; die 369.414 x 506.79 um
top-signoff-v9-timing,mfs_top,sign-off,e92dba2,-50.4,-1606.0,0.5,,,63192,10617.7,signoff run --only slack electrical -j 6 on top-final-v9 (15 min): electrical passes 13 of 13; slack 35 of 36: setup func SS -50.4 ps (u_bank0/ret_valid to u_return.core[3].select[0]; 99 of 22740 endpoints; 1.606 ns in all); hold met (+0.5 ps); the output setup miss of v6 at c3_ret_valid is gone (v6: -58.1 ps on 621 endpoints and 12.2 ns)
top-flat-v9,mfs_top,flat timing,e92dba2,-60.8,,-4.8,,,,,make flat-timing NUM_CORES=4 on top-final-v9: func SS setup -60.8 ps (u_return.core[2].u_payload_gate.u_icg/ENA; 100 endpoints listed under zero) and FF hold -4.8 ps (u_bank3/u_queue1.input_q[139]; 4 endpoints); shift SS setup +473.6 ps and FF hold -4.8 ps (v6: -101.4 and -9.5)
top-floorplan-v9,both,floorplan check,e92dba2,,,,,,,,make check-floorplan on bank-final-x and top-final-v9: all passed; bank 53.04% placed; channels 10.008 um; SLVT 10.8% and 15.5%; sensor halo and routing blockage pass
four-state-f,mfs_top,four-state,e92dba2,,,,,,,,make four-state LEVEL=mfs_top on the RTL (56f1519) and the synthesized netlist of top-final-v9: 12 passed and 0 failed
top-scan-v9,mfs_top,scan shift,e92dba2,,,,,,,,make scan-shift LEVEL=mfs_top on top-final-v9's and bank-final-x's final netlists: 24 passed and 0 failed (about 30 min)
top-signoff-v9-routing,mfs_top,sign-off,e98ed72,,,,,2,,,signoff run --only drc routing -j 6 on top-final-v9: routing 5 of 6 (2024 s): rules/Short/M6 fails on the 2 router markers (bank_ret_data[216] with u_bank1 at x 149.526 um and y 209.488 and 226.896 um); drc passes 3 of 3 in 4103 s (378 of 1887 windows; markers only in the 15 rules that stock blocks break too)
top-signoff-v9-clocks,mfs_top,sign-off,724af68,,,,,,63192,10617.7,signoff run --only clocks -j 3 -D top_build=(a copy of top-final-v9) (41 min): 16 of 17; every clock item passes: port skew 36.8 ps at SS (at most 47.15; u_return.core[1].payload_q[35] at 671 ps against a mean of 634.2 ps; 0 of 3127 port registers over); clock slew 35.8 ps at TT; the one fail is the pending row mfs_top:clocks under which nothing fails
top-grt-v10,mfs_top,global route,fb655bf,-61.9,-2935.4,10.4,0,,,,make top-grt NUM_CORES=12 on top-cts-v9 with M7 blocked over 1.5 um strips inside the banks' side edges: 21 min; no overflow and 0 congestion markers; slack and hold of top-grt-v9 to the digit; the guides of bank_ret_data[216] unchanged
top-route-v10,mfs_top,detailed route,fb655bf,,,,,0,,,make top-route NUM_CORES=14 on top-grt-v10: 53 min at a peak of 29.1 GB; 0 violations after the fifth optimization iteration (top-route-v9: 2 M6 shorts at bank 1's edge)
top-eco-v10,mfs_top,eco,fb655bf,-50.4,-1546.3,7.3,,0,,,make top-final NUM_CORES=14 (ECO stage with hold repaired to 10 ps): extracted before repair -92.4 ps SS and -21.9 ps hold FF; 498 cells resized (62 up); 250 hold buffers; 2012 nets routed again; start 1 stopped with DRT-1231 at a return payload SE pin and start 2 (37 min) ended with 0 markers; after -50.4 ps SS and hold +14.2 ps SS and +7.3 ps FF
top-final-v10,mfs_top,final,fb655bf,-50.4,-1546.3,7.3,,0,63268,10623.4,make top-final NUM_CORES=14 final stage on top-eco-v10: fill; GDS with the banks' layout; extraction; FLOW-CHECK final pass; -50.4 ps SS and +7.3 ps hold FF by the flow; 0 router markers; layout picture runs/mfs_top-final-v10.png; top-views 4 min at NUM_CORES=8
top-flat-v10,mfs_top,flat timing,fb655bf,-60.4,,0.7,,,,,make flat-timing NUM_CORES=4 on top-final-v10: func SS setup -60.4 ps (u_return.core[2].u_payload_gate.u_icg/ENA; 100 endpoints listed under zero); FF hold +0.7 ps in func and shift (v9: -4.8 ps at bank 3's inputs); shift SS setup +472.0 ps
top-floorplan-v10,both,floorplan check,fb655bf,,,,,,,,make check-floorplan on bank-final-x and top-final-v10 (the placed databases of v9): all passed with the figures of top-floorplan-v9
top-scan-v10,mfs_top,scan shift,fb655bf,,,,,,,,make scan-shift LEVEL=mfs_top on top-final-v10's and bank-final-x's final netlists: 24 passed and 0 failed
top-signoff-v10,mfs_top,sign-off,fb655bf,-50.4,-1578.0,7.3,,0,63268,10623.4,signoff run signoff/mfs_top.toml -j 8 --record on top-final-v10 (86 min): SIGNOFF FAIL: 27 passed; failed: ir; open: slack; lock design bench coverage mutants gatesim equiv rtl structure crossings lvs drc routing clocks electrical sdc constrained exceptions grid power macros placement parasitics corners levels goals size pass; setup func SS -50.4 ps (u_bank0/ret_valid to u_return.core[3].select[0]; 97 of 22740 endpoints; 1.578 ns); hold +7.3 ps; ir VDD 2.13% at u_bank0's centre and VSS 2.53% at u_bank3's centre; figures written to runs/signoff.csv
top-ir-spread-v10,mfs_top,ir drop,fb655bf,,,,,,,,make ir-spread NUM_CORES=2 on top-final-v10 with the power table of top-signoff-v10 and each bank's 58.282 mW fed along its M6 straps in 10.8 um pieces: VDD 0.75% VSS 1.20% VDD_SENSOR 0.05% against 1.5%: PASS
top-skew-room-v10,mfs_top,report,140e8dc,-50.4,,,,,,,make skew-room on top-final-v10: 76 registers miss setup at SS by the flow's constraints; 72 have room for a later clock that covers the miss (output setup and data-pin hold); 2 other endpoints miss (core 2's return payload clock gate enable -11.6 ps; c3_wr_ready -0.6 ps)
top-eco-v11,mfs_top,eco,b1e2306,-26.9,-73.6,4.2,,0,,,"make top-final on top-route-v10 with useful skew in the ECO stage (worktree build; repair at NUM_CORES=6; the ECO route's second start was stopped by the machine's memory limit beside the whole sign-off run and the route ran again at NUM_CORES=10): before -92.4 ps SS; 163 registers clocked later through 249 buffers (98 on port paths within 37 ps of the mean) took TNS to -488.9 ps before sizing; 27 cells resized; 259 hold buffers; 905 nets routed again; start 1 DRT-1231 as before; start 2 held 2 M6 shorts of bank_ret_data[216] at bank 1's edge through most iterations and ended with 0 markers; after -26.9 ps SS (core 2's return payload clock gate enable), TNS -73.6 ps, hold +14.5 ps SS and +4.2 ps FF"
top-final-v11,mfs_top,final,b1e2306,-26.9,-73.6,4.2,,0,63526,10640.7,make top-final NUM_CORES=10 final stage on top-eco-v11: FLOW-CHECK final pass; layout picture runs/mfs_top-final-v11.png; top-views 4 min at NUM_CORES=6
top-signoff-v11-timing,mfs_top,sign-off,b1e2306,-25.7,-70.6,4.2,,,63526,10640.7,signoff run --only slack electrical -j 4 on top-final-v11 (18 min): electrical 13 of 13; slack 35 of 36: setup func SS -25.7 ps (c2_ret_ready to u_return.core[2].u_payload_gate.u_icg/ENA; 15 of 22740 endpoints; 70.6 ps in all); hold met (+4.2 ps); v10: -50.4 ps on 97 endpoints and 1.578 ns
top-flat-v11,mfs_top,flat timing,b1e2306,-60.8,,1.8,,,,,"make flat-timing NUM_CORES=4 on top-final-v11: func SS setup -60.8 ps (u_return.core[2].u_payload_gate.u_icg/ENA), then input paths from c<k> ports at -30 to -40 ps whose budgets the flat session counts from a register at 714 ps of clock latency (bank registers share the flat mean), 100 endpoints listed under zero; FF hold +1.8 ps in func and shift; shift SS setup +472.1 ps"
top-scan-v11,mfs_top,scan shift,b1e2306,,,,,,,,make scan-shift LEVEL=mfs_top on top-final-v11's and bank-final-x's final netlists: 24 passed and 0 failed
top-signoff-v11-clocks,mfs_top,sign-off,b1e2306,,,,,,63526,10640.7,signoff run --only clocks -j 3 on top-final-v11 from the worktree at b1e2306 (41 min): 16 of 17; every clock item passes: port skew 38.2 ps at SS (u_return.core[3].select[4] at 673 ps against a mean of 634.8 ps; one of the registers that useful skew clocked later; 0 of 3127 over 47.15 ps); clock slew 35.8 ps at TT; the one fail is the pending row mfs_top:clocks of that commit under which nothing fails
top-signoff-v11,mfs_top,sign-off,a2b1f75,-25.7,-70.6,4.2,,0,63526,10640.7,signoff run signoff/mfs_top.toml -j 8 --record on top-final-v11 from the worktree at a2b1f75 (81 min): SIGNOFF OPEN: 27 passed; open: ir (tool: row; VDD 2.13% and VSS 2.53% at the banks' centres as on v10) and slack (-25.7 ps; 15 of 22740 endpoints; 70.6 ps); lock design bench coverage mutants gatesim equiv rtl structure crossings lvs drc routing clocks electrical sdc constrained exceptions grid power macros placement parasitics corners levels goals size pass; hold +4.2 ps; figures written to runs/signoff.csv
bank-final-y,mfs_bank,final,ff60d9a,19.8,0.0,10.0,0,0,16255,2942.6,make bank-final NUM_CORES=4 from an empty build folder on a fifth machine (2 h 04 min; ECO route in two starts after DRT-1231 in the first); the figures of bank-final-x to the digit; bank-views then wrote each corner in a session of its own
hang-runs-old,mfs_top,function,ff60d9a,,,,,,,,the bench's new runs commit_other_slot commit_out_of_order and release_full_queue on the RTL before the mend at QUEUE_DEPTH 6 and 2: all three fail (reads of tag 2 and 3 not returned after 200 cycles; tag 2 of core 2 not returned; the release not transferred with c0_msg_ready low)
top-place-try,mfs_top,place,e1a0f47,-30.6,-777.4,27.2,,,57306,10324.7,scratch: make top-place NUM_CORES=4 on the mended scoreboard (before the return-valid reset and the port's ready for waiting messages) with bank-final-y's placed views; worst endpoint a commit queue entry's count in core 2; the flow's estimate before routing
bank-signoff-p,mfs_bank,sign-off,89dae11,19.8,,5.6,,0,16255,2942.6,whole sign-off run (-j 4 --record) on bank-final-y with the bench's twelve runs after the mend: SIGNOFF PASS (27 passed) in 41 min; runs/signoff.csv unchanged to the digit
top-bench-b,mfs_top,function,1d53ac7,,,,,,,,sign-off --only design bench at the top on the RTL with the port's ready for waiting messages: design 14 of 14 and bench 16 of 16 (12 runs) pass; 4.00 accesses per cycle; read latency 8
model-m,both,model,dfab7cf,,,,,,,,make -j2 model (rumur 2025.02.02): mfs_messages 6255332 states in 240 s and mfs_stall_pipeline 174293 states in 108 s pass; the 12 breaks and 3 limit runs fail as expected
top-place-v12,mfs_top,place,1d53ac7,-87.4,-12776.5,-100.0,,,55180,9814.4,make top-place NUM_CORES=12 from synthesis on bank-final-y's views (51 min): worst paths the write check into the send decision and u_broadcast valid_q (-87.4 ps from core 3's write select copy); the reset paths to the ready and ret_valid outputs met (c1_ret_valid +4.0 ps; c0_wr_ready +45.4 ps); 67.99% of the core; SLVT 12.3%
top-cts-v12,mfs_top,cts,1d53ac7,-76.5,-10395.9,9.4,,,61629,,make top-cts NUM_CORES=12 (17 min): hold +23.3 ps SS and +9.4 ps FF; 1683 clock buffers; 2495 hold buffers; mean clock arrival 660.2 ps SS
top-floorplan-v12,both,floorplan check,1d53ac7,,,,,,,,make check-floorplan on bank-final-y and top-place-v12: all passed; bank 53.04% placed; channels 10.008 um; SLVT 10.8% and 12.3%; rst_n between cores 2 and 3 among 1422 of 1422 pin shapes on their edge; sensor halo and routing blockage pass
four-state-g,mfs_top,four-state,1d53ac7,,,,,,,,make four-state LEVEL=mfs_top: FAIL; the synthesized netlist of top-place-v12 passes 6 of 6 but Icarus Verilog 13 does not elaborate the RTL (rtl/mfs_scoreboard.sv:355: a reference to a variable is not allowed in a constant expression; the completion vector indexed by each queue entry's row table entry in an always_comb loop)
top-grt-v12,mfs_top,global route,1d53ac7,-91.5,-10310.9,8.8,0,,,,"make top-grt NUM_CORES=12 (30 min): no overflow, 0 congestion markers; hold +16.2 ps SS and +8.8 ps FF; worst u_broadcast.core[0].bank[2].valid_q behind the send decision, then the ports' write out-pointer copies and commit queue flags (-64 to -67 ps); 30 ps worse than top-grt-v10, and detailed routing went ahead on it for lack of time for another placement"
top-bench-c,mfs_top,function,2d757fa,,,,,,,,sign-off --only lock design bench coverage at the top (RTL 1d53ac7): all pass; 12 runs; lines 467 of 467 and branches 166 of 166; 4.00 accesses per cycle; read latency 8
top-mutants-c,mfs_top,mutants,bf40626,,,,,,,,sign-off --only mutants on RTL 1d53ac7 with the bench's checks for the first four survivors (caught 28 of 30 and 18 of 20 before them): PASS with 30 of 30 and 19 of 20 control mutants; control survivor 105 (a waiting message other than a commit never gets ready on core 0)
top-mutants-d,mfs_top,mutants,584a24c,,,,,,,,sign-off --only mutants in a worktree at the bench of 584a24c on RTL 1d53ac7: 30 of 30 (1 set aside by rule) and 20 of 20 control mutants caught; bank bench and coverage 105 of 105 lines and 29 of 29 branches pass
top-route-v12,mfs_top,route,1d53ac7,,,,,0,,,"make top-route NUM_CORES=14 on top-grt-v12: detailed route 50 min at a peak of 31.8 GB; 19439 violations after the first pass, 0 at the end"
top-eco-v12,mfs_top,eco,1d53ac7,-72.8,-18338.3,10.0,,,,,"make top-final NUM_CORES=12 on top-route-v12, ECO stage: before it -103.7 ps SS and TNS -9.06 ns on the extracted routed layout; useful skew clocked 157 registers later through 279 buffers (14 on port paths) but not the worst endpoint (u_broadcast.core[0].bank[2].valid_q); sizing of 555 cells left -72.8 ps on 127 endpoints; hold repaired to +10.0 ps with 303 buffers; 2534 nets routed again; the ECO route's first two starts stopped with DRT-1231 in their third pass (5577 then 474, and 5580 then 469 violations; pins of u_return payload entries) and the third start was still running at the landing"
top-eco-v12b,mfs_top,eco,1cb5582,-85.2,-3307.2,3.7,,0,,,make top-final NUM_CORES=12 on the saved repair of top-eco-v12 (RTL 1d53ac7): the ECO route destroys every signal wire (62617 nets) and routes all nets along their guides; one start; 59 min in the router at a peak of 30.5 GB; 19638 violations after the first pass and 0 after the fifth; setup +161.2 ps FF; hold +15.6 ps SS
top-final-v12,mfs_top,final,1cb5582,-85.2,-3307.2,3.7,,0,63712,10636.8,make top-final NUM_CORES=12 (8 min) and make top-views NUM_CORES=8 (3 min) on top-eco-v12b; FLOW-CHECK final pass; picture runs/mfs_top-final-v12.png
top-signoff-v12,mfs_top,signoff,8524092,-85.2,-3199.0,3.7,,0,,,signoff run signoff/mfs_top.toml -j 8 --record on top-final-v12 (82 min): SIGNOFF FAIL with 26 passed; slack open (setup -85.2 ps func SS on 141 of 23140 endpoints from a port's write column copy to u_broadcast.core[0].bank[2].valid_q; output setup -13.7 ps rst_n to c2_rd_ready on 4 of 571); ir open (tool: row; 2.13% VDD and 2.53% VSS at banks' centres); levels failed (the bank's report predates rtl/mfs_port.sv at 1d53ac7); DRC LVS routing clocks electrical shift mode pass; port skew 36.8 ps
top-flat-v12,both,flat timing,6edb920,-85.2,,0.7,,,,,make flat-timing NUM_CORES=3 on top-final-v12 with the top's reference pins: func SS setup -85.2 ps hold +16.8 ps (fail); func FF setup +163.7 ps hold +0.7 ps (pass); shift SS and FF fail on 19616 unconstrained endpoints behind clock gates whose SE is held at 1 (setup +250.8 and +711.3 ps and hold +16.8 and +0.7 ps on the rest); worst input path -30.3 ps at c2_ret_ready as in sign-off
top-scan-v12,mfs_top,scan shift,8524092,,,,,,,,make scan-shift LEVEL=mfs_top on top-final-v12: 24 of 24 chains shift
top-ir-spread-v12,mfs_top,ir,8524092,,,,,,,,make ir-spread on top-final-v12 with the power table of top-signoff-v12: VDD 0.77% VSS 1.13% VDD_SENSOR 0.05%; PASS
four-state-h,mfs_top,four-state,8524092,,,,,,,,make four-state LEVEL=mfs_top: FAIL; the synthesized netlist passes 6 of 6; Icarus Verilog 13 does not elaborate the RTL (rtl/mfs_scoreboard.sv:355)
scoreboard-equiv-a,mfs_top,equivalence,8524092,,,,,,,,yosys equiv_make equiv_simple equiv_induct between the scoreboard of 1d53ac7 and a text whose completion loop reads the queues' flags as flat vectors: 6994 of 6994 equivalence points proven
four-state-fs,mfs_top,four-state,8524092,,,,,,,,scripts/four_state.sh mfs_top on the scoreboard text of scoreboard-equiv-a: RTL 6 of 6 and netlist 6 of 6 pass
top-bench-fs,mfs_top,function,8524092,,,,,,,,sign-off --only lock design bench at the top on the scoreboard text of scoreboard-equiv-a: 3 passed; 4.00 accesses per cycle; read latency 8
bank-signoff-q,mfs_bank,signoff,8524092,,,,,,,,signoff run signoff/mfs_bank.toml -j 8 --record on bank-final-y at the RTL of 1d53ac7 (about 13 min): SIGNOFF PASS with 27 checks passed; runs/signoff.csv unchanged for the bank
top-levels-v12,mfs_top,signoff,8524092,,,,,,,,signoff run signoff/mfs_top.toml --only levels after bank-signoff-q: PASS 1 of 1
top-skew-room-v12,mfs_top,report,8fa1ba7,-85.2,,,,,,,make skew-room NUM_CORES=4 on top-final-v12 (2 min): 124 registers miss setup at SS and 90 of them have room for a later clock that covers the miss (the worst u_broadcast.core[0].bank[2].valid_q with 96.8 ps); 34 have none (port 0's write out-pointer copies at -57.5 to -70.6 ps also launch missing paths); 5 other endpoints miss
ci-8fa1ba7,both,ci,8fa1ba7,,,,,,,,.ci/run in a clone with an empty HOME (16 min): test ci-bank early check-floorplan mutants pass
top-bench-d,mfs_top,bench,5bb6c0a,,,,,,,,"signoff --only lock,design,bench on the RTL with both skid-buffer entries checked and the write result registered: PASS (lock 2, design 14, bench 16 of 16); 4.00 accesses per cycle, read latency 8"
top-bench-e,mfs_top,bench,f1c441b,,,,,,,,"signoff --only lock,design,bench with the reset synchronizer's own last stage for the ready outputs: PASS (bench 16 of 16, 288 s); 4.00 accesses per cycle, read latency 8"
model-n,both,model,5bb6c0a,,,,,,,,"make model MODEL_THREADS=3 with the pipeline model's registered write check: both models pass (pipeline 269,098 states, 185 s; messages 6,255,332 states, 154 s); all 16 expected failures fail with their text, NEW_WRITE_PASSES among them (601 states); 10 min in all"
assertions-a,mfs_top,assertions,6d78af3,,,,,,,,"make assertions on the RTL at f1c441b: 16 of 16 tests pass with 12 assertions (69 instances) built in, 69 s"
assertions-negative-a,mfs_top,assertions,6d78af3,,,,,,,,"make assertions-negative: the copy whose new entries load a passing write check fails 8 of 16 tests on write_pass_still_holds, so the target passes, 47 s"
bank-signoff-r,mfs_bank,signoff,5a28259,19.8,,5.6,,,11724,,"signoff run signoff/mfs_bank.toml -j 4 --record on bank-final-y at the RTL of f1c441b (48 min, beside the top's placement): SIGNOFF PASS with 27 checks passed; figures unchanged"
top-mutants-e,mfs_top,mutants,6d78af3,,,,,,,,"signoff --only coverage,mutants on the RTL at f1c441b: coverage PASS (3 of 3); mutants 29 of 30 (1 set aside by rule) and 20 of 20 control; survivor 22, bit 2 of a released-count lookup in core 1's write entry 0 stuck at 1"
top-bench-f,mfs_top,bench,e95cad0,,,,,,,,"signoff --only lock,design,bench with ring_lookup in the run of stall_rules: PASS (bench 16 of 16, 308 s; the shared run 28,350 cycles, 0.74 s)"
top-mutants-f,mfs_top,mutants,e95cad0,,,,,,,,"signoff --only mutants with ring_lookup: 30 of 30 (1 set aside by rule) and 20 of 20 control mutants caught, 578 s; survivor 22 caught in the run of stall_rules,ring_lookup"
