run,date,commit-or-worktree,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells
pdn_channels,2026-12-21,dcab43e+worktree (bring-up netlist),floorplan (PDN-0179),,,,,,,
scan_enable_budget (before),2026-12-22,6e96e1a+worktree,detailed placement,-1.003,-77.230,-0.664,,,1007646,
scan_enable_budget (after),2026-12-22,6e96e1a+worktree,detailed placement,-0.815,-53.325,-0.647,798,,826971,49048
macro_arrangement header_north,2026-12-22,6e96e1a+worktree,global placement,,,,798,,,
macro_arrangement header_south,2026-12-22,6e96e1a+worktree,global placement,-0.937,-62.815,-0.641,381,,812320,47469
capture_flops (flops moved),2026-12-22,6e96e1a+worktree,detailed placement,-1.266,-131.643,-0.655,,,822123,48803
capture_flops (buffers removed),2026-12-22,6e96e1a+worktree,detailed placement,-1.175,-120.304,-0.660,,,821989,48794
east_pin_margin (before),2026-12-22,2671324+worktree,detailed placement (check_floorplan FAIL),,,,,,,
east_pin_margin (after),2026-12-22,2671324+worktree,detailed placement,-0.221,-2.287,-0.645,,,829050,49092
d97b386 CI,2026-12-22,d97b386,detailed placement,-0.22,-3.06,,,,829050,49092
route_first_pass cts 1,2026-12-22,b1a2fa8+worktree,clock tree and repair (insertion 2.887 ns),-0.567,-2.367,0.022,,,944136,54005
route_first_pass cts 2,2026-12-22,b1a2fa8+worktree,clock tree and repair,-0.026,-0.026,-0.027,,,930069,53389
route_first_pass grt 1,2026-12-22,b1a2fa8+worktree,global route (stopped at iteration 25),,,,8073,,,
route_first_pass grt 2,2026-12-22,b1a2fa8+worktree,global route (stopped at iteration 20),,,,8198,,,
route_first_pass cts 3 (gap 240),2026-12-22,b1a2fa8+worktree,clock tree and repair (insertion 2.880 ns),0.003,0.000,-0.235,,,934739,53955
route_first_pass grt 3 (gap 240),2026-12-22,b1a2fa8+worktree,global route (GRT-0116),,,,2664,,,
route_first_pass grt 4 (gap 240),2026-12-22,b1a2fa8+worktree,global route (GRT-0116),,,,862,,,
route_first_pass cts 4 (gap 240 west 160),2026-12-22,b1a2fa8+worktree,clock tree and repair (insertion 2.929 ns),0.010,0.000,0.022,,,934198,53778
route_first_pass grt 5 (gap 240 west 160),2026-12-22,b1a2fa8+worktree,global route (GRT-0116),,,,5275,,,
macro_arrangement_route header_south reference,2026-12-22,d1f75a5+worktree (netlist of b1a2fa8),global placement (global route GRT-0229),0.031,0.000,-0.652,,,819347,47763
macro_arrangement_route west_stack stock hook,2026-12-22,d1f75a5+worktree (netlist of b1a2fa8),global placement and global route (GRT-0115),-0.920,-49.231,-0.642,1521,,824255,48051
macro_arrangement_route west_stack pin side,2026-12-22,d1f75a5+worktree (netlist of b1a2fa8),global placement and global route (GRT-0115),-0.703,-39.644,-0.638,585,,824255,48051
macro_arrangement_route west_east pin side,2026-12-22,d1f75a5+worktree (netlist of b1a2fa8),global placement and global route (GRT-0115),-0.692,-30.799,-0.614,1644,,817746,47611
macro_arrangement_route south_west pin side,2026-12-22,d1f75a5+worktree (netlist of b1a2fa8),global placement and global route (GRT-0115),-1.110,-163.009,-0.659,1043,,819339,47775
release ec685d7,2026-12-22,ec685d7 (flow from clean 3c6bf9c),make signoff (ECO and sign-off),-0.414,-1.599,-0.082,0,0,,54384
release 32213de,2026-12-22,32213de (clean clone),make signoff (flow to sign-off),-0.414,-1.599,-0.082,0,0,935120,54384
release 25c8566,2026-12-22,25c8566 (clean clone),make signoff (flow to sign-off),0.045,0.000,0.075,0,0,939435,54919
release ae502e9,2026-12-22,ae502e9 (clean clone),make signoff (flow to sign-off; SIGNOFF PASS),0.045,0.000,0.075,0,0,939435,54919
pipelined read (platform RC),2026-12-22,916ed85 (clone),routed base and the command's extraction,-0.019,-0.019,-0.047,0,,1650490,53366
rc fit,2026-12-22,df64c6c+worktree (fitted RC),routed base and the command's extraction,0.331,0.000,,0,,,
pdn_metal5 m5,2026-12-22,e5c5b23+worktree (ae502e9 netlist),global route,-0.044,,0.012,0,,,
release 7e7d083,2026-12-22,7e7d083 (clean clone beside the checkout),make signoff (command: electrical failed on one pin),0.230,0.000,0.059,0,0,942915,54552
work e0cf0b5,2026-12-23,e0cf0b5 (work clone of 7e7d083: last ECO round again),last ECO round and sign-off (SIGNOFF PASS; own clock check failed),0.230,0.000,0.060,0,0,942916,54552
release 795128f,2026-12-23,795128f (clean clone beside the checkout),make signoff (SIGNOFF PASS toe: 29 passed; every own check passed; exit 0),0.230,0.000,0.060,0,0,942916,54552
record 260e68d,2026-12-23,260e68d (release 1.0 database; signoff run --record),sign-off command only (SIGNOFF PASS toe: 29 passed; power_mw 72.52),0.230,0.000,0.060,0,0,942916,54552
lib1,2026-12-23,2210ce6 configuration on the release 1.0 database,sign-off command only on the kit's Liberty 0.1.4 (failed drc density and record),0.032,0.000,0.023,0,TM2.c and six density rules,942916,54552
gated cts,2026-12-23,d7c356a+b3cec92 (gated RTL),clock tree (slow insertion 3.016 ns; skew 0.743 ns),,,,,,,
rectangles,2026-12-23,3d7374f fill on the release 1.0 GDS,signoff --only drc (TM2.c only),,,,,1,,
release 9bb8ef8,2026-12-23,9bb8ef8 (clean clone beside the checkout),make signoff (SIGNOFF FAIL toe: 26 passed; failed antenna drc electrical),0.082,0.000,0.058,0,2,881350,53486
release 146a960,2026-12-23,146a960 (clean clone beside the checkout),make signoff (SIGNOFF FAIL toe: 27 passed; failed slack; open drc TM2.c),0.131,0.000,-0.007,0,1,881729,53505
eco test,2026-12-23,9fb8845 last ECO round on a copy of the 146a960 build,signoff --only slack electrical antenna (all pass),0.132,0.000,0.062,,,,
gate clone,2026-12-23,f0a8f0c flow with b3cec92 RTL (clone_s150),clock tree (slow insertion 2.697 ns; skew 0.451 ns; 1006 gates),,,,,,,
release 9fb8845,2026-12-24,9fb8845 (clean clone beside the checkout),make signoff (SIGNOFF OPEN toe: 28 passed; open drc TM2.c under a tool row; make exit 0),0.114,0.000,0.056,0,1,881778,53502
clock slew,2026-12-24,65bce0e on a copy of the 9fb8845 build (tree stage onward),first ECO round (eco: 0 clock buffers inserted; slacks before its repair on its extraction),-0.092,-0.399,-0.056,,,,
fill s1.0,2026-12-24,a5dfd4c density_fill.py on the 9fb8845 GDS without its database fill (clock keep-out only),signoff --only parasitics slack clocks on the grounded-filler copy,-0.055,,0.062,,,,
fill kb,2026-12-24,a5dfd4c as fill s1.0 with critical nets 1.0 um (no clear zone),signoff --only parasitics slack clocks on the grounded-filler copy,-0.017,,0.064,,,,
fill kc,2026-12-24,a5dfd4c as fill kb with clear zones 0.5 um over and under critical wires,signoff --only parasitics slack clocks on the grounded-filler copy,0.047,,0.062,,,,
fill 1.1,2026-12-24,9fb8845 release filler (GDS and database fill) grounded,signoff --only parasitics slack clocks on the grounded-filler copy (slack failed),-0.129,,,,,,
newfill drc,2026-12-24,a5dfd4c toe_fill.toml --only drc on the fill s1.0 GDS,density deck (open only TM2.c under its tool row),,,,,0,,
nofill drc,2026-12-24,a5dfd4c toe_fill.toml --only drc on the 9fb8845 GDS without added filler,density deck (M2.j to M5.j and M2Fil.h to M4Fil.h fail),,,,,,,
release 8844b54,2026-12-24,8844b54 (clean clone beside the checkout),make signoff (SIGNOFF PASS toe: 29 passed; density run open only TM2.c under its tool row; fill timing pass; make exit 0),0.194,0.000,0.053,0,0,882626,53629
release 58756c6,2026-12-24,58756c6 (clean clone beside the checkout),make signoff (SIGNOFF PASS toe: 29 passed; density run open only TM2.c under its tool row; own checks final-abstract and final-fill-timing fail; make exit 1),0.208,0.000,0.043,0,0,884319,53278
release 3165456,2026-12-25,3165456 (clean clone beside the checkout),make signoff (SIGNOFF PASS toe: 29 passed; density run open only TM2.c under its tool row; every own check passes; make exit 0),0.195,0.000,0.047,0,0,883471,53318
