# ==========================================================================
# spare_input_on_logic.sed
# DEF edit: a spare NAND input moved onto the clock root net
# ==========================================================================

/^    - spare_x085_y030_low /,/;$/s/ ( spare_x085_y030_nand_0 A )//
s/^\(    - clknet_0_clk \)/\1( spare_x085_y030_nand_0 A ) /
