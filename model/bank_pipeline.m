-- Scheduler bank pipeline

-- One rule firing is one core_clk cycle. The staging banks and the weight
-- banks share only the issue schedule, so each is explored from its own start
-- states with the other side idle. The staging side runs the exact schedule
-- of 32 antennas and ceil(48 / LANES) rounds. The weight side keeps the
-- antenna count modulo 4 and lets a PRB end after any antenna 3, 7, 11 and
-- so on, which covers PRBs of every length. A weight packet has 4 rows
-- (32 in the block) and there are 2 sets (32 in the block).
const
  ANTENNAS : 32;
  OUTPUTS : 48;
  ROWS : 4;
  SETS : 2;
  BANKS : 4;
  MAX_ROUNDS : 10;
  WRITE_WAIT : 1;
  BEAT_WAIT : 1;

type
  mode_t : enum { STAGING, WEIGHTS };
  lanes_t : 5..7;
  ant_t : 0..ANTENNAS-1;
  round_t : 0..MAX_ROUNDS-1;
  bank_t : 0..BANKS-1;
  set_t : 0..SETS-1;
  row_t : 0..ROWS-1;
  beat_t : 0..2*ROWS-1;
  wait_t : 0..2;
  event_t : enum { NO_BEAT, ROW_BEAT, HEADER, DESCRIPTOR };
  input_state_t : enum { INPUT_IDLE, INPUT_HELD, INPUT_PACKET };

  write_row_t : record
    valid : boolean;
    set : set_t;
    last : boolean;
    wait : wait_t;
  end;

  assembly_t : record
    valid : boolean;
    set : set_t;
    row : row_t;
  end;

var
  mode : mode_t;
  lanes : lanes_t;

  -- scheduler issue state
  prb_active : boolean;
  prb_set : set_t;
  prb_final : boolean;
  ant : ant_t;
  round : round_t;

  -- head descriptor and one queued behind it
  head_valid : boolean;
  head_set : set_t;
  next_valid : boolean;
  next_set : set_t;

  -- macro inputs for this cycle, registered at the previous cycle's issue
  wt_rd_valid : boolean;
  wt_rd_bank : bank_t;
  wt_rd_set : set_t;
  st_rd : array [bank_t] of boolean;

  -- weight write path
  write_row : array [bank_t] of write_row_t;
  assembly : assembly_t;

  -- descriptor input
  input_state : input_state_t;
  input_set : set_t;
  input_beat : beat_t;
  loaded : array [set_t] of boolean;
  loading : array [set_t] of boolean;

  -- oldest beat in the sample skid buffer, which is never empty here
  beat_bank : bank_t;
  beat_wait : wait_t;

function rounds() : 0..MAX_ROUNDS;
begin
  return (OUTPUTS + lanes - 1) / lanes;
end;

