Revision 3 testbench: STATUS.CANCEL_SEEN against CANCELLED_COUNT events, clears and each reset, ID 0x43414C33,
and a STATUS read as the first access after a counter clear

--- a/scripts/run_bench.sh
+++ b/scripts/run_bench.sh
@@ -9,7 +9,8 @@
 
 runs_all=(workload converge model_case reset_sample reset_fabric breaks midperiod posted_read overflow collide registers lanes
           adjacent_periods_cut adjacent_periods_swept reset_sample_broadcast reset_sample_posted_read reset_fabric_broadcast
-          count_clear count_clear_race count_clear_reset_sample count_clear_reset_fabric)
+          count_clear count_clear_race count_clear_reset_sample count_clear_reset_fabric
+          cancel_seen cancel_seen_race cancel_seen_reset_sample cancel_seen_reset_fabric cancel_seen_sustained)
 seed=1
 jobs=4
 use_verilator=1
--- a/tb/calib_count_cases.svh
+++ b/tb/calib_count_cases.svh
@@ -73,6 +73,12 @@
     return 32'(count_events_between(k, count_zero_cycle(k), read_at) % 65536);
   endfunction
 
+  // STATUS.CANCEL_SEEN as a read carried out in cycle `read_at` returns it: 1 after any event of
+  // CANCELLED_COUNT that came after the counter's zero cycle
+  function automatic bit cancel_seen_value(int read_at);
+    return count_events_between(1, count_zero_cycle(1), read_at) > 0;
+  endfunction
+
   // events of the scoreboard's count that the last clear took away
   function automatic int count_cleared(int k);
     if (count_zero_cycle(k) == count_reset_cycle)
@@ -137,10 +143,11 @@
       pass_check();
   endtask
 
-  // A clear of counter k, and a read of it whose address phase is taken in the cycle that ends the
-  // clear. `cleared_at` is the clear's cycle at the register map.
+  // A clear of counter k, and a read of it, or of STATUS.CANCEL_SEEN with `read_status`, whose
+  // address phase is taken in the cycle that ends the clear. `cleared_at` is the clear's cycle at
+  // the register map.
   task automatic count_clear_and_read(input int k, input logic [31:0] data, input int start_edge, input string what,
-                                      output int cleared_at);
+                                      input bit read_status, output int cleared_at);
     bit write_error;
     bit read_error;
     bit aborted;
@@ -149,10 +156,16 @@
     int requests_before;
     int writes_before;
     string response;
+    string read_name;
+    logic [15:0] read_address;
     cleared_at = -NEVER;
+    read_address = read_status ? ADDR_STATUS : count_address(k);
+    read_name = read_status ? $sformatf("CANCEL_SEEN read in the first cycle after the clear of %s", count_name(k))
+                            : $sformatf("%s read in the first cycle after its clear", count_name(k));
     requests_before = request_count;
     writes_before = count_writes[k];
