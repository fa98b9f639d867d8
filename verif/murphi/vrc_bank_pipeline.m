-- Bank lookup pipeline and the top's credit loop, one rule per clock cycle

const
  WAYS: 2;
  ENTRIES: 2;
  KEYS: 3;
  COUNT_MAX: 2;
  REFS_MAX: 2;
  ROWS: 3;

  -- After a retry, later lookups retry until the reissued one succeeds
  RETRY_BLOCK: true;

  -- The top keeps one reissued lookup in flight and waits for its result
  REISSUE_ONE_AT_A_TIME: true;

  -- A pending tag write may skip an idle cycle. This stands for the lookups
  -- of a full-size tracker, which keep the tag macros busy for many cycles.
  -- With two credits the model could never delay a tag write otherwise.
  TAG_WRITE_MAY_WAIT: true;

type
  key_t: scalarset(KEYS);
  way_t: 0..WAYS - 1;
  way_or_none_t: 0..WAYS;
  count_t: 0..COUNT_MAX;
  refs_t: 1..REFS_MAX;
  row_t: 0..ROWS - 1;
  row_count_t: 0..ROWS;
  credit_t: 0..ENTRIES;
  entry_t: 0..ENTRIES - 1;
  entry_count_t: 0..ENTRIES;

  status_t: enum { WAITING, RETRIED, REISSUED, INDEXED };
  kind_t: enum { HIT, MISS, RETRY };
  grant_t: enum { GRANT_NONE, GRANT_POINT, GRANT_REISSUE };

  row_record: record
    key: key_t;
    refs: refs_t;
    status: status_t;
    slot: way_t;
  end;

  lookup_record: record
    valid: boolean;
    key: key_t;
    refs: refs_t;
    reissue: boolean;
    row: row_t;
  end;

  tag_record: record
    valid: boolean;
    tag: key_t;
  end;

  read_record: record
    valid: boolean;
    key: key_t;
    refs: refs_t;
    reissue: boolean;
    row: row_t;
    ways: array [way_t] of tag_record;
  end;

  result_record: record
    valid: boolean;
    kind: kind_t;
    slot: way_t;
    row: row_t;
  end;

  entry_record: record
    slot: way_t;
    tag: key_t;
    tag_written: boolean;
    data_written: boolean;
  end;

  write_record: record
    valid: boolean;
    slot: way_t;
    key: key_t;
  end;

  dispatch_record: record
    valid: boolean;
    key: key_t;
  end;

var
  -- top
  credits: credit_t;
  rows: array [row_t] of row_record;
  row_count: row_count_t;
  ready: array [way_t] of boolean;
  spine_lookup: lookup_record;
  spine_result: result_record;
  spine_retire: boolean;
  spine_written: way_or_none_t;
  top_release: way_or_none_t;

  -- shader: dispatched misses not yet written back
  dispatches: array [way_t] of dispatch_record;

  -- bank
  input_lookup: lookup_record;
  read_lookup: read_record;
  result: result_record;
  ways: array [way_t] of tag_record;
  entries: array [entry_t] of entry_record;
  entry_count: entry_count_t;
  counts: array [way_t] of count_t;
  blocked: boolean;
  retire: boolean;
  write: write_record;
  written: way_or_none_t;
  bank_release: way_or_none_t;
  data: array [way_t] of key_t;

  -- primitive assembly: references held after delivery
  held: array [way_t] of count_t;
  held_key: array [way_t] of key_t;

  -- inputs of the cycle being clocked, undefined between cycles
  grant: grant_t;
  grant_key: key_t;
  grant_refs: refs_t;
  writeback: way_or_none_t;
  release: way_or_none_t;
  tag_hold: boolean;

-- Queries

function retry_outstanding(): boolean;
begin
  return exists i: row_t do i < row_count & (rows[i].status = RETRIED | rows[i].status = REISSUED) endexists;
end;

function oldest_retried(): row_t;
begin
  for i: row_t do
    if i < row_count & rows[i].status = RETRIED then
      return i;
    end;
  end;
  error "no retried row";
end;

function can_reissue(): boolean;
begin
  return (exists i: row_t do i < row_count & rows[i].status = RETRIED endexists)
    & !(REISSUE_ONE_AT_A_TIME & exists i: row_t do i < row_count & rows[i].status = REISSUED endexists);
end;

function entry_holds(w: way_t): boolean;
begin
  return exists e: entry_t do e < entry_count & entries[e].slot = w endexists;
end;

