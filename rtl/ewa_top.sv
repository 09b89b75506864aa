module ewa_top
  import ewa_pkg::*;
(
  input  wire  [7:0]  lnk_clk,
  input  wire  [31:0] lnk_data,

  input  wire         out_clk,
  output wire         out_clk_fwd,
  output wire  [31:0] out_data,

  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,

  input  wire         sys_clk,
  input  wire         rf_ref,
  input  wire         rst_n,
  input  wire         time_sync,

  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  // pad side of the input pads, kept apart from the ports because the pad pin is inout
  wire [7:0]  lnk_clk_pin;
  wire [31:0] lnk_data_pin;
  wire        out_clk_pin;
  wire        spi_sck_pin;
  wire        spi_cs_n_pin;
  wire        spi_mosi_pin;
  wire        sys_clk_pin;
  wire        rf_ref_pin;
  wire        rst_n_pin;
  wire        time_sync_pin;
  wire        scan_en_pin;
  wire        scan_mode_pin;
  wire [3:0]  scan_in_pin;

  assign lnk_clk_pin = lnk_clk;
  assign lnk_data_pin = lnk_data;
  assign out_clk_pin = out_clk;
  assign spi_sck_pin = spi_sck;
  assign spi_cs_n_pin = spi_cs_n;
  assign spi_mosi_pin = spi_mosi;
  assign sys_clk_pin = sys_clk;
  assign rf_ref_pin = rf_ref;
  assign rst_n_pin = rst_n;
  assign time_sync_pin = time_sync;
  assign scan_en_pin = scan_en;
  assign scan_mode_pin = scan_mode;
  assign scan_in_pin = scan_in;

  // core side of the pads
  logic [7:0]  lnk_clk_pad;
  logic [31:0] lnk_data_core;
  logic        out_clk_pad;
  logic        out_clk_fwd_core;
  logic [31:0] out_data_core;
  logic        spi_sck_pad;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        sys_clk_core;
  logic        rf_ref_pad;
  logic        rst_n_core;
  logic        time_sync_core;
  logic        scan_en_core;
  logic        scan_mode_core;
  logic [3:0]  scan_in_core;
  logic [3:0]  scan_out_core;

  // north pads
  sg13g2_IOPadIn u_pad_sys_clk (
    .pad(sys_clk_pin),
    .p2c(sys_clk_core)
  );

  sg13g2_IOPadIn u_pad_rf_ref (
    .pad(rf_ref_pin),
    .p2c(rf_ref_pad)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n_pin),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_time_sync (
    .pad(time_sync_pin),
    .p2c(time_sync_core)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck_pin),
    .p2c(spi_sck_pad)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n_pin),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi_pin),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en_pin),
    .p2c(scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_mode (
    .pad(scan_mode_pin),
    .p2c(scan_mode_core)
  );

  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in_pin[0]),
    .p2c(scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in_pin[1]),
    .p2c(scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in_pin[2]),
    .p2c(scan_in_core[2])
  );

  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in_pin[3]),
    .p2c(scan_in_core[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  // link pads, west and south
  sg13g2_IOPadIn u_pad_lnk_clk_0 (
    .pad(lnk_clk_pin[0]),
    .p2c(lnk_clk_pad[0])
  );

  sg13g2_IOPadIn u_pad_lnk_data_0 (
    .pad(lnk_data_pin[0]),
    .p2c(lnk_data_core[0])
  );

  sg13g2_IOPadIn u_pad_lnk_data_1 (
    .pad(lnk_data_pin[1]),
    .p2c(lnk_data_core[1])
  );

  sg13g2_IOPadIn u_pad_lnk_data_2 (
    .pad(lnk_data_pin[2]),
    .p2c(lnk_data_core[2])
  );

  sg13g2_IOPadIn u_pad_lnk_data_3 (
    .pad(lnk_data_pin[3]),
    .p2c(lnk_data_core[3])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_1 (
    .pad(lnk_clk_pin[1]),
    .p2c(lnk_clk_pad[1])
  );

  sg13g2_IOPadIn u_pad_lnk_data_4 (
    .pad(lnk_data_pin[4]),
    .p2c(lnk_data_core[4])
  );

  sg13g2_IOPadIn u_pad_lnk_data_5 (
    .pad(lnk_data_pin[5]),
    .p2c(lnk_data_core[5])
  );

  sg13g2_IOPadIn u_pad_lnk_data_6 (
    .pad(lnk_data_pin[6]),
    .p2c(lnk_data_core[6])
  );

  sg13g2_IOPadIn u_pad_lnk_data_7 (
    .pad(lnk_data_pin[7]),
    .p2c(lnk_data_core[7])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_2 (
    .pad(lnk_clk_pin[2]),
    .p2c(lnk_clk_pad[2])
  );

  sg13g2_IOPadIn u_pad_lnk_data_8 (
    .pad(lnk_data_pin[8]),
    .p2c(lnk_data_core[8])
  );

  sg13g2_IOPadIn u_pad_lnk_data_9 (
    .pad(lnk_data_pin[9]),
    .p2c(lnk_data_core[9])
  );

  sg13g2_IOPadIn u_pad_lnk_data_10 (
    .pad(lnk_data_pin[10]),
    .p2c(lnk_data_core[10])
  );

  sg13g2_IOPadIn u_pad_lnk_data_11 (
    .pad(lnk_data_pin[11]),
    .p2c(lnk_data_core[11])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_3 (
    .pad(lnk_clk_pin[3]),
    .p2c(lnk_clk_pad[3])
  );

  sg13g2_IOPadIn u_pad_lnk_data_12 (
    .pad(lnk_data_pin[12]),
    .p2c(lnk_data_core[12])
  );

  sg13g2_IOPadIn u_pad_lnk_data_13 (
    .pad(lnk_data_pin[13]),
    .p2c(lnk_data_core[13])
  );

  sg13g2_IOPadIn u_pad_lnk_data_14 (
    .pad(lnk_data_pin[14]),
    .p2c(lnk_data_core[14])
  );

  sg13g2_IOPadIn u_pad_lnk_data_15 (
    .pad(lnk_data_pin[15]),
    .p2c(lnk_data_core[15])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_4 (
    .pad(lnk_clk_pin[4]),
    .p2c(lnk_clk_pad[4])
  );

  sg13g2_IOPadIn u_pad_lnk_data_16 (
    .pad(lnk_data_pin[16]),
    .p2c(lnk_data_core[16])
  );

  sg13g2_IOPadIn u_pad_lnk_data_17 (
    .pad(lnk_data_pin[17]),
    .p2c(lnk_data_core[17])
  );

  sg13g2_IOPadIn u_pad_lnk_data_18 (
    .pad(lnk_data_pin[18]),
    .p2c(lnk_data_core[18])
  );

  sg13g2_IOPadIn u_pad_lnk_data_19 (
    .pad(lnk_data_pin[19]),
    .p2c(lnk_data_core[19])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_5 (
    .pad(lnk_clk_pin[5]),
    .p2c(lnk_clk_pad[5])
  );

  sg13g2_IOPadIn u_pad_lnk_data_20 (
    .pad(lnk_data_pin[20]),
    .p2c(lnk_data_core[20])
  );

  sg13g2_IOPadIn u_pad_lnk_data_21 (
    .pad(lnk_data_pin[21]),
    .p2c(lnk_data_core[21])
  );

  sg13g2_IOPadIn u_pad_lnk_data_22 (
    .pad(lnk_data_pin[22]),
    .p2c(lnk_data_core[22])
  );

  sg13g2_IOPadIn u_pad_lnk_data_23 (
    .pad(lnk_data_pin[23]),
    .p2c(lnk_data_core[23])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_6 (
    .pad(lnk_clk_pin[6]),
    .p2c(lnk_clk_pad[6])
  );

  sg13g2_IOPadIn u_pad_lnk_data_24 (
    .pad(lnk_data_pin[24]),
    .p2c(lnk_data_core[24])
  );

  sg13g2_IOPadIn u_pad_lnk_data_25 (
    .pad(lnk_data_pin[25]),
    .p2c(lnk_data_core[25])
  );

  sg13g2_IOPadIn u_pad_lnk_data_26 (
    .pad(lnk_data_pin[26]),
    .p2c(lnk_data_core[26])
  );

  sg13g2_IOPadIn u_pad_lnk_data_27 (
    .pad(lnk_data_pin[27]),
    .p2c(lnk_data_core[27])
  );

  sg13g2_IOPadIn u_pad_lnk_clk_7 (
    .pad(lnk_clk_pin[7]),
    .p2c(lnk_clk_pad[7])
  );

  sg13g2_IOPadIn u_pad_lnk_data_28 (
    .pad(lnk_data_pin[28]),
    .p2c(lnk_data_core[28])
  );

  sg13g2_IOPadIn u_pad_lnk_data_29 (
    .pad(lnk_data_pin[29]),
    .p2c(lnk_data_core[29])
  );

  sg13g2_IOPadIn u_pad_lnk_data_30 (
    .pad(lnk_data_pin[30]),
    .p2c(lnk_data_core[30])
  );

  sg13g2_IOPadIn u_pad_lnk_data_31 (
    .pad(lnk_data_pin[31]),
    .p2c(lnk_data_core[31])
  );

  // east pads
  sg13g2_IOPadIn u_pad_out_clk (
    .pad(out_clk_pin),
    .p2c(out_clk_pad)
  );

  sg13g2_IOPadOut30mA u_pad_out_clk_fwd (
    .pad(out_clk_fwd),
    .c2p(out_clk_fwd_core)
  );

  sg13g2_IOPadOut30mA u_pad_out_data_0 (
    .pad(out_data[0]),
    .c2p(out_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_1 (
    .pad(out_data[1]),
    .c2p(out_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_2 (
    .pad(out_data[2]),
    .c2p(out_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_3 (
    .pad(out_data[3]),
    .c2p(out_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_4 (
    .pad(out_data[4]),
    .c2p(out_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_5 (
    .pad(out_data[5]),
    .c2p(out_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_6 (
    .pad(out_data[6]),
    .c2p(out_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_7 (
    .pad(out_data[7]),
    .c2p(out_data_core[7])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_8 (
    .pad(out_data[8]),
    .c2p(out_data_core[8])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_9 (
    .pad(out_data[9]),
    .c2p(out_data_core[9])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_10 (
    .pad(out_data[10]),
    .c2p(out_data_core[10])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_11 (
    .pad(out_data[11]),
    .c2p(out_data_core[11])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_12 (
    .pad(out_data[12]),
    .c2p(out_data_core[12])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_13 (
    .pad(out_data[13]),
    .c2p(out_data_core[13])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_14 (
    .pad(out_data[14]),
    .c2p(out_data_core[14])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_15 (
    .pad(out_data[15]),
    .c2p(out_data_core[15])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_16 (
    .pad(out_data[16]),
    .c2p(out_data_core[16])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_17 (
    .pad(out_data[17]),
    .c2p(out_data_core[17])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_18 (
    .pad(out_data[18]),
    .c2p(out_data_core[18])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_19 (
    .pad(out_data[19]),
    .c2p(out_data_core[19])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_20 (
    .pad(out_data[20]),
    .c2p(out_data_core[20])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_21 (
    .pad(out_data[21]),
    .c2p(out_data_core[21])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_22 (
    .pad(out_data[22]),
    .c2p(out_data_core[22])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_23 (
    .pad(out_data[23]),
    .c2p(out_data_core[23])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_24 (
    .pad(out_data[24]),
    .c2p(out_data_core[24])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_25 (
    .pad(out_data[25]),
    .c2p(out_data_core[25])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_26 (
    .pad(out_data[26]),
    .c2p(out_data_core[26])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_27 (
    .pad(out_data[27]),
    .c2p(out_data_core[27])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_28 (
    .pad(out_data[28]),
    .c2p(out_data_core[28])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_29 (
    .pad(out_data[29]),
    .c2p(out_data_core[29])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_30 (
    .pad(out_data[30]),
    .c2p(out_data_core[30])
  );

  sg13g2_IOPadOut30mA u_pad_out_data_31 (
    .pad(out_data[31]),
    .c2p(out_data_core[31])
  );

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  // clock roots, sys_clk in scan shift
  logic [7:0] lnk_clk_root;
  logic       rf_ref_root;
  logic       out_clk_root;
  logic       spi_sck_root;

  clock_mux u_lnk_clk_mux_0 (
    .clk_func(lnk_clk_pad[0]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[0])
  );

  clock_mux u_lnk_clk_mux_1 (
    .clk_func(lnk_clk_pad[1]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[1])
  );

  clock_mux u_lnk_clk_mux_2 (
    .clk_func(lnk_clk_pad[2]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[2])
  );

  clock_mux u_lnk_clk_mux_3 (
    .clk_func(lnk_clk_pad[3]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[3])
  );

  clock_mux u_lnk_clk_mux_4 (
    .clk_func(lnk_clk_pad[4]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[4])
  );

  clock_mux u_lnk_clk_mux_5 (
    .clk_func(lnk_clk_pad[5]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[5])
  );

  clock_mux u_lnk_clk_mux_6 (
    .clk_func(lnk_clk_pad[6]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[6])
  );

  clock_mux u_lnk_clk_mux_7 (
    .clk_func(lnk_clk_pad[7]),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(lnk_clk_root[7])
  );

  clock_mux u_rf_ref_mux (
    .clk_func(rf_ref_pad),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(rf_ref_root)
  );

  clock_mux u_out_clk_mux (
    .clk_func(out_clk_pad),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(out_clk_root)
  );

  clock_mux u_spi_sck_mux (
    .clk_func(spi_sck_pad),
    .clk_test(sys_clk_core),
    .sel(scan_mode_core),
    .clk_out(spi_sck_root)
  );

  // forwarded clock, falling edge of out_clk centres the data
  clock_inv u_out_clk_fwd_inv (
    .clk_in(out_clk_root),
    .clk_out(out_clk_fwd_core)
  );

  // resets
  logic [9:0] cfg_soft_reset;
  logic       sys_rst_n;
  logic       data_rst_n;
  logic [3:0] part_rst_n;
  logic [7:0] lnk_rst_n;
  logic       out_rst_n;
  logic       rf_rst_n;

  reset_ctrl u_reset_ctrl (
    .rst_n(rst_n_core),
    .scan_mode(scan_mode_core),
    .sys_clk(sys_clk_core),
    .lnk_clk(lnk_clk_root),
    .out_clk(out_clk_root),
    .rf_clk(rf_ref_root),
    .soft_reset(cfg_soft_reset),
    .sys_rst_n(sys_rst_n),
    .data_rst_n(data_rst_n),
    .part_rst_n(part_rst_n),
    .lnk_rst_n(lnk_rst_n),
    .out_rst_n(out_rst_n),
    .rf_rst_n(rf_rst_n)
  );

  // register map settings
  logic [6:0]  cfg_close_age;
  logic        cfg_gate_enable;
  logic [7:0]  cfg_idle_hold;
  logic [7:0]  cfg_link_enable;
  logic [23:0] cfg_rate_nominal;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [23:0] cfg_phase_offset;

  // event clock gates follow their enables unless scan or CONTROL[0] low opens them
  logic        gate_test_enable;

  assign gate_test_enable = scan_mode_core || !cfg_gate_enable;

  // link receivers
  logic [7:0]       rx_valid;
  logic [7:0][31:0] rx_data;
  logic [7:0]       rx_eof;
  logic [7:0]       rx_crc_ok;
  logic [7:0]       link_locked;
  logic [7:0]       link_crc_error;
  logic [7:0]       link_frame;
  logic [3:0]       part_ready;

  link_rx u_link_rx0 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[0]),
    .lnk_rst_n(lnk_rst_n[0]),
    .lnk_data(lnk_data_core[3:0]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[0]),
    .sts_ready(part_ready[0]),
    .rx_valid(rx_valid[0]),
    .rx_data(rx_data[0]),
    .rx_eof(rx_eof[0]),
    .rx_crc_ok(rx_crc_ok[0]),
    .sts_locked(link_locked[0]),
    .sts_crc_error(link_crc_error[0]),
    .sts_frame(link_frame[0])
  );

  link_rx u_link_rx1 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[1]),
    .lnk_rst_n(lnk_rst_n[1]),
    .lnk_data(lnk_data_core[7:4]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[1]),
    .sts_ready(part_ready[0]),
    .rx_valid(rx_valid[1]),
    .rx_data(rx_data[1]),
    .rx_eof(rx_eof[1]),
    .rx_crc_ok(rx_crc_ok[1]),
    .sts_locked(link_locked[1]),
    .sts_crc_error(link_crc_error[1]),
    .sts_frame(link_frame[1])
  );

  link_rx u_link_rx2 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[2]),
    .lnk_rst_n(lnk_rst_n[2]),
    .lnk_data(lnk_data_core[11:8]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[2]),
    .sts_ready(part_ready[1]),
    .rx_valid(rx_valid[2]),
    .rx_data(rx_data[2]),
    .rx_eof(rx_eof[2]),
    .rx_crc_ok(rx_crc_ok[2]),
    .sts_locked(link_locked[2]),
    .sts_crc_error(link_crc_error[2]),
    .sts_frame(link_frame[2])
  );

  link_rx u_link_rx3 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[3]),
    .lnk_rst_n(lnk_rst_n[3]),
    .lnk_data(lnk_data_core[15:12]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[3]),
    .sts_ready(part_ready[1]),
    .rx_valid(rx_valid[3]),
    .rx_data(rx_data[3]),
    .rx_eof(rx_eof[3]),
    .rx_crc_ok(rx_crc_ok[3]),
    .sts_locked(link_locked[3]),
    .sts_crc_error(link_crc_error[3]),
    .sts_frame(link_frame[3])
  );

  link_rx u_link_rx4 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[4]),
    .lnk_rst_n(lnk_rst_n[4]),
    .lnk_data(lnk_data_core[19:16]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[4]),
    .sts_ready(part_ready[2]),
    .rx_valid(rx_valid[4]),
    .rx_data(rx_data[4]),
    .rx_eof(rx_eof[4]),
    .rx_crc_ok(rx_crc_ok[4]),
    .sts_locked(link_locked[4]),
    .sts_crc_error(link_crc_error[4]),
    .sts_frame(link_frame[4])
  );

  link_rx u_link_rx5 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[5]),
    .lnk_rst_n(lnk_rst_n[5]),
    .lnk_data(lnk_data_core[23:20]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[5]),
    .sts_ready(part_ready[2]),
    .rx_valid(rx_valid[5]),
    .rx_data(rx_data[5]),
    .rx_eof(rx_eof[5]),
    .rx_crc_ok(rx_crc_ok[5]),
    .sts_locked(link_locked[5]),
    .sts_crc_error(link_crc_error[5]),
    .sts_frame(link_frame[5])
  );

  link_rx u_link_rx6 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[6]),
    .lnk_rst_n(lnk_rst_n[6]),
    .lnk_data(lnk_data_core[27:24]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[6]),
    .sts_ready(part_ready[3]),
    .rx_valid(rx_valid[6]),
    .rx_data(rx_data[6]),
    .rx_eof(rx_eof[6]),
    .rx_crc_ok(rx_crc_ok[6]),
    .sts_locked(link_locked[6]),
    .sts_crc_error(link_crc_error[6]),
    .sts_frame(link_frame[6])
  );

  link_rx u_link_rx7 (
    .scan_mode(scan_mode_core),
    .lnk_clk(lnk_clk_root[7]),
    .lnk_rst_n(lnk_rst_n[7]),
    .lnk_data(lnk_data_core[31:28]),
    .sys_clk(sys_clk_core),
    .sys_rst_n(data_rst_n),
    .cfg_enable(cfg_link_enable[7]),
    .sts_ready(part_ready[3]),
    .rx_valid(rx_valid[7]),
    .rx_data(rx_data[7]),
    .rx_eof(rx_eof[7]),
    .rx_crc_ok(rx_crc_ok[7]),
    .sts_locked(link_locked[7]),
    .sts_crc_error(link_crc_error[7]),
    .sts_frame(link_frame[7])
  );

  // tracking loop and mapping broadcast
  logic [TIME_BITS-1:0]  time_now;
  logic [PHASE_BITS-1:0] nco_phase;
  logic [RATE_BITS-1:0]  rate;
  logic [RATE_BITS-1:0]  frequency;
  logic                  error_valid;
  logic [23:0]           phase_error;
  logic                  loop_locked;
  logic                  map_strobe;
  logic [PHASE_BITS-1:0] map_phase;
  logic [TIME_BITS-1:0]  map_time;
  logic [RATE_BITS-1:0]  map_rate;

  time_counter u_time_counter (
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .time_sync(time_sync_core),
    .time_now(time_now)
  );

  phase_detector u_phase_detector (
    .rf_clk(rf_ref_root),
    .rf_rst_n(rf_rst_n),
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .test_enable(gate_test_enable),
    .nco_fraction(nco_phase[FRACTION_BITS-1:0]),
    .cfg_phase_offset(cfg_phase_offset),
    .error_valid(error_valid),
    .phase_error(phase_error)
  );

  loop_filter u_loop_filter (
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .test_enable(gate_test_enable),
    .error_valid(error_valid),
    .phase_error(phase_error),
    .cfg_rate_nominal(cfg_rate_nominal),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .rate(rate),
    .frequency(frequency),
    .locked(loop_locked)
  );

  nco u_nco (
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .rate(rate),
    .phase(nco_phase)
  );

  map_broadcast u_map_broadcast (
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .test_enable(gate_test_enable),
    .nco_phase(nco_phase),
    .time_now(time_now),
    .rate(frequency),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate)
  );

  // partitions
  logic [3:0]                     ann_valid;
  logic [3:0][BUCKET_BITS-1:0]    ann_bucket;
  logic [3:0][3:0]                ann_count;
  logic [3:0][2:0]                ann_flags;
  logic [3:0][BUCKET_BITS-1:0]    closed_bucket;
  logic [3:0]                     grant;
  logic [3:0]                     grant_drop;
  logic [3:0]                     hit_valid;
  logic [3:0][MERGE_HIT_BITS-1:0] hit_data;
  logic [3:0]                     part_late;
  logic [3:0]                     part_early;
  logic [3:0]                     part_overflow;
  logic [3:0]                     part_frame_drop;
  logic [3:0][1:0]                part_scan_out;

  ewa_part u_part0 (
    .sys_clk(sys_clk_core),
    .rst_n(part_rst_n[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_eof(rx_eof[0]),
    .rx0_crc_ok(rx_crc_ok[0]),
    .rx0_data(rx_data[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_eof(rx_eof[1]),
    .rx1_crc_ok(rx_crc_ok[1]),
    .rx1_data(rx_data[1]),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate),
    .mrg_ann_valid(ann_valid[0]),
    .mrg_ann_bucket(ann_bucket[0]),
    .mrg_ann_count(ann_count[0]),
    .mrg_ann_flags(ann_flags[0]),
    .mrg_closed_bucket(closed_bucket[0]),
    .mrg_grant(grant[0]),
    .mrg_grant_drop(grant_drop[0]),
    .mrg_hit_valid(hit_valid[0]),
    .mrg_hit_data(hit_data[0]),
    .cfg_close_age(cfg_close_age),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_idle_hold(cfg_idle_hold),
    .sts_ready(part_ready[0]),
    .sts_late(part_late[0]),
    .sts_early(part_early[0]),
    .sts_overflow(part_overflow[0]),
    .sts_frame_drop(part_frame_drop[0]),
    .scan_en(scan_en_core),
    .scan_mode(scan_mode_core),
    .scan_in({1'b0, scan_in_core[0]}),
    .scan_out(part_scan_out[0])
  );

  ewa_part u_part1 (
    .sys_clk(sys_clk_core),
    .rst_n(part_rst_n[1]),
    .rx0_valid(rx_valid[2]),
    .rx0_eof(rx_eof[2]),
    .rx0_crc_ok(rx_crc_ok[2]),
    .rx0_data(rx_data[2]),
    .rx1_valid(rx_valid[3]),
    .rx1_eof(rx_eof[3]),
    .rx1_crc_ok(rx_crc_ok[3]),
    .rx1_data(rx_data[3]),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate),
    .mrg_ann_valid(ann_valid[1]),
    .mrg_ann_bucket(ann_bucket[1]),
    .mrg_ann_count(ann_count[1]),
    .mrg_ann_flags(ann_flags[1]),
    .mrg_closed_bucket(closed_bucket[1]),
    .mrg_grant(grant[1]),
    .mrg_grant_drop(grant_drop[1]),
    .mrg_hit_valid(hit_valid[1]),
    .mrg_hit_data(hit_data[1]),
    .cfg_close_age(cfg_close_age),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_idle_hold(cfg_idle_hold),
    .sts_ready(part_ready[1]),
    .sts_late(part_late[1]),
    .sts_early(part_early[1]),
    .sts_overflow(part_overflow[1]),
    .sts_frame_drop(part_frame_drop[1]),
    .scan_en(scan_en_core),
    .scan_mode(scan_mode_core),
    .scan_in({1'b0, scan_in_core[1]}),
    .scan_out(part_scan_out[1])
  );

  ewa_part u_part2 (
    .sys_clk(sys_clk_core),
    .rst_n(part_rst_n[2]),
    .rx0_valid(rx_valid[4]),
    .rx0_eof(rx_eof[4]),
    .rx0_crc_ok(rx_crc_ok[4]),
    .rx0_data(rx_data[4]),
    .rx1_valid(rx_valid[5]),
    .rx1_eof(rx_eof[5]),
    .rx1_crc_ok(rx_crc_ok[5]),
    .rx1_data(rx_data[5]),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate),
    .mrg_ann_valid(ann_valid[2]),
    .mrg_ann_bucket(ann_bucket[2]),
    .mrg_ann_count(ann_count[2]),
    .mrg_ann_flags(ann_flags[2]),
    .mrg_closed_bucket(closed_bucket[2]),
    .mrg_grant(grant[2]),
    .mrg_grant_drop(grant_drop[2]),
    .mrg_hit_valid(hit_valid[2]),
    .mrg_hit_data(hit_data[2]),
    .cfg_close_age(cfg_close_age),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_idle_hold(cfg_idle_hold),
    .sts_ready(part_ready[2]),
    .sts_late(part_late[2]),
    .sts_early(part_early[2]),
    .sts_overflow(part_overflow[2]),
    .sts_frame_drop(part_frame_drop[2]),
    .scan_en(scan_en_core),
    .scan_mode(scan_mode_core),
    .scan_in({1'b0, scan_in_core[2]}),
    .scan_out(part_scan_out[2])
  );

  ewa_part u_part3 (
    .sys_clk(sys_clk_core),
    .rst_n(part_rst_n[3]),
    .rx0_valid(rx_valid[6]),
    .rx0_eof(rx_eof[6]),
    .rx0_crc_ok(rx_crc_ok[6]),
    .rx0_data(rx_data[6]),
    .rx1_valid(rx_valid[7]),
    .rx1_eof(rx_eof[7]),
    .rx1_crc_ok(rx_crc_ok[7]),
    .rx1_data(rx_data[7]),
    .map_strobe(map_strobe),
    .map_phase(map_phase),
    .map_time(map_time),
    .map_rate(map_rate),
    .mrg_ann_valid(ann_valid[3]),
    .mrg_ann_bucket(ann_bucket[3]),
    .mrg_ann_count(ann_count[3]),
    .mrg_ann_flags(ann_flags[3]),
    .mrg_closed_bucket(closed_bucket[3]),
    .mrg_grant(grant[3]),
    .mrg_grant_drop(grant_drop[3]),
    .mrg_hit_valid(hit_valid[3]),
    .mrg_hit_data(hit_data[3]),
    .cfg_close_age(cfg_close_age),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_idle_hold(cfg_idle_hold),
    .sts_ready(part_ready[3]),
    .sts_late(part_late[3]),
    .sts_early(part_early[3]),
    .sts_overflow(part_overflow[3]),
    .sts_frame_drop(part_frame_drop[3]),
    .scan_en(scan_en_core),
    .scan_mode(scan_mode_core),
    .scan_in({1'b0, scan_in_core[3]}),
    .scan_out(part_scan_out[3])
  );

  // merge datapath clock gates, opened by an always-on monitor
  logic merge_activity;
  logic merge_gate_enable;
  logic merge_gate_open;
  logic merge_clk;
  logic buffer_clk;
  logic framer_clk;
  logic arbiter_busy;
  logic buffer_busy;
  logic framer_busy;

  assign merge_gate_open = merge_gate_enable || gate_test_enable;

  merge_activity_monitor u_merge_activity_monitor (
    .clk(sys_clk_core),
    .rst_n(data_rst_n),
    .test_enable(gate_test_enable),
    .idle_hold(cfg_idle_hold),
    .activity(merge_activity),
    .enable(merge_gate_enable)
  );

  clock_gate u_gate_merge (
    .clk(sys_clk_core),
    .enable(merge_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk(merge_clk)
  );

  clock_gate u_gate_buffer (
    .clk(sys_clk_core),
    .enable(merge_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk(buffer_clk)
  );

  clock_gate u_gate_framer (
    .clk(sys_clk_core),
    .enable(merge_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk(framer_clk)
  );

  // merge into the bucket buffer
  logic                           buf_wr_valid;
  logic [10:0]                    buf_wr_addr;
  logic [31:0]                    buf_wr_data;
  logic                           buf_rd_request;
  logic [10:0]                    buf_rd_addr;
  logic                           buf_rd_accept;
  logic                           buf_rd_valid;
  logic [31:0]                    buf_rd_data;
  logic                           buf_freed;
  logic                           bnd_push_first;
  logic [BOUNDARY_BITS-1:0]       bnd_push_first_entry;
  logic                           bnd_push_second;
  logic [BOUNDARY_BITS-1:0]       bnd_push_second_entry;
  logic [BOUNDARY_COUNT_BITS-1:0] bnd_free_entries;
  logic                           bnd_pop;
  logic                           bnd_valid;
  logic [BOUNDARY_BITS-1:0]       bnd_entry;
  logic                           merge_hit;
  logic                           merge_busy;
  logic                           merge_drop;
  logic [3:0]                     merge_drop_hits;

  merge_arbiter u_merge_arbiter (
    .sys_clk(sys_clk_core),
    .gated_clk(merge_clk),
    .gate_open(merge_gate_open),
    .test_enable(gate_test_enable),
    .rst_n(data_rst_n),
    .map_strobe(map_strobe),
    .map_bucket(map_phase[PHASE_BITS-1:FRACTION_BITS]),
    .cfg_close_age(cfg_close_age),
    .mrg_ann_valid(ann_valid),
    .mrg_ann_bucket(ann_bucket),
    .mrg_ann_count(ann_count),
    .mrg_ann_flags(ann_flags),
    .mrg_closed_bucket(closed_bucket),
    .mrg_grant(grant),
    .mrg_grant_drop(grant_drop),
    .mrg_hit_valid(hit_valid),
    .mrg_hit_data(hit_data),
    .buf_wr_valid(buf_wr_valid),
    .buf_wr_addr(buf_wr_addr),
    .buf_wr_data(buf_wr_data),
    .buf_freed(buf_freed),
    .bnd_push_first(bnd_push_first),
    .bnd_push_first_entry(bnd_push_first_entry),
    .bnd_push_second(bnd_push_second),
    .bnd_push_second_entry(bnd_push_second_entry),
    .bnd_free_entries(bnd_free_entries),
    .sts_merge_hit(merge_hit),
    .sts_merge_busy(merge_busy),
    .sts_drop(merge_drop),
    .sts_drop_hits(merge_drop_hits),
    .busy(arbiter_busy)
  );

  boundary_fifo u_boundary_fifo (
    .sys_clk(merge_clk),
    .rst_n(data_rst_n),
    .push_first(bnd_push_first),
    .push_first_entry(bnd_push_first_entry),
    .push_second(bnd_push_second),
    .push_second_entry(bnd_push_second_entry),
    .free_entries(bnd_free_entries),
    .pop(bnd_pop),
    .head_valid(bnd_valid),
    .head_entry(bnd_entry)
  );

  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][31:0] bank_din;
  logic [3:0][31:0] bank_dout;

  bucket_buffer u_bucket_buffer (
    .sys_clk(buffer_clk),
    .rst_n(data_rst_n),
    .wr_valid(buf_wr_valid),
    .wr_addr(buf_wr_addr),
    .wr_data(buf_wr_data),
    .rd_request(buf_rd_request),
    .rd_addr(buf_rd_addr),
    .rd_accept(buf_rd_accept),
    .rd_valid(buf_rd_valid),
    .rd_data(buf_rd_data),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_din(bank_din),
    .bank_dout(bank_dout),
    .busy(buffer_busy)
  );

  sram_1p_512x32 u_bucket0 (
    .clk(buffer_clk),
    .select(bank_men[0]),
    .write_enable(bank_wen[0]),
    .read_enable(bank_ren[0]),
    .address(bank_addr[0]),
    .write_data(bank_din[0]),
    .read_data(bank_dout[0])
  );

  sram_1p_512x32 u_bucket1 (
    .clk(buffer_clk),
    .select(bank_men[1]),
    .write_enable(bank_wen[1]),
    .read_enable(bank_ren[1]),
    .address(bank_addr[1]),
    .write_data(bank_din[1]),
    .read_data(bank_dout[1])
  );

  sram_1p_512x32 u_bucket2 (
    .clk(buffer_clk),
    .select(bank_men[2]),
    .write_enable(bank_wen[2]),
    .read_enable(bank_ren[2]),
    .address(bank_addr[2]),
    .write_data(bank_din[2]),
    .read_data(bank_dout[2])
  );

  sram_1p_512x32 u_bucket3 (
    .clk(buffer_clk),
    .select(bank_men[3]),
    .write_enable(bank_wen[3]),
    .read_enable(bank_ren[3]),
    .address(bank_addr[3]),
    .write_data(bank_din[3]),
    .read_data(bank_dout[3])
  );

  // output framing and the crossing into out_clk
  logic        out_wr_push;
  logic [31:0] out_wr_data;
  logic        out_wr_full;
  logic        out_wr_ready;
  logic        out_rd_pop;
  logic        out_rd_valid;
  logic [31:0] out_rd_data;
  logic        out_rd_ready;

  framer u_framer (
    .sys_clk(framer_clk),
    .rst_n(data_rst_n),
    .bnd_valid(bnd_valid),
    .bnd_entry(bnd_entry),
    .bnd_pop(bnd_pop),
    .buf_written(buf_wr_valid),
    .buf_rd_request(buf_rd_request),
    .buf_rd_addr(buf_rd_addr),
    .buf_rd_accept(buf_rd_accept),
    .buf_rd_data(buf_rd_data),
    .buf_freed(buf_freed),
    .out_reset(!out_wr_ready),
    .out_full(out_wr_full),
    .out_write(out_wr_push),
    .out_data(out_wr_data),
    .busy(framer_busy)
  );

  // an out_clk reset opens the gate so that the framer sees it and sends a marker next
  assign merge_activity = arbiter_busy || buffer_busy || bnd_valid || framer_busy || !out_wr_ready;

  async_fifo #(
    .WIDTH(32),
    .ADDR_BITS(4)
  ) u_out_fifo (
    .scan_mode(scan_mode_core),
    .wr_clk(sys_clk_core),
    .wr_rst_n(data_rst_n),
    .wr_push(out_wr_push),
    .wr_data(out_wr_data),
    .wr_full(out_wr_full),
    .wr_ready(out_wr_ready),
    .rd_clk(out_clk_root),
    .rd_rst_n(out_rst_n),
    .rd_pop(out_rd_pop),
    .rd_valid(out_rd_valid),
    .rd_data(out_rd_data),
    .rd_ready(out_rd_ready)
  );

  out_phy u_out_phy (
    .out_clk(out_clk_root),
    .rst_n(out_rst_n),
    .fifo_empty(!out_rd_valid),
    .fifo_data(out_rd_data),
    .fifo_read(out_rd_pop),
    .out_data(out_data_core)
  );

  // register access
  logic        reg_read;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  spi_slave u_spi_slave (
    .scan_mode(scan_mode_core),
    .spi_sck(spi_sck_root),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .gate_test_enable(gate_test_enable),
    .read_request(reg_read),
    .write_request(reg_write),
    .request_address(reg_address),
    .request_data(reg_write_data),
    .read_data(reg_read_data)
  );

  regfile u_regfile (
    .sys_clk(sys_clk_core),
    .rst_n(sys_rst_n),
    .gate_test_enable(gate_test_enable),
    .write_request(reg_write),
    .request_address(reg_address),
    .request_data(reg_write_data),
    .read_data(reg_read_data),
    .loop_locked(loop_locked),
    .loop_rate(rate),
    .loop_error(phase_error[23:8]),
    .map_strobe(map_strobe),
    .bucket(map_phase[PHASE_BITS-1:FRACTION_BITS]),
    .link_locked(link_locked),
    .link_crc_error(link_crc_error),
    .link_frame(link_frame),
    .part_late(part_late),
    .part_early(part_early),
    .part_overflow(part_overflow),
    .part_frame_drop(part_frame_drop),
    .merge_hit(merge_hit),
    .merge_busy(merge_busy),
    .merge_dropped(merge_drop_hits),
    .cfg_gate_enable(cfg_gate_enable),
    .cfg_link_enable(cfg_link_enable),
    .cfg_soft_reset(cfg_soft_reset),
    .cfg_close_age(cfg_close_age),
    .cfg_idle_hold(cfg_idle_hold),
    .cfg_rate_nominal(cfg_rate_nominal),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .cfg_phase_offset(cfg_phase_offset)
  );

  // chains are stitched in the layout
  assign scan_out_core = 4'b0000;

endmodule
