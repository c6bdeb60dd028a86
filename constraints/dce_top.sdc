set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi clock
# The divided clock is defined on the divider's output cell behind its bypass mux, because a
# generated clock on the register's own output stops the tree builder.
set axi_clock_pin [get_pins u_clock_divider.u_clock_out/Y]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin
set_clock_uncertainty -setup 25 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# forwarded axi clock
create_generated_clock -name axi_clk_fwd -source $axi_clock_pin -master_clock axi_clk -divide_by 1 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 25 [get_clocks axi_clk_fwd]
set_clock_uncertainty -hold 8 [get_clocks axi_clk_fwd]

# functional mode
# test_mode selects the divider output at the bypass mux and leaves the root gates to their enables.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is timed in shift mode, where it toggles between shift and capture.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets the wider derate. Its Liberty is read only when
# the slices are timed flat, which is why the query may find nothing.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# stripe interface
set stripe_inputs [get_ports {stripe_valid stripe_row[*] stripe_pixels[*]}]
set_input_delay {*}$outside -max 445 $stripe_inputs
set_input_delay {*}$outside -min 0 $stripe_inputs
# stripe_ready goes back to the same receive link across the die, so it gets the stripe budget.
set_output_delay {*}$outside -max 445 [get_ports stripe_ready]
set_output_delay {*}$outside -min 0 [get_ports stripe_ready]

# beam interface
set beam_outputs [get_ports {beam_valid[*] beam_row[*] beam_pixels[*]}]
set_output_delay {*}$outside -max 400 $beam_outputs
set_output_delay {*}$outside -min 0 $beam_outputs

# axi interface
# The master runs on s_axi_aclk, so these delays count from the forwarded clock at its pin.
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock axi_clk_fwd -max 710 $axi_inputs
set_input_delay -clock axi_clk_fwd -min 0 $axi_inputs
set_output_delay -clock axi_clk_fwd -max 710 $axi_outputs
set_output_delay -clock axi_clk_fwd -min 0 $axi_outputs
# s_axi_aclk carries axi_clk itself, which has no data path to its own pin. It takes the AXI
# budget against the internal clock only so that every AXI port has one.
set_output_delay -clock axi_clk -max 710 [get_ports s_axi_aclk]
set_output_delay -clock axi_clk -min 0 [get_ports s_axi_aclk]
# irq goes to the interrupt controller of the AXI master, so it takes the AXI output budget.
set_output_delay -clock axi_clk_fwd -max 710 [get_ports irq]
set_output_delay -clock axi_clk_fwd -min 0 [get_ports irq]

# scan ports
# The chains take the budget of the other south pins. scan_en is 0 in this mode, so nothing is
# shifted and no setup from scan_in or to scan_out is meaningful. Their hold checks stay.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 445 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs

# core reset
# rst_n is asynchronous and enters the two-flop synchronizer only. Its wire is held to one core
# period so that a release reaches the first stage within a cycle, and hold has no meaning for it.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
