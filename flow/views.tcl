# Abstract, netlist and parasitics
set out $::env(VIEWS_OUT)
set work $::env(VIEWS_WORK)
set design $::env(FLOW_DESIGN)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "\[views\] $::env(VIEWS_ODB): [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Write the abstract with every layer blocked over the bounding box, for views_lef.py to cut to the L
write_abstract_lef -bloat_occupied_layers $work/$design.bloated.lef

# Write the netlist without fill and taps, as the flow's final stage does
write_verilog -remove_cells [list {*}$::env(FLOW_FILL_CELLS) TAPCELL_ASAP7_75t_$::env(FLOW_PRIMARY_TAG)] $out/$design.v

# Extract the routed layout with the kit's rules. An unrouted development database gets the
# timer's estimate from placement or global route instead.
set parasitics $::env(VIEWS_PARASITICS)
file delete $out/$design.spef
if {$parasitics eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    write_spef $out/$design.spef
} elseif {$parasitics in {placement global_routing}} {
    source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
    foreach lib $::env(VIEWS_SLOW_LIBS) {
        read_liberty $lib
    }
    source $::env(FLOW_PLATFORM)/setRC.tcl
    set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
    estimate_parasitics -$parasitics -spef_file $out/$design.spef
    puts "\[views\] parasitics estimated from $parasitics, not extracted"
} else {
    error "VIEWS_PARASITICS is $parasitics; use extract, placement or global_routing"
}

# Stop on an empty extraction, which writes no SPEF and only warns
if {![file exists $out/$design.spef]} {
    error "no parasitics written; is $::env(VIEWS_ODB) routed?"
}
puts "\[views\] wrote $design.v and $design.spef in $out"
