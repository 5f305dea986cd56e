# Fast grade equivalence miter
yosys -import

set out $::env(EQUIV_OUT)
set platform_libs $::env(FLOW_PLATFORM)/lib/NLDM

# Copies of the timing patch: each original of the frozen RTL with its width and the
# registers of the patched RTL that must hold its value
set copies {
    mask_cache.l_set_q 7 {
        mask_cache.l_set_q
        mask_cache.l_set_read_q
        mask_cache.l_set_write_q
        mask_cache.l_set_named_q
        mask_cache.l_set_bank_q
    }
    mask_cache.lookup_accepted_q 1 {
        mask_cache.lookup_accepted_q[0]
        mask_cache.lookup_accepted_q[1]
        mask_cache.lookup_accepted_q[2]
        mask_cache.lookup_accepted_q[3]
    }
    sample_crossbar.beat_rotate 4 {
        sample_crossbar.slice_groups[0].beat_rotate
        sample_crossbar.slice_groups[1].beat_rotate
        sample_crossbar.slice_groups[2].beat_rotate
        sample_crossbar.slice_groups[3].beat_rotate
        sample_crossbar.slice_groups[4].beat_rotate
        sample_crossbar.slice_groups[5].beat_rotate
        sample_crossbar.slice_groups[6].beat_rotate
        sample_crossbar.slice_groups[7].beat_rotate
    }
}

# Select a wire whose name holds brackets
proc wire_pattern {name} {
    return w:[string map {[ ? ] ?} $name]
}

# Read one RTL and cut it at every register, clock gate and SRAM. A register becomes an
# input for its state and outputs for its next state (.d) and its clock (.c). The clock
# gates and SRAMs stay black boxes in both RTLs: their input pins become outputs and their
# output pins inputs, so equal inputs give equal outputs, and a gated register is matched
# by comparing its clock as a signal rather than by modelling the gate.
proc read_design {name rtl_dir} {
    global platform_libs

    # Read the kit's views as black boxes
    read_liberty -lib $platform_libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    set slang_args [list --top sealane_tmu -D SYNTHESIS --compat=vcs --ignore-assertions]
    foreach macro $::env(FLOW_MACROS) {
        read_liberty -lib $platform_libs/$macro.lib
        lappend slang_args --blackboxed-module $macro
    }

    # Elaborate as synthesis does
    read_slang {*}$slang_args {*}[lsort [glob $rtl_dir/*.sv]]
    hierarchy -check -top sealane_tmu
    yosys proc

    # Accept only plain rising-edge flops, since a cut register keeps no edge or reset
    select -assert-none t:\$*dff* t:\$dff %d t:\$*latch* t:\$mem* t:\$ff r:CLK_POLARITY=1'0

    # Name each register net after its declaration. Flattening can otherwise name it after
    # a submodule port, and the two crossbars name their slices differently.
    setattr -set register 1 t:\$dff %co1 t:\$dff %d
    flatten -noscopeinfo
    opt_clean -purge
    splitnets -driver t:\$dff %co1

    # Cut registers and kit cells
    setattr -unset keep t:\$dff
    expose -evert-dff t:\$dff
    expose -evert t:ICGx1_ASAP7_75t_L t:fakeram*
    opt_clean
    select -assert-none t:* t:\$* %d t:\$dff

    # Stash the design under its side's name
    yosys rename sealane_tmu $name
    hierarchy -top $name
    design -stash $name
}

puts "\[equiv\] reading the frozen RTL from $::env(EQUIV_GOLD)"
read_design gold $::env(EQUIV_GOLD)
puts "\[equiv\] reading the patched RTL from $::env(EQUIV_GATE)"
read_design gate $::env(EQUIV_GATE)
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Tie copies to their originals. A copy reads the original's state and its next state and
# clock are compared with the original's; an original that the patched RTL no longer has
# is compared through its copies alone.
puts "\[equiv\] tying each copy register to its original"
foreach {original width registers} $copies {
    foreach copy $registers {
        if {$copy eq $original} {
            continue
        }

        yosys cd gold
        add -output $copy.d $width
        connect -set $copy.d $original.d
        add -output $copy.c 1
        connect -set $copy.c $original.c
        yosys cd ..

        yosys cd gate
        add -input $original.q $width
        select -assert-count 1 [wire_pattern $copy.q]
        delete -port [wire_pattern $copy.q]
        connect -set $copy.q $original.q
        yosys cd ..
    }

    if {[lsearch -exact $registers $original] < 0} {
        yosys cd gold
        delete -port [wire_pattern $original.d] [wire_pattern $original.c]
        yosys cd ..
    }
}
opt_clean

# Pair every output bit
puts "\[equiv\] building the miter"
splitnets -ports
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
yosys cd miter
delete -port w:trigger
yosys cd ..

# Map to an AIG. Every undefined bit becomes a free input of its own, so that the proof
# holds for any value either design gives it.
techmap
setundef -anyseq
aigmap
opt_clean -purge
select -assert-none t:* t:\$_AND_ t:\$_NOT_ t:\$anyseq %u %u %d
write_aiger -map $out/miter.map $out/miter.aig
puts "\[equiv\] wrote $out/miter.aig"
