// Beam integration into a pair of chip-integral memories, which alternate from chip to chip.
// Each taken beam sample is shifted by INT_SHIFT and added, with saturation, to the integral that
// port A reads for its subband; port B writes the sum four edges after the read. The first taken
// frame of a chip writes the shifted sample without a read. Port A of the other memory serves the
// broadcast readout of the chip that has just finished.
module beam_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Beam sample and its place, valid in the same cycle
  input  logic [31:0] beam_data,
  input  logic        beam_take,
  input  logic        beam_first,
  input  logic        beam_bank,
  input  logic [7:0]  beam_subband,
  input  logic [3:0]  int_shift,

  // Broadcast readout
  input  logic        read_issue,
  input  logic        read_bank,
  input  logic [7:0]  read_subband,
  output logic [31:0] read_word
);

  function automatic logic [15:0] add_sat16(input logic [15:0] stored, input logic [15:0] term);
    logic signed [16:0] sum;
    sum = 17'($signed(stored)) + 17'($signed(term));
    if (sum > 17'sd32767) begin
      return 16'h7FFF;
    end else if (sum < -17'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // Clock gate
  // The hold count keeps the gate open until the last write and capture of a burst have been
  // clocked, so no stage valid is left set while the clock is stopped.
  logic       request;
  logic [2:0] hold_count;
  logic       datapath_clk;

  assign request = beam_take || read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else if (request) begin
      hold_count <= 3'd7;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (request || hold_count != 3'd0),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Port A requests
  logic [1:0] a_en;
  logic [7:0] a_addr [2];
  logic [1:0] a_read_done;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en        <= 2'b00;
      a_read_done <= 2'b00;
      a_addr[0]   <= 8'd0;
      a_addr[1]   <= 8'd0;
    end else begin
      a_read_done <= a_en;
      for (int m = 0; m < 2; m++) begin
        a_en[m] <= (beam_take && !beam_first && beam_bank == m[0]) || (read_issue && read_bank == m[0]);
        if (read_issue && read_bank == m[0]) begin
          a_addr[m] <= read_subband;
        end else if (beam_take && beam_bank == m[0]) begin
          a_addr[m] <= beam_subband;
        end
      end
    end
  end

  // Sample pipeline, aligned with the DOUT capture
  logic [3:1]  stage_valid;
  logic [3:1]  stage_first;
  logic [3:1]  stage_bank;
  logic [7:0]  stage_subband [1:3];
  logic [31:0] stage_term    [1:3];

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_bank  <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], beam_take};
      stage_first <= {stage_first[2:1], beam_first};
      stage_bank  <= {stage_bank[2:1], beam_bank};
    end
  end

  always_ff @(posedge datapath_clk) begin
    stage_subband[1] <= beam_subband;
    stage_term[1]    <= {16'($signed(beam_data[31:16]) >>> int_shift),
                         16'($signed(beam_data[15:0]) >>> int_shift)};
    for (int i = 2; i <= 3; i++) begin
      stage_subband[i] <= stage_subband[i-1];
      stage_term[i]    <= stage_term[i-1];
    end
  end

  // Memories and DOUT capture
  logic [31:0] a_rdata  [2];
  logic [31:0] captured [2];
  logic [1:0]  capture_clk;
  logic [1:0]  b_en;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    // Port B only writes.
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] b_rdata;
    // verilator lint_on UNUSEDSIGNAL
    logic [31:0] word_q;

    sram_2p_256x32 u_integral_memory (
      .clk     (datapath_clk),
      .a_en    (a_en[m]),
      .a_addr  (a_addr[m]),
      .a_rdata (a_rdata[m]),
      .b_en    (b_en[m]),
      .b_write (b_en[m]),
      .b_addr  (b_addr),
      .b_wdata (b_wdata),
      .b_rdata (b_rdata)
    );

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (a_read_done[m]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[m])
    );

    always_ff @(posedge capture_clk[m]) begin
      word_q <= a_rdata[m];
    end

    assign captured[m] = word_q;
  end

  // Accumulate and write back
  // The stored word is selected in a stage of its own, so that the saturating add does not
  // follow the bank select in one cycle; the write comes four edges after the read.
  logic        add_valid;
  logic        add_first;
  logic        add_bank;
  logic [7:0]  add_subband;
  logic [31:0] add_term;
  logic [31:0] stored;
  logic [31:0] sum;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_bank  <= 1'b0;
    end else begin
      add_valid <= stage_valid[3];
      add_first <= stage_first[3];
      add_bank  <= stage_bank[3];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[3]) begin
      add_subband <= stage_subband[3];
      add_term    <= stage_term[3];
      stored      <= stage_bank[3] ? captured[1] : captured[0];
    end
  end

  assign sum = add_first ? add_term
                         : {add_sat16(stored[31:16], add_term[31:16]),
                            add_sat16(stored[15:0], add_term[15:0])};

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en <= 2'b00;
    end else begin
      b_en <= {add_valid && add_bank, add_valid && !add_bank};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (add_valid) begin
      b_addr  <= add_subband;
      b_wdata <= sum;
    end
  end

  // Readout word
  logic [3:1] read_bank_pipe;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_pipe <= '0;
    end else begin
      read_bank_pipe <= {read_bank_pipe[2:1], read_bank};
    end
  end

  assign read_word = read_bank_pipe[3] ? captured[1] : captured[0];

endmodule
