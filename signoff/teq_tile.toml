include = ["signoff/teq_tile.limits.toml", "signoff/common/teq_tile_1125.toml", "signoff/common/teq_tile.toml"]
design = "designs/teq_tile.json"

[files]
synth = "build/teq_tile/1_synth.v"
odb = "build/teq_tile/final.odb"
gds = "build/teq_tile/final.gds"
