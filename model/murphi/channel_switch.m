-- =============================================================================
-- channel_switch.m : map switch by channel through the read pipeline
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
-- Ring depth, multiframe length and run length are cut down from 12, 952 and
-- an unbounded run. A multiframe of two rounds lets a lane still lag a switch
-- at the next boundary, so the old list bank can be held.
const
  SLICES       : 2;
  SLOTS        : 2;
  LANES        : 2;
  CHANNELS     : 2;
  RING         : 3;
  MF_ROUNDS    : 2;
  MFS          : 4;
  ROUNDS       : MF_ROUNDS * MFS;
  POSITIONS    : ROUNDS * SLOTS;
  WORDS        : POSITIONS * SLICES;
  LANE_WORDS   : 2;
  WINDOW       : 4;
  READ_LATENCY : 5;
  SRAM_STAGE   : 3;
  TO_REQUEST   : 4;
  READY        : READ_LATENCY + 1;
  NO_WORD      : WORDS;
  VALUES       : 3;
  MASKS        : 4;

type
  slice_t  : 0..SLICES-1;
  slot_t   : 0..SLOTS-1;
  lane_t   : 0..LANES-1;
  chan_t   : 0..CHANNELS-1;
  pos_t    : 0..POSITIONS;
  round_t  : 0..ROUNDS;
  key_t    : 0..WORDS;
  win_t    : 0..WINDOW-1;
  entry_t  : 0..READY;
  stage_t  : 1..TO_REQUEST;
  value_t  : 0..VALUES-1;
  mask_t   : 0..MASKS-1;

  owner_t : record
    valid : boolean;
    lane  : lane_t;
    chan  : chan_t;
  end;

  map_t : array [slot_t] of array [slice_t] of owner_t;

  ring_word_t : record
    round : 0..ROUNDS-1;
    lane  : lane_t;
    chan  : chan_t;
  end;

  lane_state_t : record
    round   : round_t;
    index   : 0..SLOTS*SLICES;
    seq     : win_t;
    entry   : array [win_t] of entry_t;
    last    : key_t;
    started : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  read_count    : pos_t;
  read_history  : array [stage_t] of boolean;
  ring          : array [slice_t] of array [slot_t] of array [0..RING-1] of ring_word_t;

  -- owner maps and list banks
  active_map    : map_t;
  pending_map   : map_t;
  old_map       : map_t;
  held          : boolean;
  switch_round  : round_t;
  passed        : array [lane_t] of boolean;

  -- switch and write status
  pending_ready : boolean;
  committed     : boolean;
  switch_error  : boolean;
  due           : array [chan_t] of boolean;
  outstanding   : array [chan_t] of boolean;
  writes        : 0..1;

  -- transmitters
  agreed        : array [chan_t] of map_t;
  line_map      : map_t;

  lane          : array [lane_t] of lane_state_t;
  unread        : key_t;

-- -----------------------------------------------------------------------------
-- Owners
-- -----------------------------------------------------------------------------
-- Channel 0 (A) is carried on lane 0 and channel 1 (B) on lane 1. Slot 1 of
-- slice 1 passes from A to B in the first pending map. Software may write
-- every entry but B's slot 1 of slice 0, once in a run, with the values
-- free, A or B.
function owner_of (v : value_t) : owner_t;
var o : owner_t;
begin
  o.valid := v != 0;
  if v != 0 then
    o.chan := v - 1;
    o.lane := v - 1;
  endif;
  return o;
end;

function same_owner (a : owner_t; b : owner_t) : boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.lane = b.lane & a.chan = b.chan;
end;

function start_map (moved : boolean) : map_t;
var m : map_t;
begin
  m[0][0] := owner_of(1);
  m[0][1] := owner_of(0);
  m[1][0] := owner_of(2);
  if moved then
    m[1][1] := owner_of(2);
  else
    m[1][1] := owner_of(1);
  endif;
  return m;
end;

function in_mask (mask : mask_t; c : chan_t) : boolean;
begin
  return (mask / (c + 1)) % 2 = 1;
end;

function owned_by (o : owner_t; c : chan_t) : boolean;
begin
  return o.valid & o.chan = c;
end;

-- -----------------------------------------------------------------------------
-- Commit and switch
-- -----------------------------------------------------------------------------
function changed (c : chan_t) : boolean;
begin
  for s : slot_t do
    for i : slice_t do
      if (owned_by(active_map[s][i], c) | owned_by(pending_map[s][i], c)) &
         !same_owner(active_map[s][i], pending_map[s][i]) then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Larger of the old and the new count of every channel on each lane
