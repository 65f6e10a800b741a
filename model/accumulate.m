-- ============================================================================
-- accumulate.m : accumulate pipeline, cycle by cycle, both LANES values
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  CLUSTERS : 3;    -- 8 in the design, cluster 0 replaces and the last drains
  WORDS    : 3;    -- 4,096 in the design
  SHORTEST : 1;    -- words in the shortest granule, 2 in a legal job
  LAST     : CLUSTERS - 1;
  MUTANT   : 0;    -- known-bad variants for the mutant run, 0 is the design

type
  cluster_t : 0..CLUSTERS-1;
  word_t    : 0..WORDS-1;
  lane_t    : 0..1;
  lanes_t   : 1..2;
  granule_t : SHORTEST..WORDS;
  flit_t    : 0..CLUSTERS * WORDS * 2;
  wait_t    : 0..2;

  -- An FP32 value is abstracted to the set of clusters it holds. A stale
  -- value is a word never written in this job or read while being written.
  value_t : record
    has   : array [cluster_t] of boolean;
    stale : boolean;
  end;

  pair_t : array [lane_t] of value_t;

  -- At LANES = 2 a stage holds both lanes of a word and lane is 0. At
  -- LANES = 1 it holds the lane named by lane, and the other is undefined.
  stage_t : record
    valid   : boolean;
    word    : word_t;
    lane    : lane_t;
    cluster : cluster_t;
    data    : pair_t;
    fresh   : boolean;    -- read one edge after a write of its key
  end;

  source_t : enum { FROM_ZERO, FROM_RES, FROM_WR, FROM_H1, FROM_H2,
                    FROM_BANK_FRESH, FROM_BANK };

var
  lanes      : lanes_t;
  job_active : boolean;
  granule    : granule_t;
  next_flit  : flit_t;
  drained    : array [word_t] of array [lane_t] of boolean;

  rx         : stage_t;
  rx_wait    : wait_t;
  s1         : stage_t;    -- macro read register, control beside it
  rd         : stage_t;
  op         : stage_t;
  ad         : stage_t;
  res        : stage_t;
  wr         : stage_t;
  h1         : stage_t;
  h2         : stage_t;
  bank       : array [word_t] of pair_t;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function flits_per_word() : 1..2;
begin
  return 3 - lanes;
end;

function job_flits() : flit_t;
begin
  return CLUSTERS * granule * flits_per_word();
end;

function lane_on(s : stage_t; l : lane_t) : boolean;
begin
  return lanes = 2 | s.lane = l;
end;

-- Compare key: the word at LANES = 2, the word and lane at LANES = 1
function same_key(a : stage_t; b : stage_t) : boolean;
begin
  return a.valid & b.valid & a.word = b.word & (lanes = 2 | a.lane = b.lane);
end;

procedure make_empty(var v : value_t; stale : boolean);
begin
  for k : cluster_t do
    v.has[k] := false;
  end;
  v.stale := stale;
end;

procedure empty_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_pipeline();
begin
  empty_stage(rx);
  rx_wait := 0;
  empty_stage(s1);
  empty_stage(rd);
  empty_stage(op);
  empty_stage(ad);
  empty_stage(res);
  empty_stage(wr);
  empty_stage(h1);
  empty_stage(h2);
end;

procedure end_job();
begin
  job_active := false;
  undefine granule;
  next_flit := 0;
  for w : word_t do
    for l : lane_t do
      drained[w][l] := false;
    end;
  end;
end;

-- The banks are never cleared, so every word starts stale.
ruleset lane_count : lanes_t do
  startstate "reset"
    lanes := lane_count;
    end_job();
    clear_pipeline();
    for w : word_t do
      for l : lane_t do
        make_empty(bank[w][l], true);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Jobs
-- ---------------------------------------------------------------------------

-- A job sends every cluster's flits for words 0 to granule-1 in turn, as the
-- sequencer delivers a granule. A granule of one word is shorter than any
-- legal job and is kept to make distance 1 occur.
ruleset words : granule_t do
  rule "start"
    !job_active & !rx.valid & !s1.valid & !rd.valid & !op.valid
    & !ad.valid & !res.valid & !wr.valid
  ==>
  begin
    job_active := true;
    granule := words;
  end;
end;

rule "done"
  job_active & next_flit = job_flits()
  & !rx.valid & !s1.valid & !rd.valid & !op.valid & !ad.valid & !res.valid
  & !wr.valid
