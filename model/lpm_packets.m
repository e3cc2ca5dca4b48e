-- Suevite-LPM update packets

const
  KEY_BITS: 3;
  ENTRIES: 2;
  BUCKETS: 3;
  LEVEL2_ROWS: 4;
  LEVEL3_ROWS: 3;
  MERGE_LIMIT: 1;
  HOPS: 2;
  ROUTES: 8;
  INSTALLED: 4;
  QUEUE_DEPTH: 2;
  SCRIPT: 8;
  -- DELETE rule of release 1.0 (10) or 1.1 (11)
  DELETE_RULE: 11;

type
  Key: 0..7;
  Length: 0..KEY_BITS;
  Depth: 0..2;
  Slice: 0..3;
  Row: 0..3;
  Hop: 1..HOPS;
  BucketId: scalarset(BUCKETS);
  FreeSlot: 0..BUCKETS-1;
  EntryId: 0..ENTRIES-1;
  EntryScan: 0..ENTRIES;
  Occupancy: 0..ENTRIES;
  NodeCount: 0..7;
  RouteId: 0..ROUTES-1;
  Tag: 0..SCRIPT-1;
  ScriptLength: 0..SCRIPT;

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
               COPY_RELEASES, SELF_COPY, STALE_COPY_DROPPED };

  Plan: record
    steps: 0..6;
    step: array [0..5] of Step;
    note: Note;
    released: boolean;
    written: boolean;
    emptyReleased: boolean;
    sharedAbove: boolean;
    keptForOthers: boolean;
    rewritten: 0..2;
    releasedAbove: 0..2;
  end;

  ResultKind: enum { MISS, DEFAULT_HOP, ROUTE };

  Result: record
    kind: ResultKind;
    length: Length;
    hop: Hop;
  end;

  EngineState: enum { IDLE, WALKING, WRITING, RESPONDING };

  Operation: enum { NO_OPERATION, ADD_ROUTE, REMOVE_ROUTE, UNDO_ROUTE, RELEASE_BUCKETS,
                    CHANGE_TRIE, SHARE_ROW, SEND_BAD };

var
  tables: Tables;

  queue: array [0..QUEUE_DEPTH-1] of Packet;
  queueCount: 0..QUEUE_DEPTH;

  engine: record
    state: EngineState;
    packet: Packet;
    queued: boolean;
    slots: 0..7;
    plan: Plan;
    next: 0..6;
    status: Status;
  end;

  bubble: record
    busy: boolean;
    step: Step;
  end;

  control: record
    operation: Operation;
    route: RouteId;
    hop: Hop;
    script: array [Tag] of Packet;
    length: ScriptLength;
    sent: ScriptLength;
    answered: ScriptLength;
    failed: boolean;
    progress: boolean;
  end;

  routePresent: array [RouteId] of boolean;
  routeHop: array [RouteId] of Hop;
  defaultValid: boolean;
  defaultHop: Hop;

-- Geometry

function LastRow(d: Depth): Row;
begin
  if d = 0 then return 0; end;
  if d = 1 then return LEVEL2_ROWS - 1; end;
  return LEVEL3_ROWS - 1;
end;

function Spare(d: Depth): Row;
begin
  return LastRow(d);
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

-- Route universe, as value/length: 0/0, 0/1, 0/2, 0/3, 1/3, 2/2, 2/3 and 4/2
function RouteLength(r: RouteId): Length;
begin
  switch r
    case 0: return 0;
    case 1: return 1;
    case 2, 5, 7: return 2;
    else return 3;
  end;
end;

function RouteValue(r: RouteId): Key;
begin
  switch r
    case 4: return 1;
    case 5, 6: return 2;
    case 7: return 4;
    else return 0;
  end;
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

