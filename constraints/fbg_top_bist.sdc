# Subsystem top, memory test timing

# Clocks
# axi_clk runs at the clk period, as in shift. Coinciding edges give the same hold checks as the divided clock and
# setup checks no looser.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axi_clk -period 50.0 [get_ports axi_clk]
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan off, so that the mux-D flops and clock gates are timed on their functional inputs only
set_case_analysis 0 [get_ports scan_en]
# Hold scan mode off, so that the reset synchronizers drive the reset trees
set_case_analysis 0 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_axi [at_mean_arrival axi_clk]

# Memory test ports
# The handover and strobes are left free here, so that every BIST check of the SRAMs is timed. The controller gets
# 10.0 ns, a fifth of the period as the scan ports in shift, which leaves the top 39.65 ns between the pins and its
# SRAMs, partitions and read-back register.
set bist_inputs [get_ports {mbist_addr* mbist_din* mbist_bm* mbist_men mbist_wen mbist_ren mbist_en* mbist_sel*}]
set_input_delay {*}$outside -max 10.0 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 10.0 [get_ports mbist_dout*]
set_output_delay {*}$outside -min 0.0 [get_ports mbist_dout*]

# Scan ports, with the functional figures
set_input_delay {*}$outside -max 3.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports, with the functional figures
set_input_delay {*}$outside -max 4.7 [get_ports adc_data*]
set_input_delay {*}$outside -min 0.0 [get_ports adc_data*]
set_input_delay {*}$outside -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 5.3 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast irq}]
set_output_delay {*}$outside -max 6.4 [get_ports laser_*]
set_output_delay {*}$outside -min 0.0 [get_ports laser_*]

# AXI4-Lite slave, with the functional figures
set axi_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$outside_axi -max 11.8 $axi_inputs
set_input_delay {*}$outside_axi -min 0.0 $axi_inputs
set_output_delay {*}$outside_axi -max 11.8 $axi_outputs
set_output_delay {*}$outside_axi -min 0.0 $axi_outputs

# Reset pins
# Both reset pins are asynchronous and reach only the first stage of their own synchronizer. They get a zero
# arrival on their clock with no reference pin, since the bound below ignores clock latency and must count from
# the pin rather than from the tree's mean arrival.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock axi_clk 0.0 [get_ports axi_rst_n]
# Bound the pin-to-synchronizer delay to 5.0 ns as in the functional mode, which keeps the reset figures of both
# modes alike
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axi_rst_n}]
# Drop hold on the reset pins, which change at any time and are resolved by the synchronizer
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
