# ==========================================================================
# sdc_scan_enable_held.sed
# SDC edit: scan_en held at 1 on its port, as in release 1.0
# ==========================================================================

/^set_case_analysis 1 \[get_pins {[^}]*\/SE}\]$/d
$a\
set_case_analysis 1 [get_ports {scan_en}]
