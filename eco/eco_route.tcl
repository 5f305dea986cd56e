# Functional ECO on the routed base
source flow/setup.tcl
source flow/reports.tcl
source flow/tag_path.tcl
set flow_stage eco
set out $::env(FLOW_OUT)
read_db $::env(ECO_BASE)
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]

# Note where every base cell stands, to count moves at the end
set base_places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set base_places [$inst getName] [$inst getLocation]
}
set base_nets {}
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}

# Edits of the patch; each notes the nets whose pins change
set new_nets {}
set touched {}
proc eco_net {name} {
    odb::dbNet_create $::block $name
    lappend ::new_nets $name
}
proc eco_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc eco_connect {inst pin net} {
    [[$::block findInst $inst] findITerm $pin] connect [$::block findNet $net]
    dict set ::touched $net 1
}
proc eco_disconnect {inst pin} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
}
proc eco_remove {inst} {
    set inst [$::block findInst $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $inst
}
proc eco_remove_net {net} {
    dict unset ::touched $net
    odb::dbNet_destroy [$::block findNet $net]
}

# Legalize the new cells with every base cell held, then release the base cells as they were
proc eco_place {} {
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::base_places [$inst getName]]} continue
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

# Take out the fill, and let the global router follow the edits (the resizer also reports its
# changes to it, and crashes when it is not loaded)
remove_fillers
global_route -start_incremental

# Apply the patch and place it
source $out/eco_patch.tcl
puts "\[eco\] patch applied: [llength $new_nets] nets added, [dict size $touched] nets change pins"
eco_place
estimate_parasitics -placement
flow_report_timing "patch placed"

# Repair the patch's own paths at SS and FF. Every base cell and every net that the patch
# leaves alone is held, so that only new cells are resized and only the patch's nets are
# buffered.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
# The scan hop out of the last new flop ends on a base flop's SI pin (on the rebuilt base,
# mask_cache.staging[0].line_q[136], at -14.8 ps of hold at FF once placed). The resizer
# puts a hold cell only before loads that it may touch, and stopped with RSZ-3009 on that
# net while the base flop was held. So the base flops that the new flops drive are freed for
# the hold repair alone, which may move their SI pin behind a hold cell, and must keep
# their master and place.
set freed {}
foreach inst [$block getInsts] {
    if {[dict exists $base_places [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set other [$load getInst]
            if {[dict exists $base_places [$other getName]] && [$other isDoNotTouch]} {
                $other setDoNotTouch 0
                lappend freed $other [[$other getMaster] getName] [$other getLocation]
                puts "\[eco\] [$other getName] freed for the hold repair: [[$load getMTerm] getName] on [[$iterm getNet] getName]"
            }
        }
    }
}
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
foreach {inst master location} $freed {
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
        error "the hold repair changed [$inst getName], a base flop"
    }
}
foreach object $held {
    $object setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]]} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
}
eco_place
check_placement -verbose
estimate_parasitics -placement
flow_report_timing "patch repaired"

# Take up the wires of the nets that the patch and its repair change, and give them new
# guides by the incremental global route. Every other net keeps its wires and guides.
set taken 0
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
set added 0
dict for {name -} $touched {
    if {![dict exists $base_nets $name]} {
        incr added
    }
}
puts "\[eco\] [dict size $touched] nets to route, $added of them new; wires taken up on $taken"
tee -variable route_log [list global_route -end_incremental -verbose \
    -congestion_report_file $reports/eco_congestion.rpt]
set overflow -1
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+%)\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> resource demand usage horizontal vertical overflow]} {
        puts "\[eco\] global route: overflow $overflow"
    }
}
if {$overflow != 0} {
    error "global route leaves overflow $overflow"
}
set unguided {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
}

# Join the new cells to the rails; the fill follows in the final stage, after the
# threshold-voltage pass on these wires, as in the base
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Count what the ECO added, moved and removed
set moved 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    incr kept
    if {[dict get $base_places $name] ne [$inst getLocation]} {
        incr moved
        puts "\[eco\] moved $name"
    }
}
puts "\[eco\] [llength $new_cells] cells added, $moved moved, [expr {[dict size $base_places] - $kept}] removed"

# List the new cells and the nets to route for the detail-route session
set file [open $out/eco_changes.txt w]
foreach inst $new_cells {
    puts $file "cell [$inst getName]"
}
dict for {name -} $touched {
    if {[$block findNet $name] eq "NULL"} continue
    puts $file [expr {[dict exists $base_nets $name] ? "changed $name" : "new $name"}]
}
close $file
write_db $out/6_2_placed.odb
