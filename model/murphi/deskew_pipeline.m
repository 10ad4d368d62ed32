-- Deskew pipeline, one rule per clk_h cycle
--
-- Scaled down from the RTL: 4 logical lanes on 2 SRAMs, 2 blocks per read,
-- rings of 3 entries, 2-entry hold buffers, up to 2 blocks of lane skew and a
-- marker every 8 blocks (the marker period must exceed ring + hold + skew, as
-- 16385 exceeds 25 + 2 + 14 in the RTL). Block tags count rounds modulo two
-- marker periods, so a lane that starts on the wrong marker is seen.
-- The environment keeps the RTL's bounds: a lane delivers at most one block
-- every second clk_q cycle, stall is never high in two cycles of three, and
-- at most one error (a flipped marker flag or a lane map drop) is injected.
-- run.sh also checks 3 blocks per read on 4 SRAMs, where groups cross rounds.
-- Left out: lane renumbering while the map stays valid, block lock and the
-- sync header bits, which travel with the payload and are not tagged here.

const
  LANES: 4;
  RAMS: 2;
  ADAPT: 2;
  RING: 3;
  HOLD: 2;
  SPACING: 7;
  PERIOD: 8;
  TAGS: 16;
  SKEW: 2;
  ROWS: 6;
  NO_LANE: 4;
  WAIT_BOUND: 4;
  LATE_BOUND: 20;

type
  lane_t: 0..LANES-1;
  ram_t: 0..RAMS-1;
  row_t: 0..ROWS-1;
  ring_t: 0..RING-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..HOLD-1;
  group_t: 0..ADAPT-1;
  block_t: record
    tag: tag_t;
    lane: lane_t;
    marker: boolean;
  end;

var
  -- environment
  last_half: boolean;
  src_tag: array[lane_t] of tag_t;
  src_recent: array[lane_t] of boolean;
  stall_gap: 0..2;
  injected: boolean;
  misaligned: boolean;
  stale: boolean;

  -- lane map and alignment
  map_valid: boolean;
  storing: array[lane_t] of boolean;
  aligned: boolean;
  fault: boolean;
  fault_pending: boolean;

  -- hold buffers, head pointer and count
  hold: array[lane_t] of array[slot_t] of block_t;
  hold_head: array[lane_t] of slot_t;
  hold_count: array[lane_t] of 0..HOLD;

  -- ring state per physical lane
  ring_count: array[lane_t] of 0..RING;
  write_index: array[lane_t] of ring_t;
  marker_valid: array[lane_t] of boolean;
  marker_index: array[lane_t] of ring_t;

  -- write arbiters and SRAMs
  last_grant: array[ram_t] of lane_t;
  write_grant: array[ram_t] of 0..NO_LANE;
  mem: array[ram_t] of array[row_t] of block_t;

  -- reader
  read_lane: lane_t;
  read_index: ring_t;
  round_count: 1..SPACING;
  marker_before: boolean;
  fetch_valid: boolean;
  fetch: array[group_t] of block_t;
  out_valid: boolean;
  out_block: array[group_t] of block_t;

  -- checker
  unread: array[ram_t] of array[row_t] of boolean;
  first_tag: tag_t;
  expect_lane: lane_t;
  expect_tag: tag_t;
  wait_count: 0..WAIT_BOUND;
  late_groups: 0..LATE_BOUND;

-- fixed lane map: physical lane to logical lane
function logical(p: lane_t): lane_t;
begin
  switch p
    case 0: return 2;
    case 1: return 0;
    case 2: return 3;
    else return 1;
  endswitch;
end;

function physical(l: lane_t): lane_t;
begin
  for p: lane_t do
    if logical(p) = l then
      return p;
    endif;
  endfor;
  error "lane map is not a permutation";
  return 0;
end;

function ram_of(l: lane_t): ram_t;
begin
  return l % RAMS;
end;

function row_of(l: lane_t; i: ring_t): row_t;
begin
  return (l / RAMS) * RING + i;
end;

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

-- a lane may deliver unless it is SKEW blocks ahead of another lane
function may_deliver(p: lane_t): boolean;
var d: 0..TAGS;
begin
  if src_recent[p] then
    return false;
  endif;
  for q: lane_t do
    d := (src_tag[p] + TAGS - src_tag[q]) % TAGS;
    if d >= SKEW & d <= TAGS / 2 then
      return false;
    endif;
  endfor;
  return true;
