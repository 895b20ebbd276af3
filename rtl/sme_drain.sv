// Result drain

module sme_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain_ready,
  input  logic        credit_ready,
  input  logic [7:0]  conf_min,
  input  logic [21:0] record_drops,
  input  logic [6:0]  record_bd,
  output logic        drain_read,
  output logic [8:0]  drain_x,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last
);

  // A read leaves its address register at edge 0, the memory samples it at
  // edge 1, the record is captured at edge 2, and the word reaches the result
  // registers at edge 10, after decode, sums, five divider stages and the
  // output stage.
  localparam int DIV_STEPS = 5;
  localparam int STAGES = DIV_STEPS + 5;

  // decoded drop
  function automatic logic [16:0] decode_drop(input logic [9:0] code);
    logic [16:0] value;
    if (code[9:6] == 4'd0) begin
      value = {11'd0, code[5:0]};
    end else begin
      value = 17'({1'b1, code[5:0]}) << (code[9:6] - 4'd1);
    end
    return value;
  endfunction

  // one restoring step of the fraction divider: quotient bit over remainder
  function automatic logic [19:0] divide_step(input logic [18:0] remainder, input logic [17:0] divisor);
    logic [19:0] doubled;
    logic [19:0] reduced;
    doubled = {remainder, 1'b0};
    reduced = doubled - 20'(divisor);
    if (reduced[19]) begin
      return {1'b0, doubled[18:0]};
    end
    return {1'b1, reduced[18:0]};
  endfunction

  // read issue against credits
  logic       active;
  logic       issue_last;
  logic       pipe_valid [STAGES:0];
  logic       pipe_last [STAGES:0];

  assign drain_read = active & credit_ready;
  assign issue_last = drain_x == 9'd511;
  assign pipe_valid[0] = drain_read;
  assign pipe_last[0] = issue_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      drain_x <= '0;
    end else begin
      if (drain_ready) begin
        active <= 1'b1;
        drain_x <= '0;
      end else if (drain_read) begin
        active <= ~issue_last;
        drain_x <= drain_x + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= STAGES; k++) begin
        pipe_valid[k] <= 1'b0;
        pipe_last[k] <= 1'b0;
      end
    end else begin
      for (int k = 1; k <= STAGES; k++) begin
        pipe_valid[k] <= pipe_valid[k-1];
        pipe_last[k] <= pipe_last[k-1];
      end
    end
  end

  // decode stage
  logic [16:0] drop_a;
  logic [16:0] drop_b;
  logic [6:0]  decode_bd;
  logic        decode_a_edge;
  logic        decode_b_edge;
  logic        decode_invalid;

  // record_drops holds the invalid flag, pending, b and a
  always_ff @(posedge clk) begin
    drop_a <= decode_drop(record_drops[9:0]);
    drop_b <= decode_drop(record_drops[19:10]);
    decode_bd <= record_bd;
    decode_a_edge <= record_bd == 7'd0;
    decode_b_edge <= record_drops[20];
    decode_invalid <= record_drops[21];
  end

  // sum, difference and confidence stage
  logic [17:0] drop_sum;
  logic [17:0] a_minus_b;
  logic [16:0] b_minus_a;
  logic        whole;
  logic [10:0] peak;
  logic [18:0] sum_diff;
  logic [17:0] sum_total;
  logic        sum_whole;
  logic        sum_negative;
  logic        sum_edge;
  logic [6:0]  sum_bd;
  logic [7:0]  sum_confidence;
  logic        sum_invalid;

  assign drop_sum = 18'(drop_a) + 18'(drop_b);
  assign a_minus_b = 18'(drop_a) - 18'(drop_b);
  assign b_minus_a = drop_b - drop_a;

  // |A - B| reaches A + B only where one drop is zero
  assign whole = (drop_a == 17'd0) | (drop_b == 17'd0);

  // confidence sum over 128
  always_comb begin
    case ({decode_a_edge, decode_b_edge})
      2'b00: peak = drop_sum[17:7];
      2'b10: peak = drop_b[16:6];
      2'b01: peak = drop_a[16:6];
      default: peak = 11'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    sum_total <= drop_sum;
    sum_whole <= whole;
    sum_negative <= a_minus_b[17];
    if (whole) begin
      sum_diff <= 19'd0;
    end else if (a_minus_b[17]) begin
      sum_diff <= 19'(b_minus_a);
    end else begin
      sum_diff <= 19'(a_minus_b[16:0]);
    end
    sum_edge <= decode_a_edge | decode_b_edge;
    sum_bd <= decode_bd;
    sum_confidence <= (peak[10:8] != 3'd0) ? 8'd255 : peak[7:0];
    sum_invalid <= decode_invalid;
  end

  // divider for t = floor(32 |A - B| / (A + B)), one quotient bit a stage
  logic [18:0] div_remainder [1:DIV_STEPS];
  logic [5:0]  div_quotient [1:DIV_STEPS];
  logic [17:0] div_total [1:DIV_STEPS];
  logic        div_negative [1:DIV_STEPS];
  logic        div_edge [1:DIV_STEPS];
  logic [6:0]  div_bd [1:DIV_STEPS];
  logic [7:0]  div_confidence [1:DIV_STEPS];
  logic        div_valid [1:DIV_STEPS];
  logic        div_invalid [1:DIV_STEPS];
  logic [19:0] div_step [1:DIV_STEPS];

  assign div_step[1] = divide_step(sum_diff, sum_total);

  for (genvar k = 2; k <= DIV_STEPS; k++) begin : g_divide
    assign div_step[k] = divide_step(div_remainder[k-1], div_total[k-1]);
  end

  always_ff @(posedge clk) begin
    div_remainder[1] <= div_step[1][18:0];
    div_quotient[1] <= {sum_whole, div_step[1][19], 4'd0};
    div_total[1] <= sum_total;
    div_negative[1] <= sum_negative;
    div_edge[1] <= sum_edge;
    div_bd[1] <= sum_bd;
    div_confidence[1] <= sum_confidence;
    div_valid[1] <= sum_confidence >= conf_min;
    div_invalid[1] <= sum_invalid;
    for (int k = 2; k <= DIV_STEPS; k++) begin
      div_remainder[k] <= div_step[k][18:0];
      div_quotient[k] <= div_quotient[k-1] | (6'(div_step[k][19]) << (DIV_STEPS - k));
      div_total[k] <= div_total[k-1];
      div_negative[k] <= div_negative[k-1];
      div_edge[k] <= div_edge[k-1];
      div_bd[k] <= div_bd[k-1];
      div_confidence[k] <= div_confidence[k-1];
      div_valid[k] <= div_valid[k-1];
      div_invalid[k] <= div_invalid[k-1];
    end
  end

  // fraction, disparity and result word
  logic [4:0]  magnitude;
  logic [11:0] fraction;
  logic [11:0] disparity;

  // round half up: (t + 1) / 2
  assign magnitude = 5'((7'(div_quotient[DIV_STEPS]) + 7'd1) >> 1);
  assign fraction = div_edge[DIV_STEPS] ? 12'd0 : (div_negative[DIV_STEPS] ? -12'(magnitude) : 12'(magnitude));
  assign disparity = {div_bd[DIV_STEPS], 5'd0} + fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else begin
      res_valid <= pipe_valid[STAGES];
      res_last <= pipe_valid[STAGES] & pipe_last[STAGES];
    end
  end

  // Zero the word between results, so that it is known from the reset on.
  always_ff @(posedge clk) begin
    if (div_invalid[DIV_STEPS] | ~pipe_valid[STAGES]) begin
      res_data <= 32'd0;
    end else begin
      res_data <= {11'd0, div_valid[DIV_STEPS], div_confidence[DIV_STEPS], disparity};
    end
  end

  // check that every stored exponent decodes within 17 bits
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && pipe_valid[3] |-> record_drops[21] || (record_drops[9:6] <= 4'd11 && record_drops[19:16] <= 4'd11))
    else $error("drop exponent above 11 in record");

endmodule
