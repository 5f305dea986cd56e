# Endpoint setup slack at SS

# Time a global-routed database on the global route's estimates, or a routed one on its
# extracted parasitics, and write each register data pin's setup slack
source flow/setup.tcl
read_db $::env(CORRELATION_DB)
flow_settings
set ::clock_tree_built 1
if {[info exists ::env(CORRELATION_SPEF)]} {
    read_spef $::env(CORRELATION_SPEF)
    flow_read_sdc
} else {
    flow_read_sdc
    estimate_parasitics -global_routing
}

# Write the slacks
set out [open $::env(CORRELATION_OUT) w]
set count 0
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    puts $out "[get_full_name $pin] $slack"
    incr count
}
close $out
puts "\[correlation\] $count pins written to $::env(CORRELATION_OUT)"
