// Calibration engine top level: port registers, four element-group partitions and the top units.
// Element traffic is registered at the west edge, corrected in the partitions and registered
// again at the east edge, eight cycles in all. Every signal to the partitions leaves a register
// here or in the sequencer, and the partitions' window replies are registered on the way back.
module calib_engine #(
  parameter int LANES = calib_pkg::LANES
) (
  input  logic                    clk_sample,
  input  logic                    clk_fabric,
  input  logic                    rst_sample_n,
  input  logic                    rst_fabric_n,
  input  logic [4*LANES*24-1:0]   elem_in_data,
  input  logic                    elem_in_valid,
  input  logic                    elem_in_sof,
  output logic [4*LANES*28-1:0]   corr_out_data,
  output logic                    corr_out_valid,
  output logic                    corr_out_sof,
  input  logic [31:0]             cal_beam_data,
  input  logic                    cal_beam_valid,
  output logic [4*LANES-1:0]      inj_chip,
  output logic                    inj_enable,
  input  logic                    ahb_hsel,
  input  logic [31:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic                    ahb_hmastlock,
  input  logic                    ahb_hready,
  input  logic [31:0]             ahb_hwdata,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]              scan_out
);

  localparam int ELEMENTS = 4 * LANES;
  localparam int IN_BITS  = 24 * LANES;
  localparam int OUT_BITS = 28 * LANES;

  logic clk;
  logic test_enable;

  assign clk         = clk_sample;
  assign test_enable = scan_en | test_mode;

  // Sample reset
  // The synchronizer releases one flop for each region of the die, and each region's registers
  // take their reset from that flop, so every recovery path stays inside its region. All of them
  // load 1 at the same edge, one after the synchronizer; the partitions retime theirs once more.
  logic       rst_n;
  logic [4:0] release_west_q;
  logic       release_east_q;
  logic [4:0] release_units_q;
  logic [3:0] group_rst_q;
  logic [4:0] west_rst_n;
  logic       east_rst_n;
  logic [4:0] units_rst_n;
  logic [3:0] group_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_west_q  <= 5'b00000;
      release_east_q  <= 1'b0;
      release_units_q <= 5'b00000;
      group_rst_q     <= 4'b0000;
    end else begin
      release_west_q  <= 5'b11111;
      release_east_q  <= 1'b1;
      release_units_q <= 5'b11111;
      group_rst_q     <= 4'b1111;
    end
  end

  // Shift mode keeps every region out of reset whatever the chains shift through these flops.
  assign west_rst_n  = release_west_q | {5{test_mode}};
  assign east_rst_n  = release_east_q | test_mode;
  assign units_rst_n = release_units_q | {5{test_mode}};
  assign group_rst_n = group_rst_q | {4{test_mode}};

  // West input registers
  // Each partition has its own valid and start of frame, placed beside its pins with its own
  // release flop, and the sequencer has one more; they all take the same port in the same cycle.
  logic [3:0]         elem_valid_q;
  logic [3:0]         elem_sof_q;
  logic               seq_valid_q;
  logic               seq_sof_q;
  logic [3:0]         west_clk;

  for (genvar p = 0; p < 4; p++) begin : g_west
    clock_gate u_west_gate (
      .clk         (clk),
      .enable      (elem_in_valid),
      .test_enable (test_enable),
      .gated_clk   (west_clk[p])
    );

    logic [IN_BITS-1:0] elem_data_q;

    always_ff @(posedge west_clk[p]) begin
      elem_data_q <= elem_in_data[IN_BITS*p +: IN_BITS];
    end

    always_ff @(posedge clk or negedge west_rst_n[p]) begin
      if (!west_rst_n[p]) begin
        elem_valid_q[p] <= 1'b0;
        elem_sof_q[p]   <= 1'b0;
      end else begin
        elem_valid_q[p] <= elem_in_valid;
        elem_sof_q[p]   <= elem_in_sof;
      end
    end
  end

  always_ff @(posedge clk or negedge west_rst_n[4]) begin
    if (!west_rst_n[4]) begin
      seq_valid_q <= 1'b0;
      seq_sof_q   <= 1'b0;
    end else begin
      seq_valid_q <= elem_in_valid;
      seq_sof_q   <= elem_in_sof;
    end
  end

  // Beam input register
  // The data is only taken with a valid beam. A sample integrated without valid cancels its
  // period, so the value it carries never reaches a port.
  logic [31:0] beam_data_q;
  logic        beam_valid_q;
  logic        beam_clk;

  clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (cal_beam_valid),
    .test_enable (test_enable),
    .gated_clk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_data_q <= cal_beam_data;
  end

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      beam_valid_q <= 1'b0;
    end else begin
      beam_valid_q <= cal_beam_valid;
    end
  end

  // Register interface
  logic        fab_req;
  logic        fab_write;
  logic [15:0] fab_addr;
  logic [31:0] fab_wdata;
  logic        fab_done;
  logic [31:0] fab_rdata;
  logic        fab_error;
  logic        fab_sample_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // Fabric reset held inactive in shift mode, like every other reset
  logic        ahb_rst_n;

  assign ahb_rst_n = rst_fabric_n | test_mode;

  ahb_slave u_ahb_slave (
    .clk              (clk_fabric),
    .rst_n            (ahb_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hmastlock    (ahb_hmastlock),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .fab_req          (fab_req),
    .fab_write        (fab_write),
    .fab_addr         (fab_addr),
    .fab_wdata        (fab_wdata),
    .fab_done         (fab_done),
    .fab_rdata        (fab_rdata),
    .fab_error        (fab_error),
    .fab_sample_ready (fab_sample_ready)
  );

  register_bridge u_register_bridge (
    .clk_fabric       (clk_fabric),
    .rst_fabric_n     (rst_fabric_n),
    .clk_sample       (clk),
    .rst_sample_n     (units_rst_n[0]),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .fab_req          (fab_req),
    .fab_write        (fab_write),
    .fab_addr         (fab_addr),
    .fab_wdata        (fab_wdata),
    .fab_done         (fab_done),
    .fab_rdata        (fab_rdata),
    .fab_error        (fab_error),
    .fab_sample_ready (fab_sample_ready),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error)
  );

  logic                  cfg_inject;
  logic                  cfg_update;
  logic [7:0]            cfg_chip_frames;
  logic [7:0]            cfg_guard;
  logic [7:0]            cfg_subband_delay;
  logic [3:0]            cfg_chip_delay;
  logic [3:0]            cfg_int_shift;
  logic [3:0]            cfg_pre_shift;
  logic [4:0]            cfg_mu;
  logic [ELEMENTS-1:0]   cfg_lane_enable;
  logic [3:0]            cfg_anchor_lane;
  logic                  cfg_anchor_enable;
  logic [5*ELEMENTS-1:0] cfg_rows;
  logic                  stat_period_active;
  logic                  stat_measuring;
  logic                  stat_sweep_busy;
  logic                  stat_measured_pulse;
  logic                  stat_cancelled_pulse;
  logic                  stat_sweep_pulse;
  logic                  init_done_all;
  logic [3:0]            window_req;
  logic                  window_write;
  logic [1:0]            window_lane;
  logic [7:0]            window_addr;
  logic [31:0]           window_wdata;
  logic [3:0]            window_ack_q;
  logic [31:0]           window_rdata_q;
  logic [3:0]            estimate_req;
  logic [1:0]            estimate_lane;
  logic [7:0]            estimate_addr;
  logic [3:0]            estimate_ack_q;
  logic [31:0]           estimate_rdata_q;
  logic                  ref_read_req;
  logic [7:0]            ref_read_addr;
  logic                  ref_read_ack;
  logic [31:0]           ref_read_data;

  control_registers #(
    .LANES (LANES)
  ) u_control_registers (
    .clk                  (clk),
    .rst_n                (units_rst_n[0]),
    .test_enable          (test_enable),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .cfg_inject           (cfg_inject),
    .cfg_update           (cfg_update),
    .cfg_chip_frames      (cfg_chip_frames),
    .cfg_guard            (cfg_guard),
    .cfg_subband_delay    (cfg_subband_delay),
    .cfg_chip_delay       (cfg_chip_delay),
    .cfg_int_shift        (cfg_int_shift),
    .cfg_pre_shift        (cfg_pre_shift),
    .cfg_mu               (cfg_mu),
    .cfg_lane_enable      (cfg_lane_enable),
    .cfg_anchor_lane      (cfg_anchor_lane),
    .cfg_anchor_enable    (cfg_anchor_enable),
    .cfg_rows             (cfg_rows),
    .stat_period_active   (stat_period_active),
    .stat_measuring       (stat_measuring),
    .stat_sweep_busy      (stat_sweep_busy),
    .stat_measured_pulse  (stat_measured_pulse),
    .stat_cancelled_pulse (stat_cancelled_pulse),
    .stat_sweep_pulse     (stat_sweep_pulse),
    .init_done_all        (init_done_all),
    .mem_req              (window_req),
    .mem_write            (window_write),
    .mem_lane             (window_lane),
    .mem_addr             (window_addr),
    .mem_wdata            (window_wdata),
    .mem_ack              (window_ack_q),
    .mem_rdata            (window_rdata_q),
    .mem_est_req          (estimate_req),
    .mem_est_lane         (estimate_lane),
    .mem_est_addr         (estimate_addr),
    .mem_est_ack          (estimate_ack_q),
    .mem_est_rdata        (estimate_rdata_q),
    .ref_read_req         (ref_read_req),
    .ref_read_addr        (ref_read_addr),
    .ref_read_ack         (ref_read_ack),
    .ref_read_data        (ref_read_data)
  );

  // Sequencer
  logic                code_period_start;
  logic [4:0]          code_chip;
  logic                code_sign_load;
  logic                beam_take;
  logic                beam_first;
  logic                beam_bank;
  logic [7:0]          beam_subband;
  logic [3:0]          int_shift;
  logic                read_issue;
  logic                read_bank;
  logic [7:0]          read_subband;
  logic                sweep_read;
  logic [7:0]          sweep_subband;
  logic [ELEMENTS-1:0] reference_lane_enable;
  logic                bcast_busy;
  logic                bcast_capture;
  logic                bcast_valid;
  logic                bcast_mode;
  logic                bcast_first;
  logic [7:0]          bcast_subband;
  logic [4:0]          bcast_chip;
  logic [3:0]          bcast_preshift;
  logic [4:0]          bcast_mu;
  logic [ELEMENTS-1:0] bcast_hold;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (units_rst_n[1]),
    .test_enable           (test_enable),
    .in_valid              (seq_valid_q),
    .in_sof                (seq_sof_q),
    .beam_valid            (beam_valid_q),
    .cfg_inject            (cfg_inject),
    .cfg_update            (cfg_update),
    .cfg_chip_frames       (cfg_chip_frames),
    .cfg_guard             (cfg_guard),
    .cfg_subband_delay     (cfg_subband_delay),
    .cfg_chip_delay        (cfg_chip_delay),
    .cfg_int_shift         (cfg_int_shift),
    .cfg_pre_shift         (cfg_pre_shift),
    .cfg_mu                (cfg_mu),
    .cfg_lane_enable       (cfg_lane_enable),
    .cfg_anchor_lane       (cfg_anchor_lane),
    .cfg_anchor_enable     (cfg_anchor_enable),
    .stat_period_active    (stat_period_active),
    .stat_measuring        (stat_measuring),
    .stat_sweep_busy       (stat_sweep_busy),
    .stat_measured_pulse   (stat_measured_pulse),
    .stat_cancelled_pulse  (stat_cancelled_pulse),
    .stat_sweep_pulse      (stat_sweep_pulse),
    .code_period_start     (code_period_start),
    .code_chip             (code_chip),
    .code_sign_load        (code_sign_load),
    .beam_take             (beam_take),
    .beam_first            (beam_first),
    .beam_bank             (beam_bank),
    .beam_subband          (beam_subband),
    .int_shift             (int_shift),
    .read_issue            (read_issue),
    .read_bank             (read_bank),
    .read_subband          (read_subband),
    .sweep_read            (sweep_read),
    .sweep_subband         (sweep_subband),
    .reference_lane_enable (reference_lane_enable),
    .bcast_busy            (bcast_busy),
    .bcast_capture         (bcast_capture),
    .bcast_valid           (bcast_valid),
    .bcast_mode            (bcast_mode),
    .bcast_first           (bcast_first),
    .bcast_subband         (bcast_subband),
    .bcast_chip            (bcast_chip),
    .bcast_preshift        (bcast_preshift),
    .bcast_mu              (bcast_mu),
    .bcast_hold            (bcast_hold)
  );

  // Beam integrator and reference former
  logic [31:0]         bcast_data_q;
  logic [31:0]         integral_word;
  logic [31:0]         reference_word;
  logic [ELEMENTS-1:0] code_sign;

  beam_integrator u_beam_integrator (
    .clk          (clk),
    .rst_n        (units_rst_n[2]),
    .test_enable  (test_enable),
    .beam_data    (beam_data_q),
    .beam_take    (beam_take),
    .beam_first   (beam_first),
    .beam_bank    (beam_bank),
    .beam_subband (beam_subband),
    .int_shift    (int_shift),
    .read_issue   (read_issue),
    .read_bank    (read_bank),
    .read_subband (read_subband),
    .read_word    (integral_word)
  );

  reference_former #(
    .LANES (LANES)
  ) u_reference_former (
    .clk            (clk),
    .rst_n          (units_rst_n[3]),
    .test_enable    (test_enable),
    .bcast_valid    (bcast_valid),
    .bcast_mode     (bcast_mode),
    .bcast_first    (bcast_first),
    .bcast_subband  (bcast_subband),
    .bcast_preshift (bcast_preshift),
    .bcast_data     (bcast_data_q),
    .bcast_busy     (bcast_busy),
    .code_sign      (code_sign),
    .lane_enable    (reference_lane_enable),
    .sweep_read     (sweep_read),
    .sweep_subband  (sweep_subband),
    .sweep_word     (reference_word),
    .ref_read_req   (ref_read_req),
    .ref_read_addr  (ref_read_addr),
    .ref_read_ack   (ref_read_ack),
    .ref_read_data  (ref_read_data)
  );

  // Broadcast data register
  logic        bcast_clk;

  clock_gate u_bcast_gate (
    .clk         (clk),
    .enable      (bcast_capture),
    .test_enable (test_enable),
    .gated_clk   (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    bcast_data_q <= bcast_mode ? reference_word : integral_word;
  end

  // Code rows
  // The rows only change with the acknowledge of a register access, so the copy is reloaded
  // one cycle after every acknowledge and throughout a reset.
  logic [5*ELEMENTS-1:0] code_rows_q;
  logic                  rows_load_q;
  logic                  rows_clk;

  always_ff @(posedge clk or negedge units_rst_n[0]) begin
    if (!units_rst_n[0]) begin
      rows_load_q <= 1'b1;
    end else begin
      rows_load_q <= reg_ack;
    end
  end

  clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rows_load_q),
    .test_enable (test_enable),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    code_rows_q <= cfg_rows;
  end

  // Window requests to the partitions
  logic [3:0]  window_req_q;
  logic [3:0]  estimate_req_q;
  logic        window_write_q;
  logic [1:0]  window_lane_q;
  logic [7:0]  window_addr_q;
  logic [31:0] window_wdata_q;
  logic [1:0]  estimate_lane_q;
  logic [7:0]  estimate_addr_q;
  logic        request_clk;

  always_ff @(posedge clk or negedge units_rst_n[4]) begin
    if (!units_rst_n[4]) begin
      window_req_q   <= 4'b0000;
      estimate_req_q <= 4'b0000;
    end else begin
      window_req_q   <= window_req;
      estimate_req_q <= estimate_req;
    end
  end

  // The request fields only change with a request and stay put until its reply, so they are
  // reloaded whenever either kind of request passes.
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (|window_req || |estimate_req),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    window_write_q  <= window_write;
    window_lane_q   <= window_lane;
    window_addr_q   <= window_addr;
    window_wdata_q  <= window_wdata;
    estimate_lane_q <= estimate_lane;
    estimate_addr_q <= estimate_addr;
  end

  // Window replies
  logic [3:0]      window_ack;
  logic [4*32-1:0] window_rdata;
  logic [3:0]      estimate_ack;
  logic [4*32-1:0] estimate_rdata;
  logic            reply_clk;

  always_ff @(posedge clk or negedge units_rst_n[4]) begin
    if (!units_rst_n[4]) begin
      window_ack_q   <= 4'b0000;
      estimate_ack_q <= 4'b0000;
    end else begin
      window_ack_q   <= window_ack;
      estimate_ack_q <= estimate_ack;
    end
  end

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (|window_ack || |estimate_ack),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  // Only one access of each kind is open at a time, so only the word whose acknowledge is high is
  // registered.
  logic [31:0] window_word;
  logic [31:0] estimate_word;

  always_comb begin
    window_word   = '0;
    estimate_word = '0;
    for (int p = 0; p < 4; p++) begin
      window_word   |= {32{window_ack[p]}} & window_rdata[32*p +: 32];
      estimate_word |= {32{estimate_ack[p]}} & estimate_rdata[32*p +: 32];
    end
  end

  always_ff @(posedge reply_clk) begin
    if (|window_ack) begin
      window_rdata_q <= window_word;
    end
    if (|estimate_ack) begin
      estimate_rdata_q <= estimate_word;
    end
  end

  // Partition scan chains
  // Chain c runs through chain c % 2 of partition c / 2. A lockup latch at the top takes each
  // chain into its partition, and the partition has its own latch at the chain's end, clocked
  // from the partition's side, because the skew across the hierarchy exceeds what a direct
  // shift path holds. The partitions' scan_out stay open here: the layout flow stitches the
  // top's own flops from each of them to scan_out[c], and chains 8 and 9 through the
  // fabric-domain flops.
  logic [7:0] group_scan_in;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] group_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    lockup_latch u_entry_latch (
      .clk      (clk),
      .data_in  (scan_in[chain]),
      .data_out (group_scan_in[chain])
    );
  end

  assign scan_out = 10'd0;

  // Partitions
  logic [OUT_BITS-1:0] lane_out_data [4];
  logic [3:0]          lane_out_valid;
  logic [3:0]          lane_out_sof;
  logic [3:0]          mem_init_done;
  logic [ELEMENTS-1:0] code_inj;

  for (genvar p = 0; p < 4; p++) begin : g_group
    element_group u_group (
      .clk_sample        (clk),
      .rst_n             (group_rst_n[p]),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (group_scan_in[2*p +: 2]),
      .scan_out          (group_scan_out[2*p +: 2]),
      .lane_in_data      (g_west[p].elem_data_q),
      .lane_in_valid     (elem_valid_q[p]),
      .lane_in_sof       (elem_sof_q[p]),
      .lane_out_data     (lane_out_data[p]),
      .lane_out_valid    (lane_out_valid[p]),
      .lane_out_sof      (lane_out_sof[p]),
      .bcast_data        (bcast_data_q),
      .bcast_valid       (bcast_valid),
      .bcast_mode        (bcast_mode),
      .bcast_first       (bcast_first),
      .bcast_subband     (bcast_subband),
      .bcast_chip        (bcast_chip),
      .bcast_preshift    (bcast_preshift),
      .bcast_mu          (bcast_mu),
      .bcast_hold        (bcast_hold[LANES*p +: LANES]),
      .code_rows         (code_rows_q[5*LANES*p +: 5*LANES]),
      .code_period_start (code_period_start),
      .code_chip         (code_chip),
      .code_sign_load    (code_sign_load),
      .code_inj          (code_inj[LANES*p +: LANES]),
      .code_sign         (code_sign[LANES*p +: LANES]),
      .mem_req           (window_req_q[p]),
      .mem_write         (window_write_q),
      .mem_lane          (window_lane_q),
      .mem_addr          (window_addr_q),
      .mem_wdata         (window_wdata_q),
      .mem_ack           (window_ack[p]),
      .mem_rdata         (window_rdata[32*p +: 32]),
      .mem_est_req       (estimate_req_q[p]),
      .mem_est_lane      (estimate_lane_q),
      .mem_est_addr      (estimate_addr_q),
      .mem_est_ack       (estimate_ack[p]),
      .mem_est_rdata     (estimate_rdata[32*p +: 32]),
      .mem_init_done     (mem_init_done[p])
    );
  end

  // Init done
  logic [3:0] init_done_q;

  always_ff @(posedge clk or negedge units_rst_n[4]) begin
    if (!units_rst_n[4]) begin
      init_done_q <= 4'b0000;
    end else begin
      init_done_q <= mem_init_done;
    end
  end

  assign init_done_all = &init_done_q;

  // Init state carried along the corrector pipeline
  // A sample that entered before init-done got no weight read, so its valid
  // is masked by the init state that it saw at the partition input.
  logic [5:0] weighted_q;

  always_ff @(posedge clk or negedge units_rst_n[4]) begin
    if (!units_rst_n[4]) begin
      weighted_q <= '0;
    end else begin
      weighted_q <= {weighted_q[4:0], init_done_all};
    end
  end

  // East output registers
  logic                corr_valid_q;
  logic                corr_sof_q;
  logic [3:0]          east_clk;

  for (genvar p = 0; p < 4; p++) begin : g_east
    clock_gate u_east_gate (
      .clk         (clk),
      .enable      (lane_out_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (east_clk[p])
    );

    logic [OUT_BITS-1:0] corr_data_q;

    always_ff @(posedge east_clk[p]) begin
      corr_data_q <= lane_out_data[p];
    end

    assign corr_out_data[OUT_BITS*p +: OUT_BITS] = corr_data_q;
  end

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      corr_valid_q <= 1'b0;
      corr_sof_q   <= 1'b0;
    end else begin
      corr_valid_q <= (&lane_out_valid) && weighted_q[5];
      corr_sof_q   <= &lane_out_sof;
    end
  end

  assign corr_out_valid = corr_valid_q;
  assign corr_out_sof   = corr_sof_q;

  // Injection registers
  logic [ELEMENTS-1:0] inj_chip_q;
  logic                inj_enable_q;

  always_ff @(posedge clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      inj_chip_q   <= '0;
      inj_enable_q <= 1'b0;
    end else begin
      inj_chip_q   <= code_inj;
      inj_enable_q <= cfg_inject;
    end
  end

  assign inj_chip   = inj_chip_q;
  assign inj_enable = inj_enable_q;

endmodule
