// ============================================================================
// ring_master.sv
// Register ring master and ring node checker
// ============================================================================

module ring_master
  import kpc_asm_pkg::*;
  import kpc_model_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        started,
  input  logic [3:0]  node_id,

  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Settings and logs
  // ==========================================================================

  int          through_percent = 0;   // foreign words passing the node
  // With the drive and sample edges this leaves 6 empty slots between a
  // response and the next request
  int          spacing         = 4;
  int          timeout         = 300;

  typedef struct {
    int        tag;
    bit        write;
    bit [7:0]  target;
    bit [7:0]  address;
    bit [31:0] data;
  } request_t;

  request_t    outstanding [$];
  bit          answered    [int];
  bit          lost        [int];
  bit          resp_error  [int];
  bit [31:0]   resp_data   [int];

  int          next_tag;
  bit          inject_pending;
  bit [63:0]   inject_word;
  int          inject_tag;
  int          inject_tag_sent;

  int          violations;
  int          requests;
  int          responses;
  int          error_responses;
  int          forwarded;
  longint      cycle;
  int          low_edges;
  int          high_edges;
  bit          took_effect;
  bit          prev_valid;
  bit [63:0]   prev_data;
  bit          prev_normal;
  bit          prev_busy;
  int          busy_answers;
  prng         random;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random          = new(64'(seed) * 64'd2750159 + 64'd17);
    next_tag        = 0;
    inject_pending  = 0;
    violations      = 0;
    requests        = 0;
    responses       = 0;
    error_responses = 0;
    forwarded       = 0;
    cycle           = 0;
    low_edges       = 0;
    high_edges      = 0;
    took_effect     = 0;
    prev_valid      = 0;
    prev_data       = '0;
    prev_normal     = 0;
    prev_busy       = 0;
    busy_answers    = 0;
    ring_in_valid   = 0;
    ring_in_data    = '0;
  end

  function automatic void fail(string text);
    violations++;
    $display("ERROR: ring_master: %s at %0t", text, $time);
  endfunction

  function automatic bit for_us(bit [63:0] word);
    return !word[63] && word[55:52] == node_id;
  endfunction

  // Oldest outstanding request that the response answers
  function automatic void match(bit [63:0] word);
    bit found = 0;
    for (int i = 0; i < outstanding.size() && !found; i++) begin
      request_t q = outstanding[i];
      if (q.write == word[62] && q.target == word[47:40] && q.address == word[39:32] &&
          (!q.write || word[61] || q.data == word[31:0])) begin
        found                 = 1;
        answered[q.tag]       = 1;
        resp_error[q.tag]     = word[61];
        resp_data[q.tag]      = word[31:0];
        outstanding.delete(i);
      end
    end
    if (!found)
      fail($sformatf("response %016h answers no request", word));
    responses++;
    if (word[61])
      error_responses++;
    if (word[60:56] != 0 || word[51:48] != 0)
      fail($sformatf("response %016h has reserved bits set", word));
  endfunction

  // ==========================================================================
  // Ring slots
  // ==========================================================================

  always @(posedge ring_clk) begin
    bit in_effect;
    bit normal;
    cycle++;

    if (!ring_rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 5)
        took_effect = 1;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    in_effect = (!ring_rst_n && low_edges >= 5) || (ring_rst_n && took_effect && high_edges <= 4);
    if (ring_rst_n && high_edges > 4)
      took_effect = 0;
    normal = (ring_rst_n && (high_edges >= 4 || !took_effect)) || (!ring_rst_n && low_edges <= 3);

    // Requests in the node when its reset takes effect get no response
    if (!ring_rst_n && low_edges == 5) begin
      foreach (outstanding[i])
        lost[outstanding[i].tag] = 1;
      outstanding.delete();
    end

    if (started) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (in_effect && ring_out_valid !== 1'b0)
        fail("ring_out_valid high while ring_rst_n is in effect");
      // A request that meets a busy node is answered in its own slot
      if (prev_busy) begin
        if (ring_out_valid !== 1'b1 || !ring_out_data[63] || !ring_out_data[61] ||
            ring_out_data[62] != prev_data[62] || ring_out_data[47:32] != prev_data[47:32])
          fail($sformatf("request %016h to a busy node not refused in its slot (seen %0b %016h)",
                         prev_data, ring_out_valid, ring_out_data));
        else
          busy_answers++;
      end
      if (prev_normal && prev_valid && !for_us(prev_data)) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== prev_data)
          fail($sformatf("word %016h not forwarded unchanged (seen %0b %016h)",
                         prev_data, ring_out_valid, ring_out_data));
        else
          forwarded++;
      end else if (ring_out_valid === 1'b1) begin
        if (!ring_out_data[63] || ring_out_data[55:52] != node_id)
          fail($sformatf("word %016h is no response of this node", ring_out_data));
        else
          match(ring_out_data);
      end
    end

    // A request that the node samples while in reset is not taken
    if (!normal && ring_in_valid && for_us(ring_in_data))
      foreach (outstanding[i])
        if (outstanding[i].tag == inject_tag_sent) begin
          lost[outstanding[i].tag] = 1;
          outstanding.delete(i);
          break;
        end

    prev_valid  = ring_in_valid;
    prev_data   = ring_in_data;
    prev_normal = normal;
    prev_busy   = normal && ring_in_valid && for_us(ring_in_data) && outstanding.size() > 1;

    // Next slot: a request of a task, a foreign word or nothing
    if (inject_pending) begin
      ring_in_valid  <= 1;
      ring_in_data   <= inject_word;
      inject_pending  = 0;
      if (for_us(inject_word)) begin
        request_t q;
        q.tag     = inject_tag;
        q.write   = inject_word[62];
        q.target  = inject_word[47:40];
        q.address = inject_word[39:32];
        q.data    = inject_word[31:0];
        outstanding.push_back(q);
        inject_tag_sent        = inject_tag;
        requests++;
      end
    end else if (random.chance(through_percent)) begin
      automatic bit [63:0] word = {random.next(), random.next()};
      if (!word[63] && word[55:52] == node_id)
        word[55:52] = node_id + 4'd1;
      ring_in_valid <= 1;
      ring_in_data  <= word;
    end else begin
      ring_in_valid <= 0;
    end
  end

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // Places one word in the next slot and returns its tag
  // Tasks act at falling edges, so that the slot logic at rising edges
  // always sees their requests in the same order.
  task automatic inject(input bit [63:0] word, output int tag);
    while (inject_pending)
      @(negedge ring_clk);
    tag            = next_tag;
    next_tag++;
    inject_tag     = tag;
    inject_word    = word;
    inject_pending = 1;
    while (inject_pending)
      @(negedge ring_clk);
  endtask

  task automatic await(input int tag, output bit got, output bit error, output bit [31:0] data);
    automatic int waited = 0;
    while (!answered.exists(tag) && !lost.exists(tag) && waited < timeout) begin
      @(negedge ring_clk);
      waited++;
    end
    got   = answered.exists(tag);
    error = got ? resp_error[tag] : 1'b1;
    data  = got ? resp_data[tag] : 32'd0;
    if (!got && !lost.exists(tag)) begin
      fail($sformatf("no response to request %0d", tag));
      foreach (outstanding[i])
        if (outstanding[i].tag == tag) begin
          outstanding.delete(i);
          break;
        end
    end
  endtask

  task automatic access(input bit write, input int target, input bit [7:0] address,
                        input bit [31:0] wdata, output bit got, output bit error,
                        output bit [31:0] rdata);
    int tag;
    inject(ring_request(node_id, write, target, address, wdata), tag);
    await(tag, got, error, rdata);
    repeat (spacing) @(negedge ring_clk);
  endtask

  function automatic int unanswered();
    return outstanding.size();
  endfunction

endmodule
