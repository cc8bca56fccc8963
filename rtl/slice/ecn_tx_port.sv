// Transmit port that reads dispatched frames from the frame buffer and sends them as beats.
module ecn_tx_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        init_done,       // table init of the slice has ended
    input  logic        port_index,      // local port, also the port byte of a test frame
    input  logic [47:0] station,
    input  logic        ring_send,

    // QUEUE MANAGER
    input  logic        qrsp_valid,
    input  logic [1:0]  qrsp_op,
    input  logic        qrsp_port,
    input  logic [8:0]  qrsp_cell,
    input  logic [10:0] qrsp_length,
    input  logic        qrsp_skip,
    input  logic        cancel,
    output logic        q_valid,
    input  logic        q_ready,
    output logic [2:0]  q_op,
    output logic [8:0]  q_cell,

    // FRAME BUFFER READS
    output logic        req_valid,
    input  logic        req_ready,
    output logic [1:0]  req_bank,
    output logic [1:0]  req_target,
    output logic [8:0]  req_addr,
    output logic [1:0]  req_slot,
    input  logic        rsp_valid,
    input  logic [63:0] rsp_data,
    input  logic [1:0]  rsp_slot,

    // STREAM
    output logic        tx_valid,
    output logic [31:0] tx_data,
    output logic [3:0]  tx_keep,
    output logic        tx_last,
    output logic        tx_user,
    input  logic        tx_credit,
    input  logic        tx_left,         // a beat left the port's last station
    output logic        tx_discard,
    input  logic        tx_whole         // the discard found the last beat offered to the MAC
);

    // Four words cover about 30 cycles of read latency at the 1 Gb/s beat rate.
    localparam int DEPTH = 4;
    localparam int PW    = $clog2(DEPTH);

    localparam logic [2:0] OP_NEXT = 3'd1;
    localparam logic [2:0] OP_DONE = 3'd4;
    localparam logic [2:0] OP_CUT  = 3'd5;
    localparam logic [2:0] OP_WHOLE = 3'd6;
    localparam logic [2:0] OP_LEFT  = 3'd7;
    localparam logic [1:0] RSP_NEXT     = 2'd1;
    localparam logic [1:0] RSP_DISPATCH = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        DATA,
        SENT,
        JUDGE,
        SKIP,
        DONE,
        DRAIN
    } state_t;

    state_t state;

    // DISPATCH HOLD
    logic        held_valid;
    logic [8:0]  held_cell;
    logic [10:0] held_length;
    logic        held_skip;
    logic        abort_owed;
    logic        test_pending;
    logic        test_active;
    logic [3:0]  test_index;
    logic [15:0] test_sequence;
    logic        dispatch_in;
    logic        next_in;

    assign dispatch_in = qrsp_valid && (qrsp_op == RSP_DISPATCH) && (qrsp_port == port_index);
    assign next_in     = qrsp_valid && (qrsp_op == RSP_NEXT) && (qrsp_port == port_index);

    // FRAME STATE
    logic [1:0]  length_tail;
    logic [7:0]  words_total;
    logic [8:0]  beats_total;
    logic [5:0]  cells_total;
    logic [7:0]  read_word;
    logic [8:0]  beat_index;
    logic [5:0]  cell_number;
    logic        cell_ready;
    logic [8:0]  cur_cell;
    logic [8:0]  next_cell;
    logic        next_valid;
    logic        next_pending;
    logic [PW:0] outstanding;       // reads sent and not yet returned
    logic [3:0]  credits;
    logic [4:0]  line_beats;        // beats loaded and not yet out of the last station
    logic [1:0]  judge_count;
    logic        whole_owed;        // a frame let go whole has not had its left taken
    logic [8:0]  whole_cell;        // its last cell

    // WORD BUFFER
    // Reads return in any order across banks, so each word is placed in the
    // slot named with its request and beats leave in slot order.
    logic             gated_clk;
    logic [63:0]      word_buffer [DEPTH];
    logic [DEPTH-1:0] word_filled;
    logic [PW-1:0]    issue_slot;
    logic [PW-1:0]    read_ptr;
    logic [PW:0]      word_count;    // slots taken by reads not yet sent
    logic             frame_active;

    ecn_clock_gate u_gate (
        .clk        (clk),
        .enable     ((state != IDLE) || test_active || abort_owed),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    assign frame_active = (state == DATA);

    // READ ISSUE
    logic read_space;
    logic read_issue;
    logic [7:0] read_word_next;

    assign read_space     = (word_count != (PW + 1)'(DEPTH));
    assign req_valid      = frame_active && (read_word != words_total) && cell_ready && read_space;
    assign req_bank       = read_word[1:0];
    assign req_target     = {1'b0, read_word[2]};
    assign req_addr       = cur_cell;
    assign req_slot       = issue_slot;
    assign read_issue     = req_valid && req_ready;
    assign read_word_next = read_word + 8'd1;

    // BEAT SELECTION
    // Data beats only leave a line that holds nothing else, and nothing else
    // enters it until the frame's last beat has left, so that a cancel can
    // empty the line up to the abort beat.
    logic        line_held;
    logic        abort_send;
    logic        test_start;
    logic        word_take;
    logic        beat_load;
    logic [31:0] beat_data;
    logic [3:0]  beat_keep;
    logic        beat_last;
    logic        beat_user;
    logic        frame_last;
    logic        test_last;
    logic [63:0] head_word;

    assign line_held  = (state == DATA) || (state == SENT) || (state == JUDGE);
    assign abort_send = abort_owed && !line_held && !whole_owed && !test_active && init_done && (credits != 4'd0);
    assign test_start = test_pending && !abort_owed && !line_held && !test_active;
    assign head_word  = word_buffer[read_ptr];
    assign frame_last = (beat_index == (beats_total - 9'd1));
    assign test_last  = (test_index == 4'd15);
    assign word_take  = frame_active && word_filled[read_ptr] && (credits != 4'd0);

    always_comb begin
        beat_load = 1'b0;
        beat_data = '0;
        beat_keep = 4'b1111;
        beat_last = 1'b0;
        beat_user = 1'b0;
        if (frame_active) begin
            beat_load = word_take;
            beat_data = beat_index[0] ? head_word[63:32] : head_word[31:0];
            beat_last = frame_last;
            if (frame_last) begin
                case (length_tail)
                    2'd1:    beat_keep = 4'b0001;
                    2'd2:    beat_keep = 4'b0011;
                    2'd3:    beat_keep = 4'b0111;
                    default: beat_keep = 4'b1111;
                endcase
            end
        end else if (test_active) begin
            beat_load = (credits != 4'd0);
            beat_last = test_last;
            case (test_index)
                4'd0:    beat_data = 32'h004E_1501;
                4'd1:    beat_data = {station[39:32], station[47:40], 8'h01, 8'h00};
                4'd2:    beat_data = {station[7:0], station[15:8], station[23:16], station[31:24]};
                4'd3:    beat_data = {test_sequence[7:0], test_sequence[15:8], 8'hE3, 8'h88};
                4'd4:    beat_data = {31'b0, port_index};
                default: beat_data = '0;
            endcase
        end else if (abort_send) begin
            beat_load = 1'b1;
            beat_keep = 4'b0001;
            beat_last = 1'b1;
            beat_user = 1'b1;
        end
    end

    // WORD BUFFER STORAGE
    logic word_push;
    logic word_pop;

    assign word_push = rsp_valid && frame_active;
    assign word_pop  = word_take && (beat_index[0] || frame_last);

    always_ff @(posedge gated_clk) begin
        if (word_push) begin
            word_buffer[rsp_slot] <= rsp_data;
        end
    end

    // STREAM OUTPUT REGISTER
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data <= '0;
            tx_keep <= '0;
            tx_last <= 1'b0;
            tx_user <= 1'b0;
        end else if (beat_load) begin
            tx_data <= beat_data;
            tx_keep <= beat_keep;
            tx_last <= beat_last;
            tx_user <= beat_user;
        end
    end

    // CONTROL
    // A cancel cuts a frame whose last beat is not yet in the line. Once it
    // is, the last station answers the discard and the frame is either cut
    // or let go whole. A frame let go whole is answered at once with op
    // whole, so that the skips behind it go on while the MAC holds its last
    // beat, and op left follows when the MAC takes that beat. A frame in
    // DONE has left and keeps its done. Each cancel is answered with a done,
    // a cut or a whole.
    logic dispatch_cancel;
    logic frame_cancel;
    logic sent_done;
    logic sent_cancel;
    logic left_send;
    logic data_start;

    assign dispatch_cancel = cancel && held_valid;
    assign frame_cancel    = cancel && ((state == DATA) || (state == SKIP));
    assign sent_done       = (state == SENT) && (line_beats == '0) && !q_valid;
    assign sent_cancel     = cancel && (state == SENT) && !sent_done;
    assign left_send       = (state == IDLE) && whole_owed && (line_beats == '0) && !q_valid && !cancel;

    // A skip moves no beat, so it never waits for the MAC. Nothing starts
    // while a left waits in the request register, which the start would
    // overwrite. A frame let go whole leaves the abort beat owed, and that
    // beat waits for the left, so no frame with beats starts before it.
    assign data_start = held_valid && !dispatch_cancel && !left_send && !q_valid
                      && (held_skip || (!abort_owed && !test_pending && !test_active && (line_beats == '0)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid   <= 1'b0;
            tx_discard <= 1'b0;
            credits    <= 4'd8;
            line_beats <= '0;
        end else begin
            tx_valid   <= beat_load;
            tx_discard <= (frame_cancel && line_held) || sent_cancel;
            credits    <= credits - {3'b0, beat_load} + {3'b0, tx_credit};
            line_beats <= line_beats + 5'(beat_load) - 5'(tx_left);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            held_valid    <= 1'b0;
            held_cell     <= '0;
            held_length   <= '0;
            held_skip     <= 1'b0;
            // The first beat after reset is an abort beat, which ends any
            // frame that the reset cut at the MAC.
            abort_owed    <= 1'b1;
            test_pending  <= 1'b0;
            test_active   <= 1'b0;
            test_index    <= '0;
            test_sequence <= '0;
            length_tail   <= '0;
            words_total   <= '0;
            beats_total   <= '0;
            cells_total   <= '0;
            read_word     <= '0;
            beat_index    <= '0;
            cell_number   <= '0;
            cell_ready    <= 1'b0;
            cur_cell      <= '0;
            next_cell     <= '0;
            next_valid    <= 1'b0;
            next_pending  <= 1'b0;
            outstanding   <= '0;
            word_filled   <= '0;
            issue_slot    <= '0;
            read_ptr      <= '0;
            word_count    <= '0;
            q_valid       <= 1'b0;
            q_op          <= '0;
            q_cell        <= '0;
            judge_count   <= '0;
            whole_owed    <= 1'b0;
            whole_cell    <= '0;
        end else begin
            // dispatch hold
            if (dispatch_in) begin
                held_valid  <= 1'b1;
                held_cell   <= qrsp_cell;
                held_length <= qrsp_length;
                held_skip   <= qrsp_skip;
            end else if (dispatch_cancel) begin
                held_valid <= 1'b0;
            end

            // abort beat and test frames
            if (dispatch_cancel || frame_cancel || sent_cancel) begin
                abort_owed <= 1'b1;
            end else if (abort_send) begin
                abort_owed <= 1'b0;
            end

            if (ring_send) begin
                test_pending <= 1'b1;
            end else if (test_start) begin
                test_pending <= 1'b0;
            end

            if (test_start) begin
                test_active <= 1'b1;
                test_index  <= '0;
            end else if (test_active && beat_load) begin
                test_index <= test_index + 4'd1;
                if (test_last) begin
                    test_active   <= 1'b0;
                    test_sequence <= test_sequence + 16'd1;
                end
            end

            // queue manager channel
            // A cut can overwrite a left that has not been taken, so the left
            // is owed until it is.
            if (q_valid && q_ready) begin
                q_valid <= 1'b0;
                if (q_op == OP_NEXT) begin
                    next_pending <= 1'b1;
                end
                if (q_op == OP_LEFT) begin
                    whole_owed <= 1'b0;
                end
            end
            if (next_in) begin
                next_pending <= 1'b0;
                next_valid   <= (state == DATA) || (state == SKIP);
                next_cell    <= qrsp_cell;
            end

            // reads and word buffer
            outstanding <= outstanding + (PW + 1)'(read_issue) - (PW + 1)'(rsp_valid);
            if (read_issue) begin
                read_word <= read_word_next;
                if ((read_word_next[2:0] == 3'd0) && (read_word_next != words_total)) begin
                    cell_ready <= 1'b0;
                end
            end
            if (read_issue) begin
                issue_slot <= issue_slot + PW'(1);
            end
            if (word_push) begin
                word_filled[rsp_slot] <= 1'b1;
            end
            if (word_pop) begin
                word_filled[read_ptr] <= 1'b0;
                read_ptr              <= read_ptr + PW'(1);
            end
            word_count <= word_count + (PW + 1)'(read_issue) - (PW + 1)'(word_pop);
            if (frame_active && beat_load) begin
                beat_index <= beat_index + 9'd1;
            end

            // next cell, one cell ahead
            if (((state == DATA) || (state == SKIP)) && !cell_ready && next_valid) begin
                cur_cell    <= next_cell;
                next_valid  <= 1'b0;
                cell_number <= cell_number + 6'd1;
                if ((cell_number + 6'd2) != cells_total) begin
                    q_valid <= 1'b1;
                    q_op    <= OP_NEXT;
                    q_cell  <= next_cell;
                end
                if (state == DATA) begin
                    cell_ready <= 1'b1;
                end
            end

            case (state)
                IDLE: begin
                    beat_index <= '0;
                    if (left_send) begin
                        q_valid    <= 1'b1;
                        q_op       <= OP_LEFT;
                        q_cell     <= whole_cell;
                    end
                    if (data_start) begin
                        held_valid  <= 1'b0;
                        length_tail <= held_length[1:0];
                        words_total <= 8'((12'(held_length) + 12'd7) >> 3);
                        beats_total <= 9'((12'(held_length) + 12'd3) >> 2);
                        cells_total <= 6'((12'(held_length) + 12'd63) >> 6);
                        read_word   <= '0;
                        cell_number <= '0;
                        cur_cell    <= held_cell;
                        next_valid  <= 1'b0;
                        word_filled <= '0;
                        issue_slot  <= '0;
                        read_ptr    <= '0;
                        word_count  <= '0;
                        cell_ready  <= !held_skip;
                        if (held_length > 11'd64) begin
                            q_valid <= 1'b1;
                            q_op    <= OP_NEXT;
                            q_cell  <= held_cell;
                            if (held_skip) begin
                                state <= SKIP;
                            end else begin
                                state <= DATA;
                            end
                        end else if (held_skip) begin
                            q_valid <= 1'b1;
                            q_op    <= OP_DONE;
                            q_cell  <= held_cell;
                            state   <= DONE;
                        end else begin
                            state <= DATA;
                        end
                    end
                end
                DATA: begin
                    if (beat_load && frame_last) begin
                        state <= SENT;
                    end
                end
                // The frame is done once the MAC has taken its last beat.
                SENT: begin
                    if (sent_done) begin
                        state   <= DONE;
                        q_valid <= 1'b1;
                        q_op    <= OP_DONE;
                        q_cell  <= cur_cell;
                    end
                end
                SKIP: begin
                    if (!cell_ready && next_valid && ((cell_number + 6'd2) == cells_total)) begin
                        state   <= DONE;
                        q_valid <= 1'b1;
                        q_op    <= OP_DONE;
                        q_cell  <= next_cell;
                    end
                end
                // The last station's answer arrives by the fourth cycle here,
                // on the ring ports through their relay.
                JUDGE: begin
                    judge_count <= judge_count + 2'd1;
                    if (tx_whole) begin
                        state      <= DONE;
                        whole_owed <= 1'b1;
                        whole_cell <= cur_cell;
                        q_valid    <= 1'b1;
                        q_op       <= OP_WHOLE;
                        q_cell     <= cur_cell;
                    end else if (judge_count == 2'd3) begin
                        state   <= DRAIN;
                        q_valid <= 1'b1;
                        q_op    <= OP_CUT;
                        q_cell  <= cur_cell;
                    end
                end
                DONE: begin
                    if (q_valid && q_ready) begin
                        state <= IDLE;
                    end
                end
                DRAIN: begin
                    if ((outstanding == '0) && !next_pending && !q_valid) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // A cancel drops requests that have not been taken, and the line
            // drops every beat of the frame up to the abort beat. Reads
            // already sent drain in DRAIN.
            if (frame_cancel) begin
                state      <= DRAIN;
                next_valid <= 1'b0;
                cell_ready <= 1'b0;
            end
            if (frame_cancel || dispatch_cancel) begin
                q_valid <= 1'b1;
                q_op    <= OP_CUT;
                q_cell  <= cur_cell;
            end
            if (sent_cancel) begin
                state       <= JUDGE;
                judge_count <= '0;
            end
        end
    end

endmodule
