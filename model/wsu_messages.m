-- CONSTANTS

const
  BANKS: 2;
  CONTEXTS: 2;
  VERTICES: 5;
  EDGES: 3;
  QUEUE_DEPTH: 1;
  COMMAND_DEPTH: 2;

  -- 0: a query pass, a grow pass and a union pass with colliding unions.
  -- 1, 2, 3: a load, with the decoder roots that the SCENARIO section lists.
  SCENARIO: 0;
  DECODER_ROOTS: 3;

  -- The singleton shortcut of CMD_CHILD as specified (false), or only when
  -- the child's vertex number is below the mapped vertex's (true).
  FIX_CHILD_ORDER: false;

  -- The shortcut's merge-add carries parity 0 and boundary 0 as specified
  -- (false), or the cluster parity and boundary of the child's record (true).
  FIX_CHILD_CHARGE: false;

-- TYPES

type
  bank_t: 0..BANKS-1;
  context_t: 0..CONTEXTS-1;
  vertex_t: 0..VERTICES-1;
  size_t: 0..VERTICES;
  edge_t: 0..EDGES-1;
  side_t: 0..1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  command_slot_t: 0..COMMAND_DEPTH-1;
  command_count_t: 0..COMMAND_DEPTH;
  scan_t: 0..VERTICES + BANKS;
  decoder_root_t: 0..DECODER_ROOTS-1;

  request_op_t: enum { REQ_FIND, REQ_HALVE, REQ_LINK, REQ_MERGE };
  response_op_t: enum { RSP_FOUND, RSP_LINK_OK, RSP_LINK_FAIL, RSP_MERGE_OK,
                        RSP_RET_FIND, RSP_RET_MERGE };

  -- va, vb, num, par, bnd and flag as in msg_t. For REQ_FIND, va is the node
  -- to read, vb the vertex to halve and flag the halve bit.
  message_t: record
    op: request_op_t;
    org: bank_t;
    ctx: context_t;
    va: vertex_t;
    vb: vertex_t;
    num: size_t;
    par: boolean;
    bnd: boolean;
    flag: boolean;
  end;

  response_t: record
    op: response_op_t;
    va: vertex_t;
    num: size_t;
    par: boolean;
    bnd: boolean;
  end;

  queue_t: record
    count: count_t;
    entry: array [slot_t] of message_t;
  end;

  chain_t: enum { CHAIN_IDLE, CHAIN_QUERY, CHAIN_FIND_A, CHAIN_FIND_B,
                  CHAIN_LINK, CHAIN_MERGE };
  place_t: enum { AT_ORIGIN, IN_REQUEST, IN_RESPONSE };
  work_t: enum { WORK_QUERY, WORK_EDGE, WORK_CHILD, WORK_ADD };

  -- held is the message that waits at the origin for its request output:
  -- the first message of a step, or a forward returned whole.
  context_r: record
    chain: chain_t;
    place: place_t;
    held: message_t;
    answer: response_t;
    work: work_t;
    a: vertex_t;
    b: vertex_t;
    root_a: vertex_t;
    size_a: size_t;
    large: vertex_t;
    edge: edge_t;
    side: side_t;
  end;

  command_op_t: enum { CMD_NEWROOT, CMD_CHILD };

  command_t: record
    op: command_op_t;
    va: vertex_t;
    vb: vertex_t;
    side: side_t;
    par: boolean;
    bnd: boolean;
  end;

  bank_r: record
    queue: queue_t;
    scan: scan_t;
    command_count: command_count_t;
    command: array [command_slot_t] of command_t;
    context: array [context_t] of context_r;
  end;

  -- parent, size, parity and boundary follow the record and growth byte:
  -- a root has size, parity and boundary, a non-root only a parent.
  vertex_r: record
    root: boolean;
    parent: vertex_t;
    size: size_t;
    parity: boolean;
    boundary: boolean;
    active: boolean;
    pending: boolean;
    member: array [side_t] of boolean;
  end;

  edge_state_t: enum { EDGE_HALF, EDGE_FULL, EDGE_FOREST };

  phase_t: enum { PHASE_LOAD, PHASE_QUERY, PHASE_GROW, PHASE_UNION, PHASE_DONE };

