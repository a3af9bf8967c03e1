-- Ilex-DIR slice messages: two host groups, one bank set, the CXL.mem device

const
  GROUP_COUNT: 2;
  LINE_COUNT: 1;                      -- every line maps to the one set
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;                     -- one read a group
  VALUE_COUNT: 2;
  REQ_DEPTH: 4;                       -- M2S Req, MemRd and BIConflict
  NDR_DEPTH: 5;
  DRS_DEPTH: 2;
  INBOX_DEPTH: 2;                     -- hrsp_ and snp_req_ to one group
  BISNP_DEPTH: 2;
  BIRSP_DEPTH: 2;

  -- RULE SWITCHES, true as corrected
  NDR_ORDER_DECIDES: true;            -- Cmp against BIConflictAck decides, not the DRS
  RETIRE_AT_HANDSHAKE: true;          -- entry lives until the hrsp_ handshake
  VICTIM_SKIPS_READS: true;           -- no victim with a read in flight
  RETIRE_AFTER_ACK: true;             -- entry lives until its BIConflictAck
  SNOOP_EARLIER_HOLDER: true;         -- saved presence bit on an early conflict
  SHARED_READ_STAYS_SHARED: true;     -- RdShared answered shared even on Cmp-E
  READ_RECALLS_PEERS: true;           -- a read snoops conflicting groups first

  -- DEVICE CHOICES
  DEVICE_GRANTS_E_ON_SHARED: true;    -- Cmp-E for MetaValue S when the host holds nothing
  DEVICE_BISNP_DATA: true;
  DEVICE_BISNP_CUR: true;

type
  group_t: scalarset(GROUP_COUNT);
  line_t: scalarset(LINE_COUNT);
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..ENTRY_COUNT-1;
  rank_t: 0..ENTRY_COUNT-1;
  value_t: 0..VALUE_COUNT-1;

  cache_t: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  read_op_t: enum { HREQ_RDSHARED, HREQ_RDOWN };
  dir_state_t: enum { DIR_S, DIR_A, DIR_T };
  bisnp_op_t: enum { BISNP_CUR, BISNP_DATA, BISNP_INV };
  snp_op_t: enum { SNP_CUR, SNP_DATA, SNP_INV };
  birsp_op_t: enum { BIRSP_I, BIRSP_S, BIRSP_E };
  ndr_op_t: enum { NDR_CMP, NDR_CMP_S, NDR_CMP_E, NDR_BICONFACK };
  m2s_op_t: enum { M2S_MEMRD, M2S_BICONFLICT };
  record_t: enum { RECORD_I, RECORD_S, RECORD_E };
  job_kind_t: enum { JOB_BISNP, JOB_EVICT, JOB_RECALL };
  job_phase_t: enum { JOB_IDLE, JOB_ISSUE, JOB_COLLECT, JOB_WRITEBACK };
  entry_phase_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_MEMRD };
  bisnp_phase_t: enum { BISNP_IDLE, BISNP_PARKED, BISNP_WAIT_RETIRE, BISNP_WAIT_SET, BISNP_READY, BISNP_JOB };

  -- HOST GROUPS
  group_rec: record
    cache: array [line_t] of cache_t;
    value: array [line_t] of value_t;
    reading: boolean;
    read_line: line_t;
    read_op: read_op_t;
  end;

  host_msg: record
    snoop: boolean;                   -- else hrsp_
    line: line_t;
    exclusive: boolean;
    data: value_t;
    op: snp_op_t;
  end;

  inbox_rec: record
    count: 0..INBOX_DEPTH;
    slot: array [0..INBOX_DEPTH-1] of host_msg;
  end;

  snp_rsp_rec: record
    valid: boolean;
    dirty: boolean;
    data: value_t;
  end;

  -- CXL CHANNELS
  req_msg: record
    op: m2s_op_t;
    exclusive: boolean;               -- MetaValue A
    line: line_t;
    tag: entry_t;
    group: group_t;                   -- not on the wire, names the reader
  end;

  ndr_msg: record
    op: ndr_op_t;
    tag: entry_t;
  end;

  drs_msg: record
    tag: entry_t;
    data: value_t;
  end;

  rwd_msg: record
    line: line_t;
    data: value_t;
  end;

  bisnp_msg: record
    op: bisnp_op_t;
    line: line_t;
  end;

  birsp_msg: record
    op: birsp_op_t;
    line: line_t;
  end;

  -- SLICE
  way_rec: record
    valid: boolean;
    line: line_t;
    state: dir_state_t;
    presence: array [group_t] of boolean;
  end;

  entry_rec: record
    phase: entry_phase_t;
    rank: rank_t;                     -- age among live entries
    group: group_t;
    line: line_t;
    op: read_op_t;
    way: way_t;
    had_presence: boolean;
    cmp: boolean;
    exclusive: boolean;
    drs: boolean;
    data: value_t;
    handshake: boolean;
    ack_due: boolean;                 -- BIConflict sent, BIConflictAck not yet in
  end;

  hrsp_rec: record
    valid: boolean;
    line: line_t;
    exclusive: boolean;
    data: value_t;
    tag: entry_t;
  end;

  bisnp_rec: record
    phase: bisnp_phase_t;
    op: bisnp_op_t;
    entry: entry_t;
    before_read: boolean;             -- ordered before the read in entry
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
    dirty: boolean;
    data: value_t;
  end;

  held_rec: record
    valid: boolean;
    msg: req_msg;
  end;

