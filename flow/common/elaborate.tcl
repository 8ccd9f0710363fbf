yosys -import

set top $::env(DESIGN)
set macros [expr {[info exists ::env(MACROS)] ? $::env(MACROS) : {}}]

# KIT CELLS
# The clock gate wrapper instantiates ICGx1, so every Liberty file is read as
# a library of black boxes before the RTL and the gate stays a cell.
foreach lib $::env(LIBS_SS) {
  read_liberty -lib $lib
}

# HARDENED BLOCKS
# Each hardened block is elaborated alone and emptied to a black box with
# its ports, which the top then instantiates. A block marked as black box
# inside the top's own read would keep its local parameters on every
# instance, and OpenROAD's netlist reader refuses those. The block's own file
# is left out of the top's read, one module to a file.
set files $::env(RTL_FILES)
foreach macro $macros {
  read_slang --top $macro {*}$files
  blackbox $macro
}
if {[llength $macros] > 0} {
  set files [lsearch -all -inline -not -regexp $files "/([join $macros |])\\.sv$"]
}

# ELABORATION
read_slang --top $top {*}$files
hierarchy -check -top $top
yosys proc
flatten

# SORTED DESIGN
# Synthesis goes on in a new process from this file. splitnets creates its
# wires in the order of their addresses, and in this process the addresses
# follow read_slang's threads and address randomization, which gave another
# netlist on every run. Read back sorted by name, the design is built in the
# same order each time.
write_rtlil -sort $::env(STAGE_DIR)/1_elaborated.il
