const
  BLOCKS: 4;                 -- RUN blocks in the stream
  BEATS: BLOCKS * 4;
  DEPTH: 9;                  -- replay buffer entries
  LANES: 4;                  -- readout registers, the largest accepted size
  LIMIT: 3;                  -- consecutive failures of one beat that make the tile fatal
  RESULTS: BLOCKS * LANES;

type
  beat_t: 0..BEATS-1;
  sent_t: 0..BEATS;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  unread_t: 0..LANES;
  fails_t: 0..LIMIT;
  result_t: 0..RESULTS;
  stage_t: 1..6;

  beat_reg_t: record
    valid: boolean;
    beat: beat_t;
    fault: boolean;          -- the beat was computed wrongly and its checks fail
  end;

  -- Data is reduced to beat numbers. An accumulator value is the run of beats
  -- that it holds, from its block's first beat to its last, and whether a
  -- faulty contribution went into it.
  acc_t: record
    last: beat_t;            -- last beat added since the block's first beat
    good: boolean;           -- no faulty contribution
  end;

  verdict_t: record
    valid: boolean;
    fail: boolean;
  end;

  state_t: record
    -- NOTCH
    sent: sent_t;            -- beats taken into T2
    t2: beat_reg_t;
    hold: boolean;
    bc_freeze: boolean;      -- broadcast freeze register of the notch
    tile_freeze: boolean;    -- the tile's freeze input
    -- TILE PIPELINE
    port: beat_reg_t;        -- edge 0
    lane: array [stage_t] of beat_reg_t;
    acc: acc_t;              -- running accumulator, stage 5
    done: acc_t;             -- stage 6 copy of the accumulator
    verdict: verdict_t;      -- edge 7
    checkpoint: acc_t;
    -- REPLAY BUFFER
    entry: array [slot_t] of beat_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
    reissue_slot: slot_t;
    reissue_left: count_t;
    rpl_req: boolean;
    fails: fails_t;
    fatal: boolean;
    -- READOUT
    readout: acc_t;
    unread: unread_t;        -- readout registers not yet taken by the converter
    results: result_t;       -- results that left the converter
    -- CHECKS ONLY
    failed_beat: beat_t;     -- beat of the last failed verdict while fails > 0
  end;

var
  s: state_t;

-- HELPERS

function is_first(b: beat_t): boolean;
begin
  return b % 4 = 0;
end;

function is_last(b: beat_t): boolean;
begin
  return b % 4 = 3;
end;

procedure clear_stage(var r: beat_reg_t);
begin
  r.valid := false;
  undefine r.beat;
  undefine r.fault;
end;

-- INITIAL STATE

startstate "reset"
begin
  undefine s;
  s.sent := 0;
  clear_stage(s.t2);
  s.hold := false;
  s.bc_freeze := false;
  s.tile_freeze := false;
  clear_stage(s.port);
  for i: stage_t do
    clear_stage(s.lane[i]);
  end;
  s.verdict.valid := false;
  s.verdict.fail := false;
  s.head := 0;
  s.tail := 0;
  s.count := 0;
  s.reissue_slot := 0;
  s.reissue_left := 0;
  s.rpl_req := false;
  s.fails := 0;
  s.fatal := false;
  s.unread := 0;
  s.results := 0;
end;

-- ONE CLOCK EDGE
-- Inputs chosen freely at every edge: the global freeze and the tile's own
-- freeze as the notch would register them, the rpl_req of the other tiles,
-- whether T1 offers the next beat, and whether the beat that is accumulated
-- at this edge is hit by a fault.

ruleset freeze_in: boolean; own_freeze_in: boolean; other_rpl_req: boolean;
        offer: boolean; fault: boolean do
rule "clock edge"
  true
==>
var
  c: state_t;
  bc_valid: boolean;
  flush: boolean;
  take: boolean;
  pass: boolean;
  fail: boolean;
  pop: boolean;
  push: boolean;
  issue: beat_reg_t;
  reading: boolean;
