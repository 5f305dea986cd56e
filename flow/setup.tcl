# Stage setup

# Pin threads so runs repeat
set_thread_count $::env(FLOW_THREADS)

# Read timing views: SS alone up to placement, SS and FF as the slow and fast corners from
# the clock tree on. The SRAMs have one view, read at both.
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set slow_libs [lsort [glob $::env(FLOW_OUT)/lib/*.lib]]
if {$flow_corners eq "slow"} {
    foreach lib $slow_libs {
        read_liberty $lib
    }
} else {
    define_corners {*}$flow_corners
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib [lsort [glob $::env(FLOW_OUT)/lib_fast/*.lib]] {
        read_liberty -corner fast $lib
    }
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

    # Leave scan_en free in the flow, so that shift paths get hold repair and its tree
    # is sized. Sign-off holds it in each mode by case analysis. It changes only in shift
    # mode, at 10 ns, so its setup at this period is no path.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
