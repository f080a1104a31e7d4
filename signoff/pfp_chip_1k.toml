include = "signoff/pfp_chip_1k.limits.toml"
design = "build/pfp_chip_1k/src/design.json"
# The detect run at gate level took over 20 minutes under the load of four sign-off runs (run 023).
patience = 6

# The long-burst derivative: release 1.3's function with every depth of 512 doubled, on the 1,024-word
# SRAMs, in a die of its own
[files]
synth = "build/pfp_chip_1k/synth/pfp_chip.v"
def = "build/pfp_chip_1k/final/pfp_chip.def"
gds = "build/pfp_chip_1k/final/pfp_chip.gds"

# FROZEN
# The ports, pad edges and pin order of release 1.3, so that a board takes either part. The outline,
# the pad positions and the logic are not held: the die is the derivative's own, and its RTL has
# wider counters, sums and addresses and other SRAMs. The logic is proved instead by equiv and rtl
# against the derivative's own synthesized netlist and RTL.
[frozen]
start = "build/pfp_chip_lp/final/pfp_chip.def"
keep = ["ports", "pin_order"]
reason = "The long-burst derivative is pin-compatible with release 1.3: the same ports, pad edges and pin order. Its die and pad positions are its own, and its logic differs by design (every depth of 512 doubled, on the 1,024-word SRAMs), so neither is held; equiv and rtl prove the logic against the derivative's own RTL."

# LAYOUT VIEWS
# The layout is drawn with the kit's own technology, cell, pad and SRAM LEFs. The ORFS platform's
# technology LEF lacks the kit's generated TopVia arrays and its wide-TopMetal2 spacing table.
# The bond pad's LEF ships only with the platform.
# The 512-word SRAM LEFs are read too, for release 1.3's DEF, which the frozen check starts from.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef",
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
# The testbench's own models can plant a stuck bit or address line for the BIST fault runs. The
# 1,024-word models are made from the 512-word ones in the derivative's copy (long/sram_models.py).
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["build/pfp_chip_1k/src/tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/pfp_chip_1k/src/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["build/pfp_chip_1k/src/tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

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
sources.VDD = [["TopMetal2", 2580.4, 423.4], ["TopMetal2", 423.4, 2580.4], ["TopMetal2", 1423.4, 2580.4],
               ["TopMetal2", 873.4, 280.4], ["TopMetal2", 2102.4, 280.4], ["TopMetal2", 280.4, 873.4]]
sources.VSS = [["TopMetal1", 2560.4, 2427.4], ["TopMetal1", 766.4, 2560.4], ["TopMetal1", 2073.4, 2560.4],
               ["TopMetal1", 1252.4, 300.4], ["TopMetal1", 2467.4, 300.4], ["TopMetal1", 300.4, 2467.4]]

# DECKS
# The kit's whole deck, its extra rules included. They run on one core each, beside the main rules.
[decks]
extra_rules = true