-- Compare sees the entry's tag for a held way and the macro's otherwise
function compare_hit(w: way_t): boolean;
begin
  if entry_holds(w) then
    return exists e: entry_t do e < entry_count & entries[e].slot = w & entries[e].tag = read_lookup.key endexists;
  end;
  return read_lookup.ways[w].valid & read_lookup.ways[w].tag = read_lookup.key;
end;

function evictable(w: way_t): boolean;
begin
  return counts[w] = 0 & !entry_holds(w);
end;

function owner_known(w: way_t): boolean;
begin
  return entry_holds(w) | ways[w].valid;
end;

function owner(w: way_t): key_t;
begin
  for e: entry_t do
    if e < entry_count & entries[e].slot = w then
      return entries[e].tag;
    end;
  end;
  return ways[w].tag;
end;

function tag_write_due(): boolean;
begin
  return !input_lookup.valid & exists e: entry_t do e < entry_count & !entries[e].tag_written endexists;
end;

function clear_lookup(): lookup_record;
var l: lookup_record;
begin
  undefine l;
  l.valid := false;
  return l;
end;

function clear_result(): result_record;
var r: result_record;
begin
  undefine r;
  r.valid := false;
  return r;
end;

-- One clock cycle. Every right-hand side reads the state at the start of the
-- cycle, and the next state is built in locals and assigned at the edge.
procedure clock();
var next_credits: 0..2 * ENTRIES + 1;
    next_rows: array [row_t] of row_record;
    next_row_count: row_count_t;
    next_ready: array [way_t] of boolean;
    next_spine_lookup: lookup_record;
    next_dispatches: array [way_t] of dispatch_record;
    next_read: read_record;
    next_result: result_record;
    next_ways: array [way_t] of tag_record;
    next_entries: array [entry_t] of entry_record;
    next_entry_count: entry_count_t;
    next_counts: array [way_t] of 0..2 * COUNT_MAX;
    next_blocked: boolean;
    next_retire: boolean;
    next_write: write_record;
    next_written: way_or_none_t;
    next_data: array [way_t] of key_t;
    next_held: array [way_t] of 0..2 * COUNT_MAX;
    next_held_key: array [way_t] of key_t;
    row: row_t;
    slot: way_t;
    found: boolean;
    victim_found: boolean;
    retiring: boolean;
    retiring_entry: entry_t;
    tag_writing: boolean;
    kind: kind_t;
    deliver: boolean;
    clearing: way_or_none_t;
