# Functional mode of pce at its 1.1 GHz speed grade (level pce_fast), in ps and fF

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Control clock
# The controller divides the core clock by two and brings the result to its own port, so ctl_clk is a generated clock on that port.
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 2 [get_ports ctl_clk]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# Mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test control is off in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {media_out_data[*] media_out_valid media_out_last media_in_ready}]
set_load 5 [get_ports {desc_ready cpl_data[*] cpl_valid}]
set_load 5 [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ctl_edge [at_mean_arrival ctl_clk]

# Media ports
set media_inputs [get_ports {media_in_data[*] media_in_valid media_in_last media_out_ready}]
set media_outputs [get_ports {media_out_data[*] media_out_valid media_out_last media_in_ready}]
set_input_delay {*}$clk_edge -max 650 $media_inputs
set_input_delay {*}$clk_edge -min 0 $media_inputs
set_output_delay {*}$clk_edge -max 650 $media_outputs
set_output_delay {*}$clk_edge -min 0 $media_outputs

# Descriptor, completion and write notify
set control_inputs [get_ports {desc_data[*] desc_valid cpl_ready wnotify_addr[*] wnotify_valid}]
set control_outputs [get_ports {desc_ready cpl_data[*] cpl_valid}]
set_input_delay {*}$clk_edge -max 450 $control_inputs
set_input_delay {*}$clk_edge -min 0 $control_inputs
set_output_delay {*}$clk_edge -max 450 $control_outputs
set_output_delay {*}$clk_edge -min 0 $control_outputs

# AXI4-Lite
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$ctl_edge -max 800 $axil_inputs
set_input_delay {*}$ctl_edge -min 0 $axil_inputs
set_output_delay {*}$ctl_edge -max 800 $axil_outputs
set_output_delay {*}$ctl_edge -min 0 $axil_outputs

# Resets
# Both resets are synchronous and leave registers of the controller in their own clock domain,
# so each takes the budget of the control ports on its clock.
set_input_delay {*}$clk_edge -max 450 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ctl_edge -max 800 [get_ports ctl_rst_n]
set_input_delay {*}$ctl_edge -min 0 [get_ports ctl_rst_n]

# Scan ports
# They carry no data in this mode, but they reach the ends of the chains, so they keep a fifth of the period
# outside, the core clock's fifth on chain 15 too. Chain 15 holds the ctl_clk registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 182 $core_scan_inputs
set_input_delay {*}$clk_edge -min 0 $core_scan_inputs
set_output_delay {*}$clk_edge -max 182 $core_scan_outputs
set_output_delay {*}$clk_edge -min 0 $core_scan_outputs
set_input_delay {*}$ctl_edge -max 182 [get_ports {scan_in[15]}]
set_input_delay {*}$ctl_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctl_edge -max 182 [get_ports {scan_out[15]}]
set_output_delay {*}$ctl_edge -min 0 [get_ports {scan_out[15]}]
