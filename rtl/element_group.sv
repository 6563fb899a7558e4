// Element-group partition: LANES lanes of weight correction, their despreaders and code generators,
// and one LMS updater. Port A of each weight memory feeds its lane's corrector on every valid sample.
// Port B serves the unity pass after reset, the sweep's fixed read and write slots and, in the slots
// left free, the register window. Each pair of lanes shares a correlation memory, which is read on
// a broadcast edge and written three edges later, and which serves posted reads when it is idle.
module element_group #(
  parameter int LANES = calib_pkg::LANES
) (
  input  logic                  clk_sample,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            scan_out,
  input  logic [24*LANES-1:0]   lane_in_data,
  input  logic                  lane_in_valid,
  input  logic                  lane_in_sof,
  output logic [28*LANES-1:0]   lane_out_data,
  output logic                  lane_out_valid,
  output logic                  lane_out_sof,
  input  logic [31:0]           bcast_data,
  input  logic                  bcast_valid,
  input  logic                  bcast_mode,
  input  logic                  bcast_first,
  input  logic [7:0]            bcast_subband,
  input  logic [4:0]            bcast_chip,
  input  logic [3:0]            bcast_preshift,
  input  logic [4:0]            bcast_mu,
  input  logic [LANES-1:0]      bcast_hold,
  input  logic [5*LANES-1:0]    code_rows,
  input  logic                  code_period_start,
  input  logic [4:0]            code_chip,
  input  logic                  code_sign_load,
  output logic [LANES-1:0]      code_inj,
  output logic [LANES-1:0]      code_sign,
  input  logic                  mem_req,
  input  logic                  mem_write,
  input  logic [1:0]            mem_lane,
  input  logic [7:0]            mem_addr,
  input  logic [31:0]           mem_wdata,
  output logic                  mem_ack,
  output logic [31:0]           mem_rdata,
  input  logic                  mem_est_req,
  input  logic [1:0]            mem_est_lane,
  input  logic [7:0]            mem_est_addr,
  output logic                  mem_est_ack,
  output logic [31:0]           mem_est_rdata,
  output logic                  mem_init_done
);

  localparam int          PAIRS = (LANES + 1) / 2;
  localparam logic [31:0] UNITY = 32'h4000_0000;

  logic clk;
  logic rst_local_n;
  logic test_enable;

  assign clk         = clk_sample;
  assign test_enable = scan_en | test_mode;

  // Chain-end lockup latches
  // Each chain leaves the partition through a latch clocked here, on the leaf of the chain's last
  // flop, so it holds against the skew to the top. The layout flow stitches the chain and connects
  // its last flop to data_in, which is tied low until then.
  for (genvar c = 0; c < 2; c++) begin : g_chain_end
    lockup_latch u_lockup (
      .clk      (clk),
      .data_in  (1'b0),
      .data_out (scan_out[c])
    );
  end

  // Local reset
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_local_n)
  );

  // Window inputs
  // The window fields cross the whole top before they reach the far macros, so they are
  // registered here and the logic behind them starts from a flop.
  logic        mem_req_q;
  logic        mem_est_req_q;
  logic        mem_write_q;
  logic [1:0]  mem_lane_q;
  logic [7:0]  mem_addr_q;
  logic [31:0] mem_wdata_q;
  logic [1:0]  mem_est_lane_q;
  logic [7:0]  mem_est_addr_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      mem_req_q     <= 1'b0;
      mem_est_req_q <= 1'b0;
    end else begin
      mem_req_q     <= mem_req;
      mem_est_req_q <= mem_est_req;
    end
  end

  always_ff @(posedge clk) begin
    mem_write_q    <= mem_write;
    mem_lane_q     <= mem_lane;
    mem_addr_q     <= mem_addr;
    mem_wdata_q    <= mem_wdata;
    mem_est_lane_q <= mem_est_lane;
    mem_est_addr_q <= mem_est_addr;
  end

  // Weight initialization
  logic       init_done_q;
  logic [7:0] init_count;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      init_done_q <= 1'b0;
      init_count  <= 8'd0;
    end else if (!init_done_q) begin
      init_done_q <= (init_count == 8'd255);
      init_count  <= init_count + 8'd1;
    end
  end

  assign mem_init_done = init_done_q;

  // Subband position and port-A address
  // The address is formed from the incoming valid and start of frame so that port A reads at cycle 2.
  logic [7:0] subband_next;
  logic [7:0] weight_addr;
  logic       weight_req;

  assign weight_addr = lane_in_sof ? 8'd0 : subband_next;
  assign weight_req  = lane_in_valid && init_done_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      subband_next <= 8'd0;
    end else if (lane_in_valid) begin
      subband_next <= weight_addr + 8'd1;
    end
  end

  // Stream valid and start of frame, cycles 2 to 7
  // Samples that arrive before the weights are initialized get no weight read, so they do not enter
  // the correctors (weighted_pipe) and lane_out_data stays defined. The top masks their valid.
  logic [5:0] valid_pipe;
  logic [5:0] sof_pipe;
  logic [4:0] weighted_pipe;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      valid_pipe    <= '0;
      sof_pipe      <= '0;
      weighted_pipe <= '0;
    end else begin
      valid_pipe    <= {valid_pipe[4:0], lane_in_valid};
      sof_pipe      <= {sof_pipe[4:0], lane_in_sof};
      weighted_pipe <= {weighted_pipe[3:0], weight_req};
    end
  end

  assign lane_out_valid = valid_pipe[5];
  assign lane_out_sof   = sof_pipe[5];

  // Partition input register
  logic                input_clk;
  logic [24*LANES-1:0] sample_q;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lane_in_valid),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sample_q <= lane_in_data;
  end

  // Weight memories and correctors
  logic [LANES-1:0]    weight_a_en;
  logic [LANES-1:0]    weight_b_en;
  logic [LANES-1:0]    weight_b_write;
  logic [7:0]          weight_b_addr  [LANES];
  logic [31:0]         weight_b_wdata [LANES];
  logic [31:0]         weight_a_rdata [LANES];
  logic [31:0]         weight_b_rdata [LANES];
  logic [28*LANES-1:0] lane_result;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sram_2p_256x32 u_weight_memory (
      .clk     (clk),
      .a_en    (weight_a_en[k]),
      .a_addr  (weight_addr),
      .a_rdata (weight_a_rdata[k]),
      .b_en    (weight_b_en[k]),
      .b_write (weight_b_write[k]),
      .b_addr  (weight_b_addr[k]),
      .b_wdata (weight_b_wdata[k]),
      .b_rdata (weight_b_rdata[k])
    );

    lane_corrector u_corrector (
      .clk         (clk),
      .test_enable (test_enable),
      .stage_valid (weighted_pipe[3:0]),
      .sample      (sample_q[24*k +: 24]),
      .weight_dout (weight_a_rdata[k]),
      .result      (lane_result[28*k +: 28])
    );
  end

  // Partition output register
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (weighted_pipe[4]),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      lane_out_data <= '0;
    end else begin
      lane_out_data <= lane_result;
    end
  end

  // Broadcast input register
  // The fields used only with a word are clocked in word cycles. Place u_bcast_in_gate beside the
  // pins, because its enable is the one broadcast path that does not start at a flop here.
  logic             bcast_in_clk;
  logic             bcast_in_valid_q;
  logic             bcast_in_mode_q;
  logic             bcast_in_first_q;
  logic [31:0]      bcast_in_data_q;
  logic [7:0]       bcast_in_subband_q;
  logic [4:0]       bcast_in_chip_q;
  logic [3:0]       bcast_in_preshift_q;
  logic [4:0]       bcast_in_mu_q;
  logic [LANES-1:0] bcast_in_hold_q;
  logic             code_sign_load_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      bcast_in_valid_q <= 1'b0;
      bcast_in_chip_q  <= 5'd0;
      code_sign_load_q <= 1'b0;
    end else begin
      bcast_in_valid_q <= bcast_valid;
      bcast_in_chip_q  <= bcast_chip;
      code_sign_load_q <= code_sign_load;
    end
  end

  clock_gate u_bcast_in_gate (
    .clk         (clk),
    .enable      (bcast_valid),
    .test_enable (test_enable),
    .gated_clk   (bcast_in_clk)
  );

  always_ff @(posedge bcast_in_clk) begin
    bcast_in_mode_q     <= bcast_mode;
    bcast_in_first_q    <= bcast_first;
    bcast_in_data_q     <= bcast_data;
    bcast_in_subband_q  <= bcast_subband;
    bcast_in_preshift_q <= bcast_preshift;
    bcast_in_mu_q       <= bcast_mu;
    bcast_in_hold_q     <= bcast_hold;
  end

  // Broadcast register
  logic             bcast_clk;
  logic [31:0]      bcast_word_q;
  logic [7:0]       bcast_subband_q;
  logic             bcast_first_q;
  logic [LANES-1:0] bcast_sign_q;
  logic [31:0]      bcast_word;
  logic             despread_event_q;
  logic             reference_event_q;

  assign bcast_word = bcast_in_mode_q ? bcast_in_data_q
                                      : {$signed(bcast_in_data_q[31:16]) >>> bcast_in_preshift_q,
                                         $signed(bcast_in_data_q[15:0]) >>> bcast_in_preshift_q};

  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (bcast_in_valid_q),
    .test_enable (test_enable),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_word_q    <= bcast_word;
    bcast_subband_q <= bcast_in_subband_q;
    bcast_first_q   <= bcast_in_first_q;
    bcast_sign_q    <= code_sign;
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      despread_event_q  <= 1'b0;
      reference_event_q <= 1'b0;
    end else begin
      despread_event_q  <= bcast_in_valid_q && !bcast_in_mode_q;
      reference_event_q <= bcast_in_valid_q && bcast_in_mode_q;
    end
  end

  // Correlation memory access
  // A despread write that meets a broadcast read waits one edge; with broadcast words on edges of
  // one parity it always goes exactly three edges after its read.
  logic             corr_read;
  logic             corr_write;
  logic             despread_stage2_q;
  logic             despread_pending_q;
  logic [7:0]       despread_addr_q;
  logic [PAIRS-1:0] corr_en;
  logic [PAIRS-1:0] corr_est;
  logic [PAIRS-1:0] corr_read_q;
  logic [7:0]       corr_addr  [PAIRS];
  logic [63:0]      corr_wdata [PAIRS];
  logic [63:0]      corr_rdata [PAIRS];
  logic             est_pending_q;
  logic             est_exists;

  assign corr_read  = bcast_in_valid_q && (bcast_in_mode_q || !bcast_in_first_q);
  assign corr_write = despread_pending_q && !corr_read;
  assign est_exists = 32'(mem_est_lane_q) < LANES;

  // Sweep hold-off for posted reads
  // The updater takes a sweep read's captured estimates over the next eight edges, so a posted
  // read must not reload the capture registers in the six edges after a sweep read.
  logic [5:0] sweep_block_q;
  logic       sweep_block;

  assign sweep_block = |sweep_block_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      sweep_block_q <= '0;
    end else begin
      sweep_block_q <= {sweep_block_q[4:0], corr_read && bcast_in_mode_q};
    end
  end

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    assign corr_est[j]  = est_pending_q && est_exists && (32'(mem_est_lane_q[1]) == j)
                          && !corr_read && !corr_write && !sweep_block;
    assign corr_en[j]   = corr_read || corr_write || corr_est[j];
    assign corr_addr[j] = corr_write ? despread_addr_q : (corr_read ? bcast_in_subband_q : mem_est_addr_q);

    sram_1p_256x64 u_corr_memory (
      .clk   (clk),
      .en    (corr_en[j]),
      .write (corr_write),
      .addr  (corr_addr[j]),
      .wdata (corr_wdata[j]),
      .rdata (corr_rdata[j])
    );
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      corr_read_q        <= '0;
      despread_stage2_q  <= 1'b0;
      despread_pending_q <= 1'b0;
    end else begin
      corr_read_q        <= corr_en & ~{PAIRS{corr_write}};
      despread_stage2_q  <= despread_event_q;
      despread_pending_q <= despread_stage2_q || (despread_pending_q && !corr_write);
    end
  end

  // Estimate capture at the correlation memory pins
  logic [32*LANES-1:0] estimate_q;
  logic [PAIRS-1:0]    capture_clk;

  for (genvar j = 0; j < PAIRS; j++) begin : g_capture_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (corr_read_q[j]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[j])
    );
  end

  for (genvar k = 0; k < LANES; k++) begin : g_capture
    logic [31:0] captured;

    always_ff @(posedge capture_clk[k/2]) begin
      captured <= corr_rdata[k/2][32*(k%2) +: 32];
    end

    assign estimate_q[32*k +: 32] = captured;
  end

  // Despreaders
  logic                despread_clk;
  logic [32*LANES-1:0] despread_update;

  clock_gate u_despread_gate (
    .clk         (clk),
    .enable      (despread_stage2_q),
    .test_enable (test_enable),
    .gated_clk   (despread_clk)
  );

  always_ff @(posedge despread_clk) begin
    despread_addr_q <= bcast_subband_q;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_despreader
    lane_despreader u_despreader (
      .clk      (despread_clk),
      .estimate (estimate_q[32*k +: 32]),
      .integral (bcast_word_q),
      .sign     (bcast_sign_q[k]),
      .first    (bcast_first_q),
      .update   (despread_update[32*k +: 32])
    );
  end

  for (genvar j = 0; j < PAIRS; j++) begin : g_corr_wdata
    if (2 * j + 1 < LANES) begin : g_both
      assign corr_wdata[j] = despread_update[64*j +: 64];
    end else begin : g_low
      assign corr_wdata[j] = {32'd0, despread_update[64*j +: 32]};
    end
  end

  // Posted estimate reads
  logic                est_issue;
  logic                est_stage1_q;
  logic                est_stage2_q;
  logic                est_clk;
  logic [127:0]        estimate_slots;

  assign est_issue      = est_pending_q && (!est_exists || (|corr_est));
  assign estimate_slots = 128'(estimate_q);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      est_pending_q <= 1'b0;
      est_stage1_q  <= 1'b0;
      est_stage2_q  <= 1'b0;
      mem_est_ack   <= 1'b0;
    end else begin
      est_pending_q <= mem_est_req_q || (est_pending_q && !est_issue);
      est_stage1_q  <= est_issue;
      est_stage2_q  <= est_stage1_q;
      mem_est_ack   <= est_stage2_q;
    end
  end

  clock_gate u_est_gate (
    .clk         (clk),
    .enable      (est_stage2_q),
    .test_enable (test_enable),
    .gated_clk   (est_clk)
  );

  always_ff @(posedge est_clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      mem_est_rdata <= '0;
    end else begin
      mem_est_rdata <= estimate_slots[32*mem_est_lane_q +: 32];
    end
  end

  // LMS updater
  logic                update_read_valid;
  logic [1:0]          update_read_lane;
  logic [7:0]          update_read_subband;
  logic                update_write_valid;
  logic [1:0]          update_write_lane;
  logic [7:0]          update_write_subband;
  logic [31:0]         update_write_data;
  logic                update_write_blocked;
  logic                update_retry_valid;
  logic [1:0]          update_retry_lane;
  logic [7:0]          update_retry_subband;
  logic [31:0]         update_retry_data;
  logic [32*LANES-1:0] weight_q;

  lms_updater #(
    .LANES (LANES)
  ) u_updater (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .test_enable       (test_enable),
    .reference_event   (reference_event_q),
    .reference_first   (bcast_first_q),
    .reference         (bcast_word_q),
    .reference_subband (bcast_subband_q),
    .mu                (bcast_in_mu_q),
    .hold              (bcast_in_hold_q),
    .estimates         (estimate_q),
    .weights           (weight_q),
    .read_valid        (update_read_valid),
    .read_lane         (update_read_lane),
    .read_subband      (update_read_subband),
    .write_valid       (update_write_valid),
    .write_lane        (update_write_lane),
    .write_subband     (update_write_subband),
    .write_data        (update_write_data),
    .write_blocked     (update_write_blocked),
    .retry_valid       (update_retry_valid),
    .retry_lane        (update_retry_lane),
    .retry_subband     (update_retry_subband),
    .retry_data        (update_retry_data)
  );

  // Port-B arbitration
  // A port-B write to the address that port A reads in the same cycle is held back, because the
  // macro has no collision handling. An updater write then goes one cycle later from the retry
  // register, and a window write stays pending for the next cycle that the updater leaves free.
  // If port A reads that address for the second cycle running, the write goes ahead and port A
  // skips its read instead, since DOUT still holds the word it wants.
  logic             win_pending_q;
  logic             win_exists_q;
  logic [LANES-1:0] win_target_q;
  logic [LANES-1:0] sweep_read;
  logic [LANES-1:0] sweep_write;
  logic [LANES-1:0] retry_write;
  logic [LANES-1:0] win_slot;
  logic [LANES-1:0] write_any;
  logic [LANES-1:0] collision;
  logic [LANES-1:0] skip_a;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] win_done;
  logic [7:0]       write_addr [LANES];
  logic [LANES-1:0] dout_valid_q;
  logic [7:0]       dout_addr_q;

  // The lane is decoded once at the request, because the window fields arrive from the east edge
  // and port B of W0 and W2 lies at the far end of the partition.
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      win_exists_q <= 1'b0;
      win_target_q <= '0;
    end else if (mem_req_q) begin
      win_exists_q <= 32'(mem_lane_q) < LANES;
      for (int k = 0; k < LANES; k++) begin
        win_target_q[k] <= 32'(mem_lane_q) == k;
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_port_b
    assign sweep_read[k]  = update_read_valid && (32'(update_read_lane) == k);
    assign sweep_write[k] = update_write_valid && (32'(update_write_lane) == k);
    assign retry_write[k] = update_retry_valid && (32'(update_retry_lane) == k);
    assign win_slot[k]    = win_pending_q && init_done_q && win_target_q[k]
                            && !sweep_read[k] && !sweep_write[k] && !retry_write[k];

    assign write_any[k]  = !init_done_q || retry_write[k] || sweep_write[k] || (win_slot[k] && mem_write_q);
    assign write_addr[k] = !init_done_q    ? init_count :
                           retry_write[k]  ? update_retry_subband :
                           sweep_write[k]  ? update_write_subband : mem_addr_q;

    assign collision[k] = weight_req && write_any[k] && (write_addr[k] == weight_addr);
    assign skip_a[k]    = collision[k] && dout_valid_q[k] && (dout_addr_q == weight_addr);
    assign blocked[k]   = collision[k] && !skip_a[k];

    assign weight_a_en[k]    = weight_req && !skip_a[k];
    assign weight_b_write[k] = write_any[k] && !blocked[k];
    assign weight_b_en[k]    = weight_b_write[k] || sweep_read[k] || (win_slot[k] && !mem_write_q);
    assign weight_b_addr[k]  = sweep_read[k] ? update_read_subband : write_addr[k];
    assign weight_b_wdata[k] = !init_done_q   ? UNITY :
                               retry_write[k] ? update_retry_data :
                               sweep_write[k] ? update_write_data : mem_wdata_q;

    assign win_done[k] = win_slot[k] && !(mem_write_q && blocked[k]);
  end

  assign update_write_blocked = |(blocked & sweep_write);

  // Port-A word tracking
  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      dout_addr_q  <= 8'd0;
      dout_valid_q <= '0;
    end else begin
      if (weight_req) begin
        dout_addr_q <= weight_addr;
      end
      for (int k = 0; k < LANES; k++) begin
        if (weight_a_en[k]) begin
          dout_valid_q[k] <= 1'b1;
        end else if (weight_b_write[k] && (weight_b_addr[k] == dout_addr_q)) begin
          dout_valid_q[k] <= 1'b0;
        end
      end
    end
  end

  // Weight capture at the port-B pins
  logic [LANES-1:0] weight_read_q;
  logic [LANES-1:0] weight_clk;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      weight_read_q <= '0;
    end else begin
      weight_read_q <= weight_b_en & ~weight_b_write;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_weight_capture
    clock_gate u_gate (
      .clk         (clk),
      .enable      (weight_read_q[k]),
      .test_enable (test_enable),
      .gated_clk   (weight_clk[k])
    );

    logic [31:0] captured;

    always_ff @(posedge weight_clk[k]) begin
      captured <= weight_b_rdata[k];
    end

    assign weight_q[32*k +: 32] = captured;
  end

  // Weight window
  logic         win_issue;
  logic         win_stage1_q;
  logic         win_stage2_q;
  logic         win_read1_q;
  logic         win_read2_q;
  logic         win_clk;
  logic [127:0] weight_slots;

  assign win_issue    = win_pending_q && (!win_exists_q || (|win_done));
  assign weight_slots = 128'(weight_q);

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      win_pending_q <= 1'b0;
      win_stage1_q  <= 1'b0;
      win_stage2_q  <= 1'b0;
      win_read1_q   <= 1'b0;
      win_read2_q   <= 1'b0;
      mem_ack       <= 1'b0;
    end else begin
      win_pending_q <= mem_req_q || (win_pending_q && !win_issue);
      win_stage1_q  <= win_issue;
      win_stage2_q  <= win_stage1_q;
      win_read1_q   <= win_issue && !mem_write_q;
      win_read2_q   <= win_read1_q;
      mem_ack       <= win_stage2_q;
    end
  end

  clock_gate u_win_gate (
    .clk         (clk),
    .enable      (win_read2_q),
    .test_enable (test_enable),
    .gated_clk   (win_clk)
  );

  always_ff @(posedge win_clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      mem_rdata <= '0;
    end else begin
      mem_rdata <= weight_slots[32*mem_lane_q +: 32];
    end
  end

  // Code generators
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (code_period_start || code_sign_load_q),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_code
    code_generator u_code (
      .clk          (clk),
      .row_clk      (row_clk),
      .rst_n        (rst_local_n),
      .row          (code_rows[5*k +: 5]),
      .period_start (code_period_start),
      .sign_load    (code_sign_load_q),
      .code_chip    (code_chip),
      .bcast_chip   (bcast_in_chip_q),
      .inj          (code_inj[k]),
      .sign         (code_sign[k])
    );
  end

endmodule
