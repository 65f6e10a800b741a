// ============================================================================
// rdu_latency_tb.sv : receive and crossbar latency monitors around the bench
// ============================================================================

`timescale 1ns/1ps

module rdu_latency_tb;

  localparam int SLICES            = 8;
  localparam int LAST_CLUSTER      = SLICES - 1;
  localparam int RECEIVE_LIMIT     = 8;
  localparam int CROSSBAR_LIMIT    = 6;

  sternway_rdu_tb bench ();

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  // The sign-off bench stays on the ports, so the probes sit in this wrapper.
  // Send and receive are slice ports, which the synthesized top netlist keeps;
  // the bank write is read inside the slice RTL.
  logic [SLICES-1:0]       send_valid;
  logic [SLICES-1:0]       send_ready;
  logic [SLICES-1:0][79:0] send_flit;
  logic [SLICES-1:0]       receive_valid;
  logic [SLICES-1:0]       receive_ready;
  logic [SLICES-1:0][79:0] receive_flit;
  logic [SLICES-1:0]       slice_start;
  logic [SLICES-1:0]       slice_reset_n;
  logic [SLICES-1:0][3:0]  bank_write;
  logic [SLICES-1:0][11:0] write_word;
  logic [SLICES-1:0][1:0]  write_mask;
  logic [SLICES-1:0]       drain_wait;

`define RDU_SLICE_PROBES(s) \
  assign send_valid[s]    = bench.dut.u_slice_``s.xbs_valid; \
  assign send_ready[s]    = bench.dut.u_slice_``s.xbs_ready; \
  assign send_flit[s]     = bench.dut.u_slice_``s.xbs_flit; \
  assign receive_valid[s] = bench.dut.u_slice_``s.xbr_valid; \
  assign receive_ready[s] = bench.dut.u_slice_``s.xbr_ready; \
  assign receive_flit[s]  = bench.dut.u_slice_``s.xbr_flit; \
  assign slice_start[s]   = bench.dut.u_slice_``s.ctl_start; \
  assign slice_reset_n[s] = bench.dut.u_slice_``s.rst_n; \
  assign bank_write[s]    = bench.dut.u_slice_``s.u_accum.bank_write; \
  assign write_word[s]    = bench.dut.u_slice_``s.u_accum.wr_word; \
  assign write_mask[s]    = bench.dut.u_slice_``s.u_accum.wr_mask; \
  assign drain_wait[s]    = bench.dut.u_slice_``s.u_accum.rx_valid & bench.dut.u_slice_``s.u_accum.rx_final \
                            & bench.dut.u_slice_``s.u_accum.opens_beat & ~bench.dut.u_slice_``s.u_accum.drain_room \
                            & ~bench.dut.u_slice_``s.u_accum.hazard;

  `RDU_SLICE_PROBES(0)
  `RDU_SLICE_PROBES(1)
  `RDU_SLICE_PROBES(2)
  `RDU_SLICE_PROBES(3)
  `RDU_SLICE_PROBES(4)
  `RDU_SLICE_PROBES(5)
  `RDU_SLICE_PROBES(6)
  `RDU_SLICE_PROBES(7)

