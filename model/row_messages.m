-- Credit and virtual-channel messages of a row of five tiles

const
  TILES: 5;
  DEPTH: 1;
  CLASSES: 3;
  PACKETS: 3;
  MAX_LENGTH: 2;
  EXPRESS_STAGES: 2;

  PORT_EAST: 2;
  PORT_WEST: 3;
  PORT_EAST_EXPRESS: 4;
  PORT_WEST_EXPRESS: 5;
  PORT_LOCAL: 6;
  MINIMAL: TILES;

type
  tile_t: 0..TILES-1;
  class_t: 0..CLASSES-1;
  port_t: PORT_EAST..PORT_LOCAL;
  link_t: PORT_EAST..PORT_WEST_EXPRESS;
  packet_t: 0..PACKETS-1;
  seq_t: 0..MAX_LENGTH-1;
  length_t: 0..MAX_LENGTH;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  stage_count_t: 0..EXPRESS_STAGES;
  stage_t: 0..EXPRESS_STAGES-1;
  choice_t: 0..TILES;

  flit_t: record
    packet: packet_t;
    seq: seq_t;
  end;

  input_vc_t: record
    count: count_t;
    entry: array [slot_t] of flit_t;
    writing: packet_t;
    out_port: port_t;
    out_class: class_t;
  end;

  output_vc_t: record
    credit: count_t;
    owner_port: port_t;
    owner_class: class_t;
  end;

  wire_flit_t: record
    flit: flit_t;
    vc: class_t;
  end;

  link_state_t: record
    count: stage_count_t;
    stage: array [stage_t] of wire_flit_t;
  end;

var
  input_vc: array [tile_t] of array [port_t] of array [class_t] of input_vc_t;
  output_vc: array [tile_t] of array [link_t] of array [class_t] of output_vc_t;
  link: array [tile_t] of array [link_t] of link_state_t;
  credit_wire: array [tile_t] of array [port_t] of array [class_t] of count_t;
  cluster_credit: array [tile_t] of array [class_t] of count_t;
  injected: array [packet_t] of length_t;
  delivered: array [packet_t] of length_t;
  intermediate: array [packet_t] of tile_t;

-- packet table
function source(p: packet_t): tile_t;
begin
  if p = 0 then return 0; endif;
  return 1;
end;

function destination(p: packet_t): tile_t;
begin
  return 3;
end;

function injected_class(p: packet_t): class_t;
begin
  if p = 0 then return 0; endif;
  return 2;
end;

function packet_length(p: packet_t): length_t;
begin
  if p = 0 then return 2; endif;
  return 1;
end;

-- link topology
function link_exists(t: tile_t; o: link_t): boolean;
begin
  switch o
  case PORT_EAST: return t + 1 < TILES;
  case PORT_WEST: return t >= 1;
  case PORT_EAST_EXPRESS: return t + 4 < TILES;
  else return t >= 4;
  endswitch;
end;

function far_tile(t: tile_t; o: link_t): tile_t;
begin
  switch o
  case PORT_EAST: return t + 1;
  case PORT_WEST: return t - 1;
  case PORT_EAST_EXPRESS: return t + 4;
  else return t - 4;
  endswitch;
end;

-- the far end's port on the same link
function far_port(o: link_t): link_t;
begin
  switch o
  case PORT_EAST: return PORT_WEST;
  case PORT_WEST: return PORT_EAST;
  case PORT_EAST_EXPRESS: return PORT_WEST_EXPRESS;
  else return PORT_EAST_EXPRESS;
  endswitch;
end;

function link_capacity(o: link_t): stage_count_t;
begin
  if o = PORT_EAST_EXPRESS | o = PORT_WEST_EXPRESS then
    return EXPRESS_STAGES;
  endif;
  return 1;
end;

function direction(t: tile_t; target: tile_t): port_t;
var dx: -TILES..TILES;
begin
  dx := target - t;
  if dx >= 4 then return PORT_EAST_EXPRESS;
  elsif dx >= 1 then return PORT_EAST;
  elsif dx <= -4 then return PORT_WEST_EXPRESS;
  elsif dx <= -1 then return PORT_WEST;
  endif;
  return PORT_LOCAL;
end;

-- route of the head at the front of a VC
function valiant_allowed(t: tile_t; c: class_t; p: packet_t; m: choice_t): boolean;
begin
  if m = MINIMAL then return true; endif;
  return c = 0 & m != t & m != destination(p);
end;

function route_class(t: tile_t; c: class_t; p: packet_t; m: choice_t): class_t;
begin
  if c = 0 & m != MINIMAL then return 1; endif;
  if c = 1 & intermediate[p] = t then return 2; endif;
  return c;
end;

function route_target(t: tile_t; c: class_t; p: packet_t; m: choice_t): tile_t;
begin
  if c = 0 & m != MINIMAL then return m; endif;
  if c = 1 & intermediate[p] != t then return intermediate[p]; endif;
  return destination(p);
end;

function route_port(t: tile_t; c: class_t; p: packet_t; m: choice_t): port_t;
begin
  return direction(t, route_target(t, c, p, m));
