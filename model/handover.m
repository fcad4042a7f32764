-- Weight-set and staging-slot handover

-- Reduced sizes. The block has 8 antenna groups up to two PRBs apart, five
-- staging slots, 32 weight sets, a 64-entry queue, 12-beat sample packets,
-- 65-beat weight packets, 91-PRB descriptors and a ring of 5,096 positions.
-- Here a weight packet is a header and one row, a sample or layer packet is
-- two beats, and only one layer is sent. Staging needs 2 x SKEW + 1 slots,
-- as the block has, or a core reset can leave the sample stream stuck.
const
  POSITIONS : 32;
  HALF : 16;
  GROUPS : 2;
  SKEW : 1;
  SLOTS : 3;
  SETS : 2;
  ROWS : 1;
  BEATS : 2;
  OUT_BEATS : 2;
  QUEUE : 2;
  MAX_PRBS : 2;
  MAX_GAP : 1;
  LEAD : 0;
  CAP : 3;
  DROPS : 1;
  RESETS : 1;

type
  pos_t : 0..POSITIONS-1;
  offset_t : -HALF..HALF-1;
  step_t : -POSITIONS..POSITIONS;
  group_t : scalarset(GROUPS);
  slot_t : scalarset(SLOTS);
  set_t : scalarset(SETS);
  beat_t : 0..BEATS-1;
  row_t : 0..ROWS-1;
  half_t : 0..1;
  out_beat_t : 0..OUT_BEATS-1;
  qidx_t : 0..QUEUE-1;
  qlen_t : 0..QUEUE;
  prbs_t : 1..MAX_PRBS;
  gap_t : 0..MAX_GAP;
  count_t : 0..QUEUE+1;
  issued_t : 0..2;

  slot_state_t : enum { SLOT_FREE, SLOT_FILLING, SLOT_COMPLETE, SLOT_ACTIVE };
  half_state_t : enum { HALF_FREE, HALF_WRITING, HALF_FULL };
  desc_kind_t : enum { DESCRIPTOR, HEADER, ROW };

  -- one beat in the sample skid buffer
  sample_beat_t : record
    valid : boolean;
    group : group_t;
    pos : pos_t;
    beat : beat_t;
  end;

  -- good stays true while every word that a group wrote since the slot was
  -- allocated is the right beat of the slot's position
  slot_rec_t : record
    state : slot_state_t;
    tag : pos_t;
    done : array [group_t] of boolean;
    good : array [group_t] of boolean;
  end;

  group_rec_t : record
    dropping : boolean;
    started : pos_t;
    count : beat_t;
    discard : boolean;
    target : slot_t;
  end;

  -- one beat on the descriptor stream
  desc_beat_t : record
    valid : boolean;
    kind : desc_kind_t;
    set : set_t;
    start : pos_t;
    prbs : prbs_t;
    row : row_t;
    last : boolean;
  end;

  desc_input_t : record
    dropping : boolean;
    in_packet : boolean;
    set : set_t;
    row : row_t;
  end;

  -- current falls when a later header of the same set is accepted
  row_reg_t : record
    valid : boolean;
    set : set_t;
    current : boolean;
    last : boolean;
  end;

  entry_t : record
    next : pos_t;
    left : prbs_t;
    set : set_t;
  end;

  -- retire is set once the PRB's descriptor has left the queue
  reading_t : record
    valid : boolean;
    slot : slot_t;
    set : set_t;
    pos : pos_t;
    half : half_t;
    retire : boolean;
  end;

  half_rec_t : record
    state : half_state_t;
    sent : out_beat_t;
  end;

  compressor_t : record
    in_packet : boolean;
    half : half_t;
    next : out_beat_t;
  end;

