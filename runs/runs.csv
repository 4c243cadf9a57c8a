run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit,note
101,2026-12-24,kangri_srt,2_4_floorplan_pdn,,,,,,,,b6a7e5f,pdngen run twice by the hook; step cut at 1700 s
102,2026-12-24,kangri_srt,3_place,-730,-181840,-8434,,,9958,84293,b6a7e5f,stand-in partition 148.6x114.5; hold from multicycle counted in axi_clk periods
103,2026-12-24,kangri_srt,3_5_place_dp,,,,,,,,b6a7e5f,nested spine regions; DPL-0017
104,2026-12-24,kangri_srt,3_5_place_dp,-1155,-395659,-2,,,9557,80430,b6a7e5f,spine regions; DPL-0036; figures before legalization
105,2026-12-24,kangri_srt,3_place,-448,-39778,-2,,,8418,74341,b6a7e5f,partition outline 250.56x192.51 with scratch arcs; axi input to core register
001,2026-12-24,srt_carrier,3_place,-780,-361135,10,,,26349,209921,c649710,RTL before narrowing; carrier_id at 800 ps; ideal clock
001,2026-12-24,srt_carrier,4_cts,-598,-69271,15,,,26889,,c649710,static ports at 0 ps; setup repair bounded to 150 iterations; 5583 hold buffers
001,2026-12-24,srt_carrier,5_1_grt,-658,-93687,-228,0,,,,c649710,global route without pin access or repair; SRAM clock gates up to 39 um from their macros
002,2026-12-24,srt_carrier,1_synth,-354,-26542,,,,15519,114235,1f3644f,narrowed RTL; timed without wires; floorplan 199.152x153.630 built
011,2026-12-24,srt_carrier,3_place,-500,-61366,-11,,,15362,129885,498dd87,narrowed RTL; ABC speed script; worst in srt_tap_gen
106,2026-12-24,kangri_srt,3_place,-1234,-91586,-690,,,8479,72352,287493c,abstract of run 011; fill-in stage -599; AXI ready combinational
012,2026-12-25,srt_carrier,3_place,-263,-194506,,,,17115,,1f5ee60,variant r4; Stokes -263; scan_en single-cycle budget -130
012,2026-12-25,srt_carrier,4_cts,-254,-25469,15,,,17509,,1f5ee60,variant r4; 5352 hold buffers
012,2026-12-25,srt_carrier,5_1_grt,,,,0,,,,1f5ee60,variant r4; M2 48.6% used
013,2026-12-25,srt_carrier,3_place,6,0,,,,15922,,dc2c143,variant base; 114701 cells synthesized; 51% utilization
013,2026-12-25,srt_carrier,4_cts,-9,-191,15,,,16209,,dc2c143,variant base; 5866 hold buffers
107,2026-12-25,kangri_srt,4_cts,-920,,-839,,,,,0d727c8,variant t2 on run 012 tree view; partition pins 1275 ps; RSZ-0060 at 14385 hold buffers
108,2026-12-25,kangri_srt,4_cts,-670,-82631,-870,,,,,6015236,taps 406-562 ps; axi_clk source latency 684-1257 ps; RSZ-0060 at 14350 hold buffers
109,2026-12-25,kangri_srt,5_1_grt,-658,-296392,-810,0,,,,87b9a13,taps 406-562 ps; 7174 hold buffers (capped); spine chains by clock
110,2026-12-25,kangri_srt,flat,-241,,25,,,,,87b9a13,flat sta SS func on placed top + run 012 tree; estimated wires; ideal top clocks
013,2026-12-25,srt_carrier,5_1_grt,-70,-10761,,0,,,,dc2c143,variant base; 370 hold misses
013,2026-12-25,srt_carrier,6_final,-69,-5411,,0,0,16638,,dc2c143,variant base; 263 hold misses; detailed route 7422 s 8 threads
111,2026-12-25,kangri_srt,4_cts,-660,-286221,-786,,,,,c04a137,BUFx12 at each partition pin; pins at most 678 ps; hold repair capped
014,2026-12-25,srt_carrier,signoff,-69,-5411,-91,0,0,16638,105170,dc2c143,"signoff run on run 013 before the ECO; DRC and LVS pass; power, IR and routing not yet reported"
112,2026-12-25,kangri_srt,4_cts,-156,-7982,-56,,,,,2e645be,trial t3 on run 111 placement; own partition branch; one corner per session in func mode; hold -52 SS -56 FF
016,2026-12-25,srt_carrier,6_eco,,,,,,,,6d9c649,routed ECO trials 1 to 4; none completed (DRT-1231; EST-0104 twice; 915 routing violations after 7 passes when stopped)
017,2026-12-25,srt_carrier,1_synth,,,,,,15763,116945,6d9c649,variant names; keep_names.tcl; not laid out
113,2026-12-25,kangri_srt,4_cts,-211,-13001,-16,,,,,5c79173,routed partition views; one corner per session in func mode; hold +19 SS -16 FF; 14486 hold buffers (RSZ-0060)
113,2026-12-25,kangri_srt,5_1_grt,,,,0,,,,5c79173,M3 32.0% M5 29.9%
015,2026-12-25,srt_carrier,signoff,,,,,,,,f63dd54,--only exceptions routing on run 013 layout; both pass; pending exceptions row removed
113,2026-12-25,kangri_srt,5_2_route,,,,,0,,,5c79173,detailed route 0 violations after 7 passes; 3 h 17 min incl. 1 h paused; 27.8 GB
113,2026-12-25,kangri_srt,6_final,,,,0,0,,,4cdf68d,GDS merged again with the partition view's GDS; flow IR avg 6.1 mV worst node 1.09 V (not looked into)
114,2026-12-25,kangri_srt,signoff,,,,,,,,4cdf68d,partial: lock design placement crossings grid equiv macros pass; structure fail (since allowed); size and coverage open
019,2026-12-25,srt_carrier,signoff,,,,,,,,94f7a62,--only power ir on run 013 layout; 35.35 mW at SS on the workload; IR 0.335% VDD 0.317% VSS; both pass
115,2026-12-25,kangri_srt,signoff,-245,,-52,,0,9226,,215162e,whole run on run 113; FAIL: rtl power ir electrical levels record; open slack size bench coverage mutants gatesim; drc 608 windows clean; lvs pass
116,2026-12-25,flat,signoff views,-245,-56815,-88,,,,,215162e,flat sta of runs 113 and 013 with sign-off SPEF; hold -88 FF at SRAM inputs in every copy; boundary hold -29 FF; 26 to 41 budget groups over
018,2026-12-25,srt_carrier,1_synth,,,,,,14685,108085,43ef3c2,variant freeze; Booth products flattened into their units; 8098 flops
018,2026-12-25,srt_carrier,5_1_grt,-22,-1086,25,0,,16329,,43ef3c2,repair on global routes; 56 slew nets; 367 hold buffers; hold margin 25 ps (12268 hold buffers after the tree)
018,2026-12-25,srt_carrier,5_2_route,,,,,0,,,43ef3c2,8 passes 38945 to 0; 1 h 51 min on 8 threads; 34.4 GB
018,2026-12-25,srt_carrier,6_final,-17,-197,,,0,16329,,43ef3c2,flow OpenRCX; 719 slew pins (constant in_subtract selects in u_mac_c and u_mac_e)
018,2026-12-25,srt_carrier,signoff,-17,,17,,0,,,e871a43,--only layout timing logic checks; PARTIAL 15 passed incl drc lvs routing; hold met at SS TT FF; electrical 719 pins; rtl 449 registers (448 unpaired); size 98651
117,2026-12-25,kangri_srt,4_cts,-257,-12935,9,,,,,94f7a62,variant names pass 1; spine cells moved into the column; 11482 hold buffers; round_open to round_sum
117,2026-12-25,kangri_srt,4_cts,-216,-9890,27,,,,,8308f9e,pass 2; carry-save round sum; 11611 hold buffers
117,2026-12-25,kangri_srt,4_cts,-169,-3265,26,,,,,990bef0,pass 3; carry-selected upper half; worst a fill-in product behind west-edge buffers
117,2026-12-25,kangri_srt,4_cts,-113,-927,27,,,,,4ce93e3,pass 4; spine-driven buffers moved too; 11286 hold buffers; worst scan_in into u_carrier7
118,2026-12-25,kangri_srt,4_cts,-102,-2385,9,,,,,3abf243,variant final on the partition's tree view (outl after the tree); 4921 hold buffers; scan_out shift paths in the flow SDC -102; round_sum -91 with 380 ps of select buffers
118,2026-12-25,kangri_srt,4_cts,0,0,10,,,,,9dbe224,pass 2; round_open copy per round sum; scan ports as shift paths in the flow SDC; 5414 hold buffers; spine register mean 766 ps
020,2026-12-25,srt_carrier,4_cts,-7,-112,18,,,13692,109763,3abf243,variant outl; outline 194.83x149.31; 12229 hold buffers; 53.2% utilization
020,2026-12-25,srt_carrier,5_1_grt,-33,,-39,0,,,,3abf243,repair on the routes: setup -32.7 after repair; hold -69 at SRAM inputs before repair; hold repair legalized the block after every move and was stopped at 25 iterations
021,2026-12-25,srt_carrier,3_place,-88,-5614,,,,13690,110838,1ef9a4e,variant keep; every RTL flop kept; u_model_eval from valid_pipe[2]
021,2026-12-25,srt_carrier,4_cts,-111,-6941,18,,,,,1ef9a4e,variant keep; 14954 hold buffers with the SRAM hold margin; stopped for commit d401703
118,2026-12-25,kangri_srt,5_1_grt,,,,8853,,,,9dbe224,pass 2 global route; flow stopped in extra iterations; overflow counted by a five-iteration global route; column north end at 81%
118,2026-12-25,kangri_srt,4_cts,0,0,9,,,,,9835a9c,pass 3; soft channel blockages; 6205 hold buffers; WNS -0.17
118,2026-12-25,kangri_srt,5_1_grt,,,,12,,,,9835a9c,pass 3; five-iteration global route; 12 overflows on M6
020,2026-12-25,srt_carrier,5_route,,,,0,0,,,3abf243,variant outl; global route without repair (by hand); 1 h 27 min; 33.0 GB
020,2026-12-25,srt_carrier,6_final,-61,-3368,-31,,,,121996,3abf243,variant outl; 56.3% utilization; 62 slew pins
020,2026-12-25,srt_carrier,signoff,-61,,-30,,0,,,9835a9c,--only 19 checks; PARTIAL 15 passed incl drc lvs routing; slew 62 pins (SRAM clock gate SE); hold -30.3 FF at SRAM inputs; rtl 462 registers
118,2026-12-25,kangri_srt,5_1_grt,0,0,-30,0,,,,9835a9c,pass 3 flow global route; repair log setup +2.8 hold +10.0 with 1035 buffers; sta session with fresh routes: hold -30.1 at meas_data into partitions; 48 slew
021,2026-12-25,srt_carrier,3_place,5,0,,,,,110124,d401703,variant keep2; fast opt loop; every RTL flop kept
021,2026-12-25,srt_carrier,4_cts,-11,-74,18,,,,,d401703,variant keep2; 14937 hold buffers with 120 ps more SRAM hold
021,2026-12-25,srt_carrier,5_1_grt,,,,29,,,,d401703,variant keep2; GRT-0116; overflow at the mouth of one SRAM channel
021,2026-12-26,srt_carrier,4_cts,-11,-74,18,,,,,57fc395,variant keep2 again; 80 ps more SRAM hold at the tree; 14006 hold buffers
119,2026-12-26,kangri_srt,4_cts,2,0,9,,,,,57fc395,variant route on run 020's routed views; 12336 hold buffers; partition insertion 330 ps; spine mean 851 ps
021,2026-12-26,srt_carrier,5_1_grt,,,,535,,,,57fc395,variant keep2 again; GRT-0116; state bank nets inside the SRAM channels
119,2026-12-26,kangri_srt,5_1_grt,2,0,10,0,,,,57fc395,variant route on run 020's routed views; repair setup +2.1 hold +10.0 with 728 more buffers
022,2026-12-26,srt_carrier,4_cts,-1,-1,20,,,,,5cf0e17,variant keep3; SRAM clock gates at the channel mouths; 20 ps SRAM hold margin; 12643 hold buffers
022,2026-12-26,srt_carrier,5_1_grt,-24,-405,25,0,,16571,,5cf0e17,variant keep3; repair on the routes: 167 hold buffers; 48 setup endpoints left in the engine
022,2026-12-26,srt_carrier,4_cts,-1,-1,20,,,,,5cf0e17,variant keep4 (SRAM_HOLD_MARGIN=0); 12235 hold buffers
022,2026-12-26,srt_carrier,5_1_grt,-32,-713,25,0,,,,5cf0e17,variant keep4 (SRAM_HOLD_MARGIN=0); repair on the routes: 356 hold buffers in 901 s
119,2026-12-26,kangri_srt,5_2_route,,,,,0,,,647c3bd,variant route; 17 passes to 0 violations; 1 h 56 min on 8 threads; 24.1 GB
119,2026-12-26,kangri_srt,signoff,-68,-2522,-13,,,,,647c3bd,variant route; --only all but coverage mutants gatesim; hold at FF on meas_data into the partitions; rtl passes
022,2026-12-26,srt_carrier,5_2_route,,,,,0,,,5cf0e17,variant keep3; 8 passes to 0 violations; 1 h 37 min on 8 threads; 32.9 GB
022,2026-12-26,srt_carrier,6_final,-25,-73,0,,,,,5cf0e17,variant keep3; flow's final report; no routed ECO yet; 2 slew misses
022,2026-12-26,srt_carrier,signoff,-25,-73,18,,0,,100260,2e3fc7c,variant keep3; whole run with --record before the routed ECO; rtl passes; FAIL only on the stale rtl pending row
119,2026-12-26,kangri_srt,flat,-68,,-30,,,,,647c3bd,flat timing with run 020 partition views; func SS and FF; boundary hold -18.4 at FF; shift mode not run
023,2026-12-26,srt_carrier,6_eco_global_route,-25,-53,,,0,,,5a95236,variant keep3; first ECO round judged on the global-route estimate (-8.8 estimated); 2 slew misses left; not kept
023,2026-12-26,srt_carrier,6_eco_spef,-2,-2,,,0,,,5ab572e,second ECO round on the routed SPEF; 6 nets open at 3 pin-swapped cells (sign-off lvs and parasitics fail); not kept
023,2026-12-26,srt_carrier,6_final,1,0,,,0,,,c92f833,third ECO round: reconnected cells rerouted (693 nets); 0 slew; detailed route 34 passes 47 min 35.2 GB
120,2026-12-26,kangri_srt,4_cts,0,0,9,,,,,22aaf29,variant k3 on run 022 views before its ECO; 6317 hold buffers
120,2026-12-26,kangri_srt,5_1_grt,5,0,9,0,,,,22aaf29,hold -41.9 before route repair (meas_data ports); detailed route not finished
023,2026-12-26,srt_carrier,signoff,1,0,17,,0,14764,100260,e865c63,"whole run with --record; SIGNOFF OPEN: 22 pass; open size, bench, coverage, mutants, gatesim (pmd2 runs)"
121,2026-12-26,kangri_srt,4_cts,0,0,9,,,,,e193821,variant k3 on run 023 views (keep3); 6026 hold buffers; partition clock pins 502.6 ps against 498.2
121,2026-12-26,kangri_srt,5_1_grt,1,0,10,0,,,,e193821,hold -20.0 before route repair; 2085 more buffers
121,2026-12-26,kangri_srt,5_2_route,,,,,0,,,e193821,28 passes to 0 violations; 3 h 38 min on 8 threads; 22.9 GB; passes 10 to 27 on one patch of the column's west edge
121,2026-12-26,kangri_srt,6_eco_repair,0,0,-10,,,,,e193821,on the routed SPEF: setup -94.5 and hold -50.6 before; 1867 hold buffers; 9256 nets rerouted; ECO detailed route running at this record
122,2026-12-26,kangri_srt,3_place,,,,,,,,5bfbcc5,variant k4: spine cells spread over each half of the column; highest 2 x 40 um bin 80% (run 121: 98%)
122,2026-12-26,kangri_srt,4_cts,0,0,9,,,,,5bfbcc5,6434 hold buffers; partition clock pins 526.7 ps against 520.5
122,2026-12-26,kangri_srt,5_1_grt,7,0,9,0,,,,5bfbcc5,hold -37.7 before route repair (meas_data); wire length 868332 um (run 121: 881497)
124,2026-12-26,kangri_srt,4_cts,0,0,9,,,,,6de41d9,variant k5: partition trunk in stages of at most 45 um; 8251 hold buffers; partition clock pins 597.4 ps against 592.9; spine mean 879.5 ps
124,2026-12-26,kangri_srt,5_1_grt,3,0,10,0,,,,6de41d9,hold -20.6 before route repair; 2131 hold buffers; wire length 871344 um; partition pins 58.3 ps later on the global routes than on the estimate (k3: 57.4); 45 um stages reverted
123,2026-12-26,kangri_srt,6_eco_repair,0,0,8,,,,,4400e83,run 121's routed database; clock step on the SPEF: skew +92.5/+81.6 ps (SS/FF) to -3.3/+25.9 with 4 BUFx4 steps; hold before repair -50.6 to -23.9; 658 hold buffers; 2635 nets rerouted
123,2026-12-26,kangri_srt,6_eco_route,,,,,0,,,4400e83,7 passes to 0 violations; 1 h 24 min on 8 threads; 26.3 GB; left 196 nets of new cells without wires
123,2026-12-26,kangri_srt,6_eco_open_nets,,,,,0,,,860d9e8,open nets routed: global route again and 6 detailed passes to 0 violations; 42 min; 23.4 GB
123,2026-12-26,kangri_srt,signoff,-35.3,-171,-5.9,,,,,860d9e8,"whole run with --record; setup at SS func (13 endpoints, u_fill_in); hold at FF (185 endpoints, meas_data into partition pins); 3 slew pins; LVS and routing pass"
123,2026-12-26,flat,ss_func,-35.3,,-72.6,,,,,860d9e8,with run 023's partition; hold on partition outputs into u_moment_sum (views hold-optimistic by about 51 ps at SS); partition clock offset -4.6 to -31.9 ps; 24 port groups over budget
125,2026-12-27,srt_carrier,abstract,,,,,,,,1206e25,run 023's routed views with each port's own figures; SS outputs 18.9 to 32.4 ps earlier (median 29.1); hold checks 19.7 to 23.8 ps and setup checks 19.2 to 29.9 ps stricter
125,2026-12-27,kangri_srt,signoff_slack,-35.3,-171,-20.2,,,,,1206e25,run 123's layout on the corrected views; --only parasitics slack electrical --record; hold -20.2 SS (432 endpoints into u_moment_sum); -18.1 FF (511 endpoints meas_data into partition pins); 3 slew pins unchanged
125,2026-12-27,flat,ss_func,-35.3,,-17.2,,,,,b482584,run 123 with 023 and the edge nets joined; partition clock offset -19.5 to +7.9 ps; 24 port groups over budget
125,2026-12-27,flat,ff_func,175.4,,-5.5,,,,,b482584,run 123 with 023 and the edge nets joined; partition clock offset +9.9 to +34.1 ps; 26 port groups over budget
125,2026-12-27,flat,ss_shift,1245.1,,-17.2,,,,,b482584,run 123 with 023 and the edge nets joined; partition clock offset -19.6 to +7.8 ps; 38 port groups over budget
125,2026-12-27,flat,ff_shift,1248.1,,-5.5,,,,,b482584,run 123 with 023 and the edge nets joined; partition clock offset +10.0 to +34.2 ps; 40 port groups over budget
126,2026-12-27,kangri_srt,6_eco,-15.9,-1361,-4.6,,0,,,5641652,run 121's routed database on the corrected views (variant k6); clock step 4 BUFx4; 394 resized and 1822 hold buffers; figures on estimated wires before routing; 6671 nets routed to 0 violations in 12 passes (2 h 8 min; 26.1 GB); 380 open nets left to the open-net stage; first attempt stopped on DRT-1231 (escaped name)
126,2026-12-27,kangri_srt,6_eco_open_nets,,,,,,,,5641652,the session ended in the open-net stage's second detailed pass (252 markers after the first); the ECO saved nothing before its end; abandoned
127,2026-12-27,kangri_srt,6_eco_repair,-19.6,-2424,8.6,,,,,6994363,variant k7; partition pins balanced 27.4 to 10.5 ps (4 BUFx4); 5 register tree steps by the smallest skew (-15.6/+18.8 ps SS/FF); 491 resized; 2089 hold buffers; 7718 nets to route; estimated wires on changed nets
127,2026-12-27,kangri_srt,6_eco_route,,,,,1182,,,6994363,DRT-1231 in pass 3 and retry with 253 nets; 1182 markers after 13 passes of the retry; 3 h 0 min on 12 threads; 27.9 GB; stopped as not converging
127,2026-12-27,kangri_srt,6_eco_trial_3,1.0,0,-17.2,,,,,b5a3b64,repair trial stopped before routing; 3 register tree steps (+32.4/+46.7 ps); 1070 hold buffers; hold left on meas_data into u_carrier1 and u_carrier5
127,2026-12-27,kangri_srt,6_eco_trial_4,0.7,0,-4.6,,,,,b5a3b64,repair trial stopped before routing; 4 register tree steps (+8.4/+32.7 ps); 1405 hold buffers; smallest sum of hold misses on the partition pins (3123 ps)
127,2026-12-27,kangri_srt,6_eco_trial_6,-44.1,-16093,10.0,,,,,b5a3b64,repair trial stopped before routing; 6 register tree steps (-39.5/+4.8 ps); 855 resized; 2241 hold buffers
128,2026-12-27,kangri_srt,6_eco_repair,0.7,0,-4.6,,,,,b5a3b64,variant k9; balanced pins and 4 register tree steps by the smallest sum of hold misses; 28 resized; 1405 hold buffers; 4909 nets to route; estimated wires on changed nets
128,2026-12-27,kangri_srt,6_eco_route,,,,,726,,,b5a3b64,first attempt 8651 and 866 markers then DRT-1231 at u_model_fit/a2_341[0][11]/SE; retry with 200 nets: 726 markers after 12 passes; 1 h 56 min on 12 threads; 27.5 GB; stopped as not converging
129,2026-12-27,kangri_srt,6_eco_repair,0.7,0,-4.6,,,,,fae81f2,variant k10; run 128 repeated with the retry that clears the changed nets; every figure before routing equal to run 128's
129,2026-12-27,kangri_srt,6_eco_route,,,,,726,,,fae81f2,first attempt 8651 and 866 markers then DRT-1231 at u_model_fit/a2_341[0][11]/SE; retry counts equal to run 128's at every pass (726 after pass 10); stopped after 1 h 38 min to free memory for the partition ECO
130,2026-12-27,srt_carrier,6_eco_trial,0.15,0,-17.7,,,,,66a933f,meas_* minimum input delay -40 ps; resizer alone on the routed SPEF; 80 hold buffers; 9 of 89 inputs short (a split net loses its extracted wire on the estimate)
130,2026-12-27,srt_carrier,6_eco_trial_grt,-8.75,-27,21.2,,,,,66a933f,as above on global-route parasitics; 89 hold buffers
130,2026-12-27,srt_carrier,6_eco,1.38,0,3.8,,0,,,66a933f,variant keep5; 170 BUFx2 steps on 89 input registers; 1142 nets routed to 0 markers in 56 passes (55 min; 8 threads; 35.4 GB); supply pins of the steps connected afterwards (do-not-touch marks); 2 slew pins (322.4 and 320.1 ps)
130,2026-12-27,kangri_srt,6_eco_trial_k11,-41.6,-11563,10.0,,,,,48b7713,run 121's database on run 130's views; the top's meas_* hold buffers kept; setup short on meas_* of u_carrier2 and u_carrier6 at SS
130,2026-12-27,kangri_srt,6_eco_trial_k12,1.03,0,-6.46,,,,,3da2a3f,as above with the top's 1737 meas_* hold buffers removed before the clock step; 1406 hold buffers; hold short on meas_data of u_carrier1 and u_carrier5 at FF
131,2026-12-27,srt_carrier,6_eco,0.82,0,,,0,,,3da2a3f,variant keep6; second routed ECO pass on run 130 for its 2 slew pins; hold margin 0 ps; 1 buffer for slew; 211 nets routed to 0 markers in 12 passes (33 min; 37.0 GB); both pins still over (322.7 and 321.5 ps); views and sign-off not run
131,2026-12-27,srt_carrier,6_eco_trial_slew,1.38,0,5.1,,,,,c8ae435,repair trial on run 130's final database stopped before routing; slew margin 10%: 10 buffers on 14 nets; u_state_bank/_2587_/B cleared; place15608/A still 322.4 ps (INVx2 output slew 245 ps; 68 um of wire to the pin)
132,2026-12-27,flat,ss_func,-68.3,,-17.2,,,,,f988464,run 123's top with run 130's partition; partition inputs setup -8.2 to -68.3 ps (u_carrier5 worst); hold on the partition outputs into u_moment_sum as in run 125; 24 port groups over
132,2026-12-27,flat,ff_func,126.3,,-5.5,,,,,f988464,as above at FF; partition inputs hold +3.3 to +35.7 ps; partition clocks +9.9 to +34.1 ps from the top's mean; 26 port groups over
133,2026-12-28,srt_carrier,1_synth,,,,,,18515,140292,2d40ccc,RTL with the five port-defect mends; outline at 53% 216.864 x 168.750 um (17588.5 um2 of cells as scan flops)
133,2026-12-28,srt_carrier,3_place,-328.2,-8495,,,,,,2d40ccc,102 endpoints: 77 in u_tap_gen (half turn and turn unit series; worst turn_cosine) and 25 in the engine (s_r; guard_term_r; innovation_r -40.3)
133,2026-12-28,srt_carrier,4_cts,-345.6,-47868,,,,,,2d40ccc,after the tree and its hold repair
133,2026-12-28,srt_carrier,5_1_grt,-352.3,-34326,,0,,,,2d40ccc,global route 28.86% of resources and 892923 um of wire; repair stayed at -352 ps and the run was stopped
133,2026-12-28,kangri_srt,1_synth,,,,,,,53208,2d40ccc,spine synthesized on the partition's placement views (eight partitions as macros)
134,2026-12-28,srt_carrier,1_synth,,,,,,20867,160634,0b06cd8,mended RTL with carry-save rows in the tap generator and engine; outline at 53% 231.984 x 177.390 um (20013.2 um2 as scan flops)
134,2026-12-28,srt_carrier,3_place,15.6,0,,,,,,0b06cd8,no setup endpoint failing at SS; worst from meas_data[74] into u_meas_in/bin_data[74]
134,2026-12-28,srt_carrier,4_cts,-350.6,-40358,,,,,,0b06cd8,worst into scan_out[0] after the tree; removed by the repair after global route
134,2026-12-28,srt_carrier,5_1_grt,-24.2,-807,,0,,,,0b06cd8,29.15% of resources (M2 49.4%); 1015357 um of wire; worst from u_tap_gen/valid_pipe[10] into the first product MAC
135,2026-12-28,srt_carrier,5_1_grt,-24.2,-807,,0,,,,96c9e1e,committed flow; placed and tree databases identical to run 134
135,2026-12-28,srt_carrier,5_2_route,,,,,0,,,96c9e1e,8 passes 1 h 35 min 8 threads peak 45.3 GB
135,2026-12-28,srt_carrier,6_final,2.46,0,,,,22713,,96c9e1e,flow final report at SS; no hold slew or capacitance violator
135,2026-12-28,srt_carrier,6_eco,2.46,0,,,0,,,5558e6c,13 slew buffers; 795 nets routed again in 6 passes 32.5 min peak 44.7 GB
136,2026-12-28,kangri_srt,1_synth,,,,,,175541,53213,96c9e1e,partitions as macros
136,2026-12-28,kangri_srt,4_cts,-4.22,-8.7,,,,,,cb7b84d,on the partition tree views; 9312 hold buffers
136,2026-12-28,kangri_srt,5_1_grt,5.7,0,,0,,,,cb7b84d,8.18% of resources; hold met at 10 ps margin with 2044 more buffers
136,2026-12-28,kangri_srt,5_2_route,,,,,0,,,cb7b84d,5 passes 36.7 min 8 threads peak 20.5 GB
136,2026-12-28,kangri_srt,6_eco_repair,-26.7,-3777,0.02,,,,,5558e6c,on routed partition views and own SPEF; -155.6 ps before; 3942 meas hold buffers removed; 1072 hold buffers; 8078 nets to route
135,2026-12-28,srt_carrier,signoff,-2.2,-6.8,19.1,,,20869,160628,5558e6c,SIGNOFF FAIL: slack (4 meas_data inputs) and electrical (stale pending row); power 43.11 mW; IR 0.36%
136,2026-12-28,kangri_srt,signoff_only,-55.4,-5450,-9.6,,392,,,5558e6c,--only run without DRC LVS benches; macros FAIL on tree-stage LEF; 392 router markers after the ECO; flat SS func -55.4 ps
137,2026-12-29,kangri_srt,5_1_grt,11.6,0,10.0,0,,,,9b05cd1,full-outline partition views; mask endpoints with 60 ps flow margin; AXI mean 4.9 ps ahead of the spine mean; 1969 hold and 13 slew buffers
137,2026-12-29,kangri_srt,6_eco_repair,-28.8,-3195,0.20,,,,,9b05cd1,on own SPEF; -160.6 ps before; 4195 meas hold buffers removed; 1480 hold buffers; 450 scan delays on 225 split-net scan inputs; 64920 nets routed again to 0 markers
137,2026-12-29,kangri_srt,signoff_only,-40.4,-2949,-1.5,,0,,62302,9b05cd1,--only run without DRC LVS benches; mask paths +53.4 ps; round_select into round_sum -40.4 ps; electrical FAIL on 2 slew pins; macros LEFs equal
138,2026-12-29,srt_carrier,1_synth,,,,,,76994,612039,da301b7,factored Kalman update; gain unit 249634 cells 30328 um2; 32793 flops; 34 min; not placed
139,2026-12-29,srt_carrier,5_2_route,,,,,,,,ee8addb,trial: first pass on run 135's route with MALLOC_ARENA_MAX=2; same memory (24.4 GB at 20% of the pass) 4-6x slower; stopped
140,2026-12-29,srt_carrier,1_synth,,,,,,43163,341101,83b0ca7,shared Kalman units; Kalman engine 33500 um2; same RTL with the units kept as modules: 418994 cells 54326 um2; outline at 53% 333.504 x 255.150 um
140,2026-12-29,srt_carrier,3_place,-275.4,-124220,,,,44937,,83b0ca7,global placement weighted congestion 1.156 (target not reached); 1390 of 1394 failing endpoints in the gain unit; worst step_q[13] into magnitude_or_r[40]; not routed
141,2026-12-29,srt_carrier,1_synth,,,,,,43029,339503,39b6277,present RTL with the gain unit's timing commit and no latches; from a clean clone (make carrier-synth); not placed
142,2026-12-30,srt_carrier,3_place,-246.2,-31710,,,,44466,339503,5b1e36b,present RTL 39b6277; weighted congestion 1.175; 841 of 854 failing endpoints in the gain unit; worst held_select[3] into u_gain/nu_r[44]
142,2026-12-30,srt_carrier,4_cts,-261.4,,-76.0,,,,,5b1e36b,setup repair stopped on nu_r; hold repair stalled on u_meas_in/bin_data[64] for 14000 iterations and 15567 buffers; stopped
144,2026-12-30,srt_carrier,5_2_route,,,,,,,,1dca8d7,trial: one pass on run 142's tree (grt without repair: 0 overflow 32.30%); 7.5 GB after track assignment; 27.1 GB at 10% of tiles; stopped at 33 GB (13%); run 135's copy: heaptrack shows workers held until their batch ends
143,2026-12-30,srt_carrier,1_synth,,,,,,43150,340247,6ca7841,innovation sum over two cycles; SLVT allowed in repair only
143,2026-12-30,srt_carrier,3_place,-53.3,-690,,,,44058,,6ca7841,weighted congestion 1.179; worst scan_out[1] (scan_en free in the flow SDC)
143,2026-12-30,srt_carrier,4_cts,-23.3,-89,,,,,,24d4316,setup repair 522 to 29 endpoints; 2043 cells to SLVT; hold repair stalled on SRAM write data pins and was bounded; second attempt lost with the machine
145,2026-12-31,srt_carrier,1_synth,,,,,,43427,343465,3f9592f,restart rule from the last accepted bin; abc 1301 s
145,2026-12-31,srt_carrier,4_cts,-47.1,-3090,-25.3,,,44632,,3f9592f,setup repair -93.3 to -47.1 ps at scan_out[0]; 2590 cells to SLVT; SRAM input hold stalled at -25.3 ps after 5245 buffers (bound)
145,2026-12-31,srt_carrier,5_1_grt,,,,63,,,,3f9592f,GRT-0116: overflow M2 2 M3 37 M4 8 M5 16 all at the channel mouth of g_bank[1].g_word[1]; usage 33.90%; SRAM hold buffers; logs lost with the machine
146,2026-12-31,kangri_srt,3_place,-4.4,,,,,689440,,3f9592f,on run 145's gpl views; round_sum +116.4 ps (ideal clocks); worst spine pair_sum[0][49]; boundary paths not judged on gpl views
147,2026-12-31,srt_carrier,1_synth,,,,,,45458,361066,ecff0fb,gain exponent RTL; Kalman engine 35800 um2; outline 341.712 x 261.630 um
147,2026-12-31,srt_carrier,3_place,,,,,,46797,,e684186,8 threads; gpl 1587 s; weighted congestion 1.1662
147,2026-12-31,srt_carrier,4_cts,-56.4,-11671,-21.5,,,,,dd0a394,5 buffers taken out of the SRAM gates' delay chain (SRAM clocks 108 ps SS 54 ps FF ahead); setup failures all in the gain unit; hold stalled on one scan input at the bound (5556 buffers)
147,2026-12-31,srt_carrier,5_1_grt,-45.8,-25361,,0,,,,7f5bbcb,0 overflow 33.79% (M2 56.24%) 2525007 um; setup repair bounded at 300 iterations; hold repair stalled on a scan input of u_gain and was stopped; no database written
148,2026-12-31,kangri_srt,3_place,80.9,,,,,723928,56396,dd0a394,on run 147's placed views; round_sum +80.9 ps ideal clocks; die 735.264 x 1073.790 um; congestion 0.9917
148,2026-12-31,kangri_srt,4_cts,-141.9,-7937,7.0,,,,,dd0a394,on run 147's tree views; carrier_mask[4] into pair_sum[0][49] along the taller die; 7156 hold buffers
148,2026-12-31,kangri_srt,5_1_grt,-40.3,-14462,10.0,0,,,,dd0a394,on run 147's tree views; 5.96%; worst u_carrier6/meas_data[25] (637 endpoints); 5023 hold buffers; not routed
