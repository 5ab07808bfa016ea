tb/lmf_model.sv
tb/lmf_axi_mem.sv
tb/lmf_tb.sv
