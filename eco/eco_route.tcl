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

# Route every signal net again in detail on the global route guides: the base's guides for
# the nets that the patch leaves alone, new ones for the nets it changes. Routing only the
# changed nets among the standing wires fails on this base, as the base's own repair on the
# routed database found: the router reads no access point on a scan-enable pin of a net that
# no change touches (DRT-1231), and with that net's wires taken up too it leaves thousands of
# markers. A fresh global route of every net moved the clock wires and cost 32 ps of hold.
# Cells stay where they are; only the wires change.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "\[eco\] wires taken up on $destroyed nets, [dict size $touched] of them change pins"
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
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
puts "\[eco\] $unguided nets with two or more pins have no guides"
if {$unguided} {
    error "$unguided nets would be left unrouted"
}
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

# Check antennas, and bridge any by a layer change as the base does
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
for {set round 1} {$antennas && $round <= 3} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "\[eco\] $antennas nets break antenna rules"
# Count the markers, and apart those that involve a clock net
set markers 0
set on_clock 0
set report [open $reports/eco_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [$block findNet [string range $source 4 end]]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                incr on_clock
                break
            }
        }
    }
}
close $report
puts "\[eco\] $markers DRC markers, $on_clock of them on clock nets"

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

# Write the database before extraction, which drops the router's patches
write_db $out/6_2_route.odb

# Extract and time at SS and FF, the ECO's registers too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_2_route.spef
read_spef -corner slow $out/6_2_route.spef
read_spef -corner fast $out/6_2_route.spef
flow_report_clocks
flow_report_cells
flow_report_timing "routed, extracted"
flow_report_paths eco
flow_report_tag_path eco
set ends {}
foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
        lappend ends [get_pins [$inst getName]/D]
    }
}
set patch [open $out/eco_patch.tcl]
foreach line [split [read $patch] "\n"] {
    if {[regexp {^eco_connect \{(.*)\} D } $line -> name]} {
        lappend ends [get_pins $name/D]
    }
}
close $patch
foreach pin [lsort -unique $ends] {
    puts [format "\[eco\] %s: setup slack %.1f ps, hold slack %.1f ps" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay max -through $ends -format full_clock_expanded -fields {slew cap fanout} \
    -group_path_count 10 -endpoint_path_count 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -through $ends -format full_clock_expanded -fields {slew cap fanout} \
    -group_path_count 10 -endpoint_path_count 1 > $reports/eco_hold_paths.txt
