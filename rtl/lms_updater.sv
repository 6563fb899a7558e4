// Complex LMS weight updater, shared by the partition's lanes. Each reference word r(m) starts four
// slots of two cycles, one per lane, that form d = r - e, p = conj(r) * d, q = sat18(rnd(p, MU)) and
// w' = sat16(w + rnd(w * q, 14)). Each complex product takes both cycles of its slot on one pair of
// multipliers, the real part first and then the imaginary part from the same registers swapped.
// A slot reads its weight on port B two cycles after it starts and writes the result six cycles
// after that read, so a write, even one held a cycle by a port-A collision, never meets a read slot.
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

  // Slot feed, two cycles a slot
  logic       feed_active;
  logic [1:0] feed_lane;
  logic       feed_phase;
  logic       slot_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_active <= 1'b0;
      feed_lane   <= 2'd0;
      feed_phase  <= 1'b0;
    end else if (reference_event) begin
      feed_active <= 1'b1;
      feed_lane   <= 2'd0;
      feed_phase  <= 1'b0;
    end else if (feed_active) begin
      feed_phase <= !feed_phase;
      if (feed_phase) begin
        feed_active <= (feed_lane != 2'd3);
        feed_lane   <= feed_lane + 2'd1;
      end
    end
  end

  assign slot_start = feed_active && !feed_phase && (32'(feed_lane) < LANES);

  // Stage valids, stage_valid[n] high n cycles after a slot start
  logic [8:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], slot_start};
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

  // Load clocks of the registers that hold for a whole slot
  logic operand_clk;
  logic read_tag_clk;
  logic weight_clk;
  logic write_tag_clk;
  logic real_clk;
  logic imaginary_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  clock_gate u_read_tag_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (read_tag_clk)
  );

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (weight_clk)
  );

  clock_gate u_write_tag_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (test_enable),
    .gated_clk   (write_tag_clk)
  );

  clock_gate u_real_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (test_enable),
    .gated_clk   (real_clk)
  );

  clock_gate u_imaginary_gate (
    .clk         (clk),
    .enable      (stage_valid[7]),
    .test_enable (test_enable),
    .gated_clk   (imaginary_clk)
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

  // Slot tags
  logic [1:0] lane_tag1;
  logic [7:0] subband_tag1;
  logic [1:0] lane_tag2;
  logic [7:0] subband_tag2;
  logic [1:0] lane_tag3;
  logic [7:0] subband_tag3;
  logic [1:0] lane_tag4;
  logic [7:0] subband_tag4;

  // Stage 1: error d = r - e as multiplier operands
  // The operands are loaded for the real part of p and swapped, with ri negated, for the imaginary
  // part, so that no select sits in front of the multipliers.
  logic [31:0]        estimate;
  logic signed [16:0] dr;
  logic signed [16:0] di;
  logic signed [15:0] s1_rr;
  logic signed [16:0] s1_ri;
  logic signed [16:0] s1_first;
  logic signed [16:0] s1_second;

  assign estimate = estimate_slots[32*feed_lane +: 32];
  assign dr       = 17'($signed(reference_q[31:16])) - 17'($signed(estimate[31:16]));
  assign di       = 17'($signed(reference_q[15:0])) - 17'($signed(estimate[15:0]));

  always_ff @(posedge operand_clk) begin
    lane_tag1    <= feed_lane;
    subband_tag1 <= subband_q;
    s1_rr        <= reference_q[31:16];
  end

  always_ff @(posedge datapath_clk) begin
    if (slot_start) begin
      s1_ri     <= 17'($signed(reference_q[15:0]));
      s1_first  <= dr;
      s1_second <= di;
    end else begin
      s1_ri     <= -s1_ri;
      s1_first  <= s1_second;
      s1_second <= s1_first;
    end
  end

  // Stage 2: p = conj(r) * d
  // pr = rr*dr + ri*di comes out of the first cycle and pi = rr*di - ri*dr out of the second.
  logic signed [33:0] p_q;

  always_ff @(posedge datapath_clk) begin
    p_q <= 34'(s1_rr * s1_first) + 34'(s1_ri * s1_second);
  end

  // Stage 3: q = sat18(rnd(p, MU)), one part a cycle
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

  logic signed [17:0] q_q;
  logic signed [17:0] qr_hold;

  always_ff @(posedge datapath_clk) begin
    q_q <= scale(p_q, mu_q);
    if (stage_valid[3]) begin
      qr_hold <= q_q;
    end
  end

  always_ff @(posedge read_tag_clk) begin
    lane_tag2    <= lane_tag1;
    subband_tag2 <= subband_tag1;
  end

  // Stage 4: weight select as multiplier operands
  // As in stage 1, the real part of w * q is formed first and the operands are then swapped, with
  // wi negated, for the imaginary part. w itself is added at bit 14 of the same sum.
  logic [31:0]        weight;
  logic signed [15:0] s4_wr;
  logic signed [15:0] s4_wi;
  logic signed [16:0] s4_wi_signed;
  logic signed [15:0] s4_addend;
  logic signed [17:0] s4_first;
  logic signed [17:0] s4_second;

  assign weight = weight_slots[32*lane_tag2 +: 32];

  always_ff @(posedge weight_clk) begin
    lane_tag3    <= lane_tag2;
    subband_tag3 <= subband_tag2;
    s4_wr        <= weight[31:16];
    s4_wi        <= weight[15:0];
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[4]) begin
      s4_wi_signed <= -17'($signed(weight[15:0]));
      s4_addend    <= weight[31:16];
      s4_first     <= qr_hold;
      s4_second    <= q_q;
    end else begin
      s4_wi_signed <= -s4_wi_signed;
      s4_addend    <= s4_wi;
      s4_first     <= s4_second;
      s4_second    <= s4_first;
    end
  end

  // Stage 5: w + rnd(w * q, 14), as one sum
  // wr*qr - wi*qi comes out of the first cycle and wr*qi + wi*qr out of the second. Adding w at
  // bit 14 before the shift gives the same result as adding it after the rounding.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [34:0] w_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [20:0] w_next_q;

  assign w_sum = 35'(s4_wr * s4_first) + 35'(s4_wi_signed * s4_second) + 35'sd8192 + (35'(s4_addend) <<< 14);

  always_ff @(posedge datapath_clk) begin
    w_next_q <= w_sum[34:14];
  end

  // Stage 6: saturate, one part a cycle
  function automatic logic [15:0] saturate16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [15:0] s6_wr;
  logic [15:0] s6_wi;

  always_ff @(posedge write_tag_clk) begin
    lane_tag4    <= lane_tag3;
    subband_tag4 <= subband_tag3;
  end

  always_ff @(posedge real_clk) begin
    s6_wr <= saturate16(w_next_q);
  end

  always_ff @(posedge imaginary_clk) begin
    s6_wi <= saturate16(w_next_q);
  end

  // Port B requests
  assign read_valid    = stage_valid[2];
  assign read_lane     = lane_tag1;
  assign read_subband  = subband_tag1;

  assign write_valid   = stage_valid[8] && !hold_slots[lane_tag4];
  assign write_lane    = lane_tag4;
  assign write_subband = subband_tag4;
  assign write_data    = {s6_wr, s6_wi};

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
