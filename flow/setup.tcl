# Stage setup

# Pin threads so runs repeat
set_thread_count $::env(FLOW_THREADS)

# Read timing views at SS
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach lib [lsort [glob $::env(FLOW_OUT)/lib/*.lib]] {
    read_liberty $lib
}

# Settings for a loaded design with tracks
proc flow_settings {} {
    foreach pattern $::env(FLOW_DONT_USE) {
        set_dont_use [get_lib_cells $pattern]
    }
    source $::env(FLOW_PLATFORM)/setRC.tcl
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}

# Read the constraints; a name that matches nothing stops the flow
proc flow_read_sdc {} {
    tee -variable log [list read_sdc $::env(FLOW_SDC)]
    foreach line [split $log "\n"] {
        if {[regexp {STA-0[0-9]+.*(not found|matched|no .* match)} $line]} {
            error "constraint matches nothing: $line"
        }
    }
}
