// Core side of the register port.
module ecn_regs (
    input  logic             clk,
    input  logic             rst_n,

    // crossing from the fabric side, held stable while request is up
    input  logic             request,
    input  logic [9:0]       address,          // word address
    input  logic             write,
    input  logic [31:0]      write_data,
    output logic             acknowledge,      // also the busy level
    output logic [31:0]      read_data,

    // core state
    input  logic             core_ready,
    input  logic [3:0]       ring_status,
    input  logic [7:0]       port_up,
    input  logic [2:0]       irq_event,
    input  logic [9:0]       free_cells,
    input  logic [9:0]       free_descs,
    input  logic [7:0]       rx_drop,
    input  logic [7:0]       tx_sent,

    // management accesses to the slices
    output logic [3:0]       mgmt_valid,
    output logic [1:0]       mgmt_op,
    output logic [1:0]       mgmt_bank,
    output logic [1:0]       mgmt_target,
    output logic [8:0]       mgmt_index,
    output logic [63:0]      mgmt_wdata,
    input  logic [3:0]       mgmt_rvalid,
    input  logic [3:0][63:0] mgmt_rdata,

    // configuration
    output logic             manager,
    output logic [47:0]      station,
    output logic [23:0]      ring_interval,
    output logic [23:0]      ring_timeout,
    output logic [15:0]      age_period,
    output logic [8:0]       queue_limit,
    output logic             flush_order,
    output logic             irq
);

    // REGISTER MAP
    localparam logic [9:0] ID            = 10'h000;
    localparam logic [9:0] CTRL          = 10'h001;
    localparam logic [9:0] STATION_LO    = 10'h002;
    localparam logic [9:0] STATION_HI    = 10'h003;
    localparam logic [9:0] RING_INTERVAL = 10'h004;
    localparam logic [9:0] RING_TIMEOUT  = 10'h005;
    localparam logic [9:0] AGE_PERIOD    = 10'h006;
    localparam logic [9:0] STATUS        = 10'h007;
    localparam logic [9:0] IRQ_STATUS    = 10'h008;
    localparam logic [9:0] IRQ_ENABLE    = 10'h009;
    localparam logic [9:0] FREE_CELLS    = 10'h00A;
    localparam logic [9:0] FREE_DESCS    = 10'h00B;
    localparam logic [9:0] FLUSH         = 10'h00C;
    localparam logic [9:0] QUEUE_LIMIT   = 10'h00D;
    localparam logic [9:0] TABLE_CTRL    = 10'h010;
    localparam logic [9:0] TABLE_LO      = 10'h011;
    localparam logic [9:0] TABLE_HI      = 10'h012;
    localparam logic [9:0] PROBE_CTRL    = 10'h014;
    localparam logic [9:0] PROBE_RESULT  = 10'h015;
    localparam logic [6:0] PORT_COUNT    = 7'b0000100;   // word addresses 0x020 to 0x027

    localparam logic [31:0] DESIGN_ID = 32'h45434E01;

    // ACCESS HANDSHAKE
    // The address and write flag are taken into the core domain in the
    // cycle after the synchronized request, and the access is made one
    // cycle later, so that the address decode is timed from a core register
    // instead of across the crossing. Every access completes in that cycle,
    // so the acknowledge also serves as the busy level of the crossing. No
    // access starts before the core is ready, and the fabric side answers
    // those with ERROR.
    logic       request_seen;
    logic       start;
    logic       access;
    logic       write_strobe;
    logic [9:0] address_taken;
    logic       write_taken;

    ecn_sync u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_seen)
    );

    assign start        = request_seen && !acknowledge && !access && core_ready;
    assign write_strobe = access && write_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access        <= 1'b0;
            address_taken <= '0;
            write_taken   <= 1'b0;
        end else begin
            access <= start;
            if (start) begin
                address_taken <= address;
                write_taken   <= write;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request_seen) begin
            acknowledge <= 1'b0;
        end
    end

    // CONFIGURATION REGISTERS
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic [31:0] table_lo;
    logic [31:0] table_hi;
    logic [10:0] table_entry;
    logic        table_write;
    logic        table_go;
    logic [14:0] probe_ctrl;
    logic        probe_go;
    logic [7:0]  probe_cycles;
    logic        probe_valid;
    logic        table_done;
    logic        probe_done;
    logic        table_read_done;
    logic [63:0] result;

    assign flush_order = write_strobe && (address_taken == FLUSH) && write_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            manager       <= 1'b0;
            station       <= '0;
            ring_interval <= 24'h001000;
            ring_timeout  <= 24'h004000;
            age_period    <= '0;
            irq_enable    <= '0;
            queue_limit   <= 9'd64;
        end else if (write_strobe) begin
            case (address_taken)
                CTRL:          manager             <= write_data[0];
                STATION_LO:    station[31:0]       <= write_data;
                STATION_HI:    station[47:32]      <= write_data[15:0];
                RING_INTERVAL: ring_interval       <= write_data[23:0];
                RING_TIMEOUT:  ring_timeout        <= write_data[23:0];
                AGE_PERIOD:    age_period          <= write_data[15:0];
                IRQ_ENABLE:    irq_enable          <= write_data[2:0];
                QUEUE_LIMIT:   queue_limit         <= write_data[8:0];
                default:       ;
            endcase
        end
    end

    // INTERRUPT
    // An event in the cycle of a write-one-to-clear keeps its bit set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq        <= 1'b0;
        end else begin
            if (write_strobe && (address_taken == IRQ_STATUS)) begin
                irq_status <= (irq_status & ~write_data[2:0]) | irq_event;
            end else begin
                irq_status <= irq_status | irq_event;
            end
            irq <= (irq_status & irq_enable) != '0;
        end
    end

    // TABLE AND PROBE ACCESSES
    // Both go bits stay set from the write until the slice answers. One
    // management access is out at a time, and a waiting table access goes
    // first. A write to a control register whose go is set is ignored.
    logic       outstanding;
    logic       outstanding_probe;
    logic [1:0] outstanding_slice;
    logic       issue_table;
    logic       issue_probe;
    logic       answered;

    assign issue_table     = !outstanding && table_go;
    assign issue_probe     = !outstanding && !table_go && probe_go;
    assign answered        = outstanding && mgmt_rvalid[outstanding_slice];
    assign result          = mgmt_rdata[outstanding_slice];
    assign table_done      = answered && !outstanding_probe;
    assign table_read_done = table_done && !table_write;
    assign probe_done      = answered && outstanding_probe;
    assign mgmt_wdata      = {table_hi, table_lo};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_entry <= '0;
            table_write <= 1'b0;
            table_go    <= 1'b0;
            table_lo    <= '0;
            table_hi    <= '0;
        end else begin
            if (write_strobe && (address_taken == TABLE_CTRL) && !table_go) begin
                table_entry <= write_data[10:0];
                table_write <= write_data[16];
                table_go    <= write_data[31];
            end else if (table_done) begin
                table_go <= 1'b0;
            end

            if (table_read_done) begin
                table_lo <= result[31:0];
            end else if (write_strobe && (address_taken == TABLE_LO)) begin
                table_lo <= write_data;
            end

            if (table_read_done) begin
                table_hi <= result[63:32];
            end else if (write_strobe && (address_taken == TABLE_HI)) begin
                table_hi <= write_data;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_ctrl   <= '0;
            probe_go     <= 1'b0;
            probe_cycles <= '0;
            probe_valid  <= 1'b0;
        end else begin
            if (write_strobe && (address_taken == PROBE_CTRL) && !probe_go) begin
                probe_ctrl <= write_data[14:0];
                probe_go   <= write_data[31];
                if (write_data[31]) begin
                    probe_valid <= 1'b0;
                end
            end else if (probe_done) begin
                probe_go     <= 1'b0;
                probe_cycles <= result[7:0];
                probe_valid  <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding       <= 1'b0;
            outstanding_probe <= 1'b0;
            outstanding_slice <= '0;
            mgmt_valid        <= '0;
            mgmt_op           <= '0;
            mgmt_bank         <= '0;
            mgmt_target       <= '0;
            mgmt_index        <= '0;
        end else begin
            mgmt_valid <= '0;
            if (issue_table) begin
                outstanding                     <= 1'b1;
                outstanding_probe               <= 1'b0;
                outstanding_slice               <= table_entry[10:9];
                mgmt_valid[table_entry[10:9]]   <= 1'b1;
                mgmt_op                         <= {1'b0, table_write};
                mgmt_bank                       <= table_entry[10:9];
                mgmt_target                     <= 2'd2;
                mgmt_index                      <= table_entry[8:0];
            end else if (issue_probe) begin
                outstanding                     <= 1'b1;
                outstanding_probe               <= 1'b1;
                outstanding_slice               <= probe_ctrl[1:0];
                mgmt_valid[probe_ctrl[1:0]]     <= 1'b1;
                mgmt_op                         <= 2'd2;
                mgmt_bank                       <= probe_ctrl[3:2];
                mgmt_target                     <= probe_ctrl[5:4];
                mgmt_index                      <= probe_ctrl[14:6];
            end else if (answered) begin
                outstanding <= 1'b0;
            end
        end
    end

    // PORT COUNTERS
    // The pulses come from all four slices, so they are registered here
    // before the increments.
    logic [7:0]       rx_drop_sample;
    logic [7:0]       tx_sent_sample;
    logic [7:0][15:0] sent_count;
    logic [7:0][15:0] drop_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_drop_sample <= '0;
            tx_sent_sample <= '0;
            sent_count     <= '0;
            drop_count     <= '0;
        end else begin
            rx_drop_sample <= rx_drop;
            tx_sent_sample <= tx_sent;
            for (int port = 0; port < 8; port++) begin
                if (tx_sent_sample[port]) begin
                    sent_count[port] <= sent_count[port] + 1'b1;
                end
                if (rx_drop_sample[port]) begin
                    drop_count[port] <= drop_count[port] + 1'b1;
                end
            end
        end
    end

    // READ DATA
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        case (address_taken)
            ID:            read_value = DESIGN_ID;
            CTRL:          read_value = {31'b0, manager};
            STATION_LO:    read_value = station[31:0];
            STATION_HI:    read_value = {16'b0, station[47:32]};
            RING_INTERVAL: read_value = {8'b0, ring_interval};
            RING_TIMEOUT:  read_value = {8'b0, ring_timeout};
            AGE_PERIOD:    read_value = {16'b0, age_period};
            STATUS:        read_value = {16'b0, port_up, 4'b0, ring_status};
            IRQ_STATUS:    read_value = {29'b0, irq_status};
            IRQ_ENABLE:    read_value = {29'b0, irq_enable};
            FREE_CELLS:    read_value = {22'b0, free_cells};
            FREE_DESCS:    read_value = {22'b0, free_descs};
            QUEUE_LIMIT:   read_value = {23'b0, queue_limit};
            TABLE_CTRL:    read_value = {table_go, 14'b0, table_write, 5'b0, table_entry};
            TABLE_LO:      read_value = table_lo;
            TABLE_HI:      read_value = table_hi;
            PROBE_CTRL:    read_value = {probe_go, 16'b0, probe_ctrl};
            PROBE_RESULT:  read_value = {probe_valid, 23'b0, probe_cycles};
            default: begin
                if (address_taken[9:3] == PORT_COUNT) begin
                    read_value = {drop_count[address_taken[2:0]], sent_count[address_taken[2:0]]};
                end
            end
        endcase
    end

    // The fabric side takes the read data only after the synchronized
    // acknowledge, so it has no reset. A core reset then cannot change it
    // under a read that the fabric side is completing.
    always_ff @(posedge clk) begin
        if (access) begin
            read_data <= read_value;
        end
    end

endmodule
