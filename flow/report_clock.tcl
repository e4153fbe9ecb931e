#------------------------------------------------------------------
# report_clock.tcl  Picture of the clock tree
#------------------------------------------------------------------
set build $::env(BUILD_DIR)
read_db $build/6_final.odb
set block [ord::get_db_block]

#------------------------------------------------------------------
# Tree walk
#------------------------------------------------------------------
# Returns the nets reached from root through buffers, inverters and the
# CLK pin of clock gates, and adds the cells passed to the array cells_var.
proc walk_tree {root cells_var} {
    upvar $cells_var cells
    array set seen {}
    set nets {}
    set todo [list $root]
    while {[llength $todo]} {
        set net  [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {[info exists seen($net)]} continue
        set seen($net) 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            set cells([$inst getName]) $master
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    return $nets
}

set core_root [[$block findBTerm core_clk] getNet]
set axi_gate  [$block findInst u_clock_divider.u_gate.u_icg]
set entry     [$block findInst clock_entry_buffer]
if {$core_root eq "NULL" || $axi_gate eq "NULL" || $entry eq "NULL"} {
    error "core_clk, the axi_clk gate or clock_entry_buffer is missing from the database"
}

array set tree_cells {}
set all_nets [walk_tree $core_root tree_cells]
set axi_nets [walk_tree [[$axi_gate findITerm GCLK] getNet] axi_cells]

array set on_axi {}
foreach net $axi_nets {
    set on_axi($net) 1
}
set core_nets {}
foreach net $all_nets {
    if {![info exists on_axi($net)]} {
        lappend core_nets $net
    }
}

set typed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr typed
    }
}
puts "report_clock: [llength $core_nets] core_clk and [llength $axi_nets] axi_clk nets,\
    $typed nets of type CLOCK"

#------------------------------------------------------------------
# Display
#------------------------------------------------------------------
# With the layers off, the cells remain as dim outlines under the tree.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

#------------------------------------------------------------------
# Clock nets and macros
#------------------------------------------------------------------
# The GUI draws highlight groups 2, 3 and 6 in cyan, magenta and purple.
foreach net $core_nets {
    gui::highlight_net [$net getName] 2
}
foreach net $axi_nets {
    gui::highlight_net [$net getName] 3
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 6
    }
}

#------------------------------------------------------------------
# Tree cells
#------------------------------------------------------------------
set cells(load)   {}
set cells(buffer) {}
set cells(gate)   {}
foreach name [lsort [array names tree_cells]] {
    if {$name eq "clock_entry_buffer"} continue
    if {[string match ICG* $tree_cells($name)]} {
        lappend cells(gate) $name
    } elseif {[string match clkload* $name]} {
        lappend cells(load) $name
    } else {
        lappend cells(buffer) $name
    }
}
set cells(entry) clock_entry_buffer

# A cell of the tree is about two pixels tall at this scale, so each one
# gets a symbol at its centre in place of a highlight.
#                  symbol   colour    size
set marker(load)   {"\u25cf" "#ff9900" 9}
set marker(buffer) {"\u25a0" "#ffff00" 9}
set marker(gate)   {"\u25c6" "#ff2020" 15}
set marker(entry)  {"\u2605" "#00ff00" 30}

foreach kind {load buffer gate entry} {
    lassign $marker($kind) symbol colour size
    foreach name $cells($kind) {
        set box [[$block findInst $name] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        gui::add_label $x $y $symbol center $colour $size
    }
}

#------------------------------------------------------------------
# Pin and entry buffer
#------------------------------------------------------------------
# The label is anchored at its left edge, so that the arrow sits under
# the pin.
set pin   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
gui::add_label [expr {$pin_x - 0.8}] -0.5 "\u25b2 core_clk" "top left" white 16

# The name goes below the buffer, on the dark macro, where it stays legible.
set box [$entry getBBox]
set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y   [expr {[ord::dbu_to_microns [$box yMin]] - 2.5}]
gui::add_label $x $y clock_entry_buffer "top center" "#00ff00" 16

#------------------------------------------------------------------
# Legend
#------------------------------------------------------------------
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]

set legend [list \
    -5.5 [list \
        "\u25ac" "#00ffff" "core_clk nets ([llength $core_nets])" \
        "\u25ac" "#ff00ff" "axi_clk nets ([llength $axi_nets])" \
        "\u25a0" "#c040c0" "SRAM macros" \
        "\u2605" "#00ff00" "clock_entry_buffer"] \
    -10.0 [list \
        "\u25a0" "#ffff00" "clock buffers ([llength $cells(buffer)])" \
        "\u25cf" "#ff9900" "dummy loads ([llength $cells(load)])" \
        "\u25c6" "#ff2020" "clock gates ICG* ([llength $cells(gate)])"]]
foreach {y entries} $legend {
    set x $die_left
    foreach {symbol colour text} $entries {
        gui::add_label $x $y "$symbol $text" "left center" $colour 16
        set x [expr {$x + 52.0}]
    }
}

#------------------------------------------------------------------
# Picture
#------------------------------------------------------------------
set picture $build/clock_tree.png
file delete $picture
save_image -area [list $die_left -12.5 [ord::dbu_to_microns [$die xMax]] \
    [ord::dbu_to_microns [$die yMax]]] -width 1600 $picture
