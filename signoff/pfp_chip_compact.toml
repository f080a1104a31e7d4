include = "signoff/pfp_chip_compact.limits.toml"
design = "build/pfp_chip_lp/src/design.json"
patience = 4

# The compact release: the low-power release's RTL and synthesis, laid out anew in a smaller die
[files]
synth = "build/pfp_chip_compact/synth/pfp_chip.v"
def = "build/pfp_chip_compact/final/pfp_chip.def"
gds = "build/pfp_chip_compact/final/pfp_chip.gds"

# FROZEN
# The ports, pad edges and pin order of release 1.3, so that the board keeps its routing. The logic
# is not held: the scan chains are stitched anew by place, which changes the scan input of nearly
# every flop (4,707 changes in run 016), and the command takes that as changed logic. The logic is
# proved instead by equiv and rtl against the same synthesized netlist and RTL as release 1.3's.
[frozen]
start = "build/pfp_chip_lp/final/pfp_chip.def"
keep = ["ports", "pin_order"]
reason = "The compact release is a new layout of release 1.3's netlist in a smaller die with the same pads, pad edges and pin order. Its logic is not held here, since the scan chains stitched anew by place change the scan input of nearly every flop, which this check counts as changed logic; equiv and rtl prove the logic instead."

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
# The workload, its window and the corner are the limits'. Each rail is fed at its six core supply
# pads, at the middle of the pad strap over the pad's own supply pin (the grid stage lists these
# points in pad_feeds.txt). VSS enters the straps on the pads' TopMetal1 rails, since its pads have
# no TopMetal2 pin.
[power]
sources.VDD = [["TopMetal2", 2059.4, 402.4], ["TopMetal2", 402.4, 2059.4], ["TopMetal2", 1167.4, 2059.4],
               ["TopMetal2", 752.4, 280.4], ["TopMetal2", 1673.4, 280.4], ["TopMetal2", 280.4, 752.4]]
sources.VSS = [["TopMetal1", 2039.4, 1937.4], ["TopMetal1", 655.4, 2039.4], ["TopMetal1", 1673.4, 2039.4],
               ["TopMetal1", 1023.4, 300.4], ["TopMetal1", 1963.4, 300.4], ["TopMetal1", 300.4, 1963.4]]

# DECKS
# The kit's whole deck, its extra rules included. They run on one core each, beside the main rules.
[decks]
extra_rules = true
