+define+FUNCTIONAL
rtl/sme_pkg.sv
rtl/sme_clock_gate.sv
rtl/sme_reset_sync.sv
rtl/sme_sram_256x64.sv
rtl/sme_isqrt.sv
rtl/sme_divider.sv
rtl/sme_normalizer.sv
rtl/sme_input.sv
rtl/sme_staging.sv
rtl/sme_dispatch.sv
rtl/sme_output.sv
rtl/sme_part_bank.sv
rtl/sme_part_rowbuf.sv
rtl/sme_lane.sv
rtl/sme_winner.sv
rtl/sme_part_pass.sv
rtl/sme_drain.sv
rtl/sme_part_ctrl.sv
rtl/sme_part.sv
rtl/sme_top.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/sme_port_rules.sv
tb/sme_tb.sv
