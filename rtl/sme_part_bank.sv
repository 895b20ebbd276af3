// Memory pair banked by pixel parity

module sme_part_bank (
  input  logic        clk,
  input  logic        capture_clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data
);

  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [7:0]  bank_addr [0:1];
  logic [63:0] bank_data [0:1];
  logic [63:0] captured [0:1];
  logic        odd_sampled;
  logic        odd_captured;

  // bank multiplexer and memories
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write & (write_addr[0] == 1'(b));
    assign bank_read[b] = read & (read_addr[0] == 1'(b));
    assign bank_addr[b] = bank_write[b] ? write_addr[8:1] : read_addr[8:1];

    sme_sram_256x64 u_mem (
      .clk   (clk),
      .read  (bank_read[b]),
      .write (bank_write[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_data[b])
    );

    // capture read data beside the pins
    always_ff @(posedge capture_clk) begin
      captured[b] <= bank_data[b];
    end
  end

  // select the bank that was read
  always_ff @(posedge capture_clk) begin
    odd_sampled <= read_addr[0];
    odd_captured <= odd_sampled;
  end

  assign read_data = odd_captured ? captured[1] : captured[0];

  // check that a write never meets a read in one bank
  // Each check starts one edge after the reset release, so that a simulation
  // that starts without a reset edge does not check its random start state.
  assert property (@(posedge clk) disable iff (!rst_n)
                   $past(rst_n) |-> (bank_write & bank_read) == 2'b00)
    else $error("read and write in one bank in one cycle");

endmodule
