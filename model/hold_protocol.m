const
  -- Sequence numbers are compared over half their space, as on the link. A
  -- jammer that waits in the kept span can lag a new flit by four or more,
  -- which modulo 8 made the new flit look like a replay.
  FSN_MOD: 16;
  WINDOW: 8;
  DEVICE_WINDOW: 3;                          -- flits the device may have unacknowledged
  HOLD_DEPTH: 2;
  COMPLETIONS: 2;
  SLOTS: 2;

  -- Straddling completions: 0 holds them as the rules read (head removed in
  -- its own flit, tail only in the next in-sequence clean flit), 1 passes them
  -- unjammed, 2 records the tail against the next sequence number and treats
  -- every copy of that flit like a replay with a recorded change.
  STRADDLE_RULE: 2;

  -- NAK kinds the host sends: 0 go-back-N only, 1 selective only, 2 either
  NAK_KINDS: 2;

  -- Changeable flits: 0 every clean in-sequence or resynchronizing flit, 1 only
  -- those outside the kept span, with resynchronization only from inside it
  KEPT_SPAN: 1;

  -- The tail of completion 0 may share its flit with a whole completion 1
  TAIL_AND_WHOLE: true;

type
  fsn_t: 0..FSN_MOD-1;
  depth_t: 0..DEVICE_WINDOW;
  comp_t: 0..COMPLETIONS-1;
  comp_or_none_t: 0..COMPLETIONS;            -- COMPLETIONS means none
  entry_t: 0..HOLD_DEPTH-1;
  entry_or_none_t: 0..HOLD_DEPTH;            -- HOLD_DEPTH means none
  slot_t: 0..SLOTS-1;

  -- flit shapes: FREE has two NOP slots, WHOLE a completion in slot 0,
  -- HEAD the first half of a completion in slot 1, TAIL its second half in slot 0,
  -- TAIL_WHOLE that tail and a whole completion in slot 1
  shape_t: enum { FREE, WHOLE, HEAD, TAIL, TAIL_WHOLE };
  flit_t: record
    shape: shape_t;
    comp: comp_t;
  end;

  link_t: enum { CLEAN, CORRECTED, BAD };

  kind_t: enum { NOP, FULL, HEAD_PART, TAIL_PART };
  slot_value_t: record
    kind: kind_t;
    comp: comp_t;
  end;
  out_flit_t: array [slot_t] of slot_value_t;

  entry_state_t: enum { EMPTY, HELD, INSERTED };
  entry_rec_t: record
    state: entry_state_t;
    comp: comp_t;                            -- whole held TLP, header and data
    has_orig: boolean;
    orig: fsn_t;
    offset: slot_t;
    straddle: boolean;
    tail_only: boolean;                      -- head flit acknowledged, tail flit not yet
    reins: fsn_t;
    rslot: slot_t;
  end;

var
  -- DEVICE
  dev_ack: fsn_t;                            -- last acknowledged sequence number seen
  dev_count: depth_t;                        -- flits in the replay buffer
  dev_buffer: array [0..DEVICE_WINDOW-1] of flit_t;
  dev_resend: depth_t;                       -- next buffer index to send
  dev_single: boolean;                       -- selective replay of the oldest flit pending
  dev_sent: 0..COMPLETIONS;
  dev_tail_due: boolean;

  -- JAMMER
  jam_next: fsn_t;
  entries: array [entry_t] of entry_rec_t;
  tail_entry: entry_or_none_t;               -- straddle rule 0 only
  kept_valid: boolean;                       -- good flits passed out of sequence
  kept_oldest: fsn_t;
  kept_newest: fsn_t;

  -- HOST
  host_expected: fsn_t;
  host_open_head: comp_or_none_t;
  host_nak: boolean;
  host_ack_due: boolean;
  delivered: array [comp_t] of 0..1;
  host_kept: boolean;                        -- one good out-of-sequence flit kept
  host_kept_fsn: fsn_t;
  host_kept_out: out_flit_t;

  -- DOWNSTREAM FLIT IN FLIGHT
  dn_valid: boolean;
  dn_nak: boolean;
  dn_selective: boolean;
  dn_ack: fsn_t;
  dn_at_device: boolean;
  dn_snoop_bad: boolean;

-- SEQUENCE NUMBERS

