-- Router message ordering

const
  BANKS: 2;
  LEGS: 2;
  MAX_OPS: 5;
  MAX_REPORTS: 2;
  SETUPS_PER_BEARER: 1;

  -- Set to false for the plan that sent configuration reads past the order queue.
  READS_IN_ORDER_QUEUE: true;

type
  bearer_t: 0..BANKS-1;
  leg_t: 0..LEGS-1;
  id_t: 0..MAX_OPS-1;
  tally_t: 0..MAX_OPS;
  sn_t: -1..MAX_OPS;
  epoch_t: 0..SETUPS_PER_BEARER;
  reports_t: 0..MAX_REPORTS;

  kind_t: enum { PACKET, SETUP, UPDATE, READ };
  desc_kind_t: enum { DESC_PACKET, DESC_READ_DATA };

  -- what the bearer looks like to a packet or read that follows it
  view_t: record
    configured: boolean;
    epoch: epoch_t;
    version: tally_t;
    count: tally_t;
  end;

  request_t: record
    kind: kind_t;
    bearer: bearer_t;
    id: id_t;
  end;

  desc_t: record
    kind: desc_kind_t;
    bearer: bearer_t;
    id: id_t;
    drop: boolean;
    view: view_t;
    leg: leg_t;
    sn: sn_t;
  end;

  entry_t: record
    bank: bearer_t;
    payload: boolean;
    id: id_t;
  end;

  payload_t: record
    bearer: bearer_t;
    id: id_t;
  end;

  report_t: record
    leg: leg_t;
    sn: sn_t;
    epoch: epoch_t;
  end;

  window_t: record
    next_sn: tally_t;
    delivered: sn_t;
  end;

var
  -- ingress and golden bearer state in ingress order
  issued: tally_t;
  golden: array [bearer_t] of view_t;
  setups: array [bearer_t] of epoch_t;
  expected: array [id_t] of desc_t;
  order_index: array [id_t] of tally_t;
  entries_pushed: tally_t;

  -- dispatcher outputs
  requests: array [bearer_t] of array [id_t] of request_t;
  request_fill: array [bearer_t] of tally_t;
  order_queue: array [id_t] of entry_t;
  order_fill: tally_t;
  payload: array [id_t] of payload_t;
  payload_fill: tally_t;

  -- banks
  context: array [bearer_t] of view_t;
  window: array [bearer_t] of array [leg_t] of window_t;
  responses: array [bearer_t] of array [id_t] of desc_t;
  response_fill: array [bearer_t] of tally_t;
  feedback: array [bearer_t] of array [reports_t] of report_t;
  feedback_fill: array [bearer_t] of reports_t;

  -- return merge and header
  descriptors: array [id_t] of desc_t;
  descriptor_fill: tally_t;
  descriptors_taken: tally_t;

  -- transport neighbour
  sent_next: array [bearer_t] of array [leg_t] of tally_t;
  sent_epoch: array [bearer_t] of array [leg_t] of epoch_t;
  reports_sent: reports_t;

-- FIFO helpers

procedure pop_request(b: bearer_t);
begin
  for i: id_t do
    if i < MAX_OPS - 1 then
      requests[b][i] := requests[b][i + 1];
    end;
  end;
  undefine requests[b][MAX_OPS - 1];
  request_fill[b] := request_fill[b] - 1;
end;

procedure push_response(b: bearer_t; d: desc_t);
begin
  assert response_fill[b] < MAX_OPS "response FIFO overflows";
  responses[b][response_fill[b]] := d;
  response_fill[b] := response_fill[b] + 1;
end;

procedure pop_response(b: bearer_t);
begin
  for i: id_t do
    if i < MAX_OPS - 1 then
      responses[b][i] := responses[b][i + 1];
    end;
  end;
  undefine responses[b][MAX_OPS - 1];
  response_fill[b] := response_fill[b] - 1;
end;

procedure pop_report(b: bearer_t);
begin
  for i: reports_t do
    if i < MAX_REPORTS then
      feedback[b][i] := feedback[b][i + 1];
    end;
  end;
  undefine feedback[b][MAX_REPORTS];
  feedback_fill[b] := feedback_fill[b] - 1;
end;

procedure pop_entry();
begin
  for i: id_t do
    if i < MAX_OPS - 1 then
      order_queue[i] := order_queue[i + 1];
    end;
  end;
  undefine order_queue[MAX_OPS - 1];
  order_fill := order_fill - 1;