var
  groups: array [group_t] of group_rec;
  inbox: array [group_t] of inbox_rec;
  snp_rsp: array [group_t] of snp_rsp_rec;

  req_count: 0..REQ_DEPTH;
  req: array [0..REQ_DEPTH-1] of req_msg;
  ndr_count: 0..NDR_DEPTH;
  ndr: array [0..NDR_DEPTH-1] of ndr_msg;
  drs_count: 0..DRS_DEPTH;
  drs: array [0..DRS_DEPTH-1] of drs_msg;
  rwd_count: 0..1;
  rwd: rwd_msg;
  bisnp_count: 0..BISNP_DEPTH;
  bisnp_queue: array [0..BISNP_DEPTH-1] of bisnp_msg;
  birsp_count: 0..BIRSP_DEPTH;
  birsp: array [0..BIRSP_DEPTH-1] of birsp_msg;

  dir: array [way_t] of way_rec;
  tracker: array [entry_t] of entry_rec;
  hrsp: array [group_t] of hrsp_rec;
  bisnp: array [line_t] of bisnp_rec;
  job: job_rec;

  memory: array [line_t] of value_t;
  device_record: array [line_t] of record_t;
  device_bisnp: array [line_t] of boolean;
  held: array [line_t] of held_rec;

  -- ghosts for the checks
  latest: array [line_t] of value_t;
  granted: array [group_t] of boolean;
  granted_line: array [group_t] of line_t;
  granted_exclusive: array [group_t] of boolean;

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

procedure push_req(op: m2s_op_t; exclusive: boolean; l: line_t; tag: entry_t; g: group_t);
begin
  assert req_count < REQ_DEPTH "M2S Req overflow";
  req[req_count].op := op;
  req[req_count].line := l;
  req[req_count].tag := tag;
  req[req_count].group := g;
  req[req_count].exclusive := exclusive;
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

procedure push_ndr(op: ndr_op_t; tag: entry_t);
begin
  assert ndr_count < NDR_DEPTH "NDR overflow";
  ndr[ndr_count].op := op;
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

procedure push_drs(tag: entry_t; data: value_t);
begin
  assert drs_count < DRS_DEPTH "DRS overflow";
  drs[drs_count].tag := tag;
  drs[drs_count].data := data;
  drs_count := drs_count + 1;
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

procedure push_birsp(op: birsp_op_t; l: line_t);
begin
  assert birsp_count < BIRSP_DEPTH "BIRsp overflow";
  birsp[birsp_count].op := op;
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

