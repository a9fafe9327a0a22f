run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
001,l2_bank,place,-0.025,-2.668,0.009,0,,4737,,first full-size placement; synthesis counted port budgets from the clock source
002,l2_bank,place,0.000,0.000,0.008,0,,4736,,synthesis with zero clock latency; worst slack +0.010; first views for the top
003,l2_bank,place,-0.101,-0.879,0.002,0,,4797,,layout tool's sign-off aim on; plain timing +0.040; aim not adopted
004,l2_bank,place,0.000,0.000,0.007,0,,4731,,scan chains turned back to the south edge; worst slack +0.042
005,l2_bank,place,0.000,0.000,0.008,0,,3978,,committed RTL with hold depth 2; worst slack +0.051; views for the top
100,culion_l2,groute,-0.819,-90.833,,2,,,42f32be,working-tree RTL; common placement alone; placed WNS -0.667
101,culion_l2,groute,-0.049,-0.382,0.021,0,,7155,42f32be,working-tree RTL; setup repair in the top's placement; scan ports under each bank; placed WNS -0.177
102,culion_l2,groute,-0.063,-0.202,0.020,0,,7149,42f32be,working-tree RTL; core ports in 45 um stretches; placed WNS -0.115
103,culion_l2,groute,-0.045,-0.223,0.021,0,,7148,b79ea98,committed RTL and bank run 005 views; 8 top chains of 1335 flops; placed WNS -0.007
104,culion_l2,groute,-3.066,-6.119,0.016,0,,7063,b79ea98,12 top clk chains; constraints still time chain 72 on pclk; placed WNS -3.065
105,culion_l2,groute,0.008,0.000,,0,,,b79ea98,constraints' chains moved in a copy; placed WNS -0.034; 25 slew violations at the north row
106,culion_l2,groute,0.058,0.000,,0,,,b79ea98,repair on global routes; 21 slew violations
107,culion_l2,groute,0.065,0.000,0.021,0,,,b79ea98,north-row broadcast drivers; placed WNS -0.035; 4 slew violations
108,culion_l2,groute,-0.018,-0.018,0.021,0,,7229,b79ea98,drivers on every north-row input; placed WNS -0.095; not kept
109,culion_l2,groute,-3.066,-6.103,0.016,0,,7073,b79ea98,run 107's flow on the committed constraints; clk group placed WNS -0.052
110,culion_l2,groute,0.080,0.000,0.021,0,,7168,b79ea98,placement density 0.35 trial; placed WNS -0.000; not kept
111,culion_l2,groute,0.065,0.000,0.021,0,,7146,ac972fc,constraints with chains 0 to 75 on clk and 76 on pclk; placed WNS -0.035 TNS -0.283
006,l2_bank,signoff,0.000,0.000,0.009,0,16,4244,32360c8,working-tree RTL; first route to GDS with 56 spare groups; setup +0.028 SS; 16 M4 router markers at abutting macros; SIGNOFF FAIL on routing gatesim mutants record
007,l2_bank,route,0.000,0.000,0.009,0,0,4254,32360c8,run 006 with 0.192 um between stacked macros in a copy of the floorplan; router clean; flow slack +0.014 after extraction; not signed off
120,culion_l2,route,-0.003,-0.003,-0.020,0,0,,b404f89,bank routed views; spares and tree with bank pins as sinks (latency 460 to 671 ps); sign-off slack run; 147 slew pins
121,culion_l2,route,0.000,0.000,-0.001,0,0,8385,b404f89,bank pins hung after the tree (latency 435 to 449 ps); sign-off setup +0.040; 160 slew pins; core1_rsp_ready lost its port buffer
122,culion_l2,route,-0.017,-0.017,-0.009,0,0,8379,b404f89,spare leaves and port buffers; half of M7 held back; whole sign-off; IR drop 15.2%; 161 slew pins
009,l2_bank,route,0.017,0.000,0.012,0,0,,60a144c,40 fF on every output; routed clean with the 0.192 um macro gap
010,l2_bank,route,0.037,0.000,0.007,0,0,,e106dc7,header wires and three core entries; 24224 cells
011,l2_bank,route,0.034,0.000,0.010,0,0,,2c0501a,outbound classes and snoops from eviction buffers; 24265 cells
123,culion_l2,route,-0.073,,-0.015,0,0,,60a144c,west-band straps and 40 fF bank views; slew 70 pins (bank clock driver 519 ps)
124,culion_l2,route,-0.028,-0.033,-0.000,0,0,,2c0501a,link change; 36954 cells; bank clock drivers on the root; u_bank4 pin 152 ps late
125,culion_l2,route,-0.082,,-0.008,0,0,,f850b83,registers' tree delayed by seven buffers; bank pins within 15 ps; scan_in budget and north-row slew miss
126,culion_l2,eco,-0.050,-0.270,0.012,0,0,,f850b83,ECO on run 125: 4330 hold buffers; routed clean
127,culion_l2,route,,,,0,13000,,2caf4fb,hold repaired on estimates after the tree: 12851 buffers; detailed route stalled on M7 shorts
128,culion_l2,route,0.028,0.000,-0.082,0,6,,8062da7,no hold repair before routing; two pairs of north-row nets on one M7 track
129,culion_l2,eco,-0.005,-0.005,0.011,0,0,,8062da7,ECO routes the marker nets again; 13394 hold buffers; whole sign-off run
014,l2_bank,route,,,,0,0,,1afe5cc,padded entry reads; spares by nearest register or a repeater; whole run 014: clocks fail on 4 spare pins (76.8 ps)
015,l2_bank,route,0.034,0.000,0.011,0,0,,901237d,spares by nearest leaf buffer and 48-sink leaves; whole run 015 SIGNOFF PASS (setup +49.9 ps hold +1.8 ps)
130,culion_l2,eco,0.004,0.000,-0.007,0,0,,468063e,seventeen top clk chains; 13059 hold buffers; whole run: DRC passes; slew 94 north-row pins; hold 9 endpoints; audit time-out
131,culion_l2,eco,0.004,0.000,0.001,0,0,,c61f223,scratch build: ECO restores port buffers and pads the last hold misses (north-row spacing left out); slack and port buffers pass
132,culion_l2,eco,0.004,0.000,0.002,0,0,,c61f223,scratch build: north-row nets at twice the M7 spacing and 0.3 of M7 held back; one pin over the slew limit; audit passes with patience 3
133,culion_l2,eco,0.004,0.000,0.002,0,0,,75867c7,run 132's layout in the project build; whole run
134,culion_l2,eco,,,,0,0,,6902186,signoff --only clocks sdc constrained exceptions on run 133's layout; stopped at 16:18 before its audit ended
135,culion_l2,eco,0.038,0.000,0.012,0,0,,c7f3081,scratch build with working-tree scripts: west band cut at 200 um; 20 north-row repeaters; denser grid (IR 1.40% VDD on the placed DEF); chains ordered by the tree stage's arrivals; 12265 hold cells; 79 spare flops on leaves of their own
136,culion_l2,eco,,,,0,0,,c7f3081,scratch build with working-tree scripts: groups without flops where no free-running register is in reach; ECO orders chains by arrival at FF but two chains cut at inverters; 12421 hold cells
137,culion_l2,eco,,,,0,0,,c7f3081,scratch build with working-tree scripts: walk through inverters; delay cells allowed in the hold repair; 4604 hold ends; 12402 hold cells
138,culion_l2,eco,,,,0,0,,c7f3081,scratch build with working-tree scripts: 6 ps hold margin with an added derate that the constraints already carry; 11607 hold cells; dropped
139,culion_l2,eco,-0.006,,0.011,0,0,,c7f3081,scratch build with working-tree scripts: chains in clock tree order; 239 hold ends; 875 hold cells; setup 20 ps worse once routed; IR 1.40% VDD 1.96% VSS (sign-off analysis by hand)
140,culion_l2,eco,0.015,0.000,0.013,0,0,,c7f3081,scratch build with working-tree scripts: scan nets routed before repair and a second setup round; 850 hold cells
141,culion_l2,eco,0.013,0.000,0.012,0,0,,c7f3081,scratch build with working-tree scripts: leaves take up to 16 spares, all 104 spare flops on register leaves; chains 68 and 72 cut at CKINVDC cells (scan shift found 66096 of 66979 flops)
142,culion_l2,signoff,0.017,0.000,0.012,0,,,9297b8d,whole run of run 141 with the chain fix and the feed points of 2f52691; IR 1.61% VDD 1.93% VSS; slew 233 pins; M7 straps over the deck's 640 nm width; stopped in DRC
143,culion_l2,signoff,0.039,0.000,0.012,0,,,4b408be,M7 0.544 um with M8 and M9 denser; IR 1.86% VDD 1.83% VSS; slew 6 north-row pins (worst 0.361 ns); 1112 hold cells; all else passed; stopped in DRC after 204 of 854 windows to free the machine
144,culion_l2,eco,0.015,0.000,0.012,0,0,,4b408be,scratch build with working-tree ECO: 106 north-row nets re-routed on 0.16 um M7; the flow read 30 pins over the slew limit (1 before); dropped
016,l2_bank_b0,signoff,0.050,0.000,0.002,0,0,,b7c02db,B0 bank from run 015: 10 spare cells; frozen 0 cells changed and 25 nets routed again; SIGNOFF PASS 29 checks
145,culion_l2_b0,signoff,0.039,0.000,0.012,0,,,b7c02db,B0 top from run 143: 28 spare cells; partial run (frozen equiv routing timing): all pass but slew on A0's six pins
017,l2_bank,signoff,0.050,0.000,0.002,0,0,31671,a695c26,run 015's layout again under the limits with the outline goal; SIGNOFF PASS 28 checks
146,culion_l2,route,,,,,,,eb26f2f,scratch build from run 143's tree (working tree on eb26f2f): global-route capacity cut on M2 to M6 in the channels; 123 north-row nets still over 60 um below M7 there; stopped in the ECO stage
147,culion_l2,route,,,,,,,eb26f2f,scratch build (working tree on eb26f2f): obstructions on M2 to M6 in the channels and the west band above its rows; u_bank5's links crowded M7 (80 lost their spacing; one 413 um); stopped
148,culion_l2,eco,0.042,0.000,0.012,0,0,,b915969,scratch build: obstructions in the four channels only; every north-row net climbs on M7; sign-off slack and electrical pass (worst slew 0.278 ns at SS)
018,l2_bank,signoff,0.050,0.000,0.002,0,0,31671,eb26f2f,build from empty: run 015's layout byte for byte; SIGNOFF PASS 29 checks
019,l2_bank_b0,signoff,0.050,0.000,0.002,0,0,31671,eb26f2f,B0 bank from run 018 in the build from empty: 10 spare cells; SIGNOFF PASS 30 checks
149,culion_l2,signoff,0.042,0.000,0.012,0,0,425893,b915969,build from empty: run 148's layout byte for byte; SIGNOFF PASS 29 checks; slew worst 0.278 ns; IR 1.87%; flat +24.4/+11.9 ps
150,culion_l2_b0,signoff,0.023,0.000,0.012,0,0,425893,9ffa482,B0 top from run 149 in the build from empty: 30 spare cells; frozen 0 changes; SIGNOFF PASS 30 checks
020,l2_bank,release,0.050,0.000,0.002,0,0,31671,6229db8,signoff run --release on run 018's layout: SIGNOFF PASS 29 checks
151,culion_l2,release,0.042,0.000,0.012,0,0,425893,4fb92d2,signoff run --release on run 149's layout: SIGNOFF PASS 30 checks (record included)
021,l2_bank_b0,release,0.050,0.000,0.002,0,0,31671,4ca15c2,signoff run --release on run 019's layout: SIGNOFF PASS 30 checks
152,culion_l2_b0,release,0.023,0.000,0.012,0,0,425893,4ca15c2,signoff run --release on run 150's layout: SIGNOFF PASS 31 checks (record included)
022,l2_bank,release,0.050,0.000,0.002,0,0,31671,f4a890f,release 1.1 build from empty (layout as run 018): signoff run --release; SIGNOFF PASS 29 checks (its report was emptied later by a mistaken make call; run 024 repeats it); mutants 28 of 30 (2 proved equivalent by make prove-named-ways; 12 caught by make check-macro-clocks) and control 20 of 20
023,l2_bank_b0,release,0.050,0.000,0.002,0,0,31671,f4a890f,B0 bank ECO on run 022's layout in the release 1.1 build: signoff run --release; SIGNOFF PASS 30 checks; frozen 0 changes; mutants 29 of 30 and control 20 of 20
153,culion_l2,release,0.042,0.000,0.012,0,0,425893,f4a890f,release 1.1 build from empty (layout as run 149, DEF byte for byte as another build of the same flow): signoff run --release; SIGNOFF PASS 30 checks; mutants 30 of 30 and control 20 of 20; slew worst 0.278 ns; IR 1.87%; DRC ended at 12414 s
154,culion_l2_b0,release,0.023,0.000,0.012,0,0,425893,f4a890f,B0 top ECO on run 153's layout in the release 1.1 build: signoff run --release; SIGNOFF PASS 31 checks; frozen 0 changes; mutants 30 of 30 and control 20 of 20; DRC ended at 12573 s
024,l2_bank,release,0.050,0.000,0.002,0,0,31671,f4a890f,run 022 made again on the same layout and inputs in the release 1.1 build (9 jobs, beside run 154): signoff run --release; SIGNOFF PASS 29 checks; mutants 28 of 30 and control 20 of 20
025,l2_bank,signoff,,,,0,,31671,f3da348,first whole run of the mended bank (RTL 2149d8a); stopped after electrical failed: 52 pins over 0.32 ns at SS on the scan enable tree (worst 0.403 ns)
026,l2_bank_b0,signoff,,,,0,,31671,f3da348,B0 bank on run 025's layout; stopped with it (same electrical failure)
027,l2_bank,signoff,0.045,0.000,0.010,0,0,31671,702b4bf,relaid bank (route repair frees scan_en; 30% slew margin): signoff run --record; SIGNOFF PASS 28 checks; IR 0.83%; mutants 27 of 30 (3 and 19 proved equivalent; 12 caught by make check-macro-clocks) and control 20 of 20
028,l2_bank_b0,signoff,0.045,0.000,0.010,0,0,31671,702b4bf,B0 bank ECO on run 027's layout: signoff run --record; SIGNOFF PASS 29 checks; frozen 0 changes; 14 spare cells
029,l2_bank_b0,signoff,0.045,0.000,0.010,0,0,31671,e5ac481,run 028 made again after the shared ECO procedures changed (same ECO result): SIGNOFF PASS 29 checks; frozen 0 changes; mutants 27 of 30 and control 20 of 20
155,culion_l2,signoff,0.035,0.000,0.008,0,,425893,702b4bf,top on run 027's views; stopped after its slack check passed (scratch slack run: setup +34.6 ps; hold +7.6 ps); B0 ECO on it missed setup by 90 ps in its own timing
156,culion_l2,signoff,,,,0,,425893,3baeb5e,top with the ECO stage's scheduler margin for B0 (stage worst +10.8 ps against the tightened bounds); stopped twice by the kernel for want of memory
157,culion_l2_b0,signoff,-0.002,,,0,,425893,e5ac481,B0 top with masks by bottleneck match (28 spare cells; stage -1.1 ps); a scratch slack check read -2.1 ps at SS (u_bank5/wake_class into a demand_pending copy); stopped
158,culion_l2,signoff,0.024,0.000,0.007,0,0,425893,54642cf,A0 top on runs 027's views with the scheduler margin: signoff run --record; SIGNOFF PASS 29 checks; IR 1.68%; slew worst 0.313 ns; DRC 0; mutants 29 of 30 and control 19 of 20; flat on 027 and 158 (constraints as the top's run applied them): setup +17.4 ps; hold +6.5 ps
159,culion_l2_b0,signoff,,,,0,,425893,54642cf,B0 top with a NAND2 of the critical half for each demand_pending copy (stage +7.4 ps): first start stopped by the kernel for want of memory; second start failed electrical (3 OAI22 inputs at 0.375 ns against 0.32 ns; slack passed) and was stopped
160,culion_l2_b0,signoff,0.009,0.000,0.008,0,0,425893,ecfebe2,B0 top ECO on run 158's layout (28 spare cells): signoff run --record; SIGNOFF PASS 30 checks; frozen 0 changes; worst setup bank 5's wake line into a demand-present flop; mutants 29 of 30 and control 19 of 20; flat on 029 and 160: setup +10.0 ps; hold +8.5 ps
