// Parent memories: host address RAM, expected bytes with handle, and the drained byte count.
module rds_parent_table (
    input  logic        clk,
    input  logic        scan_en,

    // HOST ADDRESS
    input  logic        pa_rd_valid,
    input  logic [7:0]  pa_rd_tag,
    output logic [63:0] pa_rd_data,
    input  logic        pa_wr_valid,
    input  logic [7:0]  pa_wr_tag,
    input  logic [63:0] pa_wr_data,
    output logic        pa_wr_grant,

    // EXPECTED BYTES AND HANDLE
    input  logic        exp_wr_valid,
    input  logic [7:0]  exp_wr_tag,
    input  logic [31:0] exp_wr_data,
    input  logic        exp_rd_valid,
    input  logic [7:0]  exp_rd_tag,
    output logic [31:0] exp_rd_data,

    // BYTE COUNT AND STATUS
    input  logic        cnt_rd_valid,
    input  logic [7:0]  cnt_rd_tag,
    output logic [31:0] cnt_rd_data,
    input  logic        cnt_wr_valid,
    input  logic        cnt_wr_all,
    input  logic [7:0]  cnt_wr_tag,
    input  logic [31:0] cnt_wr_data
);

    // HOST ADDRESS RAM
    // A header's read takes the single port, and the command's write waits. The command writes its
    // expected bytes with the same grant, so it also waits while the counter pipeline reads that row
    // of the expected-bytes RAM, whose read would return unknown data for the other tag of the row.
    logic exp_row_read;

    assign exp_row_read = exp_rd_valid & (exp_rd_tag[6:0] == exp_wr_tag[6:0]);
    assign pa_wr_grant  = pa_wr_valid & ~pa_rd_valid & ~exp_row_read;

    rds_sram_sp_256x64 u_addr_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .ce          (pa_rd_valid | pa_wr_valid),
        .we          (pa_wr_grant),
        .addr        (pa_rd_valid ? pa_rd_tag : pa_wr_tag),
        .wdata       (pa_wr_data),
        .rdata       (pa_rd_data)
    );

    // COUNTER RAMS
    // Tag bits 6:0 pick the row and tag bit 7 the half of it
    logic [63:0] exp_rdata;
    logic [63:0] cnt_rdata;
    logic        exp_half_q;
    logic        cnt_half_q;

    always_ff @(posedge clk) begin
        if (exp_rd_valid) begin
            exp_half_q <= exp_rd_tag[7];
        end
        if (cnt_rd_valid) begin
            cnt_half_q <= cnt_rd_tag[7];
        end
    end

    rds_sram_rf_128x64 u_expect_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .ren         (exp_rd_valid),
        .raddr       (exp_rd_tag[6:0]),
        .rdata       (exp_rdata),
        .wen         (exp_wr_valid),
        .waddr       (exp_wr_tag[6:0]),
        .wdata       ({exp_wr_data, exp_wr_data}),
        .wmask       (exp_wr_tag[7] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );

    assign exp_rd_data = exp_half_q ? exp_rdata[63:32] : exp_rdata[31:0];

    rds_sram_rf_128x64 u_count_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .ren         (cnt_rd_valid),
        .raddr       (cnt_rd_tag[6:0]),
        .rdata       (cnt_rdata),
        .wen         (cnt_wr_valid),
        .waddr       (cnt_wr_tag[6:0]),
        .wdata       ({cnt_wr_data, cnt_wr_data}),
        .wmask       (cnt_wr_all ? {64{1'b1}} : cnt_wr_tag[7] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
    );

    assign cnt_rd_data = cnt_half_q ? cnt_rdata[63:32] : cnt_rdata[31:0];

endmodule
