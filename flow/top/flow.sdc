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
