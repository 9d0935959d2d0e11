-- CONSTANTS

const
  BUFFER_DEPTH: 2;
  WORDS: 3;

  -- As specified (false), a full pending-write buffer stops nothing. With the
  -- fix (true), issue select does not issue a read-modify-write while the
  -- entries and the updates in flight fill the buffer, and the free cycle
  -- drains the oldest entry.
  FIX_BUFFER_FULL: false;

  -- Choices that the specification leaves to the design, set to the ones
  -- that work.
  -- WAIT_FOR_ANY: a read waits for any earlier operation on its word in the
  -- update stage, written or not, and compares with the buffer only when it
  -- moves on. DRAIN_DROPS_MERGE: an entry written to the SRAM leaves the
  -- buffer even when an update merges into it in the same cycle.
  WAIT_FOR_ANY: false;
  DRAIN_DROPS_MERGE: false;

  -- 0: the union mix of release 1. 1: the same with the union scan's face
  -- item on r. 2: the peel of word 0 with face edges, then CMD_RELEASE.
  PASS: 1;

-- TYPES

type
  word_id_t: 0..WORDS-1;
  entry_t: 0..BUFFER_DEPTH-1;
  fill_t: 0..BUFFER_DEPTH;
  size_t: 0..7;
  vertex_t: 0..3;
  growth_t: 0..3;

  -- Word 0 holds root r and vertex x, words 1 and 2 are growth words that the
  -- grow scan updates. Word 2 is not live at the start.
  op_t: enum { MERGE_1, MERGE_2, LINK_1, LINK_2, HALVE, GROW_1, GROW_2, FACE,
               PEEL_R, VPEEL_R, VPEEL_X, LEAF_0, LEAF_1, RELEASE };

  lane_t: 0..1;

  -- peel layout of one vertex: its forest edges E and L, its face edge and
  -- its charge
  peel_t: record
    e: boolean;
    l: boolean;
    face: boolean;
    charge: boolean;
  end;

  -- r's record and growth bits with its upper face edge (N state and N
  -- pending), x's parent, a growth field, and the peel layout of r and x
  -- (lanes 0 and 1)
  word_t: record
    root: boolean;
    parent: vertex_t;
    size: size_t;
    parity: boolean;
    boundary: boolean;
    x_parent: vertex_t;
    growth: growth_t;
    face: growth_t;
    face_pending: boolean;
    lane: array [lane_t] of peel_t;
  end;

  -- num is the size that a LINK read, or the lane that a RELEASE peels
  stage_t: record
    valid: boolean;
    op: op_t;
    num: size_t;
    data: word_t;
    writes: boolean;
  end;

  buffer_entry_t: record
    word: word_id_t;
    data: word_t;
  end;

  source_t: 0..2;

-- STATE

var
  sram: array [word_id_t] of word_t;
  live: array [word_id_t] of boolean;
  buffer_fill: fill_t;
  buffer: array [entry_t] of buffer_entry_t;

  input: stage_t;
  read: stage_t;
  update: stage_t;
  scan_next: 0..3;
  arrived: array [op_t] of boolean;

  -- the bank's face flops behind sts_face, written with the update stage
  face_flop: array [word_id_t] of array [lane_t] of boolean;

  -- sequential reference, updated in the order that operations compute
  reference: array [word_id_t] of word_t;

-- OPERATIONS

function word_of(o: op_t): word_id_t;
begin
  switch o
  case GROW_1, LEAF_1: return 1;
  case GROW_2: return 2;
  else return 0;
  endswitch;
end;

function in_pass(o: op_t): boolean;
begin
  switch o
  case MERGE_1, MERGE_2, LINK_1, LINK_2, HALVE, GROW_1, GROW_2:
    return PASS < 2;
  case FACE:
    return PASS = 1;
  else
    return PASS = 2;
  endswitch;
end;

function scanned(o: op_t): boolean;
begin
  return o = GROW_1 | o = GROW_2 | o = FACE | o = LEAF_0 | o = LEAF_1;
end;

-- from the network or the command input, through the input port register
function from_network(o: op_t): boolean;
begin
  return in_pass(o) & !scanned(o);
end;

function empty_word(): word_t;
var
  w: word_t;
begin
  w.root := true;
  w.parent := 0;
  w.size := 1;
  w.parity := false;
  w.boundary := false;
  w.x_parent := 0;
  w.growth := 0;
  w.face := 0;
  w.face_pending := false;
  for l: lane_t do
    w.lane[l].e := false;
    w.lane[l].l := false;
    w.lane[l].face := false;
    w.lane[l].charge := false;
  end;
  return w;
