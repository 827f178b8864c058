// ============================================================================
// axi_mem.sv
// AXI4 read slave holding the code image
// ============================================================================

module axi_mem
  import kpc_model_pkg::*;
(
  input  logic         clk,
  input  logic         aresetn,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arid,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [2:0]   rid
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings, changed by the test
  // ==========================================================================

  int  latency_min  = 3;
  int  latency_max  = 10;
  int  gap_min      = 0;
  int  gap_max      = 0;
  int  ready_delay  = 0;   // cycles ARVALID waits for ARREADY
  bit  interleave   = 1;
  int  pause_after  [8];   // beats of an ID's current burst before it pauses, -1 never
  int  stray_beats  = 0;   // beats to send on stray_id with no burst behind them
  int  stray_id     = 0;
  int  latency_id   [8];   // latency of an ID's next bursts, -1 the common range
  bit  hold_all     = 0;   // no beat starts while set
  bit  ready_held   = 0;   // ARREADY stays 1, also after a handshake

  // Stray beats on train_id in every cycle until its AR. rvalid follows
  // arvalid combinationally and falls in the cycle in which the AR appears,
  // since a registered slave cannot end the train exactly one cycle before.
  int  train_id     = -1;
  int  train_last   = -1;  // rlast of the stray beats, -1 random
  int  train_resp   = -1;  // rresp of the stray beats, -1 random

  // ==========================================================================
  // Bursts and counters
  // ==========================================================================

  typedef struct {
    bit [27:0] address;
    int        length;
    int        sent;
    longint    ready_cycle;
    longint    accept_cycle;
  } burst_t;

  typedef struct {
    int        id;
    longint    accept_cycle;
    longint    cycle;
  } beat_t;

  burst_t  bursts      [8][$];
  longint  next_beat   [8];
  int      ar_count    [8];
  int      beat_count  [8];
  int      total_beats;
  beat_t   beat_log    [$];
  int      wait_cycles;
  int      current;
  bit      beat_stray;
  longint  cycle;
  prng     random;

  // Stray beat train, as seen at the edges
  int           train_beats;
  longint       train_beat_cycle;   // last stray beat taken
  longint       train_ar_cycle;     // first cycle of the AR that ended the train
  logic         train_beat_last;
  logic [1:0]   train_beat_resp;

  // Beats of the bursts and of stray_beats
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;
  logic [2:0]   beat_id;

  logic         train_on;
  logic [127:0] train_data;
  logic [1:0]   train_rresp;
  logic         train_rlast;

  assign train_on = train_id >= 0 && !(arvalid === 1'b1 && arid == 3'(train_id));
  assign rvalid   = train_on || beat_valid;
  assign rdata    = train_on ? train_data : beat_data;
  assign rresp    = train_on ? train_rresp : beat_resp;
  assign rlast    = train_on ? train_rlast : beat_last;
  assign rid      = train_on ? 3'(train_id) : beat_id;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(64'(seed) * 64'd7919 + 64'd11);
    for (int i = 0; i < 8; i++) begin
      pause_after[i] = -1;
      latency_id[i]  = -1;
      next_beat[i]   = 0;
      ar_count[i]    = 0;
      beat_count[i]  = 0;
    end
    total_beats = 0;
    wait_cycles = 0;
    current     = -1;
    beat_stray  = 0;
    cycle       = 0;
    arready     = 0;
    beat_valid  = 0;
    beat_data   = '0;
    beat_resp   = 2'b00;
    beat_last   = 0;
    beat_id     = 3'd0;
    train_beats = 0;
    train_data  = '0;
    train_rresp = 2'b00;
    train_rlast = 0;
    train_beat_cycle = -1;
    train_ar_cycle   = -1;
  end

  function automatic bit eligible(int id);
    if (bursts[id].size() == 0 || hold_all)
      return 0;
    if (bursts[id][0].ready_cycle > cycle || next_beat[id] > cycle)
      return 0;
    if (pause_after[id] >= 0 && bursts[id][0].sent >= pause_after[id])
      return 0;
    return 1;
  endfunction

  function automatic bit idle(int id);
    return bursts[id].size() == 0;
  endfunction

  function automatic bit all_idle();
    for (int i = 0; i < 8; i++)
      if (bursts[i].size() != 0)
        return 0;
    return 1;
  endfunction

  // Called between edges, so that the first beat already has its payload
  function automatic void start_train(int id, int last, int resp);
    train_last       = last;
    train_resp       = resp;
    train_data       = {random.next(), random.next(), random.next(), random.next()};
    train_rlast      = (last >= 0) ? 1'(last) : random.chance(50);
    train_rresp      = (resp >= 0) ? 2'(resp) : 2'(random.range(0, 3));
    train_beats      = 0;
    train_beat_cycle = -1;
    train_ar_cycle   = -1;
    train_id         = id;
  endfunction

  // Beats taken after a cycle, of bursts accepted before another
  function automatic int beats_after(longint from_cycle, longint accepted_before);
    int count = 0;
    foreach (beat_log[i])
      if (beat_log[i].cycle > from_cycle && beat_log[i].accept_cycle < accepted_before)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!aresetn) begin
      for (int i = 0; i < 8; i++)
        bursts[i].delete();
      current     = -1;
      beat_stray  = 0;
      wait_cycles = 0;
      train_id    = -1;
      arready    <= 0;
      beat_valid <= 0;
      beat_last  <= 0;
    end else begin

      // Address channel
      if (arvalid && arready) begin
        burst_t b;
        b.address   = araddr[31:4];
        b.length    = int'(arlen) + 1;
        b.sent      = 0;
        b.accept_cycle = cycle;
        b.ready_cycle  = cycle + longint'((latency_id[arid] >= 0) ? latency_id[arid] :
                                          random.range(latency_min, latency_max));
        bursts[arid].push_back(b);
        ar_count[arid]++;
        wait_cycles = 0;
      end else if (arvalid) begin
        wait_cycles++;
      end
      arready <= ready_held || ((wait_cycles >= ready_delay) && !(arvalid && arready));

      // Stray beat train
      if (train_on && rready) begin
        train_beats++;
        total_beats++;
        train_beat_cycle = cycle;
        train_beat_last  = train_rlast;
        train_beat_resp  = train_rresp;
      end
      if (train_id >= 0 && arvalid && arid == 3'(train_id)) begin
        train_ar_cycle = cycle;
        train_id       = -1;
      end
      if (train_id >= 0) begin
        train_data  <= {random.next(), random.next(), random.next(), random.next()};
        train_rlast <= (train_last >= 0) ? 1'(train_last) : random.chance(50);
        train_rresp <= (train_resp >= 0) ? 2'(train_resp) : 2'(random.range(0, 3));
      end

      // Read data channel
      if (beat_valid && rready && !train_on) begin
        total_beats++;
        if (beat_stray) begin
          beat_stray = 0;
        end else begin
          automatic int    id = beat_id;
          beat_t entry;
          entry.id           = id;
          entry.accept_cycle = bursts[id][0].accept_cycle;
          entry.cycle        = cycle;
          beat_log.push_back(entry);
          beat_count[id]++;
          bursts[id][0].sent++;
          next_beat[id] = cycle + longint'(random.range(gap_min, gap_max));
          if (bursts[id][0].sent == bursts[id][0].length) begin
            void'(bursts[id].pop_front());
            if (current == id)
              current = -1;
          end
        end
      end
      if ((!beat_valid || rready) && train_id < 0) begin
        automatic int pick = -1;
        if (stray_beats > 0 && idle(stray_id)) begin
          stray_beats--;
          beat_stray  = 1;
          beat_valid <= 1;
          beat_id    <= 3'(stray_id);
          beat_data  <= {4{32'h5742_0000}};
          beat_resp  <= 2'b00;
          beat_last  <= 1;
        end else begin
          if (!interleave && current >= 0 && eligible(current))
            pick = current;
          else if (interleave || current < 0) begin
            automatic int start = random.range(0, 7);
            for (int i = 0; i < 8; i++)
              if (pick < 0 && eligible((start + i) % 8))
                pick = (start + i) % 8;
          end
          if (pick >= 0) begin
            automatic bit [27:0] address = bursts[pick][0].address + 28'(bursts[pick][0].sent);
            current     = pick;
            beat_valid <= 1;
            beat_id    <= 3'(pick);
            beat_data  <= code_word(address);
            beat_resp  <= code_error.exists(address) ? ((address[0]) ? 2'b11 : 2'b10) : 2'b00;
            beat_last  <= (bursts[pick][0].sent + 1 == bursts[pick][0].length);
            // Next beat of this burst cannot be chosen before this one is taken
            next_beat[pick] = cycle + 64'd1000000;
          end else begin
            beat_valid <= 0;
            beat_last  <= 0;
          end
        end
      end
    end
  end

endmodule
