tb/models/fakeram7_128x64.v
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_R.sv
tb/kscp_bench_pkg.sv
+incdir+tb
tb/kuskokwim_scp_tb.sv
