// Row dispatcher

module sme_dispatch
  import sme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        left_full,
  input  logic        left_frame,
  input  logic [7:0]  left_conf_min,
  input  logic        right_full,
  input  logic        right_frame,
  output logic        left_free,
  output logic        right_free,

  output logic        rd_valid,
  output logic [8:0]  left_rd_addr,
  output logic [8:0]  right_rd_addr,
  input  logic [63:0] left_even,
  input  logic [63:0] left_odd,
  input  logic [63:0] right_even,
  input  logic [63:0] right_odd,

  input  logic [3:0]  sts_last_pass,
  input  logic [3:0]  sts_idle,

  output logic [3:0]  dsp_valid,
  output logic [8:0]  west_left_addr,
  output logic [63:0] west_left_data,
  output logic [8:0]  west_right_addr,
  output logic [63:0] west_right_data,
  output logic [8:0]  east_left_addr,
  output logic [63:0] east_left_data,
  output logic [8:0]  east_right_addr,
  output logic [63:0] east_right_data,
  output logic [3:0]  cmd_valid,
  output logic [7:0]  west_conf_min,
  output logic [7:0]  east_conf_min,

  output logic        row_push,
  output logic        row_frame
);

  // Time the scheduled copy from the rise. With E the edge at which
  // sts_last_pass rises, the left word for address 0 must load the partition's
  // dsp register at P0 + k = E + STS_LEAD + k. It is read at P0 + k - 3, and
  // its address register loads at P0 + k - 4 = E + 12 + k. The rise shows
  // after the two status registers and clears the partition's age counter at
  // E + 3, and the read address loads one edge after the copy starts, so the
  // copy starts at an age of STS_LEAD - 2 - 1 - 4 - 1 = 8 cycles plus k.
  localparam int STATUS_STAGES = 2;
  localparam int READ_TO_PORT = 4;
  localparam int START_AGE = STS_LEAD - STATUS_STAGES - 1 - READ_TO_PORT - 1;
  localparam int LATE_LIMIT = 256;
  localparam int LAST_AGE = START_AGE + LATE_LIMIT;
  localparam logic [8:0] RIGHT_START = 9'(ROW_PIXELS - LAST_D0);

  logic [1:0]      target;
  logic [3:0]      pending;
  logic [3:0][8:0] age;
  logic [7:0]      row_conf;

  logic [3:0]  last_q1;
  logic [3:0]  last_q2;
  logic [3:0]  last_q3;
  logic [3:0]  idle_q1;
  logic [3:0]  idle_q2;
  logic [3:0]  rise;
  logic [3:0]  slot;

  logic        rows_ready;
  logic        frames_differ;
  logic        idle_start;
  logic        scheduled_start;
  logic        start;
  logic        read_last;

  logic        valid_0;
  logic        valid_1;
  logic        valid_2;
  logic        last_0;
  logic        last_1;
  logic        last_2;
  logic [1:0]  target_0;
  logic [1:0]  target_1;
  logic [1:0]  target_2;
  logic [8:0]  addr_0;
  logic [8:0]  addr_1;
  logic [8:0]  addr_2;
  logic [63:0] left_data_2;
  logic [63:0] right_data_2;
  logic        cmd_next;
  logic [1:0]  cmd_target;

  // Register partition status twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q1 <= 4'd0;
      last_q2 <= 4'd0;
      last_q3 <= 4'd0;
      idle_q1 <= 4'd0;
      idle_q2 <= 4'd0;
    end else begin
      last_q1 <= sts_last_pass;
      last_q2 <= last_q1;
      last_q3 <= last_q2;
      idle_q1 <= sts_idle;
      idle_q2 <= idle_q1;
    end
  end

  assign rise = last_q2 & ~last_q3;

  // Count cycles since each rise. The count stops past the last start it
  // allows, which is also its reset value, so a copy to a partition that has
  // not yet run a row waits for sts_idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= {4{9'(LAST_AGE + 1)}};
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (rise[p]) begin
          age[p] <= 9'd0;
        end else if (age[p] <= 9'(LAST_AGE)) begin
          age[p] <= age[p] + 9'd1;
        end
      end
    end
  end

  // A scheduled copy may start at every even delay k up to the limit
  for (genvar p = 0; p < 4; p++) begin : g_slot
    assign slot[p] = age[p] >= 9'(START_AGE) && age[p] <= 9'(LAST_AGE)
                     && age[p][0] == 1'(START_AGE);
  end

  // Choose drop, idle copy or scheduled copy
  assign rows_ready      = left_full & right_full & !rd_valid;
  assign frames_differ   = left_frame ^ right_frame;
  assign idle_start      = rows_ready & !frames_differ & idle_q2[target] & !pending[target];
  assign scheduled_start = rows_ready & !frames_differ & slot[target] & !pending[target];
  assign start           = idle_start | scheduled_start;
  assign read_last       = rd_valid & (left_rd_addr == 9'd511);

  assign left_free  = (rows_ready & frames_differ & !left_frame) | read_last;
  assign right_free = (rows_ready & frames_differ & !right_frame) | read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target  <= 2'd0;
      pending <= 4'd0;
    end else begin
      if (read_last) begin
        target <= target + 2'd1;
      end

      // Track commands until their last pass
      for (int p = 0; p < 4; p++) begin
        if (cmd_next && cmd_target == 2'(p)) begin
          pending[p] <= 1'b1;
        end else if (rise[p]) begin
          pending[p] <= 1'b0;
        end
      end
    end
  end

  // Hold the row's marks
  always_ff @(posedge clk) begin
    if (start) begin
      row_conf  <= left_conf_min;
      row_frame <= left_frame;
    end
  end

  // Step the read addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (start) begin
      rd_valid <= 1'b1;
    end else if (read_last) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_rd_addr  <= 9'd0;
      right_rd_addr <= 9'd0;
    end else if (start) begin
      left_rd_addr  <= 9'd0;
      right_rd_addr <= RIGHT_START;
    end else if (rd_valid) begin
      left_rd_addr  <= left_rd_addr + 9'd1;
      right_rd_addr <= right_rd_addr + 9'd1;
    end
  end

  // Follow the words through the memory, the capture and the first bus
  // register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0    <= 1'b0;
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      last_0     <= 1'b0;
      last_1     <= 1'b0;
      last_2     <= 1'b0;
      target_0   <= 2'd0;
      target_1   <= 2'd0;
      target_2   <= 2'd0;
      cmd_next   <= 1'b0;
      cmd_target <= 2'd0;
    end else begin
      valid_0    <= rd_valid;
      valid_1    <= valid_0;
      valid_2    <= valid_1;
      last_0     <= read_last;
      last_1     <= last_0;
      last_2     <= last_1;
      target_0   <= target;
      target_1   <= target_0;
      target_2   <= target_1;
      cmd_next   <= valid_2 & last_2;
      cmd_target <= target_2;
    end
  end

  always_ff @(posedge clk) begin
    addr_0       <= left_rd_addr;
    addr_1       <= addr_0;
    addr_2       <= addr_1;
    left_data_2  <= addr_1[0] ? left_odd : left_even;
    right_data_2 <= (addr_1[0] ^ LAST_D0[0]) ? right_odd : right_even;
  end

  // Drive each pair of partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_valid <= 4'd0;
      cmd_valid <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        dsp_valid[p] <= valid_2 && target_2 == 2'(p);
        cmd_valid[p] <= cmd_next && cmd_target == 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2 && !target_2[1]) begin
      west_left_addr  <= addr_2;
      west_left_data  <= left_data_2;
      west_right_addr <= addr_2 - 9'(LAST_D0);
      west_right_data <= right_data_2;
    end
    if (valid_2 && target_2[1]) begin
      east_left_addr  <= addr_2;
      east_left_data  <= left_data_2;
      east_right_addr <= addr_2 - 9'(LAST_D0);
      east_right_data <= right_data_2;
    end
    if (cmd_next && !cmd_target[1]) begin
      west_conf_min <= row_conf;
    end
    if (cmd_next && cmd_target[1]) begin
      east_conf_min <= row_conf;
    end
  end

  assign row_push = cmd_next;

  // Check the copy protocol
  logic [3:0] idle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen <= 4'd0;
    end else begin
      idle_seen <= idle_seen | sts_idle;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    ((dsp_valid | cmd_valid) & ~idle_seen) == 4'd0)
    else $error("copy or command to a partition before its first sts_idle");

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(dsp_valid | cmd_valid))
    else $error("copy words to two partitions at once");

  // Measure the delay k of every scheduled copy word at the ports. The word
  // for left address a must be captured at edge P0 + a + 1 + k, which is
  // STS_LEAD - 1 + a + k edges after the edge that first samples the rise.
  logic [3:0][9:0] port_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_age <= '1;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (sts_last_pass[p] && !last_q1[p]) begin
          port_age[p] <= 10'd0;
        end else if (port_age[p] != '1) begin
          port_age[p] <= port_age[p] + 10'd1;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_late
    logic [8:0] left_addr;
    logic [9:0] late;
    assign left_addr = (p < 2) ? west_left_addr : east_left_addr;
    assign late = port_age[p] - 10'(STS_LEAD - 1) - 10'(left_addr);

    assert property (@(posedge clk) disable iff (!rst_n)
      dsp_valid[p] && !sts_idle[p] |-> port_age[p] != '1 && !late[0] && late <= 10'(LATE_LIMIT))
      else $error("scheduled copy word %0d for partition %0d with delay %0d, not even or above %0d",
                  left_addr, p, late, LATE_LIMIT);
  end

  // The word read at a staging edge loads the partition's dsp register
  // exactly three edges later.
  for (genvar p = 0; p < 4; p++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      dsp_valid[p] == ($past(rd_valid, 4) && $past(target, 4) == 2'(p)))
      else $error("copy word for partition %0d not three cycles after its staging read", p);
    assert property (@(posedge clk) disable iff (!rst_n)
      dsp_valid[p] |-> $past(left_rd_addr, 4) == (p < 2 ? west_left_addr : east_left_addr)
                       && $past(right_rd_addr, 4) == (p < 2 ? west_right_addr : east_right_addr))
      else $error("copy address for partition %0d out of step", p);
  end

endmodule