end;

-- PEEL

function degree(p: peel_t): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if p.e then n := n + 1; endif;
  if p.l then n := n + 1; endif;
  if p.face then n := n + 1; endif;
  return n;
end;

-- A leaf sends its charge over its only edge: REQ_PEEL over E, UPD_VPEEL
-- over L, and over the face edge the charge ends at the face node.
function leaf(p: peel_t): peel_t;
var
  q: peel_t;
begin
  q := p;
  if degree(q) = 1 then
    q.e := false;
    q.l := false;
    q.face := false;
    q.charge := false;
  endif;
  return q;
end;

-- a peel message over edge e (0 E, 1 L, 2 the face node of CMD_RELEASE)
function receive(p: peel_t; e: 0..2; c: boolean): peel_t;
var
  q: peel_t;
begin
  q := p;
  switch e
  case 0:
    if !q.e then return q; endif;
    q.e := false;
  case 1:
    if !q.l then return q; endif;
    q.l := false;
  else
    if !q.face then return q; endif;
    q.face := false;
  endswitch;
  q.charge := q.charge != c;
  return leaf(q);
end;

-- MERGE_1 adds size 1 and parity, MERGE_2 adds size 2 and boundary. LINK_1
-- links r under vertex 2, LINK_2 under vertex 3, each with the size that its
-- union read. HALVE sets x's parent to vertex 3.
function apply(o: op_t; num: size_t; d: word_t): word_t;
var
  w: word_t;
begin
  w := d;
  switch o
  case MERGE_1:
    if w.root then
      w.size := w.size + 1;
      w.parity := !w.parity;
    endif;
  case MERGE_2:
    if w.root then
      w.size := w.size + 2;
      w.boundary := true;
    endif;
  case LINK_1:
    if w.root & w.size = num then
      w.root := false;
      w.parent := 2;
    endif;
  case LINK_2:
    if w.root & w.size = num then
      w.root := false;
      w.parent := 3;
    endif;
  case HALVE:
    w.x_parent := 3;
  case GROW_1, GROW_2:
    if w.growth < 3 then w.growth := w.growth + 1; endif;
  -- union scan: the pending face edge becomes a forest edge, and a root
  -- takes the boundary in the same update
  case FACE:
    if w.face_pending then
      w.face_pending := false;
      w.face := 3;
      if w.root then w.boundary := true; endif;
    endif;
  case PEEL_R:
    w.lane[0] := receive(w.lane[0], 0, true);
  case VPEEL_R:
    w.lane[0] := receive(w.lane[0], 1, true);
  case VPEEL_X:
    w.lane[1] := receive(w.lane[1], 1, true);
  case LEAF_0, LEAF_1:
    w.lane[0] := leaf(w.lane[0]);
    w.lane[1] := leaf(w.lane[1]);
  case RELEASE:
    w.lane[num] := receive(w.lane[num], 2, false);
  endswitch;
  return w;
end;

-- BUFFER

function entry_of(w: word_id_t): fill_t;
begin
  for e: entry_t do
    if e < buffer_fill then
      if buffer[e].word = w then return e; endif;
    endif;
  end;
  return BUFFER_DEPTH;
end;

-- write-forward compare of the read stage
function forwarded(w: word_id_t; sram_data: word_t): word_t;
var
  e: fill_t;
begin
  e := entry_of(w);
  if e < BUFFER_DEPTH then
    return buffer[e].data;
  elsif live[w] then
    return sram_data;
  else
    return empty_word();
  endif;
end;

-- PIPELINE

-- The read stage waits while the update stage computes a write to its word.
function read_waits(): boolean;
begin
  return read.valid & update.valid
         & word_of(read.op) = word_of(update.op)
         & (update.writes | WAIT_FOR_ANY);
end;

function reserves(s: stage_t): boolean;
begin
  return s.valid & s.op != HALVE;
end;

function updates_in_flight(): 0..2;
var
  n: 0..2;
begin
  n := 0;
  if reserves(read) then n := n + 1; endif;
  if reserves(update) then n := n + 1; endif;
  return n;
end;

function can_issue(o: op_t): boolean;
begin
  if read_waits() then return false; endif;
  if FIX_BUFFER_FULL & o != HALVE then
    return buffer_fill + updates_in_flight() < BUFFER_DEPTH;
  endif;
  return true;
end;

