// Stereo matching engine

module sme_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_left_tdata,
  input  logic        s_left_tvalid,
  output logic        s_left_tready,
  input  logic        s_left_tlast,
  input  logic [1:0]  s_left_tuser,

  input  logic [63:0] s_right_tdata,
  input  logic        s_right_tvalid,
  output logic        s_right_tready,
  input  logic        s_right_tlast,
  input  logic        s_right_tuser,

  output logic [31:0] m_depth_tdata,
  output logic        m_depth_tvalid,
  input  logic        m_depth_tready,
  output logic        m_depth_tlast,
  output logic        m_depth_tuser,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             rst_sync_n;
  logic             test_enable;
  logic             left_ready;
  logic             right_ready;
  logic             depth_valid;

  logic             left_pix_valid;
  logic [63:0]      left_pix_data;
  logic             left_pix_first;
  logic             left_pix_frame;
  logic [7:0]       texture_min;
  logic [7:0]       conf_min;
  logic             right_pix_valid;
  logic [63:0]      right_pix_data;
  logic             right_pix_first;
  logic             right_pix_frame;

  logic             left_norm_valid;
  logic [63:0]      left_norm_data;
  logic             left_norm_first;
  logic             left_norm_frame;
  logic             right_norm_valid;
  logic [63:0]      right_norm_data;
  logic             right_norm_first;
  logic             right_norm_frame;

  logic             left_full;
  logic             left_frame;
  logic [7:0]       left_conf_min;
  logic             right_full;
  logic             right_frame;
  logic             left_free;
  logic             right_free;
  logic             rd_valid;
  logic [8:0]       left_rd_addr;
  logic [8:0]       right_rd_addr;
  logic [63:0]      left_even;
  logic [63:0]      left_odd;
  logic [63:0]      right_even;
  logic [63:0]      right_odd;

  logic [3:0]       sts_last_pass;
  logic [3:0]       sts_idle;
  logic [3:0]       dsp_valid;
  logic [8:0]       west_left_addr;
  logic [63:0]      west_left_data;
  logic [8:0]       west_right_addr;
  logic [63:0]      west_right_data;
  logic [8:0]       east_left_addr;
  logic [63:0]      east_left_data;
  logic [8:0]       east_right_addr;
  logic [63:0]      east_right_data;
  logic [3:0]       cmd_valid;
  logic [7:0]       west_conf_min;
  logic [7:0]       east_conf_min;

  logic [3:0]       res_valid;
  logic [3:0][31:0] res_data;
  logic [3:0]       res_last;
  logic [3:0]       res_credit;
  logic             row_push;
  logic             row_frame;

  // Synchronize the reset
  sme_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  assign test_enable = scan_en | test_mode;

  // Hold the handshakes low from the start of reset. The registers behind
  // them are cleared by the edge of the reset net, and a net that is already
  // low when a simulation starts gives no edge, so they would keep their
  // start values up to the first clock edge.
  assign s_left_tready  = left_ready & rst_sync_n;
  assign s_right_tready = right_ready & rst_sync_n;
  assign m_depth_tvalid = depth_valid & rst_sync_n;

  // Take the streams
  sme_input #(
    .CONFIG (1'b1)
  ) u_input_left (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .s_tdata     (s_left_tdata),
    .s_tvalid    (s_left_tvalid),
    .s_tready    (left_ready),
    .s_tlast     (s_left_tlast),
    .s_tfirst    (s_left_tuser[0]),
    .s_tconfig   (s_left_tuser[1]),
    .row_free    (left_free),
    .pix_valid   (left_pix_valid),
    .pix_data    (left_pix_data),
    .pix_first   (left_pix_first),
    .pix_frame   (left_pix_frame),
    .texture_min (texture_min),
    .conf_min    (conf_min)
  );

  sme_input #(
    .CONFIG (1'b0)
  ) u_input_right (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .s_tdata     (s_right_tdata),
    .s_tvalid    (s_right_tvalid),
    .s_tready    (right_ready),
    .s_tlast     (s_right_tlast),
    .s_tfirst    (s_right_tuser),
    .s_tconfig   (1'b0),
    .row_free    (right_free),
    .pix_valid   (right_pix_valid),
    .pix_data    (right_pix_data),
    .pix_first   (right_pix_first),
    .pix_frame   (right_pix_frame),
    .texture_min (),
    .conf_min    ()
  );

  // Normalize
  sme_normalizer u_norm_left (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (test_enable),
    .in_valid    (left_pix_valid),
    .in_data     (left_pix_data),
    .in_first    (left_pix_first),
    .in_frame    (left_pix_frame),
    .texture_min (texture_min),
    .out_valid   (left_norm_valid),
    .out_data    (left_norm_data),
    .out_first   (left_norm_first),
    .out_frame   (left_norm_frame)
  );

  sme_normalizer u_norm_right (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .test_enable (test_enable),
    .in_valid    (right_pix_valid),
    .in_data     (right_pix_data),
    .in_first    (right_pix_first),
    .in_frame    (right_pix_frame),
    .texture_min (8'd0),
    .out_valid   (right_norm_valid),
    .out_data    (right_norm_data),
    .out_first   (right_norm_first),
    .out_frame   (right_norm_frame)
  );

  // Stage the rows
  sme_staging #(
    .KEEP_CONF (1'b1)
  ) u_staging_left (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .wr_valid    (left_norm_valid),
    .wr_data     (left_norm_data),
    .wr_first    (left_norm_first),
    .wr_frame    (left_norm_frame),
    .wr_conf_min (conf_min),
    .full        (left_full),
    .frame       (left_frame),
    .conf_min    (left_conf_min),
    .rd_valid    (rd_valid),
    .rd_addr     (left_rd_addr),
    .free        (left_free),
    .rd_even     (left_even),
    .rd_odd      (left_odd)
  );

  sme_staging #(
    .KEEP_CONF (1'b0)
  ) u_staging_right (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .wr_valid    (right_norm_valid),
    .wr_data     (right_norm_data),
    .wr_first    (right_norm_first),
    .wr_frame    (right_norm_frame),
    .wr_conf_min (8'd0),
    .full        (right_full),
    .frame       (right_frame),
    .conf_min    (),
    .rd_valid    (rd_valid),
    .rd_addr     (right_rd_addr),
    .free        (right_free),
    .rd_even     (right_even),
    .rd_odd      (right_odd)
  );

  // Dispatch the rows
  sme_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .left_full       (left_full),
    .left_frame      (left_frame),
    .left_conf_min   (left_conf_min),
    .right_full      (right_full),
    .right_frame     (right_frame),
    .left_free       (left_free),
    .right_free      (right_free),
    .rd_valid        (rd_valid),
    .left_rd_addr    (left_rd_addr),
    .right_rd_addr   (right_rd_addr),
    .left_even       (left_even),
    .left_odd        (left_odd),
    .right_even      (right_even),
    .right_odd       (right_odd),
    .sts_last_pass   (sts_last_pass),
    .sts_idle        (sts_idle),
    .dsp_valid       (dsp_valid),
    .west_left_addr  (west_left_addr),
    .west_left_data  (west_left_data),
    .west_right_addr (west_right_addr),
    .west_right_data (west_right_data),
    .east_left_addr  (east_left_addr),
    .east_left_data  (east_left_data),
    .east_right_addr (east_right_addr),
    .east_right_data (east_right_data),
    .cmd_valid       (cmd_valid),
    .west_conf_min   (west_conf_min),
    .east_conf_min   (east_conf_min),
    .row_push        (row_push),
    .row_frame       (row_frame)
  );

  // Send the results
  sme_output u_output (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_credit (res_credit),
    .row_push   (row_push),
    .row_frame  (row_frame),
    .m_tdata    (m_depth_tdata),
    .m_tvalid   (depth_valid),
    .m_tready   (m_depth_tready),
    .m_tlast    (m_depth_tlast),
    .m_tuser    (m_depth_tuser)
  );

  // Place the partitions in dispatch order
  sme_part u_part_sw (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .dsp_left_valid  (dsp_valid[0]),
    .dsp_left_addr   (west_left_addr),
    .dsp_left_data   (west_left_data),
    .dsp_right_valid (dsp_valid[0]),
    .dsp_right_addr  (west_right_addr),
    .dsp_right_data  (west_right_data),
    .cmd_valid       (cmd_valid[0]),
    .cmd_conf_min    (west_conf_min),
    .sts_last_pass   (sts_last_pass[0]),
    .sts_idle        (sts_idle[0]),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[0]),
    .res_last        (res_last[0]),
    .res_credit      (res_credit[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  sme_part u_part_nw (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .dsp_left_valid  (dsp_valid[1]),
    .dsp_left_addr   (west_left_addr),
    .dsp_left_data   (west_left_data),
    .dsp_right_valid (dsp_valid[1]),
    .dsp_right_addr  (west_right_addr),
    .dsp_right_data  (west_right_data),
    .cmd_valid       (cmd_valid[1]),
    .cmd_conf_min    (west_conf_min),
    .sts_last_pass   (sts_last_pass[1]),
    .sts_idle        (sts_idle[1]),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[1]),
    .res_last        (res_last[1]),
    .res_credit      (res_credit[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  sme_part u_part_se (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .dsp_left_valid  (dsp_valid[2]),
    .dsp_left_addr   (east_left_addr),
    .dsp_left_data   (east_left_data),
    .dsp_right_valid (dsp_valid[2]),
    .dsp_right_addr  (east_right_addr),
    .dsp_right_data  (east_right_data),
    .cmd_valid       (cmd_valid[2]),
    .cmd_conf_min    (east_conf_min),
    .sts_last_pass   (sts_last_pass[2]),
    .sts_idle        (sts_idle[2]),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[2]),
    .res_last        (res_last[2]),
    .res_credit      (res_credit[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  sme_part u_part_ne (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .dsp_left_valid  (dsp_valid[3]),
    .dsp_left_addr   (east_left_addr),
    .dsp_left_data   (east_left_data),
    .dsp_right_valid (dsp_valid[3]),
    .dsp_right_addr  (east_right_addr),
    .dsp_right_data  (east_right_data),
    .cmd_valid       (cmd_valid[3]),
    .cmd_conf_min    (east_conf_min),
    .sts_last_pass   (sts_last_pass[3]),
    .sts_idle        (sts_idle[3]),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[3]),
    .res_last        (res_last[3]),
    .res_credit      (res_credit[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

endmodule