-    bus_write_then_read({16'h0, count_address(k)}, data, start_edge, write_error, value, read_error, aborted);
+    bus_write_then_read({16'h0, count_address(k)}, data, start_edge, {16'h0, read_address}, write_error, value,
+                        read_error, aborted);
     if (aborted) begin
       fail($sformatf("clear of %s %s aborted", count_name(k), what));
       return;
@@ -162,20 +175,23 @@
     else
       pass_check();
     if (count_writes[k] != writes_before + 1 || request_count != requests_before + 2 || request_write
-        || request_address != count_address(k)) begin
+        || request_address != read_address) begin
       fail($sformatf("testbench: the clear and read of %s %s were not seen at the register map", count_name(k), what));
       return;
     end
     cleared_at = count_write_cycle[k] + 2;
-    expected = count_value(k, request_cycle + 2);
-    note($sformatf("%s cleared in cycle %0d and read in cycle %0d: %0d", count_name(k), cleared_at, request_cycle + 2,
-                   value));
+    if (read_status) begin
+      expected = 32'(cancel_seen_value(request_cycle + 2));
+      value = 32'(value[STATUS_CANCEL_SEEN]);
+    end else
+      expected = count_value(k, request_cycle + 2);
+    note($sformatf("%s cleared in cycle %0d and %s read in cycle %0d: %0d", count_name(k), cleared_at,
+                   read_status ? "STATUS" : "it", request_cycle + 2, value));
     response = "OKAY";
     if (read_error)
       response = "ERROR";
     if (read_error || value !== expected)
-      fail($sformatf("%s read in the first cycle after its clear %s: %s %0d, expected %0d", count_name(k), what,
-                     response, value, expected));
+      fail($sformatf("%s %s: %s %0d, expected %0d", read_name, what, response, value, expected));
     else
       pass_check();
   endtask
@@ -183,7 +199,8 @@
   // A clear of counter k placed so that an event expected in cycle `predicted` comes `offset`
   // cycles after it. A read just before gives the fabric edge and sample cycle of one access, and
   // the fabric clock slips by whole sample periods to reach the wanted cycle from it.
-  task automatic count_race(input int k, input int predicted, input int offset, output int seen, output int cleared_at);
+  task automatic count_race(input int k, input int predicted, input int offset, input bit read_status, output int seen,
+                            output int cleared_at);
     logic [31:0] data;
     int requests_before;
     int placed_at;
@@ -214,7 +231,7 @@
     slip = ahead % 3;
     fabric_slip_ns = slip * period_ns;
     count_clear_and_read(k, 32'(predicted), placed_edge + (ahead - slip) / 3, $sformatf("aimed at offset %0d", offset),
-                         cleared_at);
+                         read_status, cleared_at);
     if (cleared_at == -NEVER)
       return;
     seen = count_event_offset(k, cleared_at);
@@ -276,12 +293,12 @@
     clear_data[2] = 32'h0000_0001;
     wait_frame(4, 10);
     for (int k = 0; k < 3; k++) begin
-      count_clear_and_read(k, clear_data[k], 0, "in mid-period", cleared_at);
+      count_clear_and_read(k, clear_data[k], 0, "in mid-period", 0, cleared_at);
       for (int j = 0; j < 3; j++)
         if (j != k)
           count_expect(j, $sformatf("after a clear of %s", count_name(k)));
     end
