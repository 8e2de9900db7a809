// Shifts a pseudo-random sequence through every scan chain of a gate-level netlist at once.
`timescale 1ns / 1ps
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 8192;
    localparam int TAIL = 256;               // bits compared at each output beyond its chain's length

    // PORTS
    logic         core_clk = 1'b0;
    logic         ahb_hclk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         ahb_hresetn = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    logic         cmd_valid = 1'b0;
    logic         cmd_ready;
    logic [127:0] cmd_data = '0;
    logic         sub_valid;
    logic         sub_ready = 1'b0;
    logic [95:0]  sub_data;
    logic         pdu_tvalid = 1'b0;
    logic         pdu_tready;
    logic [255:0] pdu_tdata = '0;
    logic [31:0]  pdu_tkeep = '0;
    logic         pdu_tlast = 1'b0;
    logic [6:0]   pdu_tuser = '0;
    logic         hw_valid;
    logic         hw_ready = 1'b0;
    logic [63:0]  hw_addr;
    logic [255:0] hw_data;
    logic [31:0]  hw_strb;
    logic         cpl_valid;
    logic         cpl_ready = 1'b0;
    logic [31:0]  cpl_data;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = '0;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready = 1'b1;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         ahb_irq;

    rds dut (.*);

    // Both clocks shift at 100 MHz, rising at 5 ns into each 10 ns cycle.
    always #5 core_clk = ~core_clk;
    always #5 ahb_hclk = ~ahb_hclk;

    // CHAINS
    int length [CHAINS];
    int inversions [CHAINS];
    bit sent [CHAINS][MAX_CYCLES];
    int compared [CHAINS];
    int mismatched [CHAINS];
    int first_miss [CHAINS];
    logic [31:0] lfsr [CHAINS];

    initial begin
        string path;
        int file;
        int chain;
        int longest;
        int cycles;
        int failed;
        bit expected;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan shift: no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan shift: cannot open %s", path);
        end
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if ($fscanf(file, "%d %d %d\n", chain, length[c], inversions[c]) != 3 || chain != c || length[c] < 1) begin
                $fatal(1, "scan shift: line %0d of %s is not 'chain length inversions' for chain %0d", c + 1, path, c);
            end
            longest = length[c] > longest ? length[c] : longest;
            lfsr[c] = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (c + 1));
            first_miss[c] = -1;
        end
        $fclose(file);
        cycles = longest + TAIL;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan shift: the longest chain (%0d) needs more than %0d cycles", longest, MAX_CYCLES);
        end

        // SHIFT
        // Each 10 ns step first compares what the chains put out, then drives the next bits. A bit driven
        // in step n leaves a chain of length L in step n + L, inverted once for each inversion on the way.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (cycle >= length[c]) begin
                    expected = sent[c][cycle - length[c]] ^ inversions[c][0];
                    compared[c]++;
                    if (scan_out[c] !== expected) begin
                        mismatched[c]++;
                        if (first_miss[c] < 0) begin
                            first_miss[c] = cycle;
                        end
                    end
                end
                scan_in[c] = lfsr[c][0];
                sent[c][cycle] = lfsr[c][0];
                lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
            end
            #10;
        end

        // RESULTS
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            $display("chain %2d  length %5d  inversions %5d  compared %5d  mismatches %5d  first at step %0d",
                     c, length[c], inversions[c], compared[c], mismatched[c], first_miss[c]);
            if (mismatched[c] != 0 || compared[c] < TAIL) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d steps", CHAINS, cycles);
        end
        $finish;
    end

endmodule
