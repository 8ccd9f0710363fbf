include = ["signoff/teq_tile_1200.limits.toml", "signoff/common/teq_tile_1200.toml", "signoff/common/teq_tile.toml"]
design = "designs/teq_tile_1200.json"

[files]
synth = "build/teq_tile/1_synth.v"
odb = "build/teq_tile/final.odb"
gds = "build/teq_tile/final.gds"
