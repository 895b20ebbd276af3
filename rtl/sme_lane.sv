// Disparity lane

module sme_lane #(
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic [63:0]        left_in,
  input  logic [63:0]        right_in,
  input  logic               first,
  input  logic               last,
  output logic [63:0]        right_pixel,
  output logic signed [16:0] score
);

  logic [63:0]        left_pixel;
  logic signed [15:0] product [0:7];
  logic signed [16:0] pair [0:3];
  logic signed [17:0] quad [0:1];
  logic signed [18:0] dot;
  logic signed [18:0] dot_prev;
  logic signed [19:0] partial;
  logic signed [20:0] sum;
  logic signed [16:0] clamped;
  logic signed [16:0] delayed [0:INDEX];

  // pixel registers
  // Each lane keeps its own copy of the left pixel, so that the multipliers
  // do not wait for a register that drives all lanes.
  always_ff @(posedge clk) begin
    left_pixel <= left_in;
    right_pixel <= right_in;
  end

  // sample products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      product[k] <= signed'(left_pixel[8*k +: 8]) * signed'(right_pixel[8*k +: 8]);
    end
  end

  // dot product in three adder stages
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair[k] <= 17'(product[2*k]) + 17'(product[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad[k] <= 18'(pair[2*k]) + 18'(pair[2*k+1]);
    end
    dot <= 19'(quad[0]) + 19'(quad[1]);
  end

  // neighbour sum over x - 1, x and x + 1, with D(-1) and D(512) at zero
  always_ff @(posedge clk) begin
    dot_prev <= dot;
    partial <= (first ? 20'sd0 : 20'(dot_prev)) + 20'(dot);
  end

  assign sum = 21'(partial) + (last ? 21'sd0 : 21'(dot));

  always_comb begin
    if (sum > 21'sd65535) begin
      clamped = 17'sd65535;
    end else if (sum < -21'sd65536) begin
      clamped = -17'sd65536;
    end else begin
      clamped = sum[16:0];
    end
  end

  // align the score with winner stage INDEX
  always_ff @(posedge clk) begin
    delayed[0] <= clamped;
    for (int k = 1; k <= INDEX; k++) begin
      delayed[k] <= delayed[k-1];
    end
  end

  assign score = delayed[INDEX];

endmodule
