`verilator_config
// the kit's models are not ours to lint
lint_off -file "*/libs.ref/*"
// register map fields stop at bit 25; the upper write bits have no register
lint_off -rule UNUSEDSIGNAL -file "*rtl/reg_file.v" -match "*'wr_data'[31:26]*"
// with MASKED_WRITES at 0 the mask ports are left unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram_*_512x32.v" -match "*wmask*"
