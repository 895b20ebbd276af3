// Pixel normalizer

module sme_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_first,
  input  logic        in_frame,
  input  logic [7:0]  texture_min,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_frame
);

  // Sum, magnitudes, squares, V, six root stages, numerators, four divider
  // stages
  localparam int LATENCY = 15;
  localparam int PAYLOAD_BITS = 8 * 11 + 8 + 2;

  logic               gclk;
  logic [LATENCY:1]   valid;

  logic [63:0]        pixel_1;
  logic [10:0]        sum_1;
  logic [1:0]         marks_1;

  logic [7:0][10:0]   mag_2;
  logic [7:0]         neg_2;
  logic [1:0]         marks_2;

  logic [7:0][21:0]   square_3;
  logic [7:0][10:0]   mag_3;
  logic [7:0]         neg_3;
  logic [1:0]         marks_3;

  logic [24:0]        energy_4;
  logic [7:0][10:0]   mag_4;
  logic [7:0]         neg_4;
  logic [1:0]         marks_4;

  logic [12:0]        norm_10;
  logic [7:0][10:0]   mag_10;
  logic [7:0]         neg_10;
  logic [1:0]         marks_10;

  logic [7:0]         texture_q;
  logic [7:0]         texture_use;
  logic               zero_pixel;
  logic [7:0][18:0]   numerator_11;
  logic [7:0]         neg_11;
  logic [3:0][13:0]   divisor;
  logic [1:0]         marks_11;
  logic [1:0]         marks_12;
  logic [1:0]         marks_13;
  logic [1:0]         marks_14;

  // Stop the clock while the pipeline is empty
  sme_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid)),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-1:1], in_valid};
    end
  end

  // Sum the samples
  always_ff @(posedge gclk) begin
    pixel_1 <= in_data;
    sum_1   <= 11'(in_data[7:0]) + 11'(in_data[15:8]) + 11'(in_data[23:16]) + 11'(in_data[31:24])
             + 11'(in_data[39:32]) + 11'(in_data[47:40]) + 11'(in_data[55:48]) + 11'(in_data[63:56]);
    marks_1 <= {in_frame, in_first};
  end

  // Split t[k] = 8 s[k] - sum into magnitude and sign
  for (genvar k = 0; k < 8; k++) begin : g_mag
    logic [11:0] up;
    logic [10:0] down;
    assign up   = {1'b0, pixel_1[8 * k +: 8], 3'b000} - {1'b0, sum_1};
    assign down = sum_1 - {pixel_1[8 * k +: 8], 3'b000};

    always_ff @(posedge gclk) begin
      mag_2[k] <= up[11] ? down : up[10:0];
      neg_2[k] <= up[11];
    end
  end

  always_ff @(posedge gclk) begin
    marks_2 <= marks_1;
  end

  // Square the magnitudes
  for (genvar k = 0; k < 8; k++) begin : g_square
    always_ff @(posedge gclk) begin
      square_3[k] <= 22'(mag_2[k]) * 22'(mag_2[k]);
    end
  end

  always_ff @(posedge gclk) begin
    mag_3   <= mag_2;
    neg_3   <= neg_2;
    marks_3 <= marks_2;
  end

  // Sum the squares
  always_ff @(posedge gclk) begin
    energy_4 <= 25'(square_3[0]) + 25'(square_3[1]) + 25'(square_3[2]) + 25'(square_3[3])
              + 25'(square_3[4]) + 25'(square_3[5]) + 25'(square_3[6]) + 25'(square_3[7]);
    mag_4    <= mag_3;
    neg_4    <= neg_3;
    marks_4  <= marks_3;
  end

  // Take the norm
  sme_isqrt #(
    .PAYLOAD_BITS (PAYLOAD_BITS)
  ) u_isqrt (
    .clk         (gclk),
    .value       (energy_4),
    .payload_in  ({marks_4, neg_4, mag_4}),
    .root        (norm_10),
    .payload_out ({marks_10, neg_10, mag_10})
  );

  // Take the threshold from the input unit as a row's first pixel passes. The
  // input unit switches to a new frame's threshold while the previous frame's
  // last pixels are still in this pipeline.
  assign texture_use = (valid[10] && marks_10[0]) ? texture_min : texture_q;

  always_ff @(posedge gclk) begin
    texture_q <= texture_use;
  end

  assign zero_pixel = (norm_10 <= {3'b000, texture_use, 2'b00});

  // Form numerators 254 |t[k]| + N over the divisor 2N. A zero pixel divides
  // 0 by 2N + 1 instead, which gives 0 even for N = 0.
  for (genvar k = 0; k < 8; k++) begin : g_numerator
    logic [18:0] scaled;
    assign scaled = {mag_10[k], 8'h00} - {7'd0, mag_10[k], 1'b0};

    always_ff @(posedge gclk) begin
      numerator_11[k] <= zero_pixel ? 19'd0 : scaled + 19'(norm_10);
    end
  end

  always_ff @(posedge gclk) begin
    neg_11     <= neg_10;
    divisor[0] <= {norm_10, zero_pixel};
    divisor[1] <= divisor[0];
    divisor[2] <= divisor[1];
    divisor[3] <= divisor[2];
    marks_11   <= marks_10;
    marks_12   <= marks_11;
    marks_13   <= marks_12;
    marks_14   <= marks_13;
    {out_frame, out_first} <= marks_14;
  end

  // Divide
  for (genvar k = 0; k < 8; k++) begin : g_divider
    sme_divider u_divider (
      .clk       (gclk),
      .numerator (numerator_11[k]),
      .negative  (neg_11[k]),
      .divisor   (divisor),
      .sample    (out_data[8 * k +: 8])
    );
  end

  assign out_valid = valid[LATENCY];

endmodule
