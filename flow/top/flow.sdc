source $::env(TOP_FUNC_SDC)

# scan enable
# The flow leaves scan_en free and times it as a south input, so that hold repair also covers the
# shift paths from QN to SI. Sign-off holds it by case analysis in functional mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# scan_en is held at 0 by case analysis in the functional constraints and switches only under
# the slow scan clock, whose setup is timed in shift mode. It is left free here for hold repair
# alone, so its setup to the 6,700 scan enables across the spine is not timed in this file.
set_false_path -setup -from [get_ports scan_en]

# axi ports against the AXI registers
# With two corners in one session, the forwarded clock's latency mixes them, and hold repair
# chased misses of up to 380 ps that timing one corner at a time does not show. In the flow the
# AXI ports count from the mean clock arrival at the AXI registers instead, which the forwarded
# clock follows within about 50 ps.
set axi_outside [at_mean_arrival axi_clk]
unset_input_delay -clock axi_clk_fwd $axi_inputs
unset_output_delay -clock axi_clk_fwd [concat $axi_outputs [get_ports irq]]
set_input_delay {*}$axi_outside -max 710 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 710 [concat $axi_outputs [get_ports irq]]
set_output_delay {*}$axi_outside -min 0 [concat $axi_outputs [get_ports irq]]

# hold between the core and AXI domains
# With two corners in one session the divided clock's latency mixes them, and the tree stage's
# hold repair put two 120 ps delay cells on the core reset's shared net for a miss into the AXI
# status register that it saw at -297 ps and that one corner a session shows at -96 ps (run
# records r08 and r09), which broke setup from the core reset to the stations by 272 ps. The
# flow leaves these hold checks out, and flow/top/hold_eco.tcl repairs them after global
# routing in a session of one corner, against the sign-off constraints. Setup stays timed.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]