function mixture_fits () : boolean;
var
  old_count : 0..SLOTS*SLICES;
  new_count : 0..SLOTS*SLICES;
  total     : 0..CHANNELS*SLOTS*SLICES;
begin
  for l : lane_t do
    total := 0;
    for c : chan_t do
      old_count := 0;
      new_count := 0;
      for s : slot_t do
        for i : slice_t do
          if owned_by(active_map[s][i], c) & active_map[s][i].lane = l then
            old_count := old_count + 1;
          endif;
          if owned_by(pending_map[s][i], c) & pending_map[s][i].lane = l then
            new_count := new_count + 1;
          endif;
        endfor;
      endfor;
      if old_count > new_count then
        total := total + old_count;
      else
        total := total + new_count;
      endif;
    endfor;
    if total > LANE_WORDS then return false; endif;
  endfor;
  return true;
end;

-- Rule for each slot, in the top and in every slice
procedure switch_entry (mask : mask_t; s : slot_t; i : slice_t; var refused : boolean);
var
  old     : owner_t;
  pending : owner_t;
  old_in  : boolean;
  new_in  : boolean;
begin
  old := active_map[s][i];
  pending := pending_map[s][i];
  old_in := old.valid & in_mask(mask, old.chan);
  new_in := pending.valid & in_mask(mask, pending.chan);

  if old_in & new_in then
    cover "slot passed in one switch" old.chan != pending.chan;
    active_map[s][i] := pending;
  elsif old_in then
    cover "slot left for a later join" pending.valid;
    active_map[s][i] := owner_of(0);
  elsif new_in & !old.valid then
    cover "slot joined after its release" true;
    active_map[s][i] := pending;
  elsif new_in then
    cover "join refused" true;
    refused := true;
  endif;
end;

-- The transmitters of the switching channels first leave the slots that
-- they give up and then take the slots that their exchange agreed on. A slot
-- still carried by a channel that does not switch can't be taken.
procedure switch_line (mask : mask_t; var conflict : boolean);
begin
  for c : chan_t do
    if in_mask(mask, c) then
      for s : slot_t do
        for i : slice_t do
          if owned_by(line_map[s][i], c) & !agreed[c][s][i].valid then
            line_map[s][i] := owner_of(0);
          endif;
        endfor;
      endfor;
    endif;
  endfor;

  for c : chan_t do
    if in_mask(mask, c) then
      for s : slot_t do
        for i : slice_t do
          if agreed[c][s][i].valid then
            if !line_map[s][i].valid | line_map[s][i].chan = c then
              line_map[s][i] := agreed[c][s][i];
            else
              conflict := true;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Lane lists
-- -----------------------------------------------------------------------------
-- Rounds before the switch are read with the old list bank while it is held.
function round_map (r : round_t) : map_t;
begin
  if held then
    if r < switch_round then
      return old_map;
    endif;
  endif;
  return active_map;
end;

-- Words of lane l in one round under map m, in client order
function list_length (m : map_t; l : lane_t) : 0..SLOTS*SLICES;
var n : 0..SLOTS*SLICES;
begin
  n := 0;
  for s : slot_t do
    for i : slice_t do
      if m[s][i].valid then
        if m[s][i].lane = l then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Position in the round (slot * SLICES + slice) of list entry k
function list_entry (m : map_t; l : lane_t; k : 0..SLOTS*SLICES) : 0..SLOTS*SLICES-1;
var n : 0..SLOTS*SLICES;
begin
  n := 0;
  for s : slot_t do
    for i : slice_t do
      if m[s][i].valid then
        if m[s][i].lane = l then
          if n = k then
            return s * SLICES + i;
          endif;
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  error "list entry out of range";
end;

function known_rounds () : round_t;
begin
  return (read_count + SLOTS - 1) / SLOTS;
end;

function key_round (k : key_t) : round_t;
begin
  return k / (SLOTS * SLICES);
end;

function key_slot (k : key_t) : slot_t;
begin
  return (k / SLICES) % SLOTS;
end;

function key_slice (k : key_t) : slice_t;
begin
  return k % SLICES;
end;

function key_position (k : key_t) : pos_t;
begin
  return k / SLICES;
end;

-- Word at window place w of lane l, in client order across rounds and banks
function window_key (l : lane_t; w : win_t) : key_t;
var
  r : round_t;
  k : 0..SLOTS*SLICES;
  n : 0..WINDOW;
  m : map_t;