function distance(older: fsn_t; newer: fsn_t): 0..FSN_MOD-1;
begin
  return (newer + FSN_MOD - older) % FSN_MOD;
end;

function not_after(x: fsn_t; a: fsn_t): boolean;
begin
  return distance(x, a) < WINDOW;
end;

function plus(x: fsn_t; n: 0..FSN_MOD): fsn_t;
begin
  return (x + n) % FSN_MOD;
end;

-- FLIT CONTENTS

function layout(fl: flit_t): out_flit_t;
var out: out_flit_t;
begin
  for s: slot_t do
    out[s].kind := NOP;
    undefine out[s].comp;
  end;
  switch fl.shape
  case WHOLE:
    out[0].kind := FULL;
    out[0].comp := fl.comp;
  case HEAD:
    out[1].kind := HEAD_PART;
    out[1].comp := fl.comp;
  case TAIL:
    out[0].kind := TAIL_PART;
    out[0].comp := fl.comp;
  case TAIL_WHOLE:
    out[0].kind := TAIL_PART;
    out[0].comp := 0;
    out[1].kind := FULL;
    out[1].comp := fl.comp;
  else
  end;
  return out;
end;

function free_slot(fl: flit_t; s: slot_t): boolean;
begin
  switch fl.shape
  case FREE: return true;
  case HEAD: return s = 0;
  case TAIL_WHOLE: return false;
  else return s = 1;
  end;
end;

function starts_tlp(fl: flit_t): boolean;
begin
  return fl.shape != TAIL & fl.shape != TAIL_WHOLE;
end;

function hold_offset(fl: flit_t): slot_t;
begin
  if fl.shape = HEAD | fl.shape = TAIL_WHOLE then
    return 1;
  end;
  return 0;
end;

function holdable(fl: flit_t): boolean;
begin
  return fl.shape = WHOLE | fl.shape = TAIL_WHOLE | (fl.shape = HEAD & STRADDLE_RULE != 1);
end;

-- RECORDS

function tail_fsn(e: entry_t): fsn_t;
begin
  return plus(entries[e].orig, 1);
end;

function last_record(e: entry_t): fsn_t;
begin
  if STRADDLE_RULE = 2 & entries[e].straddle then
    return tail_fsn(e);
  end;
  return entries[e].orig;
end;

function has_tail_record(e: entry_t; f: fsn_t): boolean;
begin
  return STRADDLE_RULE = 2 & entries[e].state != EMPTY & entries[e].has_orig
       & entries[e].straddle & tail_fsn(e) = f;
end;

function has_record(f: fsn_t): boolean;
begin
  for e: entry_t do
    if entries[e].state != EMPTY & entries[e].has_orig & entries[e].orig = f then
      return true;
    end;
    if entries[e].state = INSERTED & entries[e].reins = f then
      return true;
    end;
    if has_tail_record(e, f) then
      return true;
    end;
  end;
  return false;
end;

procedure remove_tail(e: entry_t; var out: out_flit_t);
begin
  assert out[0].kind = TAIL_PART & out[0].comp = entries[e].comp "tail record does not match the flit";
  out[0].kind := NOP;
  undefine out[0].comp;
end;

procedure repeat_changes(f: fsn_t; fl: flit_t; var out: out_flit_t);
begin
  for e: entry_t do
    if entries[e].state != EMPTY & entries[e].has_orig & entries[e].orig = f then
      assert out[entries[e].offset].kind != NOP & out[entries[e].offset].comp = entries[e].comp
        "replayed flit does not carry the removed completion";
      out[entries[e].offset].kind := NOP;
      undefine out[entries[e].offset].comp;
    end;
    if entries[e].state = INSERTED & entries[e].reins = f then
      assert free_slot(fl, entries[e].rslot) "replayed flit has no free slot for the insertion";
      out[entries[e].rslot].kind := FULL;
      out[entries[e].rslot].comp := entries[e].comp;
    end;
    if has_tail_record(e, f) then
      remove_tail(e, out);
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  entries[e].state := EMPTY;
  undefine entries[e].comp;
  entries[e].has_orig := false;
  undefine entries[e].orig;
  undefine entries[e].offset;
  undefine entries[e].straddle;
  undefine entries[e].tail_only;
  undefine entries[e].reins;
  undefine entries[e].rslot;
