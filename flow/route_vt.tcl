# Setup repair on the routed database by threshold-voltage swaps alone. The kit's LVT and
# SLVT cells of one function and drive have the same outline and the same pin shapes (their
# abstracts differ only in the implant layers of the obstructions), so a swap leaves every
# wire standing and needs no routing. The script stops if anything else changed.
source flow/setup.tcl
source flow/reports.tcl
set flow_stage vt
set out $::env(FLOW_OUT)
set vt_output $::env(FLOW_VT_OUTPUT)
read_db $out/$::env(FLOW_VT_INPUT).odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]
set reports $out/reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/${vt_output}_input.spef
read_spef -corner slow $out/${vt_output}_input.spef
read_spef -corner fast $out/${vt_output}_input.spef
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

flow_report_timing "routed, after setup swaps"

# Swap one cell to the other flavour of the same function, drive and outline
proc flavour {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" name
    return $name
}
proc swap_to {inst vt} {
    set master [[$inst getMaster] getName]
    set name [flavour $master $vt]
    if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
        return 0
    }
    replace_cell [$inst getName] [lindex [get_lib_cells $name] 0]
    return 1
}

# Hold at FF: on each failing path, SLVT cells of the data path go back to LVT, the one
# with the most setup slack first, while every path through it keeps the setup margin
# A swap invalidates the paths that find_timing_paths returned (reading one after a swap
# crashed the pass in run pass3-vt1), and so does a pin's setup slack read while the paths
# are held: the search it starts left a later path's points unreadable (OpenSTA stopped on an
# edge index out of range at the hold path to the ECO's mask_cache.fill_wait_q[0], run
# eco7-vt1). So every path's pins are read first, then their cells and setup slacks, and only
# then is anything swapped.
sta::find_timing -full_update
set hold_swaps 0
set margin $::env(FLOW_HOLD_MARGIN)
set path_pins {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin] {
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
    }
    lappend path_pins [list [get_property $path endpoint] $pins]
}
set hold_paths {}
foreach path $path_pins {
    lassign $path end_pin pins
    set candidates {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isSequential]} continue
        if {![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} continue
        lappend candidates [list [get_property $pin slack_max] $inst $pin]
    }
    lappend hold_paths [list $end_pin $candidates]
}
foreach hold_path $hold_paths {
    lassign $hold_path end_pin candidates
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate setup inst pin
        if {[get_property $end_pin slack_min] >= $margin} break
        if {$setup < 3 * $margin || ![swap_to $inst L]} continue
        if {[get_property $pin slack_max] < $::env(FLOW_ROUTE_SETUP_MARGIN)} {
            swap_to $inst SL
        } else {
            incr hold_swaps
        }
    }
}
puts "\[vt\] $hold_swaps cells swapped to LVT on hold paths"

# Slew: a driver whose pins see more than 95% of the limit goes to SLVT. The SDC's limit is
# tightened for this search only.
set slew_swaps 0
set_max_transition [expr {0.95 * 320}] [current_design]
foreach scene {slow fast} {
    report_check_types -max_slew -violators -scenes $scene > $reports/${vt_output}_slew_$scene.txt
    set file [open $reports/${vt_output}_slew_$scene.txt]
    set report [read $file]
    close $file
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 0} {
            error "slew report names $name, which is no pin"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[swap_to $inst SL]} {
                incr slew_swaps
            }
        }
    }
}
set_max_transition 1e6 [current_design]
puts "\[vt\] $slew_swaps drivers swapped to SLVT for slew"

# Flops: the flow keeps scan flops out of the resizer's reach (SDF* is a don't-use cell, so
# that synthesis maps no scan flop), so the swaps above leave the flops at the ends of a
# failing path as they are. Each flop that launches or captures a path still under the setup
# margin at SS goes to SLVT when that raises the endpoint's slack and the worst hold at any
# corner stays at least the smaller of its old figure and the hold margin (in the ECO's first
# pass, +12.9 ps on the rotate-select path beat_rotate[3] to sample_data[102], run
# eco-signoff2).
set setup_margin $::env(FLOW_ROUTE_SETUP_MARGIN)
set flop_swaps 0
set tried {}
set setup_paths {}
sta::find_timing -full_update
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $setup_margin] {
    lappend setup_paths [list [get_property $path startpoint] [get_property $path endpoint]]
}
foreach setup_path $setup_paths {
    lassign $setup_path start_pin end_pin
    set endpoint [get_full_name $end_pin]
    foreach pin [list $start_pin $end_pin] {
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
        if {$setup_after > $setup_before && $hold_after >= min($hold_before, $margin * 1e-12)} {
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

# The wires stand, so the extracted parasitics still hold
flow_report_timing "routed, after swaps"
flow_report_cells
flow_report_paths $vt_output

# Extraction drops the router's patches from the wires in this session, so this database is
# not written: the swaps go to a list, and flow/route_vt_apply.py makes them on a fresh copy
# of the routed database (a database written here lost them, and the sign-off found 516
# open nets and 31,512 V1 enclosure markers in its GDS: run signoff-pass2-nopatch)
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
