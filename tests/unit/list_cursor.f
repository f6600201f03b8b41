-y ../../rtl/common
-y ../../rtl/top
+libext+.sv
tb_list_cursor.sv
