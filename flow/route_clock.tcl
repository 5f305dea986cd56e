# Clock-pin slew on the routed database. A register whose clock pin sits far out on a net
# that mainly feeds other clock buffers gets a slow edge (sign-off's clock check allows 60
# ps at TT). Each such register moves one level down its own branch: onto the output of the
# nearest clock buffer that the same net drives, so that it stays behind the same clock
# gate. Only the nets of the moved pins are routed again; no cell moves.
source flow/setup.tcl
source flow/reports.tcl
set flow_stage clock
set out $::env(FLOW_OUT)
read_db $out/$::env(FLOW_CLOCK_INPUT).odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]
set reports $out/reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_5_clock_input.spef
read_spef -corner slow $out/6_5_clock_input.spef
read_spef -corner fast $out/6_5_clock_input.spef
flow_report_timing "routed, before the clock moves"

# Registers over the limit at SS; the limit is set below sign-off's typical-corner 60 ps,
# since SS reads only slightly slower there (74.6 ps at SS against 72.5 ps at TT on the one
# pin over in run signoff-vt-test)
set moves {}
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
    # The clock buffers on the same net, nearest first
    set best {}
    foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other eq $inst || ![$load isInputSignal]} continue
        set master [$other getMaster]
        if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} continue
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
        puts "\[clock\] $inst_name: [format %.1f $slew] ps on [$net getName], and no clock buffer on that net to move to"
        continue
    }
    lassign $best distance buffer target
    foreach name {D SI QN} {
        set other [get_pins -quiet $inst_name/$name]
        if {[llength $other]} {
            puts [format "\[clock\] %s/%s before the move: setup slack %.1f ps, hold slack %.1f ps" $inst_name $name \
                [get_property $other slack_max] [get_property $other slack_min]]
        }
    }
    lappend moves [list $inst $net $target $buffer $slew]
}
if {[llength $moves] == 0} {
    puts "\[clock\] no register clock pin over [format %.0f $::env(FLOW_CLOCK_PIN_SLEW_PS)] ps at SS"
}

# The moved pins' nets are routed again on their own global route guides, the target net's
# widened by the source net's, which run from the buffer to the register. Every other net
# keeps its wires and loses its guides, so that the router leaves it alone. An incremental
# global route over the detailed wires is not used: it broke the router in run
# route-repair-pass2.
set touched [dict create]
foreach move $moves {
    lassign $move inst from to buffer slew
    lassign [$inst getLocation] x y
    lassign [$buffer getLocation] bx by
    puts [format "\[clock\] %s: %.1f ps on %s; moved to %s, the output of %s (%s) %.1f um away" \
        [$inst getName] $slew [$from getName] [$to getName] [$buffer getName] [[$buffer getMaster] getName] \
        [ord::dbu_to_microns [expr {abs($bx - $x) + abs($by - $y)}]]]
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $to
    foreach guide [$from getGuides] {
        odb::dbGuide_create $to [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
    }
    dict set touched [$from getName] 1
    dict set touched [$to getName] 1
}
dict for {name _} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0} {
        error "$name has no global route guides to route on"
    }
}
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    $net clearGuides
    incr cleared
}
puts "\[clock\] [dict size $touched] nets to route again, guides cleared on $cleared nets that stand"
if {[dict size $touched]} {
    detailed_route -output_drc $reports/6_5_clock_drc.rpt -verbose 1 -droute_end_iter [expr {$::env(FLOW_CLOCK_ROUTE_PASSES) - 1}]
    set markers 0
    set report [open $reports/6_5_clock_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "*violation type*" $line]} {
            incr markers
        }
    }
    close $report
    puts "\[clock\] $markers DRC markers after routing"
}
write_db $out/6_5_clock.odb
