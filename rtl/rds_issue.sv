// Issue: cuts each command into segments, picks a connection of its path group and sends the sub-command.
module rds_issue #(
    parameter int NUM_CONN = 96
) (
    input  logic                clk,
    input  logic                rst_n,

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
    input  logic [3:0][23:0]    issue_rd_outstanding,
    input  logic [3:0][23:0]    issue_rd_window,
    input  logic [3:0]          issue_rd_enable,
    input  logic [3:0][7:0]     issue_rd_slots,
    output logic                credit_valid,
    output logic [NUM_CONN-1:0] credit_row,
    output logic [23:0]         credit_amount,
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
    logic [3:0][6:0] member_conn;
    logic [3:0]      member_on;
    logic [31:0]     path;

    assign path          = queue_path[cmd_queue];
    assign issue_rd_conn = member_conn;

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

    for (genvar m = 0; m < 4; m++) begin : g_member
        logic [24:0] after_credit;

        assign after_credit   = {1'b0, rd_outstanding[m]} + {7'd0, seg_len};
        assign room[m]        = (rd_outstanding[m] == 24'd0) | (after_credit <= {1'b0, rd_window[m]});
        assign has_slot[m]    = ~&rd_slots[m];
        assign lowest_free[m] = lowest_clear(rd_slots[m]);

        for (genvar j = 0; j < 4; j++) begin : g_versus
            if (j < m) begin : g_lower
                assign beats_next[m][j] = rd_outstanding[m] < rd_outstanding[j];
            end else begin : g_higher
                assign beats_next[m][j] = rd_outstanding[m] <= rd_outstanding[j];
            end
        end
    end

    // PICK
    // verilator lint_off UNUSEDSIGNAL
    logic [3:0] winner;              // member 0 is the encode's zero
    // verilator lint_on UNUSEDSIGNAL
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

    assign credit_valid   = credit_pending;
    assign credit_amount  = {6'd0, seg_len};
    assign credit_slot    = pick_slot;
    assign tbl_wr_c_valid = table_pending;
    assign tbl_wr_c_entry = {pick_conn, pick_slot};
    assign tbl_wr_c_data  = {3'd0, 18'd0, seg_len, cmd_shift, index, cmd_tag, 1'b1};

    // PARENT UPDATE
    assign issue_upd_valid  = (state == DESC) | (state == NOPATH);
    assign issue_upd_tag    = cmd_tag;
    assign issue_upd_bytes  = (state == NOPATH) ? remaining : 22'd0;
    assign issue_upd_status = (state == NOPATH) ? STATUS_NOPATH : STATUS_DESC;

    // A choice is busy from its read of the connection state until its credit and table entry are written
    assign issue_busy = (state == READ) | (state == EVALUATE) | (state == PICK) | (state == WRITE);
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
