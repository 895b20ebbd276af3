// Scan shift bench

`timescale 1ns/1ps

module scan_flush;

`ifdef SCAN_FLUSH_SME_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif

  localparam realtime HALF = 5.0;
  localparam realtime PERIOD = 6.451;
  localparam int      RESET_CYCLES = 4;

  // The constraints time paths from scan_en, test_mode and rst_n over 7
  // functional periods, so the bench stops the clock for one 50 ns shift
  // period after each change, as the tester does.
  localparam realtime SETTLE = 50.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  string             short_gap = "";
  bit                reset_pulse;

  // one cycle, ending on the falling edge
  task automatic pulse();
    #(HALF) clk = 1'b1;
    #(HALF) clk = 1'b0;
  endtask

  // Hold the clock low after a change so that the next rising edge comes one
  // shift period later. +short_gap=NAME gives that change 3 functional
  // periods instead, which the port rules must reject.
  task automatic settle(input string name);
    realtime gap;
    gap = name == short_gap ? 3 * PERIOD : SETTLE;
    $display("scan flush: %s changed at %0.3f ns, next rising edge %0.3f ns later", name, $realtime, gap);
    #(gap - HALF);
  endtask

  // every input low but the scan and reset ports
`ifdef SCAN_FLUSH_SME_TOP
  sme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_left_tdata   (64'd0),
    .s_left_tvalid  (1'b0),
    .s_left_tready  (),
    .s_left_tlast   (1'b0),
    .s_left_tuser   (2'd0),
    .s_right_tdata  (64'd0),
    .s_right_tvalid (1'b0),
    .s_right_tready (),
    .s_right_tlast  (1'b0),
    .s_right_tuser  (1'b0),
    .m_depth_tdata  (),
    .m_depth_tvalid (),
    .m_depth_tready (1'b0),
    .m_depth_tlast  (),
    .m_depth_tuser  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  sme_part dut (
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
    .sts_last_pass   (),
    .sts_idle        (),
    .res_valid       (),
    .res_data        (),
    .res_last        (),
    .res_credit      (1'b0),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  initial begin
    string             pattern_name;
    string             record_name;
    int                pattern_file;
    int                record_file;
    int                cycles = 0;
    logic [CHAINS-1:0] bits;

    if (!$value$plusargs("pattern=%s", pattern_name) || !$value$plusargs("record=%s", record_name))
      $fatal(1, "usage: +pattern=FILE +record=FILE");
    pattern_file = $fopen(pattern_name, "r");
    record_file = $fopen(record_name, "w");
    if (pattern_file == 0 || record_file == 0)
      $fatal(1, "cannot open %s or %s", pattern_name, record_name);
    void'($value$plusargs("short_gap=%s", short_gap));
    reset_pulse = $test$plusargs("reset_pulse");

    // reset in the functional mode, then enter test mode in reset
    repeat (RESET_CYCLES) pulse();
    test_mode = 1'b1;
    settle("test_mode");
    repeat (RESET_CYCLES) pulse();

    // release the reset through the synchronizers' bypass, then enter shift
    rst_n = 1'b1;
    settle("rst_n");
    pulse();
    scan_en = 1'b1;
    settle("scan_en");

    // Record each output at the falling edge, then present the next input
    // bit, so that a chain of N flops shows an input bit N lines later.
    while ($fscanf(pattern_file, "%b\n", bits) == 1) begin
      pulse();
      $fwrite(record_file, "%b\n", scan_out);
      scan_in = bits;
      cycles++;
      if (cycles % 1000 == 0)
        $display("scan flush: %0d cycles", cycles);

      // +reset_pulse pulses rst_n in shift, which the port rules must reject
      if (reset_pulse && cycles == 16) begin
        rst_n = 1'b0;
        settle("rst_n");
        pulse();
        rst_n = 1'b1;
        settle("rst_n");
      end
    end
    $fclose(record_file);
    $display("scan flush: shifted %0d cycles", cycles);

    // leave shift for one capture edge
    scan_en = 1'b0;
    settle("scan_en");
    pulse();
    $finish;
  end

endmodule
