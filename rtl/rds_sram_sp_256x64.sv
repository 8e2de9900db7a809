// Single-port 256x64 RAM.
module rds_sram_sp_256x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    // The clock runs only in cycles with an access, as for the register files
    logic macro_clk;

    rds_clock_gate u_gate (
        .clk         (clk),
        .enable      (ce),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
