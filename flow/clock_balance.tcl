# Clock tree balance

# The tree builder's own latency balance misjudges the gated subtrees (from 80 ps for 40
# flops to 170 ps for 1,024), so the tree is built unbalanced and padded here, against
# measured arrivals at SS. Each group of registers (an ICG's subtree, or the registers on
# one ungated net) is brought up to the slowest group's mean by buffers in front of it.
# Where a whole branch needs delay, the pad goes once at the branch's top.
set balance_block [ord::get_db_block]
set pad_master $::env(FLOW_CTS_PAD_BUFFER)
set pad_count 0

# Register clock arrivals at SS, by instance
proc register_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lassign [sta::sta_to_db_pin $pin] iterm bterm
        dict set arrivals [[$iterm getInst] getName] [dict get $corners slow]
    }
    return $arrivals
}

# The tree below a net: {kind name children}, where kind is net, gate or sinks
proc clock_tree {net} {
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend children [clock_tree $output]
            }
        } elseif {[string match ICG* $master]} {
            lappend children [list gate [$inst getName] [gated_registers [[$inst findITerm GCLK] getNet]]]
        } elseif {[string match *DF* $master]} {
            lappend sinks $inst
        }
    }
    if {[llength $sinks]} {
        lappend children [list sinks [$net getName] [lmap inst $sinks {$inst getName}]]
    }
    return [list net [$net getName] $children]
}

# Registers below a clock gate, through its buffers; the tree builder's dummy loads are none
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[gated_registers $output]
            }
        } elseif {[string match *DF* [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Mean arrival of each group of registers, keyed by kind and name
proc group_means {tree arrivals} {
    lassign $tree kind name children
    set means {}
    if {$kind eq "net"} {
        foreach child $children {
            set means [dict merge $means [group_means $child $arrivals]]
        }
    } else {
        set times [lmap inst $children {dict get $arrivals $inst}]
        dict set means "$kind $name" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# The least delay that every group below needs
proc least_need {tree needs} {
    lassign $tree kind name children
    if {$kind ne "net"} {
        return [dict get $needs "$kind $name"]
    }
    set least {}
    foreach child $children {
        lappend least [least_need $child $needs]
    }
    return [tcl::mathfunc::min {*}$least]
}

# Put a chain of pad buffers in front of the given load pins
proc insert_pads {pins count} {
    global pad_master pad_count
    # Find each pin alone: a list of escaped names reaches get_pins as one pattern
    set loads {}
    foreach pin $pins {
        lappend loads {*}[get_pins $pin]
    }
    if {[llength $loads] != [llength $pins]} {
        error "pad loads not found: $pins"
    }
    for {set i 0} {$i < $count} {incr i} {
        set box [[lindex [sta::sta_to_db_pin [lindex $loads 0]] 0] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -buffer_cell $pad_master -load_pins $loads -location $location \
            -buffer_name clock_pad_$pad_count -net_name clock_pad_net_$pad_count
        incr pad_count
    }
}

# Pad a tree: each branch takes the delay that all of it needs, less what lies above it
proc pad_tree {tree needs above unit} {
    lassign $tree kind name children
    global balance_block
    foreach child $children {
        lassign $child child_kind child_name
        set need [expr {[least_need $child $needs] - $above}]
        set count [expr {max(0, int(round($need / $unit)))}]
        if {$child_kind eq "net"} {
            set driver [[$balance_block findNet $child_name] getFirstOutput]
            if {$count} {
                insert_pads [list "[[$driver getInst] getName]/A"] $count
            }
            pad_tree $child $needs [expr {$above + $count * $unit}] $unit
        } elseif {$child_kind eq "gate" && $count} {
            insert_pads [list "$child_name/CLK"] $count
        } elseif {$child_kind eq "sinks" && $count} {
            insert_pads [lmap inst [lindex $child 2] {string cat $inst /CLK}] $count
        }
    }
}

set clock_net [[$balance_block findBTerm clk] getNet]
set tree [clock_tree $clock_net]
set arrivals [register_arrivals]
set means [group_means $tree $arrivals]
set target [tcl::mathfunc::max {*}[dict values $means]]
set before [dict values $arrivals]
puts [format "\[cts\] before balance: %d groups, means %.0f to %.0f ps, registers %.0f to %.0f ps at SS" \
    [dict size $means] [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e12}] [expr {$target * 1e12}] \
    [expr {[tcl::mathfunc::min {*}$before] * 1e12}] [expr {[tcl::mathfunc::max {*}$before] * 1e12}]]

# Pad twice: the first round with the pad buffer's nominal delay, the second with what is
# left after the first, at each group's own input
set unit [expr {$::env(FLOW_CTS_PAD_PS) * 1e-12}]
set needs [dict map {group mean} $means {expr {$target - $mean}}]
pad_tree $tree $needs 0 $unit
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
    set tree [clock_tree $clock_net]
    set means [group_means $tree [register_arrivals]]
    dict for {group mean} $means {
        set count [expr {int(round(($target - $mean) / $unit))}]
        if {$count <= 0} continue
        lassign $group kind name
        if {$kind eq "gate"} {
            insert_pads [list "$name/CLK"] $count
        } else {
            set registers [lindex [lsearch -inline -index 1 [lindex [clock_tree [$balance_block findNet $name]] 2] $name] 2]
            insert_pads [lmap inst $registers {string cat $inst /CLK}] $count
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

set after [dict values [register_arrivals]]
puts [format "\[cts\] after balance: %d pad buffers, registers %.0f to %.0f ps at SS" $pad_count \
    [expr {[tcl::mathfunc::min {*}$after] * 1e12}] [expr {[tcl::mathfunc::max {*}$after] * 1e12}]]
