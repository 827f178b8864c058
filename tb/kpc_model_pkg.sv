// ============================================================================
// kpc_model_pkg.sv
// Word-level reference model of the cluster
// ============================================================================

package kpc_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import kpc_asm_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Must follow the tile's XRF_DEPTH parameter.
  localparam int XRF_DEPTH = 32;
  localparam int TILES     = 8;
  localparam int DMEM_SIZE = 1024;

  localparam logic [31:0] TILE_ID_VALUE    = 32'h4D54_0001;
  localparam logic [31:0] CLUSTER_ID_VALUE = 32'h4D4B_5043;

  // ==========================================================================
  // Metal revision
  // ==========================================================================

  // REVISION of the tiles and the spine, from +revision=N (0 when absent)
  function automatic int revision_plusarg();
    int value = 0;
    void'($value$plusargs("revision=%d", value));
    return value;
  endfunction

  // ==========================================================================
  // Code memory seen by the AXI slave and by the model
  // ==========================================================================

  word_t code_image [bit [27:0]];
  bit    code_error [bit [27:0]];

  function automatic word_t code_word(bit [27:0] address);
    if (code_image.exists(address))
      return code_image[address];
    return {4{4'hC, address}};
  endfunction

  function automatic void code_load(bit [27:0] address, word_t words[$]);
    foreach (words[i])
      code_image[address + 28'(i)] = words[i];
  endfunction

  // ==========================================================================
  // Repeatable random numbers
  // ==========================================================================

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    // Uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Register access result
  // ==========================================================================

  typedef struct {
    bit          error;
    bit [31:0]   data;
    bit [31:0]   mask;
  } reg_result_t;

  typedef enum int {STEP_EXEC, STEP_WAIT, STEP_HALTED} step_t;

  // ==========================================================================
  // Tile state
  // ==========================================================================

  class tile_model;

    int          index;
    bit [3:0]    revision;

    bit [31:0]   orf      [2][8];
    bit [31:0]   fwd      [2];
    bit [31:0]   xr       [2];
    bit [31:0]   xrf      [2][32];
    bit [4:0]    xi       [2][2];
    bit [9:0]    ar       [2][4][4];
    bit [15:0]   lc       [2];
    bit [31:0]   dmem     [DMEM_SIZE];
    word_t       irf      [64];
    bit          valid    [64];
    bit          half_err [2];
    bit [5:0]    pc;
    bit [5:0]    start_pc;
    bit [9:0]    dmem_addr;
    bit [31:0]   pf_addr  [4];
    bit [31:0]   pf_ctl   [4];
    bit [63:0]   staging;

    bit          running;
    bit          halted_by_halt;
    bit          fetch_error;
    bit          pf_refused;
    bit          illegal;

    // Known state: a read of anything not yet written is a bench fault
    bit          k_orf      [2][8];
    bit          k_fwd      [2];
    bit          k_xr       [2];
    bit          k_xrf      [2][32];
    bit          k_xi       [2][2];
    bit          k_ar       [2][4][4];
    bit          k_lc       [2];
    bit          k_dmem     [DMEM_SIZE];
    bit          k_staging  [2];
    bit          k_start_pc;
    bit          k_dmem_addr;
    bit          k_pf_addr  [4];
    bit          k_pf_ctl   [4];

    bit          touched    [DMEM_SIZE];
    bit          dirty_xrf  [2][32];   // written since mark_clean
    int          stop_pc;              // the model stops before this PC, -1 never
    bit          touch_ars  [4];     // stores through these ARs are read back

    bit [63:0]   in_queue   [$];
    int          in_pops;
    bit [63:0]   out_queue  [$];

    // Words sent past a column end (0 north, 1 south)
    bit          end_held   [2];

    int          executed;
    int          fill_limit;      // beats of the next block that land, -1 all
    int          in_needed;       // input words the kernel reads, popped or not
    string       notes      [$];

    function new(int index, bit [3:0] revision);
      this.index    = index;
      this.revision = revision;
      reset();
    endfunction

    function void reset();
      foreach (valid[i]) valid[i] = 0;
      foreach (touch_ars[a]) touch_ars[a] = 1;
      foreach (k_orf[s, e]) k_orf[s][e] = 0;
      foreach (k_xrf[s, e]) begin
        k_xrf[s][e]     = 0;
        dirty_xrf[s][e] = 0;
      end
      stop_pc = -1;
      foreach (k_xi[s, j]) k_xi[s][j] = 0;
      foreach (k_ar[s, a, f]) k_ar[s][a][f] = 0;
      foreach (k_dmem[i]) begin
        k_dmem[i]  = 0;
        touched[i] = 0;
      end
      for (int s = 0; s < 2; s++) begin
        k_fwd[s]     = 0;
        k_xr[s]      = 0;
        k_lc[s]      = 0;
        k_staging[s] = 0;
        half_err[s]  = 0;
        end_held[s]  = 0;
      end
      for (int n = 0; n < 4; n++) begin
        k_pf_addr[n] = 0;
        k_pf_ctl[n]  = 0;
      end
      // START_PC is reset to 0 like the PC
      start_pc       = 0;
      k_start_pc     = 1;
      k_dmem_addr    = 0;
      pc             = 0;
      running        = 0;
      halted_by_halt = 0;
      fetch_error    = 0;
      pf_refused     = 0;
      illegal        = 0;
      in_queue.delete();
      out_queue.delete();
      in_pops        = 0;
      in_needed      = 0;
      fill_limit     = -1;
      executed       = 0;
    endfunction

    function void mark_clean();
      foreach (dirty_xrf[s, e]) dirty_xrf[s][e] = 0;
      foreach (touched[i]) touched[i] = 0;
    endfunction

    function void note(string text);
      notes.push_back($sformatf("tile %0d pc %0d: %s", index, pc, text));
    endfunction

    function void need(bit known, string what);
      if (!known)
        note($sformatf("reads %s before it was written", what));
    endfunction

    // ------------------------------------------------------------------------
    // Block prefetch
    // ------------------------------------------------------------------------

    // Returns 1 when the block is started. The model lands the whole block at
    // once, because a kernel's results never depend on fill timing.
    virtual function bit prefetch(int descriptor);
      int        length;
      int        half;
      bit [27:0] base;
      need(k_pf_addr[descriptor] && k_pf_ctl[descriptor], $sformatf("descriptor %0d", descriptor));
      length = pf_ctl[descriptor][5:0];
      half   = pf_ctl[descriptor][8];
      base   = pf_addr[descriptor][31:4];
      if (length == 0 || length > 32 || (running && half == pc[5])) begin
        pf_refused = 1;
        return 0;
      end
      for (int i = 0; i < 32; i++)
        valid[32 * half + i] = 0;
      half_err[half] = 0;
      for (int i = 0; i < length; i++) begin
        bit [27:0] address = base + 28'(i);
        if (fill_limit >= 0 && i >= fill_limit) begin
          half_err[half] = 1;
        end else if (code_error.exists(address)) begin
          half_err[half] = 1;
        end else begin
          irf[32 * half + i]   = code_word(address);
          valid[32 * half + i] = 1;
        end
      end
      fill_limit = -1;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Start and halt
    // ------------------------------------------------------------------------

    function void start();
      if (running)
        return;
      need(k_start_pc, "START_PC");
      pc             = start_pc;
      running        = 1;
      halted_by_halt = 0;
      fetch_error    = 0;
      pf_refused     = 0;
      illegal        = 0;
    endfunction

    function void stop();
      running = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    function bit [31:0] status();
      return {22'd0, half_err[1], half_err[0], 1'b0, end_held[SOUTH], end_held[NORTH],
              illegal, pf_refused, fetch_error, halted_by_halt, running};
    endfunction

    function reg_result_t access(bit write, bit [7:0] address, bit [31:0] wdata);
      reg_result_t r;
      bit          held;
      r.error = 0;
      r.data  = 0;
      r.mask  = 32'hFFFF_FFFF;
      held    = running;
      if (address == 8'h00) begin
        if (write) r.error = 1;
        else       r.data  = TILE_ID_VALUE;
      end else if (address == 8'h01) begin
        // CTRL reads back no defined value once the tile has halted itself
        if (write) begin
          if (wdata[0]) start();
          else          stop();
        end
        r.mask = 0;
      end else if (address == 8'h02) begin
        if (write) r.error = 1;
        else       r.data  = status();
      end else if (address == 8'h03) begin
        if (write) begin
          start_pc   = wdata[5:0];
          k_start_pc = 1;
        end
        r.data = {26'd0, start_pc};
        if (!k_start_pc) r.mask = 0;
      end else if (address == 8'h04) begin
        if (write) r.error = 1;
        else       r.data  = {26'd0, pc};
      end else if (address == 8'h05 || address == 8'h06) begin
        int n = address - 8'h05;
        if (held) r.error = 1;
        else if (write) begin
          lc[n]   = wdata[15:0];
          k_lc[n] = 1;
        end
        r.data = {16'd0, lc[n]};
        if (!k_lc[n]) r.mask = 0;
      end else if (address >= 8'h08 && address <= 8'h0F) begin
        int n = (address - 8'h08) / 2;
        if (address[0] == 0) begin
          if (write) begin
            pf_addr[n]   = {wdata[31:4], 4'd0};
            k_pf_addr[n] = 1;
          end
          r.data = pf_addr[n];
          if (!k_pf_addr[n]) r.mask = 0;
        end else begin
          if (write) begin
            pf_ctl[n]   = {23'd0, wdata[8], 2'd0, wdata[5:0]};
            k_pf_ctl[n] = 1;
          end
          r.data = pf_ctl[n];
          if (!k_pf_ctl[n]) r.mask = 0;
        end
      end else if (address == 8'h10) begin
        if (write) void'(prefetch(wdata[1:0]));
        else       r.error = 1;
        r.mask = 0;
      end else if (address == 8'h11 || address == 8'h12) begin
        int half = address - 8'h11;
        if (write) r.error = 1;
        for (int i = 0; i < 32; i++)
          r.data[i] = valid[32 * half + i];
      end else if (address == 8'h14) begin
        if (write) r.error = 1;
        else       r.data  = {28'd0, revision};
      end else if (address == 8'h18 || address == 8'h19) begin
        int s = address - 8'h18;
        if (write) r.error = 1;
        r.data = fwd[s];
        if (!k_fwd[s]) r.mask = 0;
      end else if (address == 8'h1A || address == 8'h1B) begin
        int s = address - 8'h1A;
        if (write) r.error = 1;
        r.data = xr[s];
        if (!k_xr[s]) r.mask = 0;
      end else if (address >= 8'h20 && address <= 8'h3F) begin
        int s = (address - 8'h20) / 16;
        int a = (address / 4) % 4;
        int f = address % 4;
        if (held) r.error = 1;
        else if (write) begin
          ar[s][a][f]   = wdata[9:0];
          k_ar[s][a][f] = 1;
        end
        r.data = {22'd0, ar[s][a][f]};
        // STRIDE is signed, so its upper bits may read as a sign extension
        if (f == 1) r.mask = 32'h0000_03FF;
        if (!k_ar[s][a][f]) r.mask = 0;
      end else if (address >= 8'h40 && address <= 8'h7F) begin
        int s = (address - 8'h40) / 32;
        int e = address % 32;
        if (held) r.error = 1;
        else if (write) begin
          if (e < XRF_DEPTH) begin
            xrf[s][e]       = wdata;
            k_xrf[s][e]     = 1;
            dirty_xrf[s][e] = 1;
          end
        end
        r.data = (e < XRF_DEPTH) ? xrf[s][e] : 32'd0;
        if (e < XRF_DEPTH && !k_xrf[s][e]) r.mask = 0;
      end else if (address >= 8'h80 && address <= 8'h8F) begin
        int s = (address - 8'h80) / 8;
        int e = address % 8;
        if (held) r.error = 1;
        else if (write) begin
          orf[s][e]   = wdata;
          k_orf[s][e] = 1;
        end
        r.data = orf[s][e];
        if (!k_orf[s][e]) r.mask = 0;
      end else if (address >= 8'h90 && address <= 8'h93) begin
        int s = (address - 8'h90) / 2;
        int j = address % 2;
        if (held) r.error = 1;
        else if (write) begin
          xi[s][j]   = wdata[4:0];
          k_xi[s][j] = 1;
        end
        r.data = {27'd0, xi[s][j]};
        if (!k_xi[s][j]) r.mask = 0;
      end else if (address == 8'hA0) begin
        if (write) begin
          dmem_addr   = wdata[9:0];
          k_dmem_addr = 1;
        end
        r.data = {22'd0, dmem_addr};
        if (!k_dmem_addr) r.mask = 0;
      end else if (address == 8'hA1) begin
        if (held) r.error = 1;
        else begin
          need(k_dmem_addr, "DMEM_ADDR");
          if (write) begin
            dmem[dmem_addr]   = wdata;
            k_dmem[dmem_addr] = 1;
          end
          r.data = dmem[dmem_addr];
          if (!k_dmem[dmem_addr]) r.mask = 0;
          dmem_addr = dmem_addr + 10'd1;
        end
      end else begin
        r.error = 1;
      end
      if (r.error)
        r.mask = 0;
      return r;
    endfunction

  endclass

  // ==========================================================================
  // Cluster: tiles, links and streams
  // ==========================================================================

  // One link direction between two neighbours, as a queue in an object
  class link_queue;
    bit [31:0] words [$];
  endclass

  class cluster_model;

    tile_model   tile [TILES];
    bit [3:0]    revision;

    // up[k]: tile k north output to tile k+2 south input
    // down[k]: tile k+2 south output to tile k north input
    link_queue   up   [TILES - 2];
    link_queue   down [TILES - 2];

    string       notes [$];

    function new();
      int value = revision_plusarg();
      // A revision wider than bits 3:0 would be compared truncated, so the
      // note fails the run instead
      if (value < 0 || value > 15)
        notes.push_back($sformatf("+revision=%0d does not fit REVISION bits 3:0", value));
      revision = 4'(value);
      for (int k = 0; k < TILES; k++)
        tile[k] = new(k, revision);
      for (int k = 0; k < TILES - 2; k++) begin
        up[k]   = new();
        down[k] = new();
      end
    endfunction

    function void reset_all();
      for (int k = 0; k < TILES; k++)
        tile[k].reset();
      reset_links();
    endfunction

    function void reset_links();
      for (int k = 0; k < TILES - 2; k++) begin
        link_queue q = up[k];
        q.words.delete();
        q = down[k];
        q.words.delete();
      end
    endfunction

    // Tile k's input from a direction; null at a column end
    function link_queue link_in(int k, int direction);
      if (direction == NORTH)
        return (k + 2 < TILES) ? down[k] : null;
      return (k >= 2) ? up[k - 2] : null;
    endfunction

    // Queue members are reached through a plain handle, never through an
    // indexed array of handles, which one simulator gets wrong.
    function int link_count(int k, int direction);
      link_queue q = link_in(k, direction);
      return (q == null) ? 0 : q.words.size();
    endfunction

    function bit [31:0] link_take(int k, int direction);
      link_queue q = link_in(k, direction);
      return q.words.pop_front();
    endfunction

    function void link_send(tile_model t, int direction, bit [31:0] data);
      int        k = t.index;
      link_queue q = null;
      if (direction == NORTH && k + 2 < TILES)
        q = up[k];
      else if (direction == SOUTH && k >= 2)
        q = down[k - 2];
      if (q != null) begin
        q.words.push_back(data);
      end else begin
        if (t.end_held[direction])
          t.note("sends a second word past a column end");
        t.end_held[direction] = 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Execution of one word
    // ------------------------------------------------------------------------

    static function bit is_load(bit [2:0] op);
      return op == LS_LD || op == LS_LDS || op == LS_LDL;
    endfunction

    static function bit is_store(bit [2:0] op);
      return op == LS_ST || op == LS_STS || op == LS_STL;
    endfunction

    static function bit is_mul(bit [3:0] op);
      return op == OP_MUL || op == OP_MULU;
    endfunction

    static function bit [31:0] alu_result(bit [3:0] op, bit [31:0] a, bit [31:0] b);
      case (op)
        OP_ADD:   return a + b;
        OP_SUB:   return a - b;
        OP_ADD16: return {a[31:16] + b[31:16], a[15:0] + b[15:0]};
        OP_SUB16: return {a[31:16] - b[31:16], a[15:0] - b[15:0]};
        OP_AND:   return a & b;
        OP_OR:    return a | b;
        OP_XOR:   return a ^ b;
        OP_SLL:   return a << b[4:0];
        OP_SRL:   return a >> b[4:0];
        OP_SRA:   return $signed(a) >>> b[4:0];
        OP_SLT:   return ($signed(a) < $signed(b)) ? 32'd1 : 32'd0;
        OP_SLTU:  return (a < b) ? 32'd1 : 32'd0;
        OP_MUL:   return 32'($signed(a[15:0]) * $signed(b[15:0]));
        OP_MULU:  return 32'(a[15:0] * b[15:0]);
        OP_PASS:  return a;
        default:  return 32'd0;
      endcase
    endfunction

    static function bit legal(word_t w);
      if (w[127:124] > SQ_HALT)
        return 0;
      for (int s = 0; s < 2; s++) begin
        bit [35:0] a = (s == 0) ? w[75:40] : w[111:76];
        bit [19:0] l = (s == 0) ? w[19:0] : w[39:20];
        if (l[19:17] == LS_RSV)
          return 0;
        if (is_load(l[19:17]) && l[13:10] > DST_XRF)
          return 0;
        if (is_mul(a[35:32]) && a[25:22] > 4'd8)
          return 0;
        if (is_mul(a[35:32]) && is_load(l[19:17]) && a[25:22] != DST_NONE && a[25:22] == l[13:10])
          return 0;
      end
      return 1;
    endfunction

    function step_t step(int k);
      tile_model   t = tile[k];
      word_t       w;
      bit [3:0]    seq_op;
      bit [5:0]    target;
      bit [5:0]    aux;
      bit [3:0]    a_op     [2];
      bit [2:0]    a_srca   [2];
      bit [2:0]    a_srcb   [2];
      bit [3:0]    a_dst    [2];
      bit [31:0]   a_imm    [2];
      bit [5:0]    a_xra    [2];
      bit [5:0]    a_xwa    [2];
      bit          a_xre    [2];
      bit [2:0]    l_op     [2];
      bit [1:0]    l_ar     [2];
      bit          l_inc    [2];
      bit [3:0]    l_dst    [2];
      bit [4:0]    l_xwa    [2];
      bit [1:0]    l_sd     [2];
      bit [31:0]   xrf_read [2];
      bit [31:0]   opa      [2];
      bit [31:0]   opb      [2];
      bit [31:0]   result   [2];
      bit [31:0]   sdata    [2];
      bit [31:0]   loaded   [2];
      bit [9:0]    address  [2];
      bit          xi_inc   [2][2];
      int          need_link[2];
      bit          pop;
      bit          push;
      bit [5:0]    next_pc;
      bit [31:0]   fwd0_before;

      if (!t.running)
        return STEP_HALTED;
      if (t.stop_pc >= 0 && t.pc == t.stop_pc)
        return STEP_WAIT;
      fwd0_before = t.fwd[0];

      // Fetch
      if (!t.valid[t.pc]) begin
        if (t.half_err[t.pc[5]]) begin
          t.fetch_error = 1;
          t.running     = 0;
          return STEP_HALTED;
        end
        return STEP_WAIT;
      end
      w = t.irf[t.pc];

      if (!legal(w)) begin
        t.illegal = 1;
        t.running = 0;
        return STEP_HALTED;
      end

      // Decode
      seq_op = w[127:124];
      target = w[123:118];
      aux    = w[117:112];
      for (int s = 0; s < 2; s++) begin
        bit [35:0] a = (s == 0) ? w[75:40] : w[111:76];
        bit [19:0] l = (s == 0) ? w[19:0] : w[39:20];
        a_op[s]   = a[35:32];
        a_srca[s] = a[31:29];
        a_srcb[s] = a[28:26];
        a_dst[s]  = a[25:22];
        a_imm[s]  = {{24{a[21]}}, a[21:14]};
        a_xra[s]  = a[13:8];
        a_xwa[s]  = a[7:2];
        a_xre[s]  = a[1];
        l_op[s]   = l[19:17];
        l_ar[s]   = l[16:15];
        l_inc[s]  = l[14];
        l_dst[s]  = l[13:10];
        l_xwa[s]  = l[9:5];
        l_sd[s]   = l[4:3];
      end

      // Waits on queues
      need_link[NORTH] = 0;
      need_link[SOUTH] = 0;
      for (int s = 0; s < 2; s++) begin
        if (l_op[s] == LS_LDS && t.in_queue.size() == 0)
          return STEP_WAIT;
        if (l_op[s] == LS_LDL)
          need_link[l_ar[s][0]]++;
      end
      for (int d = 0; d < 2; d++)
        if (need_link[d] > link_count(k, d))
          return STEP_WAIT;

      // Reads, all of the state before the word
      for (int s = 0; s < 2; s++) begin
        bit xra_used = a_xre[s] || (is_store(l_op[s]) && l_sd[s] == SD_XRF);
        xi_inc[s][0] = 0;
        xi_inc[s][1] = 0;
        xrf_read[s]  = 0;
        if (xra_used) begin
          int e;
          if (a_xra[s][5]) begin
            t.need(t.k_xi[s][a_xra[s][0]], $sformatf("XI%0d of slot %0d", a_xra[s][0], s));
            e = t.xi[s][a_xra[s][0]];
            if (a_xra[s][1])
              xi_inc[s][a_xra[s][0]] = 1;
          end else begin
            e = a_xra[s][4:0];
          end
          if (e < XRF_DEPTH) begin
            t.need(t.k_xrf[s][e], $sformatf("XRF%0d[%0d]", s, e));
            xrf_read[s] = t.xrf[s][e];
          end
        end
        if (a_op[s] != OP_NOP) begin
          opa[s] = source(t, s, a_srca[s], 0, a_imm[s]);
          opb[s] = (a_op[s] == OP_PASS) ? 32'd0 : source(t, s, a_srcb[s], 1, a_imm[s]);
          result[s] = alu_result(a_op[s], opa[s], opb[s]);
        end
        if (is_store(l_op[s])) begin
          case (l_sd[s])
            SD_XRF:   sdata[s] = xrf_read[s];
            SD_FWD: begin
              t.need(t.k_fwd[s], $sformatf("FWD%0d", s));
              sdata[s] = t.fwd[s];
            end
            SD_OTHER: begin
              t.need(t.k_fwd[1 - s], $sformatf("FWD%0d", 1 - s));
              sdata[s] = t.fwd[1 - s];
            end
            default: begin
              t.need(t.k_xr[s], $sformatf("XR%0d", s));
              sdata[s] = t.xr[s];
            end
          endcase
        end
        if (l_op[s] == LS_LD || l_op[s] == LS_ST) begin
          t.need(t.k_ar[s][l_ar[s]][0], $sformatf("CUR of AR%0d slot %0d", l_ar[s], s));
          address[s] = t.ar[s][l_ar[s]][0];
        end
      end
      if (seq_op == SQ_BNZ || seq_op == SQ_BZ)
        t.need(t.k_fwd[0], "FWD0 for a branch");
      if (seq_op == SQ_LOOP0 || seq_op == SQ_LOOP1)
        t.need(t.k_lc[seq_op - SQ_LOOP0], "a loop counter");

      // Memory, slot 0 before slot 1
      for (int s = 0; s < 2; s++) begin
        if (l_op[s] == LS_LD) begin
          t.need(t.k_dmem[address[s]], $sformatf("DMEM[%0d]", address[s]));
          loaded[s] = t.dmem[address[s]];
        end else if (l_op[s] == LS_ST) begin
          t.dmem[address[s]]    = sdata[s];
          t.k_dmem[address[s]]  = 1;
          if (t.touch_ars[l_ar[s]])
            t.touched[address[s]] = 1;
        end
      end

      // Streams and links
      pop  = 0;
      push = 0;
      for (int s = 0; s < 2; s++) begin
        if (l_op[s] == LS_LDS) begin
          loaded[s] = (s == 0) ? t.in_queue[0][31:0] : t.in_queue[0][63:32];
          if (t.in_needed < t.in_pops + 1)
            t.in_needed = t.in_pops + 1;
          if (l_ar[s][0])
            pop = 1;
        end else if (l_op[s] == LS_LDL) begin
          loaded[s] = link_take(k, l_ar[s][0]);
        end else if (l_op[s] == LS_STS) begin
          if (s == 0) t.staging[31:0]  = sdata[s];
          else        t.staging[63:32] = sdata[s];
          t.k_staging[s] = 1;
          if (l_ar[s][0])
            push = 1;
        end else if (l_op[s] == LS_STL) begin
          link_send(t, l_ar[s][0], sdata[s]);
        end
      end
      if (pop) begin
        void'(t.in_queue.pop_front());
        t.in_pops++;
      end
      if (push) begin
        if (!(t.k_staging[0] && t.k_staging[1]))
          t.note("pushes a partly written output word");
        t.out_queue.push_back(t.staging);
      end

      // Writes: increments first, then ALU, multiply and load results in rising precedence
      for (int s = 0; s < 2; s++) begin
        if ((l_op[s] == LS_LD || l_op[s] == LS_ST) && l_inc[s]) begin
          bit [9:0] cur = t.ar[s][l_ar[s]][0];
          t.need(t.k_ar[s][l_ar[s]][1] && t.k_ar[s][l_ar[s]][2] && t.k_ar[s][l_ar[s]][3],
                 $sformatf("STRIDE, START or LIMIT of AR%0d slot %0d", l_ar[s], s));
          if (cur == t.ar[s][l_ar[s]][3])
            t.ar[s][l_ar[s]][0] = t.ar[s][l_ar[s]][2];
          else
            t.ar[s][l_ar[s]][0] = cur + t.ar[s][l_ar[s]][1];
        end
        if (a_op[s] != OP_NOP && !is_mul(a_op[s]) && a_dst[s] == DST_XRF && a_xwa[s][5]) begin
          t.need(t.k_xi[s][a_xwa[s][0]], $sformatf("XI%0d of slot %0d", a_xwa[s][0], s));
          if (a_xwa[s][1])
            xi_inc[s][a_xwa[s][0]] = 1;
        end
      end
      for (int s = 0; s < 2; s++) begin
        bit [4:0] old_xi [2];
        old_xi[0] = t.xi[s][0];
        old_xi[1] = t.xi[s][1];
        for (int j = 0; j < 2; j++)
          if (xi_inc[s][j])
            t.xi[s][j] = (32'(old_xi[j]) + 1 == XRF_DEPTH) ? 5'd0 : old_xi[j] + 5'd1;
        if (a_xre[s]) begin
          t.xr[s]   = xrf_read[s];
          t.k_xr[s] = 1;
        end
        if (a_op[s] != OP_NOP && !is_mul(a_op[s])) begin
          t.fwd[s]   = result[s];
          t.k_fwd[s] = 1;
          if (a_dst[s] >= 1 && a_dst[s] <= 8) begin
            t.orf[s][a_dst[s] - 1]   = result[s];
            t.k_orf[s][a_dst[s] - 1] = 1;
          end else if (a_dst[s] == DST_XRF) begin
            int e = a_xwa[s][5] ? old_xi[a_xwa[s][0]] : a_xwa[s][4:0];
            if (e < XRF_DEPTH) begin
              t.xrf[s][e]       = result[s];
              t.k_xrf[s][e]     = 1;
              t.dirty_xrf[s][e] = 1;
            end
          end else if (a_dst[s] == DST_XI0 || a_dst[s] == DST_XI1) begin
            t.xi[s][a_dst[s] - DST_XI0]   = result[s][4:0];
            t.k_xi[s][a_dst[s] - DST_XI0] = 1;
          end else if (a_dst[s] >= 12) begin
            t.ar[s][a_dst[s] - 12][0]   = result[s][9:0];
            t.k_ar[s][a_dst[s] - 12][0] = 1;
          end
        end
        if (is_mul(a_op[s]) && a_dst[s] != DST_NONE) begin
          t.orf[s][a_dst[s] - 1]   = result[s];
          t.k_orf[s][a_dst[s] - 1] = 1;
        end
        if (is_load(l_op[s]) && l_dst[s] != DST_NONE) begin
          if (l_dst[s] <= 8) begin
            t.orf[s][l_dst[s] - 1]   = loaded[s];
            t.k_orf[s][l_dst[s] - 1] = 1;
          end else if (l_xwa[s] < XRF_DEPTH) begin
            t.xrf[s][l_xwa[s]]       = loaded[s];
            t.k_xrf[s][l_xwa[s]]     = 1;
            t.dirty_xrf[s][l_xwa[s]] = 1;
          end
        end
      end

      // Sequencer
      next_pc = {t.pc[5], t.pc[4:0] + 5'd1};
      case (seq_op)
        SQ_JUMP:  next_pc = target;
        SQ_LOOP0, SQ_LOOP1: begin
          int n = seq_op - SQ_LOOP0;
          if (t.lc[n] != 0) begin
            t.lc[n] = t.lc[n] - 16'd1;
            next_pc = target;
          end
        end
        SQ_SETLC0, SQ_SETLC1: begin
          t.lc[seq_op - SQ_SETLC0]   = {4'd0, target, aux};
          t.k_lc[seq_op - SQ_SETLC0] = 1;
        end
        SQ_BNZ:   if (fwd0_before != 0) next_pc = target;
        SQ_BZ:    if (fwd0_before == 0) next_pc = target;
        SQ_PREFETCH: void'(t.prefetch(aux[1:0]));
        default: ;
      endcase
      t.executed++;
      if (seq_op == SQ_HALT) begin
        t.halted_by_halt = 1;
        t.running        = 0;
        return STEP_EXEC;
      end
      t.pc = next_pc;
      return STEP_EXEC;
    endfunction

    function bit [31:0] source(tile_model t, int s, bit [2:0] code, bit input_b, bit [31:0] imm);
      case (code)
        SRC_FWD0: begin
          t.need(t.k_fwd[0], "FWD0");
          return t.fwd[0];
        end
        SRC_FWD1: begin
          t.need(t.k_fwd[1], "FWD1");
          return t.fwd[1];
        end
        SRC_XR: begin
          t.need(t.k_xr[s], $sformatf("XR%0d", s));
          return t.xr[s];
        end
        SRC_IMM: return imm;
        default: begin
          int e = code + (input_b ? 4 : 0);
          t.need(t.k_orf[s][e], $sformatf("ORF%0d %s%0d", s, input_b ? "B" : "A", code));
          return t.orf[s][e];
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Run every tile until each halts or waits for good
    // ------------------------------------------------------------------------

    function int run(int limit = 200000);
      int  steps = 0;
      bit  progress;
      do begin
        progress = 0;
        for (int k = 0; k < TILES; k++) begin
          if (tile[k].running && step(k) == STEP_EXEC) begin
            progress = 1;
            steps++;
          end
        end
      end while (progress && steps < limit);
      if (steps >= limit)
        notes.push_back("model run reached its step limit");
      return steps;
    endfunction

    function void collect_notes(ref string list[$]);
      foreach (notes[i])
        list.push_back(notes[i]);
      for (int k = 0; k < TILES; k++)
        foreach (tile[k].notes[i])
          list.push_back(tile[k].notes[i]);
    endfunction

  endclass

endpackage
