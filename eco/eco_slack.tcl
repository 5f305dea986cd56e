# Endpoint slack at one corner
set out $::env(FLOW_OUT)
set corner $::env(SLACK_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Read one corner's views, the final database and its parasitics, in func mode
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
set folder [expr {$corner eq "slow" ? "lib" : "lib_fast"}]
foreach lib [lsort [glob $out/$folder/*.lib]] {
    read_liberty $lib
}
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $out/6_final.spef

# Write each endpoint's setup slack at SS or hold slack at FF, in ps
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set file [open $::env(SLACK_FILE) w]
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e9} continue
    puts $file [format "%s %.2f" [get_full_name $pin] $slack]
    incr count
}
close $file
puts "\[slack\] $corner: $count endpoints with a $kind slack written to $::env(SLACK_FILE)"

# With a list of nets, write the endpoints in their fan-out: every endpoint after each net's
# driver, and the data pins of registers clocked through a listed clock net
if {[info exists ::env(CONE_NETS)]} {
    set block [ord::get_db_block]
    set drivers {}
    set clocked {}
    set file [open $::env(CONE_NETS)]
    foreach line [split [string trim [read $file]] "\n"] {
        regexp {^\S+ (.*)$} $line -> name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            if {[string match "removed *" $line]} continue
            error "listed net $name is not in the database"
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
            if {[llength $pin] == 0} {
                error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            if {[$iterm isOutputSignal]} {
                lappend drivers $pin
            } elseif {[$net getSigType] eq "CLOCK" && [[$iterm getInst] getMaster] ne "NULL" \
                    && [[[$iterm getInst] getMaster] isSequential]} {
                lappend clocked [[$iterm getInst] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers [get_ports [$bterm getName]]
            }
        }
    }
    close $file
    set cone [dict create]
    foreach driver $drivers {
        foreach pin [all_fanout -from $driver -endpoints_only -flat] {
            dict set cone [get_full_name $pin] 1
        }
    }
    foreach name $clocked {
        foreach pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/*"] {
            if {[get_property $pin direction] eq "input"} {
                dict set cone [get_full_name $pin] 1
            }
        }
    }
    set file [open $::env(CONE_FILE) w]
    foreach name [lsort [dict keys $cone]] {
        puts $file $name
    }
    close $file
    puts "\[slack\] [llength $drivers] drivers and [llength $clocked] clocked registers of the listed nets; [dict size $cone] endpoints in their fan-out"
}
