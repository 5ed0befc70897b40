# ==========================================================================
# place_review.tcl
# The layout tool's own views of the placed block
# ==========================================================================

source flow/settings.tcl
open_stage $build_dir/placed.odb
estimate_parasitics -placement

# Where each late path loses its time: logic, wire or skew
report_failing_paths -format tsv -max_count 300 -file $build_dir/reports/place_failing.tsv

# Whether the placement will route, from a global route of a copy
set routable [check_routability -report_file $build_dir/reports/place_congestion.rpt]
puts "Routable: $routable"
