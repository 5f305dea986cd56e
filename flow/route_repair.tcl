# Repair on the routed database
source flow/setup.tcl
source flow/reports.tcl
set flow_stage repair
set out $::env(FLOW_OUT)
read_db $out/6_2_detail_route.odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]
set reports $out/reports

# Time the routed wires at SS and FF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_3_routed.spef
read_spef -corner slow $out/6_3_routed.spef
read_spef -corner fast $out/6_3_routed.spef
flow_report_timing "routed, before repair"
flow_report_paths 6_3_routed

# Record each signal net's pins and their cells' places
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
set pins_before [net_pins $block]

# Repair slew with a margin on the extracted wires, then setup, then hold with the kit's
# hold cells. Cells that are not new or resized stay locked while the others are
# legalized.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(FLOW_ROUTE_SLEW_MARGIN)
unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]
repair_timing -setup -setup_margin $::env(FLOW_ROUTE_SETUP_MARGIN) -max_buffer_percent 5
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -max_buffer_percent 5
set changed 0
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr changed
    }
}
puts "\[repair\] $changed cells new or resized"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set pins_after [net_pins $block]
set changed_nets 0
dict for {name list} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $list} {
        incr changed_nets
    }
}
puts "\[repair\] $changed_nets nets change pins or places"
write_db $out/6_3_repair_placed.odb

# Route every signal net again, globally and then in detail, as the routing stages do.
# Routing only the changed nets over the standing wires failed twice: with every net's old
# guides kept, the router routed every net again over its wires (first pass, 2.2 million
# markers at 80% of the first iteration); with the old guides cleared and the changed nets
# routed by an incremental global route, the second pass's first iteration ended with 2.6
# million markers, 9,680 unvisited pins and broken nets, and the router stopped (run
# route-repair-pass2). A test without placement changes had routed clean that way, so the
# incremental global route over detailed wires is the suspect. A whole route from the
# repaired placement takes as long as the detailed routing stage (84 minutes at 10
# threads on the second pass) and repeats its result (0 markers).
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "\[repair\] wires taken up on $destroyed nets"
set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)
pin_access
tee -variable route_log [list global_route -congestion_report_file $reports/6_3_congestion.rpt -verbose]
set overflow -1
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+%)\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> resource demand usage horizontal vertical overflow]} {
        puts "\[repair\] global route: $usage of the tracks used, overflow $overflow"
    }
}
if {$overflow != 0} {
    error "global route leaves overflow $overflow"
}
estimate_parasitics -global_routing
flow_report_timing "repaired, global route"
detailed_route -output_drc $reports/6_3_repair_drc.rpt -verbose 1
write_db $out/6_3_repair.odb

# Check antennas again on the new wires
set antennas [check_antennas -report_file $reports/6_3_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_3_repair_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/6_3_antennas.rpt]
}
puts "\[repair\] $antennas nets break antenna rules"

# Count the markers, and apart those that involve a clock net
set markers 0
set on_clock 0
set report [open $reports/6_3_repair_drc.rpt]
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
puts "\[repair\] $markers DRC markers, $on_clock of them on clock nets"
flow_report_cells
write_db $out/6_3_repair.odb
