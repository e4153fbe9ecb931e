#------------------------------------------------------------------
# report_final.tcl  Picture of the routed block
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/6_final.odb

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Fill and power stay out of the picture, so the signal wiring shows.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -area $area -width 700 $build/routed.png

exit
