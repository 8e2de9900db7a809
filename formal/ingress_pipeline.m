-- CONFIGURATION

const
  FIX_ABORT_WAIT_HEADERS: true; -- walk only after the connection's headers in the pipeline have written
  FIX_ABORT_WAIT_ISSUE: true;   -- walk only after the issue choice in flight has written
  FIX_DATAO_CHECK: true;        -- a PDU with DATAO other than the count is debited, dropped and aborts
  BYPASS_AT_READ: true;         -- merge the bypass where the macro data arrive, else at the entry check
  ECO_FALLBACK: false;          -- underflow wraps and the row is cleared one cycle later
  FIX_ECO_CREDIT_HOLD: true;    -- hold credits to the underflowed row until the clear is written
  FIX_ECO_CLEAR_FIRST: true;    -- the clear goes ahead of AHB writes on the configuration port

  CONNS: 2;
  SLOTS: 2;
  SEGMENT_UNITS: 2;
  WINDOW: 3;

-- TYPES

type
  conn_t: 0 .. CONNS - 1;
  slot_t: 0 .. SLOTS - 1;
  walk_index_t: 0 .. SLOTS;
  count_t: 0 .. SEGMENT_UNITS;
  offset_t: 0 .. SEGMENT_UNITS - 1;
  length_t: 1 .. SEGMENT_UNITS;
  window_t: 0 .. WINDOW;

  row_t: record
    enabled: boolean;
    outstanding: window_t;      -- undefined while wrapped
    wrapped: boolean;
    slot_bits: array [slot_t] of boolean;
    abort_pending: boolean;
  end;

  entry_t: record
    valid: boolean;
    count: count_t;             -- undefined when not valid
  end;

  op_kind_t: enum { EMPTY, HEADER, WALK };

  op_t: record
    kind: op_kind_t;
    conn: conn_t;
    slot: slot_t;
    offset: offset_t;           -- DATAO
    length: length_t;           -- DATAL
    corrupt: boolean;           -- header digest error, edge 0 only
    stale: boolean;             -- its sub-command was retired and the slot issued again
    data: entry_t;              -- macro output at edge 1, merged at edge 2
    poison: boolean;            -- a write to the same entry landed at the read edge
  end;

  debit_t: record
    valid: boolean;
    conn: conn_t;
    units: length_t;
    checked: boolean;           -- false for a PDU that failed the DATAO check
  end;

  bypass_t: record
    valid: boolean;
    conn: conn_t;
    slot: slot_t;
    data: entry_t;
    age: 0 .. 1;
  end;

  issue_phase_t: enum { ISSUE_IDLE, ISSUE_CHOSEN, ISSUE_WRITE, ISSUE_PENDING };

  issue_t: record
    phase: issue_phase_t;
    conn: conn_t;
    slot: slot_t;
    entry_pending: boolean;
    credit_pending: boolean;
  end;

  walker_phase_t: enum { WALKER_IDLE, WALKER_DRAIN, WALKER_WALK, WALKER_FINISH };

  walker_t: record
    phase: walker_phase_t;
    conn: conn_t;
    index: walk_index_t;
  end;

  -- Accounting of the sub-command that owns a slot, and the target's view of it
  ghost_t: record
    open: boolean;
    accepted: count_t;
    lost: count_t;
    sent: count_t;              -- undefined when the target owes nothing
  end;

  -- GOOD_ONE and GOOD_REST carry the next unit or the rest of the segment,
  -- REPEAT sends the whole segment again from DATAO 0, CORRUPT fails the header digest
  header_kind_t: enum { NO_HEADER, GOOD_ONE, GOOD_REST, REPEAT, CORRUPT };
  ahb_kind_t: enum { AHB_NONE, AHB_ABORT, AHB_ENABLE, AHB_CONFIG };

-- STATE

