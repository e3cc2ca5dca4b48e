-- Suevite-LPM lookup pipeline and update bubbles

const
  KEY_BITS: 3;
  ENTRIES: 2;
  BUCKETS: 3;
  LEVEL2_ROWS: 4;
  LEVEL3_ROWS: 3;
  MERGE_LIMIT: 1;
  HOPS: 2;
  QUEUE_DEPTH: 2;
  PACKETS: 3;
  LOOKUPS: 2;
  SCENARIOS: 8;
  RESPOND: 11;
  -- DELETE rule of release 1.0 (10) or 1.1 (11)
  DELETE_RULE: 11;

type
  Key: 0..7;
  Length: 0..KEY_BITS;
  Depth: 0..2;
  Slice: 0..3;
  Row: 0..3;
  Hop: 1..HOPS;
  BucketId: 0..BUCKETS-1;
  FreeSlot: 0..BUCKETS-1;
  EntryId: 0..ENTRIES-1;
  EntryScan: 0..ENTRIES;
  Occupancy: 0..ENTRIES;
  NodeCount: 0..7;
  Tag: 0..PACKETS-1;
  PacketCount: 0..PACKETS;
  Age: 0..RESPOND;
  Scenario: 0..SCENARIOS-1;
  KeyChoice: 0..2;

  Entry: record
    used: boolean;
    value: Key;
    length: Length;
    hop: Hop;
  end;

  Bucket: array [EntryId] of Entry;

  Node: record
    child: array [Slice] of boolean;
    base: Row;
    valid: boolean;
    bucket: BucketId;
  end;

  Tables: record
    node: array [Depth] of array [Row] of Node;
    bucket: array [BucketId] of Bucket;
    count: array [BucketId] of NodeCount;
    free: array [FreeSlot] of BucketId;
    freeCount: 0..BUCKETS;
    defaultValid: boolean;
    defaultHop: Hop;
  end;

  Path: record
    found: array [Depth] of boolean;
    row: array [Depth] of Row;
    owned: boolean;
    owner: Depth;
  end;

  Opcode: enum { INSERT, DELETE, NODE_WRITE, NODE_COPY, BAD_OPCODE };

  Packet: record
    op: Opcode;
    key: Key;
    length: Length;
    hop: Hop;
    level: Depth;
    row: Row;
    target: Row;
    newNode: boolean;
    child: array [Slice] of boolean;
    base: Row;
    defaultValid: boolean;
    defaultHop: Hop;
    tag: Tag;
  end;

  StatusCode: enum { OK, REPLACED, NOT_FOUND, FULL, NO_BUCKET, BAD, SHARED };

  Status: record
    code: StatusCode;
    split: boolean;
    merge: boolean;
    bucket: BucketId;
    occupancy: Occupancy;
    tag: Tag;
  end;

  Step: enum { WALK, BUCKET_WRITE, FIRST_ROUTE, SPLIT_NEW, SPLIT_OLD,
               MERGE_READ, MERGE_WRITE, ABOVE_READ, ABOVE_WRITE, ROW_WRITE, ROW_COPY };

  Note: enum { NOTHING, COVERING_SPLIT, SHARED_SPLIT, MERGE_DROPS_COPY, ABOVE_LOSES_ROUTE,
               COPY_RELEASES, SELF_COPY, NO_PARTNER, STALE_COPY_DROPPED };

  Plan: record
    steps: 0..3;
    step: array [0..2] of Step;
    note: Note;
  end;

  ResultKind: enum { MISS, DEFAULT_HOP, ROUTE };

  Result: record
    kind: ResultKind;
    length: Length;
    hop: Hop;
  end;

  -- Engine side

  LaneSelect: enum { KEEP, EMPTY, NEW };
  LoadCommand: enum { NO_LOAD, LOAD_ALL, LOAD_MERGE };

  -- One bubble's commands, held in registers while it is in flight
  Control: record
    step: Step;
    key: Key;
    override: array [Depth] of boolean;
    address: array [Depth] of Row;
    write: array [Depth] of boolean;
    row: array [Depth] of Node;
    writeDefault: boolean;
    defaultValid: boolean;
    defaultHop: Hop;
    selectLevel: boolean;
    level: Depth;
    bucketOverride: boolean;
    bucketWrite: boolean;
    bucket: BucketId;
    fresh: boolean;
    lane: array [EntryId] of LaneSelect;
    entry: Entry;
    load: LoadCommand;
    allow: array [EntryId] of boolean;
  end;

  -- What an engine slot registered on its way down the pipeline
  Capture: record
    found: array [Depth] of boolean;
    address: array [Depth] of Row;
    row: array [Depth] of Node;
    owned: boolean;
    level: Depth;
    bucket: BucketId;
    entries: Bucket;
  end;

  SlotKind: enum { NO_SLOT, LOOKUP_SLOT, ENGINE_SLOT };

  Slot: record
    kind: SlotKind;
    key: Key;
    seen: PacketCount;
    found: array [Depth] of boolean;
    address: array [Depth] of Row;
    pointerValid: boolean;
    pointer: BucketId;
    generation: boolean;
    defaultValid: boolean;
    defaultHop: Hop;
    result: Result;
    last: boolean;
    status: Status;
  end;

  Request: enum { NO_REQUEST, REQUESTED, GRANTED };

var
  scenario: Scenario;

  -- tables as the memories hold them, freed rows with their old contents
  table: Tables;

  -- Generations: a bucket's advances when it is taken from the free list, and a row's
  -- pointer and a bucket's contents carry the generation they were written for.
  taken: array [BucketId] of boolean;
  written: array [BucketId] of boolean;
  pointed: array [Depth] of array [Row] of boolean;

  pipe: array [Age] of Slot;
  ready: boolean;
  request: Request;
  queue: array [0..QUEUE_DEPTH-1] of Tag;
  queueCount: 0..QUEUE_DEPTH;
  sent: PacketCount;
  answered: PacketCount;
  lookups: 0..LOOKUPS;

  engine: record
    busy: boolean;
    packet: Packet;
    pending: array [0..2] of Step;
    pendingCount: 0..3;
    ctl: Control;
    walk: Capture;
    probe: Capture;
    readRow: Bucket;
    status: Status;
    owner: Depth;
    target: BucketId;
    fresh: BucketId;
    split: Depth;
    above: boolean;
    aboveBucket: BucketId;
    partner: Row;
    runs: boolean;
    dead: array [EntryId] of boolean;
    taken: array [EntryId] of boolean;
  end;
  lanes: Bucket;

  -- interface's tables, with every packet applied at its transfer
  reference: Tables;
  expected: array [PacketCount] of array [Key] of Result;
  expectedStatus: array [Tag] of Status;
  expectedNote: array [Tag] of Note;
  floor: array [Key] of PacketCount;

-- Geometry

function LastRow(d: Depth): Row;
begin
  if d = 0 then return 0; end;
  if d = 1 then return LEVEL2_ROWS - 1; end;
  return LEVEL3_ROWS - 1;
end;

function LastSlice(d: Depth): Slice;
begin
  if d = 1 then return 3; end;
  return 1;
end;

-- Key bits above each depth: two select the node at depth 1 and one more the node at
-- depth 2.
function Boundary(d: Depth): Length;
begin
  if d = 0 then return 0; end;
  if d = 1 then return 2; end;
  return 3;
end;

function SliceOf(k: Key; d: Depth): Slice;
begin
  return (k >> (KEY_BITS - Boundary(d))) & LastSlice(d);
end;

function Masked(k: Key; l: Length): Key;
begin
  return (k >> (KEY_BITS - l)) << (KEY_BITS - l);
end;

function Rank(n: Node; s: Slice): Row;
var r: Row;
begin
  r := 0;
  for i: Slice do
    if i < s & n.child[i] then r := r + 1; end;
  end;
  return r;
