include = "signoff/culion_l2.limits.toml"
design = "designs/culion_l2.json"
patience = 3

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

# Static IR drop at the top is held to its 2% share of the 3% per rail. The
# chip grid feeds the M8 and M9 mesh at bumps about 30 um apart, which these
# feed points on the M9 straps stand for. The two lines below are generated
# by flow/culion_l2/pdn.tcl (build/culion_l2/power_sources.toml).
[power]
sources.VDD = [["M9", 767.660, 17.151], ["M9", 767.660, 47.151], ["M9", 767.660, 77.151], ["M9", 767.660, 107.151], ["M9", 767.660, 137.151], ["M9", 767.660, 167.151], ["M9", 767.660, 197.151], ["M9", 767.660, 227.151], ["M9", 767.660, 257.151], ["M9", 767.660, 287.151], ["M9", 737.660, 17.151], ["M9", 737.660, 47.151], ["M9", 737.660, 77.151], ["M9", 737.660, 107.151], ["M9", 737.660, 137.151], ["M9", 737.660, 167.151], ["M9", 737.660, 197.151], ["M9", 737.660, 227.151], ["M9", 737.660, 257.151], ["M9", 737.660, 287.151], ["M9", 707.660, 17.151], ["M9", 707.660, 47.151], ["M9", 707.660, 77.151], ["M9", 707.660, 107.151], ["M9", 707.660, 137.151], ["M9", 707.660, 167.151], ["M9", 707.660, 197.151], ["M9", 707.660, 227.151], ["M9", 707.660, 257.151], ["M9", 707.660, 287.151], ["M9", 677.660, 17.151], ["M9", 677.660, 47.151], ["M9", 677.660, 77.151], ["M9", 677.660, 107.151], ["M9", 677.660, 137.151], ["M9", 677.660, 167.151], ["M9", 677.660, 197.151], ["M9", 677.660, 227.151], ["M9", 677.660, 257.151], ["M9", 677.660, 287.151], ["M9", 647.660, 17.151], ["M9", 647.660, 47.151], ["M9", 647.660, 77.151], ["M9", 647.660, 107.151], ["M9", 647.660, 137.151], ["M9", 647.660, 167.151], ["M9", 647.660, 197.151], ["M9", 647.660, 227.151], ["M9", 647.660, 257.151], ["M9", 647.660, 287.151], ["M9", 617.660, 17.151], ["M9", 617.660, 47.151], ["M9", 617.660, 77.151], ["M9", 617.660, 107.151], ["M9", 617.660, 137.151], ["M9", 617.660, 167.151], ["M9", 617.660, 197.151], ["M9", 617.660, 227.151], ["M9", 617.660, 257.151], ["M9", 617.660, 287.151], ["M9", 587.660, 17.151], ["M9", 587.660, 47.151], ["M9", 587.660, 77.151], ["M9", 587.660, 107.151], ["M9", 587.660, 137.151], ["M9", 587.660, 167.151], ["M9", 587.660, 197.151], ["M9", 587.660, 227.151], ["M9", 587.660, 257.151], ["M9", 587.660, 287.151], ["M9", 557.660, 17.151], ["M9", 557.660, 47.151], ["M9", 557.660, 77.151], ["M9", 557.660, 107.151], ["M9", 557.660, 137.151], ["M9", 557.660, 167.151], ["M9", 557.660, 197.151], ["M9", 557.660, 227.151], ["M9", 557.660, 257.151], ["M9", 557.660, 287.151], ["M9", 527.660, 17.151], ["M9", 527.660, 47.151], ["M9", 527.660, 77.151], ["M9", 527.660, 107.151], ["M9", 527.660, 137.151], ["M9", 527.660, 167.151], ["M9", 527.660, 197.151], ["M9", 527.660, 227.151], ["M9", 527.660, 257.151], ["M9", 527.660, 287.151], ["M9", 497.660, 17.151], ["M9", 497.660, 47.151], ["M9", 497.660, 77.151], ["M9", 497.660, 107.151], ["M9", 497.660, 137.151], ["M9", 497.660, 167.151], ["M9", 497.660, 197.151], ["M9", 497.660, 227.151], ["M9", 497.660, 257.151], ["M9", 497.660, 287.151], ["M9", 467.660, 17.151], ["M9", 467.660, 47.151], ["M9", 467.660, 77.151], ["M9", 467.660, 107.151], ["M9", 467.660, 137.151], ["M9", 467.660, 167.151], ["M9", 467.660, 197.151], ["M9", 467.660, 227.151], ["M9", 467.660, 257.151], ["M9", 467.660, 287.151], ["M9", 467.660, 317.151], ["M9", 467.660, 347.151], ["M9", 467.660, 377.151], ["M9", 467.660, 407.151], ["M9", 467.660, 437.151], ["M9", 467.660, 467.151], ["M9", 467.660, 497.151], ["M9", 467.660, 527.151], ["M9", 437.660, 17.151], ["M9", 437.660, 47.151], ["M9", 437.660, 77.151], ["M9", 437.660, 107.151], ["M9", 437.660, 137.151], ["M9", 437.660, 167.151], ["M9", 437.660, 197.151], ["M9", 437.660, 227.151], ["M9", 437.660, 257.151], ["M9", 437.660, 287.151], ["M9", 437.660, 317.151], ["M9", 437.660, 347.151], ["M9", 437.660, 377.151], ["M9", 437.660, 407.151], ["M9", 437.660, 437.151], ["M9", 437.660, 467.151], ["M9", 437.660, 497.151], ["M9", 437.660, 527.151], ["M9", 407.660, 17.151], ["M9", 407.660, 47.151], ["M9", 407.660, 77.151], ["M9", 407.660, 107.151], ["M9", 407.660, 137.151], ["M9", 407.660, 167.151], ["M9", 407.660, 197.151], ["M9", 407.660, 227.151], ["M9", 407.660, 257.151], ["M9", 407.660, 287.151], ["M9", 407.660, 317.151], ["M9", 407.660, 347.151], ["M9", 407.660, 377.151], ["M9", 407.660, 407.151], ["M9", 407.660, 437.151], ["M9", 407.660, 467.151], ["M9", 407.660, 497.151], ["M9", 407.660, 527.151], ["M9", 377.660, 17.151], ["M9", 377.660, 47.151], ["M9", 377.660, 77.151], ["M9", 377.660, 107.151], ["M9", 377.660, 137.151], ["M9", 377.660, 167.151], ["M9", 377.660, 197.151], ["M9", 377.660, 227.151], ["M9", 377.660, 257.151], ["M9", 377.660, 287.151], ["M9", 377.660, 317.151], ["M9", 377.660, 347.151], ["M9", 377.660, 377.151], ["M9", 377.660, 407.151], ["M9", 377.660, 437.151], ["M9", 377.660, 467.151], ["M9", 377.660, 497.151], ["M9", 377.660, 527.151], ["M9", 347.660, 17.151], ["M9", 347.660, 47.151], ["M9", 347.660, 77.151], ["M9", 347.660, 107.151], ["M9", 347.660, 137.151], ["M9", 347.660, 167.151], ["M9", 347.660, 197.151], ["M9", 347.660, 227.151], ["M9", 347.660, 257.151], ["M9", 347.660, 287.151], ["M9", 347.660, 317.151], ["M9", 347.660, 347.151], ["M9", 347.660, 377.151], ["M9", 347.660, 407.151], ["M9", 347.660, 437.151], ["M9", 347.660, 467.151], ["M9", 347.660, 497.151], ["M9", 347.660, 527.151], ["M9", 317.660, 17.151], ["M9", 317.660, 47.151], ["M9", 317.660, 77.151], ["M9", 317.660, 107.151], ["M9", 317.660, 137.151], ["M9", 317.660, 167.151], ["M9", 317.660, 197.151], ["M9", 317.660, 227.151], ["M9", 317.660, 257.151], ["M9", 317.660, 287.151], ["M9", 317.660, 317.151], ["M9", 317.660, 347.151], ["M9", 317.660, 377.151], ["M9", 317.660, 407.151], ["M9", 317.660, 437.151], ["M9", 317.660, 467.151], ["M9", 317.660, 497.151], ["M9", 317.660, 527.151], ["M9", 287.660, 17.151], ["M9", 287.660, 47.151], ["M9", 287.660, 77.151], ["M9", 287.660, 107.151], ["M9", 287.660, 137.151], ["M9", 287.660, 167.151], ["M9", 287.660, 197.151], ["M9", 287.660, 227.151], ["M9", 287.660, 257.151], ["M9", 287.660, 287.151], ["M9", 287.660, 317.151], ["M9", 287.660, 347.151], ["M9", 287.660, 377.151], ["M9", 287.660, 407.151], ["M9", 287.660, 437.151], ["M9", 287.660, 467.151], ["M9", 287.660, 497.151], ["M9", 287.660, 527.151], ["M9", 257.660, 17.151], ["M9", 257.660, 47.151], ["M9", 257.660, 77.151], ["M9", 257.660, 107.151], ["M9", 257.660, 137.151], ["M9", 257.660, 167.151], ["M9", 257.660, 197.151], ["M9", 257.660, 227.151], ["M9", 257.660, 257.151], ["M9", 257.660, 287.151], ["M9", 257.660, 317.151], ["M9", 257.660, 347.151], ["M9", 257.660, 377.151], ["M9", 257.660, 407.151], ["M9", 257.660, 437.151], ["M9", 257.660, 467.151], ["M9", 257.660, 497.151], ["M9", 257.660, 527.151], ["M9", 227.660, 17.151], ["M9", 227.660, 47.151], ["M9", 227.660, 77.151], ["M9", 227.660, 107.151], ["M9", 227.660, 137.151], ["M9", 227.660, 167.151], ["M9", 227.660, 197.151], ["M9", 227.660, 227.151], ["M9", 227.660, 257.151], ["M9", 227.660, 287.151], ["M9", 227.660, 317.151], ["M9", 227.660, 347.151], ["M9", 227.660, 377.151], ["M9", 227.660, 407.151], ["M9", 227.660, 437.151], ["M9", 227.660, 467.151], ["M9", 227.660, 497.151], ["M9", 227.660, 527.151], ["M9", 197.660, 17.151], ["M9", 197.660, 47.151], ["M9", 197.660, 77.151], ["M9", 197.660, 107.151], ["M9", 197.660, 137.151], ["M9", 197.660, 167.151], ["M9", 197.660, 197.151], ["M9", 197.660, 227.151], ["M9", 197.660, 257.151], ["M9", 197.660, 287.151], ["M9", 197.660, 317.151], ["M9", 197.660, 347.151], ["M9", 197.660, 377.151], ["M9", 197.660, 407.151], ["M9", 197.660, 437.151], ["M9", 197.660, 467.151], ["M9", 197.660, 497.151], ["M9", 197.660, 527.151], ["M9", 167.660, 17.151], ["M9", 167.660, 47.151], ["M9", 167.660, 77.151], ["M9", 167.660, 107.151], ["M9", 167.660, 137.151], ["M9", 167.660, 167.151], ["M9", 167.660, 197.151], ["M9", 167.660, 227.151], ["M9", 167.660, 257.151], ["M9", 167.660, 287.151], ["M9", 167.660, 317.151], ["M9", 167.660, 347.151], ["M9", 167.660, 377.151], ["M9", 167.660, 407.151], ["M9", 167.660, 437.151], ["M9", 167.660, 467.151], ["M9", 167.660, 497.151], ["M9", 167.660, 527.151], ["M9", 137.660, 17.151], ["M9", 137.660, 47.151], ["M9", 137.660, 77.151], ["M9", 137.660, 107.151], ["M9", 137.660, 137.151], ["M9", 137.660, 167.151], ["M9", 137.660, 197.151], ["M9", 137.660, 227.151], ["M9", 137.660, 257.151], ["M9", 137.660, 287.151], ["M9", 137.660, 317.151], ["M9", 137.660, 347.151], ["M9", 137.660, 377.151], ["M9", 137.660, 407.151], ["M9", 137.660, 437.151], ["M9", 137.660, 467.151], ["M9", 137.660, 497.151], ["M9", 137.660, 527.151], ["M9", 107.660, 17.151], ["M9", 107.660, 47.151], ["M9", 107.660, 77.151], ["M9", 107.660, 107.151], ["M9", 107.660, 137.151], ["M9", 107.660, 167.151], ["M9", 107.660, 197.151], ["M9", 107.660, 227.151], ["M9", 107.660, 257.151], ["M9", 107.660, 287.151], ["M9", 107.660, 317.151], ["M9", 107.660, 347.151], ["M9", 107.660, 377.151], ["M9", 107.660, 407.151], ["M9", 107.660, 437.151], ["M9", 107.660, 467.151], ["M9", 107.660, 497.151], ["M9", 107.660, 527.151], ["M9", 77.660, 17.151], ["M9", 77.660, 47.151], ["M9", 77.660, 77.151], ["M9", 77.660, 107.151], ["M9", 77.660, 137.151], ["M9", 77.660, 167.151], ["M9", 77.660, 197.151], ["M9", 77.660, 227.151], ["M9", 77.660, 257.151], ["M9", 77.660, 287.151], ["M9", 77.660, 317.151], ["M9", 77.660, 347.151], ["M9", 77.660, 377.151], ["M9", 77.660, 407.151], ["M9", 77.660, 437.151], ["M9", 77.660, 467.151], ["M9", 77.660, 497.151], ["M9", 77.660, 527.151], ["M9", 47.660, 17.151], ["M9", 47.660, 47.151], ["M9", 47.660, 77.151], ["M9", 47.660, 107.151], ["M9", 47.660, 137.151], ["M9", 47.660, 167.151], ["M9", 47.660, 197.151], ["M9", 47.660, 227.151], ["M9", 47.660, 257.151], ["M9", 47.660, 287.151], ["M9", 47.660, 317.151], ["M9", 47.660, 347.151], ["M9", 47.660, 377.151], ["M9", 47.660, 407.151], ["M9", 47.660, 437.151], ["M9", 47.660, 467.151], ["M9", 47.660, 497.151], ["M9", 47.660, 527.151], ["M9", 17.660, 17.151], ["M9", 17.660, 47.151], ["M9", 17.660, 77.151], ["M9", 17.660, 107.151], ["M9", 17.660, 137.151], ["M9", 17.660, 167.151], ["M9", 17.660, 197.151], ["M9", 17.660, 227.151], ["M9", 17.660, 257.151], ["M9", 17.660, 287.151], ["M9", 17.660, 317.151], ["M9", 17.660, 347.151], ["M9", 17.660, 377.151], ["M9", 17.660, 407.151], ["M9", 17.660, 437.151], ["M9", 17.660, 467.151], ["M9", 17.660, 497.151], ["M9", 17.660, 527.151]]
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
