# ==========================================================================
# olt_common.sdc
# Drivers, loads, variation and crossings of both modes
# ==========================================================================

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [get_ports {iss*_valid iss*_data[*] res*_credit}]
set_load 4  [get_ports {req_ready rsp_valid rsp_result[*] rsp_tag[*] rsp_status[*] ring_out_* scan_out[*]}]

# Chain 0 shifts on ring_clk, chains 1 to 15 on clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# --------------------------------------------------------------------------
# Variation
# --------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# --------------------------------------------------------------------------
# Ring and core crossing
# --------------------------------------------------------------------------

# The ring node and the register file meet only in the four-phase handshake.
# Request, write, address and data stay stable until the core has
# synchronized request, so these paths are bounded below one core period and
# have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge, read data and error stay stable until the ring node has
# synchronized acknowledge, so they get the same bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets are asynchronous and only reach the reset synchronizers, which
# release them in their own clock. Their delay is bounded below one core
# period, and they have no hold check.
set_max_delay 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
