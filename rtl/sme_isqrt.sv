// Pipelined integer square root

module sme_isqrt #(
  parameter int PAYLOAD_BITS = 1
) (
  input  logic                    clk,
  input  logic [24:0]             value,
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic [12:0]             root,
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  // Stage 0 takes root bits 12 to 10, where the remainder is still narrow,
  // and each later stage two bits.
  localparam int STAGES = 6;

  // Bring down two bits and try a root bit of 1
  function automatic logic [26:0] root_step(
    input logic [13:0] remainder,
    input logic [12:0] partial,
    input logic [1:0]  pair
  );
    logic [15:0] shifted;
    logic [15:0] trial;
    shifted = {remainder, pair};
    trial   = {1'b0, partial, 2'b01};
    if (shifted < trial) begin
      root_step = {shifted[13:0], partial[11:0], 1'b0};
    end else begin
      root_step = {14'(shifted - trial), partial[11:0], 1'b1};
    end
  endfunction

  logic [13:0]             rem_stage   [STAGES];
  logic [12:0]             root_stage  [STAGES];
  logic [25:0]             value_stage [STAGES];
  logic [PAYLOAD_BITS-1:0] load_stage  [STAGES];

  assign rem_stage[0]   = 14'd0;
  assign root_stage[0]  = 13'd0;
  assign value_stage[0] = {1'b0, value};
  assign load_stage[0]  = payload_in;

  for (genvar j = 0; j < STAGES; j++) begin : g_stage
    localparam int FIRST = (j == 0) ? 12 : 11 - 2 * j;
    localparam int LOW   = 10 - 2 * j;

    logic [13:0] rem_next;
    logic [12:0] root_next;

    // Run the steps of this stage
    always_comb begin
      logic [13:0] r;
      logic [12:0] q;
      r = rem_stage[j];
      q = root_stage[j];
      for (int i = FIRST; i >= LOW; i--) begin
        {r, q} = root_step(r, q, value_stage[j][2 * i +: 2]);
      end
      rem_next  = r;
      root_next = q;
    end

    if (j < STAGES - 1) begin : g_inner
      logic [13 - LOW:0]       rem_q;
      logic [12 - LOW:0]       root_q;
      logic [2 * LOW - 1:0]    value_q;
      logic [PAYLOAD_BITS-1:0] load_q;

      always_ff @(posedge clk) begin
        rem_q   <= rem_next[13 - LOW:0];
        root_q  <= root_next[12 - LOW:0];
        value_q <= value_stage[j][2 * LOW - 1:0];
        load_q  <= load_stage[j];
      end

      assign rem_stage[j + 1]   = {{LOW{1'b0}}, rem_q};
      assign root_stage[j + 1]  = {{LOW{1'b0}}, root_q};
      assign value_stage[j + 1] = {{(26 - 2 * LOW){1'b0}}, value_q};
      assign load_stage[j + 1]  = load_q;
    end else begin : g_last
      // Keep the root only, as no step follows
      always_ff @(posedge clk) begin
        root        <= root_next;
        payload_out <= load_stage[j];
      end
    end
  end

endmodule
