tb/tmu_tb_mem.sv
tb/tmu_tb_ahb.sv
tb/tmu_tb.sv