-- An entry that neither lies under nor covers the owner is no route of the owner's keys.
-- With one owner it is a stale copy that a split of a shared bucket left behind, and a
-- later merge would show it to the sibling's keys, so a DELETE empties it with the route.
-- With several owners it may be another row's route and stays.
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
    n: Depth;
    cleared: Depth;
    finished: boolean;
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

  -- O releases B when nothing else is left in it
  if every & (DELETE_RULE = 11 | t.count[b] = 1) then
    plan.released := true;
    plan.emptyReleased := !found;
    shared := t.count[b] > 1;
    kept := 0;
    if shared & found then
      for j: EntryId do
        if Exact(t.bucket[b][j], v, p.length) then MakeEmpty(t.bucket[b][j]); end;
      end;
      AddStep(plan, BUCKET_WRITE);
      plan.written := true;
    end;
    if !shared & exists j: EntryId do t.bucket[b][j].used & !Live(t.bucket[b][j], p.key, o) end then
      plan.note := STALE_COPY_DROPPED;
    end;
    if shared then
      kept := Occupied(t.bucket[b]);
      if kept > 0 then plan.keptForOthers := true; end;
    end;
    t.node[o][path.row[o]].valid := false;
    undefine t.node[o][path.row[o]].bucket;
    Drop(t, b);

    -- The bucket above loses the routes covering the cleared node. A bucket that this
    -- empties is released in turn, and the next one up is rewritten.
    cleared := o;
    finished := false;
    for level: Depth do
      if !finished then
        above := false;
        for d: Depth do
          if d < cleared & path.found[d] then
            if t.node[d][path.row[d]].valid then
              above := true;
              n := d;
              a := t.node[d][path.row[d]].bucket;
            end;
          end;
        end;
        if above then
          for j: EntryId do
            if Matches(t.bucket[a][j], p.key) then
              if t.bucket[a][j].length < Boundary(cleared) then
                MakeEmpty(t.bucket[a][j]);
                plan.note := ABOVE_LOSES_ROUTE;
              end;
            end;
          end;
          AddStep(plan, ABOVE_READ);
          AddStep(plan, ABOVE_WRITE);
          plan.rewritten := plan.rewritten + 1;
          if Occupied(t.bucket[a]) = 0 & (DELETE_RULE = 11 | t.count[a] = 1) then
            if t.count[a] > 1 then plan.sharedAbove := true; end;
            t.node[n][path.row[n]].valid := false;
            undefine t.node[n][path.row[n]].bucket;
            Drop(t, a);
            plan.releasedAbove := plan.releasedAbove + 1;
            cleared := n;
          else
            finished := true;
          end;
        else
          AddStep(plan, ABOVE_WRITE);
          finished := true;
        end;
      end;
    end;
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
  if sibling = SliceOf(p.key, o) then return; end;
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
  plan.released := false;
  plan.written := false;
  plan.emptyReleased := false;
  plan.sharedAbove := false;
  plan.keptForOthers := false;
  plan.rewritten := 0;
  plan.releasedAbove := 0;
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

-- Installed routes

function RouteMatches(x: RouteId; k: Key): boolean;
begin
  return (k >> (KEY_BITS - RouteLength(x))) = (RouteValue(x) >> (KEY_BITS - RouteLength(x)));
end;

function Expected(k: Key): Result;
var r: Result;
begin
  undefine r;
  r.kind := MISS;
  for x: RouteId do
    if routePresent[x] & RouteMatches(x, k) then
      if r.kind != ROUTE | RouteLength(x) > r.length then
        r.kind := ROUTE;
        r.length := RouteLength(x);
        r.hop := routeHop[x];
      end;
    end;
  end;
  if r.kind = MISS & defaultValid then
    r.kind := DEFAULT_HOP;
    r.length := 0;
    r.hop := defaultHop;
  end;
  return r;
end;

function Installed(): 0..ROUTES;
var n: 0..ROUTES;
begin
  n := 0;
  for x: RouteId do
    if routePresent[x] then n := n + 1; end;
  end;
  return n;
end;

-- Slot table of the interface, by outcome

function InterfaceSlots(p: Packet; s: Status; plan: Plan): 0..6;
begin
  switch s.code
    case OK, REPLACED, SHARED:
      if p.op = INSERT & s.split then return 2; end;
      if p.op = DELETE & plan.released then
        return 1 + plan.rewritten + plan.releasedAbove + (s.code = SHARED & !plan.emptyReleased ? 1 : 0);
      end;
      if p.op = DELETE & plan.step[0] = MERGE_READ then return 2; end;
      return 1;
    else
      return 0;
  end;
