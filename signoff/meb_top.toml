include = "signoff/meb_top.limits.toml"
design = "designs/meb_top.json"

# goals of release 2.0, from the causes in release 1.2's figures (runs/020); the power is the
# block's, the partitions' included; the cells' goal allows the hold cells of the routed ECO
# and the trunk's delay buffers, which release 1.2 did not have
[[goal]]
figure = "placed_cells"
max = 10300

[[goal]]
figure = "power_mw"
max = 41.0

[[goal]]
figure = "die_width_um"
min = 5023.67
max = 5023.69

[[goal]]
figure = "die_height_um"
min = 1874.87
max = 1874.89

# where the flow leaves the top and the hardened partition
[vars]
build = "build/meb_top"
partition = "build/meb_part"
views = "$partition/abstract"

[files]
synth = "$build/synth/meb_top.v"
def = "$build/final/meb_top.def"
gds = "$build/final/meb_top.gds"

# The layout is built on the kit's own LEFs. The default platform's copies
# lack their via rules and the TopMetal2 spacing table.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["flow/constraints/meb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/meb_top.sdc"]

[[macro]]
name = "meb_part"
lef = "$views/meb_part.lef"
gds = "$partition/final/meb_part.gds"
lib = { slow = "$views/meb_part_slow.lib", typical = "$views/meb_part_typical.lib", fast = "$views/meb_part_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# port budgets that the specification leaves to the implementation
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "ul_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_gray", "u_merge_fifo.wr_gray", "u_merge_fifo.rd_gray"]
reason = "Gray pointers of the command FIFO and the merge FIFO, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_entry*.word*"]
reason = "a command FIFO entry is read only after its write pointer has crossed to clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_up_n", "rst_dn_n"]
reason = "outside reset pins, each released through a reset synchronizer in every domain that it reaches"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow, and functional mode holds scan_en and test_mode low"