end;

function bit_of(mask: 0..15; p: lane_t): boolean;
begin
  switch p
    case 0: return mask % 2 = 1;
    case 1: return (mask / 2) % 2 = 1;
    case 2: return (mask / 4) % 2 = 1;
    else return (mask / 8) % 2 = 1;
  endswitch;
end;

function mask_ok(mask: 0..15; flip: 0..LANES): boolean;
begin
  for p: lane_t do
    if bit_of(mask, p) & !may_deliver(p) then
      return false;
    endif;
  endfor;
  if flip != LANES then
    if !bit_of(mask, flip) then
      return false;
    endif;
  endif;
  return true;
end;

procedure clear_state();
begin
  for p: lane_t do
    storing[p] := false;
    hold_count[p] := 0;
    hold_head[p] := 0;
    undefine hold[p];
    ring_count[p] := 0;
    write_index[p] := 0;
    marker_valid[p] := false;
    undefine marker_index[p];
  endfor;
  for s: ram_t do
    for r: row_t do
      unread[s][r] := false;
    endfor;
    undefine mem[s];
  endfor;
  aligned := false;
  undefine first_tag;
end;

procedure reader_init();
begin
  read_lane := 0;
  read_index := 1;
  round_count := 1;
  marker_before := true;
end;

procedure cycle(deliver: array[lane_t] of boolean; stall: boolean;
                flip: 0..LANES; map_drop: boolean);
var
  fault_event: boolean;
  restart: boolean;
  grant: array[ram_t] of 0..NO_LANE;
  popped: array[lane_t] of boolean;
  room: array[lane_t] of boolean;
  wrote: array[lane_t] of boolean;
  cand: lane_t;
  w: lane_t;
  l: lane_t;
  row: row_t;
  write_row: array[ram_t] of row_t;
  blk: block_t;
  marker_next: boolean;
  next_index: ring_t;
  group_lane: array[group_t] of lane_t;
  group_skip: array[group_t] of boolean;
  group_index: array[group_t] of ring_t;
  ready: boolean;
  available: boolean;
  marker_ok: boolean;
  issue: boolean;
  p: lane_t;
  new_fetch: array[group_t] of block_t;
  dec: array[lane_t] of 0..2;
