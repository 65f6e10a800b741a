-- ============================================================================
-- ordering.m : cluster order through crossbar and sequencer turns
-- ============================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  CLUSTERS     : 3;    -- 8 in the design
  DESTINATIONS : 2;    -- 8 in the design
  GRANULE      : 2;    -- words per granule, 8 in the design
  MAX_LENGTH   : 5;    -- words, so the last granule can be short
  MAX_FLITS    : 2 * MAX_LENGTH;
  DEPTH        : 2;    -- skid buffer entries
  DRAIN_DEPTH  : 2;    -- drain FIFO entries
  MUTANT       : 0;    -- known-bad variants for the mutant run, 0 is the design

type
  cluster_t : 0..CLUSTERS-1;
  dest_t    : 0..DESTINATIONS-1;
  word_t    : 0..MAX_LENGTH-1;
  length_t  : 1..MAX_LENGTH;
  count_t   : 0..MAX_LENGTH;
  lanes_t   : 1..2;
  lane_t    : 0..1;
  flits_t   : 0..MAX_FLITS;

  -- At LANES = 2 a flit holds both lanes of its word and lane is 0. The
  -- flit carries no cluster number, so source is for the checks only.
  flit_t : record
    word        : word_t;
    lane        : lane_t;
    granule_end : boolean;
    job_end     : boolean;
    source      : cluster_t;
  end;

  queue_t : record
    entry : array [0..DEPTH-1] of flit_t;
    count : 0..DEPTH;
  end;

var
  active      : boolean;
  length      : length_t;
  lanes       : lanes_t;
  sent        : array [cluster_t] of flits_t;
  source_q    : array [cluster_t] of queue_t;
  turn        : array [dest_t] of cluster_t;
  mux_q       : array [dest_t] of queue_t;
  rx_valid    : array [dest_t] of boolean;
  rx          : array [dest_t] of flit_t;
  rx_turn     : array [dest_t] of cluster_t;
  applied     : array [word_t] of array [lane_t] of 0..CLUSTERS;
  drain_count : array [dest_t] of 0..DRAIN_DEPTH;
  drain_ready : array [dest_t] of 0..DRAIN_DEPTH;
  drained     : count_t;

-- ---------------------------------------------------------------------------
-- Functions
-- ---------------------------------------------------------------------------

function home(word : word_t) : dest_t;
begin
  return (word / GRANULE) % DESTINATIONS;
end;

-- At LANES = 1 a word travels as two flits, lane 0 first.
function flits_per_word() : 1..2;
begin
  return 3 - lanes;
end;

function next_cluster(cluster : cluster_t) : cluster_t;
begin
  if cluster = CLUSTERS-1 then
    return 0;
  end;
  return cluster + 1;
end;

