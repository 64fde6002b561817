-- Pauri-UMB protocol core, message level

const
  HANDLES: 2;
  CHUNKS: 3;
  CAM_ENTRIES: 1;
  SOURCES: 2;
  MESSAGES: 2;
  MAX_PACKETS: 2;
  RING_SLOTS: 2;
  COMMAND_DEPTH: 1;
  NOTICE_DEPTH: 1;
  SPILL_HANDLES: 1;
  SPILL_CHUNKS: 2;
  CORE_RESETS: 1;
  MATCH_RESETS: 1;
  BAD_RELEASES: 1;
  SPILL_ARRIVING: true;
  SPILL_TAIL_TAGGED: true;

type
  handle_t: scalarset(HANDLES);
  chunk_t: scalarset(CHUNKS);
  source_t: scalarset(SOURCES);
  message_t: scalarset(MESSAGES);
  entry_t: 0..CAM_ENTRIES-1;
  entry_search_t: 0..CAM_ENTRIES;
  offset_t: 0..MAX_PACKETS-1;
  length_t: 1..MAX_PACKETS;
  progress_t: 0..MAX_PACKETS;
  generation_t: 0..1;
  reuse_t: 0..2;
  ring_t: 0..RING_SLOTS-1;
  ring_count_t: 0..RING_SLOTS;
  distance_t: 0..RING_SLOTS+1;
  reason_t: 0..6;

  handle_state_t: enum { H_FREE, H_STORED, H_MOVING, H_SPILLING };
  kind_t: enum { K_STORE, K_HOLD, K_USER, K_SPILL, K_DROP };
  opcode_t: enum { OP_ACKNOWLEDGE, OP_MOVE, OP_DISCARD, OP_RELEASE };
  notice_kind_t: enum { N_ARRIVED, N_MOVED, N_SPILLED, N_ERROR, N_RESET, N_TAGGED };
  destination_t: enum { D_USER, D_RING, D_TAGGED };
  engine_t: enum { MOVER, SPILLER };
  phase_t: enum { E_IDLE, E_RESERVE, E_WALK, E_CLOSE, E_FINISH };
  egress_owner_t: enum { G_NONE, G_MOVER, G_SPILLER };
  view_status_t: enum { V_NONE, V_KNOWN, V_SENT };
  reset_notice_t: enum { R_NONE, R_PENDING, R_QUEUED };
  slot_state_t: enum { S_FREE, S_RESERVED, S_WRITTEN };

  -- Fields named message, context, delivered, reuse, held and bad, and the
  -- announced and orphan flags outside the handle table, exist only in the
  -- model.

  -- handle state and generation in flops, UMT word B for the rest; drained
  -- marks a claimed handle whose stored beats have all been read
  handle_r: record
    state: handle_state_t;
    generation: generation_t;
    head: chunk_t;
    tail: chunk_t;
    length: length_t;
    drained: boolean;
    announced: boolean;
    message: message_t;
  end;

  -- link word, and the packet that the chunk holds
  link_r: record
    next: chunk_t;
    has_next: boolean;
    last: boolean;
    owner: handle_t;
    generation: generation_t;
    message: message_t;
    offset: offset_t;
  end;

  entry_r: record
    valid: boolean;
    key: message_t;
    kind: kind_t;
    handle: handle_t;
    generation: generation_t;
    context: message_t;
    delivered: progress_t;
    ring_next: ring_count_t;
    announced: boolean;
    orphan: boolean;
    recent: boolean;
  end;

  -- A release carries its new read pointer as a distance from the current
  -- one, which every accepted release lowers. A bad release stands for one
  -- far beyond the write pointer and keeps its distance.
  command_r: record
    opcode: opcode_t;
    handle: handle_t;
    generation: generation_t;
    head: chunk_t;
    context: message_t;
    distance: distance_t;
    unacknowledged: boolean;
    reuse: reuse_t;
    orphan: boolean;
    held: boolean;
    bad: boolean;
  end;

  notice_r: record
    kind: notice_kind_t;
    handle: handle_t;
    generation: generation_t;
    head: chunk_t;
    message: message_t;
    reuse: reuse_t;
    announced: boolean;
    orphan: boolean;
  end;

  engine_r: record
    phase: phase_t;
    command: command_r;
    handle: handle_t;
    current: chunk_t;
    emitted: boolean;
    final_known: boolean;
    final: chunk_t;
    held: boolean;
    entry: entry_t;
    delivered: progress_t;
    ring_next: ring_count_t;
  end;

  source_r: record
    active: boolean;
    message: message_t;
    length: length_t;
    long: boolean;
    next: offset_t;
  end;

  forward_r: record
    valid: boolean;
    destination: destination_t;
    context: message_t;
    message: message_t;
    offset: offset_t;
    last: boolean;
    ring: ring_t;
    handle: handle_t;
    generation: generation_t;
    announced: boolean;
    orphan: boolean;
  end;

  -- ring slots from the read pointer on, each with the beat reserved for it
  slot_r: record
    state: slot_state_t;
    message: message_t;
    offset: offset_t;
  end;

  view_r: record
    status: view_status_t;
    head: chunk_t;
    message: message_t;
    reuse: reuse_t;
  end;

var
  core_in_reset: boolean;
  match_in_reset: boolean;
  core_resets_left: 0..CORE_RESETS;
  match_resets_left: 0..MATCH_RESETS;
  reset_notice: reset_notice_t;
  acknowledge_wait: boolean;

  -- parser and ingress
  source: array [source_t] of source_r;
  ingress_valid: boolean;
  ingress_source: source_t;

  -- protocol core
  handle: array [handle_t] of handle_r;
  scan: array [handle_t] of boolean;
  chunk_free: array [chunk_t] of boolean;
  link: array [chunk_t] of link_r;
  cam: array [entry_t] of entry_r;
  engine: array [engine_t] of engine_r;
  egress_owner: egress_owner_t;
  forward: forward_r;
  sweeping: boolean;

  -- overflow ring in host memory
  ring: array [ring_t] of slot_r;
  ring_used: ring_count_t;

  -- clock-crossing FIFOs
  commands: array [0..COMMAND_DEPTH-1] of command_r;
  command_count: 0..COMMAND_DEPTH;
  notices: array [0..NOTICE_DEPTH-1] of notice_r;
  notice_count: 0..NOTICE_DEPTH;

  -- matcher and host, which know a message by handle and generation
  view: array [handle_t] of array [generation_t] of view_r;
  presented_valid: boolean;
  presented: command_r;
  acknowledge_due: boolean;
  view_before_reset: boolean;
  bad_releases_left: 0..BAD_RELEASES;