end;

function ChildRow(n: Node; s: Slice; d: Depth): Row;
begin
  return (n.base + Rank(n, s)) % (LastRow(d) + 1);
end;

-- Entries

function Matches(e: Entry; k: Key): boolean;
begin
  return e.used & (k >> (KEY_BITS - e.length)) = (e.value >> (KEY_BITS - e.length));
end;

function Under(e: Entry; k: Key; d: Depth): boolean;
begin
  return e.used & e.length >= Boundary(d)
    & (e.value >> (KEY_BITS - Boundary(d))) = (k >> (KEY_BITS - Boundary(d)));
end;

function Covers(e: Entry; k: Key; d: Depth): boolean;
begin
  return Matches(e, k) & e.length < Boundary(d);
end;

-- In a bucket with one owner, an entry that neither lies under nor covers the owner is a
-- stale copy. A split of a shared bucket leaves such copies behind for the remaining
-- owner, and a later merge would show them to the sibling's keys, so a DELETE empties
-- them with the route.
function Live(e: Entry; k: Key; d: Depth): boolean;
begin
  return Under(e, k, d) | Covers(e, k, d);
end;

function Exact(e: Entry; v: Key; l: Length): boolean;
begin
  return e.used & e.length = l & e.value = v;
end;

function ScanEntry(k: Key; d: Depth; i: EntryId): EntryId;
begin
  if d = 0 then return i; end;
  if SliceOf(k, d) % 2 = 0 then return i; end;
  return ENTRIES - 1 - i;
end;

function FirstEmpty(var b: Bucket; k: Key; d: Depth): EntryScan;
begin
  for i: EntryId do
    if !b[ScanEntry(k, d, i)].used then
      return ScanEntry(k, d, i);
    end;
  end;
  return ENTRIES;
end;

function Occupied(var b: Bucket): Occupancy;
var n: Occupancy;
begin
  n := 0;
  for i: EntryId do
    if b[i].used then n := n + 1; end;
  end;
  return n;
end;

procedure MakeEmpty(var e: Entry);
begin
  undefine e;
  e.used := false;
end;

procedure MakeRoute(var e: Entry; v: Key; l: Length; h: Hop);
begin
  e.used := true;
  e.value := v;
  e.length := l;
  e.hop := h;
end;

-- Tables

procedure Walk(var t: Tables; k: Key; var p: Path);
var n: Node;
begin
  undefine p;
  p.found[0] := true;
  p.row[0] := 0;
  p.found[1] := false;
  p.found[2] := false;
  for d := 1 to 2 do
    if p.found[d-1] then
      n := t.node[d-1][p.row[d-1]];
      if n.child[SliceOf(k, d)] then
        p.found[d] := true;
        p.row[d] := ChildRow(n, SliceOf(k, d), d);
      end;
    end;
  end;
  p.owned := false;
  for d: Depth do
    if p.found[d] then
      if t.node[d][p.row[d]].valid then
        p.owned := true;
        p.owner := d;
      end;
    end;
  end;
end;

procedure ClearNode(var n: Node);
begin
  undefine n;
  for s: Slice do n.child[s] := false; end;
  n.base := 0;
  n.valid := false;
end;

procedure Reset(var t: Tables);
begin
  undefine t;
  for d: Depth do
    for r: Row do
      if r <= LastRow(d) then ClearNode(t.node[d][r]); end;
    end;
  end;
  t.freeCount := 0;
  for b: BucketId do
    t.count[b] := 0;
    t.free[t.freeCount] := b;
    t.freeCount := t.freeCount + 1;
  end;
  t.defaultValid := false;
end;

procedure Take(var t: Tables; var b: BucketId);
begin
  b := t.free[t.freeCount - 1];
  undefine t.free[t.freeCount - 1];
  t.freeCount := t.freeCount - 1;
  for i: EntryId do MakeEmpty(t.bucket[b][i]); end;
end;

-- Drop the contents of a freed bucket, since its row is written whole before any read.
procedure Release(var t: Tables; b: BucketId);
begin
  t.free[t.freeCount] := b;
  t.freeCount := t.freeCount + 1;
  undefine t.bucket[b];
end;

procedure Drop(var t: Tables; b: BucketId);
begin
  t.count[b] := t.count[b] - 1;
  if t.count[b] = 0 then Release(t, b); end;
end;

procedure SetPlan(var plan: Plan; a: Step);
begin
  plan.steps := 1;
  plan.step[0] := a;
end;

procedure SetPlan2(var plan: Plan; a: Step; b: Step);
begin
  plan.steps := 2;
  plan.step[0] := a;
  plan.step[1] := b;
end;

procedure AddStep(var plan: Plan; a: Step);
begin
  plan.step[plan.steps] := a;
  plan.steps := plan.steps + 1;
end;

procedure Answer(var s: Status; c: StatusCode; o: Occupancy);
begin
  s.code := c;
  s.split := false;
  s.merge := false;
  undefine s.bucket;
  s.occupancy := o;
end;

procedure AnswerBucket(var s: Status; c: StatusCode; b: BucketId; o: Occupancy);
begin
  Answer(s, c, o);
  s.bucket := b;
end;

-- INSERT

procedure Insert(var t: Tables; p: Packet; var s: Status; var plan: Plan);
var path: Path;
    v: Key;
    o: Depth;
    b: BucketId;
    f: BucketId;
    i: EntryScan;
    replaced: boolean;
    chosen: boolean;
    c: Depth;
    under: Occupancy;
    moved: Occupancy;
begin
  Walk(t, p.key, path);
  v := Masked(p.key, p.length);

  -- first route of the path
  if !path.owned then
    if t.freeCount = 0 then
      Answer(s, NO_BUCKET, 0);
      return;
    end;
    Take(t, f);
    MakeRoute(t.bucket[f][0], v, p.length, p.hop);
    t.node[0][0].valid := true;
    t.node[0][0].bucket := f;
    t.count[f] := 1;
    AnswerBucket(s, OK, f, 1);
    SetPlan(plan, FIRST_ROUTE);
    return;
  end;

  o := path.owner;
  b := t.node[o][path.row[o]].bucket;

  -- replace
  replaced := false;
  for j: EntryId do
    if Exact(t.bucket[b][j], v, p.length) then
      t.bucket[b][j].hop := p.hop;
      replaced := true;
    end;
  end;
  if replaced then
    AnswerBucket(s, REPLACED, b, Occupied(t.bucket[b]));
    SetPlan(plan, BUCKET_WRITE);
    return;
  end;

  -- room
  i := FirstEmpty(t.bucket[b], p.key, o);
  if i < ENTRIES then
    MakeRoute(t.bucket[b][i], v, p.length, p.hop);
    AnswerBucket(s, OK, b, Occupied(t.bucket[b]));
    SetPlan(plan, BUCKET_WRITE);
    return;
  end;

  -- split candidates, shallowest first
  chosen := false;
  for d: Depth do
    if !chosen & path.found[d] & (d > o | (d = o & t.count[b] > 1)) then
      under := 0;
      moved := 0;
      for j: EntryId do
        if Under(t.bucket[b][j], p.key, d) then under := under + 1; end;
        if Under(t.bucket[b][j], p.key, d) | Covers(t.bucket[b][j], p.key, d) then
          moved := moved + 1;
        end;
      end;
      if moved <= ENTRIES - 1 & (p.length >= Boundary(d) | under > 0) then
        chosen := true;
        c := d;
      end;
    end;
  end;
  if !chosen then
    AnswerBucket(s, FULL, b, ENTRIES);
    return;
  end;
  if t.freeCount = 0 then
    AnswerBucket(s, NO_BUCKET, b, ENTRIES);
    return;
  end;

  -- split
  Take(t, f);
  for j: EntryId do
    if Under(t.bucket[b][j], p.key, c) | Covers(t.bucket[b][j], p.key, c) then
      t.bucket[f][j] := t.bucket[b][j];
    end;
  end;
  i := FirstEmpty(t.bucket[f], p.key, c);
  MakeRoute(t.bucket[f][i], v, p.length, p.hop);
  for j: EntryId do
    if Under(t.bucket[b][j], p.key, c) then MakeEmpty(t.bucket[b][j]); end;
  end;
  if p.length < Boundary(c) then
    i := FirstEmpty(t.bucket[b], p.key, o);
    MakeRoute(t.bucket[b][i], v, p.length, p.hop);
    plan.note := COVERING_SPLIT;
  end;
  if c = o then
    t.count[b] := t.count[b] - 1;
    plan.note := SHARED_SPLIT;
  end;
  t.node[c][path.row[c]].valid := true;
  t.node[c][path.row[c]].bucket := f;
  t.count[f] := 1;
  AnswerBucket(s, OK, f, Occupied(t.bucket[f]));
  s.split := true;
  SetPlan2(plan, SPLIT_NEW, SPLIT_OLD);
