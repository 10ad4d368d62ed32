-- Register port handshake with the core and register-port resets
--
-- One rule is one clock edge of clk_q or clk_cfg, and every flop of that
-- domain takes its next value from the state before the edge. The only
-- assumption on the clocks is at least two clk_q edges between two clk_cfg
-- edges, as 281.25 and 100 MHz give, so clk_cfg may be any amount slower
-- than clk_q. With one edge, a request raised right after a withdrawal can
-- hold up the level of the withdrawn request's access and be acknowledged
-- from it without an access of its own. An edge that coincides with an edge
-- of the other clock is taken in either order, which covers a synchronizer
-- first stage that resolves either way. rst_quarter changes at any clk_q
-- edge and rst_cfg_n at any time, for any length.
--
-- The master is a clk_cfg state machine that holds cfg_we, cfg_addr and
-- cfg_wdata until it sees cfg_ack and may drop them at once after that. It
-- is reset with the port, so at any edge while rst_cfg_n is asserted it may
-- instead withdraw a request whose cfg_ack it has not seen, and its pins are
-- then undefined. It raises a request only while it sees cfg_ack low, which
-- after a withdrawal can be the first edge after the release. A cfg_ack that
-- rises at the withdrawal edge stays high until rst_cfg_n reaches the
-- clk_cfg side, and a new request would take it for its own.
--
-- Two addresses and three values are enough for one request to meet a reset
-- and the next request. Left out: the clock_reset sequencing (rst_quarter is
-- free here), the csr map beyond read and write, and power-up, where the
-- handshake flops start low as they settle while cfg_req is low.

const
  ADDRESSES: 2;
  VALUES: 3;
  QUARTER_EDGES: 2;
  SETTLE_CYCLES: 12;

type
  address_t: 0..ADDRESSES-1;
  value_t: 0..VALUES-1;
  edges_t: 0..QUARTER_EDGES;
  settle_t: 0..SETTLE_CYCLES;
  master_t: enum { M_IDLE, M_REQUEST, M_HOLD, M_RELEASE, M_WITHDRAWN };

var
  -- master and port pins
  master: master_t;
  cfg_req: boolean;
  cfg_we: boolean;
  cfg_addr: address_t;
  cfg_wdata: value_t;
  pins_held: boolean;
  pins_new: boolean;

  -- transfer being checked
  t_read_ok: array [value_t] of boolean;
  t_done: boolean;
  t_written: boolean;
  t_rdata: value_t;
  t_ack_fell: boolean;
  t_cfg_reset: boolean;
  t_hold: boolean;

  -- withdrawn request; a _current flag is high while its level comes from
  -- the request that the master drives now
  withdrawn_done: boolean;
  req_sync1_current: boolean;
  req_q_current: boolean;
  done_current: boolean;
  level_current: boolean;
  ack_sync1_current: boolean;
  ack_c_current: boolean;

  -- clocks and resets
  quarter_edges: edges_t;
  rst_quarter: boolean;
  rst_cfg_pin: boolean;
  rst_cfg_sync1: boolean;
  rst_cfg: boolean;
  rst_cfg_q_sync1: boolean;
  rst_cfg_quarter: boolean;

  -- clk_q side and register file
  req_sync1: boolean;
  req_q: boolean;
  armed_sync1: boolean;
  armed_q: boolean;
  busy: boolean;
  ack_level: boolean;
  hold_new: boolean;
  csr_done: boolean;
  csr_rdata: value_t;
  regs: array [address_t] of value_t;

  -- clk_cfg side
  ack_sync1: boolean;
  ack_c: boolean;
  armed: boolean;
  released: boolean;
  request_held: boolean;
  settle_count: settle_t;
  cfg_ack: boolean;
  cfg_rdata: value_t;

startstate
begin
  master := M_IDLE;
  cfg_req := false;
  undefine cfg_we;
  undefine cfg_addr;
  undefine cfg_wdata;
  pins_held := false;
  pins_new := false;
  for v: value_t do t_read_ok[v] := false; end;
  undefine t_done;
  undefine t_written;
  undefine t_rdata;
  undefine t_ack_fell;
  undefine t_cfg_reset;
  undefine t_hold;
  undefine withdrawn_done;
  req_sync1_current := false;
  req_q_current := false;
  done_current := false;
  level_current := false;
  ack_sync1_current := false;
  ack_c_current := false;

  -- both resets asserted at power-up
  quarter_edges := 0;
  rst_quarter := true;
  rst_cfg_pin := true;
  rst_cfg_sync1 := true;
  rst_cfg := true;
  rst_cfg_q_sync1 := true;
  rst_cfg_quarter := true;

  req_sync1 := false;
  req_q := false;
  armed_sync1 := false;
  armed_q := false;
  busy := false;
  ack_level := false;
  hold_new := false;
  csr_done := false;
  csr_rdata := 0;
  for a: address_t do regs[a] := 0; end;

  ack_sync1 := false;
  ack_c := false;
  armed := false;
  released := false;
  request_held := false;
  settle_count := SETTLE_CYCLES;
  cfg_ack := false;
  cfg_rdata := 0;
