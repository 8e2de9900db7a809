`timescale 1ns/1ps

package rds_tb_pkg;

  // ABORT TIMING
  localparam int ABORT_LOST_EDGES = 20;  // header acceptance to the first completion of a walked entry

  // REGISTER MAP
  localparam bit [11:0] REG_ID             = 12'h000;
  localparam bit [11:0] REG_PARAM          = 12'h004;
  localparam bit [11:0] REG_STATUS         = 12'h008;
  localparam bit [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam bit [11:0] REG_FATAL          = 12'h010;
  localparam bit [11:0] REG_UNDERFLOW_INFO = 12'h014;
  localparam bit [11:0] REG_ABORT          = 12'h018;
  localparam bit [11:0] REG_ERR_INFO       = 12'h01C;
  localparam bit [11:0] REG_HDGST_ERRORS   = 12'h020;
  localparam bit [11:0] REG_DDGST_ERRORS   = 12'h024;
  localparam bit [11:0] REG_FRAME_ERRORS   = 12'h028;
  localparam bit [11:0] REG_CHECK_ERRORS   = 12'h02C;
  localparam bit [11:0] REG_ABORTS         = 12'h030;
  localparam bit [11:0] REG_PDUS           = 12'h034;
  localparam bit [11:0] REG_CONN_SELECT    = 12'h040;
  localparam bit [11:0] REG_CONN_CONFIG    = 12'h044;
  localparam bit [11:0] REG_QUEUE_PATH     = 12'h100;
  localparam bit [11:0] REG_QUEUE_SEG      = 12'h180;

  localparam bit [31:0] ID_VALUE = 32'h5244_5301;
  localparam int MAX_LENGTH = 2097152;
  localparam int QUEUES = 32;
  localparam int TAGS = 256;

  // drop causes in ERR_INFO
  localparam int CAUSE_CONN   = 1;
  localparam int CAUSE_FRAME  = 2;
  localparam int CAUSE_HDGST  = 3;
  localparam int CAUSE_LOOKUP = 4;
  localparam int CAUSE_RANGE  = 5;

  // AHB responses as the master sees them
  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;

  // Write data that the master in reset leaves on the bus, which a write served from a stale data phase after
  // the reset would carry into its register
  localparam bit [31:0] RESET_HWDATA = 32'hC3A5_5A3C;

  typedef enum int {
    FAULT_NONE,
    FAULT_TYPE,
    FAULT_FLAGS,
    FAULT_HLEN,
    FAULT_PDO,
    FAULT_PLEN,
    FAULT_DATAL0,
    FAULT_SHORT,
    FAULT_LONG,
    FAULT_KEEP_LAST,
    FAULT_KEEP_MID,
    FAULT_HDGST
  } fault_e;

  // CRC32C
  bit [31:0] crc_table [256];
  bit crc_table_ready = 0;

  function automatic void crc_init();
    bit [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = index;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      crc_table[index] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [7:0] data);
    return crc_table[(crc ^ data) & 8'hFF] ^ (crc >> 8);
  endfunction

  // Each byte of a read is a function of the command and its offset.
  function automatic bit [7:0] data_byte(int serial, int offset);
    bit [31:0] mix;
    mix = serial * 32'h9E37_79B1 + offset * 32'h0000_9E3B + (offset >> 8) * 32'h0001_0195;
    return mix[7:0] ^ mix[23:16] ^ mix[31:24];
  endfunction

  // PRNG (xorshift64*), so that both simulators see the same stimulus for a seed
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // a wide value drawn 32 bits at a time, low word first
    function bit [255:0] wide();
      bit [255:0] value;
      for (int word = 0; word < 8; word++)
        value[32*word +: 32] = next();
      return value;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    // true with the given probability in percent
    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  typedef class Segment;
  typedef class Pdu;

  class Command;
    int serial;
    bit [63:0] haddr;
    int length;
    int queue;
    int handle;
    bit [26:0] spare;
    int seg_size;
    int tag = -1;
    bit desc;
    bit accepted;
    int accept_cycle;
    int next_offset;
    int segments;
    longint placed;
    longint lost;
    longint unissued;
    longint written;
    int pending_digest;
    int pending_lines;
    int pending_maybe;
    bit ddgst;
    bit nopath;
    bit frame_lost;
    bit issue_done;
    int finish_cycle = -1;
    int walk_trigger = -1;  // header cycle of the latest timed abort that walked one of its entries
    bit completed;

    function bit [127:0] descriptor();
      bit [127:0] value;
      value[63:0] = haddr;
      value[85:64] = length[21:0];
      value[90:86] = queue[4:0];
      value[100:91] = handle[9:0];
      value[127:101] = spare;
      return value;
    endfunction
  endclass

  class Segment;
    Command cmd;
    int conn;
    int slot;
    int seglo;
    int ptag;
    int offset;
    int seglen;
    int received;
    bit valid;
    bit lost;
    bit transferred;
    int sent;
    int ready_cycle;
    bit hold;
    int appear_cycle;

    function bit [15:0] cid();
      return {ptag[7:0], slot[2:0], seglo[4:0]};
    endfunction
  endclass

  class Pdu;
    Segment seg;
    int serial;
    int tuser;
    bit [15:0] cccid;
    int datao;
    int datal;
    int data_base;
    fault_e fault = FAULT_NONE;
    bit ddgst_bad;
    bit [7:0] flags_extra;
    int gap;
    int hold_last;
    // stream
    bit [255:0] beat_data [$];
    bit [31:0] beat_keep [$];
    bit beat_last [$];
    // outcome in the reference model
    bit placed;
    bit maybe;
    bit resolved;
    bit end_seen;
    int arrival;
    bit frees_slot;
    bit confirmed;
    int confirm_cycle = -1;
    int epoch;
    int abort_conn = -1;
    Command cmd;
    int lines;

    function int plen_field();
      return datal + 32;
    endfunction

    // Build the stream beats. Bytes past the end of the last beat are filled with noise.
    function void build(Random rng);
      bit [7:0] bytes [$];
      bit [31:0] digest;
      bit [31:0] plen;
      bit [31:0] datao_bits;
      bit [31:0] datal_bits;
      int length;
      int beats;
      int keep_count;
      bit [7:0] pdu_type;
      bit [7:0] flags;
      bit [7:0] hlen;
      bit [7:0] pdo;

      pdu_type = 8'h07;
      flags = {flags_extra[7:2], 2'b11};
      hlen = 8'd24;
      pdo = 8'd28;
      plen = datal + 32;
      case (fault)
        FAULT_TYPE: pdu_type = 8'h05;
        FAULT_FLAGS: flags[rng.range(0, 1)] = 1'b0;
        FAULT_HLEN: hlen = 8'd28;
        FAULT_PDO: pdo = 8'd32;
        FAULT_PLEN: plen = plen + 4;
        default: ;
      endcase
      datao_bits = datao;
      datal_bits = datal;

      bytes.push_back(pdu_type);
      bytes.push_back(flags);
      bytes.push_back(hlen);
      bytes.push_back(pdo);
      for (int index = 0; index < 4; index++)
        bytes.push_back(plen[8*index +: 8]);
      bytes.push_back(cccid[7:0]);
      bytes.push_back(cccid[15:8]);
      bytes.push_back(rng.next() & 8'hFF);
      bytes.push_back(rng.next() & 8'hFF);
      for (int index = 0; index < 4; index++)
        bytes.push_back(datao_bits[8*index +: 8]);
      for (int index = 0; index < 4; index++)
        bytes.push_back(datal_bits[8*index +: 8]);
      for (int index = 0; index < 4; index++)
        bytes.push_back(rng.next() & 8'hFF);

      digest = 32'hFFFF_FFFF;
      for (int index = 0; index < 24; index++)
        digest = crc_step(digest, bytes[index]);
      digest = ~digest;
      if (fault == FAULT_HDGST)
        digest = digest ^ (32'h1 << rng.range(0, 31));
      for (int index = 0; index < 4; index++)
        bytes.push_back(digest[8*index +: 8]);

      digest = 32'hFFFF_FFFF;
      for (int index = 0; index < datal; index++) begin
        bit [7:0] value;
        value = data_byte(serial, data_base + datao + index);
        bytes.push_back(value);
        digest = crc_step(digest, value);
      end
      digest = ~digest;
      if (ddgst_bad)
        digest = digest ^ (32'h1 << rng.range(0, 31));
      for (int index = 0; index < 4; index++)
        bytes.push_back(digest[8*index +: 8]);

      // A wrong PLEN still frames the stream by PLEN, so only the field disagrees.
      length = (fault == FAULT_PLEN) ? int'(plen) : bytes.size();
      while (bytes.size() < length)
        bytes.push_back(rng.next() & 8'hFF);
      beats = (length + 31) / 32;
      keep_count = length - 32 * (beats - 1);

      beat_data.delete();
      beat_keep.delete();
      beat_last.delete();
      for (int beat = 0; beat < beats; beat++) begin
        bit [255:0] word;
        bit [31:0] keep;
        for (int lane = 0; lane < 32; lane++) begin
          int position = 32 * beat + lane;
          if (position < length)
            word[8*lane +: 8] = bytes[position];
          else
            word[8*lane +: 8] = 8'(rng.next());
          keep[lane] = (beat < beats - 1) || (lane < keep_count);
        end
        beat_data.push_back(word);
        beat_keep.push_back(keep);
        beat_last.push_back(beat == beats - 1);
      end

      case (fault)
        FAULT_SHORT: begin
          if (beat_data.size() > 1) begin
            void'(beat_data.pop_back());
            void'(beat_keep.pop_back());
            void'(beat_last.pop_back());
          end
          beat_last[beat_last.size() - 1] = 1'b1;
          beat_keep[beat_keep.size() - 1] = '1;
        end
        FAULT_LONG: begin
          beat_last[beat_last.size() - 1] = 1'b0;
          beat_keep[beat_keep.size() - 1] = '1;
          beat_data.push_back(rng.wide());
          beat_keep.push_back(32'h0000_000F);
          beat_last.push_back(1'b1);
        end
        FAULT_KEEP_LAST: begin
          if (keep_count == 32)
            beat_keep[beats - 1] = 32'h7FFF_FFFF;
          else
            beat_keep[beats - 1] = (beat_keep[beats - 1] << 1) | 32'h1;
        end
        // header bytes only, so that the data stay whole
        FAULT_KEEP_MID: beat_keep[0][rng.range(0, 27)] = 1'b0;
        default: ;
      endcase
    endfunction

    // a header field differs, which is seen with the header
    function bit framing_early();
      return fault inside {FAULT_TYPE, FAULT_FLAGS, FAULT_HLEN, FAULT_PDO, FAULT_PLEN, FAULT_DATAL0} || datal == 0;
    endfunction

    // pdu_tlast or pdu_tkeep disagrees with PLEN, which is seen at the end of the PDU
    function bit framing_late();
      return fault inside {FAULT_SHORT, FAULT_LONG, FAULT_KEEP_LAST, FAULT_KEEP_MID};
    endfunction
  endclass

  class ExpLine;
    bit [63:0] addr;
    bit [31:0] strb;
    bit [255:0] data;
    Pdu pdu;
    Command cmd;
  endclass

  class AhbReq;
    bit [11:0] addr;
    bit write;
    bit [2:0] size = 3'd2;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int resp = -1;
    bit done;
    bit accepted;
    realtime start_time;
    realtime end_time;
    int wait_cycles;
  endclass

  // INPUT VALUES
  // A tick chooses these, and the module puts them on the ports once the tick returns.
  class CoreInputs;
    logic cmd_valid = 1'b0;
    logic [127:0] cmd_data = '0;
    logic sub_ready = 1'b0;
    logic pdu_tvalid = 1'b0;
    logic [255:0] pdu_tdata = '0;
    logic [31:0] pdu_tkeep = '0;
    logic pdu_tlast = 1'b0;
    logic [6:0] pdu_tuser = '0;
    logic hw_ready = 1'b0;
    logic cpl_ready = 1'b0;
    logic [15:0] scan_in = '0;
  endclass

  class AhbInputs;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hready = 1'b1;
    bit ready_from_slave = 1'b0;    // hready is the slave's own hreadyout, as in a single-slave fabric
  endclass

`include "rds_tb_bench.svh"

endpackage