procedure pop_bisnp();
begin
  for i: 0..BISNP_DEPTH-2 do
    if i + 1 < bisnp_count then
      bisnp_queue[i] := bisnp_queue[i + 1];
    end;
  end;
  bisnp_count := bisnp_count - 1;
  undefine bisnp_queue[bisnp_count];
end;

-- DIRECTORY HELPERS

function find_way(l: line_t): way_t;
begin
  for w: way_t do
    if dir[w].valid & dir[w].line = l then
      return w;
    end;
  end;
  return 0;
end;

function line_present(l: line_t): boolean;
begin
  return exists w: way_t do dir[w].valid & dir[w].line = l endexists;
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

function read_in_flight_to_way(w: way_t): boolean;
begin
  return exists e: entry_t do tracker[e].phase = ENTRY_MEMRD & tracker[e].way = w endexists;
end;

function victim_ok(w: way_t): boolean;
begin
  return dir[w].valid & dir[w].state != DIR_T & (!VICTIM_SKIPS_READS | !read_in_flight_to_way(w));
end;

function victim_exists(): boolean;
begin
  return exists w: way_t do victim_ok(w) endexists;
end;

function victim(): way_t;
begin
  for w: way_t do
    if victim_ok(w) then
      return w;
    end;
  end;
  return 0;
end;

function any_target(t: array [group_t] of boolean): boolean;
begin
  return exists g: group_t do t[g] endexists;
end;

-- TRACKER HELPERS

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

function read_out_exists(l: line_t): boolean;
begin
  return exists e: entry_t do tracker[e].phase = ENTRY_MEMRD & tracker[e].line = l endexists;
end;

function read_out(l: line_t): entry_t;
begin
  for e: entry_t do
    if tracker[e].phase = ENTRY_MEMRD & tracker[e].line = l then
      return e;
    end;
  end;
  return 0;
end;

-- reads of one line leave in acceptance order
function older_read_of_line(e: entry_t): boolean;
begin
  return exists f: entry_t do
    f != e & live(f) & tracker[f].line = tracker[e].line & tracker[f].rank < tracker[e].rank
  endexists;
end;

function peers_conflict(w: way_t; g: group_t; op: read_op_t): boolean;
begin
  return exists h: group_t do
    h != g & dir[w].presence[h] & (op = HREQ_RDOWN | dir[w].state = DIR_A)
  endexists;
end;

function read_blocked(e: entry_t): boolean;
var l: line_t; w: way_t;
begin
  l := tracker[e].line;
  if older_read_of_line(e) then
    return true;
  end;
  if line_present(l) then
    w := find_way(l);
    if dir[w].state = DIR_T then
      return true;
    end;
    if READ_RECALLS_PEERS & peers_conflict(w, tracker[e].group, tracker[e].op) then
      return job.phase != JOB_IDLE;
    end;
    return false;
  end;
  if free_way_exists() then
    return false;
  end;
  return !victim_exists() | job.phase != JOB_IDLE;
end;

procedure retire(e: entry_t);
var r: rank_t;
begin
  r := tracker[e].rank;
  undefine tracker[e];
  tracker[e].phase := ENTRY_FREE;
  for f: entry_t do
    if live(f) & tracker[f].rank > r then
      tracker[f].rank := tracker[f].rank - 1;
    end;
  end;

  -- BISnps held on this entry replay
  for l: line_t do
    if (bisnp[l].phase = BISNP_WAIT_RETIRE | bisnp[l].phase = BISNP_PARKED) & bisnp[l].entry = e then
      bisnp[l].phase := BISNP_READY;
      bisnp[l].before_read := false;
      undefine bisnp[l].entry;
    end;
  end;
end;

-- SNOOP JOBS

