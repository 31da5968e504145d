run,date,commit,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
bank-01,2026-12-20,uncommitted,vwb_bank,synth,14843,21.0,0.0,,,,3996.9,first bank RTL with 5330 flops; ideal clock and fan-out wires
bank-02,2026-12-20,uncommitted,vwb_bank,place,,72.9,0.0,-7.3,0,,,netlist of bank-01; density 0.62 and SRAM halo 2.16 um; 21 tracks over 115% at the SRAM pin halo
bank-03,2026-12-20,uncommitted,vwb_bank,synth,14916,-19.6,-50.0,,,,4004.6,RTL update with 5330 flops; ideal clock and fan-out wires
bank-04,2026-12-20,uncommitted,vwb_bank,place,15945,120.6,0.0,-7.3,0,,4552,netlist of bank-03; density 0.62 and halo 2.16 um; 15 tracks over 115%
bank-05,2026-12-20,uncommitted,vwb_bank,place,15935,110.3,0.0,-7.1,0,,4555,netlist of bank-03; density 0.50 and halo 2.16 um; 11 tracks over 115%
bank-06,2026-12-20,uncommitted,vwb_bank,place,15897,109.8,0.0,-7.2,0,,4553,netlist of bank-03; density 0.50 and halo 3.24 um; 3 tracks over 115%
bank-07,2026-12-20,uncommitted,vwb_bank,synth,14954,-23.2,-31.3,,,,4011.7,RTL update with 5366 flops; ideal clock and fan-out wires
bank-08,2026-12-20,uncommitted,vwb_bank,place,15939,112.1,0.0,-7.1,0,,4561,netlist of bank-07; density 0.50 and halo 3.24 um; global route without overflow at 22% use
