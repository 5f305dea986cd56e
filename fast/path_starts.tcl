# Starts of the worst setup paths at SS

# Time a placed or global-routed database on its estimates and count the start points of
# the worst paths, one path an endpoint, by register with its bit index taken off
source flow/setup.tcl
read_db $::env(STARTS_DB)
flow_settings
if {$::env(STARTS_PARASITICS) ne "placement"} {
    set ::clock_tree_built 1
}
flow_read_sdc
estimate_parasitics -$::env(STARTS_PARASITICS)
set count $::env(STARTS_COUNT)
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set starts [dict create]
set worst {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    regsub {\[[0-9]+\]} $start {[*]} name
    regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
    regsub {/[A-Z]+$} $name {} name
    dict incr starts $name
    if {![dict exists $worst $name]} {
        dict set worst $name [get_property $path slack]
    }
}
puts [format "\[starts\] %d paths, worst %.1f ps, %d-th %.1f ps" [llength $paths] \
    [get_property [lindex $paths 0] slack] [llength $paths] [get_property [lindex $paths end] slack]]
foreach {name number} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
    puts [format "\[starts\] %4d  worst %7.1f ps  %s" $number [dict get $worst $name] $name]
}
