#------------------------------------------------------------------
# global_place.tcl  Timing and routability driven global placement
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/pdn.odb
read_flow_constraints
set_routing_model
set_cell_choice

# At 0.72 (run r10) the logic packed into the centre above the macro row,
# left the north corners empty, and global routing kept 392 overflows
# there (run r11).
set_padding
global_placement -timing_driven -routability_driven -density $place_density

write_db $build/global.odb
