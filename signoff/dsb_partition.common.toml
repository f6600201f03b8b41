# the parts of the level's sign-off configuration that the release and the rehearsal of a
# metal-only ECO share

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dsb_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsb_partition.shift.sdc"]

# the kit's extra rules run on one core for over half an hour at this size; a release
# of a block over 10,000 cells leaves them out as well. The density rules stay off: the
# block can't meet the global minimum on TopMetal1, which the top fills over the partitions, and TopMetal2, which the chip fills;
# signoff/dsb_partition_density.toml runs them once a release on the filled GDS (make density)
[decks]
extra_rules = false

[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]
gds = ["build/kit/gds/sg13g2_stdcell.gds"]

# budgets of the partition's ports, derived in the floorplan chapter of the documents
[[timing.port]]
name = "fe_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "chip_arrived*"
modes = ["func", "shift"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

# the scan chains are stitched after placement: the RTL ties scan_out low and leaves
# scan_in unread, so sign-off compares the layout with the RTL with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the next"

# crossings of the front-end FIFO between clk_fe and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fe.u_fifo.wr_ptr_gray", "u_fe.u_fifo.rd_ptr_gray", "u_fe.u_fifo.rd_alive"]
reason = "Gray-coded pointers, one bit changing at a time, and the read side's alive flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe.u_fifo.storage"]
reason = "FIFO words, read only at addresses behind the synchronized write pointer"

# resets are held inactive in the shift mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "each reset asserts asynchronously only in its own domain and reaches every other domain that it clears through a two-stage synchronizer"

# in functional operation the chains' outputs show their last flops, on clk_core
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10