end;

-- Control plane

function Reachable(d: Depth; r: Row): boolean;
var n: Node;
begin
  if d = 0 then return r = 0; end;
  for pr: Row do
    if pr <= LastRow(d - 1) then
      if d = 1 | Reachable(1, pr) then
        n := tables.node[d-1][pr];
        for s: Slice do
          if n.child[s] then
            if ChildRow(n, s, d) = r then return true; end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function Reads(k: Key; var b: BucketId): boolean;
var path: Path;
begin
  Walk(tables, k, path);
  if path.owned then b := tables.node[path.owner][path.row[path.owner]].bucket; end;
  return path.owned;
end;

procedure StartScript(o: Operation);
begin
  control.operation := o;
  undefine control.script;
  control.length := 0;
  control.sent := 0;
  control.answered := 0;
  control.failed := false;
  control.progress := false;
end;

procedure NewPacket(var p: Packet; op: Opcode);
begin
  undefine p;
  p.op := op;
  p.tag := control.length;
end;

procedure Send(p: Packet);
begin
  control.script[control.length] := p;
  control.length := control.length + 1;
end;

-- Send one packet for every bucket that the route covers, steered by the first key
-- that reads it. The statuses' bucket fields tell the control plane which bucket each
-- key reads, and the model lets it look that up in the tables.
procedure RouteScript(o: Operation; op: Opcode);
var p: Packet;
    b: BucketId;
    seen: array [BucketId] of boolean;
    unowned: boolean;
begin
  StartScript(o);
  for x: BucketId do seen[x] := false; end;
  unowned := false;
  for k: Key do
    if RouteMatches(control.route, k) then
      if Reads(k, b) ? !seen[b] : !unowned then
        if Reads(k, b) then seen[b] := true; else unowned := true; end;
        NewPacket(p, op);
        p.key := k;
        p.length := RouteLength(control.route);
        if op = INSERT then p.hop := control.hop; end;
        Send(p);
      end;
    end;
  end;
end;

-- A row lets go of its bucket once the bucket holds nothing for the row's keys. A SHARED
-- status names such a bucket, and a release that empties a shared bucket above leaves
-- one that only the tables show.
function NothingFor(k: Key; d: Depth; r: Row): boolean;
begin
  alias b: tables.bucket[tables.node[d][r].bucket] do
    return forall j: EntryId do !Live(b[j], k, d) end;
  end;
end;

function Unused(k: Key): boolean;
var path: Path;
begin
  Walk(tables, k, path);
  if !path.owned then return false; end;
  return NothingFor(k, path.owner, path.row[path.owner]);
end;

function ReadsEmpty(k: Key): boolean;
var b: BucketId;
begin
  if !Reads(k, b) then return false; end;
  return Occupied(tables.bucket[b]) = 0;
end;

function Releasable(): boolean;
begin
  return exists k: Key do Unused(k) end;
end;

function RouteInstalled(v: Key; l: Length): boolean;
begin
  return exists x: RouteId do routePresent[x] & RouteValue(x) = v & RouteLength(x) = l end;
end;

-- Name the key's own /3 route, which is not installed: the bucket would hold it for the
-- row's keys otherwise.
procedure SendRelease(k: Key);
var p: Packet;
begin
  assert !RouteInstalled(k, KEY_BITS) "release names an installed route";
  NewPacket(p, DELETE);
  p.key := k;
  p.length := KEY_BITS;
  Send(p);
end;

-- Release the bucket from each row that holds nothing for its keys, one DELETE per row.
procedure ReleaseScript();
var path: Path;
    done: array [Depth] of array [Row] of boolean;
begin
  StartScript(RELEASE_BUCKETS);
  for d: Depth do
    for r: Row do done[d][r] := false; end;
  end;
  for k: Key do
    if Unused(k) then
      Walk(tables, k, path);
      alias o: path.owner do
      alias r: path.row[path.owner] do
        if !done[o][r] then
          done[o][r] := true;
          SendRelease(k);
        end;
      end;
      end;
    end;
  end;
end;

