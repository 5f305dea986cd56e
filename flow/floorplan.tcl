# Floorplan outline
set platform $::env(FLOW_PLATFORM)
set out $::env(FLOW_OUT)

# Read the kit and the netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
    set tag [string map {VT ""} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
source flow/setup.tcl
read_verilog $out/1_synth.v
link_design $::env(FLOW_DESIGN)

flow_read_sdc

# Measure cell area with every flop counted as its scan twin
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFFHQNx([0-9])} $name {SDFHx\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Estimate tap area: three end taps a row, as macros split some rows, and a tap every
# four tap distances of row, as the kit's taps serve rows in pairs and alternate
set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$::env(FLOW_PRIMARY_TAG)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]
proc tap_estimate {core_area height} {
    upvar tap_area tap_area
    set rows [expr {$height / 0.27}]
    set length [expr {$core_area / 0.27}]
    return [expr {($rows * 3 + $length / $::env(FLOW_TAP_DISTANCE) / 4) * $tap_area}]
}

# Size the L: a square box whose north-east quarter is notched out.
# The core is the die inset by the margin, so its area is (W - 2m)^2 - (W/2)^2.
set margin $::env(FLOW_CORE_MARGIN)
set target $::env(FLOW_UTILIZATION)
set width 100.0
for {set i 0} {$i < 50} {incr i} {
    set core_area [expr {($width - 2 * $margin) ** 2 - ($width / 2) ** 2}]
    set needed [expr {($cell_area + $macro_area + [tap_estimate $core_area $width]) / $target}]
    set width [expr {2 * $margin + sqrt($needed + ($width / 2) ** 2)}]
}

# Round the half width to 0.54 um so that rows and sites fit exactly
set half [expr {round($width / 2 / 0.54) * 0.54}]
set width [expr {2 * $half}]
set core_area [expr {($width - 2 * $margin) ** 2 - $half ** 2}]
set taps [tap_estimate $core_area $width]
set utilization [expr {100.0 * ($cell_area + $macro_area + $taps) / $core_area}]
puts [format "\[floorplan\] cells %.0f um2 (%d flops as scan flops), macros %.0f um2, taps about %.0f um2" \
    $cell_area $flops $macro_area $taps]
puts [format "\[floorplan\] box %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.2f%%" \
    $width $width $half $half $core_area $utilization]

# Draw the die and the core as L polygons, counterclockwise from the origin
set inner_x [expr {$half - $margin}]
set inner_y [expr {$half - $margin}]
set far [expr {$width - $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $half $half $half $half $width 0 $width] \
    -core_area [list $margin $margin $far $margin $far $inner_y $inner_x $inner_y $inner_x $far $margin $far]
source $platform/openRoad/make_tracks.tcl
flow_settings

write_db $out/2_1_outline.odb
