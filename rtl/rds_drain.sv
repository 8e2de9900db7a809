// Drain of staged lines to host writes, parent byte counting and completions.
module rds_drain #(
    parameter int DESC_DEPTH = 16,
    parameter int DESC_BITS  = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // STAGING LINES
    input  logic [10:0]          line_done,
    output logic [10:0]          drain_ptr,
    output logic                 rd_valid,
    output logic [9:0]           rd_line,
    input  logic [255:0]         rd_data,

    // DESCRIPTOR OF THE LINES BEING READ
    output logic [DESC_BITS-1:0] line_desc,
    input  logic [58:0]          line_host_line,
    input  logic [4:0]           line_first_lane,
    input  logic                 line_end_known,
    input  logic [10:0]          line_end_ptr,
    input  logic [4:0]           line_last_lane,
    input  logic [58:0]          next_host_line,
    input  logic [4:0]           next_first_lane,
    input  logic                 next_end_known,
    input  logic [10:0]          next_end_ptr,
    input  logic [4:0]           next_last_lane,

    // DESCRIPTOR BEING RETIRED
    output logic [DESC_BITS-1:0] retire_desc,
    input  logic                 retire_sealed,
    input  logic [7:0]           retire_ptag,
    input  logic [17:0]          retire_datal,
    input  logic                 retire_ddgst_error,
    input  logic                 retire_late,
    output logic                 desc_release,

    // HOST WRITES
    output logic                 hw_valid_q,
    input  logic                 hw_ready,
    output logic [63:0]          hw_addr,
    output logic [255:0]         hw_data,
    output logic [31:0]          hw_strb,

    // PARENT COUNTER MEMORIES
    output logic                 exp_rd_valid,
    output logic [7:0]           exp_rd_tag,
    input  logic [31:0]          exp_rd_data,
    output logic                 cnt_rd_valid,
    output logic [7:0]           cnt_rd_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]          cnt_rd_data,      // bits 31:26 of a count word are always zero
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                 cnt_wr_valid,
    output logic                 cnt_wr_all,
    output logic [7:0]           cnt_wr_tag,
    output logic [31:0]          cnt_wr_data,

    // OTHER COUNTER UPDATES
    input  logic                 abort_upd_valid,
    input  logic [7:0]           abort_upd_tag,
    input  logic [21:0]          abort_upd_bytes,
    input  logic [3:0]           abort_upd_status,
    output logic                 abort_upd_ready,
    input  logic                 issue_upd_valid,
    input  logic [7:0]           issue_upd_tag,
    input  logic [21:0]          issue_upd_bytes,
    input  logic [3:0]           issue_upd_status,
    output logic                 issue_upd_ready,
    output logic                 tag_free_valid,
    output logic [7:0]           tag_free_tag,

    // SCRUB
    input  logic                 scrub_busy,
    input  logic [6:0]           scrub_row,

    // PARENT WRITE OF A NEW COMMAND
    input  logic                 parent_wr_valid,
    input  logic [6:0]           parent_wr_row,

    // COMPLETIONS
    output logic                 cpl_valid_q,
    input  logic                 cpl_ready,
    output logic [31:0]          cpl_data
);

    localparam int LINE_SLOTS = 5;    // output register and a four-entry queue
    localparam int CPL_DEPTH  = 8;

    // DESCRIPTOR FIELDS
    // The fields of the current descriptor and of the one after it are registered every cycle, so
    // the wide descriptor muxes stay out of the issue cycle. In the cycle after the drain moves on
    // to the next descriptor, the second set holds it. A field written at edge e is used from
    // cycle e + 1 on, and the staging writes every field at least a cycle before line_done lets the
    // drain reach the lines that need it.
    logic        moved;
    logic [58:0] cur_host_line;
    logic [4:0]  cur_first_lane;
    logic        cur_end_known;
    logic [10:0] cur_end_ptr;
    logic [4:0]  cur_last_lane;
    logic [58:0] nxt_host_line;
    logic [4:0]  nxt_first_lane;
    logic        nxt_end_known;
    logic [10:0] nxt_end_ptr;
    logic [4:0]  nxt_last_lane;
    logic [58:0] desc_host_line;
    logic [4:0]  desc_first_lane;
    logic        desc_end_known;
    logic [10:0] desc_end_ptr;
    logic [4:0]  desc_last_lane;

    always_ff @(posedge clk) begin
        cur_host_line  <= line_host_line;
        cur_first_lane <= line_first_lane;
        cur_end_known  <= line_end_known;
        cur_end_ptr    <= line_end_ptr;
        cur_last_lane  <= line_last_lane;
        nxt_host_line  <= next_host_line;
        nxt_first_lane <= next_first_lane;
        nxt_end_known  <= next_end_known;
        nxt_end_ptr    <= next_end_ptr;
        nxt_last_lane  <= next_last_lane;
    end

    assign desc_host_line  = moved ? nxt_host_line : cur_host_line;
    assign desc_first_lane = moved ? nxt_first_lane : cur_first_lane;
    assign desc_end_known  = moved ? nxt_end_known : cur_end_known;
    assign desc_end_ptr    = moved ? nxt_end_ptr : cur_end_ptr;
    assign desc_last_lane  = moved ? nxt_last_lane : cur_last_lane;

    // LINE ISSUE
    // A line is read once it is complete and a slot in the output queue is free for it. The
    // slot comes back one cycle after hw_ready took the line, because hw_ready only enables
    // registers.
    logic [2:0]  credits;
    logic        in_pdu;
    logic [58:0] next_line_addr;
    logic        line_ready;
    logic        issue;
    logic [58:0] issue_addr;
    logic        issue_last;
    logic [31:0] issue_strb;
    logic        accepted_q;

    assign line_ready = drain_ptr != line_done;
    assign issue      = line_ready & (credits != 3'd0);
    assign issue_addr = in_pdu ? next_line_addr : desc_host_line;
    assign issue_last = desc_end_known & ((drain_ptr + 11'd1) == desc_end_ptr);

    assign issue_strb = (in_pdu ? 32'hFFFFFFFF : 32'hFFFFFFFF << desc_first_lane)
                      & (issue_last ? 32'hFFFFFFFF >> (5'd31 - desc_last_lane) : 32'hFFFFFFFF);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits   <= 3'(LINE_SLOTS);
            drain_ptr <= '0;
            in_pdu    <= 1'b0;
            line_desc <= '0;
            moved     <= 1'b0;
            rd_valid  <= 1'b0;
        end else begin
            credits  <= credits - 3'(issue) + 3'(accepted_q);
            rd_valid <= issue;
            moved    <= issue & issue_last;
            if (issue) begin
                drain_ptr <= drain_ptr + 11'd1;
                in_pdu    <= ~issue_last;
                if (issue_last) begin
                    line_desc <= line_desc + 1'b1;
                end
            end
        end
    end

    // Both increments are formed beside the select, which keeps the wide muxes ahead of the adder.
    logic [58:0] first_line_next;
    logic [58:0] later_line_next;

    assign first_line_next = desc_host_line + 59'd1;
    assign later_line_next = next_line_addr + 59'd1;

    always_ff @(posedge clk) begin
        if (issue) begin
            next_line_addr <= in_pdu ? later_line_next : first_line_next;
        end
    end

    // READ PIPELINE
    logic                 p1_valid;
    logic [58:0]          p1_addr;
    logic [31:0]          p1_strb;
    logic                 p1_last;
    logic [DESC_BITS-1:0] p1_desc;
    logic                 p2_valid;
    logic [58:0]          p2_addr;
    logic [31:0]          p2_strb;
    logic                 p2_last;
    logic [DESC_BITS-1:0] p2_desc;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p2_valid <= 1'b0;
        end else begin
            p1_valid <= issue;
            p2_valid <= p1_valid;
        end
    end

    always_ff @(posedge clk) begin
        rd_line <= drain_ptr[9:0];
        p1_addr <= issue_addr;
        p1_strb <= issue_strb;
        p1_last <= issue_last;
        p1_desc <= line_desc;
        p2_addr <= p1_addr;
        p2_strb <= p1_strb;
        p2_last <= p1_last;
        p2_desc <= p1_desc;
    end

    // LINE DATA
    // Bytes outside the strobes are driven as zero, so no stale staging data leaves the block.
    logic [255:0] line_data;

    for (genvar i = 0; i < 32; i++) begin : g_data
        assign line_data[8*i +: 8] = rd_data[8*i +: 8] & {8{p2_strb[i]}};
    end

    // OUTPUT QUEUE
    // A line goes straight to the output register when the queue is empty and the register is
    // free, else into the queue. The entry at the write pointer is written with every line, and
    // the pointer moves only for a line that stays, which keeps hw_ready off the entries' clock gates.
    localparam int ENTRY_BITS = 256 + 59 + 32 + 1 + DESC_BITS;

    logic [ENTRY_BITS-1:0]      incoming;
    logic [3:0][ENTRY_BITS-1:0] queue_entry;
    logic [ENTRY_BITS-1:0]      queue_head;
    logic [2:0]                 queue_wr;
    logic [2:0]                 queue_rd;
    logic                       queue_empty;
    logic                       out_load;
    logic                       queue_push;
    logic                       queue_pop;
    logic [58:0]                out_addr;
    logic                       out_last;
    logic [DESC_BITS-1:0]       out_desc;

    assign incoming    = {line_data, p2_addr, p2_strb, p2_last, p2_desc};
    assign queue_empty = queue_wr == queue_rd;
    assign queue_head  = queue_entry[queue_rd[1:0]];
    assign out_load    = hw_ready | ~hw_valid_q;
    assign queue_pop   = out_load & ~queue_empty;
    assign queue_push  = p2_valid & ~(out_load & queue_empty);

    for (genvar e = 0; e < 4; e++) begin : g_queue
        logic                  write_here;
        logic                  entry_clk;
        logic [ENTRY_BITS-1:0] entry;

        assign write_here     = p2_valid & (queue_wr[1:0] == 2'(e));
        assign queue_entry[e] = entry;

        rds_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write_here),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_wr   <= '0;
            queue_rd   <= '0;
            hw_valid_q <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_wr <= queue_wr + 3'd1;
            end
            if (queue_pop) begin
                queue_rd <= queue_rd + 3'd1;
            end
            if (out_load) begin
                hw_valid_q <= ~queue_empty | p2_valid;
            end
        end
    end

    // The output register loads through a clock gate, so hw_ready reaches the gate's enable and a
    // few flops instead of the enables of all 353 output bits.
    logic out_clk;

    rds_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        {hw_data, out_addr, hw_strb, out_last, out_desc} <= queue_empty ? incoming : queue_head;
    end

    assign hw_addr = {out_addr, 5'd0};

    // ACCEPTED LINES
    logic                  accepted_last_q;
    logic [DESC_BITS-1:0]  accepted_desc_q;
    logic [DESC_DEPTH-1:0] lines_accepted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_q <= 1'b0;
        end else begin
            accepted_q <= hw_valid_q & hw_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (hw_valid_q & hw_ready) begin
            accepted_last_q <= out_last;
            accepted_desc_q <= out_desc;
        end
    end

    // PDU RETIREMENT
    // A PDU's bytes join its parent only after its last line has left on hw_* and its data digest
    // has been checked (or its early tlast seen), so that a completion never runs ahead of either.
    logic        own_valid;
    logic [7:0]  own_tag;
    logic [21:0] own_bytes;
    logic [3:0]  own_status;
    logic        own_grant;
    logic        retirable;

    assign retirable    = retire_sealed & lines_accepted[retire_desc];
    assign desc_release = retirable & (~own_valid | own_grant);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lines_accepted <= '0;
            retire_desc    <= '0;
            own_valid      <= 1'b0;
        end else begin
            for (int d = 0; d < DESC_DEPTH; d++) begin
                if (accepted_q && accepted_last_q && accepted_desc_q == DESC_BITS'(d)) begin
                    lines_accepted[d] <= 1'b1;
                end else if (desc_release && retire_desc == DESC_BITS'(d)) begin
                    lines_accepted[d] <= 1'b0;
                end
            end
            if (desc_release) begin
                retire_desc <= retire_desc + 1'b1;
                own_valid   <= 1'b1;
            end else if (own_grant) begin
                own_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (desc_release) begin
            own_tag    <= retire_ptag;
            own_bytes  <= {4'd0, retire_datal};
            own_status <= {2'b00, retire_late, retire_ddgst_error};
        end
    end

    // COUNTER UPDATE ARBITRATION
    // Abort and issue updates are rare and go first. Admission reserves room in the completion
    // queue for every update in the pipeline, so a completion never has to wait.
    logic        r_valid;
    logic        d_valid;
    logic        a_valid;
    logic        c_valid;
    logic [3:0]  cpl_count;
    logic        admit;
    logic [7:0]  pick_tag;
    logic [21:0] pick_bytes;
    logic [3:0]  pick_status;
    logic [7:0]  a_tag;
    logic [7:0]  a_partner;
    logic        abort_clash;
    logic        issue_clash;
    logic        own_clash;

    // Tags t and t ^ 128 share a row of the counter RAMs, which return unknown data for a row that
    // they write at the same edge. An update whose partner is in A would be read in R while the
    // partner writes back from C, so it waits a cycle. The same tag is served by the bypass. A new
    // command's parent write waits while R reads its row, so updates to that row also wait while the
    // write is pending, which keeps a stream of updates to the partner from holding it back.
    assign a_partner   = {~a_tag[7], a_tag[6:0]};
    assign abort_clash = (a_valid & (abort_upd_tag == a_partner)) | (parent_wr_valid & (abort_upd_tag[6:0] == parent_wr_row));
    assign issue_clash = (a_valid & (issue_upd_tag == a_partner)) | (parent_wr_valid & (issue_upd_tag[6:0] == parent_wr_row));
    assign own_clash   = (a_valid & (own_tag == a_partner)) | (parent_wr_valid & (own_tag[6:0] == parent_wr_row));

    assign admit           = ~scrub_busy & ((32'(cpl_count) + 32'(r_valid) + 32'(d_valid) + 32'(a_valid) + 32'(c_valid)) < CPL_DEPTH);
    assign abort_upd_ready = admit & abort_upd_valid & ~abort_clash;
    assign issue_upd_ready = admit & issue_upd_valid & ~abort_upd_valid & ~issue_clash;
    assign own_grant       = admit & own_valid & ~abort_upd_valid & ~issue_upd_valid & ~own_clash;

    always_comb begin
        if (abort_upd_valid) begin
            pick_tag    = abort_upd_tag;
            pick_bytes  = abort_upd_bytes;
            pick_status = abort_upd_status;
        end else if (issue_upd_valid) begin
            pick_tag    = issue_upd_tag;
            pick_bytes  = issue_upd_bytes;
            pick_status = issue_upd_status;
        end else begin
            pick_tag    = own_tag;
            pick_bytes  = own_bytes;
            pick_status = own_status;
        end
    end

    // COUNTER PIPELINE
    // R presents the reads, D registers the macro data, A adds, C compares and writes back.
    // The count RAM takes the write at the end of C, so an update up to three cycles behind
    // another on the same tag reads a stale or unknown row and takes the newer value from C, H1 or H2.
    logic [7:0]  r_tag;
    logic [21:0] r_bytes;
    logic [3:0]  r_status;
    logic [7:0]  d_tag;
    logic [21:0] d_bytes;
    logic [3:0]  d_status;
    logic [21:0] a_bytes;
    logic [3:0]  a_status;
    logic [25:0] a_count;
    logic [31:0] a_expect;
    logic [3:0]  a_select;         // one-hot: C, H1, H2 or the RAM
    logic [7:0]  c_tag;
    logic [21:0] c_sum;
    logic [3:0]  c_status;
    logic [31:0] c_expect;
    logic        h1_valid;
    logic [7:0]  h1_tag;
    logic [25:0] h1_value;
    logic [25:0] h2_value;
    logic        complete;
    logic [25:0] c_value;

    // STAGE D: BYPASS SELECT
    // The newest matching update wins. C is taken before its compare, as no update of a parent
    // can follow the one that completes it.
    logic [2:0] match_d;
    logic [3:0] select_d;

    assign match_d[0] = a_valid & (a_tag == d_tag);
    assign match_d[1] = c_valid & (c_tag == d_tag);
    assign match_d[2] = h1_valid & (h1_tag == d_tag);
    assign select_d   = {~|match_d, match_d[2] & ~match_d[1] & ~match_d[0], match_d[1] & ~match_d[0], match_d[0]};

    assign cnt_rd_valid = r_valid;
    assign cnt_rd_tag   = r_tag;
    assign exp_rd_valid = r_valid;
    assign exp_rd_tag   = r_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r_valid  <= 1'b0;
            d_valid  <= 1'b0;
            a_valid  <= 1'b0;
            c_valid  <= 1'b0;
            h1_valid <= 1'b0;
        end else begin
            r_valid  <= abort_upd_ready | issue_upd_ready | own_grant;
            d_valid  <= r_valid;
            a_valid  <= d_valid;
            c_valid  <= a_valid;
            h1_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        r_tag    <= pick_tag;
        r_bytes  <= pick_bytes;
        r_status <= pick_status;
        d_tag    <= r_tag;
        d_bytes  <= r_bytes;
        d_status <= r_status;
        a_tag    <= d_tag;
        a_bytes  <= d_bytes;
        a_status <= d_status;
        a_count  <= cnt_rd_data[25:0];
        a_expect <= exp_rd_data;
        a_select <= select_d;
        h1_tag   <= c_tag;
        h1_value <= c_value;
        h2_value <= h1_value;
    end

    // STAGE A: ADD
    // The count adds through a Kogge-Stone prefix network written out here, so that synthesis keeps its
    // depth instead of trading it for a ripple carry. Returns the carry out above the sum.
    function automatic logic [22:0] prefix_add(input logic [21:0] a, input logic [21:0] b, input logic carry_in);
        logic [21:0] generate_bits;
        logic [21:0] propagate_bits;
        logic [21:0] half_sum;
        logic [21:0] sum;

        half_sum         = a ^ b;
        generate_bits    = a & b;
        propagate_bits   = half_sum;
        generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
        for (int d = 1; d < 22; d = d * 2) begin
            for (int i = 21; i >= d; i--) begin
                generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - d]);
                propagate_bits[i] = propagate_bits[i] & propagate_bits[i - d];
            end
        end
        sum[0] = half_sum[0] ^ carry_in;
        for (int i = 1; i < 22; i++) begin
            sum[i] = half_sum[i] ^ generate_bits[i - 1];
        end
        return {generate_bits[21], sum};
    endfunction

    logic [25:0] base_value;
    // verilator lint_off UNUSEDSIGNAL
    logic [22:0] sum;          // a count never carries out of 22 bits
    // verilator lint_on UNUSEDSIGNAL

    assign base_value = ({c_status, c_sum} & {26{a_select[0]}})
                      | (h1_value & {26{a_select[1]}})
                      | (h2_value & {26{a_select[2]}})
                      | (a_count & {26{a_select[3]}});

    assign sum = prefix_add(base_value[21:0], a_bytes, 1'b0);

    always_ff @(posedge clk) begin
        c_tag    <= a_tag;
        c_sum    <= sum[21:0];
        c_status <= base_value[25:22] | a_status;
        c_expect <= a_expect;
    end

    // STAGE C: COMPARE AND WRITE BACK
    // A completed parent's row goes back to zero, so the next parent with its tag starts clean.
    assign complete = c_valid & (c_sum == c_expect[21:0]);
    assign c_value  = complete ? 26'd0 : {c_status, c_sum};

    assign cnt_wr_valid = scrub_busy | c_valid;
    assign cnt_wr_all   = scrub_busy;
    assign cnt_wr_tag   = scrub_busy ? {1'b0, scrub_row} : c_tag;
    assign cnt_wr_data  = scrub_busy ? 32'd0 : {6'd0, c_value};

    // COMPLETION QUEUE
    logic [21:0] cpl_entry [CPL_DEPTH];
    logic [3:0]  cpl_wr;
    logic [3:0]  cpl_rd;
    logic        cpl_empty;
    logic        cpl_load;

    assign cpl_empty = cpl_wr == cpl_rd;
    assign cpl_load  = cpl_ready | ~cpl_valid_q;
    assign cpl_count = cpl_wr - cpl_rd;

    always_ff @(posedge clk) begin
        if (complete) begin
            cpl_entry[cpl_wr[2:0]] <= {c_status, c_tag, c_expect[31:22]};
        end
    end

    // A tag is freed once its completion has left on cpl_*, so no new parent can take it first.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpl_wr         <= '0;
            cpl_rd         <= '0;
            cpl_valid_q    <= 1'b0;
            tag_free_valid <= 1'b0;
        end else begin
            tag_free_valid <= cpl_valid_q & cpl_ready;
            if (complete) begin
                cpl_wr <= cpl_wr + 4'd1;
            end
            if (cpl_load) begin
                cpl_valid_q <= ~cpl_empty;
                if (!cpl_empty) begin
                    cpl_rd <= cpl_rd + 4'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cpl_valid_q & cpl_ready) begin
            tag_free_tag <= cpl_data[17:10];
        end
        if (cpl_load && !cpl_empty) begin
            cpl_data <= {10'd0, cpl_entry[cpl_rd[2:0]]};
        end
    end

endmodule