end;

-- clk_q edge; rst_next is rst_quarter after the edge
procedure quarter_edge(rst_next: boolean; any_address: address_t; any_kind: value_t);
var
  start: boolean;
  start_current: boolean;
  access_write: boolean;
  access_address: address_t;
  access_wdata: value_t;
  access_rdata: value_t;
begin
  start := req_q & armed_q & !busy & !ack_level
           & !rst_quarter & !rst_cfg_quarter;
  start_current := start & req_q_current;

  -- bridge: acknowledge from the access of the last cycle
  if csr_done then
    ack_level := true;
    level_current := done_current;
  elsif !req_q then
    ack_level := false;
    level_current := false;
  end;
  busy := start;
  req_q := req_sync1;
  req_q_current := req_sync1_current;
  req_sync1 := cfg_req;
  req_sync1_current := cfg_req;
  armed_q := armed_sync1;
  armed_sync1 := armed;

  -- csr: the access is done at the edge that ends the request cycle, and
  -- the read data register holds the last read through either reset
  if rst_quarter then
    for a: address_t do regs[a] := 0; end;
  elsif start then
    assert !rst_quarter & !rst_cfg_quarter "access while the clk_q side is in reset";
    if start_current then
      assert pins_held "access on address or data that the master no longer holds";
      assert !pins_new "access on held data that changed since the last clk_q edge";
      assert !t_done "second access for one request";
      t_done := true;
      access_write := cfg_we;
      access_address := cfg_addr;
      access_wdata := cfg_wdata;
    else
      -- A withdrawn request may take whatever the master drives after its
      -- reset, even a new request's values while they change.
      assert !withdrawn_done "second access for one withdrawn request";
      withdrawn_done := true;
      access_write := any_kind != 0;
      access_address := any_address;
      access_wdata := any_kind;
    end;
    if access_write then
      regs[access_address] := access_wdata;
      if start_current then
        t_written := true;
      end;
    else
      access_rdata := regs[access_address];
      csr_rdata := access_rdata;
      hold_new := true;
      if start_current then
        t_read_ok[access_rdata] := true;
      end;
    end;
  end;
  csr_done := start;
  done_current := start_current;

  -- withdrawn request past its last chance of an access
  if !(req_sync1 & !req_sync1_current) & !(req_q & !req_q_current) then
    undefine withdrawn_done;
  end;

  rst_cfg_quarter := rst_cfg_q_sync1;
  rst_cfg_q_sync1 := rst_cfg_pin;
  rst_quarter := rst_next;
  pins_new := false;
  if quarter_edges < QUARTER_EDGES then
    quarter_edges := quarter_edges + 1;
  end;
end;

function withdrawn_start(): boolean;
begin
  return req_q & !req_q_current & armed_q & !busy & !ack_level
         & !rst_quarter & !rst_cfg_quarter;
end;

ruleset rst_next: boolean do
rule "clk_q edge"
  !withdrawn_start()
==>
begin
  quarter_edge(rst_next, 0, 0);
end;
end;

-- a and kind as in a new request
ruleset rst_next: boolean; a: address_t; kind: value_t do
rule "clk_q edge, access for a withdrawn request"
  withdrawn_start()
==>
begin
  quarter_edge(rst_next, a, kind);
end;
end;

-- clk_cfg side of the bridge at a clk_cfg edge
procedure cfg_side_edge();
var
  settled: boolean;
  rise: boolean;
begin
  settled := settle_count = 0;
  rise := !rst_cfg & cfg_req & ack_c & armed & !cfg_ack & settled;
  if rise then
    assert ack_c_current "acknowledge from the level of an earlier request's access";
    if !cfg_we then
      assert !hold_new "read data copied in the clk_cfg cycle in which it changed";
      cfg_rdata := csr_rdata;
    end;
    armed := false;
    released := false;
  else
    if !ack_c & !cfg_ack & (released | !cfg_req) then
      armed := true;
    end;
    if !cfg_req then
      released := true;
    end;
  end;

  -- settle counter
  if rst_cfg | (request_held & !cfg_req & !cfg_ack) then
    settle_count := SETTLE_CYCLES;
  elsif !settled then
    settle_count := settle_count - 1;
  end;
  request_held := cfg_req;

  cfg_ack := !rst_cfg & ack_c & (rise | cfg_ack);
  ack_c := ack_sync1;
  ack_c_current := ack_sync1_current;
  ack_sync1 := ack_level;
  ack_sync1_current := level_current;
  rst_cfg := rst_cfg_sync1;
  rst_cfg_sync1 := rst_cfg_pin;
  quarter_edges := 0;
  hold_new := false;
