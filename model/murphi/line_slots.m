-- Line-buffer slot protocol of the top: section writers, joining and blanking, raster readout.

const
  NSEC: 2;
  NIDX: 6;
  NSLOT: 3;

type
  sec_t: 0..NSEC-1;
  idx_t: 0..NIDX-1;
  slot_t: 0..NSLOT-1;
  offset_t: 0..2;

  region_t: record
    done: boolean;      -- finished or blank
    blank: boolean;
    data: idx_t;        -- line whose pixels the region holds
  end;

  slot_rec_t: record
    used: boolean;
    line: idx_t;
    region: array[sec_t] of region_t;
  end;

  section_rec_t: record
    up: boolean;        -- partition in the LOCKED or ACTIVE state
    joined: boolean;
    writing: boolean;   -- current line not finished
    cur: idx_t;
  end;

var
  sec: array[sec_t] of section_rec_t;
  slots: array[slot_t] of slot_rec_t;
  frame_open: boolean;
  frame_first: idx_t;
  lead_offset: offset_t;  -- newest line's offset from the frame's line 0, saturating at 2
  any_line: boolean;
  newest: idx_t;
  rd: idx_t;

-- HELPERS

function next_idx(i: idx_t): idx_t;
begin
  return (i + 1) % NIDX;
end;

function slot_of(i: idx_t): slot_t;
begin
  return i % NSLOT;
end;

function any_joined(): boolean;
begin
  for s: sec_t do
    if sec[s].joined then return true; endif;
  endfor;
  return false;
end;

function all_joined_idle(): boolean;
begin
  for s: sec_t do
    if sec[s].joined & sec[s].writing then return false; endif;
  endfor;
  return true;
end;

function line_is_open(i: idx_t): boolean;
begin
  return slots[slot_of(i)].used & slots[slot_of(i)].line = i;
end;

function line_complete(i: idx_t): boolean;
begin
  for s: sec_t do
    if !slots[slot_of(i)].region[s].done then return false; endif;
  endfor;
  return true;
end;

-- distance from a to b going forward, in 0..NIDX-1
function ahead(a: idx_t; b: idx_t): idx_t;
begin
  return (b + NIDX - a) % NIDX;
end;

procedure mark_blank(s: sec_t; i: idx_t);
begin
  if line_is_open(i) & !slots[slot_of(i)].region[s].done then
    slots[slot_of(i)].region[s].done := true;
    slots[slot_of(i)].region[s].blank := true;
    undefine slots[slot_of(i)].region[s].data;
  endif;
end;

-- A blanked section's region is blank in every open line it has not finished.
procedure blank_section(s: sec_t);
begin
  sec[s].joined := false;
  sec[s].writing := false;
  undefine sec[s].cur;
  if any_line then
    for o: idx_t do
      mark_blank(s, (rd + o) % NIDX);
    endfor;
  endif;
end;

procedure clear_readout();
begin
  for j: slot_t do
    slots[j].used := false;
    undefine slots[j].line;
    undefine slots[j].region;
  endfor;
  frame_open := false;
  undefine frame_first;
  lead_offset := 0;
  any_line := false;
  newest := 0;
  rd := 0;
end;

procedure after_change();
begin
  if !any_joined() then
    clear_readout();
  endif;
end;

-- Opening line i: joined sections write it; candidates are pending in a frame's lines 0 and 1.
procedure open_line(i: idx_t);
begin
  assert !slots[slot_of(i)].used "slot reused before its line was read";
  slots[slot_of(i)].used := true;
  slots[slot_of(i)].line := i;
  for s: sec_t do
    if sec[s].joined | (sec[s].up & frame_open & ahead(frame_first, i) <= 1) then
      slots[slot_of(i)].region[s].done := false;
      slots[slot_of(i)].region[s].blank := false;
      undefine slots[slot_of(i)].region[s].data;
    else
      slots[slot_of(i)].region[s].done := true;
      slots[slot_of(i)].region[s].blank := true;
      undefine slots[slot_of(i)].region[s].data;
    endif;
  endfor;
  newest := i;
  any_line := true;
end;

-- Start of line i by section s: the L+2 rule blanks late sections and lapsed candidates.
procedure start_line(s: sec_t; i: idx_t);
begin
  if !any_line | i = next_idx(newest) then
    open_line(i);
  endif;
  for t: sec_t do
    if t != s & sec[t].joined
       & ((sec[t].writing & ahead(sec[t].cur, i) = 2) | ahead(sec[t].cur, i) = 3) then
      cover "late section blanked" true;
      blank_section(t);
    endif;
  endfor;
  if frame_open & ahead(frame_first, i) = 2 then
    for t: sec_t do
      if !sec[t].joined then
        mark_blank(t, frame_first);
        mark_blank(t, next_idx(frame_first));
      endif;
    endfor;
  endif;
  sec[s].cur := i;
  sec[s].writing := true;
  if frame_open then
    if ahead(frame_first, i) >= 2 then
      lead_offset := 2;
    elsif ahead(frame_first, i) > lead_offset then
      lead_offset := ahead(frame_first, i);
    endif;
  endif;
  assert !(ahead(rd, i) >= 2 & !line_complete((i + NIDX - 2) % NIDX) & line_is_open((i + NIDX - 2) % NIDX))
    "line L incomplete when line L+2 starts";
