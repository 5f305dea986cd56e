# Synthesis
yosys -import

set out $::env(FLOW_OUT)
set libs [lsort [glob $out/lib/*.lib]]
set cell_libs {}
foreach vt $::env(FLOW_SYNTH_VT) {
    lappend cell_libs {*}[lsearch -all -inline $libs *_${vt}_*]
}

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $cell_libs {
    lappend liberty -liberty $lib
}

# Read cells and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs

# Read the RTL
set slang_args [list --top $::env(FLOW_DESIGN) -D SYNTHESIS --compat=vcs --ignore-assertions]
foreach macro $::env(FLOW_MACROS) {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $::env(FLOW_DESIGN)

# Run coarse synthesis, flattened
synth -top $::env(FLOW_DESIGN) -flatten -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(FLOW_DESIGN) -flatten -noabc -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Name registers after their outputs
splitnets
yosys rename -wire t:*DFF*

# Map flops to DFFHQN, which has the scan twin SDFH
dfflibmap -liberty [lsearch -inline $cell_libs *SEQ_$::env(FLOW_PRIMARY_VT)_*] {*}$dont_use
opt
setundef -zero

# Map logic; the area script maps for delay
set constraints [open $out/synth/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$::env(FLOW_PRIMARY_TAG)"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty {*}$dont_use \
    -constr $out/synth/abc.constr -D $::env(FLOW_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$::env(FLOW_PRIMARY_TAG) H \
    -locell TIELOx1_ASAP7_75t_$::env(FLOW_PRIMARY_TAG) L
insbuf -buf BUFx2_ASAP7_75t_$::env(FLOW_PRIMARY_TAG) A Y

# Check and count
tee -o $out/synth/check.txt check
check -assert -mapped
tee -o $out/1_synth.stat stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
