# Stage reports at SS and FF

# Worst setup and hold slack and setup TNS at each corner, in ps
proc flow_report_timing {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "\[%s\] %s, %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps" $::flow_stage $corner $label \
            [expr {min(0, [sta::worst_slack_scene $scene max]) * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    }
    puts [format "\[%s\] %s: %d setup and %d hold endpoints fail" $::flow_stage $label \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# Register clock arrivals and the SRAMs' offset ahead of them at each corner
proc flow_report_clocks {} {
    set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams "[$inst getName]/clk"
        }
    }
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $registers {
            lappend times [expr {[dict get $corners $corner] * 1e12}]
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set sram_times {}
        foreach pin $srams {
            set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
            lappend sram_times [expr {[dict get $arrivals clk $corner] * 1e12}]
        }
        set sram_mean [expr {[tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]
        puts [format "\[%s\] %s clock: %d register pins, mean %.1f ps, %.1f to %.1f ps (skew %.1f ps); %d SRAMs %.1f to %.1f ps, mean %.1f ps ahead" \
            $::flow_stage $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $sram_times] \
            [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] [expr {$mean - $sram_mean}]]
    }
}

# Worst paths and endpoints at each corner
proc flow_report_paths {name} {
    set reports $::env(FLOW_OUT)/reports
    file mkdir $reports
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${name}_setup_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} > $reports/${name}_hold_paths.txt
    report_checks -path_delay max -group_path_count 200 -format end > $reports/${name}_setup_endpoints.txt
    report_checks -path_delay min -group_path_count 200 -format end > $reports/${name}_hold_endpoints.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt
}

# Cell count, area and threshold voltages against the SLVT cap
proc flow_report_cells {} {
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    puts [format "\[%s\] %d cells, %.0f um2, %d SLVT (%.1f%%)" $::flow_stage $cells $area $slvt [expr {100.0 * $slvt / $cells}]]
}
