# ECO detailed route among the standing wires
source flow/setup.tcl
source flow/reports.tcl
source flow/tag_path.tcl
set flow_stage eco
set out $::env(FLOW_OUT)
read_db $out/6_2_placed.odb
flow_settings
set ::clock_tree_built 1
flow_read_sdc
set block [ord::get_db_block]
set reports $out/reports

# Read the new cells and the nets to route
set new_cells {}
set routed {}
set file [open $out/eco_changes.txt]
foreach line [split [string trim [read $file]] "\n"] {
    regexp {^(\S+) (.*)$} $line -> kind name
    if {$kind eq "cell"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "new cell $name is not in the database"
        }
        lappend new_cells $inst
    } else {
        dict set routed $name $kind
    }
}
close $file
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr unrouted
    if {![dict exists $routed [$net getName]]} {
        error "[$net getName] has no wires and is not a changed net"
    }
}
puts "\[eco\] [llength $new_cells] new cells; $unrouted nets without wires, each a changed net"

# Take up the wires of the standing nets that meet a new cell's shapes; they are routed
# again on the base's guides
set file [open $out/eco_neighbours.txt]
foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    regexp {^neighbour (\S+) (\S+) (.*)$} $line -> name layer cell
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0} {
        error "neighbour $name has no wires or no guides"
    }
    odb::dbWire_destroy [$net getWire]
    dict set routed $name neighbour
    puts "\[eco\] wires of $name taken up: its $layer wire meets new cell $cell"
}
close $file

# Clear the guides of every net that keeps its wires, since the router routes each net that
# has guides again, standing wires or not (run eco-inc-guides). Take the clock tree's
# non-default rules off those nets for the route: the router then judged their standing
# wires at each pin against the double spacing and marked 1,416 places on 419 clock nets
# (run eco-inc-diag). The rules go back on after the route.
set cleared 0
set rules {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
puts "\[eco\] guides cleared on $cleared nets that keep their wires, non-default rules taken off [expr {[llength $rules] / 2}]"

# Route the nets without wires among the standing ones
set start [clock seconds]
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
puts "\[eco\] detailed route took [expr {([clock seconds] - $start) / 60}] min"

# Check antennas, and bridge any by a layer change as the base does
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
}
puts "\[eco\] $antennas nets break antenna rules"
foreach {net rule} $rules {
    $net setNonDefaultRule $rule
}

# Count the markers, and name their nets
set markers 0
set marked {}
set report [open $reports/eco_route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {net:\S+} $sources] {
            dict incr marked [string range $source 4 end]
        }
    }
}
close $report
puts "\[eco\] $markers DRC markers"
dict for {name count} $marked {
    puts "\[eco\] $count markers on [expr {[dict exists $routed $name] ? [dict get $routed $name] : "standing"}] net $name"
}
# Write the database before extraction, which drops the router's patches
write_db $out/6_2_route.odb

# Extract and time at SS and FF, the ECO's registers too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
write_spef $out/6_2_route.spef
read_spef -corner slow $out/6_2_route.spef
read_spef -corner fast $out/6_2_route.spef
flow_report_clocks
flow_report_cells
flow_report_timing "routed, extracted"
flow_report_paths eco
flow_report_tag_path eco
set ends {}
foreach inst $new_cells {
    if {[[$inst getMaster] isSequential]} {
        lappend ends [get_pins [$inst getName]/D]
    }
}
set patch [open $out/eco_patch.tcl]
foreach line [split [read $patch] "\n"] {
    if {[regexp {^eco_connect \{(.*)\} D } $line -> name]} {
        lappend ends [get_pins $name/D]
    }
}
close $patch
foreach pin [lsort -unique $ends] {
    puts [format "\[eco\] %s: setup slack %.1f ps, hold slack %.1f ps" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
report_checks -path_delay max -through $ends -format full_clock_expanded -fields {slew cap fanout} \
    -group_path_count 10 -endpoint_path_count 1 > $reports/eco_setup_paths.txt
report_checks -path_delay min -through $ends -format full_clock_expanded -fields {slew cap fanout} \
    -group_path_count 10 -endpoint_path_count 1 > $reports/eco_hold_paths.txt
if {$markers} {
    error "the ECO's route leaves $markers DRC markers"
}
