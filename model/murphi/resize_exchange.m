-- =============================================================================
-- resize_exchange.m : resize control message exchange, receiving half
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  NCH      : 2;
  NSLOT    : 4;
  FREE     : NCH;
  BAD_TPID : NCH;

  SCEN_INC      : 0;
  SCEN_DEC      : 1;
  SCEN_INC_DEC  : 2;
  SCEN_MOVE     : 3;
  SCEN_TWO_INC  : 4;
  SCEN_LAST     : 4;

type
  chan_t   : 0..NCH-1;
  slot_t   : 0..NSLOT-1;
  owner_t  : 0..NCH;
  tpid_t   : 0..NCH;
  scen_t   : 0..SCEN_LAST;
  map_t    : array [slot_t] of owner_t;
  mask_t   : array [slot_t] of boolean;
  ctrl_t   : enum { IDLE, ADD, REMOVE, NORM };

  rx_t : enum {
    RX_IDLE,
    INC_ADD, INC_READY, INC_ARMED, INC_WAIT, INC_RAMP,
    DEC_RAMP, DEC_WAIT, DEC_REMOVE, DEC_READY, DEC_ARMED
  };

  src_t : enum {
    SP_IDLE,
    SP_ADD, SP_NORM_INC, SP_BWR_WAIT, SP_RAMP_UP,
    SP_RAMP_DOWN, SP_BWR_DONE, SP_REMOVE, SP_NORM_DEC,
    SP_END
  };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  scen         : scen_t;
  active       : map_t;
  pending      : map_t;
  pending_ok   : boolean;
  next_slot    : 0..NSLOT;

  rx           : array [chan_t] of rx_t;
  seen_add     : array [chan_t] of mask_t;
  seen_rem     : array [chan_t] of mask_t;
  seen_norm    : array [chan_t] of mask_t;
  rx_error     : array [chan_t] of boolean;
  rx_done      : array [chan_t] of boolean;
  fail_now     : array [chan_t] of boolean;
  orphan_error : boolean;

  src          : array [chan_t] of src_t;
  src_dwell    : array [chan_t] of boolean;
  src_map      : map_t;
  src_add      : array [chan_t] of mask_t;
  src_rem      : array [chan_t] of mask_t;
  sent_norm    : array [chan_t] of mask_t;

  bad_left     : 0..2;
  bad_used     : boolean;

-- -----------------------------------------------------------------------------
-- Map queries
-- -----------------------------------------------------------------------------
function added (c : chan_t; s : slot_t) : boolean;
begin
  return pending[s] = c & active[s] != c;
end;

function removed (c : chan_t; s : slot_t) : boolean;
begin
  return active[s] = c & pending[s] != c;
end;

function any_added (c : chan_t) : boolean;
begin
  for s : slot_t do
    if added(c, s) then return true; endif;
  endfor;
  return false;
end;

function any_removed (c : chan_t) : boolean;
begin
  for s : slot_t do
    if removed(c, s) then return true; endif;
  endfor;
  return false;
end;

function changed (c : chan_t) : boolean;
begin
  return any_added(c) | any_removed(c);
end;

function mask_is_added (m : mask_t; c : chan_t) : boolean;
begin
  for s : slot_t do
    if m[s] != added(c, s) then return false; endif;
  endfor;
  return true;
end;

function mask_is_removed (m : mask_t; c : chan_t) : boolean;
begin
  for s : slot_t do
    if m[s] != removed(c, s) then return false; endif;
  endfor;
  return true;
end;

function mask_empty (m : mask_t) : boolean;
begin
  for s : slot_t do
    if m[s] then return false; endif;
  endfor;
  return true;
end;

function mask_equal (a : mask_t; b : mask_t) : boolean;
begin
  for s : slot_t do
    if a[s] != b[s] then return false; endif;
  endfor;
  return true;
end;

-- Cm and the ramp fields are read from the channel's last active slot only.
function cm_slot (c : chan_t; s : slot_t) : boolean;
begin
  if active[s] != c then return false; endif;
  for t : slot_t do
    if t > s & active[t] = c then return false; endif;
  endfor;
  return true;
end;

