include = ["signoff/meb_part.limits.toml", "signoff/meb_part.sources.toml"]
design = "build/eco1/meb_part.json"

# release 1.1: every clock gate's test enable moved to scan_en by a metal-only ECO on
# release 1.0's routed partition; the reference is the patched RTL, resynthesized
[vars]
build = "build/meb_part_eco1"

[files]
synth = "$build/synth/meb_part.v"
def = "$build/final/meb_part.def"
gds = "$build/final/meb_part.gds"

# The layout is built on the kit's own LEFs. The default platform's copies
# lack their via rules and the TopMetal2 spacing table.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/meb_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/meb_part.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the merge FIFO's macro, in the top that the testbench builds around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# port budgets, derived from the top's in the specification
[[timing.port]]
name = "adc_*"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow, and functional mode holds scan_en and test_mode low"

# test_mode now reaches no cell of the partition
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "release 1.1 takes every clock gate's test enable from scan_en, and the partition has no reset synchronizer to bypass; the pin is kept so that the partition's pins stay those of release 1.0"

[frozen]
start = "build/meb_part/final/meb_part.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO only rewires the clock gates' test enables of release 1.0's routed partition, so its cells, places, clock tree and pins stay and only the rewired nets are routed again, below Metal5; logic and netlist are not kept, because the change is functional"

# the ECO is metal-only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