begin
  next_credits := credits;
  next_rows := rows;
  next_row_count := row_count;
  next_ready := ready;
  next_dispatches := dispatches;
  next_ways := ways;
  next_entries := entries;
  next_entry_count := entry_count;
  for w: way_t do
    next_counts[w] := counts[w];
    next_held[w] := held[w];
  end;
  next_blocked := blocked;
  next_data := data;
  next_held_key := held_key;
  clearing := WAYS;

  -- Top: result back from the bank
  if spine_result.valid then
    row := spine_result.row;
    assert row < row_count & (rows[row].status = WAITING | rows[row].status = REISSUED) "unexpected result";
    switch spine_result.kind
    case HIT:
      next_rows[row].status := INDEXED;
      next_rows[row].slot := spine_result.slot;
      next_credits := next_credits + 1;
    case MISS:
      next_rows[row].status := INDEXED;
      next_rows[row].slot := spine_result.slot;
      next_ready[spine_result.slot] := false;
      clearing := spine_result.slot;
      assert !dispatches[spine_result.slot].valid "second dispatch on one index";
      next_dispatches[spine_result.slot].valid := true;
      next_dispatches[spine_result.slot].key := rows[row].key;
    case RETRY:
      next_rows[row].status := RETRIED;
      next_credits := next_credits + 1;
    end;
  end;

  -- Top: retire pulse returns a credit
  if spine_retire then
    next_credits := next_credits + 1;
  end;

  -- Top: vertex written sets the ready map
  if spine_written != WAYS then
    assert clearing != spine_written "ready set and cleared in one cycle";
    assert !ready[spine_written] "written on a ready index";
    next_ready[spine_written] := true;
  end;

  -- Top: grant, only with a credit
  next_spine_lookup := clear_lookup();
  switch grant
  case GRANT_POINT:
    assert credits > 0 & row_count < ROWS & !retry_outstanding() "grant not allowed";
    next_rows[row_count].key := grant_key;
    next_rows[row_count].refs := grant_refs;
    next_rows[row_count].status := WAITING;
    undefine next_rows[row_count].slot;
    next_row_count := row_count + 1;
    next_spine_lookup.valid := true;
    next_spine_lookup.key := grant_key;
    next_spine_lookup.refs := grant_refs;
    next_spine_lookup.reissue := false;
    next_spine_lookup.row := row_count;
    next_credits := next_credits - 1;
  case GRANT_REISSUE:
    assert credits > 0 & can_reissue() "reissue not allowed";
    row := oldest_retried();
    next_rows[row].status := REISSUED;
    next_spine_lookup.valid := true;
    next_spine_lookup.key := rows[row].key;
    next_spine_lookup.refs := rows[row].refs;
    next_spine_lookup.reissue := !(exists j: row_t do j < row & rows[j].status = REISSUED endexists);
    next_spine_lookup.row := row;
    next_credits := next_credits - 1;
  end;

  -- Top: head row to primitive assembly once its vertex is ready
  deliver := row_count > 0 & rows[0].status = INDEXED & ready[rows[0].slot];
  if deliver then
    slot := rows[0].slot;
    assert held[slot] = 0 | held_key[slot] = rows[0].key "two keys delivered on one index";
    next_held[slot] := next_held[slot] + rows[0].refs;
    next_held_key[slot] := rows[0].key;
  end;

  -- Primitive assembly release
  if release != WAYS then
    assert held[release] > 0 "release of an index not held";
    next_held[release] := next_held[release] - 1;
    if next_held[release] = 0 then
      undefine next_held_key[release];
    end;
  end;

  -- Shader write-back into the bank's write buffer
  next_write.valid := false;
  undefine next_write.slot;
  undefine next_write.key;
  if writeback != WAYS then
    assert dispatches[writeback].valid "write-back without a dispatch";
    next_write.valid := true;
    next_write.slot := writeback;
    next_write.key := dispatches[writeback].key;
    next_dispatches[writeback].valid := false;
    undefine next_dispatches[writeback].key;
  end;

  -- Bank: input register to tag read
  next_read.valid := input_lookup.valid;
  if input_lookup.valid then
    next_read.key := input_lookup.key;
    next_read.refs := input_lookup.refs;
    next_read.reissue := input_lookup.reissue;
    next_read.row := input_lookup.row;
    next_read.ways := ways;
  else
    undefine next_read.key;
    undefine next_read.refs;
    undefine next_read.reissue;
    undefine next_read.row;
    undefine next_read.ways;
  end;

  -- Bank: deferred tag write, only in a cycle without a tag read
  tag_writing := false;
  if !input_lookup.valid & !tag_hold then
    for e: entry_t do
      if !tag_writing & e < entry_count & !entries[e].tag_written then
        tag_writing := true;
        next_ways[entries[e].slot].valid := true;
        next_ways[entries[e].slot].tag := entries[e].tag;
        next_entries[e].tag_written := true;
      end;
    end;
  end;

  -- Bank: vertex write, strict priority
  next_written := WAYS;
  if write.valid then
    found := false;
    for e: entry_t do
      if e < entry_count & entries[e].slot = write.slot & !entries[e].data_written then
        found := true;
        next_entries[e].data_written := true;
      end;
    end;
    assert found "unexpected write-back";
    next_data[write.slot] := write.key;
    next_written := write.slot;
  end;

  -- Bank: compare, merge and allocate
  next_result := clear_result();
  if read_lookup.valid then
    found := false;
    for w: way_t do
      if !found & compare_hit(w) then
        found := true;
        slot := w;
      end;
    end;
    if RETRY_BLOCK & blocked & !read_lookup.reissue then
      kind := RETRY;
    elsif found then
      if counts[slot] + read_lookup.refs > COUNT_MAX then
        kind := RETRY;
      else
        kind := HIT;
        next_counts[slot] := next_counts[slot] + read_lookup.refs;
      end;
    else
      victim_found := false;
      for w: way_t do
        if !victim_found & evictable(w) & !read_lookup.ways[w].valid then
          victim_found := true;
          slot := w;
        end;
      end;
      for w: way_t do
        if !victim_found & evictable(w) then
          victim_found := true;
          slot := w;
        end;
      end;
      if victim_found then
        assert entry_count < ENTRIES "lookup met a full tracker";
        kind := MISS;
        next_counts[slot] := next_counts[slot] + read_lookup.refs;
        next_entries[entry_count].slot := slot;
        next_entries[entry_count].tag := read_lookup.key;
        next_entries[entry_count].tag_written := false;
        next_entries[entry_count].data_written := false;
        next_entry_count := entry_count + 1;
      else
        kind := RETRY;
      end;
    end;
    next_result.valid := true;
    next_result.kind := kind;
    next_result.row := read_lookup.row;
    if kind = RETRY then
      next_blocked := true;
    else
      next_result.slot := slot;
      next_blocked := false;
    end;
  end;

  -- Bank: release after its input register
  if bank_release != WAYS then
    assert counts[bank_release] > 0 "release of a zero count";
    next_counts[bank_release] := next_counts[bank_release] - 1;
  end;

  -- Bank: retire the oldest finished entry, one per cycle
  retiring := false;
  for e: entry_t do
    if !retiring & e < entry_count & entries[e].tag_written & entries[e].data_written then
      retiring := true;
      retiring_entry := e;
    end;
  end;
  if retiring then
    for e: entry_t do
      if e >= retiring_entry & e < next_entry_count - 1 then
        next_entries[e] := next_entries[e + 1];
      end;
    end;
    undefine next_entries[next_entry_count - 1];
    next_entry_count := next_entry_count - 1;
  end;

  -- Head row leaves: every row number in flight moves down by one
  if deliver then
    for i: row_t do
      if i < ROWS - 1 then
        next_rows[i] := next_rows[i + 1];
      end;
    end;
    undefine next_rows[ROWS - 1];
    next_row_count := next_row_count - 1;
    if next_spine_lookup.valid then
      next_spine_lookup.row := next_spine_lookup.row - 1;
    end;
    if spine_lookup.valid then
      spine_lookup.row := spine_lookup.row - 1;
    end;
    if next_read.valid then
      next_read.row := next_read.row - 1;
    end;
    if next_result.valid then
      next_result.row := next_result.row - 1;
    end;
    if result.valid then
      result.row := result.row - 1;
    end;
  end;

  -- Clock edge
  assert next_credits <= ENTRIES "credit overflow";
  credits := next_credits;
  rows := next_rows;
  row_count := next_row_count;
  ready := next_ready;
  dispatches := next_dispatches;
  spine_result := result;
  spine_retire := retire;
  spine_written := written;
  input_lookup := spine_lookup;
  spine_lookup := next_spine_lookup;
  read_lookup := next_read;
  result := next_result;
  ways := next_ways;
  entries := next_entries;
  entry_count := next_entry_count;
  for w: way_t do
    assert next_counts[w] <= COUNT_MAX "count overflow";
    counts[w] := next_counts[w];
    assert next_held[w] <= COUNT_MAX "held references overflow";
    held[w] := next_held[w];
  end;
  held_key := next_held_key;
  blocked := next_blocked;
  retire := retiring;
  write := next_write;
  written := next_written;
  bank_release := top_release;
  top_release := release;
  data := next_data;
