# The layout flow times the functional mode, and repairs shift-mode hold
# in a pass of its own with the shift constraints.
if {![info exists ptw_mode]} {
    set ptw_mode func
}
if {$ptw_mode ni {func bist shift}} {
    error "ptw_mode must be func, bist or shift, not '$ptw_mode'"
}

# CLOCKS
if {$ptw_mode eq "shift"} {
    set core_period 10000
    set ctrl_period 10000
} else {
    set core_period 1000
    set ctrl_period 2000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ctrl is divided 2:1 from clk_core and edge-aligned at the clock
# generator, so both start at 0 and every path between them is timed at
# 1 ns, with no clock groups.
create_clock -name clk_ctrl -period $ctrl_period -waveform [list 0 [expr {$ctrl_period / 2}]] [get_ports clk_ctrl]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE PINS
if {$ptw_mode eq "shift"} {
    # Shift mode: the scan flops take SI.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: clock gates pass the test clock through their test enable.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Functional and BIST modes: the scan flops take D.
    set_case_analysis 0 [get_ports scan_en]
    # Functional and BIST modes: clock gates follow their functional enable.
    set_case_analysis 0 [get_ports scan_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc budget_inputs {clock delay ports} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $delay $ports
    set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {clock delay ports} {
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max $delay $ports
    set_output_delay {*}$outside -min 0 $ports
}

# Miss request
budget_inputs clk_core 400 [get_ports {miss_valid miss_data[*]}]
budget_outputs clk_core 450 [get_ports miss_ready]

# Translation response
budget_inputs clk_core 400 [get_ports rsp_ready]
budget_outputs clk_core 450 [get_ports {rsp_valid rsp_data[*]}]

# AXI4 read address
budget_inputs clk_core 550 [get_ports m_axi_arready]
budget_outputs clk_core 500 [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*]
    m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*]}]

# AXI4 read data
budget_inputs clk_core 550 [get_ports {m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
budget_outputs clk_core 500 [get_ports m_axi_rready]

# Resets
# The core reset also gates miss_ready and m_axi_rready through one AND gate,
# so its budget leaves room for that path inside their output budgets.
budget_inputs clk_core 250 [get_ports rst_core_n]
budget_inputs clk_ctrl 500 [get_ports rst_ctrl_n]

# AXI4-Lite register port
budget_inputs clk_ctrl 1000 [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
budget_outputs clk_ctrl 1000 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
    s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

# BIST pins
budget_inputs clk_ctrl 1000 [get_ports bist_start]
budget_outputs clk_ctrl 1000 [get_ports {bist_done bist_fail}]

# Scan pins
# Outside shift mode nothing samples the chains, and scan_en and scan_mode
# are held by case analysis.
if {$ptw_mode eq "shift"} {
    budget_inputs clk_core 4000 [get_ports {scan_en scan_mode scan_in[*]}]
    budget_outputs clk_core 4000 [get_ports scan_out[*]]
} else {
    budget_inputs clk_core 0 [get_ports {scan_en scan_mode}]
    budget_inputs clk_core 500 [get_ports scan_in[*]]
    budget_outputs clk_core 500 [get_ports scan_out[*]]
}