-- Occupancy and search

-- A claimed handle whose stored beats have been read no longer counts.
function used_handles(): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if handle[h].state != H_FREE & !handle[h].drained then n := n + 1; end;
  end;
  return n;
end;

function used_chunks(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk_t do
    if !chunk_free[c] then n := n + 1; end;
  end;
  return n;
end;

function entry_for(m: message_t): entry_search_t;
begin
  for i: entry_t do
    if cam[i].valid & cam[i].key = m then return i; end;
  end;
  return CAM_ENTRIES;
end;

function free_entry(): entry_search_t;
begin
  for i: entry_t do
    if !cam[i].valid then return i; end;
  end;
  return CAM_ENTRIES;
end;

function owner_of(e: engine_t): egress_owner_t;
begin
  if e = MOVER then return G_MOVER; else return G_SPILLER; end;
end;

function is_discard(e: engine_t): boolean;
begin
  return e = MOVER & engine[e].command.opcode = OP_DISCARD;
end;

function owns_handle(e: engine_t): boolean;
begin
  return engine[e].phase != E_IDLE;
end;

function is_release(c: command_r): boolean;
begin
  return c.opcode = OP_RELEASE;
end;

function names_message(c: command_r; m: message_t): boolean;
begin
  return (c.opcode = OP_MOVE | c.opcode = OP_DISCARD) & c.context = m;
end;

-- A message id is reused only once nothing refers to the old message.
function message_referenced(m: message_t): boolean;
begin
  if exists s: source_t do source[s].active & source[s].message = m end then return true; end;
  if exists h: handle_t do handle[h].state != H_FREE & handle[h].message = m end then return true; end;
  if exists i: entry_t do cam[i].valid & cam[i].key = m end then return true; end;
  if exists i: entry_t do
       cam[i].valid & !isundefined(cam[i].context) & cam[i].context = m
     end then return true; end;
  if forward.valid & forward.message = m then return true; end;
  if forward.valid & !isundefined(forward.context) & forward.context = m then return true; end;
  if exists j: ring_t do ring[j].state != S_FREE & ring[j].message = m end then return true; end;
  if exists h: handle_t do exists g: generation_t do
       view[h][g].status != V_NONE & view[h][g].message = m
     end end then return true; end;
  if presented_valid & names_message(presented, m) then return true; end;
  if exists i: 0..COMMAND_DEPTH-1 do i < command_count & names_message(commands[i], m) end then
    return true;
  end;
  if exists i: 0..NOTICE_DEPTH-1 do
       i < notice_count & (notices[i].kind = N_ARRIVED | notices[i].kind = N_TAGGED)
       & notices[i].message = m
     end then return true; end;
  if engine[MOVER].phase != E_IDLE & !isundefined(engine[MOVER].command.context)
     & engine[MOVER].command.context = m then return true; end;
  return false;
end;


-- Clock-crossing FIFOs

function mcmd_ready(): boolean;
begin
  return !core_in_reset & !match_in_reset & reset_notice = R_NONE & command_count < COMMAND_DEPTH;
end;

-- The FIFO takes nothing while the match domain is in reset, so notices wait.
function notice_room(): boolean;
begin
  return !match_in_reset & notice_count < NOTICE_DEPTH & reset_notice != R_PENDING;
end;

procedure push_notice(kind: notice_kind_t);
begin
  assert notice_room() | kind = N_RESET "notice sent without room";
  undefine notices[notice_count];
  notices[notice_count].kind := kind;
  notice_count := notice_count + 1;
end;

procedure notice_arrived(h: handle_t);
var n: 0..NOTICE_DEPTH-1;
begin
  push_notice(N_ARRIVED);
  n := notice_count - 1;
  notices[n].handle := h;
  notices[n].generation := handle[h].generation;
  notices[n].head := handle[h].head;
  notices[n].message := handle[h].message;
  notices[n].reuse := 0;
  handle[h].announced := true;
end;

procedure notice_done(kind: notice_kind_t; h: handle_t; g: generation_t; announced: boolean; orphan: boolean);
var n: 0..NOTICE_DEPTH-1;
begin
  push_notice(kind);
  n := notice_count - 1;
  notices[n].handle := h;
  notices[n].generation := g;
  notices[n].announced := announced;
  notices[n].orphan := orphan;
end;

procedure flush_commands();
begin
  for i: 0..COMMAND_DEPTH-1 do undefine commands[i]; end;
  command_count := 0;
end;

procedure flush_notices();
begin
  for i: 0..NOTICE_DEPTH-1 do undefine notices[i]; end;
  notice_count := 0;
end;


-- Tables

-- The generation stays with the handle and counts its reuses.
procedure release_handle(h: handle_t);
var g: generation_t;
begin
  g := handle[h].generation;
  undefine handle[h];
  handle[h].state := H_FREE;
  handle[h].announced := false;
  handle[h].drained := false;
  handle[h].generation := 1 - g;
end;

procedure release_chunk(c: chunk_t);
begin
  chunk_free[c] := true;
  undefine link[c];
end;

procedure release_entry(i: entry_t);
begin
  undefine cam[i];
  cam[i].valid := false;
end;

procedure engine_idle(e: engine_t);
begin
  undefine engine[e];
  engine[e].phase := E_IDLE;
end;

-- Every allocation of a handle ages what the matcher holds for it.
procedure age_references(h: handle_t);
begin
  for g: generation_t do
    if view[h][g].status != V_NONE & view[h][g].reuse < 2 then
      view[h][g].reuse := view[h][g].reuse + 1;
    end;
  end;
  if presented_valid & !is_release(presented) & presented.opcode != OP_ACKNOWLEDGE
     & presented.handle = h & presented.reuse < 2 then
    presented.reuse := presented.reuse + 1;
  end;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_count & !is_release(commands[i]) & commands[i].opcode != OP_ACKNOWLEDGE
       & commands[i].handle = h & commands[i].reuse < 2 then
      commands[i].reuse := commands[i].reuse + 1;
    end;
  end;
  for i: 0..NOTICE_DEPTH-1 do
    if i < notice_count & notices[i].kind = N_ARRIVED & notices[i].handle = h
       & notices[i].reuse < 2 then
      notices[i].reuse := notices[i].reuse + 1;
    end;
  end;
end;


-- Overflow ring

procedure reserve_slot(j: ring_t; m: message_t; o: offset_t);
begin
  assert ring[j].state = S_FREE "ring space reserved twice";
  ring[j].state := S_RESERVED;
  ring[j].message := m;
  ring[j].offset := o;
end;

procedure write_slot(j: ring_count_t; m: message_t; o: offset_t);
begin
  assert j < RING_SLOTS & ring[j].state = S_RESERVED & ring[j].message = m & ring[j].offset = o
    "a ring beat goes to space not reserved for it";
  ring[j].state := S_WRITTEN;
end;

-- slots from the read pointer that the host has received
function received(): ring_count_t;
begin
  for j: ring_t do
    if ring[j].state != S_WRITTEN then return j; end;
  end;
  return RING_SLOTS;
end;

-- what the host has already asked for
function release_sent(): distance_t;
var d: distance_t;
begin
  d := 0;
  if presented_valid & is_release(presented) & !presented.bad & !presented.held
     & presented.distance > d then
    d := presented.distance;
  end;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_count & is_release(commands[i]) & !commands[i].bad
       & !commands[i].unacknowledged & commands[i].distance > d then
      d := commands[i].distance;
    end;
  end;
  return d;
end;

procedure lower_distance(var c: command_r; d: ring_count_t);
begin
  if is_release(c) & !c.bad & !c.held & (isundefined(c.unacknowledged) | !c.unacknowledged) then
    assert c.distance >= d "a later release asks for less than an earlier one";
    c.distance := c.distance - d;
  end;
end;

-- The read pointer moves by d, and every position kept from it moves back.
procedure advance_read(d: ring_count_t);
begin
  for j: ring_t do
    if j < d then
      assert ring[j].state = S_WRITTEN "the host releases a beat that it has not received";
    end;
  end;
  for j: ring_t do
    if j + d < RING_SLOTS then
      ring[j] := ring[j + d];
    else
      undefine ring[j];
      ring[j].state := S_FREE;
    end;
  end;
  ring_used := ring_used - d;
  -- An engine whose beats are all in the ring may be passed.
  if engine[SPILLER].phase != E_IDLE & !isundefined(engine[SPILLER].ring_next) then
    if engine[SPILLER].ring_next >= d then
      engine[SPILLER].ring_next := engine[SPILLER].ring_next - d;
    else
      undefine engine[SPILLER].ring_next;
    end;
  end;
  for i: entry_t do
    if cam[i].valid & !isundefined(cam[i].ring_next) then
      assert cam[i].ring_next >= d "a release passes a beat still to be forwarded";
      cam[i].ring_next := cam[i].ring_next - d;
    end;
  end;
  if forward.valid & forward.destination != D_USER then
    assert forward.ring >= d "a release passes a forwarded beat";
    forward.ring := forward.ring - d;
  end;
  if presented_valid then lower_distance(presented, d); end;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_count then lower_distance(commands[i], d); end;
  end;
end;

function spill_reserving(): boolean;
begin
  return engine[SPILLER].phase = E_RESERVE;
end;

-- A tagged beat takes 64 bytes of ring, and never while the spill engine
-- waits for its own space.
function tag_room(): boolean;
begin
  return ring_used < RING_SLOTS & !spill_reserving() & !forward.valid;
end;


-- Chains, from where their owner reads next

function has_chain(h: handle_t): boolean;
begin
  return handle[h].state != H_FREE & !handle[h].drained;
end;

function chain_start(h: handle_t): chunk_t;
begin
  for e: engine_t do
    if owns_handle(e) & engine[e].phase != E_RESERVE & engine[e].handle = h then
      return engine[e].current;
    end;
  end;
  return handle[h].head;
end;

function chain_holds(h: handle_t; c: chunk_t): boolean;
var p: chunk_t;
begin
  p := chain_start(h);
  for i: chunk_t do
    if p = c then return true; end;
    if p = handle[h].tail | chunk_free[p] then return false; end;
    if !link[p].has_next then return false; end;
    p := link[p].next;
  end;
  return false;
end;

function holders(c: chunk_t): 0..HANDLES;
var n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if has_chain(h) then
      if chain_holds(h, c) then n := n + 1; end;
    end;
  end;
  return n;
end;

function chain_consistent(h: handle_t): boolean;
var p: chunk_t;
begin
  p := chain_start(h);
  for i: chunk_t do
    if chunk_free[p] then return false; end;
    if link[p].owner != h | link[p].generation != handle[h].generation then return false; end;
    if link[p].message != handle[h].message then return false; end;
    if p = handle[h].tail then return true; end;
    if !link[p].has_next then return false; end;
    if chunk_free[link[p].next] then return false; end;
    if link[link[p].next].offset != link[p].offset + 1 then return false; end;
    p := link[p].next;
  end;
  return false;
end;


-- Start and resets

procedure clear_core();
begin
  for h: handle_t do
    undefine handle[h];
    handle[h].state := H_FREE;
    handle[h].announced := false;
    handle[h].drained := false;
    handle[h].generation := 0;
    scan[h] := false;
  end;
  for c: chunk_t do release_chunk(c); end;
  for i: entry_t do release_entry(i); end;
  for e: engine_t do engine_idle(e); end;
  egress_owner := G_NONE;
  undefine forward;
  forward.valid := false;
  sweeping := false;
  for j: ring_t do
    undefine ring[j];
    ring[j].state := S_FREE;
  end;
  ring_used := 0;
end;

procedure clear_view();
begin
  for h: handle_t do
    for g: generation_t do
      undefine view[h][g];
      view[h][g].status := V_NONE;
    end;
  end;
end;

startstate
begin
  core_in_reset := false;
  match_in_reset := false;
  core_resets_left := CORE_RESETS;
  match_resets_left := MATCH_RESETS;
  reset_notice := R_NONE;
  acknowledge_wait := false;
  for s: source_t do
    undefine source[s];
    source[s].active := false;
  end;
  ingress_valid := false;
  undefine ingress_source;
  clear_core();
  flush_commands();
  flush_notices();
  clear_view();
  presented_valid := false;
  undefine presented;
  acknowledge_due := false;
  view_before_reset := false;
  bad_releases_left := BAD_RELEASES;
end;

-- The wait for the acknowledge starts as mcmd_ready falls for the reset.
rule "core reset asserted"
  !core_in_reset & core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  core_in_reset := true;
  clear_core();
  flush_commands();
  flush_notices();
  reset_notice := R_NONE;
  acknowledge_wait := true;

  -- what the matcher built before the reset
  if presented_valid & presented.opcode != OP_ACKNOWLEDGE then presented.held := true; end;
  view_before_reset := true;
end;

rule "core reset released"
  core_in_reset
==>
begin
  core_in_reset := false;
  reset_notice := R_PENDING;
end;

rule "match reset asserted"
  !match_in_reset & match_resets_left > 0
==>
begin
  match_resets_left := match_resets_left - 1;
  match_in_reset := true;
  clear_view();
  presented_valid := false;
  undefine presented;
  acknowledge_due := false;
  view_before_reset := false;
  flush_commands();
  flush_notices();

  -- what the matcher held before its reset
  for h: handle_t do
    handle[h].announced := false;
    scan[h] := false;
  end;
  if engine[MOVER].phase != E_IDLE then engine[MOVER].command.orphan := true; end;
  for i: entry_t do
    if cam[i].valid then
      cam[i].orphan := true;
      cam[i].announced := false;
    end;
  end;
  if forward.valid & forward.last & forward.destination != D_TAGGED then
    forward.orphan := true;
    forward.announced := false;
  end;

  -- The matcher starts empty, so a RESET lost in the flush and the
  -- acknowledge are no longer awaited.
  if reset_notice = R_QUEUED then reset_notice := R_NONE; end;
  if !core_in_reset then acknowledge_wait := false; end;
end;

rule "match reset released"
  match_in_reset
==>
begin
  match_in_reset := false;
  for h: handle_t do scan[h] := true; end;
end;

rule "core sends RESET"
  !core_in_reset & !match_in_reset & reset_notice = R_PENDING & notice_count < NOTICE_DEPTH
==>
begin
  push_notice(N_RESET);
  reset_notice := R_QUEUED;
end;

-- The scan runs in handle order. Taking the handles in any order covers it.
ruleset h: handle_t do
  rule "core announces a stored message again"
    !core_in_reset & scan[h] & (handle[h].state != H_STORED | notice_room())
  ==>
  begin
    if handle[h].state = H_STORED then
      cover "scan announces a stored message" true;
      notice_arrived(h);
    end;
    scan[h] := false;
  end;
end;


-- Parser

ruleset s: source_t; n: length_t; long: boolean; m: message_t do
  rule "source starts a message"
    !source[s].active & !ingress_valid & (n > 1 -> long) & !message_referenced(m)
  ==>
  begin
    source[s].active := true;
    source[s].message := m;
    source[s].length := n;
    source[s].long := long;
    source[s].next := 0;
    ingress_valid := true;
    ingress_source := s;
  end;
end;

ruleset s: source_t do
  rule "source presents its next packet"
    source[s].active & !ingress_valid & source[s].next > 0
  ==>
  begin
    ingress_valid := true;
    ingress_source := s;
  end;
end;

-- The rest of the message never comes.
ruleset s: source_t do
  rule "link layer loses a tail"
    source[s].active & source[s].next > 0 & !(ingress_valid & ingress_source = s)
  ==>
  begin
    undefine source[s];
    source[s].active := false;
  end;
end;


-- Classify

function first_packet(): boolean;
begin
  return source[ingress_source].next = 0;
end;

-- A message longer than one beat takes a CAM entry at its first beat.
function first_packet_tagged(): boolean;
begin
  return first_packet() & source[ingress_source].long & free_entry() = CAM_ENTRIES;
end;

function packet_has_entry(): boolean;
begin
  return entry_for(source[ingress_source].message) < CAM_ENTRIES;
end;

function packet_kind(): kind_t;
begin
  return cam[entry_for(source[ingress_source].message)].kind;
end;

function packet_is_last(): boolean;
begin
  return source[ingress_source].next = source[ingress_source].length - 1;
end;

procedure finish_packet(last: boolean);
var s: source_t;
begin
  s := ingress_source;
  if last then
    undefine source[s];
    source[s].active := false;
  else
    source[s].next := source[s].next + 1;
  end;
  ingress_valid := false;
  undefine ingress_source;
end;

procedure write_link(c: chunk_t; h: handle_t; m: message_t; offset: offset_t; last: boolean);
begin
  chunk_free[c] := false;
  undefine link[c];
  link[c].has_next := false;
  link[c].last := last;
  link[c].owner := h;
  link[c].generation := handle[h].generation;
  link[c].message := m;
  link[c].offset := offset;
end;

-- A forwarded last packet carries what its MOVED or SPILLED notice needs.
procedure forward_packet(i: entry_t; destination: destination_t; m: message_t; offset: offset_t; last: boolean);
begin
  assert cam[i].delivered = offset "a forwarded packet overtakes a stored one";
  forward.valid := true;
  forward.destination := destination;
  forward.message := m;
  forward.offset := offset;
  forward.last := last;
  if destination = D_USER then
    forward.context := cam[i].context;
  else
    forward.ring := cam[i].ring_next;
    cam[i].ring_next := cam[i].ring_next + 1;
  end;
  if last then
    forward.handle := cam[i].handle;
    forward.generation := cam[i].generation;
    forward.announced := cam[i].announced;
    forward.orphan := cam[i].orphan;
    release_entry(i);
  else
    cam[i].delivered := offset + 1;
    if destination = D_USER then cam[i].recent := true; end;
  end;
end;

ruleset h: handle_t; c: chunk_t do
  rule "classify opens a message"
    !core_in_reset & !sweeping & ingress_valid & first_packet() & !first_packet_tagged()
    & handle[h].state = H_FREE & chunk_free[c] & notice_room()
  ==>
  var s: source_t; m: message_t; last: boolean; i: entry_search_t;
  begin
    s := ingress_source;
    m := source[s].message;
    last := source[s].length = 1;
    age_references(h);
    write_link(c, h, m, 0, last);
    handle[h].state := H_STORED;
    handle[h].head := c;
    handle[h].tail := c;
    handle[h].length := source[s].length;
    handle[h].message := m;
    notice_arrived(h);
    if !last then
      i := free_entry();
      cam[i].valid := true;
      cam[i].key := m;
      cam[i].kind := K_STORE;
      cam[i].handle := h;
      cam[i].generation := handle[h].generation;
      cam[i].announced := false;
      cam[i].orphan := false;
    end;
    finish_packet(last);
  end;
end;

ruleset c: chunk_t do
  rule "classify stores a packet"
    !core_in_reset & !sweeping & ingress_valid & !first_packet() & packet_has_entry()
    & packet_kind() = K_STORE & chunk_free[c]
  ==>
  var s: source_t; m: message_t; o: offset_t; last: boolean; i: entry_t; h: handle_t;
  begin
    s := ingress_source;
    m := source[s].message;
    o := source[s].next;
    last := packet_is_last();
    i := entry_for(m);
    h := cam[i].handle;
    write_link(c, h, m, o, last);
    link[handle[h].tail].next := c;
    link[handle[h].tail].has_next := true;
    handle[h].tail := c;
    if last then release_entry(i); end;
    finish_packet(last);
  end;
end;

-- A message without an entry goes to the ring beat by beat, and the host
-- places each beat by its tag.
rule "classify tags a packet"
  !core_in_reset & !sweeping & ingress_valid & (first_packet_tagged() | (!first_packet() & !packet_has_entry()))
  & tag_room() & (!first_packet() | notice_room())
==>
var s: source_t; m: message_t; o: offset_t; n: 0..NOTICE_DEPTH-1;
begin
  s := ingress_source;
  m := source[s].message;
  o := source[s].next;
  if first_packet() then
    cover "first packet tagged at a full CAM" true;
    push_notice(N_TAGGED);
    n := notice_count - 1;
    notices[n].message := m;
  else
    cover "later packet without an entry tagged" true;
  end;
  reserve_slot(ring_used, m, o);
  forward.valid := true;
  forward.destination := D_TAGGED;
  forward.message := m;
  forward.offset := o;
  forward.last := packet_is_last();
  forward.ring := ring_used;
  ring_used := ring_used + 1;
  finish_packet(packet_is_last());
end;

function forward_can_go(): boolean;
begin
  if first_packet() | !packet_has_entry() then return false; end;
  switch packet_kind()
    case K_USER, K_SPILL: return !forward.valid;
    case K_DROP: return !packet_is_last() | notice_room();
  end;
  return false;
end;

rule "classify forwards or drops a packet"
  !core_in_reset & !sweeping & ingress_valid & forward_can_go()
==>
var s: source_t; m: message_t; o: offset_t; last: boolean; i: entry_t; h: handle_t;
begin
  s := ingress_source;
  m := source[s].message;
  o := source[s].next;
  last := packet_is_last();
  i := entry_for(m);
  switch cam[i].kind
    case K_USER:
      cover "packet forwarded to the user buffer" true;
      forward_packet(i, D_USER, m, o, last);
    case K_SPILL:
      cover "packet forwarded to the overflow ring" true;
      forward_packet(i, D_RING, m, o, last);
    case K_DROP:
      cover "packet of a discarded message dropped" true;
      assert cam[i].delivered = o "a packet of a discarded message overtakes a stored one";
      if last then
        h := cam[i].handle;
        assert handle[h].state = H_MOVING & handle[h].drained "a dropped message lost its handle";
        notice_done(N_MOVED, h, cam[i].generation, true, cam[i].orphan);
        release_entry(i);
        release_handle(h);
      else
        cam[i].delivered := o + 1;
        cam[i].recent := true;
      end;
  else
    error "classify took a packet that it must hold";
  end;
  finish_packet(last);
end;

ruleset e: engine_t do
  rule "classify closes an entry"
    !core_in_reset & engine[e].phase = E_CLOSE
  ==>
  var h: handle_t; i: entry_search_t;
  begin
    h := engine[e].handle;
    assert (e = MOVER & handle[h].state = H_MOVING) | (e = SPILLER & handle[h].state = H_SPILLING)
      "close request for a handle that the engine does not own";
    i := CAM_ENTRIES;
    for j: entry_t do
      if cam[j].valid & cam[j].kind = K_STORE & cam[j].handle = h then i := j; end;
    end;
    if i < CAM_ENTRIES then
      cover "close sets HOLD" true;
      cam[i].kind := K_HOLD;
      engine[e].held := true;
      engine[e].entry := i;
    else
      cover "close finds the message complete" true;
    end;
    engine[e].final_known := true;
    engine[e].final := handle[h].tail;
    engine[e].phase := E_WALK;
  end;
end;


-- Expiry

-- STORE and HOLD entries never expire and the open sets the flag, so only
-- USER and DROP entries keep one.
function expires(i: entry_t): boolean;
begin
  return cam[i].valid & (cam[i].kind = K_USER | cam[i].kind = K_DROP) & !cam[i].recent;
end;

procedure clear_recent();
begin
  for i: entry_t do
    if cam[i].valid & (cam[i].kind = K_USER | cam[i].kind = K_DROP) then
      cam[i].recent := false;
    end;
  end;
end;

-- A tick may come between any two packets. It is left out while no entry
-- can expire, so that it never hides a deadlock.
rule "prescaler ticks"
  !core_in_reset & !sweeping
  & exists i: entry_t do cam[i].valid & (cam[i].kind = K_USER | cam[i].kind = K_DROP) end
==>
begin
  if exists i: entry_t do expires(i) end then
    sweeping := true;
  else
    clear_recent();
  end;
end;

ruleset i: entry_t do
  rule "classify releases an expired entry"
    !core_in_reset & sweeping & expires(i) & notice_room()
  ==>
  var h: handle_t;
  begin
    h := cam[i].handle;
    assert handle[h].state = H_MOVING & handle[h].drained & handle[h].generation = cam[i].generation
      "an expired entry's message lost its handle";
    if cam[i].kind = K_USER then
      cover "expired USER entry released" true;
    else
      cover "expired DROP entry released" true;
    end;
    if exists s: source_t do source[s].active & source[s].message = cam[i].key end then
      cover "entry expires ahead of a late tail" true;
    end;
    notice_done(N_MOVED, h, cam[i].generation, true, cam[i].orphan);
    release_entry(i);
    release_handle(h);
  end;
end;

-- An entry opened during the sweep loses its flag with the others.
rule "classify ends the expiry sweep"
  !core_in_reset & sweeping & !exists i: entry_t do expires(i) end
==>
begin
  clear_recent();
  sweeping := false;
end;


-- Egress

-- A held message keeps its handle until its last packet has left.
rule "egress sends a forwarded packet"
  !core_in_reset & forward.valid & egress_owner = G_NONE
  & (!forward.last | forward.destination = D_TAGGED | notice_room())
==>
var h: handle_t;
begin
  if forward.destination = D_USER then
    assert forward.context = forward.message "a forwarded beat goes to another message's buffer";
  else
    write_slot(forward.ring, forward.message, forward.offset);
  end;
  if forward.last & forward.destination != D_TAGGED then
    h := forward.handle;
    assert handle[h].drained & handle[h].generation = forward.generation
      & ((forward.destination = D_USER & handle[h].state = H_MOVING)
         | (forward.destination = D_RING & handle[h].state = H_SPILLING))
      "a message still arriving lost its handle";
    if forward.destination = D_USER then
      notice_done(N_MOVED, h, forward.generation, true, forward.orphan);
    else
      notice_done(N_SPILLED, h, forward.generation, forward.announced, false);
    end;
    release_handle(h);
  end;
  undefine forward;
  forward.valid := false;
end;


-- Mover and spill engine

-- Reason 5 is checked first. A move or discard that would be claimed
-- answers 0, as do an acknowledge and an accepted release.
function command_reason(c: command_r): reason_t;
var h: handle_t;
begin
  if c.unacknowledged then return 5; end;
  switch c.opcode
    case OP_ACKNOWLEDGE:
      return 0;
    case OP_RELEASE:
      if c.distance > ring_used then return 6; end;
      return 0;
  end;
  h := c.handle;
  switch handle[h].state
    case H_FREE: return 2;
    case H_MOVING, H_SPILLING: return 3;
  end;
  if handle[h].generation != c.generation | handle[h].head != c.head then return 4; end;
  return 0;
end;

function claims(c: command_r): boolean;
begin
  return (c.opcode = OP_MOVE | c.opcode = OP_DISCARD) & command_reason(c) = 0;
end;

-- A release or a refusal needs no mover slot, so the queue drains while a
-- move is in progress.
rule "mover takes a command"
  !core_in_reset & command_count > 0
  & (command_reason(commands[0]) = 0 | notice_room())
  & (!claims(commands[0]) | engine[MOVER].phase = E_IDLE)
==>
var command: command_r; h: handle_t; reason: reason_t; target: boolean;
begin
  command := commands[0];
  for i: 0..COMMAND_DEPTH-1 do
    if i + 1 < COMMAND_DEPTH then commands[i] := commands[i + 1]; end;
  end;
  undefine commands[COMMAND_DEPTH-1];
  command_count := command_count - 1;

  reason := command_reason(command);
  assert command.held -> command.unacknowledged
    "a command built before a core reset escapes the acknowledge";
  if reason = 5 then cover "command held across a core reset refused" true; end;

  switch command.opcode
    case OP_ACKNOWLEDGE:
    case OP_RELEASE:
      if reason != 5 then
        assert command.bad = (reason = 6) "a release is refused exactly when it passes the write pointer";
      end;
      if reason = 0 then
        cover "ring release accepted" true;
        advance_read(command.distance);
      elsif reason = 6 then
        cover "ring release refused" true;
      end;
  else
    h := command.handle;
    target := handle[h].state = H_STORED & handle[h].message = command.context;
    assert reason = 0 -> target "the check passes a command for another message";
    assert (target & reason != 5) -> reason = 0 "the check refuses a command for a stored message";
    if reason = 3 then cover "command finds its message claimed" true; end;
    if reason = 3 & spill_reserving() & engine[SPILLER].handle = h then cover "command meets a spill that waits for ring space" true; end;
    if reason = 0 then
      handle[h].state := H_MOVING;
      undefine engine[MOVER];
      engine[MOVER].command.opcode := command.opcode;
      engine[MOVER].command.context := command.context;
      engine[MOVER].command.orphan := command.orphan;
      engine[MOVER].phase := E_WALK;
      engine[MOVER].handle := h;
      engine[MOVER].current := command.head;
      engine[MOVER].emitted := false;
      engine[MOVER].final_known := false;
      engine[MOVER].held := false;
      engine[MOVER].delivered := 0;
    end;
  end;
  if reason != 0 then push_notice(N_ERROR); end;
end;

-- SPILL_ARRIVING false leaves messages still arriving to the mover, which
-- keeps the ring deadlock of CE7 out of a run.
ruleset h: handle_t do
  rule "spill engine claims a message"
    !core_in_reset & engine[SPILLER].phase = E_IDLE & handle[h].state = H_STORED
    & (used_handles() >= SPILL_HANDLES | used_chunks() >= SPILL_CHUNKS)
    & (SPILL_ARRIVING | !exists i: entry_t do cam[i].valid & cam[i].handle = h end)
  ==>
  begin
    handle[h].state := H_SPILLING;
    undefine engine[SPILLER];
    engine[SPILLER].phase := E_RESERVE;
    engine[SPILLER].handle := h;
    engine[SPILLER].final_known := false;
    engine[SPILLER].held := false;

    -- The specification's fix of CE7: the entry closes at the claim, only
    -- the stored packets are reserved, and the later ones find no entry and
    -- leave as tagged beats.
    if SPILL_TAIL_TAGGED then
      for i: entry_t do
        if cam[i].valid & cam[i].kind = K_STORE & cam[i].handle = h then
          cam[i].kind := K_HOLD;
          engine[SPILLER].held := true;
          engine[SPILLER].entry := i;
          engine[SPILLER].final_known := true;
          engine[SPILLER].final := handle[h].tail;
        end;
      end;
    end;
  end;
end;

function spill_length(): length_t;
begin
  if engine[SPILLER].final_known then return link[engine[SPILLER].final].offset + 1; end;
  return handle[engine[SPILLER].handle].length;
end;

-- The message's space is reserved before its first beat is read.
rule "spill engine reserves ring space"
  !core_in_reset & engine[SPILLER].phase = E_RESERVE
  & ring_used + spill_length() <= RING_SLOTS
==>
var h: handle_t; n: length_t;
begin
  h := engine[SPILLER].handle;
  n := spill_length();
  if ring_used > 0 then cover "spill reserves behind other ring space" true; end;
  for o: offset_t do
    if o < n then reserve_slot(ring_used + o, handle[h].message, o); end;
  end;
  engine[SPILLER].phase := E_WALK;
  engine[SPILLER].current := handle[h].head;
  engine[SPILLER].emitted := false;
  engine[SPILLER].delivered := 0;
  engine[SPILLER].ring_next := ring_used;
  ring_used := ring_used + n;
end;

ruleset e: engine_t do
  rule "engine sends a chunk"
    !core_in_reset & engine[e].phase = E_WALK & !engine[e].emitted
    & (is_discard(e) | egress_owner = G_NONE | egress_owner = owner_of(e))
  ==>
  var c: chunk_t; h: handle_t;
  begin
    c := engine[e].current;
    h := engine[e].handle;
    assert !chunk_free[c] & link[c].owner = h & link[c].message = handle[h].message
      "the engine reads a chunk that its message does not own";
    assert link[c].offset = engine[e].delivered "the engine reads a message out of order";

    if !is_discard(e) then
      if e = MOVER then
        assert engine[e].command.context = link[c].message "a beat goes to another message's buffer";
      else
        write_slot(engine[e].ring_next, link[c].message, link[c].offset);
        engine[e].ring_next := engine[e].ring_next + 1;
      end;
      -- the run ends at the last chunk that the engine can see
      if !link[c].has_next | (engine[e].final_known & c = engine[e].final) then
        egress_owner := G_NONE;
      else
        egress_owner := owner_of(e);
      end;
    end;

    engine[e].delivered := engine[e].delivered + 1;
    engine[e].emitted := true;
  end;

  rule "engine follows the chain"
    !core_in_reset & engine[e].phase = E_WALK & engine[e].emitted
  ==>
  var c: chunk_t;
  begin
    c := engine[e].current;
    if (engine[e].final_known & c = engine[e].final) | link[c].last then
      engine[e].phase := E_FINISH;
    elsif link[c].has_next then
      engine[e].current := link[c].next;
      engine[e].emitted := false;
      release_chunk(c);
    elsif !engine[e].final_known then
      cover "engine reaches the visible end of an arriving message" true;
      engine[e].phase := E_CLOSE;
    else
      error "the chain ends before the final tail";
    end;
  end;

  -- A held message's notice waits for its last forwarded beat, and its
  -- handle stays claimed until then.
  rule "engine finishes"
    !core_in_reset & engine[e].phase = E_FINISH
    & ((engine[e].held & !(e = SPILLER & SPILL_TAIL_TAGGED)) | notice_room())
  ==>
  var h: handle_t; i: entry_t;
  begin
    h := engine[e].handle;
    release_chunk(engine[e].current);
    if engine[e].held & e = SPILLER & SPILL_TAIL_TAGGED then
      i := engine[e].entry;
      assert cam[i].valid & cam[i].kind = K_HOLD & cam[i].handle = h "held entry lost";
      release_entry(i);
      notice_done(N_SPILLED, h, handle[h].generation, handle[h].announced, false);
      release_handle(h);
    elsif engine[e].held then
      i := engine[e].entry;
      assert cam[i].valid & cam[i].kind = K_HOLD & cam[i].handle = h "held entry lost";
      cam[i].delivered := engine[e].delivered;
      if e = SPILLER then
        cam[i].kind := K_SPILL;
        cam[i].announced := handle[h].announced;
        cam[i].ring_next := engine[e].ring_next;
      else
        if is_discard(e) then cam[i].kind := K_DROP; else cam[i].kind := K_USER; end;
        cam[i].context := engine[e].command.context;
        cam[i].orphan := engine[e].command.orphan;
        cam[i].recent := true;
        if sweeping then cover "entry opened during an expiry sweep" true; end;
      end;
      undefine handle[h].head;
      undefine handle[h].tail;
      handle[h].drained := true;
    else
      if e = SPILLER then
        notice_done(N_SPILLED, h, handle[h].generation, handle[h].announced, false);
      else
        notice_done(N_MOVED, h, handle[h].generation, true, engine[e].command.orphan);
      end;
      release_handle(h);
    end;
    engine_idle(e);
  end;
end;


-- Matcher and host

ruleset h: handle_t; g: generation_t; op: opcode_t do
  rule "matcher presents a command"
    !match_in_reset & !presented_valid & !acknowledge_due & view[h][g].status = V_KNOWN
    & (op = OP_MOVE | op = OP_DISCARD)
  ==>
  begin
    presented_valid := true;
    undefine presented;
    presented.opcode := op;
    presented.handle := h;
    presented.generation := g;
    presented.head := view[h][g].head;
    presented.context := view[h][g].message;
    presented.reuse := view[h][g].reuse;
    presented.orphan := false;
    presented.held := view_before_reset;
    view[h][g].status := V_SENT;
  end;
end;

rule "matcher sends the reset acknowledge"
  !match_in_reset & !presented_valid & acknowledge_due
==>
begin
  presented_valid := true;
  undefine presented;
  presented.opcode := OP_ACKNOWLEDGE;
  presented.held := false;
  acknowledge_due := false;
end;

-- The host releases what it has received, which ends at the first beat
-- still missing.
rule "host releases ring space"
  !match_in_reset & !presented_valid & !acknowledge_due & received() > release_sent()
==>
begin
  presented_valid := true;
  undefine presented;
  presented.opcode := OP_RELEASE;
  presented.distance := received();
  presented.bad := false;
  presented.held := view_before_reset;
end;

rule "host sends a release past the write pointer"
  !match_in_reset & !presented_valid & !acknowledge_due & bad_releases_left > 0
==>
begin
  bad_releases_left := bad_releases_left - 1;
  presented_valid := true;
  undefine presented;
  presented.opcode := OP_RELEASE;
  presented.distance := RING_SLOTS + 1;
  presented.bad := true;
  presented.held := view_before_reset;
end;

rule "command FIFO accepts"
  presented_valid & mcmd_ready()
==>
begin
  commands[command_count] := presented;
  commands[command_count].unacknowledged := acknowledge_wait & presented.opcode != OP_ACKNOWLEDGE;
  if presented.opcode = OP_ACKNOWLEDGE then acknowledge_wait := false; end;
  command_count := command_count + 1;
  presented_valid := false;
  undefine presented;
end;

-- The matcher keeps its presented command across RESET, as the handshake
-- requires, and sends the acknowledge behind it.
rule "matcher takes a notice"
  !match_in_reset & notice_count > 0
==>
var n: notice_r; h: handle_t; g: generation_t;
begin
  n := notices[0];
  for i: 0..NOTICE_DEPTH-1 do
    if i + 1 < NOTICE_DEPTH then notices[i] := notices[i + 1]; end;
  end;
  undefine notices[NOTICE_DEPTH-1];
  notice_count := notice_count - 1;

  switch n.kind
    case N_RESET:
      clear_view();
      view_before_reset := false;
      acknowledge_due := true;
      reset_notice := R_NONE;
    case N_ARRIVED:
      h := n.handle;
      g := n.generation;
      if view[h][g].status = V_NONE then
        view[h][g].status := V_KNOWN;
        view[h][g].head := n.head;
        view[h][g].message := n.message;
        view[h][g].reuse := n.reuse;
      else
        cover "equal ARRIVED notices taken as one" true;
        assert view[h][g].head = n.head & view[h][g].message = n.message
          "a second ARRIVED differs from the first";
      end;
    case N_MOVED:
      h := n.handle;
      g := n.generation;
      if n.orphan then
        assert view[h][g].status = V_NONE "MOVED of a command sent before the matcher reset hits a held message";
      else
        assert view[h][g].status = V_SENT "MOVED for a message that the matcher did not send";
        undefine view[h][g];
        view[h][g].status := V_NONE;
      end;
    case N_SPILLED:
      h := n.handle;
      g := n.generation;
      if n.announced then
        assert view[h][g].status != V_NONE "SPILLED for a message that the matcher does not hold";
        undefine view[h][g];
        view[h][g].status := V_NONE;
      else
        assert view[h][g].status = V_NONE "SPILLED of an unannounced message hits a held one";
      end;
    case N_TAGGED:
      assert forall x: handle_t do forall y: generation_t do
               view[x][y].status = V_NONE | view[x][y].message != n.message
             end end
        "TAGGED for a message that the matcher holds as stored";
    case N_ERROR:
  end;
end;


-- A command or notice that waits while its handle is reused twice meets the
-- same one-bit generation again. The design's four bits make that sixteen.
assume "generation does not wrap under a waiting command or notice"
  (forall h: handle_t do forall g: generation_t do
     view[h][g].status = V_NONE | view[h][g].reuse < 2
   end end)
  & (!presented_valid | isundefined(presented.reuse) | presented.reuse < 2)
  & (forall i: 0..COMMAND_DEPTH-1 do
       i >= command_count | isundefined(commands[i].reuse) | commands[i].reuse < 2
     end)
  & (forall i: 0..NOTICE_DEPTH-1 do
       i >= notice_count | notices[i].kind != N_ARRIVED | notices[i].reuse < 2
     end);


-- Ownership and data

invariant "a chunk has exactly one owner or is free"
  forall c: chunk_t do
    (chunk_free[c] -> holders(c) = 0) & (!chunk_free[c] -> holders(c) = 1)
  end;

invariant "a chain holds only its own message, in offset order"
  forall h: handle_t do
    !has_chain(h) | chain_consistent(h)
  end;

invariant "mover and spill engine never own one handle"
  !(owns_handle(MOVER) & owns_handle(SPILLER) & engine[MOVER].handle = engine[SPILLER].handle);

invariant "an owning engine matches the handle state"
  forall e: engine_t do
    !owns_handle(e)
    | (e = MOVER & handle[engine[e].handle].state = H_MOVING)
    | (e = SPILLER & handle[engine[e].handle].state = H_SPILLING)
  end;

invariant "a USER or DROP entry keeps its handle claimed"
  forall i: entry_t do
    !cam[i].valid | (cam[i].kind != K_USER & cam[i].kind != K_DROP)
    | (handle[cam[i].handle].state = H_MOVING & handle[cam[i].handle].drained
       & handle[cam[i].handle].generation = cam[i].generation)
  end;

invariant "one CAM entry per message"
  forall i: entry_t do forall j: entry_t do
    i = j | !cam[i].valid | !cam[j].valid | cam[i].key != cam[j].key
  end end;

invariant "ring space in use is exactly the reserved slots"
  forall j: ring_t do (j < ring_used) = (ring[j].state != S_FREE) end;


-- Progress

liveness "mcmd_ready can rise"
  mcmd_ready() | command_count = COMMAND_DEPTH;

liveness "the store and the ring can drain"
  forall h: handle_t do handle[h].state = H_FREE end
  & forall i: entry_t do !cam[i].valid end
  & !forward.valid & !ingress_valid & ring_used = 0;
