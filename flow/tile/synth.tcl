yosys -import

set out $::env(STAGE_OUT)
set reports $::env(REPORTS)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(ABC_LIBS) {
  lappend liberty -liberty $lib
}

# ELABORATED DESIGN
# The RTL is elaborated in a process of its own (flow/common/elaborate.tcl)
# and read back here from sorted RTLIL, so that the netlist does not depend
# on the heap layout of the run.
read_rtlil $::env(STAGE_DIR)/1_elaborated.il

# REGISTER NAMES
# Flops are split to single bits and named after the register bit they drive
# before any optimization, which would give a register that feeds an output
# port the port's name. The slice placement and the scan swap find them so.
simplemap t:\$*dff* t:\$ff
splitnets
yosys rename -wire t:\$_*FF*

# EQUAL REGISTERS
# opt_merge folds a flop into another one with the same inputs, which leaves
# the rtl check no flop of the RTL's name for it. The window's valid bit
# equals the first sum stage's, and both are kept for one flop.
foreach register {sum_valid_q?0? u_window.window_valid_q?3?} {
  select -assert-count 1 t:\$_*FF* c:$register\$* %i
  setattr -set keep 1 c:$register\$*
}

# WORD LEVEL
# Resets and enables stay in the logic, since DFFHQNx1 has neither, and
# folding them into the flops would rename the flops.
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
peepopt
opt_clean
alumacc
share
opt -nodffe -nosdff
memory -nomap
opt_clean

# GATE LEVEL
opt -fast -full -nodffe -nosdff
memory_map
opt -full -nodffe -nosdff
techmap -map +/techmap.v -map $::env(ADDER_MAP)
opt -fast -nodffe -nosdff
opt -purge -nodffe -nosdff

# FLOPS
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# LOGIC
setundef -zero
# This machine's yosys-abc maps wrongly from Liberty (no inverter found, so
# inversions were dropped) and crashes in &nf and in every Liberty timing
# command. Its genlib reader works, so the LVT cells go to ABC as a genlib
# written here from the same Liberty files, and ABC runs Yosys's default
# genlib script, which ends in the delay-driven mapper &nf. The genlib's
# delays take a 20 ps input transition and a 2 fF load
# (flow/common/liberty_genlib.py).
set genlib $::env(STAGE_DIR)/cells.genlib
set genlib_dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend genlib_dont_use --dont-use $pattern
}
exec python3 [file join [file dirname [info script]] .. common liberty_genlib.py] --out $genlib \
  {*}$genlib_dont_use {*}$::env(ABC_LIBS) >@ stdout 2>@ stderr
abc {*}$::env(ABC_ARGS) -D $::env(ABC_DELAY) -genlib $genlib
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

# REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty

proc count {selection} {
  return [llength [split [string trim [yosys tee -q -s result.string select -list $selection]] \n]]
}
set handle [open $reports/synth_stat.txt]
regexp {Chip area for module '[^']*': ([0-9.]+)} [read $handle] -> area
close $handle
set cells [count t:*]
set handle [open $reports/synth.txt w]
puts $handle "stage synth"
puts $handle "cells $cells"
puts $handle "cell_area $area um2"
puts $handle "flops [count t:$::env(FLOP_CELL)]"
puts $handle "clock_gates [count t:ICG*]"
puts $handle [format "slvt_share %.1f %%" [expr {100.0 * [count t:*_SL] / $cells}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out
