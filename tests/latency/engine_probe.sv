// ============================================================================
// engine_probe.sv : request to data register interval inside the spine
// ============================================================================

// A bind of its own connects the probe to the RTL or to a flat netlist.
module tap_engine_probe (
  input  logic                 clk,
  input  logic [1:0]           slot,
  input  logic [3:0]           read_req,
  input  logic [3:0]           read_peak,
  input  logic [3:0][3:0]      read_user,
  input  logic [3:0][5:0]      read_tap,
  input  logic [3:0][255:0]    data_word
);

  localparam int TILES        = 4;
  localparam int READ_LATENCY = 10;
  localparam int FIRST_OFFSET = READ_LATENCY - 2;
  localparam int LAST_OFFSET  = READ_LATENCY + 2;

  typedef struct {
    longint       cycle;
    int           tile;
    logic         peak;
    logic [3:0]   user;
    logic [5:0]   tap;
    int           contention;
    int           request_offset;
    bit           returned;
    logic [255:0] word;
    int           hits;
    int           offset;
    bit           held;
  } engine_read_t;

  engine_read_t reads [longint];
  longint       issued [TILES][$];
  longint       at_tile [TILES][$];
  longint       next_id = 0;
  longint       cycle;
  logic [1:0]   last_slot;
  bit           slot_seen = 1'b0;

  function automatic bit same_read(input engine_read_t read, input int t);
    return read.tile == t && read.request_offset == 0 &&
           tb_tap_latency.pin_peak[t] === read.peak &&
           tb_tap_latency.pin_user[t] === read.user &&
           (read.peak || tb_tap_latency.pin_tap[t] === read.tap);
  endfunction

  always @(negedge clk) begin
    cycle = tb_tap_latency.cycle;
    if (tb_tap_latency.checking) begin

      // free-running slot counter
      if (slot_seen && slot !== last_slot + 2'd1) begin
        tb_tap_latency.engine_fail($sformatf("slot %b follows slot %b", slot, last_slot));
      end
      last_slot = slot;
      slot_seen = 1'b1;

      // A tile answers its reads in order, whatever its latency.
      for (int t = 0; t < TILES; t++) begin
        if (tb_tap_latency.pin_valid[t] === 1'b1 && at_tile[t].size() != 0) begin
          longint id;
          id = at_tile[t].pop_front();
          if (reads.exists(id)) begin
            reads[id].returned = 1'b1;
            reads[id].word     = tb_tap_latency.pin_data[t];
          end
        end
      end

      // A request goes to tile (e + s) mod 4 in slot s. The oldest read of
      // that tile with the same fields takes the request seen at its pins,
      // and a request that none takes keeps its place in the tile's order.
      for (int t = 0; t < TILES; t++) begin
        if (tb_tap_latency.pin_req[t] === 1'b1) begin
          longint oldest;
          longint oldest_cycle;
          oldest = -1;
          oldest_cycle = 0;
          foreach (reads[id]) begin
            if (same_read(reads[id], t) && (oldest < 0 || reads[id].cycle < oldest_cycle)) begin
              oldest       = id;
              oldest_cycle = reads[id].cycle;
            end
          end
          if (oldest >= 0) begin
            reads[oldest].request_offset = int'(cycle - reads[oldest].cycle);
          end
          at_tile[t].push_back(oldest);
        end
      end

      // data register against the word that the tile returned
      for (int e = 0; e < TILES; e++) begin
        foreach (issued[e][k]) begin
          longint id;
          id = issued[e][k];
          if (reads[id].returned && cycle >= reads[id].cycle + FIRST_OFFSET &&
              data_word[e] === reads[id].word) begin
            reads[id].hits++;
            reads[id].offset = int'(cycle - reads[id].cycle);
            if (cycle == reads[id].cycle + READ_LATENCY) begin
              reads[id].held = 1'b1;
            end
          end
        end
        // Reading an absent key of an associative array can add it in some
        // simulators, so the queue is tested alone before its head is used.
        while (issued[e].size() != 0) begin
          longint id;
          id = issued[e][0];
          if (cycle < reads[id].cycle + LAST_OFFSET) begin
            break;
          end
          void'(issued[e].pop_front());
          tb_tap_latency.engine_read_done(e, reads[id].tile, reads[id].contention,
                                          reads[id].request_offset, reads[id].held,
                                          reads[id].hits, reads[id].offset, reads[id].peak,
                                          reads[id].user, reads[id].tap);
          reads.delete(id);
        end
      end

      // new requests, with the number of engines requesting in the same cycle
      for (int e = 0; e < TILES; e++) begin
        if (read_req[e] === 1'b1) begin
          reads[next_id] = '{cycle: cycle, tile: (e + int'(slot)) % TILES,
                             peak: read_peak[e], user: read_user[e], tap: read_tap[e],
                             contention: $countones(read_req), request_offset: 0,
                             returned: 1'b0, word: '0, hits: 0, offset: 0, held: 1'b0};
          issued[e].push_back(next_id);
          next_id++;
        end
      end
    end
  end

endmodule