end;

function output_free(t: tile_t; o: port_t; c: class_t): boolean;
begin
  if o = PORT_LOCAL then return true; endif;
  return isundefined(output_vc[t][o][c].owner_port);
end;

function is_tail(f: flit_t): boolean;
begin
  return f.seq + 1 = packet_length(f.packet);
end;

function all_delivered(): boolean;
begin
  return forall p: packet_t do delivered[p] = packet_length(p) endforall;
end;

-- buffer write with the receiver's expectations
procedure write_flit(t: tile_t; i: port_t; c: class_t; f: flit_t);
begin
  if input_vc[t][i][c].count = DEPTH then
    error "flit arrives at a full VC";
  endif;
  if f.seq = 0 then
    if !isundefined(input_vc[t][i][c].writing) then
      error "head arrives inside another packet";
    endif;
  else
    if isundefined(input_vc[t][i][c].writing) then
      error "body arrives without its head";
    endif;
    if input_vc[t][i][c].writing != f.packet then
      error "flits of two packets interleave in one VC";
    endif;
  endif;

  input_vc[t][i][c].entry[input_vc[t][i][c].count] := f;
  input_vc[t][i][c].count := input_vc[t][i][c].count + 1;
  if is_tail(f) then
    undefine input_vc[t][i][c].writing;
  else
    input_vc[t][i][c].writing := f.packet;
  endif;
end;

procedure pop_flit(t: tile_t; i: port_t; c: class_t);
begin
  for s: slot_t do
    if s + 1 < input_vc[t][i][c].count then
      input_vc[t][i][c].entry[s] := input_vc[t][i][c].entry[s + 1];
    endif;
  endfor;
  input_vc[t][i][c].count := input_vc[t][i][c].count - 1;
  undefine input_vc[t][i][c].entry[input_vc[t][i][c].count];
end;

-- ejection checks: order within a packet, misrouting, class-2 order per source and destination
procedure deliver(t: tile_t; c: class_t; f: flit_t);
begin
  if destination(f.packet) != t then
    error "packet ejected at the wrong tile";
  endif;
  if delivered[f.packet] != f.seq then
    error "flit of a packet delivered out of order";
  endif;
  if f.seq = 0 & injected_class(f.packet) = 2 then
    for q: packet_t do
      if q < f.packet & injected_class(q) = 2 & source(q) = source(f.packet)
         & destination(q) = t & delivered[q] != packet_length(q) then
        error "class-2 packets from one source overtake";
      endif;
    endfor;
  endif;
  delivered[f.packet] := delivered[f.packet] + 1;
end;

startstate
begin
  for t: tile_t do
    for i: port_t do
      for c: class_t do
        input_vc[t][i][c].count := 0;
        credit_wire[t][i][c] := 0;
      endfor;
    endfor;
    for o: link_t do
      link[t][o].count := 0;
      for c: class_t do
        output_vc[t][o][c].credit := (link_exists(t, o) ? DEPTH : 0);
      endfor;
    endfor;
    for c: class_t do
      cluster_credit[t][c] := DEPTH;
    endfor;
  endfor;
  for p: packet_t do
    injected[p] := 0;
    delivered[p] := 0;
  endfor;
end;

-- injection from the cluster, in order within a source and class
ruleset p: packet_t do
  rule "inject"
    injected[p] < packet_length(p)
    & cluster_credit[source(p)][injected_class(p)] > 0
    & forall q: packet_t do
        q >= p | source(q) != source(p) | injected_class(q) != injected_class(p)
        | injected[q] = packet_length(q)
      endforall
  ==>
  var f: flit_t;
  begin
    f.packet := p;
    f.seq := injected[p];
    cluster_credit[source(p)][injected_class(p)] := cluster_credit[source(p)][injected_class(p)] - 1;
    write_flit(source(p), PORT_LOCAL, injected_class(p), f);
    injected[p] := injected[p] + 1;
  end;
end;

-- route computation and VC allocation of a head at the front of its VC
ruleset t: tile_t; i: port_t; c: class_t; m: choice_t do
  rule "allocate"
    input_vc[t][i][c].count > 0
    & isundefined(input_vc[t][i][c].out_port)
    & input_vc[t][i][c].entry[0].seq = 0
    & valiant_allowed(t, c, input_vc[t][i][c].entry[0].packet, m)
    & output_free(t, route_port(t, c, input_vc[t][i][c].entry[0].packet, m),
                  route_class(t, c, input_vc[t][i][c].entry[0].packet, m))
  ==>
  var p: packet_t;
      o: port_t;
      oc: class_t;
  begin
    p := input_vc[t][i][c].entry[0].packet;
    o := route_port(t, c, p, m);
    oc := route_class(t, c, p, m);
    if oc < c then
      error "class falls";
    endif;
    if o != PORT_LOCAL then
      if !link_exists(t, o) then
        error "route leaves the row";
      endif;
      output_vc[t][o][oc].owner_port := i;
      output_vc[t][o][oc].owner_class := c;
    endif;
    if c = 0 & m != MINIMAL then
      intermediate[p] := m;
    endif;
    input_vc[t][i][c].out_port := o;
    input_vc[t][i][c].out_class := oc;
  end;
