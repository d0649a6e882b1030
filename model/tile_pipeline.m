-- Credit, RC, VA and SA pipeline of one tile, one rule per clock cycle

const
  DEPTH: 1;
  INPUTS: 2;
  OUTPUTS: 2;
  CLASSES: 3;
  ACTIVE_VCS: 2;
  INPUT_DELAY: 1;
  CREDIT_STAGES: 0;
  RETURN_DELAY: 1;
  STREAK_GOAL: 4;
  QUICK_TURN_EXPECTED: 0;
  RATE_EXPECTED: 0;

  -- 1: upstream sends whenever it can and downstream returns credits at the
  -- shortest loop; 0: both are free choices of the environment
  SATURATE: 0;
  ADAPTIVE: 1;
  VALIANT_BIAS: 0;

  HEAD: 0;
  BODY: 1;
  TAIL: 2;
  SINGLE: 3;

type
  class_t: 0..CLASSES-1;
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  input_vc_index_t: 0..INPUTS*ACTIVE_VCS-1;
  active_t: 0..ACTIVE_VCS-1;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  kind_t: HEAD..SINGLE;
  gap_t: 0..3;
  streak_t: 0..STREAK_GOAL;

  flit_t: record
    vc: class_t;
    kind: kind_t;
  end;

  input_vc_t: record
    count: count_t;
    entry: array [slot_t] of kind_t;
    route_port: output_t;
    route_class: class_t;
    held_port: output_t;
    held_class: class_t;
    since_tail: gap_t;
  end;

  output_vc_t: record
    credit: count_t;
    owner: input_vc_index_t;
    pointer: input_vc_index_t;
    downstream: count_t;
  end;

  input_port_t: record
    vc: array [class_t] of input_vc_t;
    pointer: active_t;
    credit_line: array [0..CREDIT_STAGES] of array [class_t] of boolean;
    upstream_credit: array [class_t] of count_t;
    upstream_open: array [class_t] of boolean;
    upstream_pointer: class_t;
    arriving: array [0..INPUT_DELAY-1] of flit_t;
  end;

  output_port_t: record
    vc: array [class_t] of output_vc_t;
    pointer: input_t;
    switched: flit_t;
    crossbar: flit_t;
    output: flit_t;
    returning: array [0..RETURN_DELAY-1] of class_t;
    streak: streak_t;
  end;

  tile_t: record
    input: array [input_t] of input_port_t;
    output: array [output_t] of output_port_t;
  end;

var
  s: tile_t;
  quick_turn: boolean;

function packet_length(i: input_t): 1..2;
begin
  if SATURATE = 1 | i = 1 then return 1; endif;
  return 2;
end;

function is_head(k: kind_t): boolean;
begin
  return k = HEAD | k = SINGLE;
end;

function is_tail(k: kind_t): boolean;
begin
  return k = TAIL | k = SINGLE;
end;

-- oldest head of a VC that holds no output VC yet, DEPTH when none
function candidate(v: input_vc_t): 0..DEPTH;
var passed: boolean;
begin
  passed := isundefined(v.held_port);
  for k: slot_t do
    if k < v.count then
      if passed & is_head(v.entry[k]) then
        return k;
      endif;
      if is_tail(v.entry[k]) then
        passed := true;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- every class routes to output 0; class 0 may take output 1 in class 1
function valiant(t: tile_t): boolean;
var occupied_minimal: 0..DEPTH;
    occupied_valiant: 0..DEPTH;
begin
  if ADAPTIVE = 0 | OUTPUTS < 2 then return false; endif;
  occupied_minimal := DEPTH - t.output[0].vc[0].credit;
  occupied_valiant := DEPTH - t.output[1].vc[1].credit;
  return occupied_minimal > occupied_valiant + VALIANT_BIAS;
end;

function busy(t: tile_t): boolean;
begin
  return exists i: input_t do
           exists c: class_t do t.input[i].vc[c].count > 0 | t.input[i].upstream_open[c] endexists
           | exists k: 0..INPUT_DELAY-1 do !isundefined(t.input[i].arriving[k].vc) endexists
         endexists
         | exists o: output_t do
             !isundefined(t.output[o].switched.vc) | !isundefined(t.output[o].crossbar.vc)
             | !isundefined(t.output[o].output.vc)
           endexists;
end;

