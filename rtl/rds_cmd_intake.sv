// Command intake: input register, parent tag allocation, descriptor queue and parent table writes.
module rds_cmd_intake (
    input  logic             clk,
    input  logic             rst_n,

    // COMMAND PORT
    input  logic             cmd_valid,
    output logic             cmd_ready_q,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [127:0]     cmd_data,          // bits 127:101 are ignored by the specification
    // verilator lint_on UNUSEDSIGNAL

    input  logic             scrub_busy,
    input  logic [31:0][3:0] queue_seg,

    // PARENT TABLE
    output logic             pa_wr_valid,
    output logic [7:0]       pa_wr_tag,
    output logic [63:0]      pa_wr_data,
    input  logic             pa_wr_grant,
    output logic             exp_wr_valid,
    output logic [7:0]       exp_wr_tag,
    output logic [31:0]      exp_wr_data,

    // TAG RELEASE
    input  logic             tag_free_valid,
    input  logic [7:0]       tag_free_tag,

    // DESCRIPTOR TO ISSUE
    output logic             desc_valid,
    output logic [7:0]       desc_tag,
    output logic [21:0]      desc_length,
    output logic [4:0]       desc_queue,
    output logic [9:0]       desc_handle,
    output logic [3:0]       desc_segshift,
    output logic             desc_bad,
    input  logic             desc_pop
);

    localparam int DEPTH      = 4;
    localparam int PTR_BITS   = 3;
    localparam logic [21:0] MAX_LENGTH = 22'd2097152;

    logic accept;

    assign accept = cmd_valid & cmd_ready_q;

    // TAG ALLOCATION
    // One free tag is held in reserve outside the bitmap, so an accepted command takes it at once
    logic [255:0] free_tags;
    logic         reserve_valid;
    logic [7:0]   reserve_tag;
    logic         refill;
    logic [15:0]  group_any;
    logic [3:0]   group_low [16];
    logic [3:0]   first_group;
    logic [7:0]   first_tag;
    logic         first_any;
    logic         reserve_valid_next;

    function automatic logic [3:0] lowest_set(input logic [15:0] bits);
        lowest_set = '0;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i]) begin
                lowest_set = 4'(i);
            end
        end
    endfunction

    for (genvar g = 0; g < 16; g++) begin : g_group
        assign group_any[g] = |free_tags[16*g +: 16];
        assign group_low[g] = lowest_set(free_tags[16*g +: 16]);
    end

    assign first_group        = lowest_set(group_any);
    assign first_tag          = {first_group, group_low[first_group]};
    assign first_any          = |group_any;
    assign refill             = ~reserve_valid | accept;
    assign reserve_valid_next = refill ? first_any : reserve_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_tags     <= '1;
            reserve_valid <= 1'b0;
            reserve_tag   <= '0;
        end else begin
            for (int t = 0; t < 256; t++) begin
                if (tag_free_valid && tag_free_tag == 8'(t)) begin
                    free_tags[t] <= 1'b1;
                end else if (refill && first_any && first_tag == 8'(t)) begin
                    free_tags[t] <= 1'b0;
                end
            end
            if (refill) begin
                reserve_valid <= first_any;
                reserve_tag   <= first_tag;
            end
        end
    end

    // INPUT REGISTER
    logic        in_valid;
    logic [63:0] in_haddr;
    logic [21:0] in_length;
    logic [4:0]  in_queue;
    logic [9:0]  in_handle;
    logic [7:0]  in_tag;
    logic [3:0]  in_segshift;
    logic        in_bad;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            in_haddr  <= cmd_data[63:0];
            in_length <= cmd_data[85:64];
            in_queue  <= cmd_data[90:86];
            in_handle <= cmd_data[100:91];
            in_tag    <= reserve_tag;
        end
    end

    // The segment size is taken from the queue's register here, one cycle after acceptance
    assign in_segshift = (queue_seg[in_queue] > 4'd8) ? 4'd8 : queue_seg[in_queue];
    assign in_bad      = (in_length == 22'd0) | (in_length > MAX_LENGTH);

    // DESCRIPTOR QUEUE
    // Entries pass the parent write pointer before the issue may take them
    logic [63:0]         entry_haddr    [DEPTH];
    logic [7:0]          entry_tag      [DEPTH];
    logic [21:0]         entry_length   [DEPTH];
    logic [4:0]          entry_queue    [DEPTH];
    logic [9:0]          entry_handle   [DEPTH];
    logic [3:0]          entry_segshift [DEPTH];
    logic                entry_bad      [DEPTH];
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] parent_ptr;
    logic [PTR_BITS-1:0] read_ptr;
    logic                parent_advance;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            entry_haddr[write_ptr[1:0]]    <= in_haddr;
            entry_tag[write_ptr[1:0]]      <= in_tag;
            entry_length[write_ptr[1:0]]   <= in_length;
            entry_queue[write_ptr[1:0]]    <= in_queue;
            entry_handle[write_ptr[1:0]]   <= in_handle;
            entry_segshift[write_ptr[1:0]] <= in_segshift;
            entry_bad[write_ptr[1:0]]      <= in_bad;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= '0;
            parent_ptr <= '0;
            read_ptr   <= '0;
        end else begin
            if (in_valid) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (parent_advance) begin
                parent_ptr <= parent_ptr + 1'b1;
            end
            if (desc_pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
        end
    end

    // PARENT WRITES
    // The expected count is zero for an out-of-range length, so its DESC update completes the parent
    assign pa_wr_valid    = parent_ptr != write_ptr;
    assign pa_wr_tag      = entry_tag[parent_ptr[1:0]];
    assign pa_wr_data     = entry_haddr[parent_ptr[1:0]];
    assign parent_advance = pa_wr_grant;
    assign exp_wr_valid   = pa_wr_grant;
    assign exp_wr_tag     = entry_tag[parent_ptr[1:0]];
    assign exp_wr_data    = {entry_handle[parent_ptr[1:0]],
                             entry_bad[parent_ptr[1:0]] ? 22'd0 : entry_length[parent_ptr[1:0]]};

    // DESCRIPTOR
    assign desc_valid    = read_ptr != parent_ptr;
    assign desc_tag      = entry_tag[read_ptr[1:0]];
    assign desc_length   = entry_length[read_ptr[1:0]];
    assign desc_queue    = entry_queue[read_ptr[1:0]];
    assign desc_handle   = entry_handle[read_ptr[1:0]];
    assign desc_segshift = entry_segshift[read_ptr[1:0]];
    assign desc_bad      = entry_bad[read_ptr[1:0]];

    // READY
    // Occupancy counts the input register and the queue, so a command accepted now always finds room
    logic [PTR_BITS-1:0] occupancy;
    logic [PTR_BITS-1:0] occupancy_next;

    assign occupancy      = (write_ptr - read_ptr) + {{(PTR_BITS-1){1'b0}}, in_valid};
    assign occupancy_next = occupancy + {{(PTR_BITS-1){1'b0}}, accept} - {{(PTR_BITS-1){1'b0}}, desc_pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_ready_q <= 1'b0;
        end else begin
            cmd_ready_q <= ~scrub_busy & (occupancy_next < PTR_BITS'(DEPTH)) & reserve_valid_next;
        end
    end

endmodule
