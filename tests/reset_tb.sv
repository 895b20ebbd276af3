// Reset from an unknown state

`timescale 1ns/1ps

module reset_tb;

  localparam realtime PERIOD = 6.451;
  localparam int      RESET_CYCLES = 4;
  localparam int      SETTLE_EDGES = 4;
  localparam int      CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode = 1'b0;
  logic checking = 1'b0;
  int   edges = 0;

  always #(PERIOD / 2) clk = ~clk;

  // top level, streams idle and the output ready
  logic        s_left_tready;
  logic        s_right_tready;
  logic [31:0] m_depth_tdata;
  logic        m_depth_tvalid;
  logic        m_depth_tlast;
  logic        m_depth_tuser;
  logic [7:0]  top_scan_out;

  sme_top u_top (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_left_tdata   (64'd0),
    .s_left_tvalid  (1'b0),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (1'b0),
    .s_left_tuser   (2'd0),
    .s_right_tdata  (64'd0),
    .s_right_tvalid (1'b0),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (1'b0),
    .s_right_tuser  (1'b0),
    .m_depth_tdata  (m_depth_tdata),
    .m_depth_tvalid (m_depth_tvalid),
    .m_depth_tready (1'b1),
    .m_depth_tlast  (m_depth_tlast),
    .m_depth_tuser  (m_depth_tuser),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'd0),
    .scan_out       (top_scan_out)
  );

  // partition alone, no copy, command or credit
  logic        sts_last_pass;
  logic        sts_idle;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic [1:0]  part_scan_out;

  sme_part u_part (
    .clk             (clk),
    .rst_n           (rst_n),
    .dsp_left_valid  (1'b0),
    .dsp_left_addr   (9'd0),
    .dsp_left_data   (64'd0),
    .dsp_right_valid (1'b0),
    .dsp_right_addr  (9'd0),
    .dsp_right_data  (64'd0),
    .cmd_valid       (1'b0),
    .cmd_conf_min    (8'd0),
    .sts_last_pass   (sts_last_pass),
    .sts_idle        (sts_idle),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_credit      (1'b0),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (2'd0),
    .scan_out        (part_scan_out)
  );

  // outputs under test, one bit string each
  localparam int SIGNALS = 11;
  string names [SIGNALS] = '{
    "sme_top s_left_tready", "sme_top s_right_tready", "sme_top m_depth_tvalid",
    "sme_top m_depth_tlast", "sme_top m_depth_tuser", "sme_top m_depth_tdata",
    "sme_part sts_idle", "sme_part sts_last_pass", "sme_part res_valid",
    "sme_part res_last", "sme_part res_data"
  };
  int       unknown [SIGNALS];
  realtime  first [SIGNALS];
  logic [31:0] first_value [SIGNALS];

  function automatic logic [31:0] value(int index);
    case (index)
      0: return 32'(s_left_tready);
      1: return 32'(s_right_tready);
      2: return 32'(m_depth_tvalid);
      3: return 32'(m_depth_tlast);
      4: return 32'(m_depth_tuser);
      5: return m_depth_tdata;
      6: return 32'(sts_idle);
      7: return 32'(sts_last_pass);
      8: return 32'(res_valid);
      9: return 32'(res_last);
      default: return res_data;
    endcase
  endfunction

  // sample every clock edge, before the registers move
  always @(posedge clk or negedge clk) begin
    if (checking) begin
      edges++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(value(index))) begin
          if (unknown[index] == 0) begin
            first[index] = $realtime;
            first_value[index] = value(index);
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    automatic int failed = 0;

    // Hold test_mode high with +test_mode_reset. The release then meets a
    // clock edge 0.2 periods later, which the port rules must reject.
    if ($test$plusargs("test_mode_reset")) begin
      test_mode = 1'b1;
      $display("test_mode held high");
    end

    // Assert the reset from an unknown state ahead of the first clock edge,
    // since the RTL's assertions count on a reset before any edge.
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    $display("reset asserted at %0.3f ns", $realtime);

    // minimum pulse, released between edges
    #(PERIOD * RESET_CYCLES);
    rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    // check both edges of every cycle from the fourth rising edge on
    repeat (SETTLE_EDGES - 1) @(posedge clk);
    @(negedge clk);
    #(PERIOD * 0.1);
    checking = 1'b1;
    $display("checking every edge from %0.3f ns for %0d cycles", $realtime + PERIOD * 0.4, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(negedge clk);
    #(PERIOD * 0.1);
    checking = 1'b0;

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s: known at all %0d edges", names[index], edges);
      end else begin
        failed++;
        $display("FAIL %s: unknown at %0d of %0d edges, first at %0.3f ns (%0b)", names[index],
                 unknown[index], edges, first[index], first_value[index]);
      end
    end
    $display("%0d checks", SIGNALS);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