end;

-- switch traversal of one flit, credit pulse to the upstream sender
ruleset t: tile_t; i: port_t; c: class_t do
  rule "traverse"
    input_vc[t][i][c].count > 0
    & !isundefined(input_vc[t][i][c].out_port)
    & (input_vc[t][i][c].out_port = PORT_LOCAL
       | (output_vc[t][input_vc[t][i][c].out_port][input_vc[t][i][c].out_class].credit > 0
          & link[t][input_vc[t][i][c].out_port].count < link_capacity(input_vc[t][i][c].out_port)))
  ==>
  var f: flit_t;
      o: port_t;
      oc: class_t;
  begin
    f := input_vc[t][i][c].entry[0];
    o := input_vc[t][i][c].out_port;
    oc := input_vc[t][i][c].out_class;
    pop_flit(t, i, c);
    -- the cluster's credits return at once, to keep the interleavings down
    if i = PORT_LOCAL then
      cluster_credit[t][c] := cluster_credit[t][c] + 1;
    else
      credit_wire[t][i][c] := credit_wire[t][i][c] + 1;
    endif;

    if o = PORT_LOCAL then
      deliver(t, oc, f);
    else
      output_vc[t][o][oc].credit := output_vc[t][o][oc].credit - 1;
      link[t][o].stage[link[t][o].count].flit := f;
      link[t][o].stage[link[t][o].count].vc := oc;
      link[t][o].count := link[t][o].count + 1;
    endif;

    if is_tail(f) then
      if o != PORT_LOCAL then
        undefine output_vc[t][o][oc].owner_port;
        undefine output_vc[t][o][oc].owner_class;
      endif;
      undefine input_vc[t][i][c].out_port;
      undefine input_vc[t][i][c].out_class;
    endif;
  end;
end;

-- oldest flit on a link reaches the far end's buffer
ruleset t: tile_t; o: link_t do
  rule "arrive"
    link[t][o].count > 0
  ==>
  begin
    write_flit(far_tile(t, o), far_port(o), link[t][o].stage[0].vc, link[t][o].stage[0].flit);
    if link[t][o].count = 2 then
      link[t][o].stage[0] := link[t][o].stage[1];
    endif;
    link[t][o].count := link[t][o].count - 1;
    undefine link[t][o].stage[link[t][o].count];
  end;
end;

-- credit pulse reaches the sender's counter
ruleset t: tile_t; i: port_t; c: class_t do
  rule "credit"
    credit_wire[t][i][c] > 0
  ==>
  var u: tile_t;
      o: link_t;
  begin
    credit_wire[t][i][c] := credit_wire[t][i][c] - 1;
    if i = PORT_LOCAL then
      if cluster_credit[t][c] = DEPTH then
        error "cluster credit beyond depth";
      endif;
      cluster_credit[t][c] := cluster_credit[t][c] + 1;
    else
      u := far_tile(t, i);
      o := far_port(i);
      if output_vc[u][o][c].credit = DEPTH then
        error "credit beyond depth";
      endif;
      output_vc[u][o][c].credit := output_vc[u][o][c].credit + 1;
    endif;
  end;
end;

rule "quiet"
  all_delivered()
==>
begin
end;

-- credits, flits on the wire, occupied entries and credits in flight add up to the depth
invariant "credit conservation"
  forall t: tile_t do forall o: link_t do forall c: class_t do
    !link_exists(t, o)
    | output_vc[t][o][c].credit
      + (link[t][o].count >= 1 & link[t][o].stage[0].vc = c ? 1 : 0)
      + (link[t][o].count = 2 & link[t][o].stage[1].vc = c ? 1 : 0)
      + input_vc[far_tile(t, o)][far_port(o)][c].count
      + credit_wire[far_tile(t, o)][far_port(o)][c]
      = DEPTH
  endforall endforall endforall;

invariant "output VC held by its owner only"
  forall t: tile_t do forall o: link_t do forall c: class_t do
    isundefined(output_vc[t][o][c].owner_port)
    | (input_vc[t][output_vc[t][o][c].owner_port][output_vc[t][o][c].owner_class].out_port = o
       & input_vc[t][output_vc[t][o][c].owner_port][output_vc[t][o][c].owner_class].out_class = c)
  endforall endforall endforall;

invariant "input VC holds what it owns"
  forall t: tile_t do forall i: port_t do forall c: class_t do
    isundefined(input_vc[t][i][c].out_port)
    | input_vc[t][i][c].out_port = PORT_LOCAL
    | (output_vc[t][input_vc[t][i][c].out_port][input_vc[t][i][c].out_class].owner_port = i
       & output_vc[t][input_vc[t][i][c].out_port][input_vc[t][i][c].out_class].owner_class = c)
  endforall endforall endforall;

-- Every rule moves a flit, a credit or an allocation forward, so the state
-- graph has no cycle and every path ends in a state without an enabled rule.
-- The stuck-state check then proves that every packet is delivered, which a
-- liveness property would prove twenty times slower.