procedure start_job(kind: job_kind_t; w: way_t; op: snp_op_t; targets: array [group_t] of boolean);
begin
  assert job.phase = JOB_IDLE "snoop job slot busy";
  undefine job;
  job.phase := JOB_ISSUE;
  job.kind := kind;
  job.line := dir[w].line;
  job.way := w;
  job.op := op;
  job.prior := dir[w].state;
  job.targets := targets;
  job.waiting := targets;
  job.kept := false;
  job.dirty := false;
  dir[w].state := DIR_T;
end;

-- READ LOOKUP

procedure send_memrd(e: entry_t; w: way_t);
var g: group_t;
begin
  g := tracker[e].group;
  tracker[e].phase := ENTRY_MEMRD;
  tracker[e].way := w;
  tracker[e].had_presence := dir[w].presence[g];
  tracker[e].cmp := false;
  tracker[e].drs := false;
  tracker[e].handshake := false;
  tracker[e].ack_due := false;
  dir[w].presence[g] := true;
  if tracker[e].op = HREQ_RDOWN | dir[w].state = DIR_A then
    dir[w].state := DIR_A;
  else
    dir[w].state := DIR_S;
  end;
  push_req(M2S_MEMRD, tracker[e].op = HREQ_RDOWN, tracker[e].line, e, g);
end;

procedure read_lookup(e: entry_t);
var l: line_t; w: way_t; g: group_t; t: array [group_t] of boolean;
begin
  l := tracker[e].line;
  g := tracker[e].group;
  if read_blocked(e) then
    tracker[e].phase := ENTRY_WAIT;
    return;
  end;

  -- hit
  if line_present(l) then
    w := find_way(l);
    if READ_RECALLS_PEERS & peers_conflict(w, g, tracker[e].op) then
      for h: group_t do
        t[h] := h != g & dir[w].presence[h];
      end;
      start_job(JOB_RECALL, w, SNP_INV, t);
      tracker[e].phase := ENTRY_WAIT;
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

  -- miss in a full set
  w := victim();
  start_job(JOB_EVICT, w, SNP_INV, dir[w].presence);
  tracker[e].phase := ENTRY_WAIT;
end;

-- BISNP LOOKUP

procedure bisnp_lookup(l: line_t);
var e: entry_t; w: way_t; t: array [group_t] of boolean; g: group_t; op: bisnp_op_t;
begin
  op := bisnp[l].op;

  -- tracked read
  if read_out_exists(l) then
    e := read_out(l);
    if !(bisnp[l].before_read & bisnp[l].entry = e) then
      if !tracker[e].cmp then
        bisnp[l].phase := BISNP_PARKED;
        bisnp[l].entry := e;
        bisnp[l].before_read := false;
        tracker[e].ack_due := true;
        push_req(M2S_BICONFLICT, false, l, e, tracker[e].group);
        return;
      end;
      if RETIRE_AT_HANDSHAKE then
        bisnp[l].phase := BISNP_WAIT_RETIRE;
        bisnp[l].entry := e;
        bisnp[l].before_read := false;
        return;
      end;
    end;
  end;

  -- directory miss
  if !line_present(l) then
    push_birsp(BIRSP_I, l);
    undefine bisnp[l];
    bisnp[l].phase := BISNP_IDLE;
    return;
  end;

  w := find_way(l);
  if dir[w].state = DIR_T then
    bisnp[l].phase := BISNP_WAIT_SET;
    return;
  end;

  -- targets, leaving out a read ordered after this BISnp
  t := dir[w].presence;
  if bisnp[l].before_read then
    g := tracker[bisnp[l].entry].group;
    if !(SNOOP_EARLIER_HOLDER & tracker[bisnp[l].entry].had_presence) then
      t[g] := false;
    end;
  end;

  if dir[w].state = DIR_S & op != BISNP_INV then
    push_birsp(BIRSP_S, l);
    undefine bisnp[l];
    bisnp[l].phase := BISNP_IDLE;
    return;
  end;

  if !any_target(t) then
    push_birsp(BIRSP_I, l);
    undefine bisnp[l];
    bisnp[l].phase := BISNP_IDLE;
    return;
  end;

  switch op
    case BISNP_INV: start_job(JOB_BISNP, w, SNP_INV, t);
    case BISNP_DATA: start_job(JOB_BISNP, w, SNP_DATA, t);
    case BISNP_CUR: start_job(JOB_BISNP, w, SNP_CUR, t);
  end;
  job.bisnp := op;
  if bisnp[l].before_read then
    job.kept := true;
    job.kept_group := g;
  end;
  bisnp[l].phase := BISNP_JOB;
  undefine bisnp[l].entry;
  bisnp[l].before_read := false;
