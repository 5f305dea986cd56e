# scan_en paths in shift mode

# Usage: SCAN_EN_ODB=final.odb SCAN_EN_SPEF_SS=SS.spef SCAN_EN_SPEF_FF=FF.spef \
#   openroad -no_init -no_splash -exit scripts/scan_en_paths.tcl
# Reads the shift-mode constraints (or SCAN_EN_SDC) with a built tree and reports the worst
# setup and hold paths from scan_en at SS and FF, to scan flops and to clock gates. Without
# SPEF files the wires are estimated from placement.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group [list AO_${vt}_${tag}_nldm_211120 INVBUF_${vt}_${tag}_nldm_220122 OA_${vt}_${tag}_nldm_211120 \
                SIMPLE_${vt}_${tag}_nldm_211120 SEQ_${vt}_${tag}_nldm_220123] {
            read_liberty -corner $corner [lindex [glob $platform/asap7sc7p5t_$group.lib*] 0]
        }
    }
    foreach lib {fakeram7_128x64 fakeram_256x64 fakeram7_64x256} {
        read_liberty -corner $corner $platform/$lib.lib
    }
}
read_db $::env(SCAN_EN_ODB)
if {[info exists ::env(SCAN_EN_SPEF_SS)]} {
    read_spef -corner slow $::env(SCAN_EN_SPEF_SS)
    read_spef -corner fast $::env(SCAN_EN_SPEF_FF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SCAN_EN_SDC)] ? $::env(SCAN_EN_SDC) : "constraints/shift.sdc"}]
set_propagated_clock [all_clocks]

# Worst paths from the pin, then to the clock gates' test enables alone
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
puts "scan_en: [llength $gate_enables] clock-gate test enables"
foreach corner {slow fast} {
    foreach delay {max min} {
        puts "=== scan_en $corner $delay"
        report_checks -corner $corner -from [get_ports scan_en] -path_delay $delay -format end -group_path_count 3
        report_checks -corner $corner -from [get_ports scan_en] -to $gate_enables -path_delay $delay -format end -group_path_count 1
    }
}
report_checks -corner fast -from [get_ports scan_en] -path_delay min
