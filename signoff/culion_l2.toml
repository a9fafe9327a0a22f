include = "signoff/culion_l2.limits.toml"
design = "designs/culion_l2.json"

[files]
synth = "build/culion_l2/synth/culion_l2.v"
def = "build/culion_l2/final/culion_l2.def"
gds = "build/culion_l2/final/culion_l2.gds"

[[mode]]
name = "func"
sdc = ["constraints/culion_l2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/culion_l2.shift.sdc"]

# hardened bank partition, placed eight times
[[macro]]
name = "l2_bank"
lef = "build/l2_bank/views/l2_bank.lef"
gds = "build/l2_bank/final/l2_bank.gds"
lib = { slow = "build/l2_bank/views/l2_bank_ss.lib", typical = "build/l2_bank/views/l2_bank_tt.lib", fast = "build/l2_bank/views/l2_bank_ff.lib" }

# memories inside the bank
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
