// Reset synchronizer that asserts at once and releases on the second clock edge.
module rds_reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // These two flops must stay out of the scan chains, since no ASAP7 scan flop has an asynchronous reset
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode hands the reset to the pin so that scan capture can control it. The bypass term is
    // kept as its own net, so that a constant test_mode cuts the pin's arc in functional timing.
    (* keep *) logic bypass;

    assign bypass = test_mode & arst_n;
    assign rst_n  = bypass | (~test_mode & stage2);

endmodule
