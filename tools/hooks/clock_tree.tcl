# skew and slew bounds, and no copies of clock gates, so that the root gates stay beside the clock port;
# the leaves aim at 4/5 of the sink slew limit, since the libraries' own aim (84 ps) doubles the leaf buffers
set ::clock_tree_options [list -max_skew $::cts_max_skew -max_sink_slew $::cts_max_sink_slew \
    -max_slew [expr {0.8 * $::cts_max_sink_slew}] -no_gate_clones]
