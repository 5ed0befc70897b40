# ==========================================================================
# olt_func.sdc
# Functional mode constraints
# ==========================================================================

# --------------------------------------------------------------------------
# Core clock
# --------------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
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

# Scan enable is held low, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only SI pins, which a low scan enable shuts, so they
# are held low too.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/olt_common.sdc

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Packet pipeline
set request_inputs [get_ports {req_valid req_key[*] req_table[*] req_tag[*] rsp_ready}]
set request_outputs [get_ports {req_ready rsp_valid rsp_result[*] rsp_tag[*] rsp_status[*]}]
set_input_delay  {*}$core_clock -max 445 $request_inputs
set_input_delay  {*}$core_clock -min 0   $request_inputs
set_output_delay {*}$core_clock -max 445 $request_outputs
set_output_delay {*}$core_clock -min 0   $request_outputs

# Coprocessor links
set link_inputs [get_ports {iss*_credit res*_valid res*_data[*]}]
set link_outputs [get_ports {iss*_valid iss*_data[*] res*_credit}]
set_input_delay  {*}$core_clock -max 610 $link_inputs
set_input_delay  {*}$core_clock -min 0   $link_inputs
set_output_delay {*}$core_clock -max 610 $link_outputs
set_output_delay {*}$core_clock -min 0   $link_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# Scan
# The ends of the chains carry no data while scan enable is low, and the
# shift mode times them. The delays only name each chain's clock.
set_output_delay {*}$core_clock 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_clock 0 [get_ports {scan_out[0]}]
set_false_path -to [get_ports {scan_out[*]}]
