// Command intake: input register, parent tag allocation, descriptor queue and parent table writes.
module rds_cmd_intake (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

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
    // One free tag is held in reserve outside the bitmap, so an accepted command takes it at once. The
    // tag that a refill moves into the reserve is cleared from the bitmap one edge later, and is masked
    // out of it until then. That keeps cmd_valid, which arrives late, off the 256 bitmap flops.
    logic [255:0] free_tags;
    logic [255:0] free_now;
    logic         taken_pending;    // the reserve was loaded at the last edge, so its tag is still set in free_tags
    logic [15:0]  taken_group;      // one-hot group and position of the reserve tag
    logic [15:0]  taken_index;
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

    logic taken_masked;

    assign taken_masked = taken_pending & reserve_valid;

    for (genvar t = 0; t < 256; t++) begin : g_tag
        assign free_now[t] = free_tags[t] & ~(taken_masked & taken_group[t / 16] & taken_index[t % 16]);
    end

    for (genvar g = 0; g < 16; g++) begin : g_group
        assign group_any[g] = |free_now[16*g +: 16];
        assign group_low[g] = lowest_set(free_now[16*g +: 16]);
    end

    assign first_group        = lowest_set(group_any);
    assign first_tag          = {first_group, group_low[first_group]};
    assign first_any          = |group_any;
    assign refill             = ~reserve_valid | accept;
    assign reserve_valid_next = refill ? first_any : reserve_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_tags     <= '1;
            taken_pending <= 1'b0;
        end else begin
            for (int t = 0; t < 256; t++) begin
                free_tags[t] <= free_now[t] | (tag_free_valid & (tag_free_tag == 8'(t)));
            end
            taken_pending <= refill;
        end
    end

    // The reserve loads through a clock gate, so that cmd_valid reaches one enable instead of a hold
    // mux in front of each of its flops
    logic reserve_clk;

    rds_clock_gate u_reserve_gate (
        .clk         (clk),
        .enable      (refill | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (reserve_clk)
    );

    always_ff @(posedge reserve_clk) begin
        if (!rst_n) begin
            reserve_valid <= 1'b0;
            reserve_tag   <= '0;
        end else begin
            reserve_valid <= first_any;
            reserve_tag   <= first_tag;
        end
    end

    // The one-hot copies follow the lowest free tag in every cycle, since they matter only while
    // taken_pending is set, and so stay off the refill. They are found one-hot beside the binary
    // encoder, which spares them its encode and a decode.
    function automatic logic [15:0] lowest_one_hot(input logic [15:0] bits);
        logic [15:0] below;    // below[i]: a bit under i is set

        below = {bits[14:0], 1'b0};
        for (int d = 1; d < 16; d = d * 2) begin
            for (int i = 15; i >= d; i--) begin
                below[i] = below[i] | below[i - d];
            end
        end
        return bits & ~below;
    endfunction

    logic [15:0] first_group_one_hot;
    logic [15:0] first_index_one_hot;

    always_comb begin
        first_group_one_hot = lowest_one_hot(group_any);
        first_index_one_hot = '0;
        for (int g = 0; g < 16; g++) begin
            first_index_one_hot = first_index_one_hot
                                  | (lowest_one_hot(free_now[16*g +: 16]) & {16{first_group_one_hot[g]}});
        end
    end

    always_ff @(posedge clk) begin
        taken_group <= first_group_one_hot;
        taken_index <= first_index_one_hot;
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

    // The command registers load whenever the port is ready, whether or not a command comes, since
    // nothing reads them unless in_valid is set. This keeps cmd_valid off their enables.
    always_ff @(posedge clk) begin
        if (cmd_ready_q) begin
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
