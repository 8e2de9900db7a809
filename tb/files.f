+incdir+tb
tb/rds_tb_if.sv
tb/rds_tb_pkg.sv
tb/rds_tb.sv