end;

-- DELETE

function Partner(n: Node; s: Slice; d: Depth): Slice;
begin
  for distance := 1 to 3 do
    if s >= distance then
      if n.child[s - distance] then return s - distance; end;
    end;
    if s + distance <= LastSlice(d) then
      if n.child[s + distance] then return s + distance; end;
    end;
  end;
  return s;
end;

procedure Delete(var t: Tables; p: Packet; var s: Status; var plan: Plan);
var path: Path;
    v: Key;
    o: Depth;
    b: BucketId;
    q: BucketId;
    found: boolean;
    every: boolean;
    above: boolean;
    a: BucketId;
    shared: boolean;
    kept: Occupancy;
    parent: Node;
    sibling: Slice;
    partner: Row;
    fits: boolean;
begin
  Walk(t, p.key, path);
  v := Masked(p.key, p.length);
  if !path.owned then
    Answer(s, NOT_FOUND, 0);
    return;
  end;
  o := path.owner;
  b := t.node[o][path.row[o]].bucket;

  found := false;
  every := true;
  for j: EntryId do
    if Exact(t.bucket[b][j], v, p.length) then
      found := true;
    elsif Live(t.bucket[b][j], p.key, o) then
      every := false;
    end;
  end;
  if !found & (DELETE_RULE = 10 | !every) then
    AnswerBucket(s, NOT_FOUND, b, Occupied(t.bucket[b]));
    return;
  end;

  -- O releases B when nothing else is left in it for O's keys
  if every & (DELETE_RULE = 11 | t.count[b] = 1) then
    plan.steps := 0;
    shared := t.count[b] > 1;
    kept := 0;
    if shared then
      for j: EntryId do
        if Exact(t.bucket[b][j], v, p.length) then MakeEmpty(t.bucket[b][j]); end;
      end;
      if found then AddStep(plan, BUCKET_WRITE); end;
      kept := Occupied(t.bucket[b]);
    end;
    above := false;
    for d: Depth do
      if d < o & path.found[d] then
        if t.node[d][path.row[d]].valid then
          above := true;
          a := t.node[d][path.row[d]].bucket;
        end;
      end;
    end;
    if !shared & exists j: EntryId do t.bucket[b][j].used & !Live(t.bucket[b][j], p.key, o) end then
      plan.note := STALE_COPY_DROPPED;
    end;
    t.node[o][path.row[o]].valid := false;
    undefine t.node[o][path.row[o]].bucket;
    Drop(t, b);
    if above then
      for j: EntryId do
        if Matches(t.bucket[a][j], p.key) then
          if t.bucket[a][j].length < Boundary(o) then
            MakeEmpty(t.bucket[a][j]);
            plan.note := ABOVE_LOSES_ROUTE;
          end;
        end;
      end;
      if Occupied(t.bucket[a]) = 0 & (DELETE_RULE = 11 | t.count[a] = 1) then
        error "scenario reaches the release of the bucket above, which is not modelled";
      end;
      AddStep(plan, ABOVE_READ);
    end;
    AddStep(plan, ABOVE_WRITE);
    AnswerBucket(s, shared ? SHARED : OK, b, kept);
    return;
  end;

  for j: EntryId do
    if Exact(t.bucket[b][j], v, p.length) then
      MakeEmpty(t.bucket[b][j]);
    elsif t.bucket[b][j].used & t.count[b] = 1 & !Live(t.bucket[b][j], p.key, o) then
      MakeEmpty(t.bucket[b][j]);
      plan.note := STALE_COPY_DROPPED;
    end;
  end;
  AnswerBucket(s, OK, b, Occupied(t.bucket[b]));
  if Occupied(t.bucket[b]) > MERGE_LIMIT | t.count[b] != 1 | o = 0 then
    SetPlan(plan, BUCKET_WRITE);
    return;
  end;

  -- merge with the nearest sibling
  SetPlan2(plan, MERGE_READ, MERGE_WRITE);
  parent := t.node[o-1][path.row[o-1]];
  sibling := Partner(parent, SliceOf(p.key, o), o);
  if sibling = SliceOf(p.key, o) then
    plan.note := NO_PARTNER;
    return;
  end;
  partner := ChildRow(parent, sibling, o);
  if !t.node[o][partner].valid then return; end;
  q := t.node[o][partner].bucket;
  if q = b | t.count[q] != 1 | Occupied(t.bucket[q]) > MERGE_LIMIT then return; end;
  fits := true;
  for j: EntryId do
    if t.bucket[q][j].used & !Matches(t.bucket[q][j], p.key) & t.bucket[b][j].used then
      fits := false;
    end;
  end;
  if !fits then return; end;
  for j: EntryId do
    if t.bucket[q][j].used & !Matches(t.bucket[q][j], p.key) then
      t.bucket[b][j] := t.bucket[q][j];
    elsif t.bucket[q][j].used then
      plan.note := MERGE_DROPS_COPY;
    end;
  end;
  t.node[o][partner].bucket := b;
  t.count[b] := 2;
  t.count[q] := 0;
  Release(t, q);
  s.merge := true;
  s.occupancy := Occupied(t.bucket[b]);
end;

-- NODE_WRITE and NODE_COPY

procedure NodeWrite(var t: Tables; p: Packet; var s: Status; var plan: Plan);
begin
  alias n: t.node[p.level][p.row] do
    for i: Slice do n.child[i] := p.level < 2 & p.child[i]; end;
    n.base := p.base;
    if p.level = 0 then
      t.defaultValid := p.defaultValid;
      if p.defaultValid then t.defaultHop := p.defaultHop; else undefine t.defaultHop; end;
    end;
    if p.newNode & n.valid then
      Drop(t, n.bucket);
      n.valid := false;
      undefine n.bucket;
    end;
  end;
  Answer(s, OK, 0);
  SetPlan(plan, ROW_WRITE);
end;

-- The source's bucket gains its node before the old target's bucket loses one, so a
-- row copied onto itself never frees its own bucket.
procedure NodeCopy(var t: Tables; p: Packet; var s: Status; var plan: Plan);
var source: Node;
    old: Node;
begin
  source := t.node[p.level][p.row];
  old := t.node[p.level][p.target];
  t.node[p.level][p.target] := source;
  if source.valid then t.count[source.bucket] := t.count[source.bucket] + 1; end;
  if old.valid then Drop(t, old.bucket); end;
  Answer(s, OK, 0);
  SetPlan(plan, ROW_COPY);
  if old.valid then plan.note := COPY_RELEASES; end;
  if p.row = p.target then plan.note := SELF_COPY; end;
