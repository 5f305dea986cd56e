# Clock tree
source flow/setup.tcl
source flow/reports.tcl
set flow_stage cts
read_db $::env(FLOW_OUT)/4_place.odb
flow_settings
flow_read_sdc
set block [ord::get_db_block]
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Take the SRAM clock pins off clk, so that the tree builder balances registers and clock
# gates alone; it would otherwise put the SRAMs on a macro tree of their own.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        lappend sram_pins $iterm
    }
}
puts "\[cts\] [llength $sram_pins] SRAM clock pins taken off clk"

# Move each clock gate to the middle of its registers, so that its subtree starts there,
# and give it the drive for that subtree's root buffer
set gate_master [[ord::get_db] findMaster $::env(FLOW_CLOCK_GATE)]
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst swapMaster $gate_master
    incr gates
}
detailed_placement
puts "\[cts\] $gates clock gates moved to their registers as $::env(FLOW_CLOCK_GATE)"

# Build one tree from clk with LVT buffers, unbalanced, and balance it after by measure.
# The platform's clock wire estimate is about 51 ohm/um; the tree runs mostly on M5 at 19.
# Obstruction-aware branch points were pushed out of the SRAM block and left 90 um stubs
# in the return buffer's subtrees, so the branch points are legalized instead.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(FLOW_CTS_ROOT_BUFFER) -buf_list $::env(FLOW_CTS_BUFFERS) \
    -sink_clustering_enable -distance_between_buffers 40 -no_insertion_delay -no_obstruction_aware
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
source flow/clock_balance.tcl

# Legalize the pads
detailed_placement
write_db $::env(FLOW_OUT)/5_1_tree.odb
