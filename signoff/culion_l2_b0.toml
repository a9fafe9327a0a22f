include = "signoff/culion_l2.limits.toml"
design = "designs/culion_l2_b0.json"
patience = 3

# A0 layout that B0 is cut from; a run may point it at a snapshot
[vars]
a0_def = "build/culion_l2/final/culion_l2.def"

[files]
synth = "build/b0/culion_l2/synth/culion_l2.v"
def = "build/b0/culion_l2/final/culion_l2.def"
gds = "build/b0/culion_l2/final/culion_l2.gds"

# B0 is a metal-only stepping of A0
[frozen]
start = "$a0_def"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "B0 is a metal-only stepping. The scheduler's demand-first gates are wired from spare cells that A0 already carries, so every cell, the fill and the pins stay where A0 put them"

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
sdc = ["constraints/culion_l2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/culion_l2.shift.sdc"]

# hardened bank partition, placed eight times, in its B0 stepping
[[macro]]
name = "l2_bank"
lef = "build/b0/l2_bank/views/l2_bank.lef"
gds = "build/b0/l2_bank/final/l2_bank.gds"
lib = { slow = "build/b0/l2_bank/views/l2_bank_ss.lib", typical = "build/b0/l2_bank/views/l2_bank_tt.lib", fast = "build/b0/l2_bank/views/l2_bank_ff.lib" }