procedure RowWrite(d: Depth; r: Row; fresh: boolean; n: Node);
var p: Packet;
begin
  NewPacket(p, NODE_WRITE);
  p.level := d;
  p.row := r;
  p.newNode := fresh;
  p.child := n.child;
  p.base := n.base;
  if d = 0 then
    p.defaultValid := defaultValid;
    if defaultValid then p.defaultHop := defaultHop; end;
  end;
  Send(p);
end;

procedure Finish();
begin
  switch control.operation
    case ADD_ROUTE:
      if control.failed then
        assert !routePresent[control.route] "replace of an installed route failed";
        RouteScript(UNDO_ROUTE, DELETE);
        return;
      end;
      routePresent[control.route] := true;
      routeHop[control.route] := control.hop;
    case REMOVE_ROUTE, UNDO_ROUTE, RELEASE_BUCKETS:
      if control.operation = REMOVE_ROUTE then
        routePresent[control.route] := false;
        undefine routeHop[control.route];
      end;
      if (control.operation != RELEASE_BUCKETS | control.progress) & Releasable() then
        ReleaseScript();
        return;
      end;
    else
  end;
  StartScript(NO_OPERATION);
  undefine control.route;
  undefine control.hop;
end;

procedure Receive(s: Status);
var p: Packet;
begin
  if control.answered >= control.sent then error "status with no packet outstanding"; end;
  if s.tag != control.answered then error "status out of packet order"; end;
  p := control.script[control.answered];
  switch p.op
    case INSERT:
      if s.code = FULL | s.code = NO_BUCKET then
        control.failed := true;
      elsif s.code != OK & s.code != REPLACED then
        error "unexpected INSERT status";
      end;
    case DELETE:
      if s.code = SHARED then
        if tables.count[s.bucket] = 0 then error "SHARED names a free bucket"; end;
        if Occupied(tables.bucket[s.bucket]) != s.occupancy then error "SHARED occupancy differs from the bucket"; end;
      elsif s.code != OK & s.code != NOT_FOUND then
        error "unexpected DELETE status";
      end;
      if engine.plan.released & ReadsEmpty(p.key) then
        error "a release leaves its key reading an emptied bucket";
      end;
      if control.operation = RELEASE_BUCKETS & s.code != NOT_FOUND then control.progress := true; end;
      if control.operation = SHARE_ROW & s.code = NOT_FOUND then error "copy target not released"; end;
    case NODE_WRITE, NODE_COPY:
      if s.code != OK then error "unexpected node status"; end;
    else
      if s.code != BAD then error "bad packet not answered BAD"; end;
  end;
  control.answered := control.answered + 1;
  if control.answered = control.length then Finish(); end;
end;

-- Engine

procedure Issue(s: Step);
begin
  assert !bubble.busy "second bubble in flight";
  bubble.busy := true;
  bubble.step := s;
  engine.slots := engine.slots + 1;
end;

procedure Start(p: Packet; queued: boolean);
begin
  engine.state := WALKING;
  engine.packet := p;
  engine.queued := queued;
  engine.slots := 0;
  if queued then
    Issue(WALK);
  else
    bubble.busy := true;
    bubble.step := WALK;
  end;
end;

procedure Respond();
begin
  engine.state := RESPONDING;
end;

-- Answer the packet and take the next one from the queue in the same cycle.
procedure Answered();
begin
  assert engine.slots = InterfaceSlots(engine.packet, engine.status, engine.plan) + (engine.queued ? 1 : 0)
    "slot count differs from the interface table";
  Receive(engine.status);
  undefine engine;
  engine.state := IDLE;
  engine.slots := 0;
  if queueCount > 0 then
    Start(queue[0], true);
    for i := 1 to QUEUE_DEPTH - 1 do queue[i-1] := queue[i]; end;
    undefine queue[QUEUE_DEPTH - 1];
    queueCount := queueCount - 1;
  end;
end;

-- Build the trie bottom up: level-two nodes A, B and C below slices 0, 1 and 2 of the
-- root, and level-three nodes below both slices of A. Spare rows stay clear.
procedure BuildTrie();
var n: Node;
begin
  StartScript(CHANGE_TRIE);
  ClearNode(n);
  RowWrite(2, 0, true, n);
  RowWrite(2, 1, true, n);
  n.child[0] := true;
  n.child[1] := true;
  RowWrite(1, 0, true, n);
  ClearNode(n);
  RowWrite(1, 1, true, n);
  RowWrite(1, 2, true, n);
  n.child[0] := true;
  n.child[1] := true;
  n.child[2] := true;
  RowWrite(0, 0, false, n);
