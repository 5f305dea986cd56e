# Threshold-voltage pass of the ECO on its routed database: the base's pass (flow/route_vt.tcl,
# which lists its swaps), then flops. The flow keeps scan flops out of the resizer's reach
# (SDF* is a don't-use cell, so that synthesis maps no scan flop), so the resizer's swaps
# leave the flops at the ends of a failing path as they are. Here each flop that launches or
# captures a path still under the setup margin at SS goes to SLVT when that raises the
# endpoint's slack and the worst hold at any corner stays at least the smaller of its old
# figure and the hold margin. A swap keeps the outline and the pin shapes, so no wire changes.
source flow/route_vt.tcl

set setup_margin $::env(FLOW_ROUTE_SETUP_MARGIN)
set hold_margin $::env(FLOW_HOLD_MARGIN)
set flop_swaps 0
set tried {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
    set end_pin [get_property $path endpoint]
    set endpoint [get_full_name $end_pin]
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 0 || [catch {sta::sta_to_db_inst $cell} inst] || $inst eq "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [dict exists $tried [$inst getName]]} continue
        dict set tried [$inst getName] 1
        set setup_before [get_property $end_pin slack_max]
        set hold_before [sta::worst_slack_cmd min]
        if {![swap_to $inst SL]} continue
        set setup_after [get_property $end_pin slack_max]
        set hold_after [sta::worst_slack_cmd min]
        if {$setup_after > $setup_before && $hold_after >= min($hold_before, $hold_margin * 1e-12)} {
            incr flop_swaps
            puts [format "\[vt\] %s to SLVT: %s setup %.1f to %.1f ps, worst hold %.1f to %.1f ps" \
                [$inst getName] $endpoint $setup_before $setup_after \
                [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
        } else {
            replace_cell [$inst getName] [lindex [get_lib_cells [$master getName]] 0]
        }
    }
}
puts "\[vt\] $flop_swaps flops swapped to SLVT on setup paths"
flow_report_timing "routed, after flop swaps"
flow_report_cells
flow_report_paths ${vt_output}_flops

# List every swap again, the flops' with the rest, for flow/route_vt_apply.py
set list [open $out/${vt_output}_swaps.txt w]
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $before $name] ne [list $master [$inst getLocation] [$inst getOrient]]} {
        puts $list "$name $master"
        incr swaps
    }
}
close $list
puts "\[vt\] $swaps swaps listed in $out/${vt_output}_swaps.txt"
