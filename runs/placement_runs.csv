run,commit,lanes,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
eq_bank,05e522f,2,place,-12.10,-18954,,0,,1091262,54.78,first synthesis; no timing repair; ideal clocks
l1,4e0b39a,1,place,-15.12,-20540,-0.23,0,,929227,55,RTL as first written; slice check left out (16 tap_wr_q bits moved by repair); ideal clocks; no timing repair
r,4e0b39a+rtl,1,place,-12.47,-2719,-0.23,not cleared,,880498,55,timing round 1; LMS shifter error in this netlist; congestion estimate stopped after 16 of 30 overflow iterations; ideal clocks; no timing repair
r2,4e0b39a+rtl,1,place,-7.95,-1350,-0.24,not cleared,,902437,55,timing round 2; congestion estimate stopped during its overflow iterations; ideal clocks; no timing repair
p-cts-d100,4e0b39a,2,cts (stopped),-13.48,-22170,,,,,,first-synthesis placement; tree buffer every 100 um; register clock latency 9.0 ns; stopped in setup repair
p-cts-d500,4e0b39a,1,cts (stopped),-16.38,-24095,,,,,,placement l1; tree buffer every 500 um; no gate clones; stopped after 10 min of setup repair without one iteration
p-cts-clones-hold,4e0b39a,1,cts (failed),-16.83,,-1.49,,,,,420 gate clones; 6365 hold buffers; legalization failed on 843 tree cells (DPL-0036)
p-cts-clones,4e0b39a,1,cts,-15.88,-25518,-2.36,,,1384589,57.8,no timing repair; tree legalized up to 1 mm; clock latency 4.9 to 10.3 ns; overflow 17445 in a 3-iteration global route
p-cts-offrow,4e0b39a,1,cts,-15.71,-25028,0.031,,,1530096,59.7,tree legalized before repair; off-row tree cells drawn to their pins; 8911 hold buffers; macro clock lead 0.85 to 0.94 ns
p-grt,4e0b39a,1,grt,-13.24,-19467,-0.91,0,,1511462,59.5,every tree cell drawn to its pins; tie cells split; 6911 hold buffers at cts (hold +0.010 ns there); clock latency 3.1 to 6.5 ns; no setup repair
p-route,4e0b39a,1,route,-1.05,-32.9,-0.73,0,0,1511832,59.5,OpenRCX parasitics; 32 min on 8 threads; 2 antenna nets left (ratio 335 and 232 on Metal3); hold -1.52 ns at slow
p-final,4e0b39a,1,final,-1.05,-32.9,-0.73,0,0,1511832,59.5,fill sg13g2_fill_1/2; GDS and views written from this database
p-eco,4e0b39a,1,eco (failed),-1.05,-32.9,-0.73,,,,,hold repair at 1083 endpoints touched 5208 nets; incremental global route ended with congestion (GRT-0116)
r3,0a24095,1,place,-0.28,-1.77,-0.24,11702,,902437,55,timing round 3; RTL of r2; setup repair in the place stage; overflow not cleared after 30 iterations; ideal clocks
r4,0a24095+rtl,1,place,-0.14,-2.32,-0.23,9994,,899705,55,round 3 ready search and launch read select; setup repair; overflow not cleared; ideal clocks
r5,0a24095+rtl,1,place,-0.14,-0.17,-0.23,,,899705,55,as r4 with repair margin 0.2 ns; congestion estimate stopped after 13 of 30 iterations; ideal clocks
r6,0a24095+rtl,1,place,0.07,0,-0.23,13072,,897576,55,round 3 final RTL with pending-bit fix; repair margin 0.2 ns; overflow not cleared after 30 iterations; ideal clocks
x2,f147be5,1,place,0.028,0,,23149 (2 it.),,1114677,55,band under the state macros blocked; density 0.55; overflow from a 2-iteration map; ideal clocks
x3,f147be5,1,place,0.027,0,,11026 (2 it.); 5526 (5 it.),,1128264,55,as x2 at density 0.40; ideal clocks
x3n,b631947,1,place (estimate),0.027,0,,401 (5 it.),,1128264,55,placement of x3; global-route adjustments 0.5 on Metal2 and 0.35 on Metal3
x4,f147be5,1,place (failed),,,,,,,,as x2 with routability-driven placement; detailed placement failed (DPL-0036)
k1,b631947,1,cts (tree only),-6.266,,-1.615,,,,,placement x3; 1122 gate clones; insertion delay balanced; 3233 delay buffers; register clock 3.23 to 6.71 ns; before repair
k2,b631947,1,cts (tree only),-6.266,,-1.615,,,,,as k1 without -balance_levels (obsolete; no change)
k3,b631947,1,cts (tree only),-2.965,,-1.314,,,,,as k1 without gate clones; 704 delay buffers; register clock 4.02 to 7.02 ns; before repair
k4,2e67730,1,cts (tree only),-1.975,,-1.843,,,,,no gate clones; -no_insertion_delay; 0 delay buffers; register clock 2.07 to 5.07 ns; before repair
release1,b631947,1,grt (stopped),-3.177,-993.0,0.069,,,1727018,62.7,clean checkout; tree with 1122 gate clones; stopped by hand in global-route iteration 34 of 50 after 80 min
release2,329d1c8,1,grt (stopped),-3.918,-317.8,,4,,1342211,57.7,stages through placement from release1; tree without clones or insertion delay (cts setup -1.165 hold +0.045); 4 overflows on Metal5 after 50 iterations; setup is at global route before repair; stopped in setup repair
x5,5887694,1,cts,-1.233,-36.6,0.041,591 (3 it.),,1352954,,whole south band blocked; placement setup -0.289 ns and estimate 154 (5 it.); overflow from a 3-iteration map after the tree
y1,c0ea0f3,1,cts,-1.236,-6.66,0.010,,,1323663,57.5,placement of x5; read gate cloned per tap macro (5 clones); macro clocks from nearby nets with delay cells; register clock 2.20 to 4.41 ns; no chain removal
y2,c0ea0f3,1,cts,-0.267,-0.29,0.010,,,1320771,,y1 with the rebuffer chains (338 cells) removed after the first setup pass and a sizing-only second pass; 1754 hold buffers
y2 grt,d6f52ad,1,grt (stopped),-0.410,-4.6,,0,,,,global route of the y2 tree with 6 threads: 0 overflow; setup -1.142 before repair and -0.410 after; stopped with DPL-0036 on 7 long-wire buffers
y3,ac48a35,1,grt,-1.998,-82.9,-0.489,0,,,,y2 tree; flow of ac48a35 plus a move of 22 cells off macros and hard blockages before legalization (not in the flow); 6 threads; incremental route clean; fresh route 0 overflow
z1,3ae77b8,1,grt,-1.302,,,0,,1335371,57.6,fitted wire parasitics; placement -1.134 ns and tree -0.905 ns; 116 slice registers buffered; incremental route after repair; fresh route -1.483 ns (TNS -51.5) and hold -0.130 ns; 4 threads
z2,2e6f2d0,1,grt,-1.545,,,0,,1385100,58.3,z1 with clock net splitting and port register clock delay; no sg13g2_buf_1 in repair and electrical margins; placement -0.146 ns and tree -0.837 ns; fresh route -2.089 ns (TNS -46.3) and hold +0.033 ns; 4 threads
z2b,62d8871+buffering,1,grt,-2.646,-21.3,,0,,,,z2 tree; setup repair at global route with buffering (no removal) -1.628 to -1.225 ns; stage figure after legalization -2.646 ns where a moved buffer left a nand4_1 at 3.40 ns slew; 4 threads
z3,3ae90fd without the electrical round,1,grt,-1.289,-18.5,0.085,0,,1388531,,z2 placement; 539 early registers delayed; tree -0.846 ns; global route repair -1.660 to -1.230 ns; 4 threads
z3b,3ae90fd,1,grt,-1.289,-17.9,,0,,,,z3 tree; second incremental round of electrical repair; no electrical miss in the stage report; 4 threads
z4,6e4aa19,1,cts,-0.867,-4.28,0.062,,,1390382,58.4,z3 placement; leaves over 400 um split (405 nets; 626 buffers); port registers delayed from 0.1 ns early; 74051 cells; 4 threads
release4,7ee2a91,1,signoff (no verdict),-7.132,-2763,-0.010,0,,,,clean checkout; ECO skipped; sign-off stopped by the out-of-memory killer while drc decks extra0 and extra4 ran; wells deck 2 NW.b1 markers; 8 threads
release5,62d8871,1,signoff (no verdict),-4.426,-62.7,-0.008,0,,,,clean checkout; ECO skipped; 75233 cells routed; drc extra decks unfinished at landing; wells deck 2 NW.b1 markers; 8 threads
z5,a6eb7f8+clock_repair,1,grt,-2.330,-22.8,0.079,0,,1399062,,release run 6 placement; of 501 registers over 0.6 ns early only 15 delayed (the others launch paths short of slack); tree repair -2.846 to -2.384 ns; release run 6 at global route -2.956 (TNS -30.5); 8 threads
release6,437e4c5,1,signoff,-3.139,-41.8,-0.030,0,2,1408646,58.6,clean checkout; make signoff with ECO skipped; verdict SIGNOFF FAIL (drc 2 NW.b1 markers at the state macros' outer corners; record not yet written); open slack electrical (65 slew and 12 capacitance pins) antenna (8 nets) clocks (typical clock slew 382 ps) goals; 8 threads
eco1,a6eb7f8,1,eco (signoff timing),-5.964,-127.4,,,0,,,release run 5 final database; scaled SPEFs; 286 electrical buffers (211 fanout nets); 517 nets rerouted to 0 markers; antenna 8 to 1 net; sign-off slew 716 pins and capacitance 114 (fanout buffers at up to 1.87 pF); 4 threads
eco2,a6eb7f8+placement estimates,1,eco,-7.911,,-0.007,,0,1394377,,eco1 with repair on placement estimates; 285 buffers; 496 nets rerouted; 1 antenna net; own scaled extraction; fanout buffers at 1.1 and 1.3 pF; not signed off; 4 threads
eco3,2b6797a,1,eco (signoff timing),-2.836,-43.7,,,0,,,release run 5 final database; nets over the fanout limit only by diodes held (242); 3 resized 1 buffer 2 hold buffers; 21 nets rerouted; antenna 8 to 0; sign-off hold met slew 14 capacitance 7 port buffers 79; 4 threads
release8,d3027dd,1,place (stopped),,,,,,,,clean checkout; DPL-0036 on one cell beyond the default legalizer reach after setup repair; 8 threads
release6+eco,437e4c5 routed + 2b6797a eco,1,signoff,-3.139,-40.4,0.034,0,2,1408922,58.6,release run 6 tree through the final stage and ECO of 2b6797a; 199 diode-only fanout nets held; 5 resized 3 buffers 9 hold buffers; 42 nets rerouted; antenna 0; verdict SIGNOFF OPEN (24 passed; open drc slack clocks electrical goals); 8 threads
release9,0a15666,1,grt (stopped),-1.887,-18.592,0.071,1,,1396925,58.44,clean checkout; one Metal3 edge over by a track after the last incremental route; grt stopped on it; 8 threads
grt9fix,release9 tree + ac5c9cb grt,1,grt,-1.887,-18.606,0.071,0,,1396925,58.44,nets through the overflowed edge moved a site and rerouted; 7 nets rerouted in round 1; 8 threads
trial10a,652b341 + flow of 8599c1e,1,grt,-0.849,-38.343,0.096,0,,1431215,58.21,lookup split RTL; ties shared (1239 removed); gated roots beside gates; 70 wide-leaf buffers; worst path per-call reduction through nand4_1 and a22oi_1 on 0.1 pF wires; 4 threads
ctsslew,trial10a placement + 909c2e1 cts + ac5c9cb grt,1,grt,-0.087,-0.151,0.100,0,,1518535,59.32,repair to 30 % of the slew limit before setup repair: 3672 nets 1757 resized 4041 buffers; tree stage +0.037 ns with no failing endpoint; 4 threads
release10,d87d36a (eco onward 598b9a8),1,signoff,0.417,0,0.028,0,0,1523292,59.38,clean checkout to the final stage; first ECO stopped on a net without a wire; same tree at 598b9a8 redid ECO views and sign-off; die 3981.6 x 2003.4 um (core sized from the synthesis); verdict SIGNOFF FAIL (24 passed; failed antenna 1 net electrical row goals die area; open clocks 2 pins record); 8 threads
trial11,8adf7dd (flow of 1426b0b),1,final,0.323,0,0.041,0,0,1529583,,frozen outline 3959.04 x 1992.06 um; global route -0.086 ns TNS -0.278; route 0 markers 2 antenna nets; ECO views and sign-off not run; 8 threads
release12,523eac2,1,signoff,0.273,0,0.050,0,0,1525517,60.10,clean checkout at the frozen outline; far clock sink chains 11; route antenna 148 18 1 0; ECO 4 nets 0 antenna; clock slew 99.4 ps; verdict SIGNOFF FAIL (23 passed; failed equiv rtl gatesim on a port clock cluster across nets; antenna row with nothing under it; open clocks port skew 0.705 ns on sym_pop_q; record); 8 threads
release13,f99a86e (eco onward 7d09e74),1,signoff,0.206,0,0.050,0,0,1527511,60.12,clean checkout at the frozen outline; route antenna 142 17 2 1; first sign-off SIGNOFF FAIL (27 passed; port skew 0.506 ns on 4 symbol port registers) with --record writing runs/signoff.csv; ECO port register clock delays (7 cells) at 7d09e74 in the same tree; verdict SIGNOFF PASS (29 passed) and --release SIGNOFF PASS; clock slew 96.1 ps; port skew 0.228 ns; 8 threads
ct1,ea95a13,1,cts,-0.086,,0.079,,,,,tree stage rerun from release run 13's placement database; read gate clone registers sorted by object handle; tree differs from release run 13's (-0.085/+0.078); ct2 the same figures and a different database; 8 threads
ct3,7bca645,1,cts,-0.078,-0.310,0.079,,,1518497,60.01,tree stage with registers in name order and bracketed port registers found; ct4 in a longer folder with 6000 more bytes of environment wrote the same database byte for byte; 8 threads
release15,7bca645,1,signoff,0.154,0,0.056,0,0,1526511,60.11,clean checkout; tree -0.078/+0.079; global route -0.104 TNS -0.302; route antenna 153 24 2 0; route check 0 markers; ECO 1 buffer 2 nets; make signoff SIGNOFF PASS (29 passed) with the record written by a side-by-side --record run in the same tree; own scripts pass; its twin (other folder and environment) wrote the same databases at every stage; 8 threads
release16,420b256,1,signoff,0.154,0,0.056,0,0,1526511,60.11,clean checkout; the release run of 1.0.1; placement tree route final and ECO databases the same files as release run 15; route antenna 153 24 2 0; route check 0 markers after route and ECO; verdict SIGNOFF PASS (29 passed; record 18 of 18 against release run 15's) and --release SIGNOFF PASS; own scripts pass incl. stream compare; clock slew 105.8 ps; port skew 0.170 ns; 8 threads
b10,e4c422d,1,cts,0.038,,0.080,,,,,designed tree from release run 16's placement; core_clk 1.977 to 2.387 ns on placement estimates; 172 gate clones and 60 open gates; 4 threads; its database equals release run 17's tree stage
b10grt,e4c422d,1,grt,-0.091,-0.290,0.100,0,,,58.57,global route of run b10; setup -0.586 ns before repair; 76202 cells; 4 threads
release17,e4c422d,1,signoff,0.322,,-0.008,0,,1412530,,clean checkout; final stage +0.380/+0.056 on the flow's extraction; make views stopped at the views check (117 wide-wire clock nets with their drivers apart from their loads); signoff --record on its ECO database: SIGNOFF FAIL on routing (117 opens) lvs drc parasitics and slack (hold -0.008 ns at a state macro input); power 29.90 mW; 8 threads
b19,05955a6,1,cts,,,,,,,,tree stage without repair from release run 16's placement with the clock nets above the leaves on Metal4 and Metal5 and repeaters before the eight-way level; core_clk 2.033 to 2.425 ns; tap macro leads 0.704 to 0.795 ns on the estimates; 4 threads
release18,05955a6,1,signoff,0.282,0,0.036,0,0,1413648,58.65,clean checkout with the locked files beside it; the release run of 1.1; global route +0.001 after repair; route 0 markers 2 antenna nets; final +0.282/+0.036; ECO 4 nets and 1 antenna net left; SIGNOFF FAIL (28 passed; antenna and record against 1.0.1's figures); --release at 3b74807 failed antenna and record (power 30.856 against release run 17's 29.898); own clock report fails slew (0.209 ns slow) and tap macro lead (0.695 to 0.923 ns); power 30.86 mW; 8 threads
b24,1291254,1,grt,-0.106,-0.351,0.100,0,,1403903,58.53,uncommitted tree builder of the second attempt (before the detours and twin fixes of 65637d5); tree stage with repair and global route from release run 18's placement; slew reach and moved last-level buffers; clock spread 0.414 on the global-route estimate; 4 threads
b29,ab0cfba,1,cts,,,,,,,,tree stage without repair from release run 18's placement; 8 last-level buffers moved along their arms; 2 twin drivers; 64 pad buffers; core_clk 1.911 to 2.197 ns and tap macro leads 0.782 to 0.838 ns on the fitted estimate; 4 threads
release19,ab0cfba,1,signoff,0.335,0,0.016,0,0,1408869,58.59,clean checkout with the locked files beside it; global route -0.097 no overflow; final +0.335/-0.085; ECO hold +0.030 and 0 antenna nets after the gate diode step; SIGNOFF PASS (30 passed; record against release run 18); own clock report fails the tap macro lead only (0.822 to 0.989 ns); slew 0.147/0.118/0.111 ns; power 30.71 mW; 8 threads
release20,4b51664,1,signoff,0.335,0,0.016,0,0,1408969,58.59,clean checkout of the release commit (build/ a link to an empty folder) with the locked files beside it; stage databases equal to release run 19's (synthesis to final) and run 19c's (ECO and GDS); global route -0.097 no overflow; final +0.335/-0.085; ECO touched 33 nets; hold +0.030; 0 antenna nets; SIGNOFF PASS (30 passed; record against run 19c); --release SIGNOFF PASS; every own check passed; tap macro leads 0.792 to 0.845 ns; 8 threads
f1,14845fb+,1,grt,-0.108,-1.254,0.100,0,,1389014,58.34,south band open: state macros on a 5-row pin escape channel; pockets open; density 0.40; blocked core 1.08 %; tree aimed 0.9 ns lead; final extraction: slew 0.167 ns at 15 tree pins; 4 threads
f2,14845fb+,1,grt,-0.030,-0.164,0.100,0,,1389732,58.35,as f1 with the pockets blocked; blocked core 2.44 %; 4 threads
f3,14845fb+,1,grt,-0.066,-0.326,0.100,0,,1391454,58.37,as f1 with a 25 % partial blockage over the pockets (no cell placed there); blocked core 2.10 %; 4 threads
f4,14845fb+,1,grt,-0.029,-0.070,0.100,0,,1416410,58.69,as f1 at density 0.32; wire +9 %; 4 threads
f5,14845fb+,1,grt,-0.122,-0.419,0.100,0,,1415813,58.68,as f3 at density 0.32; 4 threads
f6,9c4ff90,1,signoff,0.555,0,0.046,0,0,1393878,58.40,release flow of 9c4ff90 on f1's placement: 14 twin drivers; global route -0.101 no overflow; final +0.555; ECO touched 14 nets; signoff run --record SIGNOFF PASS (29 passed); own clock report misses slew at the slow corner (0.153 ns at 2 gate clock pins); power 30.81 mW; 4 threads to the final stage and 8 for route and ECO
t1,9c4ff90+,1,cts,,,,,,,,tree trial on f6's placement: reach model with half the spread wire at the far end; node 140 split to single gates; 3 arms beyond reach; stage stopped; 4 threads
t2,9c4ff90+,1,cts,,,,,,,,tree trial: split by span over 450 um and by reach; node 140 needed 17 arms for two drivers; stage stopped; 4 threads
t3,9c4ff90+,1,cts,,,,,,,,tree trial: up to four drivers; macro branches only within 150 fF; 0 arms beyond reach; leads 0.653 to 0.919 ns at the tree stage (bank 3 short); 4 threads
t4,36c5cae,1,grt,-0.050,-0.202,0.100,0,,1389705,58.34,tree of 36c5cae on f6's placement: 13 splits; 0 arms beyond reach; 80 pad buffers; leads 0.795 to 0.897 ns; tree stage setup -0.075; 4 threads (same 7_cts.odb as run f7 at 8 threads)
f7,9208884,1,signoff,0.520,0,0.036,0,0,1394671,58.41,clean run of 9208884 at THREADS=8 ROUTE_THREADS=8 (placement equal to f6's; tree equal to t4's): 141 last-level arms; global route -0.050 no overflow; final +0.513; first ECO (36c5cae) left 2 antenna nets; second ECO 15 gate diodes and none; signoff run --record SIGNOFF PASS (29 passed); own checks pass (clock slew 148/118/100 ps; leads 0.733 to 0.812 ns); power 30.99 mW; record run peak 11.5 GiB
t5,0bee4a3+,1,grt,-0.055,-0.265,0.100,0,,1389284,58.34,tree trial on f7's placement: tree_parent_load 180 fF in place of 200 (not released); node 140 four drivers; 13 splits; 0 arms beyond reach; 71 pad buffers; final +0.471 (hold +0.054); node 140's nets under 0.120 ns and bank 1's branch net 0.142 ns on the final extraction (slow); 4 threads
release22,4060aef,1,signoff,0.520,0,0.036,0,0,1394671,58.41,release run 22 of release 1.2: clean make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8 of 4060aef; every file equal to run f7's (md5); SIGNOFF PASS (30 passed; record included); own checks pass (clock slew 148/118/100 ps; leads 0.733 to 0.812 ns); --release SIGNOFF PASS (30 passed); power 30.99 mW
f8,a60b4a3+rtl,1,eco (stopped),0.349,0,0.072,0,0,1404576,58.54,first mend of the RTL (request register on the FIFO reset; release 1.2's mac_lane) on release 1.2's flow: 57618 logic cells at synthesis; tree stage +0.010/+0.080; global route -0.028 no overflow; route 0 markers and 4 antenna nets; final +0.349; stopped in the ECO once release run 23 had passed global route
release23-b,ddaf1f8,1,route (stopped),,,,,,,,route stage of release run 23 again at ROUTE_THREADS=4 from its global route database; stopped in its first detailed route once release run 23's route ended
release23-c,ddaf1f8+drt,1,route (stopped),,,,,,,,route stage of release run 23 again with or_seed 43 and 44 for the antenna rounds (not committed); stopped in its first detailed route once release run 23's route ended
release23,ddaf1f8,1,signoff,0.446,0,0.051,0,0,1396319,58.43,release run 23 of release 1.3: clean make gds views THREADS=8 ROUTE_THREADS=8 of ddaf1f8; 57861 logic cells at synthesis; global route -0.033 no overflow; route 1 antenna net; ECO 25 nets; signoff run --record from f667f11 SIGNOFF PASS (29 passed); own clock report failed: 7 tree pins over 150 ps at slow (0.201 ns; arm clock_core_l3_67_0 and bank 3's branch); power 31.06 mW
f9,966fdd5,1,eco,0.446,0,0.053,0,0,1396319,58.43,clean rebuild of 966fdd5 at THREADS=8 ROUTE_THREADS=8: every stage figure as release run 23's (tree -0.010/+0.075; global route -0.033/+0.100; route 0 markers and 1 antenna net; final +0.446/+0.053; ECO 25 nets 0 markers 0 antenna); used to find the causes of the clock slew miss
t6,966fdd5+,1,cts,-0.003,,0.076,,,,,tree trial on f9's placement: nodes inside a macro moved to the side point nearest their farthest gate; reach at 0.21 fF/um with half the wire at the far end; arm budget 0.130; arm 67 0.147 ns on global route; 3 arms 1 to 2 um beyond reach as placed; 8 threads
t7,1037436,1,cts,-0.034,,0.080,,,,,tree trial on f9's placement with the committed tree stage (arm budget 0.120; 20 um margin; check as placed): 19 arms moved along; node 140 four drivers; worst last-level arm 0.133 ns on global route (arm 67); 8 threads
f10,380b7c7,1,signoff,0.353,0,0.047,0,0,1396645,58.43,f9's placement with the tree stage of 1037436 and the ECO of 380b7c7 at THREADS=8 ROUTE_THREADS=8: tree equal to t7's; global route -0.050 no overflow; route 0 markers 0 antenna nets; final +0.353/+0.047; ECO 17 nets 0 markers 0 antenna; signoff run --record SIGNOFF PASS (29 passed); own checks pass (clock slew 144/111/98 ps; leads 0.776 to 0.841 ns); power 30.98 mW
release24,0a4529a,1,signoff,0.353,0,0.047,0,0,1396645,58.43,release run 24 of release 1.3: clean make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8 of 0a4529a; every file equal to run f10's (md5) but 8_grt.odb; SIGNOFF PASS (30 passed; record included); own checks pass (clock slew 144/111/98 ps; leads 0.776 to 0.841 ns); --release SIGNOFF PASS (30 passed); power 30.98 mW