-- STATE

var
  phase: phase_t;
  round: 0..1;
  vertex: array [vertex_t] of vertex_r;
  edge: array [edge_t] of edge_state_t;
  bank: array [bank_t] of bank_r;

  -- ingress, load scenarios only
  sent: array [decoder_root_t] of array [vertex_t] of boolean;
  mapped: array [decoder_root_t] of vertex_t;

  -- reference state: the clusters that the specification defines, kept apart
  -- from the forest
  cluster: array [vertex_t] of vertex_t;
  charge: array [vertex_t] of boolean;
  touches_boundary: array [vertex_t] of boolean;
  decoder_seen: array [decoder_root_t] of boolean;
  initial_links: 0..VERTICES;
  links: 0..VERTICES;

-- SCENARIO

function bank_of(v: vertex_t): bank_t;
begin
  return v % BANKS;
end;

-- Grow scenario. Clusters {0} (even, boundary), {1, 3} and {2, 4} (odd, with
-- 3 -> 1 and 4 -> 2). Edge 0 joins vertex 0 to 1, and edges 1 and 2 both join
-- the two odd clusters, from 3 to 2 and from 4 to 1. The first union grows
-- root 1 while the other two read its size, so the compare-and-set on the size
-- decides which way they link.
function edge_owner(e: edge_t): vertex_t;
begin
  switch e
  case 0: return 0;
  case 1: return 3;
  else return 4;
  endswitch;
end;

function edge_other(e: edge_t): vertex_t;
begin
  switch e
  case 0: return 1;
  case 1: return 2;
  else return 1;
  endswitch;
end;

-- Load scenarios. Each decoder root sends one record for each vertex that it
-- touches, and the records of all roots arrive in any order. Roots without a
-- stated charge or boundary have neither.
--   1: left root 0 (charge 1) and right root 1 (boundary) both touch vertices
--      0 and 1.
--   2: left root 0 touches 0 and 1, right root 1 (charge 1) touches 0, right
--      root 2 touches 1 and 2.
--   3: as 1, with vertices 0, 1 and 2.
function load(): boolean;
begin
  return SCENARIO != 0;
end;

function touches(r: decoder_root_t; v: vertex_t): boolean;
begin
  switch SCENARIO
  case 1:
    return r < 2 & v < 2;
  case 2:
    switch r
    case 0: return v < 2;
    case 1: return v = 0;
    else return v = 1 | v = 2;
    endswitch;
  case 3:
    return r < 2 & v < 3;
  else
    return false;
  endswitch;
end;

function decoder_side(r: decoder_root_t): side_t;
begin
  if r = 0 then return 0; else return 1; endif;
end;

function decoder_charge(r: decoder_root_t): boolean;
begin
  if SCENARIO = 2 then return r = 1; else return r = 0; endif;
end;

function decoder_boundary(r: decoder_root_t): boolean;
begin
  return SCENARIO != 2 & r = 1;
end;

function all_sent(): boolean;
begin
  return forall r: decoder_root_t do
           forall v: vertex_t do touches(r, v) -> sent[r][v] end
         end;
end;

-- FOREST

function root_of(v: vertex_t): vertex_t;
var
  x: vertex_t;
  steps: 0..VERTICES;
begin
  x := v;
  steps := 0;
  while !vertex[x].root do
    assert steps < VERTICES "forest has a cycle";
    x := vertex[x].parent;
    steps := steps + 1;
  end;
  return x;
end;

function acyclic(): boolean;
var
  x: vertex_t;
  steps: 0..VERTICES;
begin
  for v: vertex_t do
    x := v;
    steps := 0;
    while !vertex[x].root do
      if steps = VERTICES then return false; endif;
      x := vertex[x].parent;
      steps := steps + 1;
    end;
  end;
  return true;
end;

