// Top level of the switching core.
module ecn_switch #(
    parameter int PRIORITIES = 2             // queues per egress port, 2 to 8
) (
    input  logic        clk_core,
    input  logic        clk_fabric,
    input  logic        rst_core_n,
    input  logic        rst_fabric_n,
    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,             // bits 19:16 are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out,

    input  logic [31:0] rx0_tdata,
    input  logic [3:0]  rx0_tkeep,
    input  logic        rx0_tlast,
    input  logic        rx0_tuser,
    input  logic        rx0_tvalid,
    output logic        rx0_tready,
    input  logic        rx0_link,

    input  logic [31:0] rx1_tdata,
    input  logic [3:0]  rx1_tkeep,
    input  logic        rx1_tlast,
    input  logic        rx1_tuser,
    input  logic        rx1_tvalid,
    output logic        rx1_tready,
    input  logic        rx1_link,

    input  logic [31:0] rx2_tdata,
    input  logic [3:0]  rx2_tkeep,
    input  logic        rx2_tlast,
    input  logic        rx2_tuser,
    input  logic        rx2_tvalid,
    output logic        rx2_tready,
    input  logic        rx2_link,

    input  logic [31:0] rx3_tdata,
    input  logic [3:0]  rx3_tkeep,
    input  logic        rx3_tlast,
    input  logic        rx3_tuser,
    input  logic        rx3_tvalid,
    output logic        rx3_tready,
    input  logic        rx3_link,

    input  logic [31:0] rx4_tdata,
    input  logic [3:0]  rx4_tkeep,
    input  logic        rx4_tlast,
    input  logic        rx4_tuser,
    input  logic        rx4_tvalid,
    output logic        rx4_tready,
    input  logic        rx4_link,

    input  logic [31:0] rx5_tdata,
    input  logic [3:0]  rx5_tkeep,
    input  logic        rx5_tlast,
    input  logic        rx5_tuser,
    input  logic        rx5_tvalid,
    output logic        rx5_tready,
    input  logic        rx5_link,

    input  logic [31:0] rx6_tdata,
    input  logic [3:0]  rx6_tkeep,
    input  logic        rx6_tlast,
    input  logic        rx6_tuser,
    input  logic        rx6_tvalid,
    output logic        rx6_tready,
    input  logic        rx6_link,

    input  logic [31:0] rx7_tdata,
    input  logic [3:0]  rx7_tkeep,
    input  logic        rx7_tlast,
    input  logic        rx7_tuser,
    input  logic        rx7_tvalid,
    output logic        rx7_tready,
    input  logic        rx7_link,

    output logic [31:0] tx0_tdata,
    output logic [3:0]  tx0_tkeep,
    output logic        tx0_tlast,
    output logic        tx0_tuser,
    output logic        tx0_tvalid,
    input  logic        tx0_tready,

    output logic [31:0] tx1_tdata,
    output logic [3:0]  tx1_tkeep,
    output logic        tx1_tlast,
    output logic        tx1_tuser,
    output logic        tx1_tvalid,
    input  logic        tx1_tready,

    output logic [31:0] tx2_tdata,
    output logic [3:0]  tx2_tkeep,
    output logic        tx2_tlast,
    output logic        tx2_tuser,
    output logic        tx2_tvalid,
    input  logic        tx2_tready,

    output logic [31:0] tx3_tdata,
    output logic [3:0]  tx3_tkeep,
    output logic        tx3_tlast,
    output logic        tx3_tuser,
    output logic        tx3_tvalid,
    input  logic        tx3_tready,

    output logic [31:0] tx4_tdata,
    output logic [3:0]  tx4_tkeep,
    output logic        tx4_tlast,
    output logic        tx4_tuser,
    output logic        tx4_tvalid,
    input  logic        tx4_tready,

    output logic [31:0] tx5_tdata,
    output logic [3:0]  tx5_tkeep,
    output logic        tx5_tlast,
    output logic        tx5_tuser,
    output logic        tx5_tvalid,
    input  logic        tx5_tready,

    output logic [31:0] tx6_tdata,
    output logic [3:0]  tx6_tkeep,
    output logic        tx6_tlast,
    output logic        tx6_tuser,
    output logic        tx6_tvalid,
    input  logic        tx6_tready,

    output logic [31:0] tx7_tdata,
    output logic [3:0]  tx7_tkeep,
    output logic        tx7_tlast,
    output logic        tx7_tuser,
    output logic        tx7_tvalid,
    input  logic        tx7_tready,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  ahb_hsize,           // word transfers only; others end with ERROR
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        irq,
    output logic [3:0]  ring_status
);

    localparam int STATION_DEPTH  = 8;   // slice receive buffer and transmit station buffer
    localparam int RX_NORTH_DEPTH = 4;   // receive credit loop over the west margin
    localparam int TX_SOUTH_DEPTH = 5;   // transmit credit loop over the west margin

    // RESETS
    logic core_rst_n;
    logic fabric_rst_n;

    ecn_reset_sync u_core_reset (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    ecn_reset_sync u_fabric_reset (
        .clk      (clk_fabric),
        .rst_in_n (rst_fabric_n),
        .test_mode(test_mode),
        .rst_out_n(fabric_rst_n)
    );

    // The stream stations lie along the south edge and north of slice 0, up
    // to 3.5 mm from the core's synchronizer, so each group releases from a
    // synchronizer of its own. All of them see the same pin and release on
    // the same clock edge.
    logic [7:0] port_rst_n;
    logic       north_rst_n;

    for (genvar port = 0; port < 8; port++) begin : g_port_reset
        ecn_reset_sync u_reset (
            .clk      (clk_core),
            .rst_in_n (rst_core_n),
            .test_mode(test_mode),
            .rst_out_n(port_rst_n[port])
        );
    end

    ecn_reset_sync u_north_reset (
        .clk      (clk_core),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(north_rst_n)
    );

    // STREAMS BETWEEN STATIONS AND SLICES
    logic [7:0]       rx_valid;
    logic [7:0][31:0] rx_data;
    logic [7:0][3:0]  rx_keep;
    logic [7:0]       rx_last;
    logic [7:0]       rx_user;
    logic [7:0]       rx_credit;
    logic [7:0]       tx_valid;
    logic [7:0][31:0] tx_data;
    logic [7:0][3:0]  tx_keep;
    logic [7:0]       tx_last;
    logic [7:0]       tx_user;
    logic [7:0]       tx_credit;
    logic [7:0]       tx_left;
    logic [7:0]       tx_discard;
    logic [7:0]       tx_whole;

    // ports 0 and 1 over the west margin, between the south strip and the stations north of slice 0
    logic [1:0]       rx_margin_valid;
    logic [1:0][31:0] rx_margin_data;
    logic [1:0][3:0]  rx_margin_keep;
    logic [1:0]       rx_margin_last;
    logic [1:0]       rx_margin_user;
    logic [1:0]       rx_margin_credit;
    logic [1:0]       tx_margin_valid;
    logic [1:0][31:0] tx_margin_data;
    logic [1:0][3:0]  tx_margin_keep;
    logic [1:0]       tx_margin_last;
    logic [1:0]       tx_margin_user;
    logic [1:0]       tx_margin_credit;
    logic [1:0]       tx_margin_discard;

    // CROSSBAR CHANNELS
    logic [3:0]       xreq_valid;
    logic [3:0][1:0]  xreq_bank;
    logic [3:0][1:0]  xreq_target;
    logic [3:0][8:0]  xreq_addr;
    logic [3:0]       xreq_write;
    logic [3:0][63:0] xreq_wdata;
    logic [3:0][4:0]  xreq_tag;
    logic [3:0]       xreq_credit;
    logic [3:0]       xret_valid;
    logic [3:0][4:0]  xret_tag;
    logic [3:0][63:0] xret_data;
    logic [3:0]       breq_valid;
    logic [3:0][1:0]  breq_src;
    logic [3:0][1:0]  breq_target;
    logic [3:0][8:0]  breq_addr;
    logic [3:0]       breq_write;
    logic [3:0][63:0] breq_wdata;
    logic [3:0][4:0]  breq_tag;
    logic [3:0]       breq_credit;
    logic [3:0]       bret_valid;
    logic [3:0][1:0]  bret_dst;
    logic [3:0][4:0]  bret_tag;
    logic [3:0][63:0] bret_data;
    logic [3:0]       bret_credit;

    // QUEUE MANAGER CHANNELS
    logic [3:0]       qreq_valid;
    logic [3:0][2:0]  qreq_op;
    logic [3:0]       qreq_port;
    logic [3:0][8:0]  qreq_cell;
    logic [3:0][8:0]  qreq_cell2;
    logic [3:0][10:0] qreq_length;
    logic [3:0][7:0]  qreq_mask;
    logic [3:0][2:0]  qreq_pcp;
    logic [3:0]       qreq_credit;
    logic [3:0]       qrsp_valid;
    logic [3:0][1:0]  qrsp_op;
    logic [3:0]       qrsp_port;
    logic [3:0]       qrsp_ok;
    logic [3:0][8:0]  qrsp_cell;
    logic [3:0][10:0] qrsp_length;
    logic [3:0]       qrsp_skip;
    logic [3:0][1:0]  qrsp_cancel;
    logic             queue_init_done;
    logic [9:0]       free_cells;
    logic [9:0]       free_descs;

    // PORT STATE, RING AND CONFIGURATION
    logic [7:0]       port_up;
    logic [7:0]       port_blocked;
    logic             splice_valid;
    logic             splice_from;
    logic [1:0]       ring_send;
    logic             flush_req;
    logic             age_tick;
    logic [3:0]       flush_done;
    logic [3:0]       slice_init_done;
    logic [2:0]       irq_event;
    logic             core_ready;
    logic             manager;
    logic [47:0]      station;
    logic [23:0]      ring_interval;
    logic [23:0]      ring_timeout;
    logic [15:0]      age_period;
    logic [8:0]       queue_limit;
    logic             flush_order;
    logic [7:0]       rx_drop;
    logic [7:0]       tx_sent;

    // Only slice 0 serves ring ports, so the test frame outputs of the other
    // slices stay open.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][1:0]  ring_seen;
    /* verilator lint_on UNUSEDSIGNAL */

    // The receive relays carry no discard.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]       rx_margin_discard;
    /* verilator lint_on UNUSEDSIGNAL */

    // MANAGEMENT ACCESS
    logic [3:0]       mgmt_valid;
    logic [1:0]       mgmt_op;
    logic [1:0]       mgmt_bank;
    logic [1:0]       mgmt_target;
    logic [8:0]       mgmt_index;
    logic [63:0]      mgmt_wdata;
    logic [3:0]       mgmt_rvalid;
    logic [3:0][63:0] mgmt_rdata;

    // REGISTER CROSSING
    logic             register_request;
    logic [9:0]       register_address;
    logic             register_write;
    logic [31:0]      register_write_data;
    logic             register_acknowledge;
    logic [31:0]      register_read_data;

    // RECEIVE STATIONS
    // Stations 0 and 1 feed a second station north of slice 0 over the west
    // margin. Its four entries cover the credit loop of that hop, which is
    // four cycles long.
    ecn_rx_station #(
        .CREDITS(RX_NORTH_DEPTH)
    ) u_rx_station0 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[0]),
        .ready     (core_ready),
        .tdata     (rx0_tdata),
        .tkeep     (rx0_tkeep),
        .tlast     (rx0_tlast),
        .tuser     (rx0_tuser),
        .tvalid    (rx0_tvalid),
        .tready    (rx0_tready),
        .out_valid (rx_margin_valid[0]),
        .out_data  (rx_margin_data[0]),
        .out_keep  (rx_margin_keep[0]),
        .out_last  (rx_margin_last[0]),
        .out_user  (rx_margin_user[0]),
        .out_credit(rx_margin_credit[0])
    );

    ecn_rx_station #(
        .CREDITS(RX_NORTH_DEPTH)
    ) u_rx_station1 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[1]),
        .ready     (core_ready),
        .tdata     (rx1_tdata),
        .tkeep     (rx1_tkeep),
        .tlast     (rx1_tlast),
        .tuser     (rx1_tuser),
        .tvalid    (rx1_tvalid),
        .tready    (rx1_tready),
        .out_valid (rx_margin_valid[1]),
        .out_data  (rx_margin_data[1]),
        .out_keep  (rx_margin_keep[1]),
        .out_last  (rx_margin_last[1]),
        .out_user  (rx_margin_user[1]),
        .out_credit(rx_margin_credit[1])
    );

    ecn_rx_station #(
        .CREDITS(STATION_DEPTH)
    ) u_rx_station2 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[2]),
        .ready     (core_ready),
        .tdata     (rx2_tdata),
        .tkeep     (rx2_tkeep),
        .tlast     (rx2_tlast),
        .tuser     (rx2_tuser),
        .tvalid    (rx2_tvalid),
        .tready    (rx2_tready),
        .out_valid (rx_valid[2]),
        .out_data  (rx_data[2]),
        .out_keep  (rx_keep[2]),
        .out_last  (rx_last[2]),
        .out_user  (rx_user[2]),
        .out_credit(rx_credit[2])
    );

    ecn_rx_station #(
        .CREDITS(STATION_DEPTH)
    ) u_rx_station3 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[3]),
        .ready     (core_ready),
        .tdata     (rx3_tdata),
        .tkeep     (rx3_tkeep),
        .tlast     (rx3_tlast),
        .tuser     (rx3_tuser),
        .tvalid    (rx3_tvalid),
        .tready    (rx3_tready),
        .out_valid (rx_valid[3]),
        .out_data  (rx_data[3]),
        .out_keep  (rx_keep[3]),
        .out_last  (rx_last[3]),
        .out_user  (rx_user[3]),
        .out_credit(rx_credit[3])
    );

    ecn_rx_station #(
        .CREDITS(STATION_DEPTH)
    ) u_rx_station4 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[4]),
        .ready     (core_ready),
        .tdata     (rx4_tdata),
        .tkeep     (rx4_tkeep),
        .tlast     (rx4_tlast),
        .tuser     (rx4_tuser),
        .tvalid    (rx4_tvalid),
        .tready    (rx4_tready),
        .out_valid (rx_valid[4]),
        .out_data  (rx_data[4]),
        .out_keep  (rx_keep[4]),
        .out_last  (rx_last[4]),
        .out_user  (rx_user[4]),
        .out_credit(rx_credit[4])
    );

    ecn_rx_station #(
        .CREDITS(STATION_DEPTH)
    ) u_rx_station5 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[5]),
        .ready     (core_ready),
        .tdata     (rx5_tdata),
        .tkeep     (rx5_tkeep),
        .tlast     (rx5_tlast),
        .tuser     (rx5_tuser),
        .tvalid    (rx5_tvalid),
        .tready    (rx5_tready),
        .out_valid (rx_valid[5]),
        .out_data  (rx_data[5]),
        .out_keep  (rx_keep[5]),
        .out_last  (rx_last[5]),
        .out_user  (rx_user[5]),
        .out_credit(rx_credit[5])
    );

    ecn_rx_station #(
        .CREDITS(STATION_DEPTH)
    ) u_rx_station6 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[6]),
        .ready     (core_ready),
        .tdata     (rx6_tdata),
        .tkeep     (rx6_tkeep),
        .tlast     (rx6_tlast),
        .tuser     (rx6_tuser),
        .tvalid    (rx6_tvalid),
        .tready    (rx6_tready),
        .out_valid (rx_valid[6]),
        .out_data  (rx_data[6]),
        .out_keep  (rx_keep[6]),
        .out_last  (rx_last[6]),
        .out_user  (rx_user[6]),
        .out_credit(rx_credit[6])
    );

    ecn_rx_station #(
        .CREDITS(STATION_DEPTH)
    ) u_rx_station7 (
        .clk       (clk_core),
        .rst_n     (port_rst_n[7]),
        .ready     (core_ready),
        .tdata     (rx7_tdata),
        .tkeep     (rx7_tkeep),
        .tlast     (rx7_tlast),
        .tuser     (rx7_tuser),
        .tvalid    (rx7_tvalid),
        .tready    (rx7_tready),
        .out_valid (rx_valid[7]),
        .out_data  (rx_data[7]),
        .out_keep  (rx_keep[7]),
        .out_last  (rx_last[7]),
        .out_user  (rx_user[7]),
        .out_credit(rx_credit[7])
    );

    ecn_station_relay #(
        .DEPTH  (RX_NORTH_DEPTH),
        .CREDITS(STATION_DEPTH)
    ) u_rx_north0 (
        .clk       (clk_core),
        .rst_n     (north_rst_n),
        .scan_en   (scan_en),
        .in_valid  (rx_margin_valid[0]),
        .in_data   (rx_margin_data[0]),
        .in_keep   (rx_margin_keep[0]),
        .in_last   (rx_margin_last[0]),
        .in_user   (rx_margin_user[0]),
        .in_discard(1'b0),
        .in_credit (rx_margin_credit[0]),
        .out_valid (rx_valid[0]),
        .out_data  (rx_data[0]),
        .out_keep  (rx_keep[0]),
        .out_last  (rx_last[0]),
        .out_user  (rx_user[0]),
        .out_discard(rx_margin_discard[0]),
        .out_credit(rx_credit[0])
    );

    ecn_station_relay #(
        .DEPTH  (RX_NORTH_DEPTH),
        .CREDITS(STATION_DEPTH)
    ) u_rx_north1 (
        .clk       (clk_core),
        .rst_n     (north_rst_n),
        .scan_en   (scan_en),
        .in_valid  (rx_margin_valid[1]),
        .in_data   (rx_margin_data[1]),
        .in_keep   (rx_margin_keep[1]),
        .in_last   (rx_margin_last[1]),
        .in_user   (rx_margin_user[1]),
        .in_discard(1'b0),
        .in_credit (rx_margin_credit[1]),
        .out_valid (rx_valid[1]),
        .out_data  (rx_data[1]),
        .out_keep  (rx_keep[1]),
        .out_last  (rx_last[1]),
        .out_user  (rx_user[1]),
        .out_discard(rx_margin_discard[1]),
        .out_credit(rx_credit[1])
    );

    // TRANSMIT STATIONS
    // For ports 0 and 1 the station north of slice 0 holds the slice's eight
    // credits. The south station only covers the five-cycle credit loop over
    // the west margin. Each slice port also counts the beats that have left
    // its last station, which on ports 0 and 1 is the south one.
    assign tx_left = {tx_credit[7:2], tx_margin_credit};

    ecn_station_relay #(
        .DEPTH  (STATION_DEPTH),
        .CREDITS(TX_SOUTH_DEPTH)
    ) u_tx_north0 (
        .clk       (clk_core),
        .rst_n     (north_rst_n),
        .scan_en   (scan_en),
        .in_valid  (tx_valid[0]),
        .in_data   (tx_data[0]),
        .in_keep   (tx_keep[0]),
        .in_last   (tx_last[0]),
        .in_user   (tx_user[0]),
        .in_discard(tx_discard[0]),
        .in_credit (tx_credit[0]),
        .out_valid (tx_margin_valid[0]),
        .out_data  (tx_margin_data[0]),
        .out_keep  (tx_margin_keep[0]),
        .out_last  (tx_margin_last[0]),
        .out_user  (tx_margin_user[0]),
        .out_discard(tx_margin_discard[0]),
        .out_credit(tx_margin_credit[0])
    );

    ecn_station_relay #(
        .DEPTH  (STATION_DEPTH),
        .CREDITS(TX_SOUTH_DEPTH)
    ) u_tx_north1 (
        .clk       (clk_core),
        .rst_n     (north_rst_n),
        .scan_en   (scan_en),
        .in_valid  (tx_valid[1]),
        .in_data   (tx_data[1]),
        .in_keep   (tx_keep[1]),
        .in_last   (tx_last[1]),
        .in_user   (tx_user[1]),
        .in_discard(tx_discard[1]),
        .in_credit (tx_credit[1]),
        .out_valid (tx_margin_valid[1]),
        .out_data  (tx_margin_data[1]),
        .out_keep  (tx_margin_keep[1]),
        .out_last  (tx_margin_last[1]),
        .out_user  (tx_margin_user[1]),
        .out_discard(tx_margin_discard[1]),
        .out_credit(tx_margin_credit[1])
    );

    ecn_tx_station #(
        .BUFFER(TX_SOUTH_DEPTH)
    ) u_tx_station0 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[0]),
        .scan_en  (scan_en),
        .in_valid (tx_margin_valid[0]),
        .in_data  (tx_margin_data[0]),
        .in_keep  (tx_margin_keep[0]),
        .in_last  (tx_margin_last[0]),
        .in_user  (tx_margin_user[0]),
        .in_discard(tx_margin_discard[0]),
        .in_credit(tx_margin_credit[0]),
        .sent     (tx_sent[0]),
        .whole    (tx_whole[0]),
        .tdata    (tx0_tdata),
        .tkeep    (tx0_tkeep),
        .tlast    (tx0_tlast),
        .tuser    (tx0_tuser),
        .tvalid   (tx0_tvalid),
        .tready   (tx0_tready)
    );

    ecn_tx_station #(
        .BUFFER(TX_SOUTH_DEPTH)
    ) u_tx_station1 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[1]),
        .scan_en  (scan_en),
        .in_valid (tx_margin_valid[1]),
        .in_data  (tx_margin_data[1]),
        .in_keep  (tx_margin_keep[1]),
        .in_last  (tx_margin_last[1]),
        .in_user  (tx_margin_user[1]),
        .in_discard(tx_margin_discard[1]),
        .in_credit(tx_margin_credit[1]),
        .sent     (tx_sent[1]),
        .whole    (tx_whole[1]),
        .tdata    (tx1_tdata),
        .tkeep    (tx1_tkeep),
        .tlast    (tx1_tlast),
        .tuser    (tx1_tuser),
        .tvalid   (tx1_tvalid),
        .tready   (tx1_tready)
    );

    ecn_tx_station #(
        .BUFFER(STATION_DEPTH)
    ) u_tx_station2 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[2]),
        .scan_en  (scan_en),
        .in_valid (tx_valid[2]),
        .in_data  (tx_data[2]),
        .in_keep  (tx_keep[2]),
        .in_last  (tx_last[2]),
        .in_user  (tx_user[2]),
        .in_discard(tx_discard[2]),
        .in_credit(tx_credit[2]),
        .sent     (tx_sent[2]),
        .whole    (tx_whole[2]),
        .tdata    (tx2_tdata),
        .tkeep    (tx2_tkeep),
        .tlast    (tx2_tlast),
        .tuser    (tx2_tuser),
        .tvalid   (tx2_tvalid),
        .tready   (tx2_tready)
    );

    ecn_tx_station #(
        .BUFFER(STATION_DEPTH)
    ) u_tx_station3 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[3]),
        .scan_en  (scan_en),
        .in_valid (tx_valid[3]),
        .in_data  (tx_data[3]),
        .in_keep  (tx_keep[3]),
        .in_last  (tx_last[3]),
        .in_user  (tx_user[3]),
        .in_discard(tx_discard[3]),
        .in_credit(tx_credit[3]),
        .sent     (tx_sent[3]),
        .whole    (tx_whole[3]),
        .tdata    (tx3_tdata),
        .tkeep    (tx3_tkeep),
        .tlast    (tx3_tlast),
        .tuser    (tx3_tuser),
        .tvalid   (tx3_tvalid),
        .tready   (tx3_tready)
    );

    ecn_tx_station #(
        .BUFFER(STATION_DEPTH)
    ) u_tx_station4 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[4]),
        .scan_en  (scan_en),
        .in_valid (tx_valid[4]),
        .in_data  (tx_data[4]),
        .in_keep  (tx_keep[4]),
        .in_last  (tx_last[4]),
        .in_user  (tx_user[4]),
        .in_discard(tx_discard[4]),
        .in_credit(tx_credit[4]),
        .sent     (tx_sent[4]),
        .whole    (tx_whole[4]),
        .tdata    (tx4_tdata),
        .tkeep    (tx4_tkeep),
        .tlast    (tx4_tlast),
        .tuser    (tx4_tuser),
        .tvalid   (tx4_tvalid),
        .tready   (tx4_tready)
    );

    ecn_tx_station #(
        .BUFFER(STATION_DEPTH)
    ) u_tx_station5 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[5]),
        .scan_en  (scan_en),
        .in_valid (tx_valid[5]),
        .in_data  (tx_data[5]),
        .in_keep  (tx_keep[5]),
        .in_last  (tx_last[5]),
        .in_user  (tx_user[5]),
        .in_discard(tx_discard[5]),
        .in_credit(tx_credit[5]),
        .sent     (tx_sent[5]),
        .whole    (tx_whole[5]),
        .tdata    (tx5_tdata),
        .tkeep    (tx5_tkeep),
        .tlast    (tx5_tlast),
        .tuser    (tx5_tuser),
        .tvalid   (tx5_tvalid),
        .tready   (tx5_tready)
    );

    ecn_tx_station #(
        .BUFFER(STATION_DEPTH)
    ) u_tx_station6 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[6]),
        .scan_en  (scan_en),
        .in_valid (tx_valid[6]),
        .in_data  (tx_data[6]),
        .in_keep  (tx_keep[6]),
        .in_last  (tx_last[6]),
        .in_user  (tx_user[6]),
        .in_discard(tx_discard[6]),
        .in_credit(tx_credit[6]),
        .sent     (tx_sent[6]),
        .whole    (tx_whole[6]),
        .tdata    (tx6_tdata),
        .tkeep    (tx6_tkeep),
        .tlast    (tx6_tlast),
        .tuser    (tx6_tuser),
        .tvalid   (tx6_tvalid),
        .tready   (tx6_tready)
    );

    ecn_tx_station #(
        .BUFFER(STATION_DEPTH)
    ) u_tx_station7 (
        .clk      (clk_core),
        .rst_n    (port_rst_n[7]),
        .scan_en  (scan_en),
        .in_valid (tx_valid[7]),
        .in_data  (tx_data[7]),
        .in_keep  (tx_keep[7]),
        .in_last  (tx_last[7]),
        .in_user  (tx_user[7]),
        .in_discard(tx_discard[7]),
        .in_credit(tx_credit[7]),
        .sent     (tx_sent[7]),
        .whole    (tx_whole[7]),
        .tdata    (tx7_tdata),
        .tkeep    (tx7_tkeep),
        .tlast    (tx7_tlast),
        .tuser    (tx7_tuser),
        .tvalid   (tx7_tvalid),
        .tready   (tx7_tready)
    );

    // SLICES
    ecn_slice u_slice0 (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .slice_id    (2'd0),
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
        .tx0_left    (tx_left[0]),
        .tx0_discard (tx_discard[0]),
        .tx0_whole   (tx_whole[0]),
        .tx1_valid   (tx_valid[1]),
        .tx1_data    (tx_data[1]),
        .tx1_keep    (tx_keep[1]),
        .tx1_last    (tx_last[1]),
        .tx1_user    (tx_user[1]),
        .tx1_credit  (tx_credit[1]),
        .tx1_left    (tx_left[1]),
        .tx1_discard (tx_discard[1]),
        .tx1_whole   (tx_whole[1]),
        .xreq_valid  (xreq_valid[0]),
        .xreq_bank   (xreq_bank[0]),
        .xreq_target (xreq_target[0]),
        .xreq_addr   (xreq_addr[0]),
        .xreq_write  (xreq_write[0]),
        .xreq_wdata  (xreq_wdata[0]),
        .xreq_tag    (xreq_tag[0]),
        .xreq_credit (xreq_credit[0]),
        .xret_valid  (xret_valid[0]),
        .xret_tag    (xret_tag[0]),
        .xret_data   (xret_data[0]),
        .breq_valid  (breq_valid[0]),
        .breq_src    (breq_src[0]),
        .breq_target (breq_target[0]),
        .breq_addr   (breq_addr[0]),
        .breq_write  (breq_write[0]),
        .breq_wdata  (breq_wdata[0]),
        .breq_tag    (breq_tag[0]),
        .breq_credit (breq_credit[0]),
        .bret_valid  (bret_valid[0]),
        .bret_dst    (bret_dst[0]),
        .bret_tag    (bret_tag[0]),
        .bret_data   (bret_data[0]),
        .bret_credit (bret_credit[0]),
        .qreq_valid  (qreq_valid[0]),
        .qreq_op     (qreq_op[0]),
        .qreq_port   (qreq_port[0]),
        .qreq_cell   (qreq_cell[0]),
        .qreq_cell2  (qreq_cell2[0]),
        .qreq_length (qreq_length[0]),
        .qreq_mask   (qreq_mask[0]),
        .qreq_pcp    (qreq_pcp[0]),
        .qreq_credit (qreq_credit[0]),
        .qrsp_valid  (qrsp_valid[0]),
        .qrsp_op     (qrsp_op[0]),
        .qrsp_port   (qrsp_port[0]),
        .qrsp_ok     (qrsp_ok[0]),
        .qrsp_cell   (qrsp_cell[0]),
        .qrsp_length (qrsp_length[0]),
        .qrsp_skip   (qrsp_skip[0]),
        .qrsp_cancel (qrsp_cancel[0]),
        .port_up     (port_up),
        .port_blocked(port_blocked),
        .station     (station),
        .manager     (manager),
        .ring_send   (ring_send),
        .ring_seen   (ring_seen[0]),
        .age_tick    (age_tick),
        .flush_req   (flush_req),
        .flush_done  (flush_done[0]),
        .init_done   (slice_init_done[0]),
        .mgmt_valid  (mgmt_valid[0]),
        .mgmt_op     (mgmt_op),
        .mgmt_bank   (mgmt_bank),
        .mgmt_target (mgmt_target),
        .mgmt_index  (mgmt_index),
        .mgmt_wdata  (mgmt_wdata),
        .mgmt_rvalid (mgmt_rvalid[0]),
        .mgmt_rdata  (mgmt_rdata[0]),
        .rx0_drop    (rx_drop[0]),
        .rx1_drop    (rx_drop[1])
    );

    ecn_slice u_slice1 (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .slice_id    (2'd1),
        .rx0_valid   (rx_valid[2]),
        .rx0_data    (rx_data[2]),
        .rx0_keep    (rx_keep[2]),
        .rx0_last    (rx_last[2]),
        .rx0_user    (rx_user[2]),
        .rx0_credit  (rx_credit[2]),
        .rx1_valid   (rx_valid[3]),
        .rx1_data    (rx_data[3]),
        .rx1_keep    (rx_keep[3]),
        .rx1_last    (rx_last[3]),
        .rx1_user    (rx_user[3]),
        .rx1_credit  (rx_credit[3]),
        .tx0_valid   (tx_valid[2]),
        .tx0_data    (tx_data[2]),
        .tx0_keep    (tx_keep[2]),
        .tx0_last    (tx_last[2]),
        .tx0_user    (tx_user[2]),
        .tx0_credit  (tx_credit[2]),
        .tx0_left    (tx_left[2]),
        .tx0_discard (tx_discard[2]),
        .tx0_whole   (tx_whole[2]),
        .tx1_valid   (tx_valid[3]),
        .tx1_data    (tx_data[3]),
        .tx1_keep    (tx_keep[3]),
        .tx1_last    (tx_last[3]),
        .tx1_user    (tx_user[3]),
        .tx1_credit  (tx_credit[3]),
        .tx1_left    (tx_left[3]),
        .tx1_discard (tx_discard[3]),
        .tx1_whole   (tx_whole[3]),
        .xreq_valid  (xreq_valid[1]),
        .xreq_bank   (xreq_bank[1]),
        .xreq_target (xreq_target[1]),
        .xreq_addr   (xreq_addr[1]),
        .xreq_write  (xreq_write[1]),
        .xreq_wdata  (xreq_wdata[1]),
        .xreq_tag    (xreq_tag[1]),
        .xreq_credit (xreq_credit[1]),
        .xret_valid  (xret_valid[1]),
        .xret_tag    (xret_tag[1]),
        .xret_data   (xret_data[1]),
        .breq_valid  (breq_valid[1]),
        .breq_src    (breq_src[1]),
        .breq_target (breq_target[1]),
        .breq_addr   (breq_addr[1]),
        .breq_write  (breq_write[1]),
        .breq_wdata  (breq_wdata[1]),
        .breq_tag    (breq_tag[1]),
        .breq_credit (breq_credit[1]),
        .bret_valid  (bret_valid[1]),
        .bret_dst    (bret_dst[1]),
        .bret_tag    (bret_tag[1]),
        .bret_data   (bret_data[1]),
        .bret_credit (bret_credit[1]),
        .qreq_valid  (qreq_valid[1]),
        .qreq_op     (qreq_op[1]),
        .qreq_port   (qreq_port[1]),
        .qreq_cell   (qreq_cell[1]),
        .qreq_cell2  (qreq_cell2[1]),
        .qreq_length (qreq_length[1]),
        .qreq_mask   (qreq_mask[1]),
        .qreq_pcp    (qreq_pcp[1]),
        .qreq_credit (qreq_credit[1]),
        .qrsp_valid  (qrsp_valid[1]),
        .qrsp_op     (qrsp_op[1]),
        .qrsp_port   (qrsp_port[1]),
        .qrsp_ok     (qrsp_ok[1]),
        .qrsp_cell   (qrsp_cell[1]),
        .qrsp_length (qrsp_length[1]),
        .qrsp_skip   (qrsp_skip[1]),
        .qrsp_cancel (qrsp_cancel[1]),
        .port_up     (port_up),
        .port_blocked(port_blocked),
        .station     (station),
        .manager     (manager),
        .ring_send   (2'b00),
        .ring_seen   (ring_seen[1]),
        .age_tick    (age_tick),
        .flush_req   (flush_req),
        .flush_done  (flush_done[1]),
        .init_done   (slice_init_done[1]),
        .mgmt_valid  (mgmt_valid[1]),
        .mgmt_op     (mgmt_op),
        .mgmt_bank   (mgmt_bank),
        .mgmt_target (mgmt_target),
        .mgmt_index  (mgmt_index),
        .mgmt_wdata  (mgmt_wdata),
        .mgmt_rvalid (mgmt_rvalid[1]),
        .mgmt_rdata  (mgmt_rdata[1]),
        .rx0_drop    (rx_drop[2]),
        .rx1_drop    (rx_drop[3])
    );

    ecn_slice u_slice2 (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .slice_id    (2'd2),
        .rx0_valid   (rx_valid[4]),
        .rx0_data    (rx_data[4]),
        .rx0_keep    (rx_keep[4]),
        .rx0_last    (rx_last[4]),
        .rx0_user    (rx_user[4]),
        .rx0_credit  (rx_credit[4]),
        .rx1_valid   (rx_valid[5]),
        .rx1_data    (rx_data[5]),
        .rx1_keep    (rx_keep[5]),
        .rx1_last    (rx_last[5]),
        .rx1_user    (rx_user[5]),
        .rx1_credit  (rx_credit[5]),
        .tx0_valid   (tx_valid[4]),
        .tx0_data    (tx_data[4]),
        .tx0_keep    (tx_keep[4]),
        .tx0_last    (tx_last[4]),
        .tx0_user    (tx_user[4]),
        .tx0_credit  (tx_credit[4]),
        .tx0_left    (tx_left[4]),
        .tx0_discard (tx_discard[4]),
        .tx0_whole   (tx_whole[4]),
        .tx1_valid   (tx_valid[5]),
        .tx1_data    (tx_data[5]),
        .tx1_keep    (tx_keep[5]),
        .tx1_last    (tx_last[5]),
        .tx1_user    (tx_user[5]),
        .tx1_credit  (tx_credit[5]),
        .tx1_left    (tx_left[5]),
        .tx1_discard (tx_discard[5]),
        .tx1_whole   (tx_whole[5]),
        .xreq_valid  (xreq_valid[2]),
        .xreq_bank   (xreq_bank[2]),
        .xreq_target (xreq_target[2]),
        .xreq_addr   (xreq_addr[2]),
        .xreq_write  (xreq_write[2]),
        .xreq_wdata  (xreq_wdata[2]),
        .xreq_tag    (xreq_tag[2]),
        .xreq_credit (xreq_credit[2]),
        .xret_valid  (xret_valid[2]),
        .xret_tag    (xret_tag[2]),
        .xret_data   (xret_data[2]),
        .breq_valid  (breq_valid[2]),
        .breq_src    (breq_src[2]),
        .breq_target (breq_target[2]),
        .breq_addr   (breq_addr[2]),
        .breq_write  (breq_write[2]),
        .breq_wdata  (breq_wdata[2]),
        .breq_tag    (breq_tag[2]),
        .breq_credit (breq_credit[2]),
        .bret_valid  (bret_valid[2]),
        .bret_dst    (bret_dst[2]),
        .bret_tag    (bret_tag[2]),
        .bret_data   (bret_data[2]),
        .bret_credit (bret_credit[2]),
        .qreq_valid  (qreq_valid[2]),
        .qreq_op     (qreq_op[2]),
        .qreq_port   (qreq_port[2]),
        .qreq_cell   (qreq_cell[2]),
        .qreq_cell2  (qreq_cell2[2]),
        .qreq_length (qreq_length[2]),
        .qreq_mask   (qreq_mask[2]),
        .qreq_pcp    (qreq_pcp[2]),
        .qreq_credit (qreq_credit[2]),
        .qrsp_valid  (qrsp_valid[2]),
        .qrsp_op     (qrsp_op[2]),
        .qrsp_port   (qrsp_port[2]),
        .qrsp_ok     (qrsp_ok[2]),
        .qrsp_cell   (qrsp_cell[2]),
        .qrsp_length (qrsp_length[2]),
        .qrsp_skip   (qrsp_skip[2]),
        .qrsp_cancel (qrsp_cancel[2]),
        .port_up     (port_up),
        .port_blocked(port_blocked),
        .station     (station),
        .manager     (manager),
        .ring_send   (2'b00),
        .ring_seen   (ring_seen[2]),
        .age_tick    (age_tick),
        .flush_req   (flush_req),
        .flush_done  (flush_done[2]),
        .init_done   (slice_init_done[2]),
        .mgmt_valid  (mgmt_valid[2]),
        .mgmt_op     (mgmt_op),
        .mgmt_bank   (mgmt_bank),
        .mgmt_target (mgmt_target),
        .mgmt_index  (mgmt_index),
        .mgmt_wdata  (mgmt_wdata),
        .mgmt_rvalid (mgmt_rvalid[2]),
        .mgmt_rdata  (mgmt_rdata[2]),
        .rx0_drop    (rx_drop[4]),
        .rx1_drop    (rx_drop[5])
    );

    ecn_slice u_slice3 (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .slice_id    (2'd3),
        .rx0_valid   (rx_valid[6]),
        .rx0_data    (rx_data[6]),
        .rx0_keep    (rx_keep[6]),
        .rx0_last    (rx_last[6]),
        .rx0_user    (rx_user[6]),
        .rx0_credit  (rx_credit[6]),
        .rx1_valid   (rx_valid[7]),
        .rx1_data    (rx_data[7]),
        .rx1_keep    (rx_keep[7]),
        .rx1_last    (rx_last[7]),
        .rx1_user    (rx_user[7]),
        .rx1_credit  (rx_credit[7]),
        .tx0_valid   (tx_valid[6]),
        .tx0_data    (tx_data[6]),
        .tx0_keep    (tx_keep[6]),
        .tx0_last    (tx_last[6]),
        .tx0_user    (tx_user[6]),
        .tx0_credit  (tx_credit[6]),
        .tx0_left    (tx_left[6]),
        .tx0_discard (tx_discard[6]),
        .tx0_whole   (tx_whole[6]),
        .tx1_valid   (tx_valid[7]),
        .tx1_data    (tx_data[7]),
        .tx1_keep    (tx_keep[7]),
        .tx1_last    (tx_last[7]),
        .tx1_user    (tx_user[7]),
        .tx1_credit  (tx_credit[7]),
        .tx1_left    (tx_left[7]),
        .tx1_discard (tx_discard[7]),
        .tx1_whole   (tx_whole[7]),
        .xreq_valid  (xreq_valid[3]),
        .xreq_bank   (xreq_bank[3]),
        .xreq_target (xreq_target[3]),
        .xreq_addr   (xreq_addr[3]),
        .xreq_write  (xreq_write[3]),
        .xreq_wdata  (xreq_wdata[3]),
        .xreq_tag    (xreq_tag[3]),
        .xreq_credit (xreq_credit[3]),
        .xret_valid  (xret_valid[3]),
        .xret_tag    (xret_tag[3]),
        .xret_data   (xret_data[3]),
        .breq_valid  (breq_valid[3]),
        .breq_src    (breq_src[3]),
        .breq_target (breq_target[3]),
        .breq_addr   (breq_addr[3]),
        .breq_write  (breq_write[3]),
        .breq_wdata  (breq_wdata[3]),
        .breq_tag    (breq_tag[3]),
        .breq_credit (breq_credit[3]),
        .bret_valid  (bret_valid[3]),
        .bret_dst    (bret_dst[3]),
        .bret_tag    (bret_tag[3]),
        .bret_data   (bret_data[3]),
        .bret_credit (bret_credit[3]),
        .qreq_valid  (qreq_valid[3]),
        .qreq_op     (qreq_op[3]),
        .qreq_port   (qreq_port[3]),
        .qreq_cell   (qreq_cell[3]),
        .qreq_cell2  (qreq_cell2[3]),
        .qreq_length (qreq_length[3]),
        .qreq_mask   (qreq_mask[3]),
        .qreq_pcp    (qreq_pcp[3]),
        .qreq_credit (qreq_credit[3]),
        .qrsp_valid  (qrsp_valid[3]),
        .qrsp_op     (qrsp_op[3]),
        .qrsp_port   (qrsp_port[3]),
        .qrsp_ok     (qrsp_ok[3]),
        .qrsp_cell   (qrsp_cell[3]),
        .qrsp_length (qrsp_length[3]),
        .qrsp_skip   (qrsp_skip[3]),
        .qrsp_cancel (qrsp_cancel[3]),
        .port_up     (port_up),
        .port_blocked(port_blocked),
        .station     (station),
        .manager     (manager),
        .ring_send   (2'b00),
        .ring_seen   (ring_seen[3]),
        .age_tick    (age_tick),
        .flush_req   (flush_req),
        .flush_done  (flush_done[3]),
        .init_done   (slice_init_done[3]),
        .mgmt_valid  (mgmt_valid[3]),
        .mgmt_op     (mgmt_op),
        .mgmt_bank   (mgmt_bank),
        .mgmt_target (mgmt_target),
        .mgmt_index  (mgmt_index),
        .mgmt_wdata  (mgmt_wdata),
        .mgmt_rvalid (mgmt_rvalid[3]),
        .mgmt_rdata  (mgmt_rdata[3]),
        .rx0_drop    (rx_drop[6]),
        .rx1_drop    (rx_drop[7])
    );

    // CROSSBAR
    ecn_crossbar u_crossbar (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .xreq_valid (xreq_valid),
        .xreq_bank  (xreq_bank),
        .xreq_target(xreq_target),
        .xreq_addr  (xreq_addr),
        .xreq_write (xreq_write),
        .xreq_wdata (xreq_wdata),
        .xreq_tag   (xreq_tag),
        .xreq_credit(xreq_credit),
        .xret_valid (xret_valid),
        .xret_tag   (xret_tag),
        .xret_data  (xret_data),
        .breq_valid (breq_valid),
        .breq_src   (breq_src),
        .breq_target(breq_target),
        .breq_addr  (breq_addr),
        .breq_write (breq_write),
        .breq_wdata (breq_wdata),
        .breq_tag   (breq_tag),
        .breq_credit(breq_credit),
        .bret_valid (bret_valid),
        .bret_dst   (bret_dst),
        .bret_tag   (bret_tag),
        .bret_data  (bret_data),
        .bret_credit(bret_credit)
    );

    // QUEUE MANAGER
    ecn_queue_manager #(
        .PRIORITIES(PRIORITIES)
    ) u_qm (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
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
        .splice_valid(splice_valid),
        .splice_from (splice_from),
        .queue_limit (queue_limit),
        .init_done   (queue_init_done),
        .free_cells  (free_cells),
        .free_descs  (free_descs)
    );

    // RING MANAGER
    ecn_ring_manager u_ring (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .link           ({rx7_link, rx6_link, rx5_link, rx4_link, rx3_link, rx2_link, rx1_link, rx0_link}),
        .manager        (manager),
        .ring_interval  (ring_interval),
        .ring_timeout   (ring_timeout),
        .age_period     (age_period),
        .flush_order    (flush_order),
        .ring_seen      (ring_seen[0]),
        .flush_done     (flush_done),
        .slice_init_done(slice_init_done),
        .queue_init_done(queue_init_done),
        .port_up        (port_up),
        .port_blocked   (port_blocked),
        .splice_valid   (splice_valid),
        .splice_from    (splice_from),
        .ring_send      (ring_send),
        .flush_req      (flush_req),
        .age_tick       (age_tick),
        .irq_event      (irq_event),
        .core_ready     (core_ready),
        .ring_status    (ring_status)
    );

    // REGISTERS
    ecn_ahb_slave u_ahb (
        .clk        (clk_fabric),
        .rst_n      (fabric_rst_n),
        .hsel       (ahb_hsel),
        .haddr      (ahb_haddr),
        .htrans     (ahb_htrans),
        .hwrite     (ahb_hwrite),
        .hsize      (ahb_hsize),
        .hwdata     (ahb_hwdata),
        .hready     (ahb_hready),
        .hrdata     (ahb_hrdata),
        .hreadyout  (ahb_hreadyout),
        .hresp      (ahb_hresp),
        .request    (register_request),
        .address    (register_address),
        .write      (register_write),
        .write_data (register_write_data),
        .acknowledge(register_acknowledge),
        .read_data  (register_read_data),
        .core_ready (core_ready)
    );

    ecn_regs u_regs (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .request      (register_request),
        .address      (register_address),
        .write        (register_write),
        .write_data   (register_write_data),
        .acknowledge  (register_acknowledge),
        .read_data    (register_read_data),
        .core_ready   (core_ready),
        .ring_status  (ring_status),
        .port_up      (port_up),
        .irq_event    (irq_event),
        .free_cells   (free_cells),
        .free_descs   (free_descs),
        .rx_drop      (rx_drop),
        .tx_sent      (tx_sent),
        .mgmt_valid   (mgmt_valid),
        .mgmt_op      (mgmt_op),
        .mgmt_bank    (mgmt_bank),
        .mgmt_target  (mgmt_target),
        .mgmt_index   (mgmt_index),
        .mgmt_wdata   (mgmt_wdata),
        .mgmt_rvalid  (mgmt_rvalid),
        .mgmt_rdata   (mgmt_rdata),
        .manager      (manager),
        .station      (station),
        .ring_interval(ring_interval),
        .ring_timeout (ring_timeout),
        .age_period   (age_period),
        .queue_limit  (queue_limit),
        .flush_order  (flush_order),
        .irq          (irq)
    );

    // SCAN
    // The top's own chains on scan_in[19:16] are stitched by the flow, which
    // also drives their outputs.
    assign scan_out[19:16] = 4'b0000;

endmodule
