/* verilator lint_off PINMISSING */
module radome_fsi (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        adc_clk,
    input  wire [11:0] adc_data,
    input  wire        adc_frame,
    input  wire        sweep_start,

    output wire [13:0] east_data,
    output wire        east_valid,
    output wire        east_clk,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    output wire        bist_done,
    output wire        bist_fail
);

    wire        clk_core_p2c;
    wire        rst_n_p2c;
    wire        test_mode_p2c;
    wire        scan_en_p2c;
    wire        adc_clk_p2c;
    wire [11:0] adc_data_p2c;
    wire        adc_frame_p2c;
    wire        sweep_start_p2c;
    wire [13:0] east_data_c2p;
    wire        east_valid_c2p;
    wire        east_clk_c2p;
    wire        spi_sclk_p2c;
    wire        spi_cs_n_p2c;
    wire        spi_mosi_p2c;
    wire        spi_miso_c2p;
    wire        irq_c2p;
    wire        bist_done_c2p;
    wire        bist_fail_c2p;

    // pad supplies are joined by the ring, so their pins stay open here

    // west side
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
    sg13g2_IOPadIn u_pad_adc_data_11 (.pad(adc_data[11]), .p2c(adc_data_p2c[11]));
    sg13g2_IOPadIn u_pad_adc_data_10 (.pad(adc_data[10]), .p2c(adc_data_p2c[10]));
    sg13g2_IOPadIn u_pad_adc_data_9 (.pad(adc_data[9]), .p2c(adc_data_p2c[9]));
    sg13g2_IOPadIn u_pad_adc_data_8 (.pad(adc_data[8]), .p2c(adc_data_p2c[8]));
    sg13g2_IOPadIn u_pad_adc_data_7 (.pad(adc_data[7]), .p2c(adc_data_p2c[7]));
    sg13g2_IOPadIn u_pad_adc_data_6 (.pad(adc_data[6]), .p2c(adc_data_p2c[6]));
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_p2c));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    sg13g2_IOPadIn u_pad_adc_data_5 (.pad(adc_data[5]), .p2c(adc_data_p2c[5]));
    sg13g2_IOPadIn u_pad_adc_data_4 (.pad(adc_data[4]), .p2c(adc_data_p2c[4]));
    sg13g2_IOPadIn u_pad_adc_data_3 (.pad(adc_data[3]), .p2c(adc_data_p2c[3]));
    sg13g2_IOPadIn u_pad_adc_data_2 (.pad(adc_data[2]), .p2c(adc_data_p2c[2]));
    sg13g2_IOPadIn u_pad_adc_data_1 (.pad(adc_data[1]), .p2c(adc_data_p2c[1]));
    sg13g2_IOPadIn u_pad_adc_data_0 (.pad(adc_data[0]), .p2c(adc_data_p2c[0]));
    sg13g2_IOPadIn u_pad_adc_frame (.pad(adc_frame), .p2c(adc_frame_p2c));
    sg13g2_IOPadIn u_pad_sweep_start (.pad(sweep_start), .p2c(sweep_start_p2c));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    // south side
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_p2c));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();

    // east side
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    sg13g2_IOPadOut30mA u_pad_east_data_0 (.c2p(east_data_c2p[0]), .pad(east_data[0]));
    sg13g2_IOPadOut30mA u_pad_east_data_1 (.c2p(east_data_c2p[1]), .pad(east_data[1]));
    sg13g2_IOPadOut30mA u_pad_east_data_2 (.c2p(east_data_c2p[2]), .pad(east_data[2]));
    sg13g2_IOPadOut30mA u_pad_east_data_3 (.c2p(east_data_c2p[3]), .pad(east_data[3]));
    sg13g2_IOPadOut30mA u_pad_east_data_4 (.c2p(east_data_c2p[4]), .pad(east_data[4]));
    sg13g2_IOPadOut30mA u_pad_east_data_5 (.c2p(east_data_c2p[5]), .pad(east_data[5]));
    sg13g2_IOPadOut30mA u_pad_east_data_6 (.c2p(east_data_c2p[6]), .pad(east_data[6]));
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    sg13g2_IOPadOut30mA u_pad_east_clk (.c2p(east_clk_c2p), .pad(east_clk));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    sg13g2_IOPadOut30mA u_pad_east_data_7 (.c2p(east_data_c2p[7]), .pad(east_data[7]));
    sg13g2_IOPadOut30mA u_pad_east_data_8 (.c2p(east_data_c2p[8]), .pad(east_data[8]));
    sg13g2_IOPadOut30mA u_pad_east_data_9 (.c2p(east_data_c2p[9]), .pad(east_data[9]));
    sg13g2_IOPadOut30mA u_pad_east_data_10 (.c2p(east_data_c2p[10]), .pad(east_data[10]));
    sg13g2_IOPadOut30mA u_pad_east_data_11 (.c2p(east_data_c2p[11]), .pad(east_data[11]));
    sg13g2_IOPadOut30mA u_pad_east_data_12 (.c2p(east_data_c2p[12]), .pad(east_data[12]));
    sg13g2_IOPadOut30mA u_pad_east_data_13 (.c2p(east_data_c2p[13]), .pad(east_data[13]));
    sg13g2_IOPadOut30mA u_pad_east_valid (.c2p(east_valid_c2p), .pad(east_valid));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();

    // north side
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_p2c));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_p2c));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_p2c));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.c2p(spi_miso_c2p), .pad(spi_miso));
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    sg13g2_IOPadOut16mA u_pad_irq (.c2p(irq_c2p), .pad(irq));
    sg13g2_IOPadOut16mA u_pad_bist_done (.c2p(bist_done_c2p), .pad(bist_done));
    sg13g2_IOPadOut16mA u_pad_bist_fail (.c2p(bist_fail_c2p), .pad(bist_fail));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    fsi_core u_core (
        .clk_core    (clk_core_p2c),
        .rst_n       (rst_n_p2c),
        .test_mode   (test_mode_p2c),
        .scan_en     (scan_en_p2c),
        .adc_clk     (adc_clk_p2c),
        .adc_data    (adc_data_p2c),
        .adc_frame   (adc_frame_p2c),
        .sweep_start (sweep_start_p2c),
        .east_data   (east_data_c2p),
        .east_valid  (east_valid_c2p),
        .east_clk    (east_clk_c2p),
        .spi_sclk    (spi_sclk_p2c),
        .spi_cs_n    (spi_cs_n_p2c),
        .spi_mosi    (spi_mosi_p2c),
        .spi_miso    (spi_miso_c2p),
        .irq         (irq_c2p),
        .bist_done   (bist_done_c2p),
        .bist_fail   (bist_fail_c2p)
    );

endmodule
