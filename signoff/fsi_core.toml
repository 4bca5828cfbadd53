include = "signoff/fsi_core.limits.toml"
design = "designs/fsi_core.json"

[files]
synth = "build/fsi_core/1_synth.v"
def = "build/fsi_core/final.def"
gds = "build/fsi_core/final.gds"

# the kit's corners; the pad views serve the chip bench that the partition is tested in
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["sdc/fsi_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/fsi_core_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/fsi_core_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# port budgets at the partition's edge: the chip's, less what the pads between
# them may add
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func", "bist"]
input_ns = [0.8, 7.1]
against = "pin"

[[timing.port]]
name = ["east_data*", "east_valid"]
modes = ["func", "bist"]
output_ns = [-1.5, 9.2]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [-0.2, 10.2]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [-0.2, 10.2]
against = "pin"

# tester budgets in shift, against scan_clk at its pin
[[timing.port]]
name = ["adc_data*", "adc_frame", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [1.0, 12.0]
against = "pin"

[[timing.port]]
name = ["east_data*", "east_valid", "east_clk", "spi_miso", "irq", "bist_done", "bist_fail"]
modes = ["shift"]
output_ns = [0.0, 12.0]
against = "pin"

# pad input and the wire across the pad ring
[[timing.port]]
name = ["east_data*", "east_valid", "east_clk", "spi_miso", "irq", "bist_done", "bist_fail"]
load_ff = 100

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# every register of fsi_core's own domains
[[crossing]]
scheme = "synchroniser"
from = ["sweep_start"]
reason = "an outside pin, asynchronous to every clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset pin, asserted at once and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset bypasses its synchronizers, and the tester changes it only while the scan clock is low"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi_cs_sync.u_stage1"]
reason = "an outside pin; the core sees the chip select only through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["spi_cs_n"]
to = ["u_spi_cs_sync.u_stage1"]
modes = ["func", "bist"]
reason = "spi_cs_n low clears the synchronizer's first stage at once; its rise releases that stage between clock edges, which the second stage absorbs as it does any change of the first"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_capture.u_fifo.wr_gray", "u_stream.u_capture.u_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_stream.u_capture.overflow_toggle", "u_spi.hold_toggle", "u_spi.fetch_req", "u_spi.fetch_ack"]
reason = "request and acknowledge toggles, each held until the other side has answered, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_stream.u_capture.u_fifo.g_entry[*].entry_data"]
to = ["u_stream.u_reader.word_data", "u_stream.u_reader.word_frame", "u_stream.u_reader.word_slot"]
reason = "FIFO words, written before the write pointer that covers them moves and read only when the synchronized pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_spi.hold_data", "u_spi.hold_addr"]
to = ["u_spi.wr_data", "u_spi.wr_addr"]
reason = "a completed write word and its address, held still from its toggle until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_spi.word_addr"]
to = ["u_spi.rd_addr"]
reason = "the read address, held from the fetch request until the core has answered"

[[crossing]]
scheme = "qualified"
from = ["u_spi.fetch_data"]
to = ["u_spi.shift"]
reason = "the fetched read word, held from the core's acknowledge until the shift register loads it at the next data field"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_stage2", "u_regs.ctrl[2]"]
to = ["u_adc_reset_sync.u_stage1", "u_adc_reset_sync.u_stage2"]
reason = "the core reset and CTRL.ADC_RESET assert the ADC domain's reset at once, and it is released through the ADC reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.u_stage2"]
to = ["u_spi.hold_data", "u_spi.hold_addr", "u_spi.hold_toggle"]
modes = ["func", "bist"]
reason = "the core reset clears the SPI write holding registers; while it is released the SPI domain is still held in reset by spi_ready, so no write reaches them and they keep their reset value whichever SPI clock edge the release meets"

[[crossing]]
scheme = "other"
from = ["spi_ready"]
modes = ["func", "bist"]
reason = "spi_ready joins spi_cs_n in the SPI domain's asynchronous reset; spi_cs_n low clears the first stage of its synchronizer, so it rises only at a core edge that follows one at which spi_cs_n was still high, and releases that reset at most one core cycle after spi_cs_n falls, while the SPI clock is idle ahead of the frame's first edge 15 ns after the fall; it falls only with the core reset"

[[inserted]]
hold = { scan_en = 0 }
reason = "the flow swaps every flop for a scan flop and stitches eight chains from adc_data[7:0] to east_data[7:0] after synthesis; scan_en low gives the functional netlist"

# the partition's power is that of the chip workload
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