end;

startstate
begin
  credits := ENTRIES;
  undefine rows;
  row_count := 0;
  for w: way_t do
    ready[w] := true;
    dispatches[w].valid := false;
    undefine dispatches[w].key;
    ways[w].valid := false;
    undefine ways[w].tag;
    counts[w] := 0;
    held[w] := 0;
    undefine held_key[w];
    undefine data[w];
  end;
  spine_lookup := clear_lookup();
  spine_result := clear_result();
  spine_retire := false;
  spine_written := WAYS;
  top_release := WAYS;
  input_lookup := clear_lookup();
  undefine read_lookup;
  read_lookup.valid := false;
  result := clear_result();
  undefine entries;
  entry_count := 0;
  blocked := false;
  retire := false;
  undefine write;
  write.valid := false;
  written := WAYS;
  bank_release := WAYS;
  undefine grant;
  undefine grant_key;
  undefine grant_refs;
  undefine writeback;
  undefine release;
  undefine tag_hold;
end;

-- Environment choices of one cycle: a new point, a reissue or no grant, at
-- most one write-back and one release, and whether a due tag write waits

ruleset k: key_t; r: refs_t; b: way_or_none_t; p: way_or_none_t; h: boolean do
  rule "cycle with a new point"
    credits > 0 & row_count < ROWS & !retry_outstanding()
    & (b = WAYS | dispatches[b].valid) & (p = WAYS | held[p] > 0)
    & (h -> TAG_WRITE_MAY_WAIT & tag_write_due())
  ==>
  begin
    grant := GRANT_POINT;
    grant_key := k;
    grant_refs := r;
    writeback := b;
    release := p;
    tag_hold := h;
    clock();
    undefine grant;
    undefine grant_key;
    undefine grant_refs;
    undefine writeback;
    undefine release;
    undefine tag_hold;
  end;
