# Repair on the routed database, first session: time the extracted wires, make the fixes
# that need new or moved cells, and write them as a change list. The database is not
# written here, since extraction drops the router's patches from the wires of this session
# (run signoff-pass2-nopatch). flow/route_fix_apply.tcl makes the listed changes on a fresh
# copy of the routed database and routes only the nets that they touch.
#
# Fixes, in this order:
#  - a register clock pin whose slew at SS is over FLOW_CLOCK_PIN_SLEW_PS moves one level
#    down its own branch, onto the output of the nearest clock buffer that its net drives
#    (it stays behind the same clock gate);
#  - slew and capacitance by repair_design, with a small margin on the extracted wires;
#  - setup that the threshold-voltage pass left under 0, by sizing up cells of the failing
#    paths;
#  - hold at SS and FF by repair_timing with the kit's hold cells and FLOW_FIX_HOLD_MARGIN,
#    where hold misses or another fix brings a route;
#  - setup that the hold cells took, by threshold-voltage swaps only.
# With hold met and nothing else to change, the list is empty and the database stands.
# New cells are legalized with every other cell locked.
source flow/setup.tcl
source flow/reports.tcl
set flow_stage fix
set out $::env(FLOW_OUT)
read_db $out/$::env(FLOW_FIX_INPUT).odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_5_fix_input.spef
read_spef -corner slow $out/6_5_fix_input.spef
read_spef -corner fast $out/6_5_fix_input.spef
flow_report_timing "routed, before the fixes"
flow_report_paths 6_5_fix_input

# Every instance's master, place and pin connections
proc snapshot {block} {
    set insts [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [$net getSigType]
    }
    return [list $insts $nets]
}
lassign [snapshot $block] insts_before nets_before

# The resizer reports each change to the global router, which must have the design loaded
global_route -start_incremental

# Clock pins over the limit move to the nearest clock buffer on the same net
set moves 0
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(FLOW_CLOCK_PIN_SLEW_PS)} continue
    set cell [get_cells -of_objects $pin]
    set inst_name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set best {}
    foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst || ![$load isInputSignal]} continue
        set name [[$other getMaster] getName]
        if {![string match BUF* $name] && ![string match CLKBUF* $name]} continue
        set output [$other findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[[$output getNet] getSigType] ne "CLOCK"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other [$output getNet]]
        }
    }
    if {$best eq ""} {
        puts "\[fix\] $inst_name: [format %.1f $slew] ps on [$net getName], and no clock buffer on that net to move to"
        continue
    }
    lassign $best distance buffer target
    puts [format "\[fix\] %s: clock slew %.1f ps on %s; moved to %s, the output of %s (%s) %.1f um away" \
        $inst_name $slew [$net getName] [$target getName] [$buffer getName] [[$buffer getMaster] getName] \
        [ord::dbu_to_microns $distance]]
    foreach name {D SI QN} {
        set other [get_pins -quiet $inst_name/$name]
        if {[llength $other]} {
            puts [format "\[fix\] %s/%s before the move: setup slack %.1f ps, hold slack %.1f ps" $inst_name $name \
                [get_property $other slack_max] [get_property $other slack_min]]
        }
    }
    $iterm disconnect
    $iterm connect $target
    incr moves
}
puts "\[fix\] $moves register clock pins moved"

