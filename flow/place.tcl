# ==========================================================================
# place.tcl
# Global placement, scan chains, repair and legal placement
# ==========================================================================

source flow/settings.tcl
open_stage $build_dir/scan.odb
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# A target density a little above the starting utilization spreads the
# cells over the die and leaves room for the buffers of repair, the clock
# tree and hold. The placer's own repair passes run on a placement that is
# still far from legal, and the buffers that they keep (about 6,000) stay
# to the end, so they are turned off and repair runs once the cells have
# spread.
#
# Every port that switches meets a buffer next to its pin. The buffers are
# put in first, so that they take the rows at the pins and the port
# registers stand behind them.
buffer_ports
source flow/port_cells.tcl
anchor_port_cells

global_placement -timing_driven -routability_driven -density 0.60 \
  -keep_resize_below_overflow 0


# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source flow/scan_stitch.tcl

# --------------------------------------------------------------------------
# Ports and repair
# --------------------------------------------------------------------------

# The scan ports are joined to their chains only now, and scan_en is under
# case analysis, which buffer_ports passes over. They get their buffers at
# the pins here, and repair_design builds scan_en's tree behind its buffer.
buffer_at_pins BUFx4_ASAP7_75t_R 8

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

# The clusters go in once the logic has spread and the chains are stitched,
# so that no spare flop joins a chain and each cluster stands on its site.
source flow/spares.tcl
insert_spares flow/spare_plan.tsv

detailed_placement
fix_port_nets
estimate_parasitics -placement
repair_design -case_ports
report_worst_slack -max -digits 1
report_tns -digits 1

# The bank selects of the result and reissue units fan out to the read
# multiplexers of all four banks, across the die, and need buffering for
# timing ahead of the clock tree. Pins and logic stay as synthesized, so
# that the equivalence check still pairs them.
repair_timing -setup -skip_pin_swap

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
save_stage placed
write_verilog $build_dir/placed.v

# Stop on an endpoint, register or loop that the constraints leave untimed
# The spare flops are clocked by their tie cell until a change wires them,
# so their pins alone are left out of the unclocked list.
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
set gaps [drop_spare_items $gaps]
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "place: the constraints leave paths untimed"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin net} -digits 1 > $build_dir/reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
