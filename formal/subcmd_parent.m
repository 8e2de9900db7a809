-- CONFIGURATION

const
  FIX_DIGEST_ORDER: true;       -- count a PDU's bytes only after its data digest result is written
  FIX_ABORT_WAIT_ISSUE: true;   -- abort walks only after the issue choice in flight has written
  FIX_EMPTY_GROUP: true;        -- count a command as lost when its path group has no enabled connection
  FIX_DATAO_CHECK: true;        -- accept a PDU only if DATAO equals the bytes received
  ERRORS: true;                 -- bad headers, aborts, data digest errors, repeated or skipped data

  CONNS: 2;
  SLOTS: 2;
  TAGS: 2;
  SEGMENTS: 2;
  SEGMENT_UNITS: 2;             -- one unit is one staging line
  PARENT_UNITS: SEGMENTS * SEGMENT_UNITS;
  WINDOW: 3;
  DESCRIPTORS: 2;

-- TYPES

type
  conn_t: scalarset(CONNS);
  slot_t: 0 .. SLOTS - 1;
  tag_t: scalarset(TAGS);
  segment_t: 0 .. SEGMENTS - 1;
  issued_t: 0 .. SEGMENTS;
  offset_t: 0 .. SEGMENT_UNITS - 1;
  length_t: 1 .. SEGMENT_UNITS;
  received_t: 0 .. SEGMENT_UNITS;
  window_t: 0 .. WINDOW;
  unit_t: 0 .. PARENT_UNITS - 1;
  bytes_t: 0 .. PARENT_UNITS;
  desc_index_t: 0 .. DESCRIPTORS - 1;
  desc_count_t: 0 .. DESCRIPTORS;
  queue_index_t: 0 .. TAGS - 1;
  queue_count_t: 0 .. TAGS;

  conn_state_t: enum { RUNNING, DRAINING, WALKING, DISABLED };

  connection_t: record
    state: conn_state_t;
    outstanding: window_t;
    slot_bits: array [slot_t] of boolean;
  end;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    segment: segment_t;
    received: received_t;
  end;

  parent_state_t: enum { FREE, ACTIVE };

  parent_t: record
    state: parent_state_t;
    group: array [conn_t] of boolean;
    issued: issued_t;
    drained: bytes_t;
    lost: bytes_t;
    failed: boolean;
    written: array [unit_t] of boolean;   -- host writes seen, for the checks only
  end;

  issue_state_t: enum { IDLE, CHOSEN };

  issue_t: record
    state: issue_state_t;
    conn: conn_t;
    slot: slot_t;
    tag: tag_t;
    segment: segment_t;
  end;

  descriptor_t: record
    tag: tag_t;
    first_unit: unit_t;
    length: length_t;
    drained: boolean;
    digest_done: boolean;
    counted: boolean;
  end;

-- STATE

var
  conn: array [conn_t] of connection_t;
  entry: array [conn_t] of array [slot_t] of entry_t;
  parent: array [tag_t] of parent_t;
  queue: array [queue_index_t] of tag_t;
  queue_count: queue_count_t;
  issue: issue_t;
  staging: array [desc_index_t] of descriptor_t;
  staging_count: desc_count_t;
  quiesce: boolean;

-- HELPERS

procedure clear_entry(c: conn_t; s: slot_t);
begin
  entry[c][s].valid := false;
  undefine entry[c][s].tag;
  undefine entry[c][s].segment;
  undefine entry[c][s].received;
end;

procedure free_parent(t: tag_t);
begin
  undefine parent[t];
  parent[t].state := FREE;
end;

procedure clear_issue();
begin
  undefine issue;
  issue.state := IDLE;
end;

procedure reset_block();
begin
  for c: conn_t do
    undefine conn[c];
    conn[c].state := RUNNING;
    conn[c].outstanding := 0;
    for s: slot_t do
      conn[c].slot_bits[s] := false;
      clear_entry(c, s);
    end;
  end;
  for t: tag_t do
    free_parent(t);
  end;
  undefine queue;
  queue_count := 0;
  clear_issue();
  undefine staging;
  staging_count := 0;
end;

procedure pop_queue();
begin
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function head_tag(): tag_t;
begin
  return queue[0];
end;

function group_has_running(t: tag_t): boolean;
begin
  return exists c: conn_t do parent[t].group[c] & conn[c].state = RUNNING end;
end;

function eligible(t: tag_t; c: conn_t): boolean;
begin
  return parent[t].group[c]
       & conn[c].state = RUNNING
       & exists s: slot_t do !conn[c].slot_bits[s] end
       & conn[c].outstanding + SEGMENT_UNITS <= WINDOW;