end;

-- KEPT SPAN

function in_kept(f: fsn_t): boolean;
begin
  return kept_valid & not_after(kept_oldest, f) & not_after(f, kept_newest);
end;

procedure extend_kept(f: fsn_t);
begin
  if !kept_valid | !not_after(kept_oldest, f) then
    kept_oldest := f;
  end;
  if !kept_valid | !not_after(f, kept_newest) then
    kept_newest := f;
  end;
  kept_valid := true;
  assert distance(kept_oldest, kept_newest) < WINDOW "kept span wider than the window";
end;

procedure empty_kept();
begin
  kept_valid := false;
  undefine kept_oldest;
  undefine kept_newest;
end;

function newest_passed(): fsn_t;
begin
  if kept_valid then
    return kept_newest;
  end;
  return (jam_next + FSN_MOD - 1) % FSN_MOD;
end;

-- JAMMER UPSTREAM

function parsed(f: fsn_t; fl: flit_t): boolean;
var d: 0..FSN_MOD-1;
begin
  d := distance(jam_next, f);
  if d = 0 then
    return true;
  end;
  return d < WINDOW & starts_tlp(fl) & (KEPT_SPAN = 0 | in_kept(jam_next));
end;

function newly_changeable(f: fsn_t; fl: flit_t; link: link_t): boolean;
begin
  return link = CLEAN & parsed(f, fl) & (KEPT_SPAN = 0 | !in_kept(f));
end;

procedure jam(f: fsn_t; fl: flit_t; link: link_t; hold: boolean;
              insert0: entry_or_none_t; insert1: entry_or_none_t;
              var out: out_flit_t; var wrong_crc: boolean);
var d: 0..FSN_MOD-1;
var e: entry_or_none_t;
var s: slot_t;
var ins: entry_or_none_t;
begin
  out := layout(fl);
  wrong_crc := false;
  if link = BAD then
    return;
  end;

  d := distance(jam_next, f);

  -- in sequence, or resynchronized on a gap flit that starts a TLP
  if parsed(f, fl) then
    if d != 0 then
      tail_entry := HOLD_DEPTH;
    end;
    if kept_valid & not_after(kept_newest, f) then
      empty_kept();
    end;
    for e2: entry_t do
      assert !(entries[e2].state != EMPTY & entries[e2].has_orig & entries[e2].orig = f)
        "removal recorded against a flit not yet parsed";
      assert !(entries[e2].state = INSERTED & entries[e2].reins = f)
        "insertion recorded against a flit not yet parsed";
    end;

    if link = CLEAN then
      for e2: entry_t do
        if has_tail_record(e2, f) then
          remove_tail(e2, out);
        end;
      end;
      if tail_entry != HOLD_DEPTH then
        remove_tail(tail_entry, out);
        tail_entry := HOLD_DEPTH;
      end;

      -- hold
      if hold then
        e := HOLD_DEPTH;
        for e2: entry_t do
          if e = HOLD_DEPTH & entries[e2].state = EMPTY then
            e := e2;
          end;
        end;
        if e != HOLD_DEPTH then
          s := hold_offset(fl);
          entries[e].state := HELD;
          entries[e].comp := fl.comp;
          entries[e].has_orig := true;
          entries[e].orig := f;
          entries[e].offset := s;
          entries[e].straddle := fl.shape = HEAD;
          entries[e].tail_only := false;
          out[s].kind := NOP;
          undefine out[s].comp;
          if fl.shape = HEAD & STRADDLE_RULE = 0 then
            tail_entry := e;
          end;
        end;
      end;

      -- reinsert
      for s2: slot_t do
        if s2 = 0 then ins := insert0; else ins := insert1; end;
        if ins != HOLD_DEPTH then
          entries[ins].state := INSERTED;
          entries[ins].reins := f;
          entries[ins].rslot := s2;
          out[s2].kind := FULL;
          out[s2].comp := entries[ins].comp;
        end;
      end;
    else
      -- a corrected flit passes unchanged, so a pending tail is kept
      tail_entry := HOLD_DEPTH;
      for e2: entry_t do
        if has_tail_record(e2, f) then
          wrong_crc := true;
        end;
      end;
    end;
    jam_next := plus(f, 1);
    return;
  end;

  -- gap flit passes unparsed
  if d < WINDOW then
    extend_kept(f);
    return;
  end;

  -- replay
  if has_record(f) then
    if link = CLEAN then
      repeat_changes(f, fl, out);
    else
      wrong_crc := true;
    end;
  end;
