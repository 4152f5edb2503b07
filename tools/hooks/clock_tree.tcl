# skew and slew bounds, and no copies of clock gates, so that the root gates stay beside the clock port
set ::clock_tree_options [list -max_skew $::cts_max_skew -max_sink_slew $::cts_max_sink_slew -no_gate_clones]
