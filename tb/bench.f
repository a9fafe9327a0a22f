-y rtl
-y sim
+libext+.sv+.v
+incdir+model
+incdir+tb
rtl/l2_pkg.sv
rtl/culion_l2.sv
model/l2_model_pkg.sv
tb/l2_ctrl_if.sv
tb/l2_core_if.sv
tb/l2_mem_if.sv
tb/l2_snoop_if.sv
tb/l2_apb_if.sv
tb/l2_tb_pkg.sv
tb/culion_l2_tb.sv