end;

startstate "reset"
begin
  Reset(tables);
  undefine queue;
  queueCount := 0;
  undefine engine;
  engine.state := IDLE;
  engine.slots := 0;
  undefine bubble;
  bubble.busy := false;
  for r: RouteId do routePresent[r] := false; end;
  undefine routeHop;
  defaultValid := false;
  undefine defaultHop;
  undefine control;
  BuildTrie();
end;

-- Control plane operations

ruleset r: RouteId; h: Hop do
  rule "add route"
    control.operation = NO_OPERATION & (routePresent[r] | Installed() < INSTALLED) & (h = 1 | r = 0)
  ==>
  begin
    control.route := r;
    control.hop := h;
    RouteScript(ADD_ROUTE, INSERT);
  end;
end;

ruleset r: RouteId do
  rule "remove route"
    control.operation = NO_OPERATION & routePresent[r]
  ==>
  begin
    control.route := r;
    RouteScript(REMOVE_ROUTE, DELETE);
  end;
end;

-- Rewrite a row from a copy kept in the spare row: the copy back lands on a row that
-- points at the same bucket, so the count rises before it falls.
ruleset d: 1..2; r: Row do
  rule "refresh node from a copy"
    control.operation = NO_OPERATION & r <= LastRow(d) & Reachable(d, r) & Spare(d) != r
  ==>
  var p: Packet;
      fresh: Node;
  begin
    StartScript(CHANGE_TRIE);
    NewPacket(p, NODE_COPY);
    p.level := d;
    p.row := r;
    p.target := Spare(d);
    Send(p);
    NewPacket(p, NODE_COPY);
    p.level := d;
    p.row := Spare(d);
    p.target := r;
    Send(p);
    ClearNode(fresh);
    RowWrite(d, Spare(d), true, fresh);
  end;
end;

ruleset d: 1..2; r: Row do
  rule "copy node onto itself"
    control.operation = NO_OPERATION & r <= LastRow(d) & Reachable(d, r)
  ==>
  var p: Packet;
  begin
    StartScript(CHANGE_TRIE);
    NewPacket(p, NODE_COPY);
    p.level := d;
    p.row := r;
    p.target := r;
    Send(p);
  end;
end;

-- Share a bucket by the interface's copy rules. A target that still points at a bucket
-- holding nothing for its keys is released first by a DELETE through it. The release 1.0
-- rule keeps such a bucket, so with it a copy goes only to a row without a bucket.
function OnPath(k: Key; d: Depth; r: Row): boolean;
var path: Path;
begin
  Walk(tables, k, path);
  return path.found[d] & path.row[d] = r;
end;

function Childless(d: Depth; r: Row): boolean;
begin
  return forall s: Slice do !tables.node[d][r].child[s] end;
end;

function HoldsRoute(var b: Bucket; x: RouteId): boolean;
begin
  return exists j: EntryId do Exact(b[j], RouteValue(x), RouteLength(x)) & b[j].hop = routeHop[x] end;
end;

function InstalledEntry(e: Entry): boolean;
begin
  return exists x: RouteId do
    routePresent[x] & Exact(e, RouteValue(x), RouteLength(x)) & e.hop = routeHop[x]
  end;
end;

function CopyAllowed(d: Depth; source: Row; target: Row): boolean;
begin
  alias b: tables.bucket[tables.node[d][source].bucket] do
    for k: Key do
      if OnPath(k, d, target) then
        if tables.node[d][target].valid then
          if DELETE_RULE = 10 | !NothingFor(k, d, target) then return false; end;
        end;
        for x: RouteId do
          if routePresent[x] & RouteMatches(x, k) then
            if RouteLength(x) >= Boundary(d) then return false; end;
            if !HoldsRoute(b, x) then return false; end;
          end;
        end;
        for j: EntryId do
          if Matches(b[j], k) & !InstalledEntry(b[j]) then return false; end;
        end;
      end;
    end;
  end;
  return true;
