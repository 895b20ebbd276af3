// Matching partition

module sme_part
  import sme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dsp_left_valid,
  input  logic [8:0]  dsp_left_addr,
  input  logic [63:0] dsp_left_data,
  input  logic        dsp_right_valid,
  input  logic [8:0]  dsp_right_addr,
  input  logic [63:0] dsp_right_data,
  input  logic        cmd_valid,
  input  logic [7:0]  cmd_conf_min,
  output logic        sts_last_pass,
  output logic        sts_idle,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        res_credit,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  logic                   rst_sync_n;
  logic                   test_enable;
  logic                   part_enable;
  logic                   part_gate_enable;
  logic                   part_clk;
  logic [LANES-1:0]       lane_enable;
  logic [LANES-1:0]       lane_clk;

  logic                   row_start;
  logic [7:0]             row_conf_min;
  logic                   row_tail;
  logic                   credit_ready;

  logic                   left_read;
  logic [8:0]             left_x;
  logic                   right_read;
  logic [8:0]             right_y;
  logic                   in_last_pass;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0]       lane_busy;
  logic                   fetch_valid;
  logic [8:0]             fetch_x;
  logic                   fetch_pass0;
  logic                   entry_valid;
  logic [8:0]             entry_x;
  logic [6:0]             entry_d0;
  logic                   entry_pass0;
  logic                   entry_last_pass;
  logic                   entry_zero;

  logic                   left_write;
  logic [8:0]             left_write_addr;
  logic                   right_write;
  logic [8:0]             right_write_addr;
  logic [63:0]            left_pixel;
  logic                   left_zero;
  logic [63:0]            right_pixel;
  logic [63:0]            right_chain [0:LANES];
  logic [LANES-1:0][16:0] scores;

  logic [21:0]            record_drops;
  logic [6:0]             record_bd;
  logic                   drain_ready;
  logic                   drain_read;
  logic [8:0]             drain_x;

  // reset and clocks
  sme_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  assign test_enable = scan_en | test_mode;

  // Hold the partition clock open in reset, so that every gated register takes
  // its reset at a clock edge even where the simulator sees no reset edge.
  assign part_gate_enable = part_enable | ~rst_sync_n;

  sme_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_gate_enable),
    .test_enable (test_enable),
    .gclk        (part_clk)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane_gate
    sme_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[j]),
      .test_enable (test_enable),
      .gclk        (lane_clk[j])
    );
  end

  // row control on the free-running clock
  sme_part_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .dsp_left_valid  (dsp_left_valid),
    .dsp_right_valid (dsp_right_valid),
    .cmd_valid       (cmd_valid),
    .cmd_conf_min    (cmd_conf_min),
    .res_credit      (res_credit),
    .last_pass       (sts_last_pass),
    .row_done        (res_last),
    .credit_take     (drain_read),
    .lane_busy       (lane_busy),
    .part_enable     (part_enable),
    .lane_enable     (lane_enable),
    .row_start       (row_start),
    .row_conf_min    (row_conf_min),
    .credit_ready    (credit_ready),
    .row_tail        (row_tail),
    .sts_idle        (sts_idle)
  );

  // passes
  sme_part_pass u_pass (
    .clk             (part_clk),
    .rst_n           (rst_sync_n),
    .row_start       (row_start),
    .left_zero       (left_zero),
    .left_read       (left_read),
    .left_x          (left_x),
    .right_read      (right_read),
    .right_y         (right_y),
    .in_last_pass    (in_last_pass),
    .sts_last_pass   (sts_last_pass),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_busy       (lane_busy),
    .fetch_valid     (fetch_valid),
    .fetch_x         (fetch_x),
    .fetch_pass0     (fetch_pass0),
    .entry_valid     (entry_valid),
    .entry_x         (entry_x),
    .entry_d0        (entry_d0),
    .entry_pass0     (entry_pass0),
    .entry_last_pass (entry_last_pass),
    .entry_zero      (entry_zero)
  );

  // row buffers
  sme_part_rowbuf u_rowbuf (
    .clk              (clk),
    .part_clk         (part_clk),
    .rst_n            (rst_sync_n),
    .dsp_left_valid   (dsp_left_valid),
    .dsp_left_addr    (dsp_left_addr),
    .dsp_left_data    (dsp_left_data),
    .dsp_right_valid  (dsp_right_valid),
    .dsp_right_addr   (dsp_right_addr),
    .dsp_right_data   (dsp_right_data),
    .left_read        (left_read),
    .left_x           (left_x),
    .right_read       (right_read),
    .right_y          (right_y),
    .left_write       (left_write),
    .left_write_addr  (left_write_addr),
    .right_write      (right_write),
    .right_write_addr (right_write_addr),
    .left_pixel       (left_pixel),
    .left_zero        (left_zero),
    .right_pixel      (right_pixel)
  );

  // lanes
  assign right_chain[0] = right_pixel;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    sme_lane #(
      .INDEX (j)
    ) u_lane (
      .clk         (lane_clk[j]),
      .left_in     (left_pixel),
      .right_in    (right_chain[j]),
      .first       (lane_first),
      .last        (lane_last),
      .right_pixel (right_chain[j+1]),
      .score       (scores[j])
    );
  end

  // winner records
  sme_winner u_winner (
    .clk             (clk),
    .part_clk        (part_clk),
    .rst_n           (rst_sync_n),
    .fetch_valid     (fetch_valid),
    .fetch_x         (fetch_x),
    .fetch_pass0     (fetch_pass0),
    .entry_valid     (entry_valid),
    .entry_x         (entry_x),
    .entry_d0        (entry_d0),
    .entry_pass0     (entry_pass0),
    .entry_last_pass (entry_last_pass),
    .entry_zero      (entry_zero),
    .scores          (scores),
    .drain_read      (drain_read),
    .drain_x         (drain_x),
    .record_drops    (record_drops),
    .record_bd       (record_bd),
    .drain_ready     (drain_ready)
  );

  // drain
  sme_drain u_drain (
    .clk          (part_clk),
    .rst_n        (rst_sync_n),
    .drain_ready  (drain_ready),
    .credit_ready (credit_ready),
    .conf_min     (row_conf_min),
    .record_drops (record_drops),
    .record_bd    (record_bd),
    .drain_read   (drain_read),
    .drain_x      (drain_x),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last)
  );

  // scan chains are stitched by the flow
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 2'b00;

  // check the row copy against the last pass
  // A scheduled copy may run from P0 until the drain ends, and each word is
  // written one edge after its capture. During the last pass a word must go
  // to an address that the pass has read already. The checks start one edge
  // after the reset release, as those of the submodules do.
  logic       copy_open;
  logic [9:0] right_read_limit;

  assign copy_open = in_last_pass | (row_tail & ~left_read);
  assign right_read_limit = 10'(left_x) - 10'(LAST_D0);

  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   $past(rst_sync_n) && (dsp_left_valid || dsp_right_valid) |-> sts_idle || copy_open)
    else $error("row copy word while the partition is busy outside its copy window");

  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   $past(rst_sync_n) && in_last_pass && left_write |-> left_write_addr < left_x)
    else $error("left copy word %0d written before the last pass read it", left_write_addr);

  assert property (@(posedge clk) disable iff (!rst_sync_n)
                   $past(rst_sync_n) && in_last_pass && right_write |->
                   10'(right_write_addr) > 10'(511 - LAST_D0)
                   || (left_x >= 9'(LAST_D0) && 10'(right_write_addr) < right_read_limit))
    else $error("right copy word %0d written before the last pass read it", right_write_addr);

endmodule
