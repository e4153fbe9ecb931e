#------------------------------------------------------------------
# report_place.tcl  Timing, density and picture after placement
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/place.odb
read_sdc constraints/func.sdc
set_routing_model
estimate_parasitics -placement

#------------------------------------------------------------------
# Timing at the slow corner
#------------------------------------------------------------------
set timing $build/reports/place_timing.txt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $timing
check_setup -verbose >> $timing

#------------------------------------------------------------------
# Density and congestion
#------------------------------------------------------------------
# The routing estimate after placement shows the channel mouths and the
# north band under the pins before any detailed route.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 5 -verbose \
    -congestion_report_file $build/reports/place_congestion.rpt

#------------------------------------------------------------------
# Density maps and pictures
#------------------------------------------------------------------
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::dump_heatmap Placement $build/reports/place_density.csv
gui::dump_heatmap RUDY $build/reports/place_rudy.csv

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -width 1200 $build/placed.png

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width 1200 $build/placed_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1200 $build/placed_congestion.png

exit
