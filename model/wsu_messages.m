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
  -- 4, 5: the last grow round with face edges, then the peel with its
  -- releases. 6: a peel with colliding chains. 7: a peel with two face
  -- releases in one odd tree.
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
  end_t: 0..1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  command_slot_t: 0..COMMAND_DEPTH-1;
  command_count_t: 0..COMMAND_DEPTH;
  scan_t: 0..VERTICES + BANKS;
  decoder_root_t: 0..DECODER_ROOTS-1;
  member_sum_t: 0..7;
  degree_t: 0..EDGES + 3;

  -- a vertex's edges in the peel: in-plane edges by number, then L, R and
  -- the face edge
  port_t: 0..EDGES + 2;

  vertex_set_t: array [vertex_t] of boolean;
  root_set_t: array [decoder_root_t] of boolean;

  request_op_t: enum { REQ_FIND, REQ_HALVE, REQ_LINK, REQ_MERGE, REQ_PEEL };
  response_op_t: enum { RSP_FOUND, RSP_LINK_OK, RSP_LINK_FAIL, RSP_MERGE_OK,
                        RSP_PEEL_END, RSP_RET_FIND, RSP_RET_MERGE, RSP_RET_PEEL };

  -- va, vb, num, par, bnd and flag as in msg_t. For REQ_FIND, va is the node
  -- to read, vb the vertex to halve and flag the halve bit. For REQ_PEEL, vb
  -- is the sender, num the edge and par the charge.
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
                  CHAIN_LINK, CHAIN_MERGE, CHAIN_PEEL };
  place_t: enum { AT_ORIGIN, IN_REQUEST, IN_RESPONSE };
  work_t: enum { WORK_QUERY, WORK_EDGE, WORK_CHILD, WORK_ADD, WORK_PEEL };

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

  command_op_t: enum { CMD_NEWROOT, CMD_CHILD, CMD_VPEEL, CMD_RELEASE };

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

  face_state_t: enum { FACE_NONE, FACE_EMPTY, FACE_HALF, FACE_FULL, FACE_FOREST };

  -- parent, size, parity and boundary follow the record and growth byte:
  -- a root has size, parity and boundary, a non-root only a parent. face is
  -- the face edge's growth state (FACE_NONE: no face, or a closed one),
  -- face_held and charge are peel-layout bits.
  vertex_r: record
    root: boolean;
    parent: vertex_t;
    size: size_t;
    parity: boolean;
    boundary: boolean;
    active: boolean;
    face_pending: boolean;
    member: array [side_t] of boolean;
    face: face_state_t;
    face_held: boolean;
    charge: boolean;
  end;

  -- root map entry in the peel layout
  root_r: record
    degree: degree_t;
    member_sum: member_sum_t;
    charge: boolean;
    leaf_sent: boolean;
  end;

  edge_state_t: enum { EDGE_NONE, EDGE_HALF, EDGE_FULL, EDGE_FOREST };

  phase_t: enum { PHASE_LOAD, PHASE_QUERY, PHASE_GROW, PHASE_UNION, PHASE_PEEL,
                  PHASE_LEAVES, PHASE_RELEASE, PHASE_DONE };

-- STATE

var
  phase: phase_t;
  round: 0..1;
  vertex: array [vertex_t] of vertex_r;
  edge: array [edge_t] of edge_state_t;
  edge_pending: array [edge_t] of boolean;
  bank: array [bank_t] of bank_r;

  -- ingress, load scenarios only
  sent: array [decoder_root_t] of array [vertex_t] of boolean;
  mapped: array [decoder_root_t] of vertex_t;

  -- peel: each end's bit of an in-plane forest edge (end 0 the owner's E or
  -- N, end 1 the other's W or S), the banks' face flops behind sts_face, the
  -- ingress's root map and the correction bitmap
  held: array [edge_t] of array [end_t] of boolean;
  face_flop: array [vertex_t] of boolean;
  ingress: array [decoder_root_t] of root_r;
  armed: boolean;
  toggle_edge: array [edge_t] of boolean;
  toggle_member: array [vertex_t] of array [side_t] of boolean;
  toggle_face: array [vertex_t] of boolean;

  -- reference state: the clusters that the specification defines, kept apart
  -- from the forest, and the member edges in the forest when the peel began
  cluster: array [vertex_t] of vertex_t;
  charge: array [vertex_t] of boolean;
  touches_boundary: array [vertex_t] of boolean;
  decoder_seen: array [decoder_root_t] of boolean;
  initial_links: 0..VERTICES;
  links: 0..VERTICES;
  member_forest: array [vertex_t] of array [side_t] of boolean;

-- SCENARIO

function bank_of(v: vertex_t): bank_t;
begin
  return v % BANKS;
end;

