// Despreading of one lane: adds or subtracts the broadcast integral to the lane's stored estimate
module lane_despreader (
  input  logic        clk,
  input  logic [31:0] estimate,
  input  logic [31:0] integral,
  input  logic        sign,
  input  logic        first,
  output logic [31:0] update
);

  // Both parts wrap at 16 bits, because partial sums may exceed the range before the codes cancel.
  function automatic logic [15:0] accumulate(input logic [15:0] stored, input logic [15:0] term,
                                             input logic negate, input logic start);
    logic [15:0] base;
    logic [15:0] signed_term;
    base        = start ? 16'd0 : stored;
    signed_term = negate ? 16'd0 - term : term;
    return base + signed_term;
  endfunction

  always_ff @(posedge clk) begin
    update <= {accumulate(estimate[31:16], integral[31:16], sign, first),
               accumulate(estimate[15:0], integral[15:0], sign, first)};
  end

endmodule
