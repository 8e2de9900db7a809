// Bordeaux-RDS top: multipath NVMe/TCP read splitter for one 400GbE port.
module rds #(
    parameter int NUM_CONN = 80
) (
    // CLOCKS AND RESETS
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ahb_hclk,
    input  logic         ahb_hresetn,

    // COMMAND INTAKE
    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [127:0] cmd_data,

    // SUB-COMMANDS
    output logic         sub_valid,
    input  logic         sub_ready,
    output logic [95:0]  sub_data,

    // PDU STREAM
    input  logic         pdu_tvalid,
    output logic         pdu_tready,
    input  logic [255:0] pdu_tdata,
    input  logic [31:0]  pdu_tkeep,
    input  logic         pdu_tlast,
    input  logic [6:0]   pdu_tuser,

    // HOST WRITES
    output logic         hw_valid,
    input  logic         hw_ready,
    output logic [63:0]  hw_addr,
    output logic [255:0] hw_data,
    output logic [31:0]  hw_strb,

    // COMPLETIONS
    output logic         cpl_valid,
    input  logic         cpl_ready,
    output logic [31:0]  cpl_data,

    // AHB-LITE
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         ahb_irq,

    // TEST
    input  logic         scan_en,
    input  logic         test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  scan_in,     // reaches the chains once they are stitched in the layout
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]  scan_out
);

    // RESETS
    logic core_rst_n_sync;
    logic ahb_rst_n_sync;
    logic core_rst_ahb_n;

    rds_reset_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n_sync)
    );

    rds_reset_sync u_ahb_reset (
        .clk       (ahb_hclk),
        .arst_n    (ahb_hresetn),
        .test_mode (test_mode),
        .rst_n     (ahb_rst_n_sync)
    );

    // The core ports are gated by a synchronizer of their own, which keeps the gates off the core reset tree
    logic core_port_rst_n;

    rds_reset_sync u_core_port_reset (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_port_rst_n)
    );

    // Core reset seen from the AHB domain, the core-in-reset flag
    rds_reset_sync u_core_reset_ahb (
        .clk       (ahb_hclk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_ahb_n)
    );

    // SCAN
    // Chains are stitched in the layout, which drives scan_out from the last flop of each chain
    assign scan_out = '0;

    // PORT HANDSHAKES BEFORE RESET GATING
    logic pdu_tready_q;
    logic cmd_ready_q;
    logic sub_valid_q;
    logic hw_valid_q;
    logic cpl_valid_q;

    // SCRUB
    logic       scrub_busy;
    logic [6:0] scrub_row;

    // SUB-COMMAND TABLE PORTS
    logic        tbl_rd_a_valid;
    logic [9:0]  tbl_rd_a_entry;
    logic        tbl_rd_b_valid;
    logic [9:0]  tbl_rd_b_entry;
    logic        tbl_rd_b_grant;
    logic [63:0] tbl_rd_data;
    logic [(NUM_CONN+15)/16-1:0][63:0] tbl_rd_macro_data;
    logic [(NUM_CONN+15)/16-1:0]       tbl_rd_select;
    logic        tbl_wr_a_valid;
    logic [9:0]  tbl_wr_a_entry;
    logic [63:0] tbl_wr_a_data;
    logic        tbl_wr_b_valid;
    logic [9:0]  tbl_wr_b_entry;
    logic [63:0] tbl_wr_b_data;
    logic        tbl_wr_b_grant;
    logic        tbl_wr_c_valid;
    logic [9:0]  tbl_wr_c_entry;
    logic [63:0] tbl_wr_c_data;
    logic        tbl_wr_c_grant;

    // CONNECTION STATE PORTS
    logic [NUM_CONN-1:0] conn_enable;
    logic [NUM_CONN-1:0] debit_next_row;
    logic [6:0]          debit_next_conn;
    logic                debit_valid;
    logic [NUM_CONN-1:0] debit_row;
    logic [23:0]         debit_amount_n;
    logic                underflow_valid;
    logic [6:0]          underflow_conn;
    logic                slot_clr_valid;
    logic [6:0]          slot_clr_conn;
    logic [2:0]          slot_clr_slot;
    logic [3:0][6:0]     issue_rd_conn;
    logic [3:0][NUM_CONN-1:0] issue_rd_row;
    logic                issue_rd_load;
    logic [3:0][23:0]    issue_rd_outstanding;
    logic [3:0][23:0]    issue_rd_window;
    logic [3:0]          issue_rd_enable;
    logic [3:0][7:0]     issue_rd_slots;
    logic                credit_load;
    logic [3:0]          credit_load_port;
    logic                credit_valid;
    logic [NUM_CONN-1:0] credit_row;
    logic [6:0]          credit_conn;
    logic [17:0]         credit_amount;
    logic [2:0]          credit_slot;
    logic                credit_accept;
    logic                cfg_valid;
    logic [6:0]          cfg_conn;
    logic [23:0]         cfg_window;
    logic                cfg_enable;
    logic                abort_disable_valid;
    logic [6:0]          abort_disable_conn;
    logic                abort_clear_valid;
    logic [6:0]          abort_clear_conn;

    // PARENT TABLE PORTS
    logic        pa_rd_valid;
    logic [7:0]  pa_rd_tag;
    logic [63:0] pa_rd_data;
    logic        pa_wr_valid;
    logic [7:0]  pa_wr_tag;
    logic [63:0] pa_wr_data;
    logic        pa_wr_grant;
    logic        exp_wr_valid;
    logic [7:0]  exp_wr_tag;
    logic [31:0] exp_wr_data;
    logic        exp_rd_valid;
    logic [7:0]  exp_rd_tag;
    logic [31:0] exp_rd_data;
    logic        cnt_rd_valid;
    logic [7:0]  cnt_rd_tag;
    logic [31:0] cnt_rd_data;
    logic        cnt_wr_valid;
    logic        cnt_wr_all;
    logic [7:0]  cnt_wr_tag;
    logic [31:0] cnt_wr_data;

    // PARENT COUNTER UPDATES
    logic        abort_upd_valid;
    logic [7:0]  abort_upd_tag;
    logic [21:0] abort_upd_bytes;
    logic [3:0]  abort_upd_status;
    logic        abort_upd_ready;
    logic        issue_upd_valid;
    logic [7:0]  issue_upd_tag;
    logic [21:0] issue_upd_bytes;
    logic [3:0]  issue_upd_status;
    logic        issue_upd_ready;
    logic        tag_free_valid;
    logic [7:0]  tag_free_tag;

    // ABORTS
    logic       err_abort_valid;
    logic [6:0] err_abort_conn;
    logic       abort_request_valid;
    logic [6:0] abort_request_conn;
    logic       ahb_abort_valid;
    logic [6:0] ahb_abort_conn;
    logic       issue_busy;
    logic       abort_busy;
    logic       abort_done;

    // EVENTS
    logic       ev_pdu_placed;
    logic       ev_hdgst_error;
    logic       ev_ddgst_error;
    logic       ev_frame_error;
    logic       ev_check_error;
    logic       ev_drop_valid;
    logic [6:0] ev_drop_conn;
    logic [2:0] ev_drop_cause;

    // CONFIGURATION
    logic [31:0][31:0] queue_path;
    logic [31:0][3:0]  queue_seg;

    // INTAKE TO ISSUE
    logic        desc_valid;
    logic [7:0]  desc_tag;
    logic [21:0] desc_length;
    logic [4:0]  desc_queue;
    logic [9:0]  desc_handle;
    logic [3:0]  desc_segshift;
    logic        desc_bad;
    logic        desc_pop;

    // INGRESS TO LOOKUP
    logic        hdr_valid;
    logic        hdr_ok;
    logic [6:0]  hdr_conn;
    logic [15:0] hdr_cid;
    logic [31:0] hdr_datao;
    logic [31:0] hdr_datal;
    logic        lk_enabled;
    logic        lk_hit;
    logic        lk_range_ok;
    logic [4:0]  lk_rot;
    logic [4:0]  lk_first_lane;
    logic [58:0] lk_host_line;
    logic [NUM_CONN-1:0] conn_accept;
    logic                debit_excess;

    // BEATS TO ALIGNER AND STAGING
    logic         beat_first;
    logic         beat_write;
    logic         beat_place;
    logic         beat_line_end;
    logic         beat_cut;
    logic [255:0] beat_data;
    logic [31:0]  beat_mask;
    logic [4:0]   beat_high_lane;
    logic [7:0]   pdu_ptag;
    logic [17:0]  pdu_datal;
    logic         seal_valid;
    logic         seal_late;
    logic         seal_ddgst_error;
    logic         stage_hold;

    // ALIGNER TO STAGING
    logic             line_low;
    logic             line_high;
    logic             line_back;
    logic [4:0]       line_end_lane;
    logic [9:0]       wr_line;
    logic [255:0]     bus_data;
    logic [7:0]       bus_enable;
    logic [7:0][6:0]  bus_row;
    logic [7:0][31:0] bus_mask;

    // STAGING TO DRAIN
    logic [10:0]  line_done;
    logic [10:0]  drain_ptr;
    logic         rd_valid;
    logic [9:0]   rd_line;
    logic [255:0] rd_data;
    logic [3:0]   line_desc;
    logic [58:0]  line_host_line;
    logic [4:0]   line_first_lane;
    logic         line_end_known;
    logic [10:0]  line_end_ptr;
    logic [4:0]   line_last_lane;
    logic [58:0]  next_host_line;
    logic [4:0]   next_first_lane;
    logic         next_end_known;
    logic [10:0]  next_end_ptr;
    logic [4:0]   next_last_lane;
    logic [3:0]   retire_desc;
    logic         retire_sealed;
    logic [7:0]   retire_ptag;
    logic [17:0]  retire_datal;
    logic         retire_ddgst_error;
    logic         retire_late;
    logic         desc_release;

    // PDU INGRESS
    rds_pdu_ingress #(
        .NUM_CONN (NUM_CONN)
    ) u_pdu_ingress (
        .clk                 (core_clk),
        .rst_n               (core_rst_n_sync),
        .pdu_tvalid          (pdu_tvalid),
        .pdu_tready_q        (pdu_tready_q),
        .pdu_tdata           (pdu_tdata),
        .pdu_tkeep           (pdu_tkeep),
        .pdu_tlast           (pdu_tlast),
        .pdu_tuser           (pdu_tuser),
        .scrub_busy          (scrub_busy),
        .stage_hold          (stage_hold),
        .hdr_valid           (hdr_valid),
        .hdr_ok              (hdr_ok),
        .hdr_conn            (hdr_conn),
        .hdr_cid             (hdr_cid),
        .hdr_datao           (hdr_datao),
        .hdr_datal           (hdr_datal),
        .lk_enabled          (lk_enabled),
        .lk_hit              (lk_hit),
        .lk_range_ok         (lk_range_ok),
        .beat_first          (beat_first),
        .beat_write          (beat_write),
        .beat_place          (beat_place),
        .beat_line_end       (beat_line_end),
        .beat_cut            (beat_cut),
        .beat_data           (beat_data),
        .beat_mask           (beat_mask),
        .beat_high_lane      (beat_high_lane),
        .pdu_ptag            (pdu_ptag),
        .pdu_datal           (pdu_datal),
        .seal_valid          (seal_valid),
        .seal_late           (seal_late),
        .seal_ddgst_error    (seal_ddgst_error),
        .ev_pdu_placed       (ev_pdu_placed),
        .ev_hdgst_error      (ev_hdgst_error),
        .ev_ddgst_error      (ev_ddgst_error),
        .ev_frame_error      (ev_frame_error),
        .ev_check_error      (ev_check_error),
        .ev_drop_valid       (ev_drop_valid),
        .ev_drop_conn        (ev_drop_conn),
        .ev_drop_cause       (ev_drop_cause),
        .err_abort_valid     (err_abort_valid),
        .err_abort_conn      (err_abort_conn),
        .abort_request_valid (abort_request_valid),
        .abort_request_conn  (abort_request_conn)
    );

    // LOOKUP
    rds_lookup #(
        .NUM_CONN (NUM_CONN)
    ) u_lookup (
        .clk                 (core_clk),
        .rst_n               (core_rst_n_sync),
        .hdr_valid           (hdr_valid),
        .hdr_ok              (hdr_ok),
        .hdr_conn            (hdr_conn),
        .hdr_cid             (hdr_cid),
        .hdr_datao           (hdr_datao),
        .hdr_datal           (hdr_datal),
        .tbl_rd_a_valid      (tbl_rd_a_valid),
        .tbl_rd_a_entry      (tbl_rd_a_entry),
        .tbl_rd_data         (tbl_rd_data),
        .tbl_rd_macro_data   (tbl_rd_macro_data),
        .tbl_rd_select       (tbl_rd_select),
        .tbl_wr_a_valid      (tbl_wr_a_valid),
        .tbl_wr_a_entry      (tbl_wr_a_entry),
        .tbl_wr_a_data       (tbl_wr_a_data),
        .pa_rd_valid         (pa_rd_valid),
        .pa_rd_tag           (pa_rd_tag),
        .pa_rd_data          (pa_rd_data),
        .abort_request_valid (abort_request_valid),
        .abort_request_conn  (abort_request_conn),
        .err_abort_valid     (err_abort_valid),
        .err_abort_conn      (err_abort_conn),
        .conn_enable         (conn_enable),
        .conn_accept         (conn_accept),
        .debit_next_row      (debit_next_row),
        .debit_next_conn     (debit_next_conn),
        .debit_valid         (debit_valid),
        .debit_row           (debit_row),
        .debit_amount_n      (debit_amount_n),
        .debit_excess        (debit_excess),
        .slot_clr_valid      (slot_clr_valid),
        .slot_clr_conn       (slot_clr_conn),
        .slot_clr_slot       (slot_clr_slot),
        .lk_enabled          (lk_enabled),
        .lk_hit              (lk_hit),
        .lk_range_ok         (lk_range_ok),
        .lk_rot              (lk_rot),
        .lk_first_lane       (lk_first_lane),
        .lk_host_line        (lk_host_line)
    );

    // ALIGNER
    rds_aligner u_aligner (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .beat_first     (beat_first),
        .beat_write     (beat_write),
        .beat_data      (beat_data),
        .beat_mask      (beat_mask),
        .beat_high_lane (beat_high_lane),
        .lk_rot         (lk_rot),
        .line_low       (line_low),
        .line_high      (line_high),
        .line_back      (line_back),
        .line_end_lane  (line_end_lane),
        .wr_line        (wr_line),
        .bus_data       (bus_data),
        .bus_enable     (bus_enable),
        .bus_row        (bus_row),
        .bus_mask       (bus_mask)
    );

    // STAGING
    rds_staging u_staging (
        .clk                (core_clk),
        .rst_n              (core_rst_n_sync),
        .scan_en            (scan_en),
        .beat_first         (beat_first),
        .beat_write         (beat_write),
        .beat_place         (beat_place),
        .beat_line_end      (beat_line_end),
        .beat_cut           (beat_cut),
        .pdu_ptag           (pdu_ptag),
        .pdu_datal          (pdu_datal),
        .seal_valid         (seal_valid),
        .seal_late          (seal_late),
        .seal_ddgst_error   (seal_ddgst_error),
        .line_low           (line_low),
        .line_high          (line_high),
        .line_back          (line_back),
        .line_end_lane      (line_end_lane),
        .lk_first_lane      (lk_first_lane),
        .lk_host_line       (lk_host_line),
        .wr_line            (wr_line),
        .bus_data           (bus_data),
        .bus_enable         (bus_enable),
        .bus_row            (bus_row),
        .bus_mask           (bus_mask),
        .stage_hold         (stage_hold),
        .line_done          (line_done),
        .drain_ptr          (drain_ptr),
        .rd_valid           (rd_valid),
        .rd_line            (rd_line),
        .rd_data            (rd_data),
        .line_desc          (line_desc),
        .line_host_line     (line_host_line),
        .line_first_lane    (line_first_lane),
        .line_end_known     (line_end_known),
        .line_end_ptr       (line_end_ptr),
        .line_last_lane     (line_last_lane),
        .next_host_line     (next_host_line),
        .next_first_lane    (next_first_lane),
        .next_end_known     (next_end_known),
        .next_end_ptr       (next_end_ptr),
        .next_last_lane     (next_last_lane),
        .retire_desc        (retire_desc),
        .retire_sealed      (retire_sealed),
        .retire_ptag        (retire_ptag),
        .retire_datal       (retire_datal),
        .retire_ddgst_error (retire_ddgst_error),
        .retire_late        (retire_late),
        .desc_release       (desc_release)
    );

    // DRAIN
    rds_drain u_drain (
        .clk                (core_clk),
        .rst_n              (core_rst_n_sync),
        .scan_en            (scan_en),
        .line_done          (line_done),
        .drain_ptr          (drain_ptr),
        .rd_valid           (rd_valid),
        .rd_line            (rd_line),
        .rd_data            (rd_data),
        .line_desc          (line_desc),
        .line_host_line     (line_host_line),
        .line_first_lane    (line_first_lane),
        .line_end_known     (line_end_known),
        .line_end_ptr       (line_end_ptr),
        .line_last_lane     (line_last_lane),
        .next_host_line     (next_host_line),
        .next_first_lane    (next_first_lane),
        .next_end_known     (next_end_known),
        .next_end_ptr       (next_end_ptr),
        .next_last_lane     (next_last_lane),
        .retire_desc        (retire_desc),
        .retire_sealed      (retire_sealed),
        .retire_ptag        (retire_ptag),
        .retire_datal       (retire_datal),
        .retire_ddgst_error (retire_ddgst_error),
        .retire_late        (retire_late),
        .desc_release       (desc_release),
        .hw_valid_q         (hw_valid_q),
        .hw_ready           (hw_ready),
        .hw_addr            (hw_addr),
        .hw_data            (hw_data),
        .hw_strb            (hw_strb),
        .exp_rd_valid       (exp_rd_valid),
        .exp_rd_tag         (exp_rd_tag),
        .exp_rd_data        (exp_rd_data),
        .cnt_rd_valid       (cnt_rd_valid),
        .cnt_rd_tag         (cnt_rd_tag),
        .cnt_rd_data        (cnt_rd_data),
        .cnt_wr_valid       (cnt_wr_valid),
        .cnt_wr_all         (cnt_wr_all),
        .cnt_wr_tag         (cnt_wr_tag),
        .cnt_wr_data        (cnt_wr_data),
        .abort_upd_valid    (abort_upd_valid),
        .abort_upd_tag      (abort_upd_tag),
        .abort_upd_bytes    (abort_upd_bytes),
        .abort_upd_status   (abort_upd_status),
        .abort_upd_ready    (abort_upd_ready),
        .issue_upd_valid    (issue_upd_valid),
        .issue_upd_tag      (issue_upd_tag),
        .issue_upd_bytes    (issue_upd_bytes),
        .issue_upd_status   (issue_upd_status),
        .issue_upd_ready    (issue_upd_ready),
        .tag_free_valid     (tag_free_valid),
        .tag_free_tag       (tag_free_tag),
        .scrub_busy         (scrub_busy),
        .scrub_row          (scrub_row),
        .parent_wr_valid    (pa_wr_valid),
        .parent_wr_row      (pa_wr_tag[6:0]),
        .cpl_valid_q        (cpl_valid_q),
        .cpl_ready          (cpl_ready),
        .cpl_data           (cpl_data)
    );

    // SUB-COMMAND TABLE
    rds_subcmd_table #(
        .NUM_CONN (NUM_CONN)
    ) u_subcmd_table (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .scan_en        (scan_en),
        .tbl_rd_a_valid (tbl_rd_a_valid),
        .tbl_rd_a_entry (tbl_rd_a_entry),
        .tbl_rd_b_valid (tbl_rd_b_valid),
        .tbl_rd_b_entry (tbl_rd_b_entry),
        .tbl_rd_b_grant (tbl_rd_b_grant),
        .tbl_rd_data    (tbl_rd_data),
        .tbl_rd_macro_data (tbl_rd_macro_data),
        .tbl_rd_select  (tbl_rd_select),
        .tbl_wr_a_valid (tbl_wr_a_valid),
        .tbl_wr_a_entry (tbl_wr_a_entry),
        .tbl_wr_a_data  (tbl_wr_a_data),
        .tbl_wr_b_valid (tbl_wr_b_valid),
        .tbl_wr_b_entry (tbl_wr_b_entry),
        .tbl_wr_b_data  (tbl_wr_b_data),
        .tbl_wr_b_grant (tbl_wr_b_grant),
        .tbl_wr_c_valid (tbl_wr_c_valid),
        .tbl_wr_c_entry (tbl_wr_c_entry),
        .tbl_wr_c_data  (tbl_wr_c_data),
        .tbl_wr_c_grant (tbl_wr_c_grant),
        .scrub_busy     (scrub_busy),
        .scrub_row      (scrub_row)
    );

    // CONNECTION STATE
    rds_conn_state #(
        .NUM_CONN (NUM_CONN)
    ) u_conn_state (
        .clk                  (core_clk),
        .rst_n                (core_rst_n_sync),
        .scan_en              (scan_en),
        .conn_enable          (conn_enable),
        .conn_accept          (conn_accept),
        .debit_next_row       (debit_next_row),
        .debit_next_conn      (debit_next_conn),
        .debit_valid          (debit_valid),
        .debit_row            (debit_row),
        .debit_amount_n       (debit_amount_n),
        .debit_excess         (debit_excess),
        .underflow_valid      (underflow_valid),
        .underflow_conn       (underflow_conn),
        .slot_clr_valid       (slot_clr_valid),
        .slot_clr_conn        (slot_clr_conn),
        .slot_clr_slot        (slot_clr_slot),
        .issue_rd_conn        (issue_rd_conn),
        .issue_rd_row         (issue_rd_row),
        .issue_rd_load        (issue_rd_load),
        .issue_rd_outstanding (issue_rd_outstanding),
        .issue_rd_window      (issue_rd_window),
        .issue_rd_enable      (issue_rd_enable),
        .issue_rd_slots       (issue_rd_slots),
        .credit_load          (credit_load),
        .credit_load_port     (credit_load_port),
        .credit_valid         (credit_valid),
        .credit_row           (credit_row),
        .credit_conn          (credit_conn),
        .credit_amount        (credit_amount),
        .credit_slot          (credit_slot),
        .credit_accept        (credit_accept),
        .cfg_valid            (cfg_valid),
        .cfg_conn             (cfg_conn),
        .cfg_window           (cfg_window),
        .cfg_enable           (cfg_enable),
        .abort_disable_valid  (abort_disable_valid),
        .abort_disable_conn   (abort_disable_conn),
        .abort_clear_valid    (abort_clear_valid),
        .abort_clear_conn     (abort_clear_conn)
    );

    // COMMAND INTAKE
    rds_cmd_intake u_cmd_intake (
        .clk            (core_clk),
        .rst_n          (core_rst_n_sync),
        .scan_en        (scan_en),
        .cmd_valid      (cmd_valid),
        .cmd_ready_q    (cmd_ready_q),
        .cmd_data       (cmd_data),
        .scrub_busy     (scrub_busy),
        .queue_seg      (queue_seg),
        .pa_wr_valid    (pa_wr_valid),
        .pa_wr_tag      (pa_wr_tag),
        .pa_wr_data     (pa_wr_data),
        .pa_wr_grant    (pa_wr_grant),
        .exp_wr_valid   (exp_wr_valid),
        .exp_wr_tag     (exp_wr_tag),
        .exp_wr_data    (exp_wr_data),
        .tag_free_valid (tag_free_valid),
        .tag_free_tag   (tag_free_tag),
        .desc_valid     (desc_valid),
        .desc_tag       (desc_tag),
        .desc_length    (desc_length),
        .desc_queue     (desc_queue),
        .desc_handle    (desc_handle),
        .desc_segshift  (desc_segshift),
        .desc_bad       (desc_bad),
        .desc_pop       (desc_pop)
    );

    // ISSUE
    rds_issue #(
        .NUM_CONN (NUM_CONN)
    ) u_issue (
        .clk                  (core_clk),
        .rst_n                (core_rst_n_sync),
        .scan_en              (scan_en),
        .desc_valid           (desc_valid),
        .desc_tag             (desc_tag),
        .desc_length          (desc_length),
        .desc_queue           (desc_queue),
        .desc_handle          (desc_handle),
        .desc_segshift        (desc_segshift),
        .desc_bad             (desc_bad),
        .desc_pop             (desc_pop),
        .queue_path           (queue_path),
        .issue_rd_conn        (issue_rd_conn),
        .issue_rd_row         (issue_rd_row),
        .issue_rd_load        (issue_rd_load),
        .issue_rd_outstanding (issue_rd_outstanding),
        .issue_rd_window      (issue_rd_window),
        .issue_rd_enable      (issue_rd_enable),
        .issue_rd_slots       (issue_rd_slots),
        .credit_load          (credit_load),
        .credit_load_port     (credit_load_port),
        .credit_valid         (credit_valid),
        .credit_row           (credit_row),
        .credit_conn          (credit_conn),
        .credit_amount        (credit_amount),
        .credit_slot          (credit_slot),
        .credit_accept        (credit_accept),
        .tbl_wr_c_valid       (tbl_wr_c_valid),
        .tbl_wr_c_entry       (tbl_wr_c_entry),
        .tbl_wr_c_data        (tbl_wr_c_data),
        .tbl_wr_c_grant       (tbl_wr_c_grant),
        .issue_upd_valid      (issue_upd_valid),
        .issue_upd_tag        (issue_upd_tag),
        .issue_upd_bytes      (issue_upd_bytes),
        .issue_upd_status     (issue_upd_status),
        .issue_upd_ready      (issue_upd_ready),
        .sub_valid_q          (sub_valid_q),
        .sub_ready            (sub_ready),
        .sub_data             (sub_data),
        .abort_conn           (abort_disable_conn),
        .issue_busy           (issue_busy)
    );

    // PARENT TABLE
    rds_parent_table u_parent_table (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .pa_rd_valid  (pa_rd_valid),
        .pa_rd_tag    (pa_rd_tag),
        .pa_rd_data   (pa_rd_data),
        .pa_wr_valid  (pa_wr_valid),
        .pa_wr_tag    (pa_wr_tag),
        .pa_wr_data   (pa_wr_data),
        .pa_wr_grant  (pa_wr_grant),
        .exp_wr_valid (exp_wr_valid),
        .exp_wr_tag   (exp_wr_tag),
        .exp_wr_data  (exp_wr_data),
        .exp_rd_valid (exp_rd_valid),
        .exp_rd_tag   (exp_rd_tag),
        .exp_rd_data  (exp_rd_data),
        .cnt_rd_valid (cnt_rd_valid),
        .cnt_rd_tag   (cnt_rd_tag),
        .cnt_rd_data  (cnt_rd_data),
        .cnt_wr_valid (cnt_wr_valid),
        .cnt_wr_all   (cnt_wr_all),
        .cnt_wr_tag   (cnt_wr_tag),
        .cnt_wr_data  (cnt_wr_data)
    );

    // CONNECTION ABORT
    rds_conn_abort #(
        .NUM_CONN (NUM_CONN)
    ) u_conn_abort (
        .clk                 (core_clk),
        .rst_n               (core_rst_n_sync),
        .err_abort_valid     (err_abort_valid),
        .err_abort_conn      (err_abort_conn),
        .ahb_abort_valid     (ahb_abort_valid),
        .ahb_abort_conn      (ahb_abort_conn),
        .issue_busy          (issue_busy),
        .conn_accept         (conn_accept),
        .abort_disable_valid (abort_disable_valid),
        .abort_disable_conn  (abort_disable_conn),
        .abort_clear_valid   (abort_clear_valid),
        .abort_clear_conn    (abort_clear_conn),
        .tbl_rd_b_valid      (tbl_rd_b_valid),
        .tbl_rd_b_entry      (tbl_rd_b_entry),
        .tbl_rd_b_grant      (tbl_rd_b_grant),
        .tbl_rd_data         (tbl_rd_data),
        .tbl_wr_b_valid      (tbl_wr_b_valid),
        .tbl_wr_b_entry      (tbl_wr_b_entry),
        .tbl_wr_b_data       (tbl_wr_b_data),
        .tbl_wr_b_grant      (tbl_wr_b_grant),
        .abort_upd_valid     (abort_upd_valid),
        .abort_upd_tag       (abort_upd_tag),
        .abort_upd_bytes     (abort_upd_bytes),
        .abort_upd_status    (abort_upd_status),
        .abort_upd_ready     (abort_upd_ready),
        .abort_busy          (abort_busy),
        .abort_done          (abort_done)
    );

    // REGISTERS
    rds_regs #(
        .NUM_CONN (NUM_CONN)
    ) u_regs (
        .ahb_hclk        (ahb_hclk),
        .ahb_hresetn     (ahb_hresetn),
        .ahb_rst_n       (ahb_rst_n_sync),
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
        .clk             (core_clk),
        .rst_n           (core_rst_n_sync),
        .scrub_busy      (scrub_busy),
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

    // PORT GATING
    // A ready or valid falls together with its domain's reset, ahead of the registers behind it
    assign pdu_tready    = pdu_tready_q & core_port_rst_n;
    assign cmd_ready     = cmd_ready_q & core_port_rst_n;
    assign sub_valid     = sub_valid_q & core_port_rst_n;
    assign hw_valid      = hw_valid_q & core_port_rst_n;
    assign cpl_valid     = cpl_valid_q & core_port_rst_n;

endmodule