function singleton(v: vertex_t): boolean;
begin
  return vertex[v].root & vertex[v].size = 1
         & !vertex[v].member[0] & !vertex[v].member[1];
end;

-- REFERENCE

-- A cluster is labelled by its lowest vertex, which also holds the cluster's
-- charge and boundary, so that equal clusters make equal states.
procedure join_reference(a: vertex_t; b: vertex_t);
var
  from: vertex_t;
  into: vertex_t;
begin
  from := cluster[b];
  into := cluster[a];
  if from < into then
    from := cluster[a];
    into := cluster[b];
  endif;
  if from != into then
    for v: vertex_t do
      if cluster[v] = from then cluster[v] := into; endif;
    end;
    charge[into] := charge[into] != charge[from];
    touches_boundary[into] := touches_boundary[into] | touches_boundary[from];
    charge[from] := false;
    touches_boundary[from] := false;
  endif;
end;

function reference_size(v: vertex_t): size_t;
var
  n: size_t;
begin
  n := 0;
  for w: vertex_t do
    if cluster[w] = cluster[v] then n := n + 1; endif;
  end;
  return n;
end;

function reference_parity(v: vertex_t): boolean;
var
  p: boolean;
begin
  p := false;
  for w: vertex_t do
    if cluster[w] = cluster[v] & charge[w] then p := !p; endif;
  end;
  return p;
end;

function reference_boundary(v: vertex_t): boolean;
begin
  return exists w: vertex_t do cluster[w] = cluster[v] & touches_boundary[w] end;
end;

function reference_active(v: vertex_t): boolean;
begin
  return reference_parity(v) & !reference_boundary(v);
end;

-- The forest joins exactly the reference clusters, and every root carries the
-- size, parity and boundary of its cluster.
function forest_matches(): boolean;
var
  r: vertex_t;
begin
  for v: vertex_t do
    for w: vertex_t do
      if (root_of(v) = root_of(w)) != (cluster[v] = cluster[w]) then
        return false;
      endif;
    end;
    r := root_of(v);
    if vertex[r].size != reference_size(v) then return false; endif;
    if vertex[r].parity != reference_parity(v) then return false; endif;
    if vertex[r].boundary != reference_boundary(v) then return false; endif;
  end;
  return true;
end;

function forest_edges(): 0..VERTICES * 3;
var
  n: 0..VERTICES * 3;
begin
  n := initial_links;
  if !load() then
    for e: edge_t do
      if edge[e] = EDGE_FOREST then n := n + 1; endif;
    end;
  endif;
  for v: vertex_t do
    for s: side_t do
      if vertex[v].member[s] then n := n + 1; endif;
    end;
  end;
  return n;
end;

-- Nodes are the seam vertices and the decoder roots that the window has seen.
function forest_nodes_minus_clusters(): 0..VERTICES + 2;
var
  n: 0..VERTICES + 2;
begin
  n := 0;
  for v: vertex_t do
    if cluster[v] != v then n := n + 1; endif;
  end;
  for r: decoder_root_t do
    if decoder_seen[r] then n := n + 1; endif;
  end;
  return n;
end;

function non_roots(): 0..VERTICES;
var
  n: 0..VERTICES;
begin
  n := 0;
  for v: vertex_t do
    if !vertex[v].root then n := n + 1; endif;
  end;
  return n;
end;

-- NETWORKS

function room(b: bank_t): boolean;
begin
  return bank[b].queue.count < QUEUE_DEPTH;
end;

procedure push(b: bank_t; m: message_t);
begin
  alias q: bank[b].queue do
    assert q.count < QUEUE_DEPTH "request queue overflow";
    q.entry[q.count] := m;
    q.count := q.count + 1;
  end;
end;

procedure pop(b: bank_t);
begin
  alias q: bank[b].queue do
    for i: slot_t do
      if i + 1 < q.count then q.entry[i] := q.entry[i + 1]; endif;
    end;
    q.count := q.count - 1;
    undefine q.entry[q.count];
  end;
end;

