# the parts of the level's sign-off configuration that the release and the rehearsal of a
# metal-only ECO share

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dsb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsb_top.shift.sdc"]

# the kit's extra rules run on one core for over half an hour at this size; a release
# of a block over 10,000 cells leaves them out as well. The density rules stay off: the
# block can't meet the global minimum on TopMetal2, which the chip fills;
# signoff/dsb_top_density.toml runs them once a release on the filled GDS (make density)
[decks]
extra_rules = false

[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]
gds = ["build/kit/gds/sg13g2_stdcell.gds"]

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

# crossings of the mac link's FIFOs between clk_mac and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_mac.u_rx_fifo.wr_ptr_gray", "u_mac.u_rx_fifo.rd_ptr_gray", "u_mac.u_rx_fifo.rd_alive",
        "u_mac.u_tx_fifo.wr_ptr_gray", "u_mac.u_tx_fifo.rd_ptr_gray", "u_mac.u_tx_fifo.rd_alive"]
reason = "Gray-coded pointers, one bit changing at a time, and each read side's alive flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mac.u_rx_fifo.storage", "u_mac.u_tx_fifo.storage"]
reason = "FIFO words, read only at addresses behind the synchronized write pointer"

# each partition takes the raw resets at its pins and synchronizes them itself, in each
# domain that they clear, which the partition's own sign-off checks
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
to = ["u_part0.rst_core_n", "u_part1.rst_core_n", "u_part2.rst_core_n", "u_part3.rst_core_n",
      "u_part0.rst_fe_n", "u_part1.rst_fe_n", "u_part2.rst_fe_n", "u_part3.rst_fe_n"]
modes = ["func"]
reason = "raw resets into the partitions, which synchronize them in each of their domains"

# resets are held inactive in the shift mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_mac_n"]
modes = ["func"]
reason = "each reset asserts asynchronously only in its own domain and reaches every other domain that it clears through a two-stage synchronizer"

# in functional operation the chains' outputs show their last flops, on clk_core
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10
