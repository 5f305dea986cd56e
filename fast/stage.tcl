# Speed grade stage session

# Read the constraints again once the last corner's parasitics are in. The port budgets
# count from the register nearest the mean clock arrival, which is chosen as the
# constraints are read; the flow's routed stages read them before the parasitics, so the
# choice would be made on arrivals without wire delays (run eco-slack).
set fast_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
rename read_spef fast_read_spef
proc read_spef {args} {
    fast_read_spef {*}$args
    set at [lsearch -exact $args -corner]
    set corner [expr {$at >= 0 ? [lindex $args [expr {$at + 1}]] : [lindex $::fast_corners end]}]
    if {$corner ne [lindex $::fast_corners end]} {
        return
    }
    if {[llength [info commands flow_read_sdc]] == 0} {
        error "fast/stage.tcl: parasitics read before flow/setup.tcl defined flow_read_sdc"
    }
    set before [lsort [array names ::clock_arrival::chosen]]
    array unset ::clock_arrival::chosen
    flow_read_sdc
    set after [lsort [array names ::clock_arrival::chosen]]
    if {![llength $after]} {
        error "fast/stage.tcl: the constraints chose no reference register"
    }
    puts "\[grade\] constraints read again on the wired arrivals: reference [join $after {, }] (before: [join $before {, }])"
}
source $::env(FAST_STAGE)
