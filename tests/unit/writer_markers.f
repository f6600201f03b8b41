+define+FUNCTIONAL
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../rtl/common/dsb_pkg.sv
-y ../../rtl/common
-y ../../rtl/partition
+libext+.sv
tb_writer_markers.sv
