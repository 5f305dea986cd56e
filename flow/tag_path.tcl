# One-cycle path from the tag SRAM to the data banks

proc flow_report_tag_path {name} {
    set tag [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" *]
    set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
    if {[llength $tag] != 1 || [llength $banks] != 8} {
        error "tag path: [llength $tag] tag SRAMs and [llength $banks] banks found, not 1 and 8"
    }
    foreach {delay scene} {max slow min fast} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -from $tag -to $banks -group_path_count 1]
        if {[llength $paths] == 0} {
            error "tag path: no $delay path from the tag SRAM to the banks at $scene"
        }
        set path [lindex $paths 0]
        puts [format "\[%s\] tag SRAM to bank, %s at %s: slack %.1f ps, to %s" $::flow_stage \
            [expr {$delay eq "max" ? "setup" : "hold"}] $scene [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $delay -scenes $scene -from $tag -to $banks -format full_clock_expanded \
            -fields {slew cap fanout} > $::env(FLOW_OUT)/reports/${name}_tag_path_$delay.txt
    }
}
