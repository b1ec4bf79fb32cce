diff -ruN a/tb/dtl_ds_unit.sv b/tb/dtl_ds_unit.sv
--- a/tb/dtl_ds_unit.sv
+++ b/tb/dtl_ds_unit.sv
@@ -31,10 +31,15 @@
   request_t jobs [$];
   read_t reads [$];
 
-  // random traffic to resident slots
+  // random traffic to resident slots, in one bank pair (quad_x[0]) or in
+  // either when pair is negative, with a free cycle after pause_after
+  // requests when it is not 0
   int random_percent;
   int write_percent;
   bit [3:0] random_slots;
+  int pair;
+  int pause_after;
+  int random_in_row;
 
   // a write in every cycle to one slot
   bit write_stream;
@@ -45,6 +50,13 @@
   int write_run;
   bit loader_waits;
 
+  // cycles out of reset with ds_req_ready low, and the count of cycles
+  // without an accepted write, each of which leaves its bank cycle to the
+  // loader
+  longint low_cycles [$];
+  longint free_cycles;
+  int longest_write_run;
+
   // statistics
   int reads_checked;
   int writes_accepted;
@@ -57,6 +69,9 @@
     random_percent = 0;
     write_percent = 50;
     random_slots = 4'hF;
+    pair = -1;
+    pause_after = 0;
+    random_in_row = 0;
     write_stream = 1'b0;
     stream_slot = 2'd0;
     reads_checked = 0;
@@ -65,6 +80,8 @@
     last_accept_cycle = -1;
     write_run = 0;
     loader_waits = 1'b0;
+    free_cycles = 0;
+    longest_write_run = 0;
     req_valid = 1'b0;
     req = '{default: '0};
   endfunction
@@ -99,6 +116,7 @@
     jobs.delete();
     reads.delete();
     write_run = 0;
+    loader_waits = 1'b0;
   endfunction
 
   // Check ds_req_ready out of reset against the revision's rule
@@ -107,6 +125,18 @@
     fault = model.ready_fault(ready, write_run, loader_waits);
     if (fault != "")
       dtl_bench_log::fail($sformatf("lane %0d: ds_req_ready %s", lane, fault));
+    if (!ready)
+      low_cycles.push_back(dtl_bench_log::cycle);
+  endfunction
+
+  // Count the low cycles from a cycle on
+  function int lows_since(longint start);
+    int count;
+    count = 0;
+    foreach (low_cycles[n])
+      if (low_cycles[n] >= start)
+        count++;
+    return count;
   endfunction
 
   // Take the handshakes of the coming edge
@@ -144,10 +174,14 @@
                                     lane, reads[0].slot, reads[0].quad));
 
     // count the writes accepted in a row
-    if (req_valid && ready && req.write)
+    if (req_valid && ready && req.write) begin
       write_run++;
-    else
+      if (write_run > longest_write_run)
+        longest_write_run = write_run;
+    end else begin
       write_run = 0;
+      free_cycles++;
+    end
 
     // apply a taken request to the model
     if (req_valid && ready) begin
@@ -195,23 +229,32 @@
       return;
     end
 
-    // pick a resident slot with no command pending
-    if (random_percent == 0 || $urandom_range(0, 99) >= random_percent)
+    // Pick a resident slot with no command pending, and leave a cycle free
+    // after a set number of requests in a row
+    if (random_percent == 0 || $urandom_range(0, 99) >= random_percent ||
+        (pause_after > 0 && random_in_row >= pause_after)) begin
+      random_in_row = 0;
       return;
+    end
     allowed = '0;
     for (int s = 0; s < 4; s++)
       allowed[s] = random_slots[s] && resident[s] && model.claims[s] == 0;
