tb/models/fakeram_32x46.sv
tb/models/fakeram_256x128.sv
tb/models/ICGx1_ASAP7_75t_R.sv
+incdir+tb
tb/l1_tb_pkg.sv
tb/l1_cache_tb.sv
tb/l2_request_checks.sv
