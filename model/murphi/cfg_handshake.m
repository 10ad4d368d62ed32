-- Register port handshake with the core and register-port resets
--
-- One rule is one clock edge of clk_q or clk_cfg, and every flop of that
-- domain takes its next value from the state before the edge. The only
-- assumption on the clocks is at least one clk_q edge between two clk_cfg
-- edges, so clk_cfg may be any amount slower than clk_q. An edge that
-- coincides with an edge of the other clock is taken in either order, which
-- covers a synchronizer first stage that resolves either way. The master is
-- a clk_cfg state machine that holds cfg_we, cfg_addr and cfg_wdata until it
-- sees cfg_ack and may drop them at once after that. rst_quarter changes at
-- any clk_q edge and rst_cfg_n at any time, for any length.
--
-- Two addresses and three values are enough for one request to meet a reset
-- and the next request. Left out: the clock_reset sequencing (rst_quarter is
-- free here), the csr map beyond read and write, and power-up, where the
-- handshake flops start low as they settle while cfg_req is low.

const
  ADDRESSES: 2;
  VALUES: 3;

type
  address_t: 0..ADDRESSES-1;
  value_t: 0..VALUES-1;
  master_t: enum { M_IDLE, M_REQUEST, M_HOLD, M_RELEASE };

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

  -- clocks and resets
  q_edge_seen: boolean;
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

  -- both resets asserted at power-up
  q_edge_seen := false;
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
  cfg_ack := false;
  cfg_rdata := 0;
end;

-- clk_q edge; rst_next is rst_quarter after the edge
ruleset rst_next: boolean do
rule "clk_q edge"
  true
==>
var
  start: boolean;
  access_rdata: value_t;
begin
  start := req_q & armed_q & !busy & !ack_level
           & !rst_quarter & !rst_cfg_quarter;

  -- bridge: acknowledge from the access of the last cycle
  if csr_done then
    ack_level := true;
  elsif !req_q then
    ack_level := false;
  end;
  busy := start;
  req_q := req_sync1;
  req_sync1 := cfg_req;
  armed_q := armed_sync1;
  armed_sync1 := armed;

  -- csr: the access is done at the edge that ends the request cycle, and
  -- the read data register holds the last read through either reset
  if rst_quarter then
    for a: address_t do regs[a] := 0; end;
  elsif start then
    assert !rst_quarter & !rst_cfg_quarter "access while the clk_q side is in reset";
    assert pins_held "access on address or data that the master no longer holds";
    assert !pins_new "access on held data that changed since the last clk_q edge";
    assert !t_done "second access for one request";
    t_done := true;
    if cfg_we then
      regs[cfg_addr] := cfg_wdata;
      t_written := true;
    else
      access_rdata := regs[cfg_addr];
      csr_rdata := access_rdata;
      hold_new := true;
      t_read_ok[access_rdata] := true;
    end;
  end;
  csr_done := start;

  rst_cfg_quarter := rst_cfg_q_sync1;
  rst_cfg_q_sync1 := rst_cfg_pin;
  rst_quarter := rst_next;
  pins_new := false;
  q_edge_seen := true;
end;
end;

-- clk_cfg side of the bridge at a clk_cfg edge
procedure cfg_side_edge();
var
  rise: boolean;
begin
  rise := !rst_cfg & cfg_req & ack_c & armed & !cfg_ack;
  if rise then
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
  cfg_ack := !rst_cfg & ack_c & (rise | cfg_ack);
  ack_c := ack_sync1;
  ack_sync1 := ack_level;
  rst_cfg := rst_cfg_sync1;
  rst_cfg_sync1 := rst_cfg_pin;
  q_edge_seen := false;
  hold_new := false;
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
      undefine t_written;
      undefine t_rdata;
      undefine t_ack_fell;
      undefine t_cfg_reset;
      for v: value_t do t_read_ok[v] := false; end;
      undefine t_done;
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
end;

ruleset leave: boolean do
rule "clk_cfg edge"
  q_edge_seen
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

-- the master raises a request at a clk_cfg edge; kind 0 reads, 1 and 2 write that value
ruleset a: address_t; kind: value_t do
rule "clk_cfg edge, new request"
  q_edge_seen & master = M_IDLE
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
end;
end;

rule "rst_cfg_n asserted"
  !rst_cfg_pin
==>
begin
  rst_cfg_pin := true;
  if master != M_IDLE then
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
  master != M_REQUEST;