end;

procedure Apply(var t: Tables; p: Packet; var s: Status; var plan: Plan);
begin
  undefine s;
  undefine plan;
  plan.steps := 0;
  plan.note := NOTHING;
  switch p.op
    case INSERT: Insert(t, p, s, plan);
    case DELETE: Delete(t, p, s, plan);
    case NODE_WRITE: NodeWrite(t, p, s, plan);
    case NODE_COPY: NodeCopy(t, p, s, plan);
    else Answer(s, BAD, 0);
  end;
  s.tag := p.tag;
end;

-- Lookup

function Lookup(var t: Tables; k: Key): Result;
var path: Path;
    r: Result;
begin
  Walk(t, k, path);
  undefine r;
  r.kind := MISS;
  if path.owned then
    alias b: t.bucket[t.node[path.owner][path.row[path.owner]].bucket] do
      for j: EntryId do
        if Matches(b[j], k) then
          if r.kind != ROUTE | b[j].length > r.length then
            r.kind := ROUTE;
            r.length := b[j].length;
            r.hop := b[j].hop;
          end;
        end;
      end;
    end;
  end;
  if r.kind = MISS & t.defaultValid then
    r.kind := DEFAULT_HOP;
    r.length := 0;
    r.hop := t.defaultHop;
  end;
  return r;
end;


-- Scenarios

procedure RoutePacket(var p: Packet; op: Opcode; k: Key; l: Length; h: Hop);
begin
  undefine p;
  p.op := op;
  p.key := k;
  p.length := l;
  if op = INSERT then p.hop := h; end;
end;

procedure RowPacket(var p: Packet; d: Depth; r: Row; fresh: boolean; n: Node);
begin
  undefine p;
  p.op := NODE_WRITE;
  p.level := d;
  p.row := r;
  p.newNode := fresh;
  p.child := n.child;
  p.base := n.base;
  if d = 0 then
    p.defaultValid := reference.defaultValid;
    if reference.defaultValid then p.defaultHop := reference.defaultHop; end;
  end;
end;

procedure CopyPacket(var p: Packet; d: Depth; source: Row; target: Row);
begin
  undefine p;
  p.op := NODE_COPY;
  p.level := d;
  p.row := source;
  p.target := target;
end;

procedure Prepare(var p: Packet);
var s: Status;
    plan: Plan;
begin
  p.tag := 0;
  Apply(reference, p, s, plan);
end;

-- Build the trie of the packet model: A, B and C below root slices 0, 1 and 2, and
-- A0 and A1 below A. Keys 0 and 1 lie under A, 2 and 3 under B, 4 and 5 under C.
procedure BuildTrie();
var n: Node;
    p: Packet;
begin
  ClearNode(n);
  RowPacket(p, 2, 0, true, n);
  Prepare(p);
  RowPacket(p, 2, 1, true, n);
  Prepare(p);
  n.child[0] := true;
  n.child[1] := true;
  RowPacket(p, 1, 0, true, n);
  Prepare(p);
  ClearNode(n);
  RowPacket(p, 1, 1, true, n);
  Prepare(p);
  RowPacket(p, 1, 2, true, n);
  Prepare(p);
  n.child[0] := true;
  n.child[1] := true;
  n.child[2] := true;
  RowPacket(p, 0, 0, false, n);
  Prepare(p);
end;

procedure Add(k: Key; l: Length);
var p: Packet;
begin
  RoutePacket(p, INSERT, k, l, 1);
  Prepare(p);
end;

procedure Remove(k: Key; l: Length);
var p: Packet;
begin
  RoutePacket(p, DELETE, k, l, 1);
  Prepare(p);
end;

procedure Setup(s: Scenario);
var p: Packet;
begin
  BuildTrie();
  switch s
    case 1:
      Add(0, 3);
      Add(4, 3);
    case 2, 5:
      Add(0, 0);
      Add(4, 3);
      Add(0, 3);
      Remove(0, 3);
      Add(2, 3);
    case 3:
      Add(0, 0);
      Add(4, 3);
      Add(0, 3);
      Remove(0, 3);
    case 4:
      Add(2, 3);
      Add(0, 3);
      Add(1, 3);
      Add(4, 3);
      Add(3, 3);
      Remove(4, 3);
      Add(0, 2);
      Remove(1, 3);
      Remove(0, 3);
    case 6:
      Add(0, 0);
      Add(4, 3);
      Add(0, 3);
    case 7:
      Add(0, 0);
      Add(6, 3);
      Add(2, 3);
      CopyPacket(p, 1, 1, 2);
      Prepare(p);
    else
  end;
end;

function Packets(s: Scenario): PacketCount;
begin
  if s = 4 then return 2; end;
  return 3;
end;

procedure ScenarioPacket(s: Scenario; i: Tag; var p: Packet);
var n: Node;
begin
  switch s
    case 0:
      -- first route, route into room, split of the root bucket below A
      switch i
        case 0: RoutePacket(p, INSERT, 0, 3, 1);
        case 1: RoutePacket(p, INSERT, 2, 3, 1);
        else RoutePacket(p, INSERT, 1, 3, 1);
      end;
    case 1:
      -- covering route that splits the root bucket, the same route through B with a
      -- new next hop, a bad packet
      switch i
        case 0: RoutePacket(p, INSERT, 0, 1, 1);
        case 1: RoutePacket(p, INSERT, 2, 1, 2);
        else
          undefine p;
          p.op := BAD_OPCODE;
      end;
    case 2:
      -- merge of A's bucket into B's, a route into the shared bucket, its split by A
      switch i
        case 0: RoutePacket(p, DELETE, 2, 3, 1);
        case 1: RoutePacket(p, INSERT, 3, 3, 1);
        else RoutePacket(p, INSERT, 1, 3, 1);
      end;
    case 3:
      -- last route of A's bucket with the root bucket above, last route of the root
      -- bucket, then a route that no bucket holds
      switch i
        case 0: RoutePacket(p, DELETE, 0, 0, 1);
        case 1: RoutePacket(p, DELETE, 4, 3, 1);
        else RoutePacket(p, DELETE, 4, 0, 1);
      end;
    case 4:
      -- merge try of B against A, whose level-three child A0 has its own bucket, then
      -- a first route with no free bucket
      switch i
        case 0: RoutePacket(p, DELETE, 2, 3, 1);
        else RoutePacket(p, INSERT, 6, 3, 1);
      end;
    case 5:
      -- copy of B to the spare row and back, then release of the spare row
      switch i
        case 0: CopyPacket(p, 1, 1, 3);
        case 1: CopyPacket(p, 1, 3, 1);
        else
          ClearNode(n);
          RowPacket(p, 1, 3, true, n);
      end;
    case 6:
      -- copy of C over A frees A's bucket, a split reuses it, a root default
      switch i
        case 0: CopyPacket(p, 1, 2, 0);
        case 1: RoutePacket(p, INSERT, 2, 3, 1);
        else
          n := reference.node[0][0];
          RowPacket(p, 0, 0, false, n);
          p.defaultValid := true;
          p.defaultHop := 2;
      end;
    else
      -- C lets go of the bucket that it shares with B, a route into that bucket
      -- through B, and a delete through B that tries a merge
      switch i
        case 0: RoutePacket(p, DELETE, 4, 0, 1);
        case 1: RoutePacket(p, INSERT, 3, 3, 1);
        else RoutePacket(p, DELETE, 2, 3, 1);
      end;
  end;
  p.tag := i;
end;

-- Keys that each scenario looks up
function ScenarioKey(s: Scenario; c: KeyChoice): Key;
begin
  switch s
    case 0: return c;
    case 2: return c + 1;
    case 4: return c;
    case 7: return c + 2;
    else return c * 2;
  end;
