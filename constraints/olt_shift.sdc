# ==========================================================================
# olt_shift.sdc
# Scan shift mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# --------------------------------------------------------------------------
# Ring clock
# --------------------------------------------------------------------------

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Every scan flop loads its scan input. The constant is set on the flops'
# SE pins, not on scan_en: on the clock gates' SE pins it would meet the
# kit's Liberty, whose only GCLK arc that passes a rising edge then drops
# out, and no flop behind a gate would be clocked.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

source constraints/olt_common.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core ports, chains 1 to 15 among them
set core_inputs [get_ports [concat {req_valid req_key[*] req_table[*] req_tag[*] rsp_ready iss*_credit res*_valid res*_data[*]} $core_scan_in]]
set core_outputs [get_ports [concat {req_ready rsp_valid rsp_result[*] rsp_tag[*] rsp_status[*] iss*_valid iss*_data[*] res*_credit} $core_scan_out]]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Ring ports, chain 0 among them
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[0]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[0]}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# Scan enable reaches the clock gates of both clocks, and each gate latches
# it against its own clock. It changes only between shift and capture,
# while the tester holds it away from the clock edges, so it is bounded by
# the shift budget as a delay from the port, like the resets, with no hold
# check. Input delays against each clock would make every path to the other
# clock's gates a crossing of the 1 ns bound.
set_max_delay 4000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
