# Setup repair on the routed database by threshold-voltage swaps alone. The kit's LVT and
# SLVT cells of one function and drive have the same outline and the same pin shapes (their
# abstracts differ only in the implant layers of the obstructions), so a swap leaves every
# wire standing and needs no routing. The script stops if anything else changed.
source flow/setup.tcl
source flow/reports.tcl
set flow_stage vt
set out $::env(FLOW_OUT)
read_db $out/$::env(FLOW_VT_INPUT).odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]
set reports $out/reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_4_vt_input.spef
read_spef -corner slow $out/6_4_vt_input.spef
read_spef -corner fast $out/6_4_vt_input.spef
flow_report_timing "routed, before swaps"

# Every instance's master and place before the swaps
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The resizer reports each swap to the global router, which crashes on a database that it has
# not loaded (a segmentation fault in GlobalRouter::addDirtyNet on the first swap); loading it
# incrementally takes the reports. It is never ended, so no net is routed again.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(FLOW_ROUTE_SETUP_MARGIN) -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
    -skip_last_gasp

# A swap keeps the name up to the Vt suffix, the outline and the place; nothing is added or
# removed
set swapped 0
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "the swaps added $name"
    }
    lassign [dict get $before $name] master location orient
    set now [$inst getMaster]
    if {[$now getName] eq $master} continue
    set old [[ord::get_db] findMaster $master]
    regsub {_ASAP7_75t_[A-Z]+$} $master {} old_base
    regsub {_ASAP7_75t_[A-Z]+$} [$now getName] {} new_base
    if {$old_base ne $new_base || [$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]
        || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        error "$name changed from $master to [$now getName] beyond a threshold-voltage swap"
    }
    incr swapped
}
if {$count != [dict size $before]} {
    error "the swaps removed [expr {[dict size $before] - $count}] instances"
}
puts "\[vt\] $swapped cells swapped to another threshold voltage, no other change"

# The wires stand, so the extracted parasitics still hold
flow_report_timing "routed, after swaps"
flow_report_cells
flow_report_paths 6_4_vt
write_db $out/6_4_vt.odb