end;

ruleset d: 1..2; source: Row; target: Row do
  rule "share a bucket by a copy"
    control.operation = NO_OPERATION & source <= LastRow(d) & target <= LastRow(d)
    & source != target & Reachable(d, source) & Reachable(d, target)
    & tables.node[d][source].valid & Childless(d, source) & Childless(d, target)
    & CopyAllowed(d, source, target)
  ==>
  var p: Packet;
      released: boolean;
  begin
    StartScript(SHARE_ROW);

    -- release the target's own bucket
    if tables.node[d][target].valid then
      released := false;
      for k: Key do
        if !released & OnPath(k, d, target) then
          SendRelease(k);
          released := true;
        end;
      end;
    end;

    NewPacket(p, NODE_COPY);
    p.level := d;
    p.row := source;
    p.target := target;
    Send(p);
  end;
end;

rule "send a bad packet"
  control.operation = NO_OPERATION
==>
var p: Packet;
begin
  StartScript(SEND_BAD);
  NewPacket(p, BAD_OPCODE);
  Send(p);
end;

-- Request channel: an idle engine walks the packet in its own transfer cycle.
rule "transfer"
  control.sent < control.length & queueCount < QUEUE_DEPTH
==>
begin
  if engine.state = IDLE & queueCount = 0 then
    Start(control.script[control.sent], false);
  else
    queue[queueCount] := control.script[control.sent];
    queueCount := queueCount + 1;
  end;
  control.sent := control.sent + 1;
end;

-- The pipeline hands each bubble back to the engine after its match stage.
rule "capture"
  bubble.busy
==>
var s: Step;
begin
  s := bubble.step;
  bubble.busy := false;
  undefine bubble.step;
  switch engine.state
    case WALKING:
      if s != WALK then error "write bubble returned to a walking engine"; end;
      Apply(tables, engine.packet, engine.status, engine.plan);
      if engine.plan.steps = 0 then
        Respond();
      else
        engine.state := WRITING;
        engine.next := 1;
        Issue(engine.plan.step[0]);
      end;
    case WRITING:
      if s != engine.plan.step[engine.next - 1] then error "bubble returned out of order"; end;
      if engine.next = engine.plan.steps then
        Respond();
      else
        engine.next := engine.next + 1;
        Issue(engine.plan.step[engine.next - 1]);
      end;
    else
      error "bubble returned to an idle engine";
  end;
end;

rule "respond"
  engine.state = RESPONDING
==>
begin
  Answered();
end;

-- Ownership

function Listed(b: BucketId): 0..BUCKETS;
var n: 0..BUCKETS;
begin
  n := 0;
  for i: FreeSlot do
    if i < tables.freeCount then
      if tables.free[i] = b then n := n + 1; end;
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
        if tables.node[d][r].valid then
          if tables.node[d][r].bucket = b then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "free list holds no bucket twice"
  forall b: BucketId do Listed(b) <= 1 end;

invariant "a bucket is free exactly when no row points at it"
  forall b: BucketId do (Listed(b) = 1) = (Pointers(b) = 0) end;

invariant "node count equals the rows that point at a bucket"
  forall b: BucketId do tables.count[b] = Pointers(b) end;

-- Routes, whenever the control plane is between operations

function Agrees(k: Key): boolean;
var found: Result;
    wanted: Result;
begin
  found := Lookup(tables, k);
  wanted := Expected(k);
  return found = wanted;
end;

function Replicated(k: Key): boolean;
var path: Path;
    copies: Occupancy;
    known: boolean;
begin
  Walk(tables, k, path);
  if !path.owned then
    return forall x: RouteId do !routePresent[x] | !RouteMatches(x, k) end;
  end;
  alias b: tables.bucket[tables.node[path.owner][path.row[path.owner]].bucket] do
    for x: RouteId do
      if routePresent[x] & RouteMatches(x, k) then
        copies := 0;
        for j: EntryId do
          if Exact(b[j], RouteValue(x), RouteLength(x)) then
            if b[j].hop != routeHop[x] then return false; end;
            copies := copies + 1;
          end;
        end;
        if copies != 1 then return false; end;
      end;
    end;
    for j: EntryId do
      if Matches(b[j], k) then
        known := false;
        for x: RouteId do
          if routePresent[x] & Exact(b[j], RouteValue(x), RouteLength(x)) then known := true; end;
        end;
        if !known then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "every key finds its longest route"
  control.operation = NO_OPERATION ->
  forall k: Key do Agrees(k) end;