end;

-- Engine free list and node counts

procedure Pop(var b: BucketId);
begin
  b := table.free[table.freeCount - 1];
  taken[b] := !taken[b];
  undefine table.free[table.freeCount - 1];
  table.freeCount := table.freeCount - 1;
end;

procedure Push(b: BucketId);
begin
  table.free[table.freeCount] := b;
  table.freeCount := table.freeCount + 1;
end;

procedure Lower(b: BucketId);
begin
  table.count[b] := table.count[b] - 1;
  if table.count[b] = 0 then Push(b); end;
end;

-- Engine decisions, from what its own slots captured

procedure Queue(a: Step);
begin
  engine.pending[engine.pendingCount] := a;
  engine.pendingCount := engine.pendingCount + 1;
end;

procedure Schedule(a: Step);
begin
  undefine engine.pending;
  engine.pendingCount := 0;
  Queue(a);
end;

procedure Schedule2(a: Step; b: Step);
begin
  Schedule(a);
  Queue(b);
end;

procedure DecideInsert();
var v: Key;
    o: Depth;
    b: BucketId;
    i: EntryScan;
    chosen: boolean;
    c: Depth;
    under: Occupancy;
    moved: Occupancy;
begin
  alias p: engine.packet do
  alias w: engine.walk do
    v := Masked(p.key, p.length);

    -- first route of the path
    if !w.owned then
      if table.freeCount = 0 then
        Answer(engine.status, NO_BUCKET, 0);
        return;
      end;
      Pop(engine.fresh);
      table.count[engine.fresh] := 1;
      AnswerBucket(engine.status, OK, engine.fresh, 1);
      Schedule(FIRST_ROUTE);
      return;
    end;

    o := w.level;
    b := w.bucket;
    engine.owner := o;
    engine.target := b;

    -- replace, or a route into room
    if exists j: EntryId do Exact(w.entries[j], v, p.length) end then
      AnswerBucket(engine.status, REPLACED, b, Occupied(w.entries));
      Schedule(BUCKET_WRITE);
      return;
    end;
    i := FirstEmpty(w.entries, p.key, o);
    if i < ENTRIES then
      AnswerBucket(engine.status, OK, b, Occupied(w.entries) + 1);
      Schedule(BUCKET_WRITE);
      return;
    end;

    -- split candidates from the walk's flags and B's node count
    chosen := false;
    for d: Depth do
      if !chosen & w.found[d] & (d > o | (d = o & table.count[b] > 1)) then
        under := 0;
        moved := 0;
        for j: EntryId do
          if Under(w.entries[j], p.key, d) then under := under + 1; end;
          if Under(w.entries[j], p.key, d) | Covers(w.entries[j], p.key, d) then
            moved := moved + 1;
          end;
        end;
        if moved <= ENTRIES - 1 & (p.length >= Boundary(d) | under > 0) then
          chosen := true;
          c := d;
        end;
      end;
    end;
    if !chosen then
      AnswerBucket(engine.status, FULL, b, ENTRIES);
      return;
    end;
    if table.freeCount = 0 then
      AnswerBucket(engine.status, NO_BUCKET, b, ENTRIES);
      return;
    end;
    Pop(engine.fresh);
    table.count[engine.fresh] := 1;
    if c = o then table.count[b] := table.count[b] - 1; end;
    engine.split := c;
    moved := 0;
    for j: EntryId do
      if Under(w.entries[j], p.key, c) | Covers(w.entries[j], p.key, c) then moved := moved + 1; end;
    end;
    AnswerBucket(engine.status, OK, engine.fresh, moved + 1);
    engine.status.split := true;
    Schedule2(SPLIT_NEW, SPLIT_OLD);
  end;
  end;
end;

procedure DecideDelete();
var v: Key;
    o: Depth;
    b: BucketId;
    found: boolean;
    rest: boolean;
    left: Occupancy;
    parent: Node;
    sibling: Slice;
begin
  alias p: engine.packet do
  alias w: engine.walk do
    v := Masked(p.key, p.length);
    if !w.owned then
      Answer(engine.status, NOT_FOUND, 0);
      return;
    end;
    o := w.level;
    b := w.bucket;
    engine.owner := o;
    engine.target := b;
    found := exists j: EntryId do Exact(w.entries[j], v, p.length) end;
    rest := exists j: EntryId do !Exact(w.entries[j], v, p.length) & Live(w.entries[j], p.key, o) end;
    if !found & (DELETE_RULE = 10 | rest) then
      AnswerBucket(engine.status, NOT_FOUND, b, Occupied(w.entries));
      return;
    end;

    -- entries to empty: the route, and stale copies of a bucket with one owner
    left := 0;
    for j: EntryId do
      engine.dead[j] := Exact(w.entries[j], v, p.length)
        | (w.entries[j].used & table.count[b] = 1 & !Live(w.entries[j], p.key, o));
      if w.entries[j].used & !engine.dead[j] then left := left + 1; end;
    end;

    -- O lets go of B, which keeps the entries of the other rows if it is shared
    if !rest & (DELETE_RULE = 11 | table.count[b] = 1) then
      engine.above := false;
      for d: Depth do
        if d < o & w.found[d] then
          if w.row[d].valid then
            engine.above := true;
            engine.aboveBucket := w.row[d].bucket;
          end;
        end;
      end;
      undefine engine.pending;
      engine.pendingCount := 0;
      if table.count[b] > 1 then
        AnswerBucket(engine.status, SHARED, b, left);

        -- W goes before X1, because it writes B from the walk's lanes and X1 reloads
        -- them with the bucket above.
        if found then Queue(BUCKET_WRITE); end;
      else
        AnswerBucket(engine.status, OK, b, 0);
      end;
      Lower(b);
      if engine.above then Queue(ABOVE_READ); end;
      Queue(ABOVE_WRITE);
      return;
    end;

    AnswerBucket(engine.status, OK, b, left);
    if left > MERGE_LIMIT | table.count[b] != 1 | o = 0 then
      Schedule(BUCKET_WRITE);
      return;
    end;

    -- merge try: the partner row is read by the next bubble
    parent := w.row[o - 1];
    sibling := Partner(parent, SliceOf(p.key, o), o);
    engine.runs := false;
    if sibling != SliceOf(p.key, o) then
      engine.partner := ChildRow(parent, sibling, o);
    end;
    Schedule2(MERGE_READ, MERGE_WRITE);
  end;
  end;
end;

-- Entry j of B after the delete's own writes
function Kept(j: EntryId): boolean;
begin
  return engine.walk.entries[j].used & !engine.dead[j];
end;

procedure DecideMerge();
var q: BucketId;
    fits: boolean;
    merged: Occupancy;
begin
  alias p: engine.packet do
  alias m: engine.probe do
  alias o: engine.owner do
    for j: EntryId do
      engine.taken[j] := m.owned & m.entries[j].used & !Kept(j);
    end;
    engine.runs := false;
    if !isundefined(engine.partner) & m.found[o] & m.owned then
      if m.row[o].valid then
        q := m.row[o].bucket;
        fits := true;
        for j: EntryId do
          if m.entries[j].used & !Matches(m.entries[j], p.key) & Kept(j) then fits := false; end;
        end;
        if q != engine.target & table.count[q] = 1 & Occupied(m.entries) <= MERGE_LIMIT & fits then
          engine.runs := true;
        end;
      end;
    end;
    if engine.runs then
      merged := 0;
      for j: EntryId do
        if Kept(j) | (engine.taken[j] & !Matches(m.entries[j], p.key)) then merged := merged + 1; end;
      end;
      table.count[engine.target] := 2;
      table.count[q] := 0;
      Push(q);
      engine.status.merge := true;
      engine.status.occupancy := merged;
    end;
  end;
  end;
  end;