end;

-- HOST

procedure host_accept(f: fsn_t; out: out_flit_t);
begin
  if host_open_head != COMPLETIONS then
    assert out[0].kind = TAIL_PART & out[0].comp = host_open_head "TLP head accepted without its tail";
    assert delivered[host_open_head] = 0 "completion accepted twice";
    delivered[host_open_head] := 1;
  else
    assert out[0].kind != TAIL_PART "TLP tail accepted without its head";
  end;
  host_open_head := COMPLETIONS;
  for s: slot_t do
    if out[s].kind = FULL then
      assert delivered[out[s].comp] = 0 "completion accepted twice";
      delivered[out[s].comp] := 1;
    end;
  end;
  if out[SLOTS-1].kind = HEAD_PART then
    host_open_head := out[SLOTS-1].comp;
  end;
  host_expected := plus(f, 1);
end;

-- A host with selective NAK may keep a good flit that follows a lost one. It
-- takes the kept copy once the lost flit arrives and drops every later copy.
procedure host_receive(f: fsn_t; out: out_flit_t; bad: boolean; keep: boolean);
var d: 0..FSN_MOD-1;
begin
  if bad then
    host_nak := true;
    return;
  end;

  d := distance(host_expected, f);
  if d = 0 then
    host_accept(f, out);
    if host_kept & host_kept_fsn = host_expected then
      host_accept(host_kept_fsn, host_kept_out);
      host_kept := false;
      undefine host_kept_fsn;
      undefine host_kept_out;
    end;
    host_ack_due := true;
  elsif d < WINDOW then
    host_nak := true;
    if keep & !host_kept then
      host_kept := true;
      host_kept_fsn := f;
      host_kept_out := out;
    end;
  else
    host_ack_due := true;
  end;
end;

-- SNOOP

procedure drop_original(e: entry_t; last: fsn_t);
begin
  assert not_after(last_record(e), last) "original dropped before the host has the flit";
  entries[e].has_orig := false;
  entries[e].tail_only := false;
  undefine entries[e].orig;
  undefine entries[e].offset;
end;

procedure snoop_acknowledge(a: fsn_t);
var last: fsn_t;
begin
  assert distance(a, newest_passed()) <= WINDOW "acknowledge of a flit the jammer has not passed";
  last := (host_expected + FSN_MOD - 1) % FSN_MOD;
  for e: entry_t do
    if entries[e].state = INSERTED & not_after(entries[e].reins, a) then
      assert not_after(entries[e].reins, last) "entry freed before the host has its insertion";
      assert delivered[entries[e].comp] = 1 "entry freed but its completion never accepted";
      free_entry(e);
    end;
    if entries[e].state != EMPTY & entries[e].has_orig then
      -- The tail flit of a straddler can lie one beyond the window. Its record
      -- is kept in two steps, so that a is only ever compared within the window.
      if entries[e].tail_only then
        if a != entries[e].orig then
          drop_original(e, last);
        end;
      elsif not_after(entries[e].orig, a) then
        if STRADDLE_RULE = 2 & entries[e].straddle & a = entries[e].orig then
          entries[e].tail_only := true;
        else
          drop_original(e, last);
        end;
      end;
    end;
  end;
end;

-- DEVICE

procedure device_acknowledge(a: fsn_t; nak: boolean; selective: boolean);
var k: 0..FSN_MOD-1;
begin
  k := distance(dev_ack, a);
  assert k <= dev_count "acknowledge of a flit never sent";
  for i: 0..DEVICE_WINDOW-1 do
    if i + k < dev_count then
      dev_buffer[i] := dev_buffer[i + k];
    end;
  end;
  for i: 0..DEVICE_WINDOW-1 do
    if i >= dev_count - k then
      undefine dev_buffer[i];
    end;
  end;
  dev_count := dev_count - k;
  if dev_resend > k then
    dev_resend := dev_resend - k;
  else
    dev_resend := 0;
  end;
  dev_ack := a;
  if dev_resend > dev_count then
    dev_resend := dev_count;
  end;
  if nak then
    if selective then
      dev_single := dev_count > 0;
    else
      dev_resend := 0;
      dev_single := false;
    end;
  end;
  if dev_count = 0 then
    dev_single := false;
  end;
