-- Register port handshake with the core and register-port resets
--
-- One rule is one clock edge of clk_q or clk_cfg, and every flop of that
-- domain takes its next value from the state before the edge. The only
-- assumption on the clocks is at least two clk_q edges between two clk_cfg
-- edges, as 281.25 and 100 MHz give, so clk_cfg may be any amount slower
-- than clk_q. With one edge, the level of a withdrawn request can start its
-- access just after the next request has loaded the held values, and the
-- next request can hold that level up and be acknowledged from it without
-- an access of its own. An edge that coincides with an edge of the other
-- clock is taken in either order, which covers a synchronizer first stage
-- that resolves either way. rst_quarter changes at any clk_q edge and
-- rst_cfg_n at any time, for any length.
--
-- The master is a clk_cfg state machine that holds cfg_we, cfg_addr and
-- cfg_wdata until it sees cfg_ack and may drop them at once after that. At
-- any edge before it sees cfg_ack it may instead withdraw the request, on its
-- own or in a reset by rst_cfg_n. From the withdrawal on, its pins may carry
-- any values, so they are undefined, and rumur fails on any read of them. It
-- raises a request only while it sees cfg_ack low, which after a withdrawal
-- can be the next edge. A cfg_ack that rises at the withdrawal edge stays
-- high until the block has seen the withdrawal, and a new request would take
-- it for its own.
--
-- An access must carry the write flag, address and data of the request whose
-- level started it, as the master held them while cfg_req was high. A level
-- still on its way when the master drops cfg_req belongs to that request.
-- A withdrawn request may get one access, and an acknowledged one none.
--
-- A request that the master holds until cfg_ack must see it at the latest at
-- the WAIT_BOUND-th clk_cfg edge after the edge that raised it. A reset can
-- last any time, so the count starts again while rst_cfg_n or rst_quarter is
-- asserted or either reset is still in a synchronizer. The worst case waits
-- out the settle count after rst_cfg ends, 15 edges in all. This bound on
-- every path between resets replaces rumur's liveness check, which is too
-- slow here.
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
  WAIT_BOUND: 15;

type
  address_t: 0..ADDRESSES-1;
  value_t: 0..VALUES-1;
  edges_t: 0..QUARTER_EDGES;
  settle_t: 0..SETTLE_CYCLES;
  wait_t: 0..WAIT_BOUND;
  master_t: enum { M_IDLE, M_REQUEST, M_HOLD, M_RELEASE, M_WITHDRAWN };

var
  -- master and port pins
  master: master_t;
  cfg_req: boolean;
  cfg_we: boolean;
  cfg_addr: address_t;
  cfg_wdata: value_t;

  -- transfer being checked
  t_read_ok: array [value_t] of boolean;
  t_done: boolean;
  t_written: boolean;
  t_rdata: value_t;
  t_ack_fell: boolean;
  t_cfg_reset: boolean;
  t_hold: boolean;
  t_wait: wait_t;

  -- withdrawn request; a _current flag is high while its level comes from
  -- the request that the master drives now
  withdrawn_done: boolean;
  withdrawn_write: boolean;
  withdrawn_addr: address_t;
  withdrawn_wdata: value_t;
  request_held_current: boolean;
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
  held_write: boolean;
  held_addr: address_t;
  held_wdata: value_t;
  held_new: boolean;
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
  for v: value_t do t_read_ok[v] := false; end;
  undefine t_done;
  undefine t_written;
  undefine t_rdata;
  undefine t_ack_fell;
  undefine t_cfg_reset;
  undefine t_hold;
  undefine t_wait;
  undefine withdrawn_done;
  undefine withdrawn_write;
  undefine withdrawn_addr;
  undefine withdrawn_wdata;
  request_held_current := false;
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
  undefine held_write;
  undefine held_addr;
  undefine held_wdata;
  held_new := false;
  settle_count := SETTLE_CYCLES;
  cfg_ack := false;
  cfg_rdata := 0;
end;

-- either reset asserted or in a synchronizer
function in_reset(): boolean;
begin
  return rst_cfg_pin | rst_cfg_sync1 | rst_cfg | rst_cfg_q_sync1
         | rst_cfg_quarter | rst_quarter;
end;

-- wait count restarts in a reset
procedure restart_wait();
begin
  if !isundefined(t_wait) & in_reset() then
    t_wait := 0;
  end;
end;