begin
  fault_event := false;

  -- consumer takes the output group when stall is low
  if out_valid & !stall & misaligned then
    assert late_groups < LATE_BOUND "misaligned lane not found within a marker period";
    late_groups := late_groups + 1;
  endif;
  if out_valid & !stall & !misaligned & !stale then
    for i: group_t do
      assert !out_block[i].marker "marker left the deskew";
      assert out_block[i].lane = expect_lane "block out of lane order";
      assert out_block[i].tag = expect_tag "block lost, repeated or from the wrong round";
      if expect_lane = LANES - 1 then
        expect_lane := 0;
        expect_tag := (expect_tag + 1) % TAGS;
        if is_marker_tag(expect_tag) then
          expect_tag := (expect_tag + 1) % TAGS;
        endif;
      else
        expect_lane := expect_lane + 1;
      endif;
    endfor;
  endif;

  -- this cycle's writes were granted in the previous cycle
  for q: lane_t do
    popped[q] := false;
    wrote[q] := false;
    dec[q] := 0;
    room[q] := false;
  endfor;
  for s: ram_t do
    grant[s] := write_grant[s];
  endfor;

  -- reader issue
  marker_next := round_count = SPACING;
  if marker_next then
    next_index := ring_add(read_index, 2);
  else
    next_index := ring_add(read_index, 1);
  endif;
  for i: group_t do
    if read_lane + i >= LANES then
      group_lane[i] := (read_lane + i) % LANES;
      group_skip[i] := marker_next;
      group_index[i] := next_index;
    else
      group_lane[i] := read_lane + i;
      group_skip[i] := marker_before;
      group_index[i] := read_index;
    endif;
  endfor;
  ready := aligned;
  marker_ok := true;
  for i: group_t do
    p := physical(group_lane[i]);
    if group_skip[i] then
      if ring_count[p] < 2 then
        ready := false;
      endif;
      if !(marker_valid[p] & marker_index[p] = ring_sub(group_index[i])) then
        marker_ok := false;
      endif;
    else
      if ring_count[p] < 1 then
        ready := false;
      endif;
    endif;
    if marker_valid[p] & marker_index[p] = group_index[i] then
      marker_ok := false;
    endif;
  endfor;
  issue := ready & marker_ok & !stall;

  -- the blocks of the next group are on hand, so the read must follow soon
  available := aligned;
  for i: group_t do
    p := physical(group_lane[i]);
    if group_skip[i] then
      if ring_count[p] + hold_count[p] < 2 then
        available := false;
      endif;
    elsif ring_count[p] + hold_count[p] < 1 then
      available := false;
    endif;
  endfor;
  if available & !issue & !(ready & !marker_ok) then
    assert wait_count < WAIT_BOUND - 1 "reads do not resume";
    wait_count := wait_count + 1;
  else
    wait_count := 0;
  endif;
  if ready & !marker_ok & !stall then
    assert injected "marker check failed without an injected error";
    fault_event := true;
  endif;

  -- SRAM read at this edge, before this edge's writes land
  if issue then
    for i: group_t do
      l := group_lane[i];
      row := row_of(l, group_index[i]);
      assert unread[ram_of(l)][row] "row read before it was written";
      new_fetch[i] := mem[ram_of(l)][row];
      unread[ram_of(l)][row] := false;
      undefine mem[ram_of(l)][row];
      if group_skip[i] then
        row := row_of(l, ring_sub(group_index[i]));
        assert unread[ram_of(l)][row] "marker row skipped before it was written";
        unread[ram_of(l)][row] := false;
        undefine mem[ram_of(l)][row];
      endif;
    endfor;
  endif;

  -- SRAM writes, none while the lane map is invalid
  for s: ram_t do
    if grant[s] != NO_LANE & !map_valid then
      popped[grant[s]] := true;
    elsif grant[s] != NO_LANE then
      w := grant[s];
      l := logical(w);
      row := row_of(l, write_index[w]);
      write_row[s] := row;
      blk := hold[w][hold_head[w]];
      assert !unread[s][row] "row written while it holds an unread block";
      if issue then
        for i: group_t do
          if ram_of(group_lane[i]) = s then
            assert row_of(group_lane[i], group_index[i]) != row "read and write of one row in one cycle";
          endif;
        endfor;
      endif;
      mem[s][row] := blk;
      unread[s][row] := true;
      if blk.marker & marker_valid[w] then
        assert injected "second marker without an injected error";
        fault_event := true;
      endif;
      popped[w] := true;
      wrote[w] := true;
    endif;
  endfor;

  -- ring and marker bookkeeping of the issue
  if issue then
    for i: group_t do
      p := physical(group_lane[i]);
      if group_skip[i] then
        dec[p] := 2;
        marker_valid[p] := false;
        undefine marker_index[p];
      else
        dec[p] := 1;
      endif;
    endfor;
  endif;
  for s: ram_t do
    if grant[s] != NO_LANE then
      w := grant[s];
      if hold[w][hold_head[w]].marker then
        marker_valid[w] := true;
        marker_index[w] := write_index[w];
      endif;
      write_index[w] := ring_add(write_index[w], 1);
    endif;
  endfor;
  for q: lane_t do
    room[q] := ring_count[q] + (popped[q] ? 1 : 0) < RING;
    if wrote[q] then
      ring_count[q] := ring_count[q] + 1 - dec[q];
    else
      ring_count[q] := ring_count[q] - dec[q];
    endif;
    if popped[q] then
      undefine hold[q][hold_head[q]];
      hold_head[q] := (hold_head[q] + 1) % HOLD;
      hold_count[q] := hold_count[q] - 1;
    endif;
  endfor;

  -- take the lane inputs at the clk_q edge
  if last_half then
    for q: lane_t do
      if deliver[q] then
        blk.tag := src_tag[q];
        blk.lane := logical(q);
        blk.marker := is_marker_tag(src_tag[q]);
        if flip = q then
          blk.marker := !blk.marker;
        endif;
        if map_valid & (storing[q] | blk.marker) then
          if hold_count[q] = HOLD & !popped[q] then
            -- the RTL writes the slot at the head, so the oldest block is lost
            assert injected "hold buffer overflow without an injected error";
            fault_event := true;
            hold[q][hold_head[q]] := blk;
          else
            hold[q][(hold_head[q] + hold_count[q]) % HOLD] := blk;
            hold_count[q] := hold_count[q] + 1;
            if !storing[q] & logical(q) = 0 then
              first_tag := blk.tag;
            endif;
            if !storing[q] & flip = q then
              misaligned := true;
            endif;
            storing[q] := true;
          endif;
        endif;
        src_tag[q] := (src_tag[q] + 1) % TAGS;
      endif;
      src_recent[q] := deliver[q];
    endfor;
  endif;

  -- grants for the next cycle, round robin over physical lanes per SRAM:
  -- the hold buffer after this edge, and ring room without this cycle's reads
  for s: ram_t do
    write_grant[s] := NO_LANE;
    for k: 1..LANES do
      cand := (last_grant[s] + k) % LANES;
      if write_grant[s] = NO_LANE & ram_of(logical(cand)) = s
         & hold_count[cand] > 0 & room[cand] then
        write_grant[s] := cand;
      endif;
    endfor;
    if write_grant[s] != NO_LANE then
      last_grant[s] := write_grant[s];
    endif;
  endfor;

  -- read pipeline, frozen by stall
  if !stall then
    out_valid := fetch_valid;
    if fetch_valid then
      out_block := fetch;
    else
      undefine out_block;
    endif;
    fetch_valid := issue;
    if issue then
      fetch := new_fetch;
    else
      undefine fetch;
    endif;
  endif;

  -- reader position
  if issue then
    if read_lane + ADAPT >= LANES then
      read_lane := (read_lane + ADAPT) % LANES;
      read_index := next_index;
      marker_before := marker_next;
      if marker_next then
        round_count := 1;
      else
        round_count := round_count + 1;
      endif;
    else
      read_lane := read_lane + ADAPT;
    endif;
  endif;

  -- restart a cycle after a fault, or while the lane map is not valid
  restart := fault | !map_valid;
  if restart then
    clear_state();
    for s: ram_t do
      write_grant[s] := NO_LANE;
    endfor;
    stale := misaligned | out_valid;
    misaligned := false;
    late_groups := 0;
    fetch_valid := false;
    undefine fetch;
    reader_init();
  else
    if !aligned then
      aligned := true;
      for q: lane_t do
        if !storing[q] then
          aligned := false;
        endif;
      endfor;
      if aligned then
        expect_lane := 0;
        expect_tag := (first_tag + 1) % TAGS;
        undefine first_tag;
      endif;
    endif;
  endif;
  if !out_valid & !fetch_valid then
    stale := false;
  endif;
  if !aligned & !out_valid then
    undefine expect_lane;
    undefine expect_tag;
  endif;

  if last_half then
    map_valid := !map_drop;
  endif;
  fault_pending := fault | (fault_pending & !last_half);
  fault := fault_event & !restart;
  last_half := !last_half;
  if stall then
    stall_gap := 0;
  elsif stall_gap < 2 then
    stall_gap := stall_gap + 1;
  endif;
