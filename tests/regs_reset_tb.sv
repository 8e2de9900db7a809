`timescale 1ns / 1ps

module regs_reset_tb;

    localparam real AHB_HALF  = 1.0;
    localparam real CORE_HALF = 0.32;
    localparam real NEAR      = 0.01;    // reset fall before or after the edge, inside the race window
    localparam int  FIELDS    = 21;
    localparam int  MAX_GROUPS = 12;

    localparam logic [11:0] ID_ADDR         = 12'h000;
    localparam logic [11:0] PDUS_ADDR       = 12'h034;
    localparam logic [11:0] QUEUE_PATH_ADDR = 12'h10C;
    localparam logic [31:0] ID_VALUE        = 32'h5244_5301;
    localparam logic [31:0] PATH_VALUE      = 32'h8785_8381;
    localparam logic [31:0] BUS_DATA        = 32'hDEAD_BEEF;

    // CLOCKS AND RESETS
    logic ahb_hclk = 1'b0;
    logic clk = 1'b0;
    logic ahb_hresetn = 1'b0;
    logic core_rst_n = 1'b0;
    logic ahb_rst_n;
    logic core_rst_ahb_n;
    logic core_rst_n_sync;

    always #(AHB_HALF) ahb_hclk = ~ahb_hclk;
    always #(CORE_HALF) clk = ~clk;

    rds_reset_sync u_ahb_reset (
        .clk       (ahb_hclk),
        .arst_n    (ahb_hresetn),
        .test_mode (1'b0),
        .rst_n     (ahb_rst_n)
    );

    rds_reset_sync u_core_reset_ahb (
        .clk       (ahb_hclk),
        .arst_n    (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_ahb_n)
    );

    rds_reset_sync u_core_reset (
        .clk       (clk),
        .arst_n    (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_n_sync)
    );

    // REGISTER BLOCK
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0]  ahb_htrans = 2'b00;
    logic        ahb_hwrite = 1'b0;
    logic [2:0]  ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;
    logic        ahb_irq;

    rds_regs #(
        .NUM_CONN (80)
    ) dut (
        .ahb_hclk        (ahb_hclk),
        .ahb_hresetn     (ahb_hresetn),
        .ahb_rst_n       (ahb_rst_n),
        .core_rst_ahb_n  (core_rst_ahb_n),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hreadyout),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .ahb_irq         (ahb_irq),
        .clk             (clk),
        .rst_n           (core_rst_n_sync),
        .scrub_busy      (1'b0),
        .underflow_valid (1'b0),
        .underflow_conn  (7'd0),
        .ev_pdu_placed   (1'b0),
        .ev_hdgst_error  (1'b0),
        .ev_ddgst_error  (1'b0),
        .ev_frame_error  (1'b0),
        .ev_check_error  (1'b0),
        .ev_drop_valid   (1'b0),
        .ev_drop_conn    (7'd0),
        .ev_drop_cause   (3'd0),
        .abort_busy      (1'b0),
        .abort_done      (1'b0),
        .queue_path      (),
        .queue_seg       (),
        .cfg_valid       (),
        .cfg_conn        (),
        .cfg_window      (),
        .cfg_enable      (),
        .ahb_abort_valid (),
        .ahb_abort_conn  ()
    );

    // RUN STATE
    int    edges = 0;            // ahb_hclk edges since the run started
    real   edge_zero_time;
    real   arrival_time;
    bit    core_scenario;
    int    core_errors = 0;
    int    ahb_errors = 0;
    int    errors = 0;
    int    runs = 0;
    int    mixed_runs = 0;
    string run_name;

    always @(posedge ahb_hclk) edges <= edges + 1;

    task automatic fail(input string message);
        errors++;
        if (core_scenario)
            core_errors++;
        else
            ahb_errors++;
        if ((core_scenario ? core_errors : ahb_errors) <= 20)
            $display("regs_reset: FAIL %s: %s", run_name, message);
    endtask

    // SLAVE FLOPS
    // Every flop of the slave and of the status synchronizer, read and deposited by index
    string field_names [FIELDS] = '{"state", "ahb_hreadyout_q", "ahb_hresp", "ahb_hrdata", "local_write", "req",
                                    "req_addr", "req_write", "req_wdata", "phase_valid", "phase_fresh", "phase_age",
                                    "phase_addr", "phase_write", "phase_size", "irq_enable", "ahb_irq",
                                    "status_stage1", "status_stage2", "core_reset_stage2", "core_reset_stage1"};
    int    field_widths [FIELDS] = '{3, 1, 1, 32, 1, 1, 10, 1, 32, 1, 1, 2, 12, 1, 3, 1, 1, 3, 3, 1, 1};

    function automatic logic [31:0] field_value(input int index);
        case (index)
            0:  return 32'(dut.u_ahb.state);
            1:  return 32'(dut.u_ahb.ahb_hreadyout_q);
            2:  return 32'(dut.u_ahb.ahb_hresp);
            3:  return dut.u_ahb.ahb_hrdata;
            4:  return 32'(dut.u_ahb.local_write);
            5:  return 32'(dut.u_ahb.req);
            6:  return 32'(dut.u_ahb.req_addr);
            7:  return 32'(dut.u_ahb.req_write);
            8:  return dut.u_ahb.req_wdata;
            9:  return 32'(dut.u_ahb.phase_valid);
            10: return 32'(dut.u_ahb.phase_fresh);
            11: return 32'(dut.u_ahb.phase_age);
            12: return 32'(dut.u_ahb.phase_addr);
            13: return 32'(dut.u_ahb.phase_write);
            14: return 32'(dut.u_ahb.phase_size);
            15: return 32'(dut.u_ahb.irq_enable);
            16: return 32'(dut.u_ahb.ahb_irq);
            17: return 32'(dut.u_status_sync.stage1);
            18: return 32'(dut.u_status_sync.stage2);
`ifdef SAMPLED_CORE_RESET
            19: return 32'(dut.u_ahb.u_core_reset_sync.stage2);
            20: return 32'(dut.u_ahb.u_core_reset_sync.stage1);
