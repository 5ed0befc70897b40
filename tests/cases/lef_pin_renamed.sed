# ==========================================================================
# lef_pin_renamed.sed
# Abstract edit: req_valid renamed, so no GDS label matches it
# ==========================================================================

s/^  PIN req_valid$/  PIN req_valid_renamed/
s/^  END req_valid$/  END req_valid_renamed/
