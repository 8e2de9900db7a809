// Two-port 128x64 register file with a bit mask, both ports on one clock.
module rds_sram_rf_128x64 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        ren,
    input  logic [6:0]  raddr,
    output logic [63:0] rdata,
    input  logic        wen,
    input  logic [6:0]  waddr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask
);

    // PORT CLOCKS
    // The macro charges a clock edge's energy whether or not a port is enabled, so both port clocks run
    // only in the cycles that read or write. One gate serves both, so that the tree sees one sink per
    // macro, as it would for a leaf buffer.
    logic macro_clk;

    rds_clock_gate u_gate (
        .clk         (clk),
        .enable      (ren | wen),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (macro_clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (macro_clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