invariant "every key's bucket holds each route that matches the key, once"
  control.operation = NO_OPERATION ->
  forall k: Key do Replicated(k) end;

function ReadsLoneEmpty(k: Key): boolean;
var b: BucketId;
begin
  if !Reads(k, b) then return false; end;
  return tables.count[b] = 1 & Occupied(tables.bucket[b]) = 0;
end;

-- A bucket above rows whose keys all read deeper buckets can be left empty until one of
-- those rows lets go, so the check covers the buckets that keys read.
invariant "no bucket with one node that a key reads is left empty"
  control.operation = NO_OPERATION ->
  forall k: Key do !ReadsLoneEmpty(k) end;

invariant "every bucket is free once every route is removed"
  control.operation = NO_OPERATION & Installed() = 0 -> tables.freeCount = BUCKETS;

liveness "every packet gets its status"
  control.operation = NO_OPERATION;

-- Reached cases

cover "packet walked in its own cycle" engine.state = WALKING & !engine.queued;
cover "queued packet walked in a bubble" engine.state = WALKING & engine.queued;
cover "first route" engine.state = WRITING & engine.plan.step[0] = FIRST_ROUTE;
cover "split" engine.state = WRITING & engine.plan.step[0] = SPLIT_NEW;
cover "covering route split into both buckets" engine.state = WRITING & engine.plan.note = COVERING_SPLIT;
cover "shared bucket split by its own node" engine.state = WRITING & engine.plan.note = SHARED_SPLIT;
cover "merge tried" engine.state = WRITING & engine.plan.step[0] = MERGE_READ;
cover "merge ran" engine.state = WRITING & engine.status.merge;
cover "merge dropped a covering copy" engine.state = WRITING & engine.plan.note = MERGE_DROPS_COPY;
cover "bucket freed, none above" engine.state = WRITING & engine.plan.step[0] = ABOVE_WRITE;
cover "bucket freed, bucket above rewritten" engine.state = WRITING & engine.plan.step[0] = ABOVE_READ;
cover "bucket above lost a covering route" engine.state = WRITING & engine.plan.note = ABOVE_LOSES_ROUTE;
cover "bucket above released as well" engine.state = WRITING & engine.plan.releasedAbove >= 1;
cover "bucket above released while shared" engine.state = WRITING & engine.plan.sharedAbove;
cover "shared bucket written without the route" engine.state = WRITING & engine.plan.written;
cover "shared bucket kept entries for other rows" engine.state = WRITING & engine.plan.keptForOthers;
cover "copy target released first" engine.state = WRITING & control.operation = SHARE_ROW & engine.plan.released;
cover "empty bucket released" engine.state = WRITING & engine.plan.emptyReleased;
cover "bucket shared by a copy" engine.state = WRITING & control.operation = SHARE_ROW & engine.plan.step[0] = ROW_COPY;
cover "release of emptied buckets" control.operation = RELEASE_BUCKETS;
cover "stale copy dropped by a delete" engine.state = WRITING & engine.plan.note = STALE_COPY_DROPPED;
cover "copy released a bucket" engine.state = WRITING & engine.plan.note = COPY_RELEASES;
cover "row copied onto itself" engine.state = WRITING & engine.plan.note = SELF_COPY;
cover "FULL" engine.state = RESPONDING & engine.status.code = FULL;
cover "NO_BUCKET" engine.state = RESPONDING & engine.status.code = NO_BUCKET;
cover "REPLACED" engine.state = RESPONDING & engine.status.code = REPLACED;
cover "NOT_FOUND" engine.state = RESPONDING & engine.status.code = NOT_FOUND;
cover "BAD" engine.state = RESPONDING & engine.status.code = BAD;
cover "SHARED" engine.state = RESPONDING & engine.status.code = SHARED;