-- The scans visit words in address order: the growth words 1 and 2 and
-- then r's word for the face item (r's word taken as the highest address,
-- so that network operations can reach r first), or the leaf scan words 0
-- and 1.
function scan_length(): 0..3;
begin
  switch PASS
  case 0: return 2;
  case 1: return 3;
  else return 2;
  endswitch;
end;

function scan_op(): op_t;
begin
  switch PASS
  case 0:
    if scan_next = 0 then return GROW_1; else return GROW_2; endif;
  case 1:
    switch scan_next
    case 0: return GROW_1;
    case 1: return GROW_2;
    else return FACE;
    endswitch;
  else
    if scan_next = 0 then return LEAF_0; else return LEAF_1; endif;
  endswitch;
end;

function sts_face(): boolean;
begin
  return exists w: word_id_t do exists l: lane_t do face_flop[w][l] end end;
end;

-- CMD_RELEASE comes after every other operation of the peel has left the
-- update stage, and only while sts_face is set. Entries may still wait in
-- the buffer.
function release_due(): boolean;
begin
  return PASS = 2 & !arrived[RELEASE] & sts_face()
         & !input.valid & !read.valid & !update.valid & scan_next >= scan_length()
         & forall o: op_t do (from_network(o) & o != RELEASE) -> arrived[o] end;
end;

function work_left(): boolean;
begin
  return input.valid | read.valid | update.valid | buffer_fill > 0
         | scan_next < scan_length() | release_due()
         | exists o: op_t do from_network(o) & o != RELEASE & !arrived[o] end;
end;

-- STARTSTATE

startstate
begin
  undefine buffer;
  undefine input;
  undefine read;
  undefine update;
  input.valid := false;
  read.valid := false;
  update.valid := false;
  buffer_fill := 0;
  scan_next := 0;
  for o: op_t do
    arrived[o] := !from_network(o);
  end;

  for w: word_id_t do
    sram[w] := empty_word();
    live[w] := w != 2;
  end;
  sram[0].x_parent := 2;
  if PASS = 1 then
    sram[0].face := 2;
    sram[0].face_pending := true;
  endif;

  -- peel: r and x have E, L and their face edges, and word 1's first
  -- vertex has only its face edge. REQ_PEEL and CMD_VPEEL (charge 1) end r's
  -- charge at its face node, and CMD_RELEASE then peels x.
  if PASS = 2 then
    for l: lane_t do
      sram[0].lane[l].e := true;
      sram[0].lane[l].l := true;
      sram[0].lane[l].face := true;
    end;
    sram[1].lane[0].face := true;
  endif;
  for w: word_id_t do
    reference[w] := sram[w];
    for l: lane_t do
      face_flop[w][l] := sram[w].lane[l].face;
    end;
  end;

  -- word 2 holds a previous window's content
  sram[2].root := false;
  sram[2].lane[0].charge := true;
  sram[2].size := 5;
  sram[2].growth := 3;
end;

-- CYCLE

