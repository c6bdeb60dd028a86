set_units -time ps -capacitance fF

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode is high for the whole scan session, so the clock gates stay open.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, as in the chip's shift constraints: it switches between the shift and
# capture edges of scan_clk, so its paths to the SE pins of the scan flops are timed here, and
# the paths through both the SI and the D pins.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets the wider derate.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The top's spine stations and port buffers are clocked by scan_clk as well, so the remaining
# ports are held to the scan budget.
set functional_inputs [get_ports {rst_n in_* fm_write fm_read fm_word fm_addr[*] fm_wdata[*] ctl_*}]
set functional_outputs [get_ports {stat_* fm_rdata[*] fm_rvalid out_valid out_row[*] out_pixels[*]}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
