# Clock tree targets on the routed, extracted database at SS: register skew (latest minus
# earliest clock arrival over every register clock pin) and insertion (the mean arrival), as
# the specification's section Clock tree states them. The SRAMs' offset is reported beside
# them. Only the slow corner is loaded, as sign-off times one corner at a time.
set database $::env(CHECKS_DATABASE)
set spef $::env(CHECKS_SPEF)
set skew_limit $::env(CHECKS_SKEW_PS)
set insertion_limit $::env(CHECKS_INSERTION_PS)
foreach name [list $database $spef {*}$::env(CHECKS_LIBS)] {
    if {![file readable $name]} {
        puts "FAIL check_clock_tree: cannot read $name"
        exit 1
    }
}

source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
define_corners slow
foreach lib $::env(CHECKS_LIBS) {
    read_liberty -corner slow $lib
}
read_db $database
tee -variable annotation [list read_spef -corner slow $spef]
set ::clock_tree_built 1
read_sdc $::env(CHECKS_SDC)
tee -quiet -variable coverage [list report_parasitic_annotation -report_unannotated]
# A driver without parasitics counts only if its net has a load: the tree's dummy loads,
# unread inputs and unconnected outputs have none
if {![regexp {Found (\d+) unannotated drivers} $coverage -> unannotated]} {
    puts "FAIL check_clock_tree: the parasitic annotation report could not be read"
    exit 1
}
set loaded {}
foreach line [split $coverage "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    } else {
        puts "FAIL check_clock_tree: the annotation report names $name, which is no pin or port"
        exit 1
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    puts "FAIL check_clock_tree: [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 9]"
    exit 1
}
puts "check_clock_tree: $unannotated drivers without parasitics, none of them with a load"

set macros [::clock_arrival::macros]
set found [::clock_arrival::latencies $macros]
if {![dict exists $found clk]} {
    puts "FAIL check_clock_tree: no register clock pin has an arrival of clock clk"
    exit 1
}
set arrivals {}
dict for {pin corners} [dict get $found clk] {
    if {![dict exists $corners slow]} {
        puts "FAIL check_clock_tree: [get_full_name $pin] has no arrival at the slow corner"
        exit 1
    }
    lappend arrivals [list [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]]
}
set registers [llength [sta::all_registers -clock_pins]]
if {[llength $arrivals] < 1000} {
    puts "FAIL check_clock_tree: only [llength $arrivals] register clock pins were timed"
    exit 1
}
set arrivals [lsort -real -index 1 $arrivals]
set times [lmap item $arrivals {lindex $item 1}]
set earliest [lindex $times 0]
set latest [lindex $times end]
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set sram_times {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    lappend sram_times [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}
puts [format "check_clock_tree: %d of %d register clock pins timed at SS; arrivals %.1f to %.1f ps" \
    [llength $arrivals] $registers $earliest $latest]
foreach item [lrange $arrivals 0 4] {
    puts [format "  earliest %s %.1f ps" {*}$item]
}
foreach item [lrange $arrivals end-4 end] {
    puts [format "  latest %s %.1f ps" {*}$item]
}
if {[llength $sram_times]} {
    puts [format "check_clock_tree: %d SRAM clock pins %.1f to %.1f ps, %.1f ps ahead of the registers' mean" \
        [llength $sram_times] [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] \
        [expr {$mean - [tcl::mathop::+ {*}$sram_times] / [llength $sram_times]}]]
}

set failed 0
if {$skew <= $skew_limit} {
    puts [format "PASS check_clock_tree skew: %.1f ps at SS, at most %s ps" $skew $skew_limit]
} else {
    puts [format "FAIL check_clock_tree skew: %.1f ps at SS, over the target of %s ps" $skew $skew_limit]
    incr failed
}
if {$mean <= $insertion_limit} {
    puts [format "PASS check_clock_tree insertion: mean %.1f ps at SS, at most %s ps" $mean $insertion_limit]
} else {
    puts [format "FAIL check_clock_tree insertion: mean %.1f ps at SS, over the target of %s ps" $mean $insertion_limit]
    incr failed
}
exit [expr {$failed ? 1 : 0}]
