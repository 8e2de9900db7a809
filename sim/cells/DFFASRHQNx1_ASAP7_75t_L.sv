// Simulation model of the kit's flop with asynchronous set and reset, set winning as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_L (
    input  logic CLK,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    output logic QN
);

    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule
