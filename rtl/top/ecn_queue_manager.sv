// Queue manager with the cell and descriptor free lists, the egress priority queues and frame dispatch.
module ecn_queue_manager #(
    parameter int PRIORITIES = 4            // queues per egress port, 2 to 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       qreq_valid,
    input  logic [3:0][2:0]  qreq_op,
    input  logic [3:0]       qreq_port,
    input  logic [3:0][8:0]  qreq_cell,
    input  logic [3:0][8:0]  qreq_cell2,
    input  logic [3:0][10:0] qreq_length,
    input  logic [3:0][7:0]  qreq_mask,
    input  logic [3:0][2:0]  qreq_pcp,
    output logic [3:0]       qreq_credit,
    output logic [3:0]       qrsp_valid,
    output logic [3:0][1:0]  qrsp_op,
    output logic [3:0]       qrsp_port,
    output logic [3:0]       qrsp_ok,
    output logic [3:0][8:0]  qrsp_cell,
    output logic [3:0][10:0] qrsp_length,
    output logic [3:0]       qrsp_skip,
    output logic [3:0][1:0]  qrsp_cancel,
    input  logic [7:0]       port_up,
    input  logic [7:0]       port_blocked,
    input  logic             splice_valid,
    input  logic             splice_from,
    input  logic [8:0]       queue_limit,
    output logic             init_done,
    output logic [9:0]       free_cells,
    output logic [9:0]       free_descs
);

    localparam int QUEUE_BITS = (PRIORITIES > 4) ? 3 : ((PRIORITIES > 2) ? 2 : 1);
    localparam int ENTRY_BITS = 44;
    localparam int HAND_BITS = 26;
    localparam int WINDOW = 4;

    localparam logic [2:0] OP_ALLOC = 3'd0;
    localparam logic [2:0] OP_NEXT = 3'd1;
    localparam logic [2:0] OP_ENQUEUE = 3'd2;
    localparam logic [2:0] OP_DISCARD = 3'd3;
    localparam logic [2:0] OP_DONE = 3'd4;
    localparam logic [2:0] OP_CUT = 3'd5;
    localparam logic [2:0] OP_WHOLE = 3'd6;
    localparam logic [2:0] OP_LEFT = 3'd7;

    localparam logic [1:0] RSP_ALLOC = 2'd0;
    localparam logic [1:0] RSP_NEXT = 2'd1;
    localparam logic [1:0] RSP_DISPATCH = 2'd2;

    localparam logic [1:0] HAND_FREE = 2'd0;     // free a whole chain
    localparam logic [1:0] HAND_RELEASE = 2'd1;  // drop one reference of a flooded frame
    localparam logic [1:0] HAND_COUNT = 2'd2;    // set the reference count
    localparam logic [1:0] HAND_WALK = 2'd3;     // find the last cell, then free the chain

    typedef enum logic [3:0] {
        LINK_INIT,
        LINK_IDLE,
        LINK_ALLOC_READ,
        LINK_ALLOC_LINK,
        LINK_NEXT_READ,
        LINK_NEXT_ANSWER,
        LINK_FREE,
        LINK_COUNT_SET,
        LINK_COUNT_READ,
        LINK_COUNT_WAIT,
        LINK_COUNT_DROP,
        LINK_WALK_READ,
        LINK_WALK_NEXT
    } link_step_t;

    typedef enum logic [3:0] {
        DESC_INIT,
        DESC_IDLE,
        DESC_ENQUEUE_PREPARE,
        DESC_ENQUEUE_READ,
        DESC_ENQUEUE_WRITE,
        DESC_ENQUEUE_APPEND,
        DESC_DISPATCH,
        DESC_DONE,
        DESC_SPLICE,
        DESC_CANCEL,
        DESC_UNCANCEL,
        DESC_PARK,
        DESC_LEFT_READ,
        DESC_LEFT_WAIT,
        DESC_LEFT,
        DESC_NOP
    } desc_step_t;

    // number of 64-byte cells of a frame
    function automatic logic [5:0] cells_of(input logic [10:0] length);
        cells_of = {1'b0, length[10:6]} + {5'd0, |length[5:0]};
    endfunction

    // REQUEST BUFFERS
    logic [3:0]            buffer_valid;
    logic [ENTRY_BITS-1:0] buffer_data [4];
    logic [3:0]            buffer_marked;
    logic [3:0]            buffer_pop;
    logic [3:0]            fence_start;
    logic [2:0]            fence_window [4];

    for (genvar s = 0; s < 4; s++) begin : g_buffer
        ecn_qm_request_buffer #(
            .WIDTH(ENTRY_BITS)
        ) u_buffer (
            .clk         (clk),
            .rst_n       (rst_n),
            .in_valid    (qreq_valid[s]),
            .in_data     ({qreq_op[s], qreq_port[s], qreq_cell[s], qreq_cell2[s],
                           qreq_length[s], qreq_mask[s], qreq_pcp[s]}),
            .pop         (buffer_pop[s]),
            .mark_all    (fence_start[s]),
            .mark_arrival(fence_window[s] != 3'd0),
            .out_valid   (buffer_valid[s]),
            .out_data    (buffer_data[s]),
            .marked      (buffer_marked[s]),
            .credit      (qreq_credit[s])
        );
    end

    // MEMORIES
    logic        link_enable;
    logic        link_write;
    logic [8:0]  link_address;
    logic [15:0] link_wdata;
    logic [15:0] link_wmask;
    logic [15:0] link_rdata;
    logic        desc_enable;
    logic        desc_write;
    logic [8:0]  desc_address;
    logic [31:0] desc_wdata;
    logic [31:0] desc_wmask;
    logic [31:0] desc_rdata;

    ecn_sram_512x16 u_link (
        .clk   (clk),
        .enable(link_enable),
        .write (link_write),
        .addr  (link_address),
        .wdata (link_wdata),
        .wmask (link_wmask),
        .rdata (link_rdata)
    );

    ecn_sram_512x32 u_desc (
        .clk   (clk),
        .enable(desc_enable),
        .write (desc_write),
        .addr  (desc_address),
        .wdata (desc_wdata),
        .wmask (desc_wmask),
        .rdata (desc_rdata)
    );

    // HAND-OVER QUEUE
    logic                 hand_push;
    logic [1:0]           hand_kind;
    logic [8:0]           hand_head;
    logic [8:0]           hand_last;
    logic [5:0]           hand_cells;
    logic                 hand_pop;
    logic [HAND_BITS-1:0] hand_entry;
    logic                 hand_empty;
    logic                 hand_spare;

    ecn_qm_handover #(
        .WIDTH(HAND_BITS)
    ) u_handover (
        .clk      (clk),
        .rst_n    (rst_n),
        .push     (hand_push),
        .push_data({hand_kind, hand_head, hand_last, hand_cells}),
        .pop      (hand_pop),
        .head     (hand_entry),
        .empty    (hand_empty),
        .spare    (hand_spare)
    );

    // STATE
    link_step_t  link_step;
    desc_step_t  desc_step;
    logic [8:0]  init_index;
    logic [8:0]  free_head;
    logic [8:0]  free_tail;
    logic [8:0]  desc_free_head;
    logic [8:0]  desc_free_tail;

    logic [8:0]  queue_head  [8][PRIORITIES];
    logic [8:0]  queue_tail  [8][PRIORITIES];
    logic [9:0]  queue_count [8][PRIORITIES];   // a splice can gather all 512 descriptors in one queue

    logic [7:0]            sent_valid;      // a frame is dispatched on the port
    logic [7:0]            sent_unanswered; // its dispatch answer has not gone out yet
    logic [7:0]            sent_cancelled;
    logic [7:0]            sent_twin;       // twin mark of the dispatched copy
    logic [7:0]            sent_origin;     // origin mark of the dispatched copy
    logic [7:0]            sent_drained;    // the port was drained when the read data came
    logic [7:0]            sent_skip;
    logic [7:0]            answer_owed;     // a cancel went out and its done, cut or whole has not come
    logic [7:0]            parked_valid;    // a frame let go whole waits for the MAC, out of its queue
    logic [8:0]            parked_desc [8];
    logic [8:0]            left_cell;       // head cell, length and flood mark of the frame that left
    logic [10:0]           left_length;
    logic                  left_flood;

    // The SRAM's read data goes into registers unchanged, because it arrives
    // late in the cycle. A twin copy is skipped on the ring port that it was
    // not queued on, and every copy of a drained port is skipped.
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            sent_skip[p] = sent_drained[p] || (sent_twin[p] && (sent_origin[p] != (p == 1)));
        end
    end
    logic [7:0]            sent_flood;
    logic [QUEUE_BITS-1:0] sent_queue [8];
    logic [8:0]            sent_desc  [8];
    logic [8:0]            sent_next  [8];
    logic [8:0]            sent_cell  [8];
    logic [10:0]           sent_length [8];
    logic                  capture_valid;   // dispatch read data arrives this cycle
    logic [2:0]            capture_port;

    logic [7:0]  view_up;                   // port state as the engines see it
    logic [7:0]  view_blocked;
    logic        splice_pending;
    logic        splice_from_port1;

    // link engine operation
    logic [1:0]  link_slice;
    logic        link_local;
    logic [8:0]  link_head;
    logic [8:0]  link_last;
    logic [5:0]  link_cells;
    logic [8:0]  link_cell;
    logic [5:0]  link_left;
    logic [6:0]  link_count;

    // descriptor engine operation
    logic        op_local;
    logic [8:0]  op_cell;
    logic [10:0] op_length;
    logic [7:0]  op_mask;
    logic [2:0]  op_pcp;
    logic [1:0]  op_slice;
    logic [2:0]  op_port;

    logic [7:0]            temp_mask;
    logic                  temp_twin;
    logic                  temp_flood;
    logic [2:0]            temp_copies;
    logic [2:0]            temp_port;
    logic [8:0]            temp_desc;
    logic [QUEUE_BITS-1:0] temp_queue;
    logic [QUEUE_BITS-1:0] splice_queue;

    // PORT VIEW
    logic [7:0] usable;
    logic [7:0] drained;

    always_comb begin
        usable = view_up & ~view_blocked;
        drained = ~view_up;
        drained[0] = ~view_up[0] & ~usable[1];
        drained[1] = ~view_up[1] & ~usable[0];
    end

    // QUEUE SUMMARIES
    logic [PRIORITIES-1:0] occupied [8];
    logic [7:0]            nonempty;
    logic [3:0]            fenced;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            for (int q = 0; q < PRIORITIES; q++) begin
                occupied[p][q] = queue_count[p][q] != 10'd0;
            end
            nonempty[p] = |occupied[p];
        end
        for (int s = 0; s < 4; s++) begin
            fenced[s] = (fence_window[s] != 3'd0) || buffer_marked[s];
        end
    end

    // REQUEST ROUTING
    // Alloc, next and discard go to the link engine, everything else to the
    // descriptor engine. A request for the descriptor engine waits until the
    // hand-over queue can take the item of the operation ending now and its own.
    logic [3:0] link_candidate;
    logic [3:0] desc_candidate;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            link_candidate[s] = buffer_valid[s] && ((buffer_data[s][ENTRY_BITS-1 -: 3] == OP_ALLOC)
                                || (buffer_data[s][ENTRY_BITS-1 -: 3] == OP_NEXT)
                                || (buffer_data[s][ENTRY_BITS-1 -: 3] == OP_DISCARD));
            desc_candidate[s] = buffer_valid[s] && !link_candidate[s] && hand_spare;
        end
    end

    // LINK ENGINE PICK
    logic       link_end;
    logic       link_take_hand;
    logic       link_take_request;
    logic [3:0] link_grant;
    logic       link_any;
    logic [1:0] link_pick_slice;

    ecn_qm_arbiter #(
        .WIDTH(4)
    ) u_link_arbiter (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(link_candidate),
        .advance(link_take_request),
        .grant  (link_grant),
        .any    (link_any)
    );

    always_comb begin
        link_take_hand = link_end && !hand_empty;
        link_take_request = link_end && hand_empty && link_any;
        hand_pop = link_take_hand;
        link_pick_slice = '0;
        for (int s = 3; s >= 0; s--) begin
            if (link_grant[s]) begin
                link_pick_slice = 2'(s);
            end
        end
    end

    // DESCRIPTOR ENGINE PICK
    logic [7:0] last_frame;                  // the frame in flight is the only one of its port
    logic [7:0] port_idle;
    logic [7:0] dispatch_ready;
    logic [7:0] cancel_ready;
    logic [7:0] uncancel_ready;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            // A done frees its port for the pick in its own cycle, unless it
            // takes the last frame of the port.
            last_frame[p] = (queue_count[p][sent_queue[p]] == 10'd1);
            for (int q = 0; q < PRIORITIES; q++) begin
                if (occupied[p][q] && (sent_queue[p] != QUEUE_BITS'(q))) begin
                    last_frame[p] = 1'b0;
                end
            end
            port_idle[p] = !sent_valid[p]
                           || ((desc_step == DESC_DONE) && ({op_slice, op_local} == 3'(p)) && !last_frame[p]);
            dispatch_ready[p] = port_idle[p] && !fenced[p / 2] && !answer_owed[p] && (usable[p] || drained[p])
                                && nonempty[p];
            cancel_ready[p] = drained[p] && sent_valid[p] && !sent_skip[p] && !sent_cancelled[p];
            uncancel_ready[p] = sent_valid[p] && sent_cancelled[p] && !fenced[p / 2] && !answer_owed[p];
        end
    end

    logic       desc_end;
    logic       choose_splice;
    logic       choose_cancel;
    logic       choose_uncancel;
    logic       choose_dispatch;
    logic       choose_request;
    logic [7:0] dispatch_grant;
    logic       dispatch_any;
    logic [3:0] request_grant;
    logic       request_any;
    logic [2:0] cancel_port;
    logic [2:0] uncancel_port;
    logic [2:0] dispatch_port;
    logic [1:0] request_slice;

    ecn_qm_arbiter #(
        .WIDTH(8)
    ) u_dispatch_arbiter (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(dispatch_ready),
        .advance(choose_dispatch),
        .grant  (dispatch_grant),
        .any    (dispatch_any)
    );

    ecn_qm_arbiter #(
        .WIDTH(4)
    ) u_request_arbiter (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(desc_candidate),
        .advance(choose_request),
        .grant  (request_grant),
        .any    (request_any)
    );

    always_comb begin
        cancel_port = '0;
        uncancel_port = '0;
        dispatch_port = '0;
        request_slice = '0;
        for (int p = 7; p >= 0; p--) begin
            if (cancel_ready[p]) begin
                cancel_port = 3'(p);
            end
            if (uncancel_ready[p]) begin
                uncancel_port = 3'(p);
            end
            if (dispatch_grant[p]) begin
                dispatch_port = 3'(p);
            end
        end
        for (int s = 3; s >= 0; s--) begin
            if (request_grant[s]) begin
                request_slice = 2'(s);
            end
        end
    end

    // The candidate is built from this cycle's state and taken when the
    // current operation ends, so every operation checks its own condition again.
    always_comb begin
        choose_splice = desc_end && (splice_pending || splice_valid);
        choose_cancel = desc_end && !choose_splice && (|cancel_ready);
        choose_uncancel = desc_end && !choose_splice && !(|cancel_ready) && (|uncancel_ready);
        choose_dispatch = desc_end && !choose_splice && !(|cancel_ready) && !(|uncancel_ready) && dispatch_any;
        choose_request = desc_end && !choose_splice && !(|cancel_ready) && !(|uncancel_ready) && !dispatch_any
                         && request_any;
        for (int s = 0; s < 4; s++) begin
            buffer_pop[s] = (link_take_request && link_grant[s]) || (choose_request && request_grant[s]);
        end
    end

    // DESCRIPTOR ENGINE DECODE
    logic [2:0]            done_port;
    logic [QUEUE_BITS-1:0] enqueue_queue;
    logic [7:0]            substituted;
    logic [7:0]            eligible;
    logic [3:0]            planned;
    logic [2:0]            lowest_port;
    logic [7:0]            remaining;
    logic                  more_copies;
    logic [QUEUE_BITS-1:0] highest_queue;
    logic [2:0]            splice_port;
    logic [2:0]            splice_to;

    always_comb begin
        done_port = {op_slice, op_local};
        enqueue_queue = QUEUE_BITS'((6'(op_pcp) * 6'(PRIORITIES)) >> 3);

        // ring-port substitution, then the receive port leaves the mask
        substituted = op_mask;
        if (substituted[0] && !usable[0] && usable[1]) begin
            substituted[0] = 1'b0;
            substituted[1] = 1'b1;
        end
        if (substituted[1] && !usable[1] && usable[0]) begin
            substituted[1] = 1'b0;
            substituted[0] = 1'b1;
        end
        substituted[{op_slice, op_local}] = 1'b0;

        planned = '0;
        for (int p = 0; p < 8; p++) begin
            planned = planned + {3'd0, substituted[p]};
            eligible[p] = substituted[p] && usable[p] && (queue_count[p][enqueue_queue] < {1'b0, queue_limit});
        end

        lowest_port = '0;
        for (int p = 7; p >= 0; p--) begin
            if (temp_mask[p]) begin
                lowest_port = 3'(p);
            end
        end
        remaining = temp_mask;
        remaining[temp_port] = 1'b0;
        more_copies = (remaining != 8'd0) && (free_descs != 10'd0);

        highest_queue = '0;
        for (int q = 0; q < PRIORITIES; q++) begin
            if (occupied[op_port][q]) begin
                highest_queue = QUEUE_BITS'(q);
            end
        end

        splice_port = {2'd0, splice_from_port1};
        splice_to = {2'd0, !splice_from_port1};
    end

    // CELL FREE LIST PUSH
    logic       push;
    logic [8:0] push_last;

    always_comb begin
        push = 1'b0;
        push_last = link_last;
        case (link_step)
            LINK_FREE: begin
                push = 1'b1;
            end
            LINK_COUNT_DROP: begin
                push = link_count <= 7'd1;
            end
            LINK_WALK_READ: begin
                push = link_left == 6'd0;
                push_last = link_cell;
            end
            default: begin
            end
        endcase
    end

    // LINK MEMORY AND ANSWERS
    logic       link_respond;
    logic [1:0] link_respond_op;
    logic       link_respond_ok;
    logic [8:0] link_respond_cell;

    always_comb begin
        link_enable = 1'b0;
        link_write = 1'b0;
        link_address = free_tail;
        link_wdata = {7'd0, link_head};
        link_wmask = 16'hffff;
        link_respond = 1'b0;
        link_respond_op = RSP_ALLOC;
        link_respond_ok = 1'b1;
        link_respond_cell = free_head;
        link_end = 1'b1;

        if (push && (free_cells != 10'd0)) begin
            link_enable = 1'b1;
            link_write = 1'b1;
        end

        case (link_step)
            LINK_INIT: begin
                link_enable = 1'b1;
                link_write = 1'b1;
                link_address = init_index;
                link_wdata = {7'd0, init_index + 9'd1};
                link_end = 1'b0;
            end
            LINK_ALLOC_READ: begin
                link_respond = 1'b1;
                link_respond_ok = free_cells != 10'd0;
                if (free_cells != 10'd0) begin
                    link_enable = 1'b1;
                    link_address = free_head;
                    link_end = 1'b0;
                end
            end
            LINK_ALLOC_LINK: begin
                if (link_last[0]) begin
                    link_enable = 1'b1;
                    link_write = 1'b1;
                    link_address = link_head;
                    link_wdata = {7'd0, link_cell};
                end
            end
            LINK_NEXT_READ: begin
                link_enable = 1'b1;
                link_address = link_head;
                link_end = 1'b0;
            end
            LINK_NEXT_ANSWER: begin
                link_respond = 1'b1;
                link_respond_op = RSP_NEXT;
                link_respond_cell = link_rdata[8:0];
            end
            LINK_COUNT_SET: begin
                link_enable = 1'b1;
                link_write = 1'b1;
                link_address = link_head;
                link_wdata = {1'b0, link_cells, 9'd0};
                link_wmask = 16'hfe00;
            end
            LINK_COUNT_READ: begin
                link_enable = 1'b1;
                link_address = link_head;
                link_end = 1'b0;
            end
            LINK_COUNT_WAIT: begin
                link_end = 1'b0;
            end
            LINK_COUNT_DROP: begin
                if (link_count > 7'd1) begin
                    link_enable = 1'b1;
                    link_write = 1'b1;
                    link_address = link_head;
                    link_wdata = {link_count - 7'd1, 9'd0};
                    link_wmask = 16'hfe00;
                end
            end
            LINK_WALK_READ: begin
                if (link_left != 6'd0) begin
                    link_enable = 1'b1;
                    link_address = link_cell;
                    link_end = 1'b0;
                end
            end
            LINK_WALK_NEXT: begin
                link_end = 1'b0;
            end
            default: begin
            end
        endcase
    end

    // DESCRIPTOR MEMORY AND HAND-OVER
    logic splice_last;

    always_comb begin
        desc_enable = 1'b0;
        desc_write = 1'b0;
        desc_address = desc_free_tail;
        desc_wdata = {23'd0, sent_desc[done_port]};
        desc_wmask = 32'h000001ff;
        hand_push = 1'b0;
        hand_kind = HAND_FREE;
        hand_head = sent_cell[done_port];
        hand_last = op_cell;
        hand_cells = cells_of(sent_length[done_port]);
        splice_last = splice_queue == QUEUE_BITS'(PRIORITIES - 1);
        desc_end = 1'b1;

        case (desc_step)
            DESC_INIT: begin
                desc_enable = 1'b1;
                desc_write = 1'b1;
                desc_address = init_index;
                desc_wdata = {23'd0, init_index + 9'd1};
                desc_wmask = 32'hffffffff;
                desc_end = 1'b0;
            end
            DESC_ENQUEUE_PREPARE: begin
                // The free head is read before the copies are known, so the
                // descriptor of the first copy can be written next cycle.
                if (free_descs != 10'd0) begin
                    desc_enable = 1'b1;
                    desc_address = desc_free_head;
                end
                desc_end = 1'b0;
            end
            DESC_ENQUEUE_READ: begin
                desc_enable = 1'b1;
                desc_address = desc_free_head;
                desc_end = 1'b0;
            end
            DESC_ENQUEUE_WRITE: begin
                if ((temp_mask != 8'd0) && (free_descs != 10'd0)) begin
                    desc_enable = 1'b1;
                    desc_write = 1'b1;
                    desc_address = desc_free_head;
                    desc_wdata = {lowest_port == 3'd1, temp_twin, temp_flood, op_length, op_cell, 9'd0};
                    desc_wmask = 32'hffffffff;
                    desc_end = 1'b0;
                end else begin
                    // no copy made: the link engine finds the last cell and frees the chain
                    hand_push = 1'b1;
                    hand_kind = HAND_WALK;
                    hand_head = op_cell;
                    hand_cells = cells_of(op_length);
                end
            end
            DESC_ENQUEUE_APPEND: begin
                if (queue_count[temp_port][temp_queue] != 10'd0) begin
                    desc_enable = 1'b1;
                    desc_write = 1'b1;
                    desc_address = queue_tail[temp_port][temp_queue];
                    desc_wdata = {23'd0, temp_desc};
                end else if (more_copies) begin
                    desc_enable = 1'b1;
                    desc_address = desc_free_head;
                end
                if (more_copies) begin
                    desc_end = 1'b0;
                end else if (temp_flood) begin
                    hand_push = 1'b1;
                    hand_kind = HAND_COUNT;
                    hand_head = op_cell;
                    hand_cells = {3'd0, temp_copies + 3'd1};
                end
            end
            DESC_DISPATCH: begin
                if (dispatch_ready[op_port]) begin
                    desc_enable = 1'b1;
                    desc_address = queue_head[op_port][highest_queue];
                end
            end
            DESC_DONE: begin
                if (sent_valid[done_port]) begin
                    if (free_descs != 10'd0) begin
                        desc_enable = 1'b1;
                        desc_write = 1'b1;
                    end
                    hand_push = 1'b1;
                    hand_kind = sent_flood[done_port] ? HAND_RELEASE : HAND_FREE;
                end
            end
            DESC_LEFT_READ: begin
                desc_enable = 1'b1;
                desc_address = parked_desc[done_port];
                desc_end = 1'b0;
            end
            DESC_LEFT_WAIT: begin
                desc_end = 1'b0;
            end
            DESC_LEFT: begin
                if (parked_valid[done_port]) begin
                    if (free_descs != 10'd0) begin
                        desc_enable = 1'b1;
                        desc_write = 1'b1;
                        desc_wdata = {23'd0, parked_desc[done_port]};
                    end
                    hand_push = 1'b1;
                    hand_kind = left_flood ? HAND_RELEASE : HAND_FREE;
                    hand_head = left_cell;
                    hand_cells = cells_of(left_length);
                end
            end
            DESC_SPLICE: begin
                if ((queue_count[splice_port][splice_queue] != 10'd0)
                    && (queue_count[splice_to][splice_queue] != 10'd0)) begin
                    desc_enable = 1'b1;
                    desc_write = 1'b1;
                    desc_address = queue_tail[splice_to][splice_queue];
                    desc_wdata = {23'd0, queue_head[splice_port][splice_queue]};
                end
                desc_end = splice_last;
            end
            default: begin
            end
        endcase
    end

    // CANCEL AND FENCE
    // A dispatch whose answer has not gone out is taken back without a
    // cancel, since the slice never saw it and no done can cross. A done that
    // was already on its way when a cancel went out must be served before the
    // slice gets another dispatch, or it would end that one.
    logic [3:0] cancel_slice;
    logic [7:0] cancel_local;                // bit 2s+l: local port l of slice s
    logic [7:0] withdraw;

    always_comb begin
        cancel_slice = '0;
        cancel_local = '0;
        withdraw = '0;
        for (int p = 0; p < 8; p++) begin
            if ((desc_step == DESC_CANCEL) && cancel_ready[op_port] && (op_port == 3'(p))) begin
                if (sent_unanswered[p]) begin
                    withdraw[p] = 1'b1;
                end else begin
                    cancel_slice[p / 2] = 1'b1;
                    cancel_local[p] = 1'b1;
                end
            end
        end
        if ((desc_step == DESC_SPLICE) && (splice_queue == '0) && sent_valid[splice_port]
            && !sent_cancelled[splice_port]) begin
            if (sent_unanswered[splice_port]) begin
                withdraw[splice_port] = 1'b1;
            end else begin
                cancel_slice[0] = 1'b1;
                cancel_local[splice_port] = 1'b1;
            end
        end
        fence_start = cancel_slice;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qrsp_cancel <= '0;
        end else begin
            qrsp_cancel <= cancel_local;
        end
    end

    // RESPONSES
    // Link engine answers go out at once. A dispatch answer goes out with its
    // read data or later from the dispatched state, in a cycle in which its
    // slice has no other answer. It waits while a splice or cancel runs, so
    // that it never meets a cancel.
    logic       answer_hold;
    logic [7:0] answer_ready;
    logic [7:0] answer_send;
    logic [3:0] link_here;

    always_comb begin
        answer_hold = (desc_step == DESC_SPLICE) || (desc_step == DESC_CANCEL);
        for (int p = 0; p < 8; p++) begin
            answer_ready[p] = sent_unanswered[p] && !answer_hold && !(capture_valid && (capture_port == 3'(p)));
        end
        for (int s = 0; s < 4; s++) begin
            link_here[s] = link_respond && (link_slice == 2'(s));
            answer_send[2 * s] = answer_ready[2 * s] && !link_here[s];
            answer_send[2 * s + 1] = answer_ready[2 * s + 1] && !answer_ready[2 * s] && !link_here[s];
        end
    end

    for (genvar s = 0; s < 4; s++) begin : g_slice
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fence_window[s] <= '0;
            end else if (cancel_slice[s]) begin
                fence_window[s] <= 3'(WINDOW);
            end else if (fence_window[s] != 3'd0) begin
                fence_window[s] <= fence_window[s] - 3'd1;
            end
        end

        // The fields are loaded in every cycle and only mean something with
        // qrsp_valid, which saves a hold multiplexer on that path. A dispatch
        // is answered from the dispatched state, never straight from the
        // descriptor SRAM, whose read data arrives late in the cycle.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                qrsp_valid[s] <= 1'b0;
                qrsp_op[s] <= '0;
                qrsp_port[s] <= 1'b0;
                qrsp_ok[s] <= 1'b0;
                qrsp_cell[s] <= '0;
                qrsp_length[s] <= '0;
                qrsp_skip[s] <= 1'b0;
            end else begin
                qrsp_valid[s] <= link_here[s] || answer_send[2 * s] || answer_send[2 * s + 1];
                if (link_here[s]) begin
                    qrsp_op[s] <= link_respond_op;
                    qrsp_port[s] <= link_local;
                    qrsp_ok[s] <= link_respond_ok;
                    qrsp_cell[s] <= link_respond_cell;
                    qrsp_length[s] <= '0;
                    qrsp_skip[s] <= 1'b0;
                end else begin
                    qrsp_op[s] <= RSP_DISPATCH;
                    qrsp_port[s] <= !answer_send[2 * s];
                    qrsp_ok[s] <= 1'b1;
                    qrsp_cell[s] <= answer_send[2 * s] ? sent_cell[2 * s] : sent_cell[2 * s + 1];
                    qrsp_length[s] <= answer_send[2 * s] ? sent_length[2 * s] : sent_length[2 * s + 1];
                    qrsp_skip[s] <= answer_send[2 * s] ? sent_skip[2 * s] : sent_skip[2 * s + 1];
                end
            end
        end
    end

    // LINK ENGINE STEPS
    logic [ENTRY_BITS-1:0] link_entry;
    logic [1:0]            hand_entry_kind;

    always_comb begin
        link_entry = buffer_data[link_pick_slice];
        hand_entry_kind = hand_entry[HAND_BITS-1 -: 2];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_step <= LINK_INIT;
            link_slice <= '0;
            link_local <= 1'b0;
            link_head <= '0;
            link_last <= '0;
            link_cells <= '0;
        end else if (link_end) begin
            if (link_take_hand) begin
                {link_head, link_last, link_cells} <= hand_entry[HAND_BITS-3:0];
                case (hand_entry_kind)
                    HAND_FREE: link_step <= LINK_FREE;
                    HAND_RELEASE: link_step <= LINK_COUNT_READ;
                    HAND_COUNT: link_step <= LINK_COUNT_SET;
                    default: link_step <= LINK_WALK_READ;
                endcase
            end else if (link_take_request) begin
                link_slice <= link_pick_slice;
                link_local <= link_entry[ENTRY_BITS-4];
                link_head <= link_entry[ENTRY_BITS-5 -: 9];
                link_last <= link_entry[ENTRY_BITS-14 -: 9];
                link_cells <= cells_of(link_entry[ENTRY_BITS-23 -: 11]);
                case (link_entry[ENTRY_BITS-1 -: 3])
                    OP_ALLOC: link_step <= LINK_ALLOC_READ;
                    OP_NEXT: link_step <= LINK_NEXT_READ;
                    default: link_step <= LINK_FREE;
                endcase
            end else begin
                link_step <= LINK_IDLE;
            end
        end else begin
            case (link_step)
                LINK_INIT: begin
                    if (init_index == 9'd511) begin
                        link_step <= LINK_IDLE;
                    end
                end
                LINK_ALLOC_READ: link_step <= LINK_ALLOC_LINK;
                LINK_NEXT_READ: link_step <= LINK_NEXT_ANSWER;
                LINK_COUNT_READ: link_step <= LINK_COUNT_WAIT;
                LINK_COUNT_WAIT: link_step <= LINK_COUNT_DROP;
                LINK_WALK_READ: link_step <= LINK_WALK_NEXT;
                LINK_WALK_NEXT: link_step <= LINK_WALK_READ;
                default: begin
                end
            endcase
        end
    end

    // LINK ENGINE TEMPORARIES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_index <= '0;
            link_cell <= '0;
            link_left <= '0;
            link_count <= '0;
        end else begin
            case (link_step)
                LINK_INIT: begin
                    init_index <= init_index + 9'd1;
                end
                LINK_ALLOC_READ: begin
                    link_cell <= free_head;
                end
                LINK_COUNT_WAIT: begin
                    link_count <= link_rdata[15:9];
                end
                LINK_WALK_NEXT: begin
                    link_cell <= link_rdata[8:0];
                    link_left <= link_left - 6'd1;
                end
                default: begin
                end
            endcase
            if (link_take_hand) begin
                link_cell <= hand_entry[HAND_BITS-3 -: 9];
                link_left <= hand_entry[5:0] - 6'd1;
            end
        end
    end

    // CELL FREE LIST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done <= 1'b0;
            free_head <= '0;
            free_tail <= '0;
            free_cells <= '0;
        end else begin
            if ((link_step == LINK_INIT) && (init_index == 9'd511)) begin
                init_done <= 1'b1;
                free_head <= 9'd0;
                free_tail <= 9'd511;
                free_cells <= 10'd512;
            end
            if ((link_step == LINK_ALLOC_READ) && (free_cells != 10'd0)) begin
                free_cells <= free_cells - 10'd1;
            end
            if (link_step == LINK_ALLOC_LINK) begin
                free_head <= link_rdata[8:0];
            end
            if (push) begin
                if (free_cells == 10'd0) begin
                    free_head <= link_head;
                end
                free_tail <= push_last;
                free_cells <= free_cells + {4'd0, link_cells};
            end
        end
    end

    // DESCRIPTOR ENGINE STEPS
    logic [ENTRY_BITS-1:0] chosen_entry;

    always_comb begin
        chosen_entry = buffer_data[request_slice];
    end

    // CANCEL ANSWERS
    // A port answers each cancel once, with a done that crossed it, a cut or
    // a whole. The port gets no dispatch and its frame is not returned until
    // the answer is chosen. A whole parks the frame out of its queue, so the
    // copies behind it are dispatched as skips while the MAC holds its last
    // beat, and the port's left frees it.
    logic       answer_in;
    logic [2:0] answer_port;

    assign answer_in   = choose_request && ((chosen_entry[ENTRY_BITS-1 -: 3] == OP_DONE)
                                            || (chosen_entry[ENTRY_BITS-1 -: 3] == OP_CUT)
                                            || (chosen_entry[ENTRY_BITS-1 -: 3] == OP_WHOLE));
    assign answer_port = {request_slice, chosen_entry[ENTRY_BITS-4]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_owed <= '0;
        end else begin
            for (int p = 0; p < 8; p++) begin
                if (answer_in && (answer_port == 3'(p))) begin
                    answer_owed[p] <= 1'b0;
                end else if (cancel_local[p]) begin
                    answer_owed[p] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_step <= DESC_INIT;
            op_local <= '0;
            op_cell <= '0;
            op_length <= '0;
            op_mask <= '0;
            op_pcp <= '0;
            op_slice <= '0;
            op_port <= '0;
        end else if (desc_end) begin
            if (choose_splice) begin
                desc_step <= DESC_SPLICE;
            end else if (choose_cancel) begin
                desc_step <= DESC_CANCEL;
                op_port <= cancel_port;
            end else if (choose_uncancel) begin
                desc_step <= DESC_UNCANCEL;
                op_port <= uncancel_port;
            end else if (choose_dispatch) begin
                desc_step <= DESC_DISPATCH;
                op_port <= dispatch_port;
            end else if (choose_request) begin
                op_slice <= request_slice;
                op_local <= chosen_entry[ENTRY_BITS-4];
                op_cell <= chosen_entry[ENTRY_BITS-5 -: 9];
                {op_length, op_mask, op_pcp} <= chosen_entry[21:0];
                case (chosen_entry[ENTRY_BITS-1 -: 3])
                    OP_ENQUEUE: desc_step <= DESC_ENQUEUE_PREPARE;
                    OP_DONE: desc_step <= DESC_DONE;
                    OP_WHOLE: desc_step <= DESC_PARK;
                    OP_LEFT: desc_step <= DESC_LEFT_READ;
                    default: desc_step <= DESC_NOP;
                endcase
            end else begin
                desc_step <= DESC_IDLE;
            end
        end else begin
            case (desc_step)
                DESC_INIT: begin
                    if (init_index == 9'd511) begin
                        desc_step <= DESC_IDLE;
                    end
                end
                DESC_ENQUEUE_PREPARE: desc_step <= DESC_ENQUEUE_WRITE;
                DESC_ENQUEUE_READ: desc_step <= DESC_ENQUEUE_WRITE;
                DESC_ENQUEUE_WRITE: desc_step <= DESC_ENQUEUE_APPEND;
                DESC_ENQUEUE_APPEND: begin
                    if (queue_count[temp_port][temp_queue] != 10'd0) begin
                        desc_step <= DESC_ENQUEUE_READ;
                    end else begin
                        desc_step <= DESC_ENQUEUE_WRITE;
                    end
                end
                DESC_LEFT_READ: desc_step <= DESC_LEFT_WAIT;
                DESC_LEFT_WAIT: desc_step <= DESC_LEFT;
                default: begin
                end
            endcase
        end
    end

    // DESCRIPTOR ENGINE TEMPORARIES AND SPLICE COUNTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            temp_mask <= '0;
            temp_twin <= 1'b0;
            temp_flood <= 1'b0;
            temp_copies <= '0;
            temp_port <= '0;
            temp_desc <= '0;
            temp_queue <= '0;
            splice_queue <= '0;
        end else begin
            case (desc_step)
                DESC_ENQUEUE_PREPARE: begin
                    temp_mask <= eligible;
                    temp_twin <= eligible[0] && eligible[1] && (free_descs > 10'd1);
                    temp_flood <= planned > 4'd1;
                    temp_copies <= '0;
                    temp_queue <= enqueue_queue;
                end
                DESC_ENQUEUE_WRITE: begin
                    temp_port <= lowest_port;
                    temp_desc <= desc_free_head;
                end
                DESC_ENQUEUE_APPEND: begin
                    temp_mask <= remaining;
                    temp_copies <= temp_copies + 3'd1;
                end
                DESC_SPLICE: begin
                    splice_queue <= splice_last ? '0 : splice_queue + 1'b1;
                end
                default: begin
                end
            endcase
        end
    end

    // DESCRIPTOR FREE LIST
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_free_head <= '0;
            desc_free_tail <= '0;
            free_descs <= '0;
        end else begin
            if ((desc_step == DESC_INIT) && (init_index == 9'd511)) begin
                desc_free_head <= 9'd0;
                desc_free_tail <= 9'd511;
                free_descs <= 10'd512;
            end
            if ((desc_step == DESC_ENQUEUE_WRITE) && (temp_mask != 8'd0) && (free_descs != 10'd0)) begin
                desc_free_head <= desc_rdata[8:0];
                free_descs <= free_descs - 10'd1;
            end
            if ((desc_step == DESC_DONE) && sent_valid[done_port]) begin
                if (free_descs == 10'd0) begin
                    desc_free_head <= sent_desc[done_port];
                end
                desc_free_tail <= sent_desc[done_port];
                free_descs <= free_descs + 10'd1;
            end
            if ((desc_step == DESC_LEFT) && parked_valid[done_port]) begin
                if (free_descs == 10'd0) begin
                    desc_free_head <= parked_desc[done_port];
                end
                desc_free_tail <= parked_desc[done_port];
                free_descs <= free_descs + 10'd1;
            end
        end
    end

    // PORT VIEW AND SPLICE ORDER
    // The view lags the ring manager by one cycle. The new state comes with
    // splice_valid and the pick takes the splice first, so no enqueue is
    // prepared with the new state before the splice has moved the queues.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            view_up <= '0;
            view_blocked <= '0;
            splice_pending <= 1'b0;
            splice_from_port1 <= 1'b0;
        end else begin
            view_up <= port_up;
            view_blocked <= port_blocked;
            if (splice_valid) begin
                splice_pending <= 1'b1;
                splice_from_port1 <= splice_from;
            end else if ((desc_step == DESC_SPLICE) && (splice_queue == '0)) begin
                splice_pending <= 1'b0;
            end
        end
    end

    // QUEUES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int p = 0; p < 8; p++) begin
                for (int q = 0; q < PRIORITIES; q++) begin
                    queue_head[p][q] <= '0;
                    queue_tail[p][q] <= '0;
                    queue_count[p][q] <= '0;
                end
            end
        end else begin
            case (desc_step)
                DESC_ENQUEUE_APPEND: begin
                    if (queue_count[temp_port][temp_queue] == 10'd0) begin
                        queue_head[temp_port][temp_queue] <= temp_desc;
                    end
                    queue_tail[temp_port][temp_queue] <= temp_desc;
                    queue_count[temp_port][temp_queue] <= queue_count[temp_port][temp_queue] + 10'd1;
                end
                DESC_DONE, DESC_PARK: begin
                    if (sent_valid[done_port]) begin
                        queue_head[done_port][sent_queue[done_port]] <= sent_next[done_port];
                        queue_count[done_port][sent_queue[done_port]] <=
                            queue_count[done_port][sent_queue[done_port]] - 10'd1;
                    end
                end
                DESC_SPLICE: begin
                    if (queue_count[splice_port][splice_queue] != 10'd0) begin
                        if (queue_count[splice_to][splice_queue] == 10'd0) begin
                            queue_head[splice_to][splice_queue] <= queue_head[splice_port][splice_queue];
                        end
                        queue_tail[splice_to][splice_queue] <= queue_tail[splice_port][splice_queue];
                        queue_count[splice_to][splice_queue] <=
                            queue_count[splice_to][splice_queue] + queue_count[splice_port][splice_queue];
                        queue_count[splice_port][splice_queue] <= '0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // PARKED FRAMES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parked_valid <= '0;
            left_cell <= '0;
            left_length <= '0;
            left_flood <= 1'b0;
            for (int p = 0; p < 8; p++) begin
                parked_desc[p] <= '0;
            end
        end else begin
            if ((desc_step == DESC_PARK) && sent_valid[done_port]) begin
                parked_valid[done_port] <= 1'b1;
                parked_desc[done_port] <= sent_desc[done_port];
            end
            if ((desc_step == DESC_LEFT) && parked_valid[done_port]) begin
                parked_valid[done_port] <= 1'b0;
            end
            if (desc_step == DESC_LEFT_WAIT) begin
                left_cell <= desc_rdata[17:9];
                left_length <= desc_rdata[28:18];
                left_flood <= desc_rdata[29];
            end
        end
    end

    // DISPATCHED FRAMES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_valid <= '0;
            sent_unanswered <= '0;
            sent_cancelled <= '0;
            sent_twin <= '0;
            sent_origin <= '0;
            sent_drained <= '0;
            sent_flood <= '0;
            capture_valid <= 1'b0;
            capture_port <= '0;
            for (int p = 0; p < 8; p++) begin
                sent_queue[p] <= '0;
                sent_desc[p] <= '0;
                sent_next[p] <= '0;
                sent_cell[p] <= '0;
                sent_length[p] <= '0;
            end
        end else begin
            capture_valid <= (desc_step == DESC_DISPATCH) && dispatch_ready[op_port];
            capture_port <= op_port;
            sent_unanswered <= sent_unanswered & ~answer_send & ~withdraw;
            sent_valid <= sent_valid & ~withdraw;

            case (desc_step)
                DESC_DISPATCH: begin
                    if (dispatch_ready[op_port]) begin
                        sent_valid[op_port] <= 1'b1;
                        sent_unanswered[op_port] <= 1'b1;
                        sent_cancelled[op_port] <= 1'b0;
                        sent_twin[op_port] <= 1'b0;
                        sent_origin[op_port] <= 1'b0;
                        sent_drained[op_port] <= 1'b0;
                        sent_queue[op_port] <= highest_queue;
                        sent_desc[op_port] <= queue_head[op_port][highest_queue];
                    end
                end
                DESC_DONE, DESC_PARK: begin
                    sent_valid[done_port] <= 1'b0;
                end
                DESC_CANCEL: begin
                    if (cancel_ready[op_port] && !sent_unanswered[op_port]) begin
                        sent_cancelled[op_port] <= 1'b1;
                    end
                end
                DESC_UNCANCEL: begin
                    if (uncancel_ready[op_port]) begin
                        sent_valid[op_port] <= 1'b0;
                    end
                end
                DESC_SPLICE: begin
                    if (splice_queue == '0) begin
                        sent_valid[splice_port] <= 1'b0;
                        sent_unanswered[splice_port] <= 1'b0;
                    end
                end
                default: begin
                end
            endcase

            // read data of the dispatch in the cycle before
            if (capture_valid) begin
                sent_next[capture_port] <= desc_rdata[8:0];
                sent_cell[capture_port] <= desc_rdata[17:9];
                sent_length[capture_port] <= desc_rdata[28:18];
                sent_flood[capture_port] <= desc_rdata[29];
                sent_twin[capture_port] <= desc_rdata[30];
                sent_origin[capture_port] <= desc_rdata[31];
                sent_drained[capture_port] <= drained[capture_port];
            end

            // The frame in flight was the tail, so its next field was read
            // stale. These bypasses win over the read data of the same cycle.
            if ((desc_step == DESC_ENQUEUE_APPEND) && sent_valid[temp_port] && (sent_queue[temp_port] == temp_queue)
                && (queue_count[temp_port][temp_queue] == 10'd1)) begin
                sent_next[temp_port] <= temp_desc;
            end
            if ((desc_step == DESC_SPLICE) && (queue_count[splice_port][splice_queue] != 10'd0)
                && sent_valid[splice_to] && (sent_queue[splice_to] == splice_queue)
                && (queue_count[splice_to][splice_queue] == 10'd1)) begin
                sent_next[splice_to] <= queue_head[splice_port][splice_queue];
            end
        end
    end

endmodule