function load(): boolean;
begin
  return SCENARIO >= 1 & SCENARIO <= 3;
end;

function peel(): boolean;
begin
  return SCENARIO >= 4;
end;

-- Grow scenario 0. Clusters {0} (even, boundary), {1, 3} and {2, 4} (odd,
-- with 3 -> 1 and 4 -> 2). Edge 0 joins vertex 0 to 1, and edges 1 and 2
-- both join the two odd clusters, from 3 to 2 and from 4 to 1. The first
-- union grows root 1 while the other two read its size, so the
-- compare-and-set on the size decides which way they link.
--
-- Face scenario 4, the pair of face edges. Vertices 0, 1 and 2 are (63, c)
-- to (63, c + 2) with the upper face open, and left decoder roots 0 and 1
-- (charge 1) touch vertices 0 and 2. Edge 0 is the E edge of 0, edge 1 the
-- E edge of 1. Edge 2 and vertices 3 and 4 take no part.
--
-- Face scenario 5, a face node and a boundary root in one tree. Vertices 0
-- to 2 are (0, c) to (0, c + 2) with the lower face open, and vertex 3 is
-- (0, c - 1). Left decoder roots 0 and 2 (charge 1) touch vertices 0 and 2,
-- right decoder root 1 (boundary) touches vertex 1. Edge 2 is the E edge of
-- vertex 3, which only growth reaches.
--
-- Both face scenarios start after the first grow pass, with every edge of
-- an active vertex half.
--
-- Peel scenario 6 starts at the peel with two trees. Edges 0 and 1 join
-- vertices 0, 1 and 2, vertex 2 has its upper face edge in the forest, and
-- left decoder root 0 (charge 1) touches vertex 0, so the charge runs down
-- the path into the face node. Edge 2 joins vertex 3, touched by left root
-- 1 (charge 1), and vertex 4, touched by right root 2 (charge 1). Both ends
-- of edge 2 become leaves at once, and the chains meet at bank 0's input.
--
-- Peel scenario 7 starts at the peel with one odd tree: left root 0 (charge
-- 1) touches vertex 0, edges 0 and 1 join vertices 0, 1 and 2, and vertices
-- 1 and 2 have their upper face edges in the forest, in banks 1 and 0.
function edge_owner(e: edge_t): vertex_t;
begin
  switch SCENARIO
  case 4, 5, 6, 7:
    switch e
    case 0: return 0;
    case 1: return 1;
    else return 3;
    endswitch;
  else
    switch e
    case 0: return 0;
    case 1: return 3;
    else return 4;
    endswitch;
  endswitch;
end;

function edge_other(e: edge_t): vertex_t;
begin
  switch SCENARIO
  case 4:
    switch e
    case 0: return 1;
    case 1: return 2;
    else return 4;
    endswitch;
  case 5:
    switch e
    case 0: return 1;
    case 1: return 2;
    else return 0;
    endswitch;
  case 6, 7:
    switch e
    case 0: return 1;
    case 1: return 2;
    else return 4;
    endswitch;
  else
    switch e
    case 0: return 1;
    case 1: return 2;
    else return 1;
    endswitch;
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
-- In the face scenarios the records are loaded already.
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
  case 4:
    switch r
    case 0: return v = 0;
    case 1: return v = 2;
    else return false;
    endswitch;
  case 5:
    return r = v;
  case 6:
    switch r
    case 0: return v = 0;
    case 1: return v = 3;
    else return v = 4;
    endswitch;
  case 7:
    return r = 0 & v = 0;
  else
    return false;
  endswitch;
end;

function decoder_side(r: decoder_root_t): side_t;
begin
  switch SCENARIO
  case 4, 7:
    return 0;
  case 5:
    if r = 1 then return 1; else return 0; endif;
  case 6:
    if r = 2 then return 1; else return 0; endif;
  else
    if r = 0 then return 0; else return 1; endif;
  endswitch;
end;

function decoder_charge(r: decoder_root_t): boolean;
begin
  switch SCENARIO
  case 2: return r = 1;
  case 4: return r < 2;
  case 5: return r != 1;
  case 6: return true;
  case 7: return r = 0;
  else return r = 0;
  endswitch;
end;

function decoder_boundary(r: decoder_root_t): boolean;
begin
  switch SCENARIO
  case 2: return false;
  case 4, 6, 7: return false;
  else return r = 1;
  endswitch;
end;

function all_sent(): boolean;
begin
  return forall r: decoder_root_t do
           forall v: vertex_t do touches(r, v) -> sent[r][v] end
         end;
end;

-- the decoder root at the far end of a vertex's member edge
function member_root(v: vertex_t; s: side_t): decoder_root_t;
begin
  for r: decoder_root_t do
    if touches(r, v) & decoder_side(r) = s then return r; endif;
  end;
  error "member edge without a decoder root";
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

