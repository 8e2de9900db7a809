// Sub-command table in register-file macros, 16 connections of 8 slots per macro, with its reset scrub.
module rds_subcmd_table #(
    parameter int NUM_CONN = 80
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // READ PORT A, LOOKUP
    input  logic        tbl_rd_a_valid,
    input  logic [9:0]  tbl_rd_a_entry,
    // READ PORT B, ABORT
    input  logic        tbl_rd_b_valid,
    input  logic [9:0]  tbl_rd_b_entry,
    output logic        tbl_rd_b_grant,
    output logic [63:0] tbl_rd_data,
    output logic [(NUM_CONN+15)/16-1:0][63:0] tbl_rd_macro_data,   // every macro's read data, for checks
    output logic [(NUM_CONN+15)/16-1:0]       tbl_rd_select,       // one-hot macro of the last read

    // WRITE PORTS
    input  logic        tbl_wr_a_valid,
    input  logic [9:0]  tbl_wr_a_entry,
    input  logic [63:0] tbl_wr_a_data,
    input  logic        tbl_wr_b_valid,
    input  logic [9:0]  tbl_wr_b_entry,
    input  logic [63:0] tbl_wr_b_data,
    output logic        tbl_wr_b_grant,
    input  logic        tbl_wr_c_valid,
    input  logic [9:0]  tbl_wr_c_entry,
    input  logic [63:0] tbl_wr_c_data,
    output logic        tbl_wr_c_grant,

    // SCRUB
    output logic        scrub_busy,
    output logic [6:0]  scrub_row
);

    localparam int NUM_MACROS = (NUM_CONN + 15) / 16;

    // SCRUB
    // Every row of every macro is written with zero after reset, one row a cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scrub_busy <= 1'b1;
            scrub_row  <= '0;
        end else if (scrub_busy) begin
            scrub_row <= scrub_row + 7'd1;
            if (scrub_row == 7'd127) begin
                scrub_busy <= 1'b0;
            end
        end
    end

    // READ ARBITRATION
    logic                  read_valid;
    logic [9:0]            read_entry;
    logic [NUM_MACROS-1:0] read_select_q;    // one-hot macro of the last read

    assign tbl_rd_b_grant = tbl_rd_b_valid & ~tbl_rd_a_valid & ~scrub_busy;
    assign read_valid     = tbl_rd_a_valid | tbl_rd_b_grant;
    assign read_entry     = tbl_rd_a_valid ? tbl_rd_a_entry : tbl_rd_b_entry;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_select_q <= NUM_MACROS'(1);
        end else if (read_valid) begin
            for (int m = 0; m < NUM_MACROS; m++) begin
                read_select_q[m] <= read_entry[9:7] == 3'(m);
            end
        end
    end

    // WRITE ARBITRATION
    // The winner is registered and reaches the macro one cycle later
    logic        write_a;
    logic        write_b;
    logic        write_c;
    logic        pending_valid;
    logic [9:0]  pending_entry;
    logic [63:0] pending_data;

    assign write_a        = tbl_wr_a_valid & ~scrub_busy;
    assign write_b        = tbl_wr_b_valid & ~scrub_busy & ~tbl_wr_a_valid;
    assign write_c        = tbl_wr_c_valid & ~scrub_busy & ~tbl_wr_a_valid & ~tbl_wr_b_valid;
    assign tbl_wr_b_grant = write_b;
    assign tbl_wr_c_grant = write_c;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= write_a | write_b | write_c;
        end
    end

    always_ff @(posedge clk) begin
        if (write_a) begin
            pending_entry <= tbl_wr_a_entry;
            pending_data  <= tbl_wr_a_data;
        end else if (write_b) begin
            pending_entry <= tbl_wr_b_entry;
            pending_data  <= tbl_wr_b_data;
        end else if (write_c) begin
            pending_entry <= tbl_wr_c_entry;
            pending_data  <= tbl_wr_c_data;
        end
    end

    // MACROS
    logic [63:0] macro_rdata [NUM_MACROS];

    for (genvar m = 0; m < NUM_MACROS; m++) begin : g_ram
        logic        ren;
        logic        wen;
        logic [6:0]  waddr;
        logic [63:0] wdata;

        assign ren   = read_valid & (read_entry[9:7] == 3'(m));
        assign wen   = scrub_busy | (pending_valid & (pending_entry[9:7] == 3'(m)));
        assign waddr = scrub_busy ? scrub_row : pending_entry[6:0];
        assign wdata = scrub_busy ? 64'd0 : pending_data;

        rds_sram_rf_128x64 u_sram (
            .clk         (clk),
            .test_enable (scan_en),
            .ren         (ren),
            .raddr       (read_entry[6:0]),
            .rdata       (macro_rdata[m]),
            .wen         (wen),
            .waddr       (waddr),
            .wdata       (wdata),
            .wmask       ({64{1'b1}})
        );
    end

    // READ DATA
    for (genvar m = 0; m < NUM_MACROS; m++) begin : g_read_data
        assign tbl_rd_macro_data[m] = macro_rdata[m];
    end

    assign tbl_rd_select = read_select_q;

    always_comb begin
        tbl_rd_data = '0;
        for (int m = 0; m < NUM_MACROS; m++) begin
            tbl_rd_data = tbl_rd_data | (macro_rdata[m] & {64{read_select_q[m]}});
        end
    end

endmodule
