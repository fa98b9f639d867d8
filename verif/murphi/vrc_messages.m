-- Vertex reuse cache messages: one bank, one set, asynchronous channels

const
  WAYS: 2;
  ENTRIES: 2;
  KEYS: 3;
  COUNT_MAX: 2;
  REFS_MAX: 2;
  ROWS: 3;
  LOOKUP_QUEUE: 3;

  -- Primitive assembly keeps an index until the fetch data for it has returned
  HOLD_WHILE_FETCHING: true;

type
  key_t: scalarset(KEYS);
  way_t: scalarset(WAYS);
  count_t: 0..COUNT_MAX;
  refs_t: 1..REFS_MAX;
  row_t: 0..ROWS - 1;
  row_count_t: 0..ROWS;
  credit_t: 0..ENTRIES;

  status_t: enum { WAITING, RETRIED, REISSUED, INDEXED };
  kind_t: enum { HIT, MISS, RETRY };
  mode_t: enum { RUNNING, DRAINING, SWEEPING };
  fetch_t: enum { FETCH_IDLE, FETCH_REQUESTED, FETCH_ANSWERED };

  row_record: record
    key: key_t;
    refs: refs_t;
    status: status_t;
    slot: way_t;
  end;

  lookup_record: record
    flush: boolean;
    key: key_t;
    refs: refs_t;
    reissue: boolean;
    row: row_t;
  end;

  result_record: record
    kind: kind_t;
    slot: way_t;
    row: row_t;
  end;

  way_record: record
    valid: boolean;
    tag: key_t;
  end;

  -- A tracker entry is named by the slot it holds: an entry's way is never
  -- a victim, so no two entries hold one slot.
  entry_record: record
    valid: boolean;
    tag: key_t;
    tag_written: boolean;
    data_written: boolean;
  end;

  dispatch_record: record
    valid: boolean;
    key: key_t;
  end;

var
  -- top
  mode: mode_t;
  credits: credit_t;
  rows: array [row_t] of row_record;
  row_count: row_count_t;
  ready: array [way_t] of boolean;

  -- channels
  lookups: array [0..LOOKUP_QUEUE - 1] of lookup_record;
  lookup_count: 0..LOOKUP_QUEUE;
  results: array [0..ENTRIES - 1] of result_record;
  result_count: 0..ENTRIES;
  retires: credit_t;
  written: array [way_t] of boolean;
  releases: array [way_t] of 0..COUNT_MAX;
  sweep_done: boolean;

  -- bank
  ways: array [way_t] of way_record;
  entries: array [way_t] of entry_record;
  counts: array [way_t] of count_t;
  data: array [way_t] of key_t;
  blocked: boolean;

  -- shader
  dispatches: array [way_t] of dispatch_record;

  -- primitive assembly
  held: array [way_t] of count_t;
  held_key: array [way_t] of key_t;
  fetch: fetch_t;
  fetch_slot: way_t;
  fetch_data: key_t;

-- Channel helpers

procedure push_lookup(flush: boolean; key: key_t; refs: refs_t; reissue: boolean; row: row_t);
begin
  assert lookup_count < LOOKUP_QUEUE "lookup channel overflow";
  lookups[lookup_count].flush := flush;
  lookups[lookup_count].key := key;
  lookups[lookup_count].refs := refs;
  lookups[lookup_count].reissue := reissue;
  lookups[lookup_count].row := row;
  lookup_count := lookup_count + 1;
end;

procedure push_flush();
begin
  assert lookup_count < LOOKUP_QUEUE "lookup channel overflow";
  lookups[lookup_count].flush := true;
  undefine lookups[lookup_count].key;
  undefine lookups[lookup_count].refs;
  undefine lookups[lookup_count].reissue;
  undefine lookups[lookup_count].row;
  lookup_count := lookup_count + 1;
end;

procedure pop_lookup();
begin
  for i := 0 to LOOKUP_QUEUE - 2 do
    lookups[i] := lookups[i + 1];
  end;
  undefine lookups[LOOKUP_QUEUE - 1];
  lookup_count := lookup_count - 1;
end;

procedure push_result(kind: kind_t; slot: way_t; row: row_t);
begin
  assert result_count < ENTRIES "result channel overflow";
  results[result_count].kind := kind;
  results[result_count].slot := slot;
  results[result_count].row := row;
  result_count := result_count + 1;
end;

procedure push_retry(row: row_t);
begin
  assert result_count < ENTRIES "result channel overflow";
  results[result_count].kind := RETRY;
  undefine results[result_count].slot;
  results[result_count].row := row;
  result_count := result_count + 1;
end;

