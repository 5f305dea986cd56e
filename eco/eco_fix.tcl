# Repair of the ECO's routed database with new cells, first session: the base's stage
# (flow/route_fix.tcl) as it is, with the names of its new cells and nets given an eco_
# prefix, since the base already holds slew_split_0. flow/route_fix_apply.tcl then makes
# the listed changes on a fresh copy and routes only the nets that they touch.
rename insert_buffer flow_insert_buffer
proc insert_buffer {args} {
    foreach option {-buffer_name -net_name} {
        set at [lsearch -exact $args $option]
        if {$at >= 0} {
            lset args [expr {$at + 1}] "eco_[lindex $args [expr {$at + 1}]]"
        }
    }
    return [flow_insert_buffer {*}$args]
}
source flow/route_fix.tcl