var
  row: array [conn_t] of row_t;
  ram: array [conn_t] of array [slot_t] of entry_t;
  p0: op_t;
  p1: op_t;
  p2: op_t;
  p3: debit_t;
  bypass: bypass_t;
  issue: issue_t;
  walker: walker_t;
  clear_pending: array [conn_t] of boolean;
  config_pending: boolean;
  ghost: array [conn_t] of array [slot_t] of ghost_t;
  expected: array [conn_t] of window_t;       -- outstanding bytes after every debit and credit

-- HELPERS

procedure empty_op(var op: op_t);
begin
  undefine op;
  op.kind := EMPTY;
end;

procedure set_entry(var e: entry_t; valid: boolean; count: count_t);
begin
  e.valid := valid;
  if valid then
    e.count := count;
  else
    undefine e.count;
  end;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | a.count = b.count;
end;

function eligible(c: conn_t): boolean;
begin
  return row[c].enabled
       & !row[c].abort_pending
       & !row[c].wrapped
       & (exists s: slot_t do !row[c].slot_bits[s] end)
       & row[c].outstanding + SEGMENT_UNITS <= WINDOW;
end;

function any_eligible(): boolean;
begin
  return exists c: conn_t do eligible(c) end;
end;

function header_allowed(header: header_kind_t; c: conn_t; s: slot_t): boolean;
begin
  if header = NO_HEADER then
    return c = 0 & s = 0;
  end;
  if !row[c].enabled | row[c].abort_pending | (p0.kind = HEADER & p0.conn = c) then
    return false;
  end;
  if header = CORRUPT then
    return s = 0;
  end;
  if isundefined(ghost[c][s].sent) then
    return false;
  end;
  switch header
  case GOOD_ONE:
    return ghost[c][s].sent < SEGMENT_UNITS;
  case GOOD_REST:
    return ghost[c][s].sent + 1 < SEGMENT_UNITS;
  else
    return ghost[c][s].sent > 0;
  end;
end;

function has_header(c: conn_t): boolean;
begin
  return (p0.kind = HEADER & p0.conn = c)
       | (p1.kind = HEADER & p1.conn = c)
       | (p2.kind = HEADER & p2.conn = c)
       | (p3.valid & p3.conn = c);
end;

function issue_on(c: conn_t): boolean;
begin
  return issue.phase != ISSUE_IDLE & issue.conn = c;
end;

function walk_may_start(c: conn_t): boolean;
begin
  return !(FIX_ABORT_WAIT_HEADERS & has_header(c))
       & !(FIX_ABORT_WAIT_ISSUE & issue_on(c));
end;

procedure close_if_done(c: conn_t; s: slot_t);
begin
  alias g: ghost[c][s] do
    assert g.accepted + g.lost <= SEGMENT_UNITS "bytes counted as both lost and placed";
    if g.accepted + g.lost = SEGMENT_UNITS then
      g.open := false;
      undefine g.accepted;
      undefine g.lost;
    end;
  end;
end;

-- START

startstate "after reset, connections enabled"
begin
  for c: conn_t do
    undefine row[c];
    row[c].enabled := true;
    row[c].outstanding := 0;
    row[c].wrapped := false;
    row[c].abort_pending := false;
    for s: slot_t do
      row[c].slot_bits[s] := false;
      set_entry(ram[c][s], false, 0);
      undefine ghost[c][s];
      ghost[c][s].open := false;
    end;
    clear_pending[c] := false;
    expected[c] := 0;
  end;
  empty_op(p0);
  empty_op(p1);
  empty_op(p2);
  undefine p3;
  p3.valid := false;
  undefine bypass;
  bypass.valid := false;
  undefine issue;
  issue.phase := ISSUE_IDLE;
  undefine walker;
  walker.phase := WALKER_IDLE;
  config_pending := false;
end;

-- CLOCK

