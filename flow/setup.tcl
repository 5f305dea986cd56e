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

    # Sign-off holds scan_en at 0 in func mode and times it in shift mode, at 10 ns. The
    # flow has the func clock alone, so it leaves scan_en free: its tree is sized and its
    # hold is repaired, a check that is the same in both modes (zero minimum input delay,
    # 8 ps of uncertainty). Its setup is cut, since at the func period it would be held to the
    # func budget, on a path that func mode does not have; sign-off checks it in shift mode.
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}
