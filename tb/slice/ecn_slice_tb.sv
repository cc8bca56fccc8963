`timescale 1ns / 1ps

module ecn_slice_tb;

  localparam real TICK_NS = 1.0;         // bench samples and drives 1 ns after each rising edge
  localparam logic [47:0] STATION = 48'h02EC5A000001;
  localparam logic [47:0] TEST_DESTINATION = 48'h01154E000001;
  localparam logic [47:0] BROADCAST = 48'hFFFFFFFFFFFF;
  localparam int MIN_LENGTH = 14;
  localparam int MAX_LENGTH = 2000;
  localparam int CELLS = 512;
  localparam int RX_DEPTH = 8;
  localparam int TX_DEPTH = 8;
  localparam int XREQ_DEPTH = 4;
  localparam int BREQ_DEPTH = 4;
  localparam int BRET_DEPTH = 6;
  localparam int QREQ_DEPTH = 4;
  localparam int TAGS = 32;
  localparam int PROBE_CYCLES = 7;
  localparam int INIT_BOUND = 600;
  localparam int FLUSH_BOUND = 1500;
  // A cut needs about 16 cycles: the cancel's input register, the last station's answer within the line's 8-cycle
  // credit loop, and four requests ahead of it in the buffer. The bound is four times that for the bench's stalls.
  // No answer waits for the MAC, since a frame let go whole is answered with op whole at once.
  localparam int ANSWER_BOUND = 64;
  // From tx_discard to op whole on qreq: the port's 4-cycle judge window, the tx_whole input register, the port's
  // request register and the merge's, and up to 3 cycles behind the other sources of the merge.
  localparam int WHOLE_BOUND = 10;
  // The ring ports' discard passes the margin relay before their station registers its answer.
  localparam int STATION_DELAY_MAX = 2;
  // With qreq free: the tx_whole input register, the port's request register and the merge's.
  localparam int WHOLE_DELAY = 3;
  // With qreq free: the tx_left input register, the line count, the port's request register and the merge's.
  localparam int LEFT_DELAY = 4;

  localparam int OP_ALLOC = 0;
  localparam int OP_NEXT = 1;
  localparam int OP_ENQUEUE = 2;
  localparam int OP_DISCARD = 3;
  localparam int OP_DONE = 4;
  localparam int OP_CUT = 5;
  localparam int OP_WHOLE = 6;
  localparam int OP_LEFT = 7;
  localparam int RSP_ALLOC = 0;
  localparam int RSP_NEXT = 1;
  localparam int RSP_DISPATCH = 2;
  localparam int TARGET_TABLE = 2;

  localparam int KIND_ENQUEUE = 0;
  localparam int KIND_DISCARD = 1;       // every byte stored, then dropped and counted
  localparam int KIND_CUT_SHORT = 2;     // dropped and counted before the end is stored
  localparam int KIND_CONSUMED = 3;      // a test frame that the slice takes, not counted
  localparam int KIND_SILENT = 4;

  localparam int CANCEL_NONE = 0;
  localparam int CANCEL_IN_FRAME = 1;    // while the frame's beats are presented
  localparam int CANCEL_IN_LINE = 2;     // every beat presented, some still in the station
  localparam int CANCEL_LEFT = 3;        // the last beat has left the station, no done seen yet
  localparam int CANCEL_AT_DONE = 4;     // in the cycle in which the frame's done is on qreq
  localparam int CANCEL_HELD = 5;        // a dispatch that the port holds and has not started
  localparam int CANCEL_AT_MAC = 6;      // the frame's last beat waits alone in the station for the MAC

  localparam int CELL_FREE = 0;
  localparam int CELL_HELD = 1;
  localparam int CELL_STORED = 2;

  // CLOCK AND RESET
  real period_ns;
  logic clk_core;
  logic tick;
  logic rst_n;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    tick = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(TICK_NS);
      tick = 1'b1;
      #(period_ns / 2.0 - TICK_NS);
      clk_core = 1'b0;
      tick = 1'b0;
    end
  end

  // SLICE PORTS
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [1:0]  slice_id;
  logic        rx_valid [2];
  logic [31:0] rx_data [2];
  logic [3:0]  rx_keep [2];
  logic        rx_last [2];
  logic        rx_user [2];
  logic        rx_credit [2];
  logic        tx_valid [2];
  logic [31:0] tx_data [2];
  logic [3:0]  tx_keep [2];
  logic        tx_last [2];
  logic        tx_user [2];
  logic        tx_credit [2];
  logic        tx_whole [2];
  logic        xreq_valid;
  logic [1:0]  xreq_bank;
  logic [1:0]  xreq_target;
  logic [8:0]  xreq_addr;
  logic        xreq_write;
  logic [63:0] xreq_wdata;
  logic [4:0]  xreq_tag;
  logic        xreq_credit;
  logic        xret_valid;
  logic [4:0]  xret_tag;
  logic [63:0] xret_data;
  logic        breq_valid;
  logic [1:0]  breq_src;
  logic [1:0]  breq_target;
  logic [8:0]  breq_addr;
  logic        breq_write;
  logic [63:0] breq_wdata;
  logic [4:0]  breq_tag;
  logic        breq_credit;
  logic        bret_valid;
  logic [1:0]  bret_dst;
  logic [4:0]  bret_tag;
  logic [63:0] bret_data;
  logic        bret_credit;
  logic        qreq_valid;
  logic [2:0]  qreq_op;
  logic        qreq_port;
  logic [8:0]  qreq_cell;
  logic [8:0]  qreq_cell2;
  logic [10:0] qreq_length;
  logic [7:0]  qreq_mask;
  logic [2:0]  qreq_pcp;
  logic        qreq_credit;
  logic        qrsp_valid;
  logic [1:0]  qrsp_op;
  logic        qrsp_port;
  logic        qrsp_ok;
  logic [8:0]  qrsp_cell;
  logic [10:0] qrsp_length;
  logic        qrsp_skip;
  logic [1:0]  qrsp_cancel;
  logic [7:0]  port_up;
  logic [7:0]  port_blocked;
  logic [47:0] station;
  logic        manager;
  logic [1:0]  ring_send;
  logic [1:0]  ring_seen;
  logic        age_tick;
  logic        flush_req;
  logic        flush_done;
  logic        init_done;
  logic        mgmt_valid;
  logic [1:0]  mgmt_op;
  logic [1:0]  mgmt_bank;
  logic [1:0]  mgmt_target;
  logic [8:0]  mgmt_index;
  logic [63:0] mgmt_wdata;
  logic        mgmt_rvalid;
  logic [63:0] mgmt_rdata;
  logic        rx_drop [2];
  logic        tx_discard [2];

  ecn_slice dut (
      .clk_core    (clk_core),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .slice_id    (slice_id),
      .rx0_valid   (rx_valid[0]),
      .rx0_data    (rx_data[0]),
      .rx0_keep    (rx_keep[0]),
      .rx0_last    (rx_last[0]),
      .rx0_user    (rx_user[0]),
      .rx0_credit  (rx_credit[0]),
      .rx1_valid   (rx_valid[1]),
      .rx1_data    (rx_data[1]),
      .rx1_keep    (rx_keep[1]),
      .rx1_last    (rx_last[1]),
      .rx1_user    (rx_user[1]),
      .rx1_credit  (rx_credit[1]),
      .tx0_valid   (tx_valid[0]),
      .tx0_data    (tx_data[0]),
      .tx0_keep    (tx_keep[0]),
      .tx0_last    (tx_last[0]),
      .tx0_user    (tx_user[0]),
      .tx0_credit  (tx_credit[0]),
      .tx0_left    (tx_credit[0]),
      .tx0_discard (tx_discard[0]),
      .tx0_whole   (tx_whole[0]),
      .tx1_valid   (tx_valid[1]),
      .tx1_data    (tx_data[1]),
      .tx1_keep    (tx_keep[1]),
      .tx1_last    (tx_last[1]),
      .tx1_user    (tx_user[1]),
      .tx1_credit  (tx_credit[1]),
      .tx1_left    (tx_credit[1]),
      .tx1_discard (tx_discard[1]),
      .tx1_whole   (tx_whole[1]),
      .xreq_valid  (xreq_valid),
      .xreq_bank   (xreq_bank),
      .xreq_target (xreq_target),
      .xreq_addr   (xreq_addr),
      .xreq_write  (xreq_write),
      .xreq_wdata  (xreq_wdata),
      .xreq_tag    (xreq_tag),
      .xreq_credit (xreq_credit),
      .xret_valid  (xret_valid),
      .xret_tag    (xret_tag),
      .xret_data   (xret_data),
      .breq_valid  (breq_valid),
      .breq_src    (breq_src),
      .breq_target (breq_target),
      .breq_addr   (breq_addr),
      .breq_write  (breq_write),
      .breq_wdata  (breq_wdata),
      .breq_tag    (breq_tag),
      .breq_credit (breq_credit),
      .bret_valid  (bret_valid),
      .bret_dst    (bret_dst),
      .bret_tag    (bret_tag),
      .bret_data   (bret_data),
      .bret_credit (bret_credit),
      .qreq_valid  (qreq_valid),
      .qreq_op     (qreq_op),
      .qreq_port   (qreq_port),
      .qreq_cell   (qreq_cell),
      .qreq_cell2  (qreq_cell2),
      .qreq_length (qreq_length),
      .qreq_mask   (qreq_mask),
      .qreq_pcp    (qreq_pcp),
      .qreq_credit (qreq_credit),
      .qrsp_valid  (qrsp_valid),
      .qrsp_op     (qrsp_op),
      .qrsp_port   (qrsp_port),
      .qrsp_ok     (qrsp_ok),
      .qrsp_cell   (qrsp_cell),
      .qrsp_length (qrsp_length),
      .qrsp_skip   (qrsp_skip),
      .qrsp_cancel (qrsp_cancel),
      .port_up     (port_up),
      .port_blocked(port_blocked),
      .station     (station),
      .manager     (manager),
      .ring_send   (ring_send),
      .ring_seen   (ring_seen),
      .age_tick    (age_tick),
      .flush_req   (flush_req),
      .flush_done  (flush_done),
      .init_done   (init_done),
      .mgmt_valid  (mgmt_valid),
      .mgmt_op     (mgmt_op),
      .mgmt_bank   (mgmt_bank),
      .mgmt_target (mgmt_target),
      .mgmt_index  (mgmt_index),
      .mgmt_wdata  (mgmt_wdata),
      .mgmt_rvalid (mgmt_rvalid),
      .mgmt_rdata  (mgmt_rdata),
      .rx0_drop    (rx_drop[0]),
      .rx1_drop    (rx_drop[1])
  );

  // FRAMES
  class slice_frame;
    int id;
    int port;                            // local receive port
    byte unsigned data[$];
    bit bad;
    int kind;
    bit [7:0] mask;
    int pcp;
    bit learn;
    bit short_of_cells;                  // an alloc of this frame is refused
    int cells[$];
    int copies;

    function new();
      id = 0;
      port = 0;
      bad = 1'b0;
      kind = KIND_ENQUEUE;
      mask = '0;
      pcp = 0;
      learn = 1'b0;
      short_of_cells = 1'b0;
      copies = 0;
    endfunction

    function logic [47:0] address(int first);
      logic [47:0] value;
      value = '0;
      for (int i = 0; i < 6; i++) value = {value[39:0], (first + i < data.size()) ? data[first + i] : 8'h00};
      return value;
    endfunction

    function string describe();
      return $sformatf("frame %0d (port %0d, %0d bytes)", id, port, data.size());
    endfunction
  endclass

  // BENCH STATE
  string test_name;
  int sid;                               // slice position under test
  longint unsigned cycle;
  longint unsigned watchdog_cycles;
  int error_count;
  bit finished;
  int frame_count;
  int reset_ticks;
  bit init_seen;
  longint unsigned release_cycle;

  initial begin
    cycle = 0;
    watchdog_cycles = 60000;
    error_count = 0;
    finished = 1'b0;
    frame_count = 0;
    reset_ticks = 0;
    init_seen = 1'b0;
    release_cycle = 0;
    sid = 0;
    test_name = "";
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int global_port(int local_port);
    return 2 * sid + local_port;
  endfunction

  // MAC TABLE
  logic [63:0] table_memory [4][CELLS];  // the bank of this slice is a shadow of what it was given
  logic [63:0] buffer_memory [4][2][CELLS];
  bit place_used [4 * CELLS];
  bit lookup_place [4 * CELLS];
  bit buffer_known [4][2][CELLS];        // written since reset, so the shadow holds it
  bit table_exact;                       // the shadow of the own bank follows every write
  bit strict_length;                     // the interface's former wording: a discard's length is the bytes held

  function automatic logic [10:0] hash_first(logic [47:0] a);
    return a[10:0] ^ a[21:11] ^ a[32:22] ^ a[43:33] ^ {a[1:0], 5'b0, a[47:44]};
  endfunction

  function automatic logic [10:0] hash_second(logic [47:0] a);
    return a[47:37] ^ a[36:26] ^ a[25:15] ^ a[14:4] ^ {a[3:0], 7'b0};
  endfunction

  // Place of a candidate as bank * 512 + index.
  function automatic int candidate(logic [47:0] a, int which);
    logic [10:0] first;
    logic [10:0] second;
    int bank;
    first = hash_first(a);
    second = hash_second(a);
    if (which == 0) return int'(first);
    bank = (int'(first[10:9]) + 1 + (int'(second[10:9]) % 3)) % 4;
    return bank * CELLS + int'(second[8:0]);
  endfunction

  function automatic logic [63:0] make_entry(logic [47:0] address, int primary, int alternate, bit alternate_valid,
                                             int age, bit ring, bit fixed);
    return {1'b1, address, 3'(primary), 3'(alternate), alternate_valid, 4'(age), ring, fixed, 2'b00};
  endfunction

  function automatic logic [63:0] entry_at(int place);
    return table_memory[place / CELLS][place % CELLS];
  endfunction

  // A fresh address whose two candidates no other address of the run uses.
  function automatic logic [47:0] new_address(bit group);
    logic [47:0] a;
    int first;
    int second;
    forever begin
      a = {$urandom, $urandom};
      a[40] = group;
      a[41] = 1'b0;
      first = candidate(a, 0);
      second = candidate(a, 1);
      if (a == BROADCAST || a == TEST_DESTINATION || a == STATION) continue;
      if (place_used[first] || place_used[second]) continue;
      if (first / CELLS == sid && first % CELLS >= 384) continue;
      if (second / CELLS == sid && second % CELLS >= 384) continue;
      break;
    end
    place_used[first] = 1'b1;
    place_used[second] = 1'b1;
    return a;
  endfunction

  // RECEIVE STATIONS
  slice_frame rx_queue [2][$];
  slice_frame rx_frame [2];
  slice_frame rx_expect [2][$];
  int rx_beat [2];
  int rx_credits [2];
  int rx_gap_percent;
  int drops_expected [2];
  int drops_seen [2];
  longint unsigned rx_end_cycle [2];     // of the last beat given to the slice

  function automatic void clear_receive();
    for (int p = 0; p < 2; p++) begin
      rx_queue[p].delete();
      rx_expect[p].delete();
      rx_frame[p] = null;
      rx_beat[p] = 0;
      rx_credits[p] = RX_DEPTH;
      drops_expected[p] = 0;
      drops_seen[p] = 0;
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      rx_keep[p] = '0;
      rx_last[p] = 1'b0;
      rx_user[p] = 1'b0;
    end
  endfunction

  function automatic void drive_receive();
    slice_frame frame;
    int beats;
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] = 1'b0;
      rx_last[p] = 1'b0;
      rx_user[p] = 1'b0;
      if (rx_frame[p] == null && rx_queue[p].size() != 0) begin
        rx_frame[p] = rx_queue[p].pop_front();
        rx_beat[p] = 0;
        begin_frame(rx_frame[p]);
      end
      frame = rx_frame[p];
      if (frame == null || rx_credits[p] == 0 || int'($urandom_range(99)) < rx_gap_percent) continue;
      beats = (frame.data.size() + 3) / 4;
      rx_data[p] = '0;
      rx_keep[p] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_beat[p] * 4 + lane < frame.data.size()) begin
          rx_data[p][8*lane +: 8] = frame.data[rx_beat[p] * 4 + lane];
          rx_keep[p][lane] = 1'b1;
        end
      end
      rx_valid[p] = 1'b1;
      rx_last[p] = rx_beat[p] == beats - 1;
      rx_user[p] = rx_last[p] && frame.bad;
      rx_credits[p]--;
      rx_beat[p]++;
      if (rx_last[p]) begin
        rx_frame[p] = null;
        rx_end_cycle[p] = cycle;
      end
    end
  endfunction

  function automatic void take_receive_credits();
    for (int p = 0; p < 2; p++) begin
      if (rx_credit[p]) begin
        rx_credits[p]++;
        if (rx_credits[p] > RX_DEPTH) fail($sformatf("rx%0d_credit returned more beats than were sent", p));
      end
    end
  endfunction

  // FORWARDING MODEL
  typedef struct packed {
    logic [47:0] address;
    int port;                            // global receive port
    bit optional;
  } learn_note;

  learn_note learns [$];
  int ring_seen_expected [2];
  int ring_seen_count [2];
  longint unsigned ring_seen_cycle [2];

  function automatic bit is_test_frame(slice_frame frame);
    return sid == 0 && frame.data.size() >= 14 && frame.address(0) == TEST_DESTINATION &&
           frame.data[12] == 8'h88 && frame.data[13] == 8'hE3;
  endfunction

  // The slice's decision for a frame, from the table and port state as they stand.
  function automatic void predict(slice_frame frame);
    int length;
    int rx;
    logic [47:0] destination;
    logic [47:0] source;
    logic [63:0] entry;
    bit hit;
    int chosen;
    length = frame.data.size();
    rx = global_port(frame.port);
    destination = frame.address(0);
    source = frame.address(6);
    frame.mask = '0;
    frame.learn = 1'b0;
    frame.pcp = 0;
    if (length >= 15 && frame.data[12] == 8'h81 && frame.data[13] == 8'h00) frame.pcp = frame.data[14] >> 5;
    if (frame.kind == KIND_SILENT) return;
    if (length < MIN_LENGTH || length > MAX_LENGTH || frame.bad) begin
      frame.kind = KIND_DISCARD;
      return;
    end

    // test frames
    if (is_test_frame(frame)) begin
      if (manager) begin
        frame.kind = KIND_CONSUMED;
        if (source == station) ring_seen_expected[frame.port]++;
      end else begin
        frame.kind = KIND_ENQUEUE;
        frame.mask = 8'(1 << (1 - rx));
        frame.pcp = 7;
      end
      return;
    end

    if (port_blocked[rx]) begin
      frame.kind = KIND_CUT_SHORT;
      return;
    end

    // learning
    if (!source[40]) begin
      frame.learn = 1'b1;
      for (int which = 0; which < 2; which++) begin
        entry = entry_at(candidate(source, which));
        if (entry[63] && entry[62:15] == source && entry[2]) frame.learn = 1'b0;
      end
      entry = entry_at(candidate(source, 0));
      if (entry[63] && entry[2] && entry[62:15] != source) begin
        entry = entry_at(candidate(source, 1));
        if (entry[63] && entry[2] && entry[62:15] != source) frame.learn = 1'b0;
      end
    end

    // lookup
    hit = 1'b0;
    entry = '0;
    if (!destination[40]) begin
      for (int which = 0; which < 2; which++) begin
        if (entry_at(candidate(destination, which))[63] && entry_at(candidate(destination, which))[62:15] == destination) begin
          hit = 1'b1;
          entry = entry_at(candidate(destination, which));
        end
      end
    end
    frame.kind = KIND_ENQUEUE;
    if (!hit) begin
      frame.mask = port_up & ~port_blocked & ~8'(1 << rx);
      return;
    end
    chosen = int'(entry[14:12]);
    if (chosen >= 2 && !port_up[chosen]) begin
      if (entry[8] && port_up[entry[11:9]]) chosen = int'(entry[11:9]);
      else chosen = -1;
    end
    if (chosen < 0 || chosen == rx) frame.kind = KIND_DISCARD;
    else frame.mask = 8'(1 << chosen);
  endfunction

  function automatic int learns_owed();
    int count;
    count = 0;
    foreach (learns[i]) if (!learns[i].optional) count++;
    return count;
  endfunction

  function automatic void begin_frame(slice_frame frame);
    logic [47:0] destination;
    logic [47:0] source;
    destination = frame.address(0);
    source = frame.address(6);
    predict(frame);

    // A frame dropped for want of cells ended well, so whether it is learned is left open.
    if (frame.short_of_cells) frame.kind = KIND_CUT_SHORT;
    for (int which = 0; which < 2; which++) begin
      lookup_place[candidate(destination, which)] = 1'b1;
      lookup_place[candidate(source, which)] = 1'b1;
    end
    if (frame.kind == KIND_DISCARD || frame.kind == KIND_CUT_SHORT) drops_expected[frame.port]++;
    if (frame.kind != KIND_SILENT) rx_expect[frame.port].push_back(frame);
    if (frame.learn) learns.push_back('{address: source, port: global_port(frame.port), optional: frame.short_of_cells});
  endfunction

  function automatic slice_frame make_frame(int port, logic [47:0] destination, logic [47:0] source, int length, int pcp,
                                            bit bad = 1'b0);
    slice_frame frame;
    frame = new();
    frame_count++;
    frame.id = frame_count;
    frame.port = port;
    frame.bad = bad;
    for (int i = 5; i >= 0; i--) frame.data.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.data.push_back(source[8*i +: 8]);
    if (pcp >= 0) begin
      frame.data.push_back(8'h81);
      frame.data.push_back(8'h00);
      frame.data.push_back({3'(pcp), 5'($urandom_range(31))});
      frame.data.push_back(8'($urandom));
    end
    frame.data.push_back(8'h08);
    frame.data.push_back(8'h00);
    while (frame.data.size() < length) frame.data.push_back(8'($urandom));
    while (frame.data.size() > length) void'(frame.data.pop_back());
    return frame;
  endfunction

  function automatic slice_frame make_test_frame(int port, logic [47:0] source, int sequence_number);
    slice_frame frame;
    frame = make_frame(port, TEST_DESTINATION, source, 64, -1);
    frame.data[12] = 8'h88;
    frame.data[13] = 8'hE3;
    frame.data[14] = 8'(sequence_number >> 8);
    frame.data[15] = 8'(sequence_number);
    frame.data[16] = 8'(global_port(1 - port));
    for (int i = 17; i < 64; i++) frame.data[i] = 8'h00;
    return frame;
  endfunction

  function automatic void send(slice_frame frame);
    rx_queue[frame.port].push_back(frame);
  endfunction

  // TRANSMIT STATIONS
  slice_frame tx_queue [2][$];
  slice_frame dispatched [2];
  bit dispatch_skip [2];
  bit dispatch_answered [2];
  bit dispatch_sent [2];
  int cancelled_last [2];
  longint unsigned cancel_cycle [2];
  int cancel_wanted [2];
  int cancel_delay [2];                  // cycles for which the cancel's point must have held
  bit cancel_whole_possible [2];         // the frame's last beat had left the station at the cancel
  bit cancel_whole [2];                  // the cancel was answered with a done, so no abort beat is owed
  bit cancel_sent [2];                   // the frame's last beat had entered the station at the cancel
  bit cancel_drain [2];                  // the port was drained at the cancel, so the frame stays with it
  slice_frame cancelled [2];
  bit cancel_unstarted [2];              // no beat of the frame had been sent at the cancel
  slice_frame withdrawn [2];             // cut before it started, so the port must not touch it again
  bit discard_seen [2];                  // since the cancel
  longint unsigned discard_cycle [2];
  bit whole_given [2];                   // the station answered the cancel's discard with tx_whole
  bit answer_owed [2];                   // a cancel waits for its done, cut or whole
  bit answer_taken [2];                  // since the port's last dispatch answer
  bit answer_late [2];
  int tx_station [2];
  bit station_ends [2][$];               // a beat in the station, in order: it ends a frame
  bit mac_hold [2];                      // the MAC holds tready low
  bit mac_hold_last [2];                 // the MAC holds tready low while a frame's last beat is offered
  int whole_wait [2];                    // cycles to the station's tx_whole pulse, -1 for none
  longint unsigned whole_cycle [2];      // of the last tx_whole pulse
  int whole_delay_min;
  int whole_delay_max;
  longint unsigned abort_cycle [2];
  bit whole_pending [2];                 // op whole seen on qreq, its op left not yet
  int whole_beats [2];                   // beats in the station up to the last one of the frame found whole
  longint unsigned left_cycle [2];
  longint unsigned whole_taken_cycle [2]; // the MAC took the last beat of the frame let go whole
  bit strict_left_order;                 // nothing else uses qreq, so op whole and op left show without delay
  int tx_ready_percent;
  byte unsigned tx_bytes [2][$];
  bit tx_abort_owed [2];                 // after reset
  bit tx_abort_allowed [2];              // after a cancel
  int test_frames_owed [2];
  int test_frames_seen [2];

  function automatic void clear_transmit();
    for (int q = 0; q < 2; q++) begin
      tx_station[q] = 0;
      station_ends[q].delete();
      mac_hold[q] = 1'b0;
      mac_hold_last[q] = 1'b0;
      whole_wait[q] = -1;
      whole_cycle[q] = 0;
      abort_cycle[q] = 0;
      whole_pending[q] = 1'b0;
      whole_beats[q] = 0;
      left_cycle[q] = 0;
      whole_taken_cycle[q] = 0;
      tx_whole[q] = 1'b0;
      tx_bytes[q].delete();
      tx_abort_owed[q] = 1'b1;
      tx_abort_allowed[q] = 1'b0;
      test_frames_owed[q] = 0;
      test_frames_seen[q] = 0;
      tx_credit[q] = 1'b0;
    end
  endfunction

  function automatic void drive_transmit_credits();
    for (int q = 0; q < 2; q++) begin
      tx_credit[q] = 1'b0;
      if (tx_station[q] == 0 || mac_hold[q] || (mac_hold_last[q] && station_ends[q][0])) continue;
      if (int'($urandom_range(99)) < tx_ready_percent) begin
        tx_station[q]--;
        void'(station_ends[q].pop_front());
        if (whole_beats[q] > 0) begin
          whole_beats[q]--;
          if (whole_beats[q] == 0) whole_taken_cycle[q] = cycle;
        end
        tx_credit[q] = 1'b1;
      end
    end
  endfunction

  function automatic bit left_on_pins(int q);
    return qreq_valid && int'(qreq_op) == OP_LEFT && int'(qreq_port) == q;
  endfunction

  // The last station finds a frame whole when its last beat was offered to the MAC, or has left, at the discard.
  function automatic void drive_station();
    for (int q = 0; q < 2; q++) begin
      tx_whole[q] = 1'b0;
      if (tx_discard[q]) begin
        if (!answer_owed[q]) fail($sformatf("tx%0d_discard with no cancel waiting for its answer", q));
        else if (discard_seen[q]) fail($sformatf("tx%0d_discard a second time for the cancel of cycle %0d", q, cancel_cycle[q]));
        discard_seen[q] = 1'b1;
        discard_cycle[q] = cycle;
        if (answer_owed[q] && cancel_sent[q] && tx_station[q] <= 1) begin
          whole_wait[q] = int'($urandom_range(whole_delay_max, whole_delay_min));
          whole_beats[q] = tx_station[q];
        end
      end
      if (whole_wait[q] == 0) begin
        tx_whole[q] = 1'b1;
        whole_given[q] = 1'b1;
        whole_cycle[q] = cycle;
      end
      if (whole_wait[q] >= 0) whole_wait[q]--;
    end
  endfunction

  function automatic bit test_frame_format(int q);
    if (tx_bytes[q].size() != 64) return 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (tx_bytes[q][i] != TEST_DESTINATION[47 - 8*i -: 8]) return 1'b0;
      if (tx_bytes[q][6 + i] != station[47 - 8*i -: 8]) return 1'b0;
    end
    if (tx_bytes[q][12] != 8'h88 || tx_bytes[q][13] != 8'hE3) return 1'b0;
    if (tx_bytes[q][16] != 8'(global_port(q))) return 1'b0;
    for (int i = 17; i < 64; i++) if (tx_bytes[q][i] != 8'h00) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit sent_bytes_are(int q, slice_frame frame);
    if (tx_bytes[q].size() != frame.data.size()) return 1'b0;
    foreach (tx_bytes[q][i]) if (tx_bytes[q][i] != frame.data[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_transmit_frame(int q);
    slice_frame frame;
    frame = dispatched[q];
    if (test_frames_owed[q] > 0 && tx_bytes[q].size() >= 14 && tx_bytes[q][12] == 8'h88 && tx_bytes[q][13] == 8'hE3) begin
      if (!test_frame_format(q)) fail($sformatf("tx%0d sent a malformed test frame of %0d bytes", q, tx_bytes[q].size()));
      test_frames_owed[q]--;
      test_frames_seen[q]++;
      return;
    end
    if (withdrawn[q] != null && withdrawn[q] != frame && sent_bytes_are(q, withdrawn[q])) begin
      fail($sformatf("tx%0d sent %s after the cancel of its held dispatch was answered with a cut", q, withdrawn[q].describe()));
      return;
    end
    if (frame == null || dispatch_skip[q] || !dispatch_answered[q]) begin
      fail($sformatf("tx%0d sent a frame of %0d bytes with no frame dispatched to it", q, tx_bytes[q].size()));
      return;
    end
    if (!sent_bytes_are(q, frame)) begin
      fail($sformatf("tx%0d sent %0d bytes that differ from the dispatched %s", q, tx_bytes[q].size(), frame.describe()));
    end
    dispatch_sent[q] = 1'b1;
  endfunction

  function automatic void sample_transmit();
    bit abort;
    int bytes;
    for (int q = 0; q < 2; q++) begin
      if (!tx_valid[q]) continue;
      if (tx_station[q] >= TX_DEPTH) fail($sformatf("tx%0d sent a beat without a credit", q));
      tx_station[q]++;
      abort = tx_last[q] && tx_user[q] && tx_keep[q] == 4'b0001 && tx_data[q] == '0;
      station_ends[q].push_back(tx_last[q] && !abort);
      if (whole_beats[q] != 0) begin
        fail($sformatf("tx%0d sent a%s beat while the MAC still holds the last beat of the frame found whole", q, abort ? "n abort" : ""));
      end else if (whole_pending[q] && strict_left_order && !left_on_pins(q)) begin
        fail($sformatf("tx%0d sent a%s beat before op left of the frame let go whole", q, abort ? "n abort" : ""));
      end
      if (abort) abort_cycle[q] = cycle;
      if (tx_abort_owed[q] && !abort) begin
        fail($sformatf("tx%0d sent a beat before its abort beat after reset", q));
        tx_abort_owed[q] = 1'b0;
      end
      // beats of a cancelled frame may go on until the slice sees the cancel
      if (abort) begin
        if (tx_abort_owed[q]) tx_abort_owed[q] = 1'b0;
        else if (tx_abort_allowed[q]) tx_abort_allowed[q] = 1'b0;
        else fail($sformatf("tx%0d sent an abort beat with no cancel", q));
        tx_bytes[q].delete();
        continue;
      end
      if (!tx_last[q] && tx_keep[q] != 4'b1111) fail($sformatf("tx%0d keep %b on a beat that is not the last", q, tx_keep[q]));
      bytes = 4;
      if (tx_last[q]) begin
        case (tx_keep[q])
          4'b0001: bytes = 1;
          4'b0011: bytes = 2;
          4'b0111: bytes = 3;
          4'b1111: bytes = 4;
          default: begin
            fail($sformatf("tx%0d keep %b on a last beat", q, tx_keep[q]));
            bytes = 4;
          end
        endcase
        if (tx_user[q]) fail($sformatf("tx%0d tuser high on the last beat of a frame that is not an abort", q));
      end
      for (int lane = 0; lane < bytes; lane++) tx_bytes[q].push_back(tx_data[q][8*lane +: 8]);
      if (tx_last[q]) begin
        take_transmit_frame(q);
        tx_bytes[q].delete();
      end
    end
  endfunction

  // QUEUE MANAGER
  typedef struct packed {
    logic [2:0]  op;
    logic        port;
    logic [8:0]  cell_index;
    logic [8:0]  cell2;
    logic [10:0] length;
    logic [7:0]  mask;
    logic [2:0]  pcp;
    int          seen;
  } queue_request;


  typedef struct packed {
    int          ready;
    logic [1:0]  op;
    logic        port;
    logic        ok;
    logic [8:0]  cell_index;
    logic [10:0] length;
    logic        skip;
  } queue_answer;

  queue_request queue_requests [$];
  queue_answer queue_answers [$];
  int cell_state [CELLS];
  int cell_owner [CELLS];
  int cell_link [CELLS];
  bit cell_linked [CELLS];
  bit [7:0] cell_words [CELLS];
  int free_cells [$];
  int refuse_alloc [2];                  // refuse the alloc after this many more continuations (-1 never)
  int queue_stall_percent;
  int skip_percent;
  int enqueues_checked;
  int pcps_checked [8];
  int dones_seen;
  int skips_done;
  int cancels_done;
  int cuts_seen;
  int done_answers;
  int whole_answers;
  int lefts_seen;
  int answer_cycles_max;
  int whole_cycles_max;
  bit drained [2];                       // the port is down: a cancel keeps its frame, and every dispatch is a skip
  slice_frame parked [2];                // let go whole, waiting for its left
  int parked_last [2];
  int parked_cells [2][$];
  bit parked_frees [2];                  // the left frees a copy; after a splice the frame has moved on
  int retired_cells [2][$];              // of the frame whose left was taken, until they are allocated again

  function automatic void clear_queue_manager();
    queue_requests.delete();
    queue_answers.delete();
    free_cells.delete();
    for (int c = 0; c < CELLS; c++) begin
      cell_state[c] = CELL_FREE;
      cell_owner[c] = 0;
      cell_link[c] = 0;
      cell_linked[c] = 1'b0;
      cell_words[c] = '0;
    end
    // foreign bank traffic keeps to cells 480 to 511
    for (int c = 0; c < 480; c++) free_cells.push_back((c * 173 + 29) % 480);
    for (int q = 0; q < 2; q++) begin
      refuse_alloc[q] = -1;
      tx_queue[q].delete();
      dispatched[q] = null;
      dispatch_skip[q] = 1'b0;
      dispatch_answered[q] = 1'b0;
      dispatch_sent[q] = 1'b0;
      cancelled_last[q] = -1;
      cancel_cycle[q] = 0;
      cancel_wanted[q] = CANCEL_NONE;
      cancel_delay[q] = 0;
      cancel_whole_possible[q] = 1'b0;
      cancel_whole[q] = 1'b0;
      answer_owed[q] = 1'b0;
      answer_taken[q] = 1'b0;
      answer_late[q] = 1'b0;
      cancel_sent[q] = 1'b0;
      cancel_drain[q] = 1'b0;
      cancelled[q] = null;
      cancel_unstarted[q] = 1'b0;
      withdrawn[q] = null;
      discard_seen[q] = 1'b0;
      discard_cycle[q] = 0;
      whole_given[q] = 1'b0;
      drained[q] = 1'b0;
      parked[q] = null;
      parked_last[q] = -1;
      parked_cells[q].delete();
      parked_frees[q] = 1'b0;
      retired_cells[q].delete();
    end
    qreq_credit = 1'b0;
    qrsp_valid = 1'b0;
    qrsp_op = '0;
    qrsp_port = 1'b0;
    qrsp_ok = 1'b0;
    qrsp_cell = '0;
    qrsp_length = '0;
    qrsp_skip = 1'b0;
    qrsp_cancel = '0;
  endfunction

  function automatic void free_chain(slice_frame frame);
    foreach (frame.cells[i]) begin
      cell_state[frame.cells[i]] = CELL_FREE;
      cell_linked[frame.cells[i]] = 1'b0;
      free_cells.push_back(frame.cells[i]);
    end
    frame.cells.delete();
  endfunction

  // The chain from head as the allocs linked it, checked against what the port holds.
  function automatic bit walk_chain(int port, int head, int count, ref int cells[$], input string what);
    int cell_index;
    cells.delete();
    cell_index = head;
    for (int i = 0; i < count; i++) begin
      if (cell_state[cell_index] != CELL_HELD || cell_owner[cell_index] != port) begin
        fail($sformatf("%s: cell %0d of the chain is not held by receive port %0d", what, cell_index, port));
        return 1'b0;
      end
      cells.push_back(cell_index);
      if (i < count - 1) begin
        if (!cell_linked[cell_index]) begin
          fail($sformatf("%s: chain ends after %0d of %0d cells", what, i + 1, count));
          return 1'b0;
        end
        cell_index = cell_link[cell_index];
      end
    end
    return 1'b1;
  endfunction

  // Word w of a cell stands in bank w mod 4, buffer SRAM w div 4; byte k of a word in bits 8k+7:8k.
  function automatic bit stored_bytes_match(slice_frame frame, int cells[$]);
    int length;
    length = frame.data.size();
    for (int i = 0; i < length; i++) begin
      int cell_index;
      int word;
      cell_index = cells[i / 64];
      word = (i % 64) / 8;
      if (buffer_memory[word % 4][word / 4][cell_index][8 * (i % 8) +: 8] != frame.data[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit words_match(int cells[$], int length);
    for (int i = 0; i < cells.size(); i++) begin
      int bytes;
      int words;
      bytes = (length - 64 * i > 64) ? 64 : length - 64 * i;
      words = (bytes + 7) / 8;
      if (cell_words[cells[i]] != 8'((1 << words) - 1)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic slice_frame take_expected(int port, bit discard, string what);
    slice_frame frame;
    foreach (rx_expect[port][i]) begin
      if ((rx_expect[port][i].kind != KIND_ENQUEUE) == discard) begin
        frame = rx_expect[port][i];
        rx_expect[port].delete(i);
        return frame;
      end
    end
    fail($sformatf("%s from receive port %0d, and no received frame is owed one", what, port));
    return null;
  endfunction

  function automatic void serve_alloc(queue_request request);
    queue_answer answer;
    int cell_index;
    int port;
    port = int'(request.port);
    answer = '{ready: int'(cycle) + 2, op: 2'(RSP_ALLOC), port: request.port, ok: 1'b0, cell_index: '0, length: '0, skip: 1'b0};
    if (request.cell2[0]) begin
      if (cell_state[request.cell_index] != CELL_HELD || cell_owner[request.cell_index] != port || cell_linked[request.cell_index]) begin
        fail($sformatf("alloc of port %0d links after cell %0d, which is not the open end of its chain", port, request.cell_index));
      end
    end
    if (request.cell2[0] && refuse_alloc[port] == 0) begin
      refuse_alloc[port] = -1;
      queue_answers.push_back(answer);
      return;
    end
    if (request.cell2[0] && refuse_alloc[port] > 0) refuse_alloc[port]--;
    if (free_cells.size() == 0) begin
      queue_answers.push_back(answer);
      return;
    end
    cell_index = free_cells.pop_front();
    for (int q = 0; q < 2; q++) begin
      foreach (retired_cells[q][i]) begin
        if (retired_cells[q][i] == cell_index) begin
          retired_cells[q].delete(i);
          break;
        end
      end
    end
    cell_state[cell_index] = CELL_HELD;
    cell_owner[cell_index] = port;
    cell_linked[cell_index] = 1'b0;
    cell_words[cell_index] = '0;
    if (request.cell2[0]) begin
      cell_link[request.cell_index] = cell_index;
      cell_linked[request.cell_index] = 1'b1;
    end
    answer.ok = 1'b1;
    answer.cell_index = 9'(cell_index);
    queue_answers.push_back(answer);
  endfunction

  function automatic void serve_enqueue(queue_request request);
    slice_frame frame;
    int cells[$];
    int count;
    int port;
    string what;
    port = int'(request.port);
    frame = take_expected(port, 1'b0, "enqueue");
    if (frame == null) return;
    what = $sformatf("enqueue of %s", frame.describe());
    enqueues_checked++;
    if (int'(request.length) != frame.data.size()) fail($sformatf("%s: length %0d", what, request.length));
    if (request.mask != frame.mask) fail($sformatf("%s: mask %b, expected %b", what, request.mask, frame.mask));
    if (int'(request.pcp) != frame.pcp) fail($sformatf("%s: pcp %0d, the frame carries %0d", what, request.pcp, frame.pcp));
    else pcps_checked[frame.pcp]++;
    count = (frame.data.size() + 63) / 64;
    if (!walk_chain(port, int'(request.cell_index), count, cells, what)) return;
    if (count > 1 && int'(request.cell2) != cells[1]) fail($sformatf("%s: cell2 %0d, second cell %0d", what, request.cell2, cells[1]));
    if (cell_linked[cells[count - 1]]) fail($sformatf("%s: the chain goes on after its last cell", what));
    if (!words_match(cells, frame.data.size())) fail($sformatf("%s: the stored words do not cover the frame exactly", what));
    else if (!stored_bytes_match(frame, cells)) fail($sformatf("%s: stored bytes differ from the frame", what));
    frame.cells = cells;
    foreach (cells[i]) cell_state[cells[i]] = CELL_STORED;
    frame.copies = 0;
    for (int q = 0; q < 2; q++) begin
      if (request.mask[global_port(q)]) begin
        frame.copies++;
        tx_queue[q].push_back(frame);
      end
    end
    if (frame.copies == 0) free_chain(frame);
  endfunction

  // The queue manager frees ceil(length / 64) cells, so length is held to the chain that the port built.
  function automatic void serve_discard(queue_request request);
    slice_frame frame;
    int cells[$];
    int count;
    int port;
    int length;
    int stored;
    string what;
    port = int'(request.port);
    length = int'(request.length);
    frame = take_expected(port, 1'b1, "discard");
    if (frame == null) return;
    what = $sformatf("discard of %s", frame.describe());
    stored = (frame.data.size() > MAX_LENGTH) ? MAX_LENGTH : frame.data.size();
    count = (length + 63) / 64;
    if (length == 0) begin
      fail($sformatf("%s: length 0", what));
      return;
    end
    if (frame.kind == KIND_DISCARD && count != (stored + 63) / 64) begin
      fail($sformatf("%s: length %0d frees %0d cells, the frame holds %0d bytes", what, length, count, stored));
    end
    // The interface: 64 for each cell held, less one.
    if (length % 64 != 63) fail($sformatf("%s: length %0d is not 64 a cell held, less one", what, length));
    if (frame.kind == KIND_DISCARD && strict_length && length != stored) begin
      fail($sformatf("%s: length %0d, the chain holds %0d bytes", what, length, stored));
    end
    if (frame.kind != KIND_DISCARD && count > (stored + 63) / 64) begin
      fail($sformatf("%s: length %0d is more than the frame", what, length));
    end
    if (frame.short_of_cells && strict_length && length % 64 != 0) fail($sformatf("%s: length %0d is not 64 a cell", what, length));
    if (!walk_chain(port, int'(request.cell_index), count, cells, what)) return;
    if (int'(request.cell2) != cells[count - 1]) fail($sformatf("%s: last cell %0d, the chain ends at %0d", what, request.cell2, cells[count - 1]));
    if (frame.kind == KIND_DISCARD && !words_match(cells, stored)) fail($sformatf("%s: the stored words do not cover the bytes held", what));
    if (cell_linked[cells[count - 1]]) fail($sformatf("%s: the chain goes on after its last cell", what));
    frame.cells = cells;
    free_chain(frame);
  endfunction

  function automatic void release_copy(slice_frame frame);
    frame.copies--;
    if (frame.copies == 0) free_chain(frame);
  endfunction

  function automatic void finish_copy(int q);
    release_copy(dispatched[q]);
    dispatched[q] = null;
  endfunction

  function automatic bit holds_cell(slice_frame frame, int cell_index);
    if (frame == null) return 1'b0;
    foreach (frame.cells[i]) if (frame.cells[i] == cell_index) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void check_withdrawn(queue_request request, string name);
    int q;
    q = int'(request.port);
    if (holds_cell(withdrawn[q], int'(request.cell_index))) begin
      fail($sformatf("tx%0d sent op %s naming cell %0d of %s after the cancel of its held dispatch was answered with a cut", q,
                     name, request.cell_index, withdrawn[q].describe()));
    end
  endfunction

  function automatic void check_after_left(queue_request request, string name);
    int q;
    q = int'(request.port);
    foreach (retired_cells[q][i]) begin
      if (retired_cells[q][i] == int'(request.cell_index)) begin
        fail($sformatf("tx%0d sent op %s naming cell %0d of a frame after that frame's op left", q, name, request.cell_index));
        return;
      end
    end
  endfunction

  // A done sent before the cancel arrived is its answer too, so the answer may have been seen before the cancel.
  function automatic void take_answer(queue_request request);
    int q;
    int waited;
    q = int'(request.port);
    answer_owed[q] = 1'b0;
    answer_taken[q] = 1'b1;
    waited = request.seen - int'(cancel_cycle[q]);
    if (waited > answer_cycles_max) answer_cycles_max = waited;
    if (waited > ANSWER_BOUND && !answer_late[q]) begin
      fail($sformatf("tx%0d answered the cancel of cycle %0d after %0d cycles", q, cancel_cycle[q], waited));
    end
    answer_late[q] = 1'b0;
  endfunction

  function automatic bit answer_waiting(int q);
    foreach (queue_requests[i]) begin
      int op;
      op = int'(queue_requests[i].op);
      if (int'(queue_requests[i].port) == q && (op == OP_DONE || op == OP_CUT || op == OP_WHOLE)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // After a splice the cancelled frame has moved to the other port, so the done that answers its cancel is ignored.
  // After a drain the frame stays with the port, and the done completes it.
  function automatic void serve_done(queue_request request);
    int q;
    q = int'(request.port);
    dones_seen++;
    check_after_left(request, "done");
    check_withdrawn(request, "done");
    if (answer_owed[q]) begin
      if (int'(request.cell_index) != cancelled_last[q]) begin
        fail($sformatf("done from tx%0d answers the cancel of cycle %0d with cell %0d, the frame's last cell is %0d", q,
                       cancel_cycle[q], request.cell_index, cancelled_last[q]));
      end
      if (!cancel_whole_possible[q]) begin
        fail($sformatf("done from tx%0d answers the cancel of cycle %0d, which came before the frame's last beat left the station",
                       q, cancel_cycle[q]));
      end
      // A done that crossed the cancel went out before the port saw it, so the port cannot have discarded the frame.
      if (discard_seen[q]) begin
        fail($sformatf("done from tx%0d answers the cancel of cycle %0d after tx%0d_discard; a frame let go whole is answered with op whole",
                       q, cancel_cycle[q], q));
      end
      cancel_whole[q] = 1'b1;
      done_answers++;
      take_answer(request);
      if (cancel_drain[q] && cancelled[q] != null) release_copy(cancelled[q]);
      cancelled[q] = null;
      return;
    end
    if (answer_taken[q]) begin
      fail($sformatf("tx%0d answered the cancel of cycle %0d a second time, with a done", q, cancel_cycle[q]));
      return;
    end
    if (dispatched[q] == null || !dispatch_answered[q]) begin
      fail($sformatf("done from tx%0d with no frame dispatched", q));
      return;
    end
    if (int'(request.cell_index) != dispatched[q].cells[dispatched[q].cells.size() - 1]) begin
      fail($sformatf("done from tx%0d names cell %0d, the last cell of %s is %0d", q, request.cell_index, dispatched[q].describe(),
                     dispatched[q].cells[dispatched[q].cells.size() - 1]));
    end
    if (dispatch_skip[q]) begin
      skips_done++;
    end else if (!dispatch_sent[q]) begin
      fail($sformatf("done from tx%0d before the last beat of %s", q, dispatched[q].describe()));
    end
    finish_copy(q);
  endfunction

  function automatic void serve_next(queue_request request);
    int cell_index;
    cell_index = int'(request.cell_index);
    check_after_left(request, "next");
    check_withdrawn(request, "next");
    if (cell_state[cell_index] != CELL_STORED) fail($sformatf("next of tx%0d asks for cell %0d, which holds no stored frame", request.port, cell_index));
    queue_answers.push_back('{ready: int'(cycle) + 2, op: 2'(RSP_NEXT), port: request.port, ok: 1'b0,
                              cell_index: 9'(cell_link[cell_index]), length: '0, skip: 1'b0});
  endfunction

  // After a drain a cut returns the frame to the head of its queue.
  function automatic void serve_cut(queue_request request);
    int q;
    q = int'(request.port);
    cuts_seen++;
    if (!answer_owed[q]) begin
      if (answer_taken[q]) fail($sformatf("tx%0d answered the cancel of cycle %0d a second time, with a cut", q, cancel_cycle[q]));
      else fail($sformatf("cut from tx%0d with no cancel to answer", q));
      return;
    end
    if (whole_given[q]) fail($sformatf("cut from tx%0d answers the cancel of cycle %0d, whose frame the last station found whole", q, cancel_cycle[q]));
    take_answer(request);
    if (cancel_unstarted[q] && !cancel_drain[q]) withdrawn[q] = cancelled[q];
    if (cancel_drain[q] && cancelled[q] != null) tx_queue[q].push_front(cancelled[q]);
    cancelled[q] = null;
  endfunction

  // The frame leaves its queue but keeps its cells until the port's left.
  function automatic void serve_whole(queue_request request);
    int q;
    q = int'(request.port);
    check_after_left(request, "whole");
    if (!answer_owed[q]) begin
      if (answer_taken[q]) fail($sformatf("tx%0d answered the cancel of cycle %0d a second time, with op whole", q, cancel_cycle[q]));
      else fail($sformatf("op whole from tx%0d with no cancel to answer", q));
      return;
    end
    if (int'(request.cell_index) != cancelled_last[q]) begin
      fail($sformatf("op whole from tx%0d answers the cancel of cycle %0d with cell %0d, the frame's last cell is %0d", q,
                     cancel_cycle[q], request.cell_index, cancelled_last[q]));
    end
    if (!whole_given[q]) fail($sformatf("op whole from tx%0d answers the cancel of cycle %0d, whose frame the last station did not find whole",
                                        q, cancel_cycle[q]));
    if (parked[q] != null) fail($sformatf("op whole from tx%0d while its frame let go whole before still waits for op left", q));
    whole_answers++;
    take_answer(request);
    parked[q] = cancelled[q];
    parked_last[q] = cancelled_last[q];
    parked_cells[q] = cancelled[q].cells;
    parked_frees[q] = cancel_drain[q];
    cancelled[q] = null;
  endfunction

  function automatic void serve_left(queue_request request);
    int q;
    q = int'(request.port);
    check_after_left(request, "left");
    if (parked[q] == null) begin
      fail($sformatf("op left from tx%0d with no frame let go whole", q));
      return;
    end
    if (int'(request.cell_index) != parked_last[q]) begin
      fail($sformatf("op left from tx%0d names cell %0d, the last cell of the frame let go whole is %0d", q, request.cell_index,
                     parked_last[q]));
    end
    lefts_seen++;
    retired_cells[q] = parked_cells[q];
    if (parked_frees[q]) release_copy(parked[q]);
    parked[q] = null;
  endfunction

  function automatic void serve_queue_request(queue_request request);
    case (int'(request.op))
      OP_ALLOC: serve_alloc(request);
      OP_NEXT: serve_next(request);
      OP_ENQUEUE: serve_enqueue(request);
      OP_DISCARD: serve_discard(request);
      OP_DONE: serve_done(request);
      OP_CUT: serve_cut(request);
      OP_WHOLE: serve_whole(request);
      OP_LEFT: serve_left(request);
      default: fail($sformatf("queue manager request with op %0d", request.op));
    endcase
  endfunction

  function automatic void drive_queue_manager();
    qreq_credit = 1'b0;
    qrsp_valid = 1'b0;
    qrsp_cancel = '0;
    if (!init_seen) return;

    // requests
    if (queue_requests.size() != 0 && queue_requests[0].seen < int'(cycle) &&
        int'($urandom_range(99)) >= queue_stall_percent) begin
      serve_queue_request(queue_requests.pop_front());
      qreq_credit = 1'b1;
    end

    // cancels
    for (int q = 0; q < 2; q++) begin
      bit due;
      if (cancel_wanted[q] == CANCEL_NONE || dispatched[q] == null || !dispatch_answered[q] || dispatch_skip[q]) continue;
      case (cancel_wanted[q])
        CANCEL_IN_FRAME: due = tx_bytes[q].size() >= 8;
        CANCEL_IN_LINE: due = dispatch_sent[q] && tx_station[q] != 0;
        CANCEL_LEFT: due = dispatch_sent[q] && tx_station[q] == 0;
        CANCEL_HELD: due = !dispatch_sent[q] && tx_bytes[q].size() == 0;
        CANCEL_AT_MAC: due = dispatch_sent[q] && tx_station[q] == 1 && station_ends[q][0];
        default: due = qreq_valid && int'(qreq_op) == OP_DONE && int'(qreq_port) == q;
      endcase
      if (due && cancel_delay[q] > 0) begin
        cancel_delay[q]--;
        due = 1'b0;
      end
      if (due) begin
        cancel_wanted[q] = CANCEL_NONE;
        qrsp_cancel[q] = 1'b1;
        cancel_cycle[q] = cycle;
        cancelled_last[q] = dispatched[q].cells[dispatched[q].cells.size() - 1];
        cancel_whole_possible[q] = dispatch_sent[q] && tx_station[q] == 0;
        cancel_whole[q] = 1'b0;
        cancel_sent[q] = dispatch_sent[q];
        cancel_drain[q] = drained[q];
        cancel_unstarted[q] = !dispatch_sent[q] && tx_bytes[q].size() == 0;
        cancelled[q] = dispatched[q];
        discard_seen[q] = 1'b0;
        whole_given[q] = 1'b0;
        answer_owed[q] = 1'b1;
        answer_taken[q] = 1'b0;
        cancels_done++;
        tx_abort_allowed[q] = 1'b1;
        if (!drained[q]) tx_queue[1 - q].push_front(dispatched[q]);
        dispatched[q] = null;
      end
    end

    // answer bound
    for (int q = 0; q < 2; q++) begin
      if (answer_owed[q] && !answer_late[q] && cycle > cancel_cycle[q] + ANSWER_BOUND && !answer_waiting(q)) begin
        answer_late[q] = 1'b1;
        fail($sformatf("tx%0d has not answered the cancel of cycle %0d within %0d cycles", q, cancel_cycle[q], ANSWER_BOUND));
      end
    end

    // dispatch, held while a cancel waits for its answer
    for (int q = 0; q < 2; q++) begin
      if (dispatched[q] == null && tx_queue[q].size() != 0 && !answer_owed[q]) begin
        dispatched[q] = tx_queue[q].pop_front();
        if (dispatched[q] == withdrawn[q]) withdrawn[q] = null;
        dispatch_skip[q] = drained[q] || int'($urandom_range(99)) < skip_percent;
        dispatch_answered[q] = 1'b0;
        dispatch_sent[q] = 1'b0;
        queue_answers.push_back('{ready: int'(cycle) + 1, op: 2'(RSP_DISPATCH), port: 1'(q), ok: 1'b0,
                                  cell_index: 9'(dispatched[q].cells[0]), length: 11'(dispatched[q].data.size()),
                                  skip: dispatch_skip[q]});
      end
    end

    // answers
    if (queue_answers.size() != 0 && queue_answers[0].ready <= int'(cycle) && qrsp_cancel == '0) begin
      queue_answer answer;
      answer = queue_answers.pop_front();
      if (int'(answer.op) == RSP_DISPATCH) begin
        if (dispatched[answer.port] == null || dispatched[answer.port].cells[0] != int'(answer.cell_index)) return;
        dispatch_answered[answer.port] = 1'b1;
        answer_taken[answer.port] = 1'b0;
      end
      qrsp_valid = 1'b1;
      qrsp_op = answer.op;
      qrsp_port = answer.port;
      qrsp_ok = answer.ok;
      qrsp_cell = answer.cell_index;
      qrsp_length = answer.length;
      qrsp_skip = answer.skip;
    end
  endfunction

  function automatic void sample_queue_requests();
    int q;
    if (!qreq_valid) return;
    if (queue_requests.size() >= QREQ_DEPTH) fail("qreq_valid beyond the queue manager's credits");
    q = int'(qreq_port);
    if (int'(qreq_op) == OP_WHOLE) begin
      if (whole_pending[q]) fail($sformatf("tx%0d sent op whole again before op left of the first", q));
      if (!discard_seen[q]) begin
        fail($sformatf("tx%0d sent op whole with no tx%0d_discard since the cancel of cycle %0d", q, q, cancel_cycle[q]));
      end else begin
        if (int'(cycle - discard_cycle[q]) > whole_cycles_max) whole_cycles_max = int'(cycle - discard_cycle[q]);
        if (cycle > discard_cycle[q] + WHOLE_BOUND) begin
          fail($sformatf("tx%0d sent op whole %0d cycles after its discard (bound %0d)", q, cycle - discard_cycle[q], WHOLE_BOUND));
        end
        if (strict_left_order && cycle != whole_cycle[q] + WHOLE_DELAY) begin
          fail($sformatf("tx%0d sent op whole %0d cycles after tx%0d_whole, %0d expected with qreq free", q, cycle - whole_cycle[q], q,
                         WHOLE_DELAY));
        end
      end
      whole_pending[q] = 1'b1;
    end
    if (int'(qreq_op) == OP_LEFT) begin
      if (!whole_pending[q]) fail($sformatf("tx%0d sent op left with no op whole before it", q));
      else if (whole_beats[q] != 0) fail($sformatf("tx%0d sent op left while the MAC still holds the last beat of the frame let go whole", q));
      whole_pending[q] = 1'b0;
      left_cycle[q] = cycle;
    end
    queue_requests.push_back('{op: qreq_op, port: qreq_port, cell_index: qreq_cell, cell2: qreq_cell2, length: qreq_length,
                               mask: qreq_mask, pcp: qreq_pcp, seen: int'(cycle)});
  endfunction

  // CROSSBAR
  typedef struct packed {
    logic [1:0]  source;
    logic [1:0]  bank;
    logic [1:0]  target;
    logic [8:0]  addr;
    logic        write;
    logic [63:0] wdata;
    logic [4:0]  tag;
    int          ready;
  } bank_request;

  typedef struct packed {
    logic [4:0]  tag;
    logic [63:0] data;
    int          ready;
  } bank_return;

  typedef struct packed {
    logic [1:0]  dst;
    logic [4:0]  tag;
    logic [63:0] data;
    logic        write;
    int          seen;
  } own_return;

  bank_request crossbar_input [$];
  bank_request own_bank_queue [$];
  bank_request foreign_requests [$];
  bank_return bank_returns [4][$];
  own_return return_buffer [$];
  own_return expected_returns [4][$];
  int bank_last_ready [4];
  bit tag_busy [TAGS];
  bit foreign_tag_busy [4][TAGS];
  int breq_credits;
  int crossbar_stall_percent;
  int bank_delay_max;
  int foreign_percent;
  int foreign_served;
  int return_turn;
  int breq_turn;
  int probe_place;                       // bank * 4 + target, or -1
  int probe_index;

  function automatic void clear_crossbar();
    crossbar_input.delete();
    own_bank_queue.delete();
    foreign_requests.delete();
    return_buffer.delete();
    for (int b = 0; b < 4; b++) begin
      bank_returns[b].delete();
      expected_returns[b].delete();
      bank_last_ready[b] = 0;
      for (int t = 0; t < TAGS; t++) foreign_tag_busy[b][t] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++) tag_busy[t] = 1'b0;
    breq_credits = BREQ_DEPTH;
    return_turn = 0;
    breq_turn = 0;
    probe_place = -1;
    probe_index = 0;
    xreq_credit = 1'b0;
    xret_valid = 1'b0;
    xret_tag = '0;
    xret_data = '0;
    breq_valid = 1'b0;
    breq_src = '0;
    breq_target = '0;
    breq_addr = '0;
    breq_write = 1'b0;
    breq_wdata = '0;
    breq_tag = '0;
    bret_credit = 1'b0;
  endfunction

  function automatic void check_request(bank_request request);
    int place;
    int cell_index;
    int word;
    place = int'(request.bank) * CELLS + int'(request.addr);
    if (int'(request.target) > TARGET_TABLE) begin
      fail($sformatf("xreq to target %0d", request.target));
      return;
    end
    if (probe_place == int'(request.bank) * 4 + int'(request.target) && probe_index == int'(request.addr) && !request.write) begin
      probe_place = -1;
      return;
    end
    if (request.target == 2'(TARGET_TABLE)) begin
      if (request.write) check_learn(request);
      else if (!lookup_place[place]) fail($sformatf("table read of bank %0d index %0d, a candidate of no frame", request.bank, request.addr));
      return;
    end
    cell_index = int'(request.addr);
    word = int'(request.bank) + 4 * int'(request.target);
    if (request.write) begin
      if (cell_state[cell_index] != CELL_HELD) fail($sformatf("buffer write of word %0d to cell %0d, which no receive port holds", word, cell_index));
      else if (cell_words[cell_index][word]) fail($sformatf("buffer word %0d of cell %0d written twice", word, cell_index));
      cell_words[cell_index][word] = 1'b1;
    end else if (cell_state[cell_index] != CELL_STORED) begin
      fail($sformatf("buffer read of word %0d of cell %0d, which holds no stored frame", word, cell_index));
    end else begin
      check_held_read(cell_index);
      check_withdrawn_read(cell_index);
    end
  endfunction

  function automatic void check_withdrawn_read(int cell_index);
    for (int q = 0; q < 2; q++) begin
      if (!holds_cell(withdrawn[q], cell_index)) continue;
      if ((dispatched[0] == withdrawn[q] && !dispatch_skip[0]) || (dispatched[1] == withdrawn[q] && !dispatch_skip[1])) continue;
      fail($sformatf("read of cell %0d of %s, which tx%0d was cut from and no port has dispatched to be sent", cell_index,
                     withdrawn[q].describe(), q));
    end
  endfunction

  // A frame dispatched behind one let go whole is not read before op left.
  function automatic void check_held_read(int cell_index);
    for (int q = 0; q < 2; q++) begin
      if (dispatched[q] == null || dispatch_skip[q]) continue;
      foreach (dispatched[q].cells[i]) begin
        if (dispatched[q].cells[i] != cell_index) continue;
        if (whole_beats[q] != 0) fail($sformatf("tx%0d read cell %0d of %s while the MAC still holds the last beat of the frame found whole",
                                                q, cell_index, dispatched[q].describe()));
        else if (whole_pending[q] && strict_left_order && !left_on_pins(q)) begin
          fail($sformatf("tx%0d read cell %0d of %s before op left of the frame let go whole", q, cell_index, dispatched[q].describe()));
        end
        return;
      end
    end
  endfunction

  // The entry that learning must write for a source, from the shadow as it stands.
  function automatic void check_learn(bank_request request);
    logic [47:0] address;
    logic [63:0] entry;
    logic [63:0] expected;
    int port;
    int found;
    int place;
    int chosen;
    int places[2];
    address = request.wdata[62:15];
    found = -1;
    foreach (learns[i]) begin
      if (learns[i].address == address) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("table write of %012h at bank %0d index %0d, which no frame asked to learn", address, request.bank, request.addr));
      return;
    end
    port = learns[found].port;
    learns.delete(found);
    place = int'(request.bank) * CELLS + int'(request.addr);
    places[0] = candidate(address, 0);
    places[1] = candidate(address, 1);
    chosen = -1;
    for (int which = 0; which < 2; which++) begin
      entry = entry_at(places[which]);
      if (chosen < 0 && entry[63] && entry[62:15] == address) chosen = which;
    end
    if (chosen >= 0) begin
      expected = entry_at(places[chosen]);
      expected[14:12] = 3'(port);
      expected[7:4] = '0;
      expected[3] = port < 2;
    end else begin
      expected = make_entry(address, port, 0, 1'b0, 0, port < 2, 1'b0);
      if (!entry_at(places[0])[63]) chosen = 0;
      else if (!entry_at(places[1])[63]) chosen = 1;
      else if (entry_at(places[0])[2]) chosen = 1;
      else if (entry_at(places[1])[2]) chosen = 0;
      else chosen = (entry_at(places[1])[7:4] > entry_at(places[0])[7:4]) ? 1 : 0;
    end
    if (place != places[chosen]) begin
      fail($sformatf("learn of %012h written to bank %0d index %0d, expected bank %0d index %0d", address, request.bank,
                     request.addr, places[chosen] / CELLS, places[chosen] % CELLS));
    end
    if (request.wdata != expected) fail($sformatf("learn of %012h writes %016h, expected %016h", address, request.wdata, expected));
  endfunction

  // Reads and writes of the bank memories that this bench holds, and the own bank's shadow.
  function automatic logic [63:0] memory_access(bank_request request, output bit known);
    logic [63:0] data;
    known = 1'b1;
    if (request.target == 2'(TARGET_TABLE)) begin
      data = table_memory[request.bank][request.addr];
      if (request.write) table_memory[request.bank][request.addr] = request.wdata;
    end else begin
      data = buffer_memory[request.bank][request.target[0]][request.addr];
      known = buffer_known[request.bank][request.target[0]][request.addr];
      if (request.write) begin
        buffer_memory[request.bank][request.target[0]][request.addr] = request.wdata;
        buffer_known[request.bank][request.target[0]][request.addr] = 1'b1;
      end
    end
    return request.write ? 64'd0 : data;
  endfunction

  function automatic void drive_crossbar();
    int candidates[$];
    int pick;
    bank_request request;
    xreq_credit = 1'b0;
    xret_valid = 1'b0;
    breq_valid = 1'b0;
    bret_credit = 1'b0;

    // requester input buffer
    if (crossbar_input.size() != 0 && crossbar_input[0].ready < int'(cycle) &&
        int'($urandom_range(99)) >= crossbar_stall_percent) begin
      request = crossbar_input.pop_front();
      xreq_credit = 1'b1;
      if (int'(request.bank) == sid) begin
        own_bank_queue.push_back(request);
      end else begin
        int ready;
        bit known;
        ready = int'(cycle) + 5 + ((bank_delay_max > 0) ? int'($urandom_range(bank_delay_max)) : 0);
        if (ready <= bank_last_ready[request.bank]) ready = bank_last_ready[request.bank] + 1;
        bank_last_ready[request.bank] = ready;
        bank_returns[request.bank].push_back('{tag: request.tag, data: memory_access(request, known), ready: ready});
      end
    end

    // bank port
    if (breq_credits > 0) begin
      bit own;
      bit foreign;
      own = own_bank_queue.size() != 0;
      foreign = foreign_requests.size() != 0;
      if (own || foreign) begin
        if (own && foreign) breq_turn = 1 - breq_turn;
        else breq_turn = own ? 0 : 1;
        // Each arm deletes its own head, because the simulator folds a pop in each arm of an if into one select that pops both.
        if (breq_turn == 0) begin
          request = own_bank_queue[0];
          own_bank_queue.delete(0);
        end else begin
          request = foreign_requests[0];
          foreign_requests.delete(0);
        end
        breq_valid = 1'b1;
        breq_src = request.source;
        breq_target = request.target;
        breq_addr = request.addr;
        breq_write = request.write;
        breq_wdata = request.wdata;
        breq_tag = request.tag;
        breq_credits--;
        begin
          bit known;
          logic [63:0] data;
          data = memory_access(request, known);
          expected_returns[request.source].push_back('{dst: request.source, tag: request.tag, data: data,
                                                       write: request.write || !known, seen: 0});
        end
      end
    end

    // bank return buffer
    if (return_buffer.size() != 0 && return_buffer[0].seen < int'(cycle) && int'(return_buffer[0].dst) != sid) begin
      own_return entry;
      entry = return_buffer.pop_front();
      foreign_tag_busy[entry.dst][entry.tag] = 1'b0;
      bret_credit = 1'b1;
      foreign_served++;
    end

    // requester return, round robin over the banks
    for (int b = 0; b < 4; b++) begin
      if (b == sid) begin
        if (return_buffer.size() != 0 && return_buffer[0].seen < int'(cycle) && int'(return_buffer[0].dst) == sid && !bret_credit) begin
          candidates.push_back(b);
        end
      end else if (bank_returns[b].size() != 0 && bank_returns[b][0].ready <= int'(cycle)) begin
        candidates.push_back(b);
      end
    end
    if (candidates.size() == 0) return;
    pick = candidates[0];
    foreach (candidates[i]) begin
      if (candidates[i] >= return_turn) begin
        pick = candidates[i];
        break;
      end
    end
    return_turn = (pick + 1) % 4;
    xret_valid = 1'b1;
    if (pick == sid) begin
      own_return entry;
      entry = return_buffer.pop_front();
      bret_credit = 1'b1;
      xret_tag = entry.tag;
      xret_data = entry.data;
    end else begin
      bank_return entry;
      entry = bank_returns[pick].pop_front();
      xret_tag = entry.tag;
      xret_data = entry.data;
    end
    if (!tag_busy[xret_tag]) fail($sformatf("bench returned tag %0d twice", xret_tag));
    tag_busy[xret_tag] = 1'b0;
  endfunction

  function automatic void sample_crossbar();
    if (breq_credit) begin
      breq_credits++;
      if (breq_credits > BREQ_DEPTH) fail("breq_credit returned more entries than were sent");
    end
    if (bret_valid) begin
      own_return expected;
      if (return_buffer.size() >= BRET_DEPTH) fail("bret_valid beyond the crossbar's return credits");
      if (expected_returns[bret_dst].size() == 0) begin
        fail($sformatf("bank return to requester %0d tag %0d with nothing outstanding", bret_dst, bret_tag));
      end else begin
        expected = expected_returns[bret_dst].pop_front();
        if (bret_tag != expected.tag) fail($sformatf("bank return to requester %0d has tag %0d, expected %0d in order",
                                                     bret_dst, bret_tag, expected.tag));
        else if (!expected.write && bret_data != expected.data && table_exact) begin
          fail($sformatf("bank return to requester %0d tag %0d reads %016h, expected %016h", bret_dst, bret_tag, bret_data, expected.data));
        end
      end
      return_buffer.push_back('{dst: bret_dst, tag: bret_tag, data: bret_data, write: 1'b0, seen: int'(cycle)});
    end
    if (xreq_valid) begin
      bank_request request;
      request = '{source: 2'(sid), bank: xreq_bank, target: xreq_target, addr: xreq_addr, write: xreq_write,
                  wdata: xreq_wdata, tag: xreq_tag, ready: int'(cycle)};
      if (crossbar_input.size() >= XREQ_DEPTH) fail("xreq_valid beyond the crossbar's credits");
      if (tag_busy[xreq_tag]) fail($sformatf("xreq reuses tag %0d before its return", xreq_tag));
      tag_busy[xreq_tag] = 1'b1;
      check_request(request);
      crossbar_input.push_back(request);
    end
  endfunction

  // Other slices' requests to this bank write only cells and entries 480 to 511.
  function automatic void drive_foreign();
    bank_request request;
    int source;
    int tag;
    if (foreign_percent == 0 || int'($urandom_range(99)) >= foreign_percent || foreign_requests.size() >= 4) return;
    source = (sid + 1 + int'($urandom_range(2))) % 4;
    tag = int'($urandom_range(TAGS - 1));
    if (foreign_tag_busy[source][tag]) return;
    foreign_tag_busy[source][tag] = 1'b1;
    request.source = 2'(source);
    request.bank = 2'(sid);
    request.target = 2'($urandom_range(2));
    request.write = 1'($urandom_range(1));
    request.addr = request.write ? 9'(480 + $urandom_range(31)) : 9'($urandom_range(CELLS - 1));
    request.wdata = {$urandom, $urandom};
    if (request.target == 2'(TARGET_TABLE) && request.write) request.wdata[3:2] = 2'b00;
    request.tag = 5'(tag);
    request.ready = 0;
    foreign_requests.push_back(request);
  endfunction

  // PULSES AND RESET
  int flush_done_count;

  function automatic void check_outputs_in_reset();
    if (rx_credit[0] || rx_credit[1] || tx_valid[0] || tx_valid[1] || xreq_valid || breq_credit || bret_valid || qreq_valid ||
        ring_seen != '0 || flush_done || init_done || mgmt_rvalid || rx_drop[0] || rx_drop[1] || tx_discard[0] || tx_discard[1]) begin
      fail("an output of the slice is high in reset");
    end
  endfunction

  function automatic void sample_pulses();
    for (int p = 0; p < 2; p++) begin
      if (rx_drop[p]) begin
        drops_seen[p]++;
        if (drops_seen[p] > drops_expected[p]) fail($sformatf("rx%0d_drop pulsed for a frame that is not dropped", p));
      end
      if (ring_seen[p]) begin
        ring_seen_count[p]++;
        ring_seen_cycle[p] = cycle;
        if (ring_seen_count[p] > ring_seen_expected[p]) fail($sformatf("ring_seen[%0d] pulsed with no own test frame", p));
      end
    end
    if (flush_done) flush_done_count++;
    if (scan_out != '0) fail($sformatf("scan_out %b in functional mode", scan_out));
    if (init_done && !init_seen) begin
      init_seen = 1'b1;
      if (cycle - release_cycle > INIT_BOUND) fail($sformatf("init_done rose %0d cycles after reset", cycle - release_cycle));
    end
    if (!init_done && init_seen) fail("init_done fell outside reset");
  endfunction

  always @(posedge tick) begin
    cycle++;
    if (cycle > watchdog_cycles && !finished) begin
      $display("ERROR cycle %0d: watchdog in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (!rst_n) begin
      check_outputs_in_reset();
    end else begin
      take_receive_credits();
      sample_crossbar();
      drive_receive();
      drive_transmit_credits();
      drive_station();
      drive_crossbar();
      drive_foreign();
      drive_queue_manager();
      sample_transmit();
      sample_queue_requests();
      sample_pulses();
    end
  end

  // SEQUENCING
  task automatic cycles(int count);
    repeat (count) @(posedge tick);
    #0.1;
  endtask

  function automatic void clear_bench();
    clear_receive();
    clear_transmit();
    clear_queue_manager();
    clear_crossbar();
    learns.delete();
    for (int p = 0; p < 2; p++) begin
      ring_seen_expected[p] = 0;
      ring_seen_count[p] = 0;
    end
    for (int place = 0; place < 4 * CELLS; place++) begin
      table_memory[place / CELLS][place % CELLS] = '0;
      lookup_place[place] = 1'b0;
      buffer_known[place / CELLS][0][place % CELLS] = 1'b0;
      buffer_known[place / CELLS][1][place % CELLS] = 1'b0;
    end
    flush_done_count = 0;
    init_seen = 1'b0;
  endfunction

  task automatic reset_slice(int length);
    @(posedge tick);
    #0.4;
    rst_n = 1'b0;
    clear_bench();
    cycles(length);
    rst_n = 1'b1;
    release_cycle = cycle;
    cycles(1);
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!init_seen && waited < 2 * INIT_BOUND) begin
      cycles(1);
      waited++;
    end
    if (!init_seen) fail("init_done did not rise after reset");
    cycles(20);
    for (int q = 0; q < 2; q++) if (tx_abort_owed[q]) fail($sformatf("tx%0d sent no abort beat after reset", q));
  endtask

  // The first frame after reset is lost on each port, as the rest of a frame that the reset cut.
  task automatic send_reset_frames();
    slice_frame frame;
    for (int p = 0; p < 2; p++) begin
      frame = make_frame(p, BROADCAST, new_address(1'b0), 64, -1);
      frame.kind = KIND_SILENT;
      send(frame);
    end
  endtask

  task automatic start(int position);
    sid = position;
    slice_id = 2'(position);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    port_up = 8'hFF;
    port_blocked = 8'h00;
    station = STATION;
    manager = 1'b0;
    ring_send = '0;
    age_tick = 1'b0;
    flush_req = 1'b0;
    mgmt_valid = 1'b0;
    mgmt_op = '0;
    mgmt_bank = '0;
    mgmt_target = '0;
    mgmt_index = '0;
    mgmt_wdata = '0;
    rx_gap_percent = 10;
    tx_ready_percent = 80;
    queue_stall_percent = 10;
    skip_percent = 0;
    crossbar_stall_percent = 10;
    bank_delay_max = 3;
    foreign_percent = 0;
    foreign_served = 0;
    table_exact = 1'b1;
    strict_length = $test$plusargs("strict_length");
    enqueues_checked = 0;
    dones_seen = 0;
    skips_done = 0;
    cancels_done = 0;
    cuts_seen = 0;
    done_answers = 0;
    whole_answers = 0;
    lefts_seen = 0;
    answer_cycles_max = 0;
    whole_cycles_max = 0;
    whole_delay_min = 1;
    whole_delay_max = STATION_DELAY_MAX;
    strict_left_order = 1'b0;
    for (int i = 0; i < 8; i++) pcps_checked[i] = 0;
    for (int place = 0; place < 4 * CELLS; place++) place_used[place] = 1'b0;
    rst_n = 1'b0;
    clear_bench();
    cycles(4);
    reset_slice(8);
    wait_init();
    send_reset_frames();
  endtask

  function automatic bit quiet();
    for (int p = 0; p < 2; p++) begin
      if (rx_queue[p].size() != 0 || rx_frame[p] != null || rx_expect[p].size() != 0) return 1'b0;
      if (tx_queue[p].size() != 0 || dispatched[p] != null || tx_station[p] != 0 || answer_owed[p]) return 1'b0;
      if (parked[p] != null || whole_pending[p] || whole_wait[p] >= 0) return 1'b0;
    end
    if (queue_requests.size() != 0 || queue_answers.size() != 0 || learns_owed() != 0) return 1'b0;
    if (crossbar_input.size() != 0 || own_bank_queue.size() != 0 || return_buffer.size() != 0) return 1'b0;
    for (int b = 0; b < 4; b++) if (bank_returns[b].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Waits for every frame to be settled, then compares the counts.
  task automatic settle(int limit, string what);
    int waited;
    int held;
    waited = 0;
    while (!quiet() && waited < limit) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    if (!quiet()) begin
      fail($sformatf("%s: not settled after %0d cycles", what, limit));
      for (int p = 0; p < 2; p++) begin
        foreach (rx_expect[p][i]) begin
          $display("  %s still owes its %s", rx_expect[p][i].describe(), (rx_expect[p][i].kind == KIND_ENQUEUE) ? "enqueue" : "discard");
        end
        if (dispatched[p] != null) $display("  tx%0d still has %s dispatched", p, dispatched[p].describe());
        if (answer_owed[p]) $display("  tx%0d still owes the answer to the cancel of cycle %0d", p, cancel_cycle[p]);
        if (parked[p] != null) $display("  tx%0d still owes op left of %s", p, parked[p].describe());
      end
      foreach (learns[i]) $display("  learn of %012h from port %0d not written", learns[i].address, learns[i].port);
      $display("  crossbar: %0d in, %0d to the own bank, %0d returns held, %0d breq credits; queue manager: %0d requests, %0d answers",
               crossbar_input.size(), own_bank_queue.size(), return_buffer.size(), breq_credits, queue_requests.size(),
               queue_answers.size());
    end
    for (int p = 0; p < 2; p++) begin
      if (drops_seen[p] != drops_expected[p]) fail($sformatf("%s: rx%0d_drop pulsed %0d times for %0d dropped frames", what, p,
                                                             drops_seen[p], drops_expected[p]));
      if (ring_seen_count[p] != ring_seen_expected[p]) fail($sformatf("%s: ring_seen[%0d] pulsed %0d times for %0d own test frames",
                                                                      what, p, ring_seen_count[p], ring_seen_expected[p]));
      if (test_frames_owed[p] != 0) fail($sformatf("%s: tx%0d did not send %0d test frames", what, p, test_frames_owed[p]));
    end
    learns.delete();
    for (int p = 0; p < 2; p++) begin
      if (tx_abort_allowed[p] && !cancel_whole[p]) fail($sformatf("%s: tx%0d did not end a cancelled frame with the abort beat", what, p));
    end
    for (int p = 0; p < 2; p++) if (answer_owed[p]) fail($sformatf("%s: tx%0d never answered the cancel of cycle %0d", what, p, cancel_cycle[p]));
    for (int p = 0; p < 2; p++) if (parked[p] != null) fail($sformatf("%s: tx%0d never sent op left of %s", what, p, parked[p].describe()));
    held = 0;
    for (int c = 0; c < CELLS; c++) if (cell_state[c] != CELL_FREE) held++;
    if (held > 2) fail($sformatf("%s: %0d cells are still held with no frame in the slice", what, held));
  endtask

  // MANAGEMENT
  task automatic management(int op, int bank, int target, int index, logic [63:0] wdata, output logic [63:0] rdata);
    int waited;
    mgmt_valid = 1'b1;
    mgmt_op = 2'(op);
    mgmt_bank = 2'(bank);
    mgmt_target = 2'(target);
    mgmt_index = 9'(index);
    mgmt_wdata = wdata;
    cycles(1);
    mgmt_valid = 1'b0;
    waited = 0;
    while (!mgmt_rvalid && waited < 200) begin
      cycles(1);
      waited++;
    end
    rdata = mgmt_rdata;
    if (!mgmt_rvalid) fail($sformatf("management op %0d got no result", op));
    if (op == 1) table_memory[sid][index] = wdata;
    cycles(1);
    if (mgmt_rvalid) fail($sformatf("mgmt_rvalid of op %0d stayed high", op));
  endtask

  // An entry of another bank is written straight into the bench's memory.
  task automatic put_entry(int place, logic [63:0] entry);
    logic [63:0] rdata;
    if (place / CELLS != sid) begin
      table_memory[place / CELLS][place % CELLS] = entry;
    end else begin
      management(1, 0, 0, place % CELLS, entry, rdata);
      if (rdata != '0) fail($sformatf("table write returned %016h", rdata));
    end
  endtask

  // A host at one of its two candidates, which the lookup must find.
  task automatic add_host(output logic [47:0] address, input int primary, input int alternate = 0, input bit alternate_valid = 1'b0,
                          input bit fixed = 1'b0, input int which = -1);
    int age;
    address = new_address(1'b0);
    if (which < 0) which = int'($urandom_range(1));
    age = int'($urandom_range(0, 7));
    put_entry(candidate(address, which), make_entry(address, primary, alternate, alternate_valid, age, primary < 2, fixed));
  endtask

  function automatic void finish_run();
    finished = 1'b1;
    for (int q = 0; q < 2; q++) if (answer_owed[q]) fail($sformatf("tx%0d never answered the cancel of cycle %0d", q, cancel_cycle[q]));
    for (int q = 0; q < 2; q++) if (parked[q] != null) fail($sformatf("tx%0d never sent op left of %s", q, parked[q].describe()));
    $display("%s: %0d frames, %0d enqueues checked, pcp counts %0d %0d %0d %0d %0d %0d %0d %0d, %0d dones, %0d skips, %0d cancels",
             test_name, frame_count, enqueues_checked, pcps_checked[0], pcps_checked[1], pcps_checked[2], pcps_checked[3],
             pcps_checked[4], pcps_checked[5], pcps_checked[6], pcps_checked[7], dones_seen, skips_done, cancels_done);
    $display("%s: cancels answered by %0d cuts, %0d dones and %0d wholes, the longest after %0d cycles (bound %0d)", test_name,
             cuts_seen, done_answers, whole_answers, answer_cycles_max, ANSWER_BOUND);
    $display("%s: %0d lefts, op whole at most %0d cycles after its discard (bound %0d)", test_name, lefts_seen, whole_cycles_max,
             WHOLE_BOUND);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // RUN: PRIORITY
  // Both ports carry every PCP, tagged and untagged, at lengths around the cell and word edges.
  task automatic test_priority();
    logic [47:0] hosts[8];
    logic [47:0] sources[2][4];
    int lengths[12] = '{15, 18, 60, 64, 65, 127, 128, 129, 200, 513, 1518, 2000};
    logic [47:0] destination;
    int pick;
    start(0);
    for (int g = 0; g < 8; g++) add_host(hosts[g], g);
    for (int p = 0; p < 2; p++) for (int i = 0; i < 4; i++) sources[p][i] = new_address(1'b0);
    for (int round = 0; round < 3; round++) begin
      for (int pcp = -1; pcp < 8; pcp++) begin
        for (int p = 0; p < 2; p++) begin
          pick = int'($urandom_range(9));
          if (pick < 6) destination = hosts[2 + int'($urandom_range(5))];
          else if (pick == 6) destination = hosts[1 - p];
          else if (pick == 7) destination = BROADCAST;
          else if (pick == 8) destination = {8'h01, 8'h00, 8'h5E, 24'($urandom)};
          else destination = {8'h02, 40'($urandom)};
          send(make_frame(p, destination, sources[p][int'($urandom_range(3))], lengths[int'($urandom_range(11))], pcp));
        end
      end
    end
    for (int p = 0; p < 2; p++) send(make_frame(p, hosts[5], sources[p][0], 14, -1));
    settle(20000, "priority");
  endtask

  // RUN: FORWARDING
  // Lookup outcomes and learning at a slice away from the ring.
  task automatic test_forwarding();
    logic [47:0] far_host;
    logic [47:0] moved_host;
    logic [47:0] lost_host;
    logic [47:0] back_host;
    logic [47:0] own_host[2];
    logic [47:0] ring_host;
    logic [47:0] fixed_host;
    logic [47:0] roaming_host;
    logic [47:0] fresh[2][3];
    logic [47:0] crowded[4];
    logic [47:0] filler;
    start(2);
    port_up = 8'b1011_1101;                // ports 1 and 6 down
    port_blocked = 8'b0000_0000;
    add_host(far_host, 7);
    add_host(moved_host, 6, 3, 1'b1);
    add_host(lost_host, 6, 7, 1'b0);
    add_host(back_host, 6, 4, 1'b1);
    add_host(own_host[0], 4);
    add_host(own_host[1], 5);
    add_host(ring_host, 1);
    add_host(fixed_host, 2, 0, 1'b0, 1'b1);
    add_host(roaming_host, 3, 2, 1'b1, 1'b0, 0);

    // sources whose first candidate is taken, by a static entry, by an older or by an equal entry
    for (int i = 0; i < 4; i++) begin
      crowded[i] = new_address(1'b0);
      filler = {8'h02, 40'($urandom)};
      case (i)
        0: put_entry(candidate(crowded[i], 0), make_entry(filler, 3, 0, 1'b0, 2, 1'b0, 1'b1));
        1: begin
          put_entry(candidate(crowded[i], 0), make_entry(filler, 3, 0, 1'b0, 2, 1'b0, 1'b0));
          put_entry(candidate(crowded[i], 1), make_entry({8'h02, 40'($urandom)}, 3, 0, 1'b0, 9, 1'b0, 1'b0));
        end
        2: begin
          put_entry(candidate(crowded[i], 0), make_entry(filler, 3, 0, 1'b0, 6, 1'b0, 1'b0));
          put_entry(candidate(crowded[i], 1), make_entry({8'h02, 40'($urandom)}, 3, 0, 1'b0, 6, 1'b0, 1'b0));
        end
        default: begin
          put_entry(candidate(crowded[i], 0), make_entry(filler, 3, 0, 1'b0, 1, 1'b0, 1'b1));
          put_entry(candidate(crowded[i], 1), make_entry({8'h02, 40'($urandom)}, 3, 0, 1'b0, 4, 1'b0, 1'b1));
        end
      endcase
    end
    for (int p = 0; p < 2; p++) for (int i = 0; i < 3; i++) fresh[p][i] = new_address(1'b0);

    for (int p = 0; p < 2; p++) begin
      send(make_frame(p, far_host, fresh[p][0], 80, 1));
      send(make_frame(p, moved_host, fresh[p][1], 90, 2));
      send(make_frame(p, lost_host, fresh[p][2], 100, 3));
      send(make_frame(p, back_host, fresh[p][0], 110, 4));
      send(make_frame(p, own_host[p], fresh[p][1], 120, 5));
      send(make_frame(p, own_host[1 - p], fresh[p][2], 130, 6));
      send(make_frame(p, ring_host, fresh[p][0], 140, 7));
      send(make_frame(p, fixed_host, fresh[p][1], 150, -1));
      send(make_frame(p, BROADCAST, fresh[p][2], 160, 0));
      send(make_frame(p, {8'h33, 8'h33, 32'($urandom)}, {8'h01, 40'($urandom)}, 170, 1));
      send(make_frame(p, new_address(1'b0), crowded[2 * p], 180, 2));
      send(make_frame(p, far_host, crowded[2 * p + 1], 190, 3));
    end
    settle(20000, "forwarding, first pass");

    // learned sources now forward, an existing entry is updated in place and a static one is kept
    send(make_frame(0, roaming_host, fresh[1][0], 200, 5));
    send(make_frame(1, fresh[0][1], fixed_host, 210, 6));
    settle(20000, "forwarding, moves");
    send(make_frame(0, fresh[0][1], roaming_host, 220, 7));
    send(make_frame(0, fresh[1][2], crowded[0], 230, 0));
    send(make_frame(1, fresh[0][2], crowded[3], 240, 1));
    send(make_frame(1, fresh[1][1], crowded[1], 250, 2));
    send(make_frame(1, crowded[2], fresh[0][0], 260, 3));
    settle(20000, "forwarding, learned");
  endtask

  // RUN: ERRORS
  // Runts, bad endings, cuts and refused cells, each followed by good frames on the same port.
  task automatic test_errors();
    logic [47:0] hosts[8];
    logic [47:0] sources[2];
    slice_frame frame;
    int runts[6] = '{1, 4, 5, 8, 12, 13};
    int bad_lengths[5] = '{14, 64, 65, 300, 1500};
    int cut_lengths[4] = '{2000, 2001, 2004, 2300};
    start(1);
    for (int g = 0; g < 8; g++) add_host(hosts[g], g);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);
    for (int p = 0; p < 2; p++) begin
      foreach (runts[i]) begin
        send(make_frame(p, hosts[int'($urandom_range(7))], sources[p], runts[i], -1));
        send(make_frame(p, hosts[(p + 5) % 8], sources[p], 64 + i, i));
      end
      foreach (bad_lengths[i]) begin
        send(make_frame(p, hosts[0], sources[p], bad_lengths[i], 7, 1'b1));
        send(make_frame(p, hosts[7], sources[p], 70, 6));
      end
      foreach (cut_lengths[i]) begin
        send(make_frame(p, hosts[1], sources[p], cut_lengths[i], 5));
        send(make_frame(p, hosts[6], sources[p], 66, 4));
      end
    end
    settle(30000, "errors");

    // a cell refused in the middle of a frame
    for (int p = 0; p < 2; p++) begin
      refuse_alloc[p] = 2;
      frame = make_frame(p, hosts[4], sources[p], 600, 3);
      frame.short_of_cells = 1'b1;
      send(frame);
      settle(10000, "refused cell");
      send(make_frame(p, hosts[4], sources[p], 300, 2));
      settle(10000, "after a refused cell");
    end
  endtask

  // RUN: TRANSMIT
  // Frames looped from each receive port to the other transmit port, with skips, cancels and test frames.
  task automatic test_transmit();
    logic [47:0] hosts[2];
    logic [47:0] sources[2];
    start(0);
    add_host(hosts[0], 0);
    add_host(hosts[1], 1);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);
    skip_percent = 20;
    tx_ready_percent = 40;
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 2; p++) send(make_frame(p, hosts[1 - p], sources[p], 20 + int'($urandom_range(700)), int'($urandom_range(7))));
      // one test frame a port at a time, as the ring manager orders them
      if (i % 6 == 3) begin
        for (int waited = 0; waited < 3000 && test_frames_owed[0] + test_frames_owed[1] != 0; waited++) cycles(1);
        cycles(50);
        ring_send = 2'b11;
        test_frames_owed[0]++;
        test_frames_owed[1]++;
        cycles(1);
        ring_send = 2'b00;
      end
    end
    settle(30000, "transmit");

    // cancels in the middle of long frames, which then leave on the other port
    skip_percent = 0;
    tx_ready_percent = 30;
    for (int i = 0; i < 4; i++) begin
      send(make_frame(i % 2, hosts[1 - i % 2], sources[i % 2], 900 + 10 * i, 1));
      cycles(5);
      cancel_wanted[1 - i % 2] = CANCEL_IN_FRAME;
      settle(20000, "cancel");
      if (cancel_wanted[1 - i % 2] != CANCEL_NONE) fail("no chance to cancel a frame");
      cancel_wanted[1 - i % 2] = CANCEL_NONE;
    end

    // cancels once every beat is in the line, and cancels that cross the frame's done
    for (int i = 0; i < 15; i++) begin
      send(make_frame(i % 2, hosts[1 - i % 2], sources[i % 2], 100 + 70 * i, 2));
      cancel_wanted[1 - i % 2] = (i % 5 == 0) ? CANCEL_IN_LINE : (i % 5 == 4) ? CANCEL_AT_DONE : CANCEL_LEFT;
      cancel_delay[1 - i % 2] = (i % 5 == 0 || i % 5 == 4) ? 0 : i % 5 - 1;
      settle(20000, "late cancel");
      if (cancel_wanted[1 - i % 2] != CANCEL_NONE) fail("no chance to cancel a frame late");
      cancel_wanted[1 - i % 2] = CANCEL_NONE;
    end
    tx_ready_percent = 100;
    for (int i = 0; i < 8; i++) for (int p = 0; p < 2; p++) send(make_frame(p, hosts[1 - p], sources[p], 64, 0));
    settle(20000, "full rate");
  endtask

  // RUN: TABLE
  // Management access, latency probes, other slices' traffic, aging and flush of the own bank.
  task automatic test_table();
    logic [63:0] rdata;
    logic [63:0] entries[16];
    int indexes[16];
    logic [63:0] expected;
    int waited;
    logic [47:0] hosts[8];
    logic [47:0] sources[2];
    start(3);

    // management reads and writes
    for (int i = 0; i < 16; i++) begin
      indexes[i] = 400 + 5 * i;
      entries[i] = make_entry({8'h02, 40'($urandom)}, i % 8, (i + 3) % 8, i[0], (i == 3 || i == 9) ? 15 : i % 15, i[1], i % 5 == 0);
      management(1, 0, 0, indexes[i], entries[i], rdata);
      if (rdata != '0) fail($sformatf("table write of index %0d returned %016h", indexes[i], rdata));
    end
    for (int i = 0; i < 16; i++) begin
      management(0, 0, 0, indexes[i], '0, rdata);
      if (rdata != entries[i]) fail($sformatf("table read of index %0d gives %016h, written %016h", indexes[i], rdata, entries[i]));
    end
    management(3, 0, 0, 0, '1, rdata);
    if (rdata != '0) fail($sformatf("management op 3 returned %016h", rdata));

    // latency probes without contention
    crossbar_stall_percent = 0;
    bank_delay_max = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int target = 0; target < 3; target++) begin
        probe_place = bank * 4 + target;
        probe_index = int'($urandom_range(CELLS - 1));
        management(2, bank, target, probe_index, '0, rdata);
        if (probe_place >= 0) fail($sformatf("probe of bank %0d target %0d made no read", bank, target));
        if (rdata[7:0] != 8'(PROBE_CYCLES)) fail($sformatf("probe of bank %0d target %0d measured %0d cycles", bank, target, rdata[7:0]));
        probe_place = -1;
      end
    end

    // other slices' traffic beside frames
    crossbar_stall_percent = 20;
    bank_delay_max = 4;
    foreign_percent = 40;
    for (int g = 0; g < 8; g++) add_host(hosts[g], g);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < 2; p++) send(make_frame(p, hosts[int'($urandom_range(7))], sources[p], 60 + int'($urandom_range(300)),
                                                  int'($urandom_range(7))));
    end
    cycles(1500);
    foreign_percent = 0;
    settle(20000, "other slices' traffic");
    if (foreign_served < 100) fail($sformatf("only %0d requests of other slices were served", foreign_served));

    // aging pass
    table_exact = 1'b0;
    age_tick = 1'b1;
    cycles(1);
    age_tick = 1'b0;
    cycles(3000);
    for (int i = 0; i < 16; i++) begin
      expected = entries[i];
      if (!expected[2]) begin
        if (expected[7:4] == 4'd15) expected = '0;
        else expected[7:4] = expected[7:4] + 1'b1;
      end
      management(0, 0, 0, indexes[i], '0, rdata);
      if (rdata[63] != expected[63] || (expected[63] && rdata != expected)) begin
        fail($sformatf("after aging, index %0d holds %016h, expected %016h", indexes[i], rdata, expected));
      end
      entries[i] = expected;
    end

    // flush, with a ring-learned write from another slice arriving during it
    flush_req = 1'b1;
    cycles(1);
    flush_req = 1'b0;
    begin
      bank_request request;
      request = '{source: 2'((sid + 1) % 4), bank: 2'(sid), target: 2'(TARGET_TABLE), addr: 9'(indexes[0] + 1), write: 1'b1,
                  wdata: make_entry({8'h02, 40'h1234}, 0, 0, 1'b0, 0, 1'b1, 1'b0), tag: 5'd3, ready: 0};
      cycles(50);
      foreign_requests.push_back(request);
    end
    waited = 50;
    while (flush_done_count == 0 && waited < 2 * FLUSH_BOUND) begin
      cycles(1);
      waited++;
    end
    if (flush_done_count == 0) fail("flush_done did not pulse");
    else if (waited > FLUSH_BOUND) fail($sformatf("flush took %0d cycles", waited));
    cycles(20);
    if (flush_done_count != 1) fail($sformatf("flush_done pulsed %0d times for one flush", flush_done_count));
    for (int i = 0; i < 16; i++) begin
      expected = entries[i];
      if (expected[63] && expected[3] && !expected[2]) expected[63] = 1'b0;
      management(0, 0, 0, indexes[i], '0, rdata);
      if (rdata[63] != expected[63] || (expected[63] && rdata != expected)) begin
        fail($sformatf("after the flush, index %0d holds %016h, expected %016h", indexes[i], rdata, expected));
      end
    end
    management(0, 0, 0, indexes[0] + 1, '0, rdata);
    if (rdata[63]) fail("a ring-learned write that reached the bank during its flush was performed");
  endtask

  // RUN: RING
  // The manager checks an own test frame a fixed time after its last beat, whatever its length or ring port. Each
  // frame comes alone and without stalls, so a slice that stores the frame shows a later ring_seen.
  task automatic own_test_frame_delays();
    int lengths[4] = '{64, 130, 300, 1000};
    slice_frame frame;
    int seen;
    int delay;
    int first_delay;
    crossbar_stall_percent = 0;
    bank_delay_max = 0;
    queue_stall_percent = 0;
    rx_gap_percent = 0;
    first_delay = -1;
    for (int p = 0; p < 2; p++) begin
      foreach (lengths[i]) begin
        frame = make_test_frame(p, STATION, 400 + i);
        while (frame.data.size() < lengths[i]) frame.data.push_back(8'h00);
        seen = ring_seen_count[p];
        send(frame);
        for (int waited = 0; waited < 2000 && ring_seen_count[p] == seen; waited++) cycles(1);
        settle(2000, "own test frame");
        if (ring_seen_count[p] == seen) continue;
        delay = int'(ring_seen_cycle[p] - rx_end_cycle[p]);
        if (first_delay < 0) begin
          first_delay = delay;
          $display("ring: ring_seen %0d cycles after the last beat of an own test frame", delay);
        end else if (delay != first_delay) begin
          fail($sformatf("ring_seen[%0d] %0d cycles after the last beat of a %0d-byte own test frame, %0d after the first on port 0",
                         p, delay, lengths[i], first_delay));
        end
      end
    end
    crossbar_stall_percent = 10;
    bank_delay_max = 3;
    queue_stall_percent = 10;
    rx_gap_percent = 10;
  endtask

  // Test frames as manager and as client, and a blocked ring port.
  task automatic test_ring();
    logic [47:0] hosts[8];
    logic [47:0] sources[2];
    start(0);
    for (int g = 0; g < 8; g++) add_host(hosts[g], g);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);

    // manager with the ring closed
    manager = 1'b1;
    port_blocked = 8'b0000_0010;
    cycles(5);
    for (int i = 0; i < 3; i++) begin
      send(make_test_frame(0, STATION, i));
      send(make_test_frame(1, STATION, 100 + i));
      send(make_test_frame(0, {8'h02, 40'($urandom)}, i));
      send(make_frame(1, hosts[4], sources[1], 100 + i, 2));
      send(make_frame(0, BROADCAST, sources[0], 64 + i, 3));
      send(make_frame(0, hosts[1], sources[0], 90 + i, 6));
      send(make_frame(0, hosts[3], sources[0], 80 + i, 1));
    end
    cycles(100);
    ring_send = 2'b11;
    test_frames_owed[0]++;
    test_frames_owed[1]++;
    cycles(1);
    ring_send = 2'b00;
    settle(20000, "manager");
    own_test_frame_delays();

    // client with both ring ports forwarding
    manager = 1'b0;
    port_blocked = 8'b0000_0000;
    cycles(5);
    for (int i = 0; i < 3; i++) begin
      send(make_test_frame(0, {8'h02, 40'($urandom)}, 200 + i));
      send(make_test_frame(1, STATION, 300 + i));
      send(make_frame(1, hosts[0], sources[1], 100 + i, 5));
      send(make_frame(1, BROADCAST, sources[1], 120 + i, 4));
    end
    settle(20000, "client");
  endtask

  // RUN: WHOLE
  // A port going down while its MAC holds the last beat of a frame, which the cancel then finds whole.
  logic [47:0] hosts_whole [2];

  function automatic void set_port_down(int q, bit down);
    drained[q] = down;
    port_up[global_port(q)] = !down;
  endfunction

  function automatic void report_case(string name, int errors_before);
    if (error_count == errors_before) $display("case %s: pass", name);
    else $display("case %s: FAIL, %0d errors", name, error_count - errors_before);
  endfunction

  // Frames from the other receive port to port q. The MAC takes every beat of the first but its last, and the others
  // are queued behind it.
  task automatic hold_last_beat(int q, logic [47:0] source, int lengths[$], string what, output slice_frame first);
    slice_frame frame;
    bit ready;
    mac_hold_last[q] = 1'b1;
    foreach (lengths[i]) begin
      frame = make_frame(1 - q, hosts_whole[q], source, lengths[i], 1);
      if (i == 0) first = frame;
      send(frame);
    end
    ready = 1'b0;
    for (int waited = 0; waited < 4000 && !ready; waited++) begin
      cycles(1);
      ready = dispatched[q] == first && dispatch_sent[q] && tx_station[q] == 1 && rx_expect[1 - q].size() == 0 &&
              tx_queue[q].size() == lengths.size() - 1;
    end
    if (!ready) fail($sformatf("%s: %s never waited alone at the MAC on tx%0d with the others queued", what, first.describe(), q));
  endtask

  // The port goes down, and the cancel of its held frame must be answered with op whole. With a short drop of the
  // link the port is back up before the answer, so the frame behind is dispatched to be sent.
  task automatic cancel_at_mac(int q, bit flap, string what);
    int wholes;
    wholes = whole_answers;
    set_port_down(q, 1'b1);
    mac_hold[q] = 1'b1;
    cancel_wanted[q] = CANCEL_AT_MAC;
    for (int waited = 0; waited < 10 && cancel_wanted[q] != CANCEL_NONE; waited++) cycles(1);
    if (flap) set_port_down(q, 1'b0);
    for (int waited = 0; waited < ANSWER_BOUND && whole_answers == wholes; waited++) cycles(1);
    if (cancel_wanted[q] != CANCEL_NONE) fail($sformatf("%s: no chance to cancel the frame held at the MAC", what));
    if (whole_answers == wholes) fail($sformatf("%s: tx%0d did not answer the cancel of its held frame with op whole", what, q));
    cancel_wanted[q] = CANCEL_NONE;
  endtask

  // The MAC takes the held beat. Op left must follow at once, and the abort beat with it or after it.
  task automatic release_mac(int q, int lefts, string what);
    mac_hold[q] = 1'b0;
    mac_hold_last[q] = 1'b0;
    for (int waited = 0; waited < 200 && lefts_seen == lefts; waited++) cycles(1);
    cycles(10);
    if (lefts_seen > lefts) begin
      $display("%s: op left %0d cycles after the MAC took the last beat, abort beat %0d cycles after", what,
               int'(left_cycle[q] - whole_taken_cycle[q]), int'(abort_cycle[q] - whole_taken_cycle[q]));
    end
    if (lefts_seen != lefts + 1) begin
      fail($sformatf("%s: tx%0d sent %0d op left after the MAC took the last beat, one expected", what, q, lefts_seen - lefts));
    end else if (left_cycle[q] > whole_taken_cycle[q] + LEFT_DELAY) begin
      fail($sformatf("%s: tx%0d sent op left %0d cycles after the MAC took the last beat (bound %0d)", what, q,
                     left_cycle[q] - whole_taken_cycle[q], LEFT_DELAY));
    end
    if (abort_cycle[q] <= whole_taken_cycle[q]) fail($sformatf("%s: tx%0d sent no abort beat after the frame let go whole", what, q));
    else if (abort_cycle[q] < left_cycle[q]) fail($sformatf("%s: tx%0d sent the abort beat %0d cycles before op left", what, q,
                                                               left_cycle[q] - abort_cycle[q]));
  endtask

  // Skips behind the frame are released while the MAC holds its last beat.
  task automatic case_whole_skips(int q, int delay, logic [47:0] source);
    slice_frame first;
    int lengths[$];
    int errors;
    int skips;
    int lefts;
    bit released;
    string what;
    what = $sformatf("whole_skips tx%0d", q);
    errors = error_count;
    whole_delay_min = delay;
    whole_delay_max = delay;
    lengths = '{300, 200, 130, 64};
    hold_last_beat(q, source, lengths, what, first);
    skips = skips_done;
    lefts = lefts_seen;
    cancel_at_mac(q, 1'b0, what);
    released = 1'b0;
    for (int waited = 0; waited < 400 && !released; waited++) begin
      cycles(1);
      released = skips_done == skips + 3 && dispatched[q] == null && tx_queue[q].size() == 0;
    end
    if (!released) fail($sformatf("%s: %0d of 3 skips behind the frame let go whole were released while the MAC held its last beat",
                                  what, skips_done - skips));
    cycles(50);
    if (lefts_seen != lefts) fail($sformatf("%s: op left came while the MAC held the last beat", what));
    if (tx_station[q] != 1) fail($sformatf("%s: the station holds %0d beats, only the held last beat expected", what, tx_station[q]));
    release_mac(q, lefts, what);
    set_port_down(q, 1'b0);
    settle(10000, what);
    report_case(what, errors);
  endtask

  // A frame dispatched to the port once it is back up waits for op left before any read or beat.
  task automatic case_whole_held_dispatch(int q, logic [47:0] source);
    slice_frame first;
    slice_frame second;
    int lengths[$];
    int errors;
    int lefts;
    string what;
    what = $sformatf("whole_held_dispatch tx%0d", q);
    errors = error_count;
    lengths = '{260, 200};
    hold_last_beat(q, source, lengths, what, first);
    second = tx_queue[q][0];
    lefts = lefts_seen;
    cancel_at_mac(q, 1'b1, what);
    for (int waited = 0; waited < 100 && !(dispatched[q] == second && dispatch_answered[q]); waited++) cycles(1);
    if (!(dispatched[q] == second && dispatch_answered[q])) fail($sformatf("%s: %s was not dispatched after op whole", what,
                                                                          second.describe()));
    if (dispatch_skip[q]) fail($sformatf("%s: %s was dispatched as a skip to a port that is up", what, second.describe()));
    cycles(100);
    if (dispatched[q] == second && (dispatch_sent[q] || tx_bytes[q].size() != 0)) begin
      fail($sformatf("%s: %s started before op left", what, second.describe()));
    end
    release_mac(q, lefts, what);
    settle(10000, what);
    if (!dispatch_sent[q]) fail($sformatf("%s: %s was not sent after op left", what, second.describe()));
    report_case(what, errors);
  endtask

  // The dispatch held behind the frame let go whole is cancelled in turn. Its cut answers that cancel, it is
  // released as a skip, and the held frame still gets exactly one op left.
  task automatic case_whole_held_cancel(int q, logic [47:0] source);
    slice_frame first;
    slice_frame second;
    int lengths[$];
    int errors;
    int lefts;
    int cuts;
    int skips;
    bit released;
    string what;
    what = $sformatf("whole_held_cancel tx%0d", q);
    errors = error_count;
    lengths = '{330, 150};
    hold_last_beat(q, source, lengths, what, first);
    second = tx_queue[q][0];
    lefts = lefts_seen;
    cancel_at_mac(q, 1'b1, what);
    for (int waited = 0; waited < 100 && !(dispatched[q] == second && dispatch_answered[q]); waited++) cycles(1);
    if (!(dispatched[q] == second && dispatch_answered[q])) fail($sformatf("%s: %s was not dispatched after op whole", what,
                                                                          second.describe()));
    cycles(30);
    cuts = cuts_seen;
    skips = skips_done;
    set_port_down(q, 1'b1);
    cancel_wanted[q] = CANCEL_HELD;
    released = 1'b0;
    for (int waited = 0; waited < 400 && !released; waited++) begin
      cycles(1);
      released = !answer_owed[q] && skips_done == skips + 1 && dispatched[q] == null && tx_queue[q].size() == 0;
    end
    if (cancel_wanted[q] != CANCEL_NONE) fail($sformatf("%s: no chance to cancel the held dispatch", what));
    cancel_wanted[q] = CANCEL_NONE;
    if (cuts_seen != cuts + 1) fail($sformatf("%s: the cancel of the held dispatch was answered by %0d cuts, one expected", what,
                                              cuts_seen - cuts));
    if (!released) fail($sformatf("%s: %s was not released as a skip while the MAC held the last beat", what, second.describe()));
    if (lefts_seen != lefts) fail($sformatf("%s: op left came while the MAC held the last beat", what));
    release_mac(q, lefts, what);
    set_port_down(q, 1'b0);
    settle(10000, what);
    if (lefts_seen != lefts + 1) fail($sformatf("%s: %0d op left for one frame let go whole", what, lefts_seen - lefts));
    report_case(what, errors);
  endtask

  // The dispatch held behind the frame let go whole is cancelled while the port is up and moves to the other port.
  // Its cut ends it here, so once the MAC takes the held beat the port must not start it.
  task automatic case_whole_held_move(int q, logic [47:0] source);
    slice_frame first;
    slice_frame second;
    int lengths[$];
    int errors;
    int lefts;
    int cuts;
    bit moved;
    string what;
    what = $sformatf("whole_held_move tx%0d", q);
    errors = error_count;
    lengths = '{280, 170};
    hold_last_beat(q, source, lengths, what, first);
    second = tx_queue[q][0];
    lefts = lefts_seen;
    cancel_at_mac(q, 1'b1, what);
    for (int waited = 0; waited < 100 && !(dispatched[q] == second && dispatch_answered[q]); waited++) cycles(1);
    if (!(dispatched[q] == second && dispatch_answered[q])) fail($sformatf("%s: %s was not dispatched after op whole", what,
                                                                          second.describe()));
    cycles(30);
    cuts = cuts_seen;
    cancel_wanted[q] = CANCEL_HELD;
    for (int waited = 0; waited < ANSWER_BOUND && cuts_seen == cuts; waited++) cycles(1);
    if (cancel_wanted[q] != CANCEL_NONE) fail($sformatf("%s: no chance to cancel the held dispatch", what));
    cancel_wanted[q] = CANCEL_NONE;
    if (cuts_seen != cuts + 1) fail($sformatf("%s: the cancel of the held dispatch was answered by %0d cuts, one expected", what,
                                              cuts_seen - cuts));

    // the moved frame leaves on the other port before the MAC lets the held beat go
    moved = 1'b0;
    for (int waited = 0; waited < 2000 && !moved; waited++) begin
      cycles(1);
      moved = dispatched[1 - q] == null && tx_queue[1 - q].size() == 0 && second.cells.size() == 0;
    end
    if (!moved) fail($sformatf("%s: %s did not leave on tx%0d", what, second.describe(), 1 - q));
    if (lefts_seen != lefts) fail($sformatf("%s: op left came while the MAC held the last beat", what));
    release_mac(q, lefts, what);
    cycles(200);
    settle(10000, what);
    report_case(what, errors);
  endtask

  // With more than its last beat in the station the frame is not whole, so the drain cancel is cut and the frame
  // released as a skip.
  task automatic case_drain_cut(int q, logic [47:0] source);
    slice_frame frame;
    int errors;
    int cuts;
    int skips;
    int wholes;
    bit released;
    string what;
    what = $sformatf("drain_cut tx%0d", q);
    errors = error_count;
    cuts = cuts_seen;
    skips = skips_done;
    wholes = whole_answers;
    mac_hold[q] = 1'b1;
    frame = make_frame(1 - q, hosts_whole[q], source, 24, 1);
    send(frame);
    for (int waited = 0; waited < 2000 && !(dispatched[q] == frame && dispatch_sent[q]); waited++) cycles(1);
    if (!(dispatched[q] == frame && dispatch_sent[q])) fail($sformatf("%s: %s never reached the station", what, frame.describe()));
    set_port_down(q, 1'b1);
    cancel_wanted[q] = CANCEL_IN_LINE;
    released = 1'b0;
    for (int waited = 0; waited < 400 && !released; waited++) begin
      cycles(1);
      released = !answer_owed[q] && skips_done == skips + 1 && dispatched[q] == null && tx_queue[q].size() == 0;
    end
    cancel_wanted[q] = CANCEL_NONE;
    if (cuts_seen != cuts + 1 || whole_answers != wholes) fail($sformatf("%s: answered by %0d cuts and %0d wholes, one cut expected",
                                                                         what, cuts_seen - cuts, whole_answers - wholes));
    if (!released) fail($sformatf("%s: %s was not released as a skip after its cut", what, frame.describe()));
    mac_hold[q] = 1'b0;
    set_port_down(q, 1'b0);
    settle(10000, what);
    report_case(what, errors);
  endtask

  task automatic test_whole();
    logic [47:0] sources[2];
    start(0);
    add_host(hosts_whole[0], 0);
    add_host(hosts_whole[1], 1);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);
    queue_stall_percent = 0;
    tx_ready_percent = 70;
    strict_left_order = 1'b1;
    case_whole_skips(1, STATION_DELAY_MAX, sources[0]);
    case_whole_skips(0, 1, sources[1]);
    whole_delay_min = 1;
    whole_delay_max = STATION_DELAY_MAX;
    case_whole_held_dispatch(1, sources[0]);
    case_whole_held_cancel(0, sources[1]);
    case_whole_held_cancel(1, sources[0]);
    case_whole_held_move(1, sources[0]);
    case_whole_held_move(0, sources[1]);
    case_drain_cut(1, sources[0]);
  endtask

  // RUN: RESET
  // A reset in the middle of traffic, then the slice must run as after power-up.
  task automatic test_reset();
    logic [47:0] hosts[8];
    logic [47:0] sources[2];
    start(0);
    for (int g = 0; g < 8; g++) add_host(hosts[g], g);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);
    for (int i = 0; i < 20; i++) begin
      for (int p = 0; p < 2; p++) send(make_frame(p, hosts[(p + 1 + i) % 8], sources[p], 60 + 37 * i, i % 8));
    end
    cycles(700);
    reset_slice(12);
    for (int place = 0; place < 4 * CELLS; place++) place_used[place] = 1'b0;
    wait_init();
    send_reset_frames();
    for (int g = 0; g < 8; g++) add_host(hosts[g], g);
    for (int p = 0; p < 2; p++) sources[p] = new_address(1'b0);
    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < 2; p++) send(make_frame(p, hosts[(p + 3 + i) % 8], sources[p], 64 + 50 * i, 7 - i % 8));
    end
    settle(20000, "after reset");
  endtask

  initial begin
    rst_n = 1'b0;
    slice_id = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "priority";
    if (test_name == "priority") test_priority();
    else if (test_name == "forwarding") test_forwarding();
    else if (test_name == "errors") test_errors();
    else if (test_name == "transmit") test_transmit();
    else if (test_name == "table") test_table();
    else if (test_name == "ring") test_ring();
    else if (test_name == "reset") test_reset();
    else if (test_name == "whole") test_whole();
    else fail($sformatf("no test named %s", test_name));
    finish_run();
  end

endmodule
