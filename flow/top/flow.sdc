source $::env(TOP_FUNC_SDC)

# scan enable
# The flow leaves scan_en free and times it as a south input, so that hold repair also covers the
# shift paths from QN to SI. Sign-off holds it by case analysis in functional mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
