-- =============================================================================
-- map_switch.m : map switch through the read pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
-- Ring depth, multiframe length and run length are cut down from 12, 952 and
-- an unbounded run. The Cm report point is the last round of the multiframe.
const
  SLICES       : 2;
  SLOTS        : 2;
  LANES        : 2;
  CHANNELS     : 2;
  MAPS         : 3;
  RING         : 3;
  MF_ROUNDS    : 4;
  MFS          : 3;
  ROUNDS       : MF_ROUNDS * MFS;
  POSITIONS    : ROUNDS * SLOTS;
  WORDS        : POSITIONS * SLICES;
  REPORT_ROUND : MF_ROUNDS - 1;
  WINDOW       : 4;
  READ_LATENCY : 5;
  SRAM_STAGE   : 3;
  TO_REQUEST   : 4;
  READY        : READ_LATENCY + 1;
  NO_WORD      : WORDS;

type
  slice_t  : 0..SLICES-1;
  slot_t   : 0..SLOTS-1;
  lane_t   : 0..LANES-1;
  chan_t   : 0..CHANNELS-1;
  map_id_t : 0..MAPS-1;
  pos_t    : 0..POSITIONS;
  round_t  : 0..ROUNDS;
  key_t    : 0..WORDS;
  win_t    : 0..WINDOW-1;
  mf_t     : 0..MFS-1;
  entry_t  : 0..READY;
  stage_t  : 1..TO_REQUEST;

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
  read_map      : array [stage_t] of map_id_t;
  ring          : array [slice_t] of array [slot_t] of array [0..RING-1] of ring_word_t;

  active_map    : map_id_t;
  pending_map   : map_id_t;
  pending_ready : boolean;
  outstanding   : boolean;
  switch_round  : round_t;

  lane          : array [lane_t] of lane_state_t;
  cm_table      : array [chan_t] of array [0..1] of mf_t;
  mf_map        : array [mf_t] of map_id_t;
  written       : key_t;
  delivered     : key_t;

-- -----------------------------------------------------------------------------
-- Owner maps
-- -----------------------------------------------------------------------------
-- Map 1 moves slot 0 of slice 1 to lane 1 and slot 1 of slice 1 to lane 0,
-- each with the channel of its new lane. Map 2 frees slot 1 of slice 1.
function map_valid (m : map_id_t; s : slot_t; i : slice_t) : boolean;
begin
  return !(m = 2 & s = 1 & i = 1);
end;

function map_lane (m : map_id_t; s : slot_t; i : slice_t) : lane_t;
begin
  if m = 1 & i = 1 then
    return 1 - s;
  endif;
  return s;
end;

function map_chan (m : map_id_t; s : slot_t; i : slice_t) : chan_t;
begin
  return map_lane(m, s, i);
end;

-- Words of lane l in one round under map m, in client order
function list_length (m : map_id_t; l : lane_t) : 0..SLOTS*SLICES;
var n : 0..SLOTS*SLICES;
begin
  n := 0;
  for s : slot_t do
    for i : slice_t do
      if map_valid(m, s, i) & map_lane(m, s, i) = l then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- Position in the round (slot * SLICES + slice) of list entry k
function list_entry (m : map_id_t; l : lane_t; k : 0..SLOTS*SLICES) : 0..SLOTS*SLICES-1;
var n : 0..SLOTS*SLICES;
begin
  n := 0;
  for s : slot_t do
    for i : slice_t do
      if map_valid(m, s, i) & map_lane(m, s, i) = l then
        if n = k then
          return s * SLICES + i;
        endif;
        n := n + 1;
      endif;
    endfor;
  endfor;
  error "list entry out of range";
end;

-- The scheduler reads rounds before the switch with the old map, which the
-- pending copy holds until every lane has passed.
function round_map (r : round_t) : map_id_t;
begin
  if outstanding then
    if r < switch_round then
      return pending_map;
    endif;
  endif;
  return active_map;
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

-- Word at window place w of lane l, in client order across rounds and maps
function window_key (l : lane_t; w : win_t) : key_t;
var
  r : round_t;
  k : 0..SLOTS*SLICES;
  n : 0..WINDOW;
begin
  r := lane[l].round;
  k := lane[l].index;
  n := 0;
  while r < ROUNDS do
    if k < list_length(round_map(r), l) then
      if n = w then
        return r * SLOTS * SLICES + list_entry(round_map(r), l, k);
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
  m : map_id_t;