-- A response always finds its context waiting for it, because the slot is
-- reserved. Anything else is an ownership error.
procedure answer(org: bank_t; ctx: context_t; r: response_t);
begin
  alias c: bank[org].context[ctx] do
    assert c.chain != CHAIN_IDLE "response to a free context";
    assert c.place = IN_REQUEST "response to a context with no message in flight";
    c.answer := r;
    c.place := IN_RESPONSE;
  end;
end;

-- A context's message waits at the origin until the request output takes
-- it. Forwards of the bank's pipeline can overtake it there.
procedure send(b: bank_t; ctx: context_t; m: message_t);
begin
  alias c: bank[b].context[ctx] do
    c.held := m;
    c.held.org := b;
    c.held.ctx := ctx;
    c.place := AT_ORIGIN;
  end;
end;

function find_message(v: vertex_t): message_t;
var
  m: message_t;
begin
  undefine m;
  m.op := REQ_FIND;
  m.va := v;
  m.vb := v;
  m.flag := false;
  return m;
end;

-- CONTEXTS

function free_context(b: bank_t): boolean;
begin
  return exists c: context_t do bank[b].context[c].chain = CHAIN_IDLE end;
end;

function first_free(b: bank_t): context_t;
begin
  for c: context_t do
    if bank[b].context[c].chain = CHAIN_IDLE then return c; endif;
  end;
  error "no free context";
end;

procedure release(b: bank_t; ctx: context_t);
begin
  undefine bank[b].context[ctx];
  bank[b].context[ctx].chain := CHAIN_IDLE;
end;

procedure start_union(b: bank_t; ctx: context_t; a: vertex_t; other: vertex_t; w: work_t);
begin
  alias c: bank[b].context[ctx] do
    c.chain := CHAIN_FIND_A;
    c.work := w;
    c.a := a;
    c.b := other;
  end;
  send(b, ctx, find_message(a));
end;

procedure start_merge(b: bank_t; from: vertex_t; n: size_t; p: boolean; q: boolean);
var
  ctx: context_t;
  m: message_t;
begin
  ctx := first_free(b);
  bank[b].context[ctx].chain := CHAIN_MERGE;
  bank[b].context[ctx].work := WORK_ADD;
  undefine m;
  m.op := REQ_MERGE;
  m.va := from;
  m.num := n;
  m.par := p;
  m.bnd := q;
  send(b, ctx, m);
end;

-- The union links the root with the smaller size, or the lower vertex number
-- when the sizes are equal, by a compare-and-set on the size it read.
procedure decide_link(b: bank_t; ctx: context_t; rb: vertex_t; sb: size_t);
var
  m: message_t;
begin
  alias c: bank[b].context[ctx] do
    undefine m;
    m.op := REQ_LINK;
    if c.size_a < sb | (c.size_a = sb & c.root_a < rb) then
      m.va := c.root_a;
      m.vb := rb;
      m.num := c.size_a;
      c.large := rb;
    else
      m.va := rb;
      m.vb := c.root_a;
      m.num := sb;
      c.large := c.root_a;
    endif;
    c.chain := CHAIN_LINK;
    undefine c.root_a;
    undefine c.size_a;
    send(b, ctx, m);
  end;
end;

-- REQ_SETBITS after RSP_MERGE_OK, or after RSP_FOUND in the query pass
procedure finish(b: bank_t; ctx: context_t; linked: boolean);
begin
  alias c: bank[b].context[ctx] do
    if linked then
      switch c.work
      case WORK_EDGE:
        edge[c.edge] := EDGE_FOREST;
      case WORK_CHILD:
        vertex[c.a].member[c.side] := true;
      else
      endswitch;
    endif;
  end;
  release(b, ctx);
end;

-- STARTSTATE

