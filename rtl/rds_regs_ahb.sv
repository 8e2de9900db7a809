// AHB-Lite slave with the AHB-domain registers and the request side of the core crossing.
module rds_regs_ahb #(
    parameter int NUM_CONN = 80
) (
    input  logic        ahb_hclk,
    input  logic        ahb_hresetn,         // the pin, for the ready output alone
    input  logic        ahb_rst_n,
    input  logic        core_rst_ahb_n,      // low while the core is in reset

    // AHB-LITE
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  ahb_htrans,          // NONSEQ and SEQ are served alike
    // verilator lint_on UNUSEDSIGNAL
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    // CORE CROSSING
    output logic        req,
    output logic [9:0]  req_addr,
    output logic        req_write,
    output logic [31:0] req_wdata,
    input  logic        ack_sync,
    input  logic [31:0] ack_rdata,
    input  logic        fatal_sync,
    input  logic        abort_busy_sync
);

    localparam logic [31:0] ID_VALUE = 32'h5244_5301;

    typedef enum logic [2:0] {
        RESET_EXIT,
        READY,
        ERROR_FIRST,
        ERROR_LAST,
        CORE_START,
        CORE_WAIT
    } state_t;

    state_t state;

    // CORE-IN-RESET FLAG
    // The core reset's synchronizer asserts at once, so its output is synchronized again before any state bit
    // or the request sees it. Every user then sees the reset at the same edge.
    logic core_in_reset;

    rds_sync u_core_reset_sync (
        .clk   (ahb_hclk),
        .rst_n (1'b1),
        .d     (~core_rst_ahb_n),
        .q     (core_in_reset)
    );

    // DATA PHASE REGISTERS
    // These capture at every edge with hready high, also during reset, so that an address phase in the first
    // cycle after the reset pin rises is kept until the slave's own reset ends. A reset edge that finds hready
    // low keeps only a phase captured during the reset and not yet served, and at most two such edges keep it.
    // The slave's reset ends at the second edge after the pin rises, or at the third after a metastable first
    // stage, so a phase still held at a third edge was cut by a new reset and is dropped.
    logic        phase_valid;
    logic        phase_fresh;
    logic [1:0]  phase_age;              // reset edges with hready low since the capture
    logic [11:0] phase_addr;
    logic        phase_write;
    logic [2:0]  phase_size;

    always_ff @(posedge ahb_hclk) begin
        if (ahb_hready) begin
            phase_valid <= ahb_hsel & ahb_htrans[1];
            phase_fresh <= ~ahb_rst_n;
            phase_age   <= 2'd0;
        end else if (!ahb_rst_n) begin
            phase_valid <= phase_valid & phase_fresh & (state == RESET_EXIT) & (phase_age != 2'd2);
            phase_age   <= phase_age + 2'd1;
        end
    end

    always_ff @(posedge ahb_hclk) begin
        if (ahb_hready) begin
            phase_addr  <= ahb_haddr;
            phase_write <= ahb_hwrite;
            phase_size  <= ahb_hsize;
        end
    end

    // DECODE
    // A held phase after reset is decoded from the registers, otherwise the address phase on the bus
    logic        held;
    logic        accept;
    logic        dec_valid;
    logic [11:0] dec_addr;
    logic        dec_write;
    logic [2:0]  dec_size;
    logic        dec_error;
    logic        dec_core;

    assign held      = (state == RESET_EXIT) & phase_valid;
    assign accept    = held | (ahb_hready & ((state == READY) | (state == ERROR_LAST) | (state == RESET_EXIT)));
    assign dec_valid = held | (ahb_hsel & ahb_htrans[1]);
    assign dec_addr  = held ? phase_addr : ahb_haddr;
    assign dec_write = held ? phase_write : ahb_hwrite;
    assign dec_size  = held ? phase_size : ahb_hsize;
    assign dec_error = (dec_size != 3'd2) | (dec_addr[1:0] != 2'd0);
    // Core registers: 0x010 to 0x034, 0x040, 0x044 and the queue tables at 0x100 to 0x1FC
    assign dec_core  = (dec_addr[11:4] == 8'h01) | (dec_addr[11:4] == 8'h02) | (dec_addr[11:3] == 9'h006)
                       | (dec_addr[11:3] == 9'h008) | (dec_addr[11:8] == 4'h1);

    // LOCAL REGISTERS
    logic        irq_enable;
    logic        irq_enable_write;
    logic        local_write;
    logic [31:0] local_rdata;

    // A write to a local register takes its data at the end of its data phase, the edge at which a read
    // pipelined behind it registers its data, so that read takes the write data
    assign irq_enable_write = local_write & (state == READY) & (phase_addr[11:2] == 10'h003);

    always_comb begin
        case (dec_addr[11:2])
            10'h000: local_rdata = ID_VALUE;
            10'h001: local_rdata = {16'd0, 8'd32, 8'(NUM_CONN)};
            10'h002: local_rdata = {29'd0, abort_busy_sync, fatal_sync, core_in_reset};
            10'h003: local_rdata = {31'd0, irq_enable_write ? ahb_hwdata[0] : irq_enable};
            default: local_rdata = '0;
        endcase
    end

    always_ff @(posedge ahb_hclk) begin
        if (!ahb_rst_n) begin
            irq_enable <= 1'b0;
        end else if (irq_enable_write) begin
            irq_enable <= ahb_hwdata[0];
        end
    end

    always_ff @(posedge ahb_hclk) begin
        if (!ahb_rst_n) begin
            ahb_irq <= 1'b0;
        end else begin
            ahb_irq <= fatal_sync & irq_enable;
        end
    end

    // REQUEST
    // The request flop ignores the AHB reset, so a request already raised completes in the core and its
    // acknowledge is seen to fall before the next one. Address and data carry no reset and load in every
    // cycle of CORE_START until the request rises, whatever the AHB reset does, so the request flop alone
    // decides whether a phase that the reset cuts is raised, and a raised request always finds its own
    // fields. A data phase that the reset cut before its last edge raises nothing.
    logic capture;
    logic raise;

    assign capture = (state == CORE_START) & ~req & ~ack_sync;
    assign raise   = capture & ahb_rst_n & ~core_in_reset;

    always_ff @(posedge ahb_hclk) begin
        if (!core_rst_ahb_n) begin
            req <= 1'b0;
        end else if (raise) begin
            req <= 1'b1;
        end else if (ack_sync) begin
            req <= 1'b0;
        end
    end

    always_ff @(posedge ahb_hclk) begin
        if (capture) begin
            req_addr  <= phase_addr[11:2];
            req_write <= phase_write;
            req_wdata <= ahb_hwdata;
        end
    end

    // READY OUTPUT
    // High while the reset pin is low, as AHB-Lite requires. The pin acts on the port directly, because the
    // synchronizer's first stage may feed only the second, and the fabric is in the same reset and samples
    // nothing then. Once the pin has risen, the data phase of a transfer captured before the slave's own reset
    // ends is held until the slave serves it. No older phase is left at the rise as long as the pin stays low
    // for three edges or hready is high at one of them, because the masters issue only IDLE in reset.
    logic ahb_hreadyout_q;
    logic reset_ready;

    assign reset_ready   = ~(phase_valid & phase_fresh);
    assign ahb_hreadyout = ~ahb_hresetn | ((!ahb_rst_n || state == RESET_EXIT) ? reset_ready : ahb_hreadyout_q);

    // STATE MACHINE
    always_ff @(posedge ahb_hclk) begin
        if (!ahb_rst_n) begin
            state           <= RESET_EXIT;
            ahb_hreadyout_q <= 1'b0;
            ahb_hresp       <= 1'b0;
            ahb_hrdata      <= '0;
            local_write     <= 1'b0;
        end else begin
            local_write <= 1'b0;
            if (accept) begin
                ahb_hrdata <= '0;
                if (!dec_valid) begin
                    state           <= READY;
                    ahb_hreadyout_q <= 1'b1;
                    ahb_hresp       <= 1'b0;
                end else if (dec_error || (dec_core && core_in_reset)) begin
                    state           <= ERROR_FIRST;
                    ahb_hreadyout_q <= 1'b0;
                    ahb_hresp       <= 1'b1;
                end else if (dec_core) begin
                    state           <= CORE_START;
                    ahb_hreadyout_q <= 1'b0;
                    ahb_hresp       <= 1'b0;
                end else begin
                    state           <= READY;
                    ahb_hreadyout_q <= 1'b1;
                    ahb_hresp       <= 1'b0;
                    local_write     <= dec_write;
                    if (!dec_write) begin
                        ahb_hrdata <= local_rdata;
                    end
                end
            end else begin
                case (state)
                    READY: begin
                        state <= READY;
                    end
                    RESET_EXIT: begin
                        state           <= READY;
                        ahb_hreadyout_q <= 1'b1;
                    end
                    ERROR_FIRST: begin
                        state           <= ERROR_LAST;
                        ahb_hreadyout_q <= 1'b1;
                    end
                    ERROR_LAST: begin
                        state     <= READY;
                        ahb_hresp <= 1'b0;
                    end
                    // A core reset during the crossing ends the transfer with ERROR
                    CORE_START: begin
                        if (core_in_reset) begin
                            state     <= ERROR_FIRST;
                            ahb_hresp <= 1'b1;
                        end else if (raise) begin
                            state <= CORE_WAIT;
                        end
                    end
                    CORE_WAIT: begin
                        if (core_in_reset) begin
                            state     <= ERROR_FIRST;
                            ahb_hresp <= 1'b1;
                        end else if (ack_sync) begin
                            state           <= READY;
                            ahb_hreadyout_q <= 1'b1;
                            if (!phase_write) begin
                                ahb_hrdata <= ack_rdata;
                            end
                        end
                    end
                    default: begin
                        state <= READY;
                    end
                endcase
            end
        end
    end

endmodule