-- held values and withdrawn request past their last access
procedure tidy();
begin
  if !request_held & !req_sync1 & !req_q then
    undefine held_write;
    undefine held_addr;
    undefine held_wdata;
  end;
  if !(request_held & !request_held_current)
     & !(req_sync1 & !req_sync1_current)
     & !(req_q & !req_q_current) then
    undefine withdrawn_done;
    undefine withdrawn_write;
    undefine withdrawn_addr;
    undefine withdrawn_wdata;
  end;
end;

-- clk_q edge; rst_next is rst_quarter after the edge
procedure quarter_edge(rst_next: boolean);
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
  req_sync1 := request_held;
  req_sync1_current := request_held_current;
  armed_q := armed_sync1;
  armed_sync1 := armed;

  -- csr: the access is done at the edge that ends the request cycle, and
  -- the read data register holds the last read through either reset
  if rst_quarter then
    for a: address_t do regs[a] := 0; end;
  elsif start then
    assert !rst_quarter & !rst_cfg_quarter "access while the clk_q side is in reset";
    assert !held_new "access on held values that changed since the last clk_q edge";
    if start_current then
      assert !t_done "second access for one request";
    else
      assert !isundefined(withdrawn_done) "access for a request that was acknowledged";
      assert !withdrawn_done "second access for one withdrawn request";
    end;

    -- The held registers keep their values in the RTL. They are undefined
    -- here once used, so the states stay few and a later read fails.
    access_write := held_write;
    access_address := held_addr;
    access_wdata := held_wdata;
    undefine held_write;
    undefine held_addr;
    undefine held_wdata;

    if start_current then
      assert access_write = cfg_we & access_address = cfg_addr
             & (!access_write | access_wdata = cfg_wdata)
             "access with values other than its request's";
      t_done := true;
    else
      assert access_write = withdrawn_write & access_address = withdrawn_addr
             & (!access_write | access_wdata = withdrawn_wdata)
             "withdrawn request performed with values other than its own";
      withdrawn_done := true;
      undefine withdrawn_write;
      undefine withdrawn_addr;
      undefine withdrawn_wdata;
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

  rst_cfg_quarter := rst_cfg_q_sync1;
  rst_cfg_q_sync1 := rst_cfg_pin;
  rst_quarter := rst_next;
  held_new := false;
  if quarter_edges < QUARTER_EDGES then
    quarter_edges := quarter_edges + 1;
  end;
  tidy();
end;

ruleset rst_next: boolean do
rule "clk_q edge"
  true
==>
begin
  quarter_edge(rst_next);
  restart_wait();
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

  -- request register; the held values load where it rises
  if cfg_req & !request_held then
    held_write := cfg_we;
    held_addr := cfg_addr;
    held_wdata := cfg_wdata;
    held_new := true;
  end;
  request_held := cfg_req;
  request_held_current := cfg_req;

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

-- levels on their way belong to a request that the master has dropped
procedure clear_current();
begin
  request_held_current := false;
  req_sync1_current := false;
  req_q_current := false;
  done_current := false;
  level_current := false;
  ack_sync1_current := false;
  ack_c_current := false;
end;

procedure clear_transfer();
begin
  undefine t_written;
  undefine t_rdata;
  undefine t_ack_fell;
  undefine t_cfg_reset;
  undefine t_hold;
  undefine t_wait;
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
      undefine t_wait;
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
    undefine cfg_we;
    undefine cfg_addr;
    undefine cfg_wdata;
    clear_current();
  end;

  -- withdrawal before cfg_ack, alone or in a master reset
  if leave & master = M_REQUEST & !t_hold then
    assert isundefined(withdrawn_done) "withdrawal while an earlier withdrawn request may still be performed";
    withdrawn_done := t_done;
    if !t_done then
      withdrawn_write := cfg_we;
      withdrawn_addr := cfg_addr;
      withdrawn_wdata := cfg_wdata;
    end;
    master := M_WITHDRAWN;
    cfg_req := false;
    undefine cfg_we;
    undefine cfg_addr;
    undefine cfg_wdata;
    clear_current();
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
  if !isundefined(t_wait) then
    t_wait := t_wait + 1;
  end;
  restart_wait();
  tidy();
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
  t_done := false;
  t_written := false;
  t_ack_fell := false;
  t_cfg_reset := false;
  t_hold := hold;
  if hold then
    t_wait := 0;
  end;
  restart_wait();
  tidy();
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
  restart_wait();
end;

rule "rst_cfg_n released"
  rst_cfg_pin
==>
begin
  rst_cfg_pin := false;
end;

invariant "a held request is acknowledged in time"
  isundefined(t_wait) | t_wait < WAIT_BOUND;
