# Power grid
source flow/setup.tcl
read_db $::env(FLOW_OUT)/2_floorplan.odb
flow_settings

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: M1 and M2 rails, M5 and M6 straps, M7 straps, M8 and M9 mesh.
# The mesh straps are sized for about 3 W/mm2 and lie 8 um apart, so that each 16 um
# bump pad covers two straps of its own net. Each layer joins the next one up by its own
# vias: a stack from M5 straight to the 1.6 um M8 straps leaves M6 pads 1.6 um tall,
# over the deck's 640 nm limit for M6 (M6.W.2), and breaks the V7 enclosure (V7.M7.EN.1).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 4.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 needs 45 nm between cuts, and V8 a pitch of 0.114 um
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps over each macro reach its M4 supply stripes and the core's M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(FLOW_MACROS) \
    -halo "$::env(FLOW_MACRO_HALO) $::env(FLOW_MACRO_HALO) $::env(FLOW_MACRO_HALO) $::env(FLOW_MACRO_HALO)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The kit gives M8 and M9 no resistance, which the grid analysis needs
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every supply pin on its net, and every net joined to its pins
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
puts "\[pdn\] every supply pin connected; VDD and VSS pass check_power_grid"

write_db $::env(FLOW_OUT)/3_pdn.odb