end;

ruleset b: way_or_none_t; p: way_or_none_t; h: boolean do
  rule "cycle with a reissue"
    credits > 0 & can_reissue()
    & (b = WAYS | dispatches[b].valid) & (p = WAYS | held[p] > 0)
    & (h -> TAG_WRITE_MAY_WAIT & tag_write_due())
  ==>
  begin
    grant := GRANT_REISSUE;
    writeback := b;
    release := p;
    tag_hold := h;
    clock();
    undefine grant;
    undefine writeback;
    undefine release;
    undefine tag_hold;
  end;

  rule "cycle without a grant"
    (b = WAYS | dispatches[b].valid) & (p = WAYS | held[p] > 0)
    & (h -> TAG_WRITE_MAY_WAIT & tag_write_due())
  ==>
  begin
    grant := GRANT_NONE;
    writeback := b;
    release := p;
    tag_hold := h;
    clock();
    undefine grant;
    undefine writeback;
    undefine release;
    undefine tag_hold;
  end;
end;

-- Credits: a credit is at the top, in a lookup or hit or retry on its way
-- back, in a tracker entry, or in a retire pulse on its way back

function credits_out(): 0..4 * ENTRIES + 8;
var n: 0..4 * ENTRIES + 8;
begin
  n := entry_count;
  if spine_lookup.valid then n := n + 1; end;
  if input_lookup.valid then n := n + 1; end;
  if read_lookup.valid then n := n + 1; end;
  if result.valid & result.kind != MISS then n := n + 1; end;
  if spine_result.valid & spine_result.kind != MISS then n := n + 1; end;
  if retire then n := n + 1; end;
  if spine_retire then n := n + 1; end;
  return n;
end;

invariant "credits and entries conserved"
  credits + credits_out() = ENTRIES;

-- Reference counts: each count is the sum of the references still owed

function owed(w: way_t): 0..4 * COUNT_MAX + ROWS * REFS_MAX;
var n: 0..4 * COUNT_MAX + ROWS * REFS_MAX;
begin
  n := held[w];
  if top_release = w then n := n + 1; end;
  if bank_release = w then n := n + 1; end;
  for i: row_t do
    if i < row_count & rows[i].status = INDEXED & rows[i].slot = w then
      n := n + rows[i].refs;
    end;
  end;
  if result.valid & result.kind != RETRY & result.slot = w then
    n := n + rows[result.row].refs;
  end;
  if spine_result.valid & spine_result.kind != RETRY & spine_result.slot = w then
    n := n + rows[spine_result.row].refs;
  end;
  return n;
end;

invariant "reference count conservation"
  forall w: way_t do counts[w] = owed(w) endforall;

-- Ownership: every reference to a slot names one key, the one the compare
-- sees there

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
  if result.valid & result.kind != RETRY & result.slot = w then
    if known & rows[result.row].key != key then
      return false;
    end;
    known := true;
    key := rows[result.row].key;
  end;
  if spine_result.valid & spine_result.kind != RETRY & spine_result.slot = w then
    if known & rows[spine_result.row].key != key then
      return false;
    end;
    known := true;
    key := rows[spine_result.row].key;
  end;
  if known & owner_known(w) then
    return owner(w) = key;
  end;
  return true;
end;

invariant "one key per referenced slot"
  forall w: way_t do references_agree(w) endforall;

-- One way per key in the compare

invariant "no key in two ways"
  forall w: way_t do forall x: way_t do
    (w != x & owner_known(w) & owner_known(x)) -> owner(w) != owner(x)
  endforall endforall;

-- Data: an index that primitive assembly holds has its key's vertex, so a
-- fetch at any time while it is held reads the right vertex

invariant "held index holds its vertex"
  forall w: way_t do
    held[w] > 0 -> !isundefined(data[w]) & data[w] = held_key[w]
  endforall;

-- Order and deadlock: the ordered queue can always drain

liveness "ordered queue drains"
  row_count = 0;

cover "two entries finish in one cycle"
  exists e: entry_t do exists f: entry_t do
    e < f & f < entry_count
    & entries[e].tag_written & entries[e].data_written
    & entries[f].tag_written & entries[f].data_written
  endexists endexists;

cover "retry reissued"
  exists i: row_t do i < row_count & rows[i].status = REISSUED endexists;

cover "hit on a tracker entry"
  result.valid & result.kind = HIT & entry_holds(result.slot);
