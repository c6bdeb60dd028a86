set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional mode
# test_mode is held low by the top outside scan shift, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low whenever core_clk runs functional traffic, so every scan flop takes its D input.
# The shift paths through SI are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

source [file join [file dirname [info script]] dce_slice_budgets.tcl]

# spine station inputs
foreach {group ports} {
  in {in_*}
  fm_input {fm_write fm_read fm_word fm_addr[*] fm_wdata[*]}
  ctl {ctl_*}
  rst_n {rst_n}
} {
  set_input_delay {*}$outside -max [dict get $slice_budget $group] [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}

# spine station outputs
foreach {group ports} {
  stat {stat_*}
  fm_rdata {fm_rdata[*]}
  fm_rvalid {fm_rvalid}
} {
  set_output_delay {*}$outside -max [dict get $slice_budget $group] [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# beam outputs
set beam_outputs [get_ports {out_valid out_row[*] out_pixels[*]}]
set_output_delay {*}$outside -max [dict get $slice_budget out] $beam_outputs
set_output_delay {*}$outside -min 0 $beam_outputs

# scan ports
# Nothing samples the chains in this mode, but the ports sit on the spine edge beside the
# station ports and get their budget.
set_input_delay {*}$outside -max [dict get $slice_budget scan] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [dict get $slice_budget scan] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