-    count_clear_and_read(1, 32'h0000_5A5A, 0, "a second time", cleared_at);
+    count_clear_and_read(1, 32'h0000_5A5A, 0, "a second time", 0, cleared_at);
 
     // counting goes on from zero
     wait_despread(4, 32);
@@ -353,7 +370,8 @@
         fail($sformatf("testbench: period %0d is not measured", period));
       for (int k = 0; k < 3; k += 2)
         if (reached[k] < wanted[k]) begin
-          count_race(k, per_start[slot] + (k == 0 ? measured_lag : sweep_lag), targets[reached[k]], seen, cleared_at);
+          count_race(k, per_start[slot] + (k == 0 ? measured_lag : sweep_lag), targets[reached[k]], 0, seen,
+                     cleared_at);
           if (seen != NO_EVENT) begin
             offsets[k] = $sformatf("%s %0d", offsets[k], seen);
             if (seen == 0) begin
@@ -384,7 +402,7 @@
             @(posedge clk_sample);
           gen_on = 0;
         end
-        count_race(1, break_at + break_lag, targets[reached[1]], seen, cleared_at);
+        count_race(1, break_at + break_lag, targets[reached[1]], 0, seen, cleared_at);
       join
       if (seen != NO_EVENT) begin
         offsets[1] = $sformatf("%s %0d", offsets[1], seen);
@@ -490,7 +508,7 @@
       wait_init_done(refusals);
       for (int k = 0; k < 3; k++)
         count_expect(k, "after the sample reset");
-      count_clear_and_read(2, 32'h0000_0007, 0, "after the sample reset", cleared_at);
+      count_clear_and_read(2, 32'h0000_0007, 0, "after the sample reset", 0, cleared_at);
       check_counts("after the sample reset");
       if (count_writes[1] != writes_after)
         fail("the clear cut off by the sample reset was carried out after the release");
--- a/tb/calib_engine_tb.sv
+++ b/tb/calib_engine_tb.sv
@@ -1205,12 +1205,12 @@
     aborted = bus_aborted_q;
   endtask
 
-  // A counter write followed by a read of the same counter, whose address phase is taken at the
+  // A counter write followed by a read at `read_address`, whose address phase is taken at the
   // edge that ends the write's data phase. The write's address phase is taken at fabric edge
   // `start_edge`, or at the next one if that is 0.
   task automatic ahb_write_then_read(input logic [31:0] address, input logic [31:0] wdata, input int start_edge,
-                                     output bit write_error, output logic [31:0] rdata, output bit read_error,
-                                     output bit aborted);
+                                     input logic [31:0] read_address, output bit write_error,
+                                     output logic [31:0] rdata, output bit read_error, output bit aborted);
     int waits;
     aborted = 0;
     write_error = 0;
@@ -1239,6 +1239,7 @@
     -> address_accepted;
     @(negedge clk_fabric);
     bus_accept_edge = fabric_edges;
+    ahb_haddr = read_address;
     ahb_hwrite = 0;
     ahb_hwdata = wdata;
     waits = 0;
@@ -1283,7 +1284,7 @@
       rdata = ahb_hrdata;
       read_error = ahb_hresp === 1'b1;
       if ($isunknown(ahb_hresp) || (!read_error && $isunknown(ahb_hrdata)))
-        fail($sformatf("unknown AHB response at address %h", address));
+        fail($sformatf("unknown AHB response at address %h", read_address));
     end
     if (waits > max_wait_states)
       max_wait_states = waits;
@@ -1293,18 +1294,20 @@
 
   bit bus_pair_q;
   int bus_start_edge_q;
+  logic [31:0] bus_read_address_q;
   logic [31:0] bus_read_data_q;
   bit bus_read_error_q;
 
   task automatic bus_write_then_read(input logic [31:0] address, input logic [31:0] wdata, input int start_edge,
-                                     output bit write_error, output logic [31:0] rdata, output bit read_error,
-                                     output bit aborted);
+                                     input logic [31:0] read_address, output bit write_error,
+                                     output logic [31:0] rdata, output bit read_error, output bit aborted);
     int serial;
     wait (bus_serial == bus_done_serial);
     bus_pair_q = 1;
     bus_address_q = address;
     bus_wdata_q = wdata;
     bus_start_edge_q = start_edge;
+    bus_read_address_q = read_address;
     bus_serial++;
     serial = bus_serial;
     wait (bus_done_serial == serial);
@@ -1321,8 +1324,8 @@
     forever begin
       wait (bus_serial != bus_done_serial);
       if (bus_pair_q)
-        ahb_write_then_read(bus_address_q, bus_wdata_q, bus_start_edge_q, bus_error_q, bus_read_data_q,
-                            bus_read_error_q, bus_aborted_q);
+        ahb_write_then_read(bus_address_q, bus_wdata_q, bus_start_edge_q, bus_read_address_q, bus_error_q,
+                            bus_read_data_q, bus_read_error_q, bus_aborted_q);
       else
         ahb_access(bus_write_q, bus_address_q, bus_wdata_q, bus_size_q, bus_rdata_q, bus_error_q, bus_aborted_q);
       bus_pair_q = 0;
@@ -1396,6 +1399,8 @@
     do_reg_expect(ADDR_MEASURED_COUNT, 32'(model_measured - count_cleared(0)), {"MEASURED_COUNT ", when});
     do_reg_expect(ADDR_CANCELLED_COUNT, 32'(model_cancelled - count_cleared(1)), {"CANCELLED_COUNT ", when});
     do_reg_expect(ADDR_SWEEP_COUNT, 32'(model_sweeps - count_cleared(2)), {"SWEEP_COUNT ", when});
+    do_expect_status(32'h1 << STATUS_CANCEL_SEEN, model_cancelled - count_cleared(1) > 0 ? 32'h1 << STATUS_CANCEL_SEEN : 0,
+                     {"CANCEL_SEEN ", when});
   endtask
 
   // weight window
@@ -2823,6 +2828,7 @@
 
   `include "calib_rank_cases.svh"
   `include "calib_count_cases.svh"
+  `include "calib_seen_cases.svh"
 
   // ------------------------------------------------------------------
   // main
@@ -2938,6 +2944,11 @@
       "count_clear_race": run_count_clear_race();
       "count_clear_reset_sample": run_count_clear_reset_sample();
       "count_clear_reset_fabric": run_count_clear_reset_fabric();
+      "cancel_seen": run_cancel_seen();
+      "cancel_seen_race": run_cancel_seen_race();
+      "cancel_seen_reset_sample": run_cancel_seen_reset_sample();
+      "cancel_seen_reset_fabric": run_cancel_seen_reset_fabric();
+      "cancel_seen_sustained": run_cancel_seen_sustained();
       default: fail({"unknown run ", test_name});
     endcase
     finish_bench();
--- /dev/null
+++ b/tb/calib_seen_cases.svh
@@ -0,0 +1,426 @@
+// STATUS.CANCEL_SEEN of revision 3, included in calib_engine_tb
+
+  // A STATUS read, with CANCEL_SEEN held to the CANCELLED_COUNT events since the counter's zero
+  // cycle. `want` is what the run means to see there (0 or 1), or -1 where either may come.
+  task automatic seen_expect(input string what, input int want, output bit value);
+    logic [31:0] data;
+    bit expected;
+    int requests_before;
+    value = 0;
+    requests_before = request_count;
+    reg_read(ADDR_STATUS, data);
+    if (request_count != requests_before + 1 || request_write || request_address != ADDR_STATUS) begin
+      fail($sformatf("testbench: the STATUS read %s was not seen at the register map", what));
+      return;
+    end
+    expected = cancel_seen_value(request_cycle + 2);
+    value = data[STATUS_CANCEL_SEEN];
+    if (want >= 0 && int'(expected) != want)
+      fail($sformatf("testbench: CANCEL_SEEN %s should be %0d, but the events give %0d", what, want, expected));
+    if (data[STATUS_CANCEL_SEEN] !== expected)
+      fail($sformatf("CANCEL_SEEN %s reads %0d, expected %0d", what, data[STATUS_CANCEL_SEEN], expected));
+    else
+      pass_check();
+  endtask
+
+  task automatic seen_check(input string what, input int want);
+    bit value;
+    seen_expect(what, want, value);
+  endtask
+
+  // STATUS reads from a cancel on, each against the events so far, until CANCEL_SEEN reads 1
+  task automatic seen_wait_set(input string what, input int events_before);
+    bit value;
+    int tries;
+    tries = 0;
+    do begin
+      seen_expect(what, -1, value);
+      tries++;
+    end while (!value && tries < 60);
+    if (count_events[1] == events_before)
+      fail($sformatf("testbench: no CANCELLED_COUNT event %s", what));
+    else if (!value)
+      fail($sformatf("CANCEL_SEEN never reads 1 %s", what));
+    else
+      pass_check();
+  endtask
+
+  // A start of frame 100 cycles into a frame cancels the running measured period, and the traffic
+  // runs on into the period that it starts. Late in a period the break could come after chip 31 has
+  // been integrated, so the cancel then waits for the next period.
+  task automatic cancel_in_traffic(input string what);
+    int slot;
+    int events_before;
+    if (!running || period_frame > 40)
+      wait_period_started(period_count + 1);
+    wait_frame(period_count, 3);
+    slot = run_period % 8;
+    if (!running || !per_measured[slot] || per_cancelled[slot])
+      fail($sformatf("testbench: no measured period runs for the cancel %s", what));
+    events_before = count_events[1];
+    misplace_position = 100;
+    misplace_pending = 1;
+    while (misplace_pending)
+      @(posedge clk_sample);
+    seen_wait_set(what, events_before);
+  endtask
+
+  // the running measured period, or else the next one, despread in full and its sweep, which leave
+  // the bit as it is
+  task automatic seen_across_sweep(input string what);
+    bit held;
+    bit value;
+    int id;
+    id = period_count + 1;
+    if (running && per_measured[run_period % 8] && !per_cancelled[run_period % 8])
+      id = run_period;
+    seen_expect({"before ", what}, -1, held);
+    wait_despread(id, 32);
+    wait_sweep_done();
+    seen_expect({"after ", what}, held, value);
+  endtask
+
+  // A STATUS read whose address phase is taken in the first fabric cycle after a fabric reset.
+  task automatic seen_after_fabric_reset(input string what, output bit value);
+    bit error;
+    bit aborted;
+    logic [31:0] data;
+    bit expected;
+    int requests_before;
+    value = 0;
+    requests_before = request_count;
+    bus_access(0, {16'h0, ADDR_STATUS}, 32'h0, 3'd2, data, error, aborted);
+    if (error || aborted || request_count != requests_before + 1) begin
+      fail($sformatf("STATUS read in the first fabric cycle after %s was not served", what));
+      return;
+    end
+    expected = cancel_seen_value(request_cycle + 2);
+    value = data[STATUS_CANCEL_SEEN];
+    if (data[STATUS_CANCEL_SEEN] !== expected)
+      fail($sformatf("CANCEL_SEEN in the first access after %s reads %0d, expected %0d", what,
+                     data[STATUS_CANCEL_SEEN], expected));
+    else
+      pass_check();
+  endtask
+
+  // a cancel in mid-traffic sets the bit, which holds until CANCELLED_COUNT is cleared
+  task automatic run_cancel_seen();
+    int cleared_at;
+    int events_before;
+    bring_up();
+    if (!count_probe_ready())
+      return;
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    seen_check("after the power-up reset", 0);
+    make_tones(600, 2.0, 20.0, -1);
+    configure(2, 0, 3, 2, 0, 1, 13);
+    set_control(1, 1);
+
+    // a measured period and its sweep, with no cancel
+    start_traffic();
+    wait_frame(1, 6);
+    seen_check("in the first measured period", 0);
+    wait_despread(1, 32);
+    wait_sweep_done();
+    seen_check("after the first sweep", 0);
+
+    // period 3 cancelled in mid-traffic
+    wait_frame(3, 10);
+    cancel_in_traffic("after a misplaced start of frame in period 3");
+
+    // held through the next period, its sweep, the other clears and a write to STATUS
+    wait_frame(4, 8);
+    seen_check("in the period after the cancel", 1);
+    reg_write(ADDR_STATUS, 32'h0000_0000, 1);
+    seen_check("after a write to STATUS", 1);
+    count_clear_and_read(0, 32'h0000_0000, 0, "with CANCEL_SEEN set", 0, cleared_at);
+    seen_check("after a clear of MEASURED_COUNT", 1);
+    wait_despread(4, 32);
+    wait_sweep_done();
+    count_clear_and_read(2, 32'h0000_0000, 0, "with CANCEL_SEEN set", 0, cleared_at);
+    seen_check("after a sweep and a clear of SWEEP_COUNT", 1);
+    check_counts("with CANCEL_SEEN set");
+
+    // the clear in mid-period, and STATUS as the first access after it
+    wait_frame(6, 10);
+    seen_check("before the clear", 1);
+    count_clear_and_read(1, 32'hFFFF_FFFF, 0, "in mid-period", 1, cleared_at);
+    seen_check("in the period after the clear", 0);
+    wait_despread(6, 32);
+    wait_sweep_done();
+    seen_check("after a sweep that followed the clear", 0);
+
+    // INJECT cleared in a measured period sets it again
+    wait_frame(8, 20);
+    events_before = count_events[1];
+    set_control(0, 1);
+    seen_wait_set("after INJECT was cleared in period 8", events_before);
+    count_expect(1, "after INJECT was cleared");
+    check_counts("after INJECT was cleared");
+    reg_write(ADDR_CANCELLED_COUNT, 32'h0000_0001);
+    seen_check("after the second clear", 0);
+    stop_traffic_now();
+  endtask
+
+  // clears of CANCELLED_COUNT against its events, swept over the cycle offsets around each one, with
+  // STATUS read as the first access after each clear
+  task automatic run_cancel_seen_race();
+    int targets [5];
+    int reached;
+    bit same_cycle;
+    int same_cycle_at;
+    bit next_cycle;
+    string offsets;
+    int break_lag;
+    int break_at;
+    int found;
+    int seen;
+    int tries;
+    int cleared_at;
+    bring_up();
+    if (!count_probe_ready())
+      return;
+    targets = '{0, 1, -1, 2, -2};
+    reached = 0;
+    same_cycle = 0;
+    same_cycle_at = -NEVER;
+    next_cycle = 0;
+    offsets = "";
+    make_tones(600, 1.0, 15.0, -1);
+    configure(2, 0, 3, 2, 0, 1, 13);
+    set_control(1, 0);
+
+    // a break cancels a measured period at a cycle the bench chooses
+    break_lag = 4;
+    tries = 0;
+    while (reached < 5 && tries < 16) begin
+      start_traffic();
+      wait_frame(period_count + 1, 2);
+      break_at = cycle + 220;
+      fork
+        begin
+          while (cycle < break_at)
+            @(posedge clk_sample);
+          gen_on = 0;
+        end
+        count_race(1, break_at + break_lag, targets[reached], 1, seen, cleared_at);
+      join
+      if (seen != NO_EVENT) begin
+        offsets = $sformatf("%s %0d", offsets, seen);
+        if (seen == 0) begin
+          same_cycle = 1;
+          same_cycle_at = cleared_at;
+        end
+        if (seen == 1)
+          next_cycle = 1;
+      end
+      if (seen == targets[reached])
+        reached++;
+      count_expect(1, "after the race");
+      seen_check("after the race", -1);
+      found = count_event_from(1, break_at);
+      if (found >= 0)
+        break_lag = found - break_at;
+      tries++;
+      wait_samples(400);
+    end
+
+    note($sformatf("CANCELLED_COUNT: events at offsets%s from the clears", offsets));
+    if (same_cycle)
+      note($sformatf("offset 0 put the clear and the event in the same cycle, %0d", same_cycle_at));
+    if (!same_cycle)
+      fail("no clear of CANCELLED_COUNT met an event in its own cycle");
+    else if (!next_cycle)
+      fail("no event of CANCELLED_COUNT came in the cycle after a clear");
+    else if (reached < 5)
+      fail($sformatf("the clears of CANCELLED_COUNT reached %0d of the 5 offsets aimed at", reached));
+    else
+      pass_check();
+    set_control(1, 1);
+    start_traffic();
+    seen_across_sweep("a measured period and its sweep after the clears");
+    set_control(0, 0);
+    check_counts("after the clears");
+  endtask
+
+  // sample reset with the bit set, in mid-traffic, with a STATUS read in flight or none
+  task automatic run_cancel_seen_reset_sample();
+    bit error;
+    bit aborted;
+    logic [31:0] data;
+    int refusals;
+    int tries;
+    int requests_before;
+    bring_up();
+    if (!count_probe_ready())
+      return;
+    make_tones(600, 2.0, 20.0, -1);
+    for (int i = 0; i < 2; i++) begin
+      stop_traffic_now();
+      configure(2, 0, 2, 1, 0, 1, 13);
+      set_control(1, 1);
+      start_traffic();
+      wait_frame(period_count + 1, 6);
+      cancel_in_traffic($sformatf("before sample reset %0d", i + 1));
+      wait_frame(period_count, 4);
+      seen_check("just before the sample reset", 1);
+
+      if (i == 0) begin
+        access_with_reset(1, 2, 0, {16'h0, ADDR_STATUS}, 32'h0, error, aborted);
+        if (aborted || !error)
+          fail("STATUS read in flight at a sample reset did not end with ERROR");
+        else
+          pass_check();
+      end else begin
+        @(posedge clk_sample);
+        #1.3 rst_sample_n = 0;
+      end
+      wait_samples(30);
+
+      // STATUS in the first cycle after the release, then until the interface is back
+      @(posedge clk_fabric);
+      #2.1 rst_sample_n = 1;
+      bus_access(0, {16'h0, ADDR_STATUS}, 32'h0, 3'd2, data, error, aborted);
+      if (!error)
+        fail("STATUS read in the first fabric cycle after the sample reset did not end with ERROR");
+      else
+        pass_check();
+      tries = 0;
+      do begin
+        requests_before = request_count;
+        bus_access(0, {16'h0, ADDR_STATUS}, 32'h0, 3'd2, data, error, aborted);
+        tries++;
+      end while (error && tries < 100);
+      if (error)
+        fail("register interface does not come back after the sample reset");
+      else if (request_count != requests_before + 1)
+        fail("testbench: the first STATUS read served after the sample reset was not seen at the register map");
+      else if (data[STATUS_CANCEL_SEEN] !== cancel_seen_value(request_cycle + 2)
+               || data[STATUS_CANCEL_SEEN] !== 1'b0)
+        fail($sformatf("CANCEL_SEEN in the first access served after the sample reset reads %0d, expected 0",
+                       data[STATUS_CANCEL_SEEN]));
+      else
+        pass_check();
+      count_expect(1, "after the sample reset");
+      wait_init_done(refusals);
+      seen_check("after INIT_DONE", 0);
+      check_counts("after the sample reset");
+    end
+
+    // a cancel after the release sets it again
+    stop_traffic_now();
+    configure(2, 0, 2, 1, 0, 1, 13);
+    set_control(1, 1);
+    start_traffic();
+    wait_frame(period_count + 1, 6);
+    seen_check("in the first period after the sample resets", 0);
+    cancel_in_traffic("after the sample resets");
+    seen_across_sweep("a measured period and its sweep after the restart");
+    check_counts("after the restart");
+    set_control(0, 0);
+    stop_traffic_now();
+  endtask
+
+  // fabric resets with the bit set, in mid-traffic: with a STATUS read in flight, with no access,
+  // and with a clear of CANCELLED_COUNT in flight
+  task automatic run_cancel_seen_reset_fabric();
+    bit error;
+    bit aborted;
+    bit value;
+    int writes_before;
+    int reached;
+    int missed;
+    int delays [8];
+    bring_up();
+    if (!count_probe_ready())
+      return;
+    delays = '{1, 4, 1, 3, 2, 4, 1, 3};
+    reached = 0;
+    missed = 0;
+    make_tones(600, 2.0, 20.0, -1);
+    configure(2, 0, 4, 2, 0, 1, 13);
+    set_control(1, 0);
+    start_traffic();
+    wait_frame(1, 8);
+    cancel_in_traffic("before the fabric resets");
+
+    // a STATUS read in flight
+    wait_frame(period_count, 4);
+    access_with_reset(0, 2, 0, {16'h0, ADDR_STATUS}, 32'h0, error, aborted);
+    if (!aborted)
+      fail("STATUS read in flight at a fabric reset was given a response");
+    wait_fabric(3);
+    release_fabric_reset();
+    seen_after_fabric_reset("a fabric reset that cut a STATUS read", value);
+    if (!value)
+      fail("CANCEL_SEEN was cleared by a fabric reset");
+
+    // no access
+    wait_fabric(20);
+    @(posedge clk_fabric);
+    #1.3 rst_fabric_n = 0;
+    wait_fabric(3);
+    release_fabric_reset();
+    seen_after_fabric_reset("a fabric reset between accesses", value);
+    if (!value)
+      fail("CANCEL_SEEN was cleared by a fabric reset");
+
+    // a clear in flight: carried out once if it reached the register map, else not at all
+    for (int i = 0; i < 8; i++) begin
+      if (!value)
+        cancel_in_traffic($sformatf("before fabric reset %0d", i + 3));
+      writes_before = count_writes[1];
+      access_with_reset(0, delays[i], 1, {16'h0, ADDR_CANCELLED_COUNT}, 32'h0000_0009, error, aborted);
+      if (!aborted)
+        fail("clear in flight at a fabric reset was given a response");
+      wait_fabric(3);
+      release_fabric_reset();
+      seen_after_fabric_reset($sformatf("a fabric reset %0d fabric edges into a clear", delays[i]), value);
+      if (count_writes[1] > writes_before)
+        reached++;
+      else
+        missed++;
+      note($sformatf("fabric reset %0d fabric edges after the address phase of a clear that had %s the register map",
+                     delays[i], count_writes[1] > writes_before ? "reached" : "not reached"));
+      wait_fabric(100);
+      if (count_writes[1] > writes_before + 1)
+        fail("the clear of CANCELLED_COUNT cut off by a fabric reset was carried out twice");
+      seen_expect("100 fabric cycles after the fabric reset", -1, value);
+    end
+    if (reached == 0 || missed == 0)
+      fail($sformatf("the fabric resets cut %0d clears before and %0d after they reached the register map", missed,
+                     reached));
+
+    // calibration goes on untouched
+    check_shadows("after the fabric resets");
+    set_control(1, 1);
+    seen_across_sweep("a measured period and its sweep after the fabric resets");
+    check_counts("after the fabric resets");
+    set_control(0, 0);
+    stop_traffic_now();
+  endtask
+
+  // Sustained calibration with no cancel, in which CANCEL_SEEN stays 0. The run needs no probe, so
+  // that a bench built without one can run it.
+  task automatic run_cancel_seen_sustained();
+    bring_up();
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    expect_status(32'h1 << STATUS_CANCEL_SEEN, 32'h0, "after the power-up reset");
+    make_tones(600, 2.0, 20.0, -1);
+    configure(2, 0, 3, 2, 0, 1, 13);
+    set_control(1, 1);
+    start_traffic();
+    for (int id = 1; id <= 5; id += 2) begin
+      for (int frame = 4; frame < 64; frame += 8) begin
+        wait_frame(id, frame);
+        expect_status(32'h1 << STATUS_CANCEL_SEEN, 32'h0, $sformatf("in period %0d, frame %0d", id, frame));
+      end
+      wait_despread(id, 32);
+      wait_sweep_done();
+      expect_status(32'h1 << STATUS_CANCEL_SEEN, 32'h0, $sformatf("after the sweep of period %0d", id));
+    end
+    check_counts("after the sustained run");
+    if (model_cancelled != 0 || model_measured != 3 || model_sweeps != 3)
+      fail($sformatf("testbench: %0d measured, %0d cancelled and %0d swept periods, expected 3, 0 and 3",
+                     model_measured, model_cancelled, model_sweeps));
+  endtask
--- a/tb/calib_tb_pkg.sv
+++ b/tb/calib_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [15:0] ADDR_WIN_REQUEST = 16'h080;
   localparam logic [15:0] ADDR_WIN_DATA = 16'h084;
   localparam logic [15:0] ADDR_WEIGHT = 16'h4000;
-  localparam logic [31:0] ID_VALUE = 32'h4341_4C32;
+  localparam logic [31:0] ID_VALUE = 32'h4341_4C33;
 
   localparam int STATUS_INIT_DONE = 0;
   localparam int STATUS_PERIOD_ACTIVE = 1;
@@ -34,6 +34,7 @@
   localparam int STATUS_SWEEP_BUSY = 3;
   localparam int STATUS_WIN_DONE = 4;
   localparam int STATUS_WIN_PENDING = 5;
+  localparam int STATUS_CANCEL_SEEN = 6;
 
   // calibration settings as copied at a period start
   typedef struct {
--- a/tb/lanes_tb.sv
+++ b/tb/lanes_tb.sv
@@ -11,7 +11,7 @@
   localparam int CHIP_CYCLES = 2 * 256;
   localparam int CYCLE_LIMIT = 45000;
   localparam logic [31:0] UNITY = 32'h4000_0000;
-  localparam logic [31:0] BLOCK_ID = 32'h4341_4C32;
+  localparam logic [31:0] BLOCK_ID = 32'h4341_4C33;
 
   localparam logic [15:0] ADDR_ID = 16'h000;
   localparam logic [15:0] ADDR_CONTROL = 16'h004;