-- The peel drops the parent pointers, so only the phases before it count.
function acyclic(): boolean;
var
  x: vertex_t;
  steps: 0..VERTICES;
begin
  if phase = PHASE_LEAVES | phase = PHASE_RELEASE | phase = PHASE_DONE & peel() then
    return true;
  endif;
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

function forest_edges(): 0..VERTICES * 4;
var
  n: 0..VERTICES * 4;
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
    if vertex[v].face = FACE_FOREST then n := n + 1; endif;
  end;
  return n;
end;

-- Nodes are the seam vertices, the decoder roots that the window has seen
-- and the face nodes of full face edges.
function forest_nodes_minus_clusters(): 0..VERTICES * 4;
var
  n: 0..VERTICES * 4;
begin
  n := 0;
  for v: vertex_t do
    if cluster[v] != v then n := n + 1; endif;
    if vertex[v].face = FACE_FULL | vertex[v].face = FACE_FOREST then n := n + 1; endif;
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

procedure push_command(b: bank_t; k: command_t);
begin
  alias kb: bank[b] do
    assert kb.command_count < COMMAND_DEPTH "command input overflow";
    kb.command[kb.command_count] := k;
    kb.command_count := kb.command_count + 1;
  end;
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

-- PEEL

function end_of(e: edge_t; v: vertex_t): end_t;
begin
  if edge_owner(e) = v then return 0; endif;
  assert edge_other(e) = v "vertex is no end of the edge";
  return 1;
end;

function far_end(e: edge_t; v: vertex_t): vertex_t;
begin
  if edge_owner(e) = v then return edge_other(e); else return edge_owner(e); endif;
end;

function degree(v: vertex_t): degree_t;
var
  n: degree_t;
begin
  n := 0;
  for e: edge_t do
    if edge_owner(e) = v & held[e][0] then n := n + 1; endif;
    if edge_other(e) = v & held[e][1] then n := n + 1; endif;
  end;
  for s: side_t do
    if vertex[v].member[s] then n := n + 1; endif;
  end;
  if vertex[v].face_held then n := n + 1; endif;
  return n;
end;

-- the port of a leaf's only edge
function only_port(v: vertex_t): port_t;
begin
  assert degree(v) = 1 "only edge of a vertex that is not a leaf";
  for e: edge_t do
    if edge_owner(e) = v & held[e][0] then return e; endif;
    if edge_other(e) = v & held[e][1] then return e; endif;
  end;
  for s: side_t do
    if vertex[v].member[s] then return EDGES + s; endif;
  end;
  return EDGES + 2;
end;

function leaf_needs_context(v: vertex_t): boolean;
begin
  return degree(v) = 1 & only_port(v) < EDGES;
end;

-- UPD_VPEEL at the ingress. A root that has sent its own leaf message over
-- the edge resolves the crossing: it toggles for a charge of 1 and adds
-- nothing.
procedure ingress_vpeel(v: vertex_t; s: side_t; c: boolean);
var
  r: decoder_root_t;
begin
  r := member_root(v, s);
  alias x: ingress[r] do
    if !x.leaf_sent then
      assert x.degree > 0 "UPD_VPEEL for a root without edges";
      x.degree := x.degree - 1;
      x.member_sum := x.member_sum ^ v;
      x.charge := x.charge != c;
    endif;
    if c then
      toggle_member[v][s] := !toggle_member[v][s];
    endif;
  end;
end;

-- A leaf sends its charge over its only edge and clears it. Over a face edge
-- the charge ends at the face node, and over a member edge the ingress takes
-- it, so neither needs the network. Over an in-plane edge, sending returns
-- the REQ_PEEL to put on the network.
procedure leaf_send(v: vertex_t; var m: message_t; var sending: boolean);
var
  p: port_t;
  c: boolean;
begin
  p := only_port(v);
  c := vertex[v].charge;
  vertex[v].charge := false;
  sending := false;
  undefine m;
  if p = EDGES + 2 then
    vertex[v].face_held := false;
    face_flop[v] := false;
    if c then toggle_face[v] := !toggle_face[v]; endif;
  elsif p >= EDGES then
    vertex[v].member[p - EDGES] := false;
    ingress_vpeel(v, p - EDGES, c);
  else
    held[p][end_of(p, v)] := false;
    m.op := REQ_PEEL;
    m.va := far_end(p, v);
    m.vb := v;
    m.num := p;
    m.par := c;
    sending := true;
  endif;
end;

procedure start_peel(b: bank_t; v: vertex_t);
var
  m: message_t;
  sending: boolean;
  ctx: context_t;
