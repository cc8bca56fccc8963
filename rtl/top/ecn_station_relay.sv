// Stream station between two credited hops.
module ecn_station_relay #(
    parameter int DEPTH   = 8,       // own buffer, equal to the credits of the sender
    parameter int CREDITS = 8        // depth of the next buffer downstream
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [3:0]  in_keep,
    input  logic        in_last,
    input  logic        in_user,
    input  logic        in_discard,
    output logic        in_credit,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic [3:0]  out_keep,
    output logic        out_last,
    output logic        out_user,
    output logic        out_discard,
    input  logic        out_credit
);

    logic [37:0]                head;
    logic                       empty;
    logic                       can_send;
    logic                       send;

    ecn_top_fifo #(
        .WIDTH(38),
        .DEPTH(DEPTH)
    ) u_buffer (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .push     (in_valid),
        .push_data({in_data, in_keep, in_last, in_user}),
        .pop      (send),
        .head     (head),
        .empty    (empty)
    );

    ecn_top_credit #(
        .CREDITS(CREDITS)
    ) u_credit (
        .clk      (clk),
        .rst_n    (rst_n),
        .credit_in(out_credit),
        .send     (send),
        .can_send (can_send)
    );

    assign send = !empty && can_send;

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_credit   <= 1'b0;
            out_discard <= 1'b0;
            out_valid   <= 1'b0;
            out_data    <= '0;
            out_keep    <= '0;
            out_last    <= 1'b0;
            out_user    <= 1'b0;
        end else begin
            in_credit   <= send;
            out_discard <= in_discard;
            out_valid   <= send;
            out_data    <= head[37:6];
            out_keep    <= head[5:2];
            out_last    <= head[1];
            out_user    <= head[0];
        end
    end

endmodule
