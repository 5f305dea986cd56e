# SRAM clocks

# The SRAMs need 55 ps of hold at every corner, so their clocks arrive ahead of the
# registers' and the register-to-SRAM paths, which have time to spare, pay for it. Each
# group of SRAMs gets a small tree of its own: a root buffer beside the node of the register
# tree that it taps, a hub at the group's centre and a leaf buffer at each SRAM's clock pin,
# which loads 25 fF. The tap is the node whose arrival puts the group the set offset ahead
# of the registers' mean at SS. The nine cache SRAMs form one group, because the tag to
# bank path runs from SRAM to SRAM; the four return SRAMs form the other.
set sram_block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster $::env(FLOW_SRAM_CLOCK_BUFFER)]
set offset [expr {$::env(FLOW_SRAM_CLOCK_OFFSET_PS) * 1e-12}]
set halo [ord::microns_to_dbu $::env(FLOW_MACRO_HALO)]
# First guess of a group's own delay: three buffers, and wire from the tap to the hub
set own_delay_ps 60.0
set wire_ps_per_um 0.25

# Clock arrival at a pin at one corner, in seconds, midway between early and late
proc clock_arrival {pin corner} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
        error "no clock arrives at $pin"
    }
    return [dict get $arrivals clk $corner]
}

proc iterm_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc new_buffer {name x y} {
    global sram_block sram_buffer
    set inst [odb::dbInst_create $sram_block $sram_buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    global sram_block
    set net [odb::dbNet_create $sram_block $name]
    $net setSigType CLOCK
    return $net
}

# Nodes of the ungated tree: nets that clk reaches through buffers alone, with their drivers
set nodes {}
set pending [list [[$sram_block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend nodes $output
        lappend pending [$output getNet]
    }
}

# Group the SRAM clock pins: the cache's nine, and the return buffer's four
set groups [dict create]
foreach iterm $sram_pins {
    set name [[[$iterm getInst] getMaster] getName]
    dict lappend groups [expr {$name eq "fakeram7_64x256" ? "return" : "cache"}] $iterm
}

# The register mean at SS: the target is the offset ahead of it
set register_mean [expr {[mean_clock_arrival clk slow] * 1e-12}]
set target [expr {$register_mean - $offset}]

dict for {group iterms} $groups {
    # Put a leaf buffer outside the halo at each clock pin, and the hub at the pins' centre
    set hub_net [new_clock_net "sram_clock_$group"]
    set xs {}
    set ys {}
    set index 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend xs $pin_x
        lappend ys $pin_y
        set macro [[$iterm getInst] getBBox]
        if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
            set x [expr {[$macro xMin] - $halo - [ord::microns_to_dbu 1.5]}]
        } else {
            set x [expr {[$macro xMax] + $halo + [ord::microns_to_dbu 0.5]}]
        }
        set leaf [new_buffer "sram_clock_${group}_leaf_$index" $x $pin_y]
        set leaf_net [new_clock_net "sram_clock_${group}_$index"]
        [$leaf findITerm A] connect $hub_net
        [$leaf findITerm Y] connect $leaf_net
        $iterm connect $leaf_net
        incr index
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set hub [new_buffer "sram_clock_${group}_hub" $centre_x $centre_y]
    [$hub findITerm Y] connect $hub_net
    set trunk_net [new_clock_net "sram_clock_${group}_trunk"]
    [$hub findITerm A] connect $trunk_net
    set root [new_buffer "sram_clock_${group}_root" $centre_x $centre_y]
    [$root findITerm Y] connect $trunk_net

    # Pick the tap, first with the guessed own delay, then again with the delay that the
    # last choice showed; the root sits beside the tap's driver
    set chosen ""
    for {set round 0} {$round < 4} {incr round} {
        set best ""
        foreach node $nodes {
            set driver [[$node getInst] getLocation]
            set distance [ord::dbu_to_microns [expr {abs([lindex $driver 0] - $centre_x) + abs([lindex $driver 1] - $centre_y)}]]
            set predicted [expr {[clock_arrival [iterm_pin $node] slow] + ($own_delay_ps + $wire_ps_per_um * $distance) * 1e-12}]
            set error [expr {abs($predicted - $target)}]
            if {$best eq "" || $error < $best} {
                set best $error
                set choice $node
                set choice_distance $distance
            }
        }
        if {$choice eq $chosen} break
        set chosen $choice
        $root setLocation {*}[[$chosen getInst] getLocation]
        set input [$root findITerm A]
        $input disconnect
        $input connect [$chosen getNet]
        detailed_placement
        estimate_parasitics -placement
        set arrivals {}
        foreach iterm $iterms {
            lappend arrivals [clock_arrival [iterm_pin $iterm] slow]
        }
        set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set tap [clock_arrival [iterm_pin $chosen] slow]
        set own_delay_ps [expr {($group_mean - $tap) * 1e12 - $wire_ps_per_um * $choice_distance}]
    }
    puts [format "\[cts\] %s SRAMs (%d) tap %s: %.0f to %.0f ps at SS, mean %.0f ps ahead of the register mean" \
        $group [llength $iterms] [[$chosen getNet] getName] [expr {[tcl::mathfunc::min {*}$arrivals] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] * 1e12}] [expr {($register_mean - $group_mean) * 1e12}]]
}
