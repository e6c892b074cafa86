module lpf_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lpf_model_pkg::*;

  localparam logic [3:0] RING_ID     = 4'h5;
  localparam real        RING_PERIOD = 5.0;
  localparam real        RING_PHASE  = 1.3;

  localparam int KIND_MISS       = 0;   // miss
  localparam int KIND_PF         = 1;   // prefetched hit, whether or not the line came
  localparam int KIND_HIT        = 2;   // plain hit
  localparam int KIND_AUTO       = 3;   // prefetched hit if the line was taken and not yet demanded, else miss
  localparam int KIND_TWO_THIRDS = 4;   // two accesses of three as KIND_AUTO, the third a miss
  localparam int KIND_ONE_THIRD  = 5;   // one access of three as KIND_AUTO, the others misses

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [7:0]   slice_valid;
  logic [511:0] slice_data;
  logic [1:0]   req_valid;
  logic [1:0]   req_ready;
  logic [95:0]  req_data;
  logic [1:0]   cpl_valid;
  logic [7:0]   cpl_pid;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [3:0]   ring_id;
  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

  lpf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .slice_valid    (slice_valid),
    .slice_data     (slice_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .cpl_valid      (cpl_valid),
    .cpl_pid        (cpl_pid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS

  real period_ns;

  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  function automatic longint core_edge_at(input real at_ns);
    return longint'($floor(at_ns / period_ns + 0.5));
  endfunction

  function automatic real ring_edge_time(input longint number);
    return RING_PHASE + real'(number - 1) * RING_PERIOD;
  endfunction

  function automatic longint transfer_edges();
    return longint'($ceil(real'(TRANSFER_CYCLES) * RING_PERIOD / period_ns)) + 2;
  endfunction

  // BENCH STATE

  lpf_model       model;
  lpf_ring_model  ring;
  string          test;
  event           core_done;
  event           ring_done;

  longint         core_edges;            // rising edges of clk so far
  longint         ring_edges;            // rising edges of ring_clk so far
  longint         release_edge;          // edge 1 of the current core release
  longint         reset_effective;       // edge at which the core flops are reset
  longint         ring_reset_effective;
  longint         ring_release_edge;     // ring edge 1 of the last release
  bit             ports_checked;
  bit             ring_checked;

  // Inputs as sampled at the last rising edge
  bit             rst_sample, rst_last;
  bit             ring_rst_sample, ring_rst_last;
  logic [1:0]     ready_sample;
  logic [1:0]     cpl_valid_sample;
  logic [7:0]     cpl_pid_sample;
  logic [7:0]     slice_valid_sample;
  logic [511:0]   slice_data_sample;
  bit             ring_in_valid_sample;
  logic [7:0]     ring_in_data_sample;

  // Request ports as seen after the previous edge
  bit             previous_valid [2];
  logic [47:0]    previous_data [2];
  int             previous_source [2];

  // Planned accesses, keyed by edge times eight plus slice
  access_t        plan_access [longint];
  int             plan_kind [longint];
  longint         quiet_from [$];
  longint         quiet_to [$];

  // L3 stand-in: lines taken by the mesh stop, and those demanded since
  bit             taken [longint];
  bit             demanded [longint];
  longint         presented_at [longint];
  int             auto_hits [SLICES * PIDS];
  int             auto_misses [SLICES * PIDS];

  // Mesh stop
  typedef struct {
    int     pid;
    longint due;
  } completion_t;
  completion_t    pending [$];
  completion_t    injected [$];
  bit             hold [PIDS];
  int             release_count [PIDS];
  int             completion_latency;
  int             completion_spread;
  int             ready_mode;            // 0 always ready, 1 random stretches, 2 forced
  logic [1:0]     ready_forced;
  int             ready_stretch [2];
  bit             ready_state [2];
  longint         takes_window_from;
  longint         takes_window_to;
  int             takes_in_window;
  int             presents_per_port [2];
  bit             order_record;          // keep each slice's requests in the order presented
  logic [43:0]    order_seen [SLICES][$];

  // Ring driver
  typedef struct {
    bit         valid;
    logic [7:0] data;
  } symbol_t;
  symbol_t        ring_queue [$];
  string          ring_history [$];      // recent ring edges, for failure messages
  int             ring_serves;           // packets sent that the node will serve
  int             no_numbers [$];
  logic [15:0]    no_values [$];
  int             final_quota_drops;     // QUOTA_DROPS as read at the end of the run

  // FAILURE

  bit             failed = 0;

  task automatic bench_fail(input string why);
    if (!failed)
      $display("BENCH FAIL %s", why);
    failed = 1;
    $finish;
  endtask

  task automatic note(input string what);
    $display("note: %s", what);
  endtask

  // CORE MONITOR, every falling edge

  always @(posedge clk) begin
    core_edges         = core_edges + 1;
    rst_sample         = rst_n;
    ready_sample       = req_ready;
    cpl_valid_sample   = cpl_valid;
    cpl_pid_sample     = cpl_pid;
    slice_valid_sample = slice_valid;
    slice_data_sample  = slice_data;
  end

  always @(negedge clk) begin
    if (model != null) begin
      core_step();
      -> core_done;
    end
  end

  task automatic core_step();
    bit          valid [2];
    logic [47:0] data [2];
    int          source [2];

    // Resets
    if (rst_sample && !rst_last)
      model.release_core(core_edges, core_edges + RESET_EDGES - 1 + transfer_edges());
    if (!rst_sample && rst_last)
      reset_effective = core_edges + 2;
    rst_last = rst_sample;
    if (core_edges == reset_effective) begin
      model.reset_core(core_edges);
      ports_checked = 1;
    end

    // Request ports
    for (int port = 0; port < 2; port++) begin
      bit          now_valid = req_valid[port];
      logic [47:0] now_data  = req_data[48 * port +: 48];
      bit          took      = previous_valid[port] && ready_sample[port];
      valid[port] = 0;
      data[port]  = now_data;
      if (ports_checked) begin
        if (model.core_reset && core_edges >= reset_effective) begin
          if (now_valid)
            bench_fail($sformatf("req_valid[%0d] is 1 at edge %0d while the core is in reset", port, core_edges));
        end else begin
          if (previous_valid[port] && !ready_sample[port] && (!now_valid || now_data !== previous_data[port]))
            bench_fail($sformatf("port %0d dropped or changed request %h under back-pressure at edge %0d", port,
                                 previous_data[port], model.relative(core_edges)));
          if (took)
            on_taken(port, previous_data[port], previous_source[port]);
          valid[port] = now_valid && (!previous_valid[port] || took);
        end
      end
      previous_valid[port] = ports_checked ? now_valid : 1'b0;
      previous_data[port]  = now_data;
    end
    model.note_ready(ready_sample[0], ready_sample[1], core_edges);
    if (ports_checked && (valid[0] || valid[1])) begin
      model.present(core_edges, valid, data, source);
      for (int port = 0; port < 2; port++)
        if (valid[port]) begin
          previous_source[port] = source[port];
          presents_per_port[port]++;
          if (source[port] >= 0)
            presented_at[line_key(source[port], data[port][47:4])] = core_edges;
          if (source[port] >= 0 && order_record)
            order_seen[source[port]].push_back(data[port][47:4]);
        end
    end

    // Completions and accesses sampled at this edge
    for (int lane = 0; lane < 2; lane++)
      if (cpl_valid_sample[lane])
        model.completion(core_edges, int'(cpl_pid_sample[4 * lane +: 4]));
    for (int number = 0; number < SLICES; number++)
      if (slice_valid_sample[number])
        model.access(core_edges, number, access_t'(slice_data_sample[64 * number +: 64]));

    model.tick(core_edges);
    if (model.failure != "")
      bench_fail(model.failure);

    drive_core();
  endtask

  function automatic longint line_key(input int number, input logic [43:0] line);
    return longint'({number[2:0], line});
  endfunction

  task automatic on_taken(input int port, input logic [47:0] data, input int source);
    completion_t item;
    if (source >= 0)
      taken[line_key(source, data[47:4])] = 1;
    item.pid = int'(data[3:0]);
    item.due = core_edges + completion_latency + (completion_spread > 0 ? int'($urandom % completion_spread) : 0);
    pending.push_back(item);
    if (core_edges >= takes_window_from && core_edges <= takes_window_to)
      takes_in_window++;
  endtask

  // DRIVERS, one edge ahead

  task automatic drive_core();
    longint next = core_edges + 1;
    int     lanes = 0;

    for (int number = 0; number < SLICES; number++) begin
      longint key = next * SLICES + number;
      if (plan_access.exists(key)) begin
        access_t access = plan_access[key];
        int      kind   = plan_kind[key];
        longint  line   = line_key(number, access.line);
        if (kind == KIND_AUTO) begin
          if (taken.exists(line) && !demanded.exists(line)) begin
            kind = KIND_PF;
            demanded[line] = 1;
            auto_hits[number * PIDS + int'(access.pid)]++;
          end else begin
            kind = KIND_MISS;
            auto_misses[number * PIDS + int'(access.pid)]++;
          end
        end
        access.hit    = (kind == KIND_PF || kind == KIND_HIT);
        access.pf_hit = (kind == KIND_PF);
        slice_valid[number]           = 1'b1;
        slice_data[64 * number +: 64] = access;
        plan_access.delete(key);
        plan_kind.delete(key);
      end else begin
        slice_valid[number]           = 1'b0;
        slice_data[64 * number +: 64] = {$urandom, $urandom};
      end
    end

    cpl_valid = '0;
    cpl_pid   = 8'($urandom);
    for (int i = 0; i < injected.size() && lanes < 2; i++)
      if (injected[i].due == next) begin
        cpl_valid[lanes]       = 1'b1;
        cpl_pid[4 * lanes +: 4] = 4'(injected[i].pid);
        lanes++;
      end
    while (injected.size() > 0 && injected[0].due <= next)
      void'(injected.pop_front());
    for (int i = 0; i < pending.size() && lanes < 2; i++) begin
      int pid = pending[i].pid;
      if (pending[i].due <= next && (!hold[pid] || release_count[pid] > 0)) begin
        if (hold[pid])
          release_count[pid]--;
        cpl_valid[lanes]       = 1'b1;
        cpl_pid[4 * lanes +: 4] = 4'(pid);
        lanes++;
        pending.delete(i);
        i--;
      end
    end

    case (ready_mode)
      0: req_ready = 2'b11;
      2: req_ready = ready_forced;
      default: begin
        for (int port = 0; port < 2; port++) begin
          if (ready_stretch[port] <= 0) begin
            ready_state[port]   = !ready_state[port];
            ready_stretch[port] = ready_state[port] ? 1 + int'($urandom % 40) : 1 + int'($urandom % 24);
          end
          ready_stretch[port]--;
        end
        req_ready = {ready_state[1], ready_state[0]};
      end
    endcase
  endtask

  // RING MONITOR, every falling edge of ring_clk

  always @(posedge ring_clk) begin
    ring_edges           = ring_edges + 1;
    ring_rst_sample      = ring_rst_n;
    ring_in_valid_sample = ring_in_valid;
    ring_in_data_sample  = ring_in_data;
  end

  always @(negedge ring_clk) begin
    if (model != null) begin
      ring_step();
      -> ring_done;
    end
  end

  task automatic ring_step();
    logic [7:0] data;
    int         capture;
    int         part;
    bit         valid;
    int         record;

    // A reset pin low for a single edge is released before the reset reaches the node's flops, so the release
    // waits for the assertion
    if (ring_rst_sample && !ring_rst_last) begin
      ring_release_edge = ring_edges;
      if (ring_reset_effective <= ring_edges)
        ring_release();
    end
    if (!ring_rst_sample && ring_rst_last)
      ring_reset_effective = ring_edges + 2;
    ring_rst_last = ring_rst_sample;
    if (ring_edges == ring_reset_effective) begin
      ring.assert_reset(ring_edges);
      ring_checked = 1;
      if (ring_rst_sample)
        ring_release();
    end

    if (ring_checked) begin
      valid = ring.expected(ring_edges, data, capture, part);
      ring_history.push_back($sformatf("%0d in %s out %s", ring_edges - ring.release_edge + 1,
                                       ring_in_valid_sample ? $sformatf("%h", ring_in_data_sample) : "--",
                                       ring_out_valid ? $sformatf("%h", ring_out_data) : "--"));
      if (ring_history.size() > 12)
        void'(ring_history.pop_front());
      if (ring_out_valid !== valid)
        bench_fail($sformatf("ring_out_valid is %b at ring edge %0d, expected %b (ring edges: %s)", ring_out_valid,
                             ring_edges - ring.release_edge + 1, valid, ring_trace()));
      if (valid && capture == 0 && ring_out_data !== data)
        bench_fail($sformatf("ring_out_data is %h at ring edge %0d, expected %h (ring edges: %s)", ring_out_data,
                             ring_edges - ring.release_edge + 1, data, ring_trace()));
      if (valid && capture != 0)
        ring.capture(capture - 1, part, ring_out_data);
      ring.retire(ring_edges);
    end

    record = ring.sample(ring_edges, ring_in_valid_sample, ring_in_data_sample);
    if (record >= 0 && ring.served_write[record] && ring.served_number[record] <= REG_LAST_CONFIG)
      model.config_transfer(ring.registers, core_edge_at(ring_edge_time(ring.served_last[record]) +
                                                         real'(TRANSFER_CYCLES) * RING_PERIOD) + 2);

    if (ring_queue.size() > 0) begin
      symbol_t symbol = ring_queue.pop_front();
      ring_in_valid = symbol.valid;
      ring_in_data  = symbol.valid ? symbol.data : 8'($urandom);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 8'($urandom);
    end
  endtask

  function automatic void ring_release();
    ring.release_reset(ring_release_edge);
    model.config_transfer(ring.registers, core_edge_at(ring_edge_time(ring_release_edge + RESET_EDGES - 1) +
                                                       real'(TRANSFER_CYCLES) * RING_PERIOD) + 2);
  endfunction

  function automatic string ring_trace();
    string text = "";
    foreach (ring_history[i])
      text = {text, i == 0 ? "" : ", ", ring_history[i]};
    return text;
  endfunction

  // RING TRANSACTIONS

  task automatic ring_push(input bit valid, input logic [7:0] data);
    symbol_t symbol;
    symbol.valid = valid;
    symbol.data  = data;
    ring_queue.push_back(symbol);
  endtask

  task automatic ring_wait_idle();
    while (ring_queue.size() > 0)
      @(ring_done);
    @(ring_done);
  endtask

  // Sends one packet and waits for it to be served; returns its record
  task automatic ring_packet(input bit write, input int number, input logic [15:0] data, output int record);
    int first = ring_serves;
    int waited = 0;
    ring_serves++;
    ring_push(1, {RING_ID, write, 3'b000});
    ring_push(1, 8'(number));
    ring_push(1, data[15:8]);
    ring_push(1, data[7:0]);
    ring_push(0, 8'h00);
    while (ring.served_count <= first || !ring.served_captured[first]) begin
      @(ring_done);
      waited++;
      if (waited > 200)
        bench_fail($sformatf("ring packet for register %h was not served", number));
    end
    record = first;
  endtask

  task automatic ring_write(input int number, input logic [15:0] data);
    int record;
    ring_packet(1, number, data, record);
  endtask

  // Reads a register; the window gives the core edges whose state the value may reflect
  task automatic ring_read(input int number, output logic [15:0] value, output longint from_edge,
                           output longint to_edge);
    int record;
    ring_packet(0, number, 16'($urandom), record);
    value     = ring.served_data[record];
    from_edge = core_edge_at(ring_edge_time(ring.served_last[record]) - real'(TRANSFER_CYCLES + 2) * RING_PERIOD) - 2;
    to_edge   = core_edge_at(ring_edge_time(ring.served_edge[record] + 4)) + 1;
  endtask

  task automatic expect_register(input int number, input logic [15:0] expected);
    logic [15:0] value;
    longint      from_edge, to_edge;
    ring_read(number, value, from_edge, to_edge);
    if (value !== expected)
      bench_fail($sformatf("register %h reads %h, expected %h", number, value, expected));
  endtask

  task automatic expect_status(input int number, input int low, input int high, input string what);
    logic [15:0] value;
    longint      from_edge, to_edge;
    ring_read(number, value, from_edge, to_edge);
    if (int'(value) < low || int'(value) > high)
      bench_fail($sformatf("%s (register %h) reads %0d, expected %0d to %0d", what, number, value, low, high));
  endtask

  task automatic check_in_flight(input int pid);
    logic [15:0] value;
    longint      from_edge, to_edge;
    int          low, high;
    ring_read(REG_IN_FLIGHT, value, from_edge, to_edge);
    model.inflight_range(pid, from_edge, to_edge, low, high);
    if (int'(value) < low || int'(value) > high)
      bench_fail($sformatf("IN_FLIGHT of PID %0d reads %0d, expected %0d to %0d", pid, value, low, high));
  endtask

  // The snapshot of the status PID, all three counts
  task automatic check_snapshot(input int pid);
    logic [15:0] value;
    longint      from_edge, to_edge;
    int          epoch, low, high;
    string       names [3] = '{"SNAP_ISSUED", "SNAP_USEFUL", "SNAP_USELESS"};
    for (int kind = 0; kind < 3; kind++) begin
      ring_read(REG_SNAP_ISSUED + kind, value, from_edge, to_edge);
      epoch = model.counts.snapshot_epoch(from_edge, to_edge);

      // A read whose age window holds a boundary is repeated once the boundary is old enough
      for (int again = 0; again < 3 && epoch == 0 && model.counts.boundary(1) + 1 <= to_edge; again++) begin
        wait_edges(int'(transfer_edges()));
        ring_read(REG_SNAP_ISSUED + kind, value, from_edge, to_edge);
        epoch = model.counts.snapshot_epoch(from_edge, to_edge);
      end
      if (epoch == 0) begin
        if (model.counts.boundary(1) + 1 > to_edge) begin
          low  = 0;
          high = 0;
        end else
          bench_fail($sformatf("bench: %s read across an epoch boundary", names[kind]));
      end else
        model.counts.snapshot(epoch, pid, kind, low, high);
      $display("%s of PID %0d, epoch %0d: %0d, expected %0d to %0d", names[kind], pid, epoch, value, low, high);
      if (int'(value) < low || int'(value) > high)
        bench_fail($sformatf("%s of PID %0d for epoch %0d reads %0d, expected %0d to %0d", names[kind], pid, epoch,
                             value, low, high));
    end
  endtask

  task automatic check_levels();
    logic [15:0] value [2];
    longint      from_edge, to_edge;
    for (int half = 0; half < 2; half++) begin
      ring_read(REG_LEVELS_LOW + half, value[half], from_edge, to_edge);
      for (int pid = 8 * half; pid < 8 * half + 8; pid++) begin
        int       level = int'(value[half][2 * (pid % 8) +: 2]);
        bit [3:0] allowed = model.counts.levels_between(pid, from_edge, to_edge);
        if (allowed != 4'b0001 || level != 0)
          $display("level of PID %0d: %0d, expected one of %b", pid, level, allowed);
        if (!allowed[level])
          bench_fail($sformatf("throttle level of PID %0d reads %0d, expected one of %b", pid, level, allowed));
      end
    end
  endtask

  // Status copies may be 40 ring cycles old: wait that long after the core copy settles
  task automatic wait_status();
    while (!model.config_settled(core_edges))
      @(core_done);
    wait_edges(int'(transfer_edges()));
  endtask

  task automatic read_snapshot(input int kind, output int value);
    logic [15:0] raw;
    longint      from_edge, to_edge;
    ring_read(REG_SNAP_ISSUED + kind, raw, from_edge, to_edge);
    value = int'(raw);
  endtask

  // SCHEDULING

  function automatic logic [13:0] pc_of(input int tag, input int index);
    return {7'(tag), 7'(index)};
  endfunction

  function automatic logic [43:0] line_of(input int number, input int region, input longint offset);
    return {1'b0, 3'(number), 8'(region), 32'(offset)};
  endfunction

  function automatic longint absolute(input longint rel);
    return release_edge + rel - 1;
  endfunction

  function automatic longint relative_now();
    return core_edges - release_edge + 1;
  endfunction

  task automatic schedule(input int number, input longint rel, input logic [43:0] line, input logic [13:0] pc,
                          input logic [3:0] pid, input int kind);
    longint  at  = absolute(rel);
    longint  key = at * SLICES + number;
    access_t access;
    if (at <= core_edges + 1)
      bench_fail($sformatf("bench: access for slice %0d at edge %0d scheduled too late", number, rel));
    if (plan_access.exists(key))
      bench_fail($sformatf("bench: two accesses for slice %0d at edge %0d", number, rel));
    access.line   = line;
    access.pc     = pc;
    access.pid    = pid;
    access.hit    = 1'b0;
    access.pf_hit = 1'b0;
    plan_access[key] = access;
    plan_kind[key]   = kind;
  endtask

  function automatic bit slot_free(input int number, input longint rel);
    return !plan_access.exists(absolute(rel) * SLICES + number);
  endfunction

  // Next edge at or after rel outside every quiet zone
  function automatic longint outside_quiet(input longint rel);
    longint at = rel;
    foreach (quiet_from[i])
      if (at >= quiet_from[i] && at <= quiet_to[i])
        at = quiet_to[i] + 1;
    return at;
  endfunction

  // A load: count accesses from first, period apart, each line stride after the last
  task automatic stream(input int number, input logic [13:0] pc, input logic [3:0] pid, input logic [43:0] base,
                        input int stride, input int count, input longint first, input int period, input int kind);
    longint at = first;
    for (int k = 0; k < count; k++) begin
      int access_kind = kind;
      if (kind == KIND_TWO_THIRDS)
        access_kind = (k % 3 == 2) ? KIND_MISS : KIND_AUTO;
      if (kind == KIND_ONE_THIRD)
        access_kind = (k % 3 == 0) ? KIND_AUTO : KIND_MISS;
      at = outside_quiet(at);
      schedule(number, at, base + 44'(longint'(k) * longint'(stride)), pc, pid, access_kind);
      at += period;
    end
  endtask

  // WAITING

  task automatic wait_rel(input longint rel);
    while (relative_now() < rel)
      @(core_done);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(core_done);
  endtask

  // Releases the ring first, writes the given registers, then releases the core
  task automatic bring_up(input int numbers [$], input logic [15:0] values [$]);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_edges(8);
    while (ring_edges <= ring_reset_effective)
      @(ring_done);
    ring_rst_n = 1'b1;
    repeat (8) @(ring_done);
    foreach (numbers[i])
      ring_write(numbers[i], values[i]);
    @(core_done);
    release_edge = core_edges + 1;
    rst_n = 1'b1;
    wait_edges(2);
  endtask

  // Core reset alone, asserted between edges, held for the given number of edges
  task automatic core_reset(input int held);
    @(core_done);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    wait_edges(held);
    @(core_done);
    release_edge = core_edges + 1;
    rst_n = 1'b1;
    wait_edges(2);
  endtask

  task automatic inject(input longint rel, input int pid);
    inject_at(absolute(rel), pid);
  endtask

  // Every hold released, then the ports quiet for the given number of cycles, so that every stream has issued to
  // its depth and is closed
  task automatic go_quiet(input int cycles);
    int quiet = 0;
    int waited = 0;
    foreach (hold[pid])
      hold[pid] = 0;
    ready_mode = 0;
    while (quiet < cycles) begin
      @(core_done);
      waited++;
      if (req_valid != 0 || pending.size() != 0 || plan_access.size() != 0)
        quiet = 0;
      else
        quiet++;
      if (waited > 4000)
        bench_fail("the engine did not go quiet");
    end
    model.close_streams(core_edges);
    if (model.failure != "")
      bench_fail(model.failure);
  endtask

  // Ends a run: every stream closed, the drop counts read
  task automatic finish(input int stat_pid);
    go_quiet(80);
    read_quota_drops(final_quota_drops);
    if (final_quota_drops < model.quota_drops_sure ||
        final_quota_drops > model.quota_drops_sure + model.quota_drops_maybe)
      bench_fail($sformatf("QUOTA_DROPS (register %h) reads %0d, expected %0d to %0d", REG_QUOTA_DROPS,
                           final_quota_drops, model.quota_drops_sure, model.quota_drops_sure + model.quota_drops_maybe));
    expect_status(REG_COMPLETION_DROPS, model.completion_drops, model.completion_drops, "COMPLETION_DROPS");
    expect_status(REG_UPDATE_DROPS, 0, model.update_drops_maybe, "UPDATE_DROPS");
    check_in_flight(stat_pid);
    foreach (model.notes[i])
      note(model.notes[i]);
    $display("%0d requests checked in %0d edges: %0d at their fixed edge (%0d excused), %0d grant-order checks",
             model.requests_seen, core_edges, model.fixed_met, model.fixed_excused, model.order_checks);
    $display("lines never requested: %0d found in the tags, %0d passed by the demand, %0d dropped at a quota",
             model.gaps_found, model.gaps_skipped, model.gaps_dropped);
  endtask

  // RUN: latency from an access to its first request, every slice

  task automatic run_latency();
    int          strides [SLICES] = '{1, -1, 3, -7, 255, -256, 2, 17};
    logic [43:0] base [SLICES];
    logic [43:0] wait_line;
    longint      probe_edge [SLICES];
    int          latency [SLICES];
    int          worst = 0;

    model.measure      = 1;
    completion_latency = 16;
    inject_at(5, 12);
    inject_at(5, 13);
    inject_at(7, 12);
    bring_up(no_numbers, no_values);

    // Completions in the drain window are dropped; the one after it finds nothing in flight
    inject(50, 12);
    inject(50, 13);
    inject(400, 12);
    inject(1028, 13);
    inject(1029, 14);

    // A load trained during the drain window waits for its end
    wait_line = line_of(0, 1, 'h1000);
    stream(0, pc_of(2, 1), 4'd1, wait_line, 1, 4, 262, 8, KIND_MISS);
    model.expect_at(0, wait_line + 4, 4'd1, absolute(1030));
    model.expect_at(0, wait_line + 5, 4'd1, absolute(1031));

    // One trained load per slice, alone in the engine
    for (int number = 0; number < SLICES; number++) begin
      longint first = 1080 + 48 * number;
      logic [13:0] pc = pc_of(3, 16 + number);
      base[number] = line_of(number, 2, 'h8000);
      stream(number, pc, 4'(2 + number), base[number], strides[number], 4, first, 6, KIND_MISS);
      probe_edge[number] = first + 18;
      schedule(number, first + 44, base[number] + 44'(longint'(4 * strides[number])), pc, 4'(2 + number), KIND_MISS);
      schedule(number, first + 64, base[number] + 44'(longint'(5 * strides[number])), pc, 4'(2 + number), KIND_MISS);
    end

    wait_rel(600);
    expect_register(REG_QUOTA, 16'd16);
    expect_register(REG_EPOCH_LOG2, 16'd12);
    expect_register(REG_DRAIN, 16'd1024);
    wait_rel(1080 + 48 * SLICES + 80);
    finish(0);

    for (int number = 0; number < SLICES; number++) begin
      longint key = line_key(number, base[number] + 44'(longint'(4 * strides[number])));
      if (!presented_at.exists(key))
        bench_fail($sformatf("slice %0d: the first request of its trained load never came", number));
      latency[number] = int'(presented_at[key] - absolute(probe_edge[number]));
      if (latency[number] > worst)
        worst = latency[number];
    end
    $display("FIGURE obs_to_req_cycles %0d", worst);
    for (int number = 0; number < SLICES; number++)
      if (latency[number] != LATENCY)
        bench_fail($sformatf("slice %0d: first request %0d cycles after its access, the specification gives %0d",
                             number, latency[number], LATENCY));
    if (model.late_report != "")
      bench_fail(model.late_report);
  endtask

  // RUN: sustained workload, every prefetch used

  task automatic run_workload();
    completion_latency = 24;
    bring_up({REG_DRAIN, REG_EPOCH_LOG2, REG_STAT_PID}, {16'd280, 16'd10, 16'd0});

    // Slow at first so that every buffer runs ahead of its load, then one access every 4 cycles in every slice
    for (int number = 0; number < SLICES; number++) begin
      int          stride = number % 2 == 0 ? 1 : 2;
      logic [43:0] base   = line_of(number, 3, 'h10000);
      stream(number, pc_of(4, 32 + number), 4'(number), base, stride, 12, 262 + number, 16, KIND_AUTO);
      stream(number, pc_of(4, 32 + number), 4'(number), base + 44'(12 * stride), stride,
             (2300 - 454 - number) / 4 + 1, 454 + number, 4, KIND_AUTO);
    end
    takes_window_from = absolute(1200);
    takes_window_to   = absolute(2199);

    // Prefetched hits on lines that slice 1 never tracked send no event, in either epoch
    for (int k = 0; k < 8; k++) begin
      longint at = (k < 4 ? 700 : 1300) + 40 * (k % 4);
      while (!slot_free(1, at))
        at++;
      schedule(1, at, line_of(1, 9, 'h777 + 37 * k), pc_of(4, 60), 4'd1, KIND_PF);
    end

    wait_rel(1400);
    check_snapshot(0);
    check_levels();
    check_in_flight(0);
    wait_rel(2240);
    check_snapshot(0);
    check_levels();
    finish(0);

    $display("FIGURE requests_per_kcycle %0d", takes_in_window);
    for (int number = 0; number < SLICES; number++)
      $display("slice %0d: %0d demand accesses found their prefetch, %0d did not", number,
               auto_hits[number * PIDS + number], auto_misses[number * PIDS + number]);
  endtask

  // RUN: stride table read-modify-write at gaps of one and two cycles

  task automatic run_stride();
    logic [43:0] base;
    logic [43:0] other;
    longint      start;

    bring_up({REG_DRAIN}, {16'd280});

    // Gap of one cycle, then two. The fifth access demands the line that the new buffer issues in the same cycle:
    // the issue counts first, so that line is still requested, at its fixed edge.
    stream(0, pc_of(5, 1), 4'd1, line_of(0, 10, 'h100), 3, 5, 300, 1, KIND_MISS);
    stream(0, pc_of(5, 2), 4'd2, line_of(0, 11, 'h500), -2, 4, 360, 2, KIND_MISS);

    // Two loads on one index with different tags replace each other's entry
    base  = line_of(0, 12, 'h100);
    other = line_of(0, 13, 'h100);
    for (int k = 0; k < 7; k++)
      schedule(0, 420 + k, k % 2 == 0 ? base + 44'(4 * (k / 2)) : other + 44'(4 * (k / 2)),
               k % 2 == 0 ? pc_of(6, 3) : pc_of(7, 3), 4'd3, KIND_MISS);
    for (int k = 0; k < 6; k++)
      schedule(0, 440 + 2 * k, k % 2 == 0 ? base + 44'(16 + 4 * (k / 2)) : other + 44'(16 + 4 * (k / 2)),
               k % 2 == 0 ? pc_of(6, 3) : pc_of(7, 3), 4'd3, KIND_MISS);
    stream(0, pc_of(6, 3), 4'd3, base + 44'd40, 4, 4, 470, 1, KIND_MISS);

    // A repeated line leaves the entry unchanged, at gaps of one and two
    base = line_of(1, 12, 'h40);
    schedule(1, 300, base, pc_of(5, 4), 4'd4, KIND_MISS);
    schedule(1, 301, base + 44'd5, pc_of(5, 4), 4'd4, KIND_MISS);
    schedule(1, 302, base + 44'd5, pc_of(5, 4), 4'd4, KIND_MISS);
    schedule(1, 303, base + 44'd10, pc_of(5, 4), 4'd4, KIND_MISS);
    schedule(1, 304, base + 44'd15, pc_of(5, 4), 4'd4, KIND_MISS);
    base = line_of(1, 13, 'h40);
    schedule(1, 360, base, pc_of(5, 5), 4'd4, KIND_MISS);
    schedule(1, 362, base + 44'd5, pc_of(5, 5), 4'd4, KIND_MISS);
    schedule(1, 364, base + 44'd5, pc_of(5, 5), 4'd4, KIND_MISS);
    schedule(1, 366, base + 44'd10, pc_of(5, 5), 4'd4, KIND_MISS);
    schedule(1, 368, base + 44'd15, pc_of(5, 5), 4'd4, KIND_MISS);

    // Strides at and past the ends of the range
    stream(1, pc_of(5, 6), 4'd5, line_of(1, 14, 'h100000), 256, 6, 420, 3, KIND_MISS);
    stream(1, pc_of(5, 7), 4'd5, line_of(1, 15, 'h100000), -256, 4, 460, 3, KIND_MISS);
    stream(1, pc_of(5, 8), 4'd5, line_of(1, 16, 'h100), 255, 4, 500, 3, KIND_MISS);

    // Line addresses wrap
    stream(2, pc_of(5, 9), 4'd6, 44'd2, -1, 4, 300, 4, KIND_MISS);

    // A prefetched hit passes but allocates nothing; the next miss does
    base = line_of(2, 17, 'h100);
    stream(2, pc_of(5, 10), 4'd7, base, 1, 3, 360, 6, KIND_MISS);
    schedule(2, 378, base + 44'd3, pc_of(5, 10), 4'd7, KIND_PF);
    schedule(2, 384, base + 44'd4, pc_of(5, 10), 4'd7, KIND_MISS);

    // Plain hits train the entry without touching the buffers
    base = line_of(3, 17, 'h100);
    stream(3, pc_of(5, 11), 4'd8, base, 2, 6, 300, 6, KIND_HIT);
    schedule(3, 336, base + 44'd12, pc_of(5, 11), 4'd8, KIND_MISS);

    // Two loads interleaved cycle by cycle
    for (int k = 0; k < 4; k++) begin
      schedule(3, 400 + 2 * k, line_of(3, 18, 'h100) + 44'(k), pc_of(5, 14), 4'd8, KIND_MISS);
      schedule(3, 401 + 2 * k, line_of(3, 19, 'h100) + 44'(5 * k), pc_of(5, 15), 4'd9, KIND_MISS);
    end

    // Highest threshold: the counter saturates at 7
    wait_rel(560);
    ring_write(REG_ALLOC_THRESHOLD, 16'd7);
    while (!model.config_settled(core_edges))
      @(core_done);
    start = relative_now() + 20;
    base  = line_of(0, 18, 'h100);
    stream(0, pc_of(5, 12), 4'd9, base, 1, 12, start, 2, KIND_HIT);
    schedule(0, start + 24, base + 44'd12, pc_of(5, 12), 4'd9, KIND_MISS);
    stream(1, pc_of(5, 13), 4'd10, line_of(1, 19, 'h100), 1, 9, start, 3, KIND_MISS);
    stream(2, pc_of(5, 16), 4'd11, line_of(2, 20, 'h100), 1, 8, start, 3, KIND_MISS);
    wait_rel(start + 80);
    finish(0);
  endtask

  // RUN: tag filter and events

  task automatic run_tags();
    logic [43:0] base;
    logic [43:0] base_p, base_q, base_t;
    logic [43:0] near, far;

    bring_up({REG_DRAIN, REG_EPOCH_LOG2, REG_STAT_PID, REG_QUOTA + 8}, {16'd280, 16'd9, 16'd3, 16'd64});

    // Epoch 1: two buffers expect the same lines, so each line is proposed twice in consecutive cycles
    base = line_of(0, 20, 'h2000);
    for (int k = 0; k < 4; k++) begin
      schedule(0, 300 + 2 * k, base + 44'(k), pc_of(8, 1), 4'd3, KIND_MISS);
      schedule(0, 301 + 2 * k, base + 44'(k), pc_of(8, 2), 4'd4, KIND_MISS);
    end
    stream(0, pc_of(8, 1), 4'd3, base + 44'd4, 1, 9, 340, 16, KIND_AUTO);

    // Epoch 2: a third stream into full sets evicts unused lines of two PIDs
    base_p = line_of(0, 21, 'h3000);
    base_q = base_p + 44'(1 << 18);
    base_t = base_p + 44'(1 << 19);
    stream(0, pc_of(8, 3), 4'd5, base_p, 1, 4, 540, 8, KIND_MISS);
    stream(0, pc_of(8, 3), 4'd5, base_p + 44'd4, 1, 8, 600, 16, KIND_MISS);
    stream(0, pc_of(8, 4), 4'd6, base_q, 1, 4, 544, 8, KIND_MISS);
    stream(0, pc_of(8, 4), 4'd6, base_q + 44'd4, 1, 8, 604, 16, KIND_MISS);
    stream(0, pc_of(8, 5), 4'd7, base_t, 1, 4, 740, 8, KIND_MISS);
    stream(0, pc_of(8, 5), 4'd7, base_t + 44'd4, 1, 4, 800, 16, KIND_MISS);

    // Epoch 3 on: two streams of a 256-line stride share sets and stay accurate
    near = line_of(0, 22, 'h3e080);
    far  = near + 44'(1 << 18);
    stream(0, pc_of(8, 6), 4'd8, near, -256, 60, 1060, 16, KIND_AUTO);
    stream(0, pc_of(8, 7), 4'd8, far, -256, 60, 1068, 16, KIND_AUTO);

    // Seven partitions send useful events of one PID in the same cycles
    for (int number = 1; number < SLICES; number++)
      stream(number, pc_of(30, number), 4'd8, line_of(number, 25, 'h100), 1, 24, 1100, 16, KIND_AUTO);

    // A useful event goes to the PID that prefetched the line, not to the one that hits it
    base = line_of(0, 23, 'h5000);
    stream(0, pc_of(8, 8), 4'd9, base, 1, 4, 1102, 16, KIND_MISS);
    stream(0, pc_of(8, 8), 4'd9, base + 44'd4, 1, 4, 1166, 16, KIND_MISS);
    stream(0, pc_of(9, 9), 4'd8, base + 44'd4, 1, 4, 1240, 16, KIND_PF);

    // Epoch 4: two lines of one set looked up in consecutive cycles take both ways
    base = line_of(0, 24, 'h1000);
    stream(0, pc_of(8, 10), 4'd8, base, 1, 20, 1570, 16, KIND_AUTO);
    stream(0, pc_of(8, 11), 4'd8, base + 44'(1 << 18), 1, 20, 1571, 16, KIND_AUTO);

    wait_rel(720);
    check_snapshot(3);
    check_levels();
    ring_write(REG_STAT_PID, 16'd5);
    wait_rel(1230);
    check_snapshot(5);
    check_levels();
    ring_write(REG_STAT_PID, 16'd8);
    wait_rel(1740);
    check_snapshot(8);
    check_levels();
    wait_rel(2240);
    check_snapshot(8);
    check_levels();
    finish(8);
  endtask

  // RUN: quotas, drops and completions

  task automatic run_quota();
    logic [43:0] base_p, base_r2, base_r3;
    int          misses;
    longint      start;
    int          next_line [PIDS];
    int          drops_before, sure_before, maybe_before, flood;

    completion_latency = 20;
    hold[2]  = 1;
    hold[4]  = 1;
    hold[11] = 1;
    bring_up({REG_DRAIN, REG_QUOTA + 2, REG_QUOTA + 4, REG_QUOTA + 11, REG_STAT_PID},
             {16'd280, 16'd3, 16'd1, 16'd2, 16'd2});

    // PID 7 keeps its rate beside PID 2, which is held at its quota of 3
    base_p = line_of(0, 30, 'h100);
    stream(0, pc_of(10, 2), 4'd7, line_of(0, 31, 'h100), 1, 140, 304, 8, KIND_AUTO);
    stream(0, pc_of(10, 1), 4'd2, base_p, 1, 4, 300, 8, KIND_MISS);

    // Two heads of PID 4, quota 1, reach the spine in one cycle
    base_r2 = line_of(2, 32, 'h100);
    base_r3 = line_of(3, 32, 'h100);
    stream(2, pc_of(11, 1), 4'd4, base_r2, 1, 4, 700, 8, KIND_MISS);
    stream(3, pc_of(11, 2), 4'd4, base_r3, 1, 4, 700, 8, KIND_MISS);

    // Spurious completions leave PID 11 at zero in flight; then its load goes on while PID 11 is at its quota
    inject(1280, 11);
    inject(1280, 11);
    stream(1, pc_of(12, 1), 4'd11, line_of(1, 33, 'h100), 1, 4, 1300, 8, KIND_MISS);
    stream(1, pc_of(12, 1), 4'd11, line_of(1, 33, 'h104), 1, 24, 1340, 8, KIND_AUTO);

    fork
      begin
        int next_line = 4;
        wait_rel(600);
        if (model.inflight[2] != 3)
          bench_fail($sformatf("PID 2 has %0d requests in flight, expected its quota of 3", model.inflight[2]));

        // Each completion of PID 2 lets exactly one more request through, two at once in round 4
        for (int round = 0; round < 8; round++) begin
          int count  = round == 4 ? 2 : 1;
          int waited = 0;
          release_count[2] += count;
          while (model.inflight[2] > 3 - count) begin
            @(core_done);
            if (++waited > 100)
              bench_fail("completions of PID 2 did not lower its in-flight count");
          end
          for (int k = 0; k < count; k++) begin
            longint at = relative_now() + 3 + k;
            while (!slot_free(0, at))
              at++;
            schedule(0, at, base_p + 44'(next_line), pc_of(10, 1), 4'd2, KIND_AUTO);
            next_line++;
          end
          wait_edges(40);
        end
        hold[2] = 0;
      end

      begin
        int first;
        wait_rel(732);
        first = model.last_granted;
        wait_rel(733);
        if (first >= 0) begin
          int          expected = ((2 - first - 1 + 2 * SLICES) % SLICES) < ((3 - first - 1 + 2 * SLICES) % SLICES) ? 2 : 3;
          logic [43:0] line     = expected == 2 ? base_r2 + 44'd4 : base_r3 + 44'd4;
          if (!presented_at.exists(line_key(expected, line)) || presented_at[line_key(expected, line)] != absolute(733))
            bench_fail($sformatf("slice %0d, first in round-robin order after slice %0d, did not get PID 4's one slot at edge 733",
                                 expected, first));
        end else
          note("grant order of the two PID 4 heads not checked: the last granted slice was not known");

        // One completion lets one of the two loads go on
        wait_rel(900);
        release_count[4] = 1;
        stream(2, pc_of(11, 1), 4'd4, base_r2 + 44'd4, 1, 4, 930, 12, KIND_AUTO);
        stream(3, pc_of(11, 2), 4'd4, base_r3 + 44'd4, 1, 4, 936, 12, KIND_AUTO);
        wait_rel(1080);
        hold[4] = 0;
      end

      begin
        int drops_before, drops_after;
        wait_rel(1250);
        read_quota_drops(drops_before);
        wait_rel(1560);
        if (model.inflight[11] != 2)
          bench_fail($sformatf("PID 11 has %0d requests in flight, expected its quota of 2", model.inflight[11]));
        wait_rel(1750);
        read_quota_drops(drops_after);

        // thr_full stops the select two cycles after the quota is reached: only candidates already past
        // issue select (stage-4 register and two credits) and those selected in those two cycles can be dropped
        $display("PID 11 held at its quota for 24 accesses: %0d heads dropped", drops_after - drops_before);
        if (drops_after - drops_before > 5)
          bench_fail($sformatf("%0d heads of PID 11 dropped while its load went on at its quota; thr_full should stop its buffer",
                               drops_after - drops_before));
        hold[11] = 0;
      end
    join

    wait_rel(1800);

    // Every PID at a quota of 3 with its completions held. Each completion lets exactly one more request through,
    // though its buffer has one line more to issue.
    for (int pid = 0; pid < PIDS; pid++)
      if (pid != 2)
        ring_write(REG_QUOTA + pid, 16'd3);
    while (!model.config_settled(core_edges))
      @(core_done);
    foreach (hold[pid]) begin
      hold[pid]          = 1;
      release_count[pid] = 0;
      next_line[pid]     = 0;
    end
    start = relative_now() + 10;

    // Long loops stay rolled. Verilator would unroll them into the one coroutine that holds every run, and the C++
    // compile time of that coroutine grows steeply with its length.
    /*verilator unroll_disable*/
    for (int pid = 0; pid < PIDS; pid++)
      stream(pid % SLICES, pc_of(16, pid), 4'(pid), line_of(pid % SLICES, 52 + pid / SLICES, 'h100), 1, 4,
             start + 5 * (pid / SLICES), 1, KIND_MISS);
    wait_rel(start + 100);
    check_all_at_quota(3);
    for (int round = 0; round < 4; round++) begin
      int count = round == 2 ? 2 : 1;
      foreach (release_count[pid])
        release_count[pid] += count;
      wait_edges(40);
      /*verilator unroll_disable*/
      for (int pid = 0; pid < PIDS; pid++) begin
        longint at = relative_now() + 3;
        for (int k = 0; k <= count; k++) begin
          while (!slot_free(pid % SLICES, at))
            at++;
          schedule(pid % SLICES, at, line_of(pid % SLICES, 52 + pid / SLICES, 'h104) + 44'(next_line[pid]),
                   pc_of(16, pid), 4'(pid), KIND_MISS);
          next_line[pid]++;
        end
      end
      wait_edges(60);
      check_all_at_quota(3);
    end
    foreach (hold[pid])
      hold[pid] = 0;
    wait_edges(100);
    flood_quota(4'd6, drops_before, sure_before, maybe_before);
    finish(2);
    misses = auto_misses[0 * PIDS + 7];
    $display("PID 7 beside the held PID: %0d demand accesses found their prefetch, %0d did not",
             auto_hits[0 * PIDS + 7], misses);
    if (misses > 6)
      bench_fail($sformatf("PID 7 lost its rate beside PID 2 at its quota: %0d demand accesses found no prefetch", misses));

    // Every line of the flood was granted or surely dropped, so QUOTA_DROPS must rise by exactly the drops counted
    flood = model.quota_drops_sure - sure_before;
    $display("flood at the quota: QUOTA_DROPS from %0d to %0d, %0d heads dropped", drops_before, final_quota_drops,
             flood);
    if (model.quota_drops_maybe != maybe_before)
      bench_fail($sformatf("bench: %0d lines of the flood may have been passed by the demand",
                           model.quota_drops_maybe - maybe_before));
    if (drops_before + flood < 512)
      bench_fail($sformatf("bench: the flood takes QUOTA_DROPS only to %0d, below bit 9", drops_before + flood));
    if (final_quota_drops != drops_before + flood)
      bench_fail($sformatf("QUOTA_DROPS rose from %0d to %0d over the flood, in which %0d heads were dropped",
                           drops_before, final_quota_drops, flood));
  endtask

  // Every buffer of every slice issues for one PID at its quota of 3, so that QUOTA_DROPS passes 512. No demand
  // reaches a line before its buffer has issued it, so each line is granted or dropped and the count is exact.
  task automatic flood_quota(input logic [3:0] pid, output int drops_before, output int sure_before,
                             output int maybe_before);
    logic [6:0] index [SLICES][STREAMS];
    bit         held [128];
    int         count;
    longint     start;

    go_quiet(40);
    read_quota_drops(drops_before);
    sure_before  = model.quota_drops_sure;
    maybe_before = model.quota_drops_maybe;

    // Completions return 4 cycles after a take, so that the quota frees often and the flood ends soon
    completion_latency = 4;

    // A valid buffer is reloaded through its own table index and a free one allocated, so no load evicts another
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++) begin
      count = 0;
      foreach (held[i])
        held[i] = 0;
      foreach (model.slice[number].buffer[i])
        if (model.slice[number].buffer[i].valid) begin
          index[number][count] = model.slice[number].buffer[i].index;
          held[model.slice[number].buffer[i].index] = 1;
          count++;
        end
      for (int free = 64; count < STREAMS; free++)
        if (!held[free % 128]) begin
          index[number][count] = 7'(free);
          count++;
        end
    end

    // Four lines from each of the 112 buffers
    start = relative_now() + 4;
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++)
      for (int load = 0; load < STREAMS; load++)
        stream(number, pc_of(50, index[number][load]), pid, line_of(number, 130, 16 * load), 1, 4, start + 4 * load, 1,
               KIND_MISS);
    go_quiet(40);

    // Two more lines from each buffer, after misses on two lines that it has already issued
    start = relative_now() + 4;
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++)
      for (int load = 0; load < STREAMS; load++)
        for (int k = 0; k < 2; k++)
          schedule(number, start + STREAMS * k + load, line_of(number, 130, 16 * load) + 44'(4 + k),
                   pc_of(50, index[number][load]), pid, KIND_MISS);
  endtask

  task automatic check_all_at_quota(input int quota);
    /*verilator unroll_disable*/
    foreach (model.inflight[pid])
      if (model.inflight[pid] != quota)
        bench_fail($sformatf("PID %0d has %0d requests in flight with its completions held, expected its quota of %0d",
                             pid, model.inflight[pid], quota));
  endtask

  // RUN: epochs and throttle levels

  task automatic run_throttle();
    logic [43:0] base_p, base_q, base_t, base_u;
    int          u;

    bring_up({REG_DRAIN, REG_EPOCH_LOG2, REG_STAT_PID}, {16'd280, 16'd9, 16'd3});
    for (int epoch = 1; epoch <= 5; epoch++) begin
      quiet_from.push_back(3 + 512 * epoch - 56);
      quiet_to.push_back(3 + 512 * epoch + 4);
    end

    // Epoch 1: PID 3 prefetches lines that are never used
    base_p = line_of(0, 40, 'h100);
    base_q = base_p + 44'(1 << 18);
    base_t = base_p + 44'(1 << 19);
    base_u = line_of(1, 41, 'h100);
    stream(0, pc_of(13, 1), 4'd3, base_p, 1, 4, 290, 8, KIND_MISS);
    stream(0, pc_of(13, 1), 4'd3, base_p + 44'd4, 1, 8, 340, 16, KIND_MISS);
    stream(0, pc_of(13, 2), 4'd3, base_q, 1, 4, 294, 8, KIND_MISS);
    stream(0, pc_of(13, 2), 4'd3, base_q + 44'd4, 1, 8, 344, 16, KIND_MISS);
    stream(0, pc_of(13, 3), 4'd3, base_t, 1, 4, 422, 8, KIND_MISS);

    // A grant with a useless eviction in the cycle ahead of the boundary, a grant in the boundary cycle
    schedule(0, 475, base_t + 44'd4, pc_of(13, 3), 4'd3, KIND_MISS);
    schedule(0, 491, base_t + 44'd5, pc_of(13, 3), 4'd3, KIND_MISS);
    schedule(0, 507, base_t + 44'd6, pc_of(13, 3), 4'd3, KIND_MISS);
    stream(1, pc_of(13, 4), 4'd3, base_u, 1, 4, 300, 16, KIND_MISS);
    for (int k = 0; k < 9; k++)
      schedule(1, 380 + 16 * k, base_u + 44'(4 + k), pc_of(13, 4), 4'd3, KIND_MISS);
    model.expect_at(0, base_t + 44'd10, 4'd3, absolute(516));
    model.expect_at(1, base_u + 44'd16, 4'd3, absolute(517));

    // Epoch 2: level 3 stops PID 3; epoch 3: level 2 and every prefetch used; epoch 4: level 0
    u = 13;
    stream(1, pc_of(13, 4), 4'd3, base_u + 44'(u), 1, 30, 524, 16, KIND_MISS);
    stream(1, pc_of(13, 4), 4'd3, base_u + 44'(u + 30), 1, 70, 1050, 16, KIND_AUTO);

    // PIDs 6 and 7 at two thirds and one third of their prefetches used
    stream(2, pc_of(13, 5), 4'd6, line_of(2, 42, 'h100), 1, 120, 262, 16, KIND_TWO_THIRDS);
    stream(3, pc_of(13, 6), 4'd7, line_of(3, 43, 'h100), 1, 120, 262, 16, KIND_ONE_THIRD);

    // PID 14 leaves epoch 1 at level 3; in epoch 2 its load goes on and thirteen more fill slice 5, and none issues
    stream(5, pc_of(14, 0), 4'd14, line_of(5, 44, 'h100), 1, 14, 270, 12, KIND_MISS);
    stream(5, pc_of(14, 0), 4'd14, line_of(5, 44, 'h10e), 1, 6, 545, 10, KIND_MISS);
    /*verilator unroll_disable*/
    for (int load = 1; load < STREAMS; load++)
      stream(5, pc_of(14, load), 4'd14, line_of(5, 45, 'h1000 * load), 1, 4, 600 + 8 * load, 1, KIND_MISS);

    // PID 12 issues four lines in each of epochs 2 to 4, too few to move its level. In epoch 5 demand hits use
    // nine of them and a new load issues eight, so with ACC_HIGH at 16 the PID is at level 0.
    /*verilator unroll_disable*/
    for (int load = 0; load < 3; load++)
      stream(4, pc_of(15, 1 + load), 4'd12, line_of(4, 46, 'h100 + 'h40 * load), 1, 4, 600 + 500 * load, 1, KIND_MISS);
    /*verilator unroll_disable*/
    for (int load = 0; load < 3; load++)
      for (int k = 0; k < 3; k++)
        schedule(4, 2120 + 24 * load + 8 * k, line_of(4, 46, 'h105 + 'h40 * load) + 44'(k), pc_of(15, 9), 4'd12,
                 KIND_PF);
    stream(4, pc_of(15, 4), 4'd12, line_of(4, 46, 'h1c0), 1, 4, 2200, 1, KIND_MISS);
    stream(4, pc_of(15, 4), 4'd12, line_of(4, 46, 'h1c4), 1, 4, 2220, 16, KIND_MISS);

    wait_rel(720);
    check_snapshot(3);
    check_levels();
    wait_rel(1230);
    check_snapshot(3);
    check_levels();
    wait_rel(1740);
    check_snapshot(3);
    check_levels();

    // After the levels of epoch 4 are known
    wait_rel(2120);
    ring_write(REG_ACC_HIGH, 16'd16);
    wait_rel(2240);
    check_snapshot(3);
    check_levels();
    ring_write(REG_STAT_PID, 16'd12);
    wait_rel(2600);
    check_levels();
    check_snapshot(12);
    finish(12);
  endtask

  // RUN: configuration ring

  task automatic run_ring();
    logic [43:0] base;
    logic [15:0] written [REG_LAST_CONFIG + 1];
    int          unmapped [6] = '{'h19, 'h1f, 'h29, 'h30, 'h80, 'hff};
    longint      start;

    completion_latency = 20;
    bring_up({REG_DRAIN, REG_ENABLE}, {16'd280, 16'd0});

    // Disabled: a load that would allocate is ignored
    stream(0, pc_of(20, 2), 4'd12, line_of(0, 51, 'h100), 1, 12, 262, 4, KIND_MISS);
    wait_rel(320);
    ring_write(REG_ENABLE, 16'hfffe);
    expect_register(REG_ENABLE, 16'h0000);
    ring_write(REG_ENABLE, 16'h0001);
    while (!model.config_settled(core_edges))
      @(core_done);
    start = relative_now() + 10;
    base  = line_of(0, 50, 'h100);
    stream(0, pc_of(20, 1), 4'd1, base, 1, 420, start, 12, KIND_AUTO);

    // Every register
    for (int number = 0; number <= REG_LAST_CONFIG; number++)
      expect_register(number, number == REG_DRAIN ? 16'd280 : register_default(number));
    foreach (unmapped[i])
      expect_register(unmapped[i], 16'h0000);
    expect_status(REG_QUOTA_DROPS, model.quota_drops_sure, model.quota_drops_sure + model.quota_drops_maybe,
                  "QUOTA_DROPS");
    expect_status(REG_COMPLETION_DROPS, 0, 0, "COMPLETION_DROPS");
    expect_status(REG_UPDATE_DROPS, 0, model.update_drops_maybe, "UPDATE_DROPS");
    check_levels();
    check_snapshot(0);
    check_in_flight(0);

    // Unused bits read 0; QUOTA of PID 1 becomes 1 with an odd number of writes
    for (int number = 0; number <= REG_LAST_CONFIG; number++) begin
      case (number)
        REG_ALLOC_THRESHOLD: written[number] = 16'hffff;
        REG_ACC_HIGH:        written[number] = 16'hfff0;
        REG_ACC_MID:         written[number] = 16'hffe9;
        REG_ACC_LOW:         written[number] = 16'hffe3;
        REG_MIN_ISSUED:      written[number] = 16'hbeef;
        REG_EPOCH_LOG2:      written[number] = 16'hffec;
        REG_DRAIN:           written[number] = 16'h1234;
        REG_ENABLE:          written[number] = 16'hffff;
        REG_STAT_PID:        written[number] = 16'hfff1;
        1:                   written[number] = 16'hff01;
        default:             written[number] = 16'hff00 | 16'(number + 3);
      endcase
      ring_write(number, written[number]);
    end
    for (int number = 0; number <= REG_LAST_CONFIG; number++)
      expect_register(number, written[number] & register_mask(number));
    wait_status();
    hold[1] = 1;
    wait_edges(150);
    if (model.inflight[1] != 1)
      bench_fail($sformatf("PID 1 has %0d requests in flight with its completions held, expected its new quota of 1",
                           model.inflight[1]));
    check_in_flight(1);
    hold[1] = 0;

    // An even number of writes, the second back to back with the first, lands in the core copy
    wait_edges(100);
    ring_write(REG_QUOTA + 1, 16'd2);
    ring_write(REG_QUOTA + 1, 16'd3);
    expect_register(REG_QUOTA + 1, 16'd3);
    while (!model.config_settled(core_edges))
      @(core_done);
    hold[1] = 1;
    wait_edges(150);
    if (model.inflight[1] != 3)
      bench_fail($sformatf("PID 1 has %0d requests in flight with its completions held, expected its new quota of 3",
                           model.inflight[1]));
    hold[1] = 0;

    // Read-only and unmapped registers store nothing
    ring_write(REG_QUOTA_DROPS, 16'h1234);
    expect_status(REG_QUOTA_DROPS, model.quota_drops_sure, model.quota_drops_sure + model.quota_drops_maybe,
                  "QUOTA_DROPS after a write");
    ring_write('h19, 16'hffff);
    expect_register('h19, 16'h0000);

    // Malformed packets and packets for other nodes pass unchanged and are not served
    ring_wait_idle();
    ring_push(1, {RING_ID, 4'b1000});  ring_push(1, 8'h18);  ring_push(1, 8'h07);  ring_push(0, 8'h00);
    ring_push(1, {RING_ID, 4'b1000});  ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h07);
    ring_push(1, 8'h55);               ring_push(0, 8'h00);
    ring_push(1, {RING_ID, 4'b1001});  ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h07);
    ring_push(0, 8'h00);
    ring_push(1, {RING_ID, 4'b1100});  ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h07);
    ring_push(0, 8'h00);
    ring_push(1, {4'ha, 4'b1000});     ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h07);
    ring_push(0, 8'h00);
    ring_push(1, {4'ha, 4'b0000});     ring_push(1, 8'h18);  ring_push(1, 8'h12);  ring_push(1, 8'h34);
    ring_push(0, 8'h00);
    ring_push(1, {RING_ID, 4'b1000});  ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h07);
    ring_push(1, {RING_ID, 4'b1000});  ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h09);
    ring_push(0, 8'h00);
    ring_wait_idle();
    expect_register(REG_STAT_PID, 16'd1);

    // A write and a read of one register back to back
    ring_serves++;
    ring_push(1, {RING_ID, 4'b1000});  ring_push(1, 8'h18);  ring_push(1, 8'h00);  ring_push(1, 8'h04);
    ring_push(0, 8'h00);
    expect_register(REG_STAT_PID, 16'd4);

    // A ring reset in the middle of a write; the packet after the release is dropped until an idle cycle
    ring_wait_idle();
    ring_push(1, {RING_ID, 4'b1000});
    ring_push(1, 8'h01);
    ring_push(1, 8'h00);
    ring_push(1, 8'h09);
    for (int k = 0; k < 12; k++)
      ring_push(1, 8'(k * 17));
    repeat (2) @(ring_done);
    ring_rst_n = 1'b0;
    repeat (8) @(ring_done);
    ring_rst_n = 1'b1;
    ring_wait_idle();
    repeat (4) @(ring_done);
    for (int number = 0; number <= REG_LAST_CONFIG; number++)
      expect_register(number, register_default(number));
    wait_status();
    expect_status(REG_COMPLETION_DROPS, 0, 0, "COMPLETION_DROPS after a ring reset");
    check_in_flight(0);
    wait_rel(relative_now() + 60);
    finish(0);
  endtask

  // RUN: core reset alone in mid-traffic, three times

  task automatic run_core_reset();
    logic [43:0] line;
    int          drain;

    completion_latency = 60;
    bring_up({REG_QUOTA + 2, REG_DRAIN, REG_ALLOC_THRESHOLD}, {16'd5, 16'd400, 16'd3});
    for (int round = 0; round < 3; round++) begin
      drain = round == 2 ? 300 : 400;

      // Accesses ahead of edge 262 are ignored, the one at edge 262 is the first taken
      line = line_of(0, 60 + round, 'h100);
      schedule(0, 100, line - 44'd20, pc_of(21, round), 4'd2, KIND_MISS);
      schedule(0, 261, line - 44'd1, pc_of(21, round), 4'd2, KIND_MISS);
      stream(0, pc_of(21, round), 4'd2, line, 1, 5, 262, 1, KIND_MISS);
      model.expect_at(0, line + 44'd5, 4'd2, absolute(drain + 6));
      model.expect_at(0, line + 44'd6, 4'd2, absolute(drain + 7));
      inject(300, 13);
      inject(300, 14);

      // Traffic that the next reset cuts
      for (int number = 0; number < 4; number++)
        stream(number, pc_of(22, 4 * round + number), number == 0 ? 4'd2 : 4'(3 + number),
               line_of(number, 64 + round, 'h100), 1, 85, 420 + number, 6, KIND_AUTO);
      if (round == 2)
        hold[2] = 1;

      wait_rel(drain + 120);
      expect_status(REG_COMPLETION_DROPS, model.completion_drops, model.completion_drops, "COMPLETION_DROPS");
      expect_register(REG_QUOTA + 2, round == 2 ? 16'd4 : 16'd5);
      expect_register(REG_DRAIN, 16'(drain));
      expect_register(REG_ALLOC_THRESHOLD, 16'd3);
      if (round == 1) begin
        ring_write(REG_QUOTA + 2, 16'd4);
        ring_write(REG_DRAIN, 16'd300);
      end
      if (round == 2) begin
        wait_rel(800);
        if (model.inflight[2] != 4)
          bench_fail($sformatf("PID 2 has %0d requests in flight after the reset, expected its quota of 4",
                               model.inflight[2]));
      end
      wait_rel(900);
      if (round < 2)
        core_reset(12);
    end
    hold[2] = 0;
    wait_rel(1000);
    finish(0);
    sweep_core_resets();
    finish(0);
  endtask

  // Core resets alone, falling at every phase of the status copy. The copy is taken in an exchange that repeats
  // every six ring cycles and starts again at each core release. Every release is therefore made just after a ring
  // edge, and every fall is timed from a ring edge a whole number of exchanges later. The first fall comes at
  // whatever phase the run has reached, and the thirteen after it are two clk cycles apart, 30.6 ns in all.
  task automatic sweep_core_resets();
    int          expected;
    int          count;
    longint      release_ring_edge;
    longint      base;
    longint      fallen;
    longint      settled;
    real         fall_time;
    logic [15:0] value;
    longint      from_edge, to_edge;

    for (int fall = 0; fall <= 13; fall++) begin
      expected = model.completion_drops;
      if (expected == 0)
        bench_fail("bench: COMPLETION_DROPS is 0 ahead of a core reset");

      // Fall
      if (fall > 0) begin
        base = release_ring_edge + 6 * ((ring_edges - release_ring_edge) / 6 + 1);
        while (ring_edges < base - 1)
          @(ring_done);
        wait_edges(2 * fall - 2);
      end
      @(core_done);
      fall_time = $realtime;
      fallen    = ring_edges;
      rst_n     = 1'b0;

      // Read in reset
      while (ring_edges < fallen + 12)
        @(ring_done);
      ring_read(REG_COMPLETION_DROPS, value, from_edge, to_edge);
      if (int'(value) != expected)
        bench_fail($sformatf("COMPLETION_DROPS reads %0d in core reset %0d from %0.3f ns, expected %0d from before it",
                             value, fall, fall_time, expected));

      // Release after a ring edge
      @(ring_done);
      @(core_done);
      release_ring_edge = ring_edges;
      release_edge      = core_edges + 1;
      rst_n             = 1'b1;

      // Drain window completions, a new count each time
      count = 2 + fall;
      for (int k = 0; k < count; k++)
        inject(5 + k / 2, 13 + k % 2);
      settled = absolute(5 + (count - 1) / 2 + 4);
      while (core_edges < settled)
        @(core_done);
      expect_drops_settled(settled);
    end
  endtask

  // COMPLETION_DROPS once the count is final at the given edge. A copy may be 40 ring cycles old, so a read that
  // may predate that edge is repeated instead of waiting out the whole age at every core reset.
  task automatic expect_drops_settled(input longint final_edge);
    logic [15:0] value;
    longint      from_edge, to_edge;
    do begin
      ring_read(REG_COMPLETION_DROPS, value, from_edge, to_edge);
      if (int'(value) != model.completion_drops && from_edge > final_edge)
        bench_fail($sformatf("COMPLETION_DROPS (register %h) reads %0d, expected %0d", REG_COMPLETION_DROPS, value,
                             model.completion_drops));
    end while (int'(value) != model.completion_drops);
  endtask

  // RUN: ring reset alone in mid-traffic, twice

  task automatic run_ring_reset();
    int waited;

    completion_latency = 20;
    hold[1] = 1;
    bring_up({REG_DRAIN, REG_QUOTA + 1, REG_ALLOC_THRESHOLD, REG_STAT_PID}, {16'd280, 16'd2, 16'd4, 16'd1});
    stream(0, pc_of(23, 1), 4'd1, line_of(0, 70, 'h100), 1, 200, 262, 10, KIND_AUTO);
    stream(1, pc_of(23, 6), 4'd5, line_of(1, 70, 'h100), 1, 200, 263, 9, KIND_AUTO);
    stream(2, pc_of(23, 7), 4'd6, line_of(2, 70, 'h100), 1, 160, 264, 11, KIND_AUTO);
    stream(3, pc_of(23, 8), 4'd7, line_of(3, 70, 'h100), 1, 140, 265, 13, KIND_AUTO);

    // Threshold 4: six accesses for a buffer
    stream(4, pc_of(23, 2), 4'd8, line_of(4, 71, 'h100), 1, 6, 400, 6, KIND_MISS);
    wait_rel(600);
    if (model.inflight[1] != 2)
      bench_fail($sformatf("PID 1 has %0d requests in flight, expected its quota of 2", model.inflight[1]));

    // Ring reset in the middle of a read, released while a packet streams in
    for (int round = 0; round < 2; round++) begin
      ring_wait_idle();
      if (round == 0) begin
        ring_push(1, {RING_ID, 4'b0000});
        ring_push(1, 8'h10);
        ring_push(1, 8'h00);
        ring_push(1, 8'h00);
        for (int k = 0; k < 14; k++)
          ring_push(1, 8'(k * 29));
        repeat (2) @(ring_done);
        ring_rst_n = 1'b0;
        repeat (8) @(ring_done);
        ring_rst_n = 1'b1;
        ring_wait_idle();
      end else begin
        @(ring_done);
        ring_rst_n = 1'b0;
        repeat (8) @(ring_done);
        ring_rst_n = 1'b1;
        repeat (6) @(ring_done);
      end
      expect_register(REG_ALLOC_THRESHOLD, 16'd2);
      expect_register(REG_QUOTA + 1, 16'd16);
      expect_register(REG_STAT_PID, 16'd0);
      while (!model.config_settled(core_edges))
        @(core_done);

      // The defaults reach the core: threshold 2 and quota 16
      stream(5 + round, pc_of(23, 3 + round), 4'(9 + round), line_of(5 + round, 72, 'h100), 1, 4,
             relative_now() + 10, 6, KIND_MISS);
      waited = 0;
      while (model.inflight[1] < 3) begin
        @(core_done);
        if (++waited > 300)
          bench_fail("PID 1 stayed at the quota of 2 after the ring reset returned it to 16");
      end
      wait_edges(60);
      hold[1] = 0;
      wait_edges(60);
      if (round == 0) begin
        ring_write(REG_QUOTA + 1, 16'd2);
        ring_write(REG_ALLOC_THRESHOLD, 16'd4);
        ring_write(REG_STAT_PID, 16'd1);
        while (!model.config_settled(core_edges))
          @(core_done);
        hold[1] = 1;
        stream(7, pc_of(23, 9), 4'd11, line_of(7, 73, 'h100), 1, 6, relative_now() + 10, 6, KIND_MISS);
        wait_edges(200);
      end
    end

    // A reset pin low for one ring edge still drops every symbol in flight in the node
    ring_write(REG_STAT_PID, 16'd7);
    ring_wait_idle();
    for (int k = 0; k < 16; k++)
      ring_push(1, 8'(k * 23 + 1));
    repeat (8) @(ring_done);
    ring_rst_n = 1'b0;
    @(ring_done);
    ring_rst_n = 1'b1;
    ring_wait_idle();
    repeat (12) @(ring_done);
    expect_register(REG_STAT_PID, 16'd0);

    wait_rel(relative_now() + 100);
    finish(0);
  endtask

  // RUN: request back-pressure

  task automatic run_backpressure();
    int strides [SLICES] = '{1, 2, 3, 1, -1, 1, 2, 1};
    int earlier;

    completion_latency = 30;
    completion_spread  = 20;
    bring_up({REG_DRAIN, REG_STAT_PID}, {16'd280, 16'd8});
    for (int number = 0; number < SLICES; number++) begin
      int period = 6 + number % 3;
      stream(number, pc_of(24, number), 4'(8 + number), line_of(number, 74, 'h10000), strides[number],
             (2500 - 262 - number) / period + 1, 262 + number, period, KIND_AUTO);
    end
    wait_rel(400);
    ready_mode = 1;
    wait_rel(1200);
    ready_mode   = 2;
    ready_forced = 2'b00;
    wait_rel(1320);
    ready_mode = 1;
    wait_rel(1600);
    ready_mode   = 2;
    ready_forced = 2'b10;
    wait_edges(20);
    earlier = presents_per_port[1];
    wait_rel(1750);
    if (presents_per_port[1] - earlier < 50)
      bench_fail($sformatf("port 1 presented %0d requests while port 0 was held, expected at least 50",
                           presents_per_port[1] - earlier));
    ready_mode = 1;
    wait_rel(2520);
    finish(8);
  endtask

  // RUN: one prefetched hit a cycle against the tracking tags

  task automatic run_tagstress();
    logic [43:0] base_a, base_b;
    logic [43:0] pool [2][$];
    longint      at [2];
    int          drops_after_first, drops_after_second;
    int          useful_first, useful_second;

    bring_up({REG_DRAIN, REG_EPOCH_LOG2, REG_STAT_PID, REG_ACC_HIGH, REG_ACC_MID, REG_ACC_LOW},
             {16'd280, 16'd9, 16'd3, 16'd0, 16'd0, 16'd0});

    // Epoch 1: a pool of prefetched lines, all in one half of the tags, none used
    base_a = line_of(0, 80, 'h100);
    base_b = line_of(0, 81, 'h100);
    stream(0, pc_of(25, 1), 4'd3, base_a, 2, 75, 262, 3, KIND_MISS);
    stream(0, pc_of(25, 2), 4'd5, base_b, 1, 120, 266, 12, KIND_MISS);

    // Later, a load over lines written during the stress: all are still tracked, so it proposes nothing new
    stream(0, pc_of(25, 5), 4'd5, base_b + 44'd28, 1, 8, 1400, 8, KIND_MISS);

    // In slice 1 another load takes way 0 of the same sets first, so that the pool's lines and their updates are in
    // way 1
    stream(1, pc_of(25, 6), 4'd13, line_of(1, 81, 'h100), 2, 75, 262, 3, KIND_MISS);
    stream(1, pc_of(25, 7), 4'd3, line_of(1, 80, 'h100), 2, 75, 490, 3, KIND_MISS);

    // Epoch 2: a prefetched hit in every free cycle of slice 0, then of slice 1. Candidate and update take turns, so
    // slice 0's other load still issues during the stress.
    model.demand_doubt = 1;
    for (int number = 0; number < 2; number++) begin
      wait_rel(number == 0 ? 540 : 720);
      for (int k = 4; k < 79; k++) begin
        logic [43:0] line = line_of(number, 80, 'h100) + 44'(2 * k);
        if (presented_at.exists(line_key(number, line)) && model.slice[number].tracked(line))
          pool[number].push_back(line);
      end
      if (pool[number].size() < 40)
        bench_fail($sformatf("bench: only %0d lines in the pool of slice %0d", pool[number].size(), number));
      at[number] = relative_now() + 20;
      foreach (pool[number][i]) begin
        while (!slot_free(number, at[number]))
          at[number]++;
        schedule(number, at[number], pool[number][i], pc_of(25, 3), 4'd3, KIND_PF);
        at[number]++;
      end
      if (number == 0) begin
        wait_rel(570);
        order_seen[0].delete();
        order_record = 1;
        wait_rel(at[0]);
        order_record = 0;
        if (order_seen[0].size() < 3)
          bench_fail($sformatf("slice 0 presented %0d candidates while prefetched hits filled its demand queue",
                               order_seen[0].size()));
      end
    end
    wait_rel(at[1] + 60);
    model.demand_doubt = 0;
    wait_rel(900);
    read_drops(drops_after_first);

    // Epoch 3: the same lines again, slowly
    for (int number = 0; number < 2; number++) begin
      at[number] = 1060;
      foreach (pool[number][i]) begin
        while (!slot_free(number, at[number]))
          at[number]++;
        schedule(number, at[number], pool[number][i], pc_of(25, 4), 4'd3, KIND_PF);
        at[number] += 4;
      end
    end

    wait_rel(1300);
    read_snapshot(KIND_USEFUL, useful_first);
    check_snapshot(3);

    wait_rel(1760);
    read_snapshot(KIND_USEFUL, useful_second);
    read_drops(drops_after_second);
    $display("tag stress: %0d prefetched hits, %0d useful in the fast pass, %0d dropped, %0d useful in the slow pass",
             pool[0].size() + pool[1].size(), useful_first, drops_after_first, useful_second);
    if (useful_first + drops_after_first != pool[0].size() + pool[1].size())
      bench_fail($sformatf("fast pass: %0d useful events and %0d dropped updates for %0d prefetched hits",
                           useful_first, drops_after_first, pool[0].size() + pool[1].size()));
    if (drops_after_second != drops_after_first)
      bench_fail($sformatf("the slow pass dropped %0d updates", drops_after_second - drops_after_first));
    if (useful_second != drops_after_first)
      bench_fail($sformatf("slow pass: %0d useful events, expected one for each of the %0d dropped updates",
                           useful_second, drops_after_first));
    finish(3);
  endtask

  task automatic read_quota_drops(output int value);
    logic [15:0] raw;
    longint      from_edge, to_edge;
    ring_read(REG_QUOTA_DROPS, raw, from_edge, to_edge);
    value = int'(raw);
  endtask

  task automatic read_drops(output int value);
    logic [15:0] raw;
    longint      from_edge, to_edge;
    ring_read(REG_UPDATE_DROPS, raw, from_edge, to_edge);
    value = int'(raw);
  endtask

  // RUN: a load whose stream breaks

  task automatic run_stream_break();
    logic [43:0] array [4];
    logic [43:0] base_b;
    logic [43:0] order_expected [SLICES][$];
    longint      start;

    bring_up({REG_DRAIN}, {16'd280});
    for (int i = 0; i < 4; i++)
      array[i] = line_of(0, 90 + i, 'h1000 * (i + 1));

    // Steady on the first array, then a jump: the buffer is reloaded, not a second one allocated
    stream(0, pc_of(26, 1), 4'd1, array[0], 2, 8, 300, 16, KIND_MISS);
    stream(0, pc_of(26, 1), 4'd1, array[1], 2, 4, 440, 16, KIND_MISS);
    schedule(0, 521, array[0] + 44'd16, pc_of(26, 2), 4'd1, KIND_MISS);
    stream(0, pc_of(26, 1), 4'd1, array[1] + 44'd8, 2, 3, 504, 16, KIND_MISS);

    // The reload lands on the buffer that the select takes in the same cycle
    schedule(0, 597, array[2], pc_of(26, 1), 4'd1, KIND_MISS);
    schedule(0, 598, array[2] + 44'd2, pc_of(26, 1), 4'd1, KIND_MISS);
    schedule(0, 599, array[2] + 44'd4, pc_of(26, 1), 4'd1, KIND_MISS);
    schedule(0, 600, array[1] + 44'd14, pc_of(26, 3), 4'd1, KIND_MISS);
    schedule(0, 601, array[2] + 44'd6, pc_of(26, 1), 4'd1, KIND_MISS);

    // A jump that also changes the PID
    stream(0, pc_of(26, 1), 4'd9, array[3], 2, 4, 700, 16, KIND_MISS);

    // A descending load jumps back by 100 lines
    base_b = line_of(1, 95, 'h8000);
    stream(1, pc_of(26, 4), 4'd2, base_b, -3, 8, 300, 16, KIND_MISS);
    stream(1, pc_of(26, 4), 4'd2, base_b - 44'd121, -3, 6, 440, 16, KIND_MISS);

    // Slice 2: every buffer in use, then more loads replace the lowest priority, lowest number first. A reload keeps
    // its buffer's priority, so the third replacement takes the reloaded buffer.
    for (int k = 0; k < STREAMS; k++)
      stream(2, pc_of(27, k), 4'd5, line_of(2, 100 + k, 'h100), 1, 4, 300 + 20 * k, 2, KIND_MISS);
    stream(2, pc_of(27, 0), 4'd5, line_of(2, 100, 'h104), 1, 3, 640, 16, KIND_MISS);
    schedule(2, 688, line_of(2, 101, 'h104), pc_of(27, 1), 4'd5, KIND_MISS);
    stream(2, pc_of(27, 16), 4'd5, line_of(2, 116, 'h100), 1, 4, 700, 2, KIND_MISS);
    stream(2, pc_of(27, 17), 4'd5, line_of(2, 117, 'h100), 1, 4, 720, 2, KIND_MISS);
    stream(2, pc_of(27, 3), 4'd5, line_of(2, 103, 'h800), 1, 4, 740, 2, KIND_MISS);
    stream(2, pc_of(27, 18), 4'd5, line_of(2, 118, 'h100), 1, 4, 760, 2, KIND_MISS);

    // Each load's next line, by a load of its own: only buffers still held advance and issue
    for (int k = 0; k < STREAMS; k++)
      schedule(2, 800 + 20 * k, line_of(2, 100 + k, k == 0 ? 'h107 : k == 1 ? 'h105 : 'h104), pc_of(28, k), 4'd5,
               KIND_MISS);
    schedule(2, 1120, line_of(2, 103, 'h804), pc_of(28, 16), 4'd5, KIND_MISS);

    wait_rel(1160);

    // After a core reset every slice fills its buffers while its PID has a quota of 0, so that nothing issues. The
    // quota then opens, and each slice must issue its buffers' lines by priority, highest first, lowest number first.
    for (int number = 0; number < SLICES; number++)
      ring_write(REG_QUOTA + 8 + number, 16'd0);
    core_reset(12);
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++)
      plan_fill(number);

    // Slice 2 goes on with a load trained before the reset, which must find its entry cleared
    schedule(2, 365, line_of(2, 117, 'h104), pc_of(27, 17), 4'd5, KIND_MISS);

    wait_rel(380);
    while (!model.config_settled(core_edges))
      @(core_done);
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++) begin
      issue_order(number, order_expected[number]);
      order_seen[number].delete();
    end
    order_record = 1;
    for (int number = 0; number < SLICES; number++)
      ring_write(REG_QUOTA + 8 + number, 16'd255);
    check_issue_order(order_expected);
    order_record = 0;

    // Then a load of each slice jumps and reloads its own buffer, and a new load takes the buffer with the lowest
    // priority, lowest number first. A probe at every load's next line shows which buffers are still held.
    start = relative_now() + 20;
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++)
      plan_victim(number, start + 12 * number, start + 140 + 40 * number);
    wait_rel(start + 140 + 40 * SLICES + 60);
    finish(0);
  endtask

  // Line k of a load in the buffer fill; the first load passes on line 0 and runs below it
  function automatic logic [43:0] fill_line(input int number, input int load, input int k);
    int stride = load == 0 ? -1 : load % 3 == 0 ? -3 : load % 3 == 1 ? 1 : 2;
    logic [43:0] base = load == 0 ? 44'd3 : line_of(number, 110, 'h1000 * load);
    return base + 44'(longint'(k) * longint'(stride));
  endfunction

  // First line of a load that its buffer expects after the fill
  function automatic int fill_next(input int load);
    return load == 0 ? 4 : 5;
  endfunction

  // Advances after the fill: buffer s - 1 of slice s gains two, and buffers s and s + 6 saturate at priority 7, so
  // that they issue one after the other
  function automatic int fill_advances(input int number, input int load);
    if (load == (number + 13) % STREAMS)
      return 2;
    if (load == number || load == (number + 6) % STREAMS)
      return 7;
    return 0;
  endfunction

  task automatic plan_fill(input int number);
    logic [3:0] pid = 4'(8 + number);
    longint     at;

    // A load trained before edge 262 is ignored, as is the access of the first load at edge 261
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++)
      schedule(number, 200 + k, line_of(number, 120, 'h100) + 44'(k), pc_of(45, 20), pid, KIND_MISS);
    schedule(number, 261, fill_line(number, 0, -1), pc_of(44, 0), pid, KIND_MISS);

    // Fourteen loads in consecutive cycles take buffers 0 to 13. Every load but the first has a fifth access, which
    // advances its new buffer to priority 5, from which each later allocation lowers it by one.
    /*verilator unroll_disable*/
    for (int load = 0; load < STREAMS; load++)
      for (int k = 0; k < (load == 0 ? 4 : 5); k++)
        schedule(number, 262 + 5 * load + k, fill_line(number, load, k), pc_of(44, load), pid, KIND_MISS);

    // Three buffers gain priority by advances, and a plain hit on the next line of a fourth changes nothing
    at = 340;
    /*verilator unroll_disable*/
    for (int load = 0; load < STREAMS; load++)
      for (int k = 0; k < fill_advances(number, load); k++) begin
        schedule(number, at, fill_line(number, load, fill_next(load) + k), pc_of(44, load), pid, KIND_MISS);
        at++;
      end
    schedule(number, 360, fill_line(number, (number + 3) % STREAMS, fill_next((number + 3) % STREAMS)), pc_of(46, 21),
             pid, KIND_HIT);
  endtask

  // Every buffer's four lines, by priority and then by number, as the model holds them
  task automatic issue_order(input int number, output logic [43:0] lines [$]);
    lpf_slice_model partition = model.slice[number];
    lines.delete();
    /*verilator unroll_disable*/
    for (int rank = 7; rank >= 0; rank--)
      for (int index = 0; index < STREAMS; index++)
        if (partition.buffer[index].valid && partition.buffer[index].rank == rank)
          for (int k = 0; k < depth_of_level(0); k++)
            lines.push_back(partition.buffer[index].expected +
                            44'(longint'(k) * longint'(partition.buffer[index].stride)));
  endtask

  task automatic check_issue_order(input logic [43:0] expected [SLICES][$]);
    int waited = 0;
    bit done   = 0;
    while (!done) begin
      @(core_done);
      done = 1;
      for (int number = 0; number < SLICES; number++)
        if (order_seen[number].size() < expected[number].size())
          done = 0;
      if (++waited > 2000) begin
        string counts = "";
        for (int number = 0; number < SLICES; number++)
          counts = {counts, $sformatf(" %0d of %0d", order_seen[number].size(), expected[number].size())};
        bench_fail({"the buffers did not issue all their lines after their quota opened:", counts});
      end
    end
    /*verilator unroll_disable*/
    for (int number = 0; number < SLICES; number++) begin
      if (order_seen[number].size() != expected[number].size())
        bench_fail($sformatf("slice %0d presented %0d requests after its quota opened, expected %0d", number,
                             order_seen[number].size(), expected[number].size()));
      foreach (expected[number][i])
        if (order_seen[number][i] !== expected[number][i])
          bench_fail($sformatf("slice %0d: request %0d after the quota opened is line %h, expected %h by priority",
                               number, i, order_seen[number][i], expected[number][i]));
    end
  endtask

  task automatic plan_victim(input int number, input longint first, input longint probes);
    logic [3:0] pid    = 4'(8 + number);
    int         reload = (number + 9) % STREAMS;
    longint     at     = probes;

    stream(number, pc_of(44, reload), pid, line_of(number, 111, 'h1000), 1, 4, first, 1, KIND_MISS);
    stream(number, pc_of(47, 22), pid, line_of(number, 111, 'h2000), 1, 4, first + 6, 1, KIND_MISS);
    /*verilator unroll_disable*/
    for (int load = 0; load < STREAMS; load++) begin
      schedule(number, at, fill_line(number, load, fill_next(load) + fill_advances(number, load)), pc_of(48, 30 + load),
               pid, KIND_MISS);
      at += 2;
    end
    schedule(number, at, line_of(number, 111, 'h1004), pc_of(48, 44), pid, KIND_MISS);
    schedule(number, at + 2, line_of(number, 111, 'h2004), pc_of(48, 45), pid, KIND_MISS);
  endtask

  task automatic inject_at(input longint at, input int pid);
    completion_t item;
    int          place = injected.size();
    item.pid = pid;
    item.due = at;
    for (int i = 0; i < injected.size(); i++)
      if (injected[i].due > at) begin
        place = i;
        break;
      end
    injected.insert(place, item);
  endtask

  // WATCHDOG AND START

  initial begin
    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    slice_valid   = '0;
    slice_data    = '0;
    req_ready     = 2'b11;
    cpl_valid     = '0;
    cpl_pid       = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    ring_id       = RING_ID;
    scan_en       = 1'b0;
    scan_in       = '0;

    core_edges           = 0;
    ring_edges           = 0;
    release_edge         = 1 << 30;

    // With the resets low from time 0 the synchronizers clear at the first edge, not at once: judge from edge 6
    reset_effective      = 6;
    ring_reset_effective = 6;
    ports_checked        = 0;
    ring_checked         = 0;
    rst_last             = 0;
    ring_rst_last        = 0;
    completion_latency   = 20;
    completion_spread    = 0;
    ready_mode           = 0;
    ready_forced         = 2'b11;
    takes_window_from    = -1;
    takes_window_to      = -1;
    takes_in_window      = 0;
    order_record         = 0;
    ring_serves          = 0;
    foreach (previous_valid[port]) begin
      previous_valid[port]    = 0;
      previous_data[port]     = '0;
      previous_source[port]   = -1;
      ready_stretch[port]     = 0;
      ready_state[port]       = 1;
      presents_per_port[port] = 0;
    end
    foreach (hold[pid]) begin
      hold[pid]          = 0;
      release_count[pid] = 0;
    end
    foreach (auto_hits[i]) begin
      auto_hits[i]   = 0;
      auto_misses[i] = 0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    #(0.01);
    ring = new();
    ring.ring_id = RING_ID;
    model = new(period_ns);
    model.reset_core(0);

    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "stride":       run_stride();
      "tags":         run_tags();
      "quota":        run_quota();
      "throttle":     run_throttle();
      "ring":         run_ring();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "backpressure": run_backpressure();
      "tagstress":    run_tagstress();
      "stream_break": run_stream_break();
      default:        bench_fail({"unknown test ", test});
    endcase
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20000.0);
    bench_fail("watchdog: the run took longer than 20 us");
  end

endmodule