-- queued and active descriptors that name a set
function set_count(k : set_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if head_valid & head_set = k then n := n + 1; endif;
  if next_valid & next_set = k then n := n + 1; endif;
  if prb_active & prb_final & prb_set = k then n := n + 1; endif;
  return n;
end;

function rows_pending(k : set_t) : boolean;
begin
  return (assembly.valid & assembly.set = k)
         | exists b : bank_t do write_row[b].valid & write_row[b].set = k end;
end;

function any_rows_pending() : boolean;
begin
  return assembly.valid
         | exists b : bank_t do write_row[b].valid end;
end;

-- hold a header while its set is named, or while a row of the previous
-- packet is still on its way to the banks
function header_held(k : set_t) : boolean;
begin
  return set_count(k) != 0 | any_rows_pending();
end;

function beat_fits() : boolean;
begin
  return !st_rd[beat_bank] & !st_rd[(beat_bank + 1) % BANKS];
end;

function can_start() : boolean;
begin
  if prb_active then
    return false;
  endif;
  if mode = STAGING then
    return true;
  endif;
  return head_valid & loaded[head_set];
end;

procedure pop_head();
begin
  head_valid := next_valid;
  if next_valid then
    head_set := next_set;
  else
    undefine head_set;
  endif;
  next_valid := false;
  undefine next_set;
end;

-- staging reads of one antenna pair: bank (s + k) mod 4 for each subcarrier
procedure staging_reads(r : round_t; pair : 0..15);
var low : 0..11;
    high : 0..11;
    last : 0..OUTPUTS+MAX_ROUNDS;
begin
  low := (r * lanes) / 4;
  last := r * lanes + lanes - 1;
  if last > OUTPUTS - 1 then
    last := OUTPUTS - 1;
  endif;
  high := last / 4;
  for s : 0..11 do
    if s >= low & s <= high then
      if st_rd[(s + pair) % BANKS] then
        error "two staging reads in one bank in one cycle";
      endif;
      st_rd[(s + pair) % BANKS] := true;
    endif;
  endfor;
end;

procedure clock(ev : event_t; k : set_t; ready : boolean; final : boolean;
                skip : boolean; pair : bank_t; finish : boolean);
var hold : boolean;
    was_active : boolean;
    b : bank_t;
    wk : set_t;
begin
  hold := false;
  if ev = HEADER then
    hold := header_held(k);
  elsif input_state = INPUT_HELD then
    hold := header_held(input_set);
  endif;
  was_active := prb_active;

  -- weight macros: reads always win, a write row drains in a free cycle
  if wt_rd_valid then
    if !loaded[wt_rd_set] | rows_pending(wt_rd_set) then
      error "weight set read before all of its rows are written";
    endif;
  endif;
  for x : bank_t do
    if write_row[x].valid then
      if wt_rd_valid & wt_rd_bank = x then
        write_row[x].wait := write_row[x].wait + 1;
        if write_row[x].wait > WRITE_WAIT then
          error "write row waited longer than its bound";
        endif;
      else
        wk := write_row[x].set;
        if (prb_active & prb_set = wk) | (wt_rd_valid & wt_rd_set = wk) then
          error "weight row written into a set still being read";
        endif;
        if write_row[x].last then
          if assembly.valid
             | exists y : bank_t do
                 y != x & write_row[y].valid & write_row[y].set = wk
               end then
            error "set marked loaded with a row still pending";
          endif;
          if !loading[wk] then
            error "loaded pulse for a set that is not loading";
          endif;
          loaded[wk] := true;
          loading[wk] := false;
        endif;
        undefine write_row[x];
        write_row[x].valid := false;
      endif;
    endif;
  endfor;

  -- staging macros: the oldest beat is written when both its banks are free
  if mode = STAGING then
    if beat_fits() then
      beat_bank := pair;
      beat_wait := 0;
    else
      beat_wait := beat_wait + 1;
      if beat_wait > BEAT_WAIT then
        error "sample beat waited longer than its bound for its banks";
      endif;
    endif;
  endif;

  -- row-assembly register to its bank's write row
  if assembly.valid then
    b := assembly.row % BANKS;
    if write_row[b].valid then
      error "weight stream held by a full write row";
    endif;
    write_row[b].valid := true;
    write_row[b].set := assembly.set;
    write_row[b].last := assembly.row = ROWS - 1;
    write_row[b].wait := 0;
    undefine assembly;
    assembly.valid := false;
  endif;

  -- descriptor stream
  switch ev
  case ROW_BEAT:
    if input_beat % 2 = 1 then
      assembly.valid := true;
      assembly.set := input_set;
      assembly.row := input_beat / 2;
    endif;
    if input_beat = 2 * ROWS - 1 then
      input_state := INPUT_IDLE;
      undefine input_set;
      undefine input_beat;
    else
      input_beat := input_beat + 1;
    endif;
  case HEADER:
    input_state := INPUT_HELD;
    input_set := k;
  case DESCRIPTOR:
    if head_valid then
      next_valid := true;
      next_set := k;
    else
      head_valid := true;
      head_set := k;
    endif;
  else
  endswitch;
  if input_state = INPUT_HELD & !hold then
    loading[input_set] := true;
    loaded[input_set] := false;
    input_state := INPUT_PACKET;
    input_beat := 0;
  endif;

  -- scheduler: a skip of the head's remaining PRBs retires it at once, or
  -- after the last read of its PRB in flight
  if skip then
    if prb_active & !prb_final then
      prb_final := true;
    endif;
    pop_head();
  endif;

  if ready then
    prb_active := true;
    prb_final := final;
    ant := 0;
    round := 0;
    if mode = WEIGHTS then
      prb_set := head_set;
      if final then
        pop_head();
      endif;
    endif;
  endif;

  -- issue one antenna
  wt_rd_valid := false;
  undefine wt_rd_bank;
  undefine wt_rd_set;
  for x : bank_t do
    st_rd[x] := false;
  endfor;
  if prb_active then
    if mode = WEIGHTS then
      wt_rd_valid := true;
      wt_rd_bank := ant % BANKS;
      wt_rd_set := prb_set;
      if ant = BANKS - 1 then
        ant := 0;
        if finish then
          prb_active := false;
        endif;
      else
        ant := ant + 1;
      endif;
    else
      -- read each staging word once, in the even cycle of its pair
      if ant % 2 = 0 then
        staging_reads(round, ant / 2);
      endif;
      if ant = ANTENNAS - 1 then
        ant := 0;
        if round = rounds() - 1 then
          prb_active := false;
          round := 0;
        else
          round := round + 1;
        endif;
      else
        ant := ant + 1;
      endif;
    endif;
  endif;
  if !prb_active then
    undefine prb_set;
    undefine prb_final;
    undefine ant;
    undefine round;
  endif;
end;

-- staging side at each lane count, weight side once
ruleset l : lanes_t; m : mode_t do
  startstate "reset"
  begin
    mode := m;
    if m = WEIGHTS then
      lanes := 6;
    else
      lanes := l;
    endif;
    prb_active := false;
    undefine prb_set;
    undefine prb_final;
    undefine ant;
    undefine round;
    head_valid := false;
    undefine head_set;
    next_valid := false;
    undefine next_set;
    wt_rd_valid := false;
    undefine wt_rd_bank;
    undefine wt_rd_set;
    for b : bank_t do
      st_rd[b] := false;
      undefine write_row[b];
      write_row[b].valid := false;
    endfor;
    undefine assembly;
    assembly.valid := false;
    input_state := INPUT_IDLE;
    undefine input_set;
    undefine input_beat;
    for k : set_t do
      loaded[k] := false;
      loading[k] := false;
    endfor;
    if m = STAGING then
      beat_bank := 0;
      beat_wait := 0;
    else
      undefine beat_bank;
      undefine beat_wait;
    endif;
  end;
end;

-- one cycle; every argument that does not apply to this cycle is held at
-- one value, so that no two firings give the same next state
ruleset ev : event_t; k : set_t; ready : boolean; final : boolean;
        skip : boolean; pair : bank_t; finish : boolean do
  rule "clock"
    (ev = NO_BEAT
       | (mode = WEIGHTS & ev = ROW_BEAT & input_state = INPUT_PACKET)
       | (mode = WEIGHTS & ev = HEADER & input_state = INPUT_IDLE)
       | (mode = WEIGHTS & ev = DESCRIPTOR & input_state = INPUT_IDLE
          & !next_valid & (loaded[k] | loading[k])))
    & (k = 0 | ev = HEADER | ev = DESCRIPTOR)
    & (!ready | (can_start() & !skip))
    & (!final | (ready & mode = WEIGHTS))
    & (!skip | (mode = WEIGHTS & head_valid))
    & (pair = 0 | (mode = STAGING & beat_fits()))
    & (!finish | (mode = WEIGHTS & prb_active & ant = BANKS - 1))
  ==>
  begin
    clock(ev, k, ready, final, skip, pair, finish);
  end;
end;
