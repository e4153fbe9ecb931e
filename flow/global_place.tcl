#------------------------------------------------------------------
# global_place.tcl  Timing and routability driven global placement
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/pdn.odb
read_flow_constraints
set_routing_model
set_cell_choice

# Cells start near 56% of the room that halos and channels leave and grow
# by scan, the tree and repair. A target much below 0.7 left the placer
# too little slack and it diverged.
set density 0.72
global_placement -timing_driven -routability_driven -density $density

write_db $build/global.odb