-- Acceptance table of the receiver, kept apart from its code so that the
-- model checks one against the other.
function accepts (c : chan_t; s : slot_t; ctrl : ctrl_t) : boolean;
begin
  if !pending_ok then return false; endif;
  switch ctrl
  case ADD:
    return added(c, s) & !any_removed(c) &
           (rx[c] = RX_IDLE | rx[c] = INC_ADD |
            (rx[c] = INC_READY & mask_empty(seen_norm[c])));
  case REMOVE:
    return removed(c, s) &
           (rx[c] = DEC_WAIT | rx[c] = DEC_REMOVE |
            (rx[c] = DEC_READY & mask_empty(seen_norm[c])));
  case NORM:
    return (rx[c] = INC_READY & added(c, s)) | (rx[c] = DEC_READY & removed(c, s));
  else
    return true;
  endswitch;
end;

function ramp_accepts (c : chan_t; bwr : boolean; rp : boolean) : boolean;
begin
  if bwr & !rp then return false; endif;
  switch rx[c]
  case RX_IDLE:
    return !bwr | (pending_ok & any_removed(c) & !any_added(c));
  case INC_WAIT, DEC_RAMP:
    return rp;
  case INC_RAMP:
    return true;
  case DEC_WAIT:
    return !bwr & rp;
  else
    return !bwr;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Receiver
-- -----------------------------------------------------------------------------
procedure clear_masks (c : chan_t);
begin
  for s : slot_t do
    seen_add[c][s] := false;
    seen_rem[c][s] := false;
    seen_norm[c][s] := false;
  endfor;
end;

procedure rx_fail (c : chan_t);
begin
  rx[c] := RX_IDLE;
  rx_error[c] := true;
  fail_now[c] := true;
  clear_masks(c);
end;

procedure rx_ramp (c : chan_t; bwr : boolean; rp : boolean);
begin
  if bwr & !rp then
    rx_fail(c);
    return;
  endif;

  switch rx[c]
  case RX_IDLE:
    if bwr then
      if pending_ok & any_removed(c) & !any_added(c) then
        rx[c] := DEC_RAMP;
      else
        rx_fail(c);
      endif;
    endif;
  case INC_WAIT:
    if !rp then
      rx_fail(c);
    elsif bwr then
      rx[c] := INC_RAMP;
    endif;
  case INC_RAMP:
    if !bwr then
      rx[c] := RX_IDLE;
      rx_done[c] := true;
    endif;
  case DEC_RAMP:
    if !rp then
      rx_fail(c);
    elsif !bwr then
      rx[c] := DEC_WAIT;
    endif;
  case DEC_WAIT:
    if bwr | !rp then
      rx_fail(c);
    endif;
  else
    if bwr then
      rx_fail(c);
    endif;
  endswitch;
end;

procedure rx_ctrl (s : slot_t; ctrl : ctrl_t; tpid : tpid_t);
var c : chan_t;
begin
  if ctrl = IDLE then
    return;
  endif;

  if tpid = BAD_TPID then
    if active[s] != FREE then
      rx_fail(active[s]);
    elsif pending[s] != FREE then
      rx_fail(pending[s]);
    else
      orphan_error := true;
    endif;
    return;
  endif;

  c := tpid;
  if !pending_ok then
    rx_fail(c);
    return;
  endif;

  switch ctrl
  case ADD:
    if !added(c, s) then
      rx_fail(c);
    elsif rx[c] = RX_IDLE & !any_removed(c) then
      rx[c] := INC_ADD;
      seen_add[c][s] := true;
    elsif rx[c] = INC_ADD then
      seen_add[c][s] := true;
    elsif rx[c] = INC_READY & mask_empty(seen_norm[c]) then
      seen_add[c][s] := true;
    else
      rx_fail(c);
    endif;
  case REMOVE:
    if !removed(c, s) then
      rx_fail(c);
    elsif rx[c] = DEC_WAIT then
      rx[c] := DEC_REMOVE;
      seen_rem[c][s] := true;
    elsif rx[c] = DEC_REMOVE then
      seen_rem[c][s] := true;
    elsif rx[c] = DEC_READY & mask_empty(seen_norm[c]) then
      seen_rem[c][s] := true;
    else
      rx_fail(c);
    endif;
  case NORM:
    if rx[c] = INC_READY & added(c, s) then
      seen_norm[c][s] := true;
      if mask_is_added(seen_norm[c], c) then
        rx[c] := INC_ARMED;
      endif;
    elsif rx[c] = DEC_READY & removed(c, s) then
      seen_norm[c][s] := true;
      if mask_is_removed(seen_norm[c], c) then
        rx[c] := DEC_ARMED;
      endif;
    else
      rx_fail(c);
    endif;
  endswitch;
end;

