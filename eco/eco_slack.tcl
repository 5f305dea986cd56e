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
# The parasitics come before the SDC: the port budgets' reference register is chosen as the
# SDC is read (at_mean_arrival), from the arrivals that the session has by then
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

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

# With a list of nets, write the endpoints in their fan-out: every register, SRAM or port
# input reached forward from each net through combinational cells, and the data pins of
# registers clocked through a listed clock net
if {[info exists ::env(CONE_NETS)]} {
    set block [ord::get_db_block]
    set cone [dict create]
    set visited [dict create]
    set queue {}
    set file [open $::env(CONE_NETS)]
    foreach line [split [string trim [read $file]] "\n"] {
        regexp {^\S+ (.*)$} $line -> name
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "listed net $name is not in the database"
        }
        lappend queue $net
    }
    close $file
    set listed [llength $queue]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict set cone [$bterm getName] 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            if {[$master isSequential] || [$master isBlock]} {
                if {[$net getSigType] eq "CLOCK"} {
                    foreach data [$inst getITerms] {
                        if {[$data isInputSignal] && [$data getNet] ne "NULL" && [[$data getNet] getSigType] ne "CLOCK"} {
                            dict set cone "[string map {\\ {}} [$inst getName]]/[[$data getMTerm] getName]" 1
                        }
                    }
                } else {
                    dict set cone $pin 1
                    continue
                }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set file [open $::env(CONE_FILE) w]
    foreach name [lsort [dict keys $cone]] {
        puts $file $name
    }
    close $file
    puts "\[slack\] $listed listed nets, [dict size $visited] nets in their fan-out, [dict size $cone] endpoints"
}