`endif
            default: return '0;
        endcase
    endfunction

    // A force followed by a release leaves a variable at the forced value until its next assignment, as
    // if the flop had taken it at the edge
    logic [31:0] deposit [FIELDS];

    task automatic deposit_field(input int index);
        case (index)
            0:  force dut.u_ahb.state = type(dut.u_ahb.state)'(deposit[0][2:0]);
            1:  force dut.u_ahb.ahb_hreadyout_q = deposit[1][0];
            2:  force dut.u_ahb.ahb_hresp = deposit[2][0];
            3:  force dut.u_ahb.ahb_hrdata = deposit[3];
            4:  force dut.u_ahb.local_write = deposit[4][0];
            5:  force dut.u_ahb.req = deposit[5][0];
            6:  force dut.u_ahb.req_addr = deposit[6][9:0];
            7:  force dut.u_ahb.req_write = deposit[7][0];
            8:  force dut.u_ahb.req_wdata = deposit[8];
            9:  force dut.u_ahb.phase_valid = deposit[9][0];
            10: force dut.u_ahb.phase_fresh = deposit[10][0];
            11: force dut.u_ahb.phase_age = deposit[11][1:0];
            12: force dut.u_ahb.phase_addr = deposit[12][11:0];
            13: force dut.u_ahb.phase_write = deposit[13][0];
            14: force dut.u_ahb.phase_size = deposit[14][2:0];
            15: force dut.u_ahb.irq_enable = deposit[15][0];
            16: force dut.u_ahb.ahb_irq = deposit[16][0];
            17: force dut.u_status_sync.stage1 = deposit[17][2:0];
            18: force dut.u_status_sync.stage2 = deposit[18][2:0];
`ifdef SAMPLED_CORE_RESET
            19: force dut.u_ahb.u_core_reset_sync.stage2 = deposit[19][0:0];
            20: force dut.u_ahb.u_core_reset_sync.stage1 = deposit[20][0:0];
`endif
            default: ;
        endcase
        #(NEAR / 2);
        case (index)
            0:  release dut.u_ahb.state;
            1:  release dut.u_ahb.ahb_hreadyout_q;
            2:  release dut.u_ahb.ahb_hresp;
            3:  release dut.u_ahb.ahb_hrdata;
            4:  release dut.u_ahb.local_write;
            5:  release dut.u_ahb.req;
            6:  release dut.u_ahb.req_addr;
            7:  release dut.u_ahb.req_write;
            8:  release dut.u_ahb.req_wdata;
            9:  release dut.u_ahb.phase_valid;
            10: release dut.u_ahb.phase_fresh;
            11: release dut.u_ahb.phase_age;
            12: release dut.u_ahb.phase_addr;
            13: release dut.u_ahb.phase_write;
            14: release dut.u_ahb.phase_size;
            15: release dut.u_ahb.irq_enable;
            16: release dut.u_ahb.ahb_irq;
            17: release dut.u_status_sync.stage1;
            18: release dut.u_status_sync.stage2;
`ifdef SAMPLED_CORE_RESET
            19: release dut.u_ahb.u_core_reset_sync.stage2;
            20: release dut.u_ahb.u_core_reset_sync.stage1;