startstate
begin
  for i: input_t do
    for c: class_t do
      s.input[i].vc[c].count := 0;
      s.input[i].upstream_credit[c] := DEPTH;
      s.input[i].upstream_open[c] := false;
      for k: 0..CREDIT_STAGES do
        s.input[i].credit_line[k][c] := false;
      endfor;
    endfor;
    s.input[i].pointer := 0;
    s.input[i].upstream_pointer := 0;
  endfor;
  for o: output_t do
    for c: class_t do
      s.output[o].vc[c].credit := DEPTH;
      s.output[o].vc[c].pointer := 0;
      s.output[o].vc[c].downstream := 0;
    endfor;
    s.output[o].pointer := 0;
    s.output[o].streak := 0;
  endfor;
  quick_turn := false;
end;

-- send[i]: 0 or 1 + the VC the upstream of input i sends on; release: 0 or
-- 1 + the VC of output 0 whose downstream frees an entry. The downstream of
-- output 1 frees every entry in the cycle after it is written, and input 1
-- sends on VC 0 only.
ruleset send0: 0..ACTIVE_VCS; send1: 0..ACTIVE_VCS; release: 0..ACTIVE_VCS do
  rule "cycle"
    (SATURATE = 0 | (send0 = 0 & send1 = 0 & release = 0))
    & (INPUTS > 1 | send1 = 0)
    & send1 <= 1
  ==>
  var n: tile_t;
      k: 0..DEPTH;
      va_port: output_t;
      va_class: class_t;
      requester: input_vc_index_t;
      sa_request: array [input_t] of class_t;
      sa_winner: array [output_t] of input_t;
      c: class_t;
      i: input_t;
      hp: output_t;
      hc: class_t;
      kind: kind_t;
      increment: 0..1;
      decrement: 0..1;
      send: 0..CLASSES;
      arrival: flit_t;
      pulse: boolean;
      seen: boolean;
  begin
    n := s;

    -- route computation from live credits
    for i: input_t do
      for c: class_t do
        k := candidate(s.input[i].vc[c]);
        if k = DEPTH then
          undefine n.input[i].vc[c].route_port;
          undefine n.input[i].vc[c].route_class;
        elsif c = 0 & valiant(s) then
          n.input[i].vc[c].route_port := 1;
          n.input[i].vc[c].route_class := 1;
        else
          n.input[i].vc[c].route_port := 0;
          n.input[i].vc[c].route_class := c;
        endif;
      endfor;
    endfor;

    -- VC allocation, round robin per output VC
    for o: output_t do
      for oc: class_t do
        if isundefined(s.output[o].vc[oc].owner) then
          seen := false;
          for step: input_vc_index_t do
            requester := (s.output[o].vc[oc].pointer + 1 + step) % (INPUTS * ACTIVE_VCS);
            i := requester / ACTIVE_VCS;
            c := requester % ACTIVE_VCS;
            if !seen
               & isundefined(s.input[i].vc[c].held_port)
               & !isundefined(s.input[i].vc[c].route_port) then
              if s.input[i].vc[c].route_port = o & s.input[i].vc[c].route_class = oc then
                seen := true;
                n.output[o].vc[oc].owner := requester;
                n.output[o].vc[oc].pointer := requester;
                n.input[i].vc[c].held_port := o;
                n.input[i].vc[c].held_class := oc;
              endif;
            endif;
          endfor;
        endif;
      endfor;
    endfor;

    -- switch allocation, input first, live credits
    for i: input_t do
      undefine sa_request[i];
      for step: active_t do
        c := (s.input[i].pointer + 1 + step) % ACTIVE_VCS;
        if isundefined(sa_request[i])
           & !isundefined(s.input[i].vc[c].held_port)
           & s.input[i].vc[c].count > 0 then
          if s.output[s.input[i].vc[c].held_port].vc[s.input[i].vc[c].held_class].credit > 0 then
            sa_request[i] := c;
          endif;
        endif;
      endfor;
    endfor;
    for o: output_t do
      undefine sa_winner[o];
      for step: input_t do
        i := (s.output[o].pointer + 1 + step) % INPUTS;
        if isundefined(sa_winner[o]) & !isundefined(sa_request[i]) then
          if s.input[i].vc[sa_request[i]].held_port = o then
            sa_winner[o] := i;
          endif;
        endif;
      endfor;
    endfor;

    -- ST and LT registers
    for o: output_t do
      n.output[o].output := s.output[o].crossbar;
      n.output[o].crossbar := s.output[o].switched;
      undefine n.output[o].switched;
    endfor;

    -- SA grant: read pointer, credit to upstream, output credit
    for i: input_t do
      for c: class_t do
        if !isundefined(s.input[i].vc[c].since_tail) then
          if s.input[i].vc[c].since_tail < 3 then
            n.input[i].vc[c].since_tail := s.input[i].vc[c].since_tail + 1;
          endif;
        endif;
      endfor;
      for c: class_t do
        n.input[i].credit_line[0][c] := false;
      endfor;
    endfor;
    for o: output_t do
      if !isundefined(sa_winner[o]) then
        i := sa_winner[o];
        c := sa_request[i];
        hp := s.input[i].vc[c].held_port;
        hc := s.input[i].vc[c].held_class;
        kind := s.input[i].vc[c].entry[0];
        n.input[i].pointer := c;
        n.output[o].pointer := i;

        if is_head(kind) & !isundefined(s.input[i].vc[c].since_tail) then
          -- since_tail counts edges after the tail's grant, so 1 is a head granted two cycles after it
          if s.input[i].vc[c].since_tail < 1 then
            error "next head switched in the cycle after the tail";
          endif;
          if s.input[i].vc[c].since_tail = 1 then
            quick_turn := true;
          endif;
        endif;

        for m: slot_t do
          if m + 1 < s.input[i].vc[c].count then
            n.input[i].vc[c].entry[m] := s.input[i].vc[c].entry[m + 1];
          endif;
        endfor;
        undefine n.input[i].vc[c].entry[s.input[i].vc[c].count - 1];
        n.input[i].vc[c].count := s.input[i].vc[c].count - 1;
        n.input[i].credit_line[0][c] := true;

        n.output[o].switched.vc := hc;
        n.output[o].switched.kind := kind;

        if is_tail(kind) then
          undefine n.input[i].vc[c].held_port;
          undefine n.input[i].vc[c].held_class;
          undefine n.output[hp].vc[hc].owner;
          n.input[i].vc[c].since_tail := 0;
        endif;
      endif;
    endfor;

    -- credit counters: SA decrement and the downstream's pulse in one edge
    for o: output_t do
      for oc: class_t do
        decrement := 0;
        if !isundefined(sa_winner[o]) then
          if s.input[sa_winner[o]].vc[sa_request[sa_winner[o]]].held_class = oc then
            decrement := 1;
          endif;
        endif;

        if SATURATE = 1 then
          pulse := false;
          if !isundefined(s.output[o].returning[RETURN_DELAY-1]) then
            pulse := s.output[o].returning[RETURN_DELAY-1] = oc;
          endif;
        else
          pulse := (o > 0 | release = 1 + oc);
          if pulse & s.output[o].vc[oc].downstream = 0 then
            pulse := false;
          endif;
        endif;
        increment := (pulse ? 1 : 0);

        if s.output[o].vc[oc].credit + increment - decrement > DEPTH then
          error "credit counter above depth";
        endif;
        if s.output[o].vc[oc].credit + increment < decrement then
          error "credit counter below zero";
        endif;
        n.output[o].vc[oc].credit := s.output[o].vc[oc].credit + increment - decrement;

        if SATURATE = 0 then
          n.output[o].vc[oc].downstream := s.output[o].vc[oc].downstream - increment;
          if !isundefined(s.output[o].output.vc) then
            if s.output[o].output.vc = oc then
              n.output[o].vc[oc].downstream := n.output[o].vc[oc].downstream + 1;
            endif;
          endif;
        endif;
      endfor;

      -- downstream of a free-flowing neighbour
      if SATURATE = 1 then
        for m: 1..RETURN_DELAY do
          if m < RETURN_DELAY then
            if isundefined(s.output[o].returning[m - 1]) then
              undefine n.output[o].returning[m];
            else
              n.output[o].returning[m] := s.output[o].returning[m - 1];
            endif;
          endif;
        endfor;
        if isundefined(s.output[o].output.vc) then
          undefine n.output[o].returning[0];
        else
          n.output[o].returning[0] := s.output[o].output.vc;
        endif;
      endif;

      -- rate and turn records stay idle in the contention run
      if SATURATE = 0 then
      elsif isundefined(s.output[o].output.vc) then
        n.output[o].streak := 0;
      elsif s.output[o].streak < STREAK_GOAL then
        n.output[o].streak := s.output[o].streak + 1;
      endif;
    endfor;

    -- input side: buffer write, upstream counter, upstream send
    for i: input_t do
      arrival := s.input[i].arriving[INPUT_DELAY-1];
      if !isundefined(arrival.vc) then
        c := arrival.vc;
        if n.input[i].vc[c].count = DEPTH then
          error "flit arrives at a full VC";
        endif;
        n.input[i].vc[c].entry[n.input[i].vc[c].count] := arrival.kind;
        n.input[i].vc[c].count := n.input[i].vc[c].count + 1;
      endif;

      for m: 1..INPUT_DELAY do
        if m < INPUT_DELAY then
          n.input[i].arriving[m] := s.input[i].arriving[m - 1];
        endif;
      endfor;
      undefine n.input[i].arriving[0];

      for m: 1..CREDIT_STAGES + 1 do
        if m <= CREDIT_STAGES then
          n.input[i].credit_line[m] := s.input[i].credit_line[m - 1];
        endif;
      endfor;

      if SATURATE = 1 then
        send := 0;
        for step: class_t do
          c := (s.input[i].upstream_pointer + 1 + step) % CLASSES;
          if send = 0 & c < ACTIVE_VCS & s.input[i].upstream_credit[c] > 0 then
            send := c + 1;
          endif;
        endfor;
      else
        send := (i = 0 ? send0 : send1);
        if send > 0 then
          if s.input[i].upstream_credit[send - 1] = 0 then
            send := 0;
          endif;
        endif;
        -- a packet, once started, is finished on its VC before another VC is used
        for m: class_t do
          if s.input[i].upstream_open[m] & send != m + 1 then
            send := 0;
          endif;
        endfor;
      endif;

      for m: class_t do
        decrement := 0;
        if send = m + 1 then decrement := 1; endif;
        increment := (s.input[i].credit_line[CREDIT_STAGES][m] ? 1 : 0);
        if s.input[i].upstream_credit[m] + increment - decrement > DEPTH then
          error "upstream credit counter above depth";
        endif;
        n.input[i].upstream_credit[m] := s.input[i].upstream_credit[m] + increment - decrement;
      endfor;

      if send > 0 then
        c := send - 1;
        if SATURATE = 1 then
          n.input[i].upstream_pointer := c;
        endif;
        n.input[i].arriving[0].vc := c;
        if packet_length(i) = 1 then
          n.input[i].arriving[0].kind := SINGLE;
        elsif s.input[i].upstream_open[c] then
          n.input[i].arriving[0].kind := TAIL;
          n.input[i].upstream_open[c] := false;
        else
          n.input[i].arriving[0].kind := HEAD;
          n.input[i].upstream_open[c] := true;
        endif;
      endif;
    endfor;

    s := n;
  end;
