run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cells,area_um2,note
R01,2026-12-24,0448303,synthesis,,,,,,32403,3848,first full synthesis (ORFS WC corner; std-cell area without macros)
R02,2026-12-25,0448303,placement,-203,-275,9,,,,,"2,127 failing endpoints; context 0 read through window compare"
R03,2026-12-25,49c56d6,placement,-6,-0.01,7,,,,,"window compare, ack search and edge arithmetic restructured"
R04,2026-12-25,49c56d6,placement,-60,-4.28,,,,36515,,"second placement of the same RTL with the final SDC; window-edge path"
R05,2026-12-25,1f36bca,placement,-3.1,-0.009,8,,,,,"full flags registered beside each row word"
R06,2026-12-25,2a6f41c,global route,-0.4,-0.0004,9.9,12088,,38489,4882,"clock tree met; global route failed with overflow over the context column and bank column a"
R07,2026-12-25,2a6f41c,placement,0.8,0,8.2,,,,,"channel blockages removed; slices move into the channels"
R08,2026-12-25,2078012,detailed route (first pass),-6.4,-0.053,9.4,0,18130,39567,4997,"M4 and M6 reserve lowered; overflow 0 but M6 capacity misreported (-228 % reduction); routing stopped in its second pass"
R09,2026-12-25,9dabef1+,detailed route,11.1,0,2.1,0,0,38659,4995,"first routed database; M6 at full capacity, clock gates cloned per group of 50; shift-mode hold at scan_in[7] -19 ps and rst_n removal -45 ps not timed by the flow"
R10,2026-12-25,1ed4b9b,sign-off (full),-10.4,-0.010,7.3,0,0,39238,5038,"first make signoff from a clean checkout; failed slack (1 endpoint) and electrical (24 slew pins at SS); IR 2.82 %, power 152.4 mW; own checks pass"
R11,2026-12-25,19c8fad,sign-off (full),16.7,0,10.8,0,0,39425,5057,"spares, slew margin at global route, ECO stage (setup -5.2 to +16.7 ps); equiv undecided on 2 spare flops, 1 slew pin 1 ps over; own checks pass"
R12,2026-12-25,83afd33,sign-off (full),19.0,0,9.9,0,0,39438,5059,"scan enable tree, spares at chain ends, M8/M9 at 10.8 um, placement without halo double count; SIGNOFF PASS (28 passed); IR 1.66 %, equiv 3,852 of 3,852, worst slew 312.7 ps; own checks pass"
R13,2026-12-25,311c39f,D-SACK ECO detailed route (failed),,,,,,,,"ECO edits 354 cells, +17 ps with placement parasitics; incremental detailed route stopped at DRT-1231 on untouched pins in every attempt (R13a 84f9e78, R13b 311c39f, R13c a240736 with pin_access)"
R14,2026-12-25,c089db7,D-SACK ECO and sign-off,10.8,0,10.3,,0,39792,5098,"route stops traced to the clock nets' double-spacing rule read back (818 violations with no edit, 0 with the rule lifted); R14a 6b94124 routed at -19.6 ps and failed sign-off (ack_data[7] tied, spares undecided); R14c c089db7 sign-off passed all but record"
R15,2026-12-25,9dca812,release (both revisions),19.0,0,9.9,0,0,39438,5059,"base as R12; D-SACK revision +10.8 ps setup, +10.3 ps hold, 355 cells added, 1 removed, 630 nets rerouted, 360 ECO instances; both SIGNOFF PASS with --record; release run in runs/R15_release.rst"
R16a,2026-12-26,c54b97d,development build (both revisions),47.1,0,6.3,0,0,39495,5078,"flow changes of c54b97d from the working tree; CLOCK_TRUNK on 399 trunk nets, fitted layer capacitance; route 1,514 s, no slew violation after route, post-route ECO 45 s with nothing to repair; read-back 0 on both revisions; D-SACK 354 cells added, 640 nets rerouted, +30.8 ps; D3 ran the ECO's repair branch with a 10 ps hold floor"
R16,2026-12-26,8117aab,release 1.1 (both revisions),47.1,0,6.3,0,0,39495,5078,"clean clone of c54b97d, base 48 min and D-SACK 17 min; stage figures equal R16a; both SIGNOFF PASS with --record and then --release at 8117aab; own checks pass; DRC seeds 101 to 103 pass on both; release run in runs/R16_release.rst"
R17a,2026-12-26,9e48457,development build (base and D-SACK),49.7,0,10.4,0,0,40409,5196,"spares of 6ba1b2e and 98b15d1 in a clone started from R16a's build folder; post-route stage first failed on net10071 0.5 ps over the slew limit (FLW-0162), passed after 9e48457 sized its driver; D-SACK 353 cells added, 622 nets, +29.6 ps; own checks pass, clock 326.9/56.8 ps, idle 9.4 %"
R17,2026-12-26,d8d7ee8,release 1.2 (three revisions),49.7,0,10.2,0,0,40409,5196,"clean clone from 22734b9, pulled to each fix; base stage figures equal R17a; D-SACK +29.6 ps, 358 ECO instances; limit revision metal-only on 24 spares, 52 nets, masks M1-M5 and V1-V4, +49.2 ps, hold +10.4 ps; three SIGNOFF PASS with --record, then --release at d8d7ee8; release run in runs/R17_release.rst"
R18a,2026-12-26,f9a9fff,placement (attempt A1),-5.2,,,,,,,"release 1.2 RTL (1f36bca) with the flow at 1.0 ns and setup repair at placement; placed_timing at 1.0 ns, 8 endpoints below zero; not routed"
R18b,2026-12-26,ba38aed,final (attempt A2),-48.0,-3.97,8.2,0,0,41718,5347,"window equalities, take-ahead copies, counter prefix; flow figures at 1.0 ns: tree -0.8, global route -45.8, routed -14.3, post-route stage -48.0 (a gate clone of its repair took 118 ps once routed); +128.0 ps at 1.176 ns"
R18c,2026-12-26,fb4bedc,final (attempt A3),8.6,0,10.2,0,0,42233,5469,"A2 with the edge-expansion increment in AG, registered search groups and the stored-window tests before the select; flow figures at 1.0 ns: tree +0.2, global route -11.0, routed +2.5, final +8.6; die 22,317 um2 over the 22,170 cap (sign-off goals failed)"
R18,2026-12-26,2525c45,release 1.3 (base at two grades and both revisions),6.3,0,7.9,0,0,42407,5500,"A3 on the capped outline (22,139 um2), built in the worktree of A3; sign-off at 1.0 ns +6.3 ps and at 1.176 ns +182.3 ps setup, +7.9 ps hold; D-SACK 374 ECO instances, +170.3 ps; limit metal-only on 24 spares, 11 masks, +182.3 ps; all four --record runs SIGNOFF PASS"
R19a,2026-12-26,6213607,global route (enable-only build b1),-44.6,-2.34,14.4,0,,42867,5502,"bank write enable alone; placed_timing -15.0 ps at 1.0 ns, tree -28.3, global route -44.6 on the list ageing and the context 0 read; clock buffer experiments on its placed database (BUFx12f tree: tree -19.9, clkbuf 292.6 to 175.6 um2); not routed"
R19,2026-12-26,a275075,release 1.4 (attempt A4; base at two grades and both revisions),3.3,0,10.2,0,0,40658,5223,"bank write enable, list ageing by compares, one tie per register file, BUFx12f tree, BUFx2 scan enable leaves; placed -1.5, tree -2.2, global route +6.4, routed +4.5, post-route +3.3 ps at 1.0 ns; sign-off +3.3 / +179.3 ps, hold +10.2; power 118.96 / 140.14 mW; utilisation 54.08 % (D-SACK 54.27 %); all four --record runs SIGNOFF PASS"
R20,2026-12-27,5587d4e,release 1.5 (base at two grades and both revisions; one make from an empty build folder),3.3,0,10.2,0,0,40658,5223,"make signoff THREADS=8 SIGNOFF_ARGS=--record in a fresh clone of the release commit, 2 h 55 min, exit 0; all four --record runs SIGNOFF PASS; runs/signoff.csv, every stage table, own check figure and worst-path list equal to R19; final DEF and SPEF equal but for 89 net names that carry the checkout path"
R21a,2026-12-27,5fb751b,sack_768 first layout (development build; attempt A2),37.0,0,5.8,0,0,34512,4450,"768-segment part: capped outline 111.942 x 165.780 um; banks in four columns of three, context 4 on bank column a; placed +4.3, tree +0.2, global route +31.9, routed +37.0 ps at SS; hold +7.7 func, +5.8 shift; utilisation 53.68 %; 100.79 mW; drop 1.23 %; signoff --record SIGNOFF PASS, 28 passed"
R21,2026-12-27,7b70a3a,release 1.6 (base at two grades and both revisions with sack_768; one make from an empty build folder),3.3,0,10.2,0,0,40658,5223,"make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record in a fresh clone of 7b70a3a, 2 h 23 min, exit 0, all five --record runs SIGNOFF PASS; --release at d89c312 all five SIGNOFF PASS; base and revisions equal to R20 (signoff.csv, stage tables, own checks, final DEF and SPEF but for 89 net names with the checkout path); sack_768: setup +40.8 ps SS, hold +9.1 func / +7.1 shift FF, 34,512 placed cells, 4,450.1 um2, utilisation 53.68 %, 100.79 mW, drop 1.23 %, same placement as R21a, other wiring"
C1-C3,2026-12-27,4055aed,sack_768 through global route in checkouts of 11 and 12 characters (C3 at f6df1bc with names free of the path),31.9,0,14.9,0,,34512,4450,"make route-768 THREADS=8 from an empty folder, stopped after global route; clock tree and global-route DEF and guides equal among C1 to C3 and R21a once the path is cut; R21's guides differ in 41 lines (nets _07118_ and net5593); R21's clock tree database run again gives C1's guides at 8 and at 1 thread"
R22a,2026-12-27,9078fa5,development build of release 1.7 (all five configurations; checkout of 9 characters),3.3,0,10.2,0,0,40658,5223,"views-768 beside views dsack-views limit3-views, THREADS=8, 4,848 s; repairs on one thread; base and revisions equal R21 (stage tables, final DEF and SPEF with the path cut); sack_768 stage table equals R21a's, setup +37.0 ps, sign-off SIGNOFF PASS 29 passed, hold +5.8 shift"
R22,2026-12-27,a64da93,release 1.7 (base at two grades and both revisions with sack_768; one make from an empty build folder),3.3,0,10.2,0,0,40658,5223,"make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record in a fresh clone of a64da93 (checkout of 11 characters), 2 h 14 min, exit 0, all five --record runs SIGNOFF PASS, path check 98 of 98; --release at 7d22628; base and revisions equal R21 in every figure; sack_768: setup +37.0 ps SS, hold +7.7 func / +5.8 shift FF, slew 307.9 SS / 315.5 FF, wire 378,478 um, 100.79 mW; hand-off files equal R22a's"
R23a,2026-12-28,84e843e,development build of release 1.8 (all five configurations from the tree on; checkout of 9 characters),9.3,0,10.2,0,0,39501,5143,"make route, views-768, views dsack-views limit3-views at THREADS=8 on R22a's placement; chains on the clock leaves (base 3,472 of 4,061 links on one leaf, 1,501 before); judged at global route: base hold buffers 1,894 -> 706, part 1,828 -> 820; part post-route shift hold -3.1 ps mended by its ECO to +10.1 ps; part ECO split the loads of 54 pins over 304 ps; sign-off --only on the part (7 passed) and the D-SACK revision"
R23,2026-12-28,bed2ee5,release 1.8 (base at two grades and both revisions with sack_768; one make from an empty build folder),9.3,0,10.2,0,0,39501,5143,"make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record in a fresh clone of bed2ee5 (checkout of 11 characters), 2 h 25 min, exit 0, all five --record runs SIGNOFF PASS, path check 98 of 98; --release at 7b96564; hold buffers base 1,902 -> 712 (scan 1,410 -> 271), part 1,828 -> 833 (scan 1,175 -> 240); hold FF func/shift base +10.2/+10.2, part +10.7/+10.1 ps; setup SS base +185.3 (850 MHz) / +9.3 (1 GHz), D-SACK +161.4, limit +185.3, part +51.9 ps; worst slew part 286.0 ps; cell area base 5,143.3, part 4,379.7 um2; hand-off files equal R23a's"
R24a,2026-12-28,af7403f,development build of release 1.9 (base and part from synthesis; checkout of 10 characters),6.7,0,6.2,0,0,39295,5147,"make eco and eco-768 THREADS=8, then views dsack-views limit3-views and views-768; die 1.5:1 (base 121.500 x 182.250 um, part 111.186 x 166.860 um); judged at global route: base setup -1.6 ps at 1.0 ns, part +15.1 ps, no overflow; base post-route hold 6.2 ps left unrepaired above the 6 ps floor, so the limit change was refused (FLW-0213, hold 6.0 ps); D-SACK and limit spares renamed in the frozen exceptions; part hand-off files and final database equal to R24's"
R24,2026-12-28,b1510f1,release 1.9 (base at two grades and both revisions with sack_768; from an empty build folder in two parts),6.8,0,10.1,0,0,39306,5147,"make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record in a fresh clone (checkout of 11 characters) from af7403f, stopped by hand at the D-SACK stage, resumed at b1510f1 from the post-route stage, 3 h 59 min in all, exit 0, all five --record runs SIGNOFF PASS, path check 98 of 98; --release at c3ed9e5; setup SS base +182.8 (850 MHz) / +6.8 (1 GHz), D-SACK +145.9, limit +182.8, part +29.4 ps; hold FF base +10.1, limit +6.6, part +10.2 ps; hold buffers base 642, part 870; clock skew base 58.0 ps"
R25a,2026-12-29,2842e2c,make signoff at 8 threads (base and both revisions from synthesis in a fresh clone; limit change rerun after the fix),6.8,0,10.1,0,0,39306,5147,"make limit3-eco THREADS=8 from a clean clone of 86a7b0e (checkout of 11 characters), then make signoff SIGNOFF_JOBS=2 at 2842e2c; stage slacks equal to R24; limit change accepted in one round with a final DEF equal to the one before the fix; all five SIGNOFF PASS, own checks passed, path check 98 of 98; sign-off slacks equal to R24's"
R25,2026-12-29,6880c8c,make signoff at 4 threads (base from synthesis at 86a7b0e; D-SACK and limit revisions and the part after the fix),6.7,0,10.0,0,0,39303,5147,"make limit3-eco at the default of 4 threads from a clean clone of 86a7b0e failed as reported (FLW-0213, control.limit3 SI 315.79 ps against 304); route stage +6.65 ps at 1.0 ns against +6.71 at 8 threads; after the fix the limit change's second round put spare_m08_BUFx4_0 ahead of the scan input and was accepted (setup 182.7 ps, hold 6.6 ps, 11 masks); second round first stopped by the out-of-memory killer and run again; make signoff THREADS=4 SIGNOFF_JOBS=3: all five SIGNOFF PASS, setup SS base +182.7 / 1 GHz +6.7 / D-SACK +145.4 / limit +182.7 / part +29.4 ps, hold FF +10.0 / +9.8 / +6.6 / +10.2 ps"
R26,2026-12-30,1bc2086,detailed route at 4 threads (base from synthesis in a fresh clone; tree stage and router rerun from saved databases),6.6,0,6.4,0,0,39295,5147,"make route THREADS=4: routed DEF equal to R25's; R25's and R25a's tree and global-route databases have equal DEF but two repair buffers and their nets swapped in database order; R25's global-route database routed at 8 threads gave R25's routed DEF; cts.tcl at 4 threads gave R25's order three times and R25a's with order lists added; stopped after detailed routing"
