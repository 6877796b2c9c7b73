source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers
buffer_ports

# A slice's outputs have their last driver beside the pin, so an output port fed straight from a slice
# pin (the MAC streams, 6 um away across the edge strip) gets no buffer of its own.
if {[info exists ::env(FEED_THROUGH_BUFFERS)] && !$::env(FEED_THROUGH_BUFFERS)} {
    set feed_through {}
    foreach inst [get_cells output*] {
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} {
                lappend feed_through $inst
            }
        }
    }
    remove_buffers $feed_through
    puts "[llength $feed_through] output buffers fed straight by block pins removed"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage
