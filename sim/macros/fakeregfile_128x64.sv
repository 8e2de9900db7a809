// Simulation model of the ASAP7 fakeregfile_128x64 macro: registered read, bit-masked write.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [6:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] mem [128];

    // READ PORT
    // A read of the row that the write port writes at the same edge returns unknown data.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && raddr_in == waddr_in) begin
                rdata_out <= 'x;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

    // WRITE PORT
    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
