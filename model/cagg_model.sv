// Reference model of Lemvig-CAGG: the records that a given stimulus leaves in host memory
package cagg_model;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int RULES = 4;
  localparam int BLOCK_BYTES = 2048;
  localparam int TABLE_ENTRIES = 2048;
  localparam int MIN_SNAP = 64;
  localparam int MAX_SNAP = 1920;
  localparam int ABORT_LENGTH = 16384;
  localparam int MAX_RULE_OFFSET = 56;
  localparam int RECORD_FRAME = 1;
  localparam int RECORD_PAD = 2;

  // Frames that end this close before a receive or core reset may or may not have
  // been committed to the port FIFO. The specification gives no commit latency, so
  // we allow 32 receive cycles.
  localparam real COMMIT_NS = 32 * 2.56;

  // After a core reset the FIFO clear has to reach every receive domain, so frames
  // that end this soon after the release may still be lost.
  localparam real CLEAR_NS = 300.0;

  // top registers
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CTRL = 16'h0004;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_IDLE_TIMEOUT = 16'h000C;
  localparam bit [15:0] ADDR_DUP_WINDOW = 16'h0010;
  localparam bit [15:0] ADDR_FLUSH_TIMEOUT = 16'h0014;
  localparam bit [15:0] ADDR_RING_BASE_LO = 16'h0020;
  localparam bit [15:0] ADDR_RING_BASE_HI = 16'h0024;
  localparam bit [15:0] ADDR_RING_BLOCKS = 16'h0028;
  localparam bit [15:0] ADDR_RING_WRITE = 16'h002C;
  localparam bit [15:0] ADDR_RING_READ = 16'h0030;
  localparam bit [15:0] ADDR_RELEASED = 16'h0040;
  localparam bit [15:0] ADDR_WRITTEN = 16'h0044;
  localparam bit [15:0] ADDR_LATE = 16'h0048;
  localparam bit [15:0] ADDR_DUPLICATES = 16'h004C;
  localparam bit [15:0] ADDR_BLOCKS = 16'h0050;
  localparam bit [15:0] ADDR_AXI_ERRORS = 16'h0054;
  localparam bit [31:0] ID_VALUE = 32'h4341_4747;

  // port registers, as offsets from the port base
  localparam bit [15:0] PORT_BASE = 16'h1000;
  localparam bit [15:0] PORT_STRIDE = 16'h0400;
  localparam bit [15:0] OFFSET_CTRL = 16'h000;
  localparam bit [15:0] OFFSET_SNAP = 16'h004;
  localparam bit [15:0] OFFSET_RULE_ENABLE = 16'h008;
  localparam bit [15:0] OFFSET_RULE_COUNT = 16'h00C;
  localparam bit [15:0] OFFSET_FRAMES = 16'h010;
  localparam bit [15:0] OFFSET_CAPTURED = 16'h014;
  localparam bit [15:0] OFFSET_FILTERED = 16'h018;
  localparam bit [15:0] OFFSET_DROPPED = 16'h01C;
  localparam bit [15:0] OFFSET_ERRORS = 16'h020;
  localparam bit [15:0] OFFSET_ABORTED = 16'h024;
  localparam bit [15:0] OFFSET_RULE = 16'h100;
  localparam bit [15:0] RULE_STRIDE = 16'h020;
  localparam bit [15:0] RULE_OFFSET = 16'h000;
  localparam bit [15:0] RULE_VALUE = 16'h004;
  localparam bit [15:0] RULE_VALUE_HI = 16'h008;
  localparam bit [15:0] RULE_MASK = 16'h00C;
  localparam bit [15:0] RULE_MASK_HI = 16'h010;

  // counters in register order
  localparam int FRAMES = 0;
  localparam int CAPTURED = 1;
  localparam int FILTERED = 2;
  localparam int DROPPED = 3;
  localparam int ERRORS = 4;
  localparam int ABORTED = 5;
  localparam int PORT_COUNTERS = 6;
  localparam int RELEASED = 0;
  localparam int WRITTEN = 1;
  localparam int LATE = 2;
  localparam int DUPLICATES = 3;
  localparam int BLOCKS = 4;
  localparam int AXI_ERRORS = 5;
  localparam int TOP_COUNTERS = 6;

  localparam string PORT_COUNTER_NAME[PORT_COUNTERS] = '{"FRAMES", "CAPTURED", "FILTERED", "DROPPED", "ERRORS", "ABORTED"};
  localparam string TOP_COUNTER_NAME[TOP_COUNTERS] = '{"RELEASED", "WRITTEN", "LATE", "DUPLICATES", "BLOCKS", "AXI_ERRORS"};

  function automatic bit [15:0] port_address(int port, bit [15:0] offset);
    return PORT_BASE + PORT_STRIDE * port + offset;
  endfunction

  function automatic bit [15:0] rule_address(int port, int rule, bit [15:0] field);
    return port_address(port, OFFSET_RULE + RULE_STRIDE * rule + field);
  endfunction

  // mismatch log
  int mismatches = 0;
  int printed_mismatches = 0;

  function automatic void mismatch(string text);
    mismatches++;
    if (printed_mismatches < 60) begin
      printed_mismatches++;
      $display("[%0.3f ns] MISMATCH %s", $realtime, text);
    end else if (printed_mismatches == 60) begin
      printed_mismatches++;
      $display("[%0.3f ns] further mismatches are counted but not printed", $realtime);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // IEEE 802.3 CRC-32, as zlib's crc32
  function automatic bit [31:0] crc32(const ref byte unsigned data[$], input int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] signature(const ref byte unsigned data[$]);
    if (data.size() <= 4) return 0;
    return crc32(data, min_int(64, data.size() - 4));
  endfunction

  // Port configuration as the registers hold it
  class cagg_port_config;
    bit enable;
    bit filter;
    int snap;
    bit [RULES-1:0] rule_enable;
    int rule_offset[RULES];
    bit [63:0] rule_value[RULES];
    bit [63:0] rule_mask[RULES];

    function new();
      reset();
    endfunction

    function void reset();
      enable = 1;
      filter = 0;
      snap = MAX_SNAP;
      rule_enable = 0;
      for (int i = 0; i < RULES; i++) begin
        rule_offset[i] = 0;
        rule_value[i] = 0;
        rule_mask[i] = 0;
      end
    endfunction

    // Clamps act on the register field, so SNAP takes bits 10:0 and RULE_OFFSET bits 5:0.
    function void write(bit [15:0] offset, bit [31:0] data);
      int rule;
      bit [15:0] field;
      case (offset)
        OFFSET_CTRL: begin
          enable = data[0];
          filter = data[1];
        end
        OFFSET_SNAP: snap = clamp(int'(data[10:0]), MIN_SNAP, MAX_SNAP);
        OFFSET_RULE_ENABLE: rule_enable = data[RULES-1:0];
        default: begin
          if (offset >= OFFSET_RULE && offset < OFFSET_RULE + RULE_STRIDE * RULES) begin
            rule = (offset - OFFSET_RULE) / RULE_STRIDE;
            field = (offset - OFFSET_RULE) % RULE_STRIDE;
            case (field)
              RULE_OFFSET: rule_offset[rule] = min_int(int'(data[5:0]), MAX_RULE_OFFSET);
              RULE_VALUE: rule_value[rule][31:0] = data;
              RULE_VALUE_HI: rule_value[rule][63:32] = data;
              RULE_MASK: rule_mask[rule][31:0] = data;
              RULE_MASK_HI: rule_mask[rule][63:32] = data;
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    // Expected value of a configuration register; 0 for an unlisted offset.
    // Returns 0 for a counter, which the scoreboard predicts instead.
    function bit read(bit [15:0] offset, output bit [31:0] data);
      int rule;
      bit [15:0] field;
      data = 0;
      case (offset)
        OFFSET_CTRL: data = {30'd0, filter, enable};
        OFFSET_SNAP: data = snap;
        OFFSET_RULE_ENABLE: data = 32'(rule_enable);
        OFFSET_RULE_COUNT: data = RULES;
        OFFSET_FRAMES, OFFSET_CAPTURED, OFFSET_FILTERED, OFFSET_DROPPED, OFFSET_ERRORS, OFFSET_ABORTED: return 0;
        default: begin
          if (offset >= OFFSET_RULE && offset < OFFSET_RULE + RULE_STRIDE * RULES) begin
            rule = (offset - OFFSET_RULE) / RULE_STRIDE;
            field = (offset - OFFSET_RULE) % RULE_STRIDE;
            case (field)
              RULE_OFFSET: data = rule_offset[rule];
              RULE_VALUE: data = rule_value[rule][31:0];
              RULE_VALUE_HI: data = rule_value[rule][63:32];
              RULE_MASK: data = rule_mask[rule][31:0];
              RULE_MASK_HI: data = rule_mask[rule][63:32];
              default: ;
            endcase
          end
        end
      endcase
      return 1;
    endfunction
  endclass

  // Top configuration as the registers hold it
  class cagg_top_config;
    bit run;
    bit dup_drop;
    int idle_timeout;
    int dup_window;
    int flush_timeout;
    bit [63:0] ring_base;
    int ring_blocks;
    int ring_read;

    function new();
      reset();
    endfunction

    function void reset();
      run = 0;
      dup_drop = 0;
      idle_timeout = 1172;
      dup_window = 10;
      flush_timeout = 1172;
      ring_base = 0;
      ring_blocks = 0;
      ring_read = 0;
    endfunction

    function void write(bit [15:0] address, bit [31:0] data);
      case (address)
        ADDR_CTRL: begin
          run = data[0];
          dup_drop = data[1];
        end
        ADDR_IDLE_TIMEOUT: idle_timeout = clamp(int'(data[11:0]), 586, 2930);
        ADDR_DUP_WINDOW: dup_window = data[15:0];
        ADDR_FLUSH_TIMEOUT: flush_timeout = data[15:0];
        ADDR_RING_BASE_LO: ring_base[31:0] = {data[31:11], 11'd0};
        ADDR_RING_BASE_HI: ring_base[63:32] = data;
        ADDR_RING_BLOCKS: ring_blocks = data[19:0];
        ADDR_RING_READ: ring_read = data[19:0];
        default: ;
      endcase
    endfunction

    // Expected value of a configuration register; returns 0 for status and counters.
    function bit read(bit [15:0] address, output bit [31:0] data);
      data = 0;
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_CTRL: data = {30'd0, dup_drop, run};
        ADDR_IDLE_TIMEOUT: data = idle_timeout;
        ADDR_DUP_WINDOW: data = dup_window;
        ADDR_FLUSH_TIMEOUT: data = flush_timeout;
        ADDR_RING_BASE_LO: data = ring_base[31:0];
        ADDR_RING_BASE_HI: data = ring_base[63:32];
        ADDR_RING_BLOCKS: data = ring_blocks;
        ADDR_RING_READ: data = ring_read;
        ADDR_STATUS, ADDR_RING_WRITE, ADDR_RELEASED, ADDR_WRITTEN, ADDR_LATE, ADDR_DUPLICATES, ADDR_BLOCKS, ADDR_AXI_ERRORS: return 0;
        default: ;
      endcase
      return 1;
    endfunction
  endclass

  typedef enum int {FRAME_NORMAL, FRAME_ABORTED, FRAME_STRAY} frame_kind_e;

  // WRITTEN must reach host memory, OPTIONAL may, EXCLUDED and STALE must not
  typedef enum int {FATE_WRITTEN, FATE_OPTIONAL, FATE_EXCLUDED, FATE_STALE} fate_e;

  // One frame as the bench drove it, and what the model predicts for it
  class cagg_frame;
    int port;
    int id;
    byte unsigned data[$];
    bit error;
    frame_kind_e kind;
    longint unsigned time_low;
    longint unsigned time_high;
    real start_ns;
    real end_ns;
    int start_after_reset;
    bit reset_inside;

    bit enabled;
    bit filtered;
    bit [11:0] rule_matches;
    bit [31:0] signature;
    int captured_length;
    bit truncated;
    fate_e fate;
    string why;
    bit may_overflow;
    bit core_loss;
    bit relaxed;
    bit dup_unknown;
    int epoch;
    bit seen;
    bit counted;

    function new(int port, int id);
      this.port = port;
      this.id = id;
      error = 0;
      kind = FRAME_NORMAL;
      time_low = 0;
      time_high = 0;
      start_ns = 0;
      end_ns = 0;
      start_after_reset = 1000;
      reset_inside = 0;
      enabled = 0;
      filtered = 0;
      rule_matches = 0;
      signature = 0;
      captured_length = 0;
      truncated = 0;
      fate = FATE_EXCLUDED;
      why = "";
      may_overflow = 0;
      core_loss = 0;
      relaxed = 0;
      dup_unknown = 0;
      epoch = 0;
      seen = 0;
      counted = 0;
    endfunction

    function int length();
      return data.size();
    endfunction

    // Capture steps 2 to 5 of the specification
    function void predict(cagg_port_config settings);
      bit [63:0] field;
      int offset;
      enabled = settings.enable;
      rule_matches = 0;
      for (int i = 0; i < RULES; i++) begin
        offset = settings.rule_offset[i];
        if (settings.rule_enable[i] && length() >= offset + 8) begin
          field = 0;
          for (int b = 0; b < 8; b++)
            field = {field[55:0], data[offset + b]};
          if ((field & settings.rule_mask[i]) == (settings.rule_value[i] & settings.rule_mask[i]))
            rule_matches[i] = 1;
        end
      end
      filtered = settings.filter && rule_matches == 0;
      signature = cagg_model::signature(data);
      captured_length = min_int(length(), settings.snap);
      truncated = captured_length < length();
    endfunction

    function string describe();
      return $sformatf("port %0d frame %0d (%0d bytes, sop %0.3f ns, eop %0.3f ns, time %0d..%0d)",
                       port, id, length(), start_ns, end_ns, time_low, time_high);
    endfunction
  endclass

  // One record read back from host memory
  class cagg_record;
    longint unsigned timestamp;
    int wire_length;
    int captured_length;
    int port;
    bit [11:0] rule_matches;
    bit late;
    bit duplicate;
    bit error;
    bit truncated;
    bit [11:0] reserved;
    int kind;
    byte unsigned data[$];
    longint unsigned position;
    longint unsigned header_cycle;

    function void unpack(bit [127:0] header);
      timestamp = header[63:0];
      wire_length = header[77:64];
      captured_length = header[88:78];
      port = header[91:89];
      rule_matches = header[103:92];
      late = header[104];
      duplicate = header[105];
      error = header[106];
      truncated = header[107];
      reserved = header[119:108];
      kind = header[127:120];
    endfunction

    function int size();
      return 16 + 16 * ((captured_length + 15) / 16);
    endfunction

    function string describe();
      return $sformatf("record at ring byte %0d: type %0d port %0d time %0d wire %0d captured %0d rules %03h late %0d dup %0d err %0d trunc %0d",
                       position, kind, port, timestamp, wire_length, captured_length, rule_matches, late, duplicate, error, truncated);
    endfunction
  endclass

  // Host software's walk of the ring: blocks in ring order in, records out
  class cagg_host_ring;
    byte unsigned bytes[$];
    longint unsigned beat_cycle[$];
    longint unsigned consumed;
    longint unsigned blocks;
    bit broken;
    cagg_record records[$];

    function new();
      restart();
    endfunction

    function void restart();
      bytes.delete();
      beat_cycle.delete();
      records.delete();
      consumed = 0;
      blocks = 0;
      broken = 0;
    endfunction

    function void add_block(const ref byte unsigned block[$], const ref longint unsigned cycles[$]);
      foreach (block[i])
        bytes.push_back(block[i]);
      foreach (cycles[i])
        beat_cycle.push_back(cycles[i]);
      blocks++;
      parse();
    endfunction

    // Records follow one another with no gap and run on across block ends.
    function void parse();
      cagg_record record;
      bit [127:0] header;
      int size;
      int block_left;
      while (!broken && bytes.size() >= 16) begin
        for (int i = 0; i < 16; i++)
          header[8*i +: 8] = bytes[i];
        record = new();
        record.unpack(header);
        record.position = consumed;
        record.header_cycle = beat_cycle[0];
        size = record.size();
        if (record.kind != RECORD_FRAME && record.kind != RECORD_PAD) begin
          mismatch($sformatf("unknown record type %0d; the walk of the ring stops (%s)", record.kind, record.describe()));
          broken = 1;
          return;
        end
        if (bytes.size() < size)
          return;
        if (record.reserved != 0)
          mismatch($sformatf("header bits 119:108 are %03h, not 0 (%s)", record.reserved, record.describe()));
        block_left = BLOCK_BYTES - int'(consumed % BLOCK_BYTES);
        if (record.kind == RECORD_PAD) begin
          if (record.timestamp != 0 || record.wire_length != 0)
            mismatch($sformatf("pad record with a timestamp or wire length (%s)", record.describe()));
          if (size != block_left)
            mismatch($sformatf("pad record of %0d bytes does not end at the block boundary %0d bytes on (%s)",
                               size, block_left, record.describe()));
        end else begin
          for (int i = 0; i < record.captured_length; i++)
            record.data.push_back(bytes[16 + i]);
          for (int i = 16 + record.captured_length; i < size; i++)
            if (bytes[i] != 0) begin
              mismatch($sformatf("padding byte %0d after the frame data is %02h (%s)", i - 16, bytes[i], record.describe()));
              break;
            end
        end
        records.push_back(record);
        consume(size);
      end
    endfunction

    function void consume(int size);
      longint unsigned first_beat = consumed / 32;
      longint unsigned next_beat;
      for (int i = 0; i < size; i++)
        void'(bytes.pop_front());
      consumed += size;
      next_beat = consumed / 32;
      for (longint unsigned b = first_beat; b < next_beat; b++)
        void'(beat_cycle.pop_front());
    endfunction
  endclass

  // A time window in which frames of one port (or every port, -1) get a relaxed check
  typedef enum int {WINDOW_OVERFLOW, WINDOW_RELAXED, WINDOW_DUP_UNKNOWN} window_kind_e;

  class cagg_window;
    window_kind_e kind;
    int port;
    real from_ns;
    real until_ns;

    function new(window_kind_e kind, int port, real from_ns, real until_ns);
      this.kind = kind;
      this.port = port;
      this.from_ns = from_ns;
      this.until_ns = until_ns;
    endfunction

    function bit covers(cagg_frame frame);
      return (port < 0 || port == frame.port) && frame.end_ns >= from_ns && frame.start_ns <= until_ns;
    endfunction
  endclass

  // The scoreboard: expected frames per port, release order, the duplicate table and the counters
  class cagg_scoreboard;
    cagg_port_config port_config[PORTS];
    cagg_top_config top;
    cagg_frame pending[PORTS][$];
    cagg_frame overdue[PORTS][$];
    cagg_window windows[$];
    int epoch[PORTS];

    bit table_valid[TABLE_ENTRIES];
    bit [20:0] table_tag[TABLE_ENTRIES];
    bit [16:0] table_time[TABLE_ENTRIES];
    bit table_unsure[TABLE_ENTRIES];
    longint unsigned history_time[TABLE_ENTRIES][$];
    bit [20:0] history_tag[TABLE_ENTRIES][$];
    bit history_unsure[TABLE_ENTRIES][$];
    longint unsigned sweep_until_time;

    bit released_any;
    longint unsigned last_time;
    int last_port;
    bit last_relaxed;
    longint unsigned newest_time;

    longint port_low[PORTS][PORT_COUNTERS];
    longint port_high[PORTS][PORT_COUNTERS];
    longint eligible_low[PORTS];
    longint eligible_high[PORTS];
    longint top_low[TOP_COUNTERS];
    longint top_high[TOP_COUNTERS];

    real core_reset_from_ns;
    real core_reset_until_ns;
    bit core_reset_open;

    int frames_added;
    int duplicate_records;
    int late_records;
    int matched_records;
    int truncated_records;
    int error_records;
    int frame_records;
    int pad_records;
    int lost[PORTS];
    int lost_total;
    int missing_total;

    function new();
      top = new();
      for (int p = 0; p < PORTS; p++) begin
        port_config[p] = new();
        epoch[p] = 0;
        lost[p] = 0;
        clear_port_counters(p);
      end
      clear_top();
      core_reset_from_ns = -1.0e9;
      core_reset_until_ns = -1.0e9;
      core_reset_open = 0;
      frames_added = 0;
      duplicate_records = 0;
      late_records = 0;
      matched_records = 0;
      truncated_records = 0;
      error_records = 0;
      frame_records = 0;
      pad_records = 0;
      lost_total = 0;
      missing_total = 0;
    endfunction

    function void clear_port_counters(int port);
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        port_low[port][c] = 0;
        port_high[port][c] = 0;
      end
      eligible_low[port] = 0;
      eligible_high[port] = 0;
    endfunction

    function void clear_top();
      for (int c = 0; c < TOP_COUNTERS; c++) begin
        top_low[c] = 0;
        top_high[c] = 0;
      end
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        table_valid[i] = 0;
        table_tag[i] = 0;
        table_time[i] = 0;
        table_unsure[i] = 0;
        history_time[i].delete();
        history_tag[i].delete();
        history_unsure[i].delete();
      end
      sweep_until_time = 0;
      released_any = 0;
      last_time = 0;
      last_port = 0;
      last_relaxed = 0;
      newest_time = 0;
    endfunction

    function void count(int port, int counter, bit sure);
      if (sure)
        port_low[port][counter]++;
      port_high[port][counter]++;
    endfunction

    function void count_top(int counter, bit sure);
      if (sure)
        top_low[counter]++;
      top_high[counter]++;
    endfunction

    // A window applies to frames that end later, and a relaxed or unknown window also to
    // frames already waiting for their record.
    function cagg_window open_window(window_kind_e kind, int port, real from_ns, real until_ns = 1.0e18);
      cagg_window window = new(kind, port, from_ns, until_ns);
      windows.push_back(window);
      if (kind != WINDOW_OVERFLOW)
        for (int p = 0; p < PORTS; p++)
          foreach (pending[p][i])
            if (!pending[p][i].seen && window.covers(pending[p][i])) begin
              if (kind == WINDOW_RELAXED)
                pending[p][i].relaxed = 1;
              else
                pending[p][i].dup_unknown = 1;
            end
      return window;
    endfunction

    // registers written by the bench
    function void register_written(bit [15:0] address, bit [31:0] data);
      int port;
      int old_window = top.dup_window;
      if (address >= PORT_BASE && address < PORT_BASE + PORT_STRIDE * PORTS) begin
        port = (address - PORT_BASE) / PORT_STRIDE;
        port_config[port].write((address - PORT_BASE) % PORT_STRIDE, data);
      end else begin
        top.write(address, data);
        // Entries may have been cleared under the shorter window, so they are no longer sure.
        if (address == ADDR_DUP_WINDOW && top.dup_window > old_window)
          for (int i = 0; i < TABLE_ENTRIES; i++) begin
            table_unsure[i] = 1;
            foreach (history_unsure[i][k])
              history_unsure[i][k] = 1;
          end
      end
    endfunction

    // A frame ended on the wire (or was cut, or was a stray beat)
    function void add_frame(cagg_frame frame);
      bit unsure_start;
      bit sure;
      frames_added++;
      frame.epoch = epoch[frame.port];
      frame.predict(port_config[frame.port]);
      if (frame.length() >= ABORT_LENGTH)
        frame.kind = FRAME_ABORTED;
      foreach (windows[i])
        if (windows[i].covers(frame))
          case (windows[i].kind)
            WINDOW_OVERFLOW: frame.may_overflow = 1;
            WINDOW_RELAXED: frame.relaxed = 1;
            WINDOW_DUP_UNKNOWN: frame.dup_unknown = 1;
          endcase
      if (frame.end_ns >= core_reset_from_ns - COMMIT_NS && (core_reset_open || frame.start_ns <= core_reset_until_ns + CLEAR_NS))
        frame.core_loss = 1;

      // a beat within 8 receive cycles after the reset release may be ignored
      unsure_start = frame.start_after_reset <= 8;
      sure = !unsure_start;

      if (frame.kind == FRAME_STRAY) begin
        frame.fate = FATE_EXCLUDED;
        frame.why = "stray beat";
        if (!frame.reset_inside)
          count(frame.port, ERRORS, sure);
        return;
      end
      if (frame.reset_inside) begin
        frame.fate = FATE_EXCLUDED;
        frame.why = "receive reset during the frame";
        // the frame may still be counted as a stray beat or frame by a port that leaves reset
        port_high[frame.port][ERRORS]++;
        port_high[frame.port][FRAMES]++;
        return;
      end

      count(frame.port, FRAMES, sure && frame.enabled);
      if (frame.kind == FRAME_ABORTED) begin
        frame.fate = FATE_EXCLUDED;
        frame.why = "aborted";
        count(frame.port, ABORTED, sure && frame.enabled);
        return;
      end
      if (!frame.enabled) begin
        frame.fate = FATE_EXCLUDED;
        frame.why = "port disabled";
        // whether a disabled port counts a frame with the error flag is not specified
        if (frame.error)
          count(frame.port, ERRORS, 0);
        return;
      end
      if (frame.filtered) begin
        frame.fate = FATE_EXCLUDED;
        frame.why = "filtered";
        count(frame.port, FILTERED, sure);
        if (frame.error)
          count(frame.port, ERRORS, 0);
        pending[frame.port].push_back(frame);
        return;
      end

      if (frame.error)
        count(frame.port, ERRORS, sure);
      // the specification does not say how a frame that meets a core reset is counted
      if (sure && !frame.core_loss) eligible_low[frame.port]++;
      eligible_high[frame.port]++;
      if (unsure_start || frame.may_overflow || frame.core_loss) begin
        frame.fate = FATE_OPTIONAL;
        frame.why = unsure_start ? "first beat within 8 cycles of the reset release" :
                    frame.core_loss ? "core reset" : "no FIFO room allowed";
      end else begin
        frame.fate = FATE_WRITTEN;
        frame.why = "";
        count(frame.port, CAPTURED, 1);
        frame.counted = 1;
      end
      pending[frame.port].push_back(frame);
    endfunction

    // receive reset of one port asserted
    function void rx_reset(int port, real now_ns);
      epoch[port]++;
      clear_port_counters(port);
      port_config[port].reset();
      foreach (pending[port][i])
        if (!pending[port][i].seen && pending[port][i].fate == FATE_WRITTEN && pending[port][i].end_ns > now_ns - COMMIT_NS) begin
          pending[port][i].fate = FATE_OPTIONAL;
          pending[port][i].why = "receive reset soon after its end";
          // it may reach the merge after the watermark of the port in reset has moved on
          pending[port][i].relaxed = 1;
        end
    endfunction

    // core reset asserted: what is not in host memory yet is lost
    function void core_reset_begin(real now_ns);
      core_reset_from_ns = now_ns;
      core_reset_open = 1;
      for (int p = 0; p < PORTS; p++)
        foreach (pending[p][i])
          if (!pending[p][i].seen && (pending[p][i].fate == FATE_WRITTEN || pending[p][i].fate == FATE_OPTIONAL)) begin
            if (pending[p][i].end_ns < now_ns - COMMIT_NS) begin
              pending[p][i].fate = FATE_STALE;
              pending[p][i].why = "not written before the core reset";
            end else begin
              // The record may not be committed yet, so its sure count in CAPTURED
              // from the frame's end becomes a possible one.
              if (pending[p][i].fate == FATE_WRITTEN && pending[p][i].counted && pending[p][i].epoch == epoch[p]) begin
                port_low[p][CAPTURED]--;
                eligible_low[p]--;
              end
              pending[p][i].fate = FATE_OPTIONAL;
              pending[p][i].why = "core reset soon after its end";
              pending[p][i].relaxed = 1;
            end
            pending[p][i].core_loss = 1;
          end
      clear_top();
      top.reset();
    endfunction

    // core reset released; sweep_time is the time count when the table sweep will be over
    function void core_reset_end(real now_ns, longint unsigned sweep_time);
      core_reset_until_ns = now_ns;
      core_reset_open = 0;
      sweep_until_time = sweep_time;
    endfunction

    function bit dup_lookup(bit [31:0] signature, longint unsigned timestamp, output bit unsure);
      int index = signature[10:0];
      bit [16:0] age;
      unsure = 0;
      if (top.dup_window == 0)
        return 0;
      if (!table_valid[index] || table_tag[index] != signature[31:11])
        return 0;
      age = timestamp[24:8] - table_time[index];
      unsure = table_unsure[index];
      return age < top.dup_window;
    endfunction

    function void dup_write(bit [31:0] signature, longint unsigned timestamp);
      int index = signature[10:0];
      table_valid[index] = 1;
      table_tag[index] = signature[31:11];
      table_time[index] = timestamp[24:8];
      // with the check off, or during the sweep after a core reset, the entry may not stay
      table_unsure[index] = top.dup_window == 0 || timestamp < sweep_until_time;
      history_time[index].push_back(timestamp);
      history_tag[index].push_back(signature[31:11]);
      history_unsure[index].push_back(table_unsure[index]);
      if (history_time[index].size() > 8) begin
        void'(history_time[index].pop_front());
        void'(history_tag[index].pop_front());
        void'(history_unsure[index].pop_front());
      end
    endfunction

    // The entry that a frame released at this time would have met: the newest write
    // stamped no later. Frames leave in timestamp order, so this holds for a frame
    // that was dropped and whose place in the release order is not seen.
    function bit dup_lookup_history(bit [31:0] signature, longint unsigned timestamp, output bit unsure);
      int index = signature[10:0];
      int newest = -1;
      bit [16:0] age;
      unsure = 0;
      if (top.dup_window == 0)
        return 0;
      foreach (history_time[index][k])
        if (history_time[index][k] <= timestamp)
          newest = k;
      if (newest < 0 || history_tag[index][newest] != signature[31:11])
        return 0;
      age = timestamp[24:8] - history_time[index][newest][24:8];
      unsure = history_unsure[index][newest];
      return age < top.dup_window;
    endfunction

    function bit same_content(cagg_frame frame, cagg_record record);
      if (frame.length() != record.wire_length || record.captured_length > frame.length())
        return 0;
      if (record.data.size() != record.captured_length)
        return 0;
      for (int i = 0; i < record.captured_length; i++)
        if (frame.data[i] != record.data[i])
          return 0;
      return 1;
    endfunction

    function bit in_time(cagg_frame frame, cagg_record record);
      return record.timestamp + 4 >= frame.time_low && record.timestamp <= frame.time_high;
    endfunction

    // A frame that is missing from host memory; the duplicate check may have dropped it
    function void frame_missing(cagg_frame frame, string context_text);
      bit unsure;
      bit dup_all = 1;
      bit dup_any = 0;
      if (frame.fate == FATE_STALE && frame.epoch == epoch[frame.port] && !frame.counted) begin
        // a frame that a second core reset discarded may have reached the FIFO first
        count(frame.port, CAPTURED, 0);
        count(frame.port, DROPPED, 0);
        frame.counted = 1;
      end
      if (frame.fate == FATE_EXCLUDED || frame.fate == FATE_STALE)
        return;
      if (top.dup_drop)
        for (longint unsigned t = frame.time_low - 4; t <= frame.time_high; t++) begin
          if (dup_lookup_history(frame.signature, t, unsure) && !unsure) dup_any = 1;
          else dup_all = 0;
          if (unsure || frame.dup_unknown) begin
            dup_any = 1;
            dup_all = 0;
          end
        end
      else
        dup_all = 0;
      if (dup_all || (dup_any && frame.fate == FATE_OPTIONAL) || (dup_any && frame.dup_unknown)) begin
        // dropped as a duplicate: released and counted, not written
        count_top(RELEASED, 1);
        count_top(DUPLICATES, 1);
        count_top(LATE, 0);
        if (frame.epoch == epoch[frame.port] && !frame.counted) begin
          count(frame.port, CAPTURED, 1);
          frame.counted = 1;
        end
        return;
      end
      if (dup_any) begin
        // some stamps in the frame's range make it a duplicate, others do not
        count_top(RELEASED, 0);
        count_top(DUPLICATES, 0);
        return;
      end
      if (frame.fate == FATE_WRITTEN) begin
        missing_total++;
        mismatch($sformatf("%s was never written to host memory (%s)", frame.describe(), context_text));
        overdue[frame.port].push_back(frame);
        return;
      end
      lost[frame.port]++;
      lost_total++;
      if (frame.epoch == epoch[frame.port] && !frame.counted) begin
        if (frame.core_loss) begin
          count(frame.port, CAPTURED, 0);
          count(frame.port, DROPPED, 0);
        end else if (frame.may_overflow)
          count(frame.port, DROPPED, 1);
        else begin
          count(frame.port, CAPTURED, 0);
          count(frame.port, DROPPED, 0);
        end
        frame.counted = 1;
      end
    endfunction

    // A record from host memory
    function void check_record(cagg_record record);
      cagg_frame frame;
      int found = -1;
      int port = record.port;
      bit expected_dup;
      bit unsure;

      if (record.kind == RECORD_PAD) begin
        pad_records++;
        return;
      end
      frame_records++;
      foreach (pending[port][i])
        if (!pending[port][i].seen && pending[port][i].fate != FATE_EXCLUDED && same_content(pending[port][i], record) && in_time(pending[port][i], record)) begin
          found = i;
          break;
        end
      if (found < 0)
        foreach (pending[port][i])
          if (!pending[port][i].seen && same_content(pending[port][i], record)) begin
            found = i;
            break;
          end
      if (found < 0) begin
        // a frame already reported missing that turns up later
        foreach (overdue[port][i])
          if (same_content(overdue[port][i], record) && in_time(overdue[port][i], record)) begin
            mismatch($sformatf("%s was written only now, after it had been reported missing (%s)",
                               overdue[port][i].describe(), record.describe()));
            missing_total--;
            overdue[port].delete(i);
            count_top(RELEASED, 1);
            count_top(WRITTEN, 1);
            return;
          end
        mismatch($sformatf("no frame sent on port %0d matches the %s%s", port, record.describe(), closest(record)));
        return;
      end

      // frames before it on the same port were skipped
      for (int i = 0; i < found; i++)
        frame_missing(pending[port].pop_front(), $sformatf("a later frame of the port came at ring byte %0d", record.position));
      frame = pending[port].pop_front();
      frame.seen = 1;

      if (frame.fate == FATE_EXCLUDED)
        mismatch($sformatf("%s was written, but should not be: %s (%s)", frame.describe(), frame.why, record.describe()));
      if (frame.fate == FATE_STALE)
        mismatch($sformatf("%s was written after a core reset that should have lost it: %s (%s)", frame.describe(), frame.why, record.describe()));

      // header fields
      if (!in_time(frame, record))
        mismatch($sformatf("%s: timestamp %0d outside %0d..%0d (T-4..T)", frame.describe(), record.timestamp, frame.time_low - 4, frame.time_high));
      if (record.captured_length != frame.captured_length)
        mismatch($sformatf("%s: captured length %0d, expected %0d", frame.describe(), record.captured_length, frame.captured_length));
      if (record.truncated != frame.truncated)
        mismatch($sformatf("%s: truncated flag %0d, expected %0d", frame.describe(), record.truncated, frame.truncated));
      if (record.rule_matches != frame.rule_matches)
        mismatch($sformatf("%s: rule rule_matches %03h, expected %03h", frame.describe(), record.rule_matches, frame.rule_matches));
      if (record.error != frame.error)
        mismatch($sformatf("%s: error flag %0d, expected %0d", frame.describe(), record.error, frame.error));

      // release order
      if (!record.late) begin
        if (released_any && record.timestamp < last_time)
          mismatch($sformatf("%s: timestamp %0d released after %0d (port %0d) without the late flag",
                             frame.describe(), record.timestamp, last_time, last_port));
        else if (released_any && record.timestamp == last_time && port < last_port && !frame.relaxed && !last_relaxed)
          mismatch($sformatf("%s: equal timestamps %0d, port %0d released after port %0d",
                             frame.describe(), record.timestamp, port, last_port));
      end else begin
        if (!frame.relaxed)
          mismatch($sformatf("%s: late flag, though no reset, stopped clock or stopped time base came near it (timestamp %0d, previous record %0d from port %0d)",
                             frame.describe(), record.timestamp, last_time, last_port));
        else if (!released_any || record.timestamp >= newest_time)
          mismatch($sformatf("%s: late flag, but timestamp %0d is not below the last released %0d",
                             frame.describe(), record.timestamp, newest_time));
      end
      released_any = 1;
      last_time = record.timestamp;
      last_port = port;
      last_relaxed = frame.relaxed;
      if (record.timestamp > newest_time)
        newest_time = record.timestamp;

      // duplicate check
      expected_dup = dup_lookup(frame.signature, record.timestamp, unsure);
      if (frame.dup_unknown || unsure || record.late) begin
        if (record.duplicate && !expected_dup)
          mismatch($sformatf("%s: duplicate flag without a matching table entry (signature %08h)", frame.describe(), frame.signature));
      end else if (record.duplicate != expected_dup)
        mismatch($sformatf("%s: duplicate flag %0d, expected %0d (signature %08h, time %0d)",
                           frame.describe(), record.duplicate, expected_dup, frame.signature, record.timestamp));
      if (record.duplicate && top.dup_drop)
        mismatch($sformatf("%s: duplicate written although CTRL.DUP_DROP is 1", frame.describe()));
      if (!record.duplicate)
        dup_write(frame.signature, record.timestamp);

      if (record.rule_matches != 0) matched_records++;
      if (record.truncated) truncated_records++;
      if (record.error) error_records++;
      count_top(RELEASED, 1);
      count_top(WRITTEN, 1);
      if (record.late) begin
        count_top(LATE, 1);
        late_records++;
      end
      if (record.duplicate) begin
        count_top(DUPLICATES, 1);
        duplicate_records++;
      end
      if (frame.epoch == epoch[port] && !frame.counted) begin
        count(port, CAPTURED, 1);
        frame.counted = 1;
      end
    endfunction

    // the frame of that port that the record comes closest to, for the report
    function string closest(cagg_record record);
      foreach (pending[record.port][i]) begin
        cagg_frame frame = pending[record.port][i];
        if (frame.seen || frame.fate == FATE_EXCLUDED)
          continue;
        for (int b = 0; b < record.data.size() && b < frame.length(); b++)
          if (record.data[b] != frame.data[b])
            return $sformatf("; next expected %s, wire length %0d, first difference at byte %0d (%02h, expected %02h)",
                             frame.describe(), frame.length(), b, record.data[b], frame.data[b]);
        return $sformatf("; next expected %s, wire length %0d", frame.describe(), frame.length());
      end
      return "; no frame of that port is outstanding";
    endfunction

    // Everything sent has been written: what is left is missing
    function void settle(string context_text);
      for (int p = 0; p < PORTS; p++)
        while (pending[p].size() > 0)
          frame_missing(pending[p].pop_front(), context_text);
    endfunction

    function void check_port_counters(int port, bit [31:0] value[PORT_COUNTERS]);
      for (int c = 0; c < PORT_COUNTERS; c++)
        if (value[c] < port_low[port][c] || value[c] > port_high[port][c])
          mismatch($sformatf("port %0d %s is %0d, expected %0d..%0d (epoch %0d)", port, PORT_COUNTER_NAME[c], value[c],
                             port_low[port][c], port_high[port][c], epoch[port]));
      if (value[CAPTURED] + value[DROPPED] < eligible_low[port] || value[CAPTURED] + value[DROPPED] > eligible_high[port])
        mismatch($sformatf("port %0d CAPTURED + DROPPED is %0d, expected %0d..%0d frames that passed the rules",
                           port, value[CAPTURED] + value[DROPPED], eligible_low[port], eligible_high[port]));
    endfunction

    function void check_top_counters(bit [31:0] value[TOP_COUNTERS]);
      for (int c = 0; c < TOP_COUNTERS; c++)
        if (value[c] < top_low[c] || value[c] > top_high[c])
          mismatch($sformatf("%s is %0d, expected %0d..%0d", TOP_COUNTER_NAME[c], value[c], top_low[c], top_high[c]));
    endfunction
  endclass
endpackage
