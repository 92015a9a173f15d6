-- Bank operation pipeline

const
  BEARERS: 2;
  LEGS: 1;
  VERSIONS: 4;
  BITMAP_DEPTH: 4;
  DRAIN_CYCLES: 12;

  -- Rule switches. Each one set to false gives a known failing variant.
  HOLD_BACK: true;
  FORWARD_B5: true;
  HOLD_BACK_NEXT_REGISTER: true;
  BITMAP_CREDITS: true;

  CTX_A: 0;
  CTX_B: 1;
  WIN_MN: 2;

type
  bearer_t: scalarset(BEARERS);
  leg_t: 0..LEGS-1;
  memory_t: 0..WIN_MN+LEGS-1;
  version_t: 0..VERSIONS-1;
  stage_t: 1..5;
  fill_t: 0..BITMAP_DEPTH;
  kind_t: enum { PACKET, REPORT, SETUP, UPDATE, READ };

  op_t: record
    kind: kind_t;
    bearer: bearer_t;
    leg: leg_t;
    data: array [memory_t] of version_t;
  end;

  slot_t: record
    valid: boolean;
    op: op_t;
  end;

  write_reg_t: record
    valid: boolean;
    bearer: bearer_t;
    value: version_t;
  end;


-- Every stored value is a version relative to the newest one of its bearer
-- and memory, which is always 0. A read that sees anything else is stale.
var
  memory: array [bearer_t] of array [memory_t] of version_t;
  write_reg: array [memory_t] of write_reg_t;
  pipe: array [stage_t] of slot_t;
  last_ctx_a_reader: slot_t;
  bitmap_fill: fill_t;
  quiet_cycles: 0..DRAIN_CYCLES;

-- Operation tables

function uses(op: op_t; m: memory_t): boolean;
begin
  switch op.kind
  case PACKET: return true;
  case READ: return true;
  case REPORT: return m = WIN_MN + op.leg;
  case UPDATE: return m = CTX_A;
  else return false;
  endswitch;
end;

function writes(op: op_t; m: memory_t): boolean;
begin
  switch op.kind
  case PACKET: return m = CTX_A | m = WIN_MN + op.leg;
  case REPORT: return m = WIN_MN + op.leg;
  case UPDATE: return m = CTX_A | m = CTX_B;
  case SETUP: return true;
  else return false;
  endswitch;
end;

function single_port(m: memory_t): boolean;
begin
  return m = CTX_A | m = CTX_B;
end;

function port_read(op: op_t; m: memory_t): boolean;
begin
  return single_port(m) & uses(op, m);
end;

function pushes_bitmap(op: op_t): boolean;
begin
  return op.kind = PACKET | op.kind = REPORT | op.kind = SETUP;
end;

function older(v: version_t): version_t;
begin
  return (v + VERSIONS - 1) % VERSIONS;
end;

-- B0 stall rules

function ctx_a_spacing_stall(op: op_t): boolean;
begin
  return port_read(op, CTX_A) & last_ctx_a_reader.valid
         & last_ctx_a_reader.op.bearer != op.bearer;
end;

function register_next_valid(m: memory_t): boolean;
begin
  if pipe[5].valid & writes(pipe[5].op, m) then
    return true;
  end;
  return write_reg[m].valid & pipe[1].valid & port_read(pipe[1].op, m);
end;

function register_next_bearer(m: memory_t): bearer_t;
begin
  if pipe[5].valid & writes(pipe[5].op, m) then
    return pipe[5].op.bearer;
  end;
  return write_reg[m].bearer;
end;

function hold_back_stall(op: op_t): boolean;
var held: boolean;
begin
  held := false;
  if HOLD_BACK & pipe[4].valid then
    for m: memory_t do
      if port_read(op, m) & writes(pipe[4].op, m) then
        if HOLD_BACK_NEXT_REGISTER then
          if register_next_valid(m)
             & register_next_bearer(m) != pipe[4].op.bearer then
            held := true;
          end;
        else
          if write_reg[m].valid & write_reg[m].bearer != pipe[4].op.bearer then
            held := true;
          end;
        end;
      end;
    end;
  end;
  return held;
end;

function bitmap_stall(op: op_t): boolean;
var pending: 0..6;
begin
  if !BITMAP_CREDITS then
    return bitmap_fill = BITMAP_DEPTH;
  end;
  pending := 0;
  for s: stage_t do
    if pipe[s].valid & pushes_bitmap(pipe[s].op) then
      pending := pending + 1;
    end;
  end;
  if pushes_bitmap(op) then
    pending := pending + 1;
  end;
  return bitmap_fill + pending > BITMAP_DEPTH;
end;

function issuable(op: op_t): boolean;
begin
  return !ctx_a_spacing_stall(op) & !hold_back_stall(op) & !bitmap_stall(op);
end;

-- Version bookkeeping

procedure age(b: bearer_t; m: memory_t);
begin
  memory[b][m] := older(memory[b][m]);
  if write_reg[m].valid & write_reg[m].bearer = b then
    write_reg[m].value := older(write_reg[m].value);
  end;
  for s: stage_t do
    if pipe[s].valid & pipe[s].op.bearer = b & !isundefined(pipe[s].op.data[m]) then
      pipe[s].op.data[m] := older(pipe[s].op.data[m]);
    end;
  end;
end;

function idle(): boolean;
begin
  for s: stage_t do
    if pipe[s].valid then return false; end;
  end;
  for m: memory_t do
    if write_reg[m].valid then return false; end;
  end;
  return bitmap_fill = 0;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.op;
end;

-- One clock cycle

