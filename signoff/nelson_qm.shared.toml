# the kit's extra rules: a release leaves them out above 10,000 cells, and they are off in every run here, since
# the whole deck ran on one core for over an hour on this die, and unfinished after 1 h 46 min in KLayout alone
# (runs/fill-activ-gatpoly.rst); their filler rules are judged on the whole die by the project's own check
# (make extra-rules), one of the own checks of every level's whole sign-off
[decks]
extra_rules = false

# pad views by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# port budgets that the specification gives beyond the locked ones
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [10.0, 40.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [-2.0, 10.0]
load_ff = 2000

[[timing.port]]
name = "arr_hold"
modes = ["func", "bist"]
output_ns = [-1.0, 2.0]
load_ff = 2000

[[timing.port]]
name = ["irq", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.0]
load_ff = 2000

[[timing.port]]
name = ["arr_data*", "arr_frame", "spi_cs_n", "spi_mosi", "rst_n", "test_mode", "scan_en", "scan_in*"]
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["dep_clk", "dep_data*", "dep_frame"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = ["arr_hold", "irq", "spi_miso", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 2000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# kit macros
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the departure bus drives a 10 pF board load, above the output pad's own Liberty limits
[[timing.macro_pin]]
name = ["u_pad_dep_data_*/pad", "u_pad_dep_frame/pad", "u_pad_dep_clk/pad"]
reason = "10 pF board load on the departure bus and its clock; the tables of sg13g2_IOPadOut30mA reach 30 pF, but its capacitance limit is 2.63 pF at the slow corner and 9.69 pF at the fast one"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["port_ready*"]
reason = "port-ready pins from the line interfaces, asynchronous to core_clk"

# the spi domain has no free-running clock, so the pin reset clears its frame and request registers at once
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "bist"]
reason = "the SPI frame logic and request registers are cleared asynchronously by the pin reset, and no frame may straddle its release (interface specification, Resets); the bench's reset_pin run accesses the first frame after a reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the pin reset reaches the core and interface domains through their reset synchronizers"

# test modes bypass the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset synchronizers are bypassed, so that rst_n controls every reset directly from the tester"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_arr_fifo.rd_gray", "u_core.u_arr_fifo.wr_gray", "u_core.u_dep_fifo.rd_gray", "u_core.u_dep_fifo.wr_gray", "u_core.u_arr_rx.overflow", "u_core.u_engine.accepting", "u_core.u_regs.interface_hold", "u_core.u_reset_ctrl.arr_flush", "u_core.u_reset_ctrl.flush", "u_core.u_reset_ctrl.pin_pending", "u_core.u_spi.req_toggle"]
reason = "Gray-coded FIFO pointers, the overflow flag, hold, flush and accept levels and the SPI request toggle, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_arr_fifo.g_entry[*].stored", "u_core.u_dep_fifo.g_entry[*].stored"]
reason = "descriptor FIFO entries, written in the write domain and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_wdata", "u_core.u_spi.req_write"]
reason = "SPI request fields, held from before the request toggle until the next request and read when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.spi_rdata"]
to = ["u_core.u_spi.shift_out"]
reason = "read data is loaded within a few core cycles of the read request and shifted out eight spi_sclk periods (400 ns at 20 MHz) later, held until the next read; the bench's regmap run reads every register"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the clock trees inside scan chain 0"

# the layout's views: the flow's technology and cell LEFs, with the pad ring and bond pads beside the core
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]
