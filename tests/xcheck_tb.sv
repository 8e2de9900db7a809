// Checks that no control output of rds is unknown once the resets have acted, through idle time and a little traffic.
`timescale 1ns / 1ps
module xcheck_tb;

    localparam real CORE_HALF_NS = 0.32;
    localparam real AHB_HALF_NS = 1.0;
    localparam int RESET_CYCLES = 16;         // core cycles with both resets low
    localparam int ACTED_CYCLES = 4;          // core cycles into the reset after which every output is judged
    localparam int IDLE_CYCLES = 400;         // core cycles of idle time after the release
    localparam int TAIL_CYCLES = 400;         // core cycles after the traffic
    localparam int WAIT_LIMIT = 2000;         // cycles any handshake may take
    localparam int UNKNOWN_BUS_CYCLES = 4;    // AHB cycles into a reset with the master's outputs unknown
    localparam int AHB_RESET_CYCLES = 8;      // AHB cycles of the AHB reset alone
    localparam int READY_AFTER_CYCLES = 8;    // idle AHB cycles after the release in which ahb_hreadyout is judged

    // PORTS
    logic         core_clk = 1'b0;
    logic         ahb_hclk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ahb_hresetn = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    logic         cmd_valid = 1'b0;
    logic         cmd_ready;
    logic [127:0] cmd_data = '0;
    logic         sub_valid;
    logic         sub_ready = 1'b1;
    logic [95:0]  sub_data;
    logic         pdu_tvalid = 1'b0;
    logic         pdu_tready;
    logic [255:0] pdu_tdata = '0;
    logic [31:0]  pdu_tkeep = '0;
    logic         pdu_tlast = 1'b0;
    logic [6:0]   pdu_tuser = '0;
    logic         hw_valid;
    logic         hw_ready = 1'b1;
    logic [63:0]  hw_addr;
    logic [255:0] hw_data;
    logic [31:0]  hw_strb;
    logic         cpl_valid;
    logic         cpl_ready = 1'b1;
    logic [31:0]  cpl_data;
    // The master's outputs start unknown, so the slave's address-phase registers hold unknown values
    // through the first edges of the reset.
    logic         ahb_hsel = 1'bx;
    logic [11:0]  ahb_haddr = 'x;
    logic [1:0]   ahb_htrans = 'x;
    logic         ahb_hwrite = 1'bx;
    logic [2:0]   ahb_hsize = 'x;
    logic [31:0]  ahb_hwdata = 'x;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         ahb_irq;

    // One slave on the bus, so the master sees the slave's own ready.
    assign ahb_hready = ahb_hreadyout;

    rds dut (.*);

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    initial begin
        #0.13;
        forever #(AHB_HALF_NS) ahb_hclk = ~ahb_hclk;
    end

    // CHECKS
    // Every control output is sampled at each falling edge of its clock once judging has begun.
    bit judging = 1'b0;
    int core_samples = 0;
    int ahb_samples = 0;
    int unknown = 0;
    int faults = 0;
    int cpl_seen = 0;
    int sub_seen = 0;

    task automatic judge(input string name, input logic value);
        if ($isunknown(value)) begin
            unknown++;
            if (unknown <= 20) begin
                $error("xcheck: %s is unknown at %0t ps", name, $time);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (judging) begin
            judge("pdu_tready", pdu_tready);
            judge("cmd_ready", cmd_ready);
            judge("sub_valid", sub_valid);
            judge("hw_valid", hw_valid);
            judge("cpl_valid", cpl_valid);
            core_samples++;
        end
    end

    always @(negedge ahb_hclk) begin
        if (judging) begin
            judge("ahb_hreadyout", ahb_hreadyout);
            judge("ahb_hresp", ahb_hresp);
            judge("ahb_irq", ahb_irq);
            ahb_samples++;
        end
    end

    // AHB-Lite wants ahb_hreadyout high in reset, so it is judged from the first AHB edge of each reset, and
    // in the idle cycles right after the release.
    bit ahb_edge_seen = 1'b0;
    bit ahb_busy = 1'b0;
    int ready_after = 0;
    int ready_samples = 0;
    int not_ready = 0;

    always @(posedge ahb_hclk) begin
        ahb_edge_seen <= 1'b1;
    end

    always @(negedge ahb_hclk) begin
        if (ahb_edge_seen && (ahb_hresetn === 1'b0 || (ready_after > 0 && !ahb_busy))) begin
            if (ahb_hreadyout !== 1'b1) begin
                not_ready++;
                if (not_ready <= 20) begin
                    $error("xcheck: ahb_hreadyout is %b %s at %0t ps", ahb_hreadyout,
                           ahb_hresetn === 1'b0 ? "in AHB reset" : "right after AHB reset", $time);
                end
            end
            ready_samples++;
        end
        if (ahb_hresetn === 1'b0) begin
            ready_after = READY_AFTER_CYCLES;
        end else if (ready_after > 0) begin
            ready_after--;
        end
    end

    always @(posedge core_clk) begin
        if (sub_valid === 1'b1 && sub_ready) begin
            sub_seen++;
        end
        if (cpl_valid === 1'b1 && cpl_ready) begin
            cpl_seen++;
        end
    end

    // AHB MASTER
    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic response);
        int waited;
        @(posedge ahb_hclk);
        #0.1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        waited = 0;
        do begin
            @(posedge ahb_hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
        #0.1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = data;
        waited = 0;
        do begin
            @(posedge ahb_hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
        if (waited >= WAIT_LIMIT) begin
            faults++;
            $error("xcheck: AHB access to 0x%03h never ended", address);
        end
        read_data = ahb_hrdata;
        response = ahb_hresp;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        logic response;
        ahb_access(1'b1, address, data, ignored, response);
        $display("xcheck: AHB write 0x%03h = 0x%08h, response %b", address, data, response);
    endtask

    task automatic ahb_read(input logic [11:0] address);
        logic [31:0] data;
        logic response;
        ahb_access(1'b0, address, 32'h0, data, response);
        $display("xcheck: AHB read 0x%03h = 0x%08h, response %b", address, data, response);
    endtask

    // STREAM SOURCES
    task automatic send_command(input logic [63:0] host_address, input logic [21:0] length, input logic [9:0] handle);
        int waited;
        @(negedge core_clk);
        cmd_valid = 1'b1;
        cmd_data = '0;
        cmd_data[63:0] = host_address;
        cmd_data[85:64] = length;
        cmd_data[90:86] = 5'd0;
        cmd_data[100:91] = handle;
        waited = 0;
        do begin
            @(posedge core_clk);
            waited++;
        end while (cmd_ready !== 1'b1 && waited < WAIT_LIMIT);
        if (waited >= WAIT_LIMIT) begin
            faults++;
            $error("xcheck: command never accepted");
        end
        #0.05;
        cmd_valid = 1'b0;
    endtask

    // A two-beat PDU on connection 3 whose header digest is wrong, which drops it and aborts the connection.
    task automatic send_bad_pdu();
        logic [255:0] beat;
        int waited;
        beat = '0;
        beat[7:0] = 8'h07;
        beat[15:8] = 8'h03;
        beat[23:16] = 8'd24;
        beat[31:24] = 8'd28;
        beat[63:32] = 32'd48;
        beat[159:128] = 32'd16;
        beat[223:192] = 32'hdead_beef;
        for (int index = 0; index < 2; index++) begin
            @(negedge core_clk);
            pdu_tvalid = 1'b1;
            pdu_tdata = beat;
            pdu_tkeep = index == 0 ? 32'hffff_ffff : 32'h0000_ffff;
            pdu_tlast = index == 1;
            pdu_tuser = 7'd3;
            waited = 0;
            do begin
                @(posedge core_clk);
                waited++;
            end while (pdu_tready !== 1'b1 && waited < WAIT_LIMIT);
            if (waited >= WAIT_LIMIT) begin
                faults++;
                $error("xcheck: PDU beat %0d never accepted", index);
            end
            beat = {8{32'h5a5a_0000 + index}};
        end
        #0.05;
        pdu_tvalid = 1'b0;
        pdu_tlast = 1'b0;
    endtask

    task automatic ahb_bus_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        ahb_hwdata = '0;
    endtask

    task automatic ahb_bus_unknown();
        ahb_hsel = 1'bx;
        ahb_htrans = 'x;
        ahb_haddr = 'x;
        ahb_hwrite = 1'bx;
        ahb_hsize = 'x;
        ahb_hwdata = 'x;
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] data;
        logic response;
        int waited;
        repeat (UNKNOWN_BUS_CYCLES) @(posedge ahb_hclk);
        #0.1;
        ahb_bus_idle();
        repeat (ACTED_CYCLES) @(posedge core_clk);
        judging = 1'b1;
        repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge core_clk);
        #0.05;
        core_rst_n = 1'b1;
        ahb_hresetn = 1'b1;
        repeat (IDLE_CYCLES) @(posedge core_clk);

        // Connection 3 with a window of 64 KiB is the only member of queue 0's path group.
        ahb_read(12'h000);
        ahb_write(12'h00c, 32'h1);
        ahb_write(12'h040, 32'd3);
        ahb_write(12'h044, 32'h8001_0000);
        ahb_write(12'h100, 32'h0000_0083);
        ahb_write(12'h180, 32'h0);
        ahb_read(12'h100);

        send_command(64'h0000_0000_0001_0040, 22'd1024, 10'd5);
        repeat (40) @(posedge core_clk);
        send_bad_pdu();
        repeat (200) @(posedge core_clk);
        ahb_read(12'h008);
        ahb_read(12'h01c);
        ahb_read(12'h020);

        // AHB reset alone with the master's outputs unknown at first, and an ID read in the first cycle after it
        @(posedge ahb_hclk);
        #0.5;
        ahb_hresetn = 1'b0;
        ahb_bus_unknown();
        repeat (UNKNOWN_BUS_CYCLES) @(posedge ahb_hclk);
        #0.1;
        ahb_bus_idle();
        repeat (AHB_RESET_CYCLES - UNKNOWN_BUS_CYCLES) @(posedge ahb_hclk);
        #0.5;
        ahb_hresetn = 1'b1;
        ahb_busy = 1'b1;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h000;
        @(posedge ahb_hclk);
        #0.1;
        ahb_bus_idle();
        waited = 0;
        do begin
            @(posedge ahb_hclk);
            waited++;
        end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
        data = ahb_hrdata;
        response = ahb_hresp;
        ahb_busy = 1'b0;
        $display("xcheck: AHB read 0x000 = 0x%08h, response %b, in the first cycle after AHB reset, %0d wait cycles",
                 data, response, waited - 1);
        // The slave's own reset ends at the second edge after the pin rises, inside this data phase.
        if (data !== 32'h5244_5301 || response !== 1'b0 || waited < 2) begin
            faults++;
            $error("xcheck: ID read in the first cycle after AHB reset gave 0x%08h, response %b, after %0d wait cycles",
                   data, response, waited - 1);
        end
        repeat (TAIL_CYCLES) @(posedge core_clk);

        $display("xcheck: %0d core and %0d AHB samples, %0d sub-commands and %0d completions seen, %0d unknown",
                 core_samples, ahb_samples, sub_seen, cpl_seen, unknown);
        $display("xcheck: ahb_hreadyout judged high in and right after reset at %0d AHB edges, %0d not high",
                 ready_samples, not_ready);
        if (unknown != 0 || not_ready != 0 || faults != 0 || core_samples < IDLE_CYCLES || ahb_samples < 100
            || ready_samples < 2 * AHB_RESET_CYCLES) begin
            $error("xcheck: FAIL");
        end else begin
            $display("xcheck: PASS");
        end
        $finish;
    end

endmodule
