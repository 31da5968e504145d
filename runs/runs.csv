run,date,commit,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank-01,2026-12-20,uncommitted,vwb_bank,synth,14843,21.0,0.0,,,,3996.9,first bank RTL with 5330 flops; ideal clock and fan-out wires
bank-02,2026-12-20,uncommitted,vwb_bank,place,,72.9,0.0,-7.3,0,,,netlist of bank-01; density 0.62 and SRAM halo 2.16 um; 21 tracks over 115% at the SRAM pin halo
bank-03,2026-12-20,uncommitted,vwb_bank,synth,14916,-19.6,-50.0,,,,4004.6,RTL update with 5330 flops; ideal clock and fan-out wires
bank-04,2026-12-20,uncommitted,vwb_bank,place,15945,120.6,0.0,-7.3,0,,4552,netlist of bank-03; density 0.62 and halo 2.16 um; 15 tracks over 115%
bank-05,2026-12-20,uncommitted,vwb_bank,place,15935,110.3,0.0,-7.1,0,,4555,netlist of bank-03; density 0.50 and halo 2.16 um; 11 tracks over 115%
bank-06,2026-12-20,uncommitted,vwb_bank,place,15897,109.8,0.0,-7.2,0,,4553,netlist of bank-03; density 0.50 and halo 3.24 um; 3 tracks over 115%
bank-07,2026-12-20,uncommitted,vwb_bank,synth,14954,-23.2,-31.3,,,,4011.7,RTL update with 5366 flops; ideal clock and fan-out wires
bank-08,2026-12-20,uncommitted,vwb_bank,place,15939,112.1,0.0,-7.1,0,,4561,netlist of bank-07; density 0.50 and halo 3.24 um; global route without overflow at 22% use
bank-09,2026-12-20,uncommitted,vwb_bank,cts,19554,84.6,0.0,-0.7,,,4891,netlist of bank-07; tree with -max_skew 30; SRAM on a copy of a shallow leaf (43 ps early at SS); hold margin 15 ps with BUFx2 only: 3429 hold buffers and the repair stopped at its buffer cap
bank-10,2026-12-20,uncommitted,vwb_bank,cts,19562,31.5,0.0,-13.6,,,,netlist of bank-07; HB delay cells and a hold margin of 5 ps: still 3402 hold cells (2119 on scan inputs) and the cap; shift paths between clock branches
bank-11,2026-12-20,uncommitted,vwb_bank,cts,17650,30.5,0.0,7.3,,,,netlist of bank-07; chains reordered leaf net by leaf net after the tree: 1500 hold cells and hold met at both corners
bank-12,2026-12-20,uncommitted,vwb_bank,route,18137,,,,0,,,netlist of bank-07; detailed route stopped with DRT-0073: all 521 SRAM pins half an M4 track off (SRAM at y 1.080 um); the floorplan lifts it onto the track grid
bank-13,2026-12-20,uncommitted,vwb_bank,final,18228,137.6,0.0,3.8,0,0,4766,netlist of 5385 flops; routed and extracted; first whole sign-off: 17 ports on logic (electrical port_buffers)
bank-14,2026-12-20,uncommitted,vwb_bank,final,18576,123.5,0.0,8.1,0,0,4800,netlist of 5397 flops; 658 port buffers at the tree; hold_ps is the fast corner after extraction; setup at SS
bank-15,2026-12-20,uncommitted,vwb_bank,final,18580,123.3,0.0,0.7,0,0,4797,netlist of 5397 flops; M5 strap pair inside the row ends west of the SRAM (estimated drop 0.49% to 0.33% at 12 mW); hold margin 12 ps on global routes after a first try left -0.5 ps at FF
bank-16,2026-12-20,uncommitted,vwb_bank,eco,19076,123.3,0.0,11.8,0,0,4826,layout of bank-15; sign-off read hold -5.9 ps at FF on scan_in[3] to st_data_q[31]/SI (flow +0.7); hold repair on the extracted wires with a 10 ps margin: 496 cells and 988 nets routed again with no violation
bank-17,2026-12-20,uncommitted,vwb_bank,signoff,19076,130.5,0.0,8.4,0,0,4826,sign-off of the layout of bank-16 with --only (17 checks of timing and layout): all pass; setup at SS and hold at FF by the sign-off's own extraction; function checks fail on the testbench
top-01,2026-12-20,7a76e21,kalix_vwb,place,,-21.0,-28.1,-2.6,21,,,scratch bank view (90.144 x 97.2 um); 21 overflowing edges at bank 2's corner of the crossing; ports up to x 224.592 um in the routing cells that bank 2 covers
top-02,2026-12-20,uncommitted,kalix_vwb,synth,20675,,,,,,41484,routed bank's views of 16:02; 7427 flops; synthesis estimate misses by 61 ps (drain output dr_data)
top-03,2026-12-20,uncommitted,kalix_vwb,place,,10.9,0.0,-3.9,0,,,netlist of top-02 on the real views; column 31.75 um; no overflow; 103 cells over at 80% capacity along the column's edges
top-04,2026-12-20,uncommitted,kalix_vwb,place,,-5.6,-5.6,-6.2,0,,,new RTL (7446 flops); ports 2 um off the banks' edges; crossing fence widened by 10.8 um: 3057 cells over at 80% capacity; sc_addr[4] port drives 23.8 fF
top-05,2026-12-20,uncommitted,kalix_vwb,place,,37.2,0.0,14.0,0,,,new RTL (7463 flops); fence back to the column; buffers on all ports before placement; 415 cells over at 80% capacity
top-06,2026-12-20,uncommitted,kalix_vwb,cts,45949,-11.6,-12.3,6.0,,,,netlist of top-05; tree latency 524 ps at SS; 1021 input ports miss hold by up to 68 ps under 5% derates: 13124 delay cells; scan_in to bank scan pins -11.6 ps at a 500 ps budget
top-07,2026-12-20,uncommitted,kalix_vwb,route,,-184.6,-14289.1,-217.0,0,,,layout of top-06 on global routes; repair_design buffered 34556 nets (38675 buffers) and setup fell to -185 ps; stopped
top-08,2026-12-20,6b97597+rtl,kalix_vwb,cts,44380,15.3,0.0,6.1,,,,RTL of 6b97597 with the working copies of kalix_vwb.sv and vwb_ingress.sv of 16:37 (7471 flops; 20 top chains of 383 at most); scan budgets 400 ps in func; hold_ps at FF; latency 530 ps at SS and 321 at FF; bank clock pins 312 to 322 ps
top-09,2026-12-20,6b97597+rtl,kalix_vwb,route,46781,44.3,0.0,10.0,0,,,layout of top-08 on global routes; timing repair alone; clock skew 111 ps on global routes before repair (24 estimated); registers -16.8 to +35.6 ps around the mean
top-10,2026-12-20,6b97597+rtl,kalix_vwb,route,,,,,0,149,,layout of top-09 detailed-routed: 85 Port Not Drawn on the M9 bump pins (straps 0.8 um off the bumps) and 64 M3/M4 end-of-line faults at the south banks' port edge; a second router call and a rip-up ECO stayed at 35 to 45
top-11,2026-12-20,2cf51c2,kalix_vwb,place,39025,54.6,0.0,14.3,0,,,RTL of 2cf51c2 (20727 cells; 7471 flops); south banks lifted 12 nm onto the north banks' M4 track phase; M6 straps 2.08 um clear of the port edges; M9 straps on the bumps; 24.3% of the tracks in use
top-12,2026-12-20,2cf51c2,kalix_vwb,cts,45012,21.1,0.0,6.0,,,6031,layout of top-11; latency 475 ps SS and 279 FF; bank clock pins 252 to 273 ps SS; registers -7.2 to +19.7 ps around the mean; hold_ps at FF
top-13,2026-12-20,2cf51c2,kalix_vwb,route,47451,45.8,0.0,-2.8,0,0,6696,layout of top-12; global route 25.2% without overflow; detailed route with no violation in 12 min; extracted hold at FF -2.8 ps on shift paths
top-14,2026-12-20,2cf51c2,kalix_vwb,final,51675,45.6,0.0,11.2,0,0,6942,layout of top-13 after the ECO on extracted wires: 4224 delay cells and 8183 nets routed again with no violation; hold 27.6 ps SS; SLVT 9.0%; latency 427 ps SS
top-15,2026-12-20,2cf51c2,kalix_vwb,signoff,51675,45.0,0.0,10.5,0,,6942,layout of top-14; sign-off without drc bench coverage mutants: slack electrical routing ir (0.91%) power (30.2 mW) pass; clocks slew 66.9 ps at TT on 10 fenced probe registers; lvs wells 1408 (top taps _L and bank taps _R); equiv and rtl with test_mode free
top-16,2026-12-20,2cf51c2,kalix_vwb,final,50369,21.1,0.0,9.6,0,0,6810,top taps TAPCELL_ASAP7_75t_R (lvs then 7 of 7); tree aimed at 45 ps: still 62.4 ps at a register on estimated wires; evening out the routed tree took both rounds back
top-17,2026-12-20,2cf51c2,kalix_vwb,final,49649,37.7,0.0,9.1,1,0,6775,clock buffers that drive fenced registers join the fence (50): register clock slew at most 46.4 ps at SS extracted; one global-route edge over by one track at bank 2's corner resolved by the detailed route; 3689 ECO delay cells; SLVT 9.6%
bank-17,2026-12-20,uncommitted,vwb_bank,final,19807,80.9,0.0,12.7,0,0,3262.0,partition budgets (inputs 20 to 680 ps; outputs -25 to 650 ps; scan ports 500 ps) and the frozen outline as a setting; 3080 delay cells; 56.1%
bank-18,2026-12-20,uncommitted,vwb_bank,final,19218,80.1,0.0,11.4,0,0,3220.5,input minimum 30 ps; 2493 delay cells; 55.6%
bank-19,2026-12-20,uncommitted,vwb_bank,final,19760,94.8,0.0,12.4,0,0,3243.5,SRAM clocked one tree level up and HB1xp67 as input port buffer; 3035 delay cells; 55.9%
bank-20,2026-12-20,uncommitted,vwb_bank,final,19454,80.2,0.0,12.3,0,0,3228.8,HB1xp67 input port buffer alone; 2729 delay cells; 55.7%
bank-21,2026-12-20,uncommitted,vwb_bank,final,18816,78.6,0.0,11.3,0,0,3196.6,BUFx2 port buffers; hold margin on global routes 6 ps; 2091 delay cells; 55.3%
bank-22,2026-12-20,uncommitted,vwb_bank,final,18692,87.4,0.0,10.8,0,0,3188.0,chain leaves in falling clock arrival; ECO margin 7 ps; 1932 delay cells; 55.2%
bank-23,2026-12-20,uncommitted,vwb_bank,final,19015,98.9,0.0,10.1,0,0,3213.3,input minimum back to 20 ps; 2256 delay cells; 55.5%
bank-24,2026-12-20,uncommitted,vwb_bank,signoff,18987,101.1,0.0,12.2,0,0,3206.6,SRAM clocked one tree level up; whole sign-off: electrical fails on the slew of two delay cells at SRAM inputs (341 ps against 320)
bank-25,2026-12-20,uncommitted,vwb_bank,final,18949,95.7,0.0,13.0,0,0,3205.3,budgets read again on the parasitics; design repair after the ECO; the ECO pads 490 narrow endpoints with no miss
bank-26,2026-12-20,uncommitted,vwb_bank,final,18459,95.8,0.0,8.1,0,0,3176.7,ECO mends real hold misses only (margin just under zero); 1695 delay cells; 55.1%
top-18,2026-12-20,uncommitted,kalix_vwb,cts,42044,45.8,0.0,6.1,,,6000,RTL of 2cf51c2 on the views of bank-16; test_mode and scan_en trees by branch (87 and 606 buffers); chains ordered by clock leaf (5386 to 1263 neighbours on different leaves); 1956 delay cells at the tree; latency 505 ps SS
top-19,2026-12-20,uncommitted,kalix_vwb,cts,42658,20.4,0.0,6.0,,,6269,placement of top-18; five trees one session each; BUFx24 root at the clock pin: latency 505 to 415 ps SS and bank clock pins 288 to 203 ps; 70 um reach and a list without BUFx2/BUFx3 worse; estimates from the extraction rules: 436 ps on global routes against 479 and 3500 delay cells through global route against 5584
top-20,2026-12-20,uncommitted,kalix_vwb,final,47209,40.3,0.0,10.5,0,0,7016,root at the pin on the platform's estimates; latency 405 ps SS and 257 FF extracted; delay cells 2175 tree + 3409 route + 1140 ECO = 6724 (top-17 8084); scan_en trunk input 410 ps; scan shift check passes
top-21,2026-12-20,uncommitted,kalix_vwb,final,41513,70.2,0.0,13.3,0,0,6244,estimates from the extraction rules; budgets from the top's own registers in flat timing (st_epoch[0] path +39.2 flat against +38.9 alone on top-17); latency 385 ps SS; 5170 delay cells; 5 pins over 320 ps slew (SI 390 ps)
top-22,2026-12-20,uncommitted,kalix_vwb,final,41521,31.0,0.0,12.1,0,0,6311,flow of top-21 with repeaters on the test trunks and a 20% slew margin at placement and tree; 5514 delay cells; one scan input at 406 ps slew on extracted wires (estimated 202 ps over 190 um)
top-23,2026-12-20,uncommitted,kalix_vwb,final,40861,44.6,0.0,12.5,0,0,6385,wires over 150 um buffered at placement and tree; latency 408 ps SS and 249 FF; 4774 delay cells (top-17 8084); test_mode 159 ps and scan_en 139 ps slew; 3 pins over 320 ps (336); flat hold +3.3 ps at FF with bank-16; shift hold +32.3 SS +12.5 FF
top-24,2026-12-20,uncommitted,kalix_vwb,final,45356,35.2,0.0,11.9,0,0,6561,wires over 100 um buffered: about 3800 more buffers and 6 pins over the slew limit (382 ps); not kept
top-25,2026-12-20,uncommitted,kalix_vwb,eco,40861,44.6,0.0,12.5,0,0,6385,ECO of top-23 with drivers of pins over the slew limit made stronger on extracted wires: 2 drivers; no pin over a limit; hold and setup as top-23; repair_design there buffered 11785 nets and was dropped
top-26,2026-12-20,uncommitted,kalix_vwb,final,40861,44.6,0.0,12.5,0,0,6385,whole flow as handed over: top-23 and the slew step of the ECO (2 drivers); no pin over a limit; latency 408 ps SS and 249 FF; 4774 delay cells (top-17 8084); test_mode 159 ps and scan_en 139 ps slew; shift hold +32.3 SS +12.5 FF
bank-27,2026-12-20,uncommitted,vwb_bank,final,18285,92.0,0.0,8.3,0,0,3167.9,pins frozen with the outline from the DEF of bank-16 (flow/bank/pins.csv); 1602 delay cells; 55.0%
top-27,2026-12-20,uncommitted,kalix_vwb,route,,-26.1,-55.7,-21.6,13%,49960,,flow of top-26 on the views of bank-26: 1285 of the bank's pins had moved; 13% of the die over capacity up to 150% above bank 3; registers to 72.7 ps after the mean; stopped
top-28,2026-12-20,uncommitted,kalix_vwb,final,42368,55.9,0.0,12.3,0,0,6535,flow of top-26 on the views of bank-27 (pins frozen); latency 417 ps SS; bank clock pins 204 to 218 ps; test_mode 215 ps and scan_en 117 ps slew at SS
bank-28,2026-12-20,uncommitted,vwb_bank,final,18490,81.5,0.0,6.1,0,0,3175.8,input maximum 740 ps after flat timing with whole boundary nets showed the top taking up to 707 ps (top-28); 1575 delay cells; 55.1%
bank-29,2026-12-21,uncommitted,vwb_bank,final,18490,83.7,0.0,4.6,0,0,3175.8,delay cells barred again before the ECO's slew repair: in bank-28 the repair took HB1xp67 as the buffer of an SRAM input and sign-off read 338 ps of slew against 320; electrical passes
top-29,2026-12-21,uncommitted,kalix_vwb,final,43191,55.2,0.0,12.5,0,0,6546,flow of top-28 on the views of bank-29; flat timing with whole boundary nets: func setup +51.1 ps SS and hold +7.6 ps FF; port budgets within but u_bank3 busy 651.0 ps against 650
bank-30,2026-12-21,1f65825,vwb_bank,signoff,18490,83.7,0.0,4.6,0,0,3175.8,release 1.0: clean clone and make signoff; SIGNOFF PASS with --record; equal to bank-29
top-30,2026-12-21,1f65825,kalix_vwb,signoff,43191,44.6,0.0,12.4,0,0,6546,release 1.0: clean clone and make signoff; SIGNOFF PASS with --record (levels reads bank-30); equal to top-29; 6381 delay cells (1896 tree, 2509 route, 1976 ECO)
bank-31,2026-12-21,78d9a54,vwb_bank,signoff,18490,83.7,0.0,4.6,0,0,3175.8,release 1.0 on a replaced machine: clean clone and make signoff; SIGNOFF PASS with --record and then with --release; equal to bank-30
top-31,2026-12-21,78d9a54,kalix_vwb,signoff,43191,44.6,0.0,12.4,0,0,6546,release 1.0 on a replaced machine: clean clone and make signoff; SIGNOFF PASS with --record (levels reads bank-31); equal to top-30; idle power 8.83% of full load
bank-32,2026-12-21,uncommitted,vwb_bank,final,18510,81.5,0.0,5.1,0,0,3173.6,release 1.0 flow with power recovery on slack before the hold repair; 2177 delay cells; 55.1%
bank-33,2026-12-21,uncommitted,vwb_bank,final,18407,78.6,0.0,1.8,0,0,3166.5,SRAM clocked two levels up its branch (derived window); SRAM delay cells 208 to 23; 2200 delay cells; 55.0%
bank-34,2026-12-21,uncommitted,vwb_bank,final,19505,80.9,0.0,8.8,0,0,3052.2,xp and x1p sizes allowed in synthesis and layout; synthesized 2738 um2 in place of 2906; 2852 delay cells; 53.7%
bank-35,2026-12-21,uncommitted,vwb_bank,final,18339,84.9,0.0,4.3,0,0,3161.1,input minimum 30 ps; 2066 delay cells; 54.9%; dropped since the delay moves to the top eight times
bank-36,2026-12-21,uncommitted,vwb_bank,final,19229,70.2,0.0,9.9,0,0,3031.7,bank-32 + bank-33 + bank-34 together; 2423 delay cells; 53.4%
bank-37,2026-12-21,uncommitted,vwb_bank,cts,,,,,,,,input registers on a copy of their leaf buffer one level up: clocked 8 ps later at placement; stopped at the tree
bank-38,2026-12-21,uncommitted,vwb_bank,cts,,,,,,,,input registers on the net above their leaf: clocked 31 ps later at placement; stopped at the tree
bank-39,2026-12-21,uncommitted,vwb_bank,final,18687,61.2,0.0,4.4,0,0,2993.4,bank-36 with HB2xp67 as each input's port buffer; 2209 delay cells; 53.0%
bank-40,2026-12-21,uncommitted,vwb_bank,final,18201,66.2,0.0,4.8,0,0,2962.6,bank-39 with the hold repair before the route on misses only (margin -0.01 ns); 1720 delay cells; 52.6%
bank-41,2026-12-21,uncommitted,vwb_bank,final,17958,66.9,0.0,2.1,0,0,2948.4,bank-40 with route hold margin 3 ps; hold +3.4 SS and +2.1 FF too thin for flat timing; rejected
bank-42,2026-12-21,be9a5f4,vwb_bank,final,18201,66.2,0.0,4.8,0,0,2962.6,committed flow of bank-40; whole sign-off without --record passes every check but record (figures differ from release 1.0 as intended): setup +67.6 ps and hold +4.6 ps
top-32,2026-12-21,uncommitted,kalix_vwb,final,,-68.9,,,0,,,input delay at the pins and no edge rows on the views of release 1.0: 1993 clock buffers in 14 levels; setup -68.9 ps on bank scan_out to scan_out; rejected
top-33,2026-12-21,uncommitted,kalix_vwb,final,45833,,,,0,,,first run on the views of bank-42 with delay cells usable as buffers: setup -114.6 ps at global route before repair; SLVT 10%; 12148 delay cells; 4 HB1 drivers over their slew limit without a stronger size
top-34,2026-12-21,4bb6fc6,kalix_vwb,final,41136,39.0,0.0,12.5,0,0,6431.9,views of bank-42; delay cells barred outside the hold repairs; input delay at 502 pins; 5099 delay cells; 1251 clock buffers; SLVT 3.7%; 6 slew violations up to -30 ps on bank output nets
top-35,2026-12-21,uncommitted,kalix_vwb,eco,39035,29.9,0.0,10.0,0,,6335.9,scan chains in the tree's walk order, power recovery after the route stage's setup repair (resized nothing), ECO split buffers; route hold repair 1063 delay cells on 74 ends; ECO 1547 on 6 ends and 3017 nets routed again; stopped in the ECO's third round of router faults (figures at global route)
top-36,2026-12-21,uncommitted,kalix_vwb,final,40580,43.9,0.0,12.5,0,0,6426.7,top-35 without power recovery at 6 threads: ECO 1543 delay cells for 7 ends under 10 ps; 2 nets split; no slew miss
top-37,2026-12-21,uncommitted,kalix_vwb,final,40067,43.9,0.0,10.6,0,0,6396.7,top-36 with ECO hold margin 8 ps: the ECO still put 1030 delay cells on ends that all met 8 ps
top-38,2026-12-21,48ed71c,kalix_vwb,final,38071,43.4,0.0,10.1,0,0,6281.0,hold repairs after the tree pad only ends under their margin: route 75 and ECO 22 delay cells; 1572 delay cells in all (census); hold +14.1 SS; no slew miss
top-40,2026-12-21,4fcd85a,kalix_vwb,final,38071,43.4,0.0,10.1,0,0,6281.7,top-38 with the ECO holding bank inputs to their 740 ps budget: 7 buffers and inverters made stronger on 1 late input; flat timing on the flow's extraction: bank 3 worst input 711.7 ps (744.4 in top-38, 699.4 on the sign-off's extraction of top-39), check-port-budgets passes; func setup +46.0 SS and hold +4.7 FF; after release 1.1, not in its figures
bank-43,2026-12-21,9fa8a7d,vwb_bank,signoff,18201,67.6,0.0,4.6,0,0,2962.6,release 1.1: clean clone and make signoff; SIGNOFF PASS with --record; equal to bank-42; 52.6%
top-39,2026-12-21,9fa8a7d,kalix_vwb,signoff,38071,41.6,0.0,7.8,0,0,6281.0,release 1.1: clean clone and make signoff; SIGNOFF PASS with --record (levels reads bank-43); equal to top-38; every own check passes but the scan checks, whose trace knew no xp inverter (fixed in 40f5e52, then passing on the same netlists); bank inputs up to 699.4 ps against 740 on the sign-off's extraction
bank-44,2026-12-21,78d9a54,vwb_bank,final,18490,81.6,0.0,4.6,0,0,3175.8,release 1.0 flow run again from its commit to the final layout for the before-and-after table; equal to bank-31 in the flow's figures; standard-cell leakage 24.2 uW at TT
top-41,2026-12-21,78d9a54,kalix_vwb,final,43191,55.2,0.0,12.5,0,0,6546.2,release 1.0 flow run again from its commit on bank-44; equal to top-29/top-31 in the flow's figures; SLVT 460 cells; standard-cell leakage 70.5 uW at TT
top-42,2026-12-21,uncommitted,kalix_vwb,route,38167,-181.1,-20039.2,4.6,,,5791.7,first run on the budget views with the scan ports at their 500 ps budgets: scan outputs 512 ps late at 1 GHz after the tree; the repair buffered them and the global route overflowed (GRT-0116); stopped
top-43,2026-12-21,uncommitted,kalix_vwb,final,39498,21.3,0.0,10.1,0,0,6223.0,budget views with the scan ports on the view's arcs; the layout tool's extraction; 1960 clock buffers (the placement's tree); SLVT 5296 cells
top-44,2026-12-21,uncommitted,kalix_vwb,final,39515,21.1,0.0,10.0,0,0,6223.8,ECO and final of top-43 again with OpenROAD's extraction; hold at FF fell 8.5 ps from the global route to the extraction (10.0 to 1.5)
bank-45,2026-12-21,uncommitted,vwb_bank,final,18201,67.3,0.0,4.6,0,0,2962.6,ECO and final of the bank with OpenROAD's extraction: extracted hold 7.3 ps SS and 4.6 ps FF, no repair needed; views write the mean clock (195.6 ps SS, 113.7 ps FF)
top-45,2026-12-21,uncommitted,kalix_vwb,final,38865,45.8,0.0,10.1,0,0,6521.2,whole top on bank-45 with budget views (flat output delays) and OpenROAD's extraction; hold at FF fell 6.2 ps from the global route to the extraction; sign-off timing alone on it: setup 43.4 SS and hold 23.9 SS and 10.1 FF (flow 45.8/23.9/10.1) but 6 pins over the slew limit (337.0 ps against 320); flat timing func +43.4/+4.6, check-port-budgets passes (thinnest 15.8 ps)
top-46,2026-12-21,uncommitted,kalix_vwb,final,38779,45.8,0.0,3.8,0,0,6516.2,ECO and final of top-45 again with the ECO padding real hold misses only and a second pass: no hold repair; the same 6 slew pins at the final stage, which the budget view's flat output delay hid from the ECO
top-47,2026-12-21,uncommitted,kalix_vwb,final,38783,45.8,0.0,3.8,0,0,6516.6,ECO and final of top-45 again with outputs keeping the view's rise with load: 4 nets split for slew and 1 delay cell (an end 11.8 ps short at FF); no limit violations at the final stage
bank-46,2026-12-21,e137afc,vwb_bank,signoff,18201,67.6,0.0,4.6,0,0,2962.6,first release 1.2 build (clean clone and make signoff): SIGNOFF PASS with --record and with --release; equal to bank-43 in every sign-off figure
top-48,2026-12-21,e137afc,kalix_vwb,final,38260,34.0,0.0,1.1,0,1,6177.0,first release 1.2 build on bank-46: the ECO's third round left a short on M2 between the input and output of port buffer output1344 (pr0_data[101]); stopped in its sign-off; on its database one more round, or moving the buffer two sites, clears it
bank-47,2026-12-21,1d12da9,vwb_bank,signoff,18201,67.6,0.0,4.6,0,0,2962.6,release 1.2: clean clone and make signoff (exit 0); SIGNOFF PASS with --record and with --release; equal to bank-43 in every sign-off figure; views from OpenROAD's SPEF, mean clock 195.6 ps SS and 113.7 ps FF
top-49,2026-12-21,1d12da9,kalix_vwb,signoff,38260,45.7,0.0,5.7,0,0,6177.0,release 1.2: clean clone and make signoff (exit 0) on bank-47; SIGNOFF PASS with --record; budget views in the repairing stages and OpenROAD's extraction; the ECO moved output1344 and cleared its router faults in five rounds; every own check passes: flat func +45.7/+15.8 SS and +4.6 FF hold, budgets thinnest 5.5 ps (input earliest), idle 8.21%, SLVT 1.27%
bank-48,2026-12-22,9546153,vwb_bank,eco,18227,67.2,0.0,4.6,0,0,2965.8,ECO 1 dev: functional ECO on the rebuilt release 1.2 bank (flow figures); 25 cells from the netlist change and 2 slew buffers added; 1 removed; no start cell moved or resized; 40 nets with changed pins; 0 router violations
bank-49,2026-12-22,8b1be1b,vwb_bank,signoff,18227,67.4,0.0,4.3,0,0,2965.8,ECO 1 dev: vwb_bank_eco1 SIGNOFF PASS with --record (bench without +test=drain_bound yet); hold at FF 4.6 -> 4.3 ps on input st_data[104]: the sign-off's reference register moved from u_drain.dr_data[216] (108.0 ps) to u_drain.fill_tag[20] (107.2 ps)
top-50,2026-12-22,8b1be1b,kalix_vwb,signoff,38260,45.7,0.0,5.7,0,0,6177.0,ECO 1 dev: kalix_vwb_eco1 on release 1.2's top with the ECO'd bank; every check passed but frozen (a start equal to the final DEF is refused; the configuration now compares ports, netlist and clock tree with release 1.2's netlist); every own check passed on the ECO'd databases: flat unchanged, budgets thinnest 5.5 ps, idle 8.20%, SLVT 1.29%, scan 389-flop chain
bank-50,2026-12-22,0c8f873,vwb_bank,signoff,18227,67.4,0.0,4.3,0,0,2965.8,release 1.3: clean clone and make signoff; the rebuilt start equals release 1.2's bank DEF; ECO 1 as bank-48 (27 added, 1 removed, none moved or resized); vwb_bank_eco1 SIGNOFF PASS with --record (29 checks) and with --release (30 checks, record within 2%); drain_wait 36, forward_wait 83 (bank-5 test)
top-51,2026-12-22,0c8f873,kalix_vwb,signoff,38260,45.7,0.0,5.7,0,0,6177.0,release 1.3 on bank-50: release 1.2's top rebuilt (ECO five rounds, output1344 moved again) with the ECO'd bank's GDS and views; kalix_vwb_eco1 SIGNOFF PASS with --record (30 checks, levels reading bank-50); mutant u_bank2.u_drain.read_urgent stuck at 0 survived the bank-5 test (caught from a362539)
bank-51,2026-12-22,b7e2de5,vwb_bank,signoff,18227,49.7,0.0,1.0,0,0,2972.5,1.1 GHz grade first bank: ECO 1 in the RTL; budgets 655/592; slack passes at 909 ps (hold FF +1.0 on a shift path of the queue); electrical fails: setup repair at the tree took the port buffer off st_valid; lvs read a stale GDS; power ran the workload at 1 ns
bank-52,2026-12-22,ec2c79c,vwb_bank,signoff,18256,48.1,0.0,2.0,0,0,2974.6,port buffers kept through the repairs (3146 kept); electrical passes; setup +48.1 (st_valid at its budget), hold +3.9 SS/+2.0 FF on queue shift paths; bench 15/15 with drain_bound on the RTL; power failed on the 1 ns workload (design descriptions fixed in eec2392); stopped before mutants
top-52,2026-12-22,ec2c79c,kalix_vwb,signoff,38461,12.6,0.0,0.7,0,0,6438.1,1.1 GHz grade first top on bank-52 without a fence: the repair met the south inputs with SLVT and rebuilt fold logic (pr0_addr to select_stage +14.1; scan_in[99] into bank 7 +12.6); hold FF +0.7 on pr0_addr to request_tag; SLVT 7.3% at the top; sign-off slack only (stopped before power)
top-53,2026-12-22,uncommitted,kalix_vwb,place,,,,,,,,south-input capture registers alone fenced within 30 um of the south pins (on bank-52): the fold and decode stayed in the spine and the address wire ran up and back; stopped; build lost with its machine
bank-54,2026-12-22,f861926,vwb_bank,signoff,,54.1,0.0,4.0,0,0,,release attempt 1 of the grade (make signoff in a clean clone): SIGNOFF PASS 28 checks; 15471 synthesized cells; power 12.991 mW; drain_wait 36 forward_wait 93; probe latency 7 spread 0
top-55,2026-12-22,f861926,kalix_vwb,signoff,39552,-27.6,,,0,0,,release attempt 1: SIGNOFF FAIL in slack (scan_in[43] to u_bank3/scan_in[1] -27.6 ps in func; bank chains began far from their scan pins) and electrical (remap20740/A 384 ps; slew split buffer beside the driver); flow final -34.1 ps; SLVT 12.5%
bank-55,2026-12-22,67acf1f,vwb_bank,final,,45.0,0.0,3.9,0,0,,chain heads and tails at the flops nearest the scan ports (changes as committed in 67acf1f); hold 7.1 SS / 3.9 FF; SLVT 0.5%; build lost with its machine
top-56,2026-12-22,0966c46,kalix_vwb,cts,,-100.3,-2394.0,,,,,SOUTH_INPUT_FENCE on (registers and their input cones at the pins) on bank-55: fenced registers clocked up to 78 ps after the mean; stopped at the tree; build lost with its machine
top-57,2026-12-22,1ac9696,kalix_vwb,final,39119,16.3,0.0,3.5,0,0,,no fence on bank-55 with the ECO's slew split halfway to the farthest reader: hold 12.2 SS / 3.5 FF; SLVT 14.1%; test_mode slew 236.6 ps; not judged by the sign-off (machine shut down); build lost
bank-56,2026-12-22,0966c46,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,release attempt 2 (make signoff in a clean clone at 6 threads): SIGNOFF PASS 28 checks; the bank of bank-55 rebuilt to the same figures
top-58,2026-12-22,0966c46,kalix_vwb,signoff,39119,19.0,0.0,-1.2,0,0,,release attempt 2: SIGNOFF FAIL in slack only: hold FF -1.2 ps on pr0_addr[5] to u_probe_xbar.request_chunk[1] where the flow read +3.5 (the sign-off's input reference register is clocked 4.7 ps earlier); the same database with the ECO's hold margin at 8 ps read +19.0 setup and +5.1 hold in the sign-off's slack check (--only parasitics slack electrical all passed)
bank-57,2026-12-22,613446b,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,release 2.0: clean clone and make signoff at 6 threads; SIGNOFF PASS 28 checks with --record; power 13.02 mW; IR 0.384%; utilization 52.7%; SLVT 0.45%
top-59,2026-12-22,613446b,kalix_vwb,signoff,39133,19.0,0.0,5.1,0,0,6278.8,release 2.0 on bank-57: SIGNOFF PASS 29 checks with --record; every own check passed (flat func +19.0/+3.9 FF; budgets every copy; idle 8.54%; SLVT 3.35%; scan 132 chains); power 138.8 mW; IR 1.158%
bank-58,2026-12-23,9964ad5,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,RTL of the check-order and ring-answer mend (bank RTL unchanged; layout equal to bank-57): SIGNOFF FAIL in gatesim only: the responder's first answer assertion compared with the value before the first edge and fired at time 0 from every random start
bank-59,2026-12-23,3d058c3,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,assertions look forward only: SIGNOFF PASS 28 checks; power 13.02 mW; IR 0.384%; utilization 52.7%
top-60,2026-12-23,3d058c3,kalix_vwb,eco,39545,19.5,0.0,1.0,1,47,,on bank-59: one global-route edge over at bank 2's north-west corner (139% near 223.4 99.2; 9.4% of the die over 100%); detailed route closed after 45 minutes; extracted +19.5 setup and +1.0 hold FF before the ECO; the ECO's route left 47 violations at that corner and its first fault round rose past 600; stopped
top-61,2026-12-23,ad30e25,kalix_vwb,place,,,,,,,,hard placement blockages 8 x 6.75 um at the column's south corners: the placement check stopped on 18 fixed end caps and taps under them (DPL-0033)
top-62,2026-12-23,d8e5447,kalix_vwb,place,,,,,,,,as top-61 with the north corners too (branch): stopped the same way
bank-60,2026-12-23,8068670,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,release attempt 1 of the mend (clean clone at 6 threads): SIGNOFF PASS 28 checks; the bank of bank-59
top-63,2026-12-23,8068670,kalix_vwb,signoff,,-6.3,-12.5,,0,0,,release attempt 1 on bank-60: soft keep-outs at the column's south corners; global route 121% at the west corner (8.7% over 100%); detailed route clean in 10 minutes; ECO closed with no violation at -3.6 setup (flow) and +8.2 hold FF; SIGNOFF FAIL in slack only: setup SS -6.3 ps on pr1_addr[16] to u_probe_xbar.select_stage[14] (3 endpoints)
bank-61,2026-12-23,94b299b,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,keep-outs at all four corners (branch): the bank of bank-59
top-64,2026-12-23,94b299b,kalix_vwb,eco,,-24.9,,8.2,0,0,,on bank-61: global route 123% at the east corner; routed and ECO closed clean at -24.9 setup (flow); stopped
top-65,2026-12-23,f227107,kalix_vwb,eco,,-62.5,,8.2,0,0,,ECO stage alone on top-63's routed database, south inputs buffered at their pins without joining the foot's fence: the legalizer moved the buffers 119 um away and each pass added more (pr1_addr[39] -26.6 then -44.8)
top-66,2026-12-23,f227107,kalix_vwb,eco,,3.6,0.0,8.2,0,0,,ECO alone on top-63's route, pin buffers in the foot's fence at margin 3: pr1_addr[16] and pr1_addr[39] buffered; +3.6 setup (pr0_addr[15]) hold 13.2 SS / 8.2 FF; no router or antenna violation
top-67,2026-12-23,a33f360,kalix_vwb,eco,,19.4,0.0,8.2,0,0,,ECO alone on top-63's route at a setup margin of 8 ps: pr0_addr[15] buffered too; +19.4 setup hold 13.2 SS / 8.2 FF; no router or antenna violation
bank-62,2026-12-23,a33f360,vwb_bank,signoff,18143,54.2,0.0,3.9,0,0,2969.1,release 2.1: clean clone and make signoff at 6 threads; SIGNOFF PASS 28 checks with --record; the bank of release 2.0 figure for figure
top-68,2026-12-23,a33f360,kalix_vwb,signoff,39266,15.7,0.0,8.5,0,0,6395.8,release 2.1 on bank-62: top-63's placement and route with top-67's ECO (pin buffers on pr0_addr[15] pr1_addr[39] pr1_addr[16]); SIGNOFF PASS 29 checks with --record; setup +15.7 SS on pr0_addr[32] to u_probe_xbar.select_stage[12]; hold +22.0 SS / +8.5 FF; power 139.6 mW; IR 1.164%; SLVT top 18.76%