begin
  r := lane[l].round;
  k := lane[l].index;
  n := 0;
  while r < ROUNDS do
    m := round_map(r);
    if k < list_length(m, l) then
      if n = w then
        return r * SLOTS * SLICES + list_entry(m, l, k);
      endif;
      n := n + 1;
      k := k + 1;
    else
      r := r + 1;
      k := 0;
    endif;
  endwhile;
  return NO_WORD;
end;

-- -----------------------------------------------------------------------------
-- Read pipeline
-- -----------------------------------------------------------------------------
function recent_reads () : 0..TO_REQUEST;
var n : 0..TO_REQUEST;
begin
  n := 0;
  for d : stage_t do
    if d < TO_REQUEST & read_history[d] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A word may be requested from the fourth cycle after its dsk_read.
function requestable (k : key_t) : boolean;
begin
  return k != NO_WORD & key_position(k) + recent_reads() < read_count;
end;

function candidate (l : lane_t; w : win_t) : boolean;
begin
  return lane[l].entry[(lane[l].seq + w) % WINDOW] = 0 & requestable(window_key(l, w));
end;

procedure sram_read (l : lane_t; k : key_t);
var
  r : round_t;
  s : slot_t;
  i : slice_t;
  m : map_t;
begin
  r := key_round(k);
  s := key_slot(k);
  i := key_slice(k);
  m := round_map(r);
  assert !isundefined(ring[i][s][r % RING].round) "read of a ring entry never written";
  assert ring[i][s][r % RING].round = r "ring entry overwritten or not yet written";
  assert ring[i][s][r % RING].lane = l "word read by a lane that did not own it";
  assert m[s][i].valid "word read from a slot that its list does not hold";
  assert ring[i][s][r % RING].chan = m[s][i].chan "word of another channel";
  undefine ring[i][s][r % RING];
end;

procedure ring_write ();
var
  p : pos_t;
  r : round_t;
  s : slot_t;
  m : map_t;
  k : key_t;
begin
  p := read_count - 1 - recent_reads();
  r := p / SLOTS;
  s := p % SLOTS;
  m := round_map(r);
  for i : slice_t do
    -- The two-port macro must never read and write one address in a cycle.
    for l : lane_t do
      for w : win_t do
        if lane[l].entry[(lane[l].seq + w) % WINDOW] = SRAM_STAGE then
          k := window_key(l, w);
          assert !(key_slice(k) = i & key_slot(k) = s & key_round(k) % RING = r % RING)
            "ring entry read and written in one cycle";
        endif;
      endfor;
    endfor;

    if m[s][i].valid then
      ring[i][s][r % RING].round := r;
      ring[i][s][r % RING].lane := m[s][i].lane;
      ring[i][s][r % RING].chan := m[s][i].chan;
      unread := unread + 1;
    endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Lane delivery
-- -----------------------------------------------------------------------------
procedure normalize (l : lane_t);
begin
  while lane[l].round < known_rounds() &
        lane[l].index >= list_length(round_map(lane[l].round), l) do
    lane[l].round := lane[l].round + 1;
    lane[l].index := 0;
  endwhile;
end;

procedure drain (l : lane_t);
var k : key_t;
begin
  k := window_key(l, 0);
  assert !lane[l].started | k > lane[l].last "lane out of client order";

  lane[l].last := k;
  lane[l].started := true;
  lane[l].entry[lane[l].seq] := 0;
  lane[l].seq := (lane[l].seq + 1) % WINDOW;
  lane[l].index := lane[l].index + 1;
  assert unread > 0 "word delivered that was not written";
  unread := unread - 1;
end;

-- -----------------------------------------------------------------------------
-- Scheduler
-- -----------------------------------------------------------------------------
function oldest (l : lane_t; pass : 1..2; busy : array [slice_t] of boolean) : 0..WINDOW;
var k : key_t;
begin
  for w : win_t do
    if candidate(l, w) then
      k := window_key(l, w);
      if pass = 1 | !busy[key_slice(k)] then
        return w;
      endif;
    endif;
  endfor;
  return WINDOW;
end;

procedure schedule ();
var
  busy    : array [slice_t] of boolean;
  granted : array [lane_t] of boolean;
  choice  : array [lane_t] of 0..WINDOW;
  best    : array [slice_t] of 0..LANES;
  k       : key_t;
  kb      : key_t;