startstate "window"
begin
  undefine vertex;
  undefine edge;
  undefine bank;
  undefine sent;
  undefine mapped;
  round := 0;
  links := 0;

  for b: bank_t do
    bank[b].queue.count := 0;
    bank[b].command_count := 0;
    bank[b].scan := b;
    for c: context_t do
      bank[b].context[c].chain := CHAIN_IDLE;
    end;
  end;

  for v: vertex_t do
    vertex[v].root := true;
    vertex[v].size := 1;
    vertex[v].parity := false;
    vertex[v].boundary := false;
    vertex[v].pending := false;
    vertex[v].member[0] := false;
    vertex[v].member[1] := false;
    cluster[v] := v;
    charge[v] := false;
    touches_boundary[v] := false;
  end;
  for r: decoder_root_t do
    decoder_seen[r] := false;
  end;

  if load() then
    phase := PHASE_LOAD;
    initial_links := 0;
    for r: decoder_root_t do
      for v: vertex_t do
        sent[r][v] := false;
      end;
    end;
  else
    phase := PHASE_QUERY;
    initial_links := 2;
    vertex[3].root := false;
    vertex[3].parent := 1;
    undefine vertex[3].size;
    undefine vertex[3].parity;
    undefine vertex[3].boundary;
    vertex[4].root := false;
    vertex[4].parent := 2;
    undefine vertex[4].size;
    undefine vertex[4].parity;
    undefine vertex[4].boundary;
    vertex[1].size := 2;
    vertex[1].parity := true;
    vertex[2].size := 2;
    vertex[2].parity := true;
    vertex[0].boundary := true;
    cluster[3] := 1;
    cluster[4] := 2;
    charge[1] := true;
    charge[2] := true;
    touches_boundary[0] := true;
    for e: edge_t do
      edge[e] := EDGE_HALF;
    end;
  endif;
end;

-- INGRESS AND SEQUENCER, LOAD

-- The ingress turns the first record of a root into CMD_NEWROOT and the others
-- into CMD_CHILD with the mapped vertex, and the sequencer forwards each to the
-- command input of the bank of va. Both sides run independently, so the
-- records of all roots interleave.
ruleset r: decoder_root_t; v: vertex_t do
  rule "record"
    phase = PHASE_LOAD & touches(r, v) & !sent[r][v]
    & bank[bank_of(v)].command_count < COMMAND_DEPTH
  ==>
  var
    k: command_t;
  begin
    undefine k;
    k.va := v;
    k.side := decoder_side(r);
    if !decoder_seen[r] then
      k.op := CMD_NEWROOT;
      k.par := decoder_charge(r);
      k.bnd := decoder_boundary(r);
      mapped[r] := v;
      decoder_seen[r] := true;
      if decoder_charge(r) then
        charge[cluster[v]] := !charge[cluster[v]];
      endif;
      if decoder_boundary(r) then
        touches_boundary[cluster[v]] := true;
      endif;
    else
      k.op := CMD_CHILD;
      k.vb := mapped[r];
      join_reference(k.vb, v);
    endif;
    alias kb: bank[bank_of(v)] do
      kb.command[kb.command_count] := k;
      kb.command_count := kb.command_count + 1;
    end;
    sent[r][v] := true;
    if forall w: vertex_t do touches(r, w) -> sent[r][w] end then
      undefine mapped[r];
    endif;
  end;
end;

-- BANK COMMANDS

ruleset b: bank_t do
  rule "command"
    phase = PHASE_LOAD & bank[b].command_count > 0
    & (free_context(b)
       | (bank[b].command[0].op = CMD_NEWROOT & vertex[bank[b].command[0].va].root))
  ==>
  var
    k: command_t;
    shortcut: boolean;
    ctx: context_t;
    p: boolean;
    q: boolean;
  begin
    k := bank[b].command[0];
    for i: command_slot_t do
      if i + 1 < bank[b].command_count then
        bank[b].command[i] := bank[b].command[i + 1];
      endif;
    end;
    bank[b].command_count := bank[b].command_count - 1;
    undefine bank[b].command[bank[b].command_count];

    alias x: vertex[k.va] do
      switch k.op
      case CMD_NEWROOT:
        x.member[k.side] := true;
        if x.root then
          x.parity := x.parity != k.par;
          x.boundary := x.boundary | k.bnd;
        else
          start_merge(b, k.va, 0, k.par, k.bnd);
        endif;

      case CMD_CHILD:
        shortcut := singleton(k.va);
        if FIX_CHILD_ORDER then
          shortcut := shortcut & k.va < k.vb;
        endif;
        if shortcut then
          p := FIX_CHILD_CHARGE & x.parity;
          q := FIX_CHILD_CHARGE & x.boundary;
          x.root := false;
          x.parent := k.vb;
          undefine x.size;
          undefine x.parity;
          undefine x.boundary;
          x.member[k.side] := true;
          links := links + 1;
          start_merge(b, k.vb, 1, p, q);
        else
          ctx := first_free(b);
          start_union(b, ctx, k.va, k.vb, WORK_CHILD);
          bank[b].context[ctx].side := k.side;
        endif;
      endswitch;
    end;
  end;