procedure rx_report (s : slot_t; ctrl : ctrl_t; tpid : tpid_t; bwr : boolean; rp : boolean);
var ctrl_ok : boolean;
begin
  -- Ramp fields first, because a decrease may leave the ramp and send REMOVE
  -- in the same report.
  for c : chan_t do
    if cm_slot(c, s) then
      rx_ramp(c, bwr, rp);
    endif;
  endfor;

  if ctrl != IDLE & tpid != BAD_TPID & !fail_now[tpid] then
    ctrl_ok := accepts(tpid, s, ctrl);
    rx_ctrl(s, ctrl, tpid);
    assert ctrl_ok | fail_now[tpid] "unexpected control field not flagged at once";
  else
    rx_ctrl(s, ctrl, tpid);
  endif;
end;

procedure rx_boundary ();
var
  armed_any : boolean;
  all_armed : boolean;
  swap      : owner_t;
begin
  -- Collection checks
  for c : chan_t do
    switch rx[c]
    case INC_ADD:
      if mask_is_added(seen_add[c], c) then
        rx[c] := INC_READY;
      else
        rx_fail(c);
      endif;
    case INC_READY:
      if !mask_empty(seen_norm[c]) | !mask_is_added(seen_add[c], c) then
        rx_fail(c);
      endif;
    case DEC_REMOVE:
      if mask_is_removed(seen_rem[c], c) then
        rx[c] := DEC_READY;
      else
        rx_fail(c);
      endif;
    case DEC_READY:
      if !mask_empty(seen_norm[c]) | !mask_is_removed(seen_rem[c], c) then
        rx_fail(c);
      endif;
    else
    endswitch;
  endfor;

  -- One switch serves every channel that the pending map changes
  armed_any := false;
  all_armed := true;
  for c : chan_t do
    if rx[c] = INC_ARMED | rx[c] = DEC_ARMED then
      armed_any := true;
    elsif changed(c) then
      all_armed := false;
    endif;
  endfor;

  if armed_any then
    if all_armed then
      for s : slot_t do
        swap := active[s];
        active[s] := pending[s];
        pending[s] := swap;
      endfor;
      pending_ok := false;
      for c : chan_t do
        if rx[c] = INC_ARMED then
          rx[c] := INC_WAIT;
        elsif rx[c] = DEC_ARMED then
          rx[c] := RX_IDLE;
          rx_done[c] := true;
        endif;
      endfor;
    else
      for c : chan_t do
        if rx[c] = INC_ARMED | rx[c] = DEC_ARMED then
          rx_fail(c);
        endif;
      endfor;
    endif;
  endif;

  for c : chan_t do
    clear_masks(c);
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Source
-- -----------------------------------------------------------------------------
function src_ctrl (s : slot_t) : ctrl_t;
begin
  for c : chan_t do
    if src_add[c][s] then
      if src[c] = SP_ADD then return ADD; endif;
      if src[c] = SP_NORM_INC then return NORM; endif;
    endif;
    if src_rem[c][s] then
      if src[c] = SP_REMOVE then return REMOVE; endif;
      if src[c] = SP_NORM_DEC then return NORM; endif;
    endif;
  endfor;
  return IDLE;
end;

function src_tpid (s : slot_t) : tpid_t;
begin
  for c : chan_t do
    if src_add[c][s] & (src[c] = SP_ADD | src[c] = SP_NORM_INC) then
      return c;
    endif;
    if src_rem[c][s] & (src[c] = SP_REMOVE | src[c] = SP_NORM_DEC) then
      return c;
    endif;
  endfor;
  return 0;
end;

function src_rp (s : slot_t) : boolean;
var c : owner_t;
begin
  c := src_map[s];
  if c = FREE then
    return false;
  endif;
  return src[c] != SP_IDLE & src[c] != SP_END;
end;

function src_bwr (s : slot_t) : boolean;
var c : owner_t;
begin
  c := src_map[s];
  if c = FREE then
    return false;
  endif;
  return src[c] = SP_RAMP_UP | src[c] = SP_RAMP_DOWN;
end;

function src_changes (c : chan_t) : boolean;
begin
  return !mask_empty(src_add[c]) | !mask_empty(src_rem[c]);
end;

