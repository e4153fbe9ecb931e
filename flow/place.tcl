#------------------------------------------------------------------
# place.tcl  Scan chains, port buffers, repair and legalization
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/global.odb
read_flow_constraints
set_routing_model
set_cell_choice
set_padding

source flow/scan_stitch.tcl

#------------------------------------------------------------------
# Buffers and repair
#------------------------------------------------------------------
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# Setup is repaired here already, so that the placement report shows
# what the clock tree starts from.
repair_timing -setup -setup_margin 0 -repair_tns 50

detailed_placement
optimize_mirroring
check_placement -verbose

#------------------------------------------------------------------
# Results
#------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build/place.odb