# memories inside the bank
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Static IR drop at the top is held to its 2% share of the 3% per rail. The
# chip grid feeds the M8 and M9 mesh at bumps about 30 um apart, which these
# feed points on the M9 straps stand for. The two lines below are generated
# by flow/culion_l2/pdn.tcl (build/culion_l2/power_sources.toml).
[power]
sources.VDD = [["M9", 763.910, 17.151], ["M9", 763.910, 47.151], ["M9", 763.910, 77.151], ["M9", 763.910, 107.151], ["M9", 763.910, 137.151], ["M9", 763.910, 167.151], ["M9", 763.910, 197.151], ["M9", 763.910, 227.151], ["M9", 763.910, 257.151], ["M9", 763.910, 287.151], ["M9", 733.910, 17.151], ["M9", 733.910, 47.151], ["M9", 733.910, 77.151], ["M9", 733.910, 107.151], ["M9", 733.910, 137.151], ["M9", 733.910, 167.151], ["M9", 733.910, 197.151], ["M9", 733.910, 227.151], ["M9", 733.910, 257.151], ["M9", 733.910, 287.151], ["M9", 703.910, 17.151], ["M9", 703.910, 47.151], ["M9", 703.910, 77.151], ["M9", 703.910, 107.151], ["M9", 703.910, 137.151], ["M9", 703.910, 167.151], ["M9", 703.910, 197.151], ["M9", 703.910, 227.151], ["M9", 703.910, 257.151], ["M9", 703.910, 287.151], ["M9", 673.910, 17.151], ["M9", 673.910, 47.151], ["M9", 673.910, 77.151], ["M9", 673.910, 107.151], ["M9", 673.910, 137.151], ["M9", 673.910, 167.151], ["M9", 673.910, 197.151], ["M9", 673.910, 227.151], ["M9", 673.910, 257.151], ["M9", 673.910, 287.151], ["M9", 643.910, 17.151], ["M9", 643.910, 47.151], ["M9", 643.910, 77.151], ["M9", 643.910, 107.151], ["M9", 643.910, 137.151], ["M9", 643.910, 167.151], ["M9", 643.910, 197.151], ["M9", 643.910, 227.151], ["M9", 643.910, 257.151], ["M9", 643.910, 287.151], ["M9", 613.910, 17.151], ["M9", 613.910, 47.151], ["M9", 613.910, 77.151], ["M9", 613.910, 107.151], ["M9", 613.910, 137.151], ["M9", 613.910, 167.151], ["M9", 613.910, 197.151], ["M9", 613.910, 227.151], ["M9", 613.910, 257.151], ["M9", 613.910, 287.151], ["M9", 583.910, 17.151], ["M9", 583.910, 47.151], ["M9", 583.910, 77.151], ["M9", 583.910, 107.151], ["M9", 583.910, 137.151], ["M9", 583.910, 167.151], ["M9", 583.910, 197.151], ["M9", 583.910, 227.151], ["M9", 583.910, 257.151], ["M9", 583.910, 287.151], ["M9", 553.910, 17.151], ["M9", 553.910, 47.151], ["M9", 553.910, 77.151], ["M9", 553.910, 107.151], ["M9", 553.910, 137.151], ["M9", 553.910, 167.151], ["M9", 553.910, 197.151], ["M9", 553.910, 227.151], ["M9", 553.910, 257.151], ["M9", 553.910, 287.151], ["M9", 523.910, 17.151], ["M9", 523.910, 47.151], ["M9", 523.910, 77.151], ["M9", 523.910, 107.151], ["M9", 523.910, 137.151], ["M9", 523.910, 167.151], ["M9", 523.910, 197.151], ["M9", 523.910, 227.151], ["M9", 523.910, 257.151], ["M9", 523.910, 287.151], ["M9", 493.910, 17.151], ["M9", 493.910, 47.151], ["M9", 493.910, 77.151], ["M9", 493.910, 107.151], ["M9", 493.910, 137.151], ["M9", 493.910, 167.151], ["M9", 493.910, 197.151], ["M9", 493.910, 227.151], ["M9", 493.910, 257.151], ["M9", 493.910, 287.151], ["M9", 463.910, 17.151], ["M9", 463.910, 47.151], ["M9", 463.910, 77.151], ["M9", 463.910, 107.151], ["M9", 463.910, 137.151], ["M9", 463.910, 167.151], ["M9", 463.910, 197.151], ["M9", 463.910, 227.151], ["M9", 463.910, 257.151], ["M9", 463.910, 287.151], ["M9", 463.910, 317.151], ["M9", 463.910, 347.151], ["M9", 463.910, 377.151], ["M9", 463.910, 407.151], ["M9", 463.910, 437.151], ["M9", 463.910, 467.151], ["M9", 463.910, 497.151], ["M9", 463.910, 527.151], ["M9", 433.910, 17.151], ["M9", 433.910, 47.151], ["M9", 433.910, 77.151], ["M9", 433.910, 107.151], ["M9", 433.910, 137.151], ["M9", 433.910, 167.151], ["M9", 433.910, 197.151], ["M9", 433.910, 227.151], ["M9", 433.910, 257.151], ["M9", 433.910, 287.151], ["M9", 433.910, 317.151], ["M9", 433.910, 347.151], ["M9", 433.910, 377.151], ["M9", 433.910, 407.151], ["M9", 433.910, 437.151], ["M9", 433.910, 467.151], ["M9", 433.910, 497.151], ["M9", 433.910, 527.151], ["M9", 403.910, 17.151], ["M9", 403.910, 47.151], ["M9", 403.910, 77.151], ["M9", 403.910, 107.151], ["M9", 403.910, 137.151], ["M9", 403.910, 167.151], ["M9", 403.910, 197.151], ["M9", 403.910, 227.151], ["M9", 403.910, 257.151], ["M9", 403.910, 287.151], ["M9", 403.910, 317.151], ["M9", 403.910, 347.151], ["M9", 403.910, 377.151], ["M9", 403.910, 407.151], ["M9", 403.910, 437.151], ["M9", 403.910, 467.151], ["M9", 403.910, 497.151], ["M9", 403.910, 527.151], ["M9", 373.910, 17.151], ["M9", 373.910, 47.151], ["M9", 373.910, 77.151], ["M9", 373.910, 107.151], ["M9", 373.910, 137.151], ["M9", 373.910, 167.151], ["M9", 373.910, 197.151], ["M9", 373.910, 227.151], ["M9", 373.910, 257.151], ["M9", 373.910, 287.151], ["M9", 373.910, 317.151], ["M9", 373.910, 347.151], ["M9", 373.910, 377.151], ["M9", 373.910, 407.151], ["M9", 373.910, 437.151], ["M9", 373.910, 467.151], ["M9", 373.910, 497.151], ["M9", 373.910, 527.151], ["M9", 343.910, 17.151], ["M9", 343.910, 47.151], ["M9", 343.910, 77.151], ["M9", 343.910, 107.151], ["M9", 343.910, 137.151], ["M9", 343.910, 167.151], ["M9", 343.910, 197.151], ["M9", 343.910, 227.151], ["M9", 343.910, 257.151], ["M9", 343.910, 287.151], ["M9", 343.910, 317.151], ["M9", 343.910, 347.151], ["M9", 343.910, 377.151], ["M9", 343.910, 407.151], ["M9", 343.910, 437.151], ["M9", 343.910, 467.151], ["M9", 343.910, 497.151], ["M9", 343.910, 527.151], ["M9", 313.910, 17.151], ["M9", 313.910, 47.151], ["M9", 313.910, 77.151], ["M9", 313.910, 107.151], ["M9", 313.910, 137.151], ["M9", 313.910, 167.151], ["M9", 313.910, 197.151], ["M9", 313.910, 227.151], ["M9", 313.910, 257.151], ["M9", 313.910, 287.151], ["M9", 313.910, 317.151], ["M9", 313.910, 347.151], ["M9", 313.910, 377.151], ["M9", 313.910, 407.151], ["M9", 313.910, 437.151], ["M9", 313.910, 467.151], ["M9", 313.910, 497.151], ["M9", 313.910, 527.151], ["M9", 283.910, 17.151], ["M9", 283.910, 47.151], ["M9", 283.910, 77.151], ["M9", 283.910, 107.151], ["M9", 283.910, 137.151], ["M9", 283.910, 167.151], ["M9", 283.910, 197.151], ["M9", 283.910, 227.151], ["M9", 283.910, 257.151], ["M9", 283.910, 287.151], ["M9", 283.910, 317.151], ["M9", 283.910, 347.151], ["M9", 283.910, 377.151], ["M9", 283.910, 407.151], ["M9", 283.910, 437.151], ["M9", 283.910, 467.151], ["M9", 283.910, 497.151], ["M9", 283.910, 527.151], ["M9", 253.910, 17.151], ["M9", 253.910, 47.151], ["M9", 253.910, 77.151], ["M9", 253.910, 107.151], ["M9", 253.910, 137.151], ["M9", 253.910, 167.151], ["M9", 253.910, 197.151], ["M9", 253.910, 227.151], ["M9", 253.910, 257.151], ["M9", 253.910, 287.151], ["M9", 253.910, 317.151], ["M9", 253.910, 347.151], ["M9", 253.910, 377.151], ["M9", 253.910, 407.151], ["M9", 253.910, 437.151], ["M9", 253.910, 467.151], ["M9", 253.910, 497.151], ["M9", 253.910, 527.151], ["M9", 223.910, 17.151], ["M9", 223.910, 47.151], ["M9", 223.910, 77.151], ["M9", 223.910, 107.151], ["M9", 223.910, 137.151], ["M9", 223.910, 167.151], ["M9", 223.910, 197.151], ["M9", 223.910, 227.151], ["M9", 223.910, 257.151], ["M9", 223.910, 287.151], ["M9", 223.910, 317.151], ["M9", 223.910, 347.151], ["M9", 223.910, 377.151], ["M9", 223.910, 407.151], ["M9", 223.910, 437.151], ["M9", 223.910, 467.151], ["M9", 223.910, 497.151], ["M9", 223.910, 527.151], ["M9", 193.910, 17.151], ["M9", 193.910, 47.151], ["M9", 193.910, 77.151], ["M9", 193.910, 107.151], ["M9", 193.910, 137.151], ["M9", 193.910, 167.151], ["M9", 193.910, 197.151], ["M9", 193.910, 227.151], ["M9", 193.910, 257.151], ["M9", 193.910, 287.151], ["M9", 193.910, 317.151], ["M9", 193.910, 347.151], ["M9", 193.910, 377.151], ["M9", 193.910, 407.151], ["M9", 193.910, 437.151], ["M9", 193.910, 467.151], ["M9", 193.910, 497.151], ["M9", 193.910, 527.151], ["M9", 163.910, 17.151], ["M9", 163.910, 47.151], ["M9", 163.910, 77.151], ["M9", 163.910, 107.151], ["M9", 163.910, 137.151], ["M9", 163.910, 167.151], ["M9", 163.910, 197.151], ["M9", 163.910, 227.151], ["M9", 163.910, 257.151], ["M9", 163.910, 287.151], ["M9", 163.910, 317.151], ["M9", 163.910, 347.151], ["M9", 163.910, 377.151], ["M9", 163.910, 407.151], ["M9", 163.910, 437.151], ["M9", 163.910, 467.151], ["M9", 163.910, 497.151], ["M9", 163.910, 527.151], ["M9", 133.910, 17.151], ["M9", 133.910, 47.151], ["M9", 133.910, 77.151], ["M9", 133.910, 107.151], ["M9", 133.910, 137.151], ["M9", 133.910, 167.151], ["M9", 133.910, 197.151], ["M9", 133.910, 227.151], ["M9", 133.910, 257.151], ["M9", 133.910, 287.151], ["M9", 133.910, 317.151], ["M9", 133.910, 347.151], ["M9", 133.910, 377.151], ["M9", 133.910, 407.151], ["M9", 133.910, 437.151], ["M9", 133.910, 467.151], ["M9", 133.910, 497.151], ["M9", 133.910, 527.151], ["M9", 103.910, 17.151], ["M9", 103.910, 47.151], ["M9", 103.910, 77.151], ["M9", 103.910, 107.151], ["M9", 103.910, 137.151], ["M9", 103.910, 167.151], ["M9", 103.910, 197.151], ["M9", 103.910, 227.151], ["M9", 103.910, 257.151], ["M9", 103.910, 287.151], ["M9", 103.910, 317.151], ["M9", 103.910, 347.151], ["M9", 103.910, 377.151], ["M9", 103.910, 407.151], ["M9", 103.910, 437.151], ["M9", 103.910, 467.151], ["M9", 103.910, 497.151], ["M9", 103.910, 527.151], ["M9", 73.910, 17.151], ["M9", 73.910, 47.151], ["M9", 73.910, 77.151], ["M9", 73.910, 107.151], ["M9", 73.910, 137.151], ["M9", 73.910, 167.151], ["M9", 73.910, 197.151], ["M9", 73.910, 227.151], ["M9", 73.910, 257.151], ["M9", 73.910, 287.151], ["M9", 73.910, 317.151], ["M9", 73.910, 347.151], ["M9", 73.910, 377.151], ["M9", 73.910, 407.151], ["M9", 73.910, 437.151], ["M9", 73.910, 467.151], ["M9", 73.910, 497.151], ["M9", 73.910, 527.151], ["M9", 43.910, 17.151], ["M9", 43.910, 47.151], ["M9", 43.910, 77.151], ["M9", 43.910, 107.151], ["M9", 43.910, 137.151], ["M9", 43.910, 167.151], ["M9", 43.910, 197.151], ["M9", 43.910, 227.151], ["M9", 43.910, 257.151], ["M9", 43.910, 287.151], ["M9", 43.910, 317.151], ["M9", 43.910, 347.151], ["M9", 43.910, 377.151], ["M9", 43.910, 407.151], ["M9", 43.910, 437.151], ["M9", 43.910, 467.151], ["M9", 43.910, 497.151], ["M9", 43.910, 527.151], ["M9", 13.910, 17.151], ["M9", 13.910, 47.151], ["M9", 13.910, 77.151], ["M9", 13.910, 107.151], ["M9", 13.910, 137.151], ["M9", 13.910, 167.151], ["M9", 13.910, 197.151], ["M9", 13.910, 227.151], ["M9", 13.910, 257.151], ["M9", 13.910, 287.151], ["M9", 13.910, 317.151], ["M9", 13.910, 347.151], ["M9", 13.910, 377.151], ["M9", 13.910, 407.151], ["M9", 13.910, 437.151], ["M9", 13.910, 467.151], ["M9", 13.910, 497.151], ["M9", 13.910, 527.151]]
sources.VSS = [["M9", 760.160, 17.151], ["M9", 760.160, 47.151], ["M9", 760.160, 77.151], ["M9", 760.160, 107.151], ["M9", 760.160, 137.151], ["M9", 760.160, 167.151], ["M9", 760.160, 197.151], ["M9", 760.160, 227.151], ["M9", 760.160, 257.151], ["M9", 760.160, 287.151], ["M9", 730.160, 17.151], ["M9", 730.160, 47.151], ["M9", 730.160, 77.151], ["M9", 730.160, 107.151], ["M9", 730.160, 137.151], ["M9", 730.160, 167.151], ["M9", 730.160, 197.151], ["M9", 730.160, 227.151], ["M9", 730.160, 257.151], ["M9", 730.160, 287.151], ["M9", 700.160, 17.151], ["M9", 700.160, 47.151], ["M9", 700.160, 77.151], ["M9", 700.160, 107.151], ["M9", 700.160, 137.151], ["M9", 700.160, 167.151], ["M9", 700.160, 197.151], ["M9", 700.160, 227.151], ["M9", 700.160, 257.151], ["M9", 700.160, 287.151], ["M9", 670.160, 17.151], ["M9", 670.160, 47.151], ["M9", 670.160, 77.151], ["M9", 670.160, 107.151], ["M9", 670.160, 137.151], ["M9", 670.160, 167.151], ["M9", 670.160, 197.151], ["M9", 670.160, 227.151], ["M9", 670.160, 257.151], ["M9", 670.160, 287.151], ["M9", 640.160, 17.151], ["M9", 640.160, 47.151], ["M9", 640.160, 77.151], ["M9", 640.160, 107.151], ["M9", 640.160, 137.151], ["M9", 640.160, 167.151], ["M9", 640.160, 197.151], ["M9", 640.160, 227.151], ["M9", 640.160, 257.151], ["M9", 640.160, 287.151], ["M9", 610.160, 17.151], ["M9", 610.160, 47.151], ["M9", 610.160, 77.151], ["M9", 610.160, 107.151], ["M9", 610.160, 137.151], ["M9", 610.160, 167.151], ["M9", 610.160, 197.151], ["M9", 610.160, 227.151], ["M9", 610.160, 257.151], ["M9", 610.160, 287.151], ["M9", 580.160, 17.151], ["M9", 580.160, 47.151], ["M9", 580.160, 77.151], ["M9", 580.160, 107.151], ["M9", 580.160, 137.151], ["M9", 580.160, 167.151], ["M9", 580.160, 197.151], ["M9", 580.160, 227.151], ["M9", 580.160, 257.151], ["M9", 580.160, 287.151], ["M9", 550.160, 17.151], ["M9", 550.160, 47.151], ["M9", 550.160, 77.151], ["M9", 550.160, 107.151], ["M9", 550.160, 137.151], ["M9", 550.160, 167.151], ["M9", 550.160, 197.151], ["M9", 550.160, 227.151], ["M9", 550.160, 257.151], ["M9", 550.160, 287.151], ["M9", 520.160, 17.151], ["M9", 520.160, 47.151], ["M9", 520.160, 77.151], ["M9", 520.160, 107.151], ["M9", 520.160, 137.151], ["M9", 520.160, 167.151], ["M9", 520.160, 197.151], ["M9", 520.160, 227.151], ["M9", 520.160, 257.151], ["M9", 520.160, 287.151], ["M9", 490.160, 17.151], ["M9", 490.160, 47.151], ["M9", 490.160, 77.151], ["M9", 490.160, 107.151], ["M9", 490.160, 137.151], ["M9", 490.160, 167.151], ["M9", 490.160, 197.151], ["M9", 490.160, 227.151], ["M9", 490.160, 257.151], ["M9", 490.160, 287.151], ["M9", 460.160, 17.151], ["M9", 460.160, 47.151], ["M9", 460.160, 77.151], ["M9", 460.160, 107.151], ["M9", 460.160, 137.151], ["M9", 460.160, 167.151], ["M9", 460.160, 197.151], ["M9", 460.160, 227.151], ["M9", 460.160, 257.151], ["M9", 460.160, 287.151], ["M9", 460.160, 317.151], ["M9", 460.160, 347.151], ["M9", 460.160, 377.151], ["M9", 460.160, 407.151], ["M9", 460.160, 437.151], ["M9", 460.160, 467.151], ["M9", 460.160, 497.151], ["M9", 460.160, 527.151], ["M9", 430.160, 17.151], ["M9", 430.160, 47.151], ["M9", 430.160, 77.151], ["M9", 430.160, 107.151], ["M9", 430.160, 137.151], ["M9", 430.160, 167.151], ["M9", 430.160, 197.151], ["M9", 430.160, 227.151], ["M9", 430.160, 257.151], ["M9", 430.160, 287.151], ["M9", 430.160, 317.151], ["M9", 430.160, 347.151], ["M9", 430.160, 377.151], ["M9", 430.160, 407.151], ["M9", 430.160, 437.151], ["M9", 430.160, 467.151], ["M9", 430.160, 497.151], ["M9", 430.160, 527.151], ["M9", 400.160, 17.151], ["M9", 400.160, 47.151], ["M9", 400.160, 77.151], ["M9", 400.160, 107.151], ["M9", 400.160, 137.151], ["M9", 400.160, 167.151], ["M9", 400.160, 197.151], ["M9", 400.160, 227.151], ["M9", 400.160, 257.151], ["M9", 400.160, 287.151], ["M9", 400.160, 317.151], ["M9", 400.160, 347.151], ["M9", 400.160, 377.151], ["M9", 400.160, 407.151], ["M9", 400.160, 437.151], ["M9", 400.160, 467.151], ["M9", 400.160, 497.151], ["M9", 400.160, 527.151], ["M9", 370.160, 17.151], ["M9", 370.160, 47.151], ["M9", 370.160, 77.151], ["M9", 370.160, 107.151], ["M9", 370.160, 137.151], ["M9", 370.160, 167.151], ["M9", 370.160, 197.151], ["M9", 370.160, 227.151], ["M9", 370.160, 257.151], ["M9", 370.160, 287.151], ["M9", 370.160, 317.151], ["M9", 370.160, 347.151], ["M9", 370.160, 377.151], ["M9", 370.160, 407.151], ["M9", 370.160, 437.151], ["M9", 370.160, 467.151], ["M9", 370.160, 497.151], ["M9", 370.160, 527.151], ["M9", 340.160, 17.151], ["M9", 340.160, 47.151], ["M9", 340.160, 77.151], ["M9", 340.160, 107.151], ["M9", 340.160, 137.151], ["M9", 340.160, 167.151], ["M9", 340.160, 197.151], ["M9", 340.160, 227.151], ["M9", 340.160, 257.151], ["M9", 340.160, 287.151], ["M9", 340.160, 317.151], ["M9", 340.160, 347.151], ["M9", 340.160, 377.151], ["M9", 340.160, 407.151], ["M9", 340.160, 437.151], ["M9", 340.160, 467.151], ["M9", 340.160, 497.151], ["M9", 340.160, 527.151], ["M9", 310.160, 17.151], ["M9", 310.160, 47.151], ["M9", 310.160, 77.151], ["M9", 310.160, 107.151], ["M9", 310.160, 137.151], ["M9", 310.160, 167.151], ["M9", 310.160, 197.151], ["M9", 310.160, 227.151], ["M9", 310.160, 257.151], ["M9", 310.160, 287.151], ["M9", 310.160, 317.151], ["M9", 310.160, 347.151], ["M9", 310.160, 377.151], ["M9", 310.160, 407.151], ["M9", 310.160, 437.151], ["M9", 310.160, 467.151], ["M9", 310.160, 497.151], ["M9", 310.160, 527.151], ["M9", 280.160, 17.151], ["M9", 280.160, 47.151], ["M9", 280.160, 77.151], ["M9", 280.160, 107.151], ["M9", 280.160, 137.151], ["M9", 280.160, 167.151], ["M9", 280.160, 197.151], ["M9", 280.160, 227.151], ["M9", 280.160, 257.151], ["M9", 280.160, 287.151], ["M9", 280.160, 317.151], ["M9", 280.160, 347.151], ["M9", 280.160, 377.151], ["M9", 280.160, 407.151], ["M9", 280.160, 437.151], ["M9", 280.160, 467.151], ["M9", 280.160, 497.151], ["M9", 280.160, 527.151], ["M9", 250.160, 17.151], ["M9", 250.160, 47.151], ["M9", 250.160, 77.151], ["M9", 250.160, 107.151], ["M9", 250.160, 137.151], ["M9", 250.160, 167.151], ["M9", 250.160, 197.151], ["M9", 250.160, 227.151], ["M9", 250.160, 257.151], ["M9", 250.160, 287.151], ["M9", 250.160, 317.151], ["M9", 250.160, 347.151], ["M9", 250.160, 377.151], ["M9", 250.160, 407.151], ["M9", 250.160, 437.151], ["M9", 250.160, 467.151], ["M9", 250.160, 497.151], ["M9", 250.160, 527.151], ["M9", 220.160, 17.151], ["M9", 220.160, 47.151], ["M9", 220.160, 77.151], ["M9", 220.160, 107.151], ["M9", 220.160, 137.151], ["M9", 220.160, 167.151], ["M9", 220.160, 197.151], ["M9", 220.160, 227.151], ["M9", 220.160, 257.151], ["M9", 220.160, 287.151], ["M9", 220.160, 317.151], ["M9", 220.160, 347.151], ["M9", 220.160, 377.151], ["M9", 220.160, 407.151], ["M9", 220.160, 437.151], ["M9", 220.160, 467.151], ["M9", 220.160, 497.151], ["M9", 220.160, 527.151], ["M9", 190.160, 17.151], ["M9", 190.160, 47.151], ["M9", 190.160, 77.151], ["M9", 190.160, 107.151], ["M9", 190.160, 137.151], ["M9", 190.160, 167.151], ["M9", 190.160, 197.151], ["M9", 190.160, 227.151], ["M9", 190.160, 257.151], ["M9", 190.160, 287.151], ["M9", 190.160, 317.151], ["M9", 190.160, 347.151], ["M9", 190.160, 377.151], ["M9", 190.160, 407.151], ["M9", 190.160, 437.151], ["M9", 190.160, 467.151], ["M9", 190.160, 497.151], ["M9", 190.160, 527.151], ["M9", 160.160, 17.151], ["M9", 160.160, 47.151], ["M9", 160.160, 77.151], ["M9", 160.160, 107.151], ["M9", 160.160, 137.151], ["M9", 160.160, 167.151], ["M9", 160.160, 197.151], ["M9", 160.160, 227.151], ["M9", 160.160, 257.151], ["M9", 160.160, 287.151], ["M9", 160.160, 317.151], ["M9", 160.160, 347.151], ["M9", 160.160, 377.151], ["M9", 160.160, 407.151], ["M9", 160.160, 437.151], ["M9", 160.160, 467.151], ["M9", 160.160, 497.151], ["M9", 160.160, 527.151], ["M9", 130.160, 17.151], ["M9", 130.160, 47.151], ["M9", 130.160, 77.151], ["M9", 130.160, 107.151], ["M9", 130.160, 137.151], ["M9", 130.160, 167.151], ["M9", 130.160, 197.151], ["M9", 130.160, 227.151], ["M9", 130.160, 257.151], ["M9", 130.160, 287.151], ["M9", 130.160, 317.151], ["M9", 130.160, 347.151], ["M9", 130.160, 377.151], ["M9", 130.160, 407.151], ["M9", 130.160, 437.151], ["M9", 130.160, 467.151], ["M9", 130.160, 497.151], ["M9", 130.160, 527.151], ["M9", 100.160, 17.151], ["M9", 100.160, 47.151], ["M9", 100.160, 77.151], ["M9", 100.160, 107.151], ["M9", 100.160, 137.151], ["M9", 100.160, 167.151], ["M9", 100.160, 197.151], ["M9", 100.160, 227.151], ["M9", 100.160, 257.151], ["M9", 100.160, 287.151], ["M9", 100.160, 317.151], ["M9", 100.160, 347.151], ["M9", 100.160, 377.151], ["M9", 100.160, 407.151], ["M9", 100.160, 437.151], ["M9", 100.160, 467.151], ["M9", 100.160, 497.151], ["M9", 100.160, 527.151], ["M9", 70.160, 17.151], ["M9", 70.160, 47.151], ["M9", 70.160, 77.151], ["M9", 70.160, 107.151], ["M9", 70.160, 137.151], ["M9", 70.160, 167.151], ["M9", 70.160, 197.151], ["M9", 70.160, 227.151], ["M9", 70.160, 257.151], ["M9", 70.160, 287.151], ["M9", 70.160, 317.151], ["M9", 70.160, 347.151], ["M9", 70.160, 377.151], ["M9", 70.160, 407.151], ["M9", 70.160, 437.151], ["M9", 70.160, 467.151], ["M9", 70.160, 497.151], ["M9", 70.160, 527.151], ["M9", 40.160, 17.151], ["M9", 40.160, 47.151], ["M9", 40.160, 77.151], ["M9", 40.160, 107.151], ["M9", 40.160, 137.151], ["M9", 40.160, 167.151], ["M9", 40.160, 197.151], ["M9", 40.160, 227.151], ["M9", 40.160, 257.151], ["M9", 40.160, 287.151], ["M9", 40.160, 317.151], ["M9", 40.160, 347.151], ["M9", 40.160, 377.151], ["M9", 40.160, 407.151], ["M9", 40.160, 437.151], ["M9", 40.160, 467.151], ["M9", 40.160, 497.151], ["M9", 40.160, 527.151], ["M9", 10.160, 17.151], ["M9", 10.160, 47.151], ["M9", 10.160, 77.151], ["M9", 10.160, 107.151], ["M9", 10.160, 137.151], ["M9", 10.160, 167.151], ["M9", 10.160, 197.151], ["M9", 10.160, 227.151], ["M9", 10.160, 257.151], ["M9", 10.160, 287.151], ["M9", 10.160, 317.151], ["M9", 10.160, 347.151], ["M9", 10.160, 377.151], ["M9", 10.160, 407.151], ["M9", 10.160, 437.151], ["M9", 10.160, 467.151], ["M9", 10.160, 497.151], ["M9", 10.160, 527.151]]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the decode ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable register (DECAY_TICK) has 16 bits, so the upper half of a write is ignored"