end;

-- COMPLETION UPDATE

procedure complete_job();
var w: way_t; l: line_t; empty: boolean;
begin
  w := job.way;
  l := job.line;
  assert dir[w].valid & dir[w].line = l & dir[w].state = DIR_T "completion for a way not in T";

  switch job.kind
    case JOB_EVICT:
      undefine dir[w];
      dir[w].valid := false;

    case JOB_RECALL:
      dir[w].state := job.prior;
      for h: group_t do
        if job.targets[h] then
          dir[w].presence[h] := false;
        end;
      end;
      empty := !any_target(dir[w].presence);
      if empty then
        undefine dir[w];
        dir[w].valid := false;
      end;

    case JOB_BISNP:
      -- the group of a read ordered after the BISnp keeps its bit and the read's state
      dir[w].state := job.prior;
      switch job.bisnp
        case BISNP_INV:
          for h: group_t do
            dir[w].presence[h] := job.kept & h = job.kept_group;
          end;
          if !job.kept then
            undefine dir[w];
            dir[w].valid := false;
          end;
          push_birsp(BIRSP_I, l);
        case BISNP_DATA:
          if !job.kept then
            dir[w].state := DIR_S;
          end;
          push_birsp(BIRSP_S, l);
        case BISNP_CUR:
          push_birsp(BIRSP_E, l);
      end;
      assert bisnp[l].phase = BISNP_JOB "BISnp job without its BISnp";
      undefine bisnp[l];
      bisnp[l].phase := BISNP_IDLE;
  end;
  undefine job;
  job.phase := JOB_IDLE;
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
  push_drs(m.tag, memory[l]);
  granted[m.group] := true;
  granted_line[m.group] := l;
  granted_exclusive[m.group] := exclusive & (m.exclusive | !SHARED_READ_STAYS_SHARED);
end;

function may_grant(m: req_msg; exclusive: boolean): boolean;
begin
  if m.exclusive then
    return exclusive;
  end;
  return !exclusive | (DEVICE_GRANTS_E_ON_SHARED & device_record[m.line] = RECORD_I);
end;

-- START STATE

startstate
begin
  undefine groups;
  undefine inbox;
  undefine snp_rsp;
  undefine req;
  undefine ndr;
  undefine drs;
  undefine rwd;
  undefine bisnp_queue;
  undefine birsp;
  undefine dir;
  undefine tracker;
  undefine hrsp;
  undefine bisnp;
  undefine job;
  undefine held;
  undefine granted_line;
  undefine granted_exclusive;

  for g: group_t do
    for l: line_t do
      groups[g].cache[l] := CACHE_I;
    end;
    groups[g].reading := false;
    inbox[g].count := 0;
    snp_rsp[g].valid := false;
    hrsp[g].valid := false;
    granted[g] := false;
  end;
  req_count := 0;
  ndr_count := 0;
  drs_count := 0;
  rwd_count := 0;
  bisnp_count := 0;
  birsp_count := 0;
  for w: way_t do
    dir[w].valid := false;
  end;
  for e: entry_t do
    tracker[e].phase := ENTRY_FREE;
  end;
  job.phase := JOB_IDLE;
  for l: line_t do
    bisnp[l].phase := BISNP_IDLE;
    memory[l] := 0;
    latest[l] := 0;
    device_record[l] := RECORD_I;
    device_bisnp[l] := false;
    held[l].valid := false;
  end;
end;

-- SLICE: HOST READS

