run,level,datapaths,rtl,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
R01,trk_tile,2,c62f142,place,0.636,0.000,0.210,,,709245,25309,first synthesis at two datapaths: 20594 cells and 8739 registers
R01,sunfish_trk,2,c62f142,place,-0.192,-0.428,-0.666,,,8438275,31138,top on the placed tile's abstract; worst path a scan output of the upper middle tile
R02,sunfish_trk,2,working tree before c62f142,place,-1.353,-4.980,-0.658,,,8750793,30501,upper row unmirrored and no port buffers in the tile: scan ports through the plain channels
R03,sunfish_trk,2,working tree before c62f142,place,-1.145,-10.126,-0.494,,,8440518,31442,upper row mirrored and port buffers in the tile; all scan pins under the free column
R04,trk_tile,1,c62f142,place,0.590,0.000,0.221,,,368971,13277,default size of one datapath: 10825 cells and 4548 registers at synthesis
R04,sunfish_trk,1,c62f142,place,-0.249,-0.845,-0.525,,,5139039,33612,worst path the measurement SRAM's read data into its register
R05,trk_tile,1,c62f142,cts,0.577,0.000,0.044,,,380788,14041,tree 0.90 to 0.97 ns and 73 ps of skew; placed 0.588 ns
R05,sunfish_trk,1,c62f142,cts,0.013,0.000,0.051,,,5075756,30080,on the tile's abstract with its tree; placed -0.135 ns; tree 2.88 to 4.10 ns
R06,sunfish_trk,1,c62f142,place,-0.381,-0.764,-0.577,1052,,5129566,33534,band 650 um with ends in line with the tiles; trial global route overflow 1052 tracks (7921 before)
R06,sunfish_trk,1,c62f142,cts,0.521,0.000,0.031,,,5073724,29823,tree 1.77 to 2.96 ns
R06,trk_tile,1,c62f142,cts,0.500,0.000,0.038,0,,382154,14147,tile 1314 x 473 um; trial global route without overflow; placed 0.583 ns
R07,trk_tile,1,3d83b29,place,0.659,0.000,0.260,0,,369065,13230,tile chains end by their pins
R07,trk_tile,1,3d83b29,cts,0.590,0.000,0.045,,,382292,14032,tree 0.88 to 1.06 ns
R07,sunfish_trk,1,3d83b29,place,0.018,0.000,-0.657,,,5127162,32798,560 chain wires between tiles held plain
R07,sunfish_trk,1,3d83b29,cts,0.104,0.000,0.048,,,5141811,33506,tree 1.91 to 3.15 ns
R07x,sunfish_trk,1,c62f142,place,-6.271,-211.914,-0.552,,,5300994,46441,failed trial: repair on global routes buffered chain wires round the tile rows; taken back
R08,trk_tile,1,bd4a659,grt,0.541,0.000,0.058,0,,383755,14380,routed tile: global route at 32% of the tracks
R08,trk_tile,1,bd4a659,route,0.407,0.000,0.057,0,0,383983,14422,detailed route with fill; 0 router and antenna violations; no ECO
R08,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,0,383983,14422,SIGNOFF FAIL on bench-dependent checks only; LVS clean; insertion 0.95 ns and skew 0.159 ns
R09x,sunfish_trk,1,bd4a659,grt,-0.634,-81.045,0.055,19,,5094185,30784,failed trial: Metal2 and Metal3 adjustments 0.65 and 0.5 and a timed scan enable
R09x,sunfish_trk,1,bd4a659,grt,0.250,0.000,0.056,2,,5083225,30019,failed trial: adjustments 0.5 and 0.4; 100 congestion rounds changed nothing
R09,sunfish_trk,1,bd4a659,cts,-0.574,-2.733,0.060,,,5071571,29552,SRAM clocks 1.10 to 1.29 ns ahead of the registers' mean; register skew 658 ps
R09,sunfish_trk,1,bd4a659,grt,0.152,0.000,0.083,0,,5080336,30888,adjustments 0.4 and 0.3; margins under 40% of their tracks; reset net rebuilt
R09,sunfish_trk,1,bd4a659,route,0.052,0.000,0.077,0,0,5080401,30900,detailed route with fill; 0 router and antenna violations
R09,sunfish_trk,1,bd4a659,route_eco,0.157,0.000,0.077,0,0,5081120,30979,routed ECO: synchronizer delay and setup margin of 0.15 ns
R09x,sunfish_trk,1,bd4a659,signoff,-0.103,-0.107,,0,18,5083620,30058,first run before the fixes: reset setup and recovery and shift removal missed; 18 DRC markers from the tile's cut band; stopped in DRC
R10,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,0,383983,14422,same layout as R08; SIGNOFF FAIL on the checks that stop where the tile's bench is built
R10,sunfish_trk,1,bd4a659,signoff,0.017,0.000,0.074,0,18,5081120,30979,all timing and layout checks pass but drc; worst setup u_tile_3/rst_n; 18 DRC markers from the tile's cut band
R11,both,1,9bac1ec,function,,,,,,,,"bench, coverage, mutants, gatesim, power and IR at the tile with --only; bench and mutants at the top"
R12,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,0,0,383983,14422,SIGNOFF PASS on the bench of 9bac1ec
R13,sunfish_trk,1,bd4a659,signoff,0.017,0.000,0.074,0,0,5081120,30979,SIGNOFF FAIL on stale pending rows and the levels report path only; DRC clean with latch-up rules
R14,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,0,0,383983,14422,make signoff: SIGNOFF PASS; layout of R10
R14,sunfish_trk,1,bd4a659,signoff,0.017,0.000,0.074,0,0,5081120,30979,make signoff: SIGNOFF PASS after the tile in the same folder; IR 0.60% and 252.2 mW with the tiles counted
R15x,sunfish_trk,1,bd4a659,signoff,-0.059,-0.059,0.074,,,5081120,30979,"timing only (--only) on the R14 layout with the tile's views at max and min RC: reset release into u_tile_3/rst_n misses setup"
R15,sunfish_trk,1,bd4a659,route_eco,0.157,0.000,0.077,0,0,5081238,30996,routed ECO: reset release clocked three tree levels up; flow figures at nominal RC; 0 router and antenna violations
R16,trk_tile,1,bd4a659,route,0.407,0.000,0.057,0,0,383983,14422,clean rebuild from an empty build folder: every tile stage equal to R08 in its figures
R16,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,0,0,383983,14422,clean rebuild: SIGNOFF PASS
R16x,sunfish_trk,1,bd4a659,route_eco,0.255,0.000,0.071,0,0,5082156,30631,"clean rebuild, first placed and routed with the views at corner RC: block register skew 0.892 ns and flat hold -0.163 ns at slow; SRAM taps loaded common tree nets; whole run stopped"
R16,sunfish_trk,1,bd4a659,cts,0.195,0.000,0.052,,,5071148,29225,SRAM early taps through a tap buffer beside the tapped net's driver
R16,sunfish_trk,1,bd4a659,grt,0.330,0.000,0.062,0,,5082118,30676,final congestion report without overflow; margins under 38% of their tracks on average
R16,sunfish_trk,1,bd4a659,route,0.387,0.000,0.046,0,0,5082194,30690,detailed route with fill; 0 router and antenna violations
R16,sunfish_trk,1,bd4a659,route_eco,0.387,0.000,0.071,0,0,5082323,30706,routed ECO: reset release clocked three tree levels up; flow figures at nominal RC
R16,sunfish_trk,1,bd4a659,signoff,0.298,0.000,0.065,0,0,5082323,30706,SIGNOFF PASS on the clean rebuild; IR 0.60% and 254.3 mW with the tiles counted
R17,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,0,383983,14422,SIGNOFF OPEN: only the global TopMetal1/TopMetal2 density (the tile draws no TopMetal); LVS clean; filled
R17,sunfish_trk,1,bd4a659,cts,0.321,0.000,0.061,,,5079051,29530,tile clock branches symmetric by construction; five-buffer chain ahead of the registers' tree
R17,sunfish_trk,1,bd4a659,grt,0.335,0.000,0.060,1,,5084224,30281,reset release as a median-split tree; one Metal2 track over on one edge in the last incremental report
R17,sunfish_trk,1,bd4a659,route,0.184,0.000,0.038,0,0,5084290,30293,0 router and antenna violations
R17,sunfish_trk,1,bd4a659,route_eco,0.163,0.000,0.075,0,0,5084322,30295,repaired at sign-off's RC; no clock tap on the release
R17,sunfish_trk,1,bd4a659,signoff,0.113,0.000,0.072,0,,5084322,30295,every check but drc: lvs inside/trk_tile and levels open behind the tile's TopMetal density; IR 0.60%; 252.7 mW
R18,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,2,383983,14422,release 1.0: clean make signoff with the release bars; fails only the pending TopMetal1/TopMetal2 density
R18,sunfish_trk,1,bd4a659,signoff,0.113,0.000,0.072,,0,5084322,30295,release 1.0: filled top DRC with density passes; fails only the pending lvs inside/trk_tile and levels; every figure equal to R17
R18x,trk_tile,1,bd4a659,signoff,,,,,,,,"release and record in one run refused by sign-off (SIGNOFF ERROR); stopped, record written in R17 instead"
R19x,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,0,383983,14422,"first whole run on the filled tile, pending rows still in: FAIL only because TM1.c and TM2.c no longer failed under their rows; rows removed"
R19,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,0,383983,14422,TopMetal1 and TopMetal2 fill around the top's planned straps (35.5% and 32.1%); SIGNOFF PASS
R19,sunfish_trk,1,bd4a659,cts,0.277,0.000,0.031,,,5079193,29369,TopMetal1 straps 24.88 um apart and TopMetal2 straps symmetric about the row channel; rebuilt from the floorplan
R19,sunfish_trk,1,bd4a659,grt,0.327,0.000,0.063,1,,5084593,30209,one Metal2 track over on one edge in the last incremental report
R19,sunfish_trk,1,bd4a659,route,0.230,0.000,0.053,0,0,5084625,30215,0 router and antenna violations
R19,sunfish_trk,1,bd4a659,route_eco,0.150,0.000,0.105,0,0,5084669,30217,repaired at sign-off's RC
R19,sunfish_trk,1,bd4a659,signoff,0.125,0.000,0.107,0,0,5084669,30217,whole run: every check passes with the extra rules and density; record fails on wire length 2.6% over R17's
R19r,sunfish_trk,1,bd4a659,signoff,0.125,0.000,0.107,0,,5084669,30217,"run of record on the R19 build: every check but drc with --record; SIGNOFF PARTIAL, 29 passed"
R20,trk_tile,1,bd4a659,signoff,0.353,0.000,0.045,,0,383983,14422,release 1.1: clean make signoff with the release bars; SIGNOFF PASS; files equal to R19's
R20,sunfish_trk,1,bd4a659,signoff,0.125,0.000,0.107,0,0,5084669,30217,release 1.1: clean make signoff with the release bars; SIGNOFF PASS; files equal to R19's
R21,sunfish_trk,1,bd4a659,grt,0.590,0.000,0.078,11,,5072144,30395,"trial A4: four-column band as planned, 3716 x 1858 um; 8 gcell edges over at the east strip's west mouth; track use under 70%"
R21,sunfish_trk,1,bd4a659,grt,0.598,0.000,0.081,5,,5075149,30749,"trial A7: A4 with a 50% density cap on the east strip's west 60 um; 4 edges over"
R21,sunfish_trk,1,bd4a659,grt,0.552,0.000,0.062,39,,5067760,30302,"trial B, the plan's first fallback: loop SRAM in the east-most code column; 30 edges over"
R21,sunfish_trk,1,bd4a659,grt,0.610,0.000,0.051,4,,5082256,30256,"trial C1, the plan's second fallback: band 659.82 um, die 3729 x 1865 um; 4 edges over"
R21,sunfish_trk,1,bd4a659,grt,0.505,0.000,0.066,1,,5084587,30285,"trial C2: C1 with the mouth cap of A7; 1 edge over"
R21,sunfish_trk,1,bd4a659,grt,-0.162,-0.304,0.057,3382,,5089573,31046,"trial E: east strip fenced to its own cells; 1487 edges over, track use missed"
R21,sunfish_trk,1,bd4a659,grt,0.551,0.000,0.074,5,,5083947,30430,"trial A4r: A4 on the final reset tree; 3 edges over, track use under 70%; outline fixed here"
R22,trk_tile,1,bd4a659,route,0.755,0.000,0.059,0,0,393282,14668,"tile 1141.92 x 540.54 um routed on the four-column plan; no router violation"
R22,sunfish_trk,1,bd4a659,route_eco,0.256,0.000,0.086,5,0,5084560,30499,"top 3716.16 x 1858.08 um routed; 0 router violations; 66 repair buffers on reset nets (161 in release 1.1)"
R22,trk_tile,1,bd4a659,signoff,0.743,0.000,0.044,,0,393282,14668,"whole sign-off: SIGNOFF FAIL on record alone (figures moved), 28 passed; then with --record: SIGNOFF PASS"
R22,sunfish_trk,1,bd4a659,signoff,,,,,,,,"whole run: electrical failed (105 north measurement SRAM input slews over 0.595 ns); every other check up to lvs passed; stopped in the kit's extra DRC rules (M3.d had marked 36 shapes)"
R22x,sunfish_trk,1,bd4a659,signoff,0.162,0.000,0.082,,,539320,,"trial with a diode beside each tile input: stricter antenna deck clean; electrical failed at the same SRAM pins; reverted"
R22,sunfish_trk,1,bd4a659,signoff,0.255,0.000,0.070,,,536242,30484,"run of record, all but drc, --record: SIGNOFF FAIL on electrical alone, 28 passed; goals pass at 6904859 um2"
R22y,sunfish_trk,1,bd4a659,route_eco,0.199,0.000,0.078,,0,5092006,30865,"trial: tile input diodes and a 0.59 ns slew limit in the routed ECO (1209 slews repaired); sign-off slack passed, electrical failed at the same 105 SRAM pins; not taken"
R23a,sunfish_trk,1,bd4a659,cts,,,,,,,,"tie cell for each tied macro pin, kept from repair: stopped at the tile clock chain (16 buffers); upper tiles' leaves found 1130 um from their pins (leaf_y taken from the lower row)"
R23b,sunfish_trk,1,bd4a659,route_eco,0.382,0.000,0.088,,0,5080272,30341,"tie cell for each pin, not kept: repair merged the north measurement SRAM's ties again; 3 read outputs over 0.06 pF"
R23c,sunfish_trk,1,bd4a659,route_eco,0.290,0.000,0.068,,0,5110656,30792,"ties shared by up to 8 neighbouring pins, kept: 2 read outputs 0.01 pF over; 108 repair buffers on reset nets"
R23d,sunfish_trk,1,bd4a659,signoff,0.329,0.000,0.054,,,,,"ties shared and kept, channel SRAM outputs at twice the spacing (a995d7d): --only electrical,slack passes every item; 111 repair buffers on reset nets"
R23e,sunfish_trk,1,bd4a659,route_eco,0.183,0.000,0.070,,0,5070088,28481,"tiles' reset tree and release-link repeaters: 90 repair buffers on reset nets"
R23,trk_tile,1,bd4a659,route,0.746,0.000,0.055,0,0,393892,14780,"tile with a diode beside each input but the clock (144); no router or antenna violation"
R23,sunfish_trk,1,bd4a659,route_eco,0.161,0.000,0.102,,0,5068107,28618,"tree buffers at free places, repair_design after ECO setup repair: 48 repair buffers on reset nets; flow's electrical report empty"
R23,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,,"whole sign-off with --record: SIGNOFF PASS, 28 passed"
R23,sunfish_trk,1,bd4a659,signoff,0.223,0.000,0.055,,,519790,,"run of record, all but drc, --record: SIGNOFF PARTIAL, all 29 run passed; stricter antenna deck clean; own checks pass"
R24,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,14780,"release 1.2 from a clean clone of 59aeda2 (--release): SIGNOFF PASS, 29 passed; GDS equal to R23's"
R24,sunfish_trk,1,bd4a659,signoff,0.223,0.000,0.055,,0,519789,28603,"release 1.2 (--release): SIGNOFF PASS, 31 passed, DRC with density; own checks pass; make handoff manifest names 59aeda2, clean tree"
R23f,sunfish_trk,1,bd4a659,signoff,,,,,,,,"first run of record on 2855e79: rtl and structure stopped (a tie net named as its cell, which Verilog cannot hold); stopped and redone after e183c25"
R23g,sunfish_trk,1,bd4a659,own-checks,,,,,,,,"make own-checks: tile_models failed at typical (199 ps at 14 ports) on a typical tile view left from before the tile's rebuild; passed with the view rebuilt (18/16/12 ps); bfa8602"
R25a1,sunfish_trk,1,bd4a659,route_eco,0.195,0.000,0.093,,0,,,"reset trees planned round the walls, repeaters every 400 um: 0 repair buffers on the trees to the clock tree stage, 5 from global routing (neighbour coupling); not kept"
R25a2,sunfish_trk,1,bd4a659,grt,,,,17,,,,"every 400 um, trunks at twice the spacing: 1 repair buffer on the trees; 17 edges over (22 tracks)"
R25a3,sunfish_trk,1,bd4a659,grt,0.411,0.000,0.052,8,,,28228,"every 300 um: 1 repair buffer on the trees; word select Metal5 95th percentile 70.0% (track use MISS)"
R25a4,sunfish_trk,1,bd4a659,route_eco,0.173,0.000,0.100,17,0,,,"every 300 um, trunks at twice the spacing: 0 repair buffers on the trees at every stage; word select Metal5 70.0% (track use MISS)"
R25a5,sunfish_trk,1,bd4a659,grt,0.417,0.000,0.053,13,,,28274,"every 300 um, twice the spacing on Metal2 to Metal4 only: 0 on the trees; word select Metal5 70.0%"
R25a6,sunfish_trk,1,bd4a659,grt,0.542,0.000,0.078,8,,,28498,"every 250 um: 1 repair buffer on the trees (west margin); not kept"
R25a7,sunfish_trk,1,bd4a659,grt,0.599,0.000,0.074,13,,,28512,"every 250 um, twice the spacing: 0 on the trees; word select Metal5 70.0%"
R25,sunfish_trk,1,bd4a659,place,-0.658,-1.094,-0.494,,,5097132,29906,"kept: every 300 um, trunks at twice the spacing, routability-driven placement (6708dba); 0 repair buffers on the reset trees (R23: 39)"
R25,sunfish_trk,1,bd4a659,grt,0.561,0.000,0.063,9,,5068644,28110,"0 repair buffers on the reset trees (R23: 46); track use pass, word select Metal5 64.2%"
R25,sunfish_trk,1,bd4a659,route_eco,0.419,0.000,0.069,,0,5068963,28152,"0 router and antenna violations; 0 repair buffers on the reset trees (R23: 46)"
R25a,sunfish_trk,1,bd4a659,signoff,0.379,0.000,0.008,,0,520646,,"whole run with --record, not --release (DRC with the kit's extra rules, 3139 s): SIGNOFF PASS, 30 passed; worst removal 0.008 ns (shift, fast, rst_n)"
R25b,sunfish_trk,1,bd4a659,signoff,0.376,0.000,0.077,,,517840,,"fd6c43e (synchronizer stages side by side, delay cell kept): run of record, all but drc: SIGNOFF FAIL on antenna alone (net3747 Metal2 204.48 against 200), 28 passed; reverted in ff97158"
R25c,sunfish_trk,1,bd4a659,signoff,0.379,0.000,0.008,,,520646,,"ff97158 (R25a's layout rebuilt): run of record, all but drc, --record: SIGNOFF PARTIAL, all 29 run passed, figures equal to R25a's; own checks pass"
R26,sunfish_trk,1,bd4a659,signoff,,,,,0,,,"release 1.2's GDS (59aeda2 clone), --only drc without --release: the kit's extra rules completed, PASS (2694 s); 32 M3.d markers inside the tile black boxes, not counted (sign-off's flattened copy lacks the tiles' via cells' Metal3)"
R27,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,14780,"release 1.2.1 from a clean clone of c44ec03 (--release): SIGNOFF PASS, 29 passed; GDS equal to release 1.2's"
R27,sunfish_trk,1,bd4a659,signoff,0.379,0.000,0.008,,0,520646,28152,"release 1.2.1 (--release): SIGNOFF PASS, 31 passed, DRC with density, record passed; GDS equal to R25's; own checks pass; make handoff manifest names c44ec03, clean tree"
R28,sunfish_trk,1,bd4a659,place,-0.658,-1.094,-0.494,,,5097117,29905,"SRAM LEF copy with gate areas on the pins' layer (17baca1), synchronizer stages side by side and delay cell kept (7af4558); 0 repair buffers on the reset trees"
R28,sunfish_trk,1,bd4a659,grt,0.667,0.000,0.081,8,,5065971,28093,"0 repair buffers on the reset trees or the scan branch; track use pass, word select Metal5 64.2%"
R28,sunfish_trk,1,bd4a659,route_eco,0.352,0.000,0.071,,0,5066158,28120,"0 router and antenna violations; 19 diodes at the antenna repair (R25: 14); delay cell still dlygate4sd3_1"
R28a,sunfish_trk,1,bd4a659,signoff,0.376,0.000,0.077,,1,517841,,"whole run with --record, not --release: SIGNOFF FAIL on drc alone (one Metal2 fill piece with a 0.9999 um neck, M2Fil.a1), 29 passed; worst removal 0.077 ns (shift, fast, ring_rst_n); own checks pass"
R28b,sunfish_trk,1,bd4a659,signoff,,,,,0,,,"fb4171c (fill drops pieces with a neck): --only drc without --release, the kit's extra rules included (862 rules, density): PASS (3144 s)"
R29,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,14780,"release 1.2.2 from a clean clone of a9c5b8f (--release): SIGNOFF PASS, 29 passed; GDS equal to release 1.2's"
R29,sunfish_trk,1,bd4a659,signoff,0.376,0.000,0.077,,0,517841,28120,"release 1.2.2 (--release): SIGNOFF PASS, 31 passed, DRC with density, record passed; GDS equal to R28's after the refill; own checks pass"
R30,sunfish_trk_record_number,1,bd4a659+eco,eco,0.376,0.000,0.077,,0,519739,28214,"record number ECO on release 1.2.2's routed top: 131 patch cells, 135 added, 26 removed, 0 moved, 204 nets rerouted; sign-off checks of the changed block in --only parts all pass (DRC with extra rules, LVS); own checks pass; cells: sign-off's placed_cells, 28,105 for release 1.2.2"
R31,sunfish_trk_record_number,1,bd4a659+eco,signoff,0.376,0.000,0.077,,0,519739,28214,"changed block, whole run with --record: SIGNOFF PASS sunfish_trk_record_number, 31 passed; DRC with extra rules and density; cells: sign-off's placed_cells, 28,105 for release 1.2.2"
R32,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,14780,"release 1.3 from a clean clone of 7bfab7d (--release): SIGNOFF PASS, 29 passed; GDS release 1.2.2's"
R32,sunfish_trk,1,bd4a659,signoff,0.376,0.000,0.077,,0,517841,28120,"release 1.2.2's top rebuilt in the release run of 1.3: SIGNOFF PASS, 31 passed; GDS equal to release 1.2.2's (start check)"
R32,sunfish_trk_record_number,1,bd4a659+eco,signoff,0.376,0.000,0.077,,0,519739,28214,"release 1.3's changed block (--release): SIGNOFF PASS, 32 passed, frozen, goals and record among them; files equal to R30's; own checks pass; cells: sign-off's placed_cells, 28,105 for release 1.2.2"
R33,sunfish_trk_repairs,1,bd4a659+eco,signoff,0.375,0.000,0.077,,0,521498,28418,"repairs ECO on release 1.3's routed block: 207 patch cells, 214 added, 10 removed, 0 moved; whole run with --record: SIGNOFF PASS sunfish_trk_repairs, 31 passed; own checks pass; strict antenna deck no marker"
R34,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,14780,"make signoff from a clean clone (6448110, after 2aac4a3): SIGNOFF PASS, 29 passed; GDS that of releases 1.2.2 and 1.3"
R34,sunfish_trk_repairs,1,bd4a659+eco,signoff,0.375,0.000,0.077,,0,521498,28418,"make signoff from a clean clone (6448110): SIGNOFF PASS sunfish_trk_repairs, 32 passed, record included; GDS, DEF and netlist equal to R33's; own checks pass"
R35a,sunfish_trk_code_write,1,bd4a659+eco,eco,-1.038,,0.071,,,,,"first plan (flat timing, own check): write data in 64 new feeder registers and the grant held for write_pending; 473 patch cells, 1036 added, 458 removed; new registers wired to the block reset by the ECO stage (fixed since); worst path a queue pointer to sram_enable[0]; dropped"
R35b,sunfish_trk_code_write,1,bd4a659+eco,eco,-1.230,,0.071,,,,,"second plan (flat timing, own check): grant as before, write data still in new registers; 316 patch cells, 744 added, 331 removed; old read-path cells loaded by the new cones; dropped (a third, 313 patch cells, was not taken further)"
R35,sunfish_trk_code_write,1,bd4a659+eco,signoff,0.389,0.000,0.077,,0,525122,28660,"code SRAM writes ECO on the repaired block: 214 patch cells, 289 added, 47 removed, 0 moved; first whole run failed frozen (new clock leaves and flops not named) and record; whole run with --record at 2d5a750: SIGNOFF PASS sunfish_trk_code_write, 31 passed; own checks pass; strict antenna deck no marker"
R36,trk_tile,1,bd4a659,signoff,0.735,0.000,0.039,,0,393892,14780,"make signoff from a clean clone (9b079b1): SIGNOFF PASS, 29 passed; GDS that of releases 1.2.2 and 1.3"
R36,sunfish_trk_code_write,1,bd4a659+eco,signoff,0.389,0.000,0.077,,0,525122,28660,"make signoff from a clean clone (9b079b1): SIGNOFF PASS sunfish_trk_code_write, 32 passed, record included; GDS, DEF and netlist equal to R35's; own checks pass"
