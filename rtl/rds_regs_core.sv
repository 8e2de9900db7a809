// Core-domain registers: status, counters, connection configuration and the queue tables.
module rds_regs_core #(
    parameter int NUM_CONN = 80
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scrub_busy,

    // CROSSING
    input  logic              req_sync,
    input  logic [9:0]        req_addr,
    input  logic              req_write,
    input  logic [31:0]       req_wdata,
    output logic              ack,
    output logic [31:0]       ack_rdata,
    output logic              fatal_any,

    // EVENTS
    input  logic              underflow_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [6:0]        underflow_conn,     // read by the revision that reports the underflowing connection
    // verilator lint_on UNUSEDSIGNAL
    input  logic              ev_pdu_placed,
    input  logic              ev_hdgst_error,
    input  logic              ev_ddgst_error,
    input  logic              ev_frame_error,
    input  logic              ev_check_error,
    input  logic              ev_drop_valid,
    input  logic [6:0]        ev_drop_conn,
    input  logic [2:0]        ev_drop_cause,
    input  logic              abort_busy,
    input  logic              abort_done,

    // CONFIGURATION
    output logic [31:0][31:0] queue_path,
    output logic [31:0][3:0]  queue_seg,
    output logic              cfg_valid,
    output logic [6:0]        cfg_conn,
    output logic [23:0]       cfg_window,
    output logic              cfg_enable,
    output logic              ahb_abort_valid,
    output logic [6:0]        ahb_abort_conn
);

    // WORD ADDRESSES
    localparam logic [9:0] FATAL_ADDR          = 10'h004;
    localparam logic [9:0] UNDERFLOW_INFO_ADDR = 10'h005;
    localparam logic [9:0] ABORT_ADDR          = 10'h006;
    localparam logic [9:0] ERR_INFO_ADDR       = 10'h007;
    localparam logic [9:0] HDGST_ERRORS_ADDR   = 10'h008;
    localparam logic [9:0] DDGST_ERRORS_ADDR   = 10'h009;
    localparam logic [9:0] FRAME_ERRORS_ADDR   = 10'h00A;
    localparam logic [9:0] CHECK_ERRORS_ADDR   = 10'h00B;
    localparam logic [9:0] ABORTS_ADDR         = 10'h00C;
    localparam logic [9:0] PDUS_ADDR           = 10'h00D;
    localparam logic [9:0] CONN_SELECT_ADDR    = 10'h010;
    localparam logic [9:0] CONN_CONFIG_ADDR    = 10'h011;

    // HANDSHAKE
    // A request raised before a core reset is never served twice: the AHB side drops it within one of its cycles
    // of the reset, and nothing is served during the 128-cycle scrub that follows
    logic serve;
    logic write_strobe;

    assign serve        = req_sync & ~ack & ~scrub_busy;
    assign write_strobe = serve & req_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack <= 1'b0;
        end else if (!req_sync) begin
            ack <= 1'b0;
        end else if (serve) begin
            ack <= 1'b1;
        end
    end

    // STATUS
    logic       fatal_underflow;
    logic [6:0] abort_last_conn;
    logic [2:0] err_cause;
    logic [6:0] err_conn;
    logic       err_valid;

    assign fatal_any = fatal_underflow;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fatal_underflow <= 1'b0;
            err_valid       <= 1'b0;
            err_cause       <= '0;
            err_conn        <= '0;
        end else begin
            if (underflow_valid) begin
                fatal_underflow <= 1'b1;
            end
            if (ev_drop_valid) begin
                err_valid <= 1'b1;
                err_cause <= ev_drop_cause;
                err_conn  <= ev_drop_conn;
            end
        end
    end

    // COUNTERS
    // The increment takes the carries from a prefix AND of the lower bits, written out so that synthesis
    // keeps five levels instead of a ripple chain
    function automatic logic [31:0] increment(input logic [31:0] value);
        logic [31:0] all_ones;    // all_ones[i]: bits i to 0 are set

        all_ones = value;
        for (int d = 1; d < 32; d = d * 2) begin
            for (int i = 31; i >= d; i--) begin
                all_ones[i] = all_ones[i] & all_ones[i - d];
            end
        end
        return value ^ {all_ones[30:0], 1'b1};
    endfunction

    logic [31:0] hdgst_errors;
    logic [31:0] ddgst_errors;
    logic [31:0] frame_errors;
    logic [31:0] check_errors;
    logic [31:0] aborts;
    logic [31:0] pdus;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hdgst_errors <= '0;
            ddgst_errors <= '0;
            frame_errors <= '0;
            check_errors <= '0;
            aborts       <= '0;
            pdus         <= '0;
        end else begin
            if (ev_hdgst_error) begin
                hdgst_errors <= increment(hdgst_errors);
            end
            if (ev_ddgst_error) begin
                ddgst_errors <= increment(ddgst_errors);
            end
            if (ev_frame_error) begin
                frame_errors <= increment(frame_errors);
            end
            if (ev_check_error) begin
                check_errors <= increment(check_errors);
            end
            if (abort_done) begin
                aborts <= increment(aborts);
            end
            if (ev_pdu_placed) begin
                pdus <= increment(pdus);
            end
        end
    end

    // WRITABLE REGISTERS
    logic [6:0] conn_select;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            conn_select     <= '0;
            abort_last_conn <= '0;
            queue_path      <= '0;
            queue_seg       <= '0;
            cfg_valid       <= 1'b0;
            cfg_conn        <= '0;
            cfg_window      <= '0;
            cfg_enable      <= 1'b0;
            ahb_abort_valid <= 1'b0;
            ahb_abort_conn  <= '0;
        end else begin
            cfg_valid       <= 1'b0;
            ahb_abort_valid <= 1'b0;
            if (write_strobe) begin
                if (req_addr == CONN_SELECT_ADDR) begin
                    conn_select <= req_wdata[6:0];
                end
                // A selected connection beyond the contexts makes the write do nothing
                if (req_addr == CONN_CONFIG_ADDR && {1'b0, conn_select} < 8'(NUM_CONN)) begin
                    cfg_valid  <= 1'b1;
                    cfg_conn   <= conn_select;
                    cfg_window <= req_wdata[23:0];
                    cfg_enable <= req_wdata[31];
                end
                if (req_addr == ABORT_ADDR) begin
                    abort_last_conn <= req_wdata[6:0];
                    ahb_abort_valid <= 1'b1;
                    ahb_abort_conn  <= req_wdata[6:0];
                end
                for (int q = 0; q < 32; q++) begin
                    if (req_addr == 10'h040 + 10'(q)) begin
                        queue_path[q] <= req_wdata;
                    end
                    if (req_addr == 10'h060 + 10'(q)) begin
                        queue_seg[q] <= req_wdata[3:0];
                    end
                end
            end
        end
    end

    // READ PATH
    // Every core register reaches the AHB side through this one mux and the acknowledge data register
    logic [31:0] read_data;

    always_comb begin
        read_data = '0;
        case (req_addr)
            FATAL_ADDR:          read_data = {31'd0, fatal_underflow};
            UNDERFLOW_INFO_ADDR: read_data = '0;
            ABORT_ADDR:          read_data = {abort_busy, 24'd0, abort_last_conn};
            ERR_INFO_ADDR:       read_data = {err_valid, 20'd0, err_cause, 1'b0, err_conn};
            HDGST_ERRORS_ADDR:   read_data = hdgst_errors;
            DDGST_ERRORS_ADDR:   read_data = ddgst_errors;
            FRAME_ERRORS_ADDR:   read_data = frame_errors;
            CHECK_ERRORS_ADDR:   read_data = check_errors;
            ABORTS_ADDR:         read_data = aborts;
            PDUS_ADDR:           read_data = pdus;
            CONN_SELECT_ADDR:    read_data = {25'd0, conn_select};
            default: begin
                if (req_addr[9:5] == 5'b00010) begin
                    read_data = queue_path[req_addr[4:0]];
                end else if (req_addr[9:5] == 5'b00011) begin
                    read_data = {28'd0, queue_seg[req_addr[4:0]]};
                end
            end
        endcase
    end

    // The AHB side takes ack_rdata only for a read and only once the acknowledge has crossed, and the
    // register holds while the acknowledge is up. It therefore loads in every cycle of a request before
    // the acknowledge, which keeps the scrub and the write flag out of its enable. It has no reset, because
    // the AHB side sees a core reset two of its edges after the core does and may still take the data of a
    // read that the core served before the reset.
    always_ff @(posedge clk) begin
        if (req_sync && !ack) begin
            ack_rdata <= read_data;
        end
    end

endmodule
