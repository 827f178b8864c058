# ============================================================================
# macro_clocks_ungated.tcl
# Bank 0 clocked on every cycle without access
# ============================================================================
set "::so::activity(clk)" {1.96461e+09 0.499994}
set "::so::activity(rst_n_q\$_DFF_P_.QN)" {30489.4 0.0026848}
set "::so::activity(u_bank_0.u_ram.clk)" {1.96461e+09 0.499994}
set "::so::activity(u_bank_0.u_cg_ram.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_bank_0.u_cg_ram.u_icg.ENA)" {0 0}
set "::so::activity(u_bank_0.u_cg_ram.u_icg.GCLK)" {1.96461e+09 0.499994}
set "::so::activity(u_bank_0.u_ram.ce_in)" {0 0}
set "::so::activity(u_bank_1.u_ram.clk)" {1.22e+05 0.00006}
set "::so::activity(u_bank_1.u_cg_ram.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_bank_1.u_cg_ram.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_bank_1.u_cg_ram.u_icg.GCLK)" {1.22e+05 0.00006}
set "::so::activity(u_bank_1.u_ram.ce_in)" {1.22e+05 0.0001}
set "::so::activity(u_bank_2.u_ram.clk)" {1.22e+05 0.00006}
set "::so::activity(u_bank_2.u_cg_ram.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_bank_2.u_cg_ram.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_bank_2.u_cg_ram.u_icg.GCLK)" {1.22e+05 0.00006}
set "::so::activity(u_bank_2.u_ram.ce_in)" {1.22e+05 0.0001}
set "::so::activity(u_bank_3.u_ram.clk)" {1.22e+05 0.00006}
set "::so::activity(u_bank_3.u_cg_ram.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_bank_3.u_cg_ram.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_bank_3.u_cg_ram.u_icg.GCLK)" {1.22e+05 0.00006}
set "::so::activity(u_bank_3.u_ram.ce_in)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_ram_lo.wclk)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_cg_write_lo.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_irf.u_cg_write_lo.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_cg_write_lo.u_icg.GCLK)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_ram_lo.wen_in)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_ram_hi.wclk)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_cg_write_hi.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_irf.u_cg_write_hi.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_cg_write_hi.u_icg.GCLK)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_ram_hi.wen_in)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_ram_lo.rclk)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_cg_read_lo.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_irf.u_cg_read_lo.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_cg_read_lo.u_icg.GCLK)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_ram_hi.rclk)" {1.22e+05 0.00006}
set "::so::activity(u_irf.u_cg_read_hi.u_icg.CLK)" {1.96461e+09 0.499994}
set "::so::activity(u_irf.u_cg_read_hi.u_icg.ENA)" {1.22e+05 0.0001}
set "::so::activity(u_irf.u_cg_read_hi.u_icg.GCLK)" {1.22e+05 0.00006}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
