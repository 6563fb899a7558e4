// Complex LMS weight updater, shared by the partition's lanes and taken by one lane per cycle.
// Each reference word r(m) starts four slots, one per lane, that form d = r - e, p = conj(r) * d,
// q = sat18(rnd(p, MU)) and w' = sat16(w + rnd(w * q, 14)) in seven stages, with each complex
// product formed whole in one stage. A slot asks for its weight on port B two edges after it starts
// and writes the result five edges after that read, so a write never meets a read slot.
module lms_updater #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  reference_event,
  input  logic                  reference_first,
  input  logic [31:0]           reference,
  input  logic [7:0]            reference_subband,
  input  logic [4:0]            mu,
  input  logic [LANES-1:0]      hold,
  input  logic [32*LANES-1:0]   estimates,
  input  logic [32*LANES-1:0]   weights,
  output logic                  read_valid,
  output logic [1:0]            read_lane,
  output logic [7:0]            read_subband,
  output logic                  write_valid,
  output logic [1:0]            write_lane,
  output logic [7:0]            write_subband,
  output logic [31:0]           write_data,
  input  logic                  write_blocked,
  output logic                  retry_valid,
  output logic [1:0]            retry_lane,
  output logic [7:0]            retry_subband,
  output logic [31:0]           retry_data
);

  // Lane-indexed inputs, widened to the four slots
  logic [127:0] estimate_slots;
  logic [127:0] weight_slots;
  logic [3:0]   hold_slots;

  assign estimate_slots = 128'(estimates);
  assign weight_slots   = 128'(weights);

  // Slot feed
  logic       feed_active;
  logic [1:0] feed_lane;
  logic       feed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_lane   <= 2'd0;
    end else if (reference_event) begin
      feed_active <= 1'b1;
      feed_lane   <= 2'd0;
    end else if (feed_active) begin
      feed_active <= (feed_lane != 2'd3);
      feed_lane   <= feed_lane + 2'd1;
    end
  end

  assign feed_valid = feed_active && (32'(feed_lane) < LANES);

  // Stage valids
  logic [7:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], feed_valid};
    end
  end

  // Sweep settings, latched at subband 0
  logic [4:0]       mu_q;
  logic [LANES-1:0] hold_q;

  assign hold_slots = 4'(hold_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_q   <= '0;
      hold_q <= '0;
    end else if (reference_event && reference_first) begin
      mu_q   <= mu;
      hold_q <= hold;
    end
  end

  // Datapath clock
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = reference_event || feed_active || (stage_valid != '0);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Reference hold
  // The next reference word arrives while lane 3 of this one is still waiting, so r(m) is kept here.
  logic [31:0] reference_q;
  logic [7:0]  subband_q;

  always_ff @(posedge datapath_clk) begin
    if (reference_event) begin
      reference_q <= reference;
      subband_q   <= reference_subband;
    end
  end

  // Stage tags
  logic [1:0] lane_tag    [1:7];
  logic [7:0] subband_tag [1:7];

  always_ff @(posedge datapath_clk) begin
    lane_tag[1]    <= feed_lane;
    subband_tag[1] <= subband_q;
    for (int s = 2; s <= 7; s++) begin
      lane_tag[s]    <= lane_tag[s-1];
      subband_tag[s] <= subband_tag[s-1];
    end
  end

  // Stage 1: error d = r - e
  logic [31:0]        estimate;
  logic signed [15:0] s1_rr;
  logic signed [15:0] s1_ri;
  logic signed [16:0] s1_dr;
  logic signed [16:0] s1_di;

  assign estimate = estimate_slots[32*feed_lane +: 32];

  always_ff @(posedge datapath_clk) begin
    s1_rr <= reference_q[31:16];
    s1_ri <= reference_q[15:0];
    s1_dr <= $signed(reference_q[31:16]) - $signed(estimate[31:16]);
    s1_di <= $signed(reference_q[15:0]) - $signed(estimate[15:0]);
  end

  // Stage 2: p = conj(r) * d
  logic signed [33:0] pr_q;
  logic signed [33:0] pi_q;

  always_ff @(posedge datapath_clk) begin
    pr_q <= 34'(s1_rr * s1_dr) + 34'(s1_ri * s1_di);
    pi_q <= 34'(s1_rr * s1_di) - 34'(s1_ri * s1_dr);
  end

  // Stage 3: p delay
  // The scaling is kept at stage 4 behind this plain delay, so it uses mu_q as it stands at that
  // edge, also when a reset clears MU in the middle of a sweep.
  logic signed [33:0] s3_pr;
  logic signed [33:0] s3_pi;

  always_ff @(posedge datapath_clk) begin
    s3_pr <= pr_q;
    s3_pi <= pi_q;
  end

  // Stage 4: q = sat18(rnd(p, MU))
  // Shifting 2p right by MU and rounding off one more bit gives rnd(p, MU) for every MU, zero included.
  function automatic logic signed [17:0] scale(input logic signed [33:0] value, input logic [4:0] shift);
    logic signed [34:0] shifted;
    logic signed [34:0] rounded;
    shifted = $signed({value, 1'b0}) >>> shift;
    rounded = (shifted + 35'sd1) >>> 1;
    if (rounded > 35'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -35'sd131072) begin
      return -18'sd131072;
    end
    return rounded[17:0];
  endfunction

  logic signed [17:0] qr;
  logic signed [17:0] qi;

  assign qr = scale(s3_pr, mu_q);
  assign qi = scale(s3_pi, mu_q);

  logic signed [17:0] qr_q;
  logic signed [17:0] qi_q;

  always_ff @(posedge datapath_clk) begin
    qr_q <= qr;
    qi_q <= qi;
  end

  // Stage 5: weight select
  logic [31:0]        weight;
  logic signed [15:0] s5_wr;
  logic signed [15:0] s5_wi;
  logic signed [17:0] s5_qr;
  logic signed [17:0] s5_qi;

  assign weight = weight_slots[32*lane_tag[4] +: 32];

  always_ff @(posedge datapath_clk) begin
    s5_wr <= weight[31:16];
    s5_wi <= weight[15:0];
    s5_qr <= qr_q;
    s5_qi <= qi_q;
  end

  // Stage 6: w + rnd(w * q, 14), as one sum
  // Adding w at bit 14 before the shift gives the same result as adding it after the rounding.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [34:0] wr_sum;
  logic signed [34:0] wi_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [20:0] wr_next_q;
  logic signed [20:0] wi_next_q;

  assign wr_sum = 35'(s5_wr * s5_qr) - 35'(s5_wi * s5_qi) + 35'sd8192 + (35'(s5_wr) <<< 14);
  assign wi_sum = 35'(s5_wr * s5_qi) + 35'(s5_wi * s5_qr) + 35'sd8192 + (35'(s5_wi) <<< 14);

  always_ff @(posedge datapath_clk) begin
    wr_next_q <= wr_sum[34:14];
    wi_next_q <= wi_sum[34:14];
  end

  // Stage 7: saturate
  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [31:0] s7_weight;

  always_ff @(posedge datapath_clk) begin
    s7_weight <= {saturate16(wr_next_q), saturate16(wi_next_q)};
  end

  // Port B requests
  assign read_valid    = stage_valid[2];
  assign read_lane     = lane_tag[2];
  assign read_subband  = subband_tag[2];

  assign write_valid   = stage_valid[7] && !hold_slots[lane_tag[7]];
  assign write_lane    = lane_tag[7];
  assign write_subband = subband_tag[7];
  assign write_data    = s7_weight;

  // Retry of a write that met a port-A read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
    end else begin
      retry_valid <= write_valid && write_blocked;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (write_valid && write_blocked) begin
      retry_lane    <= write_lane;
      retry_subband <= write_subband;
      retry_data    <= write_data;
    end
  end

endmodule
