yosys -import

# CHANGED LOGIC ON THE SPARE KINDS
# The genlib holds the free spares' masters alone, so ABC can use no other
# cell.
read_verilog $::env(ECO_REGION)
hierarchy -top eco_region
yosys proc
opt -full
techmap
opt -fast -full
abc -genlib $::env(ECO_GENLIB)
opt_clean -purge
tee -o $::env(ECO_MAPPED_STAT) stat
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_MAPPED)