`endif
            default: ;
        endcase
    endtask

    typedef logic [31:0] snapshot_t [FIELDS];

    function automatic snapshot_t snapshot();
        snapshot_t values;
        for (int f = 0; f < FIELDS; f++)
            values[f] = field_value(f);
        return values;
    endfunction

    // REQUEST MONITOR
    // Every request that the core serves must be one that a master made
    typedef struct {
        logic [9:0]  addr;
        logic        write;
        logic [31:0] wdata;
    } request_t;

    request_t made [$];
    int       served_writes = 0;

    always @(posedge clk) begin
        if (dut.u_core.serve) begin
            bit found;
            found = 1'b0;
            foreach (made[i])
                if (made[i].addr == dut.req_addr && made[i].write == dut.req_write
                    && (!made[i].write || made[i].wdata == dut.req_wdata))
                    found = 1'b1;
            if (!found)
                fail($sformatf("the core serves a %s of word %h with data %h that no master made",
                               dut.req_write ? "write" : "read", dut.req_addr, dut.req_wdata));
            if (dut.req_write)
                served_writes++;
        end
    end

    // AHB MASTER
    // Inputs change a fifth of a period after an edge, and outputs are sampled at the falling edge, which
    // shows what the next rising edge takes
    typedef enum {
        ENDED_OKAY,
        ENDED_ERROR,
        ENDED_CUT,
        ENDED_STALLED
    } ending_t;

    task automatic next_edge();
        @(posedge ahb_hclk);
        #(AHB_HALF / 5);
    endtask

    task automatic idle_cycles(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge ahb_hclk);
            if (ahb_hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
                fail($sformatf("ahb_hreadyout %b ahb_hresp %b with no transfer in progress", ahb_hreadyout,
                               ahb_hresp));
            next_edge();
        end
    endtask

    task automatic transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                            output ending_t ending, output logic [31:0] rdata, output int address_edge);
        request_t request;
        request.addr = addr[11:2];
        request.write = write;
        request.wdata = wdata;
        made.push_back(request);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = addr;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        @(negedge ahb_hclk);
        if (ahb_hreadyout !== 1'b1)
            fail("address phase offered with hready low");
        address_edge = edges + 1;
        next_edge();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write ? wdata : BUS_DATA;
        ending = ENDED_STALLED;
        rdata = 'x;
        for (int cycle = 0; cycle < 40; cycle++) begin
            @(negedge ahb_hclk);
            if (!ahb_hresetn) begin
                ending = ENDED_CUT;
                break;
            end
            if (ahb_hreadyout === 1'b1) begin
                ending = ahb_hresp ? ENDED_ERROR : ENDED_OKAY;
                rdata = ahb_hrdata;
                next_edge();
                break;
            end
            next_edge();
        end
        ahb_hwdata = BUS_DATA;
    endtask

    task automatic expect_okay(input logic [11:0] addr, input bit write, input logic [31:0] data,
                               input string what);
        ending_t     ending;
        logic [31:0] rdata;
        int          address_edge;
        transfer(addr, write, data, ending, rdata, address_edge);
        if (ending != ENDED_OKAY)
            fail($sformatf("%s ends as %s", what, ending.name()));
        else if (!write && rdata !== data)
            fail($sformatf("%s reads %h, expected %h", what, rdata, data));
    endtask

    // RESET START OF A RUN
    task automatic start_run();
        ahb_hresetn = 1'b0;
        core_rst_n = 1'b0;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = BUS_DATA;
        made.delete();
        repeat (3) next_edge();
        ahb_hresetn = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) next_edge();
        expect_okay(QUEUE_PATH_ADDR, 1'b1, ~PATH_VALUE, "first write of QUEUE_PATH[3]");
        expect_okay(QUEUE_PATH_ADDR, 1'b0, ~PATH_VALUE, "read of QUEUE_PATH[3]");
        expect_okay(QUEUE_PATH_ADDR, 1'b1, PATH_VALUE, "second write of QUEUE_PATH[3]");
        served_writes = 0;
        idle_cycles(1);
        edges = 0;
        edge_zero_time = $realtime - AHB_HALF / 5;
    endtask

    // RESET ARRIVAL
    // The reset pin falls by the offset before (negative) or after the rising edge that ends the run's
    // cycle arrival_edge. With a deposit, the given flops take the values that they would have taken had
    // the reset been seen at that edge, a moment after it.
    int          arrival_edge;
    real         arrival_offset;
    int          hold_edges;
    bit          sample;                      // take a snapshot after the arrival edge
    snapshot_t   after_edge;
    snapshot_t   before_edge;
    bit          deposit_on;
    bit [FIELDS-1:0] deposit_fields;

    task automatic reset_arrival();
        #(edge_zero_time + arrival_edge * 2.0 * AHB_HALF - NEAR * 2 - $realtime);
        before_edge = snapshot();
        #(NEAR * 2 + arrival_offset);
        arrival_time = $realtime;
        if (core_scenario)
            core_rst_n = 1'b0;
        else
            ahb_hresetn = 1'b0;
        #(NEAR * 2 - arrival_offset);
        if (deposit_on) begin
            for (int f = 0; f < FIELDS; f++)
                if (deposit_fields[f])
                    fork
                        automatic int index = f;
                        deposit_field(index);
                    join_none
            #(NEAR);
        end
        if (sample)
            after_edge = snapshot();
        repeat (hold_edges) @(posedge ahb_hclk);
        #(AHB_HALF / 3);
        if (core_scenario)
            core_rst_n = 1'b1;
        else
            ahb_hresetn = 1'b1;
    endtask

    // ONE RUN
    // The core scenario reads QUEUE_PATH[3] while the core reset arrives, the AHB scenario reads PDUS while
    // the AHB reset arrives. Both then check that the bus runs and that nothing was written.
    int          reference_end;
    real         reference_ack_time;
    real         ack_time;

    always @(posedge dut.u_core.ack) ack_time = $realtime;

    task automatic one_run(input string name);
        ending_t     ending;
        logic [31:0] rdata;
        int          address_edge;
        run_name = name;
        runs++;
        start_run();
        fork
            reset_arrival();
        join_none
        if (core_scenario)
            transfer(QUEUE_PATH_ADDR, 1'b0, PATH_VALUE, ending, rdata, address_edge);
        else
            transfer(PDUS_ADDR, 1'b0, 32'h0, ending, rdata, address_edge);
        if (ending == ENDED_STALLED)
            fail("the access never ends, ahb_hreadyout stays low");
        if (core_scenario && ending == ENDED_OKAY && arrival_time < reference_ack_time - 2.0 * CORE_HALF)
            fail($sformatf("the access ends OKAY with %h, the core reset arrived at edge %0d before the core served it",
                           rdata, arrival_edge));
        if (core_scenario && ending == ENDED_OKAY && rdata !== PATH_VALUE)
            fail($sformatf("the access ends OKAY with %h, not the value of QUEUE_PATH[3]", rdata));
        if (!core_scenario && ending == ENDED_ERROR)
            fail("a read of PDUS ends with ERROR, the core is not in reset");
        wait fork;
        repeat (3) next_edge();
        if (ending == ENDED_STALLED)
            return;
        idle_cycles(8);
        expect_okay(ID_ADDR, 1'b0, ID_VALUE, "read of ID after the reset");
        if (core_scenario) begin
            expect_okay(QUEUE_PATH_ADDR, 1'b0, 32'h0, "read of QUEUE_PATH[3] after the core reset");
        end else begin
            expect_okay(QUEUE_PATH_ADDR, 1'b0, PATH_VALUE, "read of QUEUE_PATH[3] after the AHB reset");
            if (served_writes != 0)
                fail($sformatf("%0d writes served, the master made none", served_writes));
        end
        expect_okay(PDUS_ADDR, 1'b0, 32'h0, "read of PDUS after the reset");
        idle_cycles(2);
    endtask

    // ARRIVAL SWEEP
    // For each arrival edge, a run with the reset just after the edge and one with it just before tell
    // which flops depend on the reset's level there. Every combination of those flops is then deposited.
    // Control flops combine bit by bit, the wide data registers as a whole.
    task automatic sweep(input bit core, input int first_edge, input int last_edge);
        snapshot_t late;
        snapshot_t early;
        core_scenario = core;
        hold_edges = core ? 6 : 4;
        for (int edge_index = first_edge; edge_index <= last_edge; edge_index++) begin
            int          group_field [MAX_GROUPS];
            logic [31:0] group_mask [MAX_GROUPS];
            int          groups;
            snapshot_t   before_late;
            arrival_edge = edge_index;
            deposit_on = 1'b0;
            sample = 1'b1;
            arrival_offset = NEAR;
            one_run($sformatf("%s reset just after edge %0d", core ? "core" : "AHB", edge_index));
            late = after_edge;
            before_late = before_edge;
            arrival_offset = -NEAR;
            one_run($sformatf("%s reset just before edge %0d", core ? "core" : "AHB", edge_index));
            early = after_edge;
            if (before_edge != before_late)
                fail("bench: the two runs differ before the arrival edge");

            groups = 0;
            for (int f = 0; f < FIELDS; f++) begin
                logic [31:0] differ;
                differ = early[f] ^ late[f];
                if (differ == 0)
                    continue;
                if (field_widths[f] > 3) begin
                    if (groups < MAX_GROUPS) begin
                        group_field[groups] = f;
                        group_mask[groups] = differ;
                    end
                    groups++;
                end else begin
                    for (int b = 0; b < field_widths[f]; b++)
                        if (differ[b]) begin
                            if (groups < MAX_GROUPS) begin
                                group_field[groups] = f;
                                group_mask[groups] = 32'd1 << b;
                            end
                            groups++;
                        end
                end
            end
            if (groups > MAX_GROUPS) begin
                fail($sformatf("bench: %0d groups of flops differ at edge %0d", groups, edge_index));
                continue;
            end
            if (edge_index == first_edge || groups > 0) begin
                string list;
                list = "";
                for (int g = 0; g < groups; g++)
                    list = {list, " ", field_names[group_field[g]], $sformatf("/%h", group_mask[g])};
                $display("regs_reset: %s reset at edge %0d: %0d groups differ:%s", core ? "core" : "AHB",
                         edge_index, groups, list);
            end

            // The all-late and all-early combinations are the two runs above
            arrival_offset = NEAR;
            sample = 1'b0;
            for (int combination = 1; combination < (1 << groups) - 1; combination++) begin
                deposit_fields = '0;
                for (int f = 0; f < FIELDS; f++)
                    deposit[f] = late[f];
                for (int g = 0; g < groups; g++)
                    if (combination & (1 << g)) begin
                        deposit_fields[group_field[g]] = 1'b1;
                        deposit[group_field[g]] = deposit[group_field[g]] ^ group_mask[g];
                    end
                deposit_on = 1'b1;
                mixed_runs++;
                one_run($sformatf("%s reset at edge %0d, flops seeing it %b", core ? "core" : "AHB", edge_index,
                                  combination[MAX_GROUPS-1:0]));
            end
            deposit_on = 1'b0;
        end
    endtask

    // MAIN
    initial begin
        ending_t     ending;
        logic [31:0] rdata;
        int          address_edge;

        // reference run without a reset, for the edges at which the access is taken and ends
        run_name = "reference";
        start_run();
        transfer(QUEUE_PATH_ADDR, 1'b0, PATH_VALUE, ending, rdata, address_edge);
        reference_end = edges;
        reference_ack_time = ack_time;
        if (ending != ENDED_OKAY || rdata !== PATH_VALUE)
            fail($sformatf("reference read ends as %s with %h", ending.name(), rdata));
        $display("regs_reset: reference read taken at edge %0d, served by the core at %0.3f ns, ends at edge %0d",
                 address_edge, reference_ack_time - edge_zero_time, reference_end);

        sweep(1'b1, address_edge, reference_end);
        sweep(1'b0, address_edge, address_edge + 3);

        if (errors == 0)
            $display("regs_reset: PASS (%0d runs, %0d with mixed flops)", runs, mixed_runs);
        else
            $error("regs_reset: FAIL (%0d errors in %0d runs, %0d with mixed flops: %0d with the core reset, %0d with the AHB reset)",
                   errors, runs, mixed_runs, core_errors, ahb_errors);
        $finish;
    end

endmodule
