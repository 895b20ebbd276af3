// Row queue rules of the output unit

module sme_output_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       row_push,
  input logic       word_valid,
  input logic       word_last,
  input logic [3:0] row_count,
  input logic [2:0] row_read,
  input logic [2:0] row_write,
  input logic [6:0] disp_min,
  input logic [6:0] row_disps [8],
  input logic [31:0] word_data,
  input logic [33:0] arrival
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset, never push into a full queue, and never end a row that
  // was not pushed, as the dispatcher and the partitions' credits ensure.
  always_comb begin
    if (!started) assume (!rst_n);
    if (rst_n) begin
      assume (!(row_push && row_count == 4'd8));
      assume (!(word_valid && word_last && row_count == 4'd0));
    end
  end

  // The compare register holds the value of the row whose words arrive,
  // and bit 20 of an arriving word follows it.
  always_comb begin
    if (started && rst_n) begin
      assert (row_count <= 4'd8);
      assert (row_write == row_read + row_count[2:0]);
      if (row_count != 4'd0) begin
        assert (disp_min == row_disps[row_read]);
        assert (arrival[20] == (word_data[20] && !(word_data[11:5] < row_disps[row_read])));
      end
    end
  end

endmodule

bind sme_output sme_output_rules u_rules (.*);
