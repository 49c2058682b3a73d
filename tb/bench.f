model/dsel_model.sv
tb/dsel_tb_pkg.sv
tb/tarifa_dsel_tb.sv