procedure pop_result();
begin
  for i := 0 to ENTRIES - 2 do
    results[i] := results[i + 1];
  end;
  undefine results[ENTRIES - 1];
  result_count := result_count - 1;
end;

-- Head row leaves: every row number in flight moves down by one
procedure pop_row();
begin
  for i := 0 to ROWS - 2 do
    rows[i] := rows[i + 1];
  end;
  undefine rows[ROWS - 1];
  row_count := row_count - 1;
  for i := 0 to LOOKUP_QUEUE - 1 do
    if i < lookup_count & !lookups[i].flush then
      assert lookups[i].row > 0 "lookup in flight for a delivered row";
      lookups[i].row := lookups[i].row - 1;
    end;
  end;
  for i := 0 to ENTRIES - 1 do
    if i < result_count then
      assert results[i].row > 0 "result in flight for a delivered row";
      results[i].row := results[i].row - 1;
    end;
  end;
end;

-- Queries

function retry_outstanding(): boolean;
begin
  return exists i: row_t do i < row_count & (rows[i].status = RETRIED | rows[i].status = REISSUED) endexists;
end;

function held_by_entry(w: way_t): boolean;
begin
  return entries[w].valid;
end;

function entries_in_use(): credit_t;
var n: credit_t;
begin
  n := 0;
  for w: way_t do
    if entries[w].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function lookups_in_flight(): 0..ENTRIES + LOOKUP_QUEUE;
var n: 0..ENTRIES + LOOKUP_QUEUE;
begin
  n := 0;
  for i := 0 to LOOKUP_QUEUE - 1 do
    if i < lookup_count & !lookups[i].flush then
      n := n + 1;
    end;
  end;
  for i := 0 to ENTRIES - 1 do
    if i < result_count & results[i].kind != MISS then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Slot owner as the compare sees it
function owner_known(w: way_t): boolean;
begin
  return held_by_entry(w) | ways[w].valid;
end;

function owner(w: way_t): key_t;
begin
  if entries[w].valid then
    return entries[w].tag;
  end;
  return ways[w].tag;
end;

startstate
begin
  mode := RUNNING;
  credits := ENTRIES;
  undefine rows;
  row_count := 0;
  for w: way_t do
    ready[w] := true;
    written[w] := false;
    releases[w] := 0;
    ways[w].valid := false;
    undefine ways[w].tag;
    counts[w] := 0;
    undefine data[w];
    held[w] := 0;
    undefine held_key[w];
    entries[w].valid := false;
    undefine entries[w].tag;
    undefine entries[w].tag_written;
    undefine entries[w].data_written;
    dispatches[w].valid := false;
    undefine dispatches[w].key;
  end;
  undefine lookups;
  lookup_count := 0;
  undefine results;
  result_count := 0;
  retires := 0;
  sweep_done := false;
  blocked := false;
  fetch := FETCH_IDLE;
  undefine fetch_slot;
  undefine fetch_data;
end;

-- Top: accept a point and grant its lookup

ruleset k: key_t; r: refs_t do
  rule "accept point"
    mode = RUNNING & !retry_outstanding() & row_count < ROWS & credits > 0
  ==>
  begin
    rows[row_count].key := k;
    rows[row_count].refs := r;
    rows[row_count].status := WAITING;
    undefine rows[row_count].slot;
    push_lookup(false, k, r, false, row_count);
    row_count := row_count + 1;
    credits := credits - 1;
  end;
end;

-- Top: reissue the oldest retried row, one at a time

ruleset i: row_t do
  rule "reissue"
    i < row_count & rows[i].status = RETRIED & credits > 0
    & !(exists j: row_t do j < i & rows[j].status = RETRIED endexists)
    & !(exists j: row_t do j < row_count & rows[j].status = REISSUED endexists)
  ==>
  begin
    rows[i].status := REISSUED;
    push_lookup(false, rows[i].key, rows[i].refs, true, i);
    credits := credits - 1;
  end;
end;

-- Top: lookup result

rule "top takes result"
  result_count > 0
==>
var row: row_t;
begin
  row := results[0].row;
  if row >= row_count | !(rows[row].status = WAITING | rows[row].status = REISSUED) then
    error "unexpected result";
  end;
  switch results[0].kind
  case HIT:
    rows[row].status := INDEXED;
    rows[row].slot := results[0].slot;
    credits := credits + 1;
  case MISS:
    rows[row].status := INDEXED;
    rows[row].slot := results[0].slot;
    ready[results[0].slot] := false;
    if dispatches[results[0].slot].valid then
      error "second dispatch on one index";
    end;
    dispatches[results[0].slot].valid := true;
    dispatches[results[0].slot].key := rows[row].key;
  case RETRY:
    rows[row].status := RETRIED;
    credits := credits + 1;
  end;
  pop_result();
