create_clock -name clk -period 1000 [get_ports clk]

# scan_en is low in functional operation, so the scan data pins and the test enables of the clock gates are idle
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pungwe_seq_common.sdc]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: ingress link and ordering port
set_input_delay {*}$outside -max 470 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 470 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east: egress and completions
set_input_delay {*}$outside -max 420 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 420 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south: reset and scan
set_input_delay {*}$outside -max 470 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 470 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
