# Repair on the routed database, second session: make the changes that flow/route_fix.tcl
# listed on a fresh copy of the routed database (no extraction in this session, so the
# router's patches stay on the standing wires), take up the wires of the nets that the
# changes touch, give those nets new guides by an incremental global route, and route them
# in detail. Every other net keeps its wires and its guides.
source flow/setup.tcl
set flow_stage fix
set out $::env(FLOW_OUT)
read_db $out/$::env(FLOW_FIX_INPUT).odb
flow_settings
set block [ord::get_db_block]
set db [ord::get_db]
set reports $out/reports
file mkdir $reports

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "change list names net $name, which is not in the database"
    }
    return $net
}
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "change list names cell $name, which is not in the database"
    }
    return $inst
}

global_route -start_incremental

set file [open $out/6_5_fix_changes.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set reroute {}
set removes {}
set removed_nets {}
set applied 0
foreach line $lines {
    set fields [split $line " "]
    set kind [lindex $fields 0]
    switch -- $kind {
        net {
            lassign $fields - name type
            set net [odb::dbNet_create $block $name]
            if {$net eq "NULL"} {
                error "net $name exists already"
            }
            $net setSigType $type
        }
        inst {
            lassign $fields - name master x y orient
            set m [$db findMaster $master]
            if {$m eq "NULL"} {
                error "no master $master"
            }
            set inst [odb::dbInst_create $block $m $name]
            if {$inst eq "NULL"} {
                error "cell $name exists already"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        master {
            lassign $fields - name master
            set m [$db findMaster $master]
            if {$m eq "NULL" || ![[find_inst $block $name] swapMaster $m]} {
                error "$name: swap to $master failed"
            }
        }
        move {
            lassign $fields - name x y orient
            set inst [find_inst $block $name]
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        connect {
            lassign $fields - name pin net
            set iterm [[find_inst $block $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            $iterm disconnect
            if {$net ne ""} {
                $iterm connect [find_net $block $net]
            }
        }
        remove {
            lappend removes [lindex $fields 1]
        }
        removenet {
            lappend removed_nets [lindex $fields 1]
        }
        route {
            lappend reroute [lindex $fields 1]
        }
        default {
            error "change list line not understood: $line"
        }
    }
    incr applied
}
foreach name $removes {
    odb::dbInst_destroy [find_inst $block $name]
}
foreach name $removed_nets {
    set net [find_net $block $name]
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "net $name, listed as removed, still has pins"
    }
    odb::dbNet_destroy $net
}
# With nothing listed, the routed database stands as read: no wire is taken up
if {$applied == 0} {
    puts "\[fix\] no changes listed; every wire stands and nothing is routed again"
    write_db $out/6_5_fix.odb
    exit
}

# Take up the wires of the changed nets, or of every signal net with FLOW_FIX_TAKE_UP = all.
# Routing the changed nets alone among the standing wires failed on the second pass's base:
# the router found no access point on the scan-enable pin of
# mask_cache.queue_entry[1].stored_q[37], on a net that no change touched (DRT-1231), with
# 179 new cells and with 15 (runs route-fix-test1 and route-fix-test2); with that net's
# wires taken up too, the first iteration ended with 2,173 markers and the second cleared
# only a few. With every wire taken up, each net is routed again on its own guides: the
# base's for the nets that no change touched, new ones for the others.
set taken 0
if {$::env(FLOW_FIX_TAKE_UP) eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
} else {
    foreach name $reroute {
        set net [find_net $block $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
}
puts "\[fix\] $applied changes made; [llength $reroute] nets change; wires taken up on $taken nets"

set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(FLOW_ROUTE_ADJUSTMENT)
global_route -end_incremental -congestion_report_file $reports/6_5_fix_congestion.rpt
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}
puts "\[fix\] every signal net with two or more pins has global route guides"

# Route in detail. The router may stop on a pin without an access point on a net that was
# not touched (DRT-1231): that net's wires are taken up too, and the route runs again.
set start [clock seconds]
for {set round 1} {1} {incr round} {
    set route_log $reports/6_5_fix_route_$round.log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $reports/6_5_fix_drc.rpt -verbose 1]} message]} break
    set file [open $route_log]
    set message [read $file]
    close $file
    set nets {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        }
        if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$slash + 1}] end]] eq "NULL"} {
            error "DRT-1231 names $pin, which is no pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            lappend nets - [$net getName]
        }
    }
    if {$round > 3 || [llength $nets] == 0} {
        error "detailed route failed, see $route_log"
    }
    foreach {- name} $nets {
        set net [find_net $block $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "\[fix\] wires of $name taken up after DRT-1231"
    }
}
puts "\[fix\] detailed route took [expr {([clock seconds] - $start) / 60}] min"
write_db $out/6_5_fix.odb

set antennas [check_antennas -report_file $reports/6_5_fix_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/6_5_fix_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/6_5_fix_antennas.rpt]
}
puts "\[fix\] $antennas nets break antenna rules"

set markers 0
set report [open $reports/6_5_fix_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr markers
    }
}
close $report
puts "\[fix\] $markers DRC markers"
if {$markers} {
    error "the route after the fixes leaves $markers DRC markers"
}
write_db $out/6_5_fix.odb
