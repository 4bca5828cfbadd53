# rtl/fsi_core.v: only the core reset clears the chip select's synchronizer, as in release 2.0
/sync_clear u_spi_cs_sync (/,/);/s/\.clear_n (rst_n_spi_cs),/.clear_n (rst_n_core),/