-- One rule firing is one core_clk edge. Every stage computes from the
-- registers as they were before the edge.
ruleset header: header_kind_t; hc: conn_t; hs: slot_t; ahb: ahb_kind_t; ac: conn_t; go: boolean do
  rule "core_clk edge"
    header_allowed(header, hc, hs)
    -- AHB input
    & (ahb = AHB_NONE -> ac = 0)
    & (ahb = AHB_ABORT -> row[ac].enabled & !row[ac].abort_pending)
    & (ahb = AHB_ENABLE -> !row[ac].enabled & !row[ac].abort_pending
                           & !(walker.phase != WALKER_IDLE & walker.conn = ac)
                           & !has_header(ac)
                           & !issue_on(ac))
    & (ahb = AHB_CONFIG -> ECO_FALLBACK & !config_pending & ac = 0)
    -- issue request
    & (go -> issue.phase = ISSUE_IDLE & any_eligible())
  ==>
  var
    request: array [conn_t] of boolean;
    slot_clear_valid: boolean;
    slot_clear_conn: conn_t;
    bypass_covered: boolean;
    underflow_valid: boolean;
    underflow_conn: conn_t;
    write_valid: boolean;
    write_conn: conn_t;
    write_slot: slot_t;
    write_data: entry_t;
    check: entry_t;
    next_p0: op_t;
    next_p1: op_t;
    next_p2: op_t;
    next_p3: debit_t;
    debit_conn: conn_t;
    debit_valid: boolean;
    port_clear: boolean;
    port_zero: boolean;
    port_conn: conn_t;
    poisoned: boolean;
    choice: conn_t;
    found: boolean;
  begin
    for c: conn_t do
      request[c] := false;
    end;
    write_valid := false;
    undefine write_conn;
    undefine write_slot;
    undefine write_data;
    underflow_valid := false;
    undefine underflow_conn;
    slot_clear_valid := false;
    undefine slot_clear_conn;
    bypass_covered := false;
    empty_op(next_p0);
    empty_op(next_p1);
    empty_op(next_p2);
    undefine next_p3;
    next_p3.valid := false;

    -- EDGE 0: HEADER ACCEPTED
    if header != NO_HEADER then
      next_p0.kind := HEADER;
      next_p0.conn := hc;
      next_p0.slot := hs;
      next_p0.corrupt := header = CORRUPT;
      next_p0.stale := false;
      if header = CORRUPT then
        next_p0.offset := 0;
        next_p0.length := 1;
      elsif header = REPEAT then
        next_p0.offset := 0;
        next_p0.length := SEGMENT_UNITS;
      else
        next_p0.offset := ghost[hc][hs].sent;
        if header = GOOD_ONE then
          next_p0.length := 1;
        else
          next_p0.length := SEGMENT_UNITS - ghost[hc][hs].sent;
        end;
        ghost[hc][hs].sent := ghost[hc][hs].sent + next_p0.length;
      end;
    end;

    -- EDGE 2: MACRO DATA ARRIVE
    if p1.kind != EMPTY then
      next_p2 := p1;
      if BYPASS_AT_READ & bypass.valid & bypass.conn = p1.conn & bypass.slot = p1.slot then
        bypass_covered := p1.kind = HEADER & p1.poison & !p1.stale;
        next_p2.data := bypass.data;
        next_p2.poison := false;
      end;
    end;

    -- EDGE 4: WINDOW DEBIT
    debit_valid := p3.valid;
    if p3.valid then
      debit_conn := p3.conn;
      alias r: row[p3.conn] do
        assert !r.wrapped "debit of a wrapped row";
        if r.outstanding < p3.units then
          assert !p3.checked | r.abort_pending "underflow on a connection that is not aborting";
          cover "underflow" true;
          if expected[p3.conn] < p3.units then
            expected[p3.conn] := 0;
          else
            expected[p3.conn] := expected[p3.conn] - p3.units;
          end;
          if ECO_FALLBACK then
            r.wrapped := true;
            undefine r.outstanding;
            underflow_valid := true;
            underflow_conn := p3.conn;
          else
            r.outstanding := 0;
          end;
        else
          r.outstanding := r.outstanding - p3.units;
          if expected[p3.conn] < p3.units then
            expected[p3.conn] := 0;
          else
            expected[p3.conn] := expected[p3.conn] - p3.units;
          end;
        end;
      end;
    else
      undefine debit_conn;
    end;

    -- EDGE 3: ENTRY CHECK AND WRITE-BACK
    if p2.kind != EMPTY then
      alias c: p2.conn; s: p2.slot do
        check := p2.data;
        poisoned := p2.poison;
        if !BYPASS_AT_READ & bypass.valid & bypass.conn = c & bypass.slot = s then
          bypass_covered := p2.kind = HEADER & p2.poison & !p2.stale;
          check := bypass.data;
          poisoned := false;
        end;
        if p2.kind = HEADER then
          if !p2.stale then
            assert !poisoned "entry read collided with a write and the bypass missed it";
            assert same_entry(check, ram[c][s]) "bypass did not give the current entry count";
          end;
          -- a stale command ID fails the entry check whatever the entry holds
          if !check.valid | p2.stale then
            request[c] := true;
          elsif FIX_DATAO_CHECK & p2.offset != check.count then
            request[c] := true;
            next_p3.valid := true;
            next_p3.conn := c;
            next_p3.units := p2.length;
            next_p3.checked := false;
          elsif p2.offset + p2.length > SEGMENT_UNITS then
            request[c] := true;
          else
            write_valid := true;
            write_conn := c;
            write_slot := s;
            if check.count + p2.length >= SEGMENT_UNITS then
              set_entry(write_data, false, 0);
              assert row[c].slot_bits[s] "segment completes on a free slot";
              row[c].slot_bits[s] := false;
              slot_clear_valid := true;
              slot_clear_conn := c;
            else
              set_entry(write_data, true, check.count + p2.length);
            end;
            next_p3.valid := true;
            next_p3.conn := c;
            next_p3.units := p2.length;
            next_p3.checked := true;
            assert ghost[c][s].open "checked bytes for a closed sub-command";
            ghost[c][s].accepted := ghost[c][s].accepted + p2.length;
            close_if_done(c, s);
          end;
        else
          -- abort walk: count what is left as lost and clear the entry
          assert !poisoned "walk read collided with a write";
          if check.valid then
            cover "walk counts lost bytes" true;
            assert ghost[c][s].open "walk found a valid entry of a closed sub-command";
            ghost[c][s].lost := ghost[c][s].lost + SEGMENT_UNITS - check.count;
            close_if_done(c, s);
          end;
          write_valid := true;
          write_conn := c;
          write_slot := s;
          set_entry(write_data, false, 0);
          row[c].slot_bits[s] := false;
        end;
      end;
    end;

    -- ISSUE: SLOT SET AND CREDIT TWO EDGES AFTER THE CHOICE, ENTRY WHEN THE PORT IS FREE
    if issue.phase = ISSUE_WRITE then
      alias c: issue.conn; s: issue.slot do
        cover "slot set and slot clear on one row in one cycle"
          slot_clear_valid & slot_clear_conn = c;
        assert !row[c].slot_bits[s] & !ram[c][s].valid "issue into an owned slot";
        assert !ghost[c][s].open "slot reused with bytes unaccounted";
        row[c].slot_bits[s] := true;
        ghost[c][s].open := true;
        ghost[c][s].accepted := 0;
        ghost[c][s].lost := 0;
      end;
      issue.phase := ISSUE_PENDING;
      issue.entry_pending := true;
      issue.credit_pending := true;
    end;
    if issue.phase = ISSUE_PENDING & issue.entry_pending then
      cover "issue entry waits for the table write port" write_valid;
      alias c: issue.conn; s: issue.slot do
        if !write_valid then
          write_valid := true;
          write_conn := c;
          write_slot := s;
          set_entry(write_data, true, 0);
          issue.entry_pending := false;
          -- the sub-command leaves now, older headers for this slot carry a stale ID
          ghost[c][s].sent := 0;
          if p0.kind = HEADER & p0.conn = c & p0.slot = s then
            p0.stale := true;
          end;
          if next_p0.kind = HEADER & next_p0.conn = c & next_p0.slot = s then
            next_p0.stale := true;
          end;
          if next_p2.kind = HEADER & next_p2.conn = c & next_p2.slot = s then
            next_p2.stale := true;
          end;
        end;
      end;
    end;
    if issue.phase = ISSUE_PENDING & issue.credit_pending then
      alias c: issue.conn do
        cover "credit waits for a debit" debit_valid & debit_conn = c;
        if !(debit_valid & debit_conn = c) & !(FIX_ECO_CREDIT_HOLD & clear_pending[c]) then
          issue.credit_pending := false;
          if row[c].wrapped then
            -- read-modify-write of a wrapped row keeps it wrapped
          else
            assert row[c].outstanding + SEGMENT_UNITS <= WINDOW "issue credit overruns the window";
            row[c].outstanding := row[c].outstanding + SEGMENT_UNITS;
          end;
          assert expected[c] + SEGMENT_UNITS <= WINDOW "credit beyond the window";
          expected[c] := expected[c] + SEGMENT_UNITS;
        end;
      end;
    end;

    -- EDGE 1: HEADER CHECK, MACRO READ OR WALK READ
    if p0.kind = HEADER then
      if row[p0.conn].enabled then
        if p0.corrupt then
          request[p0.conn] := true;
        else
          next_p1 := p0;
          next_p1.corrupt := false;
        end;
      end;
    elsif walker.phase = WALKER_WALK & walker.index < SLOTS then
      next_p1.kind := WALK;
      next_p1.conn := walker.conn;
      next_p1.slot := walker.index;
      walker.index := walker.index + 1;
    end;
    if next_p1.kind != EMPTY then
      next_p1.data := ram[next_p1.conn][next_p1.slot];
      next_p1.poison := write_valid & write_conn = next_p1.conn & write_slot = next_p1.slot;
    end;

    -- TABLE WRITE AND BYPASS
    if write_valid then
      ram[write_conn][write_slot] := write_data;
      bypass.valid := true;
      bypass.conn := write_conn;
      bypass.slot := write_slot;
      bypass.data := write_data;
      bypass.age := 0;
    elsif bypass.valid & (BYPASS_AT_READ | bypass.age = 1) then
      -- older writes are in the macro already
      undefine bypass;
      bypass.valid := false;
    elsif bypass.valid then
      bypass.age := 1;
    end;

    -- CONFIGURATION WRITE PORT
    port_clear := false;
    port_zero := false;
    undefine port_conn;
    if config_pending & !FIX_ECO_CLEAR_FIRST then
      config_pending := false;
    else
      for c: conn_t do
        if clear_pending[c] & !port_clear then
          port_clear := true;
          port_conn := c;
        end;
      end;
      if !port_clear & walker.phase = WALKER_FINISH
         & p1.kind != WALK & p2.kind != WALK then
        port_zero := true;
        port_conn := walker.conn;
      end;
      if !port_clear & !port_zero & config_pending then
        config_pending := false;
      end;
    end;
    for c: conn_t do
      if clear_pending[c] & !(port_clear & port_conn = c) then
        error "underflowed row not cleared in the next cycle";
      end;
    end;
    if port_clear | port_zero then
      -- the configuration port wins over both loops on its row
      row[port_conn].outstanding := 0;
      row[port_conn].wrapped := false;
      clear_pending[port_conn] := false;
    end;
    if port_zero then
      expected[port_conn] := 0;
      for s: slot_t do
        assert !ram[port_conn][s].valid & !row[port_conn].slot_bits[s] "abort leaves a live entry";
        assert !ghost[port_conn][s].open "abort leaves bytes unaccounted";
      end;
      row[port_conn].abort_pending := false;
      undefine walker;
      walker.phase := WALKER_IDLE;
    end;

    -- ISSUE PHASES AND CHOICE
    if issue.phase = ISSUE_PENDING & !issue.entry_pending & !issue.credit_pending then
      undefine issue;
      issue.phase := ISSUE_IDLE;
    elsif issue.phase = ISSUE_CHOSEN then
      issue.phase := ISSUE_WRITE;
    end;
    if go then
      found := false;
      undefine choice;
      for c: conn_t do
        if eligible(c) then
          if !found then
            found := true;
            choice := c;
          elsif row[c].outstanding < row[choice].outstanding then
            choice := c;
          end;
        end;
      end;
      issue.phase := ISSUE_CHOSEN;
      issue.conn := choice;
      found := false;
      for s: slot_t do
        if !found & !row[choice].slot_bits[s] then
          found := true;
          issue.slot := s;
        end;
      end;
    end;

    -- AHB
    if ahb = AHB_ABORT then
      request[ac] := true;
    elsif ahb = AHB_ENABLE then
      row[ac].enabled := true;
      for s: slot_t do
        undefine ghost[ac][s].sent;
      end;
    elsif ahb = AHB_CONFIG then
      config_pending := true;
    end;
    if underflow_valid then
      clear_pending[underflow_conn] := true;
    end;

    -- ABORT REQUESTS AND WALKER
    for c: conn_t do
      if request[c] & row[c].enabled then
        row[c].enabled := false;
        row[c].abort_pending := true;
        for s: slot_t do
          undefine ghost[c][s].sent;
        end;
      end;
    end;
    if walker.phase = WALKER_DRAIN then
      cover "abort waits for a header in flight" has_header(walker.conn);
      cover "abort waits for an issue in flight" issue_on(walker.conn);
      if walk_may_start(walker.conn) then
        walker.phase := WALKER_WALK;
        walker.index := 0;
      end;
    elsif walker.phase = WALKER_WALK & walker.index = SLOTS then
      walker.phase := WALKER_FINISH;
    elsif walker.phase = WALKER_IDLE then
      found := false;
      for c: conn_t do
        if !found & row[c].abort_pending then
          found := true;
          walker.conn := c;
          if walk_may_start(c) then
            walker.phase := WALKER_WALK;
            walker.index := 0;
          else
            walker.phase := WALKER_DRAIN;
          end;
        end;
      end;
    end;

    cover "bypass covers a header's read" bypass_covered;

    -- PIPELINE SHIFT
    p3 := next_p3;
    p2 := next_p2;
    p1 := next_p1;
    p0 := next_p0;
  end;
end;

-- CHECKS

invariant "slot bit and entry agree"
  forall c: conn_t do forall s: slot_t do
    row[c].slot_bits[s]
    = (ram[c][s].valid
       | (issue.phase = ISSUE_PENDING & issue.entry_pending & issue.conn = c & issue.slot = s))
  end end;

invariant "a valid entry belongs to an open sub-command"
  forall c: conn_t do forall s: slot_t do
    !ram[c][s].valid | (ghost[c][s].open & ghost[c][s].lost = 0)
  end end;

invariant "no debit or credit lost"
  forall c: conn_t do
    row[c].wrapped | row[c].outstanding = expected[c]
  end;

cover "underflowed row wrapped"
  !ECO_FALLBACK | exists c: conn_t do row[c].wrapped end;

cover "credit meets the clear"
  !ECO_FALLBACK | (issue.phase = ISSUE_PENDING & issue.credit_pending & clear_pending[issue.conn]);

cover "AHB write meets the clear"
  !ECO_FALLBACK | (config_pending & exists c: conn_t do clear_pending[c] end);
