// Byte rotation of PDU payload to its host address, with byte masks and the per-bank staging write bus.
module rds_aligner (
    input  logic             clk,
    input  logic             rst_n,

    // BEAT, STAGE 3
    input  logic             beat_first,
    input  logic             beat_write,
    input  logic [255:0]     beat_data,
    input  logic [31:0]      beat_mask,
    input  logic [4:0]       beat_high_lane,
    input  logic [4:0]       lk_rot,

    // LINE USE, STAGE 3
    output logic             line_low,          // the beat writes its lower line
    output logic             line_high,         // the beat writes the line above it
    output logic             line_back,         // the first beat's lower line lies before the PDU
    output logic [4:0]       line_end_lane,     // host lane of the highest data byte

    // LOWER LINE OF THE BEAT, STAGE 4
    input  logic [9:0]       wr_line,

    // WRITE BUS, STAGE 5
    output logic [255:0]     bus_data,
    output logic [7:0]       bus_enable,
    output logic [7:0][6:0]  bus_row,
    output logic [7:0][31:0] bus_mask
);

    // ROTATION AMOUNT
    // Stream byte s of a PDU goes to host byte H - 28 + s, so every beat of the PDU turns by
    // (H - 28) mod 32 lanes. Lanes that wrap past 31 belong to the next host line.
    logic [4:0]  rot;
    logic [4:0]  rot_q;
    logic [31:0] first_low;
    logic [31:0] later_low;

    assign rot = beat_first ? lk_rot : rot_q;

    always_ff @(posedge clk) begin
        if (beat_first) begin
            rot_q <= lk_rot;
        end
    end

    // Line use is decoded for both amounts and selected last, as the staging pointers wait on it.
    assign first_low = 32'hFFFFFFFF >> lk_rot;
    assign later_low = 32'hFFFFFFFF >> rot_q;

    assign line_low      = beat_first ? |(beat_mask & first_low) : |(beat_mask & later_low);
    assign line_high     = beat_first ? |(beat_mask & ~first_low) : |(beat_mask & ~later_low);
    assign line_back     = lk_rot >= 5'd4;
    assign line_end_lane = beat_high_lane + rot;

    // BARREL ROTATOR
    // Each lane carries its data byte and its mask bit through five stages of 2:1 muxes.
    typedef logic [31:0][8:0] lanes_t;

    lanes_t barrel [6];

    for (genvar i = 0; i < 32; i++) begin : g_load
        assign barrel[0][i] = {beat_mask[i], beat_data[8*i +: 8]};
    end

    for (genvar s = 0; s < 5; s++) begin : g_stage
        for (genvar j = 0; j < 32; j++) begin : g_lane
            assign barrel[s+1][j] = rot[s] ? barrel[s][(j - (1 << s)) & 31] : barrel[s][j];
        end
    end

    // STAGE 4 REGISTERS
    logic [255:0] rot_data;
    logic [31:0]  rot_mask;
    logic [31:0]  host_low;
    logic         q_write;
    logic         q_low;
    logic         q_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            q_write <= 1'b0;
        end else begin
            q_write <= beat_write;
        end
    end

    always_ff @(posedge clk) begin
        q_low  <= line_low;
        q_high <= line_high;
        host_low <= 32'hFFFFFFFF << rot;
        for (int j = 0; j < 32; j++) begin
            rot_data[8*j +: 8] <= barrel[5][j][7:0];
            rot_mask[j]        <= barrel[5][j][8];
        end
    end

    // STAGE 4: BANK DECODE
    // Line n sits in bank n mod 8 at row n div 8. The lower and upper lines of a beat are in
    // adjacent banks, so one rotated bus serves both with a row and a byte mask per bank.
    logic [2:0] bank_low;
    logic [2:0] bank_high;
    logic [6:0] row_low;
    logic [6:0] row_high;

    assign bank_low  = wr_line[2:0];
    assign bank_high = wr_line[2:0] + 3'd1;
    assign row_low   = wr_line[9:3];
    assign row_high  = wr_line[9:3] + {6'd0, bank_low == 3'd7};

    logic [7:0] select_low;
    logic [7:0] select_high;

    for (genvar b = 0; b < 8; b++) begin : g_bank
        assign select_low[b]  = q_write & q_low & (bank_low == 3'(b));
        assign select_high[b] = q_write & q_high & (bank_high == 3'(b));
    end

    // STAGE 5: WRITE BUS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bus_enable <= '0;
        end else begin
            bus_enable <= select_low | select_high;
        end
    end

    always_ff @(posedge clk) begin
        bus_data <= rot_data;
        for (int b = 0; b < 8; b++) begin
            bus_row[b]  <= select_high[b] ? row_high : row_low;
            bus_mask[b] <= rot_mask & (select_high[b] ? ~host_low : host_low);
        end
    end

endmodule
