# ==========================================================================
# equivalence_inverted_rsp_valid.sed
# Netlist edit: the rsp_valid port buffer becomes an inverter
# ==========================================================================

/^ *BUFx[0-9]*_ASAP7_75t_[RL] [^ ]* (\.A([^)]*),$/{
N
s/^\( *\)BUF\(x[0-9]*_ASAP7_75t_[RL] [^\n]*\n *\.Y(rsp_valid));\)/\1INV\2/
}
