run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
001,l2_bank,place,-0.025,-2.668,0.009,0,,4737,,first full-size placement; synthesis counted port budgets from the clock source
002,l2_bank,place,0.000,0.000,0.008,0,,4736,,synthesis with zero clock latency; worst slack +0.010; first views for the top
003,l2_bank,place,-0.101,-0.879,0.002,0,,4797,,layout tool's sign-off aim on; plain timing +0.040; aim not adopted
004,l2_bank,place,0.000,0.000,0.007,0,,4731,,scan chains turned back to the south edge; worst slack +0.042
005,l2_bank,place,0.000,0.000,0.008,0,,3978,,committed RTL with hold depth 2; worst slack +0.051; views for the top
