# Global placement
source flow/setup.tcl
read_db $::env(FLOW_OUT)/3_pdn.odb
flow_settings
flow_read_sdc

# Every endpoint constrained, every register clocked, no loop
tee -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
    error "check_setup found unconstrained or unclocked timing:\n$setup_log"
}
puts "\[place\] check_setup is clean"

# Place, timing driven at SS. The target density also bounds the density beside the bank
# control logic; partial blockages would serve better, but the detailed placer takes them
# as hard ones and then cannot legalize the cache logic.
global_placement -timing_driven -routability_driven -density $::env(FLOW_PLACE_DENSITY)

# Report the wire length estimate and slack before repair
report_design_area
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUT)/4_1_global_place.odb