end;

-- Every number is kept relative to the device's last acknowledge, so that
-- states which differ only by a shift of all numbers are stored once.
procedure shift(var x: fsn_t; base: fsn_t);
begin
  if !isundefined(x) then
    x := distance(base, x);
  end;
end;

procedure rebase();
var base: fsn_t;
begin
  base := dev_ack;
  dev_ack := 0;
  shift(jam_next, base);
  for e: entry_t do
    shift(entries[e].orig, base);
    shift(entries[e].reins, base);
  end;
  shift(kept_oldest, base);
  shift(kept_newest, base);
  shift(host_expected, base);
  shift(host_kept_fsn, base);
end;

-- UPSTREAM TRANSFER

procedure transfer(f: fsn_t; fl: flit_t; link: link_t; host_bad: boolean; keep: boolean;
                   hold: boolean; insert0: entry_or_none_t; insert1: entry_or_none_t);
var out: out_flit_t;
var wrong_crc: boolean;
begin
  jam(f, fl, link, hold, insert0, insert1, out, wrong_crc);
  host_receive(f, out, link = BAD | wrong_crc | host_bad, keep);
end;

function choices_valid(f: fsn_t; fl: flit_t; link: link_t; host_bad: boolean; keep: boolean;
                       hold: boolean; insert0: entry_or_none_t; insert1: entry_or_none_t): boolean;
var d: 0..FSN_MOD-1;
begin
  if link = BAD & host_bad then
    return false;
  end;
  if keep then
    d := distance(host_expected, f);
    if link = BAD | host_bad | host_kept | d = 0 | d >= WINDOW then
      return false;
    end;
  end;
  if !newly_changeable(f, fl, link) then
    return !hold & insert0 = HOLD_DEPTH & insert1 = HOLD_DEPTH;
  end;
  if hold & !holdable(fl) then
    return false;
  end;
  if insert0 != HOLD_DEPTH then
    if !free_slot(fl, 0) | entries[insert0].state != HELD then
      return false;
    end;
  end;
  if insert1 != HOLD_DEPTH then
    if !free_slot(fl, 1) | entries[insert1].state != HELD | insert1 = insert0 then
      return false;
    end;
  end;
  return true;
end;

-- DEVICE CHOICES

function new_fsn(): fsn_t;
begin
  return plus(dev_ack, dev_count + 1);
end;

function plain_flit(): flit_t;
var fl: flit_t;
begin
  if dev_tail_due then
    fl.shape := TAIL;
    fl.comp := dev_sent - 1;
  else
    fl.shape := FREE;
    undefine fl.comp;
  end;
  return fl;
end;

function completion_flit(shape: shape_t): flit_t;
var fl: flit_t;
begin
  fl.shape := shape;
  fl.comp := dev_sent;
  return fl;
end;

function replay_index(): depth_t;
begin
  if dev_single then
    return 0;
  end;
  return dev_resend;
end;

function can_send_new(): boolean;
begin
  return !dev_single & dev_resend = dev_count & dev_count < DEVICE_WINDOW;
end;

procedure check_new(f: fsn_t);
begin
  assert distance(jam_next, f) < WINDOW & distance(host_expected, f) < WINDOW
    "new flit taken for a replay, the sequence space is too small";
end;

procedure send_new(fl: flit_t);
begin
  dev_buffer[dev_count] := fl;
  dev_count := dev_count + 1;
  dev_resend := dev_count;
end;

-- RULES