[[allow]]
what = "unread_input"
names = ["core0_req_addr[0]", "core0_req_addr[1]", "core0_req_addr[2]", "core0_req_addr[3]", "core0_req_addr[4]", "core0_req_addr[5]", "core1_req_addr[0]", "core1_req_addr[1]", "core1_req_addr[2]", "core1_req_addr[3]", "core1_req_addr[4]", "core1_req_addr[5]", "core2_req_addr[0]", "core2_req_addr[1]", "core2_req_addr[2]", "core2_req_addr[3]", "core2_req_addr[4]", "core2_req_addr[5]", "core3_req_addr[0]", "core3_req_addr[1]", "core3_req_addr[2]", "core3_req_addr[3]", "core3_req_addr[4]", "core3_req_addr[5]", "snp_req_addr[0]", "snp_req_addr[1]", "snp_req_addr[2]", "snp_req_addr[3]", "snp_req_addr[4]", "snp_req_addr[5]"]
reason = "requests are for whole lines, and the interface ignores the offset in the line (addr[5:0]), so the bank link carries addr[39:6] only"

# clock-domain crossings
# The configuration transfer is a four-phase handshake. Request and
# acknowledge pass two-flop synchronizers, and each side loads the other's
# held words only once the synchronized handshake shows them stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.transfer_request", "u_cfg_cross.current", "u_cfg_cross.transfer_ack"]
reason = "request and acknowledge of the configuration transfer, and the flag that the clk side holds the current configuration"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer_read", "u_apb_regs.transfer_select", "u_apb_regs.transfer_sleep_en", "u_apb_regs.transfer_tick_interval", "u_apb_regs.transfer_decay_limit", "u_apb_regs.transfer_wake_time", "u_apb_regs.transfer_inject"]
reason = "held from before the request rises until the acknowledge returns, and read on the clk side only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.read_data"]
reason = "held from before the acknowledge rises until the request falls, and read on the pclk side only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the core-clock reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB reset synchronizer"

# clock, reset and scan ports in functional mode
# The scan ports are held still in functional operation and keep 200 ps of
# external delay. rst_n and scan_en keep 500 ps in the constraints.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
