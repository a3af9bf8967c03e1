-- Ilex-DIR bank pipeline, cycle by cycle, with two host groups, the snoop engine and the CXL.mem device

const
  GROUP_COUNT: 2;
  LINE_COUNT: 1;                      -- every line maps to the one set
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  HQ_DEPTH: 2;                        -- host-read queue
  BQ_DEPTH: 2;                        -- BISnp queue
  REPLAY_DEPTH: 4;
  REQ_DEPTH: 4;
  NDR_DEPTH: 4;
  DRS_DEPTH: 2;
  BIRSP_DEPTH: 2;
  INBOX_DEPTH: 2;
  AGE_LIMIT: 6;                       -- slots a matched queue head may lose arbitration
  CHECK_AGE: true;

  -- RULE SWITCHES, true as corrected
  RETIREMENT_BYPASS: true;            -- retirements from the match edge to the allocation edge
  REPLAY_MATCH: true;                 -- replays pass through the match ports
  NEWEST_ALLOCATION_COMPARE: true;    -- one-entry compare for the entry allocated on the match edge
  NEWEST_COMPARE_COVERS_REPLAY: true; -- and for a replayed read that sends its MemRd on that edge

  DEVICE_GRANTS_E_ON_SHARED: true;
  DEVICE_BISNP_DATA: true;
  DEVICE_BISNP_CUR: true;

type
  group_t: scalarset(GROUP_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  age_t: 0..AGE_LIMIT;

  cache_t: enum { CACHE_I, CACHE_S, CACHE_E };
  read_op_t: enum { HREQ_RDSHARED, HREQ_RDOWN };
  dir_state_t: enum { DIR_S, DIR_A, DIR_T };
  bisnp_op_t: enum { BISNP_CUR, BISNP_DATA, BISNP_INV };
  snp_op_t: enum { SNP_CUR, SNP_DATA, SNP_INV };
  birsp_op_t: enum { BIRSP_I, BIRSP_S, BIRSP_E };
  ndr_op_t: enum { NDR_CMP_S, NDR_CMP_E, NDR_BICONFACK };
  m2s_op_t: enum { M2S_MEMRD, M2S_BICONFLICT };
  record_t: enum { RECORD_I, RECORD_S, RECORD_E };
  job_kind_t: enum { JOB_BISNP, JOB_EVICT, JOB_RECALL };
  job_phase_t: enum { JOB_IDLE, JOB_ISSUE, JOB_COLLECT, JOB_DONE };
  entry_phase_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_MEMRD };
  wait_t: enum { WAIT_LINE, WAIT_SET, WAIT_WAY, WAIT_REPLAY };
  park_t: enum { PARK_NONE, PARK_CONFLICT, PARK_HANDSHAKE };
  bisnp_phase_t: enum { BISNP_IDLE, BISNP_QUEUED, BISNP_PARKED, BISNP_WAIT_TABLE, BISNP_REPLAY, BISNP_JOB };
  op_kind_t: enum { OP_NONE, OP_READ, OP_REPLAY_READ, OP_BISNP, OP_COMPLETION };

  entry_set_t: array [entry_t] of boolean;

  -- ENVIRONMENT
  group_rec: record
    cache: array [line_t] of cache_t;
    reading: boolean;
    read_line: line_t;
  end;

  host_msg: record
    snoop: boolean;
    line: line_t;
    exclusive: boolean;
    op: snp_op_t;
  end;

  inbox_rec: record
    count: 0..INBOX_DEPTH;
    slot: array [0..INBOX_DEPTH-1] of host_msg;
  end;

  req_msg: record
    op: m2s_op_t;
    exclusive: boolean;
    line: line_t;
    tag: entry_t;
    group: group_t;
  end;

  ndr_msg: record
    op: ndr_op_t;
    tag: entry_t;
  end;

  birsp_msg: record
    op: birsp_op_t;
    line: line_t;
  end;

  held_rec: record
    valid: boolean;
    msg: req_msg;
  end;

  hrsp_rec: record
    valid: boolean;
    line: line_t;
    exclusive: boolean;
    tag: entry_t;
  end;

  -- BANK
  hq_msg: record
    group: group_t;
    line: line_t;
    op: read_op_t;
  end;

  replay_msg: record
    bisnp: boolean;
    entry: entry_t;
    line: line_t;
  end;

  way_rec: record
    valid: boolean;
    line: line_t;
    state: dir_state_t;
    presence: array [group_t] of boolean;
  end;

  entry_rec: record
    phase: entry_phase_t;
    group: group_t;
    line: line_t;
    op: read_op_t;
    way: way_t;
    wait: wait_t;
    blocker: entry_t;
    had_presence: boolean;
    cmp: boolean;
    exclusive: boolean;
    drs: boolean;
    handshake: boolean;
    ack_due: boolean;
    park: park_t;
  end;

  bisnp_rec: record
    phase: bisnp_phase_t;
    op: bisnp_op_t;
    before_read: boolean;
    entry: entry_t;
  end;

  job_rec: record
    phase: job_phase_t;
    kind: job_kind_t;
    line: line_t;
    way: way_t;
    op: snp_op_t;
    bisnp: bisnp_op_t;
    prior: dir_state_t;
    targets: array [group_t] of boolean;
    waiting: array [group_t] of boolean;
    kept: boolean;
    kept_group: group_t;
  end;

  -- match register of one port
  match_rec: record
    valid: boolean;
    replay: boolean;                  -- matched the replay queue head
    line: line_t;
    hits: entry_set_t;                -- valid entries of the line
    ways: array [way_t] of boolean;   -- ways with a read in flight
    way_hits: entry_set_t;            -- the reads behind ways
  end;

  op_rec: record
    kind: op_kind_t;
    entry: entry_t;
    line: line_t;
    hits: entry_set_t;
    ways: array [way_t] of boolean;
    way_hits: entry_set_t;
  end;

