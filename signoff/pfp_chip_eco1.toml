include = "signoff/pfp_chip.limits.toml"
design = "build/pfp_chip_eco1/src/design.json"
patience = 4

# Release 1.1: release 1.0's RTL with ECO 1 and ECO 2, laid out anew in release 1.0's floorplan
[files]
synth = "build/pfp_chip_eco1/synth/pfp_chip.v"
def = "build/pfp_chip_eco1/final/pfp_chip.def"
gds = "build/pfp_chip_eco1/final/pfp_chip.gds"

# FROZEN
# The die, pad ring and pin order of release 1.0, rebuilt by make from the release's own RTL and
# scripts, so that the release fits the same package and board
[frozen]
start = "build/pfp_chip/final/pfp_chip.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "ECO 2 adds registers, so release 1.1 is a new layout inside the outline, pad ring and pin order of release 1.0"

# GOALS
# The finish margins over every judged pulse of every bench run, alone in the queue and queued
[[goal]]
figure = "bench_min_finish_margin_cycles"
min = 0

[[goal]]
figure = "bench_min_queued_finish_margin_cycles"
min = 0

# LAYOUT VIEWS
# The layout is drawn with the kit's own technology, cell, pad and SRAM LEFs. The ORFS platform's
# technology LEF lacks the kit's generated TopVia arrays and its wide-TopMetal2 spacing table.
# The bond pad's LEF ships only with the platform.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]

# CORNERS
# The pad ring's own Liberty, by corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/common.sdc", "constraints/functional.sdc", "constraints/gate_latency.sdc", "constraints/outputs.sdc",
       "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/common.sdc", "constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/common.sdc", "constraints/bist.sdc", "constraints/outputs.sdc"]

# MEMORIES
# The testbench's own models can plant a stuck bit for the BIST fault run.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

# BOARD DRIVERS
# The board drives every input, clocks too, like the kit's 4x buffer.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_rec_clk/pad", "u_pad_rec_valid/pad", "u_pad_rec_data_*/pad", "u_pad_spi_miso/pad",
        "u_pad_gate_out/pad", "u_pad_sts_done/pad", "u_pad_sts_err/pad"]
reason = "The board loads every output pad with 5 pF. The 16 mA pad's Liberty limit is 2.1 pF, below any board load, while its delay tables reach well beyond 5 pF."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fe_capture.wr_ptr_gray"]
reason = "Gray-coded write pointer of the sample FIFO, two flops in the clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fe_capture.fifo_data"]
reason = "Sample FIFO words, stable from the fe_clk edge that moves the Gray pointer past them, which the read side sees only through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.cmd_req_q"]
reason = "SPI command request toggle into the register file"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.cmd_write_q", "u_core.u_spi_target.cmd_addr_q", "u_core.u_spi_target.cmd_wdata_q"]
reason = "SPI command fields, held from the request toggle until the acknowledge toggle returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.ack_q"]
reason = "Register file acknowledge toggle back into the spi_sck domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.rdata_q"]
reason = "Read data, held by the register file from its acknowledge toggle on"

[[crossing]]
scheme = "reset"
from = ["u_core.u_reg_file.soft_reset_q"]
reason = "Soft reset asserts the front-end datapath reset at once and releases it through the fe_clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_target.*"]
modes = ["func"]
reason = "The SPI domain leaves reset straight from the pin, and rst_n may rise inside a frame. On the first spi_sck edge after the release only flops whose next value differs from their reset value can be upset, which in a started frame are at most the low bit of the bit counter and the shift register. The void flop, which spi_cs_n alone resets, is set by the counter at 0 inside a started frame and stops it for the rest of that frame, so the header, command and read flops, which act only from the 16th bit, keep their reset values until spi_cs_n rises. Bench run +test=resets releases rst_n inside started write and read frames, with spi_sck running or paused, in its section RST_N RELEASED INSIDE A FRAME."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Outside pin, released through a two-flop synchronizer in each domain and in the memory BIST"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "bist"]
reason = "Test mode bypasses the reset synchronizers, so rst_n reaches the flops directly. In shift mode the tester drives it in step with clk, and in bist mode only the memory BIST acts after the release, from its own synchronizer."

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "Set by the tester for each mode and held while it runs"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "fe_env"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after global placement, from fe_env to the scan_tap buffers ahead of rec_data"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches join scan chain segments on different clock trees; they pass data only while shifting"

# POWER
# The workload feeds back-to-back pulses from about 22 to 62 us of its run, and an idle chip is
# clocked for the rest. Power is counted from 30 to 55 us, well inside that stretch, where every
# bank updates and records stream out.
# Each rail is fed at its six core supply pads, at the middle of the pad strap over the pad's own
# supply pin (the grid stage lists these points in pad_feeds.txt). VSS enters the straps on the
# pads' TopMetal1 rails, since its pads have no TopMetal2 pin.
[power]
workload = "test=workload"
from_ns = 30000
to_ns = 55000
sources.VDD = [["TopMetal2", 2187.4, 402.4], ["TopMetal2", 408.4, 2187.4], ["TopMetal2", 1223.4, 2187.4],
               ["TopMetal2", 773.4, 280.4], ["TopMetal2", 1773.4, 280.4], ["TopMetal2", 280.4, 773.4]]
sources.VSS = [["TopMetal1", 2167.4, 2063.4], ["TopMetal1", 673.4, 2167.4], ["TopMetal1", 1773.4, 2167.4],
               ["TopMetal1", 1073.4, 300.4], ["TopMetal1", 2102.4, 300.4], ["TopMetal1", 300.4, 2089.4]]

# DECKS
# The kit's whole deck, its extra rules included. They run on one core each, beside the main rules.
[decks]
extra_rules = true
