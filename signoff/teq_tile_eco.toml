include = "signoff/teq_tile.limits.toml"
design = "designs/teq_tile.json"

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

[[mode]]
name = "func"
sdc = ["constraints/teq_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_tile.shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "out_sample*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tile_index"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan step swaps DFFHQNx1 for SDFHx1 and stitches the four chains after placement"