procedure accept_read(g: group_t; l: line_t; op: read_op_t);
var e: entry_t; found: boolean;
begin
  found := false;
  for f: entry_t do
    if !found & !live(f) then
      e := f;
      found := true;
    end;
  end;
  assert found "no tracker entry";
  tracker[e].rank := live_count();
  tracker[e].phase := ENTRY_WAIT;
  tracker[e].group := g;
  tracker[e].line := l;
  tracker[e].op := op;
  read_lookup(e);
end;

-- HOST GROUPS

ruleset g: group_t; l: line_t; op: read_op_t do
  rule "group issues a read"
    !groups[g].reading & exists f: entry_t do !live(f) endexists &
    (groups[g].cache[l] = CACHE_I | (groups[g].cache[l] = CACHE_S & op = HREQ_RDOWN))
  ==>
  begin
    groups[g].reading := true;
    groups[g].read_line := l;
    groups[g].read_op := op;
    accept_read(g, l, op);
  end;
end;

ruleset g: group_t; l: line_t do
  rule "group drops a clean line"
    groups[g].cache[l] = CACHE_S | groups[g].cache[l] = CACHE_E
  ==>
  begin
    groups[g].cache[l] := CACHE_I;
    undefine groups[g].value[l];
  end;
end;

ruleset g: group_t; l: line_t; v: value_t do
  rule "group writes"
    (groups[g].cache[l] = CACHE_E | groups[g].cache[l] = CACHE_M) & groups[g].value[l] != v
  ==>
  begin
    groups[g].cache[l] := CACHE_M;
    groups[g].value[l] := v;
    latest[l] := v;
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
    undefine groups[g].read_op;
    if m.exclusive then
      groups[g].cache[m.line] := CACHE_E;
    else
      groups[g].cache[m.line] := CACHE_S;
    end;
    groups[g].value[m.line] := m.data;
    granted[g] := false;
    undefine granted_line[g];
    undefine granted_exclusive[g];
  end;

  rule "group answers a snoop"
    inbox[g].count > 0 & inbox[g].slot[0].snoop & !snp_rsp[g].valid
  ==>
  var m: host_msg;
  begin
    m := inbox[g].slot[0];
    pop_inbox(g);
    snp_rsp[g].valid := true;
    snp_rsp[g].dirty := groups[g].cache[m.line] = CACHE_M;
    if snp_rsp[g].dirty then
      snp_rsp[g].data := groups[g].value[m.line];
    end;
    switch m.op
      case SNP_INV:
        groups[g].cache[m.line] := CACHE_I;
        undefine groups[g].value[m.line];
      case SNP_DATA:
        if groups[g].cache[m.line] != CACHE_I then
          groups[g].cache[m.line] := CACHE_S;
        end;
      case SNP_CUR:
        if groups[g].cache[m.line] = CACHE_M then
          groups[g].cache[m.line] := CACHE_E;
        end;
    end;
  end;
end;

-- SLICE: REPLAYS AND RETIREMENT

ruleset e: entry_t do
  rule "slice replays a waiting read"
    tracker[e].phase = ENTRY_WAIT & !read_blocked(e)
  ==>
  begin
    read_lookup(e);
  end;

  rule "hrsp_ handshake"
    tracker[e].phase = ENTRY_MEMRD & hrsp[tracker[e].group].valid & hrsp[tracker[e].group].tag = e &
    !tracker[e].handshake & RETIRE_AT_HANDSHAKE
  ==>
  var g: group_t; m: host_msg;
  begin
    g := tracker[e].group;
    undefine m;
    m.snoop := false;
    m.line := hrsp[g].line;
    m.exclusive := hrsp[g].exclusive;
    m.data := hrsp[g].data;
    push_inbox(g, m);
    undefine hrsp[g];
    hrsp[g].valid := false;
    tracker[e].handshake := true;
  end;

  rule "tracker entry retires"
    tracker[e].phase = ENTRY_MEMRD & tracker[e].cmp & tracker[e].drs &
    (tracker[e].handshake | !RETIRE_AT_HANDSHAKE) &
    (!RETIRE_AFTER_ACK | !tracker[e].ack_due)
  ==>
  begin
    retire(e);
  end;
