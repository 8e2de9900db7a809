// Issue: cuts each command into segments, picks a connection of its path group and sends the sub-command.
module rds_issue #(
    parameter int NUM_CONN = 80
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // DESCRIPTOR FROM INTAKE
    input  logic                desc_valid,
    input  logic [7:0]          desc_tag,
    input  logic [21:0]         desc_length,
    input  logic [4:0]          desc_queue,
    input  logic [9:0]          desc_handle,
    input  logic [3:0]          desc_segshift,
    input  logic                desc_bad,
    output logic                desc_pop,

    input  logic [31:0][31:0]   queue_path,

    // CONNECTION STATE
    output logic [3:0][6:0]     issue_rd_conn,
    output logic [3:0][NUM_CONN-1:0] issue_rd_row, // one-hot member connections
    output logic                issue_rd_load,
    input  logic [3:0][23:0]    issue_rd_outstanding,
    input  logic [3:0][23:0]    issue_rd_window,
    input  logic [3:0]          issue_rd_enable,
    input  logic [3:0][7:0]     issue_rd_slots,
    output logic                credit_load,
    output logic [3:0]          credit_load_port,
    output logic                credit_valid,
    output logic [NUM_CONN-1:0] credit_row,
    output logic [6:0]          credit_conn,
    output logic [17:0]         credit_amount,
    output logic [2:0]          credit_slot,
    input  logic                credit_accept,

    // SUB-COMMAND TABLE
    output logic                tbl_wr_c_valid,
    output logic [9:0]          tbl_wr_c_entry,
    output logic [63:0]         tbl_wr_c_data,
    input  logic                tbl_wr_c_grant,

    // PARENT UPDATE
    output logic                issue_upd_valid,
    output logic [7:0]          issue_upd_tag,
    output logic [21:0]         issue_upd_bytes,
    output logic [3:0]          issue_upd_status,
    input  logic                issue_upd_ready,

    // SUB-COMMAND PORT
    output logic                sub_valid_q,
    input  logic                sub_ready,
    output logic [95:0]         sub_data,

    input  logic [6:0]          abort_conn,
    output logic                issue_busy
);

    localparam logic [3:0] STATUS_NOPATH = 4'b0100;
    localparam logic [3:0] STATUS_DESC   = 4'b1000;

    typedef enum logic [3:0] {
        IDLE,
        DESC,
        SEGMENT,
        READ,
        EVALUATE,
        PICK,
        WRITE,
        SEND,
        NOPATH
    } state_t;

    state_t state;

    // COMMAND
    logic [7:0]  cmd_tag;
    logic [4:0]  cmd_queue;
    logic [9:0]  cmd_handle;
    logic [3:0]  cmd_shift;
    logic [21:0] remaining;
    logic [20:0] offset;
    logic [11:0] index;
    logic [17:0] seg_size;
    logic [17:0] seg_len;
    logic [21:0] remaining_after;    // bytes left once this segment is sent
    logic        last_segment;

    assign seg_size = 18'd512 << cmd_shift;

    // MEMBERS
    logic [3:0][6:0]          member_conn;
    logic [3:0][NUM_CONN-1:0] member_row;
    logic [3:0]               member_on;
    logic [31:0]              path;

    assign path          = queue_path[cmd_queue];
    assign issue_rd_conn = member_conn;
    assign issue_rd_row  = member_row;
    assign issue_rd_load = state == READ;

    // The one-hot members drive the row selects of the four read ports, so they load through a
    // clock gate instead of a hold mux each
    logic member_clk;

    rds_clock_gate u_member_gate (
        .clk         (clk),
        .enable      (state == SEGMENT),
        .test_enable (scan_en),
        .gated_clk   (member_clk)
    );

    always_ff @(posedge member_clk) begin
        for (int m = 0; m < 4; m++) begin
            for (int r = 0; r < NUM_CONN; r++) begin
                member_row[m][r] <= path[8*m +: 7] == 7'(r);
            end
        end
    end

    // READ REGISTERS
    logic [3:0][23:0] rd_outstanding;
    logic [3:0][23:0] rd_window;
    logic [3:0]       rd_enable;
    logic [3:0][7:0]  rd_slots;

    // EVALUATION
    // Pairwise order is settled a cycle ahead of the pick, and a tie goes to the lower member
    logic [3:0]      enabled;
    logic [3:0]      eligible;
    logic [3:0][2:0] free_slot;
    logic [3:0][3:0] beats;          // beats[i][j]: member i wins against member j
    logic [3:0]      room;
    logic [3:0]      has_slot;
    logic [3:0][2:0] lowest_free;
    logic [3:0][3:0] beats_next;

    function automatic logic [2:0] lowest_clear(input logic [7:0] bits);
        lowest_clear = '0;
        for (int i = 7; i >= 0; i--) begin
            if (!bits[i]) begin
                lowest_clear = 3'(i);
            end
        end
    endfunction

    // Sums and compares go through a Kogge-Stone prefix network written out here, so that synthesis
    // keeps its depth instead of trading it for a ripple carry. Returns the carry out above the sum.
    function automatic logic [26:0] prefix_add(input logic [25:0] a, input logic [25:0] b, input logic carry_in);
        logic [25:0] generate_bits;
        logic [25:0] propagate_bits;
        logic [25:0] half_sum;
        logic [25:0] sum;

        half_sum         = a ^ b;
        generate_bits    = a & b;
        propagate_bits   = half_sum;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int d = 1; d < 26; d = d * 2) begin
            for (int i = 25; i >= d; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - d];
            end
        end
        sum[0] = half_sum[0] ^ carry_in;
        for (int i = 1; i < 26; i++) begin
            sum[i] = half_sum[i] ^ generate_bits[i - 1];
        end
        return {generate_bits[25], sum};
    endfunction

    // a <= b, as the carry out of b - a
    function automatic logic at_most(input logic [23:0] a, input logic [23:0] b);
        // verilator lint_off UNUSEDSIGNAL
        logic [26:0] difference;
        // verilator lint_on UNUSEDSIGNAL

        difference = prefix_add({2'b0, b}, {2'b0, ~a}, 1'b1);
        return difference[24];
    endfunction

    // outstanding + length <= window, as the sign of window - outstanding - length. The three terms
    // are reduced to two by one carry-save level, so the check takes a single carry chain.
    function automatic logic fits(input logic [23:0] outstanding, input logic [17:0] length, input logic [23:0] window);
        logic [25:0] window_term;
        logic [25:0] outstanding_term;
        logic [25:0] length_term;
        logic [25:0] save_sum;
        // verilator lint_off UNUSEDSIGNAL
        logic [25:0] save_carry;    // the top carry falls outside the 26-bit difference
        logic [26:0] difference;
        // verilator lint_on UNUSEDSIGNAL

        window_term      = {2'b0, window};
        outstanding_term = ~{2'b0, outstanding};
        length_term      = ~{8'b0, length};
        save_sum         = window_term ^ outstanding_term ^ length_term;
        save_carry       = (window_term & outstanding_term) | (window_term & length_term)
                           | (outstanding_term & length_term);

        // The two complements each need a 1 added: one enters below the shifted carries, one as carry in
        difference = prefix_add(save_sum, {save_carry[24:0], 1'b1}, 1'b1);
        return ~difference[25];
    endfunction

    for (genvar m = 0; m < 4; m++) begin : g_member
        assign room[m]        = (rd_outstanding[m] == 24'd0) | fits(rd_outstanding[m], seg_len, rd_window[m]);
        assign has_slot[m]    = ~&rd_slots[m];
        assign lowest_free[m] = lowest_clear(rd_slots[m]);

        for (genvar j = 0; j < 4; j++) begin : g_versus
            if (j < m) begin : g_lower
                assign beats_next[m][j] = ~at_most(rd_outstanding[j], rd_outstanding[m]);
            end else begin : g_higher
                assign beats_next[m][j] = at_most(rd_outstanding[m], rd_outstanding[j]);
            end
        end
    end

    // PICK
    logic [3:0] winner;
    logic [1:0] winner_index;
    logic       any_enabled;
    logic       any_eligible;
    logic [6:0] pick_conn;
    logic [2:0] pick_slot;

    for (genvar m = 0; m < 4; m++) begin : g_winner
        logic [3:0] wins;

        for (genvar j = 0; j < 4; j++) begin : g_against
            if (j == m) begin : g_self
                assign wins[j] = 1'b1;
            end else begin : g_other
                assign wins[j] = ~eligible[j] | beats[m][j];
            end
        end

        assign winner[m] = eligible[m] & (&wins);
    end

    // At most one member wins, so the index is a plain encode
    assign winner_index = {winner[2] | winner[3], winner[1] | winner[3]};
    assign any_enabled  = |enabled;
    assign any_eligible = |eligible;

    // WRITE PHASE
    logic credit_pending;
    logic table_pending;
    logic credit_left;
    logic table_left;
    logic send_load;

    assign credit_left = credit_pending & ~credit_accept;
    assign table_left  = table_pending & ~tbl_wr_c_grant;
    assign send_load   = (state == SEND) & (~sub_valid_q | sub_ready);

    assign credit_load      = state == PICK;
    assign credit_load_port = winner;
    assign credit_valid     = credit_pending;
    assign credit_conn      = pick_conn;
    assign credit_amount    = seg_len;
    assign credit_slot      = pick_slot;
    assign tbl_wr_c_valid   = table_pending;
    assign tbl_wr_c_entry   = {pick_conn, pick_slot};
    assign tbl_wr_c_data    = {3'd0, 18'd0, seg_len, cmd_shift, index, cmd_tag, 1'b1};

    // PARENT UPDATE
    assign issue_upd_valid  = (state == DESC) | (state == NOPATH);
    assign issue_upd_tag    = cmd_tag;
    assign issue_upd_bytes  = (state == NOPATH) ? remaining : 22'd0;
    assign issue_upd_status = (state == NOPATH) ? STATUS_NOPATH : STATUS_DESC;

    // A choice is busy from its read of the connection state until its credit and table entry are written.
    // For the connection being aborted it stays busy until its sub-command has been handed over, so that
    // the abort never counts a segment lost whose sub-command is still in the block.
    assign issue_busy = (state == READ) | (state == EVALUATE) | (state == PICK) | (state == WRITE)
                        | ((state == SEND) & (pick_conn == abort_conn))
                        | (sub_valid_q & (sub_data[22:16] == abort_conn));
    assign desc_pop   = (state == IDLE) & desc_valid;

    // STATE MACHINE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            credit_pending <= 1'b0;
            table_pending  <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (desc_valid) begin
                        state <= desc_bad ? DESC : SEGMENT;
                    end
                end
                DESC: begin
                    if (issue_upd_ready) begin
                        state <= IDLE;
                    end
                end
                SEGMENT: begin
                    state <= READ;
                end
                READ: begin
                    state <= EVALUATE;
                end
                EVALUATE: begin
                    state <= PICK;
                end
                PICK: begin
                    if (!any_enabled) begin
                        state <= NOPATH;
                    end else if (!any_eligible) begin
                        state <= SEGMENT;
                    end else begin
                        state          <= WRITE;
                        credit_pending <= 1'b1;
                        table_pending  <= 1'b1;
                    end
                end
                WRITE: begin
                    credit_pending <= credit_left;
                    table_pending  <= table_left;
                    if (!credit_left && !table_left) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (send_load) begin
                        state <= last_segment ? IDLE : SEGMENT;
                    end
                end
                NOPATH: begin
                    if (issue_upd_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // COMMAND AND SEGMENT REGISTERS
    always_ff @(posedge clk) begin
        if (state == IDLE && desc_valid) begin
            cmd_tag    <= desc_tag;
            cmd_queue  <= desc_queue;
            cmd_handle <= desc_handle;
            cmd_shift  <= desc_segshift;
            remaining  <= desc_length;
            offset     <= '0;
            index      <= '0;
        end else if (send_load) begin
            remaining <= remaining_after;
            offset    <= offset + {3'd0, seg_size};
            index     <= index + 12'd1;
        end

        if (state == SEGMENT) begin
            seg_len <= (remaining < {4'd0, seg_size}) ? remaining[17:0] : seg_size;
            for (int m = 0; m < 4; m++) begin
                member_conn[m] <= path[8*m +: 7];
                member_on[m]   <= path[8*m + 7] & ({1'b0, path[8*m +: 7]} < 8'(NUM_CONN));
            end
        end

        // The segment's length is fixed in SEGMENT, so what remains after it is worked out well ahead of SEND
        if (state == READ) begin
            remaining_after <= remaining - {4'd0, seg_len};
            last_segment    <= remaining == {4'd0, seg_len};
        end

        if (state == READ) begin
            rd_outstanding <= issue_rd_outstanding;
            rd_window      <= issue_rd_window;
            rd_enable      <= issue_rd_enable;
            rd_slots       <= issue_rd_slots;
        end

        if (state == EVALUATE) begin
            enabled   <= member_on & rd_enable;
            eligible  <= member_on & rd_enable & has_slot & room;
            free_slot <= lowest_free;
            beats     <= beats_next;
        end

        if (state == PICK) begin
            pick_conn <= member_conn[winner_index];
            pick_slot <= free_slot[winner_index];
            for (int r = 0; r < NUM_CONN; r++) begin
                credit_row[r] <= member_conn[winner_index] == 7'(r);
            end
        end
    end

    // SUB-COMMAND OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sub_valid_q <= 1'b0;
        end else if (send_load) begin
            sub_valid_q <= 1'b1;
        end else if (sub_ready) begin
            sub_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (send_load) begin
            sub_data <= {19'd0, cmd_handle, seg_len, offset, cmd_queue, pick_conn, cmd_tag, pick_slot, index[4:0]};
        end
    end

endmodule
