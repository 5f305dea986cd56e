# Repair of the ECO's routed database with new cells, first session: the base's stage
# (flow/route_fix.tcl) as it is, with the names of its new cells and nets given an eco_
# prefix, since the base already holds slew_split_0. flow/route_fix_apply.tcl then makes
# the listed changes on a fresh copy and routes again, as in the base.
#
# The ECO's full re-route left the crossbar's rotate-select net behind place10043 (113
# loads) at up to 367 ps of slew at FF against 320 ps (run eco-route1); the base's route had
# it under the limit. The split of the base's stage is the fix that served there.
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