-- Next phase for a choice of 0 (stay), 1 (advance) or 2 (advance and skip the
-- optional wait). Returns the current phase when the choice is not allowed.
function src_next (c : chan_t; choice : 0..2) : src_t;
begin
  if choice = 0 then
    return src[c];
  endif;

  switch src[c]
  case SP_IDLE:
    if scen = SCEN_MOVE & c = 0 & src[1] != SP_END then return SP_IDLE; endif;
    if choice = 2 then return SP_IDLE; endif;
    if !mask_empty(src_add[c]) then return SP_ADD; endif;
    return SP_RAMP_DOWN;
  case SP_ADD:
    if choice = 2 then return SP_ADD; endif;
    return SP_NORM_INC;
  case SP_NORM_INC:
    if choice = 2 then return SP_RAMP_UP; endif;
    return SP_BWR_WAIT;
  case SP_BWR_WAIT:
    if choice = 2 then return SP_BWR_WAIT; endif;
    return SP_RAMP_UP;
  case SP_RAMP_UP:
    if choice = 2 then return SP_RAMP_UP; endif;
    return SP_END;
  case SP_RAMP_DOWN:
    if choice = 2 then return SP_RAMP_DOWN; endif;
    return SP_BWR_DONE;
  case SP_BWR_DONE:
    if choice = 2 then return SP_BWR_DONE; endif;
    return SP_REMOVE;
  case SP_REMOVE:
    if choice = 2 then return SP_REMOVE; endif;
    return SP_NORM_DEC;
  case SP_NORM_DEC:
    if choice = 2 then return SP_NORM_DEC; endif;
    return SP_END;
  case SP_END:
    return SP_END;
  endswitch;
end;

-- Every phase lasts one or two multiframes, NORM exactly one.
function may_stay (c : chan_t) : boolean;
begin
  if src[c] = SP_END then return true; endif;
  if src[c] = SP_IDLE & scen = SCEN_MOVE & c = 0 & src[1] != SP_END then
    return true;
  endif;
  if src[c] = SP_NORM_INC | src[c] = SP_NORM_DEC then return false; endif;

  -- ADD and REMOVE wait for the other channel to be ready for NORM
  if (src[c] = SP_ADD | src[c] = SP_REMOVE) & scen != SCEN_MOVE &
     src_changes(0) & src_changes(1) then
    return true;
  endif;
  return !src_dwell[c];
end;

function enters_norm (c : chan_t; n : src_t) : boolean;
begin
  return (n = SP_NORM_INC | n = SP_NORM_DEC) & n != src[c];
end;

-- Source rule for maps that change several channels: every changed channel
-- sends NORM in the same multiframe, because one switch serves them all.
function choice_legal (c0 : 0..2; c1 : 0..2) : boolean;
var
  n0 : src_t;
  n1 : src_t;
begin
  n0 := src_next(0, c0);
  n1 := src_next(1, c1);

  if c0 = 0 & !may_stay(0) then return false; endif;
  if c1 = 0 & !may_stay(1) then return false; endif;
  if c0 != 0 & n0 = src[0] then return false; endif;
  if c1 != 0 & n1 = src[1] then return false; endif;

  if scen != SCEN_MOVE & src_changes(0) & src_changes(1) then
    if enters_norm(0, n0) != enters_norm(1, n1) then return false; endif;
  endif;
  return true;
end;

procedure src_advance (c : chan_t; choice : 0..2);
var n : src_t;
begin
  n := src_next(c, choice);
  if n = src[c] then
    src_dwell[c] := true;
  else
    src[c] := n;
    src_dwell[c] := false;
  endif;
end;

-- The source moves its data at the boundary after NORM on all its slots.
procedure src_boundary ();
var full : boolean;
begin
  for c : chan_t do
    if src_changes(c) then
      full := true;
      for s : slot_t do
        if (src_add[c][s] | src_rem[c][s]) & !sent_norm[c][s] then
          full := false;
        endif;
      endfor;
      if full then
        for s : slot_t do
          if src_add[c][s] then src_map[s] := c; endif;
          if src_rem[c][s] & src_map[s] = c then src_map[s] := FREE; endif;
        endfor;
      endif;
    endif;
    for s : slot_t do
      sent_norm[c][s] := false;
    endfor;
  endfor;
end;

procedure deliver (s : slot_t; ctrl : ctrl_t; tpid : tpid_t; bwr : boolean; rp : boolean);
var expect_fail : array [chan_t] of boolean;
begin
  for c : chan_t do
    fail_now[c] := false;
    expect_fail[c] := cm_slot(c, s) & !ramp_accepts(c, bwr, rp);
  endfor;

  -- the ramp fields act first, so the control field is judged afterwards
  if ctrl = NORM & tpid != BAD_TPID then
    sent_norm[tpid][s] := true;
  endif;
  rx_report(s, ctrl, tpid, bwr, rp);
  next_slot := next_slot + 1;

  for c : chan_t do
    assert !expect_fail[c] | fail_now[c] "unexpected ramp field not flagged at once";
  endfor;
  undefine fail_now;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