-- One rule firing is one clock cycle. source picks what issue select issues:
-- 0 nothing, 1 the input port register, 2 the grow scan. When arrives is set,
-- the network operation arrival enters the input port register at the end of
-- the cycle, and num is the size that a LINK read in its union.
ruleset source: source_t; arrives: boolean; arrival: op_t; num: size_t do
  rule "cycle"
    work_left()
    & (source = 1 -> (input.valid & can_issue(input.op)))
    & (source = 2 -> (scan_next < scan_length() & can_issue(scan_op())))
    & (source = 0 -> !((input.valid & can_issue(input.op))
                       | (scan_next < scan_length() & can_issue(scan_op()))))
    & (arrives -> (from_network(arrival) & !arrived[arrival]
                   & (arrival = RELEASE -> release_due())
                   & (!input.valid | source = 1)))
    & (!arrives -> arrival = MERGE_1)
    & ((arrives & (arrival = LINK_1 | arrival = LINK_2)) -> (num >= 1 & num <= 4))
    & (!(arrives & (arrival = LINK_1 | arrival = LINK_2)) -> num = 0)
  ==>
  var
    issued: stage_t;
    drained: fill_t;
    hold: boolean;
    result: word_t;
    e: fill_t;
    free: fill_t;
    reserved: 0..2;
    moving: stage_t;
  begin
    undefine issued;
    issued.valid := false;
    hold := read_waits();

    -- read stage: SRAM data, write-forward compare and root test, all on the
    -- buffer as it stands in this cycle
    undefine moving;
    moving.valid := false;
    if read.valid & !hold then
      moving := read;
      moving.data := forwarded(word_of(read.op), read.data);
      moving.writes := apply(read.op, read.num, moving.data) != moving.data;
      undefine read;
      read.valid := false;
    endif;

    -- issue select, SRAM address at the macro pins
    if source = 1 then
      issued := input;
      input.valid := false;
      undefine input.op;
      undefine input.num;
    elsif source = 2 then
      issued.valid := true;
      issued.op := scan_op();
      issued.num := 0;
      scan_next := scan_next + 1;
    endif;
    if issued.valid then
      issued.data := sram[word_of(issued.op)];
    endif;

    -- a cycle without a read writes the oldest entry to the SRAM
    drained := BUFFER_DEPTH;
    if !issued.valid & buffer_fill > 0 then
      drained := 0;
      sram[buffer[0].word] := buffer[0].data;
      live[buffer[0].word] := true;
    endif;

    -- update stage: new value and message, then the buffer entry
    if update.valid then
      assert update.data = reference[word_of(update.op)] "update computed from stale data";
      result := apply(update.op, update.num, update.data);
      if update.writes then
        assert result != update.data "write flagged but nothing changed";
        e := entry_of(word_of(update.op));
        free := buffer_fill;
        if drained < BUFFER_DEPTH then free := free - 1; endif;

        -- a halving write keeps the entries that issued updates reserved
        reserved := 0;
        if FIX_BUFFER_FULL & update.op = HALVE then
          if reserves(moving) | reserves(read) then reserved := reserved + 1; endif;
          if reserves(issued) then reserved := reserved + 1; endif;
        endif;

        -- the face flops follow the update stage
        for l: lane_t do
          face_flop[word_of(update.op)][l] := result.lane[l].face;
        end;
        if e < BUFFER_DEPTH then
          buffer[e].data := result;
          if e = drained & !DRAIN_DROPS_MERGE then drained := BUFFER_DEPTH; endif;
          reference[word_of(update.op)] := result;
        elsif free + reserved < BUFFER_DEPTH then
          if drained < BUFFER_DEPTH then
            -- the drained entry leaves first
            for i: entry_t do
              if i + 1 < buffer_fill then buffer[i] := buffer[i + 1]; endif;
            end;
            buffer_fill := buffer_fill - 1;
            undefine buffer[buffer_fill];
            drained := BUFFER_DEPTH;
          endif;
          buffer[buffer_fill].word := word_of(update.op);
          buffer[buffer_fill].data := result;
          buffer_fill := buffer_fill + 1;
          reference[word_of(update.op)] := result;
        elsif update.op = HALVE then
          -- best effort, dropped when the buffer is full
        else
          error "update finds the pending-write buffer full";
        endif;
      else
        assert result = update.data "write lost: update not flagged";
      endif;
      undefine update;
      update.valid := false;
    endif;
    if drained < BUFFER_DEPTH then
      for i: entry_t do
        if i + 1 < buffer_fill then buffer[i] := buffer[i + 1]; endif;
      end;
      buffer_fill := buffer_fill - 1;
      undefine buffer[buffer_fill];
    endif;

    if moving.valid then
      update := moving;
    endif;

    if issued.valid then
      assert !read.valid "read stage overrun";
      read := issued;
      undefine read.writes;
    endif;

    -- input port register. CMD_RELEASE takes the lowest face edge that the
    -- flops hold, and the flops must equal the face edges as they stand.
    if arrives then
      input.valid := true;
      input.op := arrival;
      input.num := num;
      arrived[arrival] := true;
      if arrival = RELEASE then
        for w: word_id_t do
          for l: lane_t do
            assert face_flop[w][l] = reference[w].lane[l].face "sts_face differs from the face edges";
          end;
        end;
        assert face_flop[0][0] | face_flop[0][1] "CMD_RELEASE for a face edge outside word 0";
        if face_flop[0][0] then input.num := 0; else input.num := 1; endif;
      endif;
    endif;
  end;
end;

rule "idle"
  !work_left()
==>
begin
end;

-- PROPERTIES

invariant "buffer holds one entry per word"
  forall i: entry_t do
    forall j: entry_t do
      (i < buffer_fill & j < buffer_fill & i != j) -> buffer[i].word != buffer[j].word
    end
  end;

-- The peel writes no word 2, which stays not live.
invariant "no update lost at the end"
  work_left()
  | forall w: word_id_t do
      (live[w] & sram[w] = reference[w]) | (PASS = 2 & w = 2 & !live[w])
    end;

invariant "face flops equal the face edges at the end"
  work_left()
  | forall w: word_id_t do
      forall l: lane_t do face_flop[w][l] = sram[w].lane[l].face end
    end;

liveness "all operations complete"
  !work_left();
