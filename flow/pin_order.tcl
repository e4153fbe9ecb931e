#------------------------------------------------------------------
# pin_order.tcl  Edge, order and layer of every block pin
#------------------------------------------------------------------
# Plain Tcl, so that tclsh can read it as well as OpenROAD.

proc pin_bits {name {width 0}} {
    if {$width == 0} {
        return [list $name]
    }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc pin_fields {fields} {
    set bits {}
    foreach {name width} $fields {
        lappend bits {*}[pin_bits $name $width]
    }
    return $bits
}

#------------------------------------------------------------------
# Interfaces
#------------------------------------------------------------------
proc request_pins {slot} {
    pin_fields [list req${slot}_valid 0 req${slot}_pc 48 req${slot}_seq 8]
}

proc response_pins {slot} {
    pin_fields [list rsp${slot}_valid 0 rsp${slot}_confident 0 \
                     rsp${slot}_value 64 rsp${slot}_context 52]
}

proc training_pins {slot} {
    pin_fields [list trn${slot}_valid 0 trn${slot}_pc 48 trn${slot}_result 64 \
                     trn${slot}_context 52 trn${slot}_predicted 64]
}

proc squash_pins {} {
    pin_fields {squash_valid 0 squash_seq 8}
}

proc axi_pins {} {
    pin_fields {
        s_axi_awvalid 0 s_axi_awready 0 s_axi_awaddr 12 s_axi_awprot 3
        s_axi_wvalid  0 s_axi_wready  0 s_axi_wdata  32 s_axi_wstrb  4
        s_axi_bvalid  0 s_axi_bready  0 s_axi_bresp  2
        s_axi_arvalid 0 s_axi_arready 0 s_axi_araddr 12 s_axi_arprot 3
        s_axi_rvalid  0 s_axi_rready  0 s_axi_rdata  32 s_axi_rresp  2
    }
}

#------------------------------------------------------------------
# Edges, west to east
#------------------------------------------------------------------
proc north_pins {} {
    concat \
        [request_pins 0] [response_pins 0] [training_pins 0] \
        [request_pins 1] [response_pins 1] [training_pins 1] \
        [request_pins 2] [response_pins 2] \
        [request_pins 3] [response_pins 3] \
        [squash_pins]
}

proc south_pins {} {
    concat \
        [pin_fields {core_clk 0 core_rst_n 0 axi_rst_n 0}] \
        [pin_fields {scan_en 0 scan_in 8 scan_out 8}] \
        [axi_pins] \
        [pin_fields {axi_phase 0 axi_reset_out_n 0}]
}

#------------------------------------------------------------------
# Layers and spread
#------------------------------------------------------------------
# Pins alternate between M5 and M7 from slot 0 of each edge, and each edge
# spreads its pins evenly over the span below (fractions of the die width).
# The south span starts at the middle, which puts core_clk and the root of
# the tree near the centre of the block.
proc pin_layer {slot} {
    expr {$slot % 2 == 0 ? "M5" : "M7"}
}

set pin_span(north) {0.0 1.0}
set pin_span(south) {0.45 0.95}