end;

function lowest_free_slot(c: conn_t): slot_t;
begin
  for s: slot_t do
    if !conn[c].slot_bits[s] then
      return s;
    end;
  end;
  error "no free slot";
end;

function remaining_units(c: conn_t): 0 .. SLOTS * SEGMENT_UNITS;
var
  sum: 0 .. SLOTS * SEGMENT_UNITS;
begin
  sum := 0;
  for s: slot_t do
    if entry[c][s].valid then
      sum := sum + SEGMENT_UNITS - entry[c][s].received;
    end;
  end;
  return sum;
end;

-- Ingress debit. The model clamps an underflow at zero, which only a repeated
-- or skipped PDU can cause.
procedure debit(c: conn_t; units: length_t);
begin
  if conn[c].outstanding < units then
    conn[c].outstanding := 0;
  else
    conn[c].outstanding := conn[c].outstanding - units;
  end;
end;

procedure start_abort(c: conn_t);
begin
  assert conn[c].state = RUNNING "abort of a connection that is not running";
  cover "abort with an issue choice in flight" issue.state = CHOSEN & issue.conn = c;
  if FIX_ABORT_WAIT_ISSUE then
    conn[c].state := DRAINING;
  else
    conn[c].state := WALKING;
  end;
end;

procedure count_drained(d: desc_index_t);
begin
  alias p: parent[staging[d].tag] do
    assert p.state = ACTIVE "byte count for a parent that has completed";
    p.drained := p.drained + staging[d].length;
  end;
  staging[d].counted := true;
end;

procedure retire_head();
begin
  for d: desc_index_t do
    if d + 1 < staging_count then
      staging[d] := staging[d + 1];
    end;
  end;
  staging_count := staging_count - 1;
  undefine staging[staging_count];
end;

-- Lines and digest settle in either order, the count follows the rule in force.
-- Descriptors retire in arrival order.
procedure settle(d: desc_index_t);
begin
  if staging[d].drained & !staging[d].counted then
    if !FIX_DIGEST_ORDER | staging[d].digest_done then
      count_drained(d);
    end;
  end;
  for i: desc_index_t do
    if staging_count > 0 then
      if staging[0].counted & staging[0].digest_done then
        retire_head();
      end;
    end;
  end;
end;

-- Accepted PDU: entry update, window debit, lines written to staging.
procedure accept_pdu(c: conn_t; s: slot_t; offset: offset_t; units: length_t);
var
  received: 0 .. 2 * SEGMENT_UNITS;
begin
  assert !FIX_DATAO_CHECK | conn[c].outstanding >= units "underflow on checked bytes";
  debit(c, units);
  received := entry[c][s].received + units;
  staging[staging_count].tag := entry[c][s].tag;
  staging[staging_count].first_unit := entry[c][s].segment * SEGMENT_UNITS + offset;
  staging[staging_count].length := units;
  staging[staging_count].drained := false;
  staging[staging_count].digest_done := false;
  staging[staging_count].counted := false;
  staging_count := staging_count + 1;
  if received >= SEGMENT_UNITS then
    assert conn[c].slot_bits[s] "segment completes on a free slot";
    conn[c].slot_bits[s] := false;
    clear_entry(c, s);
  else
    entry[c][s].received := received;
  end;
end;

-- START

startstate "after reset, connections enabled"
begin
  reset_block();
  quiesce := false;
end;

-- COMMAND INTAKE

ruleset t: tag_t; c: conn_t; both: boolean do
  rule "command"
    !quiesce
    & parent[t].state = FREE
  ==>
  begin
    parent[t].state := ACTIVE;
    for g: conn_t do
      parent[t].group[g] := both | g = c;
    end;
    parent[t].issued := 0;
    parent[t].drained := 0;
    parent[t].lost := 0;
    parent[t].failed := false;
    for u: unit_t do
      parent[t].written[u] := false;
    end;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  end;
end;

-- ISSUE

ruleset c: conn_t do
  rule "issue choice"
    queue_count > 0
    & issue.state = IDLE
    & eligible(head_tag(), c)
    & forall other: conn_t do
        !eligible(head_tag(), other) | conn[c].outstanding <= conn[other].outstanding
      end
  ==>
  begin
    cover "choice between two connections"
      exists other: conn_t do other != c & eligible(head_tag(), other) end;
    issue.state := CHOSEN;
    issue.conn := c;
    issue.slot := lowest_free_slot(c);
    issue.tag := head_tag();
    issue.segment := parent[head_tag()].issued;
  end;
end;

-- Entry write, slot bit set and window credit. The connection may have been
-- disabled since the choice.
rule "issue write"
  issue.state = CHOSEN