-    if (allowed == '0)
+    if (allowed == '0) begin
+      random_in_row = 0;
       return;
+    end
     do
       slot = $urandom_range(0, 3);
     while (!allowed[slot]);
     start_random(slot, $urandom_range(0, 99) < write_percent);
+    random_in_row++;
   endfunction
 
   function void start_random(int slot, bit write);
     req.slot = 2'(slot);
     req.quad = 6'($urandom);
+    if (pair >= 0)
+      req.quad[0] = pair[0];
     req.write = write;
     req.data = {$urandom, $urandom, $urandom, $urandom};
     req.mask = 4'($urandom);
diff -ruN a/tb/dtl_ref_model.sv b/tb/dtl_ref_model.sv
--- a/tb/dtl_ref_model.sv
+++ b/tb/dtl_ref_model.sv
@@ -6,7 +6,7 @@
   // Bank arbitration revision of the lanes. The guard revision holds
   // ds_req_ready low for one cycle once the loader has lost LOSS_LIMIT bank
   // cycles in a row.
-  static const bit GUARD = 1'b0;
+  static const bit GUARD = 1'b1;
   static const int LOSS_LIMIT = 4;
 
   // expected depth of each pixel, by slot and tile position y*32+x
diff -ruN a/tb/dtl_tb.sv b/tb/dtl_tb.sv
--- a/tb/dtl_tb.sv
+++ b/tb/dtl_tb.sv
@@ -1845,6 +1845,479 @@
     check_idle_registers();
   endtask
 
+  // Guard revision runs
+
+  // A lane that writes in most cycles finishes its plane-mask tiles last,
+  // so from a few cycles after a completion on, its loader has a write of
+  // every bank waiting in every bank cycle. A window closes well before the
+  // lane can have written the tile's 32 groups, counted as its free bank
+  // cycles since the completion.
+  localparam int GUARD_MARGIN = 16;
+  localparam int GUARD_FREE = 24;
+
+  // Give the bank cycles of a lane's plane-mask tile when the guard frees
+  // one in five
+  function automatic int guard_tile();
+    return (dtl_ref_model::LOSS_LIMIT + 1) * 256 / LANE_PIXELS;
+  endfunction
+
+  longint window_done;
+  longint window_free [4];
+
+  // Put the bench in a known state and make slot 0 resident, as the target
+  // of the depth/stencil traffic
+  task automatic guard_start(int cycles);
+    watchdog_cycles = cycle + cycles;
+    if (LANE_PIXELS != 8)
+      dtl_bench_log::fail($sformatf("the guard runs need LANE_PIXELS of 8, where a plane-mask write needs every bank, not %0d",
+                                    LANE_PIXELS));
+    memory.rvalid_gap_percent = 0;
+    memory.arready_drop_percent = 0;
+    memory.frozen = 1'b0;
+    scheduler.wait_for_slot = 1'b1;
+    auto_readback = 1'b0;
+    guard_traffic(4'hF, -1);
+    wait_quiet();
+    guard_resident_slot0();
+  endtask
+
+  task automatic guard_resident_slot0();
+    if (model.resident[0])
+      return;
+    load(0, random_record(FORMAT_RESIDUAL8));
+    wait_quiet();
+  endtask
+
+  // Offer a request on each given lane in every cycle that it is ready, to
+  // slot 0, with a share of writes and in one bank pair or either. A
+  // negative share stops the traffic. With a pause, the lanes leave a cycle
+  // free after that many requests, so that their loaders win one bank cycle
+  // in five in either revision.
+  task automatic guard_traffic(bit [3:0] lanes, int write_percent, int pair = -1, int pause = 0);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        ds[lane].write_stream = 1'b0;
+        ds[lane].random_slots = 4'b0001;
+        ds[lane].write_percent = write_percent;
+        ds[lane].pair = pair;
+        ds[lane].pause_after = pause;
+        ds[lane].random_percent = write_percent < 0 ? 0 : 100;
+      end
+  endtask
+
+  // Write on a lane in bursts of four, which leaves each fifth bank cycle
+  // to the loader whether or not the guard acts
+  task automatic guard_bursts(int lane);
+    guard_traffic(4'(1) << lane, 100, -1, dtl_ref_model::LOSS_LIMIT);
+  endtask
+
+  task automatic guard_queue(bit [1:0] format, int tiles);
+    for (int n = 0; n < tiles; n++)
+      load(1 + n % 3, new_record(format, format == FORMAT_MASK ? 3 : 0, dtl_tile_record::STYLE_RANDOM));
+  endtask
+
+  // Wait for a number of completions, each within a bound of the one before
+  task automatic guard_wait_done(int count, int bound);
+    longint last;
+    last = cycle;
+    while (scheduler.done_count < count) begin
+      @(cycle_event);
+      if (scheduler.done_now)
+        last = cycle;
+      if (cycle > last + bound)
+        dtl_bench_log::fail($sformatf("fill stalled: no tile completed in %0d cycles, %0d of %0d done",
+                                      bound, scheduler.done_count, count));
+    end
+  endtask
+
+  // Check the intervals between completions against the guard's rate of
+  // one group in five bank cycles, allowing one cycle a tile as at full rate
+  task automatic guard_check_rate(int first, int last);
+    longint interval;
+    for (int n = first + 1; n <= last; n++) begin
+      interval = scheduler.done_cycles[n] - scheduler.done_cycles[n - 1];
+      if (interval < guard_tile() || interval > guard_tile() + 1)
+        dtl_bench_log::fail($sformatf("plane-mask tile completed %0d cycles after the one before, expected %0d or %0d",
+                                      interval, guard_tile(), guard_tile() + 1));
+    end
+    dtl_bench_log::note($sformatf("%0d plane-mask tiles completed at intervals of %0d to %0d cycles",
+                                  last - first, guard_tile(), guard_tile() + 1));
+  endtask
+
+  // Open a window in the tile after the next completion
+  task automatic guard_open();
+    guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+    window_done = scheduler.done_cycles[$];
+    for (int lane = 0; lane < 4; lane++)
+      window_free[lane] = ds[lane].free_cycles;
+    wait_until(window_done + GUARD_MARGIN);
+  endtask
+
+  // Tell the given lanes that their loaders wait, so that ready is checked
+  // exactly
+  task automatic guard_arm(bit [3:0] lanes);
+    for (int lane = 0; lane < 4; lane++)
+      ds[lane].loader_waits = lanes[lane];
+  endtask
+
+  // Close the window. A lane that had too many free bank cycles may have
+  // reached the end of its tile, which would void the checks, so that is
+  // reported as a bench fault.
+  task automatic guard_close(bit [3:0] lanes);
+    longint free;
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        ds[lane].loader_waits = 1'b0;
+        free = ds[lane].free_cycles - window_free[lane];
+        if (free > GUARD_FREE)
+          dtl_bench_log::fail($sformatf("bench: lane %0d had %0d free bank cycles after the completion in cycle %0d, more than the window allows",
+                                        lane, free, window_done));
+      end
+  endtask
+
+  // Hold a window open while the lanes keep their traffic, until one has
+  // used its free bank cycles, and check that each lane that writes in
+  // every cycle holds ready low in every fifth cycle
+  task automatic guard_watch(bit [3:0] lanes, bit writes_only);
+    longint start;
+    bit full;
+    longint previous;
+    guard_open();
+    guard_arm(lanes);
+    start = cycle;
+    full = 1'b0;
+    while (!full) begin
+      @(cycle_event);
+      for (int lane = 0; lane < 4; lane++)
+        if (lanes[lane] && ds[lane].free_cycles - window_free[lane] >= GUARD_FREE - 1)
+          full = 1'b1;
+    end
+    guard_close(lanes);
+
+    for (int lane = 0; lane < 4; lane++) begin
+      if (!lanes[lane] || !writes_only)
+        continue;
+      previous = -1;
+      foreach (ds[lane].low_cycles[n])
+        if (ds[lane].low_cycles[n] >= start) begin
+          if (previous >= 0 && ds[lane].low_cycles[n] - previous != dtl_ref_model::LOSS_LIMIT + 1)
+            dtl_bench_log::fail($sformatf("lane %0d: ds_req_ready low in cycles %0d and %0d under writes in every cycle",
+                                          lane, previous, ds[lane].low_cycles[n]));
+          previous = ds[lane].low_cycles[n];
+        end
+      if (previous < 0)
+        dtl_bench_log::fail($sformatf("lane %0d: ds_req_ready never low in cycles %0d to %0d under writes in every cycle",
+                                      lane, start, cycle));
+      dtl_bench_log::note($sformatf("lane %0d: ds_req_ready low in every fifth cycle, %0d times in cycles %0d to %0d",
+                                    lane, ds[lane].lows_since(start), start, cycle));
+    end
+  endtask
+
+  // Stop a lane's traffic and let its history clear
+  task automatic guard_settle(int lane);
+    ds[lane].random_percent = 0;
+    while (ds[lane].req_valid || ds[lane].jobs.size() != 0)
+      @(cycle_event);
+    wait_cycles(dtl_ref_model::LOSS_LIMIT + 1);
+  endtask
+
+  function automatic string offsets_text(int offsets [$]);
+    string text;
+    text = "";
+    foreach (offsets[n])
+      text = {text, n == 0 ? "" : ", ", $sformatf("%0d", offsets[n])};
+    return {"{", text, "}"};
+  endfunction
+
+  // Offer one request a cycle on a lane as the pattern gives (W a write and
+  // R a read of slot 0, . nothing) and check that ds_req_ready was low
+  // exactly at the given offsets from the first offer. A request that finds
+  // ready low waits, and the rest of the pattern waits behind it.
+  task automatic guard_pattern(int lane, string pattern, int lows [$], int pair = -1);
+    longint first;
+    bit [5:0] quad;
+    int seen [$];
+    bit match;
+
+    first = cycle + 1;
+    for (int n = 0; n < pattern.len(); n++) begin
+      quad = 6'($urandom);
+      if (pair >= 0)
+        quad[0] = pair[0];
+      if (pattern[n] == "W")
+        ds[lane].write(0, quad, {$urandom, $urandom, $urandom, $urandom}, 4'($urandom));
+      else if (pattern[n] == "R")
+        ds[lane].read(0, quad);
+      @(cycle_event);
+    end
+    while (!ds[lane].idle())
+      @(cycle_event);
+    wait_cycles(dtl_ref_model::LOSS_LIMIT + 2);
+
+    // compare the low cycles
+    foreach (ds[lane].low_cycles[n])
+      if (ds[lane].low_cycles[n] >= first)
+        seen.push_back(int'(ds[lane].low_cycles[n] - first));
+    match = seen.size() == lows.size();
+    foreach (seen[n])
+      if (match && seen[n] != lows[n])
+        match = 1'b0;
+    if (!match)
+      dtl_bench_log::fail($sformatf("lane %0d: pattern %s from cycle %0d: ds_req_ready low at offsets %s, expected %s",
+                                    lane, pattern, first, offsets_text(seen), offsets_text(lows)));
+    dtl_bench_log::note($sformatf("lane %0d: pattern %s from cycle %0d: ds_req_ready low at offsets %s",
+                                  lane, pattern, first, offsets_text(seen)));
+  endtask
+
+  // Run a pattern in the middle of a plane-mask tile on a lane that writes
+  // in bursts, and let it go on afterwards
+  task automatic guard_window_pattern(int lane, string pattern, int lows [$], int pair = -1);
+    guard_open();
+    guard_settle(lane);
+    guard_arm(4'(1) << lane);
+    guard_pattern(lane, pattern, lows, pair);
+    guard_close(4'(1) << lane);
+    guard_bursts(lane);
+  endtask
+
+  // End a guard run with every slot read back
+  task automatic guard_finish();
+    guard_traffic(4'hF, -1);
+    wait_quiet();
+    check_slots(model.resident);
+    check_idle_registers();
+  endtask
+
+  // Four losses and the drop, with the request after them of each kind
+  task automatic run_guard_four();
+    guard_start(8000);
+    guard_queue(FORMAT_MASK, 9);
+    guard_bursts(0);
+    guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+
+    dtl_bench_log::note("phase 1: four writes, then nothing, a read or a write, in the middle of a plane-mask tile");
+    guard_window_pattern(0, "WWWW", '{4});
+    guard_window_pattern(0, "WWWWR", '{4});
+    guard_window_pattern(0, "WWWWW", '{4});
+
+    dtl_bench_log::note("phase 2: writes in twelve cycles, the loader winning every fifth bank cycle");
+    guard_window_pattern(0, "WWWWWWWWWWWW", '{4, 9, 14});
+
+    dtl_bench_log::note("phase 3: the same on lane 3");
+    guard_traffic(4'b0001, -1);
+    guard_bursts(3);
+    guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+    guard_window_pattern(3, "WWWWR", '{4});
+    guard_window_pattern(3, "WWWWWWWWWWWW", '{4, 9, 14});
+    guard_finish();
+  endtask
+
+  // Three losses in a row leave ready high, however they are broken off
+  task automatic run_guard_three();
+    guard_start(8000);
+    guard_queue(FORMAT_MASK, 8);
+    guard_bursts(0);
+    guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+
+    dtl_bench_log::note("phase 1: three writes, alone, after a gap or after a read, in the middle of a plane-mask tile");
+    guard_window_pattern(0, "WWW", '{});
+    guard_window_pattern(0, "WWW.WWW", '{});
+    guard_window_pattern(0, "WWWRWWW", '{});
+
+    dtl_bench_log::note("phase 2: three writes, a break and four writes");
+    guard_window_pattern(0, "WWW.WWWW", '{8});
+    guard_window_pattern(0, "RWWWRWWWWR", '{9});
+    guard_finish();
+  endtask
+
+  // Put a core reset next to a low ready cycle at each offset, then check
+  // a request in the first ready cycle and the guard after the reset
+  task automatic run_guard_reset();
+    int lows;
+    longint low;
+    longint entry;
+
+    guard_start(8000);
+    for (int delay = 0; delay <= dtl_ref_model::LOSS_LIMIT; delay++) begin
+      watchdog_cycles = cycle + 4000;
+      guard_resident_slot0();
+      dtl_bench_log::note($sformatf("phase %0d: lane 0 writes in every cycle, and the core reset reaches the lanes %0d cycles after a low ds_req_ready",
+                                    delay + 1, dtl_ref_model::LOSS_LIMIT + 1 + delay));
+      guard_queue(FORMAT_MASK, 4);
+      guard_bursts(0);
+      guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+      guard_open();
+      guard_arm(4'b0001);
+      guard_traffic(4'b0001, 100);
+
+      // the reset reaches the lanes four cycles after it starts
+      lows = ds[0].low_cycles.size();
+      repeat (2 * (dtl_ref_model::LOSS_LIMIT + 1))
+        if (ds[0].low_cycles.size() == lows)
+          @(cycle_event);
+      if (ds[0].low_cycles.size() == lows)
+        dtl_bench_log::fail("lane 0: ds_req_ready never low under writes in every cycle");
+      low = ds[0].low_cycles[$];
+      wait_cycles(delay);
+      start_core_reset(5);
+      entry = core_low_cycle + 4;
+      wait_reset_taken(1'b1);
+      guard_traffic(4'b0001, -1);
+      if (ds[0].lows_since(low + 1) != (delay >= 1 ? 1 : 0))
+        dtl_bench_log::fail($sformatf("lane 0: ds_req_ready low %0d times in cycles %0d to %0d before the reset",
+                                      ds[0].lows_since(low + 1), low + 1, entry - 1));
+
+      // offer writes that change no pixel from the first cycle out of reset
+      for (int n = 0; n < dtl_ref_model::LOSS_LIMIT + 2; n++)
+        ds[0].write(0, 6'($urandom), '0, 4'h0);
+      wait_core_up();
+      while (!ds[0].idle())
+        @(cycle_event);
+      if (ds[0].last_accept_cycle != ds_up_cycle + dtl_ref_model::LOSS_LIMIT + 1 ||
+          ds[0].lows_since(ds_up_cycle) != 0)
+        dtl_bench_log::fail($sformatf("lane 0: %0d writes from the first ready cycle %0d ended in cycle %0d with %0d low cycles",
+                                      dtl_ref_model::LOSS_LIMIT + 2, ds_up_cycle, ds[0].last_accept_cycle,
+                                      ds[0].lows_since(ds_up_cycle)));
+      dtl_bench_log::note($sformatf("lanes in reset from cycle %0d; writes taken in cycles %0d to %0d after it",
+                                    entry, ds_up_cycle, ds[0].last_accept_cycle));
+      wait_quiet();
+      check_idle_registers();
+    end
+
+    dtl_bench_log::note("phase 6: the guard after the resets");
+    guard_resident_slot0();
+    guard_queue(FORMAT_MASK, 4);
+    guard_bursts(0);
+    guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+    guard_window_pattern(0, "WWWWR", '{4});
+    guard_finish();
+  endtask
+
+  // Reads and writes in every cycle while tiles of each format load
+  task automatic run_guard_saturate();
+    int first;
+    real interval;
+    int bound;
+    longint start;
+    int writes [4];
+
+    guard_start(30000);
+    bound = 256 * (dtl_ref_model::LOSS_LIMIT + 1) + 200;
+    start = cycle;
+
+    dtl_bench_log::note("phase 1: lane 0 reads in every cycle while raw tiles load back to back");
+    guard_traffic(4'b0001, 0);
+    first = scheduler.done_count;
+    guard_queue(FORMAT_RAW, 5);
+    guard_wait_done(first + 5, bound);
+    interval = real'(scheduler.done_cycles[first + 4] - scheduler.done_cycles[first + 1]) / 3.0;
+    if (interval > 1.02 * 260.0 || interval < 0.98 * 260.0)
+      dtl_bench_log::fail($sformatf("raw tiles complete every %0.1f cycles under reads, expected 260 within 2%%", interval));
+    dtl_bench_log::note($sformatf("raw tiles completed every %0.1f cycles", interval));
+
+    dtl_bench_log::note("phase 2: lanes 0 and 2 read in every cycle while residual tiles load");
+    guard_traffic(4'b0101, 0);
+    load(1, random_record(FORMAT_RESIDUAL8));
+    load(2, random_record(FORMAT_RESIDUAL16));
+    load(3, random_record(FORMAT_RESIDUAL8));
+    guard_wait_done(first + 8, bound);
+    if (ds[0].lows_since(start) != 0 || ds[2].lows_since(start) != 0)
+      dtl_bench_log::fail("ds_req_ready low under reads alone");
+    guard_traffic(4'b0101, -1);
+    wait_quiet();
+    check_slots(4'hF);
+
+    dtl_bench_log::note("phase 3: lanes 0 and 3 write in every cycle, to banks 0 and 1 and to banks 2 and 3, while residual and raw tiles load");
+    start = cycle;
+    for (int lane = 0; lane < 4; lane++) begin
+      writes[lane] = ds[lane].writes_accepted;
+      ds[lane].longest_write_run = 0;
+    end
+    guard_traffic(4'b0001, 100, 0);
+    guard_traffic(4'b1000, 100, 1);
+    first = scheduler.done_count;
+    load(1, random_record(FORMAT_RESIDUAL8));
+    load(2, random_record(FORMAT_RAW));
+    load(3, random_record(FORMAT_RESIDUAL16));
+    load(1, random_record(FORMAT_RAW));
+    load(2, random_record(FORMAT_RESIDUAL8));
+    guard_wait_done(first + 5, bound);
+    for (int lane = 0; lane < 4; lane += 3)
+      dtl_bench_log::note($sformatf("lane %0d: %0d writes accepted in %0d cycles, ds_req_ready low %0d times, at most %0d writes in a row",
+                                    lane, ds[lane].writes_accepted - writes[lane], cycle - start,
+                                    ds[lane].lows_since(start), ds[lane].longest_write_run));
+    guard_traffic(4'b1001, -1);
+    wait_quiet();
+    check_slots(4'hF);
+
+    dtl_bench_log::note("phase 4: lane 0 writes in every cycle while plane-mask tiles load");
+    guard_traffic(4'b0001, 100);
+    first = scheduler.done_count;
+    guard_queue(FORMAT_MASK, 7);
+    guard_wait_done(first + 2, 2 * guard_tile());
+    for (int n = 0; n < 4; n++)
+      guard_watch(4'b0001, 1'b1);
+    guard_wait_done(first + 7, bound);
+    guard_check_rate(first + 2, first + 6);
+
+    dtl_bench_log::note("phase 5: all four lanes write in every cycle while plane-mask tiles load");
+    guard_traffic(4'hF, 100);
+    first = scheduler.done_count;
+    guard_queue(FORMAT_MASK, 6);
+    guard_wait_done(first + 2, 2 * guard_tile());
+    for (int n = 0; n < 3; n++)
+      guard_watch(4'hF, 1'b1);
+    guard_wait_done(first + 6, bound);
+    guard_check_rate(first + 2, first + 5);
+
+    dtl_bench_log::note("phase 6: lane 2 reads or writes in every cycle while plane-mask tiles load");
+    guard_traffic(4'hF, -1);
+    guard_traffic(4'b0100, 50);
+    first = scheduler.done_count;
+    guard_queue(FORMAT_MASK, 5);
+    guard_wait_done(first + 2, 2 * guard_tile());
+    for (int n = 0; n < 2; n++)
+      guard_watch(4'b0100, 1'b0);
+    guard_wait_done(first + 5, bound);
+    guard_finish();
+  endtask
+
+  // Arbitration model, base revision with a write to banks 0 and 1 in every
+  // cycle: the loader never writes a fill word. Here every fill must
+  // complete at the guard's rate.
+  task automatic run_arbiter_base_write();
+    int first;
+
+    guard_start(8000);
+    dtl_bench_log::note("phase 1: lane 0 writes to banks 0 and 1 in every cycle before a tile loads");
+    guard_traffic(4'b0001, 100, 0);
+    wait_cycles(8);
+
+    dtl_bench_log::note("phase 2: plane-mask tiles load under the writes");
+    first = scheduler.done_count;
+    guard_queue(FORMAT_MASK, 5);
+    guard_wait_done(first + 2, 2 * guard_tile());
+    guard_watch(4'b0001, 1'b1);
+    guard_wait_done(first + 5, 2 * guard_tile());
+    guard_check_rate(first + 2, first + 4);
+    guard_finish();
+  endtask
+
+  // Arbitration model, guard revision without the older loss bit: three
+  // writes to banks 0 and 1 while the loader waits, after which that rule
+  // drops ready a bank cycle early
+  task automatic run_arbiter_guard_short();
+    guard_start(6000);
+    guard_queue(FORMAT_MASK, 5);
+    guard_bursts(0);
+    guard_wait_done(scheduler.done_count + 1, 2 * guard_tile());
+
+    dtl_bench_log::note("phase 1: three writes to banks 0 and 1, then three to banks 2 and 3, while the loader waits");
+    guard_window_pattern(0, "WWW", '{}, 0);
+    guard_window_pattern(0, "WWW", '{}, 1);
+    guard_finish();
+  endtask
+
   // Run selection
 
   // Several tests can share a run, named with commas, since sign-off allows
@@ -1890,6 +2363,12 @@
         "registers": run_registers();
         "slots": run_slots();
         "ds_port": run_ds_port();
+        "guard_four": run_guard_four();
+        "guard_three": run_guard_three();
+        "guard_reset": run_guard_reset();
+        "guard_saturate": run_guard_saturate();
+        "arbiter_base_write": run_arbiter_base_write();
+        "arbiter_guard_short": run_arbiter_guard_short();
         default: dtl_bench_log::fail($sformatf("unknown test %s", tests[n]));
       endcase
     end