end;

-- BANK SCANS

-- A scan visits its bank's vertices in address order and waits for a context
-- when it needs one. The union scan passes over vertices without a pending
-- bit in the same step.
function next_pending(b: bank_t; from: scan_t): scan_t;
var
  v: scan_t;
begin
  v := from;
  while v < VERTICES do
    if vertex[v].pending then return v; endif;
    v := v + BANKS;
  end;
  return v;
end;

ruleset b: bank_t do
  rule "query scan"
    phase = PHASE_QUERY & bank[b].scan < VERTICES
    & (vertex[bank[b].scan].root | free_context(b))
  ==>
  var
    v: vertex_t;
    ctx: context_t;
  begin
    v := bank[b].scan;
    if vertex[v].root then
      vertex[v].active := vertex[v].parity & !vertex[v].boundary;
      assert vertex[v].active = reference_active(v) "query answer of a root";
    else
      ctx := first_free(b);
      bank[b].context[ctx].chain := CHAIN_QUERY;
      bank[b].context[ctx].work := WORK_QUERY;
      bank[b].context[ctx].a := v;
      send(b, ctx, find_message(v));
    endif;
    bank[b].scan := bank[b].scan + BANKS;
  end;

  rule "union scan"
    phase = PHASE_UNION & next_pending(b, bank[b].scan) < VERTICES & free_context(b)
  ==>
  var
    v: vertex_t;
    ctx: context_t;
  begin
    v := next_pending(b, bank[b].scan);
    vertex[v].pending := false;
    for e: edge_t do
      if edge_owner(e) = v & edge[e] = EDGE_FULL then
        ctx := first_free(b);
        start_union(b, ctx, v, edge_other(e), WORK_EDGE);
        bank[b].context[ctx].edge := e;
      endif;
    end;
    bank[b].scan := v + BANKS;
  end;
end;

-- ORIGIN SEND

-- The first message of a step and every returned forward go out when the
-- target's input has room.
ruleset b: bank_t; ctx: context_t do
  rule "send"
    bank[b].context[ctx].chain != CHAIN_IDLE
    & bank[b].context[ctx].place = AT_ORIGIN
    & room(bank_of(bank[b].context[ctx].held.va))
  ==>
  begin
    alias c: bank[b].context[ctx] do
      push(bank_of(c.held.va), c.held);
      undefine c.held;
      c.place := IN_REQUEST;
    end;
  end;
end;

-- REQUEST PROCESSING

