// Register block: AHB-Lite slave, core registers and the request and acknowledge crossing between them.
module rds_regs #(
    parameter int NUM_CONN = 80
) (
    // AHB DOMAIN
    input  logic              ahb_hclk,
    input  logic              ahb_hresetn,
    input  logic              ahb_rst_n,
    input  logic              core_rst_ahb_n,
    input  logic              ahb_hsel,
    input  logic [11:0]       ahb_haddr,
    input  logic [1:0]        ahb_htrans,
    input  logic              ahb_hwrite,
    input  logic [2:0]        ahb_hsize,
    input  logic [31:0]       ahb_hwdata,
    input  logic              ahb_hready,
    output logic              ahb_hreadyout,
    output logic [31:0]       ahb_hrdata,
    output logic              ahb_hresp,
    output logic              ahb_irq,

    // CORE DOMAIN
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scrub_busy,
    input  logic              underflow_valid,
    input  logic [6:0]        underflow_conn,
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
    output logic [31:0][31:0] queue_path,
    output logic [31:0][3:0]  queue_seg,
    output logic              cfg_valid,
    output logic [6:0]        cfg_conn,
    output logic [23:0]       cfg_window,
    output logic              cfg_enable,
    output logic              ahb_abort_valid,
    output logic [6:0]        ahb_abort_conn
);

    // CROSSING
    logic        req;
    logic [9:0]  req_addr;
    logic        req_write;
    logic [31:0] req_wdata;
    logic        req_sync;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        fatal_any;
    logic        ack_sync;
    logic        fatal_sync;
    logic        abort_busy_sync;
    logic        abort_busy_q;

    // The abort's busy flag is an OR over its pending requests, so it is registered before it crosses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abort_busy_q <= 1'b0;
        end else begin
            abort_busy_q <= abort_busy;
        end
    end

    rds_sync u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // These follow core state, so the core reset clears them and the AHB reset leaves them running
    rds_sync #(
        .WIDTH (3)
    ) u_status_sync (
        .clk   (ahb_hclk),
        .rst_n (core_rst_ahb_n),
        .d     ({ack, fatal_any, abort_busy_q}),
        .q     ({ack_sync, fatal_sync, abort_busy_sync})
    );

    // AHB SLAVE
    rds_regs_ahb #(
        .NUM_CONN (NUM_CONN)
    ) u_ahb (
        .ahb_hclk        (ahb_hclk),
        .ahb_hresetn     (ahb_hresetn),
        .ahb_rst_n       (ahb_rst_n),
        .core_rst_ahb_n  (core_rst_ahb_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .ahb_irq         (ahb_irq),
        .req             (req),
        .req_addr        (req_addr),
        .req_write       (req_write),
        .req_wdata       (req_wdata),
        .ack_sync        (ack_sync),
        .ack_rdata       (ack_rdata),
        .fatal_sync      (fatal_sync),
        .abort_busy_sync (abort_busy_sync)
    );

    // CORE REGISTERS
    rds_regs_core #(
        .NUM_CONN (NUM_CONN)
    ) u_core (
        .clk             (clk),
        .rst_n           (rst_n),
        .scrub_busy      (scrub_busy),
        .req_sync        (req_sync),
        .req_addr        (req_addr),
        .req_write       (req_write),
        .req_wdata       (req_wdata),
        .ack             (ack),
        .ack_rdata       (ack_rdata),
        .fatal_any       (fatal_any),
        .underflow_valid (underflow_valid),
        .underflow_conn  (underflow_conn),
        .ev_pdu_placed   (ev_pdu_placed),
        .ev_hdgst_error  (ev_hdgst_error),
        .ev_ddgst_error  (ev_ddgst_error),
        .ev_frame_error  (ev_frame_error),
        .ev_check_error  (ev_check_error),
        .ev_drop_valid   (ev_drop_valid),
        .ev_drop_conn    (ev_drop_conn),
        .ev_drop_cause   (ev_drop_cause),
        .abort_busy      (abort_busy),
        .abort_done      (abort_done),
        .queue_path      (queue_path),
        .queue_seg       (queue_seg),
        .cfg_valid       (cfg_valid),
        .cfg_conn        (cfg_conn),
        .cfg_window      (cfg_window),
        .cfg_enable      (cfg_enable),
        .ahb_abort_valid (ahb_abort_valid),
        .ahb_abort_conn  (ahb_abort_conn)
    );

endmodule
