# ==========================================================================
# ring_refusal_set_by_reset.sed
# RTL edit of olt_registers.sv: refusal set apart from acknowledge
# ==========================================================================

# The refusal is set under the reset only while acknowledge is low, in a
# flop apart from acknowledge. Where acknowledge takes the reset's assertion
# an edge before the refusal flop, the refusal is never set and the word is
# answered as performed.
/^    if (busy & !reset)$/,/^      ring_refused <= 1'b1;$/c\
    if (reset) begin\
      if (!ring_acknowledge)\
        ring_refused <= 1'b1;\
    end else if (busy) begin\
      ring_refused <= 1'b0;\
    end
