yosys -import

set out $::env(STAGE_OUT)
set reports $::env(REPORTS)

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(LIBS_SS) {
  lappend liberty -liberty $lib
}
set abc_liberty {}
foreach lib $::env(ABC_LIBS) {
  lappend abc_liberty -liberty $lib
}

# ELABORATED DESIGN
# The RTL is elaborated in a process of its own (flow/common/elaborate.tcl)
# and read back here from sorted RTLIL, so that the netlist does not depend
# on the heap layout of the run.
read_rtlil $::env(STAGE_DIR)/1_elaborated.il

# REGISTER NAMES
# Flops are split to single bits and named after the register bit they drive
# before any optimization, so the scan swap and the placement reports
# find them by name.
simplemap t:\$*dff* t:\$ff
splitnets
yosys rename -wire t:\$_*FF*

# EQUAL REGISTERS
# opt_merge folds a flop into another one with the same inputs, which leaves
# the rtl check no flop of the RTL's name for it. Each pair costs one flop,
# so both are kept in their RTL form. A ? stands for a bracket of the bit
# index.
set equal_registers {
  u_chain_start.fill_valid_q?0? u_chain_start.fill_valid_q?1? u_chain_start.fill_valid_q?2?
  u_chain_start.fill_valid_q?3? u_chain_start.realigned.carry_valid_q
  u_chain_start.launch_swap_q u_core_ctrl.flight_q?0?
  u_chain_start.meter_q?11? u_chain_start.meter_q?12? u_chain_start.meter_q?13?
  u_chain_start.meter_q?25? u_chain_start.meter_q?26? u_chain_start.meter_q?27?
  u_chain_start.meter_q?39? u_chain_start.meter_q?40? u_chain_start.meter_q?41?
  u_chain_start.meter_q?53? u_chain_start.meter_q?54? u_chain_start.meter_q?55?
  u_meter.u_cic_in_phase.restart_q u_meter.u_cic_quadrature.restart_q
  u_update.u_fit.read_removal_q?13? u_update.u_fit.read_removal_q?14?
  u_update.u_fit.read_k_q?0? u_update.u_fit.read_k_q?1? u_update.u_fit.y_k_q?0?
  u_update.u_fit.y_k_q?1? u_update.u_fit.b_k_q?0? u_update.u_fit.b_k_q?1?
  u_update.u_synth.stage_tag_q?0? u_update.u_synth.stage_tag_q?1? u_update.u_synth.stage_tag_q?2?
  u_update.u_synth.stage_tag_q?3? u_update.u_synth.stage_tag_q?4? u_update.u_synth.stage_tag_q?5?
  u_axi_regs.core_rst_ack_q u_core_ctrl.mirror_rst_ack_q
}
foreach register $equal_registers {
  select -assert-count 1 t:\$_*FF* c:$register\$* %i
  setattr -set keep 1 c:$register\$*
}

# WORD LEVEL
# Resets and enables stay in the logic, since DFFHQNx1 has neither.
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
peepopt
opt_clean
booth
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
# The band results and tap staging arrays became flops in memory_map, so they
# are named only now.
splitnets
yosys rename -wire t:\$_*FF*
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
# Every constant bit gets a tie cell of its own, placed by its load. A single
# tie cell would drive one net to the tile_index pins of all sixteen tiles.
hilomap -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)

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
foreach macro $::env(MACROS) {
  puts $handle "$macro [count t:$macro]"
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out
