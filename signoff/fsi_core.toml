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
from = ["rst_n", "scan_en"]
modes = ["shift"]
reason = "in test mode the reset bypasses its synchronizers, and the tester changes reset and scan enable only while the scan clock is low"

[[inserted]]
hold = { scan_en = 0 }
reason = "the flow swaps every flop for a scan flop and stitches eight chains from adc_data[7:0] to east_data[7:0] after synthesis; scan_en low gives the functional netlist"

# the partition's power is that of the chip workload
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
