package lpf_model_pkg;

  // SIZES

  localparam int SLICES   = 8;
  localparam int STREAMS  = 14;
  localparam int PIDS     = 16;
  localparam int TAG_SETS = 512;

  // Reset and start-up, in edges counted from the first edge that samples the reset high
  localparam int RESET_EDGES      = 4;    // the domain leaves reset after this edge
  localparam int FIRST_ACCESS     = 262;  // first edge whose access is accepted
  localparam int LATENCY          = 9;    // access edge to the edge that presents its first request
  localparam int LEVEL_DELAY      = 17;   // boundary to the change of thr_level
  localparam int RING_DELAY       = 5;    // ring cycles from input to output
  localparam int TRANSFER_CYCLES  = 40;   // ring cycles for the core copy and status copies

  // CONFIGURATION AND STATUS REGISTERS

  localparam int REG_QUOTA            = 'h00;
  localparam int REG_ALLOC_THRESHOLD  = 'h10;
  localparam int REG_ACC_HIGH         = 'h11;
  localparam int REG_ACC_MID          = 'h12;
  localparam int REG_ACC_LOW          = 'h13;
  localparam int REG_MIN_ISSUED       = 'h14;
  localparam int REG_EPOCH_LOG2       = 'h15;
  localparam int REG_DRAIN            = 'h16;
  localparam int REG_ENABLE           = 'h17;
  localparam int REG_STAT_PID         = 'h18;
  localparam int REG_LAST_CONFIG      = 'h18;

  localparam int REG_QUOTA_DROPS      = 'h20;
  localparam int REG_COMPLETION_DROPS = 'h21;
  localparam int REG_UPDATE_DROPS     = 'h22;
  localparam int REG_LEVELS_LOW       = 'h23;
  localparam int REG_LEVELS_HIGH      = 'h24;
  localparam int REG_SNAP_ISSUED      = 'h25;
  localparam int REG_SNAP_USEFUL      = 'h26;
  localparam int REG_SNAP_USELESS     = 'h27;
  localparam int REG_IN_FLIGHT        = 'h28;

  function automatic logic [15:0] register_mask(input int number);
    if (number >= 0 && number <= 'h0f)
      return 16'h00ff;
    case (number)
      REG_ALLOC_THRESHOLD: return 16'h0007;
      REG_ACC_HIGH,
      REG_ACC_MID,
      REG_ACC_LOW:         return 16'h001f;
      REG_MIN_ISSUED:      return 16'hffff;
      REG_EPOCH_LOG2:      return 16'h001f;
      REG_DRAIN:           return 16'hffff;
      REG_ENABLE:          return 16'h0001;
      REG_STAT_PID:        return 16'h000f;
      default:             return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] register_default(input int number);
    if (number >= 0 && number <= 'h0f)
      return 16'd16;
    case (number)
      REG_ALLOC_THRESHOLD: return 16'd2;
      REG_ACC_HIGH:        return 16'd12;
      REG_ACC_MID:         return 16'd8;
      REG_ACC_LOW:         return 16'd4;
      REG_MIN_ISSUED:      return 16'd8;
      REG_EPOCH_LOG2:      return 16'd12;
      REG_DRAIN:           return 16'd1024;
      REG_ENABLE:          return 16'd1;
      default:             return 16'd0;
    endcase
  endfunction

  function automatic bit is_status_register(input int number);
    return number >= REG_QUOTA_DROPS && number <= REG_IN_FLIGHT;
  endfunction

  function automatic int depth_of_level(input int level);
    case (level)
      0:       return 4;
      1:       return 2;
      2:       return 1;
      default: return 0;
    endcase
  endfunction

  class lpf_config;
    logic [15:0] value [REG_LAST_CONFIG + 1];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      for (int number = 0; number <= REG_LAST_CONFIG; number++)
        value[number] = register_default(number);
    endfunction

    function void write(input int number, input logic [15:0] data);
      if (number >= 0 && number <= REG_LAST_CONFIG)
        value[number] = data & register_mask(number);
    endfunction

    function lpf_config copy();
      lpf_config twin = new();
      for (int number = 0; number <= REG_LAST_CONFIG; number++)
        twin.value[number] = value[number];
      return twin;
    endfunction

    function int quota(input int pid);            return int'(value[REG_QUOTA + pid][7:0]); endfunction
    function int alloc_threshold();               return int'(value[REG_ALLOC_THRESHOLD][2:0]); endfunction
    function int acc_high();                      return int'(value[REG_ACC_HIGH][4:0]); endfunction
    function int acc_mid();                       return int'(value[REG_ACC_MID][4:0]); endfunction
    function int acc_low();                       return int'(value[REG_ACC_LOW][4:0]); endfunction
    function int min_issued();                    return int'(value[REG_MIN_ISSUED]); endfunction
    function int drain();                         return int'(value[REG_DRAIN]); endfunction
    function bit enable();                        return value[REG_ENABLE][0]; endfunction
    function int stat_pid();                      return int'(value[REG_STAT_PID][3:0]); endfunction

    function int epoch_log2();
      int stored = int'(value[REG_EPOCH_LOG2][4:0]);
      if (stored < 6)
        return 6;
      if (stored > 20)
        return 20;
      return stored;
    endfunction
  endclass

  // ACCESSES AND TABLE ENTRIES

  typedef struct packed {
    logic [43:0] line;
    logic [13:0] pc;
    logic [3:0]  pid;
    logic        hit;
    logic        pf_hit;
  } access_t;

  typedef struct packed {
    logic        valid;
    logic [6:0]  tag;
    logic [43:0] last;
    logic [8:0]  stride;
    logic [2:0]  accuracy;
  } stride_entry_t;

  function automatic int signed_44(input logic [43:0] value);
    longint wide = longint'($signed(value));
    if (wide > 64'sd1000000000)
      return 1000000000;
    if (wide < -64'sd1000000000)
      return -1000000000;
    return int'(wide);
  endfunction

  // One access through stages 1 and 2: the table entry it leaves and whether its load passes
  function automatic void stride_update(input stride_entry_t old, input access_t access, input int threshold,
                                        output stride_entry_t updated, output bit pass);
    logic [43:0] delta;
    int          step;

    updated = old;
    if (!old.valid || old.tag != access.pc[13:7]) begin
      updated.valid    = 1'b1;
      updated.tag      = access.pc[13:7];
      updated.last     = access.line;
      updated.stride   = '0;
      updated.accuracy = '0;
    end else begin
      delta = access.line - old.last;
      step  = signed_44(delta);
      if (delta == '0) begin
        updated = old;
      end else if (step == int'($signed(old.stride))) begin
        if (old.accuracy != 3'd7)
          updated.accuracy = old.accuracy + 3'd1;
        updated.last = access.line;
      end else begin
        updated.stride   = (step >= -256 && step <= 255) ? 9'(step) : 9'd0;
        updated.accuracy = '0;
        updated.last     = access.line;
      end
    end
    pass = (int'(updated.accuracy) >= threshold) && (updated.stride != '0);
  endfunction

  function automatic int set_of(input logic [43:0] line);
    return int'(line[8:0] ^ line[17:9]);
  endfunction

  // STREAMS

  // One buffer from its allocation or reload to its next reload or replacement

  class lpf_stream;
    int          number;
    int          slice;
    int          buffer;
    logic [3:0]  pid;
    logic [43:0] start;
    int          stride;
    longint      start_edge;          // edge at which stage 3 wrote the buffer
    longint      end_edge;            // edge at which stage 3 reloaded or replaced it
    longint      advance_edge [$];    // edge of each advance, in order
    int          next_index;          // first line index not yet requested or explained
    longint      last_present;
    int          deferred [$];        // passed-over lines that may still come out of the other port
    longint      deferred_at [$];
    int          last_port_index [2];

    function new(int number, int slice, int buffer, logic [3:0] pid, logic [43:0] start, int stride, longint at);
      this.number       = number;
      this.slice        = slice;
      this.buffer       = buffer;
      this.pid          = pid;
      this.start        = start;
      this.stride       = stride;
      this.start_edge   = at;
      this.end_edge     = 64'h7fff_ffff_ffff_ffff;
      this.next_index   = 0;
      this.last_present = 0;
      this.last_port_index[0] = -1;
      this.last_port_index[1] = -1;
    endfunction

    function int deferred_slot(input int index);
      foreach (deferred[i])
        if (deferred[i] == index)
          return i;
      return -1;
    endfunction

    function logic [43:0] line_at(input int index);
      return start + 44'(longint'(index) * longint'(stride));
    endfunction

    function int index_of(input logic [43:0] line);
      longint difference = longint'($signed(line - start));
      if (stride == 0 || difference % stride != 0)
        return -1;
      if (difference / stride < 0 || difference / stride > 64'sd100000000)
        return -1;
      return int'(difference / stride);
    endfunction

    function int advances_by(input longint at);
      int count = 0;
      foreach (advance_edge[i])
        if (advance_edge[i] <= at)
          count++;
      return count;
    endfunction

    function int ahead_seen();
      int ahead = next_index - advance_edge.size();
      return ahead < 0 ? 0 : ahead;
    endfunction

    function bit active(input longint at);
      return at < end_edge;
    endfunction
  endclass

  typedef struct {
    bit          valid;
    logic [6:0]  index;
    logic [3:0]  pid;
    logic [43:0] expected;
    int          stride;
    int          rank;
    int          stream;
  } buffer_t;

  // Stage-3 effect that may make a buffer eligible for issue
  typedef struct {
    int  buffer;
    bit  fresh;          // allocation or reload
    int  ahead_before;   // lines seen ahead of expected before an advance
  } trigger_t;

  // Event for the spine's counts
  typedef struct {
    int     pid;
    int     kind;        // 0 issued, 1 useful, 2 useless
    longint low;         // cycle range in which the increment is counted
    longint high;
    bit     maybe;       // may not happen at all
  } contribution_t;

  localparam int KIND_ISSUED  = 0;
  localparam int KIND_USEFUL  = 1;
  localparam int KIND_USELESS = 2;

  // SLICE PARTITION

  class lpf_slice_model;
    int            number;
    stride_entry_t table_entry [128];
    buffer_t       buffer [STREAMS];
    bit            tag_valid [TAG_SETS][2];
    bit            tag_used  [TAG_SETS][2];
    bit            tag_doubt [TAG_SETS][2];   // used bit unknown after a possibly dropped update
    logic [3:0]    tag_pid   [TAG_SETS][2];
    logic [25:0]   tag_value [TAG_SETS][2];
    logic [43:0]   tag_line  [TAG_SETS][2];
    longint        evicted_at [longint];      // last eviction of each line
    bit            pointer [2];
    lpf_stream     streams [$];
    trigger_t      triggers [$];
    longint        last_present;
    longint        last_stream_end;
    longint        demand_edge [$];           // edges of accepted prefetched hits, oldest first
    real           demand_load;               // demand queue bound, drained at the slowest service
    longint        demand_load_edge;
    int            stream_count;

    function new(int number);
      this.number = number;
      clear(0);
    endfunction

    function void clear(input longint at);
      foreach (table_entry[i])
        table_entry[i] = '0;
      foreach (buffer[i]) begin
        buffer[i].valid    = 0;
        buffer[i].index    = '0;
        buffer[i].pid      = '0;
        buffer[i].expected = '0;
        buffer[i].stride   = 0;
        buffer[i].rank = 0;
        buffer[i].stream   = -1;
      end
      for (int set = 0; set < TAG_SETS; set++)
        for (int way = 0; way < 2; way++) begin
          tag_valid[set][way] = 0;
          tag_used[set][way]  = 0;
          tag_doubt[set][way] = 0;
          tag_pid[set][way]   = '0;
          tag_value[set][way] = '0;
          tag_line[set][way]  = '0;
        end
      evicted_at.delete();
      pointer[0] = 0;
      pointer[1] = 0;
      foreach (streams[i])
        if (streams[i].end_edge > at)
          streams[i].end_edge = at;
      streams.delete();
      triggers.delete();
      demand_edge.delete();
      demand_load      = 0.0;
      demand_load_edge = 0;
      last_present    = 0;
      last_stream_end = 0;
    endfunction

    // STAGES 1 TO 3

    function void start_stream(input int index, input logic [3:0] pid, input logic [43:0] start, input int stride,
                               input longint at);
      lpf_stream stream = new(stream_count, number, index, pid, start, stride, at);
      stream_count++;
      streams.push_back(stream);
      buffer[index].stream = streams.size() - 1;
    endfunction

    function void end_stream(input int index, input longint at);
      if (buffer[index].valid && buffer[index].stream >= 0) begin
        streams[buffer[index].stream].end_edge = at;
        last_stream_end = at;
      end
    endfunction

    function void access(input longint at, input access_t access, input int threshold);
      stride_entry_t updated;
      bit            pass;
      bit            miss;
      int            matched;
      int            holder;
      int            victim;
      longint        stage3 = at + 3;

      stride_update(table_entry[access.pc[6:0]], access, threshold, updated, pass);
      table_entry[access.pc[6:0]] = updated;

      miss = !access.hit && !access.pf_hit;
      if (access.pf_hit)
        demand_edge.push_back(at);
      if (!miss && !access.pf_hit)
        return;

      // Advance every buffer that expects the line
      matched = 0;
      for (int index = 0; index < STREAMS; index++) begin
        if (buffer[index].valid && buffer[index].expected == access.line) begin
          lpf_stream stream = streams[buffer[index].stream];
          trigger_t  trigger;
          trigger.buffer       = index;
          trigger.fresh        = 0;
          trigger.ahead_before = stream.ahead_seen();
          triggers.push_back(trigger);
          stream.advance_edge.push_back(stage3);
          buffer[index].expected = buffer[index].expected + 44'(longint'(buffer[index].stride));
          if (buffer[index].rank < 7)
            buffer[index].rank++;
          matched++;
        end
      end
      if (matched != 0 || !miss || !pass)
        return;

      // Reload the buffer of this load, else allocate one
      holder = -1;
      for (int index = 0; index < STREAMS; index++)
        if (holder < 0 && buffer[index].valid && buffer[index].index == access.pc[6:0])
          holder = index;
      if (holder >= 0) begin
        trigger_t trigger;
        end_stream(holder, stage3);
        buffer[holder].pid      = access.pid;
        buffer[holder].stride   = int'($signed(updated.stride));
        buffer[holder].expected = access.line + 44'(longint'(buffer[holder].stride));
        start_stream(holder, access.pid, buffer[holder].expected, buffer[holder].stride, stage3);
        trigger.buffer = holder;
        trigger.fresh  = 1;
        trigger.ahead_before = 0;
        triggers.push_back(trigger);
        return;
      end

      victim = -1;
      for (int index = 0; index < STREAMS; index++)
        if (victim < 0 && !buffer[index].valid)
          victim = index;
      if (victim < 0) begin
        victim = 0;
        for (int index = 1; index < STREAMS; index++)
          if (buffer[index].rank < buffer[victim].rank)
            victim = index;
      end
      for (int index = 0; index < STREAMS; index++)
        if (index != victim && buffer[index].valid && buffer[index].rank > 0)
          buffer[index].rank--;
      end_stream(victim, stage3);
      buffer[victim].valid    = 1;
      buffer[victim].index    = access.pc[6:0];
      buffer[victim].pid      = access.pid;
      buffer[victim].stride   = int'($signed(updated.stride));
      buffer[victim].expected = access.line + 44'(longint'(buffer[victim].stride));
      buffer[victim].rank = 4;
      start_stream(victim, access.pid, buffer[victim].expected, buffer[victim].stride, stage3);
      begin
        trigger_t trigger;
        trigger.buffer = victim;
        trigger.fresh  = 1;
        trigger.ahead_before = 0;
        triggers.push_back(trigger);
      end
    endfunction

    // TRACKING TAGS

    function int find_way(input logic [43:0] line);
      int set = set_of(line);
      for (int way = 0; way < 2; way++)
        if (tag_valid[set][way] && tag_value[set][way] == line[34:9])
          return way;
      return -1;
    endfunction

    function bit tracked(input logic [43:0] line);
      return find_way(line) >= 0;
    endfunction

    // Tracked now, or evicted after the given edge
    function bit tracked_since(input logic [43:0] line, input longint from_edge);
      longint key = longint'(line);
      if (tracked(line))
        return 1;
      return evicted_at.exists(key) && evicted_at[key] >= from_edge;
    endfunction

    // A candidate that was not found: write the victim way. Returns 1 with the PID when a useless line goes.
    function bit insert(input logic [43:0] line, input logic [3:0] pid, input longint at, output logic [3:0] evicted_pid,
                        output bit evicted_doubt);
      int set  = set_of(line);
      int half = set % 2;
      int way  = -1;
      bit useless = 0;

      evicted_pid   = '0;
      evicted_doubt = 0;
      for (int candidate = 0; candidate < 2; candidate++)
        if (way < 0 && !tag_valid[set][candidate])
          way = candidate;
      for (int candidate = 0; candidate < 2; candidate++)
        if (way < 0 && tag_used[set][candidate])
          way = candidate;
      if (way < 0) begin
        way = pointer[half];
        pointer[half] = !pointer[half];
      end
      if (tag_valid[set][way] && (!tag_used[set][way] || tag_doubt[set][way])) begin
        useless       = 1;
        evicted_pid   = tag_pid[set][way];
        evicted_doubt = tag_doubt[set][way];
      end
      if (tag_valid[set][way])
        evicted_at[longint'(tag_line[set][way])] = at;
      tag_line[set][way]  = line;
      tag_valid[set][way] = 1;
      tag_used[set][way]  = 0;
      tag_doubt[set][way] = 0;
      tag_pid[set][way]   = pid;
      tag_value[set][way] = line[34:9];
      return useless;
    endfunction

    // A demand update. Returns 1 with the PID when a useful event leaves.
    function bit demand_update(input logic [43:0] line, input bit doubtful, output logic [3:0] pid,
                               output bit event_doubt);
      int set = set_of(line);
      int way = find_way(line);
      pid         = '0;
      event_doubt = 0;
      if (way < 0)
        return 0;
      if (tag_used[set][way] && !tag_doubt[set][way])
        return 0;
      pid         = tag_pid[set][way];
      event_doubt = doubtful || tag_doubt[set][way];
      tag_used[set][way]  = 1;
      tag_doubt[set][way] = doubtful;
      return 1;
    endfunction

    // Updates take turns with candidates and wait for write-buffer room, so at worst one starts every fourth cycle.
    // Returns 1 when the 4-entry queue could be full for this update.
    function bit demand_may_drop(input longint at);
      demand_load -= real'(at - demand_load_edge) / 4.0;
      if (demand_load < 0.0)
        demand_load = 0.0;
      demand_load_edge = at;
      demand_load += 1.0;
      return demand_load > 4.0;
    endfunction

    function int recent_demands(input longint from_edge, input longint to_edge);
      int count = 0;
      foreach (demand_edge[i])
        if (demand_edge[i] >= from_edge && demand_edge[i] <= to_edge)
          count++;
      return count;
    endfunction

    function void forget_old_demands(input longint at);
      while (demand_edge.size() > 0 && demand_edge[0] < at - 64)
        void'(demand_edge.pop_front());
    endfunction
  endclass

  // SPINE COUNTS, EPOCHS AND LEVELS

  class lpf_count_model;
    contribution_t items [$];
    longint        boundary_base;     // edge number of the last cycle before epoch 1
    int            log2;
    bit            running;
    int            finalized;          // epochs whose levels are known
    bit [3:0]      level_set [PIDS];   // possible levels, one bit each
    // Level history: from this cycle on, the set applies
    longint        history_edge [PIDS][$];
    bit [3:0]      history_set  [PIDS][$];

    function new();
      reset(0, 12);
      running = 0;
    endfunction

    // B0 is the cycle before the spine's first cycle out of reset
    function void reset(input longint base, input int epoch_log2);
      items.delete();
      boundary_base = base;
      log2          = epoch_log2;
      running       = 1;
      finalized     = 0;
      for (int pid = 0; pid < PIDS; pid++) begin
        level_set[pid] = 4'b0001;
        history_edge[pid].delete();
        history_set[pid].delete();
        history_edge[pid].push_back(0);
        history_set[pid].push_back(4'b0001);
      end
    endfunction

    function longint boundary(input int epoch);
      return boundary_base + longint'(epoch) * (64'd1 << log2);
    endfunction

    function void add(input int pid, input int kind, input longint low, input longint high, input bit maybe);
      contribution_t item;
      item.pid   = pid;
      item.kind  = kind;
      item.low   = low;
      item.high  = high;
      item.maybe = maybe;
      items.push_back(item);
    endfunction

    // Range of a snapshot count: epoch k holds cycles B(k-1) to B(k)-1
    function void snapshot(input int epoch, input int pid, input int kind, output int low, output int high);
      longint first = boundary(epoch - 1);
      longint last  = boundary(epoch) - 1;
      low  = 0;
      high = 0;
      foreach (items[i]) begin
        if (items[i].pid != pid || items[i].kind != kind)
          continue;
        if (items[i].high < first || items[i].low > last)
          continue;
        high++;
        if (items[i].low >= first && items[i].high <= last && !items[i].maybe)
          low++;
      end
      if (high > 65535)
        high = 65535;
      if (low > 65535)
        low = 65535;
    endfunction

    function int next_level(input int level, input int issued, input int useful, input lpf_config settings);
      if (issued < settings.min_issued())
        return level > 0 ? level - 1 : 0;
      if (16 * useful >= settings.acc_high() * issued)
        return 0;
      if (16 * useful >= settings.acc_mid() * issued)
        return 1;
      if (16 * useful >= settings.acc_low() * issued)
        return 2;
      return 3;
    endfunction

    function void finalize(input int epoch, input lpf_config settings);
      int issued_low, issued_high, useful_low, useful_high;
      int issued_points [$];
      int useful_points [$];
      for (int pid = 0; pid < PIDS; pid++) begin
        bit [3:0] next = '0;
        snapshot(epoch, pid, KIND_ISSUED, issued_low, issued_high);
        snapshot(epoch, pid, KIND_USEFUL, useful_low, useful_high);
        issued_points.delete();
        useful_points.delete();
        issued_points.push_back(issued_low);
        issued_points.push_back(issued_high);
        if (settings.min_issued() - 1 >= issued_low && settings.min_issued() - 1 <= issued_high)
          issued_points.push_back(settings.min_issued() - 1);
        if (settings.min_issued() >= issued_low && settings.min_issued() <= issued_high)
          issued_points.push_back(settings.min_issued());
        useful_points.push_back(useful_low);
        useful_points.push_back(useful_high);
        for (int level = 0; level < 4; level++)
          if (level_set[pid][level])
            foreach (issued_points[i])
              foreach (useful_points[j])
                next[next_level(level, issued_points[i], useful_points[j], settings)] = 1'b1;
        level_set[pid] = next;
        history_edge[pid].push_back(boundary(epoch) + LEVEL_DELAY);
        history_set[pid].push_back(next);
      end
      finalized = epoch;
    endfunction

    // Possible levels between two cycles, with a margin around each change
    function bit [3:0] levels_between(input int pid, input longint from_edge, input longint to_edge);
      bit [3:0] result = '0;
      int       count  = history_edge[pid].size();
      longint   open_epoch_start = boundary(finalized + 1) + LEVEL_DELAY - 3;
      for (int i = 0; i < count; i++) begin
        longint begin_edge = history_edge[pid][i] - 3;
        longint end_edge   = (i + 1 < count) ? history_edge[pid][i + 1] + 4 : 64'h7fff_ffff_ffff_ffff;
        if (begin_edge <= to_edge && end_edge >= from_edge)
          result |= history_set[pid][i];
      end
      if (running && to_edge >= open_epoch_start)
        result = 4'b1111;
      return result;
    endfunction

    function int depth_max(input int pid, input longint from_edge, input longint to_edge);
      bit [3:0] levels = levels_between(pid, from_edge, to_edge);
      for (int level = 0; level < 4; level++)
        if (levels[level])
          return depth_of_level(level);
      return 0;
    endfunction

    // Returns -1 unless exactly one level is possible
    function int depth_known(input int pid, input longint from_edge, input longint to_edge);
      bit [3:0] levels = levels_between(pid, from_edge, to_edge);
      case (levels)
        4'b0001: return depth_of_level(0);
        4'b0010: return depth_of_level(1);
        4'b0100: return depth_of_level(2);
        4'b1000: return depth_of_level(3);
        default: return -1;
      endcase
    endfunction

    // Epoch whose snapshot stands through the whole window, else 0
    function int snapshot_epoch(input longint from_edge, input longint to_edge);
      for (int epoch = 1; epoch < 4096; epoch++) begin
        if (boundary(epoch) + 1 > to_edge)
          return 0;
        if (boundary(epoch) + 1 <= from_edge && boundary(epoch + 1) + 1 > to_edge)
          return epoch;
      end
      return 0;
    endfunction
  endclass

  // EXPECTED REQUESTS AT A FIXED EDGE

  class lpf_expectation;
    int          slice;
    logic [43:0] line;
    logic [3:0]  pid;
    longint      access_edge;
    longint      due;
    bit          fresh;
    bit          strict;       // no excuse is taken
    bit          done;
    bit          late;
    longint      seen;

    function new(int slice, logic [43:0] line, logic [3:0] pid, longint access_edge, longint due, bit fresh,
                 bit strict);
      this.slice       = slice;
      this.line        = line;
      this.pid         = pid;
      this.access_edge = access_edge;
      this.due         = due;
      this.fresh       = fresh;
      this.strict      = strict;
      this.done        = 0;
      this.late        = 0;
      this.seen        = -1;
    endfunction
  endclass

  // RING NODE

  class lpf_ring_model;
    lpf_config   registers;
    logic [3:0]  ring_id;
    bit          in_reset;
    bit          armed;
    longint      release_edge;          // ring edge 1 of the last release
    logic [7:0]  run_data [$];
    longint      run_edge [$];
    bit          out_valid [longint];
    logic [7:0]  out_data  [longint];
    int          out_capture [longint]; // 0 check, else read number plus one, symbol in out_part
    int          out_part [longint];
    // Results of served packets
    int          served_count;
    int          served_number [$];
    bit          served_write [$];
    logic [15:0] served_data [$];
    longint      served_edge [$];       // edge that sampled the idle after the packet
    longint      served_last [$];       // edge that sampled the last symbol
    bit          served_captured [$];
    int          served_parts [$];

    function new();
      registers = new();
      in_reset  = 1;
      armed     = 0;
      ring_id   = '0;
      served_count = 0;
    endfunction

    function void assert_reset(input longint at);
      longint gone [$];
      foreach (out_valid[key])
        if (key >= at)
          gone.push_back(key);
      foreach (gone[i]) begin
        out_valid.delete(gone[i]);
        out_data.delete(gone[i]);
        out_capture.delete(gone[i]);
        out_part.delete(gone[i]);
      end
      run_data.delete();
      run_edge.delete();
      registers.set_defaults();
      in_reset = 1;
      armed    = 0;
    endfunction

    function void release_reset(input longint first_edge);
      release_edge = first_edge;
      in_reset     = 0;
      armed        = 0;
    endfunction

    function bit running(input longint at);
      return !in_reset && at >= release_edge + RESET_EDGES;
    endfunction

    // Expected output after an edge: 1 when valid, with its data and whether it is a captured read value
    function bit expected(input longint at, output logic [7:0] data, output int capture, output int part);
      data    = '0;
      capture = 0;
      part    = 0;
      if (!out_valid.exists(at))
        return 0;
      data    = out_data[at];
      capture = out_capture[at];
      part    = out_part[at];
      return out_valid[at];
    endfunction

    function void retire(input longint at);
      if (out_valid.exists(at)) begin
        out_valid.delete(at);
        out_data.delete(at);
        out_capture.delete(at);
        out_part.delete(at);
      end
    endfunction

    function void capture(input int record, input int part, input logic [7:0] value);
      if (part == 2)
        served_data[record][15:8] = value;
      else
        served_data[record][7:0] = value;
      served_parts[record]++;
      if (served_parts[record] == 2)
        served_captured[record] = 1;
    endfunction

    // The input sampled at an edge; returns the record number of a packet served at this edge, else -1
    function int sample(input longint at, input bit valid, input logic [7:0] data);
      int record = -1;
      if (in_reset || at < release_edge + RESET_EDGES)
        return -1;
      if (!armed) begin
        if (!valid)
          armed = 1;
        return -1;
      end
      if (valid) begin
        run_data.push_back(data);
        run_edge.push_back(at);
        out_valid[at + RING_DELAY]   = 1;
        out_data[at + RING_DELAY]    = data;
        out_capture[at + RING_DELAY] = 0;
        out_part[at + RING_DELAY]    = 0;
        return -1;
      end
      if (run_data.size() == 4 && run_data[0][7:4] == ring_id && !run_data[0][2] && run_data[0][1:0] == 2'b00) begin
        int          number = int'(run_data[1]);
        bit          write  = run_data[0][3];
        logic [15:0] value  = {run_data[2], run_data[3]};
        record = served_count;
        served_count++;
        served_number.push_back(number);
        served_write.push_back(write);
        served_edge.push_back(at);
        served_last.push_back(run_edge[3]);
        served_parts.push_back(0);
        out_data[run_edge[0] + RING_DELAY] = run_data[0] | 8'h04;
        if (write) begin
          if (number <= REG_LAST_CONFIG)
            registers.write(number, value);
          served_data.push_back(value);
          served_captured.push_back(1);
        end else if (number <= REG_LAST_CONFIG) begin
          value = registers.value[number];
          out_data[run_edge[2] + RING_DELAY] = value[15:8];
          out_data[run_edge[3] + RING_DELAY] = value[7:0];
          served_data.push_back(value);
          served_captured.push_back(1);
        end else if (is_status_register(number)) begin
          out_capture[run_edge[2] + RING_DELAY] = record + 1;
          out_part[run_edge[2] + RING_DELAY]    = 2;
          out_capture[run_edge[3] + RING_DELAY] = record + 1;
          out_part[run_edge[3] + RING_DELAY]    = 3;
          served_data.push_back('0);
          served_captured.push_back(0);
        end else begin
          out_data[run_edge[2] + RING_DELAY] = 8'h00;
          out_data[run_edge[3] + RING_DELAY] = 8'h00;
          served_data.push_back('0);
          served_captured.push_back(1);
        end
      end
      run_data.delete();
      run_edge.delete();
      return record;
    endfunction
  endclass

  // ENGINE AND SCOREBOARD

  class lpf_model;
    lpf_slice_model slice [SLICES];
    lpf_count_model counts;
    string          failure;
    string          notes [$];
    real            period_ns;

    // Core domain time
    longint         now;               // edge being processed
    bit             core_reset;        // reset acts on the core domain
    longint         release_edge;      // edge 1 of the last release
    longint         drain_first_grant; // first cycle in which a grant may be made
    longint         drain_last_sample; // last edge whose completions are dropped

    // Configuration: the possible core copies and the edge after which only the last applies
    lpf_config      core_possible [$];
    longint         core_settled;

    // In flight, at the start of the cycle after each edge
    int             inflight [PIDS];
    int             inflight_spread [PIDS];
    int             inflight_low_history  [PIDS][1024];
    int             inflight_high_history [PIDS][1024];
    longint         full_seen [PIDS];
    int             completions_at [3][PIDS];  // sampled two edges back, one edge back, at this edge
    int             granted_at [PIDS];

    // Status the design must report
    int             completion_drops;
    int             quota_drops_sure;
    int             quota_drops_maybe;
    int             update_drops_maybe;

    // Ports
    bit             port_ready_history [2][$];
    int             last_granted;      // slice, or -1 when unknown
    longint         last_stall;
    longint         double_present [$];
    int             requests_seen;
    int             fixed_met;         // requests presented at their fixed edge
    int             fixed_excused;
    int             order_checks;
    int             gaps_found, gaps_skipped, gaps_dropped;

    // Expectations at fixed edges
    lpf_expectation expectations [$];
    bit             measure;           // record lateness instead of failing
    string          late_report;
    int             latency_worst;
    int             latency_count;
    bit             demand_doubt;      // prefetched hits may be dropped at a full demand queue

    function new(real period_ns);
      this.period_ns = period_ns;
      for (int number = 0; number < SLICES; number++)
        slice[number] = new(number);
      counts  = new();
      failure = "";
      begin
        lpf_config defaults = new();
        core_possible.push_back(defaults);
      end
      core_settled       = 0;
      core_reset         = 1;
      release_edge       = 0;
      now                = 0;
      drain_first_grant  = 0;
      drain_last_sample  = 0;
      completion_drops   = 0;
      quota_drops_sure   = 0;
      quota_drops_maybe  = 0;
      update_drops_maybe = 0;
      last_granted       = -1;
      last_stall         = -100000;
      measure            = 0;
      late_report        = "";
      latency_worst      = 0;
      latency_count      = 0;
      demand_doubt       = 0;
      requests_seen      = 0;
      fixed_met          = 0;
      fixed_excused      = 0;
      order_checks       = 0;
      gaps_found         = 0;
      gaps_skipped       = 0;
      gaps_dropped       = 0;
      for (int pid = 0; pid < PIDS; pid++) begin
        inflight[pid]        = 0;
        inflight_spread[pid] = 0;
        full_seen[pid]       = -100000;
        granted_at[pid]      = 0;
        completions_at[0][pid] = 0;
        completions_at[1][pid] = 0;
        completions_at[2][pid] = 0;
        for (int i = 0; i < 1024; i++) begin
          inflight_low_history[pid][i]  = 0;
          inflight_high_history[pid][i] = 0;
        end
      end
    endfunction

    function void fail(input string why);
      if (failure == "")
        failure = why;
    endfunction

    function longint relative(input longint at);
      return at - release_edge + 1;
    endfunction

    function longint absolute(input longint rel);
      return release_edge + rel - 1;
    endfunction

    // CONFIGURATION

    function lpf_config current();
      return core_possible[core_possible.size() - 1];
    endfunction

    function bit config_settled(input longint at);
      return core_possible.size() == 1 || at >= core_settled;
    endfunction

    function void settle(input longint at);
      while (core_possible.size() > 1 && at >= core_settled)
        void'(core_possible.pop_front());
    endfunction

    function void config_transfer(input lpf_config next, input longint settled);
      core_possible.push_back(next.copy());
      if (settled > core_settled)
        core_settled = settled;
    endfunction

    function int quota_max(input int pid);
      int best = 0;
      foreach (core_possible[i])
        if (core_possible[i].quota(pid) > best)
          best = core_possible[i].quota(pid);
      return best;
    endfunction

    function int quota_min(input int pid);
      int best = 1 << 30;
      foreach (core_possible[i])
        if (core_possible[i].quota(pid) < best)
          best = core_possible[i].quota(pid);
      return best;
    endfunction

    // CORE RESET

    // The domain's flops are reset at this edge
    function void reset_core(input longint at);
      core_reset = 1;
      for (int number = 0; number < SLICES; number++)
        slice[number].clear(at);
      for (int pid = 0; pid < PIDS; pid++) begin
        inflight[pid]        = 0;
        inflight_spread[pid] = 0;
        granted_at[pid]      = 0;
      end
      foreach (expectations[i])
        if (!expectations[i].done)
          fail($sformatf("a core reset came before the request for line %h, expected at edge %0d",
                         expectations[i].line, relative(expectations[i].due)));
      expectations.delete();
      begin
        lpf_config defaults = new();
        lpf_config ring     = current();
        core_possible.delete();
        core_possible.push_back(defaults);
        core_possible.push_back(ring);
        core_settled = 64'h7fff_ffff_ffff_ffff;
      end
      completion_drops   = 0;
      quota_drops_sure   = 0;
      quota_drops_maybe  = 0;
      update_drops_maybe = 0;
      last_granted       = -1;
    endfunction

    // Edge 1 is the first edge that samples rst_n high; settled is when the core copy equals the ring's
    function void release_core(input longint first, input longint settled);
      lpf_config ring;
      release_edge = first;
      core_reset   = 0;
      core_settled = settled;
      ring = current();
      drain_first_grant = absolute(RESET_EDGES + ring.drain());
      drain_last_sample = absolute(RESET_EDGES + ring.drain());
      if (settled >= drain_first_grant && ring.drain() != register_default(REG_DRAIN))
        fail("bench: the drain window ends before the core copy settles");
      if (settled >= absolute(3 + (1 << ring.epoch_log2())) && ring.epoch_log2() != 12)
        fail("bench: the first epoch ends before the core copy settles");
      counts.reset(absolute(3), ring.epoch_log2());
    endfunction

    function bit accepting(input longint at);
      return !core_reset && relative(at) >= FIRST_ACCESS;
    endfunction

    // ACCESSES

    function void access(input longint at, input int number, input access_t access);
      lpf_slice_model partition = slice[number];
      lpf_config      settled_config;
      trigger_t       triggers [$];

      if (!accepting(at))
        return;
      if (!config_settled(at) && transfer_matters(number, access, at))
        fail($sformatf("bench: slice %0d access at edge %0d during a configuration transfer", number, relative(at)));
      settled_config = current();
      if (!settled_config.enable())
        return;

      // Expectations lose their fixed edge when a demand update may take the lookup slot
      if (access.pf_hit)
        foreach (expectations[i])
          if (!expectations[i].done && expectations[i].slice == number &&
              at > expectations[i].access_edge && at <= expectations[i].access_edge + 2 && !expectations[i].strict)
            expectations[i].done = 1;

      partition.access(at, access, settled_config.alloc_threshold());

      // Demand update
      if (access.pf_hit) begin
        logic [3:0] owner;
        bit         doubt_event;
        bit         doubt = partition.demand_may_drop(at) || demand_doubt;
        if (doubt)
          update_drops_maybe++;
        if (partition.demand_update(access.line, doubt, owner, doubt_event))
          counts.add(int'(owner), KIND_USEFUL, at + 5, at + 45 + (doubt ? 400 : 0), doubt_event);
        partition.forget_old_demands(at);
      end

      // Fixed-edge requests in a quiet partition, when one buffer alone becomes eligible
      triggers = partition.triggers;
      partition.triggers.delete();
      if (triggers.size() == 1)
        consider_trigger(at, number, triggers[0], access);
    endfunction

    // An access whose handling differs between the possible core copies
    function bit transfer_matters(input int number, input access_t access, input longint at);
      lpf_slice_model partition = slice[number];
      stride_entry_t  updated;
      bit             pass;
      bit             pass_first;
      bit             matched = 0;
      foreach (core_possible[i])
        if (core_possible[i].enable() != current().enable())
          return 1;
      if (access.hit || access.pf_hit)
        return 0;
      foreach (partition.buffer[index])
        if (partition.buffer[index].valid && partition.buffer[index].expected == access.line)
          matched = 1;
      if (matched)
        return 0;
      foreach (core_possible[i]) begin
        stride_update(partition.table_entry[access.pc[6:0]], access, core_possible[i].alloc_threshold(), updated,
                      pass);
        if (i == 0)
          pass_first = pass;
        else if (pass != pass_first)
          return 1;
      end
      return 0;
    endfunction

    function void consider_trigger(input longint at, input int number, input trigger_t trigger, input access_t access);
      lpf_slice_model partition = slice[number];
      buffer_t        target    = partition.buffer[trigger.buffer];
      lpf_stream      stream    = partition.streams[target.stream];
      longint         stage3    = at + 3;
      int             depth     = counts.depth_known(int'(target.pid), stage3 - 4, stage3 + 8);
      int             index;
      lpf_expectation expectation;

      if (depth <= 0 || access.pf_hit)
        return;
      if (!trigger.fresh && trigger.ahead_before != depth)
        return;
      if (stage3 + 4 < drain_first_grant)
        return;
      if (!config_settled(at) || !current().enable())
        return;
      if (partition.last_present > stage3 - 2)
        return;
      if (partition.recent_demands(at - 40, at) != 0)
        return;
      if (inflight[target.pid] + inflight_spread[target.pid] + 3 >= quota_min(int'(target.pid)))
        return;
      if (!partition_quiet(partition, stream, stage3))
        return;

      index = stream.next_index > stream.advance_edge.size() ? stream.next_index : stream.advance_edge.size();
      expectation = new(number, stream.line_at(index), target.pid, at, at + LATENCY, trigger.fresh, 0);
      expectations.push_back(expectation);
    endfunction

    // No other stream of the partition can be eligible or have a candidate on its way
    function bit partition_quiet(input lpf_slice_model partition, input lpf_stream except, input longint stage3);
      foreach (partition.streams[i]) begin
        lpf_stream other = partition.streams[i];
        int        depth;
        if (other == except)
          continue;
        depth = counts.depth_max(int'(other.pid), stage3 - 60, stage3 + 8);
        if (other.active(stage3 + 1)) begin
          if (other.ahead_seen() < depth)
            return 0;
        end else if (other.end_edge > stage3 - 100) begin
          if (other.next_index < other.advances_by(other.end_edge) + depth)
            return 0;
        end
      end
      return 1;
    endfunction

    // Expect a request at an exact edge, whatever else happens
    function void expect_at(input int number, input logic [43:0] line, input logic [3:0] pid, input longint due);
      lpf_expectation expectation = new(number, line, pid, due - LATENCY, due, 0, 1);
      expectations.push_back(expectation);
    endfunction

    // REQUESTS

    function bit port_exact(input int port, input longint at, input int span);
      int size = port_ready_history[port].size();
      if (size < span + 1)
        return 0;
      for (int back = 0; back <= span; back++)
        if (!port_ready_history[port][size - 1 - back])
          return 0;
      return 1;
    endfunction

    function void note_ready(input bit ready0, input bit ready1, input longint at);
      port_ready_history[0].push_back(ready0);
      port_ready_history[1].push_back(ready1);
      if (port_ready_history[0].size() > 64) begin
        void'(port_ready_history[0].pop_front());
        void'(port_ready_history[1].pop_front());
      end
      if (!ready0 || !ready1)
        last_stall = at;
    endfunction

    // Requests newly presented at this edge, at most one per port
    function void present(input longint at, input bit valid [2], input logic [47:0] data [2], output int source [2]);
      int  stream_slice [2];
      bit  exact [2];
      source[0] = -1;
      source[1] = -1;
      for (int port = 0; port < 2; port++) begin
        exact[port] = port_exact(port, at, 3);
        stream_slice[port] = -1;
        if (valid[port])
          stream_slice[port] = request(at, port, data[port], exact[port]);
        source[port] = stream_slice[port];
      end
      if (valid[0] && valid[1])
        double_present.push_back(at);
      while (double_present.size() > 0 && double_present[0] < at - 16)
        void'(double_present.pop_front());

      // Grant order
      if (exact[0] && exact[1] && !core_reset) begin
        if (valid[0] && valid[1] && stream_slice[0] >= 0 && stream_slice[1] >= 0) begin
          if (stream_slice[0] == stream_slice[1])
            fail($sformatf("slice %0d was granted twice in the cycle before edge %0d", stream_slice[0],
                           relative(at) - 1));
          if (last_granted >= 0) begin
            int distance0 = (stream_slice[0] - last_granted - 1 + 2 * SLICES) % SLICES;
            int distance1 = (stream_slice[1] - last_granted - 1 + 2 * SLICES) % SLICES;
            order_checks++;
            if (distance0 > distance1)
              fail($sformatf("grant order in the cycle before edge %0d: slice %0d on port 0 comes after slice %0d on port 1 when %0d was granted last",
                             relative(at) - 2, stream_slice[0], stream_slice[1], last_granted));
          end
          last_granted = stream_slice[1];
        end else if (valid[1] && !valid[0]) begin
          fail($sformatf("a lone grant went to port 1 with port 0 free, presented at edge %0d", relative(at)));
        end else if (valid[0] && stream_slice[0] >= 0) begin
          last_granted = stream_slice[0];
        end
      end else if (valid[0] || valid[1]) begin
        last_granted = -1;
      end
    endfunction

    // Matches one request against the streams; returns its slice
    function int request(input longint at, input int port, input logic [47:0] data, input bit exact);
      logic [43:0] line = data[47:4];
      logic [3:0]  pid  = data[3:0];
      lpf_stream   best;
      int          best_index = 0;
      int          best_gap   = 1 << 30;
      int          slack;
      string       beyond = "";
      longint      grant_low, grant_high;
      bit          immediate;

      requests_seen++;
      if (core_reset) begin
        fail($sformatf("request %h presented during a core reset", data));
        return -1;
      end
      if (at < drain_first_grant + 2)
        fail($sformatf("request %h presented at edge %0d, inside the drain window", data, relative(at)));
      best = null;
      for (int number = 0; number < SLICES; number++) begin
        foreach (slice[number].streams[i]) begin
          lpf_stream stream = slice[number].streams[i];
          int        index;
          int        bound;
          if (stream.pid != pid || stream.start_edge + 6 > at)
            continue;
          index = stream.index_of(line);
          if (index < 0)
            continue;
          if (index < stream.next_index) begin
            if (stream.deferred_slot(index) >= 0 && best_gap > -1) begin
              best       = stream;
              best_index = index;
              best_gap   = -1;
            end
            continue;
          end
          bound = stream.advances_by(at - 6) + counts.depth_max(int'(pid), at - slack_of(at), at - 5) - 1;
          if (index > bound) begin
            beyond = $sformatf(" (slice %0d stream %0d has it at index %0d, beyond its depth bound %0d)", number,
                               stream.number, index, bound);
            continue;
          end
          if (index - stream.next_index < best_gap) begin
            best       = stream;
            best_index = index;
            best_gap   = index - stream.next_index;
          end
        end
      end
      if (best == null) begin
        fail($sformatf("unexpected request %h (line %h, PID %0d) on port %0d at edge %0d%s", data, line, pid, port,
                       relative(at), beyond));
        return -1;
      end
      if (best_index <= best.last_port_index[port])
        fail($sformatf("port %0d presented line %h of slice %0d after a later line of the same load", port, line,
                       best.slice));
      best.last_port_index[port] = best_index;

      // Lines the stream passed over, judged once no older request can still come out of the other port
      if (best_gap < 0) begin
        int slot = best.deferred_slot(best_index);
        best.deferred.delete(slot);
        best.deferred_at.delete(slot);
      end else begin
        for (int index = best.next_index; index < best_index; index++)
          if (at - last_stall <= 4) begin
            best.deferred.push_back(index);
            best.deferred_at.push_back(at);
          end else
            explain_gap(best, index, at, 1);
        best.next_index = best_index + 1;
      end
      best.last_present = at;

      // Tag filter and the victim's event
      begin
        lpf_slice_model partition = slice[best.slice];
        logic [3:0]     evicted_pid;
        bit             evicted_doubt;
        if (partition.tracked(line))
          fail($sformatf("line %h of slice %0d requested at edge %0d while it is still tracked", line, best.slice,
                         relative(at)));
        slack     = slack_of(at);
        immediate = exact && port_exact(0, at, 8) && port_exact(1, at, 8) && partition.last_present < at - 8 &&
                    (double_present.size() == 0 || double_present[double_present.size() - 1] < at - 8) &&
                    at >= drain_first_grant + 10;
        grant_high = at - 2;
        grant_low  = exact ? at - 2 : at - slack;
        if (partition.insert(line, pid, at, evicted_pid, evicted_doubt))
          counts.add(int'(evicted_pid), KIND_USELESS, immediate ? at - 2 : at - slack, at - 2, evicted_doubt);
        counts.add(int'(pid), KIND_ISSUED, grant_low, grant_high, 0);
        partition.last_present = at;
      end

      // Grant into the in-flight count of the cycle two edges back
      granted_at[pid]++;
      if (!exact)
        inflight_spread[pid] = 4;

      // Fixed-edge expectations
      foreach (expectations[i]) begin
        lpf_expectation expectation = expectations[i];
        if (expectation.done || expectation.slice != best.slice || expectation.line != line ||
            expectation.pid != pid)
          continue;
        if (at < expectation.due)
          fail($sformatf("line %h of slice %0d presented at edge %0d, before edge %0d", line, best.slice, relative(at),
                         relative(expectation.due)));
        expectation.done = 1;
        expectation.seen = at;
        if (at == expectation.due)
          fixed_met++;
        if ((expectation.fresh || measure) && !expectation.strict) begin
          int latency = int'(at - expectation.access_edge);
          if (!expectation.late || measure) begin
            if (latency > latency_worst)
              latency_worst = latency;
            latency_count++;
          end
        end
      end
      return best.slice;
    endfunction

    function int slack_of(input longint at);
      return (at - last_stall < 400) ? 400 : 60;
    endfunction

    function void resolve_deferred(input longint at, input bit all);
      if (!all && at - last_stall <= 4)
        return;
      for (int number = 0; number < SLICES; number++)
        foreach (slice[number].streams[i]) begin
          lpf_stream stream = slice[number].streams[i];
          while (stream.deferred.size() > 0) begin
            int     index = stream.deferred.pop_front();
            longint seen  = stream.deferred_at.pop_front();
            explain_gap(stream, index, seen, 1);
          end
        end
    endfunction

    // A line that a stream never presented: found in the tags, passed over by the demand, or dropped at the quota
    function void explain_gap(input lpf_stream stream, input int index, input longint at, input bit skip_allowed);
      lpf_slice_model partition = slice[stream.slice];
      logic [43:0]    line      = stream.line_at(index);
      bit             skipped;
      bit             full;
      longint         eligible_from;
      logic [3:0]     evicted_pid;
      bit             evicted_doubt;

      eligible_from = stream.start_edge;
      if (index >= 4 && stream.advance_edge.size() > index - 4)
        eligible_from = stream.advance_edge[index - 4];
      if (partition.tracked_since(line, eligible_from)) begin
        gaps_found++;
        return;
      end
      skipped = skip_allowed && stream.advance_edge.size() > index && stream.advance_edge[index] <= at - 6;
      full = full_seen[stream.pid] >= eligible_from - 4;
      if (skipped && !full) begin
        gaps_skipped++;
        return;
      end
      if (full && !skipped) begin
        gaps_dropped++;
        quota_drops_sure++;
        if (partition.insert(line, stream.pid, at, evicted_pid, evicted_doubt))
          counts.add(int'(evicted_pid), KIND_USELESS, eligible_from, at, evicted_doubt);
        return;
      end
      if (full && skipped) begin
        gaps_dropped++;
        quota_drops_maybe++;
        return;
      end
      fail($sformatf("line %h of slice %0d (stream %0d, PID %0d, index %0d) was lost: not tracked, not passed by the demand, PID not at its quota (edge %0d)",
                     line, stream.slice, stream.number, stream.pid, index, relative(at)));
    endfunction

    // COMPLETIONS

    function void completion(input longint at, input int pid);
      if (core_reset || relative(at) <= RESET_EDGES)
        return;
      if (at <= drain_last_sample) begin
        completion_drops++;
        return;
      end
      completions_at[2][pid]++;
    endfunction

    // EVERY EDGE, after the ports, completions and accesses of that edge

    function void tick(input longint at);
      now = at;
      settle(at);

      // In flight at the start of the cycle after edge at-1
      for (int pid = 0; pid < PIDS; pid++) begin
        // Completions are registered at the port and applied one edge after the edge that samples them
        int value = inflight[pid] + granted_at[pid] - completions_at[0][pid];
        int slot  = int'((at - 1) % 1024);
        if (value < 0)
          value = 0;
        inflight[pid] = value;
        completions_at[0][pid] = completions_at[1][pid];
        completions_at[1][pid] = completions_at[2][pid];
        completions_at[2][pid] = 0;
        if (inflight_spread[pid] > 0 && at - last_stall > 12)
          inflight_spread[pid] = 0;
        inflight_low_history[pid][slot]  = value;
        inflight_high_history[pid][slot] = value + inflight_spread[pid];
        // A lowered quota can leave more in flight; only a grant may not pass the quota
        if (!core_reset && granted_at[pid] > 0 && value > quota_max(pid))
          fail($sformatf("PID %0d has %0d requests in flight after a grant in the cycle before edge %0d, quota %0d",
                         pid, value, relative(at) - 1, quota_max(pid)));
        if (value + inflight_spread[pid] >= quota_min(pid))
          full_seen[pid] = at;
        granted_at[pid] = 0;
      end

      resolve_deferred(at, 0);

      // Expectations due now
      foreach (expectations[i]) begin
        lpf_expectation expectation = expectations[i];
        string          why;
        if (expectation.done || expectation.late || expectation.due != at)
          continue;
        if (!expectation.strict && excused(expectation)) begin
          expectation.done = 1;
          fixed_excused++;
          continue;
        end
        why = $sformatf("slice %0d: request for line %h (PID %0d) expected at edge %0d, not presented",
                        expectation.slice, expectation.line, expectation.pid, relative(at));
        if (measure && !expectation.strict) begin
          expectation.late = 1;
          if (late_report == "")
            late_report = why;
        end else
          fail(why);
      end
      while (expectations.size() > 0 && expectations[0].done)
        void'(expectations.pop_front());

      // Levels of an epoch once its last counts are in
      if (counts.running && !core_reset)
        while (counts.boundary(counts.finalized + 1) + 64 <= at)
          counts.finalize(counts.finalized + 1, current());
    endfunction

    function bit excused(input lpf_expectation expectation);
      if (expectation.due - last_stall < 12)
        return 1;
      foreach (double_present[i])
        if (double_present[i] == expectation.due)
          return 1;
      if (full_seen[expectation.pid] > expectation.access_edge - 4)
        return 1;
      return 0;
    endfunction

    // Range of the in-flight count of a PID over a window of cycles
    function void inflight_range(input int pid, input longint from_edge, input longint to_edge, output int low,
                                 output int high);
      low  = 1 << 30;
      high = 0;
      for (longint at = from_edge; at <= to_edge; at++) begin
        int slot = int'(at % 1024);
        if (at < now - 1000 || at > now - 1)
          continue;
        if (inflight_low_history[pid][slot] < low)
          low = inflight_low_history[pid][slot];
        if (inflight_high_history[pid][slot] > high)
          high = inflight_high_history[pid][slot];
      end
    endfunction

    // END OF A RUN

    // Every active stream has issued up to its depth
    function void close_streams(input longint at);
      resolve_deferred(at, 1);
      for (int number = 0; number < SLICES; number++)
        foreach (slice[number].streams[i]) begin
          lpf_stream stream = slice[number].streams[i];
          int        depth;
          int        last;
          if (!stream.active(at))
            continue;
          depth = counts.depth_known(int'(stream.pid), at - 200, at);
          if (depth < 0) begin
            notes.push_back($sformatf("stream %0d of slice %0d not closed: its level is not known", stream.number,
                                      number));
            continue;
          end
          last = stream.advance_edge.size() + depth - 1;
          for (int index = stream.next_index; index <= last; index++)
            explain_gap(stream, index, at, 0);
          if (stream.next_index < last + 1)
            stream.next_index = last + 1;
        end
      foreach (expectations[i])
        if (!expectations[i].done && !measure)
          fail($sformatf("slice %0d: request for line %h never presented", expectations[i].slice, expectations[i].line));
    endfunction
  endclass

endpackage
