# ==========================================================================
# sdc_reference_pin_missing.sed
# SDC edit: the first reference pin names no instance of the netlist
# ==========================================================================

0,/-reference_pin \[get_pins {/ s/-reference_pin \[get_pins {/&u_missing./
