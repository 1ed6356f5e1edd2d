package osudm_bench_pkg;

  localparam int PARTITIONS = 8;
  localparam int CONNECTIONS = 512;
  localparam int WORD_BYTES = 24;
  localparam int ROWS = 4;
  localparam int COLUMNS = 3824;
  localparam int ODU_BYTES = ROWS * COLUMNS;
  localparam int OVERHEAD_COLUMNS = 16;
  localparam int FRAME_BYTES = 192;
  localparam int HEADER_BYTES = 8;
  localparam int PAYLOAD_BYTES = 184;
  localparam int HUNT_STEP = 25;
  localparam int FAILURE_LIMIT = 8;
  localparam int LATENCY_LIMIT = 13;
  localparam int CLEAR_CYCLES = 256;
  localparam int HUNT_CHECKS_LIMIT = 192;
  localparam int HUNT_BYTES_LIMIT = 4800;

  // a row whose single-bit neighbours in both banks no run uses otherwise
  localparam int ADDRESS_BASE_ROW = 118;

  // a top pin driven in cycle a reaches partition k's pin in cycle a + 3 + k
  localparam int RESET_STAGES = 3;

  // minimum reset lengths, in core cycles and in control cycles
  localparam int CORE_RESET_MIN = 32;
  localparam int CTRL_RESET_MIN = 16;

  // the block's pipeline depth is free, so these bound the cycles between
  // a modelled event and its effect at a register or pin
  localparam int EVENT_DELAY = 24;
  localparam int TAG_DELAY = 12;
  localparam int STATUS_DELAY = 24;
  localparam int ALARM_DELAY = 48;

  localparam int STREAM_SIZE = 32768;
  localparam int STREAM_MASK = STREAM_SIZE - 1;
  localparam int HISTORY_SIZE = 65536;
  localparam int HISTORY_MASK = HISTORY_SIZE - 1;

  localparam int HUNT = 0;
  localparam int PRESYNC = 1;
  localparam int SYNC = 2;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;

  localparam logic [31:0] ID_VALUE = 32'h05D0_0100;

  localparam int STATUS = 'h000;
  localparam int CRC_ERRORS = 'h001;
  localparam int DROPPED = 'h002;
  localparam int SYNC_LOSSES = 'h003;
  localparam int TAG_ERRORS = 'h004;
  localparam int CONFIG_BASE = 'h400;
  localparam int STATE_BASE = 'h800;
  localparam int COUNT_BASE = 'hC00;

  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int UNKNOWN = -1;

  longint now = 0;
  string test_name = "";
  bit failed = 0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, now);

    // stop here with an error status, because after $finish the caller would run on with the state that failed
    $fatal(1, "bench failed");
  endfunction

  function automatic logic [15:0] crc16(logic [47:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int index = 47; index >= 0; index--) begin
      logic feedback;
      feedback = crc[15] ^ body[index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic sof_of(int row, int col);
    longint start;
    start = row * COLUMNS + col;
    return start == 0 || start + WORD_BYTES - 1 >= ODU_BYTES;
  endfunction

  function automatic int lane_column(int col, int lane);
    int column;
    column = col + lane;
    if (column >= COLUMNS)
      column -= COLUMNS;
    return column;
  endfunction

  // advance by one word, with the carry into the next row and frame
  function automatic void advance(input int row, input int col, output int next_row, output int next_col);
    longint index;
    index = (longint'(row) * COLUMNS + col + WORD_BYTES) % ODU_BYTES;
    next_row = int'(index / COLUMNS);
    next_col = int'(index % COLUMNS);
  endfunction

  function automatic logic [1:0] sequence_flags(logic [15:0] received, logic [15:0] expected);
    logic [15:0] distance;
    distance = received - expected;
    if (distance == 0)
      return 2'b00;
    if (distance < 16'd32768)
      return 2'b01;
    return 2'b10;
  endfunction

  function automatic string hex24(logic [191:0] data);
    return $sformatf("%048h", data);
  endfunction

  // timelines of a level that the block shows some cycles later

  class level_timeline;
    longint times[$];
    int values[$];

    function new(int value);
      times.push_back(0);
      values.push_back(value);
    endfunction

    function void set(longint time_point, int value);
      while (times.size() > 1 && times[times.size() - 1] > time_point) begin
        void'(times.pop_back());
        void'(values.pop_back());
      end
      if (times[times.size() - 1] == time_point) begin
        values[values.size() - 1] = value;
        return;
      end
      if (values[values.size() - 1] == value)
        return;
      times.push_back(time_point);
      values.push_back(value);
    endfunction

    // rewrite [first, last] as unknown and the level after it, keeping later changes
    function void rewrite(longint first, longint last, int after);
      longint kept_times[$];
      int kept_values[$];
      int earlier;
      earlier = at(first - 1);
      for (int index = 0; index < times.size(); index++)
        if (times[index] > last + 1) begin
          kept_times.push_back(times[index]);
          kept_values.push_back(values[index]);
        end
      while (times.size() > 1 && times[times.size() - 1] >= first) begin
        void'(times.pop_back());
        void'(values.pop_back());
      end
      if (times[times.size() - 1] >= first) begin
        times[times.size() - 1] = first;
        values[values.size() - 1] = UNKNOWN;
      end else begin
        times.push_back(first);
        values.push_back(UNKNOWN);
      end
      times.push_back(last + 1);
      values.push_back(after);
      foreach (kept_times[index]) begin
        times.push_back(kept_times[index]);
        values.push_back(kept_values[index]);
      end
    endfunction

    function int at(longint time_point);
      int value;
      value = values[0];
      foreach (times[index])
        if (times[index] <= time_point)
          value = values[index];
      return value;
    endfunction

    // some time in [first, last] may show value
    function bit may_be(longint first, longint last, int value);
      int current;
      current = at(first);
      if (current == value || current == UNKNOWN)
        return 1;
      foreach (times[index])
        if (times[index] > first && times[index] <= last)
          if (values[index] == value || values[index] == UNKNOWN)
            return 1;
      return 0;
    endfunction

    // every time in [first, last] shows value
    function bit always_is(longint first, longint last, int value);
      if (at(first) != value)
        return 0;
      foreach (times[index])
        if (times[index] > first && times[index] <= last && values[index] != value)
          return 0;
      return 1;
    endfunction

    // some point in [first, last] ends a run of value at least length cycles long
    function bit holds_for(longint first, longint last, int length, int value);
      for (int index = 0; index < times.size(); index++)
        if (values[index] == value) begin
          longint run_first;
          longint run_last;
          run_first = index == 0 ? -FOREVER : times[index];
          run_last = index + 1 < times.size() ? times[index + 1] - 1 : FOREVER;
          if ((run_first + length > first ? run_first + length : first) <= (run_last < last ? run_last : last))
            return 1;
        end
      return 0;
    endfunction

    function void prune(longint limit);
      while (times.size() > 2 && times[1] < limit) begin
        void'(times.pop_front());
        void'(values.pop_front());
        times[0] = 0;
      end
    endfunction
  endclass

  // one connection's table rows in one possible world

  class table_world;
    logic [31:0] config_row;
    logic [33:0] state_row;
    logic [31:0] frames;
    logic [31:0] seq_errors;

    function new();
      config_row = 0;
      state_row = 0;
      frames = 0;
      seq_errors = 0;
    endfunction

    function table_world copy();
      table_world result;
      result = new();
      result.config_row = config_row;
      result.state_row = state_row;
      result.frames = frames;
      result.seq_errors = seq_errors;
      return result;
    endfunction

    function bit same(table_world other);
      return config_row == other.config_row && state_row == other.state_row
          && frames == other.frames && seq_errors == other.seq_errors;
    endfunction

    function string show();
      return $sformatf("config %08h state %09h frames %0d seq_errors %0d", config_row, state_row, frames, seq_errors);
    endfunction
  endclass

  localparam int EVENT_FRAME = 0;
  localparam int EVENT_CONFIG_WRITE = 1;
  localparam int EVENT_STATE_WRITE = 2;
  localparam int EVENT_CONFIG_READ = 3;
  localparam int EVENT_STATE_READ = 4;
  localparam int EVENT_COUNT_READ = 5;

  typedef class row_event;

  class expected_frame;
    row_event frame_event;
    longint start;
    int label;
    int sequence_number;
    longint header_cycle;
    longint payload_cycle;
    bit payload_known;
    longint deadline;
    int latency;
    bit resolved;
    bit delivered;
    longint output_cycle;
    logic [15:0] conn;
    logic [1:0] error;
    int words_seen;
    bit processed;
    bit cut;
    bit stranded;
  endclass

  class row_event;
    int kind;
    int row;
    longint first;
    longint last;
    bit closed;
    bit optional;
    bit observed;
    logic [31:0] data;
    logic [31:0] value;
    expected_frame frame;
    bit processed;
    longint held_values[$];

    function string show();
      string name;

      // no ?: on the frame here, because Verilator 5.046 evaluates it for every kind and a host event has no frame
      case (kind)
        EVENT_FRAME: name = $sformatf("frame seq %0d delivered %0d conn %04h error %0d", frame.sequence_number,
                                      frame.delivered, frame.conn, frame.error);
        EVENT_CONFIG_WRITE: name = $sformatf("config write %08h", data);
        EVENT_STATE_WRITE: name = $sformatf("state write %08h", data);
        EVENT_CONFIG_READ: name = $sformatf("config read %08h", value);
        EVENT_STATE_READ: name = $sformatf("state read %08h", value);
        default: name = $sformatf("count read %0d", value);
      endcase
      return $sformatf("%s [%0d, %0d]%s", name, first, closed ? last : -1, optional ? " optional" : "");
    endfunction
  endclass

  class row_track;
    int row;
    table_world worlds[$];
    row_event events[$];

    function new(int row_index);
      table_world zero;
      row = row_index;
      zero = new();
      worlds.push_back(zero);
    endfunction
  endclass

  // a counter register cleared by a read, as a list of event times

  class event_counter;
    string name;
    int delay;
    longint times[$];
    bit after_cut;
    longint cut_first;
    longint cut_last;

    function new(string counter_name, int counter_delay);
      name = counter_name;
      delay = counter_delay;
    endfunction

    function void add(longint time_point);
      int index;
      index = times.size();
      while (index > 0 && times[index - 1] > time_point)
        index--;
      times.insert(index, time_point);
    endfunction

    function bit fits(int skip, longint value, longint first, longint last);
      if (skip + value > times.size())
        return 0;
      if (value > 0 && times[skip + value - 1] > last)
        return 0;
      if (skip + value < times.size() && times[skip + value] + delay < first)
        return 0;
      return 1;
    endfunction

    // a read in [first, last] returned value, and cleared what it counted
    function int take(longint value, longint first, longint last, string where);
      int skip;
      int found;
      found = -1;
      // a read cut by a control reset may have cleared a prefix, or not have taken place
      for (skip = 0; skip <= (after_cut ? times.size() : 0); skip++) begin
        bit possible;
        possible = skip == 0;
        if (skip > 0)
          possible = times[skip - 1] <= cut_last && (skip == times.size() || times[skip] + delay >= cut_first);
        if (possible && fits(skip, value, first, last)) begin
          found = skip;
          break;
        end
      end
      if (found < 0) begin
        string list;
        list = "";
        foreach (times[index])
          if (index < 12)
            list = {list, $sformatf(" %0d", times[index])};
        fail($sformatf("%s %s read %0d in cycles %0d to %0d, but its %0d pending events are at%s",
                       where, name, value, first, last, times.size(), list));
      end
      for (int index = 0; index < found + value; index++)
        void'(times.pop_front());
      after_cut = 0;
      return int'(times.size());
    endfunction

    function void cut(longint first, longint last);
      after_cut = 1;
      cut_first = first;
      cut_last = last;
    endfunction

    function void clear();
      times.delete();
      after_cut = 0;
    endfunction
  endclass

  class acquisition;
    longint hunt_start;
    longint found;
    int checks;
    int false_passes;
    bit after_reset;
  endclass

  // the reference model of one partition, fed with its input words and output words

  class partition_model;
    int index;
    string where;

    // reset and input acceptance
    longint accept_from;
    longint ignore_from;
    longint release_accept;
    longint reset_first;
    int reset_stages;
    longint check_outputs_from;
    longint quiet_from;
    bit cut_mode;
    bit first_word;

    // tag check
    int previous_row;
    int previous_col;

    // payload stream
    byte unsigned stream[STREAM_SIZE];
    longint stream_cycle[STREAM_SIZE];
    byte unsigned stream_lane[STREAM_SIZE];
    longint stream_length;
    longint idle_before[HISTORY_SIZE];
    longint idle_total;

    // delineation
    int delineation;
    longint check;
    int failures;
    int frame_position;
    longint hunt_start;
    int hunt_checks;
    int hunt_false;
    bit hunt_after_reset;
    acquisition acquisitions[$];
    level_timeline status_line;
    level_timeline alarm0_line;
    level_timeline alarm1_line;
    level_timeline ready_line;

    // frames in SYNC with a known label, in stream order
    expected_frame frames[$];
    int current;
    int delivered_count;
    int dropped_count;
    int max_latency;
    longint first_output;
    longint last_output;
    int lanes_seen[24];
    int lanes_overhead[24];
    int lanes_idle[24];

    // tables and registers, and the rows with requests not yet ordered
    row_track rows[int];
    bit active[int];
    event_counter crc_errors;
    event_counter dropped;
    event_counter sync_losses;
    event_counter tag_errors;
    longint tag_read_first;
    longint tag_read_last;
    bit held_known;
    row_event held_source;
    longint held_values[$];

    function new(int partition_index);
      index = partition_index;
      where = $sformatf("partition %0d", partition_index);
      crc_errors = new("CRC_ERRORS", EVENT_DELAY);
      dropped = new("DROPPED", EVENT_DELAY);
      sync_losses = new("SYNC_LOSSES", EVENT_DELAY);
      tag_errors = new("TAG_ERRORS", TAG_DELAY);
      status_line = new(UNKNOWN);
      alarm0_line = new(UNKNOWN);
      alarm1_line = new(UNKNOWN);
      ready_line = new(UNKNOWN);
      idle_total = 0;
      foreach (idle_before[cycle])
        idle_before[cycle] = 0;
      foreach (lanes_seen[lane]) begin
        lanes_seen[lane] = 0;
        lanes_overhead[lane] = 0;
        lanes_idle[lane] = 0;
      end
      max_latency = 0;
      tag_read_first = FOREVER;
      tag_read_last = FOREVER;
      delivered_count = 0;
      dropped_count = 0;
      check_outputs_from = FOREVER;
      quiet_from = FOREVER;
      accept_from = FOREVER;
      ignore_from = FOREVER;
      release_accept = FOREVER;
      reset_first = 0;
      reset_stages = RESET_STAGES;
      cut_mode = 1;
      clear_state();
    endfunction

    function void clear_state();
      row_event kept[$];
      foreach (rows[label])
        foreach (rows[label].events[position])
          if (rows[label].events[position].kind != EVENT_FRAME && rows[label].events[position].first > reset_first + 3
              && ignore_from != FOREVER)
            kept.push_back(rows[label].events[position]);
      stream_length = 0;
      delineation = HUNT;
      check = 0;
      failures = 0;
      frame_position = 0;
      hunt_start = 0;
      hunt_checks = 0;
      hunt_false = 0;
      hunt_after_reset = 1;
      first_word = 1;
      previous_row = 0;
      previous_col = 0;
      frames.delete();
      current = -1;
      rows.delete();
      active.delete();
      crc_errors.clear();
      dropped.clear();
      sync_losses.clear();
      tag_errors.clear();
      tag_read_first = FOREVER;
      tag_read_last = FOREVER;
      held_known = 1;
      held_source = null;
      held_values.delete();
      held_values.push_back(0);
      foreach (kept[position]) begin
        row_track track;
        track = row_of(kept[position].row);
        track.events.push_back(kept[position]);
      end
    endfunction

    // core reset at the top pin: asserted in cycle first, released in cycle last

    // words up to ignore_from are still taken, and what they start is cut at quiet_from
    function void reset_asserted(longint first);
      if (ignore_from == FOREVER || !cut_mode) begin
        ignore_from = first + reset_stages + index;
        reset_first = first;
      end
      release_accept = FOREVER;
      cut_mode = 1;
      quiet_from = ignore_from + 2;
      foreach (frames[position])
        frames[position].cut = 1;
      status_line.set(first, UNKNOWN);
      alarm0_line.set(first, UNKNOWN);
      alarm1_line.set(first, UNKNOWN);
      ready_line.set(first, UNKNOWN);
      status_line.set(quiet_from, HUNT);
      alarm0_line.set(quiet_from, 1);
      ready_line.set(quiet_from, 0);
    endfunction

    function void reset_released(longint last);
      release_accept = last + reset_stages + index + CLEAR_CYCLES;
      ready_line.set(release_accept, 1);
      if (!cut_mode) begin
        accept_from = release_accept;
        ignore_from = FOREVER;
      end
    endfunction

    function bit accepting(longint cycle);
      return cycle >= accept_from && cycle < ignore_from;
    endfunction

    // input side

    function void input_word(longint cycle, logic valid, logic sof, logic [1:0] row, logic [11:0] col, logic [191:0] data);
      idle_before[cycle & HISTORY_MASK] = idle_total;
      if (!valid)
        idle_total++;
      if (!valid || !accepting(cycle))
        return;
      tag_check(cycle, sof, row, col);
      for (int lane = 0; lane < WORD_BYTES; lane++)
        if (lane_column(col, lane) >= OVERHEAD_COLUMNS) begin
          stream[stream_length & STREAM_MASK] = data[8 * lane +: 8];
          stream_cycle[stream_length & STREAM_MASK] = cycle;
          stream_lane[stream_length & STREAM_MASK] = 8'(lane);
          stream_length++;
        end
      delineate();
      foreach (frames[position]) begin
        expected_frame frame;
        frame = frames[position];
        if (!frame.payload_known && stream_length >= frame.start + 32) begin
          frame.payload_known = 1;
          frame.payload_cycle = stream_cycle[(frame.start + 31) & STREAM_MASK];
          frame.deadline = frame.header_cycle + LATENCY_LIMIT + idle_between(frame.header_cycle, frame.payload_cycle);
          lane_coverage(frame);
        end
      end
    endfunction

    // header phases: the lane of header byte 7, and what follows the header word
    function void lane_coverage(expected_frame frame);
      int lane;
      lane = stream_lane[(frame.start + HEADER_BYTES - 1) & STREAM_MASK];
      lanes_seen[lane]++;
      // the next valid word after the header word carries overhead when it gives fewer than 24 bytes
      begin
        longint position;
        longint next_cycle;
        int count;
        position = frame.start + HEADER_BYTES;
        while (position < stream_length && stream_cycle[position & STREAM_MASK] == frame.header_cycle)
          position++;
        next_cycle = stream_cycle[position & STREAM_MASK];
        count = 0;
        while (position < stream_length && stream_cycle[position & STREAM_MASK] == next_cycle) begin
          position++;
          count++;
        end
        if (count < WORD_BYTES)
          lanes_overhead[lane]++;
      end
      if (idle_between(frame.header_cycle, frame.payload_cycle) > 0)
        lanes_idle[lane]++;
    endfunction

    function longint idle_between(longint header, longint payload);
      if (payload <= header + 1)
        return 0;
      return idle_before[payload & HISTORY_MASK] - idle_before[(header + 1) & HISTORY_MASK];
    endfunction

    function void tag_check(longint cycle, logic sof, logic [1:0] row, logic [11:0] col);
      bit error;
      int next_row;
      int next_col;
      error = 0;
      if (col >= COLUMNS)
        error = 1;
      else if (sof != sof_of(row, col))
        error = 1;
      if (!first_word) begin
        advance(previous_row, previous_col, next_row, next_col);
        if (row != next_row || col != next_col)
          error = 1;
      end
      first_word = 0;
      previous_row = row;
      previous_col = col;
      if (error) begin
        tag_errors.add(cycle);
        alarm1_line.set(cycle, cycle >= tag_read_first && cycle <= tag_read_last ? UNKNOWN : 1);
      end
    endfunction

    function logic [63:0] header_bytes(longint start);
      logic [63:0] value;
      for (int byte_index = 0; byte_index < HEADER_BYTES; byte_index++)
        value[63 - 8 * byte_index -: 8] = stream[(start + byte_index) & STREAM_MASK];
      return value;
    endfunction

    function void set_status(longint cycle);
      int value;
      value = delineation;
      if (delineation != HUNT)
        value |= frame_position << 8;
      status_line.set(cycle, value);
      alarm0_line.set(cycle, delineation != SYNC);
    endfunction

    function void delineate();
      while (check + HEADER_BYTES <= stream_length) begin
        longint start;
        logic [63:0] header;
        bit passes;
        longint cycle;
        start = check;
        header = header_bytes(start);
        passes = crc16(header[63:16]) == header[15:0];
        cycle = stream_cycle[(start + HEADER_BYTES - 1) & STREAM_MASK];
        case (delineation)
          HUNT: begin
            hunt_checks++;
            if (passes) begin
              delineation = PRESYNC;
              frame_position = int'(start % FRAME_BYTES);
              check = start + FRAME_BYTES;
              set_status(cycle);
            end else
              check = start + HUNT_STEP;
          end
          PRESYNC: begin
            if (passes) begin
              acquisition found;
              delineation = SYNC;
              failures = 0;
              found = new();
              found.hunt_start = hunt_start;
              found.found = start - FRAME_BYTES;
              found.checks = hunt_checks;
              found.false_passes = hunt_false;
              found.after_reset = hunt_after_reset;
              acquisitions.push_back(found);
              set_status(cycle);
              accept_frame(start, header, cycle);
              check = start + FRAME_BYTES;
            end else begin
              delineation = HUNT;
              check = start + HUNT_STEP;
              hunt_false++;
              set_status(cycle);
            end
          end
          default: begin
            if (passes) begin
              failures = 0;
              accept_frame(start, header, cycle);
              check = start + FRAME_BYTES;
            end else begin
              crc_errors.add(cycle);
              failures++;
              if (failures == FAILURE_LIMIT) begin
                sync_losses.add(cycle);
                delineation = HUNT;
                failures = 0;
                frame_position = 0;
                check = (start + HEADER_BYTES + FRAME_BYTES - 1) / FRAME_BYTES * FRAME_BYTES;
                hunt_start = check;
                hunt_checks = 0;
                hunt_false = 0;
                hunt_after_reset = 0;
                set_status(cycle);
              end else
                check = start + FRAME_BYTES;
            end
          end
        endcase
      end
    endfunction

    function row_track row_of(int label);
      if (!rows.exists(label))
        rows[label] = new(label);
      active[label] = 1;
      return rows[label];
    endfunction

    function void accept_frame(longint start, logic [63:0] header, longint cycle);
      expected_frame frame;
      row_event frame_event;
      int label;
      label = header[55:40];
      if (label >= CONNECTIONS) begin
        dropped.add(cycle);
        dropped_count++;
        return;
      end
      frame = new();
      frame.start = start;
      frame.label = label;
      frame.sequence_number = header[39:24];
      frame.header_cycle = cycle;
      frame.payload_known = 0;
      frame.resolved = 0;
      frame.processed = 0;
      frame.words_seen = 0;
      frame.cut = 0;
      frame.stranded = 0;
      frames.push_back(frame);
      frame_event = new();
      frame_event.kind = EVENT_FRAME;
      frame_event.first = cycle;
      frame_event.last = FOREVER;
      frame_event.closed = 0;
      frame_event.frame = frame;
      frame_event.row = label;
      frame.frame_event = frame_event;
      begin
        row_track track;
        track = row_of(label);
        track.events.push_back(frame_event);
      end
    endfunction

    // output side

    function logic [191:0] payload_word(expected_frame frame, int word);
      logic [191:0] value;
      longint base;
      value = 0;
      base = frame.start + HEADER_BYTES + WORD_BYTES * word;
      for (int lane = 0; lane < WORD_BYTES; lane++)
        if (word < 7 || lane < 16) begin
          if (base + lane >= stream_length)
            return 'x;
          value[8 * lane +: 8] = stream[(base + lane) & STREAM_MASK];
        end
      return value;
    endfunction

    function void resolve(expected_frame frame, bit delivered, longint cycle);
      frame.resolved = 1;
      frame.delivered = delivered;
      frame.output_cycle = cycle;
      frame.frame_event.closed = 1;
      frame.frame_event.last = cycle;
    endfunction

    function void output_word(longint cycle, logic sop, logic eop, logic [4:0] bytes, logic [15:0] conn,
                              logic [1:0] error, logic [191:0] data);
      expected_frame frame;
      logic [191:0] expected;
      if (cycle < check_outputs_from)
        return;
      if (current >= 0 && sop && cut_mode) begin
        frames[current].words_seen = 8;
        current = -1;
      end
      if (current < 0) begin
        int found;
        if (!sop)
          fail($sformatf("%s: output word without sop where a frame must start (data %s)", where, hex24(data)));
        found = -1;
        for (int position = 0; position < frames.size(); position++)
          if (!frames[position].resolved) begin
            expected = payload_word(frames[position], 0);
            if (!$isunknown(expected) && expected == data) begin
              found = position;
              break;
            end
          end
        if (found < 0) begin
          foreach (frames[position])
            if (frames[position].resolved && !frames[position].delivered && frames[position].payload_known
                && payload_word(frames[position], 0) == data)
              fail($sformatf("%s: frame with header in cycle %0d (seq %0d) left in cycle %0d, after its latency bound in cycle %0d",
                             where, frames[position].header_cycle, frames[position].sequence_number, cycle, frames[position].deadline));
          fail($sformatf("%s: unexpected sop word %s conn %04h (no frame expected with this payload)", where, hex24(data), conn));
        end
        for (int position = 0; position < found; position++) begin
          if (frames[position].delivered && frames[position].words_seen < 8 && !frames[position].cut)
            fail($sformatf("%s: frame seq %0d left only %0d words", where, frames[position].sequence_number,
                           frames[position].words_seen));
          if (!frames[position].resolved)
            resolve(frames[position], 0, cycle);
        end
        frame = frames[found];
        frame.conn = conn;
        frame.error = error;
        frame.latency = int'(cycle - frame.header_cycle - idle_between(frame.header_cycle, frame.payload_cycle));
        if (frame.latency > LATENCY_LIMIT && !frame.cut)
          fail($sformatf("%s: frame with header in cycle %0d has latency %0d, above %0d", where, frame.header_cycle,
                         frame.latency, LATENCY_LIMIT));
        if (frame.latency > max_latency)
          max_latency = frame.latency;
        resolve(frame, 1, cycle);
        delivered_count++;
        if (first_output < 0)
          first_output = cycle;
        last_output = cycle;
        current = found;
        frame.words_seen = 0;
      end
      frame = frames[current];
      expected = payload_word(frame, frame.words_seen);
      if ($isunknown(expected))
        fail($sformatf("%s: word %0d of the frame with header in cycle %0d left before its bytes arrived", where,
                       frame.words_seen, frame.header_cycle));
      if (data !== expected)
        fail($sformatf("%s: word %0d of frame seq %0d label %0d: data %s, expected %s", where, frame.words_seen,
                       frame.sequence_number, frame.label, hex24(data), hex24(expected)));
      if (sop !== (frame.words_seen == 0) || eop !== (frame.words_seen == 7))
        fail($sformatf("%s: word %0d of a frame has sop %b eop %b", where, frame.words_seen, sop, eop));
      if (bytes !== (frame.words_seen == 7 ? 5'd16 : 5'd24))
        fail($sformatf("%s: word %0d of a frame has tx_bytes %0d", where, frame.words_seen, bytes));
      if (conn !== frame.conn || error !== frame.error)
        fail($sformatf("%s: word %0d of a frame has conn %04h error %0d, word 0 had %04h %0d", where, frame.words_seen,
                       conn, error, frame.conn, frame.error));
      frame.words_seen++;
      if (frame.words_seen == 8)
        current = -1;
    endfunction

    // per cycle: latency bounds, resets, table rows

    function void step(longint cycle);
      if (cut_mode && cycle >= quiet_from && quiet_from != FOREVER) begin
        clear_state();
        cut_mode = 0;
        quiet_from = FOREVER;
        accept_from = release_accept;
        ignore_from = FOREVER;
        if (check_outputs_from == FOREVER)
          check_outputs_from = cycle;
      end
      foreach (frames[position]) begin
        expected_frame frame;
        frame = frames[position];
        if (!frame.resolved && frame.payload_known && cycle > frame.deadline)
          resolve(frame, 0, frame.deadline);
      end
      while (frames.size() > 0 && frames[0].resolved && frames[0].processed
             && (frames[0].words_seen == 8 || !frames[0].delivered) && current != 0) begin
        void'(frames.pop_front());
        if (current > 0)
          current--;
      end
      if (!cut_mode) begin
        int done[$];
        foreach (active[label]) begin
          process_row(rows[label], cycle);
          if (rows[label].events.size() == 0)
            done.push_back(label);
        end
        foreach (done[item])
          active.delete(done[item]);
      end
      if (cycle % 1024 == 0) begin
        status_line.prune(cycle - 4096);
        alarm0_line.prune(cycle - 4096);
        alarm1_line.prune(cycle - 4096);
      end
    endfunction

    // a host operation on a table row, from its acceptance

    function row_event host_event(int kind, int label, longint first, logic [31:0] data);
      row_event host;
      host = new();
      host.kind = kind;
      host.first = first;
      host.last = FOREVER;
      host.closed = 0;
      host.data = data;
      host.row = label;
      host.observed = 0;
      begin
        row_track track;
        track = row_of(label);
        track.events.push_back(host);
      end
      return host;
    endfunction

    // a counter row written through the SRAM model replaces the counts of every world that the row may be in
    function void preload_counts(int label, logic [31:0] frames, logic [31:0] seq_errors);
      row_track track;
      table_world kept[$];
      track = row_of(label);
      if (track.events.size() > 0)
        fail($sformatf("%s: connection %0d: counter row preloaded while %0d requests are pending", where, label,
                       track.events.size()));
      foreach (track.worlds[world_index]) begin
        bit known;
        track.worlds[world_index].frames = frames;
        track.worlds[world_index].seq_errors = seq_errors;
        known = 0;
        foreach (kept[item])
          if (kept[item].same(track.worlds[world_index]))
            known = 1;
        if (!known)
          kept.push_back(track.worlds[world_index]);
      end
      track.worlds = kept;
    endfunction

    function bit crosses(row_event one, row_event other);
      bit one_frame;
      bit other_frame;
      longint one_last;
      longint other_last;
      one_frame = one.kind == EVENT_FRAME;
      other_frame = other.kind == EVENT_FRAME;
      if (one_frame == other_frame)
        return 0;
      one_last = one.closed ? one.last : FOREVER;
      other_last = other.closed ? other.last : FOREVER;
      return one.first <= other_last && other.first <= one_last;
    endfunction

    function void process_row(row_track track, longint cycle);
      while (track.events.size() > 0) begin
        int size;
        bit changed;
        longint latest;
        size = 1;
        changed = 1;
        while (changed) begin
          changed = 0;
          for (int later = size; later < track.events.size() && !changed; later++)
            for (int early = 0; early < size; early++)
              if (crosses(track.events[early], track.events[later])) begin
                size = later + 1;
                changed = 1;
                break;
              end
        end
        latest = 0;
        for (int position = 0; position < size; position++) begin
          if (!track.events[position].closed)
            return;
          if (track.events[position].last > latest)
            latest = track.events[position].last;
        end
        if (cycle <= latest)
          return;
        apply_group(track, size);
        for (int position = 0; position < size; position++)
          void'(track.events.pop_front());
      end
    endfunction

    function bit apply_event(table_world world, row_event item, output longint held);
      held = -1;
      case (item.kind)
        EVENT_FRAME: begin
          expected_frame frame;
          logic [1:0] flags;
          frame = item.frame;

          // a stranded frame never leaves, so held carries its lookup to apply_group (0 dropped, 1 counted)
          if (!world.config_row[0]) begin
            if (frame.stranded)
              held = 0;
            return !frame.delivered;
          end
          if (!frame.delivered && !frame.stranded)
            return 0;
          flags = world.config_row[1] ? sequence_flags(frame.sequence_number, world.state_row[15:0]) : 2'b00;
          if (!frame.stranded && (frame.conn !== world.config_row[31:16] || frame.error !== flags))
            return 0;
          world.state_row = {world.state_row[33], world.state_row[32] | (flags != 0), 16'(frame.sequence_number),
                             16'(frame.sequence_number + 1)};
          world.frames = world.frames + 1;
          if (flags != 0)
            world.seq_errors = world.seq_errors + 1;
          if (frame.stranded)
            held = 1;
        end
        EVENT_CONFIG_WRITE: begin
          if (!world.config_row[0] && item.data[0])
            world.state_row[33] = 0;
          world.config_row = item.data;
        end
        EVENT_STATE_WRITE:
          world.state_row = {world.state_row[33], 1'b0, item.data};
        EVENT_CONFIG_READ:
          if (item.observed && item.value !== world.config_row)
            return 0;
        EVENT_STATE_READ: begin
          if (item.observed && item.value !== world.state_row[31:0])
            return 0;
          held = world.state_row[33:32];
        end
        default: begin
          if (item.observed && item.value !== world.frames)
            return 0;
          held = world.seq_errors;
          world.frames = 0;
          world.seq_errors = 0;
        end
      endcase
      return 1;
    endfunction

    // try every order of the group's host operations among its frames that their cycles allow
    function void apply_group(row_track track, int size);
      row_event group[$];
      int hosts[$];
      int frame_slots[$];
      int frame_count;
      table_world results[$];
      int optional_count;
      bit any;
      for (int position = 0; position < size; position++) begin
        group.push_back(track.events[position]);
        if (track.events[position].kind != EVENT_FRAME)
          hosts.push_back(position);
        else
          frame_slots.push_back(position);
        track.events[position].held_values.delete();
      end
      optional_count = 0;
      foreach (group[position])
        if (group[position].optional)
          optional_count++;
      any = 0;
      // an order is a choice of slots for the host operations, kept in their own order
      for (int unsigned mask = 0; mask < (1 << size); mask++) begin
        row_event order[$];
        int frame_index;
        int host_index;
        bit valid;
        if ($countones(mask) != hosts.size())
          continue;
        if (size > 16)
          fail($sformatf("%s: connection %0d: the bench cannot order %0d requests", where, track.row, size));
        frame_index = 0;
        host_index = 0;
        for (int slot = 0; slot < size; slot++) begin
          int pick;
          pick = mask[slot] ? hosts[host_index] : frame_slots[frame_index];
          host_index += mask[slot];
          frame_index += !mask[slot];
          order.push_back(group[pick]);
        end
        valid = 1;
        for (int early = 0; early < size && valid; early++)
          for (int later = early + 1; later < size; later++)
            if (order[later].last < order[early].first) begin
              valid = 0;
              break;
            end
        if (!valid)
          continue;
        for (int unsigned skip = 0; skip < (1 << optional_count); skip++)
          foreach (track.worlds[world_index]) begin
            table_world world;
            longint held[$];
            bit good;
            int optional_index;
            world = track.worlds[world_index].copy();
            good = 1;
            optional_index = 0;
            held.delete();
            foreach (order[position]) begin
              longint value;
              bit skipped;
              value = -1;
              skipped = 0;
              if (order[position].optional) begin
                optional_index++;
                skipped = skip[optional_index - 1];
              end
              if (skipped)
                value = -2;
              else if (!apply_event(world, order[position], value))
                good = 0;
              if (!good)
                break;
              held.push_back(value);
            end
            if (!good)
              continue;
            any = 1;
            foreach (order[position])
              if (held[position] != -1) begin
                bit known;
                known = 0;
                foreach (order[position].held_values[item])
                  if (order[position].held_values[item] == held[position])
                    known = 1;
                if (!known)
                  order[position].held_values.push_back(held[position]);
              end
            begin
              bit known;
              known = 0;
              foreach (results[item])
                if (results[item].same(world))
                  known = 1;
              if (!known)
                results.push_back(world);
            end
          end
      end
      if (!any) begin
        string text;
        text = $sformatf("%s: connection %0d: no order of these requests gives what was seen:", where, track.row);
        foreach (group[position])
          text = {text, "\n    ", group[position].show()};
        foreach (track.worlds[world_index])
          text = {text, "\n    from ", track.worlds[world_index].show()};
        fail(text);
      end
      if (results.size() > 16)
        fail($sformatf("%s: connection %0d: the bench cannot follow %0d possible table rows", where, track.row, results.size()));
      track.worlds = results;
      foreach (group[position]) begin
        group[position].processed = 1;
        if (group[position].kind == EVENT_FRAME) begin
          expected_frame frame;
          frame = group[position].frame;
          frame.processed = 1;
          if (frame.stranded && group[position].held_values.size() != 1)
            fail($sformatf("%s: connection %0d: the bench cannot tell whether the stranded frame with header in cycle %0d was dropped",
                           where, track.row, frame.header_cycle));
          if (!frame.delivered && (!frame.stranded || group[position].held_values[0] == 0)) begin
            dropped.add(frame.header_cycle);
            dropped_count++;
          end
        end
      end
    endfunction

    // frames whose payload never arrives once the input stops are looked up but never leave
    function void strand(longint cycle);
      foreach (frames[position])
        if (stream_length < frames[position].start + FRAME_BYTES) begin
          if (!frames[position].resolved) begin
            frames[position].stranded = 1;
            resolve(frames[position], 0, cycle);
          end else if (frames[position].delivered) begin
            frames[position].words_seen = 8;
            if (current == position)
              current = -1;
          end
        end
    endfunction

    // every frame with a header up to cycle last has been looked up
    function bit settled(longint last);
      foreach (frames[position])
        if (frames[position].header_cycle <= last && !frames[position].processed && !frames[position].cut)
          return 0;
      return 1;
    endfunction

    function string pending_text();
      string text;
      text = $sformatf("%0d frames held", frames.size());
      foreach (frames[position])
        if (position < 3)
          text = {text, $sformatf("; frame label %0d header %0d resolved %0d processed %0d words %0d payload %0d", frames[position].label,
                                  frames[position].header_cycle, frames[position].resolved, frames[position].processed,
                                  frames[position].words_seen, frames[position].payload_known)};
      foreach (rows[label])
        foreach (rows[label].events[position])
          if (position < 3)
            text = {text, $sformatf("; row %0d: %s", label, rows[label].events[position].show())};
      return text;
    endfunction

    function bit rows_idle();
      foreach (rows[label])
        if (rows[label].events.size() > 0)
          return 0;
      return 1;
    endfunction

    function bit frames_done();
      return frames.size() == 0;
    endfunction
  endclass

  // a frame plan for the stream source

  class frame_plan;
    int label;
    int sequence_number;
    bit corrupt;
  endclass

  localparam int RATE_FULL = 0;
  localparam int RATE_EIGHT = 1;
  localparam int RATE_HALF = 2;
  localparam int RATE_OFF = 3;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_SOF = 1;
  localparam int FAULT_COLUMN = 2;
  localparam int FAULT_JUMP = 3;
  localparam int FAULT_SKIP = 4;
  localparam int FAULT_MOVE = 5;
  localparam int FAULT_WRAP = 6;

  // the framer of one partition: ODU words carrying back-to-back OSU frames

  class stream_source;
    int index;
    int row;
    int col;
    int rate;
    int rate_phase;
    int idle_after_header;
    int idle_count;
    int burst_idle;
    byte unsigned frame[FRAME_BYTES];
    int frame_cursor;

    // a member, not a local: Verilator 5.046 loses a local that is set in both
    // arms of an if when both arms call a method
    int chosen;
    int filler;
    int boundary_filler;
    int labels[$];
    int sequence_of[int];
    int serial;
    frame_plan plans[$];
    int unknown_percent;
    int disabled_percent;
    int disabled_labels[$];
    int crc_percent;
    int gap_percent;
    int repeat_percent;
    int fault;
    int move_row;
    int move_col;
    int wrap_col;
    int faults_done;
    int words_sent;
    int frames_sent;
    bit header_in_word;
    bit overhead_headers;
    byte unsigned fake_header[HEADER_BYTES];

    function new(int source_index);
      index = source_index;
      row = 0;
      col = 0;
      rate = RATE_OFF;
      rate_phase = 0;
      idle_after_header = 0;
      idle_count = 0;
      burst_idle = 0;
      frame_cursor = FRAME_BYTES;
      filler = 0;
      boundary_filler = 0;
      serial = 0;
      unknown_percent = 0;
      disabled_percent = 0;
      crc_percent = 0;
      gap_percent = 0;
      repeat_percent = 0;
      fault = FAULT_NONE;
      wrap_col = COLUMNS;
      faults_done = 0;
      words_sent = 0;
      frames_sent = 0;
      overhead_headers = 0;
    endfunction

    function int next_sequence(int label);
      if (!sequence_of.exists(label))
        sequence_of[label] = 0;
      sequence_of[label] = (sequence_of[label] + 1) & 16'hFFFF;
      return (sequence_of[label] - 1) & 16'hFFFF;
    endfunction

    function void build_frame();
      frame_plan plan;
      int number;
      bit corrupt;
      logic [47:0] body;
      logic [15:0] crc;
      logic [15:0] label_bits;
      logic [15:0] number_bits;
      logic [7:0] kind;
      logic [7:0] reserved;
      int draw;
      int pick;
      if (plans.size() > 0) begin
        plan = plans.pop_front();
        chosen = plan.label;
        number = plan.sequence_number >= 0 ? plan.sequence_number : next_sequence(chosen);
        corrupt = plan.corrupt;
      end else begin
        draw = $urandom_range(99);
        chosen = 0;
        if (labels.size() > 0) begin
          pick = $urandom_range(labels.size() - 1);
          chosen = labels[pick];
        end
        if (draw < unknown_percent)
          chosen = CONNECTIONS + $urandom_range(16'hFFFF - CONNECTIONS);
        else if (draw < unknown_percent + disabled_percent && disabled_labels.size() > 0)
        begin
          pick = $urandom_range(disabled_labels.size() - 1);
          chosen = disabled_labels[pick];
        end
        number = next_sequence(chosen);
        draw = $urandom_range(99);
        if (draw < gap_percent)
          number = (number + 1 + $urandom_range(40000)) & 16'hFFFF;
        else if (draw < gap_percent + repeat_percent)
          number = (number - 1 - $urandom_range(3)) & 16'hFFFF;
        corrupt = $urandom_range(99) < crc_percent;
      end
      label_bits = chosen[15:0];
      number_bits = number[15:0];
      kind = 8'($urandom);
      reserved = 8'($urandom);
      body = {kind, label_bits, number_bits, reserved};
      crc = crc16(body);
      if (corrupt)
        crc = crc ^ (16'h1 << $urandom_range(15));
      for (int position = 0; position < 6; position++)
        frame[position] = body[47 - 8 * position -: 8];
      frame[6] = crc[15:8];
      frame[7] = crc[7:0];
      frame[8] = 8'(index);
      frame[9] = 8'(serial >> 16);
      frame[10] = 8'(serial >> 8);
      frame[11] = 8'(serial);
      for (int position = 12; position < FRAME_BYTES; position++)
        frame[position] = 8'($urandom);
      serial++;
      frames_sent++;
      frame_cursor = 0;
    endfunction

    function byte unsigned payload_byte();
      byte unsigned value;
      if (frame_cursor >= FRAME_BYTES && filler == 0 && boundary_filler > 0) begin
        filler = boundary_filler;
        boundary_filler = 0;
      end
      if (filler > 0) begin
        filler--;
        return 8'($urandom);
      end
      if (frame_cursor >= FRAME_BYTES)
        build_frame();
      value = frame[frame_cursor];
      if (frame_cursor == HEADER_BYTES - 1)
        header_in_word = 1;
      frame_cursor++;
      return value;
    endfunction

    // overhead bytes that read as a passing header of this label
    function void header_overhead(int label);
      logic [47:0] body;
      logic [15:0] crc;
      body = {8'h00, 16'(label), 16'h0000, 8'h00};
      crc = crc16(body);
      for (int position = 0; position < 6; position++)
        fake_header[position] = body[47 - 8 * position -: 8];
      fake_header[6] = crc[15:8];
      fake_header[7] = crc[7:0];
      overhead_headers = 1;
    endfunction

    function bit all_payload(int at_col);
      return at_col >= OVERHEAD_COLUMNS && at_col + WORD_BYTES <= COLUMNS;
    endfunction

    function logic [191:0] make_word(int at_col);
      logic [191:0] data;
      header_in_word = 0;
      for (int lane = 0; lane < WORD_BYTES; lane++)
        if (lane_column(at_col, lane) >= OVERHEAD_COLUMNS)
          data[8 * lane +: 8] = payload_byte();
        else if (overhead_headers)
          data[8 * lane +: 8] = fake_header[lane_column(at_col, lane) % HEADER_BYTES];
        else
          data[8 * lane +: 8] = 8'($urandom);
      return data;
    endfunction

    function bit wants_valid();
      case (rate)
        RATE_FULL: return 1;
        RATE_EIGHT: begin
          rate_phase = (rate_phase + 1) % 8;
          return rate_phase == 0;
        end
        RATE_HALF: return $urandom_range(99) < 50;
        default: return 0;
      endcase
    endfunction

    function void next(output logic valid, output logic sof, output logic [1:0] row_out, output logic [11:0] col_out,
                       output logic [191:0] data);
      int next_row;
      int next_col;
      valid = 0;
      sof = 0;
      row_out = 0;
      col_out = 0;
      data = 0;
      if (burst_idle > 0) begin
        burst_idle--;
        return;
      end
      if (idle_count > 0) begin
        idle_count--;
        return;
      end
      if (!wants_valid())
        return;
      // a move takes the stream to other tags, which is one tag error, and the payload goes on
      if (fault == FAULT_MOVE) begin
        row = move_row;
        col = move_col;
        fault = FAULT_NONE;
        faults_done++;
      end
      if (fault == FAULT_SKIP) begin
        void'(make_word(col));
        advance(row, col, next_row, next_col);
        row = next_row;
        col = next_col;
        fault = FAULT_NONE;
        faults_done++;
      end
      valid = 1;
      sof = sof_of(row, col);
      row_out = row;
      col_out = col;

      // a column of 3,824 to 3,839 reads as the start of the next row, so the word is filled by that reading
      if (fault == FAULT_WRAP && all_payload(col)) begin
        col_out = wrap_col;
        fault = FAULT_NONE;
        faults_done++;
      end
      data = make_word(col_out);
      case (fault)
        FAULT_SOF: begin
          sof = !sof;
          fault = FAULT_NONE;
          faults_done++;
        end
        FAULT_COLUMN:
          if (all_payload(col)) begin
            col_out = 3840 + $urandom_range(255);
            fault = FAULT_NONE;
            faults_done++;
          end
        FAULT_JUMP:
          if (all_payload(col)) begin
            col_out = OVERHEAD_COLUMNS + (col - OVERHEAD_COLUMNS + 1000 + $urandom_range(1000)) % (COLUMNS - WORD_BYTES - OVERHEAD_COLUMNS);
            fault = FAULT_NONE;
            faults_done++;
          end
        default: ;
      endcase
      advance(row, col, next_row, next_col);
      row = next_row;
      col = next_col;
      words_sent++;
      if (header_in_word && idle_after_header > 0)
        idle_count = $urandom_range(idle_after_header);
    endfunction
  endclass

  // counter rows that the bench's model of the counter macro writes, and the instances of that model

  typedef struct {
    int partition;
    int bank;
    int row;
    logic [63:0] value;
    bit done;
  } counter_write;

  counter_write counter_writes[$];
  event counter_write_request;
  string counter_hooks[$];

  // the number after key in an instance path (u_part3, u_counter_ram1), or -1
  function automatic int path_number(string path, string key);
    for (int start = 0; start + key.len() < path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key) begin
        int value;
        int position;
        value = 0;
        position = start + key.len();
        if (path[position] < "0" || path[position] > "9")
          continue;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          value = 10 * value + (path[position] - "0");
          position++;
        end
        return value;
      end
    return -1;
  endfunction

  // an AXI4-Lite transfer

  class host_op;
    int id;
    bit write;
    logic [17:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit with_next;
    int ready_stall;
    bit offer_in_reset;
    bit offered;
    longint offer_cycle;
    bit accepted;
    longint accept_cycle;
    bit responded;
    longint response_edge;
    longint response_cycle;
    bit done;
    bit cut;
    bit core_cut;
    logic [1:0] response;
    logic [31:0] read_data;
    int partition;
    int word;
    row_event table_event;
    row_event held_ref;
    longint held_value;
    bit held_any;
    longint core_reset_first;
    bit checked;

    function string show();
      return $sformatf("%s %05h%s", write ? "write" : "read", address, write ? $sformatf(" data %08h strobe %h", data, strobe) : "");
    endfunction
  endclass

endpackage
