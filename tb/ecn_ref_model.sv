`timescale 1ns / 1ps

package ecn_ref_model;

  // SIZES AND CONSTANTS
  localparam int PORTS = 8;
  localparam int PRIORITIES = 2;                // default of the top's PRIORITIES
  localparam int ENTRIES = 2048;
  localparam int CELLS = 512;
  localparam int MIN_LENGTH = 14;
  localparam int MAX_LENGTH = 2000;
  localparam int INIT_CYCLES = 600;
  localparam int FLUSH_BOUND = 1500;
  // The cancel reaches the port's output 8 cycles after the link falls, and
  // the link is driven one cycle before the core samples it, so a port may
  // finish a frame whose last beat it presented within this many cycles.
  localparam int CANCEL_CYCLES = 9;
  // Under load the cancel also waits for the descriptor engine's current
  // operation, at the longest an enqueue of seven copies (21 cycles).
  localparam int LOADED_CANCEL_CYCLES = CANCEL_CYCLES + 21;
  localparam int DEFAULT_QUEUE_LIMIT = 64;
  localparam int ERROR_LIMIT = 40;
  localparam logic [47:0] TEST_DESTINATION = 48'h01154E000001;
  localparam logic [15:0] TEST_TYPE = 16'h88E3;
  localparam byte unsigned ID_MARK = 8'hE5;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATION_LO    = 12'h008;
  localparam logic [11:0] REG_STATION_HI    = 12'h00C;
  localparam logic [11:0] REG_RING_INTERVAL = 12'h010;
  localparam logic [11:0] REG_RING_TIMEOUT  = 12'h014;
  localparam logic [11:0] REG_AGE_PERIOD    = 12'h018;
  localparam logic [11:0] REG_STATUS        = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h024;
  localparam logic [11:0] REG_FREE_CELLS    = 12'h028;
  localparam logic [11:0] REG_FREE_DESCS    = 12'h02C;
  localparam logic [11:0] REG_FLUSH         = 12'h030;
  localparam logic [11:0] REG_QUEUE_LIMIT   = 12'h034;
  localparam logic [11:0] REG_TABLE_CTRL    = 12'h040;
  localparam logic [11:0] REG_TABLE_LO      = 12'h044;
  localparam logic [11:0] REG_TABLE_HI      = 12'h048;
  localparam logic [11:0] REG_PROBE_CTRL    = 12'h050;
  localparam logic [11:0] REG_PROBE_RESULT  = 12'h054;
  localparam logic [11:0] REG_PORT_COUNT    = 12'h080;

  // LOOKUP RESULTS
  localparam int LOOKUP_FLOOD    = 0;
  localparam int LOOKUP_UNICAST  = 1;
  localparam int LOOKUP_UNUSABLE = 2;
  localparam int LOOKUP_FILTERED = 3;

  // BENCH STATE SHARED BY THE BFMS
  longint unsigned cycle;
  int error_count;
  bit core_in_reset;
  int core_resets;               // assertions of rst_core_n so far

  function automatic void fail(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ADDRESSES AND HASHES
  function automatic logic [10:0] hash1(logic [47:0] a);
    return a[10:0] ^ a[21:11] ^ a[32:22] ^ a[43:33] ^ {a[1:0], 5'b0, a[47:44]};
  endfunction

  function automatic logic [10:0] hash2(logic [47:0] a);
    return a[47:37] ^ a[36:26] ^ a[25:15] ^ a[14:4] ^ {a[3:0], 7'b0};
  endfunction

  function automatic int first_candidate(logic [47:0] a);
    logic [10:0] h1;
    h1 = hash1(a);
    return int'(h1);
  endfunction

  function automatic int second_candidate(logic [47:0] a);
    logic [10:0] h1;
    logic [10:0] h2;
    int bank;
    h1 = hash1(a);
    h2 = hash2(a);
    bank = (int'(h1[10:9]) + 1 + (int'(h2[10:9]) % 3)) % 4;
    return bank * 512 + int'(h2[8:0]);
  endfunction

  function automatic bit is_group(logic [47:0] a);
    return a[40];
  endfunction

  function automatic logic [63:0] make_entry(logic [47:0] address, int primary, int alternate,
                                             bit alternate_valid, int age, bit ring, bit fixed);
    logic [63:0] entry;
    entry = '0;
    entry[63] = 1'b1;
    entry[62:15] = address;
    entry[14:12] = 3'(primary);
    entry[11:9] = 3'(alternate);
    entry[8] = alternate_valid;
    entry[7:4] = 4'(age);
    entry[3] = ring;
    entry[2] = fixed;
    return entry;
  endfunction

  function automatic string entry_text(logic [63:0] entry);
    return $sformatf("valid %0d address %012h primary %0d alternate %0d/%0d age %0d ring %0d static %0d",
                     entry[63], entry[62:15], entry[14:12], entry[11:9], entry[8], entry[7:4],
                     entry[3], entry[2]);
  endfunction

  // FRAMES
  class ecn_frame;
    int id;
    int rx_port;
    byte unsigned data[$];
    bit bad;                    // tuser on the last beat
    int pause_beat = -1;        // source holds before this beat while rx_hold is set
    bit header_done;
    bit is_test;
    bit rx_blocked;             // receive port blocked at bytes 12 to 15
    int queue;
    int lookup;
    int lookup_port;
    bit [7:0] flood_mask;
    int flush_epoch;
    bit finished;
    bit discarded;
    bit optional;               // may be dropped for lack of cells

    function automatic logic [47:0] destination();
      return {data[0], data[1], data[2], data[3], data[4], data[5]};
    endfunction

    function automatic logic [47:0] source();
      return {data[6], data[7], data[8], data[9], data[10], data[11]};
    endfunction

    function automatic string text();
      return $sformatf("id %0d from port %0d (%0d bytes)", id, rx_port, data.size());
    endfunction
  endclass

  class ecn_copy;
    ecn_frame frame;
    int queue;
    bit twin;
  endclass

  int next_id = 1;

  // Frame layout: destination, source, optional VLAN tag, type 0x0800, then
  // the id marker and a 24-bit id, then random bytes.
  function automatic ecn_frame make_frame(int rx_port, logic [47:0] destination,
                                          logic [47:0] source, int length, int pcp = -1);
    ecn_frame frame;
    byte unsigned header[$];
    frame = new();
    frame.id = next_id;
    next_id++;
    frame.rx_port = rx_port;
    for (int i = 5; i >= 0; i--) header.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) header.push_back(source[8*i +: 8]);
    if (pcp >= 0) begin
      header.push_back(8'h81);
      header.push_back(8'h00);
      header.push_back(byte'((pcp << 5) | 0));
      header.push_back(8'h01);
    end
    header.push_back(8'h08);
    header.push_back(8'h00);
    header.push_back(ID_MARK);
    header.push_back(byte'(frame.id >> 16));
    header.push_back(byte'(frame.id >> 8));
    header.push_back(byte'(frame.id));
    for (int i = 0; i < length; i++) begin
      if (i < header.size()) frame.data.push_back(header[i]);
      else frame.data.push_back(byte'($urandom));
    end
    return frame;
  endfunction

  function automatic ecn_frame make_test_frame(int rx_port, logic [47:0] source, int number,
                                               int sending_port);
    ecn_frame frame;
    frame = new();
    frame.id = next_id;
    next_id++;
    frame.rx_port = rx_port;
    for (int i = 5; i >= 0; i--) frame.data.push_back(TEST_DESTINATION[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.data.push_back(source[8*i +: 8]);
    frame.data.push_back(TEST_TYPE[15:8]);
    frame.data.push_back(TEST_TYPE[7:0]);
    frame.data.push_back(byte'(number >> 8));
    frame.data.push_back(byte'(number));
    frame.data.push_back(byte'(sending_port));
    while (frame.data.size() < 64) frame.data.push_back(8'h00);
    return frame;
  endfunction

  function automatic int frame_id(const ref byte unsigned data[$]);
    int start;
    if (data.size() < 18) return 0;
    start = (data[12] == 8'h81 && data[13] == 8'h00) ? 18 : 14;
    if (data.size() < start + 4) return 0;
    if (data[start] != ID_MARK) return 0;
    return (int'(data[start + 1]) << 16) | (int'(data[start + 2]) << 8) | int'(data[start + 3]);
  endfunction

  function automatic bit is_test_bytes(const ref byte unsigned data[$]);
    logic [47:0] destination;
    if (data.size() < 14) return 0;
    destination = {data[0], data[1], data[2], data[3], data[4], data[5]};
    return destination == TEST_DESTINATION && data[12] == TEST_TYPE[15:8] && data[13] == TEST_TYPE[7:0];
  endfunction

  // STIMULUS AND SINK CONTROL
  ecn_frame rx_queue[PORTS][$];
  bit rx_busy[PORTS];
  bit rx_paused[PORTS];
  bit rx_hold[PORTS];
  int rx_gap_percent[PORTS];
  int rx_accepted_beats[PORTS];
  ecn_frame rx_current[PORTS];
  int tx_ready_percent[PORTS];
  int tx_ready_period[PORTS];   // tready once in this many cycles, 0 for tx_ready_percent
  int tx_beats[PORTS];
  longint unsigned tx_last_presented[PORTS];  // cycle the last beat now at the MAC was first presented
  bit tx_in_frame[PORTS];
  bit ring_loop;               // the bench closes the ring: a test frame sent on one ring port returns on the other
  bit [7:0] link_state;

  function automatic void send(ecn_frame frame);
    rx_queue[frame.rx_port].push_back(frame);
  endfunction

  function automatic bit sources_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (rx_queue[p].size() != 0 || rx_busy[p]) return 0;
    end
    return 1;
  endfunction

  // MODEL OF THE SWITCH
  class ecn_model;
    logic [63:0] entries[ENTRIES];
    bit [7:0] link;
    bit blocked1;
    bit manager;
    logic [47:0] station;
    int queue_limit;
    int flush_epoch;
    bit flushing;                 // ring_status[2]
    longint unsigned last_own_test;
    bit discard_next[PORTS];
    ecn_copy pending[PORTS][$];
    ecn_copy departed[PORTS][$];  // moved or released copies, for abort prefixes
    int order_log[PORTS][$];
    int drops[PORTS];
    bit drops_exact[PORTS];
    int sent[PORTS];
    int aborts[PORTS];
    int abort_length[PORTS];      // bytes taken ahead of the last abort beat
    int test_frames_seen[PORTS];
    int delivered;
    int copies_dropped;
    int crossed;
    bit expect_abort[PORTS];
    longint unsigned abort_cycle[PORTS];
    longint unsigned link_fall[PORTS];

    function new();
      reset();
    endfunction

    // Core reset: table, queues and registers go back to reset.
    function automatic void reset();
      for (int i = 0; i < ENTRIES; i++) entries[i] = '0;
      for (int p = 0; p < PORTS; p++) begin
        pending[p].delete();
        departed[p].delete();
        discard_next[p] = 1;
        drops[p] = 0;
        drops_exact[p] = 1;
        sent[p] = 0;
        expect_abort[p] = 1;
      end
      blocked1 = 0;
      flushing = 0;
      manager = 0;
      station = '0;
      queue_limit = DEFAULT_QUEUE_LIMIT;
    endfunction

    // MAC TABLE
    function automatic int find(logic [47:0] address);
      int first;
      int second;
      first = first_candidate(address);
      second = second_candidate(address);
      if (entries[first][63] && entries[first][62:15] == address) return first;
      if (entries[second][63] && entries[second][62:15] == address) return second;
      return -1;
    endfunction

    function automatic void learn(logic [47:0] address, int port);
      int index;
      int first;
      int second;
      if (is_group(address)) return;
      index = find(address);
      if (index >= 0) begin
        if (entries[index][2]) return;
        entries[index][14:12] = 3'(port);
        entries[index][7:4] = 4'd0;
        entries[index][3] = port < 2;
        return;
      end
      first = first_candidate(address);
      second = second_candidate(address);
      if (!entries[first][63]) index = first;
      else if (!entries[second][63]) index = second;
      else if (entries[first][2] && entries[second][2]) return;
      else if (entries[first][2]) index = second;
      else if (entries[second][2]) index = first;
      else if (entries[second][7:4] > entries[first][7:4]) index = second;
      else index = first;
      entries[index] = make_entry(address, port, 0, 0, 0, port < 2, 0);
    endfunction

    function automatic void flush();
      flush_epoch++;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entries[i][63] && entries[i][3] && !entries[i][2]) entries[i] = '0;
      end
    endfunction

    function automatic bit [7:0] usable();
      bit [7:0] ports;
      ports = link;
      if (blocked1) ports[1] = 0;
      return ports;
    endfunction

    // FORWARDING
    // The destination is resolved when the header has been received, so that
    // table and link changes later in a long frame do not move its lookup.
    function automatic void header(ecn_frame frame);
      logic [47:0] destination;
      int index;
      int port;
      int pcp;
      if (frame.header_done) return;
      frame.header_done = 1;
      frame.flush_epoch = flush_epoch;
      frame.rx_blocked = manager && blocked1 && frame.rx_port == 1;
      if (frame.data.size() < MIN_LENGTH) return;
      destination = frame.destination();
      pcp = 0;
      if (frame.data.size() > 14 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00) pcp = frame.data[14] >> 5;
      frame.queue = (pcp * PRIORITIES) / 8;
      frame.is_test = frame.rx_port < 2 && is_test_bytes(frame.data);
      frame.flood_mask = usable() & ~(8'd1 << frame.rx_port);
      frame.lookup = LOOKUP_FLOOD;
      if (is_group(destination)) return;
      index = find(destination);
      if (index < 0) return;
      port = entries[index][14:12];
      if (port >= 2 && !link[port]) begin
        if (entries[index][8] && link[entries[index][11:9]]) port = entries[index][11:9];
        else begin
          frame.lookup = LOOKUP_UNUSABLE;
          return;
        end
      end
      frame.lookup_port = port;
      frame.lookup = (port == frame.rx_port) ? LOOKUP_FILTERED : LOOKUP_UNICAST;
    endfunction

    function automatic int occupancy(int port, int queue);
      int count;
      count = 0;
      // most optional copies were dropped at receive, so none counts here
      foreach (pending[port][i]) if (pending[port][i].queue == queue && !pending[port][i].frame.optional) count++;
      return count;
    endfunction

    function automatic void enqueue(ecn_frame frame, int port, int queue, bit twin);
      ecn_copy copy;
      if (!link[port]) begin
        copies_dropped++;
        return;
      end
      if (occupancy(port, queue) >= queue_limit) begin
        copies_dropped++;
        return;
      end
      copy = new();
      copy.frame = frame;
      copy.queue = queue;
      copy.twin = twin;
      pending[port].push_back(copy);
    endfunction

    function automatic void count_drop(int port);
      drops[port]++;
    endfunction

    // End of a received frame: drop rules, learning, then the queues.
    function automatic void finish(ecn_frame frame);
      int rx;
      int length;
      bit [7:0] mask;
      bit [7:0] up;
      bit flood;
      bit twin;
      rx = frame.rx_port;
      length = frame.data.size();
      frame.finished = 1;
      if (!frame.header_done) header(frame);
      if (discard_next[rx]) begin
        discard_next[rx] = 0;
        frame.discarded = 1;
        return;
      end
      if (length < MIN_LENGTH || length > MAX_LENGTH || frame.bad) begin
        count_drop(rx);
        return;
      end

      // ring test frames
      if (frame.is_test && manager && frame.source() == station) last_own_test = cycle;
      if (frame.is_test) begin
        if (!manager && link[1 - rx]) enqueue(frame, 1 - rx, PRIORITIES - 1, 0);
        return;
      end
      if (frame.rx_blocked) begin
        count_drop(rx);
        return;
      end

      // learning, with ring-learned writes dropped while a flush runs
      if (!(rx < 2 && (frame.flush_epoch != flush_epoch || flushing))) learn(frame.source(), rx);

      // egress mask
      if (frame.lookup == LOOKUP_FILTERED) begin
        count_drop(rx);
        return;
      end
      if (frame.lookup == LOOKUP_UNUSABLE) begin
        drops_exact[rx] = 0;
        return;
      end
      flood = frame.lookup == LOOKUP_FLOOD;
      mask = flood ? frame.flood_mask : (8'd1 << frame.lookup_port);
      up = usable();
      for (int r = 0; r < 2; r++) begin
        if (mask[r] && !up[r]) begin
          mask[r] = 0;
          if (up[1 - r]) mask[1 - r] = 1;
        end
      end
      mask[rx] = 0;
      if (mask == 0) drops_exact[rx] = 0;
      twin = flood && mask[0] && mask[1];
      for (int p = 0; p < PORTS; p++) begin
        if (mask[p]) enqueue(frame, p, frame.queue, twin);
      end
    endfunction

    // RING AND LINK EVENTS
    function automatic void release_all(int port);
      foreach (pending[port][i]) departed[port].push_back(pending[port][i]);
      pending[port].delete();
    endfunction

    function automatic void splice(int from, int to);
      foreach (pending[from][i]) begin
        if (!pending[from][i].twin) pending[to].push_back(pending[from][i]);
      end
      release_all(from);
    endfunction

    function automatic void link_change(int port, bit up);
      link[port] = up;
      if (up) return;
      link_fall[port] = cycle;
      if (port >= 2) release_all(port);
      else if (link[1 - port]) splice(port, 1 - port);
      else release_all(port);
    endfunction

    // ring_status[1] is the time reference for blocking: the close splices
    // port 1 onto port 0 in the same step.
    function automatic void blocked_change(bit now_blocked);
      if (now_blocked && !blocked1) begin
        blocked1 = 1;
        splice(1, 0);
      end
      if (!now_blocked) blocked1 = 0;
    endfunction

    // TRANSMIT SIDE
    function automatic void check_test_frame(int port, const ref byte unsigned data[$]);
      logic [47:0] source;
      source = {data[6], data[7], data[8], data[9], data[10], data[11]};
      if (data.size() != 64) fail($sformatf("test frame on port %0d has %0d bytes", port, data.size()));
      if (source != station) fail($sformatf("test frame on port %0d has source %012h", port, source));
      if (data.size() > 16 && data[16] != port) fail($sformatf("test frame on port %0d names port %0d", port, data[16]));
      for (int i = 17; i < data.size(); i++) begin
        if (data[i] != 0) begin
          fail($sformatf("test frame on port %0d has byte %0d = %02h", port, i, data[i]));
          break;
        end
      end
    endfunction

    function automatic int match(int port, const ref byte unsigned data[$]);
      int id;
      id = frame_id(data);
      if (id != 0) begin
        foreach (pending[port][i]) if (pending[port][i].frame.id == id) return i;
      end
      foreach (pending[port][i]) if (pending[port][i].frame.data == data) return i;
      return -1;
    endfunction

    // A done that crossed the cancel of a splice or of a port going down
    // completes the frame on its first port. A spliced copy is still sent on
    // the other ring port.
    function automatic bit crossed_cancel(int port, const ref byte unsigned data[$]);
      foreach (departed[port][i]) begin
        if (departed[port][i].frame.data == data) begin
          departed[port].delete(i);
          crossed++;
          return 1;
        end
      end
      return 0;
    endfunction

    // Returns 1 for a test frame of the manager's own, which the caller may loop.
    function automatic bit transmitted(int port, const ref byte unsigned data[$]);
      int index;
      ecn_copy copy;
      sent[port]++;
      if (expect_abort[port]) begin
        fail($sformatf("port %0d sent a frame before its abort beat after reset", port));
        expect_abort[port] = 0;
      end
      index = match(port, data);
      if (index < 0 && manager && port < 2 && is_test_bytes(data)) begin
        check_test_frame(port, data);
        test_frames_seen[port]++;
        return 1;
      end

      // a port that is down sends no whole frame once its cancel has arrived
      if (!link[port] && tx_last_presented[port] > link_fall[port] + LOADED_CANCEL_CYCLES) begin
        fail($sformatf("port %0d is down and sent frame id %0d (%0d bytes) whole, its last beat presented %0d cycles after the link fell",
                       port, frame_id(data), data.size(), tx_last_presented[port] - link_fall[port]));
      end
      if (index < 0 && crossed_cancel(port, data)) return 0;
      if (index < 0) begin
        fail($sformatf("unexpected frame on port %0d: id %0d, %0d bytes, destination %02h%02h%02h%02h%02h%02h (duplicate, misrouted or dropped wrongly)",
                       port, frame_id(data), data.size(), data[0], data[1], data[2], data[3], data[4], data[5]));
        return 0;
      end
      copy = pending[port][index];

      // an optional copy that a later one passed was dropped for lack of cells
      for (int i = index - 1; i >= 0; i--) begin
        if (pending[port][i].frame.optional && pending[port][i].frame.rx_port == copy.frame.rx_port &&
            pending[port][i].queue == copy.queue) begin
          pending[port].delete(i);
          index--;
        end
      end

      if (copy.frame.data.size() != data.size()) begin
        fail($sformatf("frame %s on port %0d left with %0d bytes", copy.frame.text(), port, data.size()));
      end else begin
        foreach (data[i]) begin
          if (data[i] != copy.frame.data[i]) begin
            fail($sformatf("frame %s on port %0d: byte %0d is %02h, expected %02h",
                           copy.frame.text(), port, i, data[i], copy.frame.data[i]));
            break;
          end
        end
      end

      // order within one receive port, egress port and queue
      for (int i = 0; i < index; i++) begin
        if (pending[port][i].frame.rx_port == copy.frame.rx_port && pending[port][i].queue == copy.queue) begin
          fail($sformatf("frame %s overtaken on port %0d by %s", pending[port][i].frame.text(), port,
                         copy.frame.text()));
          break;
        end
      end
      order_log[port].push_back(copy.frame.id);
      pending[port].delete(index);
      delivered++;
      return 0;
    endfunction

    function automatic bit is_prefix(const ref ecn_copy copies[$], const ref byte unsigned data[$]);
      bit same;
      foreach (copies[i]) begin
        if (copies[i].frame.data.size() >= data.size()) begin
          same = 1;
          foreach (data[j]) begin
            if (data[j] != copies[i].frame.data[j]) begin
              same = 0;
              break;
            end
          end
          if (same) return 1;
        end
      end
      return 0;
    endfunction

    function automatic void aborted(int port, const ref byte unsigned data[$]);
      bit known;
      aborts[port]++;
      abort_length[port] = data.size();
      if (expect_abort[port]) begin
        expect_abort[port] = 0;
        abort_cycle[port] = cycle;
        if (data.size() != 0) fail($sformatf("port %0d sent %0d bytes before its abort beat after reset", port, data.size()));
        return;
      end
      if (data.size() == 0) return;
      known = is_prefix(pending[port], data) || is_prefix(departed[port], data);
      if (!known && manager && port < 2 && is_test_bytes(data)) known = 1;
      if (!known) fail($sformatf("port %0d aborted %0d bytes of no queued frame", port, data.size()));
    endfunction

    function automatic int pending_count();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending[p][i]) if (!pending[p][i].frame.optional) count++;
      end
      return count;
    endfunction

    function automatic void forget_optional();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = pending[p].size() - 1; i >= 0; i--) begin
          if (pending[p][i].frame.optional) pending[p].delete(i);
        end
      end
    endfunction

    function automatic void report_pending(string reason);
      int shown;
      shown = 0;
      for (int p = 0; p < PORTS; p++) begin
        foreach (pending[p][i]) begin
          if (pending[p][i].frame.optional) continue;
          if (shown < 12) fail($sformatf("%s: frame %s never left on port %0d", reason, pending[p][i].frame.text(), p));
          shown++;
        end
      end
    endfunction
  endclass

  ecn_model model;

endpackage
