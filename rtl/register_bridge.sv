// Crossing of one register access at a time between the fabric and sample clocks.
// The fabric half raises a request level with address, data and direction held
// still, and the sample half carries the access out and raises an acknowledge level
// with the response held still, after which both levels return to 0. The sample half
// refuses any request that it has not seen low since its own reset, and its ready
// level lets the fabric side refuse or end accesses while the sample side is in reset.

module register_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        fab_req,
  input  logic        fab_write,
  input  logic [15:0] fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic [31:0] fab_rdata,
  output logic        fab_error,
  output logic        fab_sample_ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    FABRIC_IDLE,
    FABRIC_PENDING,
    FABRIC_REQUEST
  } fabric_state_t;

  typedef enum logic [1:0] {
    SAMPLE_IDLE,
    SAMPLE_BUSY,
    SAMPLE_ACK
  } sample_state_t;

  fabric_state_t fabric_state;
  logic          fabric_rst_n;
  logic          request;
  logic          request_write;
  logic [15:0]   request_addr;
  logic [31:0]   request_wdata;
  logic          ack_synced;
  logic [1:0]    holdoff;
  sample_state_t sample_state;
  logic          request_synced;
  logic [3:0]    settle;
  logic          settled;
  logic          armed;
  logic          start;
  logic          refuse;
  logic          acknowledge;
  logic          sample_ready;
  logic          response_error;
  logic [31:0]   response_rdata;

  // Fabric half

  assign fabric_rst_n = rst_fabric_n | test_mode;

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (ack_synced)
  );

  // The ready synchronizer has no reset, so that it keeps showing the sample
  // side through a fabric reset and the first access after it is served.
  sync_2ff #(.WIDTH(1)) u_sync_ready (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (sample_ready),
    .q     (fab_sample_ready)
  );

  // After a fabric reset the request stays low for three more cycles. An
  // acknowledge of an access cut off by the reset falls within four sample
  // cycles of the request falling, and this keeps it from being taken as the
  // answer to the next request.
  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      holdoff <= '0;
    end else if (holdoff != 2'd3) begin
      holdoff <= holdoff + 2'd1;
    end
  end

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_state <= FABRIC_IDLE;
      request <= 1'b0;
      fab_done <= 1'b0;
      fab_error <= 1'b0;
    end else begin
      fab_done <= 1'b0;
      case (fabric_state)
        FABRIC_IDLE: begin
          if (fab_req) begin
            fabric_state <= FABRIC_PENDING;
          end
        end
        FABRIC_PENDING: begin
          if (!fab_sample_ready) begin
            fab_done <= 1'b1;
            fab_error <= 1'b1;
            fabric_state <= FABRIC_IDLE;
          end else if (holdoff == 2'd3 && !ack_synced) begin
            request <= 1'b1;
            fabric_state <= FABRIC_REQUEST;
          end
        end
        default: begin
          if (ack_synced || !fab_sample_ready) begin
            fab_done <= 1'b1;
            fab_error <= response_error | ~fab_sample_ready;
            request <= 1'b0;
            fabric_state <= FABRIC_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, loaded only while the request is low
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk_fabric),
    .enable      (fab_req),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (fabric_state == FABRIC_IDLE && fab_req) begin
      request_write <= fab_write;
      request_addr <= fab_addr;
      request_wdata <= fab_wdata;
    end
  end

  // Response capture, selected by the synchronized acknowledge
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk_fabric),
    .enable      (ack_synced),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (fabric_state == FABRIC_REQUEST && ack_synced) begin
      fab_rdata <= response_rdata;
    end
  end

  // Sample half

  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (request),
    .q     (request_synced)
  );

  // Settling after reset. The request synchronizer shows its reset value for two
  // cycles, and ready must stay low long enough for the fabric clock to see it
  // fall, so the half waits 15 cycles before it looks at the request.
  assign settled = (settle == 4'd15);

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  assign start = sample_state == SAMPLE_IDLE && settled && request_synced && armed;
  assign refuse = sample_state == SAMPLE_IDLE && settled && request_synced && !armed;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      sample_state <= SAMPLE_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      sample_ready <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (sample_state)
        SAMPLE_IDLE: begin
          if (settled) begin
            if (!request_synced) begin
              armed <= 1'b1;
              sample_ready <= 1'b1;
            end else if (armed) begin
              reg_req <= 1'b1;
              armed <= 1'b0;
              sample_state <= SAMPLE_BUSY;
            end else begin
              acknowledge <= 1'b1;
              sample_state <= SAMPLE_ACK;
            end
          end
        end

        // A request that falls while the access runs was given up by a fabric
        // reset. The access still completes, but no acknowledge is raised, and
        // the next high request is a new access.
        SAMPLE_BUSY: begin
          if (!request_synced) begin
            armed <= 1'b1;
          end
          if (reg_ack) begin
            if (armed || !request_synced) begin
              sample_state <= SAMPLE_IDLE;
            end else begin
              acknowledge <= 1'b1;
              sample_state <= SAMPLE_ACK;
            end
          end
        end
        default: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            armed <= 1'b1;
            sample_state <= SAMPLE_IDLE;
          end
        end
      endcase
    end
  end

  // Register bus fields, taken from the held request fields
  // The gates below are opened by the synchronized request, which only drives their enables.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk_sample),
    .enable      (request_synced),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // Response, held while the acknowledge is high. These flops have no reset so
  // that a sample reset cannot change a response that the fabric side is taking.
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk_sample),
    .enable      (reg_ack || request_synced),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (sample_state == SAMPLE_BUSY && reg_ack) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end else if (refuse) begin
      response_error <= 1'b1;
    end
  end

endmodule