==>
begin
  alias c: issue.conn; s: issue.slot; t: issue.tag do
    assert !conn[c].slot_bits[s] & !entry[c][s].valid "issue into an owned slot";
    assert parent[t].state = ACTIVE & parent[t].issued = issue.segment "issue for a stale parent";
    entry[c][s].valid := true;
    entry[c][s].tag := t;
    entry[c][s].segment := issue.segment;
    entry[c][s].received := 0;
    conn[c].slot_bits[s] := true;
    assert conn[c].outstanding + SEGMENT_UNITS <= WINDOW "issue credit overruns the window";
    conn[c].outstanding := conn[c].outstanding + SEGMENT_UNITS;
    cover "window full" conn[c].outstanding = WINDOW;
    cover "every slot in use" forall other: slot_t do conn[c].slot_bits[other] end;
    parent[t].issued := parent[t].issued + 1;
    if parent[t].issued = SEGMENTS then
      pop_queue();
    end;
  end;
  clear_issue();
end;

rule "issue with no enabled connection"
  queue_count > 0
  & issue.state = IDLE
  & !group_has_running(head_tag())
  & FIX_EMPTY_GROUP
==>
begin
  cover "command counted lost" true;
  alias p: parent[head_tag()] do
    p.lost := p.lost + (SEGMENTS - p.issued) * SEGMENT_UNITS;
    p.failed := true;
    p.issued := SEGMENTS;
  end;
  pop_queue();
end;

-- PDU HEADERS

ruleset c: conn_t; s: slot_t; units: length_t do
  rule "PDU in order"
    conn[c].state = RUNNING
    & staging_count < DESCRIPTORS
    & entry[c][s].valid
    & entry[c][s].received + units <= SEGMENT_UNITS
  ==>
  begin
    accept_pdu(c, s, entry[c][s].received, units);
  end;
end;

-- Repeated or skipped data that passes the range check. Data beyond the
-- segment's count is left to the pipeline model.
ruleset c: conn_t; s: slot_t; offset: offset_t; units: length_t do
  rule "PDU out of order"
    ERRORS
    & conn[c].state = RUNNING
    & staging_count < DESCRIPTORS
    & entry[c][s].valid
    & offset != entry[c][s].received
    & offset + units <= SEGMENT_UNITS
    & entry[c][s].received + units <= SEGMENT_UNITS
  ==>
  begin
    if FIX_DATAO_CHECK then
      debit(c, units);
      start_abort(c);
    else
      accept_pdu(c, s, offset, units);
    end;
  end;
end;

-- Header digest, framing, lookup miss or range failure. A stale command ID
-- lands here, since it fails the entry check.
ruleset c: conn_t do
  rule "PDU with bad header"
    ERRORS
    & conn[c].state = RUNNING
    & staging_count < DESCRIPTORS
  ==>
  begin
    start_abort(c);
  end;
end;

ruleset c: conn_t do
  rule "PDU on a disabled connection"
    !quiesce
    & conn[c].state != RUNNING
  ==>
  begin
    -- dropped without a state change
  end;
end;

-- STAGING AND DRAIN

-- Results come in stream order, like the PDUs.
ruleset d: desc_index_t; good: boolean do
  rule "data digest result"
    (ERRORS | good)
    & d < staging_count
    & !staging[d].digest_done
    & (d = 0 | staging[d - 1].digest_done)
  ==>
  begin
    cover "digest result after the lines drained" staging[d].drained;
    alias p: parent[staging[d].tag] do
      assert p.state = ACTIVE "data digest result for a parent that has completed";
      if !good then
        p.failed := true;
      end;
    end;
    staging[d].digest_done := true;
    settle(d);
  end;
end;

-- Host writes of the oldest PDU whose lines are still in staging.
ruleset d: desc_index_t do
  rule "drain lines"
    d < staging_count
    & !staging[d].drained
    & (d = 0 | staging[d - 1].drained)
  ==>
  begin
    alias p: parent[staging[d].tag] do
      assert p.state = ACTIVE "host write for a parent that has completed";
      for u: unit_t do
        if u >= staging[d].first_unit & u < staging[d].first_unit + staging[d].length then
          p.written[u] := true;
        end;
      end;
    end;
    staging[d].drained := true;
    settle(d);
  end;
end;

-- COMPLETION

