// Sub-command lookup of a PDU header: entry and range checks, entry update, window debit and host address.
module rds_lookup #(
    parameter int NUM_CONN = 80
) (
    input  logic                clk,
    input  logic                rst_n,

    // HEADER, STAGE 1
    input  logic                hdr_valid,
    input  logic                hdr_ok,
    input  logic [6:0]          hdr_conn,
    input  logic [15:0]         hdr_cid,
    input  logic [31:0]         hdr_datao,
    input  logic [31:0]         hdr_datal,

    // SUB-COMMAND TABLE
    output logic                tbl_rd_a_valid,
    output logic [9:0]          tbl_rd_a_entry,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0]         tbl_rd_data,       // the checks take the macros' data one by one
    // verilator lint_on UNUSEDSIGNAL
    input  logic [(NUM_CONN+15)/16-1:0][63:0] tbl_rd_macro_data,
    input  logic [(NUM_CONN+15)/16-1:0]       tbl_rd_select,
    output logic                tbl_wr_a_valid,
    output logic [9:0]          tbl_wr_a_entry,
    output logic [63:0]         tbl_wr_a_data,

    // PARENT HOST ADDRESS
    output logic                pa_rd_valid,
    output logic [7:0]          pa_rd_tag,
    input  logic [63:0]         pa_rd_data,

    // ABORT REQUESTS OF EARLIER HEADERS
    input  logic                abort_request_valid,
    input  logic [6:0]          abort_request_conn,
    input  logic                err_abort_valid,
    input  logic [6:0]          err_abort_conn,

    // CONNECTION STATE
    input  logic [NUM_CONN-1:0] conn_enable,       // software enable, cleared by an abort
    input  logic [NUM_CONN-1:0] conn_accept,       // enabled, with no abort waiting or running
    output logic [NUM_CONN-1:0] debit_next_row,    // one-hot row of the debit registered at the next edge
    output logic [6:0]          debit_next_conn,
    output logic                debit_valid,
    output logic [NUM_CONN-1:0] debit_row,
    output logic [23:0]         debit_amount_n,
    output logic                debit_excess,      // DATAL of 2^24 or more, always an underflow
    output logic                slot_clr_valid,
    output logic [6:0]          slot_clr_conn,
    output logic [2:0]          slot_clr_slot,

    // RESULT, STAGE 3
    output logic                lk_enabled,
    output logic                lk_hit,
    output logic                lk_range_ok,
    output logic [4:0]          lk_rot,            // (host address - 28) mod 32
    output logic [4:0]          lk_first_lane,     // host address mod 32

    // HOST LINE, STAGE 4
    output logic [58:0]         lk_host_line
);

    function automatic logic pick(input logic [NUM_CONN-1:0] vector, input logic [6:0] index);
        logic bit_value;
        bit_value = 1'b0;
        for (int c = 0; c < NUM_CONN; c++) begin
            if (index == 7'(c)) begin
                bit_value = vector[c];
            end
        end
        return bit_value;
    endfunction

    // OFFSET = index << (9 + SEGSHIFT), below 2 MiB, with SEGSHIFT above 8 taken as 8
    function automatic logic [21:9] segment_offset(input logic [11:0] index, input logic [3:0] segshift);
        logic [21:9] offset;
        offset = '0;
        for (int k = 0; k < 9; k++) begin
            if (segshift == 4'(k) || (k == 8 && segshift > 4'd8)) begin
                offset = 13'(index) << k;
            end
        end
        return offset;
    endfunction

    // The range compare goes through a Kogge-Stone prefix network written out here, so that synthesis
    // keeps its depth instead of trading it for a ripple carry. Returns the carry out above the sum.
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

    // a <= b, as the carry out of b - a
    function automatic logic at_most(input logic [17:0] a, input logic [17:0] b);
        // verilator lint_off UNUSEDSIGNAL
        logic [18:0] difference;
        // verilator lint_on UNUSEDSIGNAL

        difference = prefix_add(b, ~a, 1'b1);
        return difference[18];
    endfunction

    // STAGE 1: READ REQUESTS
    // Both macros sample the request at edge 2, so the table entry and the parent's host address
    // arrive together. The command ID carries the parent tag, which lets the two reads start at once.
    logic [9:0] entry1;

    assign entry1         = {hdr_conn, hdr_cid[7:5]};
    assign tbl_rd_a_valid = hdr_valid;
    assign tbl_rd_a_entry = entry1;
    assign pa_rd_valid    = hdr_valid;
    assign pa_rd_tag      = hdr_cid[15:8];

    // STAGE 1: HEADER ARITHMETIC
    logic [18:0] data_end1;
    logic        data_end_big1;
    logic        datao_big1;

    assign data_end1     = {1'b0, hdr_datao[17:0]} + {1'b0, hdr_datal[17:0]};
    assign datao_big1    = |hdr_datao[31:18];
    assign data_end_big1 = datao_big1 | (|hdr_datal[31:18]) | data_end1[18];

    // STAGE 1: ENTRY BYPASS
    // The table registers a write and the macro takes it one cycle later, so the two most recent
    // entry writes of this unit may still be missing from the read, or meet it at the same edge.
    // Headers are at least two cycles apart, which makes these the only writes that can hit the
    // entry being read. The whole entry is bypassed, as the macro output is not relied on then.
    logic        older_valid;
    logic [9:0]  older_entry;
    logic [63:0] older_data;
    logic        hit_newer;
    logic        hit_older;
    logic [63:1] bypass1;
    logic        newer_match;
    logic        older_match;
    logic        bypass_hit1;

    assign hit_newer   = tbl_wr_a_valid & (tbl_wr_a_entry == entry1);
    assign hit_older   = older_valid & (older_entry == entry1);
    assign bypass1     = hit_newer ? tbl_wr_a_data[63:1] : older_data[63:1];
    assign newer_match = tbl_wr_a_data[0] & (tbl_wr_a_data[8:1] == hdr_cid[15:8]) & (tbl_wr_a_data[13:9] == hdr_cid[4:0]);
    assign older_match = older_data[0] & (older_data[8:1] == hdr_cid[15:8]) & (older_data[13:9] == hdr_cid[4:0]);
    assign bypass_hit1 = hit_newer ? newer_match : older_match;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            older_valid <= 1'b0;
        end else begin
            older_valid <= tbl_wr_a_valid;
        end
    end

    always_ff @(posedge clk) begin
        older_entry <= tbl_wr_a_entry;
        older_data  <= tbl_wr_a_data;
    end

    // STAGE 2 REGISTERS
    logic        s2_valid;
    logic        s2_ok;
    logic [6:0]  s2_conn;
    logic [2:0]  s2_slot;
    logic [7:0]  s2_ptag;
    logic [4:0]  s2_seglo;
    logic [17:0] s2_datao;
    logic        s2_datao_big;
    logic [17:0] s2_data_end;
    logic        s2_data_end_big;
    logic [23:0] s2_datal;
    logic        s2_excess;
    logic        s2_enabled;
    logic        s2_accepting;
    logic        s2_bypass;
    logic [2:0]  s2_bypass_spare;
    logic [41:0] s2_bypass_fields;
    logic [17:0] s2_bypass_received;
    logic        s2_bypass_hit;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= hdr_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (hdr_valid) begin
            s2_ok              <= hdr_ok;
            s2_conn            <= hdr_conn;
            s2_slot            <= hdr_cid[7:5];
            s2_ptag            <= hdr_cid[15:8];
            s2_seglo           <= hdr_cid[4:0];
            s2_datao           <= hdr_datao[17:0];
            s2_datao_big       <= datao_big1;
            s2_data_end        <= data_end1[17:0];
            s2_data_end_big    <= data_end_big1;
            s2_datal           <= hdr_datal[23:0];
            s2_excess          <= |hdr_datal[31:24];
            s2_enabled         <= pick(conn_enable, hdr_conn);
            s2_accepting       <= pick(conn_accept, hdr_conn);
            s2_bypass          <= hit_newer | hit_older;
            s2_bypass_spare    <= bypass1[63:61];
            s2_bypass_fields   <= bypass1[42:1];
            s2_bypass_received <= bypass1[60:43];
            s2_bypass_hit      <= bypass_hit1;
        end
    end

    // STAGE 2: CONNECTION BLOCKED BY AN ABORT REQUEST
    // Every header after one that requests an abort of its connection is dropped without a second
    // request. The abort unit refuses the connection from the cycle after the request has been
    // registered, which the stage 1 sample of conn_accept sees only four headers' cycles later,
    // so the requests of the three stages ahead are compared here.
    logic       request_s5_valid;
    logic [6:0] request_s5_conn;
    logic       blocked2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_s5_valid <= 1'b0;
        end else begin
            request_s5_valid <= err_abort_valid;
        end
    end

    always_ff @(posedge clk) begin
        request_s5_conn <= err_abort_conn;
    end

    assign blocked2 = (abort_request_valid & (abort_request_conn == s2_conn))
                    | (err_abort_valid & (err_abort_conn == s2_conn))
                    | (request_s5_valid & (request_s5_conn == s2_conn));

    // STAGE 2: ENTRY FIELDS
    logic [2:0]  entry_spare;       // bits 63:61
    logic [41:0] entry_fields;      // bits 42:1, from the parent tag to SEGLEN

    assign entry_spare  = s2_bypass ? s2_bypass_spare : tbl_rd_data[63:61];
    assign entry_fields = s2_bypass ? s2_bypass_fields : tbl_rd_data[42:1];

    // STAGE 2: CHECKS
    // A placed PDU has DATAO equal to the bytes received, so the new count is DATAO + DATAL,
    // already summed in stage 1, and the segment is complete when that equals SEGLEN. A bypassed
    // entry is checked from registers beside the macro data, and the results are selected last.
    logic macro_hit2;
    logic macro_range2;
    logic macro_complete2;
    logic bypass_range2;
    logic bypass_complete2;
    logic hit2;
    logic range2;
    logic complete2;
    logic place2;

    // Each macro's data is checked beside the macro, and the one-hot read select picks among the
    // one-bit results, which keeps the wide select of the read data off these paths
    localparam int NUM_MACROS = (NUM_CONN + 15) / 16;

    logic [NUM_MACROS-1:0] macro_hits;
    logic [NUM_MACROS-1:0] macro_ranges;
    logic [NUM_MACROS-1:0] macro_completes;

    for (genvar m = 0; m < NUM_MACROS; m++) begin : g_macro_check
        // verilator lint_off UNUSEDSIGNAL
        logic [63:0] entry;
        // verilator lint_on UNUSEDSIGNAL

        assign entry              = tbl_rd_macro_data[m];
        assign macro_hits[m]      = entry[0] & (entry[8:1] == s2_ptag) & (entry[13:9] == s2_seglo);
        assign macro_ranges[m]    = (s2_datao == entry[60:43]) & at_most(s2_data_end, entry[42:25]);
        assign macro_completes[m] = s2_data_end == entry[42:25];
    end

    assign macro_hit2      = |(macro_hits & tbl_rd_select);
    assign macro_range2    = ~s2_datao_big & ~s2_data_end_big & |(macro_ranges & tbl_rd_select);
    assign macro_complete2 = |(macro_completes & tbl_rd_select);

    assign bypass_range2    = ~s2_datao_big & (s2_datao == s2_bypass_received) & ~s2_data_end_big
                              & at_most(s2_data_end, s2_bypass_fields[41:24]);
    assign bypass_complete2 = s2_data_end == s2_bypass_fields[41:24];

    assign hit2      = s2_accepting & ~blocked2 & (s2_bypass ? s2_bypass_hit : macro_hit2);
    assign range2    = s2_bypass ? bypass_range2 : macro_range2;
    assign complete2 = s2_bypass ? bypass_complete2 : macro_complete2;
    assign place2    = s2_valid & s2_ok & hit2 & range2;

    // STAGE 2: HOST ADDRESS TERMS
    // Only the low five bits of the host address are needed this early, for the rotation. The
    // segment offset is shifted for the macro data and the bypassed entry side by side.
    logic [5:0]  first_sum2;
    logic [21:9] segment2;

    assign first_sum2 = {1'b0, pa_rd_data[4:0]} + {1'b0, s2_datao[4:0]};
    assign segment2   = s2_bypass ? segment_offset(s2_bypass_fields[19:8], s2_bypass_fields[23:20])
                                  : segment_offset(tbl_rd_data[20:9], tbl_rd_data[24:21]);

    // STAGE 3: ENTRY WRITE AND SLOT RELEASE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_wr_a_valid <= 1'b0;
            slot_clr_valid <= 1'b0;
        end else begin
            tbl_wr_a_valid <= place2;
            slot_clr_valid <= place2 & complete2;
        end
    end

    always_ff @(posedge clk) begin
        tbl_wr_a_entry <= {s2_conn, s2_slot};
        tbl_wr_a_data  <= {entry_spare, s2_data_end, entry_fields, ~complete2};
        slot_clr_conn  <= s2_conn;
        slot_clr_slot  <= s2_slot;
    end

    // STAGE 2: ROW OF THE DEBIT
    logic [NUM_CONN-1:0] row2;

    for (genvar c = 0; c < NUM_CONN; c++) begin : g_row
        assign row2[c] = s2_conn == 7'(c);
    end

    // STAGE 3 REGISTERS
    logic        s3_debit;
    logic [6:0]  s3_conn;
    logic [23:0] s3_datal;
    logic        s3_excess;
    logic [16:0] s3_base_low;       // host line of the parent's buffer, low bits
    logic [41:0] s3_base_high;
    logic [21:9] s3_segment;
    logic [17:5] s3_datao;
    logic        s3_low_carry;
    logic [NUM_CONN-1:0] s3_row;    // s3_conn one-hot, for the connection state's read

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_debit <= 1'b0;
        end else begin
            s3_debit <= s2_valid & s2_ok & hit2;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            lk_enabled       <= s2_enabled & ~blocked2;
            lk_hit           <= hit2;
            lk_range_ok      <= range2;
            lk_first_lane    <= first_sum2[4:0];
            lk_rot           <= first_sum2[4:0] + 5'd4;
            s3_low_carry     <= first_sum2[5];
            s3_conn          <= s2_conn;
            s3_row           <= row2;
            s3_datal         <= s2_datal;
            s3_excess        <= s2_excess;
            s3_base_low      <= pa_rd_data[21:5];
            s3_base_high     <= pa_rd_data[63:22];
            s3_segment       <= segment2;
            s3_datao         <= s2_datao[17:5];
        end
    end

    // STAGE 3: HOST ADDRESS
    // DATAO is below the segment size for a placed PDU, so OR-ing it into the segment offset
    // replaces an adder. Only the line address is kept, and the five low bits, summed in stage 2,
    // enter as a carry. The offset is below 2^22 bytes, so the upper 42 bits of the line address
    // are the base or its increment, and the carry of a 17-bit add picks one.
    logic [21:5] offset3;
    logic [17:0] low_line3;
    logic [41:0] base_high_inc3;
    logic [58:0] host_line3;

    assign offset3        = {s3_segment, 4'd0} | {4'd0, s3_datao};
    assign low_line3      = {1'b0, s3_base_low} + {1'b0, offset3} + {17'd0, s3_low_carry};
    assign base_high_inc3 = s3_base_high + 42'd1;
    assign host_line3     = {low_line3[17] ? base_high_inc3 : s3_base_high, low_line3[16:0]};

    // The connection state reads the row's count a cycle ahead of the debit
    assign debit_next_row  = s3_row;
    assign debit_next_conn = s3_conn;

    // STAGE 4: WINDOW DEBIT
    // Placed PDUs and range failures debit, and both had an entry hit on an accepting connection.
    // The row is one-hot and the amount complemented here, one edge before the loop uses them.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            debit_valid <= 1'b0;
            debit_row   <= '0;
        end else begin
            debit_valid <= s3_debit;
            debit_row   <= s3_debit ? s3_row : '0;
        end
    end

    always_ff @(posedge clk) begin
        debit_amount_n <= ~s3_datal;
        debit_excess   <= s3_excess;
        lk_host_line   <= host_line3;
    end

endmodule