begin
  for i : slice_t do busy[i] := false; endfor;
  for l : lane_t do granted[l] := false; endfor;

  for pass : 1..2 do
    -- proposals
    for l : lane_t do
      if granted[l] then
        choice[l] := WINDOW;
      else
        choice[l] := oldest(l, pass, busy);
      endif;
    endfor;

    -- grants, oldest first and the lower lane on a tie
    for i : slice_t do
      best[i] := LANES;
      if !busy[i] then
        for l : lane_t do
          if choice[l] != WINDOW then
            k := window_key(l, choice[l]);
            if key_slice(k) = i then
              if best[i] = LANES then
                best[i] := l;
              else
                kb := window_key(best[i], choice[best[i]]);
                if k < kb then best[i] := l; endif;
              endif;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    for i : slice_t do
      if best[i] != LANES then
        busy[i] := true;
        granted[best[i]] := true;
        lane[best[i]].entry[(lane[best[i]].seq + choice[best[i]]) % WINDOW] := READ_LATENCY;
      endif;
    endfor;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Conditions
-- -----------------------------------------------------------------------------
function run_done () : boolean;
begin
  if read_count != POSITIONS then return false; endif;
  for d : stage_t do
    if read_history[d] then return false; endif;
  endfor;
  for l : lane_t do
    if lane[l].round != ROUNDS then return false; endif;
  endfor;
  return unread = 0;
end;

function may_read () : boolean;
begin
  if read_count = POSITIONS then return false; endif;
  return !(read_history[1] & read_history[2]);
end;

function at_boundary () : boolean;
begin
  return read_count > 0 & read_count < POSITIONS & read_count % (MF_ROUNDS * SLOTS) = 0;
end;

function may_switch (mask : mask_t) : boolean;
begin
  if mask = 0 then return true; endif;
  if !at_boundary() | held then return false; endif;
  for c : chan_t do
    if in_mask(mask, c) & !due[c] then return false; endif;
  endfor;
  return true;
end;

-- -----------------------------------------------------------------------------
-- One clk_core cycle
-- -----------------------------------------------------------------------------
ruleset rd : boolean; mask : mask_t do
  rule "cycle"
    !run_done() &
    (!rd | may_read()) &
    may_switch(mask)
  ==>
  var
    drains   : array [lane_t] of boolean;
    s        : slot_t;
    refused  : boolean;
    conflict : boolean;
  begin
    cover "switch held for a lane that has not passed"
      at_boundary() & held & exists c : chan_t do due[c] endexists;

    -- SRAM reads of requests made two cycles ago
    for l : lane_t do
      for w : win_t do
        if lane[l].entry[(lane[l].seq + w) % WINDOW] = SRAM_STAGE then
          sram_read(l, window_key(l, w));
        endif;
      endfor;
    endfor;

    -- lane drains and requests on the cycle's starting state
    for l : lane_t do
      drains[l] := lane[l].entry[lane[l].seq] = READY;
    endfor;
    schedule();
    for l : lane_t do
      if drains[l] then drain(l); endif;
    endfor;

    -- reorder buffer write of the word read four cycles ago
    if read_history[TO_REQUEST] then
      ring_write();
    endif;

    -- read pipeline advance
    for l : lane_t do
      for e : win_t do
        if lane[l].entry[e] > 0 & lane[l].entry[e] < READY then
          if lane[l].entry[e] = 1 then
            lane[l].entry[e] := READY;
          else
            lane[l].entry[e] := lane[l].entry[e] - 1;
          endif;
        endif;
      endfor;
    endfor;

    -- map switch with or ahead of the first word of the multiframe
    if mask != 0 then
      old_map := active_map;
      refused := false;
      for t : slot_t do
        for i : slice_t do
          switch_entry(mask, t, i, refused);
        endfor;
      endfor;
      conflict := false;
      switch_line(mask, conflict);
      assert refused = conflict "switch error differs from a refused join";
      if refused then switch_error := true; endif;

      for c : chan_t do
        if in_mask(mask, c) then
          due[c] := false;
          undefine agreed[c];
        endif;
      endfor;
      pending_ready := false;
      held := true;
      switch_round := read_count / SLOTS;
      for l : lane_t do
        passed[l] := false;
      endfor;
      cover "lane left without a slot" exists l : lane_t do list_length(active_map, l) = 0 endexists;
    endif;

    -- dsk_read, each slice writing for the owner that its transmitter uses
    for d := TO_REQUEST to 2 by -1 do
      read_history[d] := read_history[d - 1];
    endfor;
    read_history[1] := rd;
    if rd then
      s := read_count % SLOTS;
      for i : slice_t do
        assert same_owner(active_map[s][i], line_map[s][i])
          "slot written for another owner than its transmitter";
      endfor;
      read_count := read_count + 1;
    endif;

    -- lane positions and the passed status
    for l : lane_t do
      normalize(l);
    endfor;
    if held then
      for l : lane_t do
        if lane[l].round >= switch_round then passed[l] := true; endif;
      endfor;
      if forall l : lane_t do passed[l] endforall then
        held := false;
        undefine old_map;
        undefine switch_round;
        undefine passed;
      endif;
    endif;
    for c : chan_t do
      if !held & !due[c] then outstanding[c] := false; endif;
    endfor;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Alignment restart
