`timescale 1ns / 1ps

module ecn_tb;

  import ecn_ref_model::*;

  localparam real TICK_NS = 1.0;         // bench samples and drives 1 ns after each rising edge
  localparam real FABRIC_PERIOD_NS = 20.0;
  localparam real FABRIC_PHASE_NS = 3.717;
  localparam logic [47:0] BROADCAST = 48'hFFFFFFFFFFFF;
  localparam logic [47:0] STATION = 48'h02EC5A000001;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk_core;
  logic tick_core;
  logic clk_fabric;
  logic tick_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // STREAMS
  logic [31:0] rx_tdata [PORTS];
  logic [3:0]  rx_tkeep [PORTS];
  logic        rx_tlast [PORTS];
  logic        rx_tuser [PORTS];
  logic        rx_tvalid[PORTS];
  logic        rx_tready[PORTS];
  logic [7:0]  rx_link;
  logic [31:0] tx_tdata [PORTS];
  logic [3:0]  tx_tkeep [PORTS];
  logic        tx_tlast [PORTS];
  logic        tx_tuser [PORTS];
  logic        tx_tvalid[PORTS];
  logic        tx_tready[PORTS];

  // AHB-LITE AND CPU
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [3:0]  ring_status;

  assign ahb_hready = ahb_hreadyout;

  string test_name;
  longint unsigned watchdog_cycles;
  longint unsigned test_start_cycle;
  bit checks_on;
  bit finished;

  initial begin
    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    tick_core = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(TICK_NS);
      tick_core = 1'b1;
      #(period_ns / 2.0 - TICK_NS);
      clk_core = 1'b0;
      tick_core = 1'b0;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    tick_fabric = 1'b0;
    #(FABRIC_PHASE_NS);
    forever begin
      clk_fabric = 1'b1;
      #(TICK_NS);
      tick_fabric = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0 - TICK_NS);
      clk_fabric = 1'b0;
      tick_fabric = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // DESIGN
  ecn_switch dut (
      .clk_core     (clk_core),
      .clk_fabric   (clk_fabric),
      .rst_core_n   (rst_core_n),
      .rst_fabric_n (rst_fabric_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .rx0_tdata  (rx_tdata[0]),
      .rx0_tkeep  (rx_tkeep[0]),
      .rx0_tlast  (rx_tlast[0]),
      .rx0_tuser  (rx_tuser[0]),
      .rx0_tvalid (rx_tvalid[0]),
      .rx0_tready (rx_tready[0]),
      .rx0_link   (rx_link[0]),
      .tx0_tdata  (tx_tdata[0]),
      .tx0_tkeep  (tx_tkeep[0]),
      .tx0_tlast  (tx_tlast[0]),
      .tx0_tuser  (tx_tuser[0]),
      .tx0_tvalid (tx_tvalid[0]),
      .tx0_tready (tx_tready[0]),
      .rx1_tdata  (rx_tdata[1]),
      .rx1_tkeep  (rx_tkeep[1]),
      .rx1_tlast  (rx_tlast[1]),
      .rx1_tuser  (rx_tuser[1]),
      .rx1_tvalid (rx_tvalid[1]),
      .rx1_tready (rx_tready[1]),
      .rx1_link   (rx_link[1]),
      .tx1_tdata  (tx_tdata[1]),
      .tx1_tkeep  (tx_tkeep[1]),
      .tx1_tlast  (tx_tlast[1]),
      .tx1_tuser  (tx_tuser[1]),
      .tx1_tvalid (tx_tvalid[1]),
      .tx1_tready (tx_tready[1]),
      .rx2_tdata  (rx_tdata[2]),
      .rx2_tkeep  (rx_tkeep[2]),
      .rx2_tlast  (rx_tlast[2]),
      .rx2_tuser  (rx_tuser[2]),
      .rx2_tvalid (rx_tvalid[2]),
      .rx2_tready (rx_tready[2]),
      .rx2_link   (rx_link[2]),
      .tx2_tdata  (tx_tdata[2]),
      .tx2_tkeep  (tx_tkeep[2]),
      .tx2_tlast  (tx_tlast[2]),
      .tx2_tuser  (tx_tuser[2]),
      .tx2_tvalid (tx_tvalid[2]),
      .tx2_tready (tx_tready[2]),
      .rx3_tdata  (rx_tdata[3]),
      .rx3_tkeep  (rx_tkeep[3]),
      .rx3_tlast  (rx_tlast[3]),
      .rx3_tuser  (rx_tuser[3]),
      .rx3_tvalid (rx_tvalid[3]),
      .rx3_tready (rx_tready[3]),
      .rx3_link   (rx_link[3]),
      .tx3_tdata  (tx_tdata[3]),
      .tx3_tkeep  (tx_tkeep[3]),
      .tx3_tlast  (tx_tlast[3]),
      .tx3_tuser  (tx_tuser[3]),
      .tx3_tvalid (tx_tvalid[3]),
      .tx3_tready (tx_tready[3]),
      .rx4_tdata  (rx_tdata[4]),
      .rx4_tkeep  (rx_tkeep[4]),
      .rx4_tlast  (rx_tlast[4]),
      .rx4_tuser  (rx_tuser[4]),
      .rx4_tvalid (rx_tvalid[4]),
      .rx4_tready (rx_tready[4]),
      .rx4_link   (rx_link[4]),
      .tx4_tdata  (tx_tdata[4]),
      .tx4_tkeep  (tx_tkeep[4]),
      .tx4_tlast  (tx_tlast[4]),
      .tx4_tuser  (tx_tuser[4]),
      .tx4_tvalid (tx_tvalid[4]),
      .tx4_tready (tx_tready[4]),
      .rx5_tdata  (rx_tdata[5]),
      .rx5_tkeep  (rx_tkeep[5]),
      .rx5_tlast  (rx_tlast[5]),
      .rx5_tuser  (rx_tuser[5]),
      .rx5_tvalid (rx_tvalid[5]),
      .rx5_tready (rx_tready[5]),
      .rx5_link   (rx_link[5]),
      .tx5_tdata  (tx_tdata[5]),
      .tx5_tkeep  (tx_tkeep[5]),
      .tx5_tlast  (tx_tlast[5]),
      .tx5_tuser  (tx_tuser[5]),
      .tx5_tvalid (tx_tvalid[5]),
      .tx5_tready (tx_tready[5]),
      .rx6_tdata  (rx_tdata[6]),
      .rx6_tkeep  (rx_tkeep[6]),
      .rx6_tlast  (rx_tlast[6]),
      .rx6_tuser  (rx_tuser[6]),
      .rx6_tvalid (rx_tvalid[6]),
      .rx6_tready (rx_tready[6]),
      .rx6_link   (rx_link[6]),
      .tx6_tdata  (tx_tdata[6]),
      .tx6_tkeep  (tx_tkeep[6]),
      .tx6_tlast  (tx_tlast[6]),
      .tx6_tuser  (tx_tuser[6]),
      .tx6_tvalid (tx_tvalid[6]),
      .tx6_tready (tx_tready[6]),
      .rx7_tdata  (rx_tdata[7]),
      .rx7_tkeep  (rx_tkeep[7]),
      .rx7_tlast  (rx_tlast[7]),
      .rx7_tuser  (rx_tuser[7]),
      .rx7_tvalid (rx_tvalid[7]),
      .rx7_tready (rx_tready[7]),
      .rx7_link   (rx_link[7]),
      .tx7_tdata  (tx_tdata[7]),
      .tx7_tkeep  (tx_tkeep[7]),
      .tx7_tlast  (tx_tlast[7]),
      .tx7_tuser  (tx_tuser[7]),
      .tx7_tvalid (tx_tvalid[7]),
      .tx7_tready (tx_tready[7]),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hresp     (ahb_hresp),
      .irq          (irq),
      .ring_status  (ring_status)
  );

  // BFMS
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    ecn_tb_stream_source #(.PORT(p)) u_source (
        .tick  (tick_core),
        .tready(rx_tready[p]),
        .tdata (rx_tdata[p]),
        .tkeep (rx_tkeep[p]),
        .tlast (rx_tlast[p]),
        .tuser (rx_tuser[p]),
        .tvalid(rx_tvalid[p])
    );

    ecn_tb_stream_sink #(.PORT(p)) u_sink (
        .tick      (tick_core),
        .core_ready(ring_status[3]),
        .tdata     (tx_tdata[p]),
        .tkeep     (tx_tkeep[p]),
        .tlast     (tx_tlast[p]),
        .tuser     (tx_tuser[p]),
        .tvalid    (tx_tvalid[p]),
        .tready    (tx_tready[p])
    );
  end

  ecn_tb_ahb_master u_ahb (
      .tick     (tick_fabric),
      .rst_n    (rst_fabric_n),
      .hsel     (ahb_hsel),
      .haddr    (ahb_haddr),
      .htrans   (ahb_htrans),
      .hwrite   (ahb_hwrite),
      .hsize    (ahb_hsize),
      .hwdata   (ahb_hwdata),
      .hrdata   (ahb_hrdata),
      .hreadyout(ahb_hreadyout),
      .hresp    (ahb_hresp)
  );

  // CORE MONITOR
  int core_reset_ticks;
  longint unsigned release_cycle;
  longint unsigned ready_rise_cycle;
  longint unsigned first_beat_cycle[PORTS];
  longint unsigned ready_cycle;
  bit flush_active;
  longint unsigned flush_start;
  int flush_orders;
  int flushes_done;
  int last_flush_cycles;
  bit scan_reported;

  initial begin
    cycle = 0;
    checks_on = 1'b0;
    finished = 1'b0;
    core_reset_ticks = 0;
    flush_active = 1'b0;
    flush_orders = 0;
    flushes_done = 0;
    last_flush_cycles = 0;
    scan_reported = 1'b0;
    watchdog_cycles = 40000;
  end

  always @(posedge tick_core) begin
    cycle++;
    if (checks_on) begin
      if (scan_out != '0 && !scan_reported) begin
        fail($sformatf("scan_out is %05h in functional mode", scan_out));
        scan_reported = 1'b1;
      end

      // reset and initialization
      if (!rst_core_n) begin
        core_reset_ticks++;
        if (core_reset_ticks >= 2) begin
          for (int p = 0; p < PORTS; p++) begin
            if (rx_tready[p] !== 1'b0) fail($sformatf("rx%0d_tready high in core reset", p));
            if (tx_tvalid[p] !== 1'b0) fail($sformatf("tx%0d_tvalid high in core reset", p));
          end
          if (ring_status !== 4'd0 || irq !== 1'b0) fail($sformatf("ring_status %b irq %b in core reset", ring_status, irq));
        end
      end else begin
        core_reset_ticks = 0;
        if (!ring_status[3]) begin
          for (int p = 0; p < PORTS; p++) begin
            if (rx_tready[p]) fail($sformatf("rx%0d_tready high before the core is ready", p));
            first_beat_cycle[p] = 0;
          end
        end else begin
          if (ready_rise_cycle <= release_cycle) ready_rise_cycle = cycle;
          for (int p = 0; p < PORTS; p++) begin
            if (first_beat_cycle[p] == 0 && rx_tvalid[p] && rx_tready[p]) first_beat_cycle[p] = cycle;
          end
        end
      end

      // blocking and flush
      if (rst_core_n && ring_status[3]) begin
        if (ring_status[1] != model.blocked1) model.blocked_change(ring_status[1]);
        model.flushing = ring_status[2];
        if (ring_status[2] && !flush_active) begin
          flush_active = 1'b1;
          flush_start = cycle;
          flush_orders++;
          model.flush();
        end else if (!ring_status[2] && flush_active) begin
          flush_active = 1'b0;
          flushes_done++;
          last_flush_cycles = int'(cycle - flush_start);
          if (last_flush_cycles > FLUSH_BOUND) fail($sformatf("flush took %0d cycles", last_flush_cycles));
        end
      end else begin
        flush_active = 1'b0;
      end
    end
    if (cycle - test_start_cycle > watchdog_cycles && !finished) begin
      $display("ERROR cycle %0d: watchdog in test %s", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // FABRIC MONITOR
  int fabric_reset_ticks;

  initial fabric_reset_ticks = 0;

  always @(posedge tick_fabric) begin
    if (checks_on && !rst_fabric_n) begin
      fabric_reset_ticks++;
      if (fabric_reset_ticks >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)) begin
        fail($sformatf("AHB slave not idle in fabric reset: hreadyout %b hresp %b hrdata %08h",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
      end
    end else begin
      fabric_reset_ticks = 0;
    end
  end

  // TRAFFIC FEEDER
  localparam int FEED_PERMUTATION = 0;
  localparam int FEED_RANDOM = 1;

  bit feed_on;
  int feed_kind;
  bit [7:0] feed_ports;
  bit [7:0] feed_targets;
  int feed_min;
  int feed_max;
  int feed_long_percent;
  bit feed_vlan;
  bit feed_optional;
  logic [47:0] feed_host[PORTS];
  int permutation[PORTS] = '{5, 7, 0, 6, 1, 3, 2, 4};

  function automatic logic [47:0] host(int port, int number = 0);
    return 48'h02EC00000000 | (48'(number) << 8) | 48'(port);
  endfunction

  // A host whose two table candidates are both empty in the model.
  function automatic logic [47:0] fresh_host(int port, int number);
    logic [47:0] address;
    address = host(port, number);
    while (model.entries[first_candidate(address)][63] || model.entries[second_candidate(address)][63]) begin
      number++;
      address = host(port, number);
    end
    return address;
  endfunction

  // A fresh host whose first candidate lies in the given bank.
  function automatic logic [47:0] bank_host(int port, int number, int bank);
    logic [47:0] address;
    do begin
      address = fresh_host(port, number);
      number++;
    end while (first_candidate(address) / 512 != bank);
    return address;
  endfunction

  // A fresh host with the given second hash bits 10:9, which set the bank step.
  function automatic logic [47:0] step_host(int port, int number, int step);
    logic [47:0] address;
    logic [10:0] second;
    do begin
      address = fresh_host(port, number);
      second = hash2(address);
      number++;
    end while (int'(second[10:9]) != step);
    return address;
  endfunction

  // A fresh host whose two table candidates both lie in banks 0 and 1.
  function automatic logic [47:0] low_bank_host(int port, int number);
    logic [47:0] address;
    do begin
      address = fresh_host(port, number);
      number++;
    end while (first_candidate(address) / 512 > 1 || second_candidate(address) / 512 > 1);
    return address;
  endfunction

  // A fresh host whose second candidate has the given index bit set.
  function automatic logic [47:0] index_host(int port, int number, int bit_index);
    logic [47:0] address;
    do begin
      address = fresh_host(port, number);
      number++;
    end while (((second_candidate(address) >> bit_index) & 1) == 0);
    return address;
  endfunction

  initial begin
    feed_on = 1'b0;
    feed_kind = FEED_RANDOM;
    feed_ports = '0;
    feed_targets = '0;
    feed_min = 64;
    feed_max = 64;
    feed_long_percent = 0;
    feed_vlan = 1'b0;
    feed_optional = 1'b0;
    for (int p = 0; p < PORTS; p++) feed_host[p] = host(p);
  end

  function automatic ecn_frame feed_frame(int port);
    int target;
    int length;
    int pcp;
    bit [7:0] choices;
    length = feed_min + int'($urandom_range(feed_max - feed_min));
    pcp = feed_vlan ? int'($urandom_range(7)) : -1;
    if (feed_kind == FEED_PERMUTATION) begin
      target = permutation[port];
      length = 64;
      if (int'($urandom_range(99)) < feed_long_percent) length = 65 + int'($urandom_range(1453));
    end else begin
      choices = feed_targets & ~(8'd1 << port);
      do target = int'($urandom_range(PORTS - 1)); while (!choices[target]);
    end
    return make_frame(port, feed_host[target], feed_host[port], length, pcp);
  endfunction

  always @(posedge tick_core) begin
    if (feed_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (feed_ports[p] && rx_queue[p].size() < 2) begin
          ecn_frame frame;
          frame = feed_frame(p);
          frame.optional = feed_optional;
          send(frame);
        end
      end
    end
  end

  // LAST BEAT MONITOR
  // The cycle of the first beat with tlast that each port presents once a
  // test has cleared last_beat_seen.
  bit last_beat_seen[PORTS];
  longint unsigned last_beat_cycle[PORTS];

  always @(posedge tick_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!last_beat_seen[p] && tx_tvalid[p] && tx_tlast[p]) begin
        last_beat_seen[p] = 1'b1;
        last_beat_cycle[p] = cycle;
      end
    end
  end

  // TRANSMIT LOG
  // Frame ends and traced beats as the MACs take them. The log samples at the
  // falling edge of clk_core, where tvalid and tready stand for the rising
  // edge that takes the beat, so it sees no race with the sinks.
  typedef struct {
    longint unsigned cycle;
    int id;
    int bytes;
    bit aborted;
  } frame_end;

  typedef struct {
    int cycle;                          // counted from the start of the trace
    int beat;
    bit last;
    bit user;
  } traced_beat;

  frame_end tx_log[PORTS][$];
  byte unsigned tx_taken[PORTS][$];     // bytes of the frame at the MAC
  int tx_taken_beats[PORTS];
  int trace_port;
  int trace_cycle;
  traced_beat trace[$];

  initial begin
    trace_port = -1;
    for (int p = 0; p < PORTS; p++) tx_taken_beats[p] = 0;
  end

  function automatic int last_beat_bytes(logic [3:0] keep);
    case (keep)
      4'b0001: return 1;
      4'b0011: return 2;
      4'b0111: return 3;
      default: return 4;
    endcase
  endfunction

  task automatic start_trace(int port);
    trace.delete();
    trace_cycle = 0;
    trace_port = port;
  endtask

  always @(negedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_core_n) begin
        tx_taken[p].delete();
        tx_taken_beats[p] = 0;
      end else if (tx_tvalid[p] && tx_tready[p]) begin
        frame_end ending;
        if (p == trace_port) trace.push_back('{trace_cycle, tx_taken_beats[p] + 1, tx_tlast[p], tx_tuser[p]});
        if (!(tx_tlast[p] && tx_tuser[p])) begin
          for (int lane = 0; lane < (tx_tlast[p] ? last_beat_bytes(tx_tkeep[p]) : 4); lane++) begin
            tx_taken[p].push_back(tx_tdata[p][8*lane +: 8]);
          end
          tx_taken_beats[p]++;
        end
        if (tx_tlast[p]) begin
          ending.cycle = cycle;
          ending.id = frame_id(tx_taken[p]);
          ending.bytes = tx_taken[p].size();
          ending.aborted = tx_tuser[p];
          tx_log[p].push_back(ending);
          tx_taken[p].delete();
          tx_taken_beats[p] = 0;
        end
      end
    end
    if (trace_port >= 0) trace_cycle++;
  end

  // CYCLES, RESETS AND LINKS
  task automatic cycles(int count);
    repeat (count) @(posedge tick_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge tick_fabric);
  endtask

  // The core reset asserts 0.4 ns after a tick, so that every beat that the
  // bench saw taken was taken before it.
  task automatic assert_core_reset();
    @(posedge tick_core);
    #0.4;
    rst_core_n = 1'b0;
    core_resets++;
    core_in_reset = 1'b1;
    model.reset();
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle;
    ready_rise_cycle = 0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ring_status[3] && waited < INIT_CYCLES + 100) begin
      cycles(1);
      waited++;
    end
    if (!ring_status[3]) begin
      fail($sformatf("core not ready %0d cycles after reset", waited));
      return;
    end
    cycles(1);
    ready_cycle = ready_rise_cycle;
    $display("core ready %0d cycles after the reset release", ready_cycle - release_cycle);
    // two synchronizer cycles and the output register on top of initialization
    if (ready_cycle - release_cycle > INIT_CYCLES + 4) fail($sformatf("initialization took %0d cycles", ready_cycle - release_cycle));
  endtask

  task automatic wait_aborts();
    int waited;
    bit waiting;
    waited = 0;
    do begin
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) if (model.expect_abort[p]) waiting = 1'b1;
      if (waiting) cycles(1);
      waited++;
    end while (waiting && waited < 300);
    // The abort beat leaves at the latest when initialization ends. The
    // specification gives no stream latency to the pins, so a few register
    // stages are allowed against ring_status[3].
    for (int p = 0; p < PORTS; p++) begin
      if (model.expect_abort[p]) fail($sformatf("tx%0d sent no abort beat after reset", p));
      else if (tx_ready_percent[p] == 100 && model.abort_cycle[p] > ready_cycle + 4) begin
        fail($sformatf("tx%0d sent its abort beat %0d cycles after initialization", p, model.abort_cycle[p] - ready_cycle));
      end
    end
  endtask

  task automatic set_link(int port, bit up);
    rx_link[port] = up;
    link_state[port] = up;
    model.link_change(port, up);
  endtask

  // Power-up: both resets, initialization, the abort beats, then one frame a
  // port that the core discards as the rest of a frame cut by the reset.
  task automatic start_switch(bit synchronize = 1'b1);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_in_reset = 1'b1;
    ring_loop = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_link[p] = 1'b1;
      link_state[p] = 1'b1;
      model.link[p] = 1'b1;
      tx_ready_percent[p] = 100;
      tx_ready_period[p] = 0;
      last_beat_seen[p] = 1'b1;
      rx_gap_percent[p] = 0;
      rx_hold[p] = 1'b0;
    end
    cycles(3);
    checks_on = 1'b1;
    cycles(8);
    @(posedge clk_fabric);
    #0.4;
    rst_fabric_n = 1'b1;
    cycles(3);
    release_core_reset();
    wait_ready();
    wait_aborts();
    if (synchronize) discard_frames();
  endtask

  task automatic discard_frames();
    for (int p = 0; p < PORTS; p++) send(make_frame(p, BROADCAST, host(p, 255), 64));
    wait_sources(2000);
    cycles(40);
  endtask

  task automatic wait_sources(int limit);
    int waited;
    waited = 0;
    while (!sources_idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!sources_idle()) fail("receive ports did not take their frames");
  endtask

  function automatic bit transmit_idle();
    for (int p = 0; p < PORTS; p++) if (tx_in_frame[p]) return 0;
    return 1;
  endfunction

  // Every expected copy must leave. Stray frames get a few more cycles to show.
  function automatic bit receive_idle(bit [7:0] ignored);
    for (int p = 0; p < PORTS; p++) begin
      if (!ignored[p] && (rx_queue[p].size() != 0 || rx_busy[p])) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit = 6000, string what = "drain", bit [7:0] ignored = '0);
    int waited;
    waited = 0;
    while (!(receive_idle(ignored) && model.pending_count() == 0 && transmit_idle()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!receive_idle(ignored)) fail($sformatf("%s: receive ports still busy", what));
    for (int p = 0; p < PORTS; p++) begin
      if (tx_in_frame[p]) fail($sformatf("%s: tx%0d stopped inside a frame", what, p));
    end
    if (model.pending_count() != 0) model.report_pending(what);
    cycles(80);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit error;
    u_ahb.write(address, data, error);
    if (error) fail($sformatf("write of %08h to %03h got ERROR", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    u_ahb.read(address, data, error);
    if (error) fail($sformatf("read of %03h got ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
    end
  endtask

  task automatic poll_clear(logic [11:0] address, string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(address, value);
      tries++;
    end while (value[31] && tries < 100);
    if (value[31]) fail($sformatf("%s stays busy", what));
  endtask

  task automatic table_write(int index, logic [63:0] entry);
    reg_write(REG_TABLE_LO, entry[31:0]);
    reg_write(REG_TABLE_HI, entry[63:32]);
    reg_write(REG_TABLE_CTRL, 32'h80010000 | 32'(index));
    poll_clear(REG_TABLE_CTRL, "table write");
    model.entries[index] = entry;
  endtask

  task automatic table_read(int index, output logic [63:0] entry);
    reg_write(REG_TABLE_CTRL, 32'h80000000 | 32'(index));
    poll_clear(REG_TABLE_CTRL, "table read");
    reg_read(REG_TABLE_LO, entry[31:0]);
    reg_read(REG_TABLE_HI, entry[63:32]);
  endtask

  task automatic expect_entry(int index, string what);
    logic [63:0] entry;
    table_read(index, entry);
    if (entry != model.entries[index]) begin
      fail($sformatf("%s: entry %0d is %s, expected %s", what, index, entry_text(entry), entry_text(model.entries[index])));
    end
  endtask

  // Neither candidate of the address may hold it.
  task automatic expect_absent(logic [47:0] address, string what);
    logic [63:0] entry;
    table_read(first_candidate(address), entry);
    if (entry[63] && entry[62:15] == address) fail($sformatf("%s: %012h is still in the table", what, address));
    table_read(second_candidate(address), entry);
    if (entry[63] && entry[62:15] == address) fail($sformatf("%s: %012h is still in the table", what, address));
  endtask

  task automatic expect_learned(logic [47:0] address, string what);
    int index;
    index = model.find(address);
    if (index < 0) fail($sformatf("%s: the model did not learn %012h", what, address));
    else expect_entry(index, what);
  endtask

  task automatic check_free(string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_FREE_CELLS, value);
      tries++;
      if (value != CELLS) cycles(100);
    end while (value != CELLS && tries < 20);
    if (value != CELLS) fail($sformatf("%s: FREE_CELLS is %0d", what, value));
    reg_expect(REG_FREE_DESCS, CELLS);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      reg_read(REG_PORT_COUNT + 12'(4 * p), value);
      if (value[15:0] != 16'(model.sent[p])) fail($sformatf("PORT_COUNT%0d sent %0d, the bench saw %0d", p, value[15:0], model.sent[p]));
      if (model.drops_exact[p] && value[31:16] != 16'(model.drops[p])) begin
        fail($sformatf("PORT_COUNT%0d dropped %0d, expected %0d", p, value[31:16], model.drops[p]));
      end
    end
  endtask

  task automatic set_manager(bit on);
    reg_write(REG_CTRL, 32'(on));
    if (on) model.manager = 1'b1;
    else begin
      cycles(200);
      model.manager = 1'b0;
    end
  endtask

  task automatic set_queue_limit(int limit);
    reg_write(REG_QUEUE_LIMIT, 32'(limit));
    model.queue_limit = limit;
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string what);
    int waited;
    waited = 0;
    while (ring_status[bit_index] != value && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (ring_status[bit_index] != value) fail($sformatf("%s: ring_status[%0d] not %0d after %0d cycles", what, bit_index, value, limit));
  endtask

  task automatic wait_flush_done(string what);
    cycles(4);
    wait_status(2, 1'b0, FLUSH_BOUND + 200, what);
    cycles(2);
  endtask

  task automatic learn_hosts(bit [7:0] ports);
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) send(make_frame(p, BROADCAST, host(p), 64 + 4 * p));
    end
    drain(4000, "learning");
  endtask

  task automatic send_wait(ecn_frame frame);
    send(frame);
    wait_sources(4000);
  endtask

  // Manager mode with the bench closing the ring.
  task automatic close_ring();
    reg_write(REG_STATION_LO, STATION[31:0]);
    reg_write(REG_STATION_HI, 32'(STATION[47:32]));
    model.station = STATION;
    reg_write(REG_RING_INTERVAL, 200);
    reg_write(REG_RING_TIMEOUT, 1500);
    reg_write(REG_IRQ_ENABLE, 7);
    ring_loop = 1'b1;
    set_manager(1'b1);
    wait_status(0, 1'b1, 3000, "ring close");
    wait_status(1, 1'b1, 100, "port 1 blocking");
    wait_flush_done("flush at ring close");
    cycles(10);
    if (!irq) fail("irq low after the ring closed");
    reg_expect(REG_IRQ_STATUS, 32'h6, 32'h6);
    reg_write(REG_IRQ_STATUS, 7);
    cycles(10);
    if (irq) fail("irq high after IRQ_STATUS was cleared");
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // RUN 1: UNICAST
  task automatic test_unicast();
    ecn_frame frame;
    int expected[$];
    int order[] = '{0, 7, 3, 5, 1, 6, 2, 4, 7, 0, 4, 3};
    int sweep[] = '{63, 64, 65, 127, 128, 129, 192, 193, 257, 1000, 1517, 1518};
    watchdog_cycles = 30000;
    start_switch();

    // unknown destinations flood and teach the sources
    for (int p = 0; p < PORTS; p++) send(make_frame(p, host(p, 64), host(p), 60 + 8 * p));
    drain(4000, "unknown unicast");
    for (int p = 0; p < PORTS; p++) expect_learned(host(p), "learning");

    // every port pair, lengths from the minimum up
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < PORTS; s++) begin
        for (int d = 0; d < PORTS; d++) begin
          if (d != s) send(make_frame(s, host(d), host(s), round == 0 ? 14 + 3 * d + s : 64 + int'($urandom_range(600))));
        end
      end
      drain(8000, "port pairs");
    end

    // every address bit set once, learned on ports 2 to 7 and looked up
    // from both ring ports and from one port of each other slice
    begin
      logic [47:0] walker[$];
      int walker_port[$];
      for (int b = 0; b < 48; b++) begin
        logic [47:0] address;
        int home;
        home = 2 + b % 6;
        address = host(home, 40) | (48'd1 << b);
        if (b == 40 || address inside {walker}) continue;
        if (model.entries[first_candidate(address)][63] && model.entries[second_candidate(address)][63]) continue;
        walker.push_back(address);
        walker_port.push_back(home);
        send(make_frame(home, BROADCAST, address, 64));
      end
      drain(8000, "address bits learned");
      foreach (walker[i]) begin
        for (int s = 0; s < PORTS; s++) begin
          if (s != walker_port[i] && (s < 2 || s % 2 == i % 2)) send(make_frame(s, walker[i], host(s), 64));
        end
      end
      drain(8000, "address bits");
    end

    // group addresses flood, a group source is not learned
    send(make_frame(3, 48'h01005E000001, host(3), 90));
    send(make_frame(4, BROADCAST, 48'h03EC000000AA, 70));
    drain(3000, "group");
    expect_absent(48'h03EC000000AA, "group source");

    // a destination on the receive port is filtered
    send(make_frame(5, host(5), host(5, 1), 80));
    send(make_frame(5, host(6), host(5, 2), 80));
    drain(3000, "filter");

    // strict priority: port 6 stalls with one frame dispatched
    tx_ready_percent[6] = 0;
    frame = make_frame(2, host(6), host(2), 64);
    expected.push_back(frame.id);
    send_wait(frame);
    cycles(150);
    begin
      ecn_frame by_queue[PRIORITIES][$];
      foreach (order[i]) begin
        frame = make_frame(2, host(6), host(2), 68 + i, order[i]);
        by_queue[order[i] * PRIORITIES / 8].push_back(frame);
        send(frame);
      end
      for (int q = PRIORITIES - 1; q >= 0; q--) foreach (by_queue[q][i]) expected.push_back(by_queue[q][i].id);
    end
    wait_sources(4000);
    cycles(150);
    model.order_log[6].delete();
    tx_ready_percent[6] = 100;
    drain(3000, "priority");
    if (model.order_log[6] != expected) begin
      fail($sformatf("port 6 sent ids %p, strict priority gives %p", model.order_log[6], expected));
    end

    // cell boundaries on every egress port
    foreach (sweep[i]) begin
      for (int d = 0; d < PORTS; d++) send(make_frame((d + 3) % PORTS, host(d), host((d + 3) % PORTS), sweep[i]));
    end
    drain(8000, "length sweep");

    // random ready and gaps on every port
    for (int p = 0; p < PORTS; p++) begin
      tx_ready_percent[p] = 40 + 8 * p;
      rx_gap_percent[p] = 5 * p;
    end
    for (int i = 0; i < 40; i++) begin
      int s;
      int d;
      s = int'($urandom_range(PORTS - 1));
      d = (s + 1 + int'($urandom_range(PORTS - 2))) % PORTS;
      send(make_frame(s, host(d), host(s), 14 + int'($urandom_range(300)), int'($urandom_range(7))));
    end
    drain(10000, "random ready");
    check_counters();
    check_free("unicast");
  endtask

  // RUN 2: FLOOD
  task automatic test_flood();
    logic [47:0] answer;
    int sent_before;
    watchdog_cycles = 30000;
    start_switch();
    learn_hosts(8'hFF);

    // port 0 stalled, queue not full: the others are served meanwhile
    tx_ready_percent[0] = 0;
    for (int i = 0; i < 5; i++) send(make_frame(2, (i % 2) ? BROADCAST : host(7, 32 + i), host(2), 64 + 40 * i));
    send(make_frame(3, host(5), host(3), 200));
    send(make_frame(4, BROADCAST, host(4), 100));
    wait_flood_others("stalled port 0");
    tx_ready_percent[0] = 100;
    drain(4000, "port 0 released");

    // port 0 stalled and its queue full: only its own copies are lost
    set_queue_limit(4);
    tx_ready_percent[0] = 0;
    sent_before = model.sent[0];
    for (int i = 0; i < 12; i++) send(make_frame(2, (i % 3 == 1) ? host(7, 48 + i) : BROADCAST, host(2), 64 + 16 * i));
    wait_sources(4000);

    // an unknown unicast, the answer, then the next frame on the learned path
    answer = host(7, 80);
    send_wait(make_frame(2, answer, host(2), 300));
    cycles(100);
    send_wait(make_frame(7, host(2), answer, 64));
    cycles(150);
    send(make_frame(2, answer, host(2), 64));
    send(make_frame(5, host(6), host(5), 64));
    wait_flood_others("full port 0");
    if (model.pending[0].size() != 4) fail($sformatf("model holds %0d frames for port 0", model.pending[0].size()));
    cycles(200);
    if (model.sent[0] != sent_before) fail("port 0 sent while stalled");
    tx_ready_percent[0] = 100;
    drain(4000, "full port 0 released");
    set_queue_limit(DEFAULT_QUEUE_LIMIT);

    // floods from all ports at once with random ready
    for (int p = 0; p < PORTS; p++) tx_ready_percent[p] = 50 + 6 * p;
    for (int i = 0; i < 24; i++) send(make_frame(i % PORTS, BROADCAST, host(i % PORTS), 64 + 8 * i));
    drain(8000, "flood from all ports");
    check_counters();
    check_free("flood");
  endtask

  task automatic wait_flood_others(string what);
    int waited;
    bit others;
    waited = 0;
    do begin
      others = 1'b0;
      for (int p = 1; p < PORTS; p++) if (model.pending[p].size() != 0) others = 1'b1;
      if (!sources_idle()) others = 1'b1;
      if (others) cycles(1);
      waited++;
    end while (others && waited < 5000);
    if (others) model.report_pending(what);
  endtask

  // RUN 2, SECOND TEST: DEEP QUEUE
  localparam int DEEP_LIMIT = 511;       // the largest QUEUE_LIMIT
  localparam int DEEP_EXTRA = 9;

  // One queue holds all but one descriptor and cell, so the free list is
  // followed through every descriptor before the queue drains.
  task automatic test_deep_queue();
    ecn_frame frame;
    int origin[int];
    int expected[PORTS][$];
    int sent_order[PORTS][$];
    logic [31:0] value;
    watchdog_cycles = 60000;
    start_switch();
    learn_hosts(8'hFF);
    set_queue_limit(DEEP_LIMIT);
    tx_ready_percent[3] = 0;

    // ports 5 and 6 in turn fill the queue of port 3
    for (int i = 0; i < DEEP_LIMIT; i++) begin
      frame = make_frame(5 + i % 2, host(3), host(5 + i % 2), 60);
      origin[frame.id] = frame.rx_port;
      expected[frame.rx_port].push_back(frame.id);
      send(frame);
    end
    wait_sources(12000);
    cycles(100);

    // The frames beyond the limit go one at a time. Each must find the last
    // cell back on the free list, so that it is dropped at enqueue, which no
    // counter shows, and not at receive for lack of cells.
    for (int i = DEEP_LIMIT; i < DEEP_LIMIT + DEEP_EXTRA; i++) begin
      send_wait(make_frame(5 + i % 2, host(3), host(5 + i % 2), 60));
      cycles(200);
    end
    if (model.pending[3].size() != DEEP_LIMIT) fail($sformatf("setup: the model holds %0d frames for port 3", model.pending[3].size()));
    reg_read(REG_FREE_DESCS, value);
    if (value != CELLS - DEEP_LIMIT) fail($sformatf("deep queue: FREE_DESCS is %0d with %0d frames queued", value, DEEP_LIMIT));
    reg_read(REG_FREE_CELLS, value);
    if (value != CELLS - DEEP_LIMIT) fail($sformatf("deep queue: FREE_CELLS is %0d with %0d frames queued", value, DEEP_LIMIT));

    // the queue drains once, in the order of each receive port
    model.order_log[3].delete();
    tx_ready_percent[3] = 100;
    // Port 3 picks its next frame only after the MAC has taken the last beat
    // of the one before, so one frame leaves about every 45 cycles.
    drain(DEEP_LIMIT * 60, "deep queue");
    foreach (model.order_log[3][i]) begin
      if (origin.exists(model.order_log[3][i])) sent_order[origin[model.order_log[3][i]]].push_back(model.order_log[3][i]);
    end
    if (model.order_log[3].size() != DEEP_LIMIT) fail($sformatf("deep queue: port 3 sent %0d frames, %0d were queued", model.order_log[3].size(), DEEP_LIMIT));
    for (int p = 5; p <= 6; p++) begin
      if (sent_order[p] == expected[p]) continue;
      foreach (expected[p][i]) begin
        if (i >= sent_order[p].size()) begin
          fail($sformatf("deep queue: port 3 sent %0d of the %0d frames from port %0d", sent_order[p].size(), expected[p].size(), p));
          break;
        end
        if (sent_order[p][i] != expected[p][i]) begin
          fail($sformatf("deep queue: frame %0d from port %0d left port 3 as id %0d, expected id %0d",
                         i + 1, p, sent_order[p][i], expected[p][i]));
          break;
        end
      end
    end
    check_counters();
    check_free("deep queue");
  endtask

  // RUN 3: LATENCY
  task automatic probe(int slice, int bank, int target, int address, output int latency);
    logic [31:0] value;
    reg_write(REG_PROBE_CTRL, 32'h80000000 | (32'(address) << 6) | (32'(target) << 4) | (32'(bank) << 2) | 32'(slice));
    poll_clear(REG_PROBE_CTRL, "latency probe");
    reg_read(REG_PROBE_RESULT, value);
    if (!value[31]) fail($sformatf("probe slice %0d bank %0d target %0d: result not valid", slice, bank, target));
    latency = value[7:0];
  endtask

  task automatic test_latency();
    int latency;
    int worst;
    int table_waits;
    int traffic_waits;
    watchdog_cycles = 30000;
    start_switch(1'b0);
    worst = 0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int t = 0; t < 3; t++) begin
          probe(s, b, t, (s * 12 + b * 3 + t) * 37 % 512, latency);
          $display("LATENCY slice %0d bank %0d target %0d cycles %0d", s, b, t, latency);
          if (latency > 9) fail($sformatf("probe slice %0d bank %0d target %0d: %0d cycles", s, b, t, latency));
          // the pipeline has seven registers, so less is no measurement
          if (latency < 7) fail($sformatf("probe slice %0d bank %0d target %0d: %0d cycles is below the pipeline", s, b, t, latency));
          if (latency > worst) worst = latency;
        end
      end
    end
    $display("FIGURE latency_max_cycles %0d", worst);

    // A flush takes table slots only, so a buffer probe right after a table
    // probe still meets no contention.
    table_waits = 0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (!ring_status[2]) begin
          reg_write(REG_FLUSH, 1);
          wait_status(2, 1'b1, 100, "flush order");
        end
        probe(s, b, 2, 64 + 16 * s + b, latency);
        if (latency > 7) table_waits++;
        probe(s, b, (s + b) % 2, 128 + 16 * s + b, latency);
        if (latency != 7) fail($sformatf("buffer probe slice %0d bank %0d during a flush: %0d cycles", s, b, latency));
      end
    end
    wait_flush_done("flush under probes");
    $display("table probes during a flush: %0d of 16 waited", table_waits);

    // Short frames between ports 0 to 5 keep banks 0 and 1 busy, because
    // their words and table entries all lie there. Probes from the idle
    // slice 3 must meet that traffic in banks 0 and 1 and none in 2 and 3.
    discard_frames();
    for (int p = 0; p < 6; p++) begin
      feed_host[p] = low_bank_host(p, 300 + 16 * p);
      send(make_frame(p, BROADCAST, feed_host[p], 16));
    end
    drain(3000, "low bank hosts");
    feed_kind = FEED_RANDOM;
    feed_ports = 8'h3F;
    feed_targets = 8'h3F;
    feed_min = 14;
    feed_max = 16;
    feed_on = 1'b1;
    cycles(200);
    traffic_waits = 0;
    for (int i = 0; i < 48; i++) begin
      probe(3, i % 4, 0, 19 * i, latency);
      if (i % 4 >= 2 && latency != 7) fail($sformatf("probe into idle bank %0d: %0d cycles", i % 4, latency));
      if (i % 4 < 2 && latency > 7) traffic_waits++;
    end
    feed_on = 1'b0;
    drain(4000, "probe traffic");
    $display("probes into banks 0 and 1 under traffic: %0d of 24 waited", traffic_waits);
    if (traffic_waits == 0) fail("no probe into banks 0 and 1 met their traffic");
    check_counters();
    check_free("latency");
  endtask

  // RUN 4: WORKLOAD
  localparam int BACKLOG_DESCS = 288;    // descriptors in use before the backlog phase ends
  localparam int BACKLOG_CYCLES = 12000;

  // The receive side takes frames faster than the transmit side sends them,
  // so the backlog grows by about one frame in 30 cycles. Keep the feed on
  // until more than half the descriptors are in use, with frames queued on
  // every port.
  task automatic wait_backlog();
    logic [31:0] value;
    longint unsigned start;
    start = cycle;
    do begin
      cycles(100);
      reg_read(REG_FREE_DESCS, value);
    end while (CELLS - int'(value) < BACKLOG_DESCS && cycle - start < BACKLOG_CYCLES);
    $display("workload: %0d descriptors in use after %0d cycles more", CELLS - int'(value), cycle - start);
    if (CELLS - int'(value) < BACKLOG_DESCS) fail($sformatf("setup: the backlog stayed at %0d descriptors", CELLS - int'(value)));
  endtask

  task automatic test_workload();
    int delivered_start;
    int port_start[PORTS];
    longint unsigned cycle_start;
    real per_frame;
    watchdog_cycles = 40000;
    start_switch();
    learn_hosts(8'hFF);
    feed_kind = FEED_PERMUTATION;
    feed_ports = 8'hFF;
    feed_long_percent = 0;
    feed_on = 1'b1;
    cycles(600);
    delivered_start = model.delivered;
    cycle_start = cycle;
    for (int p = 0; p < PORTS; p++) port_start[p] = model.order_log[p].size();
    // the window of the power figure
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    cycles(3000);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    per_frame = real'(cycle - cycle_start) / real'(model.delivered - delivered_start);
    $display("workload: %0d frames in %0d cycles", model.delivered - delivered_start, cycle - cycle_start);
    for (int p = 0; p < PORTS; p++) begin
      $display("workload: tx%0d sent %0d frames", p, model.order_log[p].size() - port_start[p]);
    end
    $display("FIGURE cycles_per_frame %0.2f", per_frame);
    if (per_frame > 10.0) fail($sformatf("%0.2f cycles per frame", per_frame));

    // backlog past half the descriptors, then every frame out once
    wait_backlog();
    feed_on = 1'b0;
    drain(20000, "workload backlog");
    check_free("workload backlog");

    // longer frames mixed in
    feed_long_percent = 15;
    feed_on = 1'b1;
    cycles(1500);
    feed_on = 1'b0;
    drain(20000, "workload");
    check_counters();
    check_free("workload");
  endtask

  // RUN 5: SWITCHOVER
  task automatic test_switchover();
    logic [47:0] ring_host;
    ecn_frame long_frame;
    int aborts_before;
    watchdog_cycles = 30000;
    start_switch();
    close_ring();
    ring_host = host(0, 32);
    send_wait(make_frame(0, BROADCAST, ring_host, 64));
    learn_hosts(8'hFC);
    expect_learned(ring_host, "ring host");

    // a long frame in flight on tx0 with more queued behind it
    tx_ready_percent[0] = 35;
    long_frame = make_frame(3, ring_host, host(3), 1500);
    send(long_frame);
    while (!(tx_in_frame[0] && tx_beats[0] >= 40)) cycles(1);
    send(make_frame(3, ring_host, host(3), 64));
    send(make_frame(3, ring_host, host(3), 200));
    send(make_frame(4, ring_host, host(4), 90));
    send(make_frame(5, BROADCAST, host(5), 120));
    send(make_frame(4, ring_host, host(4), 64, 7));
    wait_sources(2000);
    cycles(30);
    if (!(tx_in_frame[0] && tx_beats[0] >= 100)) begin
      while (!(tx_in_frame[0] && tx_beats[0] >= 100)) cycles(1);
    end
    aborts_before = model.aborts[0];

    // the ring link fails while the MAC of port 0 keeps draining
    set_link(0, 1'b0);
    wait_status(0, 1'b0, 200, "ring open");
    wait_status(1, 1'b0, 10, "port 1 unblocked");
    cycles(20);
    if (!irq) fail("irq low after the ring opened");
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    wait_flush_done("flush at switchover");
    drain(8000, "switchover");
    if (model.aborts[0] == aborts_before) fail("the frame in flight on tx0 was not aborted");
    expect_absent(ring_host, "flush at switchover");

    // the ring host is relearned behind port 1
    send_wait(make_frame(1, host(2), ring_host, 64));
    cycles(60);
    send(make_frame(6, ring_host, host(6), 300));
    send(make_frame(2, ring_host, host(2), 64));
    drain(4000, "after switchover");
    reg_expect(REG_STATUS, {16'h0, 8'hFE, 4'h0, ring_status}, 32'h0000FF0F);
    reg_write(REG_RING_INTERVAL, 0);
    cycles(400);
    check_free("switchover");
    reg_write(REG_IRQ_STATUS, 7);
    cycles(10);
    if (irq) fail("irq high after clearing");
  endtask

  // Own test frame padded with zeros to the given length.
  function automatic ecn_frame long_test_frame(int rx_port, int length);
    ecn_frame frame;
    frame = make_test_frame(rx_port, STATION, 0, rx_port);
    while (frame.data.size() < length) frame.data.push_back(8'h00);
    return frame;
  endfunction

  // RUN 6: RING CLOSE
  task automatic test_ring_close();
    logic [47:0] ring_host;
    ecn_frame long_frame;
    ecn_frame frame;
    int short_lag;
    int long_lag;
    watchdog_cycles = 30000;
    start_switch();
    close_ring();
    learn_hosts(8'hFC);

    // open by a link failure and keep the ring open
    set_link(0, 1'b0);
    wait_status(0, 1'b0, 200, "ring open");
    wait_flush_done("flush at opening");
    ring_loop = 1'b0;
    ring_host = host(1, 33);
    send_wait(make_frame(1, BROADCAST, ring_host, 64));
    drain(3000, "ring host");
    expect_learned(ring_host, "ring host on port 1");

    // traffic queued to a stalled port 1, flood copies without twin mark
    tx_ready_percent[1] = 0;
    send(make_frame(3, ring_host, host(3), 300));
    send(make_frame(3, ring_host, host(3), 64));
    send(make_frame(4, ring_host, host(4), 100));
    send(make_frame(5, BROADCAST, host(5), 80));
    send(make_frame(4, ring_host, host(4), 64, 6));
    wait_sources(2000);
    cycles(200);

    // port 0 returns: a flood now has copies on both ring ports
    set_link(0, 1'b1);
    cycles(100);
    send_wait(make_frame(6, BROADCAST, host(6), 96));
    cycles(100);

    // a long frame looked up on port 1 and enqueued after the close
    rx_gap_percent[3] = 50;
    long_frame = make_frame(3, ring_host, host(3), 2000);
    send(long_frame);
    while (!long_frame.header_done) cycles(1);
    cycles(40);
    ring_loop = 1'b1;
    wait_status(1, 1'b1, 1200, "ring close");
    if (long_frame.finished) fail("setup: the long frame ended before the ring closed");
    wait_status(0, 1'b1, 10, "ring closed");
    tx_ready_percent[1] = 100;
    rx_gap_percent[3] = 0;
    wait_flush_done("flush at close");
    drain(8000, "ring close");
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2);

    // ring-learned entries are gone
    expect_absent(ring_host, "flush at close");
    send(make_frame(4, ring_host, host(4), 150));
    drain(3000, "after close");

    // without test frames the ring opens RING_TIMEOUT cycles after the last one
    reg_write(REG_IRQ_STATUS, 7);
    reg_write(REG_RING_INTERVAL, 0);
    cycles(250);
    ring_loop = 1'b0;
    wait_status(0, 1'b0, 2000, "ring timeout");
    short_lag = int'(cycle - model.last_own_test);
    $display("ring opened %0d cycles after the last own test frame", short_lag);
    if (short_lag < 1500 || short_lag > 1500 + 64) begin
      fail($sformatf("ring opened %0d cycles after the last own test frame, RING_TIMEOUT is 1500", short_lag));
    end
    wait_flush_done("flush at timeout");
    reg_expect(REG_IRQ_STATUS, 32'h5);
    reg_write(REG_IRQ_STATUS, 7);

    // A long own test frame closes the ring, a cut one or one ending in error
    // does not count. RING_TIMEOUT runs from the end of the frame, so the
    // opening must keep the lag of the short frames above.
    long_frame = long_test_frame(1, 1200);
    send(long_frame);
    wait_status(0, 1'b1, 2000, "ring close by a long own test frame");
    send(long_test_frame(1, 2100));
    frame = long_test_frame(0, 300);
    frame.bad = 1'b1;
    send(frame);
    wait_flush_done("flush at the second close");
    wait_sources(1500);
    if (!ring_status[0]) fail("ring opened before RING_TIMEOUT after a long own test frame");
    wait_status(0, 1'b0, 2000, "ring timeout after a long own test frame");
    long_lag = int'(cycle - model.last_own_test);
    $display("ring opened %0d cycles after a long own test frame", long_lag);
    if (long_lag < short_lag - 4 || long_lag > short_lag + 4) begin
      fail($sformatf("ring opened %0d cycles after a long own test frame and %0d after a short one", long_lag, short_lag));
    end
    wait_flush_done("flush at the second timeout");
    reg_expect(REG_IRQ_STATUS, 32'h7);
    check_free("ring close");
  endtask

  // RUN 7: FLUSH
  localparam int RING_SOURCES = 384;    // ring-learned entries in the loaded bank

  task automatic test_flush();
    logic [47:0] dynamic_ring[2];
    logic [47:0] static_ring[2];
    logic [47:0] static_other;
    logic [47:0] newcomer;
    ecn_frame long_frame;
    int flushes_before;
    watchdog_cycles = 60000;
    start_switch();
    learn_hosts(8'hFC);
    dynamic_ring[0] = host(0, 48);
    dynamic_ring[1] = host(1, 49);
    send(make_frame(0, BROADCAST, dynamic_ring[0], 64));
    send(make_frame(1, BROADCAST, dynamic_ring[1], 64));
    drain(3000, "ring hosts");
    static_ring[0] = fresh_host(0, 64);
    table_write(first_candidate(static_ring[0]), make_entry(static_ring[0], 0, 0, 0, 0, 1, 1));
    static_ring[1] = fresh_host(1, 65);
    table_write(second_candidate(static_ring[1]), make_entry(static_ring[1], 1, 0, 0, 0, 1, 1));
    static_other = fresh_host(5, 66);
    table_write(first_candidate(static_other), make_entry(static_other, 5, 0, 0, 0, 0, 1));

    // Full traffic. The ring ports send from static addresses, so that
    // learning stays exact.
    feed_host[0] = static_ring[0];
    feed_host[1] = static_ring[1];
    feed_kind = FEED_RANDOM;
    feed_ports = 8'hFF;
    feed_targets = 8'hFF;
    feed_min = 64;
    feed_max = 200;
    feed_on = 1'b1;
    cycles(400);

    // the long frame's source lookup precedes the flush, its tlast follows
    newcomer = host(0, 80);
    long_frame = make_frame(0, host(3), newcomer, 2000);
    send(long_frame);
    while (!long_frame.header_done) cycles(1);
    // leave the source lookup time to pass the table slots taken by traffic
    cycles(200);
    flushes_before = flush_orders;
    reg_write(REG_FLUSH, 1);
    while (flush_orders == flushes_before) cycles(1);
    if (long_frame.finished) fail("setup: the long frame ended before the flush order");
    wait_flush_done("flush under traffic");
    $display("flush under traffic took %0d cycles", last_flush_cycles);
    feed_on = 1'b0;
    drain(10000, "flush");
    reg_expect(REG_IRQ_STATUS, 32'h4, 32'h4);

    // the table after the flush
    expect_absent(dynamic_ring[0], "flush");
    expect_absent(dynamic_ring[1], "flush");
    expect_absent(newcomer, "learn across the flush");
    expect_entry(first_candidate(static_ring[0]), "static ring entry");
    expect_entry(second_candidate(static_ring[1]), "static ring entry");
    expect_entry(first_candidate(static_other), "static entry");
    for (int p = 2; p < PORTS; p++) expect_learned(host(p), "entry of a non-ring port");
    send(make_frame(4, dynamic_ring[0], host(4), 64));
    send(make_frame(5, newcomer, host(5), 64));
    send(make_frame(6, static_ring[1], host(6), 64));
    drain(3000, "after flush");

    // the same without traffic, with the order soon after the header
    newcomer = host(1, 81);
    long_frame = make_frame(1, host(4), newcomer, 2000);
    send(long_frame);
    while (!long_frame.header_done) cycles(1);
    cycles(30);
    flushes_before = flush_orders;
    reg_write(REG_FLUSH, 1);
    while (flush_orders == flushes_before) cycles(1);
    if (long_frame.finished) fail("setup: the quiet long frame ended before the flush order");
    wait_flush_done("flush without traffic");
    drain(4000, "quiet flush");
    expect_absent(newcomer, "learn across a flush without traffic");
    send(make_frame(5, newcomer, host(5), 64));
    drain(3000, "after quiet flush");

    // A flush while short frames keep the table of one bank busy. Every host
    // has its first candidate in that bank and an entry written by software,
    // static for the ring ports, so the traffic stays unicast across the
    // flush. The ring ports first teach RING_SOURCES sources, each in an
    // empty first candidate of its own, which the flush must clear as well.
    for (int bank = 0; bank < 4; bank++) begin
      bit [511:0] taken;
      int number;
      for (int p = 0; p < PORTS; p++) begin
        feed_host[p] = bank_host(p, 400 + 64 * bank + 8 * p, bank);
        table_write(first_candidate(feed_host[p]), make_entry(feed_host[p], p, 0, 0, 0, p < 2, p < 2));
      end
      taken = '0;
      number = 0;
      for (int i = 0; i < RING_SOURCES; i++) begin
        logic [47:0] source;
        do begin
          source = host(i % 2, 4096 + 8192 * bank + number);
          number++;
        end while (first_candidate(source) / 512 != bank || model.entries[first_candidate(source)][63] ||
                   taken[first_candidate(source) % 512]);
        taken[first_candidate(source) % 512] = 1'b1;
        send(make_frame(i % 2, feed_host[2 + i % 6], source, 14));
      end
      drain(12000, "ring sources");
      feed_kind = FEED_RANDOM;
      feed_ports = 8'hFF;
      feed_targets = 8'hFF;
      feed_min = 14;
      feed_max = 16;
      feed_on = 1'b1;
      cycles(300);
      flushes_before = flush_orders;
      reg_write(REG_FLUSH, 1);
      while (flush_orders == flushes_before) cycles(1);
      wait_flush_done($sformatf("flush with the table load on bank %0d", bank));
      $display("flush with the table load on bank %0d took %0d cycles", bank, last_flush_cycles);
      feed_on = 1'b0;
      drain(4000, "table load on one bank");
    end
    check_counters();
    check_free("flush");
  endtask

  // RUN 8: ERRORS
  task automatic test_errors();
    ecn_frame frame;
    watchdog_cycles = 30000;
    start_switch();
    learn_hosts(8'hFF);

    // the longest good frame and the shortest cut one on every port
    for (int p = 0; p < PORTS; p++) begin
      send(make_frame(p, host((p + 1) % PORTS), host(p), 2000));
      send(make_frame(p, host((p + 2) % PORTS), host(p, 104 + p), 2001));
    end
    drain(6000, "length limit");
    for (int p = 0; p < PORTS; p += 3) expect_absent(host(p, 104 + p), "cut frame");

    // more than the whole buffer after those discards, so that every cell
    // that they returned is taken again
    for (int i = 0; i < 40; i++) send(make_frame(i % PORTS, host((i + 1 + i / PORTS) % PORTS), host(i % PORTS), 1200 + 7 * i));
    drain(8000, "buffer turnover");

    // an over-long frame
    send(make_frame(2, host(3), host(2, 96), 2100));

    // no tlast for 3,000 bytes
    frame = make_frame(3, host(5), host(3, 98), 3004);
    frame.pause_beat = 750;
    rx_hold[3] = 1'b1;
    send(frame);

    // an errored frame and runts
    frame = make_frame(4, host(6), host(4, 99), 100);
    frame.bad = 1;
    send(frame);
    send(make_frame(5, host(6), host(5, 100), 13));
    send(make_frame(5, host(7), host(5, 101), 6));
    send(make_frame(5, host(7), host(5), 14));
    while (!rx_paused[3]) cycles(1);
    drain(3000, "errors", 8'b00001000);
    check_free("unterminated frame");
    rx_hold[3] = 1'b0;
    wait_sources(3000);
    send(make_frame(3, host(5), host(3), 80));
    drain(3000, "after the unterminated frame");

    // runts on every port, each port going on with a good frame
    for (int p = 0; p < PORTS; p++) begin
      send(make_frame(p, host((p + 3) % PORTS), host(p, 120 + p), 13));
      send(make_frame(p, host((p + 5) % PORTS), host(p, 128 + p), 1 + p));
      send(make_frame(p, host((p + 3) % PORTS), host(p), 64));
    end
    drain(3000, "runts");

    // none of the dropped frames taught its source
    send(make_frame(6, host(4, 99), host(6), 64));
    send(make_frame(7, host(2, 96), host(7), 64));
    send(make_frame(6, host(3, 98), host(6), 64));
    drain(3000, "error sources");
    expect_absent(host(4, 99), "errored frame");
    expect_absent(host(2, 96), "over-long frame");
    expect_absent(host(3, 98), "unterminated frame");
    check_counters();
    check_free("errors");
  endtask

  // RUN 9: CORE RESET
  task automatic test_core_reset();
    logic [47:0] quiet_host;
    logic [31:0] value;
    bit error;
    watchdog_cycles = 30000;
    start_switch();
    learn_hosts(8'hFF);
    quiet_host = host(6, 112);
    send(make_frame(6, BROADCAST, quiet_host, 64));
    drain(3000, "quiet host");
    reg_write(REG_STATION_LO, 32'h12345678);
    set_queue_limit(100);

    // mid-traffic
    feed_kind = FEED_RANDOM;
    feed_ports = 8'hFF;
    feed_targets = 8'hFF & ~(8'd1 << 6);
    feed_min = 64;
    feed_max = 600;
    feed_on = 1'b1;
    cycles(700);
    while (!(tx_in_frame[2] && rx_busy[3])) cycles(1);
    assert_core_reset();
    set_queue_limit_model(DEFAULT_QUEUE_LIMIT);

    // The table is empty after the reset, so unicast traffic would race its
    // own learning. Broadcasts wait behind each cut frame instead.
    feed_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_queue[p].delete();
      send(make_frame(p, BROADCAST, host(p), 64 + 8 * p));
      send(make_frame(p, BROADCAST, host(p), 100));
    end
    // rx2 must offer a beat in every cycle from here until the core is
    // ready, so that a station released early would show by taking one.
    fork
      begin
        int idle_cycles;
        idle_cycles = 0;
        do begin
          @(posedge tick_core);
          if (!rx_tvalid[2]) idle_cycles++;
        end while (!ring_status[3] && !finished);
        if (idle_cycles != 0) fail($sformatf("setup: rx2 offered no beat in %0d cycles around the core reset release", idle_cycles));
      end
    join_none
    cycles(4);
    u_ahb.read(REG_ID, value, error);
    if (!error) fail("AHB read in core reset ended OKAY");
    cycles(30);

    // an access in the first fabric cycle after the release
    release_core_reset();
    u_ahb.read(REG_FREE_CELLS, value, error);
    if (!error) fail("AHB read right after the core reset release ended OKAY");
    while (!ring_status[3] && cycle - release_cycle < INIT_CYCLES + 100) begin
      u_ahb.read(REG_ID, value, error);
      if (!error && !ring_status[3]) fail("AHB read during initialization ended OKAY");
    end
    wait_ready();

    // the first fabric cycle after the core is ready
    u_ahb.read(REG_ID, value, error);
    if (error || value != 32'h45434E01) fail($sformatf("first read after ready: %08h error %0d", value, error));
    wait_aborts();
    for (int p = 0; p < PORTS; p++) begin
      if (first_beat_cycle[p] == 0) fail($sformatf("rx%0d took no beat after the core reset", p));
      else $display("rx%0d took its first beat %0d cycles after ready", p, first_beat_cycle[p] - ready_cycle);
    end
    reg_expect(REG_STATION_LO, 0);
    reg_expect(REG_QUEUE_LIMIT, DEFAULT_QUEUE_LIMIT);
    drain(6000, "broadcasts after core reset");
    feed_on = 1'b1;
    cycles(1000);
    feed_on = 1'b0;
    drain(10000, "after core reset");

    // no stale entries
    expect_absent(quiet_host, "table after core reset");
    send(make_frame(2, quiet_host, host(2), 64));
    drain(3000, "stale entry");
    check_counters();
    check_free("core reset");
  endtask

  task automatic set_queue_limit_model(int limit);
    model.queue_limit = limit;
  endtask

  // RUN 10: FABRIC RESET
  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] interrupted;
    bit error;
    watchdog_cycles = 30000;
    start_switch();
    learn_hosts(8'hFF);
    reg_write(REG_STATION_HI, 32'hABCD);
    set_queue_limit(90);
    previous = 32'h11111111;
    reg_write(REG_STATION_LO, previous);

    feed_kind = FEED_RANDOM;
    feed_ports = 8'hFF;
    feed_targets = 8'hFF;
    feed_min = 64;
    feed_max = 400;
    feed_on = 1'b1;
    cycles(300);

    for (int trial = 0; trial < 3; trial++) begin
      interrupted = 32'h22222220 + 32'(trial);
      fork
        reg_write(REG_STATION_LO, interrupted);
      join_none
      fabric_cycles(1 + trial);
      #(2.3 * trial);
      rst_fabric_n = 1'b0;
      fabric_cycles(6);
      @(posedge clk_fabric);
      #0.4;
      rst_fabric_n = 1'b1;

      // The slave leaves reset on the second edge after the release. A
      // transfer ending on the first or second edge is ignored, the next one
      // is taken and held until the core side is ready.
      if (trial == 1) begin
        fabric_cycles(2);
        u_ahb.read(REG_STATION_HI, value, error);
        if (error || value != 32'hABCD) fail($sformatf("first read after the slave left reset: %08h error %0d", value, error));
      end else begin
        if (trial == 2) fabric_cycles(1);
        u_ahb.transfer(1'b1, REG_STATION_LO, 32'h5EED0000 + 32'(trial), value, error, 3'd2, 1'b1);
        reg_expect(REG_STATION_HI, 32'hABCD);
      end
      reg_read(REG_STATION_LO, value);
      if (value != previous && value != interrupted) fail($sformatf("STATION_LO is %08h after an interrupted write", value));
      previous = 32'h33333330 + 32'(trial);
      reg_write(REG_STATION_LO, previous);
      cycles(60);
      reg_expect(REG_STATION_LO, previous);
      cycles(100);
    end
    reg_expect(REG_QUEUE_LIMIT, 90);
    feed_on = 1'b0;
    drain(10000, "fabric reset");
    check_counters();
    check_free("fabric reset");
  endtask

  // RUN 11: REGISTERS
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    string what;
  } refused_t;

  task automatic test_registers();
    logic [31:0] value;
    logic [63:0] entry;
    logic [47:0] fixed;
    logic [47:0] fixed_ring;
    logic [47:0] dynamic_ring;
    logic [47:0] learned;
    logic [47:0] old;
    logic [47:0] homed;
    int waited;
    bit seen_last_age;
    logic [47:0] old_bank[4];
    logic [47:0] young_bank[4];
    int youngest;
    int oldest;
    register_t writable[] = '{
        '{REG_STATION_LO, 32'hFFFFFFFF, 32'h0}, '{REG_STATION_HI, 32'h0000FFFF, 32'h0},
        '{REG_RING_INTERVAL, 32'h00FFFFFF, 32'h1000}, '{REG_RING_TIMEOUT, 32'h00FFFFFF, 32'h4000},
        '{REG_AGE_PERIOD, 32'h0000FFFF, 32'h0}, '{REG_IRQ_ENABLE, 32'h7, 32'h0},
        '{REG_QUEUE_LIMIT, 32'h1FF, 32'd64}, '{REG_TABLE_CTRL, 32'h000107FF, 32'h0},
        '{REG_TABLE_LO, 32'hFFFFFFFF, 32'h0}, '{REG_TABLE_HI, 32'hFFFFFFFF, 32'h0},
        '{REG_PROBE_CTRL, 32'h00007FFF, 32'h0}};
    logic [11:0] read_only[] = '{REG_ID, REG_STATUS, REG_FREE_CELLS, REG_FREE_DESCS, REG_PROBE_RESULT, 12'h08C};
    logic [11:0] unmapped[] = '{12'h038, 12'h03C, 12'h04C, 12'h058, 12'h07C, 12'h0A0, 12'h400, 12'hFFC};
    watchdog_cycles = 60000;
    start_switch(1'b0);

    // reset values
    reg_expect(REG_ID, 32'h45434E01);
    reg_expect(REG_CTRL, 0);
    reg_expect(REG_STATUS, 32'h0000FF08);
    reg_expect(REG_IRQ_STATUS, 0);
    reg_expect(REG_FREE_CELLS, CELLS);
    reg_expect(REG_FREE_DESCS, CELLS);
    reg_expect(REG_PROBE_RESULT, 0);
    foreach (writable[i]) reg_expect(writable[i].address, writable[i].reset);
    for (int p = 0; p < PORTS; p++) reg_expect(REG_PORT_COUNT + 12'(4 * p), 0);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 0);
    end

    // read-write fields with reserved bits reading 0, go bits left clear
    foreach (writable[i]) begin
      reg_write(writable[i].address, 32'h7FFFFFFF);
      reg_expect(writable[i].address, 32'h7FFFFFFF & writable[i].mask);
      reg_write(writable[i].address, 32'h5A5A5A5A);
      reg_expect(writable[i].address, 32'h5A5A5A5A & writable[i].mask);
      reg_write(writable[i].address, writable[i].reset);
    end
    reg_write(REG_RING_INTERVAL, 0);
    set_manager(1'b1);
    reg_expect(REG_CTRL, 1);
    reg_write(REG_CTRL, 32'hFFFFFFFE);
    reg_expect(REG_CTRL, 0);
    set_manager(1'b0);
    reg_write(REG_RING_INTERVAL, 32'h1000);
    // other sizes and unaligned addresses end with ERROR and change nothing
    begin
      refused_t refused[] = '{
          '{1'b1, REG_STATION_LO, 3'd0, "byte write"},
          '{1'b1, REG_STATION_LO + 12'd1, 3'd0, "byte write to byte 1"},
          '{1'b1, REG_STATION_LO, 3'd1, "halfword write"},
          '{1'b1, REG_STATION_LO + 12'd2, 3'd1, "halfword write to byte 2"},
          '{1'b1, REG_STATION_LO, 3'd3, "doubleword write"},
          '{1'b1, REG_STATION_LO + 12'd1, 3'd2, "word write to byte 1"},
          '{1'b1, REG_STATION_LO + 12'd2, 3'd2, "word write to byte 2"},
          '{1'b1, REG_STATION_LO + 12'd3, 3'd2, "word write to byte 3"},
          '{1'b0, REG_STATION_LO, 3'd0, "byte read"},
          '{1'b0, REG_STATION_LO + 12'd2, 3'd1, "halfword read"},
          '{1'b0, REG_STATION_LO + 12'd1, 3'd2, "unaligned word read"}};
      logic [31:0] unused;
      bit error;
      reg_write(REG_STATION_LO, 32'h3CA55AC3);
      reg_write(REG_STATION_HI, 32'h00009669);
      foreach (refused[i]) begin
        u_ahb.transfer(refused[i].write, refused[i].address, 32'hFFFFFFFF ^ (32'h01010101 << i), unused, error, refused[i].size);
        if (!error) fail($sformatf("%s at %03h ended OKAY", refused[i].what, refused[i].address));
        reg_expect(REG_STATION_LO, 32'h3CA55AC3);
        reg_expect(REG_STATION_HI, 32'h00009669);
      end
      reg_write(REG_STATION_LO, 32'hC35AA53C);
      reg_expect(REG_STATION_LO, 32'hC35AA53C);
      reg_write(REG_STATION_LO, 0);
      reg_write(REG_STATION_HI, 0);
      reg_expect(REG_STATION_LO, 0);
      reg_expect(REG_STATION_HI, 0);
    end
    foreach (read_only[i]) begin
      reg_read(read_only[i], value);
      reg_write(read_only[i], ~value);
      reg_expect(read_only[i], value);
    end
    discard_frames();

    // link bits
    for (int p = 0; p < PORTS; p++) begin
      set_link(p, 1'b0);
      cycles(10);
      reg_expect(REG_STATUS, {16'h0, ~(8'd1 << p), 8'h08});
      set_link(p, 1'b1);
    end
    cycles(10);
    reg_expect(REG_STATUS, 32'h0000FF08);

    // flush event, IRQ_STATUS write-one-to-clear and irq
    reg_write(REG_IRQ_STATUS, 7);
    reg_write(REG_FLUSH, 0);
    cycles(100);
    if (flush_active || ring_status[2]) fail("FLUSH written with 0 ordered a flush");
    reg_write(REG_FLUSH, 1);
    wait_status(2, 1'b1, 100, "flush order");
    wait_flush_done("software flush");
    reg_expect(REG_IRQ_STATUS, 32'h4);
    if (irq) fail("irq high with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 4);
    cycles(10);
    if (!irq) fail("irq low with flushed pending and enabled");
    reg_write(REG_IRQ_STATUS, 3);
    reg_expect(REG_IRQ_STATUS, 32'h4);
    reg_write(REG_IRQ_STATUS, 4);
    reg_expect(REG_IRQ_STATUS, 0);
    cycles(10);
    if (irq) fail("irq high after IRQ_STATUS was cleared");

    // entries written by software
    learn_hosts(8'hFF);
    fixed = fresh_host(5, 128);
    table_write(first_candidate(fixed), make_entry(fixed, 5, 0, 0, 0, 0, 1));
    fixed_ring = fresh_host(0, 129);
    table_write(second_candidate(fixed_ring), make_entry(fixed_ring, 0, 0, 0, 0, 1, 1));
    dynamic_ring = fresh_host(1, 130);
    table_write(first_candidate(dynamic_ring), make_entry(dynamic_ring, 1, 0, 0, 0, 1, 0));
    expect_entry(first_candidate(fixed), "table write");
    expect_entry(second_candidate(fixed_ring), "table write");
    send(make_frame(2, fixed, host(2), 100));
    send(make_frame(4, fixed_ring, host(4), 100));
    send(make_frame(6, dynamic_ring, host(6), 100));
    drain(3000, "software entries");
    send_wait(make_frame(3, host(2), fixed, 64));
    drain(3000, "static source");
    expect_entry(first_candidate(fixed), "static entry after learning");

    // every index bit of every bank
    for (int bank = 0; bank < 4; bank++) begin
      for (int bit_index = -1; bit_index < 9; bit_index++) begin
        int index;
        index = bank * 512 + (bit_index < 0 ? 0 : (1 << bit_index));
        if (!model.entries[index][63]) begin
          table_write(index, make_entry(48'h02EF00000000 | 48'(index), bank, 7 - bank, bit_index[0], 9, 1, 1));
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int bit_index = -1; bit_index < 9; bit_index++) begin
        expect_entry(bank * 512 + (bit_index < 0 ? 0 : (1 << bit_index)), "index walk");
      end
    end

    // lookups that hit the second candidate, from every slice, for every bank step
    for (int step = 0; step < 4; step++) begin
      logic [47:0] target;
      target = step_host(7, 160 + 16 * step, step);
      table_write(second_candidate(target), make_entry(target, 7, 0, 0, 0, 0, 1));
      for (int slice = 0; slice < 4; slice++) send(make_frame(2 * slice, target, host(2 * slice), 64 + slice));
    end
    drain(3000, "second candidates");

    // every index bit of the second candidate, from every slice
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      logic [47:0] target;
      target = index_host(6, 272 + 8 * bit_index, bit_index);
      table_write(second_candidate(target), make_entry(target, 6, 0, 0, 0, 0, 1));
      for (int p = 0; p < PORTS; p++) if (p != 6) send(make_frame(p, target, host(p), 64 + bit_index));
    end
    drain(4000, "second candidate index bits");

    // learning into the second candidate when the first holds a static entry
    for (int slice = 0; slice < 4; slice++) begin
      logic [47:0] mover;
      mover = step_host(2 * slice + 1, 224 + 8 * slice, slice);
      table_write(first_candidate(mover), make_entry(48'h02EE00000000 | 48'(slice), 5, 0, 0, 0, 0, 1));
      send_wait(make_frame(2 * slice + 1, BROADCAST, mover, 64));
      drain(3000, "learning into the second candidate");
      expect_entry(second_candidate(mover), "learning into the second candidate");
      send(make_frame((2 * slice + 4) % PORTS, mover, host((2 * slice + 4) % PORTS), 70));
    end
    drain(3000, "second candidate learned");

    // static entries survive a flush
    reg_write(REG_FLUSH, 1);
    wait_status(2, 1'b1, 100, "flush order");
    wait_flush_done("flush of software entries");
    expect_entry(first_candidate(fixed), "static entry after flush");
    expect_entry(second_candidate(fixed_ring), "static ring entry after flush");
    expect_absent(dynamic_ring, "dynamic ring entry after flush");
    send(make_frame(2, fixed, host(2), 80));
    send(make_frame(6, dynamic_ring, host(6), 80));
    drain(3000, "after flush");

    // aging: a dynamic entry at age 14 goes in two passes
    learned = fresh_host(4, 131);
    send_wait(make_frame(4, BROADCAST, learned, 64));
    drain(3000, "aging host");
    old = fresh_host(6, 132);
    table_write(first_candidate(old), make_entry(old, 6, 0, 0, 14, 0, 0));
    for (int bank = 0; bank < 4; bank++) begin
      old_bank[bank] = bank_host(3, 176 + 8 * bank, bank);
      table_write(first_candidate(old_bank[bank]), make_entry(old_bank[bank], 3, 0, 0, 14, bank[0], 0));
      young_bank[bank] = bank_host(5, 208 + 8 * bank, bank);
      table_write(first_candidate(young_bank[bank]), make_entry(young_bank[bank], 5, 0, 0, 0, 0, 0));
    end
    reg_write(REG_AGE_PERIOD, 1);
    waited = 0;
    seen_last_age = 1'b0;
    do begin
      cycles(64);
      waited += 64;
      table_read(first_candidate(old), entry);
      if (entry[63] && entry[7:4] == 15) seen_last_age = 1'b1;
    end while (entry[63] && waited < 8000);
    if (entry[63]) fail($sformatf("entry of age 14 not aged out after %0d cycles", waited));
    if (!seen_last_age) fail("entry of age 14 was cleared without reaching age 15");
    $display("aged out after %0d cycles", waited);
    table_read(model.find(learned), entry);
    if (!entry[63] || entry[7:4] < 2 || entry[7:4] > 3) fail($sformatf("learned entry after two passes: %s", entry_text(entry)));
    model.entries[model.find(learned)][7:4] = entry[7:4];
    cycles(300);
    for (int bank = 0; bank < 4; bank++) begin
      table_read(first_candidate(old_bank[bank]), entry);
      if (entry[63]) fail($sformatf("bank %0d: entry of age 14 not aged out: %s", bank, entry_text(entry)));
      model.entries[first_candidate(old_bank[bank])] = '0;
    end
    youngest = 15;
    oldest = 0;
    for (int bank = 0; bank < 4; bank++) begin
      table_read(first_candidate(young_bank[bank]), entry);
      if (!entry[63] || entry[7:4] < 2 || entry[7:4] > 7) fail($sformatf("bank %0d: entry of age 0 after two passes: %s", bank, entry_text(entry)));
      if (entry[7:4] < youngest) youngest = entry[7:4];
      if (entry[7:4] > oldest) oldest = entry[7:4];
      model.entries[first_candidate(young_bank[bank])] = entry;
    end
    // the four reads take less than one period, so the banks agree within one pass
    if (oldest - youngest > 1) fail($sformatf("entries written together aged %0d to %0d passes in different banks", youngest, oldest));
    expect_entry(first_candidate(fixed), "static entry after aging");

    // traffic while aging passes run back to back
    for (int i = 0; i < 32; i++) send(make_frame(i % PORTS, host((i + 3) % PORTS), host(i % PORTS), 64 + i));
    drain(3000, "traffic during aging");
    reg_write(REG_AGE_PERIOD, 0);
    model.entries[first_candidate(old)] = '0;
    table_read(model.find(learned), entry);
    model.entries[model.find(learned)][7:4] = entry[7:4];
    for (int p = 0; p < PORTS; p++) begin
      int index;
      index = model.find(host(p));
      if (index >= 0) begin
        table_read(index, entry);
        model.entries[index][7:4] = entry[7:4];
      end
    end
    send(make_frame(2, old, host(2), 64));
    drain(3000, "aged entry");

    // dual-homed host
    homed = fresh_host(6, 133);
    table_write(first_candidate(homed), make_entry(homed, 6, 7, 1, 0, 0, 0));
    send_wait(make_frame(2, homed, host(2), 100));
    drain(3000, "primary");
    set_link(6, 1'b0);
    cycles(50);
    send_wait(make_frame(2, homed, host(2), 100));
    drain(3000, "alternate");
    set_link(6, 1'b1);
    cycles(50);
    send_wait(make_frame(2, homed, host(2), 100));
    drain(3000, "primary again");

    // learning on one port of a slice leaves the entries of the other port alone
    for (int p = 0; p < PORTS; p++) begin
      logic [47:0] quiet;
      int index;
      quiet = fresh_host(p, 304 + 4 * p);
      send_wait(make_frame(p, host((p + 2) % PORTS), quiet, 64));
      drain(3000, "quiet host");
      index = model.find(quiet);
      table_write(index, make_entry(quiet, (p + 4) % PORTS, 0, 0, 0, 0, 1));
      for (int i = 0; i < 3; i++) send(make_frame(p ^ 1, host((p + 4 + i) % PORTS), host(p ^ 1), 64 + i));
      drain(3000, "the other port of the slice");
      expect_entry(index, "static entry while the other port of its slice learns");

      // nor do runts on the port itself
      send(make_frame(p, host((p + 2) % PORTS), host(p, 320 + p), 13));
      send(make_frame(p, host((p + 2) % PORTS), host(p, 328 + p), 6));
      drain(3000, "runts after the quiet host");
      expect_entry(index, "static entry after runts on its port");
    end
    check_counters();
    check_free("registers");
  endtask

  // RUN 12: PORTS
  task automatic test_ports();
    logic [47:0] foreign;
    int seen[2];
    watchdog_cycles = 30000;
    start_switch();
    learn_hosts(8'hFF);

    // client: test frames cross between the ring ports and none is its own
    reg_write(REG_RING_INTERVAL, 100);
    foreign = host(0, 144);
    send(make_test_frame(0, foreign, 1, 0));
    send(make_test_frame(1, host(1, 145), 2, 1));
    cycles(400);
    drain(3000, "client test frames");
    expect_absent(foreign, "test frame source");

    // on other ports a test frame is an ordinary group frame
    for (int p = 2; p < PORTS; p++) send(make_test_frame(p, host(p, 146), 16 + p, p % 2));
    drain(3000, "test frames on other ports");

    // manager: own test frames on both ring ports, foreign ones dropped
    reg_write(REG_STATION_LO, STATION[31:0]);
    reg_write(REG_STATION_HI, 32'(STATION[47:32]));
    model.station = STATION;
    seen[0] = model.test_frames_seen[0];
    seen[1] = model.test_frames_seen[1];
    set_manager(1'b1);
    send(make_test_frame(0, foreign, 3, 0));
    send(make_test_frame(1, foreign, 4, 1));
    for (int p = 2; p < PORTS; p++) send(make_test_frame(p, host(p, 147), 32 + p, p % 2));
    cycles(500);
    drain(3000, "manager test frames");
    if (model.test_frames_seen[0] - seen[0] < 4 || model.test_frames_seen[1] - seen[1] < 4 ||
        model.test_frames_seen[0] - seen[0] > 6 || model.test_frames_seen[1] - seen[1] > 6) begin
      fail($sformatf("manager sent %0d and %0d test frames in 500 cycles at interval 100",
                     model.test_frames_seen[0] - seen[0], model.test_frames_seen[1] - seen[1]));
    end
    if (ring_status[0]) fail("ring closed without its own test frames returning");
    reg_write(REG_RING_INTERVAL, 0);
    set_manager(1'b0);

    // A ring port fails with flood copies queued on both ring ports. Its twin
    // copies are released on the other ring port, its unicast frames sent there.
    tx_ready_percent[0] = 0;
    for (int i = 0; i < 4; i++) send(make_frame(3 + i, BROADCAST, host(3 + i), 200 + 150 * i));
    send(make_frame(4, host(0), host(4), 300));
    send(make_frame(5, host(0), host(5), 64));
    wait_sources(3000);
    cycles(200);
    set_link(0, 1'b0);
    cycles(100);
    tx_ready_percent[0] = 100;
    drain(4000, "ring port down");
    check_free("ring port down");
    set_link(0, 1'b1);
    cycles(50);
    learn_hosts(8'h01);

    // a non-ring port goes down with frames queued and its MAC stalled
    tx_ready_percent[5] = 0;
    send(make_frame(2, host(5), host(2), 400));
    send(make_frame(2, host(5), host(2), 64));
    send(make_frame(3, host(5), host(3), 120));
    send(make_frame(4, BROADCAST, host(4), 100));
    send(make_frame(3, host(5), host(3), 64, 5));
    feed_kind = FEED_RANDOM;
    feed_ports = 8'b11011100;
    feed_targets = 8'b11011100;
    feed_min = 64;
    feed_max = 300;
    feed_on = 1'b1;
    cycles(300);
    set_link(5, 1'b0);
    cycles(600);
    send(make_frame(2, host(5), host(2), 64));
    feed_on = 1'b0;
    drain(6000, "port 5 down");
    tx_ready_percent[5] = 100;
    cycles(200);
    check_free("port down");
    set_link(5, 1'b1);
    cycles(50);
    send(make_frame(2, host(5), host(2), 64));
    send(make_frame(6, BROADCAST, host(6), 64));
    drain(3000, "port 5 up");
    check_free("ports");
  endtask

  // RUN 12, SECOND TEST: LONG RELEASE
  task automatic fill_buffer(int rx_port, int tx_port, int first_length);
    logic [31:0] value;
    send(make_frame(rx_port, host(tx_port), host(rx_port), first_length));
    for (int length = 1985; length <= 2000; length++) begin
      if (length != first_length) send(make_frame(rx_port, host(tx_port), host(rx_port), length));
    end
    wait_sources(20000);
    cycles(100);
    reg_read(REG_FREE_CELLS, value);
    if (value != 0) fail($sformatf("setup: FREE_CELLS is %0d with the buffer full", value));
  endtask

  // A port has sent its backlog once it stays idle for a while. Only then
  // are the optional frames that it has not sent known to be dropped.
  task automatic wait_quiet(int port);
    int sent;
    int waited;
    waited = 0;
    do begin
      sent = model.sent[port];
      cycles(200);
      waited += 200;
    end while ((sent != model.sent[port] || tx_in_frame[port]) && waited < 8000);
  endtask

  task automatic test_long_release();
    int aborts_before;
    watchdog_cycles = 40000;
    start_switch();
    learn_hosts(8'hFF);

    // sixteen frames of 1,985 to 2,000 bytes take every cell
    tx_ready_percent[3] = 0;
    fill_buffer(2, 3, 1992);

    // short frames to port 7 compete for the cells as they return
    model.drops_exact[0] = 1'b0;
    model.drops_exact[1] = 1'b0;
    feed_kind = FEED_RANDOM;
    feed_ports = 8'h03;
    feed_targets = 8'h80;
    feed_min = 14;
    feed_max = 64;
    feed_optional = 1'b1;
    feed_on = 1'b1;
    cycles(300);

    // the frame in flight is aborted, the fifteen behind it skipped
    aborts_before = model.aborts[3];
    set_link(3, 1'b0);
    tx_ready_percent[3] = 100;
    cycles(2000);
    feed_on = 1'b0;
    wait_sources(2000);
    wait_quiet(7);
    model.forget_optional();
    feed_optional = 1'b0;
    drain(6000, "long release");
    if (model.aborts[3] == aborts_before) fail("the frame in flight on tx3 was not aborted");

    // every cell went back to the free list exactly once
    check_free("long release");
    send(make_frame(4, host(7), host(4), 2000));
    send(make_frame(5, host(6), host(5), 1985));
    drain(3000, "after the long release");
    check_counters();
    check_free("after the long release");
  endtask

  // RUN 12, THIRD TEST: STALLED RELEASE
  localparam int RELEASE_CYCLES = 4400;  // 512 cells at 8 cycles and 16 copies at 3, with the cancel and the reads

  task automatic wait_release(string what);
    logic [31:0] cells;
    logic [31:0] descriptors;
    longint unsigned start;
    start = cycle;
    do begin
      cycles(20);
      reg_read(REG_FREE_CELLS, cells);
      reg_read(REG_FREE_DESCS, descriptors);
    end while ((cells != CELLS || descriptors != CELLS) && cycle - start < RELEASE_CYCLES);
    if (cells != CELLS || descriptors != CELLS) begin
      fail($sformatf("%s: FREE_CELLS %0d FREE_DESCS %0d %0d cycles after the link fell", what, cells, descriptors, cycle - start));
    end else begin
      $display("%s: buffer free %0d cycles after the link fell", what, cycle - start);
    end
  endtask

  task automatic test_stalled_release();
    int aborts_before;
    int sent_before;
    watchdog_cycles = 40000;
    start_switch();
    learn_hosts(8'hFF);

    // port 3 holds every cell and its MAC takes nothing
    tx_ready_percent[3] = 0;
    fill_buffer(2, 3, 2000);
    cycles(100);
    if (!tx_tvalid[3]) fail("setup: tx3 presents no beat");
    aborts_before = model.aborts[3];
    sent_before = model.sent[3];
    set_link(3, 1'b0);
    wait_release("port 3 down");

    // the returned cells carry other traffic
    for (int i = 0; i < 8; i++) send(make_frame(5, host(6), host(5), 1000));
    drain(6000, "port 5 to port 6");

    // the MAC of the downed port finally sees the abort beat
    tx_ready_percent[3] = 100;
    cycles(100);
    if (model.aborts[3] == aborts_before) fail("tx3 ended the cancelled frame without an abort beat");
    if (model.sent[3] != sent_before) fail("tx3 sent a whole frame after its link fell");
    check_free("port 3 down");

    // A ring port with both ring links down and test frames owed. Its MAC
    // stalls before the first data frame, so a test frame holds the port.
    reg_write(REG_STATION_LO, STATION[31:0]);
    reg_write(REG_STATION_HI, 32'(STATION[47:32]));
    model.station = STATION;
    reg_write(REG_RING_INTERVAL, 100);
    set_manager(1'b1);
    set_link(1, 1'b0);
    tx_ready_percent[0] = 0;
    cycles(250);
    for (int i = 0; i < 6; i++) send(make_frame(4 + i % 4, host(0), host(4 + i % 4), 1000));
    wait_sources(4000);
    cycles(300);
    set_link(0, 1'b0);
    wait_release("ring port 0 down");
    drain(3000, "ring ports down");
    reg_write(REG_RING_INTERVAL, 0);
    check_counters();
  endtask

  // RUN 5, SECOND TEST: DONE AT MAC
  int cancels_aborted;
  int cancels_whole;

  // One short frame waits at a stalled MAC with its first beat presented.
  task automatic expect_held(int rx_port, int tx_port, int length);
    logic [31:0] value;
    int waited;
    tx_ready_percent[tx_port] = 0;
    send(make_frame(rx_port, host(tx_port), host(rx_port), length));
    waited = 0;
    while (!tx_tvalid[tx_port] && waited < 500) begin
      cycles(1);
      waited++;
    end
    if (!tx_tvalid[tx_port]) fail($sformatf("setup: tx%0d presents no beat", tx_port));
    cycles(100);
    reg_read(REG_FREE_DESCS, value);
    if (value != CELLS - 1) fail($sformatf("FREE_DESCS is %0d while a frame of %0d bytes waits at tx%0d", value, length, tx_port));
    reg_read(REG_FREE_CELLS, value);
    if (value != CELLS - 1) fail($sformatf("FREE_CELLS is %0d while a frame of %0d bytes waits at tx%0d", value, length, tx_port));
    reg_read(REG_PORT_COUNT + 12'(4 * tx_port), value);
    if (value[15:0] != 16'(model.sent[tx_port])) begin
      fail($sformatf("PORT_COUNT%0d sent is %0d with a frame still at the MAC, the MAC took %0d", tx_port, value[15:0], model.sent[tx_port]));
    end
    tx_ready_percent[tx_port] = 100;
    drain(2000, "held frame");
  endtask

  // A frame on ring port p loses its link. It leaves whole on the other
  // ring port, and on p only beats presented before the cancel may come
  // ahead of the abort beat.
  task automatic ring_failure(int port, int length, int beats_left, int presented_bytes);
    ecn_frame frame;
    longint unsigned fall;
    int aborts_before;
    int sent_before;
    int waited;
    frame = make_frame(4, host(port), host(4), length);
    send(frame);
    waited = 0;
    if (beats_left == 0) begin
      while (!tx_tvalid[port] && waited < 500) begin
        cycles(1);
        waited++;
      end
      cycles(60);
    end else begin
      while (!(tx_in_frame[port] && tx_beats[port] == (length + 3) / 4 - beats_left) && waited < 2000) begin
        cycles(1);
        waited++;
      end
      if (waited >= 2000) fail($sformatf("setup: tx%0d never had %0d beats of a frame left", port, beats_left));
    end
    if (!tx_tvalid[port]) fail($sformatf("setup: tx%0d presents no beat", port));
    aborts_before = model.aborts[port];
    sent_before = model.sent[port];
    last_beat_seen[port] = 1'b0;
    fall = cycle;
    set_link(port, 1'b0);
    if (beats_left == 0) begin
      cycles(100);
      tx_ready_percent[port] = 100;
    end
    waited = 0;
    while (model.aborts[port] == aborts_before && model.sent[port] == sent_before && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (model.sent[port] != sent_before) begin
      cancels_whole++;
      if (last_beat_cycle[port] > fall + CANCEL_CYCLES) begin
        fail($sformatf("tx%0d presented the last beat of a %0d-byte frame %0d cycles after its link fell (%0d beats left) and sent it whole",
                       port, length, last_beat_cycle[port] - fall, beats_left));
      end
    end else if (model.aborts[port] == aborts_before) begin
      fail($sformatf("tx%0d never ended a %0d-byte frame after its link fell", port, length));
    end else begin
      cancels_aborted++;
      if (presented_bytes >= 0 && model.abort_length[port] != presented_bytes) begin
        fail($sformatf("tx%0d sent %0d bytes of a %0d-byte frame before its abort beat, %0d were presented when its link fell",
                       port, model.abort_length[port], length, presented_bytes));
      end
    end
    drain(3000, $sformatf("frame of %0d bytes moved from tx%0d", length, port));
    set_link(port, 1'b1);
    tx_ready_percent[port] = 100;
    tx_ready_period[port] = 0;
    cycles(50);
  endtask

  task automatic test_done_at_mac();
    ecn_frame waiting;
    ecn_frame low;
    ecn_frame high;
    ecn_frame long_frame;
    int expected[$];
    int lengths[] = '{14, 52, 21, 33, 32, 45, 17, 40};
    watchdog_cycles = 40000;
    start_switch();
    learn_hosts(8'hFF);
    cancels_aborted = 0;
    cancels_whole = 0;

    // short frames hold descriptor, cell and count until the MAC takes them
    expect_held(2, 6, 14);
    expect_held(3, 6, 32);
    expect_held(4, 0, 52);
    expect_held(5, 1, 38);

    // a short frame waiting at a stalled ring MAC when its link falls
    foreach (lengths[i]) begin
      tx_ready_percent[i % 2] = 0;
      ring_failure(i % 2, lengths[i], 0, 4);
    end

    // a slow ring MAC whose link falls with 1 to 12 beats left
    for (int left = 1; left <= 12; left++) begin
      tx_ready_period[left % 2] = 20;
      ring_failure(left % 2, 104, left, -1);
    end
    $display("frames on a failed ring port: %0d ended with the abort beat, %0d whole", cancels_aborted, cancels_whole);

    // strict priority behind a frame held at the MAC
    tx_ready_percent[6] = 0;
    waiting = make_frame(2, host(6), host(2), 20);
    send_wait(waiting);
    cycles(100);
    low = make_frame(2, host(6), host(2), 24);
    send_wait(low);
    cycles(300);
    high = make_frame(3, host(6), host(3), 28, 7);
    send_wait(high);
    cycles(100);
    model.order_log[6].delete();
    tx_ready_percent[6] = 100;
    drain(2000, "priority behind a held frame");
    expected = '{waiting.id, high.id, low.id};
    if (model.order_log[6] != expected) begin
      fail($sformatf("port 6 sent ids %p, strict priority gives %p", model.order_log[6], expected));
    end

    // the MAC stops with a few beats of a long frame left, which still
    // counts in its queue against QUEUE_LIMIT
    set_queue_limit(3);
    long_frame = make_frame(2, host(6), host(2), 1200);
    send(long_frame);
    while (!(tx_in_frame[6] && tx_beats[6] >= 295)) cycles(1);
    tx_ready_percent[6] = 0;
    cycles(100);
    for (int i = 0; i < 3; i++) send(make_frame(3, host(6), host(3), 64 + i));
    wait_sources(2000);
    cycles(100);
    tx_ready_percent[6] = 100;
    drain(3000, "queue limit with a frame at the MAC");
    set_queue_limit(DEFAULT_QUEUE_LIMIT);
    check_counters();
    check_free("done at mac");
  endtask

  // RUN 5, THIRD TEST: HELD DISPATCH
  // A ring port holds a dispatched frame without starting it while a test
  // frame or an abort beat is still owed. A switchover withdraws that frame,
  // so it leaves once on the other ring port and never on the failed one.
  task automatic wait_first_beat(int port, logic [31:0] data, string what);
    int waited;
    waited = 0;
    while (!(tx_tvalid[port] && tx_tdata[port] == data) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) fail($sformatf("setup: tx%0d never presented the first beat of %s", port, what));
  endtask

  task automatic test_held_dispatch();
    ecn_frame frame;
    int sent_before;
    watchdog_cycles = 20000;
    start_switch();
    learn_hosts(8'hFF);

    // manager with the ring left open, so both ring ports carry data
    reg_write(REG_STATION_LO, STATION[31:0]);
    reg_write(REG_STATION_HI, 32'(STATION[47:32]));
    model.station = STATION;
    reg_write(REG_RING_INTERVAL, 300);
    set_manager(1'b1);

    // a frame held behind a test frame at a stalled MAC
    tx_ready_percent[0] = 0;
    wait_first_beat(0, 32'h004E1501, "a test frame");
    frame = make_frame(4, host(0), host(4), 200);
    send_wait(frame);
    cycles(100);
    sent_before = model.sent[0] - model.test_frames_seen[0];
    set_link(0, 1'b0);
    cycles(100);
    tx_ready_percent[0] = 100;
    tx_ready_period[0] = 2;
    cycles(400);
    drain(3000, "frame held behind a test frame");
    if (model.sent[0] - model.test_frames_seen[0] != sent_before) fail("tx0 sent a data frame after its link fell");
    set_link(0, 1'b1);
    tx_ready_period[0] = 0;
    reg_write(REG_RING_INTERVAL, 0);
    set_manager(1'b0);

    // a client frame held behind an abort beat that waits for a stalled
    // MAC, with the link back up for a while
    tx_ready_percent[1] = 0;
    frame = make_frame(5, host(1), host(5), 600);
    send(frame);
    wait_first_beat(1, {frame.data[3], frame.data[2], frame.data[1], frame.data[0]}, "a data frame");
    set_link(1, 1'b0);
    cycles(40);
    set_link(1, 1'b1);
    cycles(20);
    send_wait(make_frame(6, host(1), host(6), 120));
    cycles(100);
    sent_before = model.sent[1] - model.test_frames_seen[1];
    set_link(1, 1'b0);
    cycles(100);
    tx_ready_percent[1] = 100;
    tx_ready_period[1] = 2;
    cycles(400);
    drain(3000, "frame held behind an abort beat");
    if (model.sent[1] - model.test_frames_seen[1] != sent_before) fail("tx1 sent a data frame after its link fell again");
    set_link(1, 1'b1);
    tx_ready_period[1] = 0;
    cycles(50);
    check_counters();
    check_free("held dispatch");
  endtask

  // RUN 5, FOURTH TEST: RESEND AFTER FLAP
  // Frame ends on a port since a try began. A frame that left whole never
  // leaves again, in part or whole. One cut by the abort beat leaves whole
  // once more or is released. Empty abort beats are allowed.
  task automatic check_single_send(string what, ecn_frame frame, int port, int from[PORTS],
                                   output int whole, output int cuts);
    longint unsigned whole_cycle;
    whole = 0;
    cuts = 0;
    whole_cycle = 0;
    for (int i = from[port]; i < tx_log[port].size(); i++) begin
      frame_end ending;
      ending = tx_log[port][i];
      if (ending.aborted && ending.bytes == 0) continue;
      if (whole > 0) begin
        fail($sformatf("%s: tx%0d sent frame id %0d again (%0d bytes%0s, ending at cycle %0d) after the MAC took its last beat at cycle %0d",
                       what, port, frame.id, ending.bytes, ending.aborted ? ", then the abort beat" : " whole",
                       ending.cycle, whole_cycle));
      end
      if (ending.aborted) begin
        cuts++;
      end else begin
        whole++;
        whole_cycle = ending.cycle;
        if (ending.id != frame.id || ending.bytes != frame.data.size()) begin
          fail($sformatf("%s: tx%0d sent frame id %0d of %0d bytes, expected id %0d of %0d bytes",
                         what, port, ending.id, ending.bytes, frame.id, frame.data.size()));
        end
      end
    end
    if (cuts > 1) fail($sformatf("%s: tx%0d cut frame id %0d %0d times", what, port, frame.id, cuts));
    if (whole == 0 && cuts == 0) fail($sformatf("%s: tx%0d neither sent nor cut frame id %0d", what, port, frame.id));
    for (int p = 0; p < PORTS; p++) begin
      if (p != port && tx_log[p].size() != from[p]) begin
        fail($sformatf("%s: tx%0d ended %0d frames, none expected", what, p, tx_log[p].size() - from[p]));
      end
    end
  endtask

  // Beats of the traced port from the link fall until its first frame end,
  // then only frame ends.
  function automatic string trace_text();
    string text;
    bit ended;
    text = "";
    ended = 1'b0;
    foreach (trace[i]) begin
      if (trace[i].last && trace[i].user) text = {text, $sformatf(", abort at %0d", trace[i].cycle)};
      else if (trace[i].last) text = {text, $sformatf(", last %0d at %0d", trace[i].beat, trace[i].cycle)};
      else if (!ended) text = {text, $sformatf(", %0d at %0d", trace[i].beat, trace[i].cycle)};
      if (trace[i].last) ended = 1'b1;
    end
    return text.len() > 2 ? text.substr(2, text.len() - 1) : text;
  endfunction

  task automatic test_resend_after_flap();
    ecn_frame frame;
    int from[PORTS];
    int waited;
    int whole;
    int cuts;
    logic [31:0] count_before;
    logic [31:0] count_after;
    watchdog_cycles = 20000;
    start_switch();
    learn_hosts(8'h84);
    reg_read(REG_PORT_COUNT + 12'(4 * 2), count_before);
    foreach (from[p]) from[p] = tx_log[p].size();

    // 42 beats on tx2, the last with tkeep 4'b0111
    frame = make_frame(7, host(2), host(7), 167);
    send(frame);
    waited = 0;
    while (tx_taken_beats[2] != 38 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (waited >= 2000) fail("setup: the MAC of tx2 never had 38 beats taken");

    // link down in cycles 0 to 5
    set_link(2, 1'b0);
    start_trace(2);
    cycles(6);
    set_link(2, 1'b1);
    cycles(400);
    trace_port = -1;
    $display("tx2 beats taken, in cycles from the link fall: %s", trace_text());

    check_single_send("resend_after_flap", frame, 2, from, whole, cuts);
    if (whole != 1) fail($sformatf("resend_after_flap: tx2 sent frame id %0d whole %0d times, once expected", frame.id, whole));
    check_free("resend_after_flap");
    reg_read(REG_PORT_COUNT + 12'(4 * 2), count_after);
    if (count_after[15:0] - count_before[15:0] != 16'd1) begin
      fail($sformatf("resend_after_flap: PORT_COUNT2 sent rose by %0d, one frame left whole", count_after[15:0] - count_before[15:0]));
    end
    check_counters();
  endtask

  // RUN 5, FIFTH TEST: FLAP SWEEP
  int flaps_whole;
  int flaps_resent;
  int flaps_released;

  // One frame to the host of a port whose link falls while the MAC has
  // beats_left beats to take, or for beats_left <= 0 that many cycles after
  // its last beat, and comes back after down cycles.
  task automatic flap_try(int number, int port, int rx_port, int length, int pcp, int beats_left, int down);
    ecn_frame frame;
    int from[PORTS];
    int beats;
    int waited;
    int whole;
    int cuts;
    string what;
    what = $sformatf("flap try %0d (tx%0d, %0d bytes, %0d beats left, down %0d cycles, tready %0s)", number, port, length,
                     beats_left, down, tx_ready_period[port] != 0 ? "every other cycle" :
                     tx_ready_percent[port] != 100 ? "random" : "high");
    beats = (length + 3) / 4;
    foreach (from[p]) from[p] = tx_log[p].size();
    frame = make_frame(rx_port, host(port), host(rx_port), length, pcp);
    send(frame);
    waited = 0;
    if (beats_left > 0) begin
      while (tx_taken_beats[port] != beats - beats_left && waited < 4000) begin
        cycles(1);
        waited++;
      end
    end else begin
      while (tx_log[port].size() == from[port] && waited < 4000) begin
        cycles(1);
        waited++;
      end
      cycles(-beats_left);
    end
    if (waited >= 4000) fail($sformatf("setup: %s never reached its link fall", what));

    set_link(port, 1'b0);
    cycles(down);
    set_link(port, 1'b1);
    cycles(100);
    check_free(what);
    cycles(50);
    check_single_send(what, frame, port, from, whole, cuts);
    if (cuts == 0) flaps_whole++;
    else if (whole != 0) flaps_resent++;
    else flaps_released++;
  endtask

  // The fall point steps from 12 beats left to 4 cycles after the last beat.
  // Every other try keeps the link down for at most 10 cycles, and every
  // third MAC is slow.
  task automatic random_flap(int number, int port);
    int rx_port;
    int length;
    int pcp;
    int down;
    do rx_port = int'($urandom_range(PORTS - 1)); while (rx_port == port || !link_state[rx_port]);
    length = 60 + int'($urandom_range(340));
    pcp = int'($urandom_range(8)) - 1;
    down = number % 2 == 0 ? 2 + int'($urandom_range(8)) : 2 + int'($urandom_range(38));
    if (number % 3 == 1) tx_ready_period[port] = 2;
    if (number % 3 == 2) tx_ready_percent[port] = 50;
    flap_try(number, port, rx_port, length, pcp, 12 - number % 17, down);
    tx_ready_period[port] = 0;
    tx_ready_percent[port] = 100;
  endtask

  task automatic test_flap_sweep();
    int number;
    watchdog_cycles = 150000;
    start_switch();
    learn_hosts(8'hFF);
    flaps_whole = 0;
    flaps_resent = 0;
    flaps_released = 0;
    number = 0;

    // plain ports
    for (int i = 0; i < 36; i++) begin
      random_flap(number, 2 + i % 6);
      number++;
    end

    // ring ports with the other ring link down
    for (int ring = 0; ring < 2; ring++) begin
      set_link(1 - ring, 1'b0);
      cycles(50);
      for (int i = 0; i < 12; i++) begin
        random_flap(number, ring);
        number++;
      end
      set_link(1 - ring, 1'b1);
      cycles(50);
    end
    $display("flap sweep: %0d frames left whole, %0d were cut and sent again, %0d cut and released",
             flaps_whole, flaps_resent, flaps_released);
    check_counters();
    check_free("flap sweep");
  endtask

  // RUN 5, SIXTH TEST: RELEASE BEHIND WHOLE
  // A port goes down while its MAC holds the last beat of the frame in
  // flight. That frame leaves whole once the MAC takes the beat, and the
  // copies queued behind it are released without the MAC.
  localparam int HELD_BYTES = 494;                 // 124 beats, the last with tkeep 4'b0011
  localparam int HELD_CELLS = 8;
  localparam int BEHIND_COPIES = 15;
  localparam int BEHIND_CELLS = 32;                // a copy of 2,000 bytes
  localparam int BEHIND_RELEASE_CYCLES = 4300;     // 480 cells at 8 cycles and 15 copies at 3 make 3,885, with the cancel and the reads on top

  task automatic release_behind(string what, int port);
    ecn_frame held;
    logic [31:0] cells;
    logic [31:0] descriptors;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint unsigned fall;
    int from[PORTS];
    int held_beats;
    int free_cells;
    int free_descriptors;
    int waited;
    int sent_before;
    int whole;
    int cuts;
    held_beats = (HELD_BYTES + 3) / 4;
    free_cells = CELLS - HELD_CELLS - BEHIND_COPIES * BEHIND_CELLS;
    free_descriptors = CELLS - 1 - BEHIND_COPIES;

    // one short frame, then fifteen long ones, from port 2
    held = make_frame(2, host(port), host(2), HELD_BYTES);
    send(held);
    for (int i = 0; i < BEHIND_COPIES; i++) send(make_frame(2, host(port), host(2), MAX_LENGTH));

    // The transmit log counts a beat at the falling edge ahead of the rising
    // edge that takes it, so tready is dropped from there to stop the MAC
    // right behind that beat.
    waited = 0;
    while (tx_taken_beats[port] != held_beats - 1 && waited < 4000) begin
      @(negedge clk_core);
      #0.1;
      waited++;
    end
    tx_ready_percent[port] = 0;
    if (waited >= 4000) fail($sformatf("setup: the MAC of tx%0d never had %0d beats taken", port, held_beats - 1));

    // every copy queued
    wait_sources(20000);
    waited = 0;
    do begin
      cycles(20);
      waited += 20;
      reg_read(REG_FREE_CELLS, cells);
      reg_read(REG_FREE_DESCS, descriptors);
    end while ((cells != free_cells || descriptors != free_descriptors) && waited < 1000);
    if (cells != free_cells || descriptors != free_descriptors) begin
      fail($sformatf("setup: FREE_CELLS %0d FREE_DESCS %0d with %0d frames queued to tx%0d, %0d and %0d expected",
                     cells, descriptors, BEHIND_COPIES + 1, port, free_cells, free_descriptors));
    end
    if (!(tx_tvalid[port] && tx_tlast[port] && !tx_tuser[port] && tx_tkeep[port] == 4'b0011 && tx_taken_beats[port] == held_beats - 1)) begin
      fail($sformatf("setup: tx%0d does not present the last beat of frame id %0d", port, held.id));
    end
    reg_read(REG_PORT_COUNT + 12'(4 * port), count_before);

    // link down for good, the MAC still stalled
    fall = cycle;
    set_link(port, 1'b0);
    do begin
      cycles(20);
      reg_read(REG_FREE_CELLS, cells);
      reg_read(REG_FREE_DESCS, descriptors);
    end while ((cells < CELLS - HELD_CELLS || descriptors < CELLS - 1) && cycle - fall < BEHIND_RELEASE_CYCLES);
    if (cells != CELLS - HELD_CELLS || descriptors != CELLS - 1) begin
      fail($sformatf("%s: FREE_CELLS %0d FREE_DESCS %0d at cycle %0d after rx%0d_link fell, %0d and %0d expected by cycle %0d",
                     what, cells, descriptors, cycle - fall, port, CELLS - HELD_CELLS, CELLS - 1, BEHIND_RELEASE_CYCLES));
    end else begin
      $display("%s: the %0d copies behind the held frame released %0d cycles after rx%0d_link fell",
               what, BEHIND_COPIES, cycle - fall, port);
    end

    // the returned cells carry other traffic
    sent_before = model.sent[6];
    for (int i = 0; i < 8; i++) send(make_frame(5, host(6), host(5), 1000));
    wait_sources(4000);
    waited = 0;
    while (model.sent[6] - sent_before < 8 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (model.sent[6] - sent_before != 8) begin
      fail($sformatf("%s: tx6 sent %0d of the 8 frames from port 5", what, model.sent[6] - sent_before));
    end
    cycles(100);

    // the held frame keeps its cells, descriptor and count until the MAC moves
    reg_read(REG_FREE_CELLS, cells);
    reg_read(REG_FREE_DESCS, descriptors);
    if (cells != CELLS - HELD_CELLS || descriptors != CELLS - 1) begin
      fail($sformatf("%s: FREE_CELLS %0d FREE_DESCS %0d with the last beat of frame id %0d still at the MAC, %0d and %0d expected",
                     what, cells, descriptors, held.id, CELLS - HELD_CELLS, CELLS - 1));
    end
    reg_read(REG_PORT_COUNT + 12'(4 * port), count_after);
    if (count_after[15:0] != count_before[15:0]) begin
      fail($sformatf("%s: PORT_COUNT%0d sent rose by %0d before the MAC took the last beat of frame id %0d",
                     what, port, count_after[15:0] - count_before[15:0], held.id));
    end
    if (!(tx_tvalid[port] && tx_tlast[port] && !tx_tuser[port])) begin
      fail($sformatf("%s: tx%0d no longer presents the last beat of frame id %0d", what, port, held.id));
    end

    // the MAC takes the last beat
    foreach (from[p]) from[p] = tx_log[p].size();
    tx_ready_percent[port] = 100;
    waited = 0;
    while (tx_log[port].size() == from[port] && waited < 500) begin
      cycles(1);
      waited++;
    end
    cycles(300);
    check_single_send(what, held, port, from, whole, cuts);
    if (whole != 1 || cuts != 0) begin
      fail($sformatf("%s: tx%0d sent frame id %0d whole %0d times and cut it %0d times, once whole expected",
                     what, port, held.id, whole, cuts));
    end
    reg_read(REG_PORT_COUNT + 12'(4 * port), count_after);
    if (count_after[15:0] - count_before[15:0] != 16'd1) begin
      fail($sformatf("%s: PORT_COUNT%0d sent rose by %0d, one frame left whole", what, port, count_after[15:0] - count_before[15:0]));
    end
    check_free(what);
    check_counters();
  endtask

  task automatic test_release_behind_whole();
    watchdog_cycles = 40000;
    start_switch();
    learn_hosts(8'hFF);
    release_behind("release_behind_whole", 3);
  endtask

  // Ring port 0 with ring port 1 down is drained, not spliced.
  task automatic test_release_behind_whole_ring();
    watchdog_cycles = 40000;
    start_switch();
    learn_hosts(8'hFF);
    set_link(1, 1'b0);
    cycles(50);
    release_behind("release_behind_whole_ring", 0);
  endtask

  // RUN 9, SECOND TEST: READ RESET
  // A read that a core reset overtakes. The reset asserts at a time swept
  // from the edge that ends the address phase, so that it meets the read in
  // every step of its crossing.
  task automatic test_read_reset();
    logic [31:0] value;
    bit error;
    int okay_count;
    int error_count_reads;
    watchdog_cycles = 60000;
    start_switch(1'b0);
    okay_count = 0;
    error_count_reads = 0;
    for (int step = 0; step <= 30; step++) begin
      for (int target = 0; target < 2; target++) begin
        logic [11:0] address;
        logic [31:0] expected;
        int hold;
        address = target == 0 ? REG_ID : REG_QUEUE_LIMIT;
        expected = target == 0 ? 32'h45434E01 : 32'(100 + 7 * step + target);
        if (target == 1) reg_write(REG_QUEUE_LIMIT, expected);
        hold = 5 + (step * 11 + target * 29) % 56;
        fork
          u_ahb.read(address, value, error);
          begin
            wait (ahb_hsel && ahb_htrans == 2'b10);
            @(posedge clk_fabric);
            #(5.0 * step);
            rst_core_n = 1'b0;
            core_resets++;
            core_in_reset = 1'b1;
            model.reset();
            cycles(hold);
            release_core_reset();
          end
        join
        if (error) error_count_reads++;
        else begin
          okay_count++;
          if (value != expected) begin
            fail($sformatf("read of %03h with the core reset %0d ns after its address phase ended OKAY with %08h, expected %08h",
                           address, 5 * step, value, expected));
          end
        end
        wait_ready();
        wait_aborts();
      end
    end
    $display("reads across a core reset: %0d OKAY, %0d ERROR", okay_count, error_count_reads);
    reg_expect(REG_ID, 32'h45434E01);
    reg_expect(REG_QUEUE_LIMIT, DEFAULT_QUEUE_LIMIT);
    discard_frames();
    learn_hosts(8'hFF);
    check_free("read reset");
  endtask

  // RUN 6, SECOND TEST: RECEIVE DEPTH
  // Short frames at a beat a cycle outrun a receive port, so its buffers fill
  // while the slice waits for cells and lookups. Each port takes the same
  // burst alone. Ports 0 and 1 climb to slice 0 through two stations each and
  // ports 2 to 7 reach their slices through one, so the ports of each group
  // must take their bursts alike.
  localparam int DEPTH_FRAMES = 12;
  localparam int DEPTH_WINDOW = 240;
  localparam int SLICE_RX_DEPTH = 8;     // receive beat buffer of a slice port

  // The count is read at the falling edge, where the source has booked the
  // last beat taken and tready is settled.
  task automatic receive_burst(int port, output int before_fall, output int taken);
    int base;
    int waited;
    bit fallen;
    wait_sources(4000);
    cycles(60);
    base = rx_accepted_beats[port];
    for (int i = 0; i < DEPTH_FRAMES; i++) send(make_frame(port, host(port ^ 1), host(port), 14));
    waited = 0;
    while (!rx_tvalid[port] && waited < 200) begin
      cycles(1);
      waited++;
    end
    fallen = 1'b0;
    before_fall = 0;
    for (int i = 0; i < DEPTH_WINDOW; i++) begin
      @(negedge clk_core);
      if (!fallen && rx_tvalid[port] && !rx_tready[port]) begin
        fallen = 1'b1;
        before_fall = rx_accepted_beats[port] - base;
      end
    end
    taken = rx_accepted_beats[port] - base;
    if (!fallen) fail($sformatf("setup: rx%0d_tready never fell under a burst of short frames", port));
    drain(4000, $sformatf("burst into port %0d", port));
  endtask

  task automatic test_receive_depth();
    int before_fall[PORTS];
    int taken[PORTS];
    watchdog_cycles = 20000;
    start_switch();
    learn_hosts(8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      receive_burst(p, before_fall[p], taken[p]);
      $display("receive depth: rx%0d took %0d beats before tready fell, %0d in %0d cycles",
               p, before_fall[p], taken[p], DEPTH_WINDOW);
      if (before_fall[p] < SLICE_RX_DEPTH) begin
        fail($sformatf("rx%0d_tready fell after %0d beats, below the slice's receive buffer", p, before_fall[p]));
      end
    end

    // ring ports against each other, the others against port 2
    for (int p = 1; p < PORTS; p++) begin
      int reference;
      reference = p < 2 ? 0 : 2;
      if (before_fall[p] != before_fall[reference] || taken[p] != taken[reference]) begin
        fail($sformatf("rx%0d took %0d beats before tready fell and %0d in all, rx%0d took %0d and %0d",
                       p, before_fall[p], taken[p], reference, before_fall[reference], taken[reference]));
      end
    end
    check_counters();
    check_free("receive depth");
  endtask

  // RUN SELECTION
  string test_list;

  task automatic run_test();
    model = new();
    test_start_cycle = cycle;
    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);
    case (test_name)
      "unicast":         test_unicast();
      "flood":           test_flood();
      "deep_queue":      test_deep_queue();
      "latency":         test_latency();
      "workload":        test_workload();
      "switchover":      test_switchover();
      "ring_close":      test_ring_close();
      "flush":           test_flush();
      "errors":          test_errors();
      "core_reset":      test_core_reset();
      "fabric_reset":    test_fabric_reset();
      "registers":       test_registers();
      "ports":           test_ports();
      "long_release":    test_long_release();
      "stalled_release": test_stalled_release();
      "done_at_mac":     test_done_at_mac();
      "held_dispatch":   test_held_dispatch();
      "read_reset":      test_read_reset();
      "resend_after_flap": test_resend_after_flap();
      "flap_sweep":      test_flap_sweep();
      "receive_depth":   test_receive_depth();
      "release_behind_whole": test_release_behind_whole();
      "release_behind_whole_ring": test_release_behind_whole_ring();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s ended at cycle %0d", test_name, cycle);
  endtask

  initial begin
    error_count = 0;
    core_resets = 0;
    ring_loop = 1'b0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rx_link = '1;
    core_in_reset = 1'b1;
    test_start_cycle = 0;
    if (!$value$plusargs("test=%s", test_list)) test_list = "unicast";

    // A run may name several tests, separated by commas, which follow one
    // another from a fresh reset each.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list[i] == ",") begin
          test_name = test_list.substr(first, i - 1);
          first = i + 1;
          run_test();
        end
      end
    end
    finish_run();
  end

endmodule
