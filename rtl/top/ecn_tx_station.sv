// Transmit stream station beside the MAC pins.
module ecn_tx_station #(
    parameter int BUFFER = 8         // beats held, output register included
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [3:0]  in_keep,
    input  logic        in_last,
    input  logic        in_user,
    input  logic        in_discard,     // drop beats up to the next abort beat
    output logic        in_credit,
    output logic        sent,           // the MAC took the last beat of a frame
    output logic        whole,          // a discard came after the frame's last beat was offered
    output logic [31:0] tdata,
    output logic [3:0]  tkeep,
    output logic        tlast,
    output logic        tuser,
    output logic        tvalid,
    input  logic        tready
);

    logic [37:0]                 head;
    logic                        empty;
    logic                        load;
    logic                        drop;
    logic                        discarding;
    logic                        taken;
    logic                        ended;
    logic                        end_load;

    // The output register is one of the BUFFER entries, and its beat returns
    // its credit when the MAC takes it.
    ecn_top_fifo #(
        .WIDTH(38),
        .DEPTH(BUFFER - 1)
    ) u_buffer (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .push     (in_valid),
        .push_data({in_data, in_keep, in_last, in_user}),
        .pop      (load || drop),
        .head     (head),
        .empty    (empty)
    );

    // DISCARD
    // After a cancel, beats that were not yet presented to the MAC are
    // dropped up to the abort beat, which is passed on. A beat is dropped
    // only in a cycle in which the MAC takes none, so that at most one
    // credit returns a cycle.
    assign taken = tvalid && tready;
    assign drop  = !empty && discarding && !head[0] && !taken;
    assign load  = !empty && !(discarding && !head[0]) && (!tvalid || tready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding <= 1'b0;
        end else if (in_discard) begin
            discarding <= 1'b1;
        end else if (load && head[0]) begin
            discarding <= 1'b0;
        end
    end

    // FRAME END
    // The port cancels a frame whose last beat is in the line only through
    // this answer: a last beat that was offered before the discard arrived
    // still leaves, so the frame is whole. The first beat of the next frame
    // enters only after the last beat has left.
    assign end_load = load && head[1] && !head[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended <= 1'b0;
            whole <= 1'b0;
        end else begin
            if (in_valid && !in_last) begin
                ended <= 1'b0;
            end else if (end_load) begin
                ended <= 1'b1;
            end
            whole <= in_discard && (ended || end_load);
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_credit <= 1'b0;
            sent      <= 1'b0;
            tvalid    <= 1'b0;
            tdata     <= '0;
            tkeep     <= '0;
            tlast     <= 1'b0;
            tuser     <= 1'b0;
        end else begin
            in_credit <= taken || drop;
            sent      <= taken && tlast && !tuser;
            tvalid    <= load || (tvalid && !tready);
            if (load) begin
                tdata <= head[37:6];
                tkeep <= head[5:2];
                tlast <= head[1];
                tuser <= head[0];
            end
        end
    end

endmodule