end;

procedure DecideWalk();
begin
  alias p: engine.packet do
  alias w: engine.walk do
    undefine engine.status;
    switch p.op
      case INSERT:
        DecideInsert();
      case DELETE:
        DecideDelete();
      case NODE_WRITE:
        if p.newNode & w.row[p.level].valid then Lower(w.row[p.level].bucket); end;
        Answer(engine.status, OK, 0);
        Schedule(ROW_WRITE);
      case NODE_COPY:
        -- count the source's node first, so a copy onto itself never frees the bucket
        if w.row[p.level].valid then
          table.count[w.row[p.level].bucket] := table.count[w.row[p.level].bucket] + 1;
        end;
        Answer(engine.status, OK, 0);
        Schedule(ROW_COPY);
      else
        Answer(engine.status, BAD, 0);
    end;
    engine.status.tag := p.tag;
  end;
  end;
end;

-- Bubble commands

procedure ClearControl(s: Step);
begin
  undefine engine.ctl;
  alias c: engine.ctl do
    c.step := s;
    if engine.packet.op = INSERT | engine.packet.op = DELETE then
      c.key := engine.packet.key;
    else
      c.key := 0;
    end;
    for d: Depth do
      c.override[d] := false;
      c.write[d] := false;
    end;
    c.writeDefault := false;
    c.selectLevel := false;
    c.bucketOverride := false;
    c.bucketWrite := false;
    c.fresh := false;
    c.load := NO_LOAD;
  end;
end;

procedure NewEntry(var e: Entry);
begin
  MakeRoute(e, Masked(engine.packet.key, engine.packet.length), engine.packet.length, engine.packet.hop);
end;

procedure Build(s: Step);
var b: Bucket;
    i: EntryScan;
    o: Depth;
    c: Depth;
    v: Key;
begin
  ClearControl(s);
  alias p: engine.packet do
  alias w: engine.walk do
  alias x: engine.ctl do
    if !isundefined(engine.owner) then o := engine.owner; end;
    if p.op = INSERT | p.op = DELETE then v := Masked(p.key, p.length); end;
    switch s
      case WALK:
        switch p.op
          case INSERT, DELETE:
            x.load := LOAD_ALL;
          case NODE_WRITE, NODE_COPY:
            x.override[p.level] := true;
            x.address[p.level] := p.row;
          else
        end;

      case FIRST_ROUTE:
        x.write[0] := true;
        x.address[0] := 0;
        x.row[0] := w.row[0];
        x.row[0].valid := true;
        x.row[0].bucket := engine.fresh;
        x.bucketWrite := true;
        x.bucket := engine.fresh;
        x.fresh := true;
        for j: EntryId do x.lane[j] := EMPTY; end;
        x.lane[0] := NEW;
        NewEntry(x.entry);

      case BUCKET_WRITE:
        x.bucketWrite := true;
        x.bucket := engine.target;
        for j: EntryId do x.lane[j] := KEEP; end;
        if p.op = DELETE then
          for j: EntryId do
            if engine.dead[j] then x.lane[j] := EMPTY; end;
          end;
        elsif exists j: EntryId do Exact(w.entries[j], v, p.length) end then
          for j: EntryId do
            if Exact(w.entries[j], v, p.length) then x.lane[j] := NEW; end;
          end;
          NewEntry(x.entry);
        else
          x.lane[FirstEmpty(w.entries, p.key, o)] := NEW;
          NewEntry(x.entry);
        end;

      case SPLIT_NEW:
        c := engine.split;
        x.write[c] := true;
        x.address[c] := w.address[c];
        x.row[c] := w.row[c];
        x.row[c].valid := true;
        x.row[c].bucket := engine.fresh;
        x.bucketWrite := true;
        x.bucket := engine.fresh;
        x.fresh := true;
        for j: EntryId do
          if Under(w.entries[j], p.key, c) | Covers(w.entries[j], p.key, c) then
            x.lane[j] := KEEP;
            b[j] := w.entries[j];
          else
            x.lane[j] := EMPTY;
            MakeEmpty(b[j]);
          end;
        end;
        x.lane[FirstEmpty(b, p.key, c)] := NEW;
        NewEntry(x.entry);

      case SPLIT_OLD:
        c := engine.split;
        x.bucketWrite := true;
        x.bucket := engine.target;
        for j: EntryId do
          if Under(w.entries[j], p.key, c) then
            x.lane[j] := EMPTY;
            MakeEmpty(b[j]);
          else
            x.lane[j] := KEEP;
            b[j] := w.entries[j];
          end;
        end;
        if p.length < Boundary(c) then
          x.lane[FirstEmpty(b, p.key, o)] := NEW;
          NewEntry(x.entry);
        end;

      -- The bucket stage takes the partner's own pointer. The natural deepest select
      -- would read a level-three child's bucket when the partner has one on the key's
      -- slice.
      case MERGE_READ:
        if !isundefined(engine.partner) then
          x.override[o] := true;
          x.address[o] := engine.partner;
          x.selectLevel := true;
          x.level := o;
        end;
        x.load := LOAD_MERGE;
        for j: EntryId do x.allow[j] := !Kept(j); end;

      case MERGE_WRITE:
        x.bucketWrite := true;
        x.bucket := engine.target;
        for j: EntryId do
          x.lane[j] := KEEP;
          if engine.runs then
            if engine.dead[j] & !engine.taken[j] then x.lane[j] := EMPTY; end;
            if engine.taken[j] & Matches(engine.probe.entries[j], p.key) then x.lane[j] := EMPTY; end;
          else
            if engine.dead[j] | engine.taken[j] then x.lane[j] := EMPTY; end;
          end;
        end;
        if engine.runs then
          x.write[o] := true;
          x.address[o] := engine.partner;
          x.row[o] := engine.probe.row[o];
          x.row[o].bucket := engine.target;
        end;

      case ABOVE_READ:
        x.bucketOverride := true;
        x.bucket := engine.aboveBucket;
        x.load := LOAD_ALL;

      case ABOVE_WRITE:
        x.write[o] := true;
        x.address[o] := w.address[o];
        x.row[o] := w.row[o];
        x.row[o].valid := false;
        undefine x.row[o].bucket;
        if engine.above then
          x.bucketWrite := true;
          x.bucket := engine.aboveBucket;
          for j: EntryId do
            x.lane[j] := KEEP;
            if Matches(engine.probe.entries[j], p.key) then
              if engine.probe.entries[j].length < Boundary(o) then x.lane[j] := EMPTY; end;
            end;
          end;
        end;

      case ROW_WRITE:
        x.write[p.level] := true;
        x.address[p.level] := p.row;
        x.row[p.level] := w.row[p.level];
        for i: Slice do x.row[p.level].child[i] := p.level < 2 & p.child[i]; end;
        x.row[p.level].base := p.base;
        if p.newNode then
          x.row[p.level].valid := false;
          undefine x.row[p.level].bucket;
        end;
        if p.level = 0 then
          x.writeDefault := true;
          x.defaultValid := p.defaultValid;
          if p.defaultValid then x.defaultHop := p.defaultHop; end;
        end;

      case ROW_COPY:
        x.write[p.level] := true;
        x.address[p.level] := p.target;
        x.row[p.level] := w.row[p.level];
    end;
  end;
  end;
  end;
end;

procedure IssueNext();
var s: Step;
begin
  assert request = NO_REQUEST "bubble requested twice";
  s := engine.pending[0];
  for i := 1 to 2 do
    if i < engine.pendingCount then engine.pending[i-1] := engine.pending[i]; end;
  end;
  undefine engine.pending[engine.pendingCount - 1];
  engine.pendingCount := engine.pendingCount - 1;
  Build(s);
  request := REQUESTED;
