include = "signoff/l2_bank.limits.toml"
design = "designs/l2_bank.json"

[files]
synth = "build/l2_bank/synth/l2_bank.v"
def = "build/l2_bank/final/l2_bank.def"
gds = "build/l2_bank/final/l2_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2_bank.shift.sdc"]

# data subarray, one a way
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# tag macro, one a way; the kit ships an empty stub
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# bank link ports: the top is given 650 ps of each link cycle
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port in scan shift, on the 100 MHz test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
