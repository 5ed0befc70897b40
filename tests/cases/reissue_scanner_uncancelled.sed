# ==========================================================================
# reissue_scanner_uncancelled.sed
# Reissue edit: timeout push into entry 0 never cancelled on its write
# ==========================================================================

s/^\( *entry_live\[e\] *<=\) ~scanner_cancelled;/\1 (e == 0) | ~scanner_cancelled;/