end;

-- without the handshake rule the response leaves on its own after retirement
ruleset g: group_t do
  rule "hrsp_ handshake after retirement"
    hrsp[g].valid & !RETIRE_AT_HANDSHAKE & !(tracker[hrsp[g].tag].phase = ENTRY_MEMRD & tracker[hrsp[g].tag].group = g)
  ==>
  var m: host_msg;
  begin
    undefine m;
    m.snoop := false;
    m.line := hrsp[g].line;
    m.exclusive := hrsp[g].exclusive;
    m.data := hrsp[g].data;
    push_inbox(g, m);
    undefine hrsp[g];
    hrsp[g].valid := false;
  end;
end;

-- SLICE: NDR AND DRS

procedure response_ready(e: entry_t);
var g: group_t;
begin
  if tracker[e].cmp & tracker[e].drs then
    g := tracker[e].group;
    assert !hrsp[g].valid "second response for one group";
    hrsp[g].valid := true;
    hrsp[g].line := tracker[e].line;
    hrsp[g].exclusive := tracker[e].exclusive & (!SHARED_READ_STAYS_SHARED | tracker[e].op = HREQ_RDOWN);
    hrsp[g].data := tracker[e].data;
    hrsp[g].tag := e;
    granted_exclusive[g] := hrsp[g].exclusive;
  end;
end;

rule "slice takes NDR"
  ndr_count > 0
==>
var m: ndr_msg; e: entry_t; l: line_t; late: boolean;
begin
  m := ndr[0];
  pop_ndr();
  e := m.tag;
  switch m.op
    case NDR_CMP:
      assert job.phase = JOB_WRITEBACK "unexpected Cmp for an RwD";
      complete_job();

    case NDR_CMP_S, NDR_CMP_E:
      assert tracker[e].phase = ENTRY_MEMRD & !tracker[e].cmp "unexpected read Cmp";
      tracker[e].cmp := true;
      tracker[e].exclusive := m.op = NDR_CMP_E;
      response_ready(e);

    case NDR_BICONFACK:
      assert tracker[e].phase = ENTRY_MEMRD & tracker[e].ack_due "unexpected BIConflictAck";
      tracker[e].ack_due := false;
      l := tracker[e].line;
      assert bisnp[l].phase = BISNP_PARKED & bisnp[l].entry = e "BIConflictAck without a parked BISnp";
      if NDR_ORDER_DECIDES then
        late := tracker[e].cmp;
      else
        late := tracker[e].drs;
      end;
      if late then
        if RETIRE_AT_HANDSHAKE then
          bisnp[l].phase := BISNP_WAIT_RETIRE;
        else
          bisnp[l].phase := BISNP_READY;
          bisnp[l].before_read := false;
          undefine bisnp[l].entry;
        end;
      else
        bisnp[l].phase := BISNP_READY;
        bisnp[l].before_read := true;
      end;
  end;
end;

rule "slice takes DRS"
  drs_count > 0
==>
var m: drs_msg; e: entry_t;
begin
  m := drs[0];
  pop_drs();
  e := m.tag;
  assert tracker[e].phase = ENTRY_MEMRD & !tracker[e].drs "unexpected DRS";
  tracker[e].drs := true;
  tracker[e].data := m.data;
  response_ready(e);
end;

-- SLICE: BISNPS

rule "slice takes a BISnp"
  bisnp_count > 0
==>
var m: bisnp_msg;
begin
  m := bisnp_queue[0];
  pop_bisnp();
  assert bisnp[m.line].phase = BISNP_IDLE "second BISnp for a line";
  bisnp[m.line].op := m.op;
  bisnp[m.line].before_read := false;
  bisnp_lookup(m.line);
end;

