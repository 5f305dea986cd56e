# Repair and detailed placement
source flow/setup.tcl
read_db $::env(FLOW_OUT)/4_1_global_place.odb
flow_settings
flow_read_sdc
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
puts [format "\[place\] SS setup before timing repair: WNS %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]

# Repair setup at SS, which may take SLVT cells, then legalize again
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
puts [format "\[place\] SS setup: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/4_place_setup_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/4_place_setup_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area

# Count threshold voltages against the specification's SLVT cap of 32%
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "\[place\] %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $::env(FLOW_OUT)/4_2_place.odb
write_def $::env(FLOW_OUT)/4_2_place.def

# Estimate congestion by a global route that is not kept
tee -variable route_log [list global_route -allow_congestion -verbose \
    -congestion_report_file $::env(FLOW_OUT)/reports/4_place_congestion.rpt]
set route [open $reports/4_place_global_route.txt w]
puts $route $route_log
close $route
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+%)\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> resource demand usage horizontal vertical overflow]} {
        puts "\[place\] global route estimate: $usage of the tracks used, overflow $overflow"
    }
    if {[regexp {Total wirelength: (\d+) um} $line -> length]} {
        puts "\[place\] global route estimate: $length um of wire"
    }
}
