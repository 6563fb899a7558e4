// Register map of the engine in the sample domain, served one access at a time.
// An access is checked in the two cycles after the request and answered in the
// next, with refused writes ending in ERROR and changing nothing. A WEIGHT access is
// passed to the lane's partition and answered when the partition acknowledges it,
// while a posted read is started by WIN_REQUEST and collected into WIN_DATA in
// the background.

module control_registers #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  output logic                   reg_error,
  output logic                   cfg_inject,
  output logic                   cfg_update,
  output logic [7:0]             cfg_chip_frames,
  output logic [7:0]             cfg_guard,
  output logic [7:0]             cfg_subband_delay,
  output logic [3:0]             cfg_chip_delay,
  output logic [3:0]             cfg_int_shift,
  output logic [3:0]             cfg_pre_shift,
  output logic [4:0]             cfg_mu,
  output logic [4*LANES-1:0]     cfg_lane_enable,
  output logic [3:0]             cfg_anchor_lane,
  output logic                   cfg_anchor_enable,
  output logic [5*4*LANES-1:0]   cfg_rows,
  input  logic                   stat_period_active,
  input  logic                   stat_measuring,
  input  logic                   stat_sweep_busy,
  input  logic                   stat_measured_pulse,
  input  logic                   stat_cancelled_pulse,
  input  logic                   stat_sweep_pulse,
  input  logic                   init_done_all,
  output logic [3:0]             mem_req,
  output logic                   mem_write,
  output logic [1:0]             mem_lane,
  output logic [7:0]             mem_addr,
  output logic [31:0]            mem_wdata,
  input  logic [3:0]             mem_ack,
  input  logic [31:0]            mem_rdata,
  output logic [3:0]             mem_est_req,
  output logic [1:0]             mem_est_lane,
  output logic [7:0]             mem_est_addr,
  input  logic [3:0]             mem_est_ack,
  input  logic [31:0]            mem_est_rdata,
  output logic                   ref_read_req,
  output logic [7:0]             ref_read_addr,
  input  logic                   ref_read_ack,
  input  logic [31:0]            ref_read_data
);

  localparam int ELEMENTS = 4 * LANES;
  // ID: the block's name in ASCII ("CAL") and the revision field. The
  // revision is stated here only, and read from the cells of revision_id,
  // which a metal-only change can set to another value.
  localparam logic [23:0] BLOCK_NAME = 24'h43_414C;
  localparam logic [7:0] REVISION = 8'h33;

  // Register offsets, as word indices of the low page
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_CHIP_FRAMES = 6'h03;
  localparam logic [5:0] WORD_GUARD = 6'h04;
  localparam logic [5:0] WORD_SUBBAND_DELAY = 6'h05;
  localparam logic [5:0] WORD_CHIP_DELAY = 6'h06;
  localparam logic [5:0] WORD_SHIFTS = 6'h07;
  localparam logic [5:0] WORD_MU = 6'h08;
  localparam logic [5:0] WORD_LANE_ENABLE = 6'h09;
  localparam logic [5:0] WORD_ANCHOR = 6'h0A;
  localparam logic [5:0] WORD_MEASURED_COUNT = 6'h0C;
  localparam logic [5:0] WORD_CANCELLED_COUNT = 6'h0D;
  localparam logic [5:0] WORD_SWEEP_COUNT = 6'h0E;
  localparam logic [5:0] WORD_WIN_REQUEST = 6'h20;
  localparam logic [5:0] WORD_WIN_DATA = 6'h21;

  typedef enum logic {
    READY,
    WEIGHT_WAIT
  } state_t;

  state_t      state;
  logic [15:0] measured_count;
  logic [15:0] cancelled_count;
  logic [15:0] sweep_count;
  logic        cancel_seen;
  logic [7:0]  revision;
  logic        win_pending;
  logic        win_done;
  logic        win_target;
  logic [1:0]  win_partition;
  logic [31:0] win_data;
  logic [1:0]  weight_partition;

  logic        low_page;
  logic        row_page;
  logic        weight_page;
  logic [5:0]  word;
  logic [3:0]  row_index;
  logic [3:0]  weight_element;
  logic [3:0]  window_element;
  logic        window_target;
  logic [1:0]  weight_target;
  logic [1:0]  weight_lane;
  logic [1:0]  window_partition;
  logic [1:0]  window_lane;
  logic        row_taken;
  logic        mapped;
  logic        read_only;
  logic        refused;
  logic        error;
  logic [31:0] read_value;

  function automatic logic [1:0] partition_of(input logic [3:0] element);
    return 2'(int'(element) / LANES);
  endfunction

  function automatic logic [1:0] lane_of(input logic [3:0] element);
    return 2'(int'(element) % LANES);
  endfunction

  // Address decode
  assign low_page = reg_addr[15:8] == 8'h00 && reg_addr[1:0] == 2'b00;
  assign row_page = low_page && reg_addr[7:6] == 2'b01;
  assign weight_page = reg_addr[15:14] == 2'b01 && reg_addr[1:0] == 2'b00;
  assign word = reg_addr[7:2];
  assign row_index = reg_addr[5:2];
  assign weight_element = reg_addr[13:10];
  assign window_element = reg_wdata[11:8];
  assign window_target = reg_wdata[16];
  assign weight_target = partition_of(weight_element);
  assign weight_lane = lane_of(weight_element);
  assign window_partition = partition_of(window_element);
  assign window_lane = lane_of(window_element);

  // Walsh row already held by another element
  always_comb begin
    row_taken = 1'b0;
    for (int k = 0; k < ELEMENTS; k++) begin
      if (4'(k) != row_index && cfg_rows[5*k +: 5] == reg_wdata[4:0]) begin
        row_taken = 1'b1;
      end
    end
  end

  // Check stage
  // The checks of the write data are registered one by one in the cycle after
  // the request, before the word's own check is picked from them. Together
  // they were too deep for one cycle beside the row compare (design review
  // F1). The bridge holds the address and data for the whole access.
  logic check_valid;
  logic row_refused_q;
  logic frames_refused_q;
  logic guard_refused_q;
  logic delay_refused_q;
  logic lanes_refused_q;
  logic window_refused_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      row_refused_q <= 1'b0;
      frames_refused_q <= 1'b0;
      guard_refused_q <= 1'b0;
      delay_refused_q <= 1'b0;
      lanes_refused_q <= 1'b0;
      window_refused_q <= 1'b0;
    end else begin
      check_valid <= reg_req;
      if (reg_req) begin
        row_refused_q <= reg_wdata[4:0] == 5'd0 || row_taken;
        frames_refused_q <= reg_wdata[7:0] < 8'd2 || reg_wdata[7:0] <= cfg_guard;
        guard_refused_q <= reg_wdata[7:0] >= cfg_chip_frames;
        delay_refused_q <= reg_wdata[3:0] == 4'd0;
        lanes_refused_q <= reg_wdata[ELEMENTS-1:0] == '0;
        window_refused_q <= !window_target && int'(window_element) >= ELEMENTS;
      end
    end
  end

  // Read value and refusals
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    refused = 1'b0;
    read_value = '0;
    if (weight_page) begin
      refused = !init_done_all || int'(weight_element) >= ELEMENTS;
    end else if (row_page) begin
      for (int k = 0; k < ELEMENTS; k++) begin
        if (4'(k) == row_index) begin
          read_value[4:0] = cfg_rows[5*k +: 5];
        end
      end
      refused = int'(row_index) >= ELEMENTS || row_refused_q;
    end else if (low_page) begin
      case (word)
        WORD_ID: begin
          read_value = {BLOCK_NAME, revision};
          read_only = 1'b1;
        end
        WORD_CONTROL: begin
          read_value[1:0] = {cfg_update, cfg_inject};
        end
        WORD_STATUS: begin
          read_value[6:0] = {cancel_seen, win_pending, win_done, stat_sweep_busy, stat_measuring, stat_period_active,
                             init_done_all};
          read_only = 1'b1;
        end
        WORD_CHIP_FRAMES: begin
          read_value[7:0] = cfg_chip_frames;
          refused = frames_refused_q;
        end
        WORD_GUARD: begin
          read_value[7:0] = cfg_guard;
          refused = guard_refused_q;
        end
        WORD_SUBBAND_DELAY: begin
          read_value[7:0] = cfg_subband_delay;
        end
        WORD_CHIP_DELAY: begin
          read_value[3:0] = cfg_chip_delay;
          refused = delay_refused_q;
        end
        WORD_SHIFTS: begin
          read_value[11:0] = {cfg_pre_shift, 4'd0, cfg_int_shift};
        end
        WORD_MU: begin
          read_value[4:0] = cfg_mu;
        end
        WORD_LANE_ENABLE: begin
          read_value[ELEMENTS-1:0] = cfg_lane_enable;
          refused = lanes_refused_q;
        end
        WORD_ANCHOR: begin
          read_value[8:0] = {cfg_anchor_enable, 4'd0, cfg_anchor_lane};
        end
        WORD_MEASURED_COUNT: begin
          read_value[15:0] = measured_count;
        end
        WORD_CANCELLED_COUNT: begin
          read_value[15:0] = cancelled_count;
        end
        WORD_SWEEP_COUNT: begin
          read_value[15:0] = sweep_count;
        end
        WORD_WIN_REQUEST: begin
          refused = win_pending || window_refused_q;
        end
        WORD_WIN_DATA: begin
          read_value = win_data;
          read_only = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else begin
      mapped = 1'b0;
    end
  end

  // A WEIGHT access is refused in both directions, any other refusal applies to
  // writes only.
  assign error = !mapped || (weight_page && refused) || (reg_write && (read_only || refused));

  // Decode stage
  // The outcome of the checks enables the row registers, which sit beside the
  // partitions' pins up the east column, so it is registered too, and the
  // access is carried out two cycles after the request.
  logic access_valid;
  logic access_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_valid <= check_valid;
      if (check_valid) begin
        access_error <= error;
      end
    end
  end

  // Clock gates
  // Every gated register also keeps its own load condition, so an enable only has to be
  // high whenever the register may load and can be left open longer.
  // The gates are also open in reset, so that a simulation starting in reset clears these
  // flops without an edge on rst_n.
  logic access_clk;
  logic shadow_clk;
  logic window_clk;
  logic count_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!rst_n || access_valid || state != READY),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (!rst_n || (access_valid && reg_write)),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (!rst_n || access_valid || win_pending),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  // Revision field of ID, from tie cells that metal selects
  revision_id #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Counter clears
  // The counters' gate opens for a clear as well, which mostly comes in a cycle
  // without an increment.
  logic count_write;
  logic measured_clear;
  logic cancelled_clear;
  logic sweep_clear;

  assign count_write = state == READY && access_valid && reg_write && !access_error && low_page;
  assign measured_clear = count_write && word == WORD_MEASURED_COUNT;
  assign cancelled_clear = count_write && word == WORD_CANCELLED_COUNT;
  assign sweep_clear = count_write && word == WORD_SWEEP_COUNT;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || stat_measured_pulse || stat_cancelled_pulse || stat_sweep_pulse
                  || measured_clear || cancelled_clear || sweep_clear),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // Access sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      reg_ack <= 1'b0;
      mem_req <= '0;
    end else begin
      reg_ack <= 1'b0;
      mem_req <= '0;
      case (state)
        READY: begin
          if (access_valid) begin
            if (weight_page && !access_error) begin
              mem_req[weight_target] <= 1'b1;
              state <= WEIGHT_WAIT;
            end else begin
              reg_ack <= 1'b1;
            end
          end
        end
        default: begin
          if (mem_ack[weight_partition]) begin
            reg_ack <= 1'b1;
            state <= READY;
          end
        end
      endcase
    end
  end

  // Access fields and response
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
      mem_write <= 1'b0;
      mem_lane <= '0;
      mem_addr <= '0;
      mem_wdata <= '0;
      weight_partition <= '0;
    end else begin
      case (state)
        READY: begin
          if (access_valid) begin
            if (weight_page && !access_error) begin
              mem_write <= reg_write;
              mem_lane <= weight_lane;
              mem_addr <= reg_addr[9:2];
              mem_wdata <= reg_wdata;
              weight_partition <= weight_target;
            end else begin
              reg_error <= access_error;
              reg_rdata <= (reg_write || access_error) ? 32'd0 : read_value;
            end
          end
        end
        default: begin
          if (mem_ack[weight_partition]) begin
            reg_error <= 1'b0;
            reg_rdata <= mem_write ? 32'd0 : mem_rdata;
          end
        end
      endcase
    end
  end

  // Shadow and control registers
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_inject <= 1'b0;
      cfg_update <= 1'b0;
      cfg_chip_frames <= 8'd2;
      cfg_guard <= 8'd0;
      cfg_subband_delay <= 8'd0;
      cfg_chip_delay <= 4'd1;
      cfg_int_shift <= 4'd0;
      cfg_pre_shift <= 4'd0;
      cfg_mu <= 5'd10;
      cfg_lane_enable <= '1;
      cfg_anchor_lane <= 4'd0;
      cfg_anchor_enable <= 1'b0;
      for (int k = 0; k < ELEMENTS; k++) begin
        cfg_rows[5*k +: 5] <= 5'(k + 1);
      end
    end else if (state == READY && access_valid && reg_write && !access_error) begin
      if (row_page) begin
        for (int k = 0; k < ELEMENTS; k++) begin
          if (4'(k) == row_index) begin
            cfg_rows[5*k +: 5] <= reg_wdata[4:0];
          end
        end
      end else if (low_page) begin
        case (word)
          WORD_CONTROL: begin
            cfg_inject <= reg_wdata[0];
            cfg_update <= reg_wdata[1];
          end
          WORD_CHIP_FRAMES: begin
            cfg_chip_frames <= reg_wdata[7:0];
          end
          WORD_GUARD: begin
            cfg_guard <= reg_wdata[7:0];
          end
          WORD_SUBBAND_DELAY: begin
            cfg_subband_delay <= reg_wdata[7:0];
          end
          WORD_CHIP_DELAY: begin
            cfg_chip_delay <= reg_wdata[3:0];
          end
          WORD_SHIFTS: begin
            cfg_int_shift <= reg_wdata[3:0];
            cfg_pre_shift <= reg_wdata[11:8];
          end
          WORD_MU: begin
            cfg_mu <= reg_wdata[4:0];
          end
          WORD_LANE_ENABLE: begin
            cfg_lane_enable <= reg_wdata[ELEMENTS-1:0];
          end
          WORD_ANCHOR: begin
            cfg_anchor_lane <= reg_wdata[3:0];
            cfg_anchor_enable <= reg_wdata[8];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Posted window reads
  logic win_start;

  assign win_start = state == READY && access_valid && reg_write && !access_error && low_page && word == WORD_WIN_REQUEST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pending <= 1'b0;
      win_done <= 1'b0;
      mem_est_req <= '0;
      ref_read_req <= 1'b0;
    end else begin
      mem_est_req <= '0;
      ref_read_req <= 1'b0;
      if (win_start) begin
        win_pending <= 1'b1;
        win_done <= 1'b0;
        if (window_target) begin
          ref_read_req <= 1'b1;
        end else begin
          mem_est_req[window_partition] <= 1'b1;
        end
      end else if (win_pending && win_target && ref_read_ack) begin
        win_done <= 1'b1;
        win_pending <= 1'b0;
      end else if (win_pending && !win_target && mem_est_ack[win_partition]) begin
        win_done <= 1'b1;
        win_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_target <= 1'b0;
      win_partition <= '0;
      win_data <= '0;
      mem_est_lane <= '0;
      mem_est_addr <= '0;
      ref_read_addr <= '0;
    end else begin
      if (win_start) begin
        win_target <= window_target;
        if (window_target) begin
          ref_read_addr <= reg_wdata[7:0];
        end else begin
          mem_est_lane <= window_lane;
          mem_est_addr <= reg_wdata[7:0];
          win_partition <= window_partition;
        end
      end else if (win_pending && win_target && ref_read_ack) begin
        win_data <= ref_read_data;
      end else if (win_pending && !win_target && mem_est_ack[win_partition]) begin
        win_data <= mem_est_rdata;
      end
    end
  end

  // Statistics counters
  // A clear wins over an increment of the same counter in the same cycle.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_count <= '0;
      cancelled_count <= '0;
      sweep_count <= '0;
    end else begin
      if (measured_clear) begin
        measured_count <= '0;
      end else if (stat_measured_pulse) begin
        measured_count <= measured_count + 16'd1;
      end
      if (cancelled_clear) begin
        cancelled_count <= '0;
      end else if (stat_cancelled_pulse) begin
        cancelled_count <= cancelled_count + 16'd1;
      end
      if (sweep_clear) begin
        sweep_count <= '0;
      end else if (stat_sweep_pulse) begin
        sweep_count <= sweep_count + 16'd1;
      end
    end
  end

  // Cancel flag
  // It follows CANCELLED_COUNT: set by the counter's event, cleared by its
  // clear, which wins, and reset with it. It runs on the free clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_seen <= 1'b0;
    end else if (cancelled_clear) begin
      cancel_seen <= 1'b0;
    end else if (stat_cancelled_pulse) begin
      cancel_seen <= 1'b1;
    end
  end

endmodule