end;

rule "top takes retire"
  retires > 0
==>
begin
  if credits = ENTRIES then
    error "unexpected retire";
  end;
  retires := retires - 1;
  credits := credits + 1;
end;

ruleset w: way_t do
  rule "top takes written"
    written[w]
  ==>
  begin
    if ready[w] then
      error "unexpected written";
    end;
    written[w] := false;
    ready[w] := true;
  end;
end;

-- Top: ordered release of the head row

rule "deliver head row"
  row_count > 0 & rows[0].status = INDEXED & ready[rows[0].slot]
==>
var w: way_t;
begin
  w := rows[0].slot;
  if held[w] > 0 & held_key[w] != rows[0].key then
    error "two keys delivered on one index";
  end;
  if held[w] + rows[0].refs > COUNT_MAX then
    error "delivered references exceed the count";
  end;
  held[w] := held[w] + rows[0].refs;
  held_key[w] := rows[0].key;
  pop_row();
end;

-- Top: flush or hash change

rule "configuration flush"
  mode = RUNNING
==>
begin
  mode := DRAINING;
end;

rule "send flush"
  mode = DRAINING & lookup_count = 0 & result_count = 0 & credits = ENTRIES
  & !(exists i: row_t do i < row_count & rows[i].status != INDEXED endexists)
==>
begin
  push_flush();
  mode := SWEEPING;
end;

rule "top takes sweep done"
  sweep_done
==>
begin
  if mode != SWEEPING then
    error "unexpected sweep done";
  end;
  sweep_done := false;
  mode := RUNNING;
end;

-- Bank: lookup, compare, merge and allocate

-- Compare: a way held by a tracker entry matches on the entry's tag only

function lookup_found(key: key_t): boolean;
begin
  return exists w: way_t do
    (entries[w].valid & entries[w].tag = key)
    | (!entries[w].valid & ways[w].valid & ways[w].tag = key)
  endexists;
end;

function lookup_slot(key: key_t): way_t;
begin
  for w: way_t do
    if (entries[w].valid & entries[w].tag = key) | (!entries[w].valid & ways[w].valid & ways[w].tag = key) then
      return w;
    end;
  end;
  error "lookup_slot without a match";
end;

function evictable(w: way_t): boolean;
begin
  return counts[w] = 0 & !entries[w].valid;
end;

function allocates(): boolean;
begin
  return !(blocked & !lookups[0].reissue) & !lookup_found(lookups[0].key)
    & exists w: way_t do evictable(w) endexists;
end;

-- The victim is any evictable way, since the replacement rule is free
ruleset victim: way_t do
  rule "bank takes lookup"
    lookup_count > 0 & !lookups[0].flush & (!allocates() | evictable(victim))
  ==>
  var key: key_t;
      refs: refs_t;
      slot: way_t;
  begin
    key := lookups[0].key;
    refs := lookups[0].refs;
    if blocked & !lookups[0].reissue then
      push_retry(lookups[0].row);
    elsif lookup_found(key) then
      slot := lookup_slot(key);
      if counts[slot] + refs > COUNT_MAX then
        blocked := true;
        push_retry(lookups[0].row);
      else
        counts[slot] := counts[slot] + refs;
        blocked := false;
        push_result(HIT, slot, lookups[0].row);
      end;
    elsif !allocates() then
      blocked := true;
      push_retry(lookups[0].row);
    else
      if entries_in_use() = ENTRIES then
        error "lookup met a full tracker";
      end;
      entries[victim].valid := true;
      entries[victim].tag := key;
      entries[victim].tag_written := false;
      entries[victim].data_written := false;
      counts[victim] := refs;
      blocked := false;
      push_result(MISS, victim, lookups[0].row);
    end;
    pop_lookup();
  end;
end;

-- Bank: deferred tag write

ruleset w: way_t do
  rule "bank writes tag"
    entries[w].valid & !entries[w].tag_written
  ==>
  begin
    ways[w].valid := true;
    ways[w].tag := entries[w].tag;
    entries[w].tag_written := true;
  end;
end;

-- Bank: retire one entry

ruleset w: way_t do
  rule "bank retires entry"
    entries[w].valid & entries[w].tag_written & entries[w].data_written
  ==>
  begin
    entries[w].valid := false;
    undefine entries[w].tag;
    undefine entries[w].tag_written;
    undefine entries[w].data_written;
    retires := retires + 1;
  end;
end;

-- Shader returns a vertex and the bank writes it

