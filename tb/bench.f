+libext+.sv
-y rtl
-y sim
tb/gse_tb_stream_check.sv
tb/gse_tb.sv