var
  -- antenna groups of the FFT bank
  src_pos : array [group_t] of pos_t;
  src_beat : array [group_t] of beat_t;

  -- fronthaul descriptor and weight source
  fh_in_packet : boolean;
  fh_set : set_t;
  fh_row : row_t;
  fh_sent : array [set_t] of boolean;
  fh_next : pos_t;

  -- sample staging
  sample_port : sample_beat_t;
  slot : array [slot_t] of slot_rec_t;
  grp : array [group_t] of group_rec_t;

  -- descriptor input and set state
  desc_port : desc_beat_t;
  din : desc_input_t;
  loaded : array [set_t] of boolean;
  loading : array [set_t] of boolean;
  set_count : array [set_t] of count_t;
  row_reg : row_reg_t;
  fresh : array [set_t] of boolean;

  -- scheduler
  queue : array [qidx_t] of entry_t;
  qlen : qlen_t;
  reading : reading_t;

  -- output
  half : array [half_t] of half_rec_t;
  issue_half : half_t;
  drain_half : half_t;
  marker_pending : boolean;

  -- uplink compressor and checker state
  comp : compressor_t;
  issued : array [half_t] of half_t;
  nissued : issued_t;
  resets_left : 0..RESETS;
  drops_left : 0..DROPS;

-- ring arithmetic
function fwd(a : pos_t; b : pos_t) : pos_t;
begin
  return (b - a + POSITIONS) % POSITIONS;
end;

function ahead(b : pos_t; a : pos_t) : boolean;
begin
  return fwd(a, b) >= 1 & fwd(a, b) < HALF;
end;

function behind(b : pos_t; a : pos_t) : boolean;
begin
  return fwd(a, b) >= HALF;
end;

function sdist(a : pos_t; b : pos_t) : offset_t;
begin
  return (b - a + POSITIONS + HALF) % POSITIONS - HALF;
end;

function add(a : pos_t; n : step_t) : pos_t;
begin
  return (a + n + POSITIONS) % POSITIONS;
end;

-- upstream positions
function slowest() : pos_t;
var p : pos_t;
    first : boolean;
begin
  first := true;
  for g : group_t do
    if first then
      p := src_pos[g];
      first := false;
    elsif sdist(p, src_pos[g]) < 0 then
      p := src_pos[g];
    endif;
  endfor;
  return p;
end;

function fastest() : pos_t;
var p : pos_t;
    first : boolean;
begin
  first := true;
  for g : group_t do
    if first then
      p := src_pos[g];
      first := false;
    elsif sdist(p, src_pos[g]) > 0 then
      p := src_pos[g];
    endif;
  endfor;
  return p;
end;

-- staging lookups
function held(p : pos_t) : boolean;
begin
  return exists x : slot_t do
    slot[x].state != SLOT_FREE & slot[x].tag = p
  end;
end;

function holds_part(g : group_t; p : pos_t) : boolean;
begin
  return exists x : slot_t do
    slot[x].state != SLOT_FREE & slot[x].tag = p & slot[x].done[g]
  end;
end;

function any_free() : boolean;
begin
  return exists x : slot_t do slot[x].state = SLOT_FREE end;
end;

-- a beat that starts a position not yet held
function needs_slot(g : group_t; p : pos_t) : boolean;
begin
  if grp[g].dropping | grp[g].count != 0 then
    return false;
  endif;
  if qlen > 0 & behind(p, queue[0].next) then
    return false;
  endif;
  return !held(p);
end;

