# CORNERS
# The pads' Liberty, from the layout platform, is added to each of the kit's corners.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PLATFORM
# The kit's cell views with the pads' added, because a layout given as DEF
# is otherwise read without the pad cells, and the flow's bridge between a
# pad cell and its bond pad, which the layout writes (flow/pad_bridge.py).
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
       "$layout/fusilier_pad_bridge.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds", "$layout/fusilier_pad_bridge.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func/fusilier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/fusilier.sdc"]

[[mode]]
name = "func150"
sdc = ["constraints/func150/fusilier.sdc"]

# PORTS
# The board drives every input through a buffer of modest strength. The
# interrupt and the forwarded clock see the same 10 pF load as the other
# outputs.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "irq"
modes = ["func", "func150"]
load_ff = 10000

[[timing.port]]
name = "dec_clk"
modes = ["func", "func150"]
load_ff = 10000

# The tester drives every input 5 to 10 ns after the rising edge of the
# 40 ns shift clock and strobes outputs 10 ns before the next one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000

# BOARD LOADS
[[timing.macro_pin]]
name = ["pad_dec_clk/pad", "pad_dec_data_0/pad", "pad_dec_data_1/pad", "pad_dec_valid/pad", "pad_spi_miso/pad", "pad_irq/pad"]
reason = "the output pads' Liberty limit of about 2 pF lies below the 10 pF board load, which their delay tables cover"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added after synthesis; in test mode the decision and interrupt pins carry the chain ends"

# CROSSINGS
# The SPI slave has no synchronizer because spi_sclk runs only inside
# frames. rst_n and spi_cs_n hold it in reset, and its release by spi_cs_n
# is timed as recovery against the first spi_sclk edge of a frame.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "func150"]
reason = "the SPI slave is held in reset by rst_n or spi_cs_n and released by spi_cs_n, which is timed against spi_sclk; no frame starts before the chip reset ends (bench assertions rst_n_length, sclk_in_reset_release, sclk_after_cs_n)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func150"]
reason = "the chip reset asserts asynchronously and is released through a two-stage synchronizer in the core_clk, adc_clk and dec_div_clk domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and rst_n is timed against core_clk from the pad (bench assertion rst_n_length)"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset_sync.stage2"]
to = ["u_core.u_spi.*"]
reason = "the chip reset, released on core_clk, clears the received SPI word and its toggle; no frame starts before it ends (assertions core_reset_length and sclk_in_spi_release of make bench-cdc)"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.kick"]
to = ["u_core.u_spi.*"]
reason = "a pulse of one core cycle, one cycle after the chip reset ends, which clears the received word and its toggle once more; a frame may have begun, but none can end in it, since a word takes 32 spi_sclk edges (assertions kick_length and sclk_in_spi_release of make bench-cdc)"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.ctrl_reg[9]"]
reason = "CTRL.CVT_RST asserts the converter-side reset asynchronously and is released through the adc_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frontend.u_control.write_gray"]
reason = "the elastic buffers' shared write pointer, in Gray code, one step per adc_clk cycle (assertion write_gray_step of make bench-cdc)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_frontend.u_capture*.buffer", "u_core.u_frontend.u_control.word_even_lap"]
reason = "elastic-buffer words and their lap bits, written together and read at the read pointer only after the synchronized write pointer has passed them (assertions buffer_read_after_sync, buffer_read_after_write and buffer_overwrite of make bench-cdc); a lap bit read in a buffer fault goes through a second register before it sets a flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.rx_toggle"]
reason = "the SPI request toggle, which moves once per complete frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.rx_word"]
reason = "the received SPI word, taken by the core only once the synchronized toggle has moved, and held for at least 32 SPI clocks (assertion rx_word_stable of make bench-cdc)"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_frame_sync.*"]
reason = "the frame signal, seen by the core through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.response"]
reason = "the response word is written in the core at least 165 ns before the first spi_sclk edge of the next frame samples it (at most 60 ns after the request's 32nd spi_sclk edge, or after spi_cs_n rises on a frame without a request, both at least 225 ns before that edge), and holds until that edge (assertion response_stable of make bench-cdc)"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points on the core supply pads, as the grid stage lists them in
# reports/supply_pads.txt
sources.VDD = [["TopMetal2", 288.0, 1249.0], ["TopMetal2", 895.5, 1952.0], ["TopMetal2", 1952.0, 1569.0],
               ["TopMetal2", 495.5, 288.0], ["TopMetal2", 1776.5, 288.0]]
sources.VSS = [["TopMetal2", 308.0, 1326.655], ["TopMetal1", 969.0, 1932.0], ["TopMetal2", 1932.0, 1646.655],
               ["TopMetal1", 568.0, 308.0], ["TopMetal1", 1851.0, 308.0]]

# RELEASE 1.1 TARGETS
# Synthesized cells (spare cells are added in the layout and are not among
# them) and power at the workload, 10% below release 1.0's 77.1 mW.
[[goal]]
figure = "synth_cells"
max = 43000

[[goal]]
figure = "power_mw"
max = 69.4
