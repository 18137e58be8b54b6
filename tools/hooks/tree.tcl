# The tree builder's own bounds on skew and on slew at the clock pins
lappend tree_options -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
