source [file dirname [info script]]/load.tcl
load_stage 3_pdn

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
global_connect
save_stage 4_global_place
