# ==========================================================================
# tables_drop_item_renamed.sed
# Sign-off report edit: the VDD drop item renamed
# ==========================================================================

s|"name": "drop/VDD"|"name": "drop/VDD_renamed"|
