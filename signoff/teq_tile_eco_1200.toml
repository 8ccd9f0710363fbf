include = ["signoff/teq_tile_1200.limits.toml", "signoff/common/teq_tile_1200.toml", "signoff/common/teq_tile.toml"]
design = "designs/teq_tile_1200.json"

# The metal-only ECO of make tile-eco, judged against the patched RTL's
# netlist and against the base's final database, of which only the metal
# may change.
[vars]
base = "build/teq_tile"

[files]
synth = "build/eco_tile/1_synth.v"
odb = "build/eco_tile/final.odb"
gds = "build/eco_tile/final.gds"

[frozen]
start = "$base/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "spare cells are rewired in metal, so every base cell keeps its master and place, fill included"
