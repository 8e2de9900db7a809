// Connection contexts in flops: outstanding bytes, window, enable and slot bits, one clock gate per row.
module rds_conn_state #(
    parameter int NUM_CONN = 96
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // LOOKUP
    output logic [NUM_CONN-1:0] conn_enable,
    input  logic [NUM_CONN-1:0] conn_accept,     // no abort waiting or running
    input  logic                debit_valid,
    input  logic [NUM_CONN-1:0] debit_row,         // one-hot
    input  logic [23:0]         debit_amount_n,    // complemented debit
    input  logic                debit_excess,      // debit of 2^24 or more
    output logic                underflow_valid,
    output logic [6:0]          underflow_conn,
    input  logic                slot_clr_valid,
    input  logic [6:0]          slot_clr_conn,
    input  logic [2:0]          slot_clr_slot,

    // ISSUE
    input  logic [3:0][6:0]     issue_rd_conn,
    output logic [3:0][23:0]    issue_rd_outstanding,
    output logic [3:0][23:0]    issue_rd_window,
    output logic [3:0]          issue_rd_enable,
    output logic [3:0][7:0]     issue_rd_slots,
    input  logic                credit_valid,
    input  logic [NUM_CONN-1:0] credit_row,        // one-hot
    input  logic [23:0]         credit_amount,
    input  logic [2:0]          credit_slot,
    output logic                credit_accept,

    // CONFIGURATION
    input  logic                cfg_valid,
    input  logic [6:0]          cfg_conn,
    input  logic [23:0]         cfg_window,
    input  logic                cfg_enable,

    // ABORT
    input  logic                abort_disable_valid,
    input  logic [6:0]          abort_disable_conn,
    input  logic                abort_clear_valid,
    input  logic [6:0]          abort_clear_conn
);

    logic [23:0] outstanding [NUM_CONN];
    logic [23:0] window      [NUM_CONN];
    logic [7:0]  slots       [NUM_CONN];

    // DEBIT LOOP
    // One-hot row select into one subtractor shared by all rows, so the loop is a wide AND-OR, the adder and the
    // fan-out back to the rows
    logic [23:0] debit_current;
    logic [23:0] debit_result;
    logic        debit_carry;

    always_comb begin
        debit_current = '0;
        for (int r = 0; r < NUM_CONN; r++) begin
            debit_current = debit_current | (outstanding[r] & {24{debit_row[r]}});
        end
    end

    assign {debit_carry, debit_result} = {1'b0, debit_current} + {1'b0, debit_amount_n} + 25'd1;

    // UNDERFLOW
    // A missing carry out of current + ~amount + 1 is a borrow, so the debit exceeded the outstanding bytes.
    // A debit too wide for the counter always exceeds it.
    logic [6:0] debit_conn;

    always_comb begin
        debit_conn = '0;
        for (int r = 0; r < NUM_CONN; r++) begin
            debit_conn = debit_conn | (7'(r) & {7{debit_row[r]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            underflow_valid <= 1'b0;
            underflow_conn  <= '0;
        end else begin
            underflow_valid <= debit_valid & (~debit_carry | debit_excess);
            if (debit_valid) begin
                underflow_conn <= debit_conn;
            end
        end
    end

    // CREDIT LOOP
    // The credit reads the current count through its own mux and waits one cycle when a debit hits its row
    logic [23:0] credit_current;
    logic [23:0] credit_result;

    always_comb begin
        credit_current = '0;
        for (int r = 0; r < NUM_CONN; r++) begin
            credit_current = credit_current | (outstanding[r] & {24{credit_row[r]}});
        end
    end

    assign credit_result = credit_current + credit_amount;
    assign credit_accept = credit_valid & ~(debit_valid & |(debit_row & credit_row));

    // SLOT MASKS
    logic [7:0] set_mask;
    logic [7:0] release_mask;

    assign set_mask     = 8'b1 << credit_slot;
    assign release_mask = 8'b1 << slot_clr_slot;

    // ROWS
    for (genvar r = 0; r < NUM_CONN; r++) begin : g_row
        logic debit_here;
        logic credit_here;
        logic clear_here;
        logic disable_here;
        logic config_here;
        logic release_here;
        logic row_write;
        logic row_clk;

        assign debit_here   = debit_valid & debit_row[r];
        assign credit_here  = credit_valid & credit_row[r];
        assign clear_here   = abort_clear_valid & (abort_clear_conn == 7'(r));
        assign disable_here = abort_disable_valid & (abort_disable_conn == 7'(r));
        assign config_here  = cfg_valid & (cfg_conn == 7'(r));
        assign release_here = slot_clr_valid & (slot_clr_conn == 7'(r));
        // Aborts and configuration writes are rare, so they open every row's gate and leave the decode to the data
        assign row_write    = debit_here | credit_here | release_here | abort_clear_valid | abort_disable_valid
                              | cfg_valid | ~rst_n;

        rds_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (row_write),
            .test_enable (scan_en),
            .gated_clk   (row_clk)
        );

        // Abort clear wins over a debit, and a debit over a credit, which the issue then repeats
        logic [23:0] row_outstanding;
        logic [23:0] row_window;
        logic        row_enable;
        logic [7:0]  row_slots;

        always_ff @(posedge row_clk) begin
            if (!rst_n) begin
                row_outstanding <= '0;
                row_window      <= '0;
                row_enable      <= 1'b0;
                row_slots       <= '0;
            end else begin
                if (clear_here) begin
                    row_outstanding <= '0;
                end else if (debit_here) begin
                    row_outstanding <= debit_result;
                end else if (credit_here) begin
                    row_outstanding <= credit_result;
                end

                if (config_here) begin
                    row_window <= cfg_window;
                end

                if (disable_here) begin
                    row_enable <= 1'b0;
                end else if (config_here) begin
                    row_enable <= cfg_enable;
                end

                // Set and clear act on the current bits, so a release and an allocation in one cycle both land
                if (clear_here) begin
                    row_slots <= '0;
                end else begin
                    row_slots <= (row_slots & ~(release_mask & {8{release_here}})) | (set_mask & {8{credit_here}});
                end
            end
        end

        assign outstanding[r] = row_outstanding;
        assign window[r]      = row_window;
        assign conn_enable[r] = row_enable;
        assign slots[r]       = row_slots;
    end

    // ISSUE READ PORTS
    for (genvar p = 0; p < 4; p++) begin : g_read
        always_comb begin
            issue_rd_outstanding[p] = '0;
            issue_rd_window[p]      = '0;
            issue_rd_enable[p]      = 1'b0;
            issue_rd_slots[p]       = '0;
            for (int r = 0; r < NUM_CONN; r++) begin
                if (issue_rd_conn[p] == 7'(r)) begin
                    issue_rd_outstanding[p] = outstanding[r];
                    issue_rd_window[p]      = window[r];
                    issue_rd_enable[p]      = conn_enable[r] & conn_accept[r];
                    issue_rd_slots[p]       = slots[r];
                end
            end
        end
    end

endmodule
