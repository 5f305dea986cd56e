# Detailed route and antennas
source flow/setup.tcl
source flow/reports.tcl
set flow_stage route
read_db $::env(FLOW_OUT)/6_1_global_route.odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set reports $::env(FLOW_OUT)/reports

# Route on the global route's guides, signals on M2 to M7 over the cells' M1 pins
detailed_route -output_drc $reports/6_2_route_drc.rpt -verbose 1
write_db $::env(FLOW_OUT)/6_2_detail_route.odb

# Check antennas by the technology LEF's rules, and bridge any by a layer change
set antennas [check_antennas -report_file $reports/6_2_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_2_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/6_2_antennas.rpt]
}
puts "\[route\] $antennas nets break antenna rules"

# Count the router's markers
set markers 0
set report [open $reports/6_2_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $report
puts "\[route\] $markers DRC markers"

write_db $::env(FLOW_OUT)/6_2_detail_route.odb
