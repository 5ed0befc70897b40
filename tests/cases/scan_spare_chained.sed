# ==========================================================================
# scan_spare_chained.sed
# Netlist edit: a spare flop's scan input moved onto scan_in[3]
# ==========================================================================

0,/\.SI(spare_x085_y030_low)/s//.SI(scan_in[3])/
