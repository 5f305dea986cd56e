# Fill and final views
source flow/setup.tcl
source flow/reports.tcl
source flow/tag_path.tcl
set flow_stage final
set out $::env(FLOW_OUT)
read_db $out/$::env(FLOW_ROUTED).odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc

# Fill every free site, and join the fill to the rails
filler_placement $::env(FLOW_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Write the views before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [list {*}$::env(FLOW_FILL_CELLS) TAPCELL_ASAP7_75t_$::env(FLOW_PRIMARY_TAG)] $out/6_final.v

# Extract and time at SS and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner slow $out/6_final.spef
read_spef -corner fast $out/6_final.spef
flow_report_clocks
flow_report_cells
flow_report_timing "routed, extracted"
flow_report_paths 6_final
flow_report_tag_path 6_final

# The kit gives M8 and M9 no resistance; set the extraction rules' figures before power
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
report_power -scene slow > $::env(FLOW_OUT)/reports/6_final_power.txt