ruleset b: bank_t; send_halve: boolean do
  rule "request"
    bank[b].queue.count > 0
    & (send_halve -> (bank[b].queue.entry[0].op = REQ_FIND
                      & bank[b].queue.entry[0].flag))
  ==>
  var
    m: message_t;
    f: message_t;
    h: message_t;
    r: response_t;
  begin
    m := bank[b].queue.entry[0];
    pop(b);
    undefine r;
    assert bank_of(m.va) = b "request at the wrong bank";

    alias x: vertex[m.va] do
      switch m.op
      case REQ_FIND:
        if x.root then
          r.op := RSP_FOUND;
          r.va := m.va;
          r.num := x.size;
          r.par := x.parity;
          r.bnd := x.boundary;
          answer(m.org, m.ctx, r);
        else
          -- forward
          f := m;
          f.va := x.parent;
          if m.flag then
            f.vb := x.parent;
            f.flag := false;
          else
            f.vb := m.va;
            f.flag := true;
          endif;
          if room(bank_of(f.va)) then
            push(bank_of(f.va), f);
          else
            r.op := RSP_RET_FIND;
            answer(m.org, m.ctx, r);
            bank[m.org].context[m.ctx].held := f;
          endif;

          -- best-effort halving write, dropped when the output is full
          if send_halve & room(bank_of(m.vb)) then
            undefine h;
            h.op := REQ_HALVE;
            h.va := m.vb;
            h.vb := x.parent;
            push(bank_of(m.vb), h);
          endif;
        endif;

      case REQ_HALVE:
        if !x.root then
          x.parent := m.vb;
        endif;

      case REQ_LINK:
        if x.root & x.size = m.num then
          r.op := RSP_LINK_OK;
          r.va := m.va;
          r.num := x.size;
          r.par := x.parity;
          r.bnd := x.boundary;
          x.root := false;
          x.parent := m.vb;
          undefine x.size;
          undefine x.parity;
          undefine x.boundary;
          links := links + 1;
        else
          r.op := RSP_LINK_FAIL;
        endif;
        answer(m.org, m.ctx, r);

      case REQ_MERGE:
        if x.root then
          if x.size + m.num > VERTICES then
            x.size := VERTICES;
          else
            x.size := x.size + m.num;
          endif;
          x.parity := x.parity != m.par;
          x.boundary := x.boundary | m.bnd;
          r.op := RSP_MERGE_OK;
          answer(m.org, m.ctx, r);
        else
          f := m;
          f.va := x.parent;
          if room(bank_of(f.va)) then
            push(bank_of(f.va), f);
          else
            r.op := RSP_RET_MERGE;
            answer(m.org, m.ctx, r);
            bank[m.org].context[m.ctx].held := f;
          endif;
        endif;
      endswitch;
    end;
  end;
end;

-- RESPONSE PROCESSING

-- A response that the chain's state does not expect is an error.
ruleset b: bank_t; ctx: context_t do
  rule "response"
    bank[b].context[ctx].chain != CHAIN_IDLE
    & bank[b].context[ctx].place = IN_RESPONSE
  ==>
  var
    r: response_t;
    m: message_t;
  begin
    alias c: bank[b].context[ctx] do
      r := c.answer;
      undefine c.answer;

      switch r.op
      case RSP_RET_FIND:
        assert c.chain = CHAIN_QUERY | c.chain = CHAIN_FIND_A | c.chain = CHAIN_FIND_B
          "RSP_RET_FIND not expected";
        c.place := AT_ORIGIN;

      case RSP_RET_MERGE:
        assert c.chain = CHAIN_MERGE "RSP_RET_MERGE not expected";
        c.place := AT_ORIGIN;

      case RSP_FOUND:
        switch c.chain
        case CHAIN_QUERY:
          vertex[c.a].active := r.par & !r.bnd;
          assert vertex[c.a].active = reference_active(c.a) "query answer of a non-root";
          finish(b, ctx, false);
        case CHAIN_FIND_A:
          c.root_a := r.va;
          c.size_a := r.num;
          c.chain := CHAIN_FIND_B;
          send(b, ctx, find_message(c.b));
        case CHAIN_FIND_B:
          if r.va = c.root_a then
            finish(b, ctx, false);
          else
            decide_link(b, ctx, r.va, r.num);
          endif;
        else
          error "RSP_FOUND not expected";
        endswitch;

      case RSP_LINK_OK:
        assert c.chain = CHAIN_LINK "RSP_LINK_OK not expected";
        undefine m;
        m.op := REQ_MERGE;
        m.va := c.large;
        m.num := r.num;
        m.par := r.par;
        m.bnd := r.bnd;
        undefine c.large;
        c.chain := CHAIN_MERGE;
        send(b, ctx, m);

      case RSP_LINK_FAIL:
        assert c.chain = CHAIN_LINK "RSP_LINK_FAIL not expected";
        undefine c.large;
        c.chain := CHAIN_FIND_A;
        send(b, ctx, find_message(c.a));

      case RSP_MERGE_OK:
        assert c.chain = CHAIN_MERGE "RSP_MERGE_OK not expected";
        finish(b, ctx, c.work != WORK_ADD);
      endswitch;
    end;
  end;
