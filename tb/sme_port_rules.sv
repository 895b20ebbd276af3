// Scan and reset port rules

`timescale 1ns/1ps

module sme_port_rules #(
  parameter real PERIOD = 6.451,
  parameter int  CYCLES = 7
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  localparam real GAP = CYCLES * PERIOD;
  localparam int  SIGNALS = 3;

  // Allow 1 ps for the benches' delays, which round to their time precision.
  localparam real ROUNDING = 0.001;

  string   names [SIGNALS] = '{"scan_en", "test_mode", "rst_n"};
  logic    last [SIGNALS];
  realtime changed [SIGNALS];
  bit      waiting [SIGNALS];
  string   where;

  initial
    $sformat(where, "%m");

  // Take the values that the ports settled to at time 0. A constant port
  // has no event in the four-state simulator, and its first change would
  // otherwise look like one from an unknown value.
  initial begin
    #0.001;
    last = '{scan_en, test_mode, rst_n};
  end

  // note a change, not the settling at time 0 nor a first known value
  function automatic void note(int index, logic value, bit applies);
    if ($realtime > 0 && !$isunknown(last[index]) && value !== last[index] && applies) begin
      changed[index] = $realtime;
      waiting[index] = 1'b1;
    end
    last[index] = value;
  endfunction

  always @(scan_en)
    note(0, scan_en, 1'b1);

  always @(test_mode)
    note(1, test_mode, 1'b1);

  // With test_mode low, rst_n reaches only the reset synchronizers, which
  // take a release at any time, so only changes in test mode are checked.
  always @(rst_n)
    note(2, rst_n, test_mode !== 1'b0);

  // Shift is timed with rst_n held at 1, so the tester must hold rst_n high
  // from before scan_en rises until after it falls.
  realtime reset_changed = 0.0;

  always @(rst_n) begin
    if ($realtime > 0 && scan_en === 1'b1)
      $error("%s: rst_n changed to %b at %0.3f ns while scan_en was high", where, rst_n, $realtime);
    reset_changed = $realtime;
  end

  always @(scan_en)
    if ($realtime > 0 && !$isunknown(scan_en)) begin
      if (rst_n !== 1'b1 || reset_changed == $realtime)
        $error("%s: scan_en changed to %b at %0.3f ns without rst_n held high", where, scan_en, $realtime);
      else
        $display("%s: scan_en changed to %b at %0.3f ns with rst_n held high since %0.3f ns", where, scan_en,
                 $realtime, reset_changed);
    end

  // Check the first rising edge after each change. A change at the instant of
  // an edge counts as launched by it, so the edge after that is checked.
  always @(posedge clk) begin
    for (int index = 0; index < SIGNALS; index++) begin
      if (waiting[index] && $realtime > changed[index]) begin
        waiting[index] = 1'b0;
        if ($realtime - changed[index] < GAP - ROUNDING)
          $error("%s: %s changed at %0.3f ns and clk rose %0.3f ns later, under the %0.3f ns of %0d periods",
                 where, names[index], changed[index], $realtime - changed[index], GAP, CYCLES);
        else
          $display("%s: %s changed at %0.3f ns, next rising edge of clk %0.3f ns later", where,
                   names[index], changed[index], $realtime - changed[index]);
      end
    end
  end

endmodule

bind sme_top sme_port_rules u_port_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);

bind sme_part sme_port_rules u_port_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .test_mode (test_mode)
);
