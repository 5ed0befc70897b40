# ==========================================================================
# clock_gating_bypassed.sed
# Netlist edit: every scan flop clocked straight from clk
# ==========================================================================

/^ *SDFH/s/\.CLK([^)]*)/.CLK(clk)/