begin
  r := key_round(k);
  s := key_slot(k);
  i := key_slice(k);
  m := round_map(r);
  assert !isundefined(ring[i][s][r % RING].round) "read of a ring entry never written";
  assert ring[i][s][r % RING].round = r "ring entry overwritten or not yet written";
  assert ring[i][s][r % RING].lane = l "word read by a lane that did not own it";
  assert ring[i][s][r % RING].chan = map_chan(m, s, i) "word of another channel";
end;

procedure ring_write ();
var
  p : pos_t;
  r : round_t;
  s : slot_t;
  m : map_id_t;
  k : key_t;
begin
  p := read_count - 1 - recent_reads();
  r := p / SLOTS;
  s := p % SLOTS;
  m := read_map[TO_REQUEST];
  assert m = mf_map[r / MF_ROUNDS] "word written under another map than its multiframe";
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

    if map_valid(m, s, i) then
      ring[i][s][r % RING].round := r;
      ring[i][s][r % RING].lane := map_lane(m, s, i);
      ring[i][s][r % RING].chan := map_chan(m, s, i);
      written := written + 1;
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
var
  k  : key_t;
  r  : round_t;
  s  : slot_t;
  i  : slice_t;
  c  : chan_t;
  mf : mf_t;
begin
  k := window_key(l, 0);
  r := key_round(k);
  s := key_slot(k);
  i := key_slice(k);
  c := map_chan(round_map(r), s, i);
  mf := r / MF_ROUNDS;

  assert !lane[l].started | k > lane[l].last "lane out of client order";
  assert cm_table[c][mf % 2] = mf "Cm of another multiframe";

  lane[l].last := k;
  lane[l].started := true;
  lane[l].entry[lane[l].seq] := 0;
  lane[l].seq := (lane[l].seq + 1) % WINDOW;
  lane[l].index := lane[l].index + 1;
  delivered := delivered + 1;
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
-- Properties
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
  return delivered = written;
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

-- -----------------------------------------------------------------------------
-- One clk_core cycle
-- -----------------------------------------------------------------------------
ruleset rd : boolean; strobe : boolean; commit : 0..MAPS do
  rule "cycle"
    !run_done() &
    (!rd | may_read()) &
    (!strobe | (pending_ready & at_boundary())) &
    (commit = MAPS | (!outstanding & !pending_ready & !strobe))
  ==>
  var
    drains : array [lane_t] of boolean;
    p      : pos_t;
    m      : 0..MFS;
    old    : map_id_t;
  begin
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
    if strobe then
      old := active_map;
      active_map := pending_map;
      pending_map := old;
      pending_ready := false;
      outstanding := true;
      switch_round := read_count / SLOTS;
    endif;

    -- dsk_read
    for d := TO_REQUEST to 2 by -1 do
      read_history[d] := read_history[d - 1];
      if read_history[d] then
        read_map[d] := read_map[d - 1];
      else
        undefine read_map[d];
      endif;
    endfor;
    read_history[1] := rd;
    if rd then
      read_map[1] := active_map;
      p := read_count;
      read_count := read_count + 1;
      if p % (MF_ROUNDS * SLOTS) = 0 then
        mf_map[p / (MF_ROUNDS * SLOTS)] := active_map;
      endif;

      -- Cm carried in multiframe m applies to m + 1
      if p % (MF_ROUNDS * SLOTS) = REPORT_ROUND * SLOTS then
        m := p / (MF_ROUNDS * SLOTS) + 1;
        if m < MFS then
          for c : chan_t do
            cm_table[c][m % 2] := m;
          endfor;
        endif;
      endif;
    else
      undefine read_map[1];
    endif;

    -- software writes and commits a new pending map
    if commit != MAPS then
      pending_map := commit;
      pending_ready := true;
    endif;

    -- lane positions and the passed status
    for l : lane_t do
      normalize(l);
    endfor;
    if outstanding then
      outstanding := false;
      for l : lane_t do
        if lane[l].round < switch_round then outstanding := true; endif;
      endfor;
    endif;
    if !outstanding then
      undefine switch_round;
    endif;
  end;
endruleset;

invariant "every word written is delivered once"
  delivered <= written;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
procedure reset ();
begin
  read_count := 0;
  for d : stage_t do
    read_history[d] := false;
  endfor;
  active_map := 0;
  pending_map := 0;
  pending_ready := false;
  outstanding := false;
  written := 0;
  delivered := 0;
  for l : lane_t do
    lane[l].round := 0;
    lane[l].index := 0;
    lane[l].seq := 0;
    lane[l].started := false;
    for w : win_t do
      lane[l].entry[w] := 0;
    endfor;
  endfor;
  for c : chan_t do
    cm_table[c][0] := 0;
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
  undefine ring;
  undefine cm_table;
  undefine mf_map;
  undefine switch_round;
  reset();
end;
