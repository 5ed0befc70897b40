# ==========================================================================
# model_output_load_dropped.sed
# Timing model edit: output pins' own capacitance taken out
# ==========================================================================

/direction : output;/,/timing()/ {
  /capacitance/d
}
