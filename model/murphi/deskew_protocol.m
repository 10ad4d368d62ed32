-- Deskew alignment protocol, message level
--
-- Each logical lane sends its blocks through a hold buffer into its ring, and
-- the reader takes groups in logical lane order, round by round, dropping the
-- marker round. Steps interleave freely, with no clock, no SRAM sharing and
-- no bound on rates, so overruns are legal here and must only restart the
-- alignment. Sizes as in the pipeline model: 4 lanes, 2 blocks per read,
-- rings of 3, hold buffers of 2, skew up to 2 blocks, a marker every 8 blocks,
-- and at most one injected error (a flipped marker flag or a lane map drop).

const
  LANES: 4;
  ADAPT: 2;
  RING: 3;
  HOLD: 2;
  SPACING: 7;
  PERIOD: 8;
  TAGS: 16;
  SKEW: 2;

type
  lane_t: 0..LANES-1;
  ring_t: 0..RING-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..HOLD-1;
  group_t: 0..ADAPT-1;
  block_t: record
    tag: tag_t;
    marker: boolean;
  end;

var
  -- senders
  src_tag: array[lane_t] of tag_t;
  injected: boolean;

  -- alignment
  map_valid: boolean;
  storing: array[lane_t] of boolean;
  aligned: boolean;

  -- hold buffers, oldest first
  hold: array[lane_t] of array[slot_t] of block_t;
  hold_count: array[lane_t] of 0..HOLD;

  -- rings
  ring: array[lane_t] of array[ring_t] of block_t;
  unread: array[lane_t] of array[ring_t] of boolean;
  ring_count: array[lane_t] of 0..RING;
  write_index: array[lane_t] of ring_t;
  marker_valid: array[lane_t] of boolean;
  marker_index: array[lane_t] of ring_t;

  -- reader
  read_lane: lane_t;
  read_index: ring_t;
  round_count: 1..SPACING;
  marker_before: boolean;

  -- checker
  misaligned: boolean;
  first_tag: tag_t;
  expect_tag: tag_t;

function is_marker_tag(t: tag_t): boolean;
begin
  return t % PERIOD = 0;
end;

function ring_add(i: ring_t; n: 0..2): ring_t;
begin
  return (i + n) % RING;
end;

function ring_sub(i: ring_t): ring_t;
begin
  return (i + RING - 1) % RING;
end;

function may_send(l: lane_t): boolean;
var d: 0..TAGS;
begin
  for q: lane_t do
    d := (src_tag[l] + TAGS - src_tag[q]) % TAGS;
    if d >= SKEW & d <= TAGS / 2 then
      return false;
    endif;
  endfor;
  return true;
end;

-- The reader waits only for entries that can still be written: the lane's
-- ring has room, and its hold buffer either has the block or room for it.
-- The lane that is furthest behind can always send, so senders never stop.
function reader_can_resume(): boolean;
var
  marker_next: boolean;
  wraps: boolean;
  lane: lane_t;
  need: 1..2;
begin
  marker_next := round_count = SPACING;
  for i: group_t do
    wraps := read_lane + i >= LANES;
    lane := (read_lane + i) % LANES;
    need := (wraps ? marker_next : marker_before) ? 2 : 1;
    if ring_count[lane] < need & ring_count[lane] = RING then
      return false;
    endif;
    if ring_count[lane] < need & !storing[lane] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure restart();
begin
  for l: lane_t do
    storing[l] := false;
    hold_count[l] := 0;
    undefine hold[l];
    ring_count[l] := 0;
    write_index[l] := 0;
    marker_valid[l] := false;
    undefine marker_index[l];
    for i: ring_t do
      unread[l][i] := false;
    endfor;
    undefine ring[l];
  endfor;
  aligned := false;
  read_lane := 0;
  read_index := 1;
  round_count := 1;
  marker_before := true;
  misaligned := false;
  undefine first_tag;
  undefine expect_tag;
end;

procedure send(l: lane_t; flip: boolean);
var b: block_t;
begin
  b.tag := src_tag[l];
  b.marker := is_marker_tag(src_tag[l]);
  if flip then
    b.marker := !b.marker;
    injected := true;
  endif;
  src_tag[l] := (src_tag[l] + 1) % TAGS;
  if map_valid & (storing[l] | b.marker) then
    if hold_count[l] = HOLD then
      restart();
    else
      if !storing[l] & flip then
        misaligned := true;
      endif;
      if !storing[l] & l = 0 then
        first_tag := b.tag;
      endif;
      storing[l] := true;
      hold[l][hold_count[l]] := b;
      hold_count[l] := hold_count[l] + 1;
    endif;
  endif;