begin
  c := s;

  -- Broadcast as presented to the tile, masked by both notch registers
  bc_valid := c.t2.valid & !c.hold & !c.bc_freeze;
  -- The tiles that do not replay follow the broadcast freeze register.
  assert !(bc_valid & c.tile_freeze) "beat presented to a frozen tile";
  assert !(bc_valid & c.bc_freeze) "beat presented while the other tiles are frozen";

  if !c.tile_freeze & !c.fatal then

    -- VERDICT
    flush := c.verdict.valid & c.verdict.fail;
    take := c.lane[6].valid & !flush;
    pass := take & !c.lane[6].fault;
    fail := take & c.lane[6].fault;
    pop := pass;
    push := bc_valid;

    if take then
      assert c.count > 0 & c.entry[c.head] = c.lane[6].beat "verdict not for the oldest unverified beat";
    end;

    s.verdict.valid := take;
    s.verdict.fail := fail;

    if pass then
      assert c.done.good & c.done.last = c.lane[6].beat "checkpoint takes a wrong value";
      s.checkpoint := c.done;
      s.fails := 0;
      undefine s.failed_beat;
    end;

    if fail then
      if c.fails > 0 then
        assert c.failed_beat = c.lane[6].beat "consecutive failures of different beats";
      end;
      s.failed_beat := c.lane[6].beat;
      if c.fails + 1 = LIMIT then
        s.fatal := true;
        s.fails := LIMIT;
      else
        s.fails := c.fails + 1;
      end;
    end;

    -- READOUT AND CONVERTER
    -- A readout register read at the edge that reloads it gives the old value.
    reading := c.unread > 0;
    if reading then
      assert c.readout.good "unverified value read out";
      assert c.readout.last = (c.results / LANES) * 4 + 3 "result from the wrong block";
      s.results := c.results + 1;
      s.unread := c.unread - 1;
      if c.unread = 1 then
        undefine s.readout;
      end;
    end;

    if pass & is_last(c.lane[6].beat) then
      assert s.unread = 0 "readout register overwritten before it was read";
      s.readout := c.done;
      s.unread := LANES;
    end;

    -- LANE STAGES
    if flush then
      for i: stage_t do
        clear_stage(s.lane[i]);
      end;
      undefine s.done;
      s.acc := c.checkpoint;
    else
      s.lane[6] := c.lane[5];
      if c.lane[5].valid then
        s.done := c.acc;
      else
        undefine s.done;
      end;

      s.lane[5] := c.lane[4];
      if c.lane[4].valid then
        if is_first(c.lane[4].beat) then
          assert c.lane[4].beat = 0 | (!isundefined(c.acc.last) & c.acc.last + 1 = c.lane[4].beat) "block started out of order";
          s.acc.good := !fault;
        else
          assert !isundefined(c.acc.last) & c.acc.last + 1 = c.lane[4].beat "beat accumulated out of order";
          s.acc.good := c.acc.good & !fault;
        end;
        s.acc.last := c.lane[4].beat;
        s.lane[5].fault := fault;
      end;

      s.lane[4] := c.lane[3];
      s.lane[3] := c.lane[2];
      s.lane[2] := c.lane[1];
    end;

    -- ISSUE
    clear_stage(issue);
    if flush then
      s.reissue_slot := c.head;
    elsif c.rpl_req then
      if c.reissue_left > 0 then
        issue.valid := true;
        issue.beat := c.entry[c.reissue_slot];
        issue.fault := false;
        s.reissue_slot := (c.reissue_slot + 1) % DEPTH;
        s.reissue_left := c.reissue_left - 1;
      end;
    elsif c.port.valid then
      issue := c.port;
      issue.fault := false;
    end;
    if !flush then
      s.lane[1] := issue;
    end;

    -- PORT REGISTER AND BUFFER WRITE
    if bc_valid then
      s.port := c.t2;
    else
      clear_stage(s.port);
    end;

    if pop then
      undefine s.entry[c.head];
      s.head := (c.head + 1) % DEPTH;
    end;
    if push then
      assert c.count - (pop ? 1 : 0) < DEPTH "replay buffer overflow";
      s.entry[c.tail] := c.t2.beat;
      s.tail := (c.tail + 1) % DEPTH;
    end;
    s.count := c.count + (push ? 1 : 0) - (pop ? 1 : 0);

    if flush then
      s.reissue_left := s.count;
    end;

    -- REPLAY REQUEST
    if s.fatal then
      s.rpl_req := true;
    elsif c.rpl_req then
      if s.count = 0 then
        assert s.reissue_left = 0 & !s.lane[1].valid & !s.lane[2].valid & !s.lane[3].valid
             & !s.lane[4].valid & !s.lane[5].valid & !s.lane[6].valid "rpl_req dropped with beats in flight";
        s.rpl_req := false;
      end;
    else
      s.rpl_req := fail;
    end;

    if !s.rpl_req then
      s.reissue_left := 0;
      s.reissue_slot := 0;
    end;
  end;

  -- NOTCH REGISTERS
  -- T2 keeps its beat while held or frozen, and the hold follows rpl_req by one edge.
  if !c.hold & !c.bc_freeze then
    if offer & c.sent < BEATS then
      s.t2.valid := true;
      s.t2.beat := c.sent;
      s.t2.fault := false;
      s.sent := c.sent + 1;
    else
      clear_stage(s.t2);
    end;
  end;
  s.hold := c.rpl_req | other_rpl_req;
  s.bc_freeze := freeze_in;
  s.tile_freeze := c.rpl_req ? own_freeze_in : freeze_in;
end;
end;

-- PROPERTIES

invariant "unverified beats fit the replay buffer"
  s.count <= DEPTH;

invariant "no beat outside the buffer window"
  s.count = 0 | !isundefined(s.entry[s.head]);

invariant "fatal keeps rpl_req"
  !s.fatal | s.rpl_req;

liveness "every result leaves or the tile is fatal"
  s.fatal | (s.results = RESULTS & s.count = 0 & !s.rpl_req);
