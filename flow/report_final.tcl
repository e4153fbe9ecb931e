#------------------------------------------------------------------
# report_final.tcl  Floorplan picture and two routed crops
#------------------------------------------------------------------
set build    $::env(BUILD_DIR)
set database $build/6_final.odb
set picture  $build/routed.png
set python   [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

# The picture target starts the GUI without -exit, where an error would
# leave the session waiting and exit codes are lost. Every error therefore
# ends the session, and the floorplan picture, which the target tests,
# is written last and only when every step has passed.
file delete $picture $build/routed_core_clk.png $build/routed_slot0.png

proc box_text {box} {
    format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}

# Centre of a port's first pin, in microns
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# At 8 nm a pixel the M2 tracks, 36 nm apart, stay apart.
proc save_crop {area file} {
    save_image -area $area -resolution 0.008 $file
    if {![file exists $file] || [file size $file] == 0} {
        error "$file was not written"
    }
    lassign $area left bottom right top
    puts [format "report_final: %s, %.1f x %.1f um from (%.2f, %.2f)" \
        $file [expr {$right - $left}] [expr {$top - $bottom}] $left $bottom]
}

if {[catch {
    if {![file exists $database]} {
        error "$database is missing"
    }
    read_db $database
    set block [ord::get_db_block]

    #------------------------------------------------------------------
    # Display of the crops
    #------------------------------------------------------------------
    # Fill, taps, the supply nets and the macros' obstructions stay out,
    # so that the signal wiring and the cells' own pins show.
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false

    #------------------------------------------------------------------
    # core_clk entry channel
    #------------------------------------------------------------------
    # The port sits on the south edge, at the foot of the channel that
    # leads up to clock_entry_buffer. Its net is drawn in blue (group 7).
    set port [$block findBTerm core_clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no core_clk port in $database"
    }
    lassign [pin_centre $port] x y
    gui::highlight_net [[$port getNet] getName] 7
    gui::add_label [expr {$x + 0.15}] 0.15 "core_clk" "bottom left" white 20
    save_crop [list [expr {$x - 7.0}] 0.0 [expr {$x + 5.0}] 9.0] $build/routed_core_clk.png
    gui::clear_highlights 7
    gui::clear_labels

    #------------------------------------------------------------------
    # Slot 0 requests on the north edge
    #------------------------------------------------------------------
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[string match req0_* [$bterm getName]]} {
            lappend pins [list [lindex [pin_centre $bterm] 0] [$bterm getName]]
        }
    }
    if {![llength $pins]} {
        error "no req0_* port in $database"
    }
    set pins    [lsort -real -index 0 $pins]
    set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
    lassign [lindex $pins 0] first first_name
    lassign [lindex $pins end] last last_name
    gui::add_label $first [expr {$die_top - 0.6}] $first_name "top left" white 20
    gui::add_label $last [expr {$die_top - 0.6}] $last_name "top right" white 20
    save_crop [list [expr {max(0.0, $first - 0.5)}] [expr {$die_top - 8.0}] [expr {$last + 0.5}] $die_top] \
        $build/routed_slot0.png
    gui::clear_labels

    #------------------------------------------------------------------
    # Floorplan shapes
    #------------------------------------------------------------------
    # Fill, decaps and taps would cover the free rows, so only logic cells
    # are written.
    set channel [open $build/layout_shapes.txt w]
    puts $channel "die [box_text [$block getDieArea]]"
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "BLOCK"} {
            puts $channel "macro [box_text [$inst getBBox]]"
        } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            puts $channel "cell [box_text [$inst getBBox]]"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in {M8 M9}} {
                    puts $channel "$layer [box_text $box]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            puts $channel "pin [$bterm getName] [box_text [$bpin getBBox]]"
        }
    }
    close $channel

    #------------------------------------------------------------------
    # Floorplan picture
    #------------------------------------------------------------------
    puts [exec $python flow/report_layout.py 2>@1]
} message]} {
    file delete $picture
    puts "report_final: $message"
}

exit
