// Connection abort: merges requests, disables the connection, retires its eight entries and clears its state.
module rds_conn_abort #(
    parameter int NUM_CONN = 80
) (
    input  logic        clk,
    input  logic        rst_n,

    // REQUESTS
    input  logic        err_abort_valid,
    input  logic [6:0]  err_abort_conn,
    input  logic        ahb_abort_valid,
    input  logic [6:0]  ahb_abort_conn,
    input  logic        issue_busy,

    // HEADER ACCEPTANCE
    output logic [NUM_CONN-1:0] conn_accept,

    // CONNECTION STATE
    output logic        abort_disable_valid,
    output logic [6:0]  abort_disable_conn,
    output logic        abort_clear_valid,
    output logic [6:0]  abort_clear_conn,

    // SUB-COMMAND TABLE
    output logic        tbl_rd_b_valid,
    output logic [9:0]  tbl_rd_b_entry,
    input  logic        tbl_rd_b_grant,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] tbl_rd_data,       // the walk needs valid, tag, length and received count
    // verilator lint_on UNUSEDSIGNAL
    output logic        tbl_wr_b_valid,
    output logic [9:0]  tbl_wr_b_entry,
    output logic [63:0] tbl_wr_b_data,
    input  logic        tbl_wr_b_grant,

    // PARENT UPDATE
    output logic        abort_upd_valid,
    output logic [7:0]  abort_upd_tag,
    output logic [21:0] abort_upd_bytes,
    output logic [3:0]  abort_upd_status,
    input  logic        abort_upd_ready,

    output logic        abort_busy,
    output logic        abort_done
);

    localparam logic [3:0] STATUS_LOST = 4'b0010;

    // Every header that saw the connection enabled has written its entry and debit this many cycles after the disable
    localparam int SETTLE_CYCLES = 6;

    typedef enum logic [3:0] {
        IDLE,
        DISABLE,
        SETTLE,
        READ,
        CAPTURE,
        MEASURE,
        RETIRE,
        CLEAR
    } state_t;

    state_t      state;
    logic [6:0]  conn;
    logic [2:0]  slot;
    logic [2:0]  settle_count;

    // PENDING REQUESTS
    // One bit per connection merges repeated requests, and the lowest pending connection goes next
    logic [NUM_CONN-1:0] pending;
    logic [NUM_CONN-1:0] request;
    logic [6:0]          next_conn;
    logic                any_pending;

    for (genvar c = 0; c < NUM_CONN; c++) begin : g_request
        assign request[c] = (err_abort_valid & (err_abort_conn == 7'(c)))
                            | (ahb_abort_valid & (ahb_abort_conn == 7'(c)));
    end

    // Lowest pending connection in two levels, eight groups of sixteen
    logic [127:0]    pending_wide;
    logic [7:0]      group_any;
    logic [7:0][3:0] group_low;
    logic [2:0]      first_group;

    function automatic logic [3:0] lowest_set(input logic [15:0] bits);
        lowest_set = '0;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_set = 4'(i);
            end
        end
    endfunction

    assign pending_wide = 128'(pending);

    for (genvar g = 0; g < 8; g++) begin : g_group
        assign group_any[g] = |pending_wide[16*g +: 16];
        assign group_low[g] = lowest_set(pending_wide[16*g +: 16]);
    end

    always_comb begin
        first_group = '0;
        for (int g = 7; g >= 0; g--) begin
            if (group_any[g]) begin
                first_group = 3'(g);
            end
        end
    end

    assign next_conn = {first_group, group_low[first_group]};

    assign any_pending = |pending;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            for (int c = 0; c < NUM_CONN; c++) begin
                if (state == DISABLE && conn == 7'(c)) begin
                    pending[c] <= 1'b0;
                end else if (request[c] && !(state != IDLE && conn == 7'(c))) begin
                    pending[c] <= 1'b1;
                end
            end
        end
    end

    // ENTRY WALK
    logic        entry_valid;
    logic [7:0]  entry_tag;
    logic [17:0] entry_seglen;
    logic [17:0] entry_received;
    logic [17:0] entry_bytes;
    logic        update_pending;
    logic        clear_pending;
    logic        update_left;
    logic        clear_left;

    assign update_left = update_pending & ~abort_upd_ready;
    assign clear_left  = clear_pending & ~tbl_wr_b_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            conn           <= '0;
            slot           <= '0;
            settle_count   <= '0;
            update_pending <= 1'b0;
            clear_pending  <= 1'b0;
            abort_done     <= 1'b0;
        end else begin
            abort_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (any_pending) begin
                        state <= DISABLE;
                        conn  <= next_conn;
                    end
                end
                DISABLE: begin
                    state        <= SETTLE;
                    settle_count <= '0;
                end
                // The walk waits for any issue choice in flight, which may still write an entry of this
                // connection, and for a sub-command of this connection that has not yet been handed over
                SETTLE: begin
                    if (settle_count != 3'(SETTLE_CYCLES - 1)) begin
                        settle_count <= settle_count + 3'd1;
                    end else if (!issue_busy) begin
                        state <= READ;
                        slot  <= '0;
                    end
                end
                READ: begin
                    if (tbl_rd_b_grant) begin
                        state <= CAPTURE;
                    end
                end
                CAPTURE: begin
                    state <= MEASURE;
                end
                MEASURE: begin
                    state          <= RETIRE;
                    update_pending <= entry_valid;
                    clear_pending  <= entry_valid;
                end
                RETIRE: begin
                    update_pending <= update_left;
                    clear_pending  <= clear_left;
                    if (!update_left && !clear_left) begin
                        slot  <= slot + 3'd1;
                        state <= (slot == 3'd7) ? CLEAR : READ;
                    end
                end
                CLEAR: begin
                    state      <= IDLE;
                    abort_done <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The remaining bytes are subtracted through a Kogge-Stone prefix network written out here, so that
    // synthesis keeps its depth instead of trading it for a ripple carry. Returns the carry out above
    // the sum.
    function automatic logic [18:0] prefix_add(input logic [17:0] a, input logic [17:0] b, input logic carry_in);
        logic [17:0] generate_bits;
        logic [17:0] propagate_bits;
        logic [17:0] half_sum;
        logic [17:0] sum;

        half_sum         = a ^ b;
        generate_bits    = a & b;
        propagate_bits   = half_sum;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int d = 1; d < 18; d = d * 2) begin
            for (int i = 17; i >= d; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - d];
            end
        end
        sum[0] = half_sum[0] ^ carry_in;
        for (int i = 1; i < 18; i++) begin
            sum[i] = half_sum[i] ^ generate_bits[i - 1];
        end
        return {generate_bits[17], sum};
    endfunction

    // verilator lint_off UNUSEDSIGNAL
    logic [18:0] remaining_bytes;    // the carry out is always set, as the received count never exceeds the length
    // verilator lint_on UNUSEDSIGNAL

    assign remaining_bytes = prefix_add(entry_seglen, ~entry_received, 1'b1);

    // The entry is registered straight from the macro, and its remaining bytes a cycle later
    always_ff @(posedge clk) begin
        if (state == CAPTURE) begin
            entry_valid    <= tbl_rd_data[0];
            entry_tag      <= tbl_rd_data[8:1];
            entry_seglen   <= tbl_rd_data[42:25];
            entry_received <= tbl_rd_data[60:43];
        end
        if (state == MEASURE) begin
            entry_bytes <= remaining_bytes[17:0];
        end
    end

    // OUTPUTS
    assign abort_disable_valid = state == DISABLE;
    assign abort_disable_conn  = conn;
    assign abort_clear_valid   = state == CLEAR;
    assign abort_clear_conn    = conn;

    assign tbl_rd_b_valid = state == READ;
    assign tbl_rd_b_entry = {conn, slot};
    assign tbl_wr_b_valid = clear_pending;
    assign tbl_wr_b_entry = {conn, slot};
    assign tbl_wr_b_data  = '0;

    assign abort_upd_valid  = update_pending;
    assign abort_upd_tag    = entry_tag;
    assign abort_upd_bytes  = {4'd0, entry_bytes};
    assign abort_upd_status = STATUS_LOST;

    assign abort_busy = (state != IDLE) | any_pending;

    // Headers of a connection are refused from its abort request on, ahead of the disable
    for (genvar c = 0; c < NUM_CONN; c++) begin : g_accept
        assign conn_accept[c] = ~pending[c] & ~((state != IDLE) & (conn == 7'(c)));
    end

endmodule
