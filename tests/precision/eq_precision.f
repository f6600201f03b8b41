../../tb/dsb_model_pkg.sv
tb_eq_precision.sv