ruleset l: line_t do
  rule "slice replays a BISnp"
    bisnp[l].phase = BISNP_READY |
    (bisnp[l].phase = BISNP_WAIT_SET & !(line_present(l) & dir[find_way(l)].state = DIR_T))
  ==>
  begin
    bisnp_lookup(l);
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
    snp_rsp[g].valid
  ==>
  begin
    assert job.phase = JOB_COLLECT & job.waiting[g] "unexpected snoop response";
    job.waiting[g] := false;
    if snp_rsp[g].dirty then
      assert !job.dirty "two dirty responses";
      job.dirty := true;
      job.data := snp_rsp[g].data;
    end;
    undefine snp_rsp[g];
    snp_rsp[g].valid := false;

    if !any_target(job.waiting) then
      if job.dirty then
        assert rwd_count = 0 "RwD overflow";
        rwd.line := job.line;
        rwd.data := job.data;
        rwd_count := 1;
        job.phase := JOB_WRITEBACK;
      else
        complete_job();
      end;
    end;
  end;
end;

-- DEVICE

ruleset l: line_t; op: bisnp_op_t do
  rule "device sends a BISnp"
    device_record[l] != RECORD_I & !device_bisnp[l] & (DEVICE_BISNP_CUR | op != BISNP_CUR) &
    (DEVICE_BISNP_DATA | op != BISNP_DATA)
  ==>
  begin
    device_bisnp[l] := true;
    bisnp_queue[bisnp_count].op := op;
    bisnp_queue[bisnp_count].line := l;
    bisnp_count := bisnp_count + 1;
  end;
end;

ruleset l: line_t; v: value_t do
  rule "peer writes"
    device_record[l] = RECORD_I & !device_bisnp[l] & memory[l] != v
  ==>
  begin
    memory[l] := v;
    latest[l] := v;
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

rule "device takes RwD"
  rwd_count > 0
==>
begin
  memory[rwd.line] := rwd.data;
  undefine rwd;
  rwd_count := 0;
  push_ndr(NDR_CMP, 0);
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
  assert m.op = BIRSP_E | memory[l] = latest[l] "dirty data missed memory before BIRsp";
  switch m.op
    case BIRSP_I:
      assert forall g: group_t do
        groups[g].cache[l] = CACHE_I & !(granted[g] & granted_line[g] = l)
      endforall "BIRspI while a group holds the line or will get it";
      device_record[l] := RECORD_I;
    case BIRSP_S:
      assert forall g: group_t do
        groups[g].cache[l] != CACHE_E & groups[g].cache[l] != CACHE_M &
        !(granted[g] & granted_line[g] = l & granted_exclusive[g])
      endforall "BIRspS while a group holds the line exclusive";
      device_record[l] := RECORD_S;
    case BIRSP_E:
      device_record[l] := RECORD_E;
  end;
  device_bisnp[l] := false;
end;

-- PROPERTIES

invariant "single writer or many readers"
  forall l: line_t do forall g: group_t do forall h: group_t do
    g = h | groups[g].cache[l] = CACHE_I | groups[h].cache[l] = CACHE_I |
    (groups[g].cache[l] = CACHE_S & groups[h].cache[l] = CACHE_S)
  endforall endforall endforall;

invariant "every copy holds the latest value"
  forall l: line_t do forall g: group_t do
    groups[g].cache[l] = CACHE_I | groups[g].value[l] = latest[l]
  endforall endforall;

invariant "device record covers the groups"
  forall l: line_t do forall g: group_t do
    (groups[g].cache[l] = CACHE_I | device_record[l] != RECORD_I) &
    (groups[g].cache[l] = CACHE_I | groups[g].cache[l] = CACHE_S | device_record[l] = RECORD_E)
  endforall endforall;

liveness "every request completes"
  req_count = 0 & ndr_count = 0 & drs_count = 0 & bisnp_count = 0 & birsp_count = 0 &
  rwd_count = 0 & job.phase = JOB_IDLE &
  forall g: group_t do !groups[g].reading & inbox[g].count = 0 endforall &
  forall l: line_t do !device_bisnp[l] & !held[l].valid endforall;
