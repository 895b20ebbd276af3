// Winner records

module sme_winner
  import sme_pkg::*;
(
  input  logic                   clk,
  input  logic                   part_clk,
  input  logic                   rst_n,
  input  logic                   fetch_valid,
  input  logic [8:0]             fetch_x,
  input  logic                   fetch_pass0,
  input  logic                   entry_valid,
  input  logic [8:0]             entry_x,
  input  logic [6:0]             entry_d0,
  input  logic                   entry_pass0,
  input  logic                   entry_last_pass,
  input  logic                   entry_zero,
  input  logic [LANES-1:0][16:0] scores,
  input  logic                   drain_read,
  input  logic [8:0]             drain_x,
  output logic [21:0]            record_drops,
  output logic [6:0]             record_bd,
  output logic                   drain_ready
);

  // One register stage a lane, in order of disparity, and one more at odd
  // LANES, so that a record is written an odd number of cycles after its read.
  localparam int DEPTH = LANES + LANES % 2;
  localparam int DISTANCE = DEPTH + 3;

  // encoded drop: exponent over mantissa
  function automatic logic [9:0] encode_drop(input logic [16:0] value);
    logic [3:0] exponent;
    logic [5:0] mantissa;
    exponent = 4'd0;
    mantissa = value[5:0];
    for (int k = 6; k <= 16; k++) begin
      if (value[k]) begin
        exponent = 4'(k - 5);
        mantissa = value[k-1 -: 6];
      end
    end
    return {exponent, mantissa};
  endfunction

  // record read port
  logic [63:0] record;
  logic       read_valid;
  logic [8:0] read_x;
  logic       read_pass;

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pass <= 1'b0;
    end else begin
      read_valid <= drain_read | (fetch_valid & ~fetch_pass0);
      read_pass <= fetch_valid & ~fetch_pass0;
    end
  end

  always_ff @(posedge part_clk) begin
    read_x <= drain_read ? drain_x : fetch_x;
  end

  // stage inputs and registers
  logic               in_valid [DEPTH-1:0];
  logic [8:0]         in_x [DEPTH-1:0];
  logic [6:0]         in_d0 [DEPTH-1:0];
  logic               in_pass0 [DEPTH-1:0];
  logic               in_last_pass [DEPTH-1:0];
  logic signed [16:0] in_best [DEPTH-1:0];
  logic [6:0]         in_bd [DEPTH-1:0];
  logic signed [16:0] in_prev [DEPTH-1:0];
  logic [16:0]        in_a [DEPTH-1:0];
  logic               in_a_raw [DEPTH-1:0];
  logic [16:0]        in_b [DEPTH-1:0];
  logic               in_b_raw [DEPTH-1:0];
  logic               in_pending [DEPTH-1:0];
  logic               in_invalid [DEPTH-1:0];

  logic               st_valid [DEPTH-1:0];
  logic [8:0]         st_x [DEPTH-1:0];
  logic [6:0]         st_d0 [DEPTH-1:0];
  logic               st_pass0 [DEPTH-1:0];
  logic               st_last_pass [DEPTH-1:0];
  logic signed [16:0] st_best [DEPTH-1:0];
  logic [6:0]         st_bd [DEPTH-1:0];
  logic signed [16:0] st_prev [DEPTH-1:0];
  logic [16:0]        st_a [DEPTH-1:0];
  logic               st_a_raw [DEPTH-1:0];
  logic [16:0]        st_b [DEPTH-1:0];
  logic               st_b_raw [DEPTH-1:0];
  logic               st_pending [DEPTH-1:0];
  logic               st_invalid [DEPTH-1:0];

  // entry from the record read
  assign in_valid[0] = entry_valid;
  assign in_x[0] = entry_x;
  assign in_d0[0] = entry_d0;
  assign in_pass0[0] = entry_pass0;
  assign in_last_pass[0] = entry_last_pass;
  assign in_best[0] = record[16:0];
  assign in_bd[0] = record[23:17];
  assign in_prev[0] = record[40:24];
  assign in_a[0] = {7'd0, record[50:41]};
  assign in_a_raw[0] = 1'b0;
  assign in_b[0] = {7'd0, record[60:51]};
  assign in_b_raw[0] = 1'b0;
  assign in_pending[0] = record[61];
  assign in_invalid[0] = record[62];

  for (genvar j = 1; j < DEPTH; j++) begin : g_chain
    assign in_valid[j] = st_valid[j-1];
    assign in_x[j] = st_x[j-1];
    assign in_d0[j] = st_d0[j-1];
    assign in_pass0[j] = st_pass0[j-1];
    assign in_last_pass[j] = st_last_pass[j-1];
    assign in_best[j] = st_best[j-1];
    assign in_bd[j] = st_bd[j-1];
    assign in_prev[j] = st_prev[j-1];
    assign in_a[j] = st_a[j-1];
    assign in_a_raw[j] = st_a_raw[j-1];
    assign in_b[j] = st_b[j-1];
    assign in_b_raw[j] = st_b_raw[j-1];
    assign in_pending[j] = st_pending[j-1];
    assign in_invalid[j] = st_invalid[j-1];
  end

  // stage control
  for (genvar j = 0; j < DEPTH; j++) begin : g_stage_control
    always_ff @(posedge part_clk or negedge rst_n) begin
      if (!rst_n) begin
        st_valid[j] <= 1'b0;
        st_last_pass[j] <= 1'b0;
      end else begin
        st_valid[j] <= in_valid[j];
        st_last_pass[j] <= in_last_pass[j];
      end
    end

    always_ff @(posedge part_clk) begin
      st_x[j] <= in_x[j];
      st_d0[j] <= in_d0[j];
      st_pass0[j] <= in_pass0[j];
    end
  end

  // lane updates in order of disparity
  for (genvar j = 0; j < LANES; j++) begin : g_update
    logic signed [16:0] score;
    logic [7:0]         disparity;
    logic               live;
    logic               higher;
    logic [16:0]        rise;
    logic [16:0]        fall;

    assign score = scores[j];
    assign disparity = 8'(in_d0[j]) + 8'(j);
    assign live = in_valid[j] & (disparity <= 8'd127) & (9'(disparity) < in_x[j]);
    assign higher = score > in_best[j];
    // Both drops lie in 0 to 131071, so 17 bits hold them exactly.
    assign rise = 17'(score) - 17'(in_prev[j]);
    assign fall = 17'(in_best[j]) - 17'(score);

    always_ff @(posedge part_clk) begin
      st_best[j] <= in_best[j];
      st_bd[j] <= in_bd[j];
      st_prev[j] <= in_prev[j];
      st_a[j] <= in_a[j];
      st_a_raw[j] <= in_a_raw[j];
      st_b[j] <= in_b[j];
      st_b_raw[j] <= in_b_raw[j];
      st_pending[j] <= in_pending[j];
      st_invalid[j] <= in_invalid[j];
      if (j == 0 && in_pass0[j]) begin
        st_best[j] <= score;
        st_bd[j] <= 7'd0;
        st_prev[j] <= score;
        st_a[j] <= 17'd0;
        st_a_raw[j] <= 1'b0;
        st_b[j] <= 17'd0;
        st_b_raw[j] <= 1'b0;
        st_pending[j] <= 1'b1;
        st_invalid[j] <= entry_zero | (in_x[j] == 9'd0);
      end else if (live) begin
        st_prev[j] <= score;
        if (higher) begin
          st_best[j] <= score;
          st_bd[j] <= disparity[6:0];
          st_a[j] <= rise;
          st_a_raw[j] <= 1'b1;
          st_pending[j] <= 1'b1;
        end else if (in_pending[j]) begin
          st_b[j] <= fall;
          st_b_raw[j] <= 1'b1;
          st_pending[j] <= 1'b0;
        end
      end
    end
  end

  // parity stage
  for (genvar j = LANES; j < DEPTH; j++) begin : g_pad
    always_ff @(posedge part_clk) begin
      st_best[j] <= in_best[j];
      st_bd[j] <= in_bd[j];
      st_prev[j] <= in_prev[j];
      st_a[j] <= in_a[j];
      st_a_raw[j] <= in_a_raw[j];
      st_b[j] <= in_b[j];
      st_b_raw[j] <= in_b_raw[j];
      st_pending[j] <= in_pending[j];
      st_invalid[j] <= in_invalid[j];
    end
  end

  // encode drops and write back
  logic        write_valid;
  logic [8:0]  write_x;
  logic        write_pass0;
  logic        write_last_pass;
  logic [63:0] write_data;
  logic [9:0]  a_code;
  logic [9:0]  b_code;

  assign a_code = st_a_raw[DEPTH-1] ? encode_drop(st_a[DEPTH-1]) : st_a[DEPTH-1][9:0];
  assign b_code = st_b_raw[DEPTH-1] ? encode_drop(st_b[DEPTH-1]) : st_b[DEPTH-1][9:0];

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last_pass <= 1'b0;
      drain_ready <= 1'b0;
    end else begin
      write_valid <= st_valid[DEPTH-1];
      write_last_pass <= st_last_pass[DEPTH-1];
      drain_ready <= write_valid & write_last_pass & (write_x == 9'd511);
    end
  end

  always_ff @(posedge part_clk) begin
    write_x <= st_x[DEPTH-1];
    write_pass0 <= st_pass0[DEPTH-1];
    write_data <= {1'b0,
                   st_invalid[DEPTH-1],
                   st_pending[DEPTH-1],
                   b_code,
                   a_code,
                   st_prev[DEPTH-1],
                   st_bd[DEPTH-1],
                   st_best[DEPTH-1]};
  end

  // record memories
  sme_part_bank u_bank (
    .clk         (clk),
    .capture_clk (part_clk),
    .rst_n       (rst_n),
    .write       (write_valid),
    .write_addr  (write_x),
    .write_data  (write_data),
    .read        (read_valid),
    .read_addr   (read_x),
    .read_data   (record)
  );

  // fields for the drain
  assign record_drops = record[62:41];
  assign record_bd = record[23:17];

  // check the read to write distance of every pass record
  logic       past_read [1:DISTANCE];
  logic [8:0] past_x [1:DISTANCE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= DISTANCE; k++) begin
        past_read[k] <= 1'b0;
      end
    end else begin
      past_read[1] <= read_valid & read_pass;
      for (int k = 2; k <= DISTANCE; k++) begin
        past_read[k] <= past_read[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    past_x[1] <= read_x;
    for (int k = 2; k <= DISTANCE; k++) begin
      past_x[k] <= past_x[k-1];
    end
  end

  // Each check starts one edge after the reset release, so that a simulation
  // that starts without a reset edge does not check its random start state.
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> (write_valid && !write_pass0) == past_read[DISTANCE])
    else $error("record write does not follow its read by %0d cycles", DISTANCE);

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && past_read[DISTANCE] |-> write_x == past_x[DISTANCE])
    else $error("record write address differs from its read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && entry_valid && !entry_pass0 |-> record[63] == 1'b0)
    else $error("record read with its zero bit set");

endmodule
