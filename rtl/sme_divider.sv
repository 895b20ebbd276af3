// Pipelined sample divider

module sme_divider (
  input  logic             clk,
  input  logic [18:0]      numerator,
  input  logic             negative,
  input  logic [3:0][13:0] divisor,
  output logic [7:0]       sample
);

  // Bring down a numerator bit and try a quotient bit of 1
  function automatic logic [14:0] quotient_step(
    input logic [13:0] remainder,
    input logic        next_bit,
    input logic [13:0] base
  );
    logic [14:0] shifted;
    shifted = {remainder, next_bit};
    if (shifted < {1'b0, base}) begin
      quotient_step = {shifted[13:0], 1'b0};
    end else begin
      quotient_step = {14'(shifted - {1'b0, base}), 1'b1};
    end
  endfunction

  logic [13:0] rem_a;
  logic [13:0] rem_b;
  logic [13:0] rem_c;
  logic [4:0]  low_a;
  logic [2:0]  low_b;
  logic        low_c;
  logic [6:5]  quot_a;
  logic [6:3]  quot_b;
  logic [6:1]  quot_c;
  logic        neg_a;
  logic        neg_b;
  logic        neg_c;

  logic [13:0] rem_a_next;
  logic [13:0] rem_b_next;
  logic [13:0] rem_c_next;
  logic [6:5]  quot_a_next;
  logic [4:3]  quot_b_next;
  logic [2:1]  quot_c_next;
  logic [13:0] rem_a_mid;
  logic [13:0] rem_b_mid;
  logic [13:0] rem_c_mid;
  logic        last_bit;
  logic [6:0]  quotient;

  // Find quotient bits 6 and 5. The quotient is below 128, so the numerator's
  // upper 12 bits are already below the divisor.
  assign {rem_a_mid, quot_a_next[6]}  = quotient_step({2'b00, numerator[18:7]}, numerator[6], divisor[0]);
  assign {rem_a_next, quot_a_next[5]} = quotient_step(rem_a_mid, numerator[5], divisor[0]);

  // Find quotient bits 4 and 3
  assign {rem_b_mid, quot_b_next[4]}  = quotient_step(rem_a, low_a[4], divisor[1]);
  assign {rem_b_next, quot_b_next[3]} = quotient_step(rem_b_mid, low_a[3], divisor[1]);

  // Find quotient bits 2 and 1
  assign {rem_c_mid, quot_c_next[2]}  = quotient_step(rem_b, low_b[2], divisor[2]);
  assign {rem_c_next, quot_c_next[1]} = quotient_step(rem_c_mid, low_b[1], divisor[2]);

  // Find bit 0 and apply the sign
  assign last_bit = ({rem_c, low_c} >= {1'b0, divisor[3]});
  assign quotient = {quot_c, last_bit};

  always_ff @(posedge clk) begin
    rem_a  <= rem_a_next;
    low_a  <= numerator[4:0];
    quot_a <= quot_a_next;
    neg_a  <= negative;

    rem_b  <= rem_b_next;
    low_b  <= low_a[2:0];
    quot_b <= {quot_a, quot_b_next};
    neg_b  <= neg_a;

    rem_c  <= rem_c_next;
    low_c  <= low_b[0];
    quot_c <= {quot_b, quot_c_next};
    neg_c  <= neg_b;

    sample <= neg_c ? -{1'b0, quotient} : {1'b0, quotient};
  end

endmodule