end;

procedure StartPacket(i: Tag);
begin
  undefine engine;
  engine.busy := true;
  ScenarioPacket(scenario, i, engine.packet);
  engine.pendingCount := 0;
  Build(WALK);
end;

procedure EndPacket();
begin
  undefine engine;
  engine.busy := false;
  undefine lanes;
  if queueCount > 0 then
    StartPacket(queue[0]);
    for i := 1 to QUEUE_DEPTH - 1 do
      if i < queueCount then queue[i-1] := queue[i]; end;
    end;
    undefine queue[queueCount - 1];
    queueCount := queueCount - 1;
    request := REQUESTED;
  end;
end;

-- Pipeline stages

procedure EngineNode(d: Depth; var c: Capture);
var address: Row;
    present: boolean;
    old: Node;
begin
  alias x: engine.ctl do
    if d = 0 then
      undefine c;
      address := 0;
      present := true;
    elsif x.override[d] | x.write[d] then
      address := x.address[d];
      present := true;
    else
      present := c.found[d-1];
      if present then present := c.row[d-1].child[SliceOf(x.key, d)]; end;
      if present then address := ChildRow(c.row[d-1], SliceOf(x.key, d), d); end;
    end;
    c.found[d] := present;
    if present then
      c.address[d] := address;
      old := table.node[d][address];
      c.row[d] := old;
      if x.write[d] then
        table.node[d][address] := x.row[d];
        if x.row[d].valid then pointed[d][address] := taken[x.row[d].bucket]; end;
        if d = 0 & x.writeDefault then
          table.defaultValid := x.defaultValid;
          if x.defaultValid then table.defaultHop := x.defaultHop; else undefine table.defaultHop; end;
        end;

        -- The old target row comes back on the read port in the write cycle.
        if x.step = ROW_COPY & old.valid then Lower(old.bucket); end;
      end;
    end;
  end;
end;

procedure NodeStage(var s: Slot; d: Depth);
var n: Node;
begin
  switch s.kind
    case LOOKUP_SLOT:
      if s.found[d] then
        n := table.node[d][s.address[d]];
        if n.valid then
          s.pointerValid := true;
          s.pointer := n.bucket;
          s.generation := pointed[d][s.address[d]];
        end;
        if d = 0 then
          s.defaultValid := table.defaultValid;
          if table.defaultValid then s.defaultHop := table.defaultHop; end;
        end;
        if d < 2 then
          s.found[d+1] := n.child[SliceOf(s.key, d+1)];
          if s.found[d+1] then s.address[d+1] := ChildRow(n, SliceOf(s.key, d+1), d+1); end;
        end;
      end;
    case ENGINE_SLOT:
      if engine.ctl.step = WALK then
        EngineNode(d, engine.walk);
      else
        EngineNode(d, engine.probe);
      end;
    else
  end;
end;

function Best(var b: Bucket; k: Key; dv: boolean; dh: Hop): Result;
var r: Result;
begin
  undefine r;
  r.kind := MISS;
  for j: EntryId do
    if Matches(b[j], k) then
      if r.kind != ROUTE | b[j].length > r.length then
        r.kind := ROUTE;
        r.length := b[j].length;
        r.hop := b[j].hop;
      end;
    end;
  end;
  if r.kind = MISS & dv then
    r.kind := DEFAULT_HOP;
    r.length := 0;
    r.hop := dh;
  end;
  return r;
end;

procedure EngineBucket(var c: Capture);
var b: Bucket;
    chosen: boolean;
    at: BucketId;
    level: Depth;
begin
  alias x: engine.ctl do
    undefine engine.readRow;
    if x.bucketWrite then
      for j: EntryId do
        switch x.lane[j]
          case KEEP: b[j] := lanes[j];
          case EMPTY: MakeEmpty(b[j]);
          else b[j] := x.entry;
        end;
      end;
      table.bucket[x.bucket] := b;
      if x.fresh then written[x.bucket] := taken[x.bucket]; end;
      c.owned := false;
      return;
    end;
    chosen := false;
    if x.bucketOverride then
      chosen := true;
      at := x.bucket;
    else
      for d: Depth do
        if c.found[d] & (!x.selectLevel | d = x.level) then
          if c.row[d].valid then
            chosen := true;
            at := c.row[d].bucket;
            level := d;
          end;
        end;
      end;
    end;
    c.owned := chosen;
    if chosen then
      c.bucket := at;
      if !x.bucketOverride then c.level := level; end;
      c.entries := table.bucket[at];
      engine.readRow := table.bucket[at];
    end;
  end;
end;

procedure BucketStage(var s: Slot);
begin
  switch s.kind
    case LOOKUP_SLOT:
      if s.pointerValid then
        assert written[s.pointer] = s.generation "bucket row written for another owner than the pointer that the lookup read";
        s.result := Best(table.bucket[s.pointer], s.key, s.defaultValid, s.defaultHop);
      else
        undefine s.result;
        s.result.kind := MISS;
        if s.defaultValid then
          s.result.kind := DEFAULT_HOP;
          s.result.length := 0;
          s.result.hop := s.defaultHop;
        end;
      end;
    case ENGINE_SLOT:
      if engine.ctl.step = WALK then
        EngineBucket(engine.walk);
      else
        EngineBucket(engine.probe);
      end;
    else
  end;
end;

procedure CaptureStage();
begin
  switch engine.ctl.load
    case LOAD_ALL:
      if isundefined(engine.readRow[0].used) then
        undefine lanes;
      else
        lanes := engine.readRow;
      end;
    case LOAD_MERGE:
      if !isundefined(engine.readRow[0].used) then
        for j: EntryId do
          if engine.readRow[j].used & engine.ctl.allow[j] then lanes[j] := engine.readRow[j]; end;
        end;
      end;
    else
  end;
end;

procedure MatchStage(var s: Slot);
begin
  switch engine.ctl.step
    case WALK: DecideWalk();
    case MERGE_READ: DecideMerge();
    else
  end;
  if engine.pendingCount > 0 then
    IssueNext();
  elsif engine.ctl.step = WALK then
    s.last := true;
  end;
end;

-- Reference tables, with every packet applied at its transfer

procedure Refer(i: Tag);
var p: Packet;
    plan: Plan;
begin
  ScenarioPacket(scenario, i, p);
  Apply(reference, p, expectedStatus[i], plan);
  expectedNote[i] := plan.note;
  for k: Key do expected[i + 1][k] := Lookup(reference, k); end;
end;

-- Receiver at edge 12

procedure Deliver(var s: Slot);
var found: boolean;
begin
  switch s.kind
    case LOOKUP_SLOT:
      lookups := lookups - 1;
      found := false;
      for m: PacketCount do
        if !found & m >= answered & m >= floor[s.key] & m <= s.seen then
          if expected[m][s.key] = s.result then
            found := true;
            floor[s.key] := m;
          end;
        end;
      end;
      assert found "lookup result is in no table state of the updates in flight, or goes back";
    case ENGINE_SLOT:
      if s.last then
        assert s.status.tag = answered "status out of packet order";
        assert s.status = expectedStatus[s.status.tag] "status differs from the interface";
        answered := answered + 1;
      end;
    else
  end;
end;

