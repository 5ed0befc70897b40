# ==========================================================================
# reissue_scanner_uncancelled.sed
# Reissue edit: timeout push never cancelled on its write
# ==========================================================================

s/^\( *entry_live\[e\] *<=\) ~scanner_cancelled;/\1 1'b1;/
