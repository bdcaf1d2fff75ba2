run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2
trial synthesis at two lanes,syn-1,synthesis,-3.251,-959.417,,,,769970
trial synthesis at three lanes,syn-2,synthesis,-3.362,-1425.770,,,,975887
clock tree at the default spacing,cts-1,cts,0.689,0.000,0.100,,,
clock tree with 300 um between cells,cts-2,cts,0.978,0.000,0.101,,,980130
first global route at 45/35% reserve,grt-1,global route,,,,529,,
first detailed route at 0.3 um track stop,route-1,detailed route,0.616,0.000,0.104,6,94,
1.0 um track stop and narrower stubs,route-2,detailed route,0.867,0.000,0.060,8,0,950595
port buffers and clock trunk layers,route-3,detailed route,0.563,0.000,0.074,14,0,953398
random-start fixes and and2_0 padding,route-4,detailed route,0.024,0.000,0.078,,0,
gates sized and copied, 400 um tree cells, slew margin after global route,route-5,detailed route,0.149,0.000,0.070,,0,984794
buffer at every SRAM address and mask pin (taken out again),route-6,detailed route,0.240,0.000,0.073,,0,
per-function synthesis of the frozen RTL at two lanes,syn-3,synthesis,-3.513,-1299.796,,,,764291
frozen outline with pin drivers and ties (tap halo and straps not yet fixed),route-7a,detailed route,0.368,0.000,0.075,29,0,1027943
clock tree spacing at the frozen outline (builder only),cts-3,cts,,,,,,
frozen outline with strips and straps fixed and 500 um tree cells,route-7,detailed route,0.299,0.000,0.084,19,0,1028848
clock tree variants for insertion margin on route-7's placement (builder only),cts-4,cts,,,,,,
reset release with the host link reset held inactive against the design (probe),rst-1,simulation,,,,,,
bench reset runs from five random starts with the host link reset held inactive against the design (probe),rst-2,simulation,,,,,,
sign-off bench and mutants with the exact return check and the brief overlaps (working tree),m1,simulation,,,,,,
sign-off bench and mutants with the exact return check and all new reset cases (working tree of 3008cad),m2,simulation,,,,,,
bench reset runs from five random starts with the host link reset held inactive against the design under the exact check (probe),rst-3,simulation,,,,,,
power of release 1.0.2's layout (route-7) by group,pw-1.0.2,power,,,,,,
clock gates placed beside their registers on release 1.0.2's netlist,cts-5,final,0.228,0.000,0.076,,,
mutants on release 1.1's first complete RTL,m3,simulation,,,,,,
mutants with count_borrow as a thirteenth bench run (refused by the design check),m4,simulation,,,,,,
release 1.1 with release 1.0.2's clock tree settings (clk insertion 4.065 ns),route-8a,final,0.991,0.000,0.040,,0,
power of route-8a,pw-1.1a,power,,,,,,
release 1.1 tree at 700 um between cells with a clkbuf_16 root (builder trials),cts-6,cts,,,,,,
release 1.1 with the cts-6 tree (clk insertion 3.502 ns),route-8b,final,0.642,0.000,0.041,28,0,
clock net rules on the cts-6 tree (full and half),cts-7,final,,,,,,
release 1.1 with the clock net rule on every level (clk insertion 3.449 ns),route-8c,final,0.691,0.000,0.078,,0,
release 1.1 with the rule on every level and strayed nets rerouted without it (3.466 ns),route-8d,final,0.695,0.000,0.084,,0,
release 1.1 with the rule on half of the levels (3.483 ns),route-8e,final,0.669,0.000,0.044,,0,
release 1.1 with no clock net rule and the SRAM pin nets held (3.489 ns),route-8f,final,0.977,0.000,0.045,23,0,1064903
release 1.1 with every output driven by its port buffer (clk insertion 3.501 ns),route-9a,final,0.832,0.000,0.071,43,0,
tree builder trials on route-9a's placement (wire scaling, cell lists, clustering),cts-8,final,,,,,,
release 1.1 with the clock tree ECO (clk insertion 3.436 ns),route-9b,final,0.832,0.000,0.071,43,0,1065776
designed clk top trials on route-9b's placement (regions, gate copies, balancing),cts-9,final,,,,,,
release 1.2 with the designed clk top (clk latest register 3.001 ns),route-10,final,0.481,0.000,0.056,24,0,1070976
release 1.3: route-10 with the handshake ECO (35 cells added, 10 removed, none moved),eco-1,final,0.481,0.000,0.057,,0,1071128
route-10 timed against the 100 MHz grade's constraints (2727 endpoints below 0 in 19 units),pl-1,final,-2.019,-1669.680,0.056,,,
folded RTL synthesized at 10 ns (72682 cells) and placed on route-10's floorplan,pl-2,placement,0.248,0.000,,,,
the same after the clk tree,pl-3,global route,0.315,0.000,0.100,,,
first layout against the 100 MHz constraints with release 1.3's RTL,route-11,final,0.076,0.000,0.066,,0,
drop analysis of route-10 at the 100 MHz grade's macro charges (vccd1 2.86% at lane 1's table),ir-1,ir,,,,,,
the grade's netlist with release 1.3's flow scripts (16 ring stubs),supply-0,final,,,,74,0,
the grade's netlist with stubs at all four corners of every SRAM ring (48 stubs),supply-1,final,,,,10,0,
drop analysis of supply-1 at the 100 MHz charges (vccd1 0.75%),ir-2,ir,,,,,,
drop analysis of supply-1 at the 80 MHz charges (vccd1 0.68%) with routing and drc,ir-3,ir,,,,,0,
100 MHz grade's bench at 9.95 ns on its own vectors (9 of 12 runs pass, the model one host edge early where edges tie),gv-1,simulation,,,,,,
model sweep of a core reset in a flush at 9.95 and 20 ns over all 199 phases,seq-4,simulation,,,,,,
lockstep of the RTL against release 1.3 on the twelve held runs (0 differences),ls-1,lockstep,,,,,,
lockstep of the synthesized netlist against release 1.3 on the twelve held runs (0 differences),ls-3,lockstep,,,,,,
lockstep of the RTL against release 1.0.2 on release 1.2's bench and runs (0 differences),ls-4,lockstep,,,,,,
100 MHz grade's bench at 9.95 ns with the model's tied edges sampled as the RTL does (12 of 12 runs pass),gv-2,simulation,,,,,,
model sweep of a core reset in a flush at 9.95 and 20 ns over all 199 phases with the tied edges fixed,seq-5,simulation,,,,,,
route-11 with the supply joins and a free front before each output pin (0 optimistic Liberty arcs),route-13,final,0.343,0.000,0.075,,0,
sign-off command on route-13 at 100 MHz (29 passed; failed: record),grade-1,signoff,0.560,,0.065,,0,1058210
make signoff from a clean clone of d56421b (route-13 rebuilt byte for byte; 80 MHz 29 passed; failed: record; the layout proof's bad case failed),full-21,signoff,1.473,,0.065,,0,1058210
record rows of the 100 MHz configuration renewed on route-13,rec-1,signoff,0.560,,0.065,,,
record rows of the 80 MHz configuration renewed on route-13,rec-2,signoff,1.473,,0.065,,,
six grade_flush sequences in the held bench at 9.95 ns judged against the grade's flush term (bench: 5 listed misses of 15 H; 6 of 6 inside 18 H, least slack +2.5 ns; 12 of 12 returns at the model's edge),flush-1,simulation,,,,,,
make signoff from a clean clone of 95a3f64 (route-13 rebuilt byte for byte; SIGNOFF PASS at 80 and 100 MHz; every project check passed; exit 0),full-22,signoff,0.560,,0.065,,0,1058210
release run of the 100 MHz configuration on route-13 (SIGNOFF PASS cpa_slice_100mhz: 30 passed),rel-2.0-100,signoff,0.560,,0.065,,0,1058210
release run of the 80 MHz configuration on route-13 (SIGNOFF PASS cpa_slice: 30 passed),rel-2.0-80,signoff,1.473,,0.065,,0,1058210
CI on a clean clone of commit 7cbe9a4 with an empty HOME (`bash .ci/run`),ci-22,ci,,,,,,
port_write in the held bench on the mended RTL and on release 2.0's (BENCH PASS against BENCH FAIL with 32 reads of a lost word),port-1,simulation,,,,,,
access sweep of 810 episodes on the mended RTL (every issue edge the model's; next access after a memory write from R + 5 where release 2.0 allowed s + 3),port-2,simulation,,,,,,
lockstep of the mended RTL against release 1.3 on the held and the grade's runs and against release 1.0.2 (36 of 36 with 0 differences),port-4,simulation,,,,,,
synthesis of the mended RTL at the grade's 10 ns constraints (72701 cells; layout estimate missed by 0.10 ns against 0.11 ns for release 2.0's RTL; no path from pending among the 2000 worst endpoints),port-6,synthesis,,,,,,
routed utilization of route-13 by the project's check (MISS 49.36% > 46.00% with taps; 47.72% without; listed miss),util-1,final,,,,,,1094789
compliance report on route-13 over every reserved met4 track with the SRAM pin-edge strips (MISS: 121 shapes in the strips; 0 elsewhere; listed miss),comply-1,final,,,,,,
host link edges of discarded words and responses and sent telemetry halves at 80 and 50 MHz (probe: 1 and up to 3 frames late; responses ready at E + 1 to E + 9; half free at the fourth clk edge after the take),lnk-1,simulation,,,,,,
exhaustive search of closings and takes over every legal input (two lanes: at most 4 results in a lane and 36 edges of wait against a depth of 4; three lanes at D = 16: no depth holds them),queue-1,simulation,,,,,,
synthesis of the oldest-first take and four-entry queues against the grade's 10 ns constraints (73415 cells; layout estimate missed by 0.12 ns at the converter ports as on 509c36a),queue-5,synthesis,-4.536,-4524.982,,,,2343419
model sweep of host resets in a flush at 9.95 and 20 ns over all 199 phases (none after their own rows; least slack 62.35 ns),seq-6,simulation,,,,,,
model sweep of every order of two resets among the clock edges at 80 and 50 MHz with a core reset second (latest return assertion + 5 T + 360.5 ns; 275 after the 15 H term),seq-7,simulation,,,,,,
model sweep of every order of two resets among the clock edges at 80 and 50 MHz with a host reset second (none after their own rows; least slack 66.0 ns),seq-8,simulation,,,,,,
model sweep of the orders of two resets at 9.95 and 20 ns with the first fall in every 20th of 599 gaps (latest return assertion + 5 T + 359.85 ns),seq-10,simulation,,,,,,
five 80 MHz flush sequences beyond the 15 H term in the held bench judged against assertion + 5 T + 19 H (bench: 5 listed misses of 15 H; least slack +20.501 ns; 10 of 10 returns at the model's edge),flush-2,simulation,,,,,,
six grade_flush sequences in the held bench at 9.95 ns judged against assertion + 5 T + 19 H (least slack +22.5 ns; 12 of 12 returns at the model's edge),flush-3,simulation,,,,,,
the eleven worst flush scenarios stepped through the model with the handshake's transitions as the integration notes wrote them before (every return 6 host edges early at 80 MHz and 10 at the grade),rules-1,simulation,,,,,,
route-13's flow on release 2.1's netlist (72957 cells; the flow's reports at 10 ns; DEF md5 4d569451),route-14,final,0.467,0.000,0.044,,0,1085773
sign-off command on route-14 at 100 MHz before its figures were recorded (29 passed; failed: record on cell area and endpoints),grade-2,signoff,0.627,,0.027,,0,1085773
record rows of the 100 MHz configuration renewed on route-14 (SIGNOFF PASS cpa_slice_100mhz: 29 passed),rec-3,signoff,0.627,,0.027,,0,1085773
record rows of the 80 MHz configuration renewed on route-14 (SIGNOFF PASS cpa_slice: 29 passed),rec-4,signoff,1.885,,0.027,,0,1085773
routed utilization of route-14 by the project's check (MISS 50.61% > 46.00% with taps; 48.96% without; listed miss),util-2,final,,,,,,1122346
compliance report on route-14 over every reserved met4 track (MISS: 118 shapes in the strips at SRAM pin edges; 0 elsewhere; listed miss),comply-2,final,,,,,,
CI on a clean clone of commit 6025a20 with an empty HOME (`bash .ci/run`; ci: 40 passed; 0 failed; 20 min 47 s beside two sign-off runs),ci-23,ci,,,,,,
make signoff from a clean clone of 71fb69f (route-14; SIGNOFF PASS at 80 and 100 MHz; every project check passed with the two listed misses; 64 min),full-23,signoff,0.627,,0.027,,0,1085773
release run of the 80 MHz configuration on route-14 (SIGNOFF PASS cpa_slice: 30 passed),rel-2.1-80,signoff,1.885,,0.027,,0,1085773
release run of the 100 MHz configuration on route-14 (SIGNOFF PASS cpa_slice_100mhz: 30 passed),rel-2.1-100,signoff,0.627,,0.027,,0,1085773
three-lane restart case at D = 16 in the held bench set to three lanes (make lanes3-drop-case at 353a18e; RTL with pairs BENCH PASS against the model with no drop; fb1a7c5's RTL BENCH FAIL on a telemetry word of a dropped result),lanes3-4,simulation,,,,,,
exhaustive search of closings and takes with the three-lane pair take over every legal input (three lanes: at most 4 results in a lane and 43 edges of wait at every D and under writes; depth 3 fails at D = 16; two lanes: queue-1's figures),queue-6,simulation,,,,,,
bad cases of the occupancy search (two lanes at depth 2 and three lanes without pairs fail at D = 16),queue-7,simulation,,,,,,
three-lane probe under random strobe faults (make queue-lanes3-probe; with pairs 0 dropped and 0 out of order in three seeds; 509c36a's RTL 93 to 116 dropped),queue-8,simulation,,,,,,
synthesis of two lanes with the pair take generated for three lanes only (netlist md5 7a983488 equal to route-14's at 5666532 and 353a18e),syn-4,synthesis,,,,,,
trial synthesis at three lanes with pairs (95188 cells; 27043 registers) at 353a18e,syn-5,synthesis,,,,,,
trial synthesis at three lanes at fb1a7c5 (92655 cells; 26440 registers),syn-6,synthesis,,,,,,
held bench coverage at 80 MHz with the pair choice in its own generate branch (lines 99.49%; branches 97.46%),cov-1,simulation,,,,,,
make signoff from a clean clone of 5666532 (route-14 rebuilt with release 2.1's netlist and DEF; SIGNOFF PASS at 80 and 100 MHz; every project check passed with the two listed misses; 73 min),full-24,signoff,0.627,,0.027,,0,1085773
make signoff from a clean clone of 6edb419 (route-14 rebuilt with release 2.1's netlist and DEF; SIGNOFF PASS at 80 and 100 MHz; every project check passed with the two listed misses; 73 min),full-25,signoff,0.627,,0.027,,0,1085773
CI on a clean clone of commit 6edb419 with an empty HOME (`bash .ci/run`; ci: 41 passed; 0 failed; 17 min 19 s beside full-25),ci-24,ci,,,,,,
release run of the 80 MHz configuration on route-14 at 6edb419 (SIGNOFF PASS cpa_slice: 30 passed),rel-2.2-80,signoff,1.885,,0.027,,0,1085773
release run of the 100 MHz configuration on route-14 at 6edb419 (SIGNOFF PASS cpa_slice_100mhz: 30 passed),rel-2.2-100,signoff,0.627,,0.027,,0,1085773
three-lane restart case on the RTL of d75f3e9 with a pair's rotation angle never loaded (tests/cases/engine_loops_pair_beta_unloaded.patch; make lanes3-drop-case with that copy as the RTL: BENCH PASS; a probe copy of the three-lane bench that prints unknown words: 31 telemetry words unknown; the same copy from random two-state starts 1 to 3: BENCH FAIL with 31 errors on residual words),pairbeta-1,simulation,,,,,,
make pair-beta-bad at 3306444 (the RTL BENCH PASS from random two-state starts 1 to 3; with the rotation angle never loaded BENCH FAIL from each with 31 errors on telemetry residual words),pairbeta-2,simulation,,,,,,
probe of the three-lane restart case at 3306444 (the pair's registers of the two partial products and of ALPHA each left unloaded: BENCH PASS in four states and BENCH FAIL with 31 errors from random two-state start 1; the model's 82 second takes all with FREQ bits 7:0 at 0),pairbeta-3,simulation,,,,,,
CI on a clean clone of commit 3306444 with an empty HOME (`bash .ci/run`; ci: 42 passed; 0 failed; 19 min 1 s; pair-beta-bad among the steps),ci-25,ci,,,,,,
