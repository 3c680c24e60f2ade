yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# LIBRARIES
set cell_libs $::env(SYNTH_LIBS)
foreach lib [concat $cell_libs $::env(MACRO_SYNTH_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $cell_libs {
  lappend liberty -liberty $lib
}

# ELABORATION
set slang_args [list --top $level --ignore-assertions -D SYNTHESIS]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SOURCES)
hierarchy -check -top $level
setattr -unset init

# GENERIC SYNTHESIS
synth -top $level -flatten -noabc
opt -purge

# FLOPS
# Enables and resets become logic ahead of plain flops, which then take the name
# of the register they hold, so timing reports read like the RTL.
dfflegalize -cell {$_DFF_P_} x
yosys rename -wire -suffix _reg {t:$_DFF_P_}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# LOGIC
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell $::env(DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

# Yosys substitutes the delay target only in its own scripts, so it is written
# into a copy of ours.
set file [open $::env(ABC_SCRIPT)]
set script [string map [list "{D}" "-D $::env(CLOCK_PERIOD_PS)"] [read $file]]
close $file
set file [open $out/abc.script w]
puts -nonewline $file $script
close $file

abc -script $out/abc.script {*}$liberty {*}$dont_use -constr $constr
setundef -zero
splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf $::env(DRIVER_CELL) A Y

# REPORTS AND NETLIST
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# The frontend hands a black box the variable of the generate loop around its
# instances as a parameter, which the netlist reader refuses, so black-box
# instances lose their parameters.
if {[llength $::env(BLACKBOXES)] > 0} {
  set file [open $out/1_synth.v]
  set netlist [read $file]
  close $file
  foreach module $::env(BLACKBOXES) {
    set pattern [format {(\n\s+%s) #\((\n\s+\.[^\n]*)+\n\s+\) } $module]
    regsub -all $pattern $netlist {\1 } netlist
  }
  set file [open $out/1_synth.v w]
  puts -nonewline $file $netlist
  close $file
}
