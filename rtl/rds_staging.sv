// Staging buffer: 1024 lines of 32 bytes in eight banks, line allocation and the per-PDU descriptor queue.
module rds_staging #(
    parameter int DESC_DEPTH  = 16,
    parameter int DESC_BITS   = 4,
    parameter int LINE_MARGIN = 16,
    parameter int DESC_MARGIN = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    // BEAT, STAGE 3
    input  logic                 beat_first,
    input  logic                 beat_write,
    input  logic                 beat_place,
    input  logic                 beat_line_end,
    input  logic                 beat_cut,
    input  logic [7:0]           pdu_ptag,
    input  logic [17:0]          pdu_datal,
    input  logic                 seal_valid,
    input  logic                 seal_late,
    input  logic                 seal_ddgst_error,
    input  logic                 line_low,
    input  logic                 line_high,
    input  logic                 line_back,
    input  logic [4:0]           line_end_lane,
    input  logic [4:0]           lk_first_lane,

    // HOST LINE, STAGE 4
    input  logic [58:0]          lk_host_line,

    // LOWER LINE OF THE BEAT, STAGE 4
    output logic [9:0]           wr_line,

    // WRITE BUS, STAGE 5
    input  logic [255:0]         bus_data,
    input  logic [7:0]           bus_enable,
    input  logic [7:0][6:0]      bus_row,
    input  logic [7:0][31:0]     bus_mask,

    // FLOW CONTROL
    output logic                 stage_hold,

    // DRAIN: LINES
    output logic [10:0]          line_done,        // lines below this pointer are written in full
    input  logic [10:0]          drain_ptr,        // lines below this pointer have been read
    input  logic                 rd_valid,
    input  logic [9:0]           rd_line,
    output logic [255:0]         rd_data,

    // DRAIN: DESCRIPTOR OF THE LINES BEING READ
    input  logic [DESC_BITS-1:0] line_desc,
    output logic [58:0]          line_host_line,
    output logic [4:0]           line_first_lane,
    output logic                 line_end_known,
    output logic [10:0]          line_end_ptr,
    output logic [4:0]           line_last_lane,
    output logic [58:0]          next_host_line,   // the same fields of the descriptor after it
    output logic [4:0]           next_first_lane,
    output logic                 next_end_known,
    output logic [10:0]          next_end_ptr,
    output logic [4:0]           next_last_lane,

    // DRAIN: DESCRIPTOR BEING RETIRED
    input  logic [DESC_BITS-1:0] retire_desc,
    output logic                 retire_sealed,
    output logic [7:0]           retire_ptag,
    output logic [17:0]          retire_datal,
    output logic                 retire_ddgst_error,
    output logic                 retire_late,
    input  logic                 desc_release
);

    // LINE POINTERS
    // Pointers carry a wrap bit above the ten line bits. The frontier is the next line that no
    // beat has touched, and a PDU takes its lines in order from it as its beats arrive.
    // The increments are formed from registers beside the line-use decode, which then only selects.
    // A PDU cut short by an early tlast ends with its last whole line: the upper line of the cut
    // beat is left out and goes to the next PDU, so no host line is written in part.
    logic [10:0] frontier;
    logic [10:0] low_q;
    logic [10:0] done_s4;
    logic [10:0] done_s5;
    logic [9:0]  frontier_less1;
    logic [10:0] frontier_plus1;
    logic [10:0] frontier_plus2;
    logic [10:0] low_plus1;
    logic [10:0] low_plus2;
    logic [9:0]  low3;
    logic [10:0] low_next;
    logic [10:0] written_next;
    logic [10:0] frontier_next;
    logic [10:0] done_next;

    assign frontier_less1 = frontier[9:0] - 10'd1;
    assign frontier_plus1 = frontier + 11'd1;
    assign frontier_plus2 = frontier + 11'd2;
    assign low_plus1      = low_q + 11'd1;
    assign low_plus2      = low_q + 11'd2;

    // The frontier after the beat is formed for both outcomes of line_high, which comes last from the
    // aligner's mask reduction and only selects.
    logic [10:0] written_high;
    logic [10:0] written_low;

    always_comb begin
        if (!beat_first) begin
            low3         = low_q[9:0];
            low_next     = low_plus1;
            written_high = beat_cut ? low_plus1 : low_plus2;
            written_low  = low_plus1;
        end else if (line_back) begin
            low3         = frontier_less1;
            low_next     = frontier;
            written_high = frontier_plus1;
            written_low  = frontier;
        end else begin
            low3         = frontier[9:0];
            low_next     = frontier_plus1;
            written_high = frontier_plus2;
            written_low  = frontier_plus1;
        end
    end

    assign written_next  = line_high ? written_high : written_low;
    assign frontier_next = beat_write ? written_next : frontier;

    // The lower line is complete once its beat is written, the upper one only at the PDU's end.
    logic [10:0] done_line;

    assign done_line = beat_line_end ? written_next : low_next;

    always_comb begin
        if (beat_write && (beat_line_end || line_low)) begin
            done_next = done_line;
        end else begin
            done_next = done_s4;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frontier  <= '0;
            low_q     <= '0;
            done_s4   <= '0;
            done_s5   <= '0;
            line_done <= '0;
        end else begin
            frontier  <= frontier_next;
            done_s4   <= done_next;
            done_s5   <= done_s4;
            line_done <= done_s5;
            if (beat_write) begin
                low_q <= low_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        wr_line <= low3;
    end

    // FLOW CONTROL
    // The hold acts at the input slice, so the margins cover the beats between the slice and
    // stage 3 plus the cycle of this register: four beats, of which at most two are first beats.
    logic [10:0]        lines_used;
    logic [DESC_BITS:0] desc_count;

    assign lines_used = frontier - drain_ptr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_hold <= 1'b0;
        end else begin
            stage_hold <= (lines_used >= 11'(1024 - LINE_MARGIN)) | (32'(desc_count) >= DESC_DEPTH - DESC_MARGIN);
        end
    end

    // STAGING MACROS
    logic [7:0][3:0][63:0] bank_rdata;
    logic [7:0]            read_bank_q;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        for (genvar l = 0; l < 4; l++) begin : g_lane
            logic [63:0] wmask;

            for (genvar k = 0; k < 8; k++) begin : g_byte
                assign wmask[8*k +: 8] = {8{bus_mask[b][8*l + k]}};
            end

            rds_sram_rf_128x64 u_sram (
                .clk         (clk),
                .test_enable (scan_en),
                .ren         (rd_valid & (rd_line[2:0] == 3'(b))),
                .raddr       (rd_line[9:3]),
                .rdata       (bank_rdata[b][l]),
                .wen         (bus_enable[b]),
                .waddr       (bus_row[b]),
                .wdata       (bus_data[64*l +: 64]),
                .wmask       (wmask)
            );
        end
    end

    // READ DATA
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_bank_q <= '0;
        end else if (rd_valid) begin
            read_bank_q <= 8'd1 << rd_line[2:0];
        end
    end

    always_comb begin
        rd_data = '0;
        for (int b = 0; b < 8; b++) begin
            rd_data = rd_data | (bank_rdata[b] & {256{read_bank_q[b]}});
        end
    end

    // DESCRIPTOR QUEUE
    // One entry per placed PDU, created by its first beat. The host line follows one cycle later
    // from the lookup, and so does the line end of the last data beat, taken from the frontier
    // register. Both are in place before line_done lets the drain reach the lines.
    logic [DESC_BITS-1:0] desc_tail;
    logic [DESC_BITS-1:0] current_desc;
    logic [DESC_BITS-1:0] host_desc;
    logic                 host_pending;
    logic                 end_pending;
    logic [DESC_BITS-1:0] end_desc;
    logic [4:0]           end_lane_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            desc_tail    <= '0;
            desc_count   <= '0;
            host_pending <= 1'b0;
            end_pending  <= 1'b0;
        end else begin
            host_pending <= beat_place;
            end_pending  <= beat_line_end;
            if (beat_place) begin
                desc_tail <= desc_tail + 1'b1;
            end
            desc_count <= desc_count + (DESC_BITS + 1)'(beat_place) - (DESC_BITS + 1)'(desc_release);
        end
    end

    always_ff @(posedge clk) begin
        if (beat_place) begin
            current_desc <= desc_tail;
            host_desc    <= desc_tail;
        end
        end_desc   <= beat_place ? desc_tail : current_desc;
        end_lane_q <= beat_cut ? 5'd31 : line_end_lane;
    end

    logic [DESC_DEPTH-1:0][58:0] entry_host_line;
    logic [DESC_DEPTH-1:0][4:0]  entry_first_lane;
    logic [DESC_DEPTH-1:0][7:0]  entry_ptag;
    logic [DESC_DEPTH-1:0][17:0] entry_datal;
    logic [DESC_DEPTH-1:0]       entry_end_known;
    logic [DESC_DEPTH-1:0][10:0] entry_end_ptr;
    logic [DESC_DEPTH-1:0][4:0]  entry_last_lane;
    logic [DESC_DEPTH-1:0]       entry_sealed;
    logic [DESC_DEPTH-1:0]       entry_ddgst;
    logic [DESC_DEPTH-1:0]       entry_late;

    for (genvar d = 0; d < DESC_DEPTH; d++) begin : g_desc
        logic        create_here;
        logic        host_here;
        logic        end_here;
        logic        seal_here;
        logic        release_here;
        logic        entry_clk;
        logic [58:0] host_line;
        logic [4:0]  first_lane;
        logic [7:0]  ptag;
        logic [17:0] datal;
        logic        end_known;
        logic [10:0] end_ptr;
        logic [4:0]  last_lane;
        logic        sealed;
        logic        ddgst;
        logic        late;

        assign create_here  = beat_place & (desc_tail == DESC_BITS'(d));
        assign host_here    = host_pending & (host_desc == DESC_BITS'(d));
        assign end_here     = end_pending & (end_desc == DESC_BITS'(d));
        assign seal_here    = seal_valid & (current_desc == DESC_BITS'(d));
        assign release_here = desc_release & (retire_desc == DESC_BITS'(d));

        // Entries change a few times in their life, so each has its own clock gate.
        rds_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (create_here | host_here | end_here | seal_here | release_here | ~rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                end_known <= 1'b0;
                sealed    <= 1'b0;
            end else if (create_here || release_here) begin
                end_known <= 1'b0;
                sealed    <= 1'b0;
            end else begin
                if (end_here) begin
                    end_known <= 1'b1;
                end
                if (seal_here) begin
                    sealed <= 1'b1;
                end
            end
        end

        always_ff @(posedge entry_clk) begin
            if (create_here) begin
                first_lane <= lk_first_lane;
                ptag       <= pdu_ptag;
                datal      <= pdu_datal;
            end
            if (host_here) begin
                host_line <= lk_host_line;
            end
            if (end_here) begin
                end_ptr   <= frontier;
                last_lane <= end_lane_q;
            end
            if (seal_here) begin
                ddgst <= seal_ddgst_error;
                late  <= seal_late;
            end
        end

        assign entry_host_line[d]  = host_line;
        assign entry_first_lane[d] = first_lane;
        assign entry_ptag[d]       = ptag;
        assign entry_datal[d]      = datal;
        assign entry_end_known[d]  = end_known;
        assign entry_end_ptr[d]    = end_ptr;
        assign entry_last_lane[d]  = last_lane;
        assign entry_sealed[d]     = sealed;
        assign entry_ddgst[d]      = ddgst;
        assign entry_late[d]       = late;
    end

    // DESCRIPTOR READ PORTS
    assign line_host_line     = entry_host_line[line_desc];
    assign line_first_lane    = entry_first_lane[line_desc];
    assign line_end_known     = entry_end_known[line_desc];
    assign line_end_ptr       = entry_end_ptr[line_desc];
    assign line_last_lane     = entry_last_lane[line_desc];
    assign next_host_line     = entry_host_line[line_desc + 1'b1];
    assign next_first_lane    = entry_first_lane[line_desc + 1'b1];
    assign next_end_known     = entry_end_known[line_desc + 1'b1];
    assign next_end_ptr       = entry_end_ptr[line_desc + 1'b1];
    assign next_last_lane     = entry_last_lane[line_desc + 1'b1];
    assign retire_sealed      = entry_sealed[retire_desc];
    assign retire_ptag        = entry_ptag[retire_desc];
    assign retire_datal       = entry_datal[retire_desc];
    assign retire_ddgst_error = entry_ddgst[retire_desc];
    assign retire_late        = entry_late[retire_desc];

endmodule