var
  -- environment
  groups: array [group_t] of group_rec;
  inbox: array [group_t] of inbox_rec;
  snp_rsp: array [group_t] of boolean;
  req_count: 0..REQ_DEPTH;
  req: array [0..REQ_DEPTH-1] of req_msg;
  ndr_count: 0..NDR_DEPTH;
  ndr: array [0..NDR_DEPTH-1] of ndr_msg;
  drs_count: 0..DRS_DEPTH;
  drs: array [0..DRS_DEPTH-1] of entry_t;
  birsp_count: 0..BIRSP_DEPTH;
  birsp: array [0..BIRSP_DEPTH-1] of birsp_msg;
  device_record: array [line_t] of record_t;
  device_bisnp: array [line_t] of boolean;
  held: array [line_t] of held_rec;
  hrsp: array [group_t] of hrsp_rec;
  granted: array [group_t] of boolean;
  granted_line: array [group_t] of line_t;
  granted_exclusive: array [group_t] of boolean;

  -- bank inputs, one each a cycle
  nd_valid: boolean;
  nd: ndr_msg;
  dr_valid: boolean;
  dr_index: entry_t;
  hd_valid: boolean;
  hd_index: entry_t;

  -- bank
  hq_count: 0..HQ_DEPTH;
  hq: array [0..HQ_DEPTH-1] of hq_msg;
  bq_count: 0..BQ_DEPTH;
  bq: array [0..BQ_DEPTH-1] of line_t;
  replay_count: 0..REPLAY_DEPTH;
  replay: array [0..REPLAY_DEPTH-1] of replay_msg;
  completion_pending: boolean;        -- completion queue, one job
  dir: array [way_t] of way_rec;
  tracker: array [entry_t] of entry_rec;
  bisnp: array [line_t] of bisnp_rec;
  job: job_rec;

  -- pipeline registers
  lookup_cycle: boolean;              -- else arbitration cycle
  read_match: match_rec;
  bisnp_match: match_rec;
  op: op_rec;
  retired: entry_set_t;               -- since the match edge
  read_turn: boolean;
  hq_age: age_t;
  bq_age: age_t;

  -- start of the cycle, defined only inside the cycle rule
  before: array [entry_t] of entry_phase_t;
  cmp_before: entry_set_t;

-- QUEUES

procedure push_inbox(g: group_t; m: host_msg);
begin
  assert inbox[g].count < INBOX_DEPTH "inbox overflow";
  inbox[g].slot[inbox[g].count] := m;
  inbox[g].count := inbox[g].count + 1;
end;

procedure pop_inbox(g: group_t);
begin
  for i: 0..INBOX_DEPTH-2 do
    if i + 1 < inbox[g].count then
      inbox[g].slot[i] := inbox[g].slot[i + 1];
    end;
  end;
  inbox[g].count := inbox[g].count - 1;
  undefine inbox[g].slot[inbox[g].count];
end;

procedure push_req(o: m2s_op_t; exclusive: boolean; l: line_t; tag: entry_t; g: group_t);
begin
  assert req_count < REQ_DEPTH "M2S Req overflow";
  req[req_count].op := o;
  req[req_count].exclusive := exclusive;
  req[req_count].line := l;
  req[req_count].tag := tag;
  req[req_count].group := g;
  req_count := req_count + 1;
end;

procedure pop_req();
begin
  for i: 0..REQ_DEPTH-2 do
    if i + 1 < req_count then
      req[i] := req[i + 1];
    end;
  end;
  req_count := req_count - 1;
  undefine req[req_count];
end;

procedure push_ndr(o: ndr_op_t; tag: entry_t);
begin
  assert ndr_count < NDR_DEPTH "NDR overflow";
  ndr[ndr_count].op := o;
  ndr[ndr_count].tag := tag;
  ndr_count := ndr_count + 1;
end;

procedure pop_ndr();
begin
  for i: 0..NDR_DEPTH-2 do
    if i + 1 < ndr_count then
      ndr[i] := ndr[i + 1];
    end;
  end;
  ndr_count := ndr_count - 1;
  undefine ndr[ndr_count];
end;

procedure pop_drs();
begin
  for i: 0..DRS_DEPTH-2 do
    if i + 1 < drs_count then
      drs[i] := drs[i + 1];
    end;
  end;
  drs_count := drs_count - 1;
  undefine drs[drs_count];
end;

procedure push_birsp(o: birsp_op_t; l: line_t);
begin
  assert birsp_count < BIRSP_DEPTH "BIRsp overflow";
  birsp[birsp_count].op := o;
  birsp[birsp_count].line := l;
  birsp_count := birsp_count + 1;
end;

procedure pop_birsp();
begin
  for i: 0..BIRSP_DEPTH-2 do
    if i + 1 < birsp_count then
      birsp[i] := birsp[i + 1];
    end;
  end;
  birsp_count := birsp_count - 1;
  undefine birsp[birsp_count];