procedure push(var queue : queue_t; flit : flit_t);
begin
  assert queue.count < DEPTH "push into a full queue";
  queue.entry[queue.count] := flit;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  assert queue.count > 0 "pop from an empty queue";
  for i : 0..DEPTH-2 do
    queue.entry[i] := queue.entry[i+1];
  end;
  undefine queue.entry[DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure clear_job();
begin
  active := false;
  undefine length;
  undefine lanes;
  for c : cluster_t do
    sent[c] := 0;
    undefine source_q[c].entry;
    source_q[c].count := 0;
  end;
  for d : dest_t do
    turn[d] := 0;
    undefine mux_q[d].entry;
    mux_q[d].count := 0;
    rx_valid[d] := false;
    undefine rx[d];
    rx_turn[d] := 0;
    drain_count[d] := 0;
    drain_ready[d] := 0;
  end;
  for w : word_t do
    for l : lane_t do
      applied[w][l] := 0;
    end;
  end;
  drained := 0;
end;

startstate "idle"
  clear_job();
end;

-- ---------------------------------------------------------------------------
-- Job start
-- ---------------------------------------------------------------------------

ruleset len : length_t; lane_count : lanes_t do
  rule "start"
    !active
  ==>
  begin
    active := true;
    length := len;
    lanes := lane_count;
  end;
end;

-- ---------------------------------------------------------------------------
-- Send port, words in ascending order
-- ---------------------------------------------------------------------------

ruleset c : cluster_t do
  rule "send"
    active & sent[c] < length * flits_per_word() & source_q[c].count < DEPTH
  ==>
  var flit : flit_t;
      last_lane : boolean;
  begin
    flit.word := sent[c] / flits_per_word();
    flit.lane := sent[c] % flits_per_word();
    last_lane := flit.lane = flits_per_word()-1;
    flit.granule_end := last_lane & (flit.word % GRANULE = GRANULE-1)
                        | last_lane & MUTANT != 1 & flit.word = length-1;
    flit.job_end := last_lane & flit.word = length-1;
    flit.source := c;
    push(source_q[c], flit);
    sent[c] := sent[c] + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Destination mux, takes only from cluster turn[d]
-- ---------------------------------------------------------------------------

-- A flit at the head of another cluster's queue, or for another home, is
-- held there and is not an error.
ruleset d : dest_t; c : cluster_t do
  rule "mux"
    active
    & (c = turn[d] | MUTANT = 2)
    & source_q[c].count > 0
    & home(source_q[c].entry[0].word) = d
    & mux_q[d].count < DEPTH
  ==>
  var flit : flit_t;
  begin
    flit := source_q[c].entry[0];
    pop(source_q[c]);
    push(mux_q[d], flit);
    if flit.granule_end then
      turn[d] := next_cluster(turn[d]);
    end;
    if flit.job_end & flit.source = CLUSTERS-1 then
      for e : dest_t do
        assert turn[e] = 0 "turn pointer not at 0 after the last job-end flit";
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Receive register
-- ---------------------------------------------------------------------------

ruleset d : dest_t do
  rule "receive"
    active & mux_q[d].count > 0 & !rx_valid[d]
  ==>
  begin
    rx[d] := mux_q[d].entry[0];
    rx_valid[d] := true;
    pop(mux_q[d]);
  end;
end;

-- The receive side knows a flit's cluster only from its own copy of the
-- turn pointer, advanced by granule-end flags in arrival order.
ruleset d : dest_t do
  rule "accumulate"
    active
    & rx_valid[d]
    & (rx_turn[d] != CLUSTERS-1 | rx[d].lane != 0
       | drain_count[d] < DRAIN_DEPTH | MUTANT = 3)
  ==>
  var flit : flit_t;
  begin
    flit := rx[d];
    assert home(flit.word) = d "flit at a slice that is not its home";
    assert flit.word < length "flit beyond the job";
    assert applied[flit.word][flit.lane] < CLUSTERS "contribution to a finished element";
    assert flit.source = rx_turn[d] "receive side lost the cluster of a flit";
    assert applied[flit.word][flit.lane] = flit.source "contribution out of cluster order";
    applied[flit.word][flit.lane] := applied[flit.word][flit.lane] + 1;
    if rx_turn[d] = CLUSTERS-1 & flit.lane = 0 then
      drain_count[d] := drain_count[d] + 1;
    end;
    if rx_turn[d] = CLUSTERS-1 & flit.lane = flits_per_word()-1 then
      drain_ready[d] := drain_ready[d] + 1;
    end;
    if flit.granule_end then
      rx_turn[d] := next_cluster(rx_turn[d]);
    end;
    rx_valid[d] := false;
    undefine rx[d];
  end;
end;

-- ---------------------------------------------------------------------------
-- Drain, L2 may stall at any time
-- ---------------------------------------------------------------------------

ruleset d : dest_t do
  rule "drain"
    active & drain_ready[d] > 0
  ==>
  begin
    drain_count[d] := drain_count[d] - 1;
    drain_ready[d] := drain_ready[d] - 1;
    drained := drained + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Job end
-- ---------------------------------------------------------------------------

rule "done"
  active & drained = length
==>
begin
  for c : cluster_t do
    assert sent[c] = length * flits_per_word() & source_q[c].count = 0
      "cluster not finished at done";
  end;
  for d : dest_t do
    assert turn[d] = 0 & rx_turn[d] = 0 "turn pointer not at 0 at done";
    assert mux_q[d].count = 0 & !rx_valid[d] & drain_count[d] = 0 "flit left at done";
  end;
  for w : word_t do
    for l : lane_t do
      assert (w < length & l < flits_per_word()) -> applied[w][l] = CLUSTERS
        "element without every contribution";
    end;
  end;
  clear_job();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

liveness "every job finishes"
  !active;

cover "flit held at a source for another turn"
  exists c : cluster_t do
    source_q[c].count = DEPTH
    & forall d : dest_t do turn[d] != c end
  end;

cover "receive register held by a full drain FIFO"
  exists d : dest_t do
    rx_valid[d] & rx_turn[d] = CLUSTERS-1 & drain_count[d] = DRAIN_DEPTH
  end;
