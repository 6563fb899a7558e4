// Sample reset swept through the last cycles of a register access
`timescale 1ns/1ps

module reset_window_tb;
  import calib_tb_pkg::*;

  localparam int LANES = 4;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real STEP = FABRIC_PERIOD / 4.0;

  // The fabric side sees sample-ready fall at the second fabric edge after the assertion, and the
  // slave answers one edge later, so an OKAY may end up to three fabric cycles after it.
  localparam real OKAY_LIMIT = 3.0 * FABRIC_PERIOD;

  // Steps run from three fabric cycles before the address phase, where the access is refused at
  // once, to two cycles after the last edge of an undisturbed access (edge 9).
  localparam int FIRST_STEP = -12;
  localparam int LAST_STEP = 44;
  localparam int LEAD_EDGES = 4;

  // The clocks run free, so the phase between them drifts. Each step sets it again, a third of a
  // sample period further on in each round.
  localparam int ROUNDS = 3;

  // Every offset is 1.3 ns past a quarter point, so that no assertion lands on a fabric edge.
  localparam real EDGE_CLEARANCE = 1.3;

  localparam int WAIT_LIMIT = 64;
  localparam int READY_TRIES = 400;
  localparam logic [31:0] MU_RESET = 32'd10;
  localparam logic [31:0] MU_WRITTEN = 32'd17;
  localparam logic [31:0] MU_KNOWN = 32'd23;
  localparam logic [31:0] WINDOW_WORD = 32'h0000_0509;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_WINDOW = 2;
  localparam int KINDS = 3;

  // ports
  logic clk_sample;
  logic clk_fabric;
  logic rst_sample_n;
  logic rst_fabric_n;
  logic [4*LANES*24-1:0] elem_in_data;
  logic elem_in_valid;
  logic elem_in_sof;
  logic [4*LANES*28-1:0] corr_out_data;
  logic corr_out_valid;
  logic corr_out_sof;
  logic [31:0] cal_beam_data;
  logic cal_beam_valid;
  logic [4*LANES-1:0] inj_chip;
  logic inj_enable;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [9:0] scan_out;

  calib_engine dut (
    .clk_sample(clk_sample),
    .clk_fabric(clk_fabric),
    .rst_sample_n(rst_sample_n),
    .rst_fabric_n(rst_fabric_n),
    .elem_in_data(elem_in_data),
    .elem_in_valid(elem_in_valid),
    .elem_in_sof(elem_in_sof),
    .corr_out_data(corr_out_data),
    .corr_out_valid(corr_out_valid),
    .corr_out_sof(corr_out_sof),
    .cal_beam_data(cal_beam_data),
    .cal_beam_valid(cal_beam_valid),
    .inj_chip(inj_chip),
    .inj_enable(inj_enable),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  int port_errors;

  calib_port_checks #(.ELEMENTS(4 * LANES), .WAIT_LIMIT(WAIT_LIMIT)) u_port_checks (
    .clk_sample(clk_sample),
    .clk_fabric(clk_fabric),
    .rst_sample_n(rst_sample_n),
    .rst_fabric_n(rst_fabric_n),
    .elem_in_valid(elem_in_valid),
    .elem_in_sof(elem_in_sof),
    .corr_out_valid(corr_out_valid),
    .corr_out_sof(corr_out_sof),
    .inj_chip(inj_chip),
    .inj_enable(inj_enable),
    .ahb_hsel(ahb_hsel),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .errors(port_errors)
  );

  // reporting
  int errors;
  int checks_passed;
  int steps;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: %s (at %0.1f ns)", text, $realtime);
  endfunction

  // clocks and resets
  real period_ns;
  int seed;

  initial begin
    clk_sample = 0;
    clk_fabric = 0;
    rst_sample_n = 1;
    rst_fabric_n = 1;
    elem_in_data = '0;
    elem_in_valid = 0;
    elem_in_sof = 0;
    cal_beam_data = '0;
    cal_beam_valid = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.667;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  initial begin
    #0.5;
    rst_sample_n = 0;
    rst_fabric_n = 0;
  end

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0) clk_sample = 1;
      #(period_ns / 2.0) clk_sample = 0;
    end
  end

  real fabric_slip_ns;

  initial begin
    fabric_slip_ns = 0.0;
    #(2.3 + (seed % 7) * 0.91);
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fabric = 1;
      #(FABRIC_PERIOD / 2.0) clk_fabric = 0;
      if (fabric_slip_ns > 0.0) begin
        #(fabric_slip_ns);
        fabric_slip_ns = 0.0;
      end
    end
  end

  // bus
  task automatic ahb_idle_bus();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_haddr = 32'h0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
    ahb_hwdata = 32'h0;
  endtask

  // One single transfer. taken_at is the edge that takes the address phase and ended_at the edge
  // that ends the data phase.
  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error,
                            output realtime taken_at, output realtime ended_at);
    int waits;
    rdata = 32'h0;
    error = 1;
    @(negedge clk_fabric);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = {16'h0, address};
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge clk_fabric);
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("address phase at %h never taken", address));
        ahb_idle_bus();
        return;
      end
    end
    taken_at = $realtime;

    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits <= WAIT_LIMIT);
    ended_at = $realtime;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("data phase at %h never ended", address));
    end else begin
      error = ahb_hresp !== 1'b0;
      rdata = ahb_hrdata;
      if ($isunknown(ahb_hresp) || (!write && !error && $isunknown(ahb_hrdata)))
        fail($sformatf("unknown response at %h", address));
    end
    @(negedge clk_fabric);
    ahb_idle_bus();
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string when);
    logic [31:0] rdata;
    bit error;
    realtime taken_at;
    realtime ended_at;
    bus_access(1, address, data, rdata, error, taken_at, ended_at);
    if (error)
      fail($sformatf("write of %h to %h %s: ERROR, expected OKAY", data, address, when));
    else
      checks_passed++;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string name,
                             input string when);
    logic [31:0] rdata;
    bit error;
    realtime taken_at;
    realtime ended_at;
    bus_access(0, address, 32'h0, rdata, error, taken_at, ended_at);
    if (error)
      fail($sformatf("%s %s: ERROR, expected OKAY %h", name, when, expected));
    else if (rdata !== expected)
      fail($sformatf("%s %s reads %h, expected %h", name, when, rdata, expected));
    else
      checks_passed++;
  endtask

  // STATUS until it is served with INIT_DONE set. Accesses end with ERROR while the fabric side
  // still sees sample-ready low, and that is allowed here.
  task automatic wait_ready(input string when, output logic [31:0] status);
    bit error;
    realtime taken_at;
    realtime ended_at;
    for (int tries = 0; tries < READY_TRIES; tries++) begin
      bus_access(0, ADDR_STATUS, 32'h0, status, error, taken_at, ended_at);
      if (!error && status[STATUS_INIT_DONE])
        return;
    end
    fail($sformatf("the register port is not back %s", when));
  endtask

  // Delays the fabric clock until the first sample edge after a fabric edge comes `target` ns
  // after it.
  task automatic align_phase(input real target);
    realtime fabric_edge;
    real phase;
    real delay;
    @(posedge clk_fabric);
    fabric_edge = $realtime;
    @(posedge clk_sample);
    phase = $realtime - fabric_edge;
    delay = phase - target;
    if (delay < 0.0)
      delay = delay + period_ns;
    if (delay > 0.001) begin
      fabric_slip_ns = delay;
      repeat (2) @(posedge clk_fabric);
    end
  endtask

  // sweep
  string kind_name [KINDS] = '{"write MU", "read MU", "write WIN_REQUEST"};
  int okay_before [KINDS];
  int okay_after [KINDS];
  int error_count [KINDS];

  task automatic sweep_step(input int round, input real phase, input int kind, input int step);
    real offset;
    realtime edge_zero;
    realtime asserted_at;
    realtime taken_at;
    realtime ended_at;
    real relative;
    logic [31:0] rdata;
    logic [31:0] status;
    bit error;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    string step_name;

    offset = EDGE_CLEARANCE + STEP * step;
    step_name = $sformatf("%s with rst_sample_n at %0.1f ns (round %0d)", kind_name[kind], offset, round);
    write = kind == KIND_WRITE || kind == KIND_WINDOW;
    address = kind == KIND_WINDOW ? ADDR_WIN_REQUEST : ADDR_MU;
    wdata = kind == KIND_WINDOW ? WINDOW_WORD : MU_WRITTEN;
    if (kind == KIND_READ)
      expect_write(ADDR_MU, MU_KNOWN, "before the read");

    align_phase(phase);

    // The address phase is taken LEAD_EDGES edges after this one, and the assertion is timed
    // from there.
    @(posedge clk_fabric);
    edge_zero = $realtime + LEAD_EDGES * FABRIC_PERIOD;
    fork
      begin
        #(LEAD_EDGES * FABRIC_PERIOD + offset);
        rst_sample_n = 0;
        asserted_at = $realtime;
      end
      begin
        repeat (LEAD_EDGES - 1) @(posedge clk_fabric);
        bus_access(write, address, wdata, rdata, error, taken_at, ended_at);
      end
    join
    steps++;

    relative = ended_at - asserted_at;
    $display("reset_window: round %0d  %-17s  assertion %6.1f ns  %-5s  end %6.1f ns from the assertion",
             round, kind_name[kind], offset, error ? "ERROR" : "OKAY", relative);

    if (taken_at - edge_zero > 0.01 || edge_zero - taken_at > 0.01)
      fail($sformatf("testbench: %s: address phase taken at %0.1f ns, planned at %0.1f ns",
                     step_name, taken_at, edge_zero));

    // outcome
    if (ended_at < asserted_at) begin
      if (error) begin
        fail($sformatf("%s: ERROR, although the access ended %0.1f ns before the assertion", step_name, -relative));
      end else begin
        okay_before[kind]++;
        checks_passed++;
      end
    end else if (error) begin
      error_count[kind]++;
      checks_passed++;
    end else begin
      okay_after[kind]++;
      if (relative > OKAY_LIMIT)
        fail($sformatf("%s: OKAY ends %0.1f ns after the assertion, later than %0.0f ns",
                       step_name, relative, OKAY_LIMIT));
      else
        checks_passed++;
    end
    if (kind == KIND_READ && !error && rdata !== MU_KNOWN)
      fail($sformatf("%s: OKAY with %h, expected %h from before the reset", step_name, rdata, MU_KNOWN));

    // release and settling
    repeat (4) @(negedge clk_fabric);
    #1.7 rst_sample_n = 1;
    wait_ready({"after ", step_name}, status);

    // every sample-domain register is back at its default
    if (status !== 32'h1)
      fail($sformatf("STATUS after %s reads %h, expected 00000001", step_name, status));
    else
      checks_passed++;
    expect_read(ADDR_MU, MU_RESET, "MU", {"after ", step_name});
    if (kind == KIND_WINDOW)
      expect_read(ADDR_WIN_DATA, 32'h0, "WIN_DATA", {"after ", step_name});
  endtask

  // run
  initial begin
    logic [31:0] status;
    real phase;
    errors = 0;
    checks_passed = 0;
    steps = 0;
    ahb_idle_bus();
    for (int kind = 0; kind < KINDS; kind++) begin
      okay_before[kind] = 0;
      okay_after[kind] = 0;
      error_count[kind] = 0;
    end
    $display("reset_window: seed %0d, sample period %0.3f ns, fabric period %0.1f ns", seed, period_ns, FABRIC_PERIOD);
    $display("reset_window: assertion times are taken from the edge that takes the address phase");

    // bring-up
    repeat (3) @(negedge clk_fabric);
    @(posedge clk_fabric);
    rst_fabric_n <= 1;
    repeat (2) @(negedge clk_fabric);
    #1.7 rst_sample_n = 1;
    wait_ready("after bring-up", status);

    for (int round = 1; round <= ROUNDS; round++) begin
      phase = period_ns * (round - 0.5) / ROUNDS;
      $display("reset_window: round %0d, first sample edge %0.2f ns after each fabric edge", round, phase);
      for (int kind = 0; kind < KINDS; kind++)
        for (int step = FIRST_STEP; step <= LAST_STEP; step++)
          sweep_step(round, phase, kind, step);
    end

    // The sweep must reach both sides of the window for each kind.
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("reset_window: %-17s  %0d OKAY before the assertion, %0d OKAY after it, %0d ERROR",
               kind_name[kind], okay_before[kind], okay_after[kind], error_count[kind]);
      if (okay_before[kind] == 0 || okay_after[kind] == 0 || error_count[kind] == 0)
        fail($sformatf("the sweep of %s does not reach every outcome", kind_name[kind]));
    end

    repeat (16) @(posedge clk_sample);
    $display("%0d steps, %0d checks passed, %0d bench errors, %0d assertion errors", steps, checks_passed, errors,
             port_errors);
    if (errors == 0 && port_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 2000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: still going after %0.0f us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
