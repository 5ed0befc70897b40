# The register file never flags the acknowledge that a core reset raises,
# so the ring node takes it as the completion of the access.
s/^      ring_refused <= 1'b1;$/      ring_refused <= 1'b0;/
