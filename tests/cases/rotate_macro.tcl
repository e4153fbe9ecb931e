#------------------------------------------------------------------
# rotate_macro.tcl  Placed design with one macro turned to R180
#------------------------------------------------------------------
source flow/setup.tcl
read_db $build/place.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set turned $inst
        break
    }
}

set box [$turned getBBox]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setLocation [$box xMin] [$box yMin]
$turned setPlacementStatus FIRM
puts "rotate_macro: [$turned getName] turned to [$turned getOrient]"

write_db $build/rotated_macro.odb
