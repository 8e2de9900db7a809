`timescale 1ps/1ps

// Port trace of rds at every rising edge of core_clk and ahb_hclk, for the cycle-exact comparison.
module rds_trace_monitor (
    // CLOCKS AND RESETS
    input logic         core_clk,
    input logic         core_rst_n,
    input logic         ahb_hclk,
    input logic         ahb_hresetn,

    // COMMAND INTAKE
    input logic         cmd_valid,
    input logic         cmd_ready,
    input logic [127:0] cmd_data,

    // SUB-COMMANDS
    input logic         sub_valid,
    input logic         sub_ready,
    input logic [95:0]  sub_data,

    // PDU STREAM
    input logic         pdu_tvalid,
    input logic         pdu_tready,
    input logic [255:0] pdu_tdata,
    input logic [31:0]  pdu_tkeep,
    input logic         pdu_tlast,
    input logic [6:0]   pdu_tuser,

    // HOST WRITES
    input logic         hw_valid,
    input logic         hw_ready,
    input logic [63:0]  hw_addr,
    input logic [255:0] hw_data,
    input logic [31:0]  hw_strb,

    // COMPLETIONS
    input logic         cpl_valid,
    input logic         cpl_ready,
    input logic [31:0]  cpl_data,

    // AHB-LITE
    input logic         ahb_hsel,
    input logic [11:0]  ahb_haddr,
    input logic [1:0]   ahb_htrans,
    input logic         ahb_hwrite,
    input logic [2:0]   ahb_hsize,
    input logic [31:0]  ahb_hwdata,
    input logic         ahb_hready,
    input logic         ahb_hreadyout,
    input logic [31:0]  ahb_hrdata,
    input logic         ahb_hresp,
    input logic         ahb_irq,

    // TEST
    input logic         scan_en,
    input logic         test_mode,
    input logic [15:0]  scan_in,
    input logic [15:0]  scan_out
);

    // Both edges print the same line, so a mismatch names the port whatever the clock
    function automatic string ports_line();
        string line;
        line = $sformatf("core_rst_n=%b ahb_hresetn=%b", core_rst_n, ahb_hresetn);
        line = {line, $sformatf(" cmd_valid=%b cmd_ready=%b cmd_data=%h", cmd_valid, cmd_ready, cmd_data)};
        line = {line, $sformatf(" sub_valid=%b sub_ready=%b sub_data=%h", sub_valid, sub_ready, sub_data)};
        line = {line, $sformatf(" pdu_tvalid=%b pdu_tready=%b pdu_tdata=%h", pdu_tvalid, pdu_tready, pdu_tdata)};
        line = {line, $sformatf(" pdu_tkeep=%h pdu_tlast=%b pdu_tuser=%h", pdu_tkeep, pdu_tlast, pdu_tuser)};
        line = {line, $sformatf(" hw_valid=%b hw_ready=%b hw_addr=%h", hw_valid, hw_ready, hw_addr)};
        line = {line, $sformatf(" hw_data=%h hw_strb=%h", hw_data, hw_strb)};
        line = {line, $sformatf(" cpl_valid=%b cpl_ready=%b cpl_data=%h", cpl_valid, cpl_ready, cpl_data)};
        line = {line, $sformatf(" ahb_hsel=%b ahb_haddr=%h ahb_htrans=%h", ahb_hsel, ahb_haddr, ahb_htrans)};
        line = {line, $sformatf(" ahb_hwrite=%b ahb_hsize=%h ahb_hwdata=%h", ahb_hwrite, ahb_hsize, ahb_hwdata)};
        line = {line, $sformatf(" ahb_hready=%b ahb_hreadyout=%b", ahb_hready, ahb_hreadyout)};
        line = {line, $sformatf(" ahb_hrdata=%h", ahb_hrdata)};
        line = {line, $sformatf(" ahb_hresp=%b ahb_irq=%b", ahb_hresp, ahb_irq)};
        line = {line, $sformatf(" scan_en=%b test_mode=%b", scan_en, test_mode)};
        line = {line, $sformatf(" scan_in=%h scan_out=%h", scan_in, scan_out)};
        line = {line, $sformatf(" core_clk=%b ahb_hclk=%b", core_clk, ahb_hclk)};
        return line;
    endfunction

    always @(posedge core_clk) begin
        $display("TRACE core %0t %s", $time, ports_line());
    end

    always @(posedge ahb_hclk) begin
        $display("TRACE ahb %0t %s", $time, ports_line());
    end

endmodule

bind rds rds_trace_monitor u_trace_monitor (.*);
