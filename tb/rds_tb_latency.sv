`timescale 1ns/1ps

module rds_tb_latency #(
  parameter int LIMIT = 7,     // core cycles from header beat to first payload byte in staging
  parameter int GIVE_UP = 64,  // counted cycles after which a placed PDU's write is taken as lost
  parameter int SHOWN = 20     // failures shown one by one
) (
  input logic                   core_clk,
  input logic                   core_rst_n,
  input logic                   pdu_tvalid,
  input logic                   pdu_tready,
  input logic [255:0]           pdu_tdata,
  input logic                   pdu_tlast,
  input logic                   stage_hold,
  input logic                   beat_first,
  input logic                   beat_place
);

  // STAGING MACRO PINS
  // The macros are read at their own pins, found from the instance that the bind places in the top, so
  // that any register between the write bus and the macros is measured.
  logic [7:0][3:0]       write_enable;
  logic [7:0][3:0][63:0] write_data;
  logic [7:0][3:0][63:0] write_mask;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign write_enable[bank][lane] = u_staging.g_bank[bank].g_lane[lane].u_sram.wen;
      assign write_data[bank][lane]   = u_staging.g_bank[bank].g_lane[lane].u_sram.wdata;
      assign write_mask[bank][lane]   = u_staging.g_bank[bank].g_lane[lane].u_sram.wmask;
    end
  end

  // HEADER RECORD
  // The first payload byte is stream byte 28 of the header beat, since HLEN is 24 and PDO is 28 in every PDU
  // that can be placed. Its staging write is found by the whole rotated header beat on the write data of a
  // bank, with the mask bit of that byte's host lane set.
  typedef struct {
    logic [255:0] data;
    longint       accepted;    // edge of acceptance
    int           slice_steps; // edges with the hold off before the beat leaves the input slice
    int           held;        // edges left out as contention
  } header_t;

  header_t deciding [$];       // accepted, placement not decided yet
  header_t placing [$];        // placed, first payload byte not written yet

  longint edge_count = 0;
  bit     in_pdu = 1'b0;
  int     measured = 0;
  int     contended = 0;
  int     dropped = 0;
  int     flushed = 0;
  int     failures = 0;
  int     worst = 0;
  int     worst_raw = 0;

  function automatic logic [255:0] rotate_lanes(logic [255:0] beat, int amount);
    logic [511:0] twice;
    twice = {beat, beat} << (8 * amount);
    return twice[511:256];
  endfunction

  // The first failures are shown, and the result line counts them all.
  function automatic void fail(string message);
    failures++;
    if (failures <= SHOWN)
      $display("LATENCY FAIL edge %0d: %s", edge_count, message);
  endfunction

  // Stream lane s goes to host lane (s + rotation) mod 32, and every bank's macros carry the whole rotated
  // beat. The macro that holds the byte's host lane must write it with its mask bit set.
  function automatic bit first_byte_written(header_t header);
    logic [255:0] bank_data;
    for (int bank = 0; bank < 8; bank++) begin
      bank_data = write_data[bank];
      for (int rotation = 0; rotation < 32; rotation++) begin
        int lane;
        lane = (28 + rotation) % 32;
        if (write_enable[bank][lane / 8] && write_mask[bank][lane / 8][8 * (lane % 8)]
            && bank_data == rotate_lanes(header.data, rotation))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // CONTENTION
  // Without contention means without staging's hold on the input slice, since no beat stalls past the
  // slice. The slice moves at every edge with the hold off. A header beat accepted with the hold off enters
  // the main register and leaves the slice at the next such edge. Accepted with the hold on, it enters the
  // skid register and needs one edge more. The figure leaves out that edge and every edge with the hold on
  // from the acceptance until the beat leaves the slice. The first payload byte is in the header beat, so
  // later beats of the PDU never enter the figure.

  // MONITOR
  always @(posedge core_clk) begin
    edge_count++;

    // STAGING WRITE
    if (placing.size() > 0) begin
      if (first_byte_written(placing[0])) begin
        int cycles;
        int raw;
        raw = int'(edge_count - placing[0].accepted);
        cycles = raw - placing[0].held;
        measured++;
        if (placing[0].held > 0)
          contended++;
        if (cycles > worst)
          worst = cycles;
        if (raw > worst_raw)
          worst_raw = raw;
        if (cycles > LIMIT)
          fail($sformatf("first payload byte written %0d cycles after the header beat of edge %0d", cycles, placing[0].accepted));
        void'(placing.pop_front());
      end else if (edge_count - placing[0].accepted - placing[0].held > GIVE_UP) begin
        fail($sformatf("no staging write of the first payload byte of the placed PDU of edge %0d", placing[0].accepted));
        void'(placing.pop_front());
      end
    end

    // PLACEMENT DECISION
    // Each header beat reaches the decision once, in stream order. Headers that fail their checks or their
    // lookup are not placed and have no staging write, so they are counted apart.
    if (beat_first) begin
      if (deciding.size() == 0) begin
        fail("placement decision without an accepted header beat");
      end else begin
        if (beat_place)
          placing.push_back(deciding[0]);
        else
          dropped++;
        void'(deciding.pop_front());
      end
    end
    if (deciding.size() > 0 && edge_count - deciding[0].accepted - deciding[0].held > GIVE_UP) begin
      fail($sformatf("header beat of edge %0d never reached the placement decision", deciding[0].accepted));
      void'(deciding.pop_front());
    end

    // INPUT SLICE
    foreach (deciding[index]) begin
      if (deciding[index].slice_steps > 0) begin
        if (stage_hold)
          deciding[index].held++;
        else
          deciding[index].slice_steps--;
      end
    end

    // ACCEPTANCE
    if (pdu_tvalid && pdu_tready) begin
      if (!in_pdu) begin
        header_t header;
        header.data = pdu_tdata;
        header.accepted = edge_count;
        header.slice_steps = stage_hold ? 2 : 1;
        header.held = stage_hold ? 1 : 0;
        deciding.push_back(header);
      end
      in_pdu = !pdu_tlast;
    end

    // CORE RESET
    // A core reset empties the pipeline, so the PDUs in it are counted apart.
    if (!core_rst_n) begin
      flushed += deciding.size() + placing.size();
      deciding.delete();
      placing.delete();
      in_pdu = 1'b0;
    end
  end

  // RESULT
  final begin
    foreach (placing[index])
      fail($sformatf("the run ended before the staging write of the placed PDU of edge %0d", placing[index].accepted));
    foreach (deciding[index])
      fail($sformatf("the run ended before the placement decision of the header beat of edge %0d", deciding[index].accepted));
    if (measured == 0)
      fail("no placed PDU was measured");
    $display("LATENCY %0d PDUs placed and measured, %0d of them held by staging, %0d not placed, %0d cut by a core reset, worst %0d cycles counting the hold",
             measured, contended, dropped, flushed, worst_raw);
    if (failures == 0)
      $display("LATENCY worst %0d cycles over %0d PDUs", worst, measured);
    else begin
      $display("LATENCY FAIL worst %0d cycles over %0d PDUs, %0d failures", worst, measured, failures);
      $error("latency check failed");
    end
  end

endmodule

bind rds rds_tb_latency u_latency (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .pdu_tvalid (pdu_tvalid),
  .pdu_tready (pdu_tready),
  .pdu_tdata  (pdu_tdata),
  .pdu_tlast  (pdu_tlast),
  .stage_hold (stage_hold),
  .beat_first (beat_first),
  .beat_place (beat_place)
);