end;

-- SEQUENCER

function quiescent(): boolean;
begin
  return forall b: bank_t do
           bank[b].queue.count = 0
           & bank[b].command_count = 0
           & (forall c: context_t do bank[b].context[c].chain = CHAIN_IDLE end)
         end;
end;

function scans_done(): boolean;
begin
  return forall b: bank_t do
           (phase = PHASE_QUERY & bank[b].scan >= VERTICES)
           | (phase = PHASE_UNION & next_pending(b, bank[b].scan) >= VERTICES)
         end;
end;

procedure restart_scans();
begin
  for b: bank_t do
    bank[b].scan := b;
  end;
end;

rule "load end"
  phase = PHASE_LOAD & all_sent() & quiescent()
==>
begin
  assert forest_matches() "load lost a union or a merge-add";
  assert forest_edges() = forest_nodes_minus_clusters() "forest edges after load";
  assert links + initial_links = non_roots() "link count";
  phase := PHASE_DONE;
end;

rule "query end"
  phase = PHASE_QUERY & scans_done() & quiescent()
==>
begin
  if exists v: vertex_t do vertex[v].active end then
    phase := PHASE_GROW;
  else
    phase := PHASE_DONE;
  endif;
end;

-- The grow pass only writes growth bytes, so it is one step here. An edge
-- grows when either end's latched answer is active, and a full edge sets the
-- owner's pending bit.
rule "grow pass"
  phase = PHASE_GROW
==>
begin
  assert exists e: edge_t do
           edge[e] = EDGE_HALF
           & (vertex[edge_owner(e)].active | vertex[edge_other(e)].active)
         end "grow pass changed no edge";
  for e: edge_t do
    if edge[e] = EDGE_HALF
       & (vertex[edge_owner(e)].active | vertex[edge_other(e)].active) then
      edge[e] := EDGE_FULL;
      vertex[edge_owner(e)].pending := true;
      join_reference(edge_owner(e), edge_other(e));
    endif;
  end;
  restart_scans();
  phase := PHASE_UNION;
end;

rule "union end"
  phase = PHASE_UNION & scans_done() & quiescent()
==>
begin
  assert forest_matches() "union pass lost a union or a merge-add";
  assert forest_edges() = forest_nodes_minus_clusters() "forest edges after the union pass";
  assert links + initial_links = non_roots() "link count";
  for v: vertex_t do
    undefine vertex[v].active;
  end;
  assert round < 1 "more rounds than the scenario needs";
  round := round + 1;
  restart_scans();
  phase := PHASE_QUERY;
end;

rule "window end"
  phase = PHASE_DONE
==>
begin
end;

-- PROPERTIES

invariant "forest is acyclic"
  acyclic();

invariant "one message per busy context"
  forall b: bank_t do
    forall c: context_t do
      bank[b].context[c].chain != CHAIN_IDLE
      -> (bank[b].context[c].place = IN_REQUEST)
         = (exists d: bank_t do
              exists i: slot_t do
                i < bank[d].queue.count
                & bank[d].queue.entry[i].op != REQ_HALVE
                & bank[d].queue.entry[i].org = b
                & bank[d].queue.entry[i].ctx = c
              end
            end)
    end
  end;

invariant "no message for a free context"
  forall d: bank_t do
    forall i: slot_t do
      (i < bank[d].queue.count & bank[d].queue.entry[i].op != REQ_HALVE)
      -> bank[bank[d].queue.entry[i].org].context[bank[d].queue.entry[i].ctx].chain
         != CHAIN_IDLE
    end
  end;

liveness "window completes"
  phase = PHASE_DONE;