function quiet () : boolean;
begin
  for c : chan_t do
    if src[c] != SP_END | !src_dwell[c] then return false; endif;
  endfor;
  return next_slot = 0;
end;

function any_error () : boolean;
begin
  for c : chan_t do
    if rx_error[c] then return true; endif;
  endfor;
  return orphan_error;
end;

function owner_excused (o : owner_t) : boolean;
begin
  return o != FREE & rx_error[o];
end;

-- Legal runs complete every resize, and a slot move in one map is refused.
function finished () : boolean;
begin
  for c : chan_t do
    if rx[c] != RX_IDLE then return false; endif;
    if !bad_used & scen != SCEN_MOVE & src_changes(c) & !rx_done[c] then
      return false;
    endif;
  endfor;
  return scen != SCEN_MOVE | any_error();
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------
rule "legal report"
  next_slot < NSLOT
==>
begin
  deliver(next_slot, src_ctrl(next_slot), src_tpid(next_slot),
          src_bwr(next_slot), src_rp(next_slot));
end;

ruleset ctrl : ctrl_t; tpid : tpid_t; bwr : boolean; rp : boolean do
  rule "arbitrary report"
    next_slot < NSLOT & bad_left > 0
  ==>
  begin
    bad_left := bad_left - 1;
    bad_used := true;
    deliver(next_slot, ctrl, tpid, bwr, rp);
  end;
endruleset;

ruleset c0 : 0..2; c1 : 0..2 do
  rule "multiframe boundary"
    next_slot = NSLOT & choice_legal(c0, c1)
  ==>
  begin
    rx_boundary();
    src_boundary();
    src_advance(0, c0);
    src_advance(1, c1);
    next_slot := 0;

    -- ownership after any switch
    for s : slot_t do
      assert active[s] = src_map[s] | owner_excused(active[s]) | owner_excused(src_map[s])
        "slot carried by one channel and delivered to another";
    endfor;
    undefine fail_now;
  end;
endruleset;

invariant "legal source never raises an error"
  bad_used | scen = SCEN_MOVE | !any_error();

invariant "ramp up only after the added slots switch"
  forall c : chan_t do
    rx[c] = INC_RAMP ->
      forall s : slot_t do !src_add[c][s] | active[s] = c endforall
  endforall;

invariant "slots removed only after the ramp down"
  forall c : chan_t do
    forall s : slot_t do
      (src_rem[c][s] & active[s] != c) ->
        (src[c] != SP_IDLE & src[c] != SP_RAMP_DOWN) | rx_error[c]
    endforall
  endforall;

liveness "every run ends with its channels in IDLE"
  quiet() & finished();

-- -----------------------------------------------------------------------------
-- Start states
-- -----------------------------------------------------------------------------
ruleset sc : scen_t; bad : 0..2 do
  startstate "scenario"
  begin
    scen := sc;
    bad_left := bad;
    bad_used := false;
    pending_ok := true;
    next_slot := 0;
    orphan_error := false;

    for s : slot_t do
      active[s] := FREE;
      pending[s] := FREE;
    endfor;
    active[0] := 0;
    pending[0] := 0;
    active[1] := 1;

    switch sc
    case SCEN_INC:
      pending[1] := 1;
      pending[2] := 0;
      pending[3] := 0;
    case SCEN_DEC:
      active[2] := 1;
      active[3] := 1;
      pending[3] := 1;
    case SCEN_INC_DEC:
      active[2] := 1;
      pending[2] := 1;
      pending[3] := 0;
    case SCEN_MOVE:
      active[2] := 1;
      pending[1] := 1;
      pending[2] := 0;
    case SCEN_TWO_INC:
      pending[1] := 1;
      pending[2] := 0;
      pending[3] := 1;
    endswitch;

    src_map := active;
    for c : chan_t do
      rx[c] := RX_IDLE;
      rx_error[c] := false;
      rx_done[c] := false;
      clear_masks(c);
      src[c] := SP_IDLE;
      src_dwell[c] := false;
      for s : slot_t do
        src_add[c][s] := added(c, s);
        src_rem[c][s] := removed(c, s);
        sent_norm[c][s] := false;
      endfor;
      if !changed(c) then
        src[c] := SP_END;
      endif;
    endfor;
  end;
endruleset;