==>
begin
  for w : word_t do
    for l : lane_t do
      assert (w < granule & l < flits_per_word()) -> drained[w][l]
        "element of the job never drained";
    end;
  end;
  end_job();
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- arrive chooses whether the crossbar offers the next flit at this edge.
ruleset arrive : boolean do
  rule "clock"
    true
  ==>
  var
    stall   : boolean;
    leave   : boolean;
    writer  : stage_t;
    source  : source_t;
    operand : pair_t;
    next_rx : stage_t;
    next_s1 : stage_t;
    next_op : stage_t;
    next_wr : stage_t;
    within  : 0..WORDS * 2;
  begin

    -- Hazard stall in RX
    stall := same_key(rx, s1) | (same_key(rx, rd) & MUTANT != 3);
    leave := rx.valid & !stall;

    -- Six-way select and add, in the SEL cycle of the flit in RD
    empty_stage(next_op);
    if rd.valid then
      if rd.cluster = 0 then
        source := FROM_ZERO;
      elsif same_key(rd, res) then
        source := FROM_RES;
      elsif same_key(rd, wr) then
        source := FROM_WR;
      elsif same_key(rd, h1) then
        source := FROM_H1;
      elsif same_key(rd, h2) then
        source := FROM_H2;
      elsif rd.fresh then
        source := FROM_BANK_FRESH;
      else
        source := FROM_BANK;
      end;

      for l : lane_t do
        if lane_on(rd, l) then
          switch source
            case FROM_ZERO:       make_empty(operand[l], false);
            case FROM_RES:        operand[l] := res.data[l];
            case FROM_WR:         operand[l] := wr.data[l];
            case FROM_H1:         operand[l] := h1.data[l];
            case FROM_H2:         operand[l] := h2.data[l];
            else                  operand[l] := rd.data[l];
          end;
          assert !operand[l].stale "stale word used as an operand";
          for k : cluster_t do
            assert operand[l].has[k] = (k < rd.cluster)
              "operand does not hold exactly the earlier clusters";
          end;
          operand[l].has[rd.cluster] := true;
        else
          undefine operand[l];
        end;
      end;

      next_op := rd;
      next_op.data := operand;
      undefine next_op.fresh;

      if lanes = 2 then
        switch source
          case FROM_ZERO:       cover "2 lanes: cluster 0 replaces the word" true;
          case FROM_RES:        cover "2 lanes: distance 3, forward from RES" true;
          case FROM_WR:         cover "2 lanes: distance 4, forward from WR" true;
          case FROM_H1:         cover "2 lanes: distance 5, forward from H1" true;
          case FROM_H2:         cover "2 lanes: distance 6, forward from H2" true;
          case FROM_BANK_FRESH: cover "2 lanes: distance 7, bank read after write" true;
          case FROM_BANK:       cover "2 lanes: distance 8 or more, bank read" true;
        end;
      else
        switch source
          case FROM_ZERO:       cover "1 lane: cluster 0 replaces the word" true;
          case FROM_RES:        cover "1 lane: distance 3, forward from RES" true;
          case FROM_WR:         cover "1 lane: distance 4, forward from WR" true;
          case FROM_H1:         cover "1 lane: distance 5, forward from H1" true;
          case FROM_H2:         cover "1 lane: distance 6, forward from H2" true;
          case FROM_BANK_FRESH: cover "1 lane: distance 7, bank read after write" true;
          case FROM_BANK:       cover "1 lane: distance 8 or more, bank read" true;
        end;
      end;
    end;

    -- Drain the last cluster, write back the others
    empty_stage(next_wr);
    if res.valid then
      if res.cluster = LAST then
        for l : lane_t do
          if lane_on(res, l) then
            assert !drained[res.word][l] "element drained twice";
            assert !res.data[l].stale
                   & forall k : cluster_t do res.data[l].has[k] end
              "drained element lacks a cluster";
            drained[res.word][l] := true;
          end;
        end;
      else
        next_wr := res;
      end;
    end;

    -- Bank write captured at this edge. The wrong variants write through
    -- H1 (edge 8) or write both lanes at LANES = 1.
    if MUTANT = 2 then
      writer := h1;
    else
      writer := wr;
    end;

    -- Bank read captured at this edge. A read of the word being written
    -- returns a stale value.
    empty_stage(next_s1);
    if leave then
      next_s1 := rx;
      next_s1.data := bank[rx.word];
      for l : lane_t do
        if writer.valid & writer.word = rx.word
           & (lane_on(writer, l) | MUTANT = 1) then
          make_empty(next_s1.data[l], true);
        end;
        if !lane_on(rx, l) then
          undefine next_s1.data[l];
        end;
      end;
      next_s1.fresh := same_key(h1, rx);
      -- At LANES = 1 the other lane always sits between two flits of one
      -- key, so distance 1 occurs only at LANES = 2.
      if rx_wait = 2 then
        cover "2 lanes: distance 1, two stall cycles" lanes = 2;
      end;
      if rx_wait = 1 then
        if lanes = 2 then
          cover "2 lanes: distance 2, one stall cycle" true;
        else
          cover "1 lane: distance 2, one stall cycle" true;
        end;
      end;
      if lanes = 1 & s1.valid & s1.word = rx.word & s1.lane != rx.lane then
        cover "1 lane: other lane of the word one cycle ahead, no stall" true;
      end;
    end;

    if writer.valid then
      for l : lane_t do
        if lane_on(writer, l) then
          bank[writer.word][l] := writer.data[l];
        elsif MUTANT = 1 then
          make_empty(bank[writer.word][l], true);
        end;
      end;
    end;

    -- Receive register, held on a stall
    next_rx := rx;
    if stall then
      assert rx_wait < 2 "flit held in RX for more than two cycles";
      rx_wait := rx_wait + 1;
    else
      empty_stage(next_rx);
      rx_wait := 0;
      if arrive & job_active & next_flit < job_flits() then
        within := next_flit % (granule * flits_per_word());
        next_rx.valid := true;
        next_rx.cluster := next_flit / (granule * flits_per_word());
        next_rx.word := within / flits_per_word();
        next_rx.lane := within % flits_per_word();
        next_flit := next_flit + 1;
      end;
    end;

    -- Register updates
    h2 := h1;
    h1 := wr;
    wr := next_wr;
    res := ad;
    ad := op;
    op := next_op;
    rd := s1;
    s1 := next_s1;
    rx := next_rx;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

liveness "every job finishes"
  !job_active;
