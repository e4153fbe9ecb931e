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
# Placement stops at an overflow of 0.2. Below it the wirelength grew
# by half or more within a hundred iterations in every trial of run r36,
# with or without the second timing pass, and spread the units over the
# whole core (800 ps lost before repair). Releases 2.0 and 2.1 stopped
# near 0.18 only because the placer reverted from that divergence.
global_placement -timing_driven -routability_driven -density $place_density -overflow 0.2

write_db $build/global.odb
