run,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
place-1,828d2fb,global placement,-0.636,-8.963,-0.724,,,1464633,63.5,first placement of the full RTL; ideal clocks; hold before repair
place-2,e7268a9,global placement,0.100,0.000,-0.702,,,1467944,64.8,eight channels after the RTL timing round; synthesis at the sign-off period; ideal clocks; 0.728 after setup repair
place-3,e7268a9,global placement,0.153,0.000,-0.702,,,1473106,65.0,as place-2 with the synthesis clock 10% tighter; 0.701 after setup repair
route-1,2a63fe0,detailed route,-0.088,0.000,0.001,3002,0,,,six channels; 120 um channels; flow scripts before 2c40521; slack at global route; area not kept
route-2,2a63fe0,global route,,,,5,,,,150 um channels and lower routing reserves; 4.8 um side keep-outs; flow scripts before 2c40521
route-3,def1e50,sign-off,0.050,0.000,0.029,0,0,1189109,65.0,150 um channels and 10.08 um side keep-outs; slack from the sign-off run (worst setup in shift mode; 0.629 in func); router violations 0
route-4,5c4bac0,sign-off,0.181,0.000,0.052,2,0,1181178,64.7,chains stitched again with the register copies; ECO and final report on extracted wires; worst setup in shift mode (0.200 in func); sign-off subset of ten checks in build/flow_scan
signoff-2,6825032,sign-off,0.181,0.000,0.052,2,0,1181178,64.7,full sign-off run: SIGNOFF PASS; worst setup in shift mode (0.200 in func); DRC main deck only; IR drop 0.14%
signoff-3,19aaadc,sign-off,0.181,0.000,0.052,2,0,1181178,64.7,make signoff from a clean clone: SIGNOFF PASS with the record check; own checks pass
release-1,0d6730e,sign-off,0.181,0.000,0.052,2,0,1181178,64.7,make release from a clean clone: SIGNOFF PASS under the release bars with the lock compared; own checks pass; routed netlist proved equal to the RTL; layout identical to signoff-2
drc-extra-1,0d6730e,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the release layout by make drc-extra: 0 markers in 64 min
release-2,98436c9,sign-off,0.181,0.000,0.052,2,0,1181178,64.7,make release from a clean clone of the last commit with content: SIGNOFF PASS and own checks pass; DEF identical to release-1
bbc8-1,f3f824b+,global placement,-1.006,-27.587,-0.673,20,,,,bbc8 first placement: one column of eight SRAMs with 150 um channels; overflow at global route of the placed design; reset recovery path the worst
bbc8-2,f3f824b+,final,0.387,0.000,0.078,54,0,,,routability-driven placement and 20% Metal3 reserve (overflow 1 at placement); first reset tree reworked by the repair; final shift reset slack 0.375
bbc8-3,f3f824b+,final,0.606,0.000,0.060,1,0,,,160 um channels; reset tree held to routing; the ECO rebuilt it (final shift reset slack 1.048)
bbc8-4,1a4ce4b,final,0.544,0.000,0.056,0,0,,,reset tree held through every stage with leaves of 6; sign-off run failed six checks on a net and a cell both named reset_tree_top
bbc8-5,18bf659,final,0.544,0.000,0.056,0,0,1543907,64.8,top net of the reset tree renamed; the layout otherwise as bbc8-4
bbc8-sig2,18bf659,sign-off,0.397,0.000,0.026,0,0,1543907,64.8,signoff run signoff/bbc8.toml on bbc8-5 without the function group: 24 passed; routed netlist proved equal to the RTL
bbc8-signoff-1,878b394,sign-off,0.397,0.000,0.026,0,0,1543907,64.8,signoff run signoff/bbc8.toml --record on bbc8-5: SIGNOFF PASS (29 passed); record written
bbc8-release-1,9628bd1,sign-off,0.397,0.000,0.026,0,0,1543907,64.8,make LEVEL=bbc8 release from a clean clone: SIGNOFF PASS under the release bars with the record compared; own checks pass; routed netlist proved equal to the RTL; layout identical to bbc8-5
release-3,9628bd1,sign-off,0.181,0.000,0.052,2,0,1181178,64.7,make release of bbc from a clean clone of release 1.1: SIGNOFF PASS and own checks pass; netlists DEF and views identical to release 1.0
drc-extra-bbc8-1,9628bd1,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc8 release layout by make LEVEL=bbc8 drc-extra: 0 markers in 93 min
r12-bbc8-1,62b2dc3+,final,0.488,0.000,0.086,,0,1419360,,release 1.2 bank gates; release 1.1 flow on the new outline of 344 x 4332; clock cells 60935 um2 and hold cells 42248 um2
r12-bbc8-2,62b2dc3+,final,0.455,0.000,0.097,,0,1402417,,snapshot banks on the channel clock; clock root cell buf_4 and leaf clusters of 100 um
r12-bbc8-3,62b2dc3+,final,0.171,0.000,0.099,,0,1390485,,scan chains keep each bank's flops together; hold cells 28481 um2
r12-bbc8-4,62b2dc3+,final,0.273,0.000,0.099,,0,1380428,,tied macro pins share tie cells
r12-bbc8-5,a8e05da+,final,0.492,0.000,0.100,93,0,1371276,,lane control copies only under 1.0 ns of Q slack; overflow in the channels' west halves; routed skew 0.436 ns
r12-bbc8-6,a8e05da,final,0.440,0.000,0.100,1,0,1370115,,170 um channels and 15% Metal3 reserve; first sign-off run passed every check but the RTL comparison
r12-bbc8-8,20dde19,final,0.359,0.000,0.102,1,0,1370164,65.6,one copy of a broadcast register for each filter group
r12-bbc8-sig,66cf38f,sign-off,0.350,0.000,0.081,1,0,1370164,65.6,signoff run signoff/bbc8.toml --record on r12-bbc8-8: SIGNOFF PASS (29 passed); record written; power 107.64 mW
r12-bbc-1,62b2dc3+,final,0.440,0.000,0.098,,0,1055373,,release 1.2 bank gates with the clock tree and chain order of r12-bbc8-3 on the outline of 300 x 3776
r12-bbc-2,a8e05da+,final,0.487,0.000,0.101,,0,1056507,,shared tie cells; power 87.2 mW (power check alone)
r12-bbc-3,a8e05da,final,0.642,0.000,0.055,2,0,1042908,,lane control copies only under 1.0 ns of Q slack; first sign-off run failed drc (2 NW.b1 at macro pin edges) slack (reset in shift -0.877 ns) and rtl
r12-bbc-4,20dde19+,final,0.759,0.000,0.096,3,0,1053187,,planned reset tree and 2.5 um keep-out at the macros' pin edges
r12-bbc-5,20dde19,final,0.389,0.000,0.104,2,0,1047662,65.7,one copy of a broadcast register for each filter group
r12-bbc-sig,66cf38f,sign-off,0.298,0.000,0.079,2,0,1047662,65.7,signoff run signoff/bbc.toml --record on r12-bbc-5: SIGNOFF PASS (29 passed); record written; power 85.28 mW
bbc8-release-2,66cf38f,sign-off,0.350,0.000,0.081,1,0,1370164,65.6,make LEVEL=bbc8 release from a clean clone: SIGNOFF PASS under the release bars with the record compared (30 passed); own checks pass; routed netlist proved equal to the RTL; DEF identical to r12-bbc8-8
release-4,66cf38f,sign-off,0.298,0.000,0.079,2,0,1047662,65.7,make release of bbc from a clean clone: SIGNOFF PASS under the release bars with the record compared (30 passed); own checks pass; routed netlist proved equal to the RTL; DEF identical to r12-bbc-5
drc-extra-2,66cf38f,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc layout of release 1.2 by make drc-extra: 0 markers counted in 72 min; 1032 NW.b1 inside the SRAM footprints not counted
drc-extra-bbc8-2,66cf38f,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc8 layout of release 1.2 by make LEVEL=bbc8 drc-extra: 0 markers counted in 127 min; 1548 NW.b1 inside the SRAM footprints not counted
sp_bbc,d13c8a1,sign-off,0.528,0.000,0.091,9,0,1058176,66.2,first layout of bbc with 44 spare clusters; signoff run of all checks: 29 passed (no record row yet); DEF identical to r13-bbc
sp_bbc8,d13c8a1,sign-off,0.469,0.000,0.062,1,0,1385623,66.2,first layout of bbc8 with 59 spare clusters: 29 passed (no record row yet) but register clock skew 0.636 ns from six clusters in each of two channels
exp1-bbc8,d13c8a1,final,0.333,0.000,0.100,,0,,,bbc8 with no clusters in the channels: register skew 0.361 ns but a channel register 529 um from a cluster; rejected
r13-bbc8,00baa1d,sign-off,0.588,0.000,0.098,3,0,1385347,66.2,bbc8 with moved grid points 150 um apart (run exp2): signoff --record SIGNOFF PASS (29 passed); register skew 0.380 ns; farthest register 261 um from a cluster
r13-bbc,00baa1d,sign-off,0.528,0.000,0.091,9,0,1058176,66.2,bbc release 1.3 layout: signoff --record SIGNOFF PASS (29 passed); farthest register 225 um from a cluster
eco1-1,f3607d2,sign-off,0.528,0.000,0.091,,0,1058176,66.2,first metal revision of bbc on 35 spares: signoff failed electrical only (u_regs.data[3] drives 12 and address[0] 10 pins against 8); frozen passed
eco1-sig,ee6b48e,sign-off,0.528,0.000,0.091,,0,1058176,66.2,metal revision with the new loads on four spare buffers: signoff --record SIGNOFF PASS (30 passed) with frozen and no cell added removed resized or moved; 105 nets rerouted
release-5,fd63d6b,sign-off,0.528,0.000,0.091,9,0,1058176,66.2,make release of bbc release 1.3 from a clean clone: database DEF and GDS equal to the digests; SIGNOFF PASS under the release bars with the record compared (30 passed); own checks pass; routed netlist proved equal to the RTL
bbc8-release-3,fd63d6b,sign-off,0.588,0.000,0.098,3,0,1385347,66.2,make LEVEL=bbc8 release of release 1.3 from a clean clone: database DEF and GDS equal to the digests; SIGNOFF PASS under the release bars with the record compared (30 passed); own checks pass; routed netlist proved equal to the RTL
release-6,c6750e8,sign-off,0.528,0.000,0.091,9,0,1058176,66.2,release 1.3.1: make release of bbc from a clean clone rebuilt release 1.3 (digests OK); SIGNOFF PASS under the release bars (30 passed); own checks pass; proved equal to the RTL
bbc8-release-4,c6750e8,sign-off,0.588,0.000,0.098,3,0,1385347,66.2,release 1.3.1: make LEVEL=bbc8 release from a clean clone rebuilt release 1.3 (digests OK); SIGNOFF PASS under the release bars (30 passed); own checks pass; proved equal to the RTL
eco1-release-1,c6750e8,sign-off,,,,,,,,make LEVEL=bbc_eco1 release from a clean clone: 27 checks passed then the sign-off process was killed for lack of memory with four other heavy runs on the machine; no verdict; own checks pass
eco1-release-2,c6750e8,sign-off,0.528,0.000,0.091,,0,1058176,66.2,make LEVEL=bbc_eco1 release from a fresh clone: SIGNOFF PASS under the release bars with frozen and the record (31 passed); own checks pass with the GDS base layers equal to release 1.3; proved equal to the patched copy
drc-extra-3,c6750e8,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc layout of release 1.3 by make drc-extra: 0 markers counted in 58 min; 1032 NW.b1 inside the SRAM footprints not counted
drc-extra-bbc8-3,c6750e8,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc8 layout of release 1.3 by make LEVEL=bbc8 drc-extra: 0 markers counted in 91 min; 1548 NW.b1 inside the SRAM footprints not counted
drc-extra-eco1-1,c6750e8,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc_eco1 revision by make LEVEL=bbc_eco1 drc-extra: 0 markers counted in 62 min; 1032 NW.b1 inside the SRAM footprints not counted
g160-base,4245bd3,timing only (routed),-0.376,-8.592,0.080,,,1058176,,release 1.3's routed bbc rebuilt to its digests and timed at 6.25 ns with the grade's constraints and its extracted parasitics (make LEVEL=bbc_160mhz class-list-base); 101 failing endpoints by class in runs/bbc_160mhz.rst; hold +0.080 fast +0.182 slow
g160-t1,4245bd3,route and ECO,0.073,0.000,0.099,,0,1066874,,bbc_160mhz trial 1: release 1.3's flow with the grade's constraints; placement -1.456 (flow estimate); clock tree +0.196; insertion 2.19-2.60 ns; 111 registers copied
g160-sig1,4245bd3,sign-off,-0.065,-0.157,0.085,,0,1066874,,full sign-off run on trial 1: FAIL; setup on lane 2's pre-add through a nand2_1 at 150 fF and a 1.46 ns edge; the locked bench's enable run fails at 6.25 ns; 97.52 mW
g160-a,4245bd3,clock tree and route,0.140,0.000,0.097,,,1065336,,from trial 1's clone stage with sg13g2_buf_16 allowed in the trunk (working tree); insertion 2.06-2.21 ns after the tree
g160-b,4245bd3,clock tree and route,0.208,0.000,0.053,,,1070062,,as g160-a with a sg13g2_buf_16 root (working tree); insertion 1.94-2.11 ns after the tree
g160-c,4245bd3,clock tree,0.176,,,,,,,as g160-a without sg13g2_buf_2 and with 60 um leaf clusters (working tree); insertion 2.06-2.20 ns
g160-d,4245bd3,clone to route,0.248,0.000,0.058,,,1064692,,as g160-b from trial 1's repair stage with the copy threshold at 0.875 ns (working tree); 98 registers copied; insertion 1.62-1.93 ns after the tree
g160-t2,4245bd3,route and ECO,0.185,0.000,0.100,,0,1084040,,d with a 0.75 ns transition limit and 0.1 ns setup margin (working tree); sign-off slack +0.265 hold +0.067; 8 pins over 0.75 ns on the reset complement tree
g160-t3,4245bd3,route and ECO,0.184,0.000,0.057,,0,1090944,,t2 with both reset trees one size up (working tree); sign-off +0.286 hold +0.076; 1 pin over
g160-t4,4245bd3,route and ECO,0.175,0.000,0.052,,0,1095870,,t3 with the flow at 0.65 ns (working tree); sign-off +0.220 hold -0.008 at smp_data[3] (fast); 7 pins over on a tied net
g160-t5,4245bd3,route and ECO,0.175,0.000,0.127,,0,1105697,,t4 with a second design-rule repair in the ECO and ECO hold margin 0.1 ns (working tree); sign-off +0.220 hold +0.076; the same 7 pins over
g160-t6,4245bd3,route and ECO,0.137,0.000,0.116,13,0,1105403,68.5,transition limit on clock and data paths only; no second repair (working tree); full sign-off all checks passed but the record and the bench's enable run with the checks that need it: setup +0.089 hold +0.116 96.05 mW
g160-e,4245bd3,clock tree to route,0.188,0.000,0.115,,,1104396,,from t6's clone stage with a sg13g2_buf_4 behind each of the 12 pin bank gates (working tree); SRAM reads +0.188 to +0.287
g160-f,e8f7068,clock tree to route,0.225,0.000,0.113,,,,,from t6's clone stage with the SRAM clock pins one buffer up the tree; reads +0.226 to +0.393
g160-g,e8f7068,clock tree to route,0.341,0.000,0.116,,,,,from t6's clone stage with the SRAM clock pins two buffers up the tree; reads +0.342 to +0.605
g160-t7,8362a12,route and ECO,0.341,0.000,0.116,5,0,1103774,68.4,the release layout of bbc_160mhz: g in the full flow; placement -0.005; clock tree +0.254; insertion 1.66-1.95 ns; 88 registers and 167 copies; digests in runs/release_1.4.sha256
g160-sig,8362a12,sign-off,0.354,0.000,0.108,5,0,1103774,68.4,signoff run signoff/bbc_160mhz.toml --record on trial 7: SIGNOFF OPEN 25 passed; open the locked bench's enable run with coverage mutants and gatesim; 95.81 mW; skew 0.308 ns; IR 0.141%; own checks pass; routed netlist EQUIVALENT
release-7,b7cd625,sign-off,0.528,0.000,0.091,,0,1058176,66.2,make release from a clean clone of release 1.4: bbc of release 1.3 rebuilt byte for byte (runs/release_1.3.sha256); SIGNOFF PASS under the release bars (30 passed); own checks pass; EQUIVALENT
bbc8-release-5,6806784,sign-off,0.588,0.000,0.098,,0,1385347,66.2,make LEVEL=bbc8 release from a clean clone (build inputs those of b7cd625): bbc8 of release 1.3 rebuilt byte for byte; SIGNOFF PASS under the release bars (30 passed); own checks pass; EQUIVALENT
eco1-release-3,6806784,sign-off,0.528,0.000,0.091,,0,1058176,66.2,make LEVEL=bbc_eco1 release from a clean clone (build inputs those of b7cd625): the revision byte for byte that of release 1.3.1; SIGNOFF PASS under the release bars with frozen (31 passed); own checks pass with the GDS base layers equal; EQUIVALENT to the patched copy
g160-release-1,b7cd625,sign-off,0.354,0.000,0.108,5,0,1103774,68.4,make LEVEL=bbc_160mhz release from a clean clone: the grade rebuilt to runs/release_1.4.sha256; EQUIVALENT; SIGNOFF FAIL under the release bars (26 passed; bench gatesim coverage mutants fail on the locked bench's enable run listed in tb/pending); own checks pass
g160-ten,06324eb,coverage and mutants,,,,,,,,signoff run signoff/bbc_160mhz_ten.toml --only lock+design+bench+coverage+mutants: the grade's bench without the enable run at 6.25 ns; a measurement; lines 99.435% branches 98.098% mutants 28 of 30 and 17 of 20 (lower bounds)
drc-extra-g160-1,b7cd625,DRC (extra decks),,,,,0,,,the kit's six extra DRC decks and the main deck on the bbc_160mhz layout of release 1.4 by make LEVEL=bbc_160mhz drc-extra: 0 markers counted in 71 min; 1032 NW.b1 inside the SRAM footprints not counted
bw-bbc,90761bf,bench and gate level,,,,,,,,signoff run signoff/bbc.toml --only lock+design+bench+gatesim+coverage+mutants with the ring-read window in time: lock fails on the revised bench; 11 bench runs and gatesim 22 of 22 pass with a window of 100 cycles; logs equal to release-7's; coverage 99.435% and 98.098% and mutants 28 of 30 and 17 of 20 as release 1.3
bw-bbc8,90761bf,bench and gate level,,,,,,,,signoff run signoff/bbc8.toml --only lock+design+bench+gatesim with the revised bench: lock fails; 11 bench runs and gatesim 22 of 22 pass with a window of 100 cycles; logs equal to bbc8-release-5's
bw-eco1,90761bf,bench and gate level,,,,,,,,signoff run signoff/bbc_eco1.toml --only lock+design+bench+gatesim with the revised bench in the patched copy: lock fails; 12 bench runs and gatesim 24 of 24 pass with a window of 100 cycles; logs equal to eco1-release-3's
bw-sweep,90761bf,bench,,,,,,,,enable run of bbc_160mhz at 6.0 to 7.142 ns with bench seeds 1 to 3 on the RTL (both benches) and at 6.25 6.3 6.35 ns on both netlists (revised bench): writes on time; fails at 6.0 6.25 6.3 ns and for 2 of 3 seeds at 6.35 ns with the eighth read of the third second running into the next tick
bw-case,90761bf,bench,,,,,,,,enable run with a scratch case that reads power registers 50 to 53 after the fourth tick instead of the third (not committed; the case is locked): passes at 6.0 to 7.142 ns on the RTL with both benches and at 6.25 ns on both netlists
bw-g160,90761bf,sign-off,0.354,0.000,0.108,,0,1103774,68.4,make LEVEL=bbc_160mhz signoff with the revised bench on the layout held to runs/release_1.4.sha256: SIGNOFF FAIL (25 passed; lock fails on the revised bench; bench gatesim coverage mutants open on the enable run); record 18 of 18; own checks pass
bw-full,90761bf,bench and gate level,,,,,,,,scratch clone of 90761bf with the trial enable case (reads of 50 to 53 after the fourth tick); signoff run signoff/bbc_160mhz.toml --only design+bench+gatesim+coverage+mutants: every bench and gate-level run passes at 6.25 ns; coverage 99.435% and 98.098%; mutants 28 of 30 and 17 of 20; a measurement (lock not run)
bw-full-bbc,90761bf,bench and gate level,,,,,,,,the same scratch clone with signoff/bbc.toml: bench 11 runs and gatesim 22 of 22 pass at 7.142 ns; coverage 99.435% and 98.098%; mutants 28 of 30 and 17 of 20 as release 1.3; a measurement (lock not run)
er-refuse,ce5d55f,case generator,,,,,,,,scratch clone with tests/enable_reads.patch: the patched generator with release 1.4's six-channel enable read list refuses the case at 6.25 ns (a read ends 66 core cycles after the next tick; exit 1; target folder untouched) and so does --schedule on the tree's locked case; every other case passes as it stands (least room 119 core cycles: errors after tick 4)
er-sweep,ce5d55f,bench,,,,,,,,the same clone: enable run on the RTL at 6.0 6.25 6.3 6.35 and 7.142 ns and on the synthesized and final netlists of release 1.4's grade at 6.25 ns with seeds 1 to 3: all 21 pass with the window line in each log
er-g160,ce5d55f,bench and gate level,,,,,,,,the same clone with the enable rows out of tb/pending: signoff run signoff/bbc_160mhz.toml --only design+bench+gatesim+coverage+mutants on the grade rebuilt by make and held to runs/release_1.4.sha256: every item passes; coverage 99.435% and 98.098%; mutants 28 of 30 and 17 of 20; a measurement (lock not run)
er-bbc,ce5d55f,bench and gate level,,,,,,,,the same clone with signoff/bbc.toml on bbc rebuilt and held to runs/release_1.3.sha256: bench 15 of 15 and gatesim 22 of 22 pass; coverage 99.435% and 98.098%; mutants 28 of 30 and 17 of 20 with release 1.3's survivors; bench logs equal to CI's at 8bad9d5
er-eco1,ce5d55f,bench and gate level,,,,,,,,the same clone with signoff/bbc_eco1.toml --only design+bench+gatesim; hold patch applied to the copy without offsets: bench 16 of 16 and gatesim 24 of 24 pass; bench logs equal to CI's at 8bad9d5
er-units,ce5d55f,unit benches,,,,,,,,the same clone: tests/model_check.sh (every case folder the model's) and the unit benches (tests/units/run.sh; ring unit bench 10 runs; tests/eco/units.sh with the copy's hold case) pass
bbc8-release-6a,a7e2eab,sign-off,,,,,,,,release 1.4.1: make LEVEL=bbc8 release from a clean clone: layout rebuilt to runs/release_1.3.sha256 and EQUIVALENT; the sign-off process was killed by the kernel for lack of memory after its sdc group (1232 s) with two other sign-off runs beside it; no verdict; counts as failed and was rerun from its stage as bbc8-release-6
eco1-release-4a,a7e2eab,sign-off,,,,,,,,release 1.4.1: make LEVEL=bbc_eco1 release from a clean clone: bbc rebuilt (DEF and GDS OK); revision made and EQUIVALENT to the patched copy; the sign-off stage had just begun when it was stopped with SIGTERM to free memory (9 GB left with four sign-off runs); rerun from its stage as eco1-release-4
release-8,a7e2eab,sign-off,0.528,0.000,0.091,,0,1058176,66.2,release 1.4.1: make release from a clean clone: bbc of release 1.3 rebuilt byte for byte (runs/release_1.3.sha256); EQUIVALENT (127 copies folded); SIGNOFF PASS under the release bars (30 passed; bench 15 of 15 with the new enable case at 7.142 ns); own checks pass; no figure moved against release-7; 2180 s
bbc8-release-6,a7e2eab,sign-off,0.588,0.000,0.098,,0,1385347,66.2,release 1.4.1: make LEVEL=bbc8 release rerun from the sign-off stage in the clone of bbc8-release-6a (digests checked again): SIGNOFF PASS under the release bars (30 passed); own checks pass; no figure moved against bbc8-release-5; 1585 s
eco1-release-4,a7e2eab,sign-off,0.528,0.000,0.091,,0,1058176,66.2,release 1.4.1: make LEVEL=bbc_eco1 release rerun from the sign-off stage in the clone of eco1-release-4a: SIGNOFF PASS under the release bars with frozen (31 passed; bench 16 of 16); own checks pass with the GDS base layers equal; no figure moved against eco1-release-3; 1385 s
g160-release-2,a7e2eab,sign-off,0.354,0.000,0.108,,0,1103774,68.4,release 1.4.1: make LEVEL=bbc_160mhz release from a clean clone: the grade rebuilt to runs/release_1.4.sha256; EQUIVALENT (167 copies folded); SIGNOFF PASS under the release bars (30 passed; bench 15 of 15; gatesim 22 of 22; coverage 99.435% and 98.098%; mutants 28 of 30 and 17 of 20); own checks pass; hand-off views byte for byte release 1.4's (runs/release_1.4.1.sha256); 2232 s
g160-reset-2,a7e2eab,reset slack,,,,,,,,make LEVEL=bbc_160mhz reset-slack in the clone of g160-release-2: core reset slack at route +2.469 ns (func) and +1.749 ns at a gate's enable (shift); at placement +1.391 and +1.658; after the tree +2.456 and +1.477
ci-a7e2eab,a7e2eab,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 813 s; the grade's bench 15 of 15 with the enable run passing; bench logs of bbc bbc8 and bbc_eco1 equal to those of er-bbc bw-bbc8 and er-eco1 once paths and the simulator's time lines are removed
ci-e1e007e,e1e007e,CI,,,,,,,,.ci/run on a clean clone with an empty HOME after the release 1.4.1 records: pass in 902 s
hold-sig6,c346650,bench,,,,,,,,signoff run signoff/bbc.toml --only design+bench on the hold RTL before the first landing: 16 of 16 (12 runs with the hold case at 7.142 ns); the same on the grade at 6.25 ns 16 of 16
hold-sig8,c346650,bench and mutants,,,,,,,,signoff/bbc8.toml --only design+bench: 16 of 16 with hold_ch8; --only design+bench+mutants: 27 of 30 (bar 26) and control 17 of 20 (bar 14)
hold-mut,07b0bea,hold mutants,,,,,,,,make hold-mutants (tests/hold/mutants.py): 13 of 13 faults in the hold logic caught at six channels and 14 of 14 at eight with the slot-3 fault; the step-gate and run-cycle faults are caught only by the sideband unit benches
par-bbc,a7e2eab,parasitic comparison,,,,,,,,release 1.4.1 bbc: sign-off over flow per net: extraction C 1.058 slow and 0.831 fast; R 5.79 (cut resistance 0.002 ohm in the flow); fitted 1.001/1.001 and R 1.004; worst setup slow sign-off 0.528 flow 0.728 fitted 0.591; hold fast 0.091 0.102 0.081 (runs/parasitics.rst)
par-g160,a7e2eab,parasitic comparison,,,,,,,,release 1.4.1 grade: extraction C 1.056 slow 0.830 fast; R 5.76; fitted setup 0.364 against 0.354 and hold 0.103 against 0.108
par-bbc8,a7e2eab,parasitic residual,,,,,,,,release 1.4.1 bbc8 with the fit of bbc and the grade: C 1.000 slow and 1.001 fast; R 1.004; setup 0.669 against 0.588; hold 0.096 against 0.098; input port hold at fast 0.148 against 0.147 with the fast corner alone
par-est1,c346650,repair,0.425,0.000,-0.685,,,991891,,bbc placement and repair with fitted per-corner estimates (fitted R and C); movable area +2622 um2 against the platform values on the same RTL; bbc8 +2074
par-est2,c346650,repair,0.787,0.000,-0.582,,,991473,,bbc with per-corner estimate capacitance and the platform's resistance: +2204 um2; bbc8 +911; not taken
ties-bbc,73ccb38,final,0.316,0.000,0.101,,,,,tie change on release 1.4.1's RTL: 827 tie cells 6002 um2 against 300 ties and 309 repeaters on tie nets 4539 um2; no repair touched a tie net; 5 nets beyond their distance at final before the split
r20a-bbc,c346650,final,0.335,0.000,0.103,,,1063255,,first layout of the hold RTL: 738 routed hold buffers at 0.05 ns; placed cells 195 um2 over the goal (flow changes in the working tree; committed in d943075 with the margins of r20c and r20d)
r20a-bbc8,c346650,final,0.367,0.000,0.091,,,1390360,,841 um2 over the goal (flow changes in the working tree; committed in d943075 with the margins of r20c and r20d)
r20c-g160,c346650,final,0.071,0.000,0.110,,,1117558,,grade with a 0.1 ns routed hold margin: 1463 + 1152 hold buffers in the two passes; 1558 um2 over the goal (flow changes in the working tree; committed in d943075 with the margins of r20c and r20d)
r20d-g160,c346650,final,0.102,0.000,0.083,,,1112887,,grade with 0.05 ns in the pass with both corners (flow changes in the working tree; committed in d943075 with the margins of r20c and r20d)
sig2-bbc,d943075,sign-off,0.395,,0.086,,0,1060125,,SIGNOFF FAIL: routed netlist unreadable to the sign-off netlist reader (tie net and cell of one name); 597 tie nets without parasitics; own check pins failed (94 pins moved by place_pins)
r20e-bbc,4eef599,final,0.579,0.000,0.081,,,1056842,,pins from release 1.2's reference and tie nets named apart: SIGNOFF PASS at bbc and bbc8 (29 passed each) but 42 and 57 spare clusters
r20f-bbc,7f502f1,final,0.505,0.000,0.087,,,1058864,66.3,release 2.0 layout of bbc: 44 clusters; 863 tie cells; ties checked
r20f-bbc8,7f502f1,final,0.341,0.000,0.080,,,1387118,,release 2.0 layout of bbc8: 59 clusters; 1087 tie cells
r20f-g160,7f502f1,final,0.140,0.000,0.052,,,1101217,,release 2.0 layout of the grade: 44 clusters; 879 tie cells
ci-7f502f1,7f502f1,CI,,,,,,,,.ci/run failed in the ring unit bench: its register reference had a 3-bit control (fixed in 07b0bea)
sig3-bbc,7f502f1,sign-off,0.559,0.000,0.097,,0,1058864,66.3,make signoff SIGNOFF_ARGS=--record on r20f: SIGNOFF PASS (29 passed; record written); own checks pass with ties; power 84.28 mW; IR 0.118%
sig3-bbc8,7f502f1,sign-off,0.436,0.000,0.085,,0,1387118,66.2,the same at bbc8: SIGNOFF PASS (29 passed); power 108.40 mW; IR 0.146%; register skew 0.365 ns
sig3-g160,7f502f1,sign-off,0.327,0.000,0.075,,0,1101217,68.3,the same at the grade (6.25 ns): SIGNOFF PASS (29 passed); power 95.36 mW; IR 0.114%
ci-07b0bea,07b0bea,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 1062 s (other runs shared the machine); each level's bench 16 of 16 with the hold run
release-9,210adbf,sign-off,0.559,0.000,0.097,,0,1058864,66.3,release 2.0: make release from a clean clone: layout byte for byte to runs/release_2.0_layout.sha256; EQUIVALENT (128 copies folded); SIGNOFF PASS under the release bars (30 passed; record 18 of 18); own checks pass; 2080 s
bbc8-release-7,210adbf,sign-off,0.436,0.000,0.085,,0,1387118,66.2,release 2.0 bbc8: the same; EQUIVALENT (192 copies folded); SIGNOFF PASS (30 passed); 2700 s
g160-release-3,210adbf,sign-off,0.327,0.000,0.075,,0,1101217,68.3,release 2.0 grade: the same; EQUIVALENT (174 copies folded); SIGNOFF PASS (30 passed; bench 16 of 16; gatesim 24 of 24); 2280 s
ci-e79ff09,e79ff09,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 754 s; each level's bench 16 of 16
relay0-bbc8,1030293,route,0.341,0.000,0.080,,,1387118,66.2,release 2.1: bbc8 rebuilt after the Liberty setting; level files and area budget; final.odb and final.def byte for byte to release 2.0's digests
relay0-bbc,1030293,route,0.505,0.000,0.087,,,1058864,66.3,release 2.1: bbc rebuilt after the same shared changes; byte for byte to release 2.0's digests
relay0-g160,1030293,route,0.140,0.000,0.052,,,1101217,68.3,release 2.1: grade rebuilt after the same shared changes; byte for byte to release 2.0's digests
cor-sig-bbc,4d02340,sign-off,0.391,0.000,0.089,,,1058864,66.3,release 2.0's bbc layout with Liberty 0.1.4 at every corner (--only timing); 0.559 on 0.1.3
cor-sig-bbc8,4d02340,sign-off,0.264,0.000,0.080,,,1387118,66.2,release 2.0's bbc8 layout with Liberty 0.1.4 (--only timing); 0.436 on 0.1.3
sig-g160-kit,4d02340,sign-off,0.172,0.000,0.048,,,1101217,68.3,release 2.0's grade layout with Liberty 0.1.4 (--only timing); 0.327 on 0.1.3; the gap to the flow traced to the capacitance ranges (runs/grade_gap.rst)
skew1-bbc,9d33866,route,0.311,0.000,0.057,,,1056182,66.1,bbc clock tree skew limit 0.15 ns: register skew at slow 0.311 ns on its own extraction (0.433 on release 2.0's tree); no routed hold buffers
relay1-bbc8,9d33866,route,0.341,0.000,0.080,,,1387118,66.2,bbc8 rebuilt with the routed margins in its level file; byte for byte to release 2.0's digests
sig4-bbc8,9d33866,sign-off,0.264,0.000,0.080,,0,1387118,66.2,release 2.1 bbc8: SIGNOFF PASS (29 passed) with --record; own checks pass (views 105 ports; clocks 4 sessions)
sig4-bbc,9d33866,sign-off,0.204,0.000,0.054,,0,1056182,66.1,release 2.1 bbc (attempt 1's layout): SIGNOFF PASS (29 passed) with --record; own checks pass; skew 0.311
cor21-bbc,57071ee,sign-off,0.204,0.000,0.054,,,1056182,66.1,class residuals on bbc's 2.1 layout against sig4-bbc's extraction: setup +0.244 (margin 0.25); hold +0.008 fast and +0.025 slow (margin 0.03)
sig4-g160,da8ae2e,sign-off,0.172,0.000,0.048,,0,1101217,68.3,release 2.1 grade from a clean clone: layout byte for byte to release 2.0's digests; SIGNOFF PASS (29 passed) with --record; own checks pass
reset-21,9d33866,sign-off,,,,,,,,make reset-slack on the release 2.1 layouts: final func and shift +2.489 and +1.449 (bbc); +2.384 and +1.562 (bbc8); +2.071 and +1.253 ns (grade)
bbc8-release-8,1c43d77,sign-off,0.264,0.000,0.080,,0,1387118,66.2,release 2.1 bbc8: make release from a clean clone; layout byte for byte to runs/layout_bbc8.sha256; EQUIVALENT (192 copies folded); SIGNOFF PASS under the release bars (30 passed; record 18 of 18); own checks pass; the first run's sign-off was killed for memory and the stage rerun once in the same clone; 3280 s
g160-release-4,1c43d77,sign-off,0.172,0.000,0.048,,0,1101217,68.3,release 2.1 grade: the same; EQUIVALENT (174 copies folded); SIGNOFF PASS (30 passed); 3003 s
release-10,1c43d77,sign-off,0.204,0.000,0.054,,0,1056182,66.1,release 2.1 bbc: the same; EQUIVALENT (128 copies folded); SIGNOFF PASS (30 passed; record 18 of 18); own checks pass; 2617 s
drc-extra-bbc8-21,1c43d77,sign-off,,,,,0,1387118,,the kit's extra DRC decks on bbc8's release layout: PASS drc 3 of 3 in 6238 s; 1548 NW.b1 markers; all inside the SRAM footprints
drc-extra-g160-21,1c43d77,sign-off,,,,,0,1101217,,the kit's extra DRC decks on the grade's release layout: PASS drc 3 of 3 in 9889 s (one core for the extra rules); 1032 NW.b1 markers; all inside the SRAM footprints
clk-basis,20c1d34,sign-off,,,,,,,,own clock report by corner and mode on release 2.0's layouts; each corner's own extraction: register skew at slow 0.433 (bbc); 0.386 (bbc8); 0.397 ns (grade); grade's worst clock pin 0.386 ns against 0.75
views-basis,20c1d34,sign-off,,,,,,,,views by corner and mode on release 2.0's layouts; check_views passes at every level (97; 105; 97 timed ports); fails on release 2.0's views (no shift models)
cor-bbc,da8ae2e,sign-off,0.391,,0.089,,,1058864,,class residuals on release 2.0's bbc with Liberty 0.1.4: setup +0.246 func (+0.251 shift); hold +0.007 fast; +0.021 slow
cor-bbc8,da8ae2e,sign-off,0.264,,0.080,,,1387118,,class residuals on release 2.0's bbc8: setup +0.219; hold +0.011 fast; +0.024 slow
cor-g160,da8ae2e,sign-off,0.172,,0.048,,,1101217,,class residuals on release 2.0's grade: setup +0.105 func (+0.136 shift); hold +0.013 fast; +0.027 slow
trace-g160,da8ae2e,sign-off,0.140,,,,,1101217,,grade setup gap traced path by path: capacitance ranges +0.204 ns; extraction -0.017; the rest 0 (runs/grade_gap.rst)
ci-747e443,747e443,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: FAIL in the model check ('tests/cases/area is not written by the model'); the guard took the own check scripts' inputs for stray cases
ci-539d2e7,539d2e7,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 721 s; script checks (libraries; Liberty comparison; views; class residuals; traces) pass
drc-extra-bbc-21,1c43d77,sign-off,,,,,0,1056182,,the kit's extra DRC decks on bbc's release layout: PASS drc 3 of 3 in 3883 s on seven cores; 1032 NW.b1 markers; all inside the SRAM footprints
relay1-bbc,9d33866,route,0.311,0.000,0.057,,,1056182,66.1,bbc rebuilt with the routed margins in its level file (make reset-slack); final.odb and final.def byte for byte to runs/layout_bbc.sha256; core reset slack final +2.489 func and +1.449 ns shift
synth-tall,c3064e0,synthesis,,,,,,,54.0,bbc_tall synthesized: equal to bbc's netlist but for the module name; 43706 cells; 9859 registers; 1108503 um2 with the SRAMs; 54.0% of the tall core
tall-1,c20ad1b,global route,0.955,0.000,,0,,1003532,,row of turned SRAMs taken to the clone stage and a global route with ideal clocks (make trial-route): no overflow at the end; 4164315 um of wire; tightest area 107% in the middle channel
col-1,c20ad1b,global route,-0.123,-0.123,,688,,1015206,,column of upright SRAMs in the tall core (flow/bbc_tall_column.tcl): 688 tracks of overflow (Metal3 417; Metal5 249); 5120260 um of wire; area predicted 4869 um2 over the goal; not taken
trial-sig-tall,c20ad1b,sign-off,,,,,0,1051185,66.0,first routed layout of bbc_tall (tall-1): sign-off's grid; macros; antenna; routing and DRC checks pass; router 0 violations after seven iterations
sig-timing-tall,c20ad1b,sign-off,0.957,0.000,0.083,,,1051185,,sign-off timing on tall-1's layout for its extraction; the flow's report had +0.962 and +0.081
cor-tall,c20ad1b,sign-off,,,,,,,,class residuals of tall-1 against sign-off: setup at slow +0.153 func and +0.152 shift; hold +0.003 fast and +0.015 slow; margins 0.16 and 0.03
tall-2,4704391,route,0.962,0.000,0.081,,0,1051185,66.0,bbc_tall with its own margins and area growth (8 threads); same layout as sig-tall-1's clone (4 threads) byte for byte; skew 0.223 ns at slow; core reset slack final +3.980 func and +2.637 shift
relay-22,ed8ee6b,route,,,,,,,,bbc; bbc8 and the grade rebuilt on a clean clone after the shared flow changes for the tall level: database; DEF and GDS byte for byte to runs/layout_<level>.sha256 at all three
sig-tall-1,91ec010,sign-off,0.957,0.000,0.083,,0,1051185,,make LEVEL=bbc_tall signoff SIGNOFF_ARGS=--record on a clean clone with patches/bbc_tb_tall.patch: 28 passed; lock failed on the patched bench; OWN CHECKS PASS; 82.19 mW; IR 0.197%
equiv-tall,b46d5c0,equivalence,,,,,,,,make LEVEL=bbc_tall equiv-final on tall-2's routed netlist: 116 copies folded; EQUIVALENT
ci-63d578a,63d578a,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 925 s with the tall level after bbc8 (placement; equivalence; early check; floorplan check and its failing case; lock and design); the kit's extra DRC decks ran on seven cores beside it
drc-extra-tall,b46d5c0,sign-off,,,,,0,1051185,,the kit's extra DRC decks on bbc_tall's layout: PASS drc 3 of 3 in 2743 s on seven cores; 1548 NW.b1 markers (258 in each of the six SRAMs at the back edge); all inside the SRAM footprints
ci-ba2e5de,ba2e5de,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 834 s with the tall level after bbc8; nothing else running on the machine
patched-bench,91ec010,sign-off,,,,,,,,lock; design and bench at bbc; bbc8 and the grade in sig-tall-1's clone with patches/bbc_tb_tall.patch: lock fails on tb/bbc_tb.sv alone; design 14 of 14 and bench 16 of 16 pass at each
ci-1848771,1848771,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 820 s; the commits after ba2e5de change documents and records only
own-23,c68b325,sign-off,,,,,,,,the four layouts rebuilt byte for byte on a new machine; own checks PASS at each level; sign-off power and ir and clocks PASS at each (bbc_tall in a clone with the bench patch); power 85.05 / 109.44 / 96.35 / 82.19 mW with the split into clock network and registers and logic and SRAMs in runs/release_2_2.rst
equiv-guard,c68b325,equivalence,,,,,,,,the equivalence checker's pulse guard on with crossings judged as a best effort: placed and folded clone and folded routed netlists of the four levels EQUIVALENT (12 proofs); guard on alone or with paired registers gave no answer on bbc's placed netlist
ci-16b4f5b,16b4f5b,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 955 s
ci-03d1444,03d1444,CI,,,,,,,,.ci/run on a clean clone with an empty HOME on a new machine: pass in 558 s with the unit and ring and engine benches on the simulator
wells-1,ea260dc,DRC,,,,,0,,,the kit's well rules on the merged GDS with the SRAMs' layout in (make drc-wells): 0 markers at bbc and bbc8 and bbc_160mhz and bbc_tall (220 to 303 s on one core each); flat mode at bbc 0; layouts rebuilt byte for byte on a new machine
ci-23c62dd,23c62dd,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: fail in the model check's case-folder guard (it took the well check's new case folder for a stray model case); fixed in 020db28
ci-020db28,020db28,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 543 s
ci-f500997,f500997,CI,,,,,,,,.ci/run on a clean clone with an empty HOME: pass in 514 s; the commits after it change the run table only
