// puw_tb with the design, from the project root

--top-module puw_tb
--timescale 1ns/1ps
+define+FUNCTIONAL
+libext+.v+.sv

// design
rtl/puw_pkg.sv
rtl/puw.sv
-y rtl

// SRAM model: our own in tb/models if it is there, else the kit's behavioural one
-y tb/models
-y ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

// testbench
tb/puw_tb_pkg.sv
tb/puw_tb_source.sv
tb/puw_tb_sink.sv
tb/puw_tb_ahb.sv
tb/puw_tb.sv