end;

startstate "reset"
begin
  last_half := false;
  for p: lane_t do
    src_tag[p] := 1;
    src_recent[p] := false;
  endfor;
  stall_gap := 2;
  injected := false;
  misaligned := false;
  stale := false;
  map_valid := true;
  fault := false;
  fault_pending := false;
  for s: ram_t do
    last_grant[s] := LANES - 1;
    write_grant[s] := NO_LANE;
  endfor;
  clear_state();
  reader_init();
  fetch_valid := false;
  undefine fetch;
  out_valid := false;
  undefine out_block;
  wait_count := 0;
  late_groups := 0;
end;

-- second half of a clk_q period: lanes may deliver, errors may be injected
ruleset mask: 0..15; stall: boolean; flip: 0..LANES; map_drop: boolean do
  rule "clk_q edge"
    last_half
    & (!stall | stall_gap = 2)
    & (!injected | (flip = LANES & !map_drop))
    & !(flip != LANES & map_drop)
    & mask_ok(mask, flip)
  ==>
  var deliver: array[lane_t] of boolean;
  begin
    for p: lane_t do
      deliver[p] := bit_of(mask, p);
    endfor;
    if flip != LANES | map_drop then
      injected := true;
    endif;
    cycle(deliver, stall, flip, map_drop);
  endrule;
endruleset;

-- first half of a clk_q period: lane inputs are not sampled
ruleset stall: boolean do
  rule "clk_h edge"
    !last_half & (!stall | stall_gap = 2)
  ==>
  var deliver: array[lane_t] of boolean;
  begin
    for p: lane_t do
      deliver[p] := false;
    endfor;
    cycle(deliver, stall, LANES, false);
  endrule;
endruleset;

