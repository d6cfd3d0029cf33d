run,date,commit or note,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,cells,core_area_um2,utilization_pct
sizing-24,2026-12-23,depth decision on the RTL before b280ff7,synthesis,,,,,,34911,,
sizing-32,2026-12-23,depth decision on the RTL before b280ff7,synthesis,,,,,,43190,,
sizing-40,2026-12-23,depth decision on the RTL before b280ff7,synthesis,,,,,,51850,,
sizing-48,2026-12-23,depth decision on the RTL before b280ff7,synthesis,,,,,,60313,,
resize-24,2026-12-23,9ea1e73 synth-sizing,synthesis,0.16,,,,,35376,,
resize-32,2026-12-23,9ea1e73 synth-sizing,synthesis,0.06,,,,,43065,,
resize-40,2026-12-23,9ea1e73 synth-sizing,synthesis,0.14,,,,,51787,,
resize-48,2026-12-23,9ea1e73 synth-sizing,synthesis,0.09,,,,,59183,,
place-32,2026-12-23,32 entries; placed WNS +0.31,trial global route,-3.45,,,12% of die over capacity,,,,
regions-band,2026-12-23,32 entries; queues held in north and south bands; placed WNS +0.41,trial global route,-4.71,,,11% of die over capacity,,,,
regions-core,2026-12-23,32 entries; one region per core,global placement,,,,up to 291% density at region corners,,,,
regions-pins,2026-12-23,32 entries; queues guided by their pins only; placed WNS +0.23,trial global route,-1.67,,,,,,,
place-24-a,2026-12-23,9ea1e73 clean rebuild,placement,0.653,0.00,,,,35376,5808448,
place-24-b,2026-12-23,test port trees; ring clock buffer; chain ends; density 0.50,placement,0.599,0.00,0.087,,,35376,5808448,
route-24-b,2026-12-23,trial global route of place-24-b,trial global route,-0.620,-46.63,,0 on met1-met4; 6.7% of die above 100%,,35376,5808448,
place-24-c,2026-12-23,as place-24-b with density 0.45,placement,0.489,0.00,0.138,,,35376,5808448,48.43
route-24-c,2026-12-23,trial global route of place-24-c,trial global route,-0.377,-23.31,,0 on met1-met4; 6.0% of die above 100%,,35376,5808448,48.43
place-24-d,2026-12-24,2c2d5e7 waiting head that cannot issue gives way,placement,0.172,0.00,0.167,,,35293,5807511,48.46
route-24-d,2026-12-24,trial global route of place-24-d,trial global route,-1.007,-433.10,,0 on met1-met4; 6.5% of die above 100%,,35293,5807511,48.46
route-24-e,2026-12-24,f048263 first routed design; sign-off timing and layout groups,detailed route,0.149,,-0.056,0,0,,5807511,
signoff-24-a,2026-12-24,26cde18 first whole sign-off on the routed GDS,sign-off,-0.114,-0.114,0.102,0,2 (npc.2),59662,5807511,49.69
route-24-f1,2026-12-24,flow extracts with maximum and minimum RC (flow's figures),detailed route,-0.130,,0.099,0,0,,5807511,
route-24-f2,2026-12-24,setup margin 0.6 ns before routing (flow's figures),detailed route,-0.074,,0.100,0,0,,5807511,
route-24-f3,2026-12-24,b29dfb1 next free tracker entry registered (flow's figures),detailed route,0.112,,0.118,0,0,,5807511,
route-24-f,2026-12-24,7d1c891 and2_0 kept out (flow's figures),detailed route,0.230,0.00,0.112,0,0,,5807511,
route-24-g,2026-12-24,539eb9d trunks kept on met3-met4; antenna cells out of padding; late macro clock pins one level up (flow's figures),detailed route,0.134,0.00,0.112,0,0,,5808448,49.74
signoff-24-b,2026-12-24,whole sign-off of route-24-g,sign-off,0.333,0.00,0.108,0,6 (ct.1_b),61269,5808448,49.80
route-24-h,2026-12-24,4b05c43 cell LEF with the cells' hidden mcon cuts (flow's figures),detailed route,0.072,0.00,0.108,0,0,,5808448,49.75
signoff-24-c,2026-12-24,whole sign-off of route-24-h; SIGNOFF PASS,sign-off,0.263,0.00,0.107,0,0,59311,5808448,49.75
signoff-24-d,2026-12-24,make signoff from a clean checkout of 90a46e6: same layout as route-24-h; SIGNOFF PASS; record matched; own checks 9 passed 1 failed (rule report),sign-off,0.263,0.00,0.107,0,0,59311,5808448,49.75
route-24-i,2026-12-24,ea3a2c2 frozen outline from the settings; trunk pins beyond pin access routed again with the trunk first (flow's figures),detailed route,0.070,0.00,0.101,0,0,,5808448,49.75
route-24-j,2026-12-24,ac8aec6 360 spare cells in 36 groups (flow's figures; sign-off structure equiv constrained crossings placement pass),detailed route,0.069,0.00,0.094,0,0,,5808448,49.85
route-24-k,2026-12-24,8b46f58 closure RTL (P2 P3 P4 S1) on the frozen outline with spares and trunk pin access repair (flow's figures),detailed route,-0.054,-0.05,0.114,0,0,,5808448,50.72
signoff-24-e,2026-12-24,whole sign-off of route-24-k with the bench of 3082532; SIGNOFF PASS,sign-off,0.127,0.00,0.108,0,0,67258,5808448,50.72
signoff-24-f,2026-12-24,make signoff from a clean checkout of b1007a0 (mutant 7 test merged) then signoff run --release: same DEF as route-24-k; SIGNOFF PASS both; own checks 11 passed,sign-off,0.127,0.00,0.108,0,0,67258,5808448,50.72
release-1.0,2026-12-24,make signoff and signoff run --release from a clean checkout of a9b7370 (release 1.0) with an empty home and build: same DEF and GDS as route-24-k; SIGNOFF PASS both; own checks 11 passed; 89 min,sign-off,0.127,0.00,0.108,0,0,67258,5808448,50.72
corr-24-a,2026-12-24,signoff --only slack on route-24-k (d078a19); the flow's own final timing read -0.054 and 0.114 on the same layout,sign-off (slack),0.127,0.00,0.108,,,,5808448,50.72
corr-24-b,2026-12-24,1429f00 ECO and final timing on openroad's extraction with the kit's via resistance; make finish from the detailed route of route-24-k; 32 ECO hold buffers against 13 so the final DEF changed (flow's figures),detailed route,0.127,0.00,0.108,0,0,,5808448,50.73
corr-24-c,2026-12-24,signoff --only slack and electrical on corr-24-b; both pass,sign-off (slack electrical),0.127,0.00,0.108,,,,5808448,50.73
corr-24-d,2026-12-24,signoff --only routing and antenna on corr-24-b; both pass,sign-off (routing antenna),,,,,,,5808448,50.73
models-24-a,2026-12-24,late and early Liberty models of the route-24-k views at b06dc50 (setup and hold with the 5% derates; early tables at most 3 ps below the late); check-models and the chip reading PASS in both modes at 3 corners,hand-off views,,,,,,67258,5808448,50.72
route-24-l,2026-12-24,17d1dee clkbuf_8 on the clock ports alone (earlier build machine; logs not kept),detailed route,-0.48,,,,4769,,5808448,
route-24-m,2026-12-24,eb05da0 af6ddc8 setup repair with test_mode 0 and leaf slew before the tree; own clk skew 0.649 ns at ss over the limit (earlier build machine; logs not kept),detailed route,0.303,0.00,0.103,0,0,,5808448,
route-24-n,2026-12-24,599a888 late register clock pins hung one level up; own skew 0.554 ns; pins moved (96 pin map lines) (flow's figures),detailed route,0.308,0.00,0.102,0,0,,5808448,
signoff-24-g,2026-12-25,whole sign-off of route-24-n; SIGNOFF FAIL on clocks: 320 ps clock slew at tt on the 16 rehung pins (limit 150),sign-off,0.309,0.00,0.102,0,0,,5808448,
route-24-o,2026-12-25,b508fff release 1.0's pins and clock buffers above late pins upsized in the ECO; own skew 0.540 ns at ss; rebuilt byte for byte from an empty build (flow's figures),detailed route,0.079,0.00,0.106,0,0,65172,5808448,50.75
signoff-24-h,2026-12-25,whole sign-off of route-24-o with --record; SIGNOFF PASS,sign-off,0.080,0.00,0.106,0,0,65172,5808448,50.75
models-24-b,2026-12-25,hand-off views of route-24-o at b508fff: models with the clkbuf_8 transition on the clock ports and SPEF with via resistance; every view check passes,hand-off views,,,,,,65172,5808448,50.75
release-1.0.1,2026-12-25,make signoff and signoff run --release from a clean checkout of 6c1e897 (release 1.0.1) with an empty home and build: same DEF and GDS as route-24-o; SIGNOFF PASS both (lock not applicable outside the project folder; --only lock passed in the working checkout); own checks 11 passed; 94 min,sign-off,0.080,0.00,0.106,0,0,65172,5808448,50.75
tree-24-a,2026-12-25,release 1.0.1 settings rebuilt on route-24-o placement; 3805 buffers 4.74-5.12 ns,clock tree,0.442,,0.08,,,,5808448,
tree-24-b,2026-12-25,a with gate copies; 3444 buffers,clock tree,0.829,,0.08,,,,5808448,
tree-24-c,2026-12-25,clusters 32 within 150 um; 2503 buffers,clock tree,0.895,,0.055,,,,5808448,
tree-24-d,2026-12-25,clkinv_4 to clkinv_16 added; 3914 buffers 4.21-4.48 ns,clock tree,1.187,,0.081,,,,5808448,
tree-24-e,2026-12-25,d with clusters 32 within 250 um and 0.2 ns leaf slew; 1995 buffers,clock tree,0.739,,0.081,,,,5808448,
tree-24-f,2026-12-25,e with gate copies; 1565 buffers and 481 gate copies; most power,clock tree,1.056,,0.082,,,,5808448,
tree-24-g,2026-12-25,d with 0.2 ns leaf slew,clock tree,1.158,,0.049,,,,5808448,
tree-24-h,2026-12-25,e with every gate at the centre of its loads,clock tree,1.061,,0.08,,,,5808448,
tree-24-i,2026-12-25,e with entry gates beside their unit gate; no power saved,clock tree,0.815,,0.08,,,,5808448,
tree-24-j,2026-12-25,e with capacitance share 1.0; same tree,clock tree,0.739,,0.081,,,,5808448,
tree-24-k,2026-12-25,e with slew aim scaled; 0.269 ns at registers,clock tree,0.765,,0.083,,,,5808448,
tree-24-l,2026-12-25,clkbuf_1 to clkbuf_16, clusters 32 within 250 um, 0.2 ns leaf slew; 1805 buffers,clock tree,0.987,,0.081,,,,5808448,
tree-24-m,2026-12-25,l with entry gates beside their unit gate,clock tree,0.882,,0.08,,,,5808448,
tree-24-n,2026-12-25,l with 3 ns skew bound; same tree,clock tree,0.987,,0.081,,,,5808448,
tree-24-o,2026-12-25,m with 3 ns skew bound; same tree,clock tree,0.882,,0.08,,,,5808448,
tree-24-p,2026-12-25,l with 1000 um between tree cells; same tree,clock tree,1.007,,0.081,,,,5808448,
tree-24-q,2026-12-25,l with clkbuf_16 above the leaves; 1775 buffers 4.04-4.49 ns,clock tree,1.084,,0.081,,,,5808448,
tree-24-r,2026-12-25,clkinv_16 alone above the leaves; the tree did not reach its root,clock tree,,,,,,,5808448,
tree-24-s,2026-12-25,q with clusters 40 within 300 um; 1583 buffers,clock tree,0.942,,0.082,,,,5808448,
tree-24-t,2026-12-25,l with clusters 48 within 350 um and 0.22 ns leaf slew; 1620 buffers 10.74 mW estimated,clock tree,1.026,,0.081,,,,5808448,
tree-24-u,2026-12-25,t with clkbuf_16 above the leaves (the plan); 1431 buffers 4.11-4.62 ns 11.57 mW estimated,clock tree,0.987,,0.084,,,,5808448,
tree-24-v,2026-12-25,t with clkbuf_8 above the leaves; 0.707 ns tree skew,clock tree,0.849,,0.038,,,,5808448,
tree-24-w,2026-12-25,u with 0.4 ns skew bound; same tree,clock tree,0.987,,0.084,,,,5808448,
route-24-p,2026-12-25,the plan as first written (tree-24-u settings); SIGNOFF partial FAIL: 3 register clock pins 155.85 ps at tt and one data pin 0.754 ns at ss; clock power 9.461 mW,detailed route,0.445,0.00,0.107,0,0,,5808448,
route-24-q,2026-12-25,leaves aimed at 0.20 ns (review fix); detailed routing left 6622 violations in the centre band; abandoned,detailed route,,,,0,6622,,5808448,
route-24-r,2026-12-25,route-24-p rebuilt with the ECO's slow-pin rule and 5% slew margin; 10 leaves upsized; one data pin still 0.754 ns,detailed route,0.446,0.00,0.107,0,0,,5808448,
route-24-s,2026-12-25,r with a second repair round after the ECO's routing; the new buffer's net detoured too (0.79 ns),detailed route,0.446,0.00,0.108,0,0,,5808448,
route-24-t,2026-12-25,s with the changed nets routed first; same detour,detailed route,0.446,0.00,0.106,0,0,,5808448,
route-24-u,2026-12-25,r with the driver of a net over a limit after the ECO's routing given its largest size; 0 limit faults; 1433 clock buffers; own skew 0.546/0.282/0.167 ns,detailed route,0.446,0.00,0.106,0,0,,5808448,
signoff-24-i,2026-12-25,whole sign-off of route-24-u: every check passed but record (cell area and setup moved past the figures recorded for release 1.0.1); clock power 9.49 mW; clock slew 140.48 ps at tt,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
signoff-24-j,2026-12-25,placement routing power and slack of route-24-u run with --record into runs/signoff.csv,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
models-24-c,2026-12-25,hand-off views of route-24-u; every view check passes; clk insertion 3.918 to 4.438 ns at ss,hand-off views,,,,,,64029,5808448,50.50
release-1.1,2026-12-25,make signoff and signoff run --release from a clean checkout of 4250636 beside the project with an empty home and build: same DEF and GDS as route-24-u; SIGNOFF PASS both with the lock compared; own checks 12 passed; 82 min,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
eco1-t-a,2026-12-25,ECO 1 trial on the DEF of route-24-u: the three touched nets destroyed and routed again on met1-met2; clean but the old net's met3-met4 wires would have changed; not spliced,ECO route,,,,,0,,,
eco1-t-b,2026-12-25,ECO 1 trial: only the mcon on _63891_/B cut; the router found no access point on the pin under the old net's met1 run,ECO route,,,,,,,,
eco1-t-c,2026-12-25,ECO 1 trial: met1 run over the pin cut too and a branch to the driver's pin; short on li1 against the old net's held via there; replaced by a join from the cut ends,ECO route,,,,,2,,,
eco1-24-a,2026-12-25,make eco-layout on the rebuilt route-24-u: spare_18_inv_2_0 before _63891_/B; 3 nets; 0 router violations on them; 0 fill cells added; ring path +25.196 ns; own checks all pass,ECO,0.446,0.00,0.106,0,0,64029,5808448,50.50
frozen-eco1-t,2026-12-25,signoff --only frozen of eco1-24-a with li1 mcon met1 via met2 as the frozen list: fails on each and shows the changes (1 1 3 3 3 nets),sign-off (part),,,,,,,,
signoff-eco1-a,2026-12-25,whole sign-off of barbtail_dir_eco1 on eco1-24-a: 30 passed; record failed for want of a row; frozen 13 of 13,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
signoff-eco1-b,2026-12-25,bench size placement routing power slack exceptions constrained of eco1-24-a with --record into runs/signoff.csv; 3 of 49 figures differ from release 1.1 by 0.04% at most,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
models-eco1-a,2026-12-25,hand-off views of eco1-24-a: every view check passes; abstract equal to release 1.1's; pin map check passes,hand-off views,,,,,,64029,5808448,50.50
release-1.2-a,2026-12-25,first release run of 7464bed from a clean clone beside the project: make signoff passed 15 steps then eco-views failed (the ECO's rule report started before its kit views were written); stopped; fixed in d391be1,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
release-1.2,2026-12-25,make signoff and signoff run --release on barbtail_dir and barbtail_dir_eco1 from a clean clone of a108cb6 beside the project with an empty home and build: 25 of 25 steps; SIGNOFF PASS on both with the lock compared; route-24-u and eco1-24-a DEF and GDS rebuilt byte for byte,sign-off,0.448,0.00,0.106,0,0,64029,5808448,50.50
grade-85-a,2026-12-25,timing only: release 1.2's ECO layout and its sign-off parasitics at 11.76 ns with the grade's constraints; 230 endpoints miss on the pick path,sign-off timing,-0.612,-39.71,,,,64029,5808448,50.50
place-85-a,2026-12-25,55de896 and c59684c: synthesis at 11.76 ns (40255 cells; estimate +0.13 ns) and placement with ideal clocks,placement,0.182,0.00,,,,,5808448,
tree-85-a,2026-12-25,tree stage on place-85-a with copies of all 123 register-only clock gates (660 copies); worst is core3_ack_valid to the south unit gate,clock tree,0.479,0.00,0.081,,,,5808448,
tree-85-b,2026-12-25,tree stage on place-85-a without gate copies; request gates +0.65 ns,clock tree,0.273,0.00,0.082,,,,5808448,
route-85-a,2026-12-25,route of tree-85-a (flow final at 11.76 ns); sign-off slack-85-a fails recovery in shift at -1.118 ns (73 reset ends),routed,0.184,0.00,0.080,,0,,5808448,50.73
route-85-b,2026-12-25,84a1ab1: route-85-a with the ECO's repair of the resets' bound in shift (-1.123 to +0.213 ns); signoff-85-c (barbtail_dir whole) SIGNOFF PASS with 95.165 mW at 78 MHz,routed,0.187,0.00,0.080,,0,64340,5808448,50.74
route-85-c,2026-12-25,copies of the 48 tracker entry and request gates only (397 copies); the shift repair stops at -0.867 ns on 80 reset ends,routed,0.078,0.00,0.101,,0,,5808448,
route-85-d,2026-12-25,ec9222c: shift repair at high effort (+0.016 ns); signoff-85-e (barbtail_dir_85 whole) 28 passed and clocks failed at 150.37 ps on 18 pipeline clock pins at tt,routed,0.080,0.00,0.101,,0,65714,5808448,50.69
route-85-e,2026-12-25,one new clkbuf_16 leaf for the 37 slow pins of a clkbuf_16 leaf; clocks-85-e fails at 159.17 ps on 37 pins,routed,0.081,0.00,0.101,,0,,5808448,
route-85-f,2026-12-25,e643a9c: three new leaves for those pins (clocks-85-f passes); own skew 0.544/0.260/0.168 ns; 1055 clock buffers; insertion 5.650 ns at ss,routed,0.081,0.00,0.101,,0,65722,5808448,50.69
record-85-f,2026-12-25,barbtail_dir_85 bench size placement routing power slack exceptions constrained of route-85-f with --record: 99.369 mW at 85 MHz,sign-off,0.083,0.00,0.101,0,0,65722,5808448,50.69
record-78-f,2026-12-25,barbtail_dir bench size placement routing power slack exceptions constrained of route-85-f with --record: 93.313 mW at 78 MHz; func setup +0.663 ns,sign-off,0.104,0.00,0.101,0,0,65722,5808448,50.69
release-1.3,2026-12-25,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone of e643a9c beside the project with an empty home and build: 14 of 14 steps; SIGNOFF PASS with --release on barbtail_dir and barbtail_dir_85 with the lock compared; route-85-f DEF and GDS rebuilt byte for byte,sign-off,0.104,0.00,0.101,0,0,65722,5808448,50.69
trial-85-f,2026-12-25,release 1.3's placement (route-85-f) routed globally for comparison: 8.3% of the die above 100% and at most 121% at (1048.8; 1076.4) um; usage 20.9%,placed,0.182,,,0,,,5808448,
trial-c-a,2026-12-25,compact outline 5607 x 678 at density 0.45: 16.7% above 100% and at most 144% at the east middle channel's mouth (1628.4; 966.0); usage 31.7%,placed,0.671,,,0,,,4756489,
trial-c-b,2026-12-25,as trial-c-a with routability-driven placement: 17.1% and 133%; usage 33.1%,placed,0.388,,,0,,,4756489,
trial-c-c,2026-12-25,as trial-c-a at density 0.55: 16.2% and 144% at the band centre; usage 29.5%,placed,0.848,,,0,,,4756489,
trial-c-d,2026-12-25,5663 sites at 0.45 routability-driven: 14.5% and 124%; usage 30.9%,placed,0.547,,,0,,,4803959,
trial-c-e,2026-12-25,5663 sites at 0.55: 15.5% and 154% at the east band face (1656.0; 1062.6),placed,1.037,,,0,,,4803959,
trial-c-f,2026-12-25,5663 sites at 0.55 routability-driven: 17.2% and 141%,placed,0.814,,,0,,,4803959,
trial-c-g,2026-12-25,5663 sites at 0.45: 16.0% and 144% at the east band face (1656.0; 1614.6); one edge over,placed,0.554,,,1,,,4803959,
route-c-a,2026-12-25,as trial-c-d routed: global route after the tree and repair overflowed at the east band face (GRT-0232),global route,,,,1,,,4803959,
gr-c-a,2026-12-25,strips of 40 x 60 um kept free in front of both mouths: global route overflowed (138 edges; 180%),global route,,,,138,,,4803959,
route-c-b,2026-12-25,strips of 80 x 100 um: global route passed; detailed routing left 3527 faults in the band centre,detailed route,0.687,,,0,3527,,4803959,
route-c-c,2026-12-25,5663 sites at density 0.40 without strips: routed clean; shift bound -0.757 ns before and after normal-effort repair,routed,0.229,0.00,0.058,0,0,,4803959,
route-c-r,2026-12-25,route-c-c with planned reset trees: global route overflowed at the east band face (3 edges; 155%),global route,,,,3,,,4803959,
route-c-d,2026-12-25,5611 sites (clean east band face) at 0.40 with reset trees: routed clean; shift bound +0.094 ns before repair; 23 limit faults after the ECO,routed,0.022,0.00,0.060,0,0,,4759888,
place-c-e1,2026-12-25,route-c-d's pins from the floorplan on at 0.45 routability-driven: global route overflowed (1 edge),global route,,,,1,,,4759888,
place-c-e2,2026-12-25,as route-c-d with pins from the floorplan on and leaf clusters of 250 um: global route overflowed (529 edges),global route,,,,529,,,4759888,
place-c-e3,2026-12-25,route-c-d's pins from the floorplan on at 0.45 timing-driven alone: global route overflowed (1410 edges),global route,,,,1410,,,4759888,
route-c-h,2026-12-25,as route-c-d without reset trees and with high-effort repair: shift bound -1.167 ns before and -0.067 ns after repair,routed,,,,0,0,,4759888,
route-c-e,2026-12-25,route-c-d's placement (8f2c986a) with its own pin file from the detailed placement on and a second driver for overloaded clock nets: 1 limit fault; 1658 clock buffers; sign-off signoff-c-e fails routing (58 shorts at two macro corners); antenna (73 nets) and electrical (1 slew),routed,0.026,0.00,0.091,0,,,4759888,62.15
route-c-f,2026-12-25,route-c-e with copies of the 48 tracker gates: the ECO ended at -0.576 ns with 123 route faults and 10 limit faults,routed,-0.576,,0.095,0,123,,4759888,
route-c-i,2026-12-26,route-c-e with leaf clusters of 450 um: the ECO ended at -2.101 ns and hold -1.417 ns,routed,-2.101,,-1.417,0,0,,4759888,
signoff-c-e,2026-12-26,barbtail_dir_compact on route-c-e: SIGNOFF FAIL; failed routing (58 shorts at two band corners); drc; lvs; antenna (73 nets); clocks (151.8 ps at tt); electrical (one net at 1.07 ns) and record; 97.70 mW; IR 0.706%,sign-off,0.026,0.00,0.062,0,58,71639,4759888,62.15
route-c-g,2026-12-26,route-c-e with the ECO mending its left route violations (80 to 77; 56 to 61): own checks: clock tree 1658 (fail); skew 0.673/0.387/0.261 ns (fail at ss); rule report 2 of 3 (70 trunk shapes off met3-met4); idle 2.63%; scan and reset-x pass; equivalent,routed,0.019,0.00,0.088,0,61,,4759888,62.15
release-1.4,2026-12-26,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone of fd6e34f beside the project: 20 of 25 steps; SIGNOFF PASS with --release on barbtail_dir and barbtail_dir_85; route-85-f rebuilt byte for byte; barbtail_dir_compact SIGNOFF FAIL (routing; drc; lvs; antenna; clocks; electrical; record) on route-c-g rebuilt byte for byte; 97.69 mW; IR 0.706%,sign-off,0.022,0.00,0.072,0,102,71639,4759888,62.15
place-85-g,2026-12-26,first RTL of the ring crossing mend (the programmed registers' reset sampled the ring reset port): the flow's setup check stopped on u_ring.u_program_reset.first_stage/D as an unconstrained endpoint,placed,,,,,,,5808448,
route-85-g,2026-12-26,d613482 with release 1.4's scripts: routed -0.060 ns at 11.76 ns; the ECO ends at -0.216 ns on 5 tracker gate enables (a new inv_16 drives 0.35 pF),routed,-0.216,-0.54,0.094,,0,,5808448,50.73
route-85-h,2026-12-26,route-85-g with setup repaired again with buffers on the routed wires after the ECO's route,routed,-0.410,-74.03,0.094,,0,,5808448,
route-85-i,2026-12-26,route-85-g with setup repaired again by sizes only on the routed wires after the ECO's route,routed,-0.238,,0.094,,0,,5808448,
eco-85-j6,2026-12-26,the ECO with sizes only in its functional repair and the routed nets of paths within 0.25 ns kept (428 nets); at 6 threads on route-85-g's routed database; 0 route violations,routed,0.004,0.00,0.094,,0,,5808448,
route-85-j,2026-12-26,3e40ea8 at 8 threads: +0.004 ns; sign-off of barbtail_dir_85 28 passed and clocks failed (4 pins of a tracker gate copy at 151.68 ps at tt),routed,0.004,0.00,0.094,,0,,5808448,50.73
route-85-k,2026-12-26,every clock gate above slow register clock pins sized to sdlclkp_4 (leaves included),routed,-0.027,,0.094,,0,,5808448,
route-85-l,2026-12-26,48edfee: only the 2 gates that drive slow pins themselves sized; own checks: scan and reset-x pass; rule report 3 of 3; utilization 45.56/50.73%; clock tree 1174; equivalent,routed,0.025,0.00,0.094,,0,,5808448,50.73
record-78-l,2026-12-26,barbtail_dir bench size placement routing power slack exceptions constrained of route-85-l with --record: 92.61 mW at 78 MHz; worst setup over modes +0.049 ns (shift),sign-off,0.049,0.00,0.094,0,0,,5808448,50.73
record-85-l,2026-12-26,barbtail_dir_85 whole sign-off of route-85-l with --record: SIGNOFF PASS (29 passed); 98.689 mW at 85 MHz; setup +0.027 ns at 11.76 ns,sign-off,0.027,0.00,0.094,0,0,,5808448,50.73
route-c-j,2026-12-26,compact outline with 3e40ea8's ECO (no path within 0.25 ns; no gate sized): +0.432 ns at 12.82 ns; the ECO's route ends with 0 violations; 3 slew or capacitance faults left; own checks: rule report 2 of 3; clock tree 1666; skew fails at ss; scan and reset-x pass; equivalent,routed,0.432,0.00,0.107,,0,,4759888,62.02
release-1.5,2026-12-26,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone of 41f053c beside the project: 20 of 25 steps; SIGNOFF PASS with --release on barbtail_dir and barbtail_dir_85; route-85-l rebuilt byte for byte; barbtail_dir_compact SIGNOFF FAIL (slack: shift recovery -2.884 ns; electrical: one net; record; and stale pending rows) on route-c-j rebuilt byte for byte; 92.61 mW; IR 0.725%,sign-off,0.049,0.00,0.094,0,0,65193,5808448,50.73
route-c-g-rebuilt,2026-12-26,release 1.4's commit fd6e34f rebuilt for comparison (final DEF cd08309d byte for byte); its ECO: 163 late register clock pins and 32 leaves upsized; core reset to snp_data[28] through 15 cells after the tree stage,routed,0.019,,0.088,,0,,4759888,
route-c-k,2026-12-26,route-c-j's placement with the reset trees kept out of the timing repairs (scratch; 8 threads to the route and 6 in the ECO): shift bound +0.104 ns; ECO mended for a kept port net (RSZ-3003); own checks: skew 0.779 ns at ss; clock tree 1669; rule report 3 of 3,routed,0.159,,0.107,,0,,4759888,
cts-c-s,2026-12-26,route-c-k with leaves of one or two registers merged into the nearest larger leaf of their gate within 175 um: 46 merged; 1618 clock buffers; a clkbuf_1 leaf that took pins became the latest pin (5.99 ns on the estimate); not kept,global route,,,,,,,4759888,
route-c-l,2026-12-26,route-c-k with the tracker gate copies (scratch; 4 threads to the route and 6 in the ECO): 1254 clock buffers; skew 0.664 ns at ss; rule report 3 of 3; setup -0.184 ns after the ECO's routes; a sizes-only repair with the cells locked changed nothing; with the cells free and early clock nets delayed by clkbuf_1: +0.043 ns but 98 trunk shapes and 106 clock drivers without parasitics (not kept),routed,-0.184,,0.103,,0,,4759888,
route-c-m,2026-12-26,359cc1e at 8 threads: trees kept; tracker gate copies; the ECO's routed setup repair sized 1 cell (-0.184 to +0.064 ns); 0 slew or capacitance faults; final DEF bb0c27e6; own checks: skew 0.664/0.398/0.251 ns; clock tree 1254; rule report 3 of 3; utilization 55.60/61.99%,routed,0.064,0.00,0.103,,0,,4759888,61.99
full-m,2026-12-26,359cc1e full outline from an empty build folder at 8 threads: final DEF 3a9f4ca2 (route-85-l byte for byte),routed,0.025,0.00,0.094,,0,,5808448,50.73
record-c-m,2026-12-26,barbtail_dir_compact whole sign-off of route-c-m with --record: 27 passed; slack electrical and record failed only on release 1.5's pending rows (nothing failed under them); 95.46 mW at 78 MHz (clock 13.75); IR 0.668%; shift recovery +0.880 ns; clock_skew_ns 0.660,sign-off,0.064,0.00,0.103,0,0,69728,4759888,61.99
cts-c-o,2026-12-26,route-c-m's placement with the tracker's 24 outcome gates copied too (tree stage only; scratch): 654 copies; 1119 clock buffers; latency spread on the estimate 0.482 ns (0.401 on route-c-m) with new early pins on root leaves (u_scheduler.pass_last at 4.879 ns); not kept,clock tree,,,,,,,4759888,
release-1.6,2026-12-26,make signoff THREADS=8 SIGNOFF_FLAGS=--release from a clean clone of 40b4b5c beside the project: 24 of 25 steps; SIGNOFF PASS with --release on barbtail_dir barbtail_dir_85 and barbtail_dir_compact (30 passed each); route-85-l and route-c-m rebuilt byte for byte; the compact's own skew at ss failed (0.664 ns),sign-off,0.064,0.00,0.103,0,0,69728,4759888,61.99
