# ==========================================================================
# port_wires_pin_moved.sed
# DEF edit: rsp_valid pin moved far from its buffer
# ==========================================================================

/^    - rsp_valid + NET rsp_valid /,/;$/s/+ PLACED ( [0-9]* /+ PLACED ( 27376 /