-- One clock edge. Offer 0 sends nothing, 1 to 3 a lookup of a scenario key, 4 the next
-- configuration packet.
ruleset offer: 0..4 do
  rule "clock"
    offer = 0
    | (ready & offer <= 3 & lookups < LOOKUPS)
    | (ready & offer = 4 & sent < Packets(scenario))
  ==>
  var granted: boolean;
      requested: boolean;
      incoming: Slot;
  begin
    granted := request = GRANTED;
    requested := request = REQUESTED;

    -- stages, oldest first
    if pipe[RESPOND].kind != NO_SLOT then Deliver(pipe[RESPOND]); end;
    if pipe[10].kind = ENGINE_SLOT & pipe[10].last then
      pipe[10].status := engine.status;
      EndPacket();
    end;
    if pipe[8].kind = ENGINE_SLOT then MatchStage(pipe[8]); end;
    if pipe[7].kind = ENGINE_SLOT then CaptureStage(); end;
    BucketStage(pipe[6]);
    NodeStage(pipe[4], 2);
    NodeStage(pipe[2], 1);
    NodeStage(pipe[0], 0);

    for a := RESPOND to 1 by -1 do pipe[a] := pipe[a-1]; end;

    -- in stage
    undefine incoming;
    incoming.kind := NO_SLOT;
    if granted then
      incoming.kind := ENGINE_SLOT;
      incoming.last := engine.ctl.step != WALK & engine.pendingCount = 0;
    elsif ready & offer >= 1 & offer <= 3 then
      incoming.kind := LOOKUP_SLOT;
      incoming.key := ScenarioKey(scenario, offer - 1);
      incoming.seen := sent;
      incoming.found[0] := true;
      incoming.address[0] := 0;
      incoming.found[1] := false;
      incoming.found[2] := false;
      incoming.pointerValid := false;
      lookups := lookups + 1;
    elsif ready & offer = 4 then
      Refer(sent);
      if !engine.busy & queueCount = 0 & request = NO_REQUEST then
        StartPacket(sent);
        incoming.kind := ENGINE_SLOT;
        incoming.last := false;
      else
        queue[queueCount] := sent;
        queueCount := queueCount + 1;
      end;
      sent := sent + 1;
    end;
    pipe[0] := incoming;

    -- front end registers
    if requested then
      request := GRANTED;
    elsif granted then
      request := NO_REQUEST;
    end;
    ready := request != GRANTED & queueCount < QUEUE_DEPTH;
  end;
end;

ruleset s: Scenario do
  startstate "scenario"
  begin
    scenario := s;
    Reset(reference);
    Setup(s);
    table := reference;
    for b: BucketId do
      taken[b] := false;
      written[b] := false;
    end;
    for d: Depth do
      for r: Row do pointed[d][r] := false; end;
    end;
    undefine expected;
    undefine expectedStatus;
    undefine expectedNote;
    for k: Key do
      expected[0][k] := Lookup(reference, k);
      floor[k] := 0;
    end;
    for a: Age do
      undefine pipe[a];
      pipe[a].kind := NO_SLOT;
    end;
    ready := true;
    request := NO_REQUEST;
    undefine queue;
    queueCount := 0;
    sent := 0;
    answered := 0;
    lookups := 0;
    undefine engine;
    engine.busy := false;
    undefine lanes;
  end;
end;

-- Checks when every packet is answered

function Quiet(): boolean;
begin
  return answered = Packets(scenario) & !engine.busy
    & forall a: Age do pipe[a].kind != ENGINE_SLOT end;
end;

function SameTables(): boolean;
begin
  if table.node != reference.node | table.count != reference.count then return false; end;
  if table.freeCount != reference.freeCount then return false; end;
  for i: FreeSlot do
    if i < table.freeCount then
      if table.free[i] != reference.free[i] then return false; end;
    end;
  end;
  for b: BucketId do
    if table.count[b] > 0 then
      if table.bucket[b] != reference.bucket[b] then return false; end;
    end;
  end;
  if table.defaultValid != reference.defaultValid then return false; end;
  if table.defaultValid then return table.defaultHop = reference.defaultHop; end;
  return true;
end;

function Listed(b: BucketId): 0..BUCKETS;
var n: 0..BUCKETS;
begin
  n := 0;
  for i: FreeSlot do
    if i < table.freeCount then
      if table.free[i] = b then n := n + 1; end;
    end;
  end;
  return n;
end;

function Pointers(b: BucketId): NodeCount;
var n: NodeCount;
begin
  n := 0;
  for d: Depth do
    for r: Row do
      if r <= LastRow(d) then
        if table.node[d][r].valid then
          if table.node[d][r].bucket = b then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "free list holds no bucket twice"
  forall b: BucketId do Listed(b) <= 1 end;

invariant "no row points at a free bucket once every packet is answered"
  Quiet() -> forall b: BucketId do (Listed(b) = 1) = (Pointers(b) = 0) end;

invariant "node counts equal the rows that point at a bucket once every packet is answered"
  Quiet() -> forall b: BucketId do table.count[b] = Pointers(b) end;

invariant "tables equal the interface's once every packet is answered"
  Quiet() -> SameTables();

liveness "every packet gets its status"
  answered = Packets(scenario);

-- Reached cases

function SawUpdateEarly(): boolean;
begin
  alias s: pipe[RESPOND] do
    return s.kind = LOOKUP_SLOT & s.seen > answered
      & s.result = expected[s.seen][s.key] & s.result != expected[answered][s.key];
  end;
end;

function SawTablesBefore(): boolean;
begin
  alias s: pipe[RESPOND] do
    return s.kind = LOOKUP_SLOT & s.seen > answered
      & s.result = expected[answered][s.key] & s.result != expected[s.seen][s.key];
  end;
end;

cover "lookup saw an update before its status" SawUpdateEarly();
cover "lookup saw the tables before an update in flight" SawTablesBefore();
cover "lookup saw a shared bucket's release before its status" scenario = 7 & answered = 0 & SawUpdateEarly();
cover "lookup saw the tables before a shared bucket's release" scenario = 7 & answered = 0 & SawTablesBefore();
function Noted(n: Note): boolean;
begin
  return exists i: Tag do i < sent & expectedNote[i] = n end;
end;

cover "packet walked in its own cycle" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = WALK & queueCount = 0;
cover "packet waited in the queue" queueCount > 0;
cover "covering route split into both buckets" Noted(COVERING_SPLIT) & lookups > 0;
cover "shared bucket split by its own node" Noted(SHARED_SPLIT) & lookups > 0;
cover "merge dropped a covering copy" Noted(MERGE_DROPS_COPY) & lookups > 0;
cover "bucket above lost a covering route" Noted(ABOVE_LOSES_ROUTE) & lookups > 0;
cover "copy released a bucket" Noted(COPY_RELEASES) & lookups > 0;
cover "split" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = SPLIT_NEW;
cover "merge ran" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = MERGE_WRITE & engine.runs;
cover "merge refused" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = MERGE_WRITE & !engine.runs;
cover "bucket above rewritten" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = ABOVE_WRITE & engine.above;
cover "shared bucket written without the route" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = BUCKET_WRITE & engine.status.code = SHARED & lookups > 0;
cover "bucket freed with none above" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = ABOVE_WRITE & !engine.above;
cover "first route" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = FIRST_ROUTE;
cover "copy" pipe[0].kind = ENGINE_SLOT & engine.ctl.step = ROW_COPY;
cover "status NO_BUCKET" pipe[RESPOND].kind = ENGINE_SLOT & pipe[RESPOND].last & pipe[RESPOND].status.code = NO_BUCKET;
cover "status NOT_FOUND" pipe[RESPOND].kind = ENGINE_SLOT & pipe[RESPOND].last & pipe[RESPOND].status.code = NOT_FOUND;
cover "status BAD" pipe[RESPOND].kind = ENGINE_SLOT & pipe[RESPOND].last & pipe[RESPOND].status.code = BAD;
cover "status SHARED" pipe[RESPOND].kind = ENGINE_SLOT & pipe[RESPOND].last & pipe[RESPOND].status.code = SHARED;
cover "status REPLACED" pipe[RESPOND].kind = ENGINE_SLOT & pipe[RESPOND].last & pipe[RESPOND].status.code = REPLACED;
