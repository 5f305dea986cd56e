# SRAM clocks and repair
source flow/setup.tcl
source flow/reports.tcl
set flow_stage cts
read_db $::env(FLOW_OUT)/5_1_tree.odb
flow_settings
flow_read_sdc
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Find the SRAM clock pins, off clk since the tree was built
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [$inst findITerm clk]
    }
}
estimate_parasitics -placement

# Hang the SRAMs on the register tree
source flow/sram_clocks.tcl

# Legalize the tree and the SRAM clock buffers
detailed_placement
estimate_parasitics -placement

# Time from the built tree: the port budgets now count from the mean register arrival
set ::clock_tree_built 1
flow_read_sdc
estimate_parasitics -placement
flow_report_clocks
flow_report_timing "after the tree, before repair"

# Repair slew and capacitance, then setup and hold at SS and FF together. The kit's hold
# buffers (HB*xp67) are barred with the other weak cells; freed for this repair, they give
# about as much delay in one cell as a chain of BUFx2.
repair_design
unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]
repair_timing -setup -hold -setup_margin $::env(FLOW_SETUP_MARGIN) -hold_margin $::env(FLOW_HOLD_MARGIN) \
    -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_report_clocks
flow_report_cells
flow_report_timing "after the tree and repair"
flow_report_paths 5_cts

write_db $::env(FLOW_OUT)/5_cts.odb
