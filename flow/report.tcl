# ==========================================================================
# report.tcl
# Timing and clock tree of the final layout, extracted
# ==========================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/final.odb modes
file mkdir $build_dir/reports

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

source scripts/clock_report.tcl
clock_report $build_dir/reports/final_clock.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 1 \
    > $build_dir/reports/final_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $build_dir/reports/final_hold_$scene.txt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_design_area

# The timer gives the nets of scan enable no slew while its case analysis
# holds, so the limits are checked with the case lifted.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