begin
  leaf_send(v, m, sending);
  if sending then
    ctx := first_free(b);
    bank[b].context[ctx].chain := CHAIN_PEEL;
    bank[b].context[ctx].work := WORK_PEEL;
    send(b, ctx, m);
  endif;
end;

-- TREES

-- Trees of the forest that the peel has left, valid when quiescent: the
-- vertices and decoder roots joined to v.
procedure tree_of(v: vertex_t; var in_tree: vertex_set_t; var root_in_tree: root_set_t);
begin
  for w: vertex_t do in_tree[w] := w = v; end;
  for r: decoder_root_t do root_in_tree[r] := false; end;
  for step: 0..VERTICES do
    for e: edge_t do
      if held[e][0] | held[e][1] then
        if in_tree[edge_owner(e)] | in_tree[edge_other(e)] then
          in_tree[edge_owner(e)] := true;
          in_tree[edge_other(e)] := true;
        endif;
      endif;
    end;
    for w: vertex_t do
      for s: side_t do
        if vertex[w].member[s] then
          if in_tree[w] then root_in_tree[member_root(w, s)] := true; endif;
          if root_in_tree[member_root(w, s)] then in_tree[w] := true; endif;
        endif;
      end;
    end;
  end;
end;

-- boundaries of v's tree other than the face node of skip_face and the
-- decoder root skip_root (none when out of range)
function boundaries(v: vertex_t; skip_face: 0..VERTICES;
                    skip_root: 0..DECODER_ROOTS): 0..VERTICES + DECODER_ROOTS;
var
  in_tree: vertex_set_t;
  root_in_tree: root_set_t;
  n: 0..VERTICES + DECODER_ROOTS;
begin
  tree_of(v, in_tree, root_in_tree);
  n := 0;
  for w: vertex_t do
    if in_tree[w] & vertex[w].face_held & w != skip_face then n := n + 1; endif;
  end;
  for r: decoder_root_t do
    if root_in_tree[r] & decoder_boundary(r) & r != skip_root then n := n + 1; endif;
  end;
  return n;
end;

function tree_charge(v: vertex_t): boolean;
var
  in_tree: vertex_set_t;
  root_in_tree: root_set_t;
  p: boolean;
begin
  tree_of(v, in_tree, root_in_tree);
  p := false;
  for w: vertex_t do
    if in_tree[w] & vertex[w].charge then p := !p; endif;
  end;
  for r: decoder_root_t do
    if root_in_tree[r] & ingress[r].charge then p := !p; endif;
  end;
  return p;
end;

-- At every quiescent point of the peel the root map agrees with the member
-- bits, and a tree with a charge still to place has a boundary.
procedure check_quiescent_peel();
var
  n: degree_t;
  sum: member_sum_t;
begin
  for r: decoder_root_t do
    if decoder_seen[r] & !ingress[r].leaf_sent then
      n := 0;
      sum := 0;
      for v: vertex_t do
        for s: side_t do
          if vertex[v].member[s] & member_root(v, s) = r then
            n := n + 1;
            sum := sum ^ v;
          endif;
        end;
      end;
      assert ingress[r].degree = n "root degree differs from its member edges";
      assert ingress[r].member_sum = sum "member sum differs from its member edges";
    endif;
  end;
  for v: vertex_t do
    if degree(v) > 0 then
      assert !tree_charge(v) | boundaries(v, VERTICES, DECODER_ROOTS) > 0
        "tree with a charge and no boundary";
    endif;
  end;
end;

function sts_face(b: bank_t): boolean;
begin
  return exists v: vertex_t do bank_of(v) = b & face_flop[v] end;
end;

-- CMD_CHECK and the correction property: no charge left, every edge of the
-- forest peeled, every correction bit on a forest edge, syndrome 0 at every
-- seam vertex and equal to the charge at a decoder root without boundary.
procedure check_window();
var
  s: boolean;
begin
  for v: vertex_t do
    assert !vertex[v].charge "residual charge after a window without error";
    assert degree(v) = 0 "forest edge left after the peel";
    assert toggle_face[v] -> vertex[v].face = FACE_FOREST "correction on a face edge not in the forest";
    s := toggle_face[v];
    for e: edge_t do
      if edge_owner(e) = v | edge_other(e) = v then
        s := s != toggle_edge[e];
      endif;
    end;
    for d: side_t do
      assert toggle_member[v][d] -> member_forest[v][d] "correction on a crossing edge not in the forest";
      s := s != toggle_member[v][d];
    end;
    assert !s "seam vertex with syndrome 1";
  end;
  for e: edge_t do
    assert toggle_edge[e] -> edge[e] = EDGE_FOREST "correction on an edge not in the forest";
  end;
  for r: decoder_root_t do
    if decoder_seen[r] & !decoder_boundary(r) then
      assert !ingress[r].charge "residual charge at a decoder root";
      assert ingress[r].degree = 0 | ingress[r].leaf_sent "decoder root edge left after the peel";
      s := false;
      for v: vertex_t do
        for d: side_t do
          if member_forest[v][d] & member_root(v, d) = r then
            s := s != toggle_member[v][d];
          endif;
        end;
      end;
      assert s = decoder_charge(r) "decoder root syndrome differs from its charge";
    endif;
  end;
