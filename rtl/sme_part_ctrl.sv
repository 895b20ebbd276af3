// Partition row control

module sme_part_ctrl
  import sme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dsp_left_valid,
  input  logic             dsp_right_valid,
  input  logic             cmd_valid,
  input  logic [7:0]       cmd_conf_min,
  input  logic             res_credit,
  input  logic             last_pass,
  input  logic             row_done,
  input  logic             credit_take,
  input  logic [LANES-1:0] lane_busy,
  output logic             part_enable,
  output logic [LANES-1:0] lane_enable,
  output logic             row_start,
  output logic [7:0]       row_conf_min,
  output logic             credit_ready,
  output logic             row_tail,
  output logic             sts_idle
);

  logic       cmd_seen;
  logic [7:0] cmd_conf;
  logic       pending;
  logic [7:0] pending_conf;
  logic       can_start;
  logic       pending_next;
  logic       busy_next;
  logic [4:0] credits;
  logic [4:0] credits_next;

  // command capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_seen <= 1'b0;
    end else begin
      cmd_seen <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_conf <= cmd_conf_min;
  end

  // row sequencing
  assign can_start = pending & (~part_enable | row_done);
  assign pending_next = cmd_seen | (pending & ~can_start);
  assign busy_next = can_start | (part_enable & ~row_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      part_enable <= 1'b0;
      row_start <= 1'b0;
      row_tail <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      pending <= pending_next;
      part_enable <= busy_next;
      row_start <= can_start;
      row_tail <= (row_tail | last_pass) & ~row_done;
      sts_idle <= ~busy_next & ~pending_next;
    end
  end

  // row configuration
  always_ff @(posedge clk) begin
    if (cmd_seen) begin
      pending_conf <= cmd_conf;
    end
    if (can_start) begin
      row_conf_min <= pending_conf;
    end
  end

  // lane clock enables
  // The lanes open one cycle ahead of the pass, so that the first row buffer
  // word finds its lane register clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= {LANES{can_start | row_start}} | lane_busy;
    end
  end

  // result credits
  // The counter stays on the free-running clock, because the spine may give
  // a credit in the cycle of the command, before the partition clock runs.
  assign credits_next = credits + 5'(res_credit) - 5'(credit_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
      credit_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      credit_ready <= credits_next != 5'd0;
    end
  end

  // check the spine's protocol
  // Each check skips the first edge in reset and the first edge after the
  // release, so that a simulation that starts without a reset edge does not
  // check its random start state.
  assert property (@(posedge clk) !rst_n && $past(!rst_n) |-> !dsp_left_valid && !dsp_right_valid && !cmd_valid)
    else $error("row copy or command while the partition is in reset");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) && cmd_valid |-> (sts_idle || last_pass || row_tail) && !pending && !cmd_seen)
    else $error("command outside the states that accept one");

  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> !(credits == 5'd31 && res_credit && !credit_take))
    else $error("more than 31 unused result credits");

endmodule