end;

procedure clear_transfer();
begin
  undefine t_written;
  undefine t_rdata;
  undefine t_ack_fell;
  undefine t_cfg_reset;
  undefine t_hold;
  for v: value_t do t_read_ok[v] := false; end;
  undefine t_done;
end;

-- master reaction to what it saw before the edge; leave drops cfg_req
procedure master_edge(leave: boolean; ack_seen: boolean; rdata_seen: value_t);
begin
  switch master
  case M_IDLE:
    assert !ack_seen "acknowledge without a request";
  case M_REQUEST:
    if ack_seen then
      if cfg_we then
        assert t_written "write acknowledged but never done";
      else
        assert t_read_ok[rdata_seen] "read returns data of no access on its address";
      end;
      t_rdata := rdata_seen;
      t_ack_fell := false;
      undefine t_hold;
      master := M_HOLD;
    end;
  case M_HOLD:
    if !ack_seen then
      assert t_cfg_reset "cfg_ack fell while cfg_req was high without a register-port reset";
      t_ack_fell := true;
    elsif t_ack_fell then
      error "second acknowledge for one request";
    else
      assert rdata_seen = t_rdata "cfg_rdata changed while cfg_ack was high";
    end;
  case M_RELEASE:
    if ack_seen then
      assert rdata_seen = t_rdata "cfg_rdata changed while cfg_ack was high";
    else
      master := M_IDLE;
      cfg_req := false;
      clear_transfer();
    end;
  case M_WITHDRAWN:
    if !ack_seen then
      master := M_IDLE;
    end;
  end;

  if leave & master = M_HOLD then
    master := M_RELEASE;
    cfg_req := false;
    pins_held := false;
    undefine cfg_we;
    undefine cfg_addr;
    undefine cfg_wdata;
  end;

  -- master reset with the port before it saw cfg_ack
  if leave & master = M_REQUEST & rst_cfg_pin & !t_hold then
    master := M_WITHDRAWN;
    cfg_req := false;
    pins_held := false;
    undefine cfg_we;
    undefine cfg_addr;
    undefine cfg_wdata;
    withdrawn_done := t_done;
    req_sync1_current := false;
    req_q_current := false;
    done_current := false;
    level_current := false;
    ack_sync1_current := false;
    ack_c_current := false;
    clear_transfer();
  end;
end;

ruleset leave: boolean do
rule "clk_cfg edge"
  quarter_edges = QUARTER_EDGES
==>
var
  ack_seen: boolean;
  rdata_seen: value_t;
begin
  ack_seen := cfg_ack;
  rdata_seen := cfg_rdata;
  cfg_side_edge();
  master_edge(leave, ack_seen, rdata_seen);
end;
end;

-- the master raises a request at a clk_cfg edge; kind 0 reads, 1 and 2 write
-- that value, and hold keeps the request until cfg_ack, even through a reset
ruleset a: address_t; kind: value_t; hold: boolean do
rule "clk_cfg edge, new request"
  quarter_edges = QUARTER_EDGES & (master = M_IDLE | master = M_WITHDRAWN & !cfg_ack)
==>
var
  ack_seen: boolean;
  rdata_seen: value_t;
begin
  ack_seen := cfg_ack;
  rdata_seen := cfg_rdata;
  cfg_side_edge();
  master_edge(false, ack_seen, rdata_seen);
  master := M_REQUEST;
  cfg_req := true;
  cfg_we := kind != 0;
  cfg_addr := a;
  cfg_wdata := kind;
  pins_held := true;
  pins_new := true;
  t_done := false;
  t_written := false;
  t_ack_fell := false;
  t_cfg_reset := false;
  t_hold := hold;
end;
end;

rule "rst_cfg_n asserted"
  !rst_cfg_pin
==>
begin
  rst_cfg_pin := true;
  if master != M_IDLE & master != M_WITHDRAWN then
    t_cfg_reset := true;
  end;
end;

rule "rst_cfg_n released"
  rst_cfg_pin
==>
begin
  rst_cfg_pin := false;
end;

liveness "a held request is acknowledged"
  master != M_REQUEST | !t_hold;
