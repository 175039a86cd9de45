run,commit,stage,E,cells_synth,setup_wns_ps,setup_tns_ns,hold_wns_ps,overflow,drc,area_um2,utilization_pct,note
place-a,f99ce69,place,4,100012,-274.9,-252.6,not run,not run,not run,26755,59,first placement; loop matrix read wrongly by the front end; abc at 941 ps
place-b,a7c73ea,place,2,92311,-241.5,-153.6,not run,not run,not run,not recorded,58.3,E = 2; abc at 941 ps; scan_en tree added
place-c,2931402,place,2,96806,-180.5,-62.9,not run,not run,not run,25714,58,pipelined estimators; loop entry fix; abc at 780 ps; SLVT barred
place-d,e488bd8,place,2,96806,-17.4,-0.66,not run,not run,not run,25668,57.8,SLVT allowed in repair: 4.6% of cells
cts-a,db0ce87,cts,2,96806,-1192.7,-7226.1,-1285.4,not run,not run,not recorded,not recorded,first clock tree from place-d; not diagnosed
cts-b,before 0e2e432,cts,2,96806,-359.9,-4.24,-70.1,not run,not run,not recorded,not recorded,SRAM clocks on the register tree; stopped in setup repair on the gate-enable paths
cts-c,0e2e432,cts,2,96806,-27.7,-0.59,6.3,not run,not run,not recorded,not recorded,gate enables fed from buffer roots; 6394 hold buffers
place-e,2b49b5c,place,2,96806,-24.1,-0.70,not run,not run,not run,25648,58,SRAM via stacks to M8; north M7 pins off the bands; repair cells' supplies connected
cts-d,2b49b5c,cts,2,96806,-21.3,-0.57,4.2,not run,not run,not recorded,not recorded,clock tree on place-e; 6482 hold buffers
grt-a,0e2e432,grt,2,96806,-65.1,-2.55,-38.5,0,not run,not recorded,not recorded,global route of cts-c at 0.45 derating on M2-M3; stopped unsaved in its antenna step
grt-b,526212c,grt,2,96806,-23.6,-0.67,5.0,0,not run,26737,60,global route of cts-d; critical nets first; 0.30 and 0.20 derating
place-f,2688b76,place,2,96708,-33.7,-3.99,not run,not run,not run,25617,58,rebuild on the frozen RTL and the name-keeping synthesis
cts-e,2688b76,cts,2,96708,-35.5,-1.88,-27.3,not run,not run,not recorded,not recorded,clock tree on place-f; 609 hold buffers; hold misses on scan inputs between gated branches
grt-c,2688b76,grt,2,96708,-46.7,-3.56,5.0,0,not run,26694,60,global route of cts-e; 61 hold buffers
route-a,2688b76,route,2,96708,-32.2,-1.46,-5.2,0,0,26694,60,detailed route of grt-c; 64 min at 8 threads; timing on extracted parasitics (flow/extract.tcl); sign-off gives -32.2 ps setup and -14.1 ps hold at SS
eco-a,72ec6a0,eco,2,96708,-11.2,not recorded,12.0,not run,not run,not recorded,not recorded,repair on route-a before its reroute; incremental detailed route stopped at 2.1 million violations; unsaved
signoff-a,72ec6a0,signoff,2,96686,-32.2,-1.46,-27.2,0,546,15628,60.1,whole signoff run on route-a: fails slack electrical clocks ir drc; all listed in signoff/pending
place-g,6d4a31a,place,2,97122,-35.7,-1.28,not run,not run,not run,25634,58,rebuild on the loop's early entry read and carry-save update sum; the worst path moves from the state update to the word terms
cts-f,6d4a31a,cts,2,97122,-46.8,-1.22,9.1,not run,not run,not recorded,not recorded,leaf clusters within 35 um; test-mode net repaired with test_mode free; two delay cells ahead of each reset synchronizer; 3865 hold buffers with HB cells allowed
grt-d,6d4a31a,grt,2,97122,-24.8,-0.36,8.1,0,not run,26321,59,global route of cts-f; 122 hold buffers; core inputs repaired with 20 ps more hold than sign-off asks
route-b,6d4a31a,route,2,97122,-16.1,-0.23,-1.2,0,0,not recorded,not recorded,detailed route of grt-d; 73 min at 8 threads (peak 38.1 GB); 26737 violations after the first pass and 0 at the end; timing on extracted parasitics
eco-b,3bde4fe,eco,2,97122,not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,rerouting repair on route-b: stopped on RSZ-0074 in rebuffering; without buffering 16 cells resized and 23 hold buffers; incremental detailed route at 1.3 million violations 30% into its first pass; stopped unsaved
eco-c,7600542,eco,2,97122,-1.2,-0.003,-1.2,not run,not run,not recorded,not recorded,Vt swaps on route-b: 188 cells to SLVT on the data part of paths within 5 ps of setup and 2 slower for hold; no cell moved and no wire changed; setup -16.1 to -1.2 ps on the flow's own extraction
signoff-b,95b36e6,signoff,2,97113,-1.2,-0.003,-1.2,0,30002,15254,59.2,whole signoff run on eco-c: SIGNOFF FAIL; routing fails on 38734 router markers because the ECO saved its database after extract_parasitics had dropped the router's patches; open: power and ir (tool) drc lvs slack clocks; 21 checks pass
signoff-c,90501cd,signoff,2,97113,-1.2,-0.003,-1.2,0,40,15254,59.2,whole signoff run on eco-c with the ECO's swaps applied to the patched route: SIGNOFF FAIL on 40 M4.S.2 markers at the 256x32 SRAM's pins that signoff/pending did not list; routing lvs and 21 more pass; open: power and ir (tool) slack clocks
release-1.0,90501cd,release,2,97113,-1.2,-0.003,-1.2,0,40,15254,59.2,signoff run --release on eco-c from 14:38 to about 15:28 at 4 jobs: SIGNOFF FAIL; 24 checks pass; failed: power and ir (they can't run with the limits' 0 mW SRAM entries) drc slack clocks; release 1.0 goes out not signed off
signoff-d,74eece4,signoff,2,97113,-1.2,-0.003,-1.2,0,40,15254,59.2,whole signoff run on eco-c recorded in runs/signoff.csv: SIGNOFF OPEN; 23 checks pass; open: power and ir (tool) drc slack clocks
place-h,62914bc,place,2,97122,-35.7,-1.28,not run,not run,not run,25634,58,rebuild on the grid whose extra M6 pairs sit between the M8 straps (all 1714 VDD and 1772 VSS M5 to M8 stacks present); placement figures equal place-g's
cts-g,62914bc,cts,2,97122,-9.0,-0.05,9.1,not run,not run,not recorded,not recorded,setup repair may size the scan flops and change their flavour; 613 hold buffers; placement estimate of the TT clock-pin slew 145 ps at a register on a branch net
cts-h,ae5edfb,cts,2,97122,-8.7,-0.05,9.2,not run,not run,not recorded,not recorded,six registers on branch nets given a clock buffer each; worst estimated TT clock-pin slew 42.9 ps; 562 hold buffers
grt-e,ae5edfb,grt,2,97122,0.0,0.0,11.6,0,not run,26351,59,global route of cts-h; setup met after repair with the scan flops sizeable; hold margin 12 ps
route-c,bc13bc3,route,2,97122,-5.1,-0.032,4.5,0,0,not recorded,not recorded,detailed route of grt-e; 53 min of detailed routing at 8 threads (peak 37.2 GB); 27642 violations after the first pass and 0 at the end; timing on extracted parasitics
eco-d,0933a41,eco,2,97122,5.1,0.0,4.5,not run,not run,not recorded,not recorded,swaps on route-c: one leaf clock buffer to SLVT (worst TT clock-pin slew 59.3 to 57.3 ps) then 133 cells to SLVT on paths within 5 ps of setup; no cell moved and no wire changed
signoff-e,0933a41,signoff,2,97113,5.1,0.0,4.5,0,0,15284,59.3,whole signoff run on eco-d recorded in runs/signoff.csv: SIGNOFF OPEN; 26 checks pass; open: power and ir (tool rows: the limits' 0 mW SRAM entries are refused); the own checks of make signoff pass; own drop map 2.03% VDD and 1.64% VSS at 1.25 times
release-1.1,56fedf6,release,2,97113,5.1,0.0,4.5,0,0,15284,59.3,signoff run --release on eco-d at 8 jobs: SIGNOFF FAIL; 27 checks pass; failed only power and ir (errors: the limits' 0 mW SRAM entries are refused); release 1.1 goes out not signed off
signoff-f,2f6cb94,signoff,2,97113,5.1,0.0,4.5,0,0,15284,59.3,make signoff from an empty build folder in a fresh clone with a bare environment (3 h 13 min; detailed route 64.5 min at 8 threads): every stage reproduced cts-h grt-e route-c and eco-d; signoff 1.6d SIGNOFF OPEN with 25 checks passing and the figures of signoff-e (lock not applicable in the clone; it passes in the checkout); open: power and ir (tool rows); all 15 own steps pass
eco-e,212ff97,eco,2,97122,15.1,0.0,5.6,not run,not run,not recorded,not recorded,swaps on the route of signoff-f with the ECO aiming for 15 ps of setup and 8 ps of hold: one leaf clock buffer to SLVT (57.3 ps at TT) then 400 cells to SLVT in three rounds and 2 cells one flavour slower for hold; no cell moved and no wire changed
signoff-g,212ff97,signoff,2,97113,15.1,0.0,5.6,0,0,15284,59.3,whole signoff run on eco-e (make signoff; stages through route from signoff-f whose inputs are unchanged) recorded in runs/signoff.csv: SIGNOFF OPEN; 25 checks pass (lock passes in the checkout); open: power and ir (tool rows); all 15 own steps pass; own drop map 2.03% VDD and 1.65% VSS at 1.25 times; SLVT 4.8%
release-1.2,e05d2c4,release,2,97113,15.1,0.0,5.6,0,0,15284,59.3,signoff run --release on eco-e at 8 jobs in the clone of signoff-g: SIGNOFF FAIL; 26 checks pass (lock not applicable in the clone) and record matches runs/signoff.csv; failed only power and ir (errors: the limits' 0 mW SRAM entries are refused); release 1.2 goes out not signed off
eco-f,821f3c9,eco,2,97122,not recorded,not recorded,not recorded,not run,not run,not recorded,not recorded,scripts/eco_resume_probe.tcl on the swapped route of eco-e: one HB4xp67 ahead of u_burst_in.est_lanes[76] SI and a detailed route resumed from the routed wires: 67 violations on untouched wires after the first pass (14 min; 39.0 GB) and 62 after the second; the third stopped on DRT-1231 at u_stokes.im1_c[8] SE 30 min in; unsaved
eco-g,821f3c9,eco,2,97122,15.5,0.0,6.0,not run,not run,not recorded,not recorded,make eco ECO_DELAY_CELLS=1 on route-c: 22 HB1xp67 delay cells on hold endpoints under 8 ps then every signal wire routed again along the global routes (62 min; 27780 violations after the first pass and 0 at the end): setup +5.3 ps and hold +6.0 ps; second pass 44 cells to SLVT: setup +15.5 ps; worst clock pin 60.6 ps at TT over the 60 ps limit with an SLVT driver; 5 endpoints under 8 ps; sign-off not run; not the default
eco-h,54f0267,eco,2,97122,15.3,0.0,8.0,not run,not run,not recorded,not recorded,swaps on route-c with each cell found from its timing instance (the earlier swaps had skipped every cell with an indexed name): one leaf clock buffer to SLVT (57.3 ps at TT) then 438 cells to SLVT in one round and 44 one flavour slower for hold; no endpoint left under 8 ps; no cell moved and no wire changed
signoff-h,54f0267,signoff,2,97113,15.3,0.0,8.0,0,0,15284,59.3,whole signoff run on eco-h (make signoff; stages through route from signoff-f whose inputs are unchanged) recorded in runs/signoff.csv: SIGNOFF OPEN; 26 checks pass with lock; open: power and ir (tool rows); hold +8.0 ps at FF and +16.9 ps at SS; all 15 own steps pass; own drop map 2.03% VDD and 1.65% VSS at 1.25 times; SLVT 4.8%
release-1.3,54f0267,release,2,97113,15.3,0.0,8.0,0,0,15284,59.3,signoff run --release on eco-h at 8 jobs in the checkout of signoff-h: SIGNOFF FAIL; 27 checks pass (lock and record among them; the record matches runs/signoff.csv); failed only power and ir (errors: the limits' 0 mW SRAM entries are refused); release 1.3 goes out not signed off
eco-i,9036270,eco,2,97122,15.3,0.0,8.9,not run,not run,not recorded,not recorded,probe of ECO_HOLD_MARGIN=12 on route-c in a copy of the build folder: 437 cells to SLVT then 636 one flavour slower in two rounds: hold +8.9 ps against +8.0 ps; 7 endpoints stay under 12 ps and each is a scan hop from QN straight to SI whose launching flop keeps only 28.6 to 50.2 ps of setup slack on QN (the swaps' bar is 60 ps); not kept and the aim stays 8 ps
signoff-i,9036270,signoff,2,97113,15.3,0.0,8.0,0,0,15284,59.3,make signoff from an empty build folder in a fresh clone with a bare environment (2 h 58 min; detailed route 61 min at 8 threads): every stage reproduced cts-h grt-e route-c and eco-h (483 swaps; netlist and DEF equal byte for byte); signoff 1.6d SIGNOFF OPEN with 25 checks passing and the figures of signoff-h (lock not applicable in the clone); open: power and ir (tool rows); all 15 own steps pass
eco-l,ba6bb70,eco,2,97122,15.3,0.0,11.7,not run,not run,not recorded,not recorded,make eco ECO_DELAY_CELLS=1 on route-c: the 483 swaps of eco-h then 309 HB1xp67 delay cells beside the hold endpoints under 12 ps; their 618 nets routed in one held round (0 markers after six passes; 12 min at 8 threads) with 111799 nets held; held-wire check passes (no untouched wire changed and no placed cell moved); setup +15.3 ps and hold +11.7 ps on the stage's extraction
signoff-j,24a1572,signoff,2,97113,15.3,0.0,11.7,0,13,15302,59.35,make signoff on eco-l: SIGNOFF FAIL with 24 checks passing; routing fails on 41 corner-spacing and end-of-line markers and drc on 13 M2.S.6 and M3.S.6 markers all at nets that the held route made; open: power and ir (tool rows); hold +11.7 ps at FF; all 17 own steps pass; the swaps-only ECO stays the default; runs/signoff.csv left at signoff-h
eco-m,e811174,eco,2,97122,15.3,0.0,11.7,not run,not run,not recorded,not recorded,make eco ECO_DELAY_CELLS=1 on route-c: the swaps and 309 delay cells of eco-l; the router's checker after each held round and a further round for each marker at a net of the ECO; converged after 10 rounds (42 8 3 3 6 1 0 checker markers at ECO nets) with 626 nets routed and 63 blockages; rounds 1 to 3 ran on 0931b07 and the stage resumed on the fixed scripts of e1f753e and 8f74e76 where each fix first acts (runs/14_checked_held_route.rst); held-wire check passes; setup +15.3 ps and hold +11.7 ps on the stage's extraction
signoff-k,e811174,signoff,2,97113,15.3,0.0,11.7,0,0,15302,59.35,make signoff ECO_DELAY_CELLS=1 on eco-m: signoff 1.6d SIGNOFF OPEN with 26 checks passing (routing 0 violations; drc none of a class beyond stock blocks in the 96 windows sampled); open: power and ir (tool rows); hold +11.7 ps at FF +16.1 at TT +18.7 at SS; removal +31.1 ps at FF; clock-pin slew 57.3 ps; port skew 33.7 ps func and 45.6 ps shift; own drop map 2.03% VDD 1.65% VSS; all 17 own steps pass; the default ECO stays swaps only and runs/signoff.csv stays at signoff-h
eco-n,e8bbfa7,eco,2,97122,15.3,0.0,11.7,not run,not run,not recorded,not recorded,make eco ECO_DELAY_CELLS=1 on route-c from an ECO-free copy of the build folder on the final scripts (79 min at eight threads): the same ten rounds as eco-m with 42 8 3 3 6 1 0 checker markers at ECO nets; 5_2_eco_after.def and the blockage and changed-net lists equal byte for byte to eco-m; held-wire check passes; setup +15.3 ps and hold +11.7 ps on the stage extraction; signoff power retried on eco-h first with the same refusal
signoff-l,5909c66,signoff,2,97113,15.3,0.0,11.7,0,0,15302,59.35,SIGNOFF_RECORD=1 make signoff on eco-n with the held-route ECO as the default (3389 s; sign-off 1792 s at 8 jobs): final database DEF and netlist equal byte for byte to eco-m; signoff 1.6d SIGNOFF OPEN with 26 checks passing and lock among them; open: power and ir (tool rows); every figure equals signoff-k (hold +11.7 ps at FF +16.1 at TT +18.7 at SS; removal +31.1 ps; clock-pin slew 57.3 ps; port skew 33.7 ps func); all 17 own steps pass; runs/signoff.csv now holds signoff-l
release-1.4,87491b1,release,2,97113,15.3,0.0,11.7,0,0,15302,59.35,signoff run --release on eco-n at 8 jobs in the build folder of signoff-l: SIGNOFF FAIL; 27 checks pass (lock and record among them; the record matches runs/signoff.csv); failed only power and ir (errors: the limits' 0 mW SRAM entries are refused); release 1.4 carries the views of eco-n and goes out not signed off
drc-s2,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 2 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 962 s; no marker of a class beyond stock blocks; 51522 markers in 16 stock rules; 71 windows not in earlier draws; 167 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s3,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 3 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 941 s; no marker of a class beyond stock blocks; 51850 markers in 17 stock rules; 44 windows not in earlier draws; 211 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s4,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 4 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 924 s; no marker of a class beyond stock blocks; 55009 markers in 18 stock rules; 28 windows not in earlier draws; 239 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s5,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 5 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 833 s; no marker of a class beyond stock blocks; 53043 markers in 17 stock rules; 33 windows not in earlier draws; 272 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s6,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 6 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 790 s; no marker of a class beyond stock blocks; 52065 markers in 17 stock rules; 23 windows not in earlier draws; 295 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s7,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 7 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 972 s; no marker of a class beyond stock blocks; 51770 markers in 18 stock rules; 19 windows not in earlier draws; 314 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s8,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 8 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 987 s; no marker of a class beyond stock blocks; 53703 markers in 17 stock rules; 13 windows not in earlier draws; 327 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s9,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 9 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 942 s; no marker of a class beyond stock blocks; 53332 markers in 17 stock rules; 8 windows not in earlier draws; 335 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s10,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 10 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 941 s; no marker of a class beyond stock blocks; 52556 markers in 17 stock rules; 7 windows not in earlier draws; 342 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s11,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 11 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 989 s; no marker of a class beyond stock blocks; 51280 markers in 17 stock rules; 6 windows not in earlier draws; 348 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s12,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 12 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 905 s; no marker of a class beyond stock blocks; 54481 markers in 18 stock rules; 6 windows not in earlier draws; 354 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s13,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 13 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 951 s; no marker of a class beyond stock blocks; 53044 markers in 18 stock rules; 6 windows not in earlier draws; 360 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s14,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 14 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 934 s; no marker of a class beyond stock blocks; 54925 markers in 18 stock rules; 2 windows not in earlier draws; 362 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s15,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 15 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 979 s; no marker of a class beyond stock blocks; 51752 markers in 17 stock rules; 2 windows not in earlier draws; 364 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
signoff-m,534d6e6,signoff,2,97113,15.3,0.0,11.7,0,0,15302,59.35,SIGNOFF_RECORD=1 make signoff from an empty build folder in a fresh clone with a bare environment (4 h 35 min; 3 h 30 min to the GDS; detailed route 69 min and ECO 91 min at 8 threads): every stage reproduced cts-h grt-e route-c and eco-n byte for byte (GDS equal but for its 234 date records); signoff 1.6d SIGNOFF OPEN with 26 checks passing (lock among them) and 77 of 78 figures equal to signoff-l (the other a run time); runs/signoff.csv written again unchanged; open: power and ir (tool rows); all 17 own steps pass
drc-s16,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 16 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 955 s; no marker of a class beyond stock blocks; 54750 markers in 17 stock rules; 3 windows not in earlier draws; 367 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s17,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 17 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 974 s; no marker of a class beyond stock blocks; 51925 markers in 18 stock rules; 5 windows not in earlier draws; 372 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s18,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 18 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 932 s; no marker of a class beyond stock blocks; 54549 markers in 18 stock rules; 1 windows not in earlier draws; 373 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s19,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 19 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 948 s; no marker of a class beyond stock blocks; 54020 markers in 18 stock rules; 6 windows not in earlier draws; 379 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s20,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 20 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 1040 s; no marker of a class beyond stock blocks; 51503 markers in 17 stock rules; 2 windows not in earlier draws; 381 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s21,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 21 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 1056 s; no marker of a class beyond stock blocks; 53428 markers in 18 stock rules; 3 windows not in earlier draws; 384 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s22,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 22 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 1048 s; no marker of a class beyond stock blocks; 54125 markers in 17 stock rules; 2 windows not in earlier draws; 386 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s23,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 23 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 972 s; no marker of a class beyond stock blocks; 51712 markers in 17 stock rules; 3 windows not in earlier draws; 389 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s24,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 24 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 827 s; no marker of a class beyond stock blocks; 51617 markers in 17 stock rules; 3 windows not in earlier draws; 392 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s26,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 26 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 1047 s; no marker of a class beyond stock blocks; 53827 markers in 17 stock rules; 0 windows not in earlier draws; 392 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s27,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 27 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 988 s; no marker of a class beyond stock blocks; 51085 markers in 18 stock rules; 0 windows not in earlier draws; 392 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
drc-s28,e8bbfa7,drc,2,97113,not run,not run,not run,not run,0,15302,59.35,signoff run --only drc --seed 28 -j 4 on the GDS of eco-m (the layout of eco-n): PASS in 854 s; no marker of a class beyond stock blocks; 51220 markers in 16 stock rules; 2 windows not in earlier draws; 394 of 480 windows checked with the default draw and the earlier seeds (scripts/drc_windows.py)
ci-a,97fbef6,ci,2,97122,-35.7,-1.28,not run,not run,not run,25634,58,.ci/run with the CI groups side by side (CI_JOBS=6) beside the clock tree and global route of route-d: 9 of 9 steps passed in 1802 s against 3739 s one after another; function checks 349 s; 42 mutant proofs three at a time 896 s and their cases 170 s; flow through placement 1487 s with placement figures equal place-h's; the tree differed from the commit only in the wording of the proof script's summary line
route-d,164aba0,route,2,97122,-5.1,-0.032,4.5,0,0,not recorded,not recorded,SIGNOFF_RECORD=1 make signoff from an empty build folder in a bare environment on a replaced machine; stopped during the ECO for time; synthesis placement clock tree global route and detailed route give the figures of place-h cts-h grt-e and route-c (27642 violations after the first pass and 0 at the end); detailed route 131 min at 8 threads against 69 min in signoff-m; no GDS so no views sign-off own checks or deck draws
ci-b,0437dec,ci,2,97122,-35.7,-1.28,not run,not run,not run,25634,58,.ci/run in a fresh clone with an empty build folder on an otherwise idle machine at CI_JOBS=8 and PROOF_JOBS=3: 9 of 9 steps passed in 1748 s; function checks 281 s; 47 mutant proofs three at a time 839 s and 15 cases 192 s; flow through placement 1414 s with placement figures equal place-h's; floorplan targets 168 s; early check 149 s
cts-i,e088fde,cts,2,97122,-8.7,not recorded,9.2,not run,not run,not recorded,not recorded,make cts from an empty build folder for the power and ir smoke tests at 4 threads: placement done after 14 min and the tree after 25; setup WNS -8.7 ps hold WNS 9.2 ps and 562 hold buffers as cts-h; placement setup WNS -35.7 ps TNS -1.28 ns as place-h
power-a,8855e6d,signoff,2,97122,not run,not run,not run,not run,not run,not recorded,not recorded,signoff run -D final=4_cts --only power -j 4 on cts-i with the limits that leave out the 0 mW SRAM entries and the window 3248.802 to 9256.146 ns: the netlist's workload run printed the same window; then 'error run: extraction found no routed net'; no power figure; 245 s
ir-a,8855e6d,signoff,2,97122,not run,not run,not run,not run,not run,not recorded,not recorded,signoff run -D final=4_cts --only ir -j 4 on cts-i as power-a: 'error run: extraction found no routed net' before it solves; no drop figure; 248 s
ci-s,769bd20,ci,2,not recorded,-137.7,-37.08,not run,not run,not run,15446,57.3,.ci/run in a fresh clone with the search repair the power window and the first loop frequency detector (12-bit phasors): 8 of 11 steps passed in 1190 s; the floorplan sized from that synthesis grew the die to 239.76 x 200.88 um and the floorplan check failed on a macro in the east half; placement setup WNS -137.7 ps (u_track.detect_cross); the mutant proofs failed on the loop pair harness; bench 14 of 16 (delay and tracking)
ci-t,60286d8,ci,2,not recorded,-141.8,-24.46,not run,not run,not run,15197,59.1,.ci/run in a fresh clone with the frozen core and the loop frequency detector on 8-bit phasors: the floorplan check failed on a starting utilization of 54.6% of the frozen core (24249 um2 with the SRAMs); placement setup WNS -141.8 ps; the mutant proofs' bad cases failed on a moved line of the loop mutant; the detector was then kept out of the RTL
ci-u,fb6d346,ci,2,not recorded,-21.9,-0.108,not run,not run,not run,14657,57.9,.ci/run in a fresh clone with the search repair the power window and the frozen core and without the loop detector: 11 of 11 steps passed in 998 s; starting utilization 53.6% of the frozen core; placement setup WNS -21.9 ps; bench 15 of 16 (tracking fails on the loop) so coverage and mutants are open; 47 mutant proofs pass and their 15 bad cases fail
ci-v,fb8f587,ci,2,not recorded,-141.8,-24.46,not run,not run,not run,not recorded,59.1,.ci/run in a fresh clone with the loop frequency detector in the RTL: 11 of 11 steps passed in 1284 s; starting utilization 54.6% of the frozen core reported as the floorplan check's listed miss (0 failures and 1 listed miss) and its bad case failing 5 items; placement setup WNS -141.8 ps TNS -24.46 ns as ci-t (u_track.word_kappa_im from the lane outputs); bench 14 of 16 (delay and tracking one seed each) so coverage and mutants are open; 47 mutant proofs pass in 620 s and their bad cases fail
ci-w,da69f4b,ci,2,not recorded,-141.8,-24.46,not run,not run,not run,not recorded,59.1,.ci/run in a fresh clone of the landed tree: 11 of 11 steps passed in 1221 s with the figures of ci-v
cts-j,fb8f587,cts,2,not recorded,-32.8,not recorded,8.5,not run,not run,not recorded,not recorded,make route from synthesis on the repaired RTL with the loop frequency detector at the pinned thread counts: placement as ci-v (setup WNS -141.8 ps); after the tree setup WNS -169.9 ps and hold WNS -82.3 ps; after the tree's repair setup WNS -32.8 ps and hold WNS 8.5 ps
grt-f,fb8f587,grt,2,not recorded,-49.5,-0.634,12.0,0,not run,not recorded,not recorded,global route of cts-j: no overflow on any layer (26.58% of the resources used); setup WNS -57.0 ps and hold WNS 0.8 ps before its repair and -49.5 ps (TNS -0.634 ns) and 12.0 ps after; detailed route started and stopped before its end when the machine stopped
route-e,fb8f587,route,2,not recorded,-24.2,-0.230,5.7,0,0,not recorded,not recorded,detailed route of grt-f on fourteen pinned threads in 3176 s (7c4e128 flow scripts): 0 violations after the last pass and no antenna fault; timing on the stage's own extraction; the ECO was stopped when the seed phase repair began; rehearsal only since the RTL changed after it
power-b,fb8f587,signoff,2,not recorded,not run,not run,not run,not run,not run,not recorded,not recorded,signoff run -D final=../../rehearsal/5_route --only power -j 3 on route-e from commit 7c4e128 (window 3248.8 to 9256.15 ns): power_mw 91.642; every item passed but the pending row; 354 s
ir-b,fb8f587,signoff,2,not recorded,not run,not run,not run,not run,not run,not recorded,not recorded,signoff run -D final=../../rehearsal/5_route --only ir -j 3 on route-e as power-b: static drop 1.63 % (11.4 mV) on VDD and 1.75 % (12.2 mV) on VSS at 1.0 times; every item passed but the pending row; 651 s
place-i,96a0cdd,place,2,not recorded,-388.2,-43.90,not run,not run,not run,24394,55.3,make route from synthesis with the first seed phase repair: setup WNS -388.2 ps on u_track.acc_turn to detect_q (the table lookup and two products in one cycle) and -139 ps on the cross product; after the tree setup WNS -410.1 ps and hold WNS -99.1 ps; stopped there
seeds-a,7c4e128,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/track/block_seeds.py --plans 200 (copied into a checkout of 7c4e128): 3157 of 3200 bursts found at 15 dB with no gaps; seed phase at w0 + 63 median 8.4 95 % 22.0 99 % 31.9 worst 157.6 degrees; 203 over 21 and 20 at 45 or more; 14 updates over 10 degrees and 4 at 45 or more
seeds-b,58145b7,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/track/block_seeds.py --plans 200 on the model that the RTL of 58145b7 matches: 3157 of 3200 bursts found; median 2.6 95 % 7.4 99 % 9.8 worst 28.7 degrees; 4 over 21 and none at 45 or more; no update over 10 degrees; --snr 20 worst 6.9; --gap 0.02 1 of 781 over 21 (24.1); --payload 64 worst 13.9
func-a,d20dd43,signoff,2,not run,not run,not run,not run,not run,not run,not run,not run,signoff run --only lock design bench coverage mutants -j 4 in a worktree without the lock folder (lock not applicable there): design 14 of 14; bench 16 of 16; coverage 100 % of 1572 lines and 777 branches; mutants 28 of 30 and 19 of 20 with survivors 25 30 and 91 as before
place-j,58145b7,place,2,not recorded,-45.3,-7.016,not run,not run,not run,24659,55.5,make route from synthesis with the four-stage frequency detector at the pinned thread counts: starting utilization 55.5 % of the frozen core (synthesized 24659 um2 with the SRAMs) and 54.72 % of cells and SRAMs at the floorplan stage; worst path the lane phase lookup (u_dly.pipe_valid to u_track.g_lane[1].u_lane.phase_cos) and the detector's new registers within -34 ps (detect_cross -33.3 and fll_raw -31.1)
ci-x,e64641e,ci,2,not recorded,-45.3,-7.016,not run,not run,not run,24659,55.5,.ci/run in a fresh clone with the seed phase repair: 12 of 12 steps passed in 1358 s (the bench's quadrant-slip bad case is the new step); floorplan check 0 failures and 1 listed miss (55.5 %) and its bad case 5 failures; placement figures as place-j; the commit after it changes documents only
cts-k,58145b7,cts,2,not recorded,-82.0,not recorded,4.7,not run,not run,not recorded,not recorded,clock tree of place-j: before the tree's repair setup WNS -140.4 ps and hold WNS -89.4 ps; after it -82.0 ps and +4.7 ps; worst path rst_core_stage[1] through the output sequencer's trk_start and lane 1's phase sum to u_track.g_lane[1].u_lane.phase_cos; launched 75 ps later than captured
grt-g,58145b7,grt,2,not recorded,-88.6,-1.146,12.0,0,not run,not recorded,not recorded,global route of cts-k in 498 s: no overflow (28.03 % of the resources used; 119746 cells); setup WNS -94.2 ps and hold WNS -12.4 ps before its repair and -88.6 ps (TNS -1.146 ns) and +12.0 ps after; the worst paths are those of cts-k
ci-y,fdae7c3,ci,2,not recorded,-20.1,-1.083,not run,not run,not run,24657,55.5,.ci/run in a fresh clone with trk_start selecting after the lane phase sums (CI_JOBS=6 beside the route of grt-g and the synthesis of a layout of fdae7c3): 12 of 12 steps passed in 1954 s; placement setup WNS -20.1 ps TNS -1.083 ns against -45.3 ps and -7.016 ns of place-j; floorplan check 0 failures and 1 listed miss (55.5 %)
route-f,58145b7,route,2,not recorded,-85.2,-1.156,-0.6,0,0,not recorded,not recorded,detailed route of grt-g on fourteen pinned threads in 3276 s: 0 violations after the last pass and no antenna fault; timing on the stage's own extraction; the worst path that of cts-k; kept as a sign-off rehearsal since the RTL changed after it (fdae7c3)
eco-o,58145b7,eco,2,not recorded,-85.2,-1.082,6.4,not run,not run,not recorded,not recorded,make eco ECO_DELAY_CELLS=0 on route-f (rehearsal): no clock buffer over 57 ps at TT (worst 50.8 ps); 952 cells to SLVT in two rounds and 128 one flavour slower; setup WNS -85.2 ps on the start path that SLVT cannot mend; 314 hold endpoints listed and no delay cell; then finish gds and views (model_arcs passed)
signoff-n,58145b7,signoff,2,not recorded,-85.2,-1.082,6.4,0,not run,16407,not recorded,signoff run -j 8 on eco-o (rehearsal of the whole sign-off on the superseded RTL; 2445 s): SIGNOFF FAIL with 24 checks passing; slack -85.2 ps (rst_core_stage[1] to u_track.g_lane[1].u_lane.phase_cos[4]; 15 of 28204 endpoints); routing 1 Corner_Spacing marker on M3; power 94.0 mW and ir 1.99 % on VDD and 1.69 % on VSS at 1.0 times pass every item but their pending rows; record fails on figures not in runs/signoff.csv; synth_cells 1.0416e+05 as printed
place-k,fdae7c3,place,2,104207,-33.9,-3.177,not run,not run,not run,26769,60,make route from synthesis of fdae7c3 at the pinned thread counts in a second build folder: global placement 494 s and setup repair 424 s; 55.5 % at the floorplan stage (cells 13772 um2 and SRAMs 10885 um2); 60 % after the placement's repair (26769 um2 with fill-free cells)
cts-l,fdae7c3,cts,2,104207,-13.2,not recorded,9.7,not run,not run,not recorded,not recorded,clock tree of place-k: before the tree's repair setup WNS -174.3 ps and hold WNS -73.1 ps; after it -13.2 ps and +9.7 ps; 8 registers on branch nets given a clock buffer of their own
grt-h,fdae7c3,grt,2,104207,-0.0,-0.0,12.0,0,not run,27529,62,global route of cts-l in 442 s: no overflow (27.75 % of the resources used); setup WNS -45.6 ps and hold WNS -14.0 ps before its repair and -0.0 ps (TNS -0.0 ns) and +12.0 ps after
route-g,fdae7c3,route,2,104207,-20.9,-0.086,2.9,0,0,not recorded,not recorded,detailed route of grt-h on fourteen pinned threads in 3242 s: 0 violations and no antenna fault; setup WNS -20.9 ps (u_diff.lanes[1][74] to u_diff.re_s[46] through RVT cells) and TNS -85.5 ps on the stage's own extraction; 37 loads of one BUFx10 net over Liberty's 320 ps slew at SS and one leaf clock pin at 62.9 ps at TT
eco-p,8620748,eco,2,104207,3.5,0.0,8.0,not run,not run,not recorded,not recorded,make eco on route-g with the ECO scripts of fdae7c3: the leaf clkbuf_leaf_81_clk_track to SLVT left its pin at 60.6 ps at TT (over 60); 37 pins over their slew limit and not mended; 801 cells to SLVT (setup +3.5 ps) and 42 one flavour slower (hold +8.0 ps); 328 delay cells placed; stopped in the second round of the held route (the first took 802 s with 4 markers) for the two slew edits
eco-q,7051cf5,eco,2,104207,3.8,0.0,5.6,not run,not run,not recorded,not recorded,make eco on route-g with the slew edits (79 min): clkbuf_leaf_81_clk_track to BUFx12f SLVT (worst clock pin 54.9 ps at TT); 836 cells to SLVT and 46 one flavour slower; 37 loads of net30515 onto one BUFx6f SLVT; 328 delay cells; six rounds of the held route (849 697 426 389 91 47 s) with 0 checker markers at an ECO net after the last; held-wire check passed (121601 untouched nets keep their wires; 0 moved and 329 added); setup +3.8 ps read with the constraints ahead of the extraction
signoff-o,79999c6,signoff,2,104207,-8.1,-0.008,5.6,0,0,16481,not recorded,SIGNOFF_RECORD=1 make signoff on eco-q: SIGNOFF FAIL with 27 checks passing and only slack failing: -8.1 ps on the input path dsc_data[5] to u_burst_in.u_dsc.port_data[5] through two HB4xp67 RVT (1 of 28204 endpoints); power 94.82 mW; ir 1.68 % on VDD and 2.07 % on VSS at 1.0 times; clock-pin slew 57.3 ps at TT; routing 0 violations; drc no marker beyond stock rules; the own checks passed up to the scan-shift bad case; the reset bad case then started the ECO again on the edited eco.tcl (eco-r)
eco-r,0b8efac,eco,2,104207,10.1,0.0,5.6,not run,not run,not recorded,not recorded,make eco on route-g with the constraints read after the extraction and delay cells free to go faster on setup paths (started by the reset bad case of signoff-o's own checks on the edited scripts): same clock resize and slew split as eco-q; 875 cells to SLVT (setup +15.9 ps before the delay cells) and 46 one flavour slower; 329 delay cells; six rounds of the held route (753 662 421 293 95 45 s) with 0 checker markers at an ECO net after the last; held-wire check passed (121600 untouched nets keep their wires; 0 moved and 330 added); after the delay cells setup +10.1 ps and hold +5.6 ps
signoff-p,0b8efac,signoff,2,104198,10.1,0.0,5.6,0,0,16481,62.0,SIGNOFF_RECORD=1 make signoff on eco-r with the pending list emptied (fill GDS and views 593 s; signoff run at 8 jobs with routing its longest check at 2262 s): SIGNOFF PASS with 28 checks passing; setup +10.1 ps at SS (lane 1 rot[0][4] to half_sum_q[71]); hold +5.6 ps at FF; clock-pin slew 57.3 ps at TT; power 94.82 mW; drop 1.68 % VDD and 2.07 % VSS at 1.0 times (2.09 and 2.58 % at 1.25 times from make ir-picture); measure-layout 62.0 % and 1940 of 3611 M7 tracks free; SLVT 6.2 %; port registers within 22.4 ps at SS; scan shift 16 of 16 chains; reset simulation and memory BIST pass; make signoff 20 of 20 steps in 4325 s
ci-aa,f64a565,ci,2,not recorded,-20.1,-1.083,not run,not run,not run,24657,55.5,.ci/run in a fresh clone of the signed-off commit with an empty HOME (CI_JOBS=6 beside the synthesis and placement of a rebuild): 12 of 12 steps passed in 1004 s; placement setup WNS -20.1 ps TNS -1.083 ns as ci-y; floorplan check 0 failures and 1 listed miss (55.5 %) and its bad case 5 failures; the function and early sign-off checks end PARTIAL as in every CI run
sync-a,1fa8903,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/front/sync_misses.py (10^6 sync fields for each noise; random unitary channels; offsets up to 1e-3 rad a symbol; seed 1): below the reset threshold of 144 1.36 % at 15 dB; 0.45 % at 25 dB and 0.17 % at 0.5 LSB; none below 128; every one below 144 at 15 dB within 6.8 degrees of one polarization axis; 47 s
miss-a,1fa8903,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/track/seed_misses.py --plans 200 --jobs 2 (the draws of block_seeds.py at 15 dB): 43 of 3200 bursts without a seed as in seeds-b; each one's last sync word inside its window and its metric 128 (2) 132 (9) 136 (9) or 140 (23) at its own word and phase; one polarization gives 128 and the other 0 to 12
miss-b,1fa8903,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/track/seed_misses.py --plans 200 --jobs 2 --thresh 128: every burst has a metric of 128 or more at its sync word; one window (plan 7 burst index 6) takes a hit 30 words ahead of its sync field on a word whose metric is 128 and its burst gets no seed
miss-c,1fa8903,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/track/seed_misses.py --plans 200 --jobs 2 --snr 25: 22 of 3200 bursts without a seed; all 22 below the threshold at their own sync word; about 14 expected from sync-a
miss-d,1fa8903,model,2,not run,not run,not run,not run,not run,not run,not run,not run,tests/unit/track/seed_misses.py --plans 200 --first 201 --jobs 2 --snr 25: 18 of 3200 bursts without a seed; all 18 below the threshold at their own sync word; with miss-c 40 against about 29 expected (about two standard deviations over; not looked into)
place-l,f64a565,place,2,104207,-20.1,-1.083,not run,not run,not run,26757,60,make signoff from an empty build folder in a fresh clone on a replaced machine at the pinned thread counts: global placement 191 s and setup repair 282 s; 55.5 % at the floorplan stage; the placement equals that of ci-y and ci-aa and not place-k (-33.9 ps) whose build folder was lost; the cause was not found
cts-m,f64a565,cts,2,104207,-8.0,not recorded,3.4,not run,not run,not recorded,not recorded,clock tree of place-l: before the tree's repair setup WNS -111.8 ps and hold WNS -84.4 ps; after it -8.0 ps and +3.4 ps; 9 registers on branch nets given a clock buffer of their own
grt-i,f64a565,grt,2,104207,0.0,0.0,9.1,0,not run,27491,62,global route of cts-m in 320 s: no overflow (27.51 % of the resources used); setup WNS -41.4 ps and hold WNS -4.1 ps before its repair and 0.0 ps and +9.1 ps after
route-h,f64a565,route,2,104207,-8.3,-0.027,4.4,0,0,not recorded,not recorded,detailed route of grt-i on fourteen pinned threads in 2819 s: 0 violations and no antenna fault; worst clock pin 53.7 ps at TT and no load over Liberty's slew limit
eco-s,f64a565,eco,2,104207,14.7,0.0,12.0,not run,not run,16442,61.9,make eco on route-h: no clock-buffer swap and no slew split needed; 804 cells to SLVT in two rounds (setup +15.1 ps) and 41 one flavour slower; 310 delay cells; eight rounds of the held route (732 640 477 449 234 251 118 58 s) with 0 checker markers at an ECO net at the end; held-wire check PASS (121227 untouched nets and 0 moved of 126472 components); flow to GDS and views 12158 s
signoff-q,f64a565,signoff,2,104198,14.7,0.0,12.0,0,0,16442,61.9,SIGNOFF_RECORD=1 make signoff on eco-s: SIGNOFF PASS with 28 checks passing (2331 s at 8 jobs); setup +14.7 ps at SS; hold +12.0 ps at FF; clock-pin slew 53.9 ps at TT; port skew 39.4 ps; power 94.56 mW; drop 1.81 % on VDD and VSS at 1.0 times; 50702 stock DRC markers in 96 windows; own checks 18 of 19 (the IR pictures failed for want of Pillow and passed once it was installed: 2.26 % and 2.27 % at 1.25 times)
ci-ab,2515bed,ci,2,not recorded,-20.1,-1.083,not run,not run,not run,24657,55.5,.ci/run in a fresh clone of main with the hand-off moved to eco-s (CI_JOBS=6 beside a DRC draw at two jobs): 12 of 12 steps passed in 1263 s
drc-q2,2515bed,drc,2,not run,not run,not run,not run,not run,0,not run,not run,signoff run --only drc --seed 2 -j 2 on the GDS of eco-s (2094 s): drc PASS; 96 windows of which 73 not in sign-off's own draw; 52386 stock markers in 17 rules
drc-q3,2515bed,drc,2,not run,not run,not run,not run,not run,0,not run,not run,signoff run --only drc --seed 3 -j 4 on the GDS of eco-s (1098 s): drc PASS; 47 new windows; 52197 stock markers in 17 rules
drc-q4,2515bed,drc,2,not run,not run,not run,not run,not run,0,not run,not run,signoff run --only drc --seed 4 -j 4 on the GDS of eco-s (1126 s): drc PASS; 33 new windows; 54173 stock markers in 18 rules; with signoff-q and drc-q2 and drc-q3 the deck has run on 249 of the 480 windows (scripts/drc_windows.py)
