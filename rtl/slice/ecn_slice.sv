// Slice partition with two ports, their ingress and transmit engines and one bank of the buffer and table.
module ecn_slice (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        scan_en,
    // Scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,
    input  logic [1:0]  slice_id,

    // RECEIVE STREAMS
    input  logic        rx0_valid,
    input  logic [31:0] rx0_data,
    input  logic [3:0]  rx0_keep,
    input  logic        rx0_last,
    input  logic        rx0_user,
    output logic        rx0_credit,
    input  logic        rx1_valid,
    input  logic [31:0] rx1_data,
    input  logic [3:0]  rx1_keep,
    input  logic        rx1_last,
    input  logic        rx1_user,
    output logic        rx1_credit,

    // TRANSMIT STREAMS
    output logic        tx0_valid,
    output logic [31:0] tx0_data,
    output logic [3:0]  tx0_keep,
    output logic        tx0_last,
    output logic        tx0_user,
    input  logic        tx0_credit,
    input  logic        tx0_left,
    output logic        tx0_discard,
    input  logic        tx0_whole,
    output logic        tx1_valid,
    output logic [31:0] tx1_data,
    output logic [3:0]  tx1_keep,
    output logic        tx1_last,
    output logic        tx1_user,
    input  logic        tx1_credit,
    input  logic        tx1_left,
    output logic        tx1_discard,
    input  logic        tx1_whole,

    // CROSSBAR REQUESTER PORT
    output logic        xreq_valid,
    output logic [1:0]  xreq_bank,
    output logic [1:0]  xreq_target,
    output logic [8:0]  xreq_addr,
    output logic        xreq_write,
    output logic [63:0] xreq_wdata,
    output logic [4:0]  xreq_tag,
    input  logic        xreq_credit,
    input  logic        xret_valid,
    input  logic [4:0]  xret_tag,
    input  logic [63:0] xret_data,

    // CROSSBAR BANK PORT
    input  logic        breq_valid,
    input  logic [1:0]  breq_src,
    input  logic [1:0]  breq_target,
    input  logic [8:0]  breq_addr,
    input  logic        breq_write,
    input  logic [63:0] breq_wdata,
    input  logic [4:0]  breq_tag,
    output logic        breq_credit,
    output logic        bret_valid,
    output logic [1:0]  bret_dst,
    output logic [4:0]  bret_tag,
    output logic [63:0] bret_data,
    input  logic        bret_credit,

    // QUEUE MANAGER
    output logic        qreq_valid,
    output logic [2:0]  qreq_op,
    output logic        qreq_port,
    output logic [8:0]  qreq_cell,
    output logic [8:0]  qreq_cell2,
    output logic [10:0] qreq_length,
    output logic [7:0]  qreq_mask,
    output logic [2:0]  qreq_pcp,
    input  logic        qreq_credit,
    input  logic        qrsp_valid,
    input  logic [1:0]  qrsp_op,
    input  logic        qrsp_port,
    input  logic        qrsp_ok,
    input  logic [8:0]  qrsp_cell,
    input  logic [10:0] qrsp_length,
    input  logic        qrsp_skip,
    input  logic [1:0]  qrsp_cancel,

    // PORT STATE AND RING
    input  logic [7:0]  port_up,
    input  logic [7:0]  port_blocked,
    input  logic [47:0] station,
    input  logic        manager,
    input  logic [1:0]  ring_send,
    output logic [1:0]  ring_seen,
    input  logic        age_tick,
    input  logic        flush_req,
    output logic        flush_done,
    output logic        init_done,

    // MANAGEMENT
    input  logic        mgmt_valid,
    input  logic [1:0]  mgmt_op,
    input  logic [1:0]  mgmt_bank,
    input  logic [1:0]  mgmt_target,
    input  logic [8:0]  mgmt_index,
    input  logic [63:0] mgmt_wdata,
    output logic        mgmt_rvalid,
    output logic [63:0] mgmt_rdata,

    // PORT COUNTERS
    output logic        rx0_drop,
    output logic        rx1_drop
);

    logic clk;

    assign clk      = clk_core;
    assign scan_out = '0;

    // INPUT REGISTERS
    logic        rx0_valid_q;
    logic [31:0] rx0_data_q;
    logic [3:0]  rx0_keep_q;
    logic        rx0_last_q;
    logic        rx0_user_q;
    logic        rx1_valid_q;
    logic [31:0] rx1_data_q;
    logic [3:0]  rx1_keep_q;
    logic        rx1_last_q;
    logic        rx1_user_q;
    logic [1:0]  tx_credit_q;
    logic [1:0]  tx_left_q;
    logic [1:0]  tx_whole_q;
    logic        xreq_credit_q;
    logic        bret_credit_q;
    logic        qreq_credit_q;
    logic        qrsp_valid_q;
    logic [1:0]  qrsp_op_q;
    logic        qrsp_port_q;
    logic        qrsp_ok_q;
    logic [8:0]  qrsp_cell_q;
    logic [10:0] qrsp_length_q;
    logic        qrsp_skip_q;
    logic [1:0]  qrsp_cancel_q;
    logic [1:0]  slice_id_q;
    logic [7:0]  port_up_q;
    logic [7:0]  port_blocked_q;
    logic [47:0] station_q;
    logic        manager_q;
    logic [1:0]  ring_send_q;
    logic        age_tick_q;
    logic        flush_req_q;
    logic        mgmt_valid_q;
    logic [1:0]  mgmt_op_q;
    logic [1:0]  mgmt_bank_q;
    logic [1:0]  mgmt_target_q;
    logic [8:0]  mgmt_index_q;
    logic [63:0] mgmt_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx0_valid_q    <= 1'b0;
            rx0_data_q     <= '0;
            rx0_keep_q     <= '0;
            rx0_last_q     <= 1'b0;
            rx0_user_q     <= 1'b0;
            rx1_valid_q    <= 1'b0;
            rx1_data_q     <= '0;
            rx1_keep_q     <= '0;
            rx1_last_q     <= 1'b0;
            rx1_user_q     <= 1'b0;
            tx_credit_q    <= '0;
            tx_left_q      <= '0;
            tx_whole_q     <= '0;
            xreq_credit_q  <= 1'b0;
            bret_credit_q  <= 1'b0;
            qreq_credit_q  <= 1'b0;
            qrsp_valid_q   <= 1'b0;
            qrsp_op_q      <= '0;
            qrsp_port_q    <= 1'b0;
            qrsp_ok_q      <= 1'b0;
            qrsp_cell_q    <= '0;
            qrsp_length_q  <= '0;
            qrsp_skip_q    <= 1'b0;
            qrsp_cancel_q  <= '0;
            slice_id_q     <= '0;
            port_up_q      <= '0;
            port_blocked_q <= '0;
            station_q      <= '0;
            manager_q      <= 1'b0;
            ring_send_q    <= '0;
            age_tick_q     <= 1'b0;
            flush_req_q    <= 1'b0;
        end else begin
            rx0_valid_q    <= rx0_valid;
            rx0_data_q     <= rx0_data;
            rx0_keep_q     <= rx0_keep;
            rx0_last_q     <= rx0_last;
            rx0_user_q     <= rx0_user;
            rx1_valid_q    <= rx1_valid;
            rx1_data_q     <= rx1_data;
            rx1_keep_q     <= rx1_keep;
            rx1_last_q     <= rx1_last;
            rx1_user_q     <= rx1_user;
            tx_credit_q    <= {tx1_credit, tx0_credit};
            tx_left_q      <= {tx1_left, tx0_left};
            tx_whole_q     <= {tx1_whole, tx0_whole};
            xreq_credit_q  <= xreq_credit;
            bret_credit_q  <= bret_credit;
            qreq_credit_q  <= qreq_credit;
            qrsp_valid_q   <= qrsp_valid;
            qrsp_op_q      <= qrsp_op;
            qrsp_port_q    <= qrsp_port;
            qrsp_ok_q      <= qrsp_ok;
            qrsp_cell_q    <= qrsp_cell;
            qrsp_length_q  <= qrsp_length;
            qrsp_skip_q    <= qrsp_skip;
            qrsp_cancel_q  <= qrsp_cancel;
            slice_id_q     <= slice_id;
            port_up_q      <= port_up;
            port_blocked_q <= port_blocked;
            station_q      <= station;
            manager_q      <= manager;
            ring_send_q    <= ring_send;
            age_tick_q     <= age_tick;
            flush_req_q    <= flush_req;
        end
    end

    // Management fields are held from the request until the next one, since
    // only one access is in progress at a time.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mgmt_valid_q  <= 1'b0;
            mgmt_op_q     <= '0;
            mgmt_bank_q   <= '0;
            mgmt_target_q <= '0;
            mgmt_index_q  <= '0;
            mgmt_wdata_q  <= '0;
        end else begin
            mgmt_valid_q <= mgmt_valid;
            if (mgmt_valid) begin
                mgmt_op_q     <= mgmt_op;
                mgmt_bank_q   <= mgmt_bank;
                mgmt_target_q <= mgmt_target;
                mgmt_index_q  <= mgmt_index;
                mgmt_wdata_q  <= mgmt_wdata;
            end
        end
    end

    // REQUESTERS
    // order wr0, wr1, lk, tx0, tx1
    logic [4:0]        req_valid;
    logic [4:0]        req_ready;
    logic [4:0][1:0]   req_bank;
    logic [4:0][1:0]   req_target;
    logic [4:0][8:0]   req_addr;
    logic [4:0]        req_write;
    logic [4:0][63:0]  req_wdata;
    logic [4:0][1:0]   req_slot;
    logic [4:0]        rsp_valid;
    logic [63:0]       rsp_data;
    logic [1:0]        rsp_slot;
    logic [63:0]       lookup_data;

    // INGRESS
    logic        ingress_rx0_credit;
    logic        ingress_rx1_credit;
    logic        ingress_q_valid;
    logic        ingress_q_ready;
    logic [2:0]  ingress_q_op;
    logic        ingress_q_port;
    logic [8:0]  ingress_q_cell;
    logic [8:0]  ingress_q_cell2;
    logic [10:0] ingress_q_length;
    logic [7:0]  ingress_q_mask;
    logic [2:0]  ingress_q_pcp;
    logic [1:0]  ingress_ring_seen;
    logic [1:0]  ingress_rx_drop;

    ecn_ingress u_ingress (
        .clk           (clk),
        .rst_n         (rst_n),
        .slice_id      (slice_id_q),
        .port_up       (port_up_q),
        .port_blocked  (port_blocked_q),
        .station       (station_q),
        .manager       (manager_q),
        .flush_req     (flush_req_q),
        .rx0_valid     (rx0_valid_q),
        .rx0_data      (rx0_data_q),
        .rx0_keep      (rx0_keep_q),
        .rx0_last      (rx0_last_q),
        .rx0_user      (rx0_user_q),
        .rx0_credit    (ingress_rx0_credit),
        .rx1_valid     (rx1_valid_q),
        .rx1_data      (rx1_data_q),
        .rx1_keep      (rx1_keep_q),
        .rx1_last      (rx1_last_q),
        .rx1_user      (rx1_user_q),
        .rx1_credit    (ingress_rx1_credit),
        .wr0_req_valid (req_valid[0]),
        .wr0_req_ready (req_ready[0]),
        .wr0_req_bank  (req_bank[0]),
        .wr0_req_target(req_target[0]),
        .wr0_req_addr  (req_addr[0]),
        .wr0_req_write (req_write[0]),
        .wr0_req_wdata (req_wdata[0]),
        .wr0_rsp_valid (rsp_valid[0]),
        .wr0_rsp_data  (rsp_data),
        .wr1_req_valid (req_valid[1]),
        .wr1_req_ready (req_ready[1]),
        .wr1_req_bank  (req_bank[1]),
        .wr1_req_target(req_target[1]),
        .wr1_req_addr  (req_addr[1]),
        .wr1_req_write (req_write[1]),
        .wr1_req_wdata (req_wdata[1]),
        .wr1_rsp_valid (rsp_valid[1]),
        .wr1_rsp_data  (rsp_data),
        .lk_req_valid  (req_valid[2]),
        .lk_req_ready  (req_ready[2]),
        .lk_req_bank   (req_bank[2]),
        .lk_req_target (req_target[2]),
        .lk_req_addr   (req_addr[2]),
        .lk_req_write  (req_write[2]),
        .lk_req_wdata  (req_wdata[2]),
        .lk_rsp_valid  (rsp_valid[2]),
        .lk_rsp_data   (lookup_data),
        .q_valid       (ingress_q_valid),
        .q_ready       (ingress_q_ready),
        .q_op          (ingress_q_op),
        .q_port        (ingress_q_port),
        .q_cell        (ingress_q_cell),
        .q_cell2       (ingress_q_cell2),
        .q_length      (ingress_q_length),
        .q_mask        (ingress_q_mask),
        .q_pcp         (ingress_q_pcp),
        .qr_valid      (qrsp_valid_q),
        .qr_op         (qrsp_op_q),
        .qr_port       (qrsp_port_q),
        .qr_ok         (qrsp_ok_q),
        .qr_cell       (qrsp_cell_q),
        .ring_seen     (ingress_ring_seen),
        .rx_drop       (ingress_rx_drop)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx0_credit <= 1'b0;
            rx1_credit <= 1'b0;
            ring_seen  <= '0;
            rx0_drop   <= 1'b0;
            rx1_drop   <= 1'b0;
        end else begin
            rx0_credit <= ingress_rx0_credit;
            rx1_credit <= ingress_rx1_credit;
            ring_seen  <= ingress_ring_seen;
            rx0_drop   <= ingress_rx_drop[0];
            rx1_drop   <= ingress_rx_drop[1];
        end
    end

    // TRANSMIT PORTS
    logic [1:0]       tx_q_valid;
    logic [1:0]       tx_q_ready;
    logic [1:0][2:0]  tx_q_op;
    logic [1:0][8:0]  tx_q_cell;

    ecn_tx_port u_tx0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .init_done  (init_done),
        .port_index (1'b0),
        .station    (station_q),
        .ring_send  (ring_send_q[0]),
        .qrsp_valid (qrsp_valid_q),
        .qrsp_op    (qrsp_op_q),
        .qrsp_port  (qrsp_port_q),
        .qrsp_cell  (qrsp_cell_q),
        .qrsp_length(qrsp_length_q),
        .qrsp_skip  (qrsp_skip_q),
        .cancel     (qrsp_cancel_q[0]),
        .q_valid    (tx_q_valid[0]),
        .q_ready    (tx_q_ready[0]),
        .q_op       (tx_q_op[0]),
        .q_cell     (tx_q_cell[0]),
        .req_valid  (req_valid[3]),
        .req_ready  (req_ready[3]),
        .req_bank   (req_bank[3]),
        .req_target (req_target[3]),
        .req_addr   (req_addr[3]),
        .req_slot   (req_slot[3]),
        .rsp_valid  (rsp_valid[3]),
        .rsp_data   (rsp_data),
        .rsp_slot   (rsp_slot),
        .tx_valid   (tx0_valid),
        .tx_data    (tx0_data),
        .tx_keep    (tx0_keep),
        .tx_last    (tx0_last),
        .tx_user    (tx0_user),
        .tx_credit  (tx_credit_q[0]),
        .tx_left    (tx_left_q[0]),
        .tx_discard (tx0_discard),
        .tx_whole   (tx_whole_q[0])
    );

    ecn_tx_port u_tx1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .init_done  (init_done),
        .port_index (1'b1),
        .station    (station_q),
        .ring_send  (ring_send_q[1]),
        .qrsp_valid (qrsp_valid_q),
        .qrsp_op    (qrsp_op_q),
        .qrsp_port  (qrsp_port_q),
        .qrsp_cell  (qrsp_cell_q),
        .qrsp_length(qrsp_length_q),
        .qrsp_skip  (qrsp_skip_q),
        .cancel     (qrsp_cancel_q[1]),
        .q_valid    (tx_q_valid[1]),
        .q_ready    (tx_q_ready[1]),
        .q_op       (tx_q_op[1]),
        .q_cell     (tx_q_cell[1]),
        .req_valid  (req_valid[4]),
        .req_ready  (req_ready[4]),
        .req_bank   (req_bank[4]),
        .req_target (req_target[4]),
        .req_addr   (req_addr[4]),
        .req_slot   (req_slot[4]),
        .rsp_valid  (rsp_valid[4]),
        .rsp_data   (rsp_data),
        .rsp_slot   (rsp_slot),
        .tx_valid   (tx1_valid),
        .tx_data    (tx1_data),
        .tx_keep    (tx1_keep),
        .tx_last    (tx1_last),
        .tx_user    (tx1_user),
        .tx_credit  (tx_credit_q[1]),
        .tx_left    (tx_left_q[1]),
        .tx_discard (tx1_discard),
        .tx_whole   (tx_whole_q[1])
    );

    assign req_write[3] = 1'b0;
    assign req_write[4] = 1'b0;
    assign req_wdata[3] = '0;
    assign req_wdata[4] = '0;
    assign req_slot[0]  = '0;
    assign req_slot[1]  = '0;
    assign req_slot[2]  = '0;

    // QUEUE MANAGER CHANNEL
    ecn_slice_queue_merge u_queue_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (ingress_q_valid),
        .in_ready   (ingress_q_ready),
        .in_op      (ingress_q_op),
        .in_port    (ingress_q_port),
        .in_cell    (ingress_q_cell),
        .in_cell2   (ingress_q_cell2),
        .in_length  (ingress_q_length),
        .in_mask    (ingress_q_mask),
        .in_pcp     (ingress_q_pcp),
        .tx_valid   (tx_q_valid),
        .tx_ready   (tx_q_ready),
        .tx_op      (tx_q_op),
        .tx_cell    (tx_q_cell),
        .qreq_valid (qreq_valid),
        .qreq_op    (qreq_op),
        .qreq_port  (qreq_port),
        .qreq_cell  (qreq_cell),
        .qreq_cell2 (qreq_cell2),
        .qreq_length(qreq_length),
        .qreq_mask  (qreq_mask),
        .qreq_pcp   (qreq_pcp),
        .qreq_credit(qreq_credit_q)
    );

    // CROSSBAR CLIENT
    logic       probe_done;
    logic [7:0] probe_count;

    ecn_xbar_client u_client (
        .clk         (clk),
        .rst_n       (rst_n),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_bank    (req_bank),
        .req_target  (req_target),
        .req_addr    (req_addr),
        .req_write   (req_write),
        .req_wdata   (req_wdata),
        .req_slot    (req_slot),
        .rsp_valid   (rsp_valid),
        .rsp_data    (rsp_data),
        .rsp_slot    (rsp_slot),
        .lookup_data (lookup_data),
        .probe_start (mgmt_valid_q && (mgmt_op_q == 2'd2)),
        .probe_bank  (mgmt_bank_q),
        .probe_target(mgmt_target_q),
        .probe_addr  (mgmt_index_q),
        .probe_done  (probe_done),
        .probe_count (probe_count),
        .xreq_valid  (xreq_valid),
        .xreq_bank   (xreq_bank),
        .xreq_target (xreq_target),
        .xreq_addr   (xreq_addr),
        .xreq_write  (xreq_write),
        .xreq_wdata  (xreq_wdata),
        .xreq_tag    (xreq_tag),
        .xreq_credit (xreq_credit_q),
        .xret_valid  (xret_valid),
        .xret_tag    (xret_tag),
        .xret_data   (xret_data)
    );

    // BANK
    logic        table_done;
    logic [63:0] table_rdata;

    ecn_bank u_bank (
        .clk        (clk),
        .rst_n      (rst_n),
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
        .bret_credit(bret_credit_q),
        .age_tick   (age_tick_q),
        .flush_req  (flush_req_q),
        .flush_done (flush_done),
        .init_done  (init_done),
        .mgmt_start (mgmt_valid_q && !mgmt_op_q[1]),
        .mgmt_write (mgmt_op_q[0]),
        .mgmt_index (mgmt_index_q),
        .mgmt_wdata (mgmt_wdata_q),
        .mgmt_done  (table_done),
        .mgmt_rdata (table_rdata)
    );

    // MANAGEMENT RESULT
    // Op 3 is not defined and is answered at once with zero, so that
    // software never waits on it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mgmt_rvalid <= 1'b0;
            mgmt_rdata  <= '0;
        end else begin
            mgmt_rvalid <= table_done || probe_done || (mgmt_valid_q && (mgmt_op_q == 2'd3));
            if (table_done) begin
                mgmt_rdata <= table_rdata;
            end else if (probe_done) begin
                mgmt_rdata <= {56'b0, probe_count};
            end else begin
                mgmt_rdata <= '0;
            end
        end
    end

endmodule