end;

procedure pop_descriptor();
begin
  for i: id_t do
    if i < MAX_OPS - 1 then
      descriptors[i] := descriptors[i + 1];
    end;
  end;
  undefine descriptors[MAX_OPS - 1];
  descriptor_fill := descriptor_fill - 1;
end;

procedure pop_payload();
begin
  for i: id_t do
    if i < MAX_OPS - 1 then
      payload[i] := payload[i + 1];
    end;
  end;
  undefine payload[MAX_OPS - 1];
  payload_fill := payload_fill - 1;
end;

function idle(): boolean;
begin
  for b: bearer_t do
    if request_fill[b] > 0 | response_fill[b] > 0 | feedback_fill[b] > 0 then
      return false;
    end;
  end;
  return order_fill = 0 & payload_fill = 0 & descriptor_fill = 0;
end;

startstate
begin
  issued := 0;
  entries_pushed := 0;
  order_fill := 0;
  payload_fill := 0;
  descriptor_fill := 0;
  descriptors_taken := 0;
  reports_sent := 0;
  undefine expected;
  undefine order_index;
  undefine requests;
  undefine order_queue;
  undefine payload;
  undefine responses;
  undefine feedback;
  undefine descriptors;
  for b: bearer_t do
    golden[b].configured := false;
    undefine golden[b].epoch;
    undefine golden[b].version;
    undefine golden[b].count;
    context[b] := golden[b];
    setups[b] := 0;
    request_fill[b] := 0;
    response_fill[b] := 0;
    feedback_fill[b] := 0;
    for l: leg_t do
      undefine window[b][l];
      sent_next[b][l] := 0;
      sent_epoch[b][l] := 0;
    end;
  end;
end;

-- Ingress and dispatcher

ruleset b: bearer_t; kind: kind_t do
  rule "ingress operation"
    issued < MAX_OPS & (kind != SETUP | setups[b] < SETUPS_PER_BEARER)
  ==>
  var id: id_t; d: desc_t;
  begin
    id := issued;
    issued := issued + 1;

    -- request to the bank in ingress order
    requests[b][request_fill[b]].kind := kind;
    requests[b][request_fill[b]].bearer := b;
    requests[b][request_fill[b]].id := id;
    request_fill[b] := request_fill[b] + 1;

    -- expected descriptor from the golden bearer state
    undefine d;
    d.bearer := b;
    d.id := id;
    if kind = PACKET then
      d.kind := DESC_PACKET;
      d.drop := !golden[b].configured;
      if golden[b].configured then
        d.view := golden[b];
        golden[b].count := golden[b].count + 1;
      end;
    elsif kind = READ then
      d.kind := DESC_READ_DATA;
      d.drop := false;
      d.view := golden[b];
      if !golden[b].configured then
        undefine d.view.epoch;
        undefine d.view.version;
        undefine d.view.count;
      end;
    elsif kind = SETUP then
      setups[b] := setups[b] + 1;
      golden[b].configured := true;
      golden[b].epoch := setups[b];
      golden[b].version := id;
      golden[b].count := 0;
    elsif kind = UPDATE & golden[b].configured then
      golden[b].version := id;
    end;

    -- order queue entry and payload
    if kind = PACKET | (kind = READ & READS_IN_ORDER_QUEUE) then
      expected[id] := d;
      order_index[id] := entries_pushed;
      entries_pushed := entries_pushed + 1;
      order_queue[order_fill].bank := b;
      order_queue[order_fill].payload := kind = PACKET;
      order_queue[order_fill].id := id;
      order_fill := order_fill + 1;
    end;
    if kind = PACKET then
      payload[payload_fill].bearer := b;
      payload[payload_fill].id := id;
      payload_fill := payload_fill + 1;
    end;
  end;
end;

-- Bank operations