ruleset link: link_t; host_bad: boolean; keep: boolean; hold: boolean;
        insert0: entry_or_none_t; insert1: entry_or_none_t do

  rule "device sends a new flit"
    can_send_new()
    & choices_valid(new_fsn(), plain_flit(), link, host_bad, keep, hold, insert0, insert1)
  ==>
  var fl: flit_t;
  var f: fsn_t;
  begin
    f := new_fsn();
    check_new(f);
    fl := plain_flit();
    send_new(fl);
    dev_tail_due := false;
    transfer(f, fl, link, host_bad, keep, hold, insert0, insert1);
  end;

  ruleset shape: shape_t do
    rule "device sends a new completion flit"
      can_send_new() & dev_sent < COMPLETIONS & dev_tail_due = (shape = TAIL_WHOLE)
      & (shape = WHOLE | (shape = HEAD & dev_sent = 0) | (shape = TAIL_WHOLE & TAIL_AND_WHOLE))
      & choices_valid(new_fsn(), completion_flit(shape), link, host_bad, keep, hold, insert0, insert1)
    ==>
    var fl: flit_t;
    var f: fsn_t;
    begin
      f := new_fsn();
      check_new(f);
      fl := completion_flit(shape);
      send_new(fl);
      dev_sent := dev_sent + 1;
      dev_tail_due := shape = HEAD;
      transfer(f, fl, link, host_bad, keep, hold, insert0, insert1);
    end;
  end;

  rule "device replays a flit"
    (dev_single | dev_resend < dev_count)
    & choices_valid(plus(dev_ack, replay_index() + 1), dev_buffer[replay_index()],
                    link, host_bad, keep, hold, insert0, insert1)
  ==>
  var index: depth_t;
  begin
    index := replay_index();
    if dev_single then
      dev_single := false;
    else
      dev_resend := dev_resend + 1;
    end;
    transfer(plus(dev_ack, index + 1), dev_buffer[index], link, host_bad, keep, hold, insert0, insert1);
  end;
end;

-- The replay timer fires only on a quiet link, because a replay of a flit
-- that the host has already acknowledged is discarded by the host.
rule "device replay timer expires"
  dev_count > 0 & dev_resend = dev_count & !dev_single
  & !dn_valid & !host_nak & !host_ack_due
==>
begin
  dev_resend := 0;
end;

ruleset selective: boolean do
  rule "host sends a downstream flit"
    !dn_valid & (host_nak | (host_ack_due & !selective))
    & (!host_nak | NAK_KINDS = 2 | selective = (NAK_KINDS = 1))
  ==>
  begin
    dn_valid := true;
    dn_nak := host_nak;
    if host_nak then
      dn_selective := selective;
    else
      undefine dn_selective;
    end;
    dn_ack := (host_expected + FSN_MOD - 1) % FSN_MOD;
    dn_at_device := false;
    host_nak := false;
    host_ack_due := false;
  end;
end;

ruleset snoop_good: boolean do
  rule "snoop checks the downstream flit"
    dn_valid & !dn_at_device
  ==>
  begin
    if snoop_good then
      snoop_acknowledge(dn_ack);
    end;
    dn_snoop_bad := !snoop_good;
    dn_at_device := true;
  end;
end;

ruleset device_good: boolean do
  rule "device receives the downstream flit"
    dn_valid & dn_at_device & (device_good -> !dn_snoop_bad)
  ==>
  begin
    if device_good then
      device_acknowledge(dn_ack, dn_nak, dn_nak & dn_selective);
      rebase();
    end;
    dn_valid := false;
    undefine dn_nak;
    undefine dn_selective;
    undefine dn_ack;
    undefine dn_at_device;
    undefine dn_snoop_bad;
  end;
end;

-- RESET

startstate "link up"
begin
  dev_ack := 0;
  dev_count := 0;
  undefine dev_buffer;
  dev_resend := 0;
  dev_single := false;
  dev_sent := 0;
  dev_tail_due := false;

  jam_next := 1;
  for e: entry_t do
    free_entry(e);
  end;
  tail_entry := HOLD_DEPTH;
  empty_kept();

  host_expected := 1;
  host_open_head := COMPLETIONS;
  host_nak := false;
  host_ack_due := false;
  for c: comp_t do
    delivered[c] := 0;
  end;
  host_kept := false;
  undefine host_kept_fsn;
  undefine host_kept_out;

  dn_valid := false;
  undefine dn_nak;
  undefine dn_selective;
  undefine dn_ack;
  undefine dn_at_device;
  undefine dn_snoop_bad;
end;

-- PROPERTIES

invariant "entry records are consistent"
  forall e: entry_t do
    (entries[e].state = EMPTY -> !entries[e].has_orig)
    & (entries[e].state = INSERTED & entries[e].has_orig ->
         distance(entries[e].orig, entries[e].reins) >= 1
         & distance(last_record(e), entries[e].reins) < WINDOW)
  end;
