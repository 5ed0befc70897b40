# ==========================================================================
# model_setup_shifted.sed
# Timing model edit: one setup arc of req_valid set to 400 ps
# ==========================================================================

/pin("req_valid")/,/^    }$/ {
  /timing_type : setup_rising/,/values/ s/values("[-0-9.]*,/values("400,/
}
