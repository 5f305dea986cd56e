# Timing view at one corner
set corner $::env(VIEWS_CORNER)
set design $::env(FLOW_DESIGN)

# Read this corner's views alone. With both corners in one session, the fast view would get
# the slow clock-to-output and hide hold misses at the chip.
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
read_spef $::env(VIEWS_OUT)/$design.spef
report_parasitic_annotation

# Read the functional constraints without port drivers; a name that matches nothing stops here
set ::clock_tree_built 1
tee -variable log [list read_sdc $::env(VIEWS_SDC)]
foreach line [split $log "\n"] {
    if {[regexp {STA-0[0-9]+.*(not found|matched|no .* match)} $line]} {
        error "constraint matches nothing: $line"
    }
}

# Report the block's own slack as the view sees it
puts [format "\[views\] %s: WNS %.1f ps, worst hold %.1f ps" $corner \
    [expr {min(0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set written $::env(VIEWS_WORK)/${design}_$corner.model.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $written

# Declare the supplies as the kit's cells do. The model writes them as signal inputs, which
# the chip's timing and power tools would see as floating pins.
set file [open $written]
set model [read $file]
close $file
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "$written has no nom_voltage"
}
set maps {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set pin "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}\n"
    if {[string first $pin $model] < 0} {
        error "$written has no pin $name as write_timing_model writes it"
    }
    set model [string map [list $pin $pg_pin] $model]
    append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);\n"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $model "\\1\n$maps" model

# Give the cell the L-shaped outline's area; the model counts only the cells inside it
set points [[$block getDieAreaPolygon] getPoints]
set twice 0
for {set i 0} {$i < [$points size]} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % [$points size]}]]
    set twice [expr {$twice + [$a getX] * [$b getY] - [$b getX] * [$a getY]}]
}
set area [format %.3f [expr {abs($twice) / 2.0 / [$block getDbUnitsPerMicron] ** 2}]]
if {[regsub -all -line {^(\s*area\s*:\s*)[0-9.]+} $model "\\1$area;" model] != 1} {
    error "$written has not exactly one area"
}
set file [open $::env(VIEWS_LIBERTY) w]
puts -nonewline $file $model
close $file
puts "\[views\] wrote $::env(VIEWS_LIBERTY)"