ruleset t: tag_t do
  rule "completion and tag release"
    parent[t].state = ACTIVE
    & parent[t].drained + parent[t].lost = PARENT_UNITS
  ==>
  begin
    alias p: parent[t] do
      assert p.issued = SEGMENTS "completion with segments still to issue";
      assert !(issue.state = CHOSEN & issue.tag = t) "completion with an issue in flight";
      assert forall c: conn_t do forall s: slot_t do
               !entry[c][s].valid | entry[c][s].tag != t
             end end "completion with a live sub-command";
      assert forall d: desc_index_t do
               d >= staging_count | staging[d].tag != t | staging[d].drained
             end "completion ahead of the parent's last host write";
      assert forall d: desc_index_t do
               d >= staging_count | staging[d].tag != t | staging[d].digest_done
             end "completion ahead of a data digest result";
      cover "good completion" !p.failed;
      cover "completion with lost bytes" p.lost > 0;
      if !p.failed then
        assert p.lost = 0 "good completion with lost bytes";
        assert forall u: unit_t do p.written[u] end "good completion with bytes never written";
      end;
    end;
    free_parent(t);
  end;
end;

-- CONNECTION ABORT

ruleset c: conn_t do
  rule "AHB abort"
    ERRORS
    & conn[c].state = RUNNING
  ==>
  begin
    start_abort(c);
  end;

  rule "abort pipeline drained"
    conn[c].state = DRAINING
    & !(issue.state = CHOSEN & issue.conn = c)
  ==>
  begin
    conn[c].state := WALKING;
  end;

  -- The walk's cycle timing is in the pipeline model, here it is one step.
  rule "abort walk"
    conn[c].state = WALKING
  ==>
  begin
    for s: slot_t do
      if entry[c][s].valid then
        cover "abort counts lost bytes" true;
        alias p: parent[entry[c][s].tag] do
          assert p.state = ACTIVE "abort of an entry whose parent has completed";
          p.lost := p.lost + SEGMENT_UNITS - entry[c][s].received;
          p.failed := true;
        end;
        assert conn[c].slot_bits[s] "valid entry on a free slot";
        clear_entry(c, s);
      end;
      conn[c].slot_bits[s] := false;
    end;
    conn[c].outstanding := 0;
    conn[c].state := DISABLED;
  end;
end;

-- The connection's TCP connection is new, so no PDU of the old one arrives.
ruleset c: conn_t do
  rule "AHB enable"
    !quiesce
    & conn[c].state = DISABLED
  ==>
  begin
    conn[c].state := RUNNING;
  end;
end;

-- CORE RESET

-- Software enables the connections again right after the reset.
rule "core reset"
  !quiesce
==>
begin
  reset_block();
end;

-- DEADLOCK

-- After quiesce no command, enable or reset arrives and every rule makes progress, so
-- a state without a successor is a deadlock unless every parent is complete.
rule "quiesce"
  !quiesce
==>
begin
  quiesce := true;
end;

rule "idle"
  quiesce
  & forall t: tag_t do parent[t].state = FREE end
==>
begin
  cover "quiesced with every parent complete" true;
end;

-- CHECKS

invariant "slot bit and entry agree"
  forall c: conn_t do forall s: slot_t do
    conn[c].slot_bits[s] = entry[c][s].valid
  end end;

invariant "one owner per segment"
  forall c1: conn_t do forall s1: slot_t do forall c2: conn_t do forall s2: slot_t do
    !(entry[c1][s1].valid & entry[c2][s2].valid & (c1 != c2 | s1 != s2)
      & entry[c1][s1].tag = entry[c2][s2].tag
      & entry[c1][s1].segment = entry[c2][s2].segment)
  end end end end;

invariant "entries belong to active parents"
  forall c: conn_t do forall s: slot_t do
    !entry[c][s].valid
    | (parent[entry[c][s].tag].state = ACTIVE
       & entry[c][s].segment < parent[entry[c][s].tag].issued)
  end end;

-- A settled descriptor only waits for the ones ahead of it to retire.
invariant "staged data belongs to active parents"
  forall d: desc_index_t do
    d >= staging_count
    | (staging[d].drained & staging[d].digest_done & staging[d].counted)
    | parent[staging[d].tag].state = ACTIVE
  end;

invariant "no byte counted twice"
  forall t: tag_t do
    parent[t].state = FREE | parent[t].drained + parent[t].lost <= PARENT_UNITS
  end;

invariant "window matches live entries"
  forall c: conn_t do
    conn[c].state != RUNNING | !FIX_DATAO_CHECK
    | conn[c].outstanding = remaining_units(c)
  end;

invariant "disabled connection holds nothing"
  forall c: conn_t do
    conn[c].state != DISABLED
    | (conn[c].outstanding = 0
       & forall s: slot_t do !entry[c][s].valid & !conn[c].slot_bits[s] end)
  end;
