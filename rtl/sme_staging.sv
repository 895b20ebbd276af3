// Row staging buffer

module sme_staging #(
  parameter bit KEEP_CONF = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_first,
  input  logic        wr_frame,
  input  logic [7:0]  wr_conf_min,

  output logic        full,
  output logic        frame,
  output logic [7:0]  conf_min,

  input  logic        rd_valid,
  input  logic [8:0]  rd_addr,
  input  logic        free,
  output logic [63:0] rd_even,
  output logic [63:0] rd_odd
);

  logic [8:0]  count;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [63:0] bank_data [2];

  // Count writes and hold the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
      full  <= 1'b0;
    end else begin
      if (wr_valid) begin
        count <= count + 9'd1;
      end
      if (wr_valid && count == 9'd511) begin
        full <= 1'b1;
      end else if (free) begin
        full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_first) begin
      frame <= wr_frame;
    end
  end

  // Keep conf_min of the row
  if (KEEP_CONF) begin : g_conf
    always_ff @(posedge clk) begin
      if (wr_valid && wr_first) begin
        conf_min <= wr_conf_min;
      end
    end
  end else begin : g_no_conf
    assign conf_min = 8'd0;
  end

  // Place even and odd pixels
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = wr_valid & (count[0] == 1'(b));
    assign bank_read[b]  = rd_valid & (rd_addr[0] == 1'(b));

    sme_sram_256x64 u_sram (
      .clk   (clk),
      .read  (bank_read[b]),
      .write (bank_write[b]),
      .addr  (wr_valid ? count[8:1] : rd_addr[8:1]),
      .wdata (wr_data),
      .rdata (bank_data[b])
    );
  end

  // Capture read data beside the memories
  always_ff @(posedge clk) begin
    rd_even <= bank_data[0];
    rd_odd  <= bank_data[1];
  end

  // Check buffer use
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_valid && (full || rd_valid)))
    else $error("staging write while the row is held or read");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_write[0] && bank_read[0]) && !(bank_write[1] && bank_read[1]))
    else $error("staging bank read and write in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n)
    !rd_valid || full)
    else $error("staging read without a row");

  assert property (@(posedge clk) disable iff (!rst_n)
    !wr_valid || (wr_first == (count == 9'd0)))
    else $error("staging row mark out of step");

endmodule