procedure cycle(issued: slot_t; drain: boolean);
var
  read_now: array [memory_t] of boolean;
  b: bearer_t;
  value: version_t;
begin

  -- sample single-port reads
  for m: memory_t do
    read_now[m] := pipe[1].valid & port_read(pipe[1].op, m);
  end;

  -- B1 macro read
  if pipe[1].valid then
    b := pipe[1].op.bearer;
    for m: memory_t do
      if uses(pipe[1].op, m) then
        pipe[1].op.data[m] := memory[b][m];
      end;
    end;
  end;

  -- B2 forwarding, newest first
  if pipe[2].valid then
    b := pipe[2].op.bearer;
    for m: memory_t do
      if uses(pipe[2].op, m) then
        if pipe[4].valid & pipe[4].op.bearer = b & writes(pipe[4].op, m) then
          pipe[2].op.data[m] := pipe[4].op.data[m];
        elsif FORWARD_B5 & pipe[5].valid & pipe[5].op.bearer = b & writes(pipe[5].op, m) then
          pipe[2].op.data[m] := pipe[5].op.data[m];
        elsif write_reg[m].valid & write_reg[m].bearer = b then
          pipe[2].op.data[m] := write_reg[m].value;
        end;
      end;
    end;
  end;

  -- B3 decision with B4 state of the same bearer
  if pipe[3].valid then
    b := pipe[3].op.bearer;
    for m: memory_t do
      if uses(pipe[3].op, m) then
        if pipe[4].valid & pipe[4].op.bearer = b & writes(pipe[4].op, m) then
          value := pipe[4].op.data[m];
        else
          value := pipe[3].op.data[m];
        end;
        assert value = 0 "B3 uses a stale word";
      end;
    end;
    for m: memory_t do
      undefine pipe[3].op.data[m];
      if writes(pipe[3].op, m) then
        age(b, m);
        pipe[3].op.data[m] := 0;
      end;
    end;
  end;

  -- retire and load write registers
  for m: memory_t do
    if single_port(m) then
      if write_reg[m].valid & !read_now[m] then
        memory[write_reg[m].bearer][m] := write_reg[m].value;
        write_reg[m].valid := false;
        undefine write_reg[m].bearer;
        undefine write_reg[m].value;
      end;
      if pipe[5].valid & writes(pipe[5].op, m) then
        assert !write_reg[m].valid | write_reg[m].bearer = pipe[5].op.bearer
               "B5 overwrites a write register holding another bearer";
        write_reg[m].valid := true;
        write_reg[m].bearer := pipe[5].op.bearer;
        write_reg[m].value := pipe[5].op.data[m];
      end;
    else
      write_reg[m].valid := false;
      undefine write_reg[m].bearer;
      undefine write_reg[m].value;
      if pipe[5].valid & writes(pipe[5].op, m) then
        memory[pipe[5].op.bearer][m] := pipe[5].op.data[m];
        write_reg[m].valid := true;
        write_reg[m].bearer := pipe[5].op.bearer;
        write_reg[m].value := pipe[5].op.data[m];
      end;
    end;
  end;

  -- bitmap updater queue
  if drain & bitmap_fill > 0 then
    bitmap_fill := bitmap_fill - 1;
  end;
  if pipe[5].valid & pushes_bitmap(pipe[5].op) then
    assert bitmap_fill < BITMAP_DEPTH "bitmap updater queue overflows";
    bitmap_fill := bitmap_fill + 1;
  end;

  -- advance stages
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  pipe[1] := issued;

  -- remember ctx_a reader for spacing
  if issued.valid & port_read(issued.op, CTX_A) then
    last_ctx_a_reader := issued;
    for m: memory_t do undefine last_ctx_a_reader.op.data[m]; end;
    undefine last_ctx_a_reader.op.leg;
    undefine last_ctx_a_reader.op.kind;
  else
    clear_slot(last_ctx_a_reader);
  end;
end;

startstate
begin
  for b: bearer_t do
    for m: memory_t do
      memory[b][m] := 0;
    end;
  end;
  for m: memory_t do
    write_reg[m].valid := false;
    undefine write_reg[m].bearer;
    undefine write_reg[m].value;
  end;
  for s: stage_t do
    clear_slot(pipe[s]);
  end;
  clear_slot(last_ctx_a_reader);
  bitmap_fill := 0;
  quiet_cycles := 0;
end;

-- Clock with or without a B0 issue

ruleset drain: boolean do

  rule "bubble"
    true
  ==>
  var issued: slot_t;
  begin
    clear_slot(issued);
    cycle(issued, drain);
    if drain & quiet_cycles < DRAIN_CYCLES then
      quiet_cycles := quiet_cycles + 1;
    elsif !drain then
      quiet_cycles := 0;
    end;
  end;

  ruleset b: bearer_t; leg: leg_t; kind: kind_t do
    rule "issue"
      kind = PACKET | kind = REPORT | leg = 0
    ==>
    var issued: slot_t;
    begin
      issued.valid := true;
      issued.op.kind := kind;
      issued.op.bearer := b;
      if kind = PACKET | kind = REPORT then issued.op.leg := leg; end;
      if issuable(issued.op) then
        cycle(issued, drain);
        quiet_cycles := 0;
      end;
    end;
  end;

end;

-- Properties

invariant "idle memory holds the newest words"
  idle() ->
    forall b: bearer_t do forall m: memory_t do memory[b][m] = 0 end end;

-- Bounded form of "idle is reachable": quiet cycles are bubbles in which
-- the bitmap updater drains, and after DRAIN_CYCLES of them the bank is idle.
invariant "bank drains to idle"
  quiet_cycles = DRAIN_CYCLES -> idle();
