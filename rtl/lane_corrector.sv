// One lane of weight correction. Each valid sample is multiplied by its subband's complex weight in
// two stages, eight 12x8 partial products first and their shifted sums next, then rounded half up
// at bit 13 and saturated to 14 bits. Every stage has its own clock gate and loads only when the
// sample entering it is valid, so an idle lane holds still and never passes garbage downstream.
module lane_corrector (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [3:0]  stage_valid,
  input  logic [23:0] sample,
  input  logic [31:0] weight_dout,
  output logic [27:0] result
);

  logic [3:0] stage_clk;

  for (genvar s = 0; s < 4; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );
  end

  // Lane register and weight capture
  // The weight flops take A_DOUT straight from the pins, because the read leaves almost no time.
  logic [23:0] sample_q;
  logic [31:0] weight_q;

  always_ff @(posedge stage_clk[0]) begin
    sample_q <= sample;
    weight_q <= weight_dout;
  end

  // Partial products
  logic signed [11:0] xi;
  logic signed [11:0] xq;
  logic signed [7:0]  wr_high;
  logic signed [7:0]  wi_high;
  logic signed [8:0]  wr_low;
  logic signed [8:0]  wi_low;

  assign xi      = sample_q[23:12];
  assign xq      = sample_q[11:0];
  assign wr_high = weight_q[31:24];
  assign wi_high = weight_q[15:8];
  assign wr_low  = {1'b0, weight_q[23:16]};
  assign wi_low  = {1'b0, weight_q[7:0]};

  logic signed [19:0] xi_wr_high_q;
  logic signed [19:0] xi_wr_low_q;
  logic signed [19:0] xq_wi_high_q;
  logic signed [19:0] xq_wi_low_q;
  logic signed [19:0] xi_wi_high_q;
  logic signed [19:0] xi_wi_low_q;
  logic signed [19:0] xq_wr_high_q;
  logic signed [19:0] xq_wr_low_q;

  always_ff @(posedge stage_clk[1]) begin
    xi_wr_high_q <= xi * wr_high;
    xi_wr_low_q  <= xi * wr_low;
    xq_wi_high_q <= xq * wi_high;
    xq_wi_low_q  <= xq * wi_low;
    xi_wi_high_q <= xi * wi_high;
    xi_wi_low_q  <= xi * wi_low;
    xq_wr_high_q <= xq * wr_high;
    xq_wr_low_q  <= xq * wr_low;
  end

  // Final add and complex combine
  // Bits below 12 cannot change the rounding at bit 13 once the sum is formed, so they are dropped here.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [28:0] yi_sum;
  logic signed [28:0] yq_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] yi_q;
  logic signed [16:0] yq_q;

  assign yi_sum = ((29'(xi_wr_high_q) - 29'(xq_wi_high_q)) <<< 8) + 29'(xi_wr_low_q) - 29'(xq_wi_low_q);
  assign yq_sum = ((29'(xi_wi_high_q) + 29'(xq_wr_high_q)) <<< 8) + 29'(xi_wi_low_q) + 29'(xq_wr_low_q);

  always_ff @(posedge stage_clk[2]) begin
    yi_q <= yi_sum[28:12];
    yq_q <= yq_sum[28:12];
  end

  // Round and saturate
  function automatic logic [13:0] round_saturate(input logic signed [16:0] value);
    logic signed [17:0] rounded;
    rounded = ($signed({value[16], value}) + 18'sd1) >>> 1;
    if (rounded > 18'sd8191) begin
      return 14'h1fff;
    end
    if (rounded < -18'sd8192) begin
      return 14'h2000;
    end
    return rounded[13:0];
  endfunction

  always_ff @(posedge stage_clk[3]) begin
    result <= {round_saturate(yi_q), round_saturate(yq_q)};
  end

endmodule