-- queued descriptors and a reading PRB whose descriptor has left
function names(k : set_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : qidx_t do
    if i < qlen & queue[i].set = k then
      n := n + 1;
    endif;
  endfor;
  if reading.valid & reading.retire & reading.set = k then
    n := n + 1;
  endif;
  return n;
end;

-- skip rule
function head_skip() : boolean;
begin
  if qlen = 0 then
    return false;
  endif;
  return exists g : group_t do
    !isundefined(grp[g].started)
    & ahead(grp[g].started, queue[0].next)
    & !holds_part(g, queue[0].next)
  end;
end;

function desc_waits() : boolean;
begin
  if din.dropping then
    return false;
  endif;
  switch desc_port.kind
  case DESCRIPTOR:
    return qlen = QUEUE;
  case HEADER:
    -- hold a header until the last row of the previous packet is written,
    -- or that row's loaded pulse would mark the new packet's set loaded
    return !din.in_packet & (set_count[desc_port.set] != 0 | row_reg.valid);
  case ROW:
    return row_reg.valid;
  endswitch;
end;

procedure free_slot(x : slot_t);
begin
  undefine slot[x];
  slot[x].state := SLOT_FREE;
end;

procedure retire(k : set_t);
begin
  if set_count[k] = 0 then
    error "retire of a set whose count is zero";
  endif;
  set_count[k] := set_count[k] - 1;
end;

-- advance the head after an issue or a skip
procedure advance_head(took : boolean);
begin
  if queue[0].left = 1 then
    if took | (reading.valid & !reading.retire) then
      reading.retire := true;
    else
      retire(queue[0].set);
    endif;
    for i : qidx_t do
      if i < QUEUE - 1 then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[QUEUE - 1];
    qlen := qlen - 1;
  else
    queue[0].next := add(queue[0].next, 1);
    queue[0].left := queue[0].left - 1;
  endif;
end;

-- fresh: the set's memory holds all of the packet of its last header
procedure check_weights(k : set_t);
begin
  if !fresh[k] then
    error "PRB combined with a weight set that its packet has not fully written";
  endif;
end;

procedure check_samples(x : slot_t; p : pos_t);
begin
  if slot[x].tag != p then
    error "PRB combined with the samples of another position";
  endif;
  for g : group_t do
    if isundefined(slot[x].good[g]) then
      error "PRB combined with a sample word left from an earlier position";
    elsif !slot[x].good[g] then
      error "PRB combined with the samples of another position";
    endif;
  endfor;
end;

-- core reset: the upstream blocks and the compressor are not reset
procedure reset_core();
begin
  undefine sample_port;
  sample_port.valid := false;
  for x : slot_t do
    free_slot(x);
  endfor;
  for g : group_t do
    undefine grp[g];
    grp[g].dropping := true;
    grp[g].count := 0;
    grp[g].discard := false;
  endfor;

  undefine desc_port;
  desc_port.valid := false;
  undefine din;
  din.dropping := true;
  din.in_packet := false;
  for k : set_t do
    loaded[k] := false;
    loading[k] := false;
    set_count[k] := 0;
    fresh[k] := false;
  endfor;
  undefine row_reg;
  row_reg.valid := false;

  undefine queue;
  qlen := 0;
  undefine reading;
  reading.valid := false;

  for h : half_t do
    undefine half[h];
    half[h].state := HALF_FREE;
  endfor;
  issue_half := 0;
  drain_half := 0;
  marker_pending := true;

  undefine issued;
  nissued := 0;
  drops_left := DROPS;
end;

-- rotate every position so that the slowest group sits at 0
procedure normalize();
var r : pos_t;
begin
  r := slowest();
  if r = 0 then
    return;
  endif;
  for g : group_t do
    src_pos[g] := fwd(r, src_pos[g]);
    if !isundefined(grp[g].started) then
      grp[g].started := fwd(r, grp[g].started);
    endif;
  endfor;
  fh_next := fwd(r, fh_next);
  if sample_port.valid then
    sample_port.pos := fwd(r, sample_port.pos);
  endif;
  for x : slot_t do
    if slot[x].state != SLOT_FREE then
      slot[x].tag := fwd(r, slot[x].tag);
    endif;
  endfor;
  if desc_port.valid & desc_port.kind = DESCRIPTOR then
    desc_port.start := fwd(r, desc_port.start);
  endif;
  for i : qidx_t do
    if i < qlen then
      queue[i].next := fwd(r, queue[i].next);
    endif;
  endfor;
  if reading.valid then
    reading.pos := fwd(r, reading.pos);
  endif;
end;

-- every position that the block compares lies within half the ring
function span_ok() : boolean;
var low : offset_t;
    high : offset_t;
    ref : pos_t;
    d : offset_t;
begin
  ref := slowest();
  low := 0;
  high := 0;
  for g : group_t do
    d := sdist(ref, src_pos[g]);
    if d > high then high := d; endif;
    if !isundefined(grp[g].started) then
      d := sdist(ref, grp[g].started);
      if d < low then low := d; endif;
      if d > high then high := d; endif;
    endif;
  endfor;
  d := sdist(ref, fh_next);
  if d < low then low := d; endif;
  if d > high then high := d; endif;
  for x : slot_t do
    if slot[x].state != SLOT_FREE then
      d := sdist(ref, slot[x].tag);
      if d < low then low := d; endif;
      if d > high then high := d; endif;
    endif;
  endfor;
  for i : qidx_t do
    if i < qlen then
      d := sdist(ref, queue[i].next);
      if d < low then low := d; endif;
      if d > high then high := d; endif;
    endif;
  endfor;
  if desc_port.valid & desc_port.kind = DESCRIPTOR then
    d := sdist(ref, desc_port.start);
    if d < low then low := d; endif;
    if d > high then high := d; endif;
  endif;
  return high - low < HALF - 1;
end;

-- staging input; new is the free slot that a new position takes
procedure take_sample(new : slot_t);
var g : group_t;
    x : slot_t;
    last : boolean;
begin
  g := sample_port.group;
  last := sample_port.beat = BEATS - 1;
  alias gr : grp[g] do

  -- every beat carries its position, dropped ones too
  gr.started := sample_port.pos;

  if gr.dropping then
    -- drop to TLAST after a core reset
    if last then
      gr.dropping := false;
    endif;
  else
    if last != (gr.count = BEATS - 1) then
      error "sample packet length does not match TLAST";
    endif;

    -- first beat: drop behind the head, else find or allocate a slot
    if gr.count = 0 then
      if qlen > 0 & behind(sample_port.pos, queue[0].next) then
        gr.discard := true;
      elsif held(sample_port.pos) then
        for y : slot_t do
          if slot[y].state != SLOT_FREE & slot[y].tag = sample_port.pos then
            if slot[y].state != SLOT_FILLING then
              error "sample packet for a position that is complete or issued";
            elsif slot[y].done[g] then
              error "second packet of one group for one position";
            endif;
            gr.target := y;
          endif;
        endfor;
      else
        if slot[new].state != SLOT_FREE then
          error "new position given a slot that is not free";
        endif;
        undefine slot[new];
        slot[new].state := SLOT_FILLING;
        slot[new].tag := sample_port.pos;
        for h : group_t do
          slot[new].done[h] := false;
        endfor;
        gr.target := new;
      endif;
    endif;

    -- write the beat
    if !gr.discard then
      x := gr.target;
      if slot[x].state != SLOT_FILLING then
        error "sample beat written into a slot that is not filling";
      endif;
      if slot[x].tag != sample_port.pos then
        error "staging slot holds two positions";
      endif;
      if gr.count = 0 then
        slot[x].good[g] := sample_port.beat = 0;
      elsif isundefined(slot[x].good[g]) then
        slot[x].good[g] := false;
      else
        slot[x].good[g] := slot[x].good[g] & sample_port.beat = gr.count;
      endif;
      if last then
        slot[x].done[g] := true;
        if forall h : group_t do slot[x].done[h] end then
          slot[x].state := SLOT_COMPLETE;
        endif;
      endif;
    endif;

    if last then
      gr.count := 0;
      gr.discard := false;
      undefine gr.target;
    else
      gr.count := gr.count + 1;
    endif;
  endif;

  end;
  undefine sample_port;
  sample_port.valid := false;
end;

-- descriptor input
procedure take_desc();
var k : set_t;
begin
  k := desc_port.set;
  if din.dropping then
    -- drop to TLAST after a core reset
    if desc_port.last then
      din.dropping := false;
    endif;
  else
    switch desc_port.kind
    case DESCRIPTOR:
      if din.in_packet then
        error "descriptor inside a weight packet";
      endif;
      -- a descriptor whose set is neither loaded nor loading is dropped
      if loaded[k] | loading[k] then
        queue[qlen].next := desc_port.start;
        queue[qlen].left := desc_port.prbs;
        queue[qlen].set := k;
        qlen := qlen + 1;
        set_count[k] := set_count[k] + 1;
      endif;
    case HEADER:
      if din.in_packet then
        error "weight header inside a weight packet";
      endif;
      for i : qidx_t do
        if i < qlen & queue[i].set = k then
          error "weight set reloaded while a queued descriptor names it";
        endif;
      endfor;
      if reading.valid & reading.set = k then
        error "weight set reloaded while a PRB reads it";
      endif;
      if row_reg.valid & row_reg.set = k then
        row_reg.current := false;
      endif;
      fresh[k] := false;
      loading[k] := true;
      loaded[k] := false;
      din.in_packet := true;
      din.set := k;
      din.row := 0;
    case ROW:
      if !din.in_packet then
        error "weight row outside a weight packet";
      endif;
      if desc_port.set != din.set | desc_port.row != din.row then
        error "weight row out of step with its packet";
      endif;
      if desc_port.last != (din.row = ROWS - 1) then
        error "weight packet length does not match TLAST";
      endif;
      row_reg.valid := true;
      row_reg.set := din.set;
      row_reg.current := true;
      row_reg.last := din.row = ROWS - 1;
      if din.row = ROWS - 1 then
        din.in_packet := false;
        undefine din.set;
        undefine din.row;
      else
        din.row := din.row + 1;
      endif;
    endswitch;
  endif;
  undefine desc_port;
  desc_port.valid := false;
end;

-- drop rule: the rest of a packet whose slot is dropped is discarded
procedure drop_behind();
begin
  if qlen = 0 then
    return;
  endif;
  for x : slot_t do
    if (slot[x].state = SLOT_FILLING | slot[x].state = SLOT_COMPLETE)
       & behind(slot[x].tag, queue[0].next) then
      for g : group_t do
        if !isundefined(grp[g].target) then
          if grp[g].target = x then
            undefine grp[g].target;
            grp[g].discard := true;
          endif;
        endif;
      endfor;
      free_slot(x);
    endif;
  endfor;
end;

-- the staging drop and the scheduler's skip follow every step at once,
-- since both act within a few cycles and a state that waits for them adds
-- no behaviour that the checks need
procedure settle();
begin
  drop_behind();
  while head_skip() do
    advance_head(false);
    drop_behind();
  endwhile;
end;

-- place a sample beat in the skid buffer
procedure send_sample(g : group_t);
begin
  sample_port.valid := true;
  sample_port.group := g;
  sample_port.pos := src_pos[g];
  sample_port.beat := src_beat[g];
  if src_beat[g] = BEATS - 1 then
    src_beat[g] := 0;
    src_pos[g] := add(src_pos[g], 1);
  else
    src_beat[g] := src_beat[g] + 1;
  endif;
end;

function may_send(g : group_t) : boolean;
begin
  return !sample_port.valid
         & (src_beat[g] != 0 | sdist(slowest(), src_pos[g]) <= SKEW);
end;

-- a reset at once gives the state of a run without resets
startstate "power-on reset"
begin
  for g : group_t do
    src_pos[g] := 0;
    src_beat[g] := 0;
  endfor;
  fh_in_packet := false;
  undefine fh_set;
  undefine fh_row;
  for k : set_t do
    fh_sent[k] := false;
  endfor;
  fh_next := 0;
  undefine comp;
  comp.in_packet := false;
  reset_core();
  resets_left := RESETS;
end;

-- FFT bank: each group sends its PRBs in order, at most SKEW apart. A beat
-- that staging can take at once is taken in the same step.
ruleset g : group_t do
  rule "group sends a sample beat"
    may_send(g) & !needs_slot(g, src_pos[g])
  ==>
  var unused : slot_t;
  begin
    for y : slot_t do
      unused := y;
    endfor;
    send_sample(g);
    take_sample(unused);
    settle();
    normalize();
  end;
end;

ruleset g : group_t; x : slot_t do
  rule "group starts a new position in a free slot"
    may_send(g) & needs_slot(g, src_pos[g]) & slot[x].state = SLOT_FREE
  ==>
  begin
    send_sample(g);
    take_sample(x);
    settle();
    normalize();
  end;
end;

ruleset g : group_t do
  rule "group starts a new position that waits for a slot"
    may_send(g) & needs_slot(g, src_pos[g]) & !any_free()
  ==>
  begin
    send_sample(g);
    normalize();
  end;
end;

-- fronthaul: a set is sent before any descriptor that names it
ruleset k : set_t do
  rule "fronthaul sends a weight header"
    !desc_port.valid & !fh_in_packet
  ==>
  begin
    fh_sent[k] := true;
    undefine desc_port;
    desc_port.valid := true;
    desc_port.kind := HEADER;
    desc_port.set := k;
    desc_port.last := false;
    fh_in_packet := true;
    fh_set := k;
    fh_row := 0;
    if !desc_waits() then
      take_desc();
      settle();
    endif;
  end;
end;

rule "fronthaul sends a weight row"
  !desc_port.valid & fh_in_packet
==>
begin
  undefine desc_port;
  desc_port.valid := true;
  desc_port.kind := ROW;
  desc_port.set := fh_set;
  desc_port.row := fh_row;
  desc_port.last := fh_row = ROWS - 1;
  if fh_row = ROWS - 1 then
    fh_in_packet := false;
    undefine fh_set;
    undefine fh_row;
  else
    fh_row := fh_row + 1;
  endif;
  if !desc_waits() then
    take_desc();
    settle();
  endif;
end;

-- descriptors in position order, leaving gaps of uncovered PRBs, and no
-- further than LEAD ahead of the leading group. It names a set that the
-- block does not hold only DROPS times after each core reset, because its
-- software sees the descriptor error and resends the set. With the queue
-- empty it may run up to CAP ahead with a set that the block holds, as the
-- fronthaul keeps sending while the sample stream is held.
function fh_may_name(k : set_t) : boolean;
begin
  return loaded[k] | loading[k] | din.dropping | drops_left > 0;
end;

function fh_holds(k : set_t) : boolean;
begin
  return (loaded[k] | loading[k]) & !din.dropping;
end;

ruleset k : set_t; gap : gap_t; n : prbs_t do
  rule "fronthaul sends a descriptor"
    !desc_port.valid & !fh_in_packet & fh_sent[k]
    & ((fh_may_name(k) & sdist(fastest(), add(fh_next, gap + n - 1)) <= LEAD)
       | (fh_holds(k) & qlen = 0
          & sdist(slowest(), add(fh_next, gap + n - 1)) <= CAP))
  ==>
  begin
    if !(loaded[k] | loading[k] | din.dropping) then
      drops_left := drops_left - 1;
    endif;
    undefine desc_port;
    desc_port.valid := true;
    desc_port.kind := DESCRIPTOR;
    desc_port.set := k;
    desc_port.start := add(fh_next, gap);
    desc_port.prbs := n;
    desc_port.last := true;
    fh_next := add(fh_next, gap + n);
    if !desc_waits() then
      take_desc();
      settle();
    endif;
  end;
end;

-- beats held in the skid buffers
rule "staging takes a waiting beat"
  sample_port.valid & !needs_slot(sample_port.group, sample_port.pos)
==>
var unused : slot_t;
begin
  for y : slot_t do
    unused := y;
  endfor;
  take_sample(unused);
  settle();
end;

ruleset x : slot_t do
  rule "staging takes a waiting beat into a freed slot"
    sample_port.valid & needs_slot(sample_port.group, sample_port.pos)
    & slot[x].state = SLOT_FREE
  ==>
  begin
    take_sample(x);
    settle();
  end;
end;

rule "descriptor input takes a held beat"
  desc_port.valid & !desc_waits()
==>
begin
  take_desc();
  settle();
end;

-- weight banks
rule "weight banks write a row"
  row_reg.valid
==>
var k : set_t;
begin
  k := row_reg.set;
  if reading.valid & reading.set = k then
    error "weight set rewritten while a PRB reads it";
  endif;
  if !loading[k] then
    error "weight row for a set that is not loading";
  endif;
  fresh[k] := row_reg.current;
  if row_reg.last then
    loaded[k] := true;
    loading[k] := false;
  endif;
  undefine row_reg;
  row_reg.valid := false;
end;

-- scheduler
ruleset x : slot_t do
  rule "scheduler issues the head PRB"
    qlen > 0 & !reading.valid
    & slot[x].state = SLOT_COMPLETE & slot[x].tag = queue[0].next
    & loaded[queue[0].set]
    & half[issue_half].state = HALF_FREE
  ==>
  begin
    check_samples(x, queue[0].next);
    check_weights(queue[0].set);
    slot[x].state := SLOT_ACTIVE;

    reading.valid := true;
    reading.slot := x;
    reading.set := queue[0].set;
    reading.pos := queue[0].next;
    reading.half := issue_half;
    reading.retire := false;

    half[issue_half].state := HALF_WRITING;
    half[issue_half].sent := 0;
    if nissued = 2 then
      error "more PRBs issued than output halves";
    endif;
    issued[nissued] := issue_half;
    nissued := nissued + 1;
    issue_half := 1 - issue_half;

    advance_head(true);
    settle();
  end;
end;

-- staging frees the slot with the PRB's last read
rule "scheduler finishes the reads of a PRB"
  reading.valid
==>
begin
  check_samples(reading.slot, reading.pos);
  check_weights(reading.set);
  if slot[reading.slot].state != SLOT_ACTIVE then
    error "PRB read from a slot that is not active";
  endif;
  if half[reading.half].state != HALF_WRITING then
    error "PRB results written into a half that is not reserved";
  endif;
  half[reading.half].state := HALF_FULL;
  free_slot(reading.slot);
  if reading.retire then
    retire(reading.set);
  endif;
  undefine reading;
  reading.valid := false;
end;

-- output, straight into the uplink compressor, which discards the packet
-- that the post-reset beat ends
rule "output sends the post-reset beat"
  marker_pending
==>
begin
  marker_pending := false;
  undefine comp;
  comp.in_packet := false;
end;

rule "output sends a layer beat"
  !marker_pending
  & half[drain_half].state = HALF_FULL
==>
var h : half_t;
    b : out_beat_t;
begin
  h := drain_half;
  b := half[h].sent;

  -- compressor checks
  if !comp.in_packet then
    if b != 0 then
      error "layer packet starts in the middle of a PRB";
    endif;
    comp.in_packet := true;
    comp.half := h;
  elsif b != comp.next | h != comp.half then
    error "layer packet mixes two PRBs";
  endif;

  if b = OUT_BEATS - 1 then
    if nissued = 0 then
      error "layer packet of a PRB that was not issued";
    elsif issued[0] != h then
      error "layer packets out of issue order";
    endif;
    if nissued = 2 then
      issued[0] := issued[1];
      undefine issued[1];
    else
      undefine issued[0];
    endif;
    nissued := nissued - 1;
    undefine comp;
    comp.in_packet := false;
    undefine half[h];
    half[h].state := HALF_FREE;
    drain_half := 1 - drain_half;
  else
    comp.next := b + 1;
    half[h].sent := b + 1;
  endif;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- ownership
invariant "a staging slot never holds two positions"
  forall x : slot_t do forall y : slot_t do
    x = y | slot[x].state = SLOT_FREE | slot[y].state = SLOT_FREE
    | slot[x].tag != slot[y].tag
  end end;

invariant "set count equals the descriptors that name the set"
  forall k : set_t do set_count[k] = names(k) end;

-- the upstream rules keep every position within half the ring
invariant "positions stay within the window"
  span_ok();

-- deadlock: from every state the sources can lead to more PRBs and packets
liveness "a PRB can always be issued again"
  reading.valid;

liveness "a layer packet can always be sent again"
  !marker_pending & half[drain_half].state = HALF_FULL
  & half[drain_half].sent = OUT_BEATS - 1;