end;

-- STARTSTATE

startstate "window"
begin
  undefine vertex;
  undefine edge;
  undefine edge_pending;
  undefine bank;
  undefine sent;
  undefine mapped;
  undefine held;
  undefine face_flop;
  undefine ingress;
  undefine armed;
  undefine toggle_edge;
  undefine toggle_member;
  undefine toggle_face;
  undefine member_forest;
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
    vertex[v].face_pending := false;
    vertex[v].member[0] := false;
    vertex[v].member[1] := false;
    vertex[v].face := FACE_NONE;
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
  elsif SCENARIO = 0 then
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
      edge_pending[e] := false;
    end;
  elsif SCENARIO >= 6 then
    phase := PHASE_PEEL;
    initial_links := 0;
    for e: edge_t do
      edge_pending[e] := false;
      if SCENARIO = 6 | e < 2 then
        edge[e] := EDGE_FOREST;
        join_reference(edge_owner(e), edge_other(e));
      else
        edge[e] := EDGE_NONE;
      endif;
    end;
    for r: decoder_root_t do
      for v: vertex_t do
        if touches(r, v) then
          decoder_seen[r] := true;
          vertex[v].member[decoder_side(r)] := true;
        endif;
      end;
    end;
    vertex[2].face := FACE_FOREST;
    charge[0] := true;
    touches_boundary[0] := true;
    vertex[0].size := 3;
    vertex[0].parity := true;
    vertex[0].boundary := true;
    if SCENARIO = 6 then
      vertex[3].size := 2;
    else
      vertex[1].face := FACE_FOREST;
    endif;
    for v: vertex_t do
      if cluster[v] != v then
        vertex[v].root := false;
        vertex[v].parent := cluster[v];
        undefine vertex[v].size;
        undefine vertex[v].parity;
        undefine vertex[v].boundary;
      endif;
    end;
  else
    -- face scenarios, after load and the first grow pass
    phase := PHASE_QUERY;
    initial_links := 0;
    for e: edge_t do
      edge[e] := EDGE_HALF;
      edge_pending[e] := false;
    end;
    if SCENARIO = 4 then
      edge[2] := EDGE_NONE;
    endif;
    for r: decoder_root_t do
      for v: vertex_t do
        if touches(r, v) then
          decoder_seen[r] := true;
          vertex[v].member[decoder_side(r)] := true;
          vertex[v].parity := vertex[v].parity != decoder_charge(r);
          vertex[v].boundary := vertex[v].boundary | decoder_boundary(r);
          charge[v] := charge[v] != decoder_charge(r);
          touches_boundary[v] := touches_boundary[v] | decoder_boundary(r);
        endif;
      end;
    end;
    for v: vertex_t do
      if v < 4 then
        if vertex[v].parity & !vertex[v].boundary then
          vertex[v].face := FACE_HALF;
        else
          vertex[v].face := FACE_EMPTY;
        endif;
      endif;
    end;
    if SCENARIO = 4 then
      vertex[3].face := FACE_NONE;
    endif;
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
    push_command(bank_of(v), k);
    sent[r][v] := true;
    if forall w: vertex_t do touches(r, w) -> sent[r][w] end then
      undefine mapped[r];
    endif;
  end;
end;

-- BANK COMMANDS

