# ==========================================================================
# scan_chain_cut.sed
# Netlist edit: chain 3 takes its first bit from scan_in[4]
# ==========================================================================

# The port's own buffer takes the cut where the layout has one.
s/\.\(SI\|A\)(scan_in\[3\])/.\1(scan_in[4])/
