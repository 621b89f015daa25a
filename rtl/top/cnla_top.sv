// CNLA top level

module cnla_top
  import cnla_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_rst_n0,
  input  logic         rx_clk1,
  input  logic         rx_rst_n1,
  input  logic         rx_clk2,
  input  logic         rx_rst_n2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n3,
  input  logic         rx_clk4,
  input  logic         rx_rst_n4,
  input  logic         rx_clk5,
  input  logic         rx_rst_n5,
  input  logic         rx_clk6,
  input  logic         rx_rst_n6,
  input  logic         rx_clk7,
  input  logic         rx_rst_n7,
  input  logic [255:0] mac0_tdata,
  input  logic [31:0]  mac0_tkeep,
  input  logic         mac0_tvalid,
  input  logic         mac0_tlast,
  input  logic         mac0_tuser,
  output logic         mac0_tready,
  input  logic [255:0] mac1_tdata,
  input  logic [31:0]  mac1_tkeep,
  input  logic         mac1_tvalid,
  input  logic         mac1_tlast,
  input  logic         mac1_tuser,
  output logic         mac1_tready,
  input  logic [255:0] mac2_tdata,
  input  logic [31:0]  mac2_tkeep,
  input  logic         mac2_tvalid,
  input  logic         mac2_tlast,
  input  logic         mac2_tuser,
  output logic         mac2_tready,
  input  logic [255:0] mac3_tdata,
  input  logic [31:0]  mac3_tkeep,
  input  logic         mac3_tvalid,
  input  logic         mac3_tlast,
  input  logic         mac3_tuser,
  output logic         mac3_tready,
  input  logic [255:0] mac4_tdata,
  input  logic [31:0]  mac4_tkeep,
  input  logic         mac4_tvalid,
  input  logic         mac4_tlast,
  input  logic         mac4_tuser,
  output logic         mac4_tready,
  input  logic [255:0] mac5_tdata,
  input  logic [31:0]  mac5_tkeep,
  input  logic         mac5_tvalid,
  input  logic         mac5_tlast,
  input  logic         mac5_tuser,
  output logic         mac5_tready,
  input  logic [255:0] mac6_tdata,
  input  logic [31:0]  mac6_tkeep,
  input  logic         mac6_tvalid,
  input  logic         mac6_tlast,
  input  logic         mac6_tuser,
  output logic         mac6_tready,
  input  logic [255:0] mac7_tdata,
  input  logic [31:0]  mac7_tkeep,
  input  logic         mac7_tvalid,
  input  logic         mac7_tlast,
  input  logic         mac7_tuser,
  output logic         mac7_tready,
  input  logic [511:0] ft_in_data,
  input  logic         ft_in_valid,
  output logic [511:0] ft_out_data,
  output logic         ft_out_valid,
  output logic [127:0] exp_tdata,
  output logic         exp_tvalid,
  output logic         exp_tlast,
  input  logic         exp_tready,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);


  // Core clock and reset
  logic clk;
  logic rst_n;

  clock_mux u_core_clock_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .sel     (test_mode),
    .clk_out (clk)
  );

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // Port partitions
  logic [8*EVT_W-1:0] evt_data;
  logic [7:0] evt_valid;
  logic [7:0] evt_pop;
  logic [8*24-1:0] tc_gray;

  cnla_port u_port0 (
    .rx_clk     (rx_clk0),
    .rx_rst_n   (rx_rst_n0),
    .mac_tdata  (mac0_tdata),
    .mac_tkeep  (mac0_tkeep),
    .mac_tvalid (mac0_tvalid),
    .mac_tlast  (mac0_tlast),
    .mac_tuser  (mac0_tuser),
    .mac_tready (mac0_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[0*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[0]),
    .evt_pop    (evt_pop[0]),
    .tc_gray    (tc_gray[0*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  cnla_port u_port1 (
    .rx_clk     (rx_clk1),
    .rx_rst_n   (rx_rst_n1),
    .mac_tdata  (mac1_tdata),
    .mac_tkeep  (mac1_tkeep),
    .mac_tvalid (mac1_tvalid),
    .mac_tlast  (mac1_tlast),
    .mac_tuser  (mac1_tuser),
    .mac_tready (mac1_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[1*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[1]),
    .evt_pop    (evt_pop[1]),
    .tc_gray    (tc_gray[1*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  cnla_port u_port2 (
    .rx_clk     (rx_clk2),
    .rx_rst_n   (rx_rst_n2),
    .mac_tdata  (mac2_tdata),
    .mac_tkeep  (mac2_tkeep),
    .mac_tvalid (mac2_tvalid),
    .mac_tlast  (mac2_tlast),
    .mac_tuser  (mac2_tuser),
    .mac_tready (mac2_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[2*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[2]),
    .evt_pop    (evt_pop[2]),
    .tc_gray    (tc_gray[2*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  cnla_port u_port3 (
    .rx_clk     (rx_clk3),
    .rx_rst_n   (rx_rst_n3),
    .mac_tdata  (mac3_tdata),
    .mac_tkeep  (mac3_tkeep),
    .mac_tvalid (mac3_tvalid),
    .mac_tlast  (mac3_tlast),
    .mac_tuser  (mac3_tuser),
    .mac_tready (mac3_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[3*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[3]),
    .evt_pop    (evt_pop[3]),
    .tc_gray    (tc_gray[3*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  cnla_port u_port4 (
    .rx_clk     (rx_clk4),
    .rx_rst_n   (rx_rst_n4),
    .mac_tdata  (mac4_tdata),
    .mac_tkeep  (mac4_tkeep),
    .mac_tvalid (mac4_tvalid),
    .mac_tlast  (mac4_tlast),
    .mac_tuser  (mac4_tuser),
    .mac_tready (mac4_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[4*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[4]),
    .evt_pop    (evt_pop[4]),
    .tc_gray    (tc_gray[4*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  cnla_port u_port5 (
    .rx_clk     (rx_clk5),
    .rx_rst_n   (rx_rst_n5),
    .mac_tdata  (mac5_tdata),
    .mac_tkeep  (mac5_tkeep),
    .mac_tvalid (mac5_tvalid),
    .mac_tlast  (mac5_tlast),
    .mac_tuser  (mac5_tuser),
    .mac_tready (mac5_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[5*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[5]),
    .evt_pop    (evt_pop[5]),
    .tc_gray    (tc_gray[5*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  cnla_port u_port6 (
    .rx_clk     (rx_clk6),
    .rx_rst_n   (rx_rst_n6),
    .mac_tdata  (mac6_tdata),
    .mac_tkeep  (mac6_tkeep),
    .mac_tvalid (mac6_tvalid),
    .mac_tlast  (mac6_tlast),
    .mac_tuser  (mac6_tuser),
    .mac_tready (mac6_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[6*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[6]),
    .evt_pop    (evt_pop[6]),
    .tc_gray    (tc_gray[6*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  cnla_port u_port7 (
    .rx_clk     (rx_clk7),
    .rx_rst_n   (rx_rst_n7),
    .mac_tdata  (mac7_tdata),
    .mac_tkeep  (mac7_tkeep),
    .mac_tvalid (mac7_tvalid),
    .mac_tlast  (mac7_tlast),
    .mac_tuser  (mac7_tuser),
    .mac_tready (mac7_tready),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .evt_data   (evt_data[7*EVT_W +: EVT_W]),
    .evt_valid  (evt_valid[7]),
    .evt_pop    (evt_pop[7]),
    .tc_gray    (tc_gray[7*24 +: 24]),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // Tie the top's own chains low; the flow stitches them
  assign scan_out[35:32] = 4'd0;

  // Shared logic, flow table and export
  top_core u_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_pop     (evt_pop),
    .tc_gray     (tc_gray),
    .ft_in_data  (ft_in_data),
    .ft_in_valid (ft_in_valid),
    .ft_out_data (ft_out_data),
    .ft_out_valid(ft_out_valid),
    .exp_tdata   (exp_tdata),
    .exp_tvalid  (exp_tvalid),
    .exp_tlast   (exp_tlast),
    .exp_tready  (exp_tready)
  );

endmodule