-- CMD_VPEEL and CMD_RELEASE reserve a context, which a leaf over an in-plane
-- edge takes for its peel chain.
ruleset b: bank_t do
  rule "command"
    bank[b].command_count > 0
    & (free_context(b)
       | (bank[b].command[0].op = CMD_NEWROOT & vertex[bank[b].command[0].va].root))
  ==>
  var
    k: command_t;
    shortcut: boolean;
    ctx: context_t;
    p: boolean;
    q: boolean;
    v: vertex_t;
    found: boolean;
  begin
    k := bank[b].command[0];
    for i: command_slot_t do
      if i + 1 < bank[b].command_count then
        bank[b].command[i] := bank[b].command[i + 1];
      endif;
    end;
    bank[b].command_count := bank[b].command_count - 1;
    undefine bank[b].command[bank[b].command_count];

    if k.op = CMD_NEWROOT | k.op = CMD_CHILD then
      assert phase = PHASE_LOAD "load command outside the load";
    else
      assert phase = PHASE_LEAVES | phase = PHASE_RELEASE "peel command outside the peel";
    endif;

    switch k.op
    case CMD_NEWROOT:
      alias x: vertex[k.va] do
        x.member[k.side] := true;
        if x.root then
          x.parity := x.parity != k.par;
          x.boundary := x.boundary | k.bnd;
        else
          start_merge(b, k.va, 0, k.par, k.bnd);
        endif;
      end;

    case CMD_CHILD:
      alias x: vertex[k.va] do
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
      end;

    -- A crossing leaves the member edge removed already, and the decoder
    -- root has resolved it.
    case CMD_VPEEL:
      alias x: vertex[k.va] do
        assert member_forest[k.va][k.side] "CMD_VPEEL for a member edge never in the forest";
        if x.member[k.side] then
          x.member[k.side] := false;
          x.charge := x.charge != k.par;
          if k.par then
            toggle_member[k.va][k.side] := !toggle_member[k.va][k.side];
          endif;
          if degree(k.va) = 1 then
            start_peel(b, k.va);
          endif;
        endif;
      end;

    -- the face node of the bank's lowest face edge in the forest as a leaf
    -- of charge 0
    case CMD_RELEASE:
      assert phase = PHASE_RELEASE "CMD_RELEASE outside the release";
      found := false;
      for w: vertex_t do
        if !found & bank_of(w) = b & face_flop[w] then
          v := w;
          found := true;
        endif;
      end;
      assert found "CMD_RELEASE to a bank without a face edge";
      assert vertex[v].face_held "face flop without its face edge";
      assert boundaries(v, v, DECODER_ROOTS) > 0
        "face edge released from a tree without another boundary";
      vertex[v].face_held := false;
      face_flop[v] := false;
      if degree(v) = 1 then
        start_peel(b, v);
      endif;
    endswitch;
  end;
end;

-- BANK SCANS

-- A scan visits its bank's vertices in address order and waits for a context
-- when it needs one. The union scan passes over vertices without a pending
-- bit in the same step, and takes a vertex's unions and its face edge one
-- at a time.
function pending(v: vertex_t): boolean;
begin
  return vertex[v].face_pending
         | exists e: edge_t do edge_owner(e) = v & edge_pending[e] end;
end;

function next_pending(b: bank_t; from: scan_t): scan_t;
var
  v: scan_t;
begin
  v := from;
  while v < VERTICES do
    if pending(v) then return v; endif;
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

  -- A pending face edge becomes a forest edge at once and sends a merge-add
  -- of size 0, parity 0 and boundary 1 toward the root, which a root takes
  -- in the same update, as CMD_NEWROOT does.
  rule "union scan"
    phase = PHASE_UNION & next_pending(b, bank[b].scan) < VERTICES
    & (free_context(b)
       | (!exists e: edge_t do edge_owner(e) = next_pending(b, bank[b].scan) & edge_pending[e] end
          & vertex[next_pending(b, bank[b].scan)].root))
  ==>
  var
    v: vertex_t;
    ctx: context_t;
    done: boolean;
  begin
    v := next_pending(b, bank[b].scan);
    done := false;
    for e: edge_t do
      if !done & edge_owner(e) = v & edge_pending[e] then
        edge_pending[e] := false;
        assert edge[e] = EDGE_FULL "pending edge not full";
        ctx := first_free(b);
        start_union(b, ctx, v, edge_other(e), WORK_EDGE);
        bank[b].context[ctx].edge := e;
        done := true;
      endif;
    end;
    if !done then
      assert vertex[v].face = FACE_FULL "pending face edge not full";
      vertex[v].face_pending := false;
      vertex[v].face := FACE_FOREST;
      if vertex[v].root then
        vertex[v].boundary := true;
      else
        start_merge(b, v, 0, false, true);
      endif;
    endif;
    if !pending(v) then
      bank[b].scan := v + BANKS;
    endif;
  end;

  -- A leaf over an in-plane edge waits for a context.
  rule "leaf scan"
    phase = PHASE_LEAVES & bank[b].scan < VERTICES
    & (!leaf_needs_context(bank[b].scan) | free_context(b))
  ==>
  var
    v: vertex_t;
  begin
    v := bank[b].scan;
    if degree(v) = 1 then
      start_peel(b, v);
    endif;
    bank[b].scan := bank[b].scan + BANKS;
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
    e: edge_t;
    forwarding: boolean;
  begin
    m := bank[b].queue.entry[0];
    pop(b);
    undefine r;
    assert bank_of(m.va) = b "request at the wrong bank";
    if m.op = REQ_PEEL then
      assert phase = PHASE_LEAVES | phase = PHASE_RELEASE "REQ_PEEL outside the peel";
    else
      assert phase = PHASE_LOAD | phase = PHASE_QUERY | phase = PHASE_UNION
        "union-find request outside the load, query and union passes";
    endif;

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

      -- Remove the edge and take the charge, then forward as a leaf. An edge
      -- already removed is a crossing: the lower vertex number toggles for
      -- a charge of 1, and neither end adds it.
      case REQ_PEEL:
        e := m.num;
        assert edge[e] = EDGE_FOREST "REQ_PEEL over an edge not in the forest";
        assert far_end(e, m.va) = m.vb "REQ_PEEL from a vertex that is no end of the edge";
        forwarding := false;
        if held[e][end_of(e, m.va)] then
          held[e][end_of(e, m.va)] := false;
          x.charge := x.charge != m.par;
          if m.par then
            toggle_edge[e] := !toggle_edge[e];
          endif;
          if degree(m.va) = 1 then
            leaf_send(m.va, f, forwarding);
          endif;
        else
          if m.par & m.va < m.vb then
            toggle_edge[e] := !toggle_edge[e];
          endif;
        endif;
        if forwarding then
          f.org := m.org;
          f.ctx := m.ctx;
          if room(bank_of(f.va)) then
            push(bank_of(f.va), f);
          else
            r.op := RSP_RET_PEEL;
            answer(m.org, m.ctx, r);
            bank[m.org].context[m.ctx].held := f;
          endif;
        else
          r.op := RSP_PEEL_END;
          answer(m.org, m.ctx, r);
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

      case RSP_RET_PEEL:
        assert c.chain = CHAIN_PEEL "RSP_RET_PEEL not expected";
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

      case RSP_PEEL_END:
        assert c.chain = CHAIN_PEEL "RSP_PEEL_END not expected";
        release(b, ctx);
      endswitch;
    end;
  end;