end;

startstate "reset"
begin
  for l: lane_t do
    src_tag[l] := 1;
  endfor;
  injected := false;
  map_valid := true;
  restart();
end;

-- a lane delivers its next block
ruleset l: lane_t; flip: boolean do
  rule "block"
    may_send(l) & (!flip | !injected)
  ==>
  begin
    send(l, flip);
  endrule;
endruleset;

-- a held block is written to its ring, if the ring has room
ruleset l: lane_t do
  rule "write"
    hold_count[l] > 0 & ring_count[l] < RING
  ==>
  var b: block_t;
  begin
    b := hold[l][0];
    assert !unread[l][write_index[l]] "ring entry written while it holds an unread block";
    if b.marker & marker_valid[l] then
      assert injected "second marker without an injected error";
      restart();
    else
      if b.marker then
        marker_valid[l] := true;
        marker_index[l] := write_index[l];
      endif;
      ring[l][write_index[l]] := b;
      unread[l][write_index[l]] := true;
      write_index[l] := ring_add(write_index[l], 1);
      ring_count[l] := ring_count[l] + 1;
      hold[l][0] := hold[l][1];
      undefine hold[l][1];
      hold_count[l] := hold_count[l] - 1;
    endif;
  endrule;
endruleset;

-- every lane has started, so the reader may run
rule "align"
  map_valid & !aligned & forall l: lane_t do storing[l] endforall
==>
begin
  aligned := true;
  expect_tag := (first_tag + 1) % TAGS;
end;

-- the reader takes the next group when all its entries are written
rule "read"
  aligned
==>
var
  marker_next: boolean;
  next_index: ring_t;
  lane: lane_t;
  index: ring_t;
  skip: boolean;
  ready: boolean;
  marker_ok: boolean;
  wraps: boolean;
begin
  marker_next := round_count = SPACING;
  next_index := ring_add(read_index, marker_next ? 2 : 1);
  ready := true;
  marker_ok := true;
  for i: group_t do
    wraps := read_lane + i >= LANES;
    lane := (read_lane + i) % LANES;
    index := wraps ? next_index : read_index;
    skip := wraps ? marker_next : marker_before;
    if ring_count[lane] < (skip ? 2 : 1) then
      ready := false;
    endif;
    if skip & !(marker_valid[lane] & marker_index[lane] = ring_sub(index)) then
      marker_ok := false;
    endif;
    if marker_valid[lane] & marker_index[lane] = index then
      marker_ok := false;
    endif;
  endfor;

  if ready & !marker_ok then
    assert injected "marker check failed without an injected error";
    restart();
  elsif ready then
    for i: group_t do
      wraps := read_lane + i >= LANES;
      lane := (read_lane + i) % LANES;
      index := wraps ? next_index : read_index;
      skip := wraps ? marker_next : marker_before;
      assert unread[lane][index] "entry read before it was written";
      assert !ring[lane][index].marker "marker left the deskew";
      if !misaligned then
        assert ring[lane][index].tag = (wraps ? (expect_tag + 1 + (marker_next ? 1 : 0)) % TAGS : expect_tag)
          "block lost, repeated or out of order";
      endif;
      unread[lane][index] := false;
      undefine ring[lane][index];
      if skip then
        assert unread[lane][ring_sub(index)] "marker entry skipped before it was written";
        unread[lane][ring_sub(index)] := false;
        undefine ring[lane][ring_sub(index)];
        marker_valid[lane] := false;
        undefine marker_index[lane];
        ring_count[lane] := ring_count[lane] - 2;
      else
        ring_count[lane] := ring_count[lane] - 1;
      endif;
    endfor;
    if read_lane + ADAPT >= LANES then
      read_lane := (read_lane + ADAPT) % LANES;
      read_index := next_index;
      marker_before := marker_next;
      round_count := marker_next ? 1 : round_count + 1;
      if !misaligned then
        expect_tag := (expect_tag + 1 + (marker_next ? 1 : 0)) % TAGS;
      endif;
    else
      read_lane := read_lane + ADAPT;
    endif;
  endif;
endrule;

-- one lane map drop restarts the alignment
rule "map drop"
  map_valid & !injected
==>
begin
  injected := true;
  map_valid := false;
  restart();
end;

rule "map valid"
  !map_valid
==>
begin
  map_valid := true;
end;

invariant "reads resume"
  aligned -> reader_can_resume();
