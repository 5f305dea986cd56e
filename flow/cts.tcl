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

# Registers placed far from the rest of their clock gate's group hang at the end of long
# branches of its subtree (run signoff-pass3: 68 such registers of the crossbar's read gate
# and the return buffer's even gate made the 93.5 ps of skew). Each cluster of them, on a
# grid of FLOW_GATE_CLONE_UM, gets a copy of the gate with the same enables, which the
# next step places at the cluster's middle and the tree then balances like any gate.
# FLOW_GATE_CLONE_UM = 0 leaves every group whole, as the signed-off base was built.
set clones 0
set cloned_sinks 0
if {$::env(FLOW_GATE_CLONE_UM) > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set radius [expr {int($::env(FLOW_GATE_CLONE_UM) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set sinks {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks] < 16} continue
        set xs [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
        set ys [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
        set mx [lindex $xs [expr {[llength $xs] / 2}]]
        set my [lindex $ys [expr {[llength $ys] / 2}]]
        set buckets {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $mx) + abs($y - $my) <= $radius} continue
            dict lappend buckets "[expr {$x / $radius}] [expr {$y / $radius}]" $iterm
        }
        dict for {key members} $buckets {
            set name "[$inst getName]_copy$clones"
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_gclk"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            $copy setLocation {*}[[[lindex $members 0] getInst] getLocation]
            $copy setPlacementStatus PLACED
            puts "\[cts\] [$inst getName]: [llength $members] of [llength $sinks] registers near grid cell $key on $name"
            incr clones
            incr cloned_sinks [llength $members]
        }
    }
    puts "\[cts\] $clones clock gate copies for $cloned_sinks registers placed over $::env(FLOW_GATE_CLONE_UM) um from their group's median"
}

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