`undef RDU_SLICE_PROBES

  // ---------------------------------------------------------------------------
  // Monitor state
  // ---------------------------------------------------------------------------

  int          receive_limit;
  int          crossbar_limit;
  longint      cycle;

  // flits between send and receive ports, by source and destination
  longint      flight_edge [SLICES][SLICES][$];
  logic [79:0] flight_flit [SLICES][SLICES][$];
  bit          flight_free [SLICES][SLICES][$];

  // received flits of clusters 0 to 6, awaiting their bank write
  longint      write_edge [SLICES][$];
  logic [13:0] write_key  [SLICES][$];
  bit          write_free [SLICES][$];

  int          turn [SLICES];

  int          receive_count;
  int          receive_max;
  int          receive_free_count;
  int          receive_free_max;
  int          crossbar_count;
  int          crossbar_max;
  int          crossbar_free_count;
  int          crossbar_free_max;

  initial begin
    receive_limit  = RECEIVE_LIMIT;
    crossbar_limit = CROSSBAR_LIMIT;
    void'($value$plusargs("receive_latency_limit=%d", receive_limit));
    void'($value$plusargs("crossbar_latency_limit=%d", crossbar_limit));
    cycle               = 0;
    receive_count       = 0;
    receive_max         = 0;
    receive_free_count  = 0;
    receive_free_max    = 0;
    crossbar_count      = 0;
    crossbar_max        = 0;
    crossbar_free_count = 0;
    crossbar_free_max   = 0;
    for (int d = 0; d < SLICES; d++)
      turn[d] = 0;
  end

  always @(posedge bench.clk_core)
    cycle <= cycle + 1;

  task automatic flush();
    for (int d = 0; d < SLICES; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        flight_edge[s][d].delete();
        flight_flit[s][d].delete();
        flight_free[s][d].delete();
      end
      write_edge[d].delete();
      write_key[d].delete();
      write_free[d].delete();
      turn[d] = 0;
    end
  endtask

  function automatic logic [77:0] flit_body(input logic [79:0] flit);
    return {flit[79:78], flit[75:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Sampled at the falling edge of clk_core, when every handshake of the
  // coming rising edge has settled; the bench drives its ports just after the
  // rising edge. Crossbar latency counts from the edge that takes a flit at a
  // send port to the edge that takes it at the home slice's receive port, and
  // the limit holds for flits that met no contention: no other source with a
  // flit for that destination, the destination on the source's turn, no
  // earlier flit of the same source for another destination, and no cycle in
  // which the receive port held a flit back.
  // Receive latency counts from the receive edge to the edge at which the
  // bank captures the write; the limit holds for flits that never waited
  // behind a last-cluster flit held for drain FIFO room.
  always @(negedge bench.clk_core) begin : latency_monitor
    longint      now;
    int          source;
    int          home;
    int          latency;
    int          sources;
    logic [13:0] key;

    now = cycle + 1;
    if (bench.test_mode || slice_reset_n != '1) begin
      flush();
    end else begin

      // contention in the cycle before this edge
      for (int d = 0; d < SLICES; d++) begin
        sources = 0;
        for (int s = 0; s < SLICES; s++)
          if (flight_edge[s][d].size() != 0)
            sources++;
        for (int s = 0; s < SLICES; s++) begin
          for (int i = 0; i < flight_edge[s][d].size(); i++) begin
            if (sources > 1 || turn[d] != s || (receive_valid[d] && !receive_ready[d]))
              flight_free[s][d][i] = 1'b0;
            for (int other = 0; other < SLICES; other++)
              if (other != d && flight_edge[s][other].size() != 0 && flight_edge[s][other][0] < flight_edge[s][d][i])
                flight_free[s][d][i] = 1'b0;
          end
        end
        if (drain_wait[d])
          for (int i = 0; i < write_edge[d].size(); i++)
            write_free[d][i] = 1'b0;
      end

      // receive ports
      for (int d = 0; d < SLICES; d++) begin
        if (receive_valid[d] && receive_ready[d]) begin
          source = turn[d];
          if (flight_edge[source][d].size() == 0)
            bench.fail($sformatf("crossbar monitor: slice %0d received a flit of cluster %0d, which has none in flight",
                                 d, source));
          if (flit_body(flight_flit[source][d][0]) != flit_body(receive_flit[d]))
            bench.fail($sformatf("crossbar monitor: slice %0d received %h from cluster %0d, which sent %h",
                                 d, receive_flit[d], source, flight_flit[source][d][0]));
          latency = int'(now - flight_edge[source][d][0]);
          crossbar_count++;
          if (latency > crossbar_max)
            crossbar_max = latency;
          if (flight_free[source][d][0]) begin
            crossbar_free_count++;
            if (latency > crossbar_free_max)
              crossbar_free_max = latency;
            if (latency > crossbar_limit)
              bench.fail($sformatf("crossbar latency %0d cycles from slice %0d to slice %0d without contention, limit %0d",
                                   latency, source, d, crossbar_limit));
          end
          void'(flight_edge[source][d].pop_front());
          void'(flight_flit[source][d].pop_front());
          void'(flight_free[source][d].pop_front());

          if (source != LAST_CLUSTER) begin
            write_edge[d].push_back(now);
            write_key[d].push_back({receive_flit[d][75:64], receive_flit[d][77:76]});
            write_free[d].push_back(1'b1);
          end
          if (receive_flit[d][78])
            turn[d] = (turn[d] + 1) % SLICES;
        end
        if (slice_start[d])
          turn[d] = 0;
      end

      // flits without contention still in flight at their limit
      for (int d = 0; d < SLICES; d++)
        for (int s = 0; s < SLICES; s++)
          for (int i = 0; i < flight_edge[s][d].size(); i++)
            if (flight_free[s][d][i] && now - flight_edge[s][d][i] >= longint'(crossbar_limit))
              bench.fail($sformatf("crossbar latency over %0d cycles from slice %0d to slice %0d: sent at cycle %0d, not yet received",
                                   crossbar_limit, s, d, flight_edge[s][d][i]));

      // bank writes
      for (int d = 0; d < SLICES; d++) begin
        if (bank_write[d] != '0) begin
          if (write_edge[d].size() == 0)
            bench.fail($sformatf("receive monitor: bank write in slice %0d with no flit received", d));
          key = write_key[d][0];
          if (key != {write_word[d], write_mask[d]} || bank_write[d] != 4'(1 << key[3:2]))
            bench.fail($sformatf("receive monitor: slice %0d wrote word %h mask %b in banks %b, expected word %h mask %b",
                                 d, write_word[d], write_mask[d], bank_write[d], key[13:2], key[1:0]));
          latency = int'(now - write_edge[d][0]);
          receive_count++;
          if (latency > receive_max)
            receive_max = latency;
          if (write_free[d][0]) begin
            receive_free_count++;
            if (latency > receive_free_max)
              receive_free_max = latency;
            if (latency > receive_limit)
              bench.fail($sformatf("receive latency %0d cycles in slice %0d for word %h, limit %0d",
                                   latency, d, key[13:2], receive_limit));
          end
          void'(write_edge[d].pop_front());
          void'(write_key[d].pop_front());
          void'(write_free[d].pop_front());
        end
        if (write_edge[d].size() != 0 && write_free[d][0] && now - write_edge[d][0] >= longint'(receive_limit))
          bench.fail($sformatf("receive latency over %0d cycles in slice %0d: word %h received at cycle %0d, not yet written",
                               receive_limit, d, write_key[d][0][13:2], write_edge[d][0]));
      end

      // send ports
      for (int s = 0; s < SLICES; s++) begin
        if (send_valid[s] && send_ready[s]) begin
          home    = int'(send_flit[s][69:67]);
          sources = 0;
          for (int other = 0; other < SLICES; other++)
            if (other != s && flight_edge[other][home].size() != 0)
              sources++;
          flight_edge[s][home].push_back(now);
          flight_flit[s][home].push_back(send_flit[s]);
          flight_free[s][home].push_back(sources == 0 && turn[home] == s);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------

  final begin
    $display("LATENCY receive max %0d cycles over %0d bank writes; %0d writes not held by the drain FIFO, max %0d, limit %0d",
             receive_max, receive_count, receive_free_count, receive_free_max, receive_limit);
    $display("LATENCY crossbar max %0d cycles over %0d flits; %0d flits without contention, max %0d, limit %0d",
             crossbar_max, crossbar_count, crossbar_free_count, crossbar_free_max, crossbar_limit);
  end

endmodule
