// PDU stream intake: input slice, framing, header checks and the beat pipeline up to the placement decision.
module rds_pdu_ingress #(
    parameter int NUM_CONN = 80
) (
    input  logic                clk,
    input  logic                rst_n,

    // PDU STREAM
    input  logic                pdu_tvalid,
    output logic                pdu_tready_q,
    input  logic [255:0]        pdu_tdata,
    input  logic [31:0]         pdu_tkeep,
    input  logic                pdu_tlast,
    input  logic [6:0]          pdu_tuser,

    // FLOW CONTROL
    input  logic                scrub_busy,
    input  logic                stage_hold,        // staging or descriptor queue nearly full

    // HEADER TO LOOKUP, STAGE 1
    output logic                hdr_valid,         // first beat with a connection below NUM_CONN
    output logic                hdr_ok,            // framing and header digest passed, late in cycle 1
    output logic [6:0]          hdr_conn,
    output logic [15:0]         hdr_cid,
    output logic [31:0]         hdr_datao,
    output logic [31:0]         hdr_datal,

    // LOOKUP RESULT, STAGE 3
    input  logic                lk_enabled,
    input  logic                lk_hit,
    input  logic                lk_range_ok,

    // BEAT TO ALIGNER AND STAGING, STAGE 3
    output logic                beat_first,        // first beat of any PDU
    output logic                beat_write,        // beat of a placed PDU with data bytes
    output logic                beat_place,        // first beat of a placed PDU
    output logic                beat_line_end,     // last beat that writes data, normal or cut short
    output logic                beat_cut,          // the line end comes from an early tlast
    output logic [255:0]        beat_data,
    output logic [31:0]         beat_mask,         // data bytes, by stream lane
    output logic [4:0]          beat_high_lane,    // highest data lane when beat_line_end
    output logic [7:0]          pdu_ptag,
    output logic [17:0]         pdu_datal,

    // PDU STATUS, STAGE 3
    output logic                seal_valid,        // a placed PDU reached its last digest byte or its tlast
    output logic                seal_late,         // tlast or tkeep disagreed with PLEN
    output logic                seal_ddgst_error,

    // EVENTS
    output logic                ev_pdu_placed,
    output logic                ev_hdgst_error,
    output logic                ev_ddgst_error,
    output logic                ev_frame_error,
    output logic                ev_check_error,
    output logic                ev_drop_valid,
    output logic [6:0]          ev_drop_conn,
    output logic [2:0]          ev_drop_cause,
    output logic                err_abort_valid,
    output logic [6:0]          err_abort_conn,
    output logic                abort_request_valid,  // the abort request of stage 3, a cycle early
    output logic [6:0]          abort_request_conn
);

    localparam logic [2:0] CAUSE_NONE       = 3'd0;
    localparam logic [2:0] CAUSE_CONNECTION = 3'd1;
    localparam logic [2:0] CAUSE_FRAMING    = 3'd2;
    localparam logic [2:0] CAUSE_HDGST      = 3'd3;
    localparam logic [2:0] CAUSE_LOOKUP     = 3'd4;
    localparam logic [2:0] CAUSE_RANGE      = 3'd5;

    // INPUT SLICE
    // A beat enters the main register, or the skid register while the hold is on. The main register
    // feeds stage 0 alone, so the header digest cone starts at a flop, and its load enable is the
    // registered hold alone. pdu_tready_q falls as soon as the skid register fills and rises once it
    // has emptied into the main register.
    logic         main_valid;
    logic [255:0] data0;
    logic [31:0]  keep0;
    logic         last0;
    logic [6:0]   user0;
    logic         skid_valid;
    logic [255:0] skid_data;
    logic [31:0]  skid_keep;
    logic         skid_last;
    logic [6:0]   skid_user;
    logic         accept;
    logic         take;
    logic         main_load;
    logic         skid_valid_next;

    assign accept          = pdu_tvalid & pdu_tready_q;
    assign take            = main_valid & ~stage_hold;
    assign main_load       = ~stage_hold;
    assign skid_valid_next = skid_valid ? ~main_load : (accept & ~main_load);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            pdu_tready_q <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid | accept;
            end
            skid_valid   <= skid_valid_next;
            pdu_tready_q <= ~skid_valid_next & ~scrub_busy;
        end
    end

    // The data registers load on registered enables alone, so pdu_tvalid drives only the valid flops.
    always_ff @(posedge clk) begin
        if (main_load) begin
            data0 <= skid_valid ? skid_data : pdu_tdata;
            keep0 <= skid_valid ? skid_keep : pdu_tkeep;
            last0 <= skid_valid ? skid_last : pdu_tlast;
            user0 <= skid_valid ? skid_user : pdu_tuser;
        end
        if (~main_load & ~skid_valid) begin
            skid_data <= pdu_tdata;
            skid_keep <= pdu_tkeep;
            skid_last <= pdu_tlast;
            skid_user <= pdu_tuser;
        end
    end

    // STAGE 0: HEADER FIELDS
    logic [7:0]  field_type;
    logic [1:0]  field_digests;     // FLAGS bits HDGSTF and DDGSTF
    logic [7:0]  field_hlen;
    logic [7:0]  field_pdo;
    logic [31:0] field_plen;
    logic [15:0] field_cccid;
    logic [31:0] field_datao;
    logic [31:0] field_datal;

    assign field_type    = data0[7:0];
    assign field_digests = data0[9:8];
    assign field_hlen    = data0[23:16];
    assign field_pdo     = data0[31:24];
    assign field_plen    = data0[63:32];
    assign field_cccid   = data0[79:64];
    assign field_datao   = data0[127:96];
    assign field_datal   = data0[159:128];

    // STAGE 0: HEADER CHECKS
    logic        conn_ok;
    logic [26:0] datal_carry;
    logic        plen_ok;
    logic        frame_ok;
    logic [31:0] syndrome;
    logic [17:0] plen_less_one;

    // PLEN = DATAL + 32 is checked without an adder: the upper 27 bits of PLEN must differ from
    // those of DATAL by exactly the carries of an increment, and the increment must not overflow.
    assign datal_carry[0] = 1'b1;

    for (genvar i = 1; i < 27; i++) begin : g_carry
        assign datal_carry[i] = &field_datal[5 +: i];
    end

    assign conn_ok       = 32'(user0) < NUM_CONN;
    assign plen_ok       = (field_plen[4:0] == field_datal[4:0])
                         & ((field_plen[31:5] ^ field_datal[31:5]) == datal_carry)
                         & ~&field_datal[31:5];
    assign frame_ok      = (field_type == 8'h07) & (field_digests == 2'b11) & (field_hlen == 8'd24)
                         & (field_pdo == 8'd28) & plen_ok & (field_datal != 32'd0) & (&keep0) & ~last0;
    assign plen_less_one = field_plen[17:0] - 18'd1;

    rds_crc32c_header u_crc32c_header (
        .header   (data0[223:0]),
        .syndrome (syndrome)
    );

    // STAGE 0: FRAMING
    // The beat count comes from PLEN. A tlast always ends the PDU, so the stream resynchronizes
    // on it whatever PLEN said. The PDU's status ends at the first of tlast and its last beat.
    // The last beat is decoded one beat ahead, from the count of beats left.
    logic        in_pdu;
    logic [12:0] beats_left;
    logic        at_last;
    logic [4:0]  last_lane;
    logic        ended;
    logic        keep_error;
    logic        first0;
    logic        is_last0;
    logic [31:0] keep_expected;
    logic        keep_full0;
    logic        keep_last_ok0;
    logic        keep_bad0;
    logic        end0;
    logic        late0;

    assign keep_full0    = &keep0;
    assign keep_last_ok0 = keep0 == keep_expected;

    assign first0    = ~in_pdu;
    assign is_last0  = ~first0 & ~ended & at_last;
    assign keep_bad0 = ~first0 & ~ended & (at_last ? ~keep_last_ok0 : ~keep_full0);
    assign end0      = ~first0 & ~ended & (at_last | last0);
    assign late0     = keep_error | keep_bad0 | (is_last0 ^ last0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_pdu <= 1'b0;
        end else if (take) begin
            in_pdu <= ~last0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            if (first0) begin
                beats_left    <= plen_less_one[17:5];
                at_last       <= plen_less_one[17:5] == 13'd1;
                last_lane     <= plen_less_one[4:0];
                keep_expected <= 32'hFFFFFFFF >> (5'd31 - plen_less_one[4:0]);
                ended         <= 1'b0;
                keep_error    <= 1'b0;
            end else begin
                beats_left    <= beats_left - 13'd1;
                at_last       <= beats_left == 13'd2;
                ended         <= ended | end0;
                keep_error    <= keep_error | keep_bad0;
            end
        end
    end

    // STAGE 1 REGISTERS
    logic         s1_valid;
    logic         s1_first;
    logic         s1_last;
    logic [31:0]  s1_crc_lanes;
    logic         s1_end;
    logic         s1_late;
    logic [4:0]   s1_last_lane;
    logic [255:0] s1_data;
    logic [6:0]   s1_user;
    logic         s1_conn_err;
    logic         s1_frame_err;
    logic [31:0]  s1_syndrome;
    logic         s1_hdgst_err;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid  <= 1'b0;
            hdr_valid <= 1'b0;
        end else begin
            s1_valid  <= take;
            hdr_valid <= take & first0 & conn_ok;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            s1_first     <= first0;
            s1_last      <= is_last0;
            s1_crc_lanes <= first0 ? 32'hF0000000 : (is_last0 ? keep_expected : 32'hFFFFFFFF);
            s1_end       <= end0;
            s1_late      <= late0;
            s1_last_lane <= first0 ? plen_less_one[4:0] : last_lane;
            s1_data      <= data0;
            s1_user      <= user0;
        end
        if (take & first0) begin
            s1_conn_err  <= ~conn_ok;
            s1_frame_err <= ~frame_ok;
            s1_syndrome  <= syndrome;
            hdr_conn     <= user0;
            hdr_cid      <= field_cccid;
            hdr_datao    <= field_datao;
            hdr_datal    <= field_datal;
        end
    end

    // STAGE 1: HEADER DIGEST RESULT
    // The lookup registers hdr_ok into its stage 2, so the OR tree of the syndrome sits in cycle 1.
    assign s1_hdgst_err = |s1_syndrome;
    assign hdr_ok       = ~s1_frame_err & ~s1_hdgst_err;

    // STAGE 1: DATA BYTES OF THE BEAT
    // The remaining count holds the data bytes behind the current beat. Its low five bits stay
    // fixed after the first beat, as every later beat takes 32 of them.
    logic [17:0] remaining;
    logic        short_pdu;         // DATAL of 4 or less, all in the first beat
    logic        full;
    logic [31:0] body_mask;
    logic [3:0]  head_mask;
    logic [31:0] mask1;
    logic        has_data1;
    logic        last_data1;
    logic [4:0]  high_lane1;
    logic [17:0] remaining_next;

    assign short_pdu = (hdr_datal[31:3] == 29'd0) & (hdr_datal[2:0] <= 3'd4);
    assign full      = remaining[17:5] != 13'd0;
    assign body_mask = full ? 32'hFFFFFFFF : ~(32'hFFFFFFFF << remaining[4:0]);
    assign head_mask = short_pdu ? ~(4'hF << hdr_datal[2:0]) : 4'hF;
    assign mask1     = s1_first ? {head_mask, 28'd0} : body_mask;

    always_comb begin
        if (s1_first) begin
            has_data1      = 1'b1;
            last_data1     = short_pdu;
            high_lane1     = short_pdu ? hdr_datal[4:0] + 5'd27 : 5'd31;
            remaining_next = short_pdu ? 18'd0 : hdr_datal[17:0] - 18'd4;
        end else begin
            has_data1      = remaining != 18'd0;
            last_data1     = has_data1 & (~full | (remaining == 18'd32));
            high_lane1     = last_data1 ? remaining[4:0] - 5'd1 : 5'd31;
            remaining_next = full ? {remaining[17:5] - 13'd1, remaining[4:0]} : 18'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            remaining <= remaining_next;
        end
    end

    // STAGE 1: DATA DIGEST
    logic crc_check_valid;
    logic crc_check_error;

    rds_crc32c_data u_crc32c_data (
        .clk            (clk),
        .rst_n          (rst_n),
        .beat_valid     (s1_valid),
        .beat_first     (s1_first),
        .beat_last      (s1_last),
        .beat_lanes     (s1_crc_lanes),
        .beat_last_lane (s1_last_lane),
        .beat_data      (s1_data),
        .check_valid    (crc_check_valid),
        .check_error    (crc_check_error)
    );

    // STAGE 2 REGISTERS
    logic         s2_valid;
    logic         s2_first;
    logic         s2_last;
    logic         s2_end;
    logic         s2_late;
    logic [255:0] s2_data;
    logic [31:0]  s2_mask;
    logic         s2_has_data;
    logic         s2_last_data;
    logic [4:0]   s2_high_lane;
    logic [6:0]   s2_user;
    logic         s2_conn_err;
    logic         s2_frame_err;
    logic         s2_hdgst_err;
    logic [7:0]   s2_ptag;
    logic [17:0]  s2_datal;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_first     <= s1_first;
            s2_last      <= s1_last;
            s2_end       <= s1_end;
            s2_late      <= s1_late;
            s2_data      <= s1_data;
            s2_mask      <= mask1;
            s2_has_data  <= has_data1;
            s2_last_data <= last_data1;
            s2_high_lane <= high_lane1;
            s2_user      <= s1_user;
            s2_conn_err  <= s1_conn_err;
            s2_frame_err <= s1_frame_err;
            s2_hdgst_err <= s1_hdgst_err;
            s2_ptag      <= hdr_cid[15:8];
            s2_datal     <= hdr_datal[17:0];
        end
    end

    // STAGE 3 REGISTERS
    logic         s3_valid;
    logic         s3_first;
    logic         header3;
    logic         s3_last;
    logic         s3_end;
    logic         s3_late;
    logic         s3_has_data;
    logic         s3_last_data;
    logic [6:0]   s3_user;
    logic         s3_conn_err;
    logic         s3_frame_err;
    logic         s3_hdgst_err;

    // The first-beat flag is kept twice, once for this unit and once for the aligner and staging,
    // because each copy fans out to some fifty loads.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s3_valid   <= 1'b0;
            header3    <= 1'b0;
            beat_first <= 1'b0;
        end else begin
            s3_valid   <= s2_valid;
            header3    <= s2_valid & s2_first;
            beat_first <= s2_valid & s2_first;
        end
    end

    always_ff @(posedge clk) begin
        if (s2_valid) begin
            s3_first       <= s2_first;
            s3_last        <= s2_last;
            s3_end         <= s2_end;
            s3_late        <= s2_late;
            beat_data      <= s2_data;
            beat_mask      <= s2_mask;
            s3_has_data    <= s2_has_data;
            s3_last_data   <= s2_last_data;
            beat_high_lane <= s2_high_lane;
            s3_user        <= s2_user;
            s3_conn_err    <= s2_conn_err;
            s3_frame_err   <= s2_frame_err;
            s3_hdgst_err   <= s2_hdgst_err;
            pdu_ptag       <= s2_ptag;
            pdu_datal      <= s2_datal;
        end
    end

    // STAGE 3: PLACEMENT DECISION
    // Checks apply in the order of the specification, so the first failing one names the cause.
    // A PDU counts as placed at its end, and not at all when its tlast or tkeep disagreed with
    // PLEN. Such a PDU reports a framing error and LOST, and no data digest error.
    logic [2:0] cause;
    logic       placed_q;
    logic       placed;
    logic [6:0] user_q;
    logic       late_event;

    always_comb begin
        if (s3_conn_err) begin
            cause = CAUSE_CONNECTION;
        end else if (s3_frame_err) begin
            cause = CAUSE_FRAMING;
        end else if (s3_hdgst_err) begin
            cause = CAUSE_HDGST;
        end else if (!lk_hit) begin
            cause = CAUSE_LOOKUP;
        end else if (!lk_range_ok) begin
            cause = CAUSE_RANGE;
        end else begin
            cause = CAUSE_NONE;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            placed_q <= 1'b0;
        end else if (header3) begin
            placed_q <= cause == CAUSE_NONE;
        end
    end

    always_ff @(posedge clk) begin
        if (header3) begin
            user_q <= s3_user;
        end
    end

    assign placed           = s3_first ? (cause == CAUSE_NONE) : placed_q;
    assign beat_place       = header3 & (cause == CAUSE_NONE);
    assign beat_write       = s3_valid & placed & s3_has_data;
    assign beat_line_end    = beat_write & (s3_last_data | s3_end);
    assign beat_cut         = beat_write & s3_end & ~s3_last_data;
    assign seal_valid       = s3_valid & ~s3_first & s3_end & placed_q;
    assign seal_late        = s3_late;
    assign seal_ddgst_error = s3_last & crc_check_valid & crc_check_error & ~s3_late;
    assign late_event       = seal_valid & s3_late;

    // EVENTS
    // Framing, header digest and range errors abort the connection whatever its enable. A lookup
    // failure aborts only an enabled connection, since late PDUs after an abort meet a disabled one.
    logic [6:0] event_conn;
    logic       transport_error;

    assign event_conn          = header3 ? s3_user : user_q;
    assign transport_error     = (cause == CAUSE_FRAMING) | (cause == CAUSE_HDGST) | (cause == CAUSE_RANGE);
    assign abort_request_valid = (header3 & (transport_error | ((cause == CAUSE_LOOKUP) & lk_enabled))) | late_event;
    assign abort_request_conn  = event_conn;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_pdu_placed   <= 1'b0;
            ev_hdgst_error  <= 1'b0;
            ev_ddgst_error  <= 1'b0;
            ev_frame_error  <= 1'b0;
            ev_check_error  <= 1'b0;
            ev_drop_valid   <= 1'b0;
            ev_drop_cause   <= CAUSE_NONE;
            err_abort_valid <= 1'b0;
        end else begin
            ev_pdu_placed   <= seal_valid & ~seal_late;
            ev_hdgst_error  <= header3 & (cause == CAUSE_HDGST);
            ev_ddgst_error  <= seal_valid & seal_ddgst_error;
            ev_frame_error  <= (header3 & ((cause == CAUSE_CONNECTION) | (cause == CAUSE_FRAMING))) | late_event;
            ev_check_error  <= header3 & ((cause == CAUSE_LOOKUP) | (cause == CAUSE_RANGE));
            ev_drop_valid   <= (header3 & (cause != CAUSE_NONE)) | late_event;
            ev_drop_cause   <= late_event ? CAUSE_FRAMING : cause;
            err_abort_valid <= abort_request_valid;
        end
    end

    always_ff @(posedge clk) begin
        ev_drop_conn   <= event_conn;
        err_abort_conn <= event_conn;
    end

endmodule