ruleset b: bearer_t; leg: leg_t do
  rule "bank takes request"
    request_fill[b] > 0 & (requests[b][0].kind = PACKET | leg = 0)
  ==>
  var r: request_t; d: desc_t;
  begin
    r := requests[b][0];
    pop_request(b);
    assert r.bearer = b "request reaches another bank";
    undefine d;
    d.bearer := r.bearer;
    d.id := r.id;
    d.drop := false;
    switch r.kind
    case PACKET:
      d.kind := DESC_PACKET;
      if context[b].configured then
        d.view := context[b];
        d.leg := leg;
        d.sn := window[b][leg].next_sn;
        context[b].count := context[b].count + 1;
        window[b][leg].next_sn := window[b][leg].next_sn + 1;
      else
        d.drop := true;
      end;
      push_response(b, d);
    case READ:
      d.kind := DESC_READ_DATA;
      d.view := context[b];
      if !context[b].configured then
        undefine d.view.epoch;
        undefine d.view.version;
        undefine d.view.count;
      end;
      push_response(b, d);
    case SETUP:
      if context[b].configured then
        context[b].epoch := context[b].epoch + 1;
      else
        context[b].epoch := 1;
      end;
      context[b].configured := true;
      context[b].version := r.id;
      context[b].count := 0;
      for l: leg_t do
        window[b][l].next_sn := 0;
        window[b][l].delivered := -1;
      end;
    case UPDATE:
      if context[b].configured then
        context[b].version := r.id;
      end;
    endswitch;
  end;

  rule "bank takes report"
    feedback_fill[b] > 0 & leg = 0
  ==>
  var p: report_t;
  begin
    p := feedback[b][0];
    pop_report(b);
    if context[b].configured then
      if window[b][p.leg].delivered <= p.sn & p.sn < window[b][p.leg].next_sn then
        assert p.epoch = context[b].epoch "report of an earlier setup delivers SNs";
        window[b][p.leg].delivered := p.sn;
      end;
    end;
  end;

  -- transport neighbour reports any SN already sent on the leg
  ruleset sn: 0..MAX_OPS-1 do
    rule "report arrives"
      reports_sent < MAX_REPORTS & sn < sent_next[b][leg]
    ==>
    begin
      feedback[b][feedback_fill[b]].leg := leg;
      feedback[b][feedback_fill[b]].sn := sn;
      feedback[b][feedback_fill[b]].epoch := sent_epoch[b][leg];
      feedback_fill[b] := feedback_fill[b] + 1;
      reports_sent := reports_sent + 1;
    end;
  end;
end;

-- Return merge

rule "merge takes next response"
  order_fill > 0 & response_fill[order_queue[0].bank] > 0
==>
var e: entry_t; d: desc_t;
begin
  e := order_queue[0];
  d := responses[e.bank][0];
  pop_entry();
  pop_response(e.bank);
  assert (d.kind = DESC_PACKET) = e.payload "response kind does not match its order entry";
  descriptors[descriptor_fill] := d;
  descriptor_fill := descriptor_fill + 1;
end;

-- Header

rule "header takes descriptor"
  descriptor_fill > 0
==>
var d: desc_t; p: payload_t; x: desc_t;
begin
  d := descriptors[0];
  pop_descriptor();
  x := expected[d.id];
  assert order_index[d.id] = descriptors_taken "descriptor out of ingress order";
  descriptors_taken := descriptors_taken + 1;
  assert d.kind = x.kind & d.bearer = x.bearer "descriptor has another operation's bearer";
  assert d.drop = x.drop "drop decision differs from ingress order";

  if d.kind = DESC_PACKET then
    assert payload_fill > 0 "packet descriptor without payload";
    p := payload[0];
    pop_payload();
    assert p.id = d.id & p.bearer = d.bearer "payload belongs to another packet";
  end;

  if !d.drop then
    assert d.view.configured = x.view.configured "bearer state differs from ingress order";
    if x.view.configured then
      assert d.view = x.view "bearer state differs from ingress order";
    end;
  end;

  -- send on the chosen leg
  if d.kind = DESC_PACKET & !d.drop then
    if sent_epoch[d.bearer][d.leg] != d.view.epoch then
      sent_epoch[d.bearer][d.leg] := d.view.epoch;
      sent_next[d.bearer][d.leg] := 0;
    end;
    assert d.sn = sent_next[d.bearer][d.leg] "NR-U SN repeated or skipped on egress";
    sent_next[d.bearer][d.leg] := d.sn + 1;
  end;
end;

-- Properties

invariant "delivered SN was sent"
  forall b: bearer_t do forall l: leg_t do
    context[b].configured -> window[b][l].delivered < window[b][l].next_sn
  end end;

invariant "idle means every operation answered"
  idle() -> descriptors_taken = entries_pushed;

liveness "idle is reachable"
  idle();