end;

procedure pop_hq();
begin
  for i: 0..HQ_DEPTH-2 do
    if i + 1 < hq_count then
      hq[i] := hq[i + 1];
    end;
  end;
  hq_count := hq_count - 1;
  undefine hq[hq_count];
  hq_age := 0;
end;

procedure pop_bq();
begin
  for i: 0..BQ_DEPTH-2 do
    if i + 1 < bq_count then
      bq[i] := bq[i + 1];
    end;
  end;
  bq_count := bq_count - 1;
  undefine bq[bq_count];
  bq_age := 0;
end;

procedure push_replay_read(e: entry_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  undefine replay[replay_count];
  replay[replay_count].bisnp := false;
  replay[replay_count].entry := e;
  replay[replay_count].line := tracker[e].line;
  replay_count := replay_count + 1;
  tracker[e].phase := ENTRY_WAIT;
  tracker[e].wait := WAIT_REPLAY;
  undefine tracker[e].blocker;
end;

procedure push_replay_bisnp(l: line_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  undefine replay[replay_count];
  replay[replay_count].bisnp := true;
  replay[replay_count].line := l;
  replay_count := replay_count + 1;
  bisnp[l].phase := BISNP_REPLAY;
end;

procedure pop_replay();
begin
  for i: 0..REPLAY_DEPTH-2 do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

-- HELPERS

function live(e: entry_t): boolean;
begin
  return tracker[e].phase != ENTRY_FREE;
end;

function live_count(): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: entry_t do
    if live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do !live(e) endexists;
end;

function free_entry(): entry_t;
begin
  for e: entry_t do
    if !live(e) then
      return e;
    end;
  end;
  return 0;
end;

function line_present(l: line_t): boolean;
begin
  return exists w: way_t do dir[w].valid & dir[w].line = l endexists;
end;

function find_way(l: line_t): way_t;
begin
  for w: way_t do
    if dir[w].valid & dir[w].line = l then
      return w;
    end;
  end;
  return 0;
end;

function free_way_exists(): boolean;
begin
  return exists w: way_t do !dir[w].valid endexists;
end;

function free_way(): way_t;
begin
  for w: way_t do
    if !dir[w].valid then
      return w;
    end;
  end;
  return 0;
end;

function any_group(t: array [group_t] of boolean): boolean;
begin
  return exists g: group_t do t[g] endexists;
end;

function any_entry(t: entry_set_t): boolean;
begin
  return exists e: entry_t do t[e] endexists;
end;

function peers_conflict(w: way_t; g: group_t; o: read_op_t): boolean;
begin
  return exists h: group_t do
    h != g & dir[w].presence[h] & (o = HREQ_RDOWN | dir[w].state = DIR_A)
  endexists;
end;


-- a read waits only for one of its own line that was accepted earlier
function blockers_of(kind: op_kind_t; hits: entry_set_t): entry_set_t;
var b: entry_set_t;
begin
  for f: entry_t do
    b[f] := hits[f] & (kind = OP_READ | before[f] = ENTRY_MEMRD);
  end;
  return b;
end;

-- MATCH, A CYCLE AHEAD

-- compare a line against the entries as registered at the start of the cycle
procedure compare(var m: match_rec; l: line_t; self_valid: boolean; self: entry_t);
begin
  m.line := l;
  for e: entry_t do
    m.hits[e] := live(e) & tracker[e].line = l & !(self_valid & e = self) &
                 !(op.kind = OP_READ & op.entry = e);
    m.way_hits[e] := tracker[e].phase = ENTRY_MEMRD & !(op.kind = OP_READ & op.entry = e);
  end;
  for w: way_t do
    m.ways[w] := exists e: entry_t do m.way_hits[e] & tracker[e].way = w endexists;
  end;
end;

procedure match_ports();
begin
  undefine read_match;
  read_match.valid := false;
  if replay_count > 0 & !replay[0].bisnp & REPLAY_MATCH then
    read_match.valid := true;
    read_match.replay := true;
    compare(read_match, replay[0].line, true, replay[0].entry);
  elsif hq_count > 0 then
    read_match.valid := true;
    read_match.replay := false;
    compare(read_match, hq[0].line, false, 0);
  end;

  undefine bisnp_match;
  bisnp_match.valid := false;
  if replay_count > 0 & replay[0].bisnp & REPLAY_MATCH then
    bisnp_match.valid := true;
    bisnp_match.replay := true;
    compare(bisnp_match, replay[0].line, false, 0);
  elsif bq_count > 0 then
    bisnp_match.valid := true;
    bisnp_match.replay := false;
    compare(bisnp_match, bq[0], false, 0);
  end;
  if bisnp_match.valid then
    undefine bisnp_match.ways;
    undefine bisnp_match.way_hits;
  end;
end;

-- the entry allocated on the match edge is not yet in the CAM
procedure compare_newest(newest: entry_t);
begin
  if !live(newest) then
    return;
  end;
  if read_match.valid then
    if tracker[newest].line = read_match.line then
      read_match.hits[newest] := true;
    end;
    if tracker[newest].phase = ENTRY_MEMRD then
      read_match.way_hits[newest] := true;
      read_match.ways[tracker[newest].way] := true;
    end;
  end;
  if bisnp_match.valid & tracker[newest].line = bisnp_match.line then
    bisnp_match.hits[newest] := true;
  end;
end;

-- SNOOP JOBS

procedure start_job(kind: job_kind_t; w: way_t; o: snp_op_t; targets: array [group_t] of boolean);
begin
  assert job.phase = JOB_IDLE "snoop job slot busy";
  undefine job;
  job.phase := JOB_ISSUE;
  job.kind := kind;
  job.line := dir[w].line;
  job.way := w;
  job.op := o;
  job.prior := dir[w].state;
  job.targets := targets;
  job.waiting := targets;
  job.kept := false;
  dir[w].state := DIR_T;
end;

-- RETIREMENT

procedure retire(e: entry_t);
var l: line_t;
begin
  l := tracker[e].line;
  if tracker[e].park != PARK_NONE then
    bisnp[l].before_read := false;
    undefine bisnp[l].entry;
    push_replay_bisnp(l);
  end;
  undefine tracker[e];
  tracker[e].phase := ENTRY_FREE;
  retired[e] := true;

  -- reads that were waiting on it, or for a way
  for f: entry_t do
    if tracker[f].phase = ENTRY_WAIT &
       (tracker[f].wait = WAIT_WAY | (tracker[f].wait = WAIT_LINE & tracker[f].blocker = e)) then
      push_replay_read(f);
    end;
  end;
end;

-- READ LOOKUP

procedure send_memrd(e: entry_t; w: way_t);
var g: group_t;
begin
  g := tracker[e].group;
  tracker[e].phase := ENTRY_MEMRD;
  undefine tracker[e].wait;
  undefine tracker[e].blocker;
  tracker[e].way := w;
  tracker[e].had_presence := dir[w].presence[g];
  tracker[e].cmp := false;
  tracker[e].drs := false;
  tracker[e].handshake := false;
  tracker[e].ack_due := false;
  tracker[e].park := PARK_NONE;
  dir[w].presence[g] := true;
  if tracker[e].op = HREQ_RDOWN | dir[w].state = DIR_A then
    dir[w].state := DIR_A;
  else
    dir[w].state := DIR_S;
  end;
  push_req(M2S_MEMRD, tracker[e].op = HREQ_RDOWN, tracker[e].line, e, g);
end;

procedure wait_for(e: entry_t; reason: wait_t);
begin
  tracker[e].phase := ENTRY_WAIT;
  tracker[e].wait := reason;
  undefine tracker[e].blocker;
end;

-- a blocker that retired since the match sends the read to the replay queue
procedure wait_on_entries(e: entry_t; blockers: entry_set_t; reason: wait_t);
var b: entry_t;
begin
  if RETIREMENT_BYPASS & exists f: entry_t do blockers[f] & retired[f] endexists then
    push_replay_read(e);
    return;
  end;
  wait_for(e, reason);
  if reason = WAIT_LINE then
    for f: entry_t do
      if blockers[f] then
        b := f;
      end;
    end;
    tracker[e].blocker := b;
  end;
end;

procedure read_lookup();
var e: entry_t; l: line_t; w: way_t; g: group_t; t: array [group_t] of boolean; v: way_t;
    found: boolean; blockers: entry_set_t;
begin
  e := op.entry;
  l := tracker[e].line;
  g := tracker[e].group;

  -- another read of the line
  blockers := blockers_of(op.kind, op.hits);
  if any_entry(blockers) then
    wait_on_entries(e, blockers, WAIT_LINE);
    return;
  end;

  -- hit
  if line_present(l) then
    w := find_way(l);
    if dir[w].state = DIR_T then
      wait_for(e, WAIT_SET);
      return;
    end;
    if peers_conflict(w, g, tracker[e].op) then
      if job.phase = JOB_IDLE then
        for h: group_t do
          t[h] := h != g & dir[w].presence[h];
        end;
        start_job(JOB_RECALL, w, SNP_INV, t);
      end;
      wait_for(e, WAIT_SET);
      return;
    end;
    send_memrd(e, w);
    return;
  end;

  -- miss with a free way
  if free_way_exists() then
    w := free_way();
    dir[w].valid := true;
    dir[w].line := l;
    dir[w].state := DIR_S;
    for h: group_t do
      dir[w].presence[h] := false;
    end;
    send_memrd(e, w);
    return;
  end;

  -- miss in a full set: a stable victim with no read in flight
  found := false;
  for x: way_t do
    if !found & dir[x].state != DIR_T & !op.ways[x] then
      v := x;
      found := true;
    end;
  end;
  if !found then
    wait_on_entries(e, op.way_hits, WAIT_WAY);
    return;
  end;
  if job.phase = JOB_IDLE then
    start_job(JOB_EVICT, v, SNP_INV, dir[v].presence);
  end;
  wait_for(e, WAIT_SET);
end;

-- BISNP LOOKUP

procedure bisnp_lookup(l: line_t);
var w: way_t; t: array [group_t] of boolean; g: group_t; o: bisnp_op_t;
begin
  o := bisnp[l].op;
  if !line_present(l) then
    push_birsp(BIRSP_I, l);
    undefine bisnp[l];
    bisnp[l].phase := BISNP_IDLE;
    return;
  end;

  w := find_way(l);
  if dir[w].state = DIR_T | job.phase != JOB_IDLE then
    bisnp[l].phase := BISNP_WAIT_TABLE;
    return;
  end;

  -- leave out a read ordered after this BISnp
  t := dir[w].presence;
  if bisnp[l].before_read then
    g := tracker[bisnp[l].entry].group;
    if !tracker[bisnp[l].entry].had_presence then
      t[g] := false;
    end;
  end;

  if dir[w].state = DIR_S & o != BISNP_INV then
    push_birsp(BIRSP_S, l);
    undefine bisnp[l];
    bisnp[l].phase := BISNP_IDLE;
    return;
  end;
  if !any_group(t) then
    push_birsp(BIRSP_I, l);
    undefine bisnp[l];
    bisnp[l].phase := BISNP_IDLE;
    return;
  end;

  switch o
    case BISNP_INV: start_job(JOB_BISNP, w, SNP_INV, t);
    case BISNP_DATA: start_job(JOB_BISNP, w, SNP_DATA, t);
    case BISNP_CUR: start_job(JOB_BISNP, w, SNP_CUR, t);
  end;
  job.bisnp := o;
  if bisnp[l].before_read then
    job.kept := true;
    job.kept_group := g;
  end;
  bisnp[l].phase := BISNP_JOB;
  bisnp[l].before_read := false;
  undefine bisnp[l].entry;
end;

-- COMPLETION UPDATE

procedure completion_lookup();
var w: way_t; l: line_t;
begin
  w := job.way;
  l := job.line;
  assert job.phase = JOB_DONE & dir[w].valid & dir[w].line = l & dir[w].state = DIR_T
    "completion for a way not in T";
  dir[w].state := job.prior;
  switch job.kind
    case JOB_EVICT:
      undefine dir[w];
      dir[w].valid := false;
    case JOB_RECALL:
      for h: group_t do
        if job.targets[h] then
          dir[w].presence[h] := false;
        end;
      end;
      if !any_group(dir[w].presence) then
        undefine dir[w];
        dir[w].valid := false;
      end;
    case JOB_BISNP:
      switch job.bisnp
        case BISNP_INV:
          for h: group_t do
            dir[w].presence[h] := job.kept & h = job.kept_group;
          end;
          if !job.kept then
            undefine dir[w];
            dir[w].valid := false;
          end;
        case BISNP_DATA:
          if !job.kept then
            dir[w].state := DIR_S;
          end;
        case BISNP_CUR:
      end;
  end;
  undefine job;
  job.phase := JOB_IDLE;

  -- release the waits of the set
  for e: entry_t do
    if tracker[e].phase = ENTRY_WAIT & (tracker[e].wait = WAIT_SET | tracker[e].wait = WAIT_WAY) then
      push_replay_read(e);
    end;
  end;
  for x: line_t do
    if bisnp[x].phase = BISNP_WAIT_TABLE then
      push_replay_bisnp(x);
    end;
  end;
end;

-- BANK INPUTS

procedure take_inputs();
var e: entry_t; l: line_t; g: group_t;
begin
  -- NDR
  if nd_valid then
    e := nd.tag;
    switch nd.op
      case NDR_CMP_S, NDR_CMP_E:
        assert tracker[e].phase = ENTRY_MEMRD & !tracker[e].cmp "unexpected read Cmp";
        tracker[e].cmp := true;
        tracker[e].exclusive := nd.op = NDR_CMP_E & tracker[e].op = HREQ_RDOWN;
      case NDR_BICONFACK:
        assert tracker[e].phase = ENTRY_MEMRD & tracker[e].ack_due & tracker[e].park = PARK_CONFLICT
          "unexpected BIConflictAck";
        tracker[e].ack_due := false;
        l := tracker[e].line;
        if tracker[e].cmp then
          tracker[e].park := PARK_HANDSHAKE;
        else
          tracker[e].park := PARK_NONE;
          bisnp[l].before_read := true;
          bisnp[l].entry := e;
          push_replay_bisnp(l);
        end;
    end;
    nd_valid := false;
    undefine nd;
  end;

  -- DRS arrival
  if dr_valid then
    e := dr_index;
    assert tracker[e].phase = ENTRY_MEMRD & !tracker[e].drs "unexpected DRS";
    tracker[e].drs := true;
    dr_valid := false;
    undefine dr_index;
  end;

  -- response sent
  if hd_valid then
    e := hd_index;
    assert tracker[e].phase = ENTRY_MEMRD & tracker[e].cmp & !tracker[e].handshake "unexpected hd_";
    tracker[e].handshake := true;
    hd_valid := false;
    undefine hd_index;
  end;

  -- payload to the DRS path once Cmp and DRS are in
  for f: entry_t do
    if tracker[f].phase = ENTRY_MEMRD & tracker[f].cmp & tracker[f].drs & !tracker[f].handshake then
      g := tracker[f].group;
      if !hrsp[g].valid then
        hrsp[g].valid := true;
        hrsp[g].line := tracker[f].line;
        hrsp[g].exclusive := tracker[f].exclusive;
        hrsp[g].tag := f;
        granted_exclusive[g] := tracker[f].exclusive;
      end;
    end;
  end;
end;

procedure retirements();
begin
  for e: entry_t do
    if tracker[e].phase = ENTRY_MEMRD & tracker[e].handshake & !tracker[e].ack_due then
      retire(e);
    end;
  end;
end;

-- ARBITRATION

-- the BISnp port parks on a read in flight without taking the slot
procedure park_bisnp();
var l: line_t; e: entry_t; found: boolean;
begin
  if !bisnp_match.valid then
    return;
  end;
  l := bisnp_match.line;
  found := false;
  for f: entry_t do
    if bisnp_match.hits[f] & !(RETIREMENT_BYPASS & retired[f]) &
       !(bisnp[l].before_read & bisnp[l].entry = f) &
       (before[f] = ENTRY_MEMRD | before[f] = ENTRY_FREE) then
      e := f;
      found := true;
    end;
  end;
  if !found then
    return;
  end;

  if bisnp_match.replay then
    pop_replay();
  else
    pop_bq();
  end;
  bisnp_match.valid := false;
  bisnp[l].phase := BISNP_PARKED;
  bisnp[l].before_read := false;
  undefine bisnp[l].entry;
  if !live(e) then
    -- parked on an entry that has retired: nothing will release it
    return;
  end;
  if !cmp_before[e] then
    tracker[e].park := PARK_CONFLICT;
    tracker[e].ack_due := true;
    push_req(M2S_BICONFLICT, false, l, e, tracker[e].group);
  else
    tracker[e].park := PARK_HANDSHAKE;
  end;
end;

procedure arbitrate();
var e: entry_t; hq_ready: boolean; bq_ready: boolean; from_bq: boolean;
begin
  undefine op;
  op.kind := OP_NONE;
  from_bq := false;
  hq_ready := read_match.valid & !read_match.replay & free_entry_exists();
  bq_ready := bisnp_match.valid & !bisnp_match.replay;

  -- completion queue first
  if completion_pending then
    op.kind := OP_COMPLETION;
    completion_pending := false;

  -- then replays
  elsif replay_count > 0 & !replay[0].bisnp & (read_match.valid & read_match.replay | !REPLAY_MATCH) then
    op.kind := OP_REPLAY_READ;
    op.entry := replay[0].entry;
    op.line := replay[0].line;
    if REPLAY_MATCH then
      op.hits := read_match.hits;
      op.ways := read_match.ways;
      op.way_hits := read_match.way_hits;
    else
      for f: entry_t do
        op.hits[f] := false;
        op.way_hits[f] := false;
      end;
      for w: way_t do
        op.ways[w] := false;
      end;
    end;
    pop_replay();
  elsif replay_count > 0 & replay[0].bisnp & (bisnp_match.valid & bisnp_match.replay | !REPLAY_MATCH) then
    op.kind := OP_BISNP;
    op.line := replay[0].line;
    pop_replay();

  -- then host reads and BISnps in turn
  elsif hq_ready & (read_turn | !bq_ready) then
    op.kind := OP_READ;
    op.line := hq[0].line;
    op.hits := read_match.hits;
    op.ways := read_match.ways;
    op.way_hits := read_match.way_hits;
    e := free_entry();
    op.entry := e;
    tracker[e].phase := ENTRY_WAIT;
    tracker[e].wait := WAIT_REPLAY;
    tracker[e].group := hq[0].group;
    tracker[e].line := hq[0].line;
    tracker[e].op := hq[0].op;
    pop_hq();
    read_turn := false;
  elsif bq_ready then
    op.kind := OP_BISNP;
    op.line := bq[0];
    from_bq := true;
    pop_bq();
    read_turn := true;
  end;

  -- matched heads that lost arbitration
  if CHECK_AGE & hq_ready & op.kind != OP_READ then
    assert hq_age < AGE_LIMIT "host-read queue head starved";
    hq_age := hq_age + 1;
  end;
  if CHECK_AGE & bq_ready & !from_bq then
    assert bq_age < AGE_LIMIT "BISnp queue head starved";
    bq_age := bq_age + 1;
  end;
end;

-- BANK CYCLE

rule "bank cycle"
  true
==>
var newest: entry_t; allocated: boolean; window: entry_set_t; here: entry_set_t;
begin
  for e: entry_t do
    before[e] := tracker[e].phase;
    cmp_before[e] := tracker[e].phase = ENTRY_MEMRD & tracker[e].cmp;
  end;

  if !lookup_cycle then
    take_inputs();
    retirements();
    park_bisnp();
    arbitrate();
    lookup_cycle := true;
  else
    -- match against the entries as they stood at the start of the cycle
    match_ports();
    for e: entry_t do
      window[e] := retired[e];
      retired[e] := false;
    end;
    take_inputs();
    retirements();

    -- the lookup sees every retirement since its own match edge
    for e: entry_t do
      here[e] := retired[e];
      retired[e] := window[e] | here[e];
    end;
    allocated := op.kind = OP_READ | (op.kind = OP_REPLAY_READ & NEWEST_COMPARE_COVERS_REPLAY);
    if allocated then
      newest := op.entry;
    end;
    switch op.kind
      case OP_READ, OP_REPLAY_READ:
        read_lookup();
      case OP_BISNP:
        bisnp_lookup(op.line);
      case OP_COMPLETION:
        completion_lookup();
      case OP_NONE:
    end;

    -- the next match window starts with this edge
    retired := here;
    if allocated & NEWEST_ALLOCATION_COMPARE then
      compare_newest(newest);
    end;
    undefine op;
    op.kind := OP_NONE;
    lookup_cycle := false;
  end;

  undefine before;
  undefine cmp_before;
end;

-- HOST GROUPS

ruleset g: group_t; l: line_t; o: read_op_t do
  rule "group issues a read"
    !groups[g].reading & hq_count < HQ_DEPTH &
    (groups[g].cache[l] = CACHE_I | (groups[g].cache[l] = CACHE_S & o = HREQ_RDOWN))
  ==>
  begin
    groups[g].reading := true;
    groups[g].read_line := l;
    hq[hq_count].group := g;
    hq[hq_count].line := l;
    hq[hq_count].op := o;
    hq_count := hq_count + 1;
  end;
end;

ruleset g: group_t; l: line_t do
  rule "group drops a clean line"
    groups[g].cache[l] != CACHE_I
  ==>
  begin
    groups[g].cache[l] := CACHE_I;
  end;
end;

ruleset g: group_t do
  rule "group takes hrsp_"
    inbox[g].count > 0 & !inbox[g].slot[0].snoop
  ==>
  var m: host_msg;
  begin
    m := inbox[g].slot[0];
    pop_inbox(g);
    assert groups[g].reading & groups[g].read_line = m.line "unexpected hrsp_";
    groups[g].reading := false;
    undefine groups[g].read_line;
    if m.exclusive then
      groups[g].cache[m.line] := CACHE_E;
    else
      groups[g].cache[m.line] := CACHE_S;
    end;
    granted[g] := false;
    undefine granted_line[g];
    undefine granted_exclusive[g];
  end;

  rule "group answers a snoop"
    inbox[g].count > 0 & inbox[g].slot[0].snoop & !snp_rsp[g]
  ==>
  var m: host_msg;
  begin
    m := inbox[g].slot[0];
    pop_inbox(g);
    snp_rsp[g] := true;
    switch m.op
      case SNP_INV:
        groups[g].cache[m.line] := CACHE_I;
      case SNP_DATA:
        if groups[g].cache[m.line] != CACHE_I then
          groups[g].cache[m.line] := CACHE_S;
        end;
      case SNP_CUR:
    end;
  end;

  -- hrsp_ handshake at the pins, told to the bank on hd_
  rule "hrsp_ handshake"
    hrsp[g].valid & !hd_valid
  ==>
  var m: host_msg;
  begin
    undefine m;
    m.snoop := false;
    m.line := hrsp[g].line;
    m.exclusive := hrsp[g].exclusive;
    push_inbox(g, m);
    hd_valid := true;
    hd_index := hrsp[g].tag;
    undefine hrsp[g];
    hrsp[g].valid := false;
  end;
end;

-- SNOOP ENGINE

rule "snoop engine issues"
  job.phase = JOB_ISSUE
==>
var m: host_msg;
begin
  undefine m;
  m.snoop := true;
  m.line := job.line;
  m.op := job.op;
  for g: group_t do
    if job.targets[g] then
      push_inbox(g, m);
    end;
  end;
  job.phase := JOB_COLLECT;
end;

ruleset g: group_t do
  rule "snoop engine collects"
    snp_rsp[g]
  ==>
  begin
    assert job.phase = JOB_COLLECT & job.waiting[g] "unexpected snoop response";
    job.waiting[g] := false;
    snp_rsp[g] := false;
    if !any_group(job.waiting) then
      if job.kind = JOB_BISNP then
        switch job.bisnp
          case BISNP_INV: push_birsp(BIRSP_I, job.line);
          case BISNP_DATA: push_birsp(BIRSP_S, job.line);
          case BISNP_CUR: push_birsp(BIRSP_E, job.line);
        end;
        undefine bisnp[job.line];
        bisnp[job.line].phase := BISNP_IDLE;
      end;
      job.phase := JOB_DONE;
      completion_pending := true;
    end;
  end;
end;

-- TOP: NDR AND DRS INTO THE BANK

rule "NDR reaches the bank"
  ndr_count > 0 & !nd_valid
==>
begin
  nd_valid := true;
  nd := ndr[0];
  pop_ndr();
end;

rule "DRS reaches the bank"
  drs_count > 0 & !dr_valid
==>
begin
  dr_valid := true;
  dr_index := drs[0];
  pop_drs();
end;

-- DEVICE

procedure serve(m: req_msg; exclusive: boolean);
var l: line_t;
begin
  l := m.line;
  if exclusive then
    push_ndr(NDR_CMP_E, m.tag);
    device_record[l] := RECORD_E;
  else
    push_ndr(NDR_CMP_S, m.tag);
    if device_record[l] = RECORD_I then
      device_record[l] := RECORD_S;
    end;
  end;
  assert drs_count < DRS_DEPTH "DRS overflow";
  drs[drs_count] := m.tag;
  drs_count := drs_count + 1;
  granted[m.group] := true;
  granted_line[m.group] := l;
  granted_exclusive[m.group] := exclusive & m.exclusive;
end;

function may_grant(m: req_msg; exclusive: boolean): boolean;
begin
  if m.exclusive then
    return exclusive;
  end;
  return !exclusive | (DEVICE_GRANTS_E_ON_SHARED & device_record[m.line] = RECORD_I);
end;

ruleset l: line_t; o: bisnp_op_t do
  rule "device sends a BISnp"
    device_record[l] != RECORD_I & !device_bisnp[l] & bq_count < BQ_DEPTH &
    (DEVICE_BISNP_CUR | o != BISNP_CUR) & (DEVICE_BISNP_DATA | o != BISNP_DATA)
  ==>
  begin
    assert bisnp[l].phase = BISNP_IDLE "second BISnp for a line";
    device_bisnp[l] := true;
    bisnp[l].phase := BISNP_QUEUED;
    bisnp[l].op := o;
    bisnp[l].before_read := false;
    bq[bq_count] := l;
    bq_count := bq_count + 1;
  end;
end;

ruleset exclusive: boolean do
  rule "device takes M2S Req"
    req_count > 0 & (req[0].op = M2S_BICONFLICT | device_bisnp[req[0].line] | may_grant(req[0], exclusive))
  ==>
  var m: req_msg;
  begin
    m := req[0];
    pop_req();
    if m.op = M2S_BICONFLICT then
      push_ndr(NDR_BICONFACK, m.tag);
    elsif device_bisnp[m.line] then
      assert !held[m.line].valid "second held MemRd for a line";
      held[m.line].valid := true;
      held[m.line].msg := m;
    else
      serve(m, exclusive);
    end;
  end;

  ruleset l: line_t do
    rule "device serves a held MemRd"
      held[l].valid & !device_bisnp[l] & may_grant(held[l].msg, exclusive)
    ==>
    begin
      serve(held[l].msg, exclusive);
      undefine held[l];
      held[l].valid := false;
    end;
  end;
end;

rule "device takes BIRsp"
  birsp_count > 0
==>
var m: birsp_msg; l: line_t;
begin
  m := birsp[0];
  pop_birsp();
  l := m.line;
  assert device_bisnp[l] "unexpected BIRsp";
  switch m.op
    case BIRSP_I:
      assert forall g: group_t do
        groups[g].cache[l] = CACHE_I & !(granted[g] & granted_line[g] = l)
      endforall "BIRspI while a group holds the line or will get it";
      device_record[l] := RECORD_I;
    case BIRSP_S:
      assert forall g: group_t do
        groups[g].cache[l] != CACHE_E & !(granted[g] & granted_line[g] = l & granted_exclusive[g])
      endforall "BIRspS while a group holds the line exclusive";
      device_record[l] := RECORD_S;
    case BIRSP_E:
      device_record[l] := RECORD_E;
  end;
  device_bisnp[l] := false;
end;

-- START STATE

startstate
begin
  undefine groups;
  undefine inbox;
  undefine req;
  undefine ndr;
  undefine drs;
  undefine birsp;
  undefine held;
  undefine hrsp;
  undefine granted_line;
  undefine granted_exclusive;
  undefine nd;
  undefine dr_index;
  undefine hd_index;
  undefine hq;
  undefine bq;
  undefine replay;
  undefine dir;
  undefine tracker;
  undefine bisnp;
  undefine job;
  undefine read_match;
  undefine bisnp_match;
  undefine op;
  undefine before;
  undefine cmp_before;

  for g: group_t do
    for l: line_t do
      groups[g].cache[l] := CACHE_I;
    end;
    groups[g].reading := false;
    inbox[g].count := 0;
    snp_rsp[g] := false;
    hrsp[g].valid := false;
    granted[g] := false;
  end;
  req_count := 0;
  ndr_count := 0;
  drs_count := 0;
  birsp_count := 0;
  for l: line_t do
    device_record[l] := RECORD_I;
    device_bisnp[l] := false;
    held[l].valid := false;
    bisnp[l].phase := BISNP_IDLE;
  end;
  nd_valid := false;
  dr_valid := false;
  hd_valid := false;

  hq_count := 0;
  bq_count := 0;
  replay_count := 0;
  completion_pending := false;
  for w: way_t do
    dir[w].valid := false;
  end;
  for e: entry_t do
    tracker[e].phase := ENTRY_FREE;
    retired[e] := false;
  end;
  job.phase := JOB_IDLE;
  lookup_cycle := false;
  read_match.valid := false;
  bisnp_match.valid := false;
  op.kind := OP_NONE;
  read_turn := true;
  hq_age := 0;
  bq_age := 0;
end;

-- PROPERTIES

invariant "single writer or many readers"
  forall l: line_t do forall g: group_t do forall h: group_t do
    g = h | groups[g].cache[l] = CACHE_I | groups[h].cache[l] = CACHE_I |
    (groups[g].cache[l] = CACHE_S & groups[h].cache[l] = CACHE_S)
  endforall endforall endforall;

invariant "device record covers the groups"
  forall l: line_t do forall g: group_t do
    (groups[g].cache[l] = CACHE_I | device_record[l] != RECORD_I) &
    (groups[g].cache[l] != CACHE_E | device_record[l] = RECORD_E)
  endforall endforall;

invariant "one MemRd out a line"
  forall e: entry_t do forall f: entry_t do
    e = f | tracker[e].phase != ENTRY_MEMRD | tracker[f].phase != ENTRY_MEMRD | tracker[e].line != tracker[f].line
  endforall endforall;

liveness "every request completes"
  hq_count = 0 & bq_count = 0 & replay_count = 0 & req_count = 0 & ndr_count = 0 & drs_count = 0 &
  birsp_count = 0 & !nd_valid & !dr_valid & !hd_valid & !completion_pending & job.phase = JOB_IDLE &
  forall g: group_t do !groups[g].reading & inbox[g].count = 0 endforall &
  forall l: line_t do !device_bisnp[l] & !held[l].valid endforall;