-- -----------------------------------------------------------------------------
-- Every word in flight is dropped and common reading resumes at the next
-- multiframe start. The transmitters go on with the maps as they stand.
rule "flush"
  !run_done() & held
==>
var start : pos_t;
begin
  start := (read_count + MF_ROUNDS * SLOTS - 1) / (MF_ROUNDS * SLOTS) * (MF_ROUNDS * SLOTS);
  for d : stage_t do
    read_history[d] := false;
  endfor;
  undefine ring;
  for l : lane_t do
    lane[l].round := start / SLOTS;
    lane[l].index := 0;
    lane[l].seq := 0;
    for w : win_t do
      lane[l].entry[w] := 0;
    endfor;
  endfor;
  read_count := start;
  unread := 0;

  held := false;
  undefine old_map;
  undefine switch_round;
  undefine passed;
  for c : chan_t do
    if !due[c] then outstanding[c] := false; endif;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Software
-- -----------------------------------------------------------------------------
-- A PMAP write is refused while the entry's active owner, its pending owner or
-- the written owner has a switch outstanding.
ruleset s : slot_t; i : slice_t; v : value_t do
  rule "PMAP write"
    !run_done() & writes = 0 & !(s = 1 & i = 0) &
    !same_owner(pending_map[s][i], owner_of(v)) &
    !(active_map[s][i].valid & outstanding[active_map[s][i].chan]) &
    !(pending_map[s][i].valid & outstanding[pending_map[s][i].chan]) &
    !(v != 0 & outstanding[v - 1])
  ==>
  begin
    pending_map[s][i] := owner_of(v);
    writes := writes + 1;
    pending_ready := false;
    committed := false;
  end;
endruleset;

-- The commit check reads the active map as it stands, and a refused commit
-- changes nothing. A channel that is already due keeps the slots that its
-- exchange agreed on.
rule "commit"
  !run_done() & !pending_ready
==>
begin
  if mixture_fits() then
    committed := true;
    pending_ready := true;
    switch_error := false;
    for c : chan_t do
      if changed(c) then
        if !due[c] then
          for t : slot_t do
            for i : slice_t do
              if owned_by(pending_map[t][i], c) then
                agreed[c][t][i] := pending_map[t][i];
              else
                agreed[c][t][i] := owner_of(0);
              endif;
            endfor;
          endfor;
        endif;
        due[c] := true;
        outstanding[c] := true;
      endif;
    endfor;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
cover "join waiting while the slot's old channel is done"
  due[1] & !due[0] & !outstanding[0] & outstanding[1];

invariant "active map equals the committed map once every switch is made"
  !committed | switch_error | exists c : chan_t do due[c] endexists |
  forall t : slot_t do forall i : slice_t do
    same_owner(active_map[t][i], pending_map[t][i])
  endforall endforall;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
procedure reset ();
begin
  read_count := 0;
  for d : stage_t do
    read_history[d] := false;
  endfor;
  active_map := start_map(false);
  pending_map := start_map(true);
  line_map := start_map(false);
  held := false;
  pending_ready := false;
  committed := false;
  switch_error := false;
  writes := 0;
  for c : chan_t do
    due[c] := false;
    outstanding[c] := false;
  endfor;
  unread := 0;
  for l : lane_t do
    lane[l].round := 0;
    lane[l].index := 0;
    lane[l].seq := 0;
    lane[l].started := false;
    for w : win_t do
      lane[l].entry[w] := 0;
    endfor;
  endfor;
end;

startstate "reset"
begin
  reset();
end;

-- A finished run starts again, so that a run that cannot finish is the only
-- state in which every cycle leaves the model unchanged.
rule "run complete"
  run_done()
==>
begin
  for c : chan_t do
    assert !outstanding[c] | due[c] "switch outstanding after every lane has passed";
  endfor;
  undefine ring;
  undefine agreed;
  undefine old_map;
  undefine switch_round;
  undefine lane;
  undefine passed;
  reset();
end;