end;

-- INGRESS, PEEL

-- CTL_PEEL arms the decoder-root leaf scan. A root of degree 1 without
-- boundary then sends REC_VPEEL, which the sequencer turns into CMD_VPEEL to
-- the bank of the remaining member. The leaf waits in the ingress for room,
-- so updates never wait on it.
rule "CTL_PEEL"
  phase = PHASE_LEAVES & !armed
==>
begin
  armed := true;
end;

function root_leaf(r: decoder_root_t): boolean;
begin
  return decoder_seen[r] & !decoder_boundary(r) & !ingress[r].leaf_sent
         & ingress[r].degree = 1;
end;

procedure root_send(r: decoder_root_t);
var
  k: command_t;
begin
  alias x: ingress[r] do
    assert x.member_sum < VERTICES "member sum names no vertex";
    undefine k;
    k.op := CMD_VPEEL;
    k.va := x.member_sum;
    k.side := decoder_side(r);
    k.par := x.charge;
    push_command(bank_of(k.va), k);
    x.leaf_sent := true;
    x.degree := 0;
    x.member_sum := 0;
    x.charge := false;
  end;
end;

ruleset r: decoder_root_t do
  rule "root leaf"
    (phase = PHASE_LEAVES | phase = PHASE_RELEASE) & armed & root_leaf(r)
    & bank[bank_of(ingress[r].member_sum)].command_count < COMMAND_DEPTH
  ==>
  begin
    root_send(r);
  end;
end;

-- SEQUENCER

function quiescent(): boolean;
begin
  return (forall b: bank_t do
            bank[b].queue.count = 0
            & bank[b].command_count = 0
            & (forall c: context_t do bank[b].context[c].chain = CHAIN_IDLE end)
          end)
         & ((phase != PHASE_LEAVES & phase != PHASE_RELEASE)
            | !exists r: decoder_root_t do armed & root_leaf(r) end);
end;

function scans_done(): boolean;
begin
  return forall b: bank_t do
           ((phase = PHASE_QUERY | phase = PHASE_LEAVES) & bank[b].scan >= VERTICES)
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
  elsif peel() then
    phase := PHASE_PEEL;
  else
    phase := PHASE_DONE;
  endif;
end;

-- The grow pass only writes growth bytes, so it is one step here. An edge
-- grows when either end's latched answer is active, a face edge when its
-- vertex is active, and a full edge sets the owner's pending bit.
rule "grow pass"
  phase = PHASE_GROW
