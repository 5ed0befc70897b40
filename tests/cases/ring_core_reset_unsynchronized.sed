# The ring node takes the core reset straight from the synchronizer that
# asserts with rst_n, bypassing the two-flop synchronizer after it.
s/^    \.reset (core_reset_held)$/    .reset (core_in_reset)/
s/^    \.q     (core_in_reset)$/    .q     ()/
