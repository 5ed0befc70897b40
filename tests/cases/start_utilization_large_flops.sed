# ==========================================================================
# start_utilization_large_flops.sed
# DEF edit: every SDFHx1 scan flop grown to SDFHx4
# ==========================================================================

s/ SDFHx1_ASAP7_75t_\([RL]\) / SDFHx4_ASAP7_75t_\1 /
