# ==========================================================================
# model_arc_reclocked.sed
# Timing model edit: one arc of req_valid related to ring_clk
# ==========================================================================

/pin("req_valid")/,/^    }$/ {
  0,/related_pin : "clk";/ s/related_pin : "clk";/related_pin : "ring_clk";/
}
