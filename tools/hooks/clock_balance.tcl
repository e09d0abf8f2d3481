# Clock tree evened out against the timer, for the slice's post-CTS hook
# The tree builder judges its own skew on estimates and left the ungated
# branches about 12 ps behind the gated ones at the slow corner.
repair_clock_tree -max_skew $::env(CLOCK_BALANCE_SKEW) -judge_by skew
