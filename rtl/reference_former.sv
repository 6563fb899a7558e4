// Array-mean reference: despreads every broadcast chip integral with the sum S of the enabled
// lanes' chip signs and accumulates t = rne(S * a * R(n), 16) into the reference memory, where
// a is the pre-shifted integral and R(n) = round(65536 / n) for n enabled lanes. The memory is
// single-port, so each word is read on one edge and written three edges later; chip 0 writes
// without reading. In the sweep it reads r(m) for the broadcast bus, and posted register reads
// take any edge that is left free.
module reference_former #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Broadcast bus, as the partitions see it
  input  logic                  bcast_valid,
  input  logic                  bcast_mode,
  input  logic                  bcast_first,
  input  logic [7:0]            bcast_subband,
  input  logic [3:0]            bcast_preshift,
  input  logic [31:0]           bcast_data,
  input  logic                  bcast_busy,

  // Chip signs of every element and the lanes in the mean
  input  logic [4*LANES-1:0]    code_sign,
  input  logic [4*LANES-1:0]    lane_enable,

  // Sweep readout
  input  logic                  sweep_read,
  input  logic [7:0]            sweep_subband,
  output logic [31:0]           sweep_word,

  // Posted register reads
  input  logic                  ref_read_req,
  input  logic [7:0]            ref_read_addr,
  output logic                  ref_read_ack,
  output logic [31:0]           ref_read_data
);

  localparam int ELEMENTS = 4 * LANES;

  function automatic logic [16:0] reciprocal(input logic [4:0] count);
    case (count)
      5'd1:    return 17'd65536;
      5'd2:    return 17'd32768;
      5'd3:    return 17'd21845;
      5'd4:    return 17'd16384;
      5'd5:    return 17'd13107;
      5'd6:    return 17'd10923;
      5'd7:    return 17'd9362;
      5'd8:    return 17'd8192;
      5'd9:    return 17'd7282;
      5'd10:   return 17'd6554;
      5'd11:   return 17'd5958;
      5'd12:   return 17'd5461;
      5'd13:   return 17'd5041;
      5'd14:   return 17'd4681;
      5'd15:   return 17'd4369;
      5'd16:   return 17'd4096;
      default: return 17'd0;
    endcase
  endfunction

  function automatic logic [4:0] popcount(input logic [ELEMENTS-1:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int k = 0; k < ELEMENTS; k++) begin
      total = total + 5'(bits[k]);
    end
    return total;
  endfunction

  // Round to nearest, ties to even, dropping 16 bits
  function automatic logic [17:0] round_even(input logic [33:0] value);
    logic [17:0] quotient;
    quotient = value[33:16];
    if (value[15] && ((|value[14:0]) || quotient[0])) begin
      quotient = quotient + 18'd1;
    end
    return quotient;
  endfunction

  // Posted request, held while the clock is stopped
  logic       post_pending;
  logic [7:0] post_addr;
  logic       post_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_pending <= 1'b0;
      post_addr    <= 8'd0;
    end else if (ref_read_req) begin
      post_pending <= 1'b1;
      post_addr    <= ref_read_addr;
    end else if (post_issue) begin
      post_pending <= 1'b0;
    end
  end

  // Clock gate
  logic       request;
  logic [3:0] hold_count;
  logic       datapath_clk;

  assign request = bcast_busy || bcast_valid || sweep_read || post_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 4'd0;
    end else if (request) begin
      hold_count <= 4'd15;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (request || hold_count != 4'd0),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Broadcast input register
  // It matches the partitions' input register, so this former sees every word in the same cycle
  // as they do. The raw valid and busy keep the gate open for it.
  logic        bcast_in_valid_q;
  logic        bcast_in_mode_q;
  logic        bcast_in_first_q;
  logic [7:0]  bcast_in_subband_q;
  logic [3:0]  bcast_in_preshift_q;
  logic [31:0] bcast_in_data_q;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_in_valid_q <= 1'b0;
    end else begin
      bcast_in_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    bcast_in_mode_q     <= bcast_mode;
    bcast_in_first_q    <= bcast_first;
    bcast_in_subband_q  <= bcast_subband;
    bcast_in_preshift_q <= bcast_preshift;
    bcast_in_data_q     <= bcast_data;
  end

  // Code sum and scale
  // code_scale = S * R(n) = n * R(n) - negatives * 2 * R(n) for n enabled lanes, built in two
  // stages. The lane enables are delayed to match the three registers that the chip signs pass
  // (the partition's broadcast input register and code generator, and ours), so S and n change
  // together when a new period's chip 0 begins.
  logic [ELEMENTS-1:0] sign_q;
  logic [ELEMENTS-1:0] enable_delay [3];
  logic [4:0]          enable_count;
  logic [4:0]          negative_count;
  logic [17:0]         code_scale;

  always_ff @(posedge datapath_clk) begin
    sign_q          <= code_sign;
    enable_delay[0] <= lane_enable;
    enable_delay[1] <= enable_delay[0];
    enable_delay[2] <= enable_delay[1];
    enable_count    <= popcount(enable_delay[2]);
    negative_count  <= popcount(sign_q & enable_delay[2]);
    code_scale      <= 18'(enable_count) * 18'(reciprocal(enable_count))
                       - 18'(negative_count) * {reciprocal(enable_count), 1'b0};
  end

  // Word pipeline
  // Stage 4 holds the word when it meets code_scale: at CHIP_FRAMES = 2 the last word of a chip
  // and the first of the next are two cycles apart, and code_scale changes between them.
  localparam int DEPTH = 6;

  logic [DEPTH:1] stage_valid;
  logic [DEPTH:1] stage_first;
  logic [7:0]     stage_subband [1:DEPTH];
  logic [31:0]    stage_term    [1:4];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], bcast_in_valid_q && !bcast_in_mode_q};
      stage_first <= {stage_first[DEPTH-1:1], bcast_in_first_q};
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage_subband[1] <= bcast_in_subband_q;
    stage_term[1]    <= {16'($signed(bcast_in_data_q[31:16]) >>> bcast_in_preshift_q),
                         16'($signed(bcast_in_data_q[15:0]) >>> bcast_in_preshift_q)};
    for (int i = 2; i <= DEPTH; i++) begin
      stage_subband[i] <= stage_subband[i-1];
    end
    for (int i = 2; i <= 4; i++) begin
      stage_term[i] <= stage_term[i-1];
    end
  end

  // Multiply and round
  // The product is rounded as soon as it is formed (stage 5) and only its low 16 bits travel on
  // to the write at stage 6, because the sum is taken modulo 2^16.
  logic signed [33:0] product    [2];
  logic        [17:0] rounded    [2];
  logic        [31:0] term_stage [5:6];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      product[p] = $signed(stage_term[4][16*p +: 16]) * $signed(code_scale);
      rounded[p] = round_even(product[p]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    term_stage[5] <= {rounded[1][15:0], rounded[0][15:0]};
    term_stage[6] <= term_stage[5];
  end

  // Memory slots
  // Stage 3 issues the read of a word (edge b+5 for a bus word in cycle b) and stage 6 its write
  // (edge b+8); with words on every other cycle these land on opposite edges.
  logic        ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic        despread_read;
  logic        despread_write;
  logic [31:0] ram_q;
  logic [15:0] sum_high;
  logic [15:0] sum_low;

  assign despread_read  = stage_valid[3] && !stage_first[3];
  assign despread_write = stage_valid[6];
  assign post_issue     = post_pending && !despread_read && !despread_write && !sweep_read;

  assign sum_high = stage_first[6] ? term_stage[6][31:16] : ram_q[31:16] + term_stage[6][31:16];
  assign sum_low  = stage_first[6] ? term_stage[6][15:0] : ram_q[15:0] + term_stage[6][15:0];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en    <= 1'b0;
      ram_write <= 1'b0;
      ram_addr  <= 8'd0;
    end else begin
      ram_en    <= despread_write || despread_read || sweep_read || post_issue;
      ram_write <= despread_write;
      if (despread_write) begin
        ram_addr <= stage_subband[6];
      end else if (despread_read) begin
        ram_addr <= stage_subband[3];
      end else if (sweep_read) begin
        ram_addr <= sweep_subband;
      end else if (post_issue) begin
        ram_addr <= post_addr;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (despread_write) begin
      ram_wdata <= {sum_high, sum_low};
    end
  end

  sram_1p_256x32 u_reference_memory (
    .clk   (datapath_clk),
    .en    (ram_en),
    .write (ram_write),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // DOUT capture
  logic ram_read_done;
  logic capture_clk;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_done <= 1'b0;
    end else begin
      ram_read_done <= ram_en && !ram_write;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (ram_read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    ram_q <= ram_rdata;
  end

  assign sweep_word = ram_q;

  // Posted read return
  logic [3:1] post_stage;
  logic       return_clk;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_stage <= '0;
    end else begin
      post_stage <= {post_stage[2:1], post_issue};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_read_ack <= 1'b0;
    end else begin
      ref_read_ack <= post_stage[3];
    end
  end

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (post_stage[3]),
    .test_enable (test_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_read_data <= 32'd0;
    end else begin
      ref_read_data <= ram_q;
    end
  end

endmodule
