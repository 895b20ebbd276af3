// Pass sequencer

module sme_part_pass
  import sme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             row_start,
  input  logic             left_zero,
  output logic             left_read,
  output logic [8:0]       left_x,
  output logic             right_read,
  output logic [8:0]       right_y,
  output logic             in_last_pass,
  output logic             sts_last_pass,
  output logic             lane_first,
  output logic             lane_last,
  output logic [LANES-1:0] lane_busy,
  output logic             fetch_valid,
  output logic [8:0]       fetch_x,
  output logic             fetch_pass0,
  output logic             entry_valid,
  output logic [8:0]       entry_x,
  output logic [6:0]       entry_d0,
  output logic             entry_pass0,
  output logic             entry_last_pass,
  output logic             entry_zero
);

  // Stage k of the control pipeline holds the pixel whose left read address
  // was loaded k edges earlier. Stage 4 takes the zero flag of the left
  // pixel, stage 6 loads the record read address, stages 7 and 8 mask the
  // score sums at the row ends, and stage 9 enters the winner logic.
  localparam int ZERO_STAGE = 4;
  localparam int FETCH = 6;
  localparam int ENTRY = 9;
  localparam int LANE_REACH = LANES + 6;
  localparam int REACH = (LANE_REACH > ENTRY) ? LANE_REACH : ENTRY;
  localparam int PASS_BITS = (PASSES > 32) ? 6 : 5;

  initial begin
    assert (LANES >= 2 && LANES <= 4)
      else $error("LANES must lie in 2 to 4");
  end

  logic [PASS_BITS-1:0] pass;
  logic [6:0]           d0;
  logic                 pass0;
  logic [8:0]           right_start;
  logic [8:0]           x_next;
  logic [6:0]           d0_next;
  logic                 run_next;
  logic                 pass_end;
  logic                 lead_point;

  logic                 stage_valid [REACH:0];
  logic                 stage_last_pass [REACH:0];
  logic [8:0]           stage_x [ENTRY:0];
  logic [6:0]           stage_d0 [ENTRY:0];
  logic                 stage_pass0 [ENTRY:0];
  logic                 stage_zero [ZERO_STAGE:ENTRY];

  // pass counters
  assign pass_end = left_read & (left_x == 9'd511);
  assign lead_point = left_read & (pass == PASS_BITS'(PASSES - 2)) & (left_x == 9'(511 - STS_LEAD));

  always_comb begin
    run_next = left_read;
    x_next = left_x + 9'd1;
    d0_next = d0;
    if (row_start) begin
      run_next = 1'b1;
      x_next = 9'd0;
      d0_next = 7'd0;
    end else if (pass_end) begin
      run_next = ~in_last_pass;
      d0_next = d0 + 7'(LANES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_read <= 1'b0;
      left_x <= '0;
      pass <= '0;
      d0 <= '0;
      pass0 <= 1'b0;
      in_last_pass <= 1'b0;
      right_read <= 1'b0;
      right_y <= '0;
      right_start <= '0;
      sts_last_pass <= 1'b0;
    end else begin
      left_read <= run_next;
      if (row_start | left_read) begin
        left_x <= x_next;
        d0 <= d0_next;
      end
      // The right address runs x - d0 from 512 - d0 and reads from 0 on.
      if (row_start) begin
        pass <= '0;
        pass0 <= 1'b1;
        in_last_pass <= 1'b0;
        right_start <= 9'(512 - LANES);
        right_y <= 9'd0;
        right_read <= 1'b1;
      end else if (pass_end) begin
        pass <= pass + PASS_BITS'(1);
        pass0 <= 1'b0;
        in_last_pass <= pass == PASS_BITS'(PASSES - 2);
        right_start <= right_start - 9'(LANES);
        right_y <= right_start;
        right_read <= 1'b0;
      end else if (left_read) begin
        right_y <= right_y + 9'd1;
        right_read <= right_read | (right_y == 9'd511);
      end
      if (lead_point) begin
        sts_last_pass <= 1'b1;
      end else if (pass_end & in_last_pass) begin
        sts_last_pass <= 1'b0;
      end
    end
  end

  assign stage_valid[0] = left_read;
  assign stage_x[0] = left_x;
  assign stage_d0[0] = d0;
  assign stage_pass0[0] = pass0;
  assign stage_last_pass[0] = in_last_pass;

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= REACH; k++) begin
        stage_valid[k] <= 1'b0;
        stage_last_pass[k] <= 1'b0;
      end
    end else begin
      for (int k = 1; k <= REACH; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_last_pass[k] <= stage_last_pass[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= ENTRY; k++) begin
      stage_x[k] <= stage_x[k-1];
      stage_d0[k] <= stage_d0[k-1];
      stage_pass0[k] <= stage_pass0[k-1];
    end
    stage_zero[ZERO_STAGE] <= left_zero;
    for (int k = ZERO_STAGE + 1; k <= ENTRY; k++) begin
      stage_zero[k] <= stage_zero[k-1];
    end
  end

  // score sum masks at the row ends
  always_ff @(posedge clk) begin
    lane_first <= stage_x[6] == 9'd0;
    lane_last <= stage_x[7] == 9'd511;
  end

  // lanes still holding work
  // Lane j takes its last edge for a pixel when the pixel reaches stage
  // j + 9, so its enable register must see the pixel up to stage j + 7. A
  // lane whose disparity lies above 127 in the last pass stops for it.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_busy[j] = 1'b0;
      for (int k = 0; k <= j + 7; k++) begin
        if (stage_valid[k] && (LAST_D0 + j <= 127 || !stage_last_pass[k])) begin
          lane_busy[j] = 1'b1;
        end
      end
    end
  end

  // record read and winner entry
  assign fetch_valid = stage_valid[FETCH];
  assign fetch_x = stage_x[FETCH];
  assign fetch_pass0 = stage_pass0[FETCH];
  assign entry_valid = stage_valid[ENTRY];
  assign entry_x = stage_x[ENTRY];
  assign entry_d0 = stage_d0[ENTRY];
  assign entry_pass0 = stage_pass0[ENTRY];
  assign entry_last_pass = stage_last_pass[ENTRY];
  assign entry_zero = stage_zero[ENTRY];

endmodule
