// AHB-Lite slave, the fabric side of the register port.
module ecn_ahb_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hsel,
    input  logic [11:0] haddr,       // word registers only; an unaligned address is refused
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  htrans,      // SEQ and NONSEQ are served alike
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,       // a size other than a word is refused
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // crossing to the core side
    output logic        request,
    output logic [9:0]  address,
    output logic        write,
    output logic [31:0] write_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    input  logic        core_ready
);

    typedef enum logic [2:0] {
        IDLE,
        HOLD,
        WAIT,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    state_t state;
    logic   acknowledge_seen;
    logic   ready_seen;
    logic   start;
    logic   refused;

    // SYNCHRONIZERS
    // The acknowledge is also the core's busy level. It resets to busy, so
    // that after a fabric reset no request rises until the core has dropped
    // an acknowledge left from before the reset.
    ecn_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (acknowledge),
        .q    (acknowledge_seen)
    );

    ecn_sync #(
        .RESET_VALUE(1'b0)
    ) u_ready_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (core_ready),
        .q    (ready_seen)
    );

    // TRANSFER CONTROL
    assign start = hsel && hready && htrans[1] && ((state == IDLE) || (state == ERROR_LAST));

    // Registers are whole words, and on AHB-Lite the byte lanes outside a
    // smaller transfer are undefined. A transfer of another size, or to an
    // address that is not a word's, ends with the two-cycle ERROR response
    // and never reaches the core side.
    assign refused = (hsize != 3'd2) || (haddr[1:0] != 2'b00);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            request   <= 1'b0;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= '0;
        end else begin
            case (state)
                IDLE, ERROR_LAST: begin
                    hresp <= 1'b0;
                    if (start && refused) begin
                        state     <= ERROR_FIRST;
                        hreadyout <= 1'b0;
                        hresp     <= 1'b1;
                    end else if (start) begin
                        state     <= HOLD;
                        hreadyout <= 1'b0;
                    end else begin
                        state     <= IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                HOLD: begin
                    if (acknowledge_seen) begin
                        state <= HOLD;
                    end else if (!ready_seen) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else begin
                        state   <= WAIT;
                        request <= 1'b1;
                    end
                end
                WAIT: begin
                    if (!ready_seen) begin
                        state   <= ERROR_FIRST;
                        request <= 1'b0;
                        hresp   <= 1'b1;
                    end else if (acknowledge_seen) begin
                        state     <= IDLE;
                        request   <= 1'b0;
                        hreadyout <= 1'b1;
                        hrdata    <= read_data;
                    end
                end
                ERROR_FIRST: begin
                    state     <= ERROR_LAST;
                    hreadyout <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // HELD ACCESS
    // Address, write flag and data have no reset. A fabric reset then leaves
    // them stable under an access that the core has already seen, which
    // completes there and is discarded.
    always_ff @(posedge clk) begin
        if (start) begin
            address <= haddr[11:2];
            write   <= hwrite;
        end
        if ((state == HOLD) && !acknowledge_seen && ready_seen) begin
            write_data <= hwdata;
        end
    end

endmodule
