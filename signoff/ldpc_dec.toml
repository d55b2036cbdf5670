include = ["signoff/ldpc_dec.limits.toml", "signoff/coverage.toml", "signoff/crossings.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ldpc_dec.v"
odb = "build/flow/final/ldpc_dec.odb"
gds = "build/flow/final/ldpc_dec.gds"

# POWER
# The bench's workload run drives the register port at 1.2 ns to load the table quickly;
# power is taken with clk_reg at its signed-off 5 ns.
[power]
workload = "+test=workload +reg_period_ns=5.0"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# PORTS
# Scan shift runs at 10 ns, and every port there takes the 2.0 ns budget of the slowest interface.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports are held by case analysis in func; their budget there is nominal.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