end;

invariant "output VC held by one input VC"
  forall o: output_t do forall oc: class_t do
    isundefined(s.output[o].vc[oc].owner)
    | (s.input[s.output[o].vc[oc].owner / ACTIVE_VCS].vc[s.output[o].vc[oc].owner % ACTIVE_VCS].held_port = o
       & s.input[s.output[o].vc[oc].owner / ACTIVE_VCS].vc[s.output[o].vc[oc].owner % ACTIVE_VCS].held_class = oc)
  endforall endforall;

invariant "input VC holds at most one output VC"
  forall i: input_t do forall c: class_t do
    isundefined(s.input[i].vc[c].held_port)
    | (!isundefined(s.output[s.input[i].vc[c].held_port].vc[s.input[i].vc[c].held_class].owner)
       & s.output[s.input[i].vc[c].held_port].vc[s.input[i].vc[c].held_class].owner = i * ACTIVE_VCS + c)
  endforall endforall;

invariant "class never falls"
  forall i: input_t do forall c: class_t do
    isundefined(s.input[i].vc[c].held_class) | s.input[i].vc[c].held_class >= c
  endforall endforall;

cover "next head switched two cycles after the tail"
  quick_turn | QUICK_TURN_EXPECTED = 0;

cover "one flit per cycle sustained"
  RATE_EXPECTED = 0 | exists o: output_t do s.output[o].streak = STREAK_GOAL endexists;

liveness "traffic drains"
  SATURATE = 1 | !busy(s);
