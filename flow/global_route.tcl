# Global route and repair
source flow/setup.tcl
source flow/reports.tcl
set flow_stage route
read_db $::env(FLOW_OUT)/5_cts.odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set reports $::env(FLOW_OUT)/reports

# Route globally with some of each layer held back for the detailed router
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/6_1_congestion.rpt -verbose

# Repair with global route parasitics, then route what legalization moved. Slew is
# repaired with a margin, since the extracted wires read slower than these estimates.
estimate_parasitics -global_routing
flow_report_timing "global route, before repair"
repair_design -slew_margin $::env(FLOW_ROUTE_SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(FLOW_SETUP_MARGIN) -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental

# A second round on the legalized, rerouted design. In the first pass (run route-24) the
# first round left -3.0 ps against a 10 ps margin; its hold buffers, legalization (up to
# 29 um) and the new routes then cost 23 ps on the intake's address paths.
estimate_parasitics -global_routing
flow_report_timing "global route, after the first repair round"
repair_design -slew_margin $::env(FLOW_ROUTE_SLEW_MARGIN)
repair_timing -setup -hold -setup_margin $::env(FLOW_SETUP_MARGIN) -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_buffer_percent 40
global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
    -congestion_report_file $reports/6_1_congestion_repaired.rpt]
check_placement -verbose

# Report overflow and wire length; the detailed router needs none
set overflow -1
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+%)\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> resource demand usage horizontal vertical overflow]} {
        puts "\[route\] global route: $usage of the tracks used, overflow $overflow"
    }
    if {[regexp {Total wirelength: (\d+) um} $line -> length]} {
        puts "\[route\] global route: $length um of wire"
    }
}
if {$overflow != 0} {
    error "global route leaves overflow $overflow"
}

estimate_parasitics -global_routing
flow_report_cells
flow_report_timing "global route, after repair"
flow_report_paths 6_1_global_route
write_db $::env(FLOW_OUT)/6_1_global_route.odb
