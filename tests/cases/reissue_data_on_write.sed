# ==========================================================================
# reissue_data_on_write.sed
# Bank edit: reissue read-data flag raised by writes too
# ==========================================================================

s/^\( *reissue_data *<= select_reissue\) & reissue_read;/\1;/
