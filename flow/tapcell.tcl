# Rows and taps
source flow/setup.tcl
read_db $::env(FLOW_OUT)/2_2_macros.odb

# Cut rows under the macros and their halos, drop pieces no tap can serve, and add taps
set tap TAPCELL_ASAP7_75t_$::env(FLOW_PRIMARY_TAG)
tapcell -distance $::env(FLOW_TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $::env(FLOW_MACRO_HALO) -halo_width_y $::env(FLOW_MACRO_HALO) \
    -row_min_width $::env(FLOW_MIN_ROW)

write_db $::env(FLOW_OUT)/2_3_tapcell.odb
