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
