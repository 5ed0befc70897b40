# ==========================================================================
# spare_cluster_removed.sed
# DEF edit: cluster spare_x165_y070 taken out whole
# ==========================================================================

# The section counts drop with the 14 cells and the tie-low net, so that
# the layout still reads.
s/^COMPONENTS \([0-9]*\) ;$/echo "COMPONENTS $((\1 - 14)) ;"/e
s/^NETS \([0-9]*\) ;$/echo "NETS $((\1 - 1)) ;"/e
/^    - spare_x165_y070_low /,/;$/d
/^    - spare_x165_y070_/d