# Slew: repair_design judges new wires by its own estimate and reads these extracted ones as
# wire loads, so it changed nothing on the second pass's base (3 pins at FF 0.5 ps over 320
# ps behind the BUFx10 place9082, which drives 73 loads spread over 16 by 12 um). Nor does
# a larger driver help there: at BUFx24 the pins still read over 310 ps, since the wire's
# resistance sets the slew. So a net whose pins are over the limit less the margin is split:
# its loads farther from the driver than the median go behind a new buffer of the driver's
# own cell, placed at their centre. The SDC's limit is tightened for this search only.
set slew_limit [expr {320 * (1 - $::env(FLOW_FIX_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
set drivers [dict create]
foreach scene {slow fast} {
    report_check_types -max_slew -violators -scenes $scene > $reports/6_5_fix_slew_$scene.txt
    set file [open $reports/6_5_fix_slew_$scene.txt]
    set report [read $file]
    close $file
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 0} {
            error "slew report names $name, which is no pin"
        }
        puts "\[fix\] $scene: $name at $slew ps, over $slew_limit ps"
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
}
set_max_transition 1e6 [current_design]
set splits 0
dict for {name _} $drivers {
    lassign [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]] iterm
    set inst [$iterm getInst]
    set net [$iterm getNet]
    lassign [$inst getLocation] dx dy
    set loads {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
    }
    set loads [lsort -integer -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    if {[llength $far] < 2} {
        puts "\[fix\] [$inst getName] drives [llength $loads] loads, too few to split"
        continue
    }
    set pins {}
    set sx 0
    set sy 0
    foreach load $far {
        lassign $load - iterm x y
        lappend pins {*}[get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
        incr sx $x
        incr sy $y
    }
    if {[llength $pins] != [llength $far]} {
        error "load pins of [$net getName] not found"
    }
    set location [list [ord::dbu_to_microns [expr {$sx / [llength $far]}]] [ord::dbu_to_microns [expr {$sy / [llength $far]}]]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location $location \
        -buffer_name slew_split_$splits -net_name slew_split_net_$splits
    puts "\[fix\] [$net getName]: [llength $far] of [llength $loads] loads of [$inst getName] ([[$inst getMaster] getName]) moved behind slew_split_$splits at $location"
    incr splits
}
puts "\[fix\] $splits nets split for slew"


# Hold cells come only with a route: any new cell makes the second session take up every
# wire and route each net again, and those new wires moved hold at FF by several ps (from
# +3.2 ps before the third pass's repair route to +8.3 ps after it, with 164 hold cells,
# runs pass3-vt2 and pass3-fix). So where hold is met and no other change needs a route, the
# routed wires stand as they are and no cell is added. Where a route comes, the hold cells
# take FLOW_FIX_HOLD_MARGIN, which covers that change of every wire.
# Setup still under 0 after the threshold-voltage pass, with every cell of the failing paths
# already SLVT, needs larger cells, and so a route (the ECO's full route on the rebuilt base
# left two of the crossbar's rotate-select paths at -2.8 ps at SS, run eco7-vt2). The cells
# of the failing paths are sized up to the global-route stage's setup margin, since the route
# that follows moves the wires by several ps as a global route's estimate does.
set sized 0
set worst_setup [expr {[sta::worst_slack_scene slow max] * 1e12}]
if {$worst_setup < 0} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN) -sequence sizeup \
        -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
        -skip_last_gasp
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            puts "\[fix\] $name sized from [dict get $masters $name] to [[$inst getMaster] getName] for setup"
            incr sized
        }
    }
    flow_report_timing "after sizing for setup, new wires estimated"
}
puts [format "\[fix\] worst setup %.1f ps at SS: %d cells sized up" $worst_setup $sized]

set worst_hold [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min]) * 1e12}]
if {$moves == 0 && $splits == 0 && $sized == 0 && $worst_hold >= 0} {
    puts [format "\[fix\] hold met (worst %.1f ps) and no other change: no hold cells, and the routed wires stand" \
        $worst_hold]
} else {
    puts [format "\[fix\] worst hold %.1f ps, %d clock pins moved, %d nets split, %d cells sized: hold cells at a %s ps margin" \
        $worst_hold $moves $splits $sized $::env(FLOW_FIX_HOLD_MARGIN)]
    unset_dont_use [get_lib_cells $::env(FLOW_HOLD_CELLS)]
    repair_timing -hold -hold_margin $::env(FLOW_FIX_HOLD_MARGIN) -max_buffer_percent 2
    flow_report_timing "after slew and hold repair, new wires estimated"
    repair_timing -setup -setup_margin $::env(FLOW_ROUTE_SETUP_MARGIN) -sequence vt_swap \
        -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
        -skip_last_gasp
}

# Legalize new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
flow_report_timing "after the fixes, new wires estimated"
flow_report_cells
flow_report_paths 6_5_fix_estimated

# The change list: new nets, new cells, masters, places, pin connections, removed cells and
# nets, and the nets whose wires must be taken up
lassign [snapshot $block] insts_after nets_after
set list [open $out/6_5_fix_changes.txt w]
set reroute [dict create]
set counts [dict create net 0 inst 0 master 0 move 0 connect 0 remove 0 removenet 0]
dict for {name type} $nets_after {
    if {![dict exists $nets_before $name]} {
        puts $list "net $name $type"
        dict incr counts net
        dict set reroute $name 1
    }
}
dict for {name record} $insts_after {
    lassign $record master location orient pins
    if {![dict exists $insts_before $name]} {
        puts $list "inst $name $master $location $orient"
        dict incr counts inst
        foreach {pin net} $pins {
            if {$net ne ""} {
                puts $list "connect $name $pin $net"
                dict incr counts connect
                dict set reroute $net 1
            }
        }
        continue
    }
    lassign [dict get $insts_before $name] old_master old_location old_orient old_pins
    set same_outline 1
    if {$master ne $old_master} {
        puts $list "master $name $master"
        dict incr counts master
        regsub {_ASAP7_75t_[A-Z]+$} $master {} base
        regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_base
        set same_outline [expr {$base eq $old_base}]
    }
    if {$location ne $old_location || $orient ne $old_orient} {
        puts $list "move $name $location $orient"
        dict incr counts move
        set same_outline 0
    }
    set old [dict create {*}$old_pins]
    foreach {pin net} $pins {
        set was [dict get $old $pin]
        if {$net ne $was} {
            puts $list "connect $name $pin $net"
            dict incr counts connect
            foreach changed [list $net $was] {
                if {$changed ne ""} {
                    dict set reroute $changed 1
                }
            }
        } elseif {!$same_outline && $net ne ""} {
            dict set reroute $net 1
        }
    }
}
dict for {name record} $insts_before {
    if {![dict exists $insts_after $name]} {
        puts $list "remove $name"
        dict incr counts remove
        foreach {pin net} [lindex $record 3] {
            if {$net ne ""} {
                dict set reroute $net 1
            }
        }
    }
}
dict for {name type} $nets_before {
    if {![dict exists $nets_after $name]} {
        puts $list "removenet $name"
        dict incr counts removenet
        dict unset reroute $name
    }
}
dict for {name _} $reroute {
    puts $list "route $name"
}
close $list
puts "\[fix\] changes listed in $out/6_5_fix_changes.txt: [dict get $counts inst] cells added,\
    [dict get $counts remove] removed, [dict get $counts master] resized or swapped, [dict get $counts move] moved,\
    [dict get $counts net] nets added, [dict get $counts removenet] removed, [dict get $counts connect] pin connections;\
    [dict size $reroute] nets to route again"
