// Calibration sequencer: follows the element stream into code periods and schedules the beam
// integration, the chip broadcast and the LMS sweep that each measured period leads to. The input
// side counts subbands, frames and chips from the first start of frame while INJECT is set and
// ends a period at any break. The beam side follows a measured period SUBBAND_DELAY cycles and
// CHIP_DELAY frames later, and each chip it finishes is broadcast to the partitions while the next
// one integrates. Every period carries its own copy of the settings from input to sweep.
module sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Element stream, from the input register
  input  logic                  in_valid,
  input  logic                  in_sof,

  // Beam valid, from the beam input register
  input  logic                  beam_valid,

  // Control and shadow registers
  input  logic                  cfg_inject,
  input  logic                  cfg_update,
  input  logic [7:0]            cfg_chip_frames,
  input  logic [7:0]            cfg_guard,
  input  logic [7:0]            cfg_subband_delay,
  input  logic [3:0]            cfg_chip_delay,
  input  logic [3:0]            cfg_int_shift,
  input  logic [3:0]            cfg_pre_shift,
  input  logic [4:0]            cfg_mu,
  input  logic [4*LANES-1:0]    cfg_lane_enable,
  input  logic [3:0]            cfg_anchor_lane,
  input  logic                  cfg_anchor_enable,

  // Status
  output logic                  stat_period_active,
  output logic                  stat_measuring,
  output logic                  stat_sweep_busy,
  output logic                  stat_measured_pulse,
  output logic                  stat_cancelled_pulse,
  output logic                  stat_sweep_pulse,

  // Code generators
  output logic                  code_period_start,
  output logic [4:0]            code_chip,
  output logic                  code_sign_load,

  // Beam integrator
  output logic                  beam_take,
  output logic                  beam_first,
  output logic                  beam_bank,
  output logic [7:0]            beam_subband,
  output logic [3:0]            int_shift,
  output logic                  read_issue,
  output logic                  read_bank,
  output logic [7:0]            read_subband,

  // Reference former
  output logic                  sweep_read,
  output logic [7:0]            sweep_subband,
  output logic [4*LANES-1:0]    reference_lane_enable,
  output logic                  bcast_busy,

  // Broadcast to the partitions
  output logic                  bcast_capture,
  output logic                  bcast_valid,
  output logic                  bcast_mode,
  output logic                  bcast_first,
  output logic [7:0]            bcast_subband,
  output logic [4:0]            bcast_chip,
  output logic [3:0]            bcast_preshift,
  output logic [4:0]            bcast_mu,
  output logic [4*LANES-1:0]    bcast_hold
);

  localparam int ELEMENTS = 4 * LANES;

  // Input-side position
  logic        in_period;
  logic        in_measured;
  logic [7:0]  in_subband;
  logic [7:0]  in_frame;
  logic [4:0]  in_chip;

  // Settings of the period at the input side
  logic [7:0]          in_last_frame;
  logic [7:0]          in_guard;
  logic [3:0]          in_int_shift;
  logic [3:0]          in_pre_shift;
  logic [4:0]          in_mu;
  logic [ELEMENTS-1:0] in_lane_enable;
  logic [3:0]          in_anchor_lane;
  logic                in_anchor_enable;

  // Beam-side position
  logic        beam_wait;
  logic [12:0] beam_count;
  logic        beam_run;
  logic        chip_done;
  logic [7:0]  beam_position;
  logic [7:0]  beam_frame;
  logic [4:0]  beam_chip;

  // Settings of the period at the beam side
  logic [7:0]          beam_last_frame;
  logic [7:0]          beam_guard;
  logic [3:0]          beam_pre_shift;
  logic [4:0]          beam_mu;
  logic [ELEMENTS-1:0] beam_lane_enable;
  logic [3:0]          beam_anchor_lane;
  logic                beam_anchor_enable;

  // Settings of the period being broadcast and swept
  logic [4:0]          bc_mu;
  logic [ELEMENTS-1:0] bc_lane_enable;
  logic [3:0]          bc_anchor_lane;
  logic                bc_anchor_enable;

  logic sweep_owed;

  // Break detection
  // Tracking runs while a period is at the input side or a measured period is still integrating,
  // because a break in the beam tail of a measured period cancels it too.
  logic tracking;
  logic subband_zero_due;
  logic sof_misplaced;
  logic sof_missing;
  logic input_break;
  logic period_start;
  logic period_complete;
  logic start_measured;
  logic accept_sample;

  assign tracking         = in_period || beam_wait || beam_run;
  assign subband_zero_due = in_subband == 8'd255;
  assign sof_misplaced    = in_valid && in_sof && !subband_zero_due;
  assign sof_missing      = in_valid && !in_sof && subband_zero_due;
  assign input_break      = tracking && (!in_valid || sof_misplaced || sof_missing || !cfg_inject);
  assign accept_sample    = tracking && !input_break;

  // A misplaced start of frame ends the running period and starts the next one.
  assign period_start    = in_valid && in_sof && cfg_inject && (!in_period || sof_misplaced);
  assign period_complete = in_period && accept_sample && in_subband == 8'd254
                           && in_frame == in_last_frame && in_chip == 5'd31;

  // Beam-side events
  logic beam_last_subband;
  logic beam_last_frame_now;
  logic beam_chip_end;
  logic beam_final_sample;
  logic beam_miss;
  logic beam_fire;
  logic beam_conflict;
  logic kill_run;
  logic kill_wait;
  logic cancel_any;

  assign beam_last_subband   = beam_position == 8'd255;
  assign beam_last_frame_now = beam_frame == beam_last_frame;
  assign beam_chip_end       = beam_run && beam_last_subband && beam_last_frame_now;
  assign beam_final_sample   = beam_chip_end && beam_chip == 5'd31;
  assign beam_miss           = beam_run && beam_take && !beam_valid;
  assign beam_fire           = beam_wait && beam_count == 13'd0;

  // A period whose beam would start before the previous one has finished (CHIP_DELAY or
  // SUBBAND_DELAY lowered between them) is cancelled, so the integrals never mix.
  assign beam_conflict = beam_fire && beam_run && !beam_final_sample;

  assign kill_run   = beam_run && (input_break || beam_miss);
  assign kill_wait  = beam_wait && (input_break || beam_conflict);
  assign cancel_any = kill_run || kill_wait;

  assign start_measured = !(sweep_owed && !cancel_any);

  // Clock gates
  // Every gated register keeps its own load condition. Each enable is a simple term of flop
  // outputs that is high whenever its registers may load, and often for longer.
  // The gates are also open in reset, so that a simulation starting in reset clears these
  // flops without an edge on rst_n.
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (!rst_n || in_valid || in_period),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  // Input-side counters
  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_period   <= 1'b0;
      in_measured <= 1'b0;
      in_subband  <= 8'd0;
      in_frame    <= 8'd0;
      in_chip     <= 5'd0;
    end else begin
      if (period_start) begin
        in_period   <= 1'b1;
        in_measured <= start_measured;
        in_subband  <= 8'd0;
        in_frame    <= 8'd0;
        in_chip     <= 5'd0;
      end else begin
        if (input_break || period_complete) begin
          in_period <= 1'b0;
        end
        if (accept_sample) begin
          in_subband <= in_subband + 8'd1;
          if (in_period && in_sof) begin
            if (in_frame == in_last_frame) begin
              in_frame <= 8'd0;
              in_chip  <= in_chip + 5'd1;
            end else begin
              in_frame <= in_frame + 8'd1;
            end
          end
        end
      end
    end
  end

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (!rst_n || (in_valid && in_sof)),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  // Input-side settings copy
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_last_frame    <= 8'd1;
      in_guard         <= 8'd0;
      in_int_shift     <= 4'd0;
      in_pre_shift     <= 4'd0;
      in_mu            <= 5'd0;
      in_lane_enable   <= '0;
      in_anchor_lane   <= 4'd0;
      in_anchor_enable <= 1'b0;
    end else if (period_start) begin
      in_last_frame    <= cfg_chip_frames - 8'd1;
      in_guard         <= cfg_guard;
      in_int_shift     <= cfg_int_shift;
      in_pre_shift     <= cfg_pre_shift;
      in_mu            <= cfg_mu;
      in_lane_enable   <= cfg_lane_enable;
      in_anchor_lane   <= cfg_anchor_lane;
      in_anchor_enable <= cfg_anchor_enable;
    end
  end

  // Code chips to the partitions
  // Chip 31 is held through the cycle after its last sample, so that every chip edge reaches
  // inj_chip three cycles after its start of frame was taken, the period edge included.
  logic       period_next;
  logic [4:0] chip_next;

  assign period_next = period_start || (in_period && !input_break && !period_complete);
  assign chip_next   = period_start ? 5'd0 :
                       (accept_sample && in_sof && in_frame == in_last_frame) ? in_chip + 5'd1 :
                       in_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_period_start <= 1'b0;
      code_chip         <= 5'd0;
    end else begin
      code_period_start <= period_start;
      code_chip         <= period_next ? chip_next : (period_complete ? in_chip : 5'd0);
    end
  end

  // Beam delay
  // The beam of period frame CD, subband 0 is in the beam register 8 + SD + 256*CD cycles after
  // its start of frame was in the input register; the count covers that less the two cycles
  // spent detecting the start and firing.
  logic [12:0] beam_delay;

  assign beam_delay = {1'b0, cfg_chip_delay, 8'd0} + {5'd0, cfg_subband_delay} + 13'd6;

  logic delay_clk;

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (!rst_n || (in_valid && in_sof) || beam_wait),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_wait  <= 1'b0;
      beam_count <= 13'd0;
    end else if (period_start && start_measured) begin
      beam_wait  <= 1'b1;
      beam_count <= beam_delay;
    end else if (kill_wait || beam_fire) begin
      beam_wait <= 1'b0;
    end else if (beam_wait) begin
      beam_count <= beam_count - 13'd1;
    end
  end

  // Beam-side counters
  logic beam_start;

  assign beam_start = beam_fire && !kill_wait;

  logic beam_clk;

  clock_gate u_beam_gate (
    .clk         (clk),
    .enable      (!rst_n || beam_fire || beam_run || chip_done),
    .test_enable (test_enable),
    .gated_clk   (beam_clk)
  );

  logic beam_copy_clk;

  clock_gate u_beam_copy_gate (
    .clk         (clk),
    .enable      (!rst_n || beam_fire),
    .test_enable (test_enable),
    .gated_clk   (beam_copy_clk)
  );

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_run      <= 1'b0;
      beam_position <= 8'd0;
      beam_frame    <= 8'd0;
      beam_chip     <= 5'd0;
    end else if (beam_start) begin
      beam_run      <= 1'b1;
      beam_position <= 8'd0;
      beam_frame    <= 8'd0;
      beam_chip     <= 5'd0;
    end else if (kill_run || beam_final_sample) begin
      beam_run <= 1'b0;
    end else if (beam_run) begin
      beam_position <= beam_position + 8'd1;
      if (beam_last_subband) begin
        if (beam_last_frame_now) begin
          beam_frame <= 8'd0;
          beam_chip  <= beam_chip + 5'd1;
        end else begin
          beam_frame <= beam_frame + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge beam_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_last_frame    <= 8'd1;
      beam_guard         <= 8'd0;
      int_shift          <= 4'd0;
      beam_pre_shift     <= 4'd0;
      beam_mu            <= 5'd0;
      beam_lane_enable   <= '0;
      beam_anchor_lane   <= 4'd0;
      beam_anchor_enable <= 1'b0;
    end else if (beam_start) begin
      beam_last_frame    <= in_last_frame;
      beam_guard         <= in_guard;
      int_shift          <= in_int_shift;
      beam_pre_shift     <= in_pre_shift;
      beam_mu            <= in_mu;
      beam_lane_enable   <= in_lane_enable;
      beam_anchor_lane   <= in_anchor_lane;
      beam_anchor_enable <= in_anchor_enable;
    end
  end

  // Integration window
  // beam_take and beam_first describe the sample that is in the beam register in the same cycle.
  assign beam_take    = beam_run && beam_frame >= beam_guard;
  assign beam_first   = beam_frame == beam_guard;
  assign beam_bank    = beam_chip[0];
  assign beam_subband = beam_position;

  // Beam epoch
  // The epoch toggles at every beam start, so broadcast work can tell its own period from the
  // next one. A cancellation stops only the work of the cancelled period: chips of an earlier
  // period that finished integrating are still broadcast.
  logic beam_epoch;

  always_ff @(posedge beam_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_epoch <= 1'b0;
    end else if (beam_start) begin
      beam_epoch <= !beam_epoch;
    end
  end

  // Finished chips
  logic [4:0] done_chip;
  logic       done_epoch;

  always_ff @(posedge beam_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_done  <= 1'b0;
      done_chip  <= 5'd0;
      done_epoch <= 1'b0;
    end else begin
      chip_done <= beam_chip_end && !kill_run;
      if (beam_chip_end) begin
        done_chip  <= beam_chip;
        done_epoch <= beam_epoch;
      end
    end
  end

  logic [1:0] kill_epoch;

  assign kill_epoch = {kill_run && beam_epoch, kill_run && !beam_epoch};

  // Read lead
  // Reads of a finished chip start five cycles after its done pulse, so that its first word
  // leaves the bus registers nine cycles after the pulse and its header can lead by seven. The
  // partitions register the bus once more at their pins, which this early start makes up for.
  logic [2:0] lead_count;
  logic       lead_bank;
  logic       lead_final;
  logic       lead_epoch;
  logic       read_active;

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n || chip_done || lead_count != 3'd0 || read_active),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= 3'd0;
      lead_bank  <= 1'b0;
      lead_final <= 1'b0;
      lead_epoch <= 1'b0;
    end else if (chip_done && !kill_epoch[done_epoch]) begin
      lead_count <= 3'd4;
      lead_bank  <= done_chip[0];
      lead_final <= done_chip == 5'd31;
      lead_epoch <= done_epoch;
    end else if (kill_epoch[lead_epoch]) begin
      lead_count <= 3'd0;
    end else if (lead_count != 3'd0) begin
      lead_count <= lead_count - 3'd1;
    end
  end

  // Integral reads, one subband every other cycle
  logic read_final;
  logic read_epoch;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active  <= 1'b0;
      read_issue   <= 1'b0;
      read_subband <= 8'd0;
      read_bank    <= 1'b0;
      read_final   <= 1'b0;
      read_epoch   <= 1'b0;
    end else if (read_active && kill_epoch[read_epoch]) begin
      read_active <= 1'b0;
      read_issue  <= 1'b0;
    end else if (lead_count == 3'd1 && !kill_epoch[lead_epoch]) begin
      read_active  <= 1'b1;
      read_issue   <= 1'b1;
      read_subband <= 8'd0;
      read_bank    <= lead_bank;
      read_final   <= lead_final;
      read_epoch   <= lead_epoch;
    end else if (read_active) begin
      if (read_issue) begin
        read_issue <= 1'b0;
        if (read_subband == 8'd255) begin
          read_active <= 1'b0;
        end
      end else begin
        read_issue   <= 1'b1;
        read_subband <= read_subband + 8'd1;
      end
    end
  end

  // Word pipeline to the bus
  // A read issued in cycle x puts its word on the bus in cycle x + 4, after the memory read and
  // the capture at DOUT. Sweep reads of the reference take the same path and are never stopped.
  logic [3:1] stage_valid;
  logic [3:1] stage_integral;
  logic [3:1] stage_last;
  logic [3:1] stage_final;
  logic [3:1] stage_first;
  logic [3:1] stage_epoch;
  logic [7:0] stage_subband [1:3];
  logic       bus_last;
  logic       bus_final;
  logic       bus_last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_integral <= '0;
      stage_last     <= '0;
      stage_final    <= '0;
      stage_first    <= '0;
      stage_epoch    <= '0;
      for (int i = 1; i <= 3; i++) begin
        stage_subband[i] <= 8'd0;
      end
    end else begin
      stage_valid[1]    <= sweep_read || (read_issue && !kill_epoch[read_epoch]);
      stage_integral[1] <= read_issue;
      stage_last[1]     <= read_issue && read_subband == 8'd255;
      stage_final[1]    <= read_final;
      stage_first[1]    <= sweep_read && sweep_subband == 8'd0;
      stage_epoch[1]    <= read_epoch;
      stage_subband[1]  <= sweep_read ? sweep_subband : read_subband;
      for (int i = 2; i <= 3; i++) begin
        stage_valid[i]    <= stage_valid[i-1] && !(stage_integral[i-1] && kill_epoch[stage_epoch[i-1]]);
        stage_integral[i] <= stage_integral[i-1];
        stage_last[i]     <= stage_last[i-1];
        stage_final[i]    <= stage_final[i-1];
        stage_first[i]    <= stage_first[i-1];
        stage_epoch[i]    <= stage_epoch[i-1];
        stage_subband[i]  <= stage_subband[i-1];
      end
    end
  end

  assign bcast_capture = stage_valid[3];
  assign bus_last_word = bcast_valid && bus_last;

  // Pending chip and header
  // The header of the next chip (chip, first, preshift) changes as soon as the previous chip's
  // last word has left the bus. At CHIP_FRAMES = 2 the broadcast is continuous and that is one
  // cycle before the next first word; the partitions sample the header with each word.
  logic       pend_valid;
  logic [4:0] pend_chip;
  logic       pend_epoch;
  logic       bus_owner;
  logic       owner_epoch;
  logic       header_load;

  assign header_load = pend_valid && (!bus_owner || bus_last_word) && !kill_epoch[pend_epoch];

  logic chip_clk;

  clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (!rst_n || chip_done || pend_valid || bus_owner),
    .test_enable (test_enable),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_chip  <= 5'd0;
      pend_epoch <= 1'b0;
    end else if (chip_done && !kill_epoch[done_epoch]) begin
      pend_valid <= 1'b1;
      pend_chip  <= done_chip;
      pend_epoch <= done_epoch;
    end else if (header_load || kill_epoch[pend_epoch]) begin
      pend_valid <= 1'b0;
    end
  end

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_owner   <= 1'b0;
      owner_epoch <= 1'b0;
    end else if (header_load) begin
      bus_owner   <= 1'b1;
      owner_epoch <= pend_epoch;
    end else if (bus_last_word || kill_epoch[owner_epoch]) begin
      bus_owner <= 1'b0;
    end
  end

  // Broadcast copy of the settings, taken with the header of chip 0
  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_mu            <= 5'd0;
      bc_lane_enable   <= '0;
      bc_anchor_lane   <= 4'd0;
      bc_anchor_enable <= 1'b0;
    end else if (header_load && pend_chip == 5'd0) begin
      bc_mu            <= beam_mu;
      bc_lane_enable   <= beam_lane_enable;
      bc_anchor_lane   <= beam_anchor_lane;
      bc_anchor_enable <= beam_anchor_enable;
    end
  end

  assign reference_lane_enable = bc_lane_enable;

  // Sweep schedule
  // The mode turns to reference 16 cycles after chip 31's last word is on the bus, the first
  // reference word follows 16 cycles later (T0), a word follows every eight cycles for the
  // updater's two-cycle slots, and the mode returns 65 cycles after the last reference word, so
  // that the sweep still ends 64 cycles after that word reaches the partitions' input registers.
  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_LEAD,
    SWEEP_WORDS,
    SWEEP_TAIL
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [7:0]   sweep_timer;
  logic [7:0]   sweep_index;
  logic         final_word;
  logic         sweep_setup;
  logic         sweep_done;

  assign final_word  = bus_last_word && bus_final;
  assign sweep_setup = sweep_state == SWEEP_LEAD && sweep_timer == 8'd0;
  assign sweep_done  = sweep_state == SWEEP_TAIL && sweep_timer == 8'd0;

  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (!rst_n || sweep_state != SWEEP_IDLE || sweep_read || bcast_valid),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state   <= SWEEP_IDLE;
      sweep_timer   <= 8'd0;
      sweep_index   <= 8'd0;
      sweep_read    <= 1'b0;
      sweep_subband <= 8'd0;
    end else begin
      sweep_read <= 1'b0;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (final_word && sweep_owed) begin
            sweep_state <= SWEEP_LEAD;
            sweep_timer <= 8'd14;
          end
        end
        SWEEP_LEAD: begin
          if (sweep_timer == 8'd0) begin
            sweep_state <= SWEEP_WORDS;
            sweep_timer <= 8'd11;
            sweep_index <= 8'd0;
          end else begin
            sweep_timer <= sweep_timer - 8'd1;
          end
        end
        SWEEP_WORDS: begin
          if (sweep_timer == 8'd0) begin
            sweep_read    <= 1'b1;
            sweep_subband <= sweep_index;
            sweep_index   <= sweep_index + 8'd1;
            if (sweep_index == 8'd255) begin
              sweep_state <= SWEEP_TAIL;
              sweep_timer <= 8'd68;
            end else begin
              sweep_timer <= 8'd7;
            end
          end else begin
            sweep_timer <= sweep_timer - 8'd1;
          end
        end
        default: begin
          if (sweep_timer == 8'd0) begin
            sweep_state <= SWEEP_IDLE;
          end else begin
            sweep_timer <= sweep_timer - 8'd1;
          end
        end
      endcase
    end
  end

  // Sweep owed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_owed <= 1'b0;
    end else if (cancel_any || sweep_done) begin
      sweep_owed <= 1'b0;
    end else if (period_complete && in_measured && cfg_update && beam_run) begin
      // A measured period whose beam side was cancelled before its last chip
      // entered owes no sweep. At that cycle the beam run is the period's own.
      sweep_owed <= 1'b1;
    end
  end

  // Held lanes of the swept period
  logic [ELEMENTS-1:0] hold_lanes;

  always_comb begin
    for (int k = 0; k < ELEMENTS; k++) begin
      hold_lanes[k] = !bc_lane_enable[k] || (bc_anchor_enable && int'(bc_anchor_lane) == k);
    end
  end

  // Broadcast bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid    <= 1'b0;
      bcast_mode     <= 1'b0;
      bcast_first    <= 1'b0;
      code_sign_load <= 1'b0;
    end else begin
      bcast_valid    <= stage_valid[3] && !(stage_integral[3] && kill_epoch[stage_epoch[3]]);
      code_sign_load <= header_load && pend_chip == 5'd0;
      if (header_load) begin
        bcast_first <= pend_chip == 5'd0;
      end else if (sweep_setup) begin
        bcast_mode  <= 1'b1;
        bcast_first <= 1'b0;
      end else if (sweep_done) begin
        bcast_mode  <= 1'b0;
        bcast_first <= 1'b0;
      end else if (bcast_mode) begin
        bcast_first <= stage_valid[3] && stage_first[3];
      end
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (!rst_n || stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  logic sweep_copy_clk;

  clock_gate u_sweep_copy_gate (
    .clk         (clk),
    .enable      (!rst_n || sweep_state == SWEEP_LEAD),
    .test_enable (test_enable),
    .gated_clk   (sweep_copy_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_subband <= 8'd0;
      bus_last      <= 1'b0;
      bus_final     <= 1'b0;
    end else if (stage_valid[3]) begin
      bcast_subband <= stage_subband[3];
      bus_last      <= stage_last[3] && !(stage_integral[3] && kill_epoch[stage_epoch[3]]);
      bus_final     <= stage_final[3];
    end
  end

  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_chip     <= 5'd0;
      bcast_preshift <= 4'd0;
    end else if (header_load) begin
      bcast_chip <= pend_chip;
      if (pend_chip == 5'd0) begin
        bcast_preshift <= beam_pre_shift;
      end
    end
  end

  always_ff @(posedge sweep_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_mu   <= 5'd0;
      bcast_hold <= '0;
    end else if (!header_load && sweep_setup) begin
      bcast_mu   <= bc_mu;
      bcast_hold <= hold_lanes;
    end
  end

  assign bcast_busy = bus_owner || sweep_state != SWEEP_IDLE;

  // Cancellations, counted one per cycle
  // Two periods can be cancelled by one break (a measured period in its beam tail and the next
  // measured one still waiting for its beam), so the pulses are queued.
  logic [1:0] cancel_queue;
  logic [2:0] cancel_total;

  assign cancel_total = {1'b0, cancel_queue} + {2'b0, kill_run} + {2'b0, kill_wait};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_queue         <= 2'd0;
      stat_cancelled_pulse <= 1'b0;
    end else begin
      stat_cancelled_pulse <= cancel_total != 3'd0;
      if (cancel_total == 3'd0) begin
        cancel_queue <= 2'd0;
      end else if (cancel_total > 3'd3) begin
        cancel_queue <= 2'd3;
      end else begin
        cancel_queue <= 2'(cancel_total - 3'd1);
      end
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_measured_pulse <= 1'b0;
      stat_sweep_pulse    <= 1'b0;
    end else begin
      stat_measured_pulse <= final_word;
      stat_sweep_pulse    <= sweep_done;
    end
  end

  assign stat_period_active = in_period;
  assign stat_measuring     = in_period && in_measured;
  assign stat_sweep_busy    = sweep_state != SWEEP_IDLE;

endmodule
