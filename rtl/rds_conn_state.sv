// Connection contexts in flops: outstanding bytes, window, enable and slot bits, one clock gate per row.
module rds_conn_state #(
    parameter int NUM_CONN = 80
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // LOOKUP
    output logic [NUM_CONN-1:0] conn_enable,
    input  logic [NUM_CONN-1:0] conn_accept,     // no abort waiting or running
    input  logic [NUM_CONN-1:0] debit_next_row,    // one-hot row of the debit in the next cycle
    input  logic [6:0]          debit_next_conn,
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
    input  logic [3:0][NUM_CONN-1:0] issue_rd_row,  // the same connections, one-hot
    input  logic                issue_rd_load,     // the issue registers its read in this cycle
    output logic [3:0][23:0]    issue_rd_outstanding,
    output logic [3:0][23:0]    issue_rd_window,
    output logic [3:0]          issue_rd_enable,
    output logic [3:0][7:0]     issue_rd_slots,
    input  logic                credit_load,       // the issue picks a member in this cycle
    input  logic [3:0]          credit_load_port,  // one-hot read port of the member picked
    input  logic                credit_valid,
    input  logic [NUM_CONN-1:0] credit_row,        // one-hot
    input  logic [6:0]          credit_conn,
    input  logic [17:0]         credit_amount,     // segment length, steady from the pick to the credit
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

    // LOOP ADDER
    // Both loops add through a Kogge-Stone prefix network written out here, five levels of generate and
    // propagate for 24 bits, so that synthesis keeps its depth instead of trading it for a ripple carry.
    // Returns the carry out above the sum.
    function automatic logic [24:0] prefix_add(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
        logic [23:0] generate_bits;
        logic [23:0] propagate_bits;
        logic [23:0] half_sum;
        logic [23:0] sum;

        half_sum         = a ^ b;
        generate_bits    = a & b;
        propagate_bits   = half_sum;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);

        // Each level combines spans of width d. Bits are visited from the top, so bit i - d still
        // holds the previous level's value when bit i reads it.
        for (int d = 1; d < 24; d = d * 2) begin
            for (int i = 23; i >= d; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - d];
            end
        end

        sum[0] = half_sum[0] ^ carry_in;
        for (int i = 1; i < 24; i++) begin
            sum[i] = half_sum[i] ^ generate_bits[i - 1];
        end
        return {generate_bits[23], sum};
    endfunction

    // DEBIT LOOP
    // The row of a debit is known a cycle ahead, so its count is read through the one-hot AND-OR then
    // and registered in debit_current. A write to that row at the same edge is forwarded into the
    // register with the rows' own priority, so debit_current always equals the row in the debit's cycle.
    // The loop is then the register, the subtractor shared by all rows, the fan-out and the row select.
    logic [23:0] debit_read;
    logic [23:0] debit_current;
    logic [6:0]  debit_conn;
    logic [23:0] debit_result;
    logic        debit_carry;
    logic [23:0] credit_result;
    logic        debit_next_clear;
    logic        debit_next_debit;
    logic        debit_next_credit;

    always_comb begin
        debit_read = '0;
        for (int r = 0; r < NUM_CONN; r++) begin
            debit_read = debit_read | (outstanding[r] & {24{debit_next_row[r]}});
        end
    end

    assign debit_next_clear  = abort_clear_valid & (abort_clear_conn == debit_next_conn);
    assign debit_next_debit  = debit_valid & (debit_conn == debit_next_conn);
    assign debit_next_credit = credit_valid & (credit_conn == debit_next_conn);

    always_ff @(posedge clk) begin
        debit_conn <= debit_next_conn;
        if (!rst_n || debit_next_clear) begin
            debit_current <= '0;
        end else if (debit_next_debit) begin
            debit_current <= debit_result;
        end else if (debit_next_credit) begin
            debit_current <= credit_result;
        end else begin
            debit_current <= debit_read;
        end
    end

    assign {debit_carry, debit_result} = prefix_add(debit_current, debit_amount_n, 1'b1);

    // UNDERFLOW
    // A missing carry out of current + ~amount + 1 is a borrow, so the debit exceeded the outstanding bytes.
    // A debit too wide for the counter always exceeds it.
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
    // The credit's count is registered in credit_current the same way. Each issue read port keeps a
    // copy of its member's count from the issue's read on, following every write to that row, so that
    // the pick selects a register instead of the read mux. While the credit waits behind debits,
    // credit_current follows the writes to its own row.
    logic [3:0][23:0] member_count;
    logic [3:0]       port_clear;
    logic [3:0]       port_debit;
    logic [3:0]       port_credit;
    logic [23:0]      picked_count;
    logic [23:0]      credit_current;
    logic [17:0]      credit_length;    // copy of the segment length beside the adder
    logic             credit_next_clear;
    logic             credit_next_debit;
    logic             credit_next_credit;
    logic [23:0]      credit_next_count;

    for (genvar p = 0; p < 4; p++) begin : g_member
        assign port_clear[p]  = abort_clear_valid & (abort_clear_conn == issue_rd_conn[p]);
        assign port_debit[p]  = debit_valid & (debit_conn == issue_rd_conn[p]);
        assign port_credit[p] = credit_valid & (credit_conn == issue_rd_conn[p]);

        always_ff @(posedge clk) begin
            if (port_clear[p]) begin
                member_count[p] <= '0;
            end else if (port_debit[p]) begin
                member_count[p] <= debit_result;
            end else if (port_credit[p]) begin
                member_count[p] <= credit_result;
            end else if (issue_rd_load) begin
                member_count[p] <= issue_rd_outstanding[p];
            end
        end
    end

    always_comb begin
        picked_count = '0;
        for (int p = 0; p < 4; p++) begin
            picked_count = picked_count | (member_count[p] & {24{credit_load_port[p]}});
        end
    end

    assign credit_next_clear  = credit_load ? |(port_clear & credit_load_port)
                                            : abort_clear_valid & (abort_clear_conn == credit_conn);
    assign credit_next_debit  = credit_load ? |(port_debit & credit_load_port)
                                            : debit_valid & (debit_conn == credit_conn);
    assign credit_next_credit = credit_load ? |(port_credit & credit_load_port) : credit_valid;
    assign credit_next_count  = credit_load ? picked_count : credit_current;

    always_ff @(posedge clk) begin
        if (credit_load) begin
            credit_length <= credit_amount;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || credit_next_clear) begin
            credit_current <= '0;
        end else if (credit_next_debit) begin
            credit_current <= debit_result;
        end else if (credit_next_credit) begin
            credit_current <= credit_result;
        end else begin
            credit_current <= credit_next_count;
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    logic [24:0] credit_sum;    // the count wraps like the base counter, so the carry out is dropped
    // verilator lint_on UNUSEDSIGNAL

    assign credit_sum    = prefix_add(credit_current, {6'd0, credit_length}, 1'b0);
    assign credit_result = credit_sum[23:0];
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

        logic [23:0] row_outstanding;
        logic [23:0] row_window;
        logic        row_enable;
        logic [7:0]  row_slots;

        // Abort clear wins over a debit, and a debit over a credit, which the issue then repeats. The selects
        // are settled early, so the adder results pass a single AND-OR on their way into the row.
        logic take_debit;
        logic take_credit;
        logic keep_count;

        assign take_debit  = rst_n & ~clear_here & debit_here;
        assign take_credit = rst_n & ~clear_here & ~debit_here & credit_here;
        assign keep_count  = rst_n & ~clear_here & ~debit_here & ~credit_here;

        always_ff @(posedge row_clk) begin
            row_outstanding <= (debit_result & {24{take_debit}}) | (credit_result & {24{take_credit}})
                               | (row_outstanding & {24{keep_count}});
        end

        always_ff @(posedge row_clk) begin
            if (!rst_n) begin
                row_window      <= '0;
                row_enable      <= 1'b0;
                row_slots       <= '0;
            end else begin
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
    // The one-hot members select the rows, so each port is an AND-OR without a decoder
    for (genvar p = 0; p < 4; p++) begin : g_read
        logic [NUM_CONN-1:0] read_row;

        assign read_row = issue_rd_row[p];

        always_comb begin
            issue_rd_outstanding[p] = '0;
            issue_rd_window[p]      = '0;
            issue_rd_enable[p]      = 1'b0;
            issue_rd_slots[p]       = '0;
            for (int r = 0; r < NUM_CONN; r++) begin
                issue_rd_outstanding[p] = issue_rd_outstanding[p] | (outstanding[r] & {24{read_row[r]}});
                issue_rd_window[p]      = issue_rd_window[p] | (window[r] & {24{read_row[r]}});
                issue_rd_enable[p]      = issue_rd_enable[p] | (conn_enable[r] & conn_accept[r] & read_row[r]);
                issue_rd_slots[p]       = issue_rd_slots[p] | (slots[r] & {8{read_row[r]}});
            end
        end
    end

endmodule