==>
begin
  assert (exists e: edge_t do
            edge[e] = EDGE_HALF
            & (vertex[edge_owner(e)].active | vertex[edge_other(e)].active)
          end)
         | (exists v: vertex_t do
              vertex[v].active & (vertex[v].face = FACE_EMPTY | vertex[v].face = FACE_HALF)
            end)
    "grow pass changed no edge";
  for e: edge_t do
    if edge[e] = EDGE_HALF
       & (vertex[edge_owner(e)].active | vertex[edge_other(e)].active) then
      edge[e] := EDGE_FULL;
      edge_pending[e] := true;
      join_reference(edge_owner(e), edge_other(e));
    endif;
  end;
  for v: vertex_t do
    if vertex[v].active then
      switch vertex[v].face
      case FACE_EMPTY:
        vertex[v].face := FACE_HALF;
      case FACE_HALF:
        vertex[v].face := FACE_FULL;
        vertex[v].face_pending := true;
        touches_boundary[cluster[v]] := true;
      else
      endswitch;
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
  assert forall v: vertex_t do vertex[v].face != FACE_FULL end "full face edge not in the forest";
  for v: vertex_t do
    undefine vertex[v].active;
  end;
  assert round < 1 "more rounds than the scenario needs";
  round := round + 1;
  restart_scans();
  phase := PHASE_QUERY;
end;

-- CTL_PREP, CMD_PREP and CMD_LINKS, each a local conversion followed by
-- quiescence, so one step here. CMD_LINKS sends nothing for a face edge,
-- which has no vertex at its far end. The growth fields are dropped, so
-- forests with the same forest edges meet in one state.
rule "peel preparation"
  phase = PHASE_PEEL
==>
var
  clusters: 0..VERTICES;
  boundary: 0..VERTICES;
begin
  clusters := 0;
  boundary := 0;
  assert forest_matches() "forest at the peel";
  for v: vertex_t do
    if vertex[v].root & (vertex[v].size > 1 | vertex[v].member[0] | vertex[v].member[1]) then
      clusters := clusters + 1;
      assert !(vertex[v].parity & !vertex[v].boundary) "odd cluster at the peel";
      assert vertex[v].boundary = reference_boundary(v) "boundary cluster count";
      if vertex[v].boundary then boundary := boundary + 1; endif;
    endif;
  end;

  for e: edge_t do
    held[e][0] := edge[e] = EDGE_FOREST;
    held[e][1] := edge[e] = EDGE_FOREST;
    toggle_edge[e] := false;
  end;
  for v: vertex_t do
    vertex[v].face_held := vertex[v].face = FACE_FOREST;
    face_flop[v] := vertex[v].face = FACE_FOREST;
    vertex[v].charge := false;
    toggle_face[v] := false;
    for s: side_t do
      member_forest[v][s] := vertex[v].member[s];
      toggle_member[v][s] := false;
    end;
    undefine vertex[v].root;
    undefine vertex[v].parent;
    undefine vertex[v].size;
    undefine vertex[v].parity;
    undefine vertex[v].boundary;
    undefine vertex[v].active;
  end;
  for r: decoder_root_t do
    if decoder_seen[r] then
      ingress[r].degree := 0;
      ingress[r].member_sum := 0;
      ingress[r].charge := decoder_charge(r);
      ingress[r].leaf_sent := false;
      for v: vertex_t do
        for s: side_t do
          if vertex[v].member[s] & member_root(v, s) = r then
            ingress[r].degree := ingress[r].degree + 1;
            ingress[r].member_sum := ingress[r].member_sum ^ v;
          endif;
        end;
      end;
    endif;
  end;
  armed := false;
  restart_scans();
  phase := PHASE_LEAVES;
end;

rule "leaves end"
  phase = PHASE_LEAVES & armed & scans_done() & quiescent()
==>
begin
  phase := PHASE_RELEASE;
end;

-- One release step, when quiescent. CTL_RELEASE first: the ingress peels
-- its first boundary root of degree 1, left side first, and answers par = 1,
-- or answers par = 0. Then CMD_RELEASE to the first bank with sts_face, and
-- CMD_CHECK when none has it. Each release must leave its tree another
-- boundary.
rule "release"
  phase = PHASE_RELEASE & quiescent()
==>
var
  found: boolean;
  k: command_t;
begin
  check_quiescent_peel();
  found := false;
  for s: side_t do
    for r: decoder_root_t do
      if !found & decoder_seen[r] & decoder_side(r) = s & decoder_boundary(r)
         & !ingress[r].leaf_sent & ingress[r].degree = 1 then
        assert boundaries(ingress[r].member_sum, VERTICES, r) > 0
          "boundary root released from a tree without another boundary";
        root_send(r);
        found := true;
      endif;
    end;
  end;
  for b: bank_t do
    if !found & sts_face(b) then
      undefine k;
      k.op := CMD_RELEASE;
      push_command(b, k);
      found := true;
    endif;
  end;
  if !found then
    check_window();
    phase := PHASE_DONE;
  endif;
end;

rule "window end"
  phase = PHASE_DONE
==>
begin
end;

-- PROPERTIES

invariant "forest is acyclic"
  acyclic();

invariant "sts_face follows the face edges"
  (phase = PHASE_LEAVES | phase = PHASE_RELEASE)
  -> forall v: vertex_t do face_flop[v] = vertex[v].face_held end;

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
