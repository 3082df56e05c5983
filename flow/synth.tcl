# Synthesis
yosys -import

set top $::env(FLOW_TOP)
set out_dir $::env(FLOW_OUT)
set libs [concat $::env(FLOW_SS_LIBS)]
set macro_libs [concat $::env(FLOW_MACRO_LIBS)]

set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) { lappend dont_use -dont_use $pattern }
set liberty_args {}
foreach lib $libs { lappend liberty_args -liberty $lib }

# read cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL
set blackboxes {}
foreach macro $::env(FLOW_MACROS) { lappend blackboxes --blackboxed-module $macro }
read_slang -D SYNTHESIS --top $top --compat=vcs --ignore-assertions {*}$blackboxes {*}$::env(FLOW_RTL)
hierarchy -check -top $top

# elaborate and flatten, with no clock gate inference
synth -top $top -flatten -run :fine
opt -purge

synth -top $top -run fine:check
opt -purge

# keep register names readable
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# map registers to the flop with a scan twin
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ_RVT*] 0] {*}$dont_use
opt

setundef -zero

# map logic for delay
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.898"
close $handle
abc -D $::env(FLOW_CLOCK_PS) -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(FLOW_TIE_HI) -locell {*}$::env(FLOW_TIE_LO)
opt_clean -purge

# report and write
tee -o [file join $out_dir reports synth_check.txt] check
tee -o [file join $out_dir reports synth_stat.txt] stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir synth.v]
