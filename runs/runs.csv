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