ruleset w: way_t do
  rule "write-back"
    dispatches[w].valid
  ==>
  begin
    if !entries[w].valid | entries[w].data_written then
      error "unexpected write-back";
    end;
    if written[w] then
      error "second write-back on one index";
    end;
    entries[w].data_written := true;
    data[w] := dispatches[w].key;
    written[w] := true;
    dispatches[w].valid := false;
    undefine dispatches[w].key;
  end;
end;

-- Bank: release

ruleset w: way_t do
  rule "bank takes release"
    releases[w] > 0
  ==>
  begin
    if counts[w] = 0 then
      error "release of a zero count";
    end;
    counts[w] := counts[w] - 1;
    releases[w] := releases[w] - 1;
  end;
end;

-- Bank: flush and sweep

rule "bank takes flush"
  lookup_count > 0 & lookups[0].flush
==>
begin
  if entries_in_use() > 0 then
    error "flush with live tracker entries";
  end;
  for w: way_t do
    ways[w].valid := false;
    undefine ways[w].tag;
  end;
  sweep_done := true;
  pop_lookup();
end;

-- Bank: fetch read

rule "bank reads fetch"
  fetch = FETCH_REQUESTED
==>
begin
  if isundefined(data[fetch_slot]) then
    error "fetch of a slot never written";
  end;
  fetch_data := data[fetch_slot];
  fetch := FETCH_ANSWERED;
end;

-- Primitive assembly

ruleset w: way_t do
  rule "release"
    held[w] > 0 & !(HOLD_WHILE_FETCHING & held[w] = 1 & fetch != FETCH_IDLE & fetch_slot = w)
  ==>
  begin
    held[w] := held[w] - 1;
    if held[w] = 0 then
      undefine held_key[w];
    end;
    releases[w] := releases[w] + 1;
  end;

  rule "fetch"
    held[w] > 0 & fetch = FETCH_IDLE
  ==>
  begin
    fetch := FETCH_REQUESTED;
    fetch_slot := w;
  end;
end;

rule "fetch data"
  fetch = FETCH_ANSWERED
==>
begin
  if held[fetch_slot] = 0 then
    error "fetch data for an index not held";
  end;
  if fetch_data != held_key[fetch_slot] then
    error "fetch data of another key";
  end;
  fetch := FETCH_IDLE;
  undefine fetch_slot;
  undefine fetch_data;
end;

-- Ownership: every reference to a slot names one key, the key that the
-- compare sees there while the slot is valid

function references_agree(w: way_t): boolean;
var known: boolean;
    key: key_t;
begin
  known := held[w] > 0;
  if known then
    key := held_key[w];
  end;
  for i: row_t do
    if i < row_count & rows[i].status = INDEXED & rows[i].slot = w then
      if known & rows[i].key != key then
        return false;
      end;
      known := true;
      key := rows[i].key;
    end;
  end;
  for i := 0 to ENTRIES - 1 do
    if i < result_count & results[i].kind != RETRY & results[i].slot = w then
      if known & rows[results[i].row].key != key then
        return false;
      end;
      known := true;
      key := rows[results[i].row].key;
    end;
  end;
  if known & owner_known(w) then
    return owner(w) = key;
  end;
  return true;
end;

invariant "one key per referenced slot"
  forall w: way_t do references_agree(w) endforall;

-- Reference count is the sum of the references that are still owed

function owed(w: way_t): 0..2 * COUNT_MAX + ROWS * REFS_MAX;
var n: 0..2 * COUNT_MAX + ROWS * REFS_MAX;
begin
  n := held[w] + releases[w];
  for i: row_t do
    if i < row_count & rows[i].status = INDEXED & rows[i].slot = w then
      n := n + rows[i].refs;
    end;
  end;
  for i := 0 to ENTRIES - 1 do
    if i < result_count & results[i].kind != RETRY & results[i].slot = w then
      n := n + rows[results[i].row].refs;
    end;
  end;
  return n;
end;

invariant "reference count conservation"
  forall w: way_t do counts[w] = owed(w) endforall;

-- Data: an index held by primitive assembly holds its key's vertex

invariant "held index holds its vertex"
  forall w: way_t do
    held[w] > 0 -> !isundefined(data[w]) & data[w] = held_key[w]
  endforall;

-- Credits and entries

invariant "credit conservation"
  credits + lookups_in_flight() + entries_in_use() + retires = ENTRIES;

-- Progress

liveness "ordered queue drains"
  row_count = 0;

cover "retry reissued and indexed"
  exists i: row_t do i < row_count & rows[i].status = REISSUED endexists;

cover "flush with a held index"
  mode = SWEEPING & exists w: way_t do held[w] > 0 endexists;
