// Depth/stencil unit of one lane
typedef class dtl_bench_log;
typedef class dtl_ref_model;

class dtl_ds_unit;

  typedef struct {
    bit [1:0] slot;
    bit [5:0] quad;
    bit write;
    bit [127:0] data;
    bit [3:0] mask;
    bit check;
  } request_t;

  typedef struct {
    longint accepted;
    bit [1:0] slot;
    bit [5:0] quad;
    bit [127:0] expected;
    bit [3:0] known;
  } read_t;

  int lane;
  dtl_ref_model model;

  // request on the port
  bit req_valid;
  request_t req;

  request_t jobs [$];
  read_t reads [$];

  // random traffic to resident slots
  int random_percent;
  int write_percent;
  bit [3:0] random_slots;

  // a write in every cycle to one slot
  bit write_stream;
  bit [1:0] stream_slot;

  // cycles in a row, up to the last, with a write accepted, and whether a
  // run knows that the loader waits with a write of every bank
  int write_run;
  bit loader_waits;

  // statistics
  int reads_checked;
  int writes_accepted;
  int max_latency;
  longint last_accept_cycle;

  function new(int lane, dtl_ref_model model);
    this.lane = lane;
    this.model = model;
    random_percent = 0;
    write_percent = 50;
    random_slots = 4'hF;
    write_stream = 1'b0;
    stream_slot = 2'd0;
    reads_checked = 0;
    writes_accepted = 0;
    max_latency = 0;
    last_accept_cycle = -1;
    write_run = 0;
    loader_waits = 1'b0;
    req_valid = 1'b0;
    req = '{default: '0};
  endfunction

  function bit idle();
    return !req_valid && jobs.size() == 0 && reads.size() == 0;
  endfunction

  function void read(int slot, bit [5:0] quad, bit check = 1'b1);
    request_t job;
    job = '{slot: 2'(slot), quad: quad, write: 1'b0, data: '0, mask: 4'h0, check: check};
    jobs.push_back(job);
    model.ds_busy[slot]++;
  endfunction

  function void write(int slot, bit [5:0] quad, bit [127:0] data, bit [3:0] mask);
    request_t job;
    job = '{slot: 2'(slot), quad: quad, write: 1'b1, data: data, mask: mask, check: 1'b0};
    jobs.push_back(job);
    model.ds_busy[slot]++;
  endfunction

  // Read every quad of a slot in order
  function void read_slot(int slot);
    for (int quad = 0; quad < 64; quad++)
      read(slot, 6'(quad));
  endfunction

  // Drop everything in flight when the core reset takes hold
  function void flush();
    req_valid = 1'b0;
    jobs.delete();
    reads.delete();
    write_run = 0;
  endfunction

  // Check ds_req_ready out of reset against the revision's rule
  function void check_ready(bit ready);
    string fault;
    fault = model.ready_fault(ready, write_run, loader_waits);
    if (fault != "")
      dtl_bench_log::fail($sformatf("lane %0d: ds_req_ready %s", lane, fault));
  endfunction

  // Take the handshakes of the coming edge
  function void observe(longint cycle, bit ready, bit rsp_valid, bit [127:0] rsp_data);
    read_t oldest;
    bit [31:0] got;
    bit [31:0] want;
    int latency;

    // check the response to the oldest read
    if (rsp_valid) begin
      if (reads.size() == 0)
        dtl_bench_log::fail($sformatf("lane %0d: ds_rsp_valid with no read outstanding", lane));
      oldest = reads.pop_front();
      latency = int'(cycle - oldest.accepted);
      if (latency > max_latency)
        max_latency = latency;
      if (latency != 4)
        dtl_bench_log::fail($sformatf("lane %0d: read of slot %0d quad %0d returned after %0d cycles",
                                      lane, oldest.slot, oldest.quad, latency));
      for (int i = 0; i < 4; i++) begin
        got = rsp_data[32*i +: 32];
        want = oldest.expected[32*i +: 32];
        if (oldest.known[i] && got != want)
          dtl_bench_log::fail($sformatf("lane %0d: slot %0d quad %0d pixel %0d (tile x %0d, y %0d) reads 0x%08h, expected 0x%08h",
                                        lane, oldest.slot, oldest.quad, i,
                                        dtl_ref_model::quad_pixel(lane, oldest.quad, i) % 32,
                                        dtl_ref_model::quad_pixel(lane, oldest.quad, i) / 32, got, want));
      end
      reads_checked++;
      model.ds_busy[oldest.slot]--;
    end
    if (reads.size() != 0 && cycle >= reads[0].accepted + 4)
      dtl_bench_log::fail($sformatf("lane %0d: no response to the read of slot %0d quad %0d",
                                    lane, reads[0].slot, reads[0].quad));

    // count the writes accepted in a row
    if (req_valid && ready && req.write)
      write_run++;
    else
      write_run = 0;

    // apply a taken request to the model
    if (req_valid && ready) begin
      last_accept_cycle = cycle;
      if (req.write) begin
        model.ds_write(lane, req.slot, req.quad, req.data, req.mask);
        model.ds_busy[req.slot]--;
        writes_accepted++;
      end else begin
        oldest.accepted = cycle;
        oldest.slot = req.slot;
        oldest.quad = req.quad;
        model.read_quad(lane, req.slot, req.quad, oldest.expected, oldest.known);
        if (!req.check)
          oldest.known = 4'h0;
        reads.push_back(oldest);
      end
      req_valid = 1'b0;
    end
  endfunction

  // Choose the request for the next cycle
  function void drive(bit [3:0] resident, bit held);
    bit [3:0] allowed;
    int slot;
    if (held) begin
      if (req_valid)
        model.ds_busy[req.slot]--;
      req_valid = 1'b0;
      return;
    end
    if (req_valid)
      return;

    // serve queued work first
    if (jobs.size() != 0) begin
      req = jobs.pop_front();
      req_valid = 1'b1;
      return;
    end

    // write in every cycle when streaming
    if (write_stream) begin
      start_random(stream_slot, 1'b1);
      return;
    end

    // pick a resident slot with no command pending
    if (random_percent == 0 || $urandom_range(0, 99) >= random_percent)
      return;
    allowed = '0;
    for (int s = 0; s < 4; s++)
      allowed[s] = random_slots[s] && resident[s] && model.claims[s] == 0;
    if (allowed == '0)
      return;
    do
      slot = $urandom_range(0, 3);
    while (!allowed[slot]);
    start_random(slot, $urandom_range(0, 99) < write_percent);
  endfunction

  function void start_random(int slot, bit write);
    req.slot = 2'(slot);
    req.quad = 6'($urandom);
    req.write = write;
    req.data = {$urandom, $urandom, $urandom, $urandom};
    req.mask = 4'($urandom);
    req.check = 1'b1;
    req_valid = 1'b1;
    model.ds_busy[slot]++;
  endfunction

endclass
