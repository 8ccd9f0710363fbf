include = ["signoff/teq_top_1200.limits.toml", "signoff/common/teq_top_1200.toml", "signoff/common/teq_top.toml"]
design = "designs/teq_top_1200.json"
patience = 3

# clk and axi_clk come from one divider and are timed together
related_clocks = [["clk", "axi_clk"]]

# The metal-only ECO of make top-eco, judged against the patched RTL's
# netlist and against the base's final database, of which only the metal
# may change.
[vars]
base = "build/teq_top"
tile = "build/teq_tile"
tile_run = "build/signoff/teq_tile_1200"

[files]
synth = "build/eco_top/1_synth.v"
odb = "build/eco_top/final.odb"
gds = "build/eco_top/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "spare cells are rewired in metal, so every base cell keeps its master and place, fill included"

# HARDENED TILE
# The tile run of this grade gives the tiles' levels, power and drop, since
# both grades judge one tile GDS and the newest run on it would count
# otherwise.
[[macro]]
name = "teq_tile"
lef = "$base/views/teq_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$base/views/teq_tile_SS.lib", typical = "$base/views/teq_tile_TT.lib", fast = "$base/views/teq_tile_FF.lib" }
report = "$tile_run/report.json"
