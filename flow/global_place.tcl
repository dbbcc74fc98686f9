source flow/common.tcl
open_stage scan

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage global