end;

-- RULES

ruleset s: sec_t do

  rule "partition reaches LOCKED"
    !sec[s].up
  ==>
    sec[s].up := true;
  endrule;

  rule "section lost"
    sec[s].up
  ==>
    sec[s].up := false;
    blank_section(s);
    after_change();
  endrule;

  -- Vertical blanking lasts three line periods or more, so by then the readout has read every
  -- line that could complete. A joined section may still be stalled mid-line.
  ruleset vblank: boolean do
    rule "frame start"
      sec[s].up & !sec[s].writing
      & (!vblank | !any_line | rd = next_idx(newest) | !line_complete(rd))
    ==>
      var fresh: boolean;
      var first: idx_t;
    begin
      fresh := frame_open & lead_offset <= 1;
      if fresh then
        fresh := line_is_open(frame_first) & !slots[slot_of(frame_first)].region[s].done;
      endif;
      if fresh & line_is_open(next_idx(frame_first)) then
        fresh := !slots[slot_of(next_idx(frame_first))].region[s].done;
      endif;
      if fresh then
        cover "joins an open frame" !sec[s].joined;
        sec[s].joined := true;
        start_line(s, frame_first);
      elsif !any_joined() | vblank then
        cover "opens a frame in vertical blanking" vblank & any_joined();
        cover "opens a frame past a stalled section" vblank & !all_joined_idle();
        -- Every section that has not finished the newest line loses its open regions, so no old
        -- line waits on a section that has moved to the new frame or stalled.
        for t: sec_t do
          if !sec[t].joined | sec[t].writing | sec[t].cur != newest then
            blank_section(t);
          endif;
        endfor;
        if any_line then
          first := next_idx(newest);
        else
          first := 0;
        endif;
        frame_open := true;
        frame_first := first;
        lead_offset := 0;
        sec[s].joined := true;
        start_line(s, first);
      else
        if sec[s].joined then
          blank_section(s);
        endif;
      endif;
      after_change();
    endrule;
  endruleset;

  -- The source's line period covers the readout, so a line starts only when its slot is free.
  rule "line start"
    sec[s].up & sec[s].joined & !sec[s].writing
    & !(slots[slot_of(next_idx(sec[s].cur))].used & slots[slot_of(next_idx(sec[s].cur))].line != next_idx(sec[s].cur))
  ==>
    start_line(s, next_idx(sec[s].cur));
  endrule;

  rule "line finished"
    sec[s].joined & sec[s].writing
  ==>
    assert line_is_open(sec[s].cur) "write into a slot that holds another line";
    assert !slots[slot_of(sec[s].cur)].region[s].done "write into a closed region";
    slots[slot_of(sec[s].cur)].region[s].done := true;
    slots[slot_of(sec[s].cur)].region[s].data := sec[s].cur;
    sec[s].writing := false;
  endrule;

endruleset;

rule "read line"
  any_line & line_is_open(rd) & line_complete(rd)
==>
  cover "line read with one region blank" exists s: sec_t do slots[slot_of(rd)].region[s].blank endexists
    & exists s: sec_t do !slots[slot_of(rd)].region[s].blank endexists;
  for s: sec_t do
    if !slots[slot_of(rd)].region[s].blank then
      assert slots[slot_of(rd)].region[s].data = rd "region holds another line's pixels";
    endif;
  endfor;
  slots[slot_of(rd)].used := false;
  undefine slots[slot_of(rd)].line;
  undefine slots[slot_of(rd)].region;
  rd := next_idx(rd);
endrule;

startstate "reset"
  for s: sec_t do
    sec[s].up := false;
    sec[s].joined := false;
    sec[s].writing := false;
    undefine sec[s].cur;
  endfor;
  clear_readout();
endstartstate;

-- INVARIANTS

invariant "joined section writes an open line"
  forall s: sec_t do
    (sec[s].joined & sec[s].writing) -> line_is_open(sec[s].cur)
  endforall;

invariant "no line beyond the buffer"
  any_line -> ahead(rd, next_idx(newest)) <= NSLOT;

invariant "readout idle without a joined section"
  !any_joined() -> !any_line;
