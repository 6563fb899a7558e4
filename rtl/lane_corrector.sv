// One lane of weight correction. Each valid sample is multiplied by its subband's complex weight in
// a single stage that forms both products and their sum, then rounded half up at bit 13 and saturated
// to 14 bits, and held one more stage to keep the pipeline depth. Every stage has its own clock gate
// and loads only when the sample entering it is valid, so an idle lane holds still.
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

  logic signed [11:0] xi;
  logic signed [11:0] xq;
  logic signed [15:0] wr;
  logic signed [15:0] wi;

  assign xi = sample_q[23:12];
  assign xq = sample_q[11:0];
  assign wr = weight_q[31:16];
  assign wi = weight_q[15:0];

  // Complex product
  // Bits below 12 cannot change the rounding at bit 13 once the sum is formed, so they are dropped here.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [28:0] yi_sum;
  logic signed [28:0] yq_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [16:0] yi_q;
  logic signed [16:0] yq_q;

  assign yi_sum = 29'(xi * wr) - 29'(xq * wi);
  assign yq_sum = 29'(xi * wi) + 29'(xq * wr);

  always_ff @(posedge stage_clk[1]) begin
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

  logic [27:0] rounded_q;

  always_ff @(posedge stage_clk[2]) begin
    rounded_q <= {round_saturate(yi_q), round_saturate(yq_q)};
  end

  // Output hold
  always_ff @(posedge stage_clk[3]) begin
    result <= rounded_q;
  end

endmodule
