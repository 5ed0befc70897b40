# ==========================================================================
# route.tcl
# Global routing, repair on routes, detailed routing
# ==========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb modes
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

# A quarter of each layer is kept back for the detailed router. The edges
# that GRT-9010 reports full are full only against that reserve.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap

# Setup repair may take out the buffer behind an input port, which every
# port that switches must keep.
buffer_ports -inputs

unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10 -skip_pin_swap
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion.rpt
global_connect
save_stage global_route

estimate_parasitics -global_routing
source scripts/clock_report.tcl
clock_report $build_dir/reports/route_clock.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 1 > $build_dir/reports/global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $build_dir/reports/global_route_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The kit's LEF states no antenna rules and the kit has no diode, so the
# check guards only against a changed LEF.
set antennas [check_antennas -report_file $build_dir/reports/route_antennas.txt]
if {$antennas > 0} {
  error "route: $antennas nets break the antenna rules"
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build_dir/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.txt
save_stage route
