# ==========================================================================
# xprop_unreset_fifo_count.sed
# RTL edit of olt_response_out.sv: FIFO count left unreset
# ==========================================================================

/^ *used *<= '0;$/d
