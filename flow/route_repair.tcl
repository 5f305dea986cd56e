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
# legalized, so that their wires stand.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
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

# Take up the wires of every net whose pins changed or moved, and route them again
set pins_after [net_pins $block]
set rerouted [dict create]
dict for {name list} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $list} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
}
puts "\[repair\] [dict size $rerouted] nets to route again"
global_route -end_incremental

# The database keeps every net's global route guides, and the detailed router routes each
# net that has guides over its old wires: with all guides kept, the first attempt at this
# stage (run route-repair-24) routed every net a second time (2.2 million markers at 80%
# of the first pass). Only the nets to route again keep their guides.
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} continue
    $net clearGuides
    incr cleared
}
puts "\[repair\] guides cleared on $cleared routed nets that stand"
# Two passes after the first: each sweeps the whole block (24 minutes at 8 threads on the
# first pass's database, run route-repair-test), and the root clock nets, whose wires stand
# without guides, keep about 1,100 spacing markers to the rails that no pass clears and
# that the sign-off's own checker of the routing judges afresh.
detailed_route -output_drc $reports/6_3_repair_drc.rpt -verbose 1 -droute_end_iter 2

# Check antennas again on the new wires
set antennas [check_antennas -report_file $reports/6_3_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_3_repair_drc.rpt -verbose 1 -droute_end_iter 2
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
