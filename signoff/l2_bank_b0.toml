include = "signoff/l2_bank.limits.toml"
design = "designs/l2_bank_b0.json"

# A0 layout that B0 is cut from; a run may point it at a snapshot
[vars]
a0_def = "build/l2_bank/final/l2_bank.def"

[files]
synth = "build/b0/l2_bank/synth/l2_bank.v"
def = "build/b0/l2_bank/final/l2_bank.def"
gds = "build/b0/l2_bank/final/l2_bank.gds"

# B0 is a metal-only stepping of A0
[frozen]
start = "$a0_def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "B0 is a metal-only stepping. The hint-pending gate of each subarray is wired from spare cells that A0 already carries, so every cell, the fill and the pins stay where A0 put them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
