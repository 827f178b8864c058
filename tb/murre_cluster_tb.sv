// ============================================================================
// murre_cluster_tb.sv
// Self-checking testbench of the Murre-KPC cluster
// ============================================================================

module murre_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kpc_asm_pkg::*;
  import kpc_model_pkg::*;
  import kpc_kernels_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  localparam real        RING_PERIOD_NS = 10.0;
  localparam real        RING_PHASE_NS  = 3.3;
  localparam logic [3:0] NODE_ID        = 4'hA;

  real          period_ns = 1.01725;

  logic         clk           = 1'b0;
  logic         ring_clk      = 1'b0;
  logic         rst_n         = 1'b0;
  logic         m_axi_aresetn = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         started       = 1'b0;
  logic         ring_started  = 1'b0;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [2:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic [2:0]   m_axi_rid;

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [63:0]  s_axis_tdata;
  logic [2:0]   s_axis_tdest;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic [2:0]   m_axis_tdest;

  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in   = 36'd0;
  logic [35:0]  scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design and bench parts
  // ==========================================================================

  murre_cluster dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .m_axi_aresetn  (m_axi_aresetn),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (NODE_ID),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arid     (m_axi_arid),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rid      (m_axi_rid),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tdest   (m_axis_tdest),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axi_mem u_mem (
    .clk     (clk),
    .aresetn (m_axi_aresetn),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rid     (m_axi_rid)
  );

  axi_checker u_axi_check (
    .clk     (clk),
    .aresetn (m_axi_aresetn),
    .started (started),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rid     (m_axi_rid)
  );

  stream_source u_source (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .tvalid  (s_axis_tvalid),
    .tready  (s_axis_tready),
    .tdata   (s_axis_tdata),
    .tdest   (s_axis_tdest)
  );

  stream_sink u_sink (
    .clk     (clk),
    .rst_n   (rst_n),
    .started (started),
    .tvalid  (m_axis_tvalid),
    .tready  (m_axis_tready),
    .tdata   (m_axis_tdata),
    .tdest   (m_axis_tdest)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .started        (ring_started),
    .node_id        (NODE_ID),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  cluster_model model;
  string        test_name;
  string        parts[$];
  int           name_start;
  int           seed;
  int           bench_errors;
  int           checks;
  longint       cycle;
  longint       watchdog_cycles;
  realtime      last_rise;
  realtime      clock_period;
  prng          random;

  // Spine registers as the bench expects them
  bit [31:0]    scratch_expected;
  int           in_words;
  int           out_words;

  always @(posedge clk) begin
    cycle++;
    if (last_rise > 0)
      clock_period = $realtime - last_rise;
    last_rise = $realtime;
    if (!rst_n) begin
      in_words  = 0;
      out_words = 0;
    end else begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        in_words++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        out_words++;
    end
  end

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $time);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected)
      fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_clocks(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // True when t lies within 50 ps of a rising edge of clk
  function automatic bit near_clock_edge(realtime t);
    real phase;
    if (clock_period <= 0)
      return 0;
    phase = (t - last_rise) - clock_period * $floor((t - last_rise) / clock_period);
    return phase < 0.05 || clock_period - phase < 0.05;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset from time 0. With minimum set each is released after its
  // minimum assertion, on its own clock, and the core resets no earlier than
  // the power-up order allows (the ring reset in effect); otherwise the core
  // resets are held until the ring reset has been released.
  task automatic initial_reset(bit minimum);
    bit ring_reset_in_effect = 1'b0;
    fork
      begin
        repeat (8) @(posedge clk);
        if (minimum)
          wait (ring_reset_in_effect);
        else
          wait (ring_rst_n);
        @(negedge clk);
        rst_n         = 1'b1;
        m_axi_aresetn = 1'b1;
        started       = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_reset_in_effect = 1'b1;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n   = 1'b1;
        ring_started = 1'b1;
      end
    join
    scratch_expected = 0;
  endtask

  task automatic core_reset(bit value);
    @(negedge clk);
    rst_n = value;
  endtask

  task automatic axi_reset(bit value);
    @(negedge clk);
    m_axi_aresetn = value;
  endtask

  // Waits until the register ring answers again after a reset
  task automatic wait_ring_ready();
    bit        got;
    bit        error;
    bit [31:0] data;
    int        tries = 0;
    do begin
      reg_raw(0, TARGET_SPINE, 8'h00, 32'd0, got, error, data);
      tries++;
    end while ((!got || error) && tries < 40);
    if (!got || error)
      fail("the register ring never answered after the reset");
    else
      expect_equal("CLUSTER_ID", data, CLUSTER_ID_VALUE);
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  function automatic reg_result_t spine_model(bit write, bit [7:0] address, bit [31:0] wdata);
    reg_result_t r;
    r.error = 0;
    r.data  = 0;
    r.mask  = 32'hFFFF_FFFF;
    case (address)
      8'h00: begin
        r.data  = CLUSTER_ID_VALUE;
        r.error = write;
      end
      8'h01: begin
        if (write)
          scratch_expected = wdata;
        r.data = scratch_expected;
      end
      8'h02, 8'h03: begin
        r.error = write;
        r.mask  = 0;
      end
      8'h04: begin
        r.error = write;
        r.data  = in_words;
      end
      8'h05: begin
        r.error = write;
        r.data  = out_words;
      end
      8'h14: begin
        r.error = write;
        r.data  = {28'd0, model.revision};
      end
      default: r.error = 1;
    endcase
    if (r.error)
      r.mask = 0;
    return r;
  endfunction

  function automatic reg_result_t model_access(bit write, int target, bit [7:0] address,
                                               bit [31:0] wdata);
    reg_result_t r;
    if (target < TILES)
      return model.tile[target].access(write, address, wdata);
    if (target == TARGET_SPINE)
      return spine_model(write, address, wdata);
    r.error = 1;
    r.data  = 0;
    r.mask  = 0;
    return r;
  endfunction

  // One process performs every ring access, so that the tasks below stay
  // small where they are called.
  localparam int CALL_MODEL  = 0;   // outcome predicted by the model
  localparam int CALL_READ   = 1;   // read that must succeed
  localparam int CALL_VALUE  = 2;   // read compared with call_expected under call_mask
  localparam int CALL_RAW    = 3;   // any outcome, returned to the caller

  bit           call_pending = 0;
  bit           call_write;
  int           call_target;
  bit [7:0]     call_address;
  bit [31:0]    call_wdata;
  int           call_mode;
  string        call_what;
  bit [31:0]    call_expected;
  bit [31:0]    call_mask;
  bit           call_got;
  bit           call_error;
  bit [31:0]    call_data;

  bit           trace = 0;

  initial begin : register_server
    reg_result_t expected;
    trace = $test$plusargs("trace");
    forever begin
      wait (call_pending);
      call_got   = 1;
      call_error = 0;
      call_data  = 0;
      if (call_mode == CALL_MODEL) begin
        expected = model_access(call_write, call_target, call_address, call_wdata);
        if (call_write || expected.error || expected.mask != 0) begin
          u_ring.access(call_write, call_target, call_address, call_wdata, call_got, call_error, call_data);
          checks++;
          if (!call_got)
            fail($sformatf("no response: %s %0d/%02h %s", call_write ? "write" : "read", call_target,
                           call_address, call_what));
          else if (call_error != expected.error)
            fail($sformatf("%s %0d/%02h %s: error %0b, expected %0b", call_write ? "write" : "read",
                           call_target, call_address, call_what, call_error, expected.error));
          else if (!call_write && !call_error && ((call_data ^ expected.data) & expected.mask) != 0)
            fail($sformatf("read %0d/%02h %s: expected %08h, seen %08h (mask %08h)", call_target,
                           call_address, call_what, expected.data, call_data, expected.mask));
        end
      end else begin
        u_ring.access(call_write, call_target, call_address, call_wdata, call_got, call_error, call_data);
        if (call_mode != CALL_RAW && (!call_got || call_error))
          fail($sformatf("read %0d/%02h %s failed (response %0b, error %0b)", call_target, call_address,
                         call_what, call_got, call_error));
        else if (call_mode == CALL_VALUE) begin
          checks++;
          if (((call_data ^ call_expected) & call_mask) != 0)
            fail($sformatf("%s: expected %08h, seen %08h (mask %08h)", call_what, call_expected,
                           call_data, call_mask));
        end
      end
      if (trace)
        $display("TRACE %0t %s %0d/%02h %08h: response %0b error %0b data %08h %s", $time,
                 call_write ? "write" : "read", call_target, call_address, call_wdata, call_got,
                 call_error, call_data, call_what);
      call_pending = 0;
    end
  end

  task automatic ring_call(input int mode, input bit write, input int target, input bit [7:0] address,
                           input bit [31:0] wdata, input string what, input bit [31:0] expected,
                           input bit [31:0] mask);
    wait (!call_pending);
    call_mode     = mode;
    call_write    = write;
    call_target   = target;
    call_address  = address;
    call_wdata    = wdata;
    call_what     = what;
    call_expected = expected;
    call_mask     = mask;
    call_pending  = 1;
    wait (!call_pending);
  endtask

  task automatic reg_expect(bit write, int target, bit [7:0] address, bit [31:0] wdata,
                            string what = "");
    ring_call(CALL_MODEL, write, target, address, wdata, what, 0, 0);
  endtask

  task automatic reg_write(int target, bit [7:0] address, bit [31:0] data);
    ring_call(CALL_MODEL, 1, target, address, data, "", 0, 0);
  endtask

  task automatic reg_check(int target, bit [7:0] address, string what = "");
    ring_call(CALL_MODEL, 0, target, address, 0, what, 0, 0);
  endtask

  // A read that the model does not predict
  task automatic reg_read(int target, bit [7:0] address, output bit [31:0] data);
    ring_call(CALL_READ, 0, target, address, 0, "", 0, 0);
    data = call_data;
  endtask

  // A read compared under a mask with a value that the test gives
  task automatic reg_read_expect(int target, bit [7:0] address, bit [31:0] expected,
                                 bit [31:0] mask, string what);
    ring_call(CALL_VALUE, 0, target, address, 0, what, expected, mask);
  endtask

  // An access of any outcome
  task automatic reg_raw(bit write, int target, bit [7:0] address, bit [31:0] wdata,
                         output bit got, output bit error, output bit [31:0] data);
    ring_call(CALL_RAW, write, target, address, wdata, "", 0, 0);
    got   = call_got;
    error = call_error;
    data  = call_data;
  endtask

  // A write outside the model that must get a response without error
  task automatic raw_write_ok(int target, bit [7:0] address, bit [31:0] data, string what);
    bit        got;
    bit        error;
    bit [31:0] seen;
    reg_raw(1, target, address, data, got, error, seen);
    checks++;
    if (!got || error)
      fail($sformatf("%s: write response %0b error %0b", what, got, error));
  endtask

  // A read outside the model that must get a response without error
  task automatic raw_read_ok(int target, bit [7:0] address, output bit [31:0] data, input string what);
    bit got;
    bit error;
    reg_raw(0, target, address, 0, got, error, data);
    checks++;
    if (!got || error)
      fail($sformatf("%s: read response %0b error %0b", what, got, error));
  endtask

  // ==========================================================================
  // Tile programming
  // ==========================================================================

  bit [27:0]    code_next = 28'h0000100;

  function automatic bit [27:0] place(word_t words[$]);
    bit [27:0] address = code_next;
    code_load(address, words);
    code_next = code_next + 28'h40;
    return address;
  endfunction

  task automatic set_descriptor(int k, int n, bit [27:0] address, int length, int half);
    reg_write(k, 8'(8 + 2 * n), {address, 4'd0});
    reg_write(k, 8'(9 + 2 * n), {23'd0, 1'(half), 2'd0, 6'(length)});
  endtask

  task automatic wait_block_closed(int k);
    bit [31:0] status;
    int        polls = 0;
    do begin
      reg_read(k, 8'h02, status);
      polls++;
    end while (status[7] && polls < 50);
    if (status[7])
      fail($sformatf("tile %0d: block still open", k));
  endtask

  // Loads a half through descriptor n and waits for the fill
  task automatic load_half(int k, int half, word_t words[$], int n = -1);
    bit [27:0] address;
    if (words.size() > 32)
      fail($sformatf("bench: kernel of %0d words for tile %0d", words.size(), k));
    if (n < 0)
      n = half;
    address = place(words);
    set_descriptor(k, n, address, words.size(), half);
    wait_fill(k, address, words.size(), n);
  endtask

  // PF_GO, then a wait for the block's bursts to end at the AXI port
  task automatic wait_fill(int k, bit [27:0] address, int length, int n = 0);
    int ars    = u_mem.ar_count[k] + ((address[7:0] + 8'(length - 1) < address[7:0]) ? 2 : 1);
    int waited = 0;
    reg_write(k, 8'h10, n);
    while ((u_mem.ar_count[k] < ars || !u_mem.idle(k)) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("tile %0d: block never filled", k));
    clocks(8);
  endtask

  // Fills one half of every tile at once. Each burst holds after its first
  // beat until the block of tile 7 has ended, so that the other tiles see
  // the end of a block that is not theirs while their own is open.
  task automatic load_together(word_t kernels[TILES][$], int half);
    int beats [TILES];
    int waited = 0;
    bit held;
    for (int k = 0; k < TILES; k++) begin
      set_descriptor(k, half, place(kernels[k]), kernels[k].size(), half);
      beats[k]             = u_mem.beat_count[k];
      u_mem.pause_after[k] = 1;
    end
    for (int k = 0; k < TILES; k++)
      reg_write(k, 8'h10, half);
    do begin
      @(posedge clk);
      waited++;
      held = 1;
      for (int k = 0; k < TILES; k++)
        if (u_mem.beat_count[k] == beats[k])
          held = 0;
    end while (!held && waited < 4000);
    u_mem.pause_after[TILES - 1] = -1;
    while (!u_mem.idle(TILES - 1) && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    for (int k = 0; k < TILES; k++)
      u_mem.pause_after[k] = -1;
    while (!u_mem.all_idle() && waited < 12000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 12000 || !held)
      fail("blocks loaded together never filled");
    clocks(8);
  endtask

  task automatic apply_ar(int k, ar_setup_t setups[$]);
    foreach (setups[i]) begin
      bit [7:0] base = 8'(8'h20 + 16 * setups[i].slot + 4 * setups[i].ar);
      reg_write(k, base + 8'd0, setups[i].cur & 32'h3FF);
      reg_write(k, base + 8'd1, setups[i].stride & 32'h3FF);
      reg_write(k, base + 8'd2, setups[i].start & 32'h3FF);
      reg_write(k, base + 8'd3, setups[i].limit & 32'h3FF);
    end
  endtask

  // START_PC is written only when it holds another value
  task automatic start_tile(int k, int pc);
    tile_model t = model.tile[k];
    if (t.start_pc != 6'(pc))
      reg_write(k, 8'h03, pc);
    reg_write(k, 8'h01, 1);
  endtask

  task automatic wait_halted(int k, int polls_allowed = 200);
    bit [31:0] status;
    int        polls = 0;
    do begin
      reg_read(k, 8'h02, status);
      polls++;
    end while (status[0] && polls < polls_allowed);
    if (status[0])
      fail($sformatf("tile %0d never halted", k));
  endtask

  // ==========================================================================
  // Checks against the model
  // ==========================================================================

  // Parts of a tile's state that check_tile reads back
  localparam int CHK_BASIC       = 1;     // STATUS, PC, VALID, FWD, XR
  localparam int CHK_ORF         = 2;
  localparam int CHK_INDEX       = 4;     // XI, CUR, LC
  localparam int CHK_AR          = 8;     // STRIDE, START, LIMIT
  localparam int CHK_XRF_ALL     = 16;
  localparam int CHK_XRF_DIRTY   = 32;    // entries written since mark_clean
  localparam int CHK_XRF_SAMPLE  = 64;
  localparam int CHK_DMEM        = 128;   // the first 24 words that the kernel stored
  localparam int CHK_DMEM_SAMPLE = 256;

  localparam int CHECK_FULL   = CHK_BASIC | CHK_ORF | CHK_INDEX | CHK_AR | CHK_XRF_ALL | CHK_DMEM;
  localparam int CHECK_KERNEL = CHK_BASIC | CHK_ORF | CHK_INDEX | CHK_XRF_DIRTY | CHK_DMEM;
  localparam int CHECK_LIGHT  = CHK_BASIC | CHK_ORF | CHK_XRF_SAMPLE | CHK_DMEM_SAMPLE;

  task automatic check_tile(int k, int parts);
    tile_model t = model.tile[k];
    if (t.running)
      fail($sformatf("bench: the model of tile %0d has not halted (pc %0d)", k, t.pc));
    if (parts & CHK_BASIC) begin
      reg_check(k, 8'h02, "STATUS");
      reg_check(k, 8'h04, "PC");
      reg_check(k, 8'h11, "VALID0");
      reg_check(k, 8'h12, "VALID1");
    end
    for (int s = 0; s < 2; s++) begin
      int sampled = 0;
      if (parts & CHK_BASIC) begin
        reg_check(k, 8'(8'h18 + s), $sformatf("FWD%0d", s));
        reg_check(k, 8'(8'h1A + s), $sformatf("XR%0d", s));
      end
      if (parts & CHK_ORF)
        for (int e = 0; e < 8; e++)
          reg_check(k, 8'(8'h80 + 8 * s + e), $sformatf("ORF%0d[%0d]", s, e));
      if (parts & CHK_INDEX) begin
        for (int j = 0; j < 2; j++)
          reg_check(k, 8'(8'h90 + 2 * s + j), $sformatf("XI%0d of slot %0d", j, s));
        for (int a = 0; a < 4; a++)
          reg_check(k, 8'(8'h20 + 16 * s + 4 * a), $sformatf("CUR of AR%0d slot %0d", a, s));
      end
      if (parts & CHK_AR)
        for (int a = 0; a < 4; a++)
          for (int f = 1; f < 4; f++)
            reg_check(k, 8'(8'h20 + 16 * s + 4 * a + f), $sformatf("AR%0d.%0d of slot %0d", a, f, s));
      for (int i = 0; i < XRF_DEPTH; i++) begin
        // Samples start at a different entry in every tile
        int e = (i + 7 * k + 3 * s) % XRF_DEPTH;
        bit read_it = (parts & CHK_XRF_ALL) || ((parts & CHK_XRF_DIRTY) && t.dirty_xrf[s][e]) ||
                      ((parts & CHK_XRF_SAMPLE) && t.k_xrf[s][e] && sampled < 2);
        if (read_it) begin
          reg_check(k, 8'(8'h40 + 32 * s + e), $sformatf("XRF%0d[%0d]", s, e));
          sampled++;
        end
      end
    end
    if (parts & CHK_INDEX) begin
      reg_check(k, 8'h05, "LC0");
      reg_check(k, 8'h06, "LC1");
    end
    if (parts & (CHK_DMEM | CHK_DMEM_SAMPLE))
      check_dmem(k, (parts & CHK_DMEM) ? 24 : 4);
  endtask

  // Words stored by the kernel, in runs of consecutive addresses
  task automatic check_dmem(int k, int limit);
    tile_model t = model.tile[k];
    int        address = 0;
    int        count   = 0;
    while (address < DMEM_SIZE && count < limit) begin
      if (t.touched[address]) begin
        reg_write(k, 8'hA0, address);
        while (address < DMEM_SIZE && t.touched[address] && count < limit) begin
          reg_check(k, 8'hA1, $sformatf("DMEM[%0d]", address));
          address++;
          count++;
        end
      end else begin
        address++;
      end
    end
  endtask

  function automatic void check_outputs(int k);
    bit [63:0] expected [$] = model.tile[k].out_queue;
    if (trace)
      foreach (expected[i])
        $display("TRACE tile %0d output %0d: %016h", k, i, expected[i]);
    checks++;
    if (u_sink.received[k].size() != expected.size())
      fail($sformatf("tile %0d: %0d output words, expected %0d", k, u_sink.received[k].size(),
                     expected.size()));
    foreach (expected[i]) begin
      if (i < u_sink.received[k].size() && u_sink.received[k][i] != expected[i]) begin
        fail($sformatf("tile %0d output word %0d: expected %016h, seen %016h", k, i, expected[i],
                       u_sink.received[k][i]));
        break;
      end
    end
  endfunction

  // Received words must be the first words of what the model expects
  function automatic void check_output_prefix(int k, bit [63:0] received [$]);
    bit [63:0] expected [$] = model.tile[k].out_queue;
    checks++;
    if (received.size() > expected.size())
      fail($sformatf("tile %0d: %0d output words before the reset, at most %0d expected", k,
                     received.size(), expected.size()));
    foreach (received[i])
      if (i < expected.size() && received[i] != expected[i]) begin
        fail($sformatf("tile %0d output word %0d before the reset: expected %016h, seen %016h", k,
                       i, expected[i], received[i]));
        break;
      end
  endfunction

  task automatic wait_outputs(int total, int limit);
    int waited = 0;
    while (u_sink.received_total < total && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Runs the model to the start of half 1 in the tiles given, forgets what
  // their prologues wrote, then runs on
  function automatic void run_past_prologue(bit [7:0] tiles);
    for (int k = 0; k < TILES; k++)
      if (tiles[k]) begin
        tile_model t = model.tile[k];
        t.stop_pc = 32;
      end
    void'(model.run());
    for (int k = 0; k < TILES; k++)
      if (tiles[k]) begin
        tile_model t = model.tile[k];
        t.mark_clean();
        t.stop_pc = -1;
      end
    void'(model.run());
  endfunction

  function automatic int model_outputs();
    int total = 0;
    for (int k = 0; k < TILES; k++)
      total += model.tile[k].out_queue.size();
    return total;
  endfunction

  function automatic void check_model();
    string notes [$];
    model.collect_notes(notes);
    foreach (notes[i])
      fail($sformatf("bench: %s", notes[i]));
  endfunction

  // Stores through this AR are not read back
  function automatic void model_untouched(int k, int ar);
    tile_model t = model.tile[k];
    t.touch_ars[ar] = 0;
  endfunction

  function automatic void model_input(int k, bit [63:0] data);
    tile_model t = model.tile[k];
    t.in_queue.push_back(data);
  endfunction

  // Random input word for a tile
  function automatic bit [63:0] sample_word();
    return {random.next(), random.next()};
  endfunction

  task automatic send_words(int count, int tiles[$]);
    for (int i = 0; i < count; i++)
      foreach (tiles[j]) begin
        bit [63:0] data = sample_word();
        u_source.send(tiles[j], data);
        model_input(tiles[j], data);
      end
  endtask

  // ==========================================================================
  // workload: sustained streams across a kernel switch in every tile
  // ==========================================================================

  localparam int WORKLOAD_WORDS = 96;

  task automatic test_workload();
    word_t     first [$];
    word_t     second[$];
    int        tiles [$];
    int        ar_before;
    longint    window_start;
    longint    window_end;
    int        in_count;
    int        out_count;
    int        in_figure;
    int        out_figure;
    longint    run_start;

    // Bursts one after another, as a plain NoC port returns them
    u_mem.interleave = 0;

    // A block of 33 words is refused and makes no request
    set_descriptor(0, 2, 28'h0000F00, 33, 1);
    ar_before = u_axi_check.ar_total;
    reg_write(0, 8'h10, 2);
    reg_check(0, 8'h02, "STATUS after a 33-word block");
    reg_check(0, 8'h12, "VALID1 after a 33-word block");

    for (int k = 0; k < TILES; k++) begin
      int count = 40 + 2 * k;
      workload_first(first, count, 3 + k, -20 - k);
      workload_second(second, WORKLOAD_WORDS - count, 17 - k, 100 + k);
      set_descriptor(k, 1, place(second), second.size(), 1);
      load_half(k, 0, first);
      tiles.push_back(k);
    end
    expect_equal("ARs issued for the 33-word block and eight kernels", u_axi_check.ar_total - ar_before, 8);

    run_start = cycle;
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    send_words(WORKLOAD_WORDS, tiles);
    void'(model.run());

    // TREADY must hold from the first word to the last
    while (u_source.first_accept < 0)
      @(posedge clk);
    u_source.watch_ready = 1;
    while (u_source.pending() > 0)
      @(posedge clk);
    u_source.watch_ready = 0;
    wait_outputs(TILES * WORKLOAD_WORDS, 2000);

    window_start = u_source.first_accept + 64;
    window_end   = u_source.first_accept + TILES * WORKLOAD_WORDS - 32;
    in_count     = u_source.accepted_between(window_start, window_end);
    out_count    = u_sink.received_between(window_start, window_end);
    in_figure    = in_count * 1000 / int'(window_end - window_start);
    out_figure   = out_count * 1000 / int'(window_end - window_start);
    $display("FIGURE window_start_ns %0.3f", u_source.first_accept_time + 64 * clock_period);
    $display("FIGURE window_end_ns %0.3f",
             u_source.first_accept_time + (TILES * WORKLOAD_WORDS - 32) * clock_period);
    $display("FIGURE in_words_per_kcycle %0d", in_figure);
    $display("FIGURE out_words_per_kcycle %0d", out_figure);
    checks++;
    if (in_figure < 1000)
      fail($sformatf("input throughput %0d words per kcycle", in_figure));
    if (out_figure < 1000)
      fail($sformatf("output throughput %0d words per kcycle", out_figure));

    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    $display("FIGURE cycles %0d", cycle - run_start);
    for (int k = 0; k < TILES; k++) begin
      check_outputs(k);
      check_tile(k, (k == 0) ? CHECK_KERNEL : CHECK_LIGHT);
    end
    reg_check(TARGET_SPINE, 8'h04, "IN_WORDS");
    reg_check(TARGET_SPINE, 8'h05, "OUT_WORDS");
    reg_read_expect(TARGET_SPINE, 8'h03, 32'd0, 32'h1_FFFF, "FETCH_STAT when idle");
  endtask

  // ==========================================================================
  // conflicts: bank conflicts, XRF write port and old values
  // ==========================================================================

  task automatic test_conflicts();
    word_t        words [$];
    ar_setup_t    setups[$];
    kernel_random generator;
    int           tiles [$];

    for (int k = 0; k < TILES; k++) begin
      // AR3 only fills memory, so its stores are not read back
      model_untouched(k, 3);
      case (k)
        0: conflict_pairs(words, setups);
        1, 2: begin
          conflict_sum(words, setups, k - 1);
          model_untouched(k, 2);
        end
        3: xrf_port(words, setups);
        4: old_values(words, setups);
        5: access_order(words, setups);
        7: begin
          words.delete();
          words.push_back(iw(seq(SQ_HALT)));
          setups.delete();
        end
        default: begin
          // Random kernels with most accesses on one bank
          word_t body [$];
          generator            = new(64'(seed) * 31 + 64'(k));
          generator.use_stream = 0;
          generator.bank_bias  = 1;
          random_prologue(words, generator.random, 1, 0);
          generator.body(body, 32, 32);
          load_half(k, 1, body);
          setups.delete();
          fill_setup(setups, 0, 512);
          for (int s = 0; s < 2; s++) begin
            setups.push_back(ar_config(s, 0, 64 * s, 4, 64 * s, 64 * s + 60));
            setups.push_back(ar_config(s, 1, 2 + 64 * s, 8, 2 + 64 * s, 2 + 64 * s + 56));
            setups.push_back(ar_config(s, 2, 6 + 128 * s, 4, 6 + 128 * s, 6 + 128 * s + 12));
          end
          tiles.push_back(k);
        end
      endcase
      apply_ar(k, setups);
      load_half(k, 0, words);
    end
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    send_words(4, tiles);
    run_past_prologue(8'h40);
    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    wait_outputs(0, 100);
    for (int k = 0; k < TILES; k++) begin
      check_outputs(k);
      check_tile(k, (k < 6) ? CHECK_KERNEL : CHECK_LIGHT);
    end

    // The same computation with and without conflicts gives one result
    for (int e = 0; e < 2; e++) begin
      bit [31:0] with_conflict;
      bit [31:0] without;
      reg_read(1, 8'(8'h18 + e), with_conflict);
      reg_read(2, 8'(8'h18 + e), without);
      expect_equal($sformatf("FWD%0d with and without conflicts", e), with_conflict, without);
    end
    checks++;
    if (u_sink.received[1] != u_sink.received[2])
      fail("output words differ with and without conflicts");
  endtask

  // ==========================================================================
  // fill_race: a tile runs into its half while the fill arrives word by word
  // ==========================================================================

  task automatic race_block(prng r, int base, ref word_t w[$], input int length, input bit chain);
    kernel_random generator = new(64'(r.next()));
    word_t        body [$];
    generator.use_memory = 0;
    generator.use_stream = 0;
    generator.use_xrf    = 0;
    w.delete();
    for (int e = 0; e < 4; e++)
      w.push_back(iw(SEQ_NEXT, pass_imm(dst_a(e), r.range(-128, 127)), pass_imm(dst_a(e), r.range(-128, 127))));
    for (int e = 0; e < 4; e++)
      w.push_back(iw(SEQ_NEXT, pass_imm(dst_b(e), r.range(-128, 127)), pass_imm(dst_b(e), r.range(-128, 127))));
    generator.body(body, base + 8, length - 8);
    foreach (body[i])
      w.push_back(body[i]);
    if (chain) begin
      // Next block into the other half, then into it at once
      w[length - 2][127:112] = seq(SQ_PREFETCH, 0, 2);
      w[length - 1][127:112] = seq(SQ_JUMP, base ^ 32);
    end
  endtask

  task automatic test_fill_race();
    word_t words [$];
    word_t second[$];
    word_t third [$];

    u_mem.latency_min = 2;
    u_mem.latency_max = 24;
    u_mem.gap_min     = 0;
    u_mem.gap_max     = 5;
    for (int k = 0; k < TILES; k++) begin
      int        length = random.range(16, 32);
      bit [27:0] address;
      // Some blocks cross a 4 KB boundary
      if (k % 3 == 1)
        code_next = (code_next | 28'hFF) + 28'h1 - 28'(random.range(2, 12));
      race_block(random, 32, second, length, 1);
      address = place(second);
      set_descriptor(k, 1, address, length, 1);
      length = random.range(16, 32);
      race_block(random, 0, third, length, 0);
      set_descriptor(k, 2, place(third), length, 0);
      words.delete();
      words.push_back(iw(seq(SQ_PREFETCH, 0, 1)));
      words.push_back(iw(seq(SQ_JUMP, 32)));
      load_half(k, 0, words);
    end
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    void'(model.run());
    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    for (int k = 0; k < TILES; k++)
      check_tile(k, CHECK_LIGHT);
  endtask

  // ==========================================================================
  // rst_core: rst_n alone in mid-traffic
  // ==========================================================================

  task automatic test_rst_core();
    word_t     words [$];
    word_t     block [$];
    int        tiles [$];
    bit [63:0] earlier[TILES][$];
    longint    hold_start;
    longint    release_cycle;
    int        ar_before;
    int        tag;
    bit        got;
    bit        error;
    bit [31:0] data;

    // Streams in every tile, blocks for half 1 in four of them
    for (int k = 0; k < TILES; k++) begin
      stream_echo(words, 0, 200, 5 + k, 9 - k);
      load_half(k, 0, words);
      tiles.push_back(k);
      if (k >= 1 && k <= 4) begin
        race_block(random, 32, block, 32, 0);
        set_descriptor(k, 1, place(block), 32, 1);
      end
    end
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    send_words(150, tiles);
    void'(model.run());
    clocks(100);

    // Tile 3 has 10 of 32 beats, tile 2 and tile 4 wait on NoC latency,
    // and tile 1's ARVALID waits 50 cycles for ARREADY
    u_mem.pause_after[3] = 10;
    reg_write(3, 8'h10, 1);
    while (u_mem.beat_count[3] < 10)
      @(posedge clk);
    u_mem.latency_id[2] = 2500;
    reg_write(2, 8'h10, 1);
    u_mem.latency_id[4] = 250;
    reg_write(4, 8'h10, 1);
    ar_before         = u_mem.ar_count[1];
    u_mem.ready_delay = 50;
    fork
      reg_write(1, 8'h10, 1);
      begin
        while (!(m_axi_arvalid === 1'b1 && m_axi_arid == 3'd1))
          @(posedge clk);
        clocks(20);
        // No beat near the edges at which the reset takes effect
        u_mem.hold_all = 1;
        hold_start     = cycle;
        clocks(3);
        core_reset(0);
        u_source.flush();
      end
    join
    clocks(12);
    u_mem.hold_all       = 0;
    u_mem.pause_after[3] = -1;
    for (int k = 0; k < TILES; k++) begin
      earlier[k] = u_sink.received[k];
      check_output_prefix(k, earlier[k]);
    end
    u_sink.clear_logs();

    // The ring is answered, with an error, while the core is in reset
    reg_raw(0, TARGET_SPINE, 8'h01, 32'd0, got, error, data);
    checks++;
    if (!got || !error)
      fail($sformatf("ring access in rst_n: response %0b error %0b", got, error));
    while (u_mem.ar_count[1] == ar_before)
      @(posedge clk);
    u_mem.ready_delay = 0;
    clocks(30);

    core_reset(1);
    release_cycle = cycle;
    model.reset_all();
    scratch_expected = 0;

    // A ring request in the first ring cycle after the release
    @(negedge ring_clk);
    u_ring.inject(ring_request(NODE_ID, 0, TARGET_SPINE, 8'h01, 32'd0), tag);
    u_ring.await(tag, got, error, data);
    checks++;
    if (!got)
      fail("no response to the ring request right after rst_n");
    else if (!error && data != 0)
      fail($sformatf("SCRATCH after rst_n: %08h", data));
    wait_ring_ready();

    // Reset state of a tile
    for (int k = 0; k < 2; k++) begin
      reg_check(k, 8'h02, "STATUS after rst_n");
      reg_check(k, 8'h04, "PC after rst_n");
      reg_check(k, 8'h11, "VALID0 after rst_n");
      reg_check(k, 8'h12, "VALID1 after rst_n");
    end

    // START_PC is reset like the PC. Every tile's last write before the
    // reset had data 1, which a register without reset would keep.
    for (int k = 0; k < TILES; k++)
      reg_check(k, 8'h03, "START_PC after rst_n");

    // A block for tile 2 waits until its stale burst has ended
    stream_echo(words, 0, 24, -7, 12);
    set_descriptor(2, 0, place(words), words.size(), 0);
    reg_write(2, 8'h10, 0);
    if (!u_mem.idle(2))
      reg_read_expect(TARGET_SPINE, 8'h03, 32'h0000_0400, 32'h0001_0400,
                      "FETCH_STAT with a stale burst outstanding");
    wait_block_closed(2);

    // New kernels and new words
    for (int k = 0; k < TILES; k++) begin
      if (k != 2) begin
        stream_echo(words, 0, 24, 2 * k - 7, 12 + k);
        load_half(k, 0, words);
      end
    end
    if (u_source.pending() > 0)
      model_input(u_source.queue_dest[0], u_source.queue_data[0]);
    send_words(24, tiles);
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    void'(model.run());
    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    wait_outputs(TILES * 24, 500);
    for (int k = 0; k < TILES; k++) begin
      check_outputs(k);
      check_tile(k, CHECK_LIGHT);
    end

    // Stale beats dropped and counted
    while (!u_mem.all_idle())
      @(posedge clk);
    clocks(20);
    reg_read_expect(TARGET_SPINE, 8'h02, u_mem.beats_after(hold_start, release_cycle), 32'h0000_FFFF,
                    "RDROP after rst_n");
    $display("NOTE stale beats dropped %0d", u_mem.beats_after(hold_start, release_cycle));
    reg_check(TARGET_SPINE, 8'h04, "IN_WORDS after rst_n");
    reg_check(TARGET_SPINE, 8'h05, "OUT_WORDS after rst_n");
  endtask

  // ==========================================================================
  // rst_axi: m_axi_aresetn alone
  // ==========================================================================

  task automatic test_rst_axi();
    word_t     words [$];
    word_t     block [$];
    int        ar_before;

    // A beat with no burst is counted, and the AXI reset clears the count
    u_axi_check.stray_expected = 1;
    u_mem.stray_id             = 5;
    u_mem.stray_beats          = 1;
    clocks(40);
    reg_read_expect(TARGET_SPINE, 8'h02, 32'd1, 32'h0000_FFFF, "RDROP after a stray beat");

    // Tile 0 runs into a half of which 10 of 32 words arrive
    race_block(random, 32, block, 32, 0);
    set_descriptor(0, 1, place(block), 32, 1);
    words.push_back(iw(seq(SQ_PREFETCH, 0, 1)));
    words.push_back(iw(seq(SQ_JUMP, 32)));
    load_half(0, 0, words);
    race_block(random, 0, block, 20, 0);
    set_descriptor(1, 0, place(block), 20, 0);
    u_mem.pause_after[0]     = 10;
    model.tile[0].fill_limit = 10;
    start_tile(0, 0);
    void'(model.run());
    while (u_mem.beat_count[0] < 10)
      @(posedge clk);
    clocks(40);

    axi_reset(0);
    clocks(10);
    reg_read_expect(TARGET_SPINE, 8'h03, 32'h0001_0000, 32'h0001_FF00, "FETCH_STAT in the AXI reset");
    reg_read_expect(TARGET_SPINE, 8'h02, 32'd0, 32'h0000_FFFF, "RDROP in the AXI reset");
    check_tile(0, CHECK_KERNEL);

    // A request made during the AXI reset is held
    ar_before = u_axi_check.ar_total;
    reg_write(1, 8'h10, 0);
    clocks(40);
    // Whether the spine counts a held request as an open block is left open
    reg_read_expect(TARGET_SPINE, 8'h03, 32'h0001_0000, 32'h0001_FF00, "FETCH_STAT with a held request");
    reg_read_expect(1, 8'h02, 32'h0000_0080, 32'h0000_0081, "STATUS with a held request");
    expect_equal("ARs during the AXI reset", u_axi_check.ar_total - ar_before, 0);
    axi_reset(1);
    wait_block_closed(1);
    expect_equal("ARs after the AXI reset", u_axi_check.ar_total - ar_before, 1);
    start_tile(1, 0);
    void'(model.run());
    wait_halted(1);
    check_tile(1, CHECK_KERNEL);

    // A new block after the AXI reset
    u_mem.pause_after[0] = -1;
    reg_write(0, 8'h10, 1);
    wait_block_closed(0);
    start_tile(0, 32);
    void'(model.run());
    wait_halted(0);
    check_tile(0, CHECK_KERNEL);
    reg_read_expect(TARGET_SPINE, 8'h02, 32'd0, 32'h0000_FFFF, "RDROP after the AXI reset");
  endtask

  // ==========================================================================
  // rst_ring: rst_n around a ring write, and ring_rst_n alone
  // ==========================================================================

  task automatic sweep(bit fall, int first_offset, int steps);
    int    ok_count    = 0;
    int    error_count = 0;
    string outcomes    = "";
    for (int i = 0; i < steps; i++) begin
      bit [31:0] value = 32'h5C00_0000 | 32'(i);
      int        tag;
      bit        got;
      bit        error;
      bit [31:0] data;
      realtime   base;
      realtime   change;
      if (!fall) begin
        core_reset(0);
        clocks(20);
      end
      // The node samples the request 65 ns after base
      @(negedge ring_clk);
      base   = $realtime;
      change = base + 65.0 + real'(first_offset + i);
      if (near_clock_edge(change))
        change = change + 0.1;
      fork
        begin
          #50.0;
          u_ring.inject(ring_request(NODE_ID, 1, TARGET_SPINE, 8'h01, value), tag);
        end
        begin
          #(change - base);
          rst_n = !fall;
        end
      join
      u_ring.await(tag, got, error, data);
      checks++;
      if (!got) begin
        fail($sformatf("sweep %s %0d ns: no response", fall ? "fall" : "rise", first_offset + i));
        continue;
      end
      if (error) error_count++;
      else       ok_count++;
      outcomes = {outcomes, error ? "E" : "A"};
      if (fall) begin
        clocks(12);
        core_reset(1);
      end
      ring_clocks(6);
      wait_ring_ready();
      reg_read(TARGET_SPINE, 8'h01, data);
      expect_equal($sformatf("SCRATCH after a %s at %0d ns (write error %0b)", fall ? "fall" : "rise",
                             first_offset + i, error), data, (fall || error) ? 32'd0 : value);
    end
    $display("NOTE rst_n %s sweep from %0d ns: %0d writes answered, %0d refused, %s", fall ? "fall" : "rise",
             first_offset, ok_count, error_count, outcomes);
    if (ok_count == 0 || error_count == 0)
      fail($sformatf("rst_n %s sweep saw one outcome only", fall ? "fall" : "rise"));
  endtask

  // Tiles 0 and 1 multiply in an endless loop when rst_n takes effect, in
  // slot 0 and slot 1. The ORF has no reset, so it shows afterwards which
  // products landed: never that of the last word executed, whose count is
  // one less than the counter.
  task automatic multiply_reset();
    word_t     words [$];
    bit        got;
    bit        error;
    bit [31:0] data;
    for (int k = 0; k < 2; k++) begin
      multiply_loop(words, k);
      load_half(k, 0, words);
      // The model must not run an endless loop, so the start goes past it
      reg_raw(1, k, 8'h03, 32'd0, got, error, data);
      reg_raw(1, k, 8'h01, 32'd1, got, error, data);
    end
    clocks(300);
    core_reset(0);
    clocks(12);
    core_reset(1);
    model.reset_all();
    scratch_expected = 0;
    wait_ring_ready();
    for (int k = 0; k < 2; k++) begin
      bit [31:0] count;
      bit [31:0] newest = 0;
      reg_read(k, 8'(8'h80 + 8 * (1 - k)), count);
      for (int e = 1; e < 4; e++) begin
        reg_read(k, 8'(8'h84 + 8 * k + e), data);
        if (data > newest)
          newest = data;
      end
      $display("NOTE tile %0d at rst_n: count %0d, newest product %0d", k, count, newest);
      checks++;
      if (count < 100 || newest + 4 < count)
        fail($sformatf("tile %0d: multiply loop not running at rst_n (count %0d, product %0d)", k, count,
                       newest));
      else if (newest + 1 >= count)
        fail($sformatf("tile %0d: product %0d of the last word before rst_n landed (count %0d)", k, newest,
                       count));
    end
  endtask

  task automatic test_rst_ring();
    word_t     words [$];
    int        tiles [$];
    int        tag;
    int        second;
    bit        got;
    bit        error;
    bit [31:0] data;
    realtime   base;

    multiply_reset();
    sweep(1, 10, 14);
    sweep(0, -31, 14);
    scratch_expected = 0;

    // A stream keeps running in tile 0 through the ring reset
    stream_echo(words, 0, 64, 1, 2);
    load_half(0, 0, words);
    start_tile(0, 0);
    tiles.push_back(0);
    send_words(64, tiles);
    void'(model.run());

    // Foreign words pass the node while it works
    u_ring.through_percent = 40;
    reg_write(TARGET_SPINE, 8'h01, 32'h0000_1234);

    // A write in flight when ring_rst_n falls
    @(negedge ring_clk);
    u_ring.inject(ring_request(NODE_ID, 1, TARGET_SPINE, 8'h01, 32'h0000_BEEF), tag);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_clocks(10);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    base = $realtime;

    // First request sampled at edge 5 of the release
    #(30.0 - ($realtime - base));
    u_ring.inject(ring_request(NODE_ID, 0, TARGET_SPINE, 8'h01, 32'd0), tag);
    u_ring.await(tag, got, error, data);
    checks++;
    if (!got)
      fail("no response to the first request after ring_rst_n");
    ring_clocks(6);
    reg_read(TARGET_SPINE, 8'h01, data);
    checks++;
    if (data != 32'h0000_1234 && data != 32'h0000_BEEF)
      fail($sformatf("SCRATCH after ring_rst_n: %08h", data));
    scratch_expected = data;

    // A request to a busy node is refused in its own slot
    @(negedge ring_clk);
    u_ring.inject(ring_request(NODE_ID, 0, TARGET_SPINE, 8'h00, 32'd0), tag);
    u_ring.inject(ring_request(NODE_ID, 0, TARGET_SPINE, 8'h01, 32'd0), second);
    u_ring.await(second, got, error, data);
    checks++;
    if (!got || !error)
      fail($sformatf("request to a busy node: response %0b error %0b", got, error));
    u_ring.await(tag, got, error, data);
    checks++;
    if (!got || error || data != CLUSTER_ID_VALUE)
      fail($sformatf("request before the busy one: response %0b error %0b data %08h", got, error, data));
    expect_equal("requests refused in their own slot", u_ring.busy_answers, 1);
    ring_clocks(6);
    reg_check(TARGET_SPINE, 8'h01, "SCRATCH");
    u_ring.through_percent = 0;

    wait_halted(0);
    wait_outputs(64, 200);
    check_outputs(0);
    check_tile(0, CHECK_KERNEL);
  endtask

  // ==========================================================================
  // stream_backpressure: one tile takes no words, and m_axis stalls
  // ==========================================================================

  task automatic test_stream_backpressure();
    word_t     words [$];
    int        tiles [$];
    int        held;
    int        stalled = 0;

    stream_echo(words, 0, 40, 3, 4);
    load_half(0, 0, words);
    stream_echo(words, 0, 40, -5, 7);
    load_half(1, 0, words);
    start_tile(0, 0);
    u_sink.ready_percent = 45;

    // Words alternate between tile 0, which runs, and tile 1, which does not
    tiles.push_back(0);
    tiles.push_back(1);
    send_words(40, tiles);
    while (stalled < 300) begin
      @(posedge clk);
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
        stalled++;
    end
    held = u_source.accepted[1].size();
    $display("NOTE words taken for the stopped tile %0d", held);
    checks++;
    if (held < 2 || held > 16)
      fail($sformatf("%0d words taken for a tile that takes none", held));

    start_tile(1, 0);
    void'(model.run());
    wait_halted(0);
    wait_halted(1);
    wait_outputs(80, 2000);
    check_outputs(0);
    check_outputs(1);
    check_tile(0, CHECK_KERNEL);
    check_tile(1, CHECK_KERNEL);
    reg_check(TARGET_SPINE, 8'h04, "IN_WORDS");
    reg_check(TARGET_SPINE, 8'h05, "OUT_WORDS");
    output_fill();
  endtask

  // Every tile pushes OUTPUT_BURST words while m_axis_tready is held at 0,
  // which fills its output queue and its row buffer to their depth. The
  // shorter kernel replaces the longer one of tiles 0 and 1 in half 0.
  localparam int OUTPUT_BURST = 10;

  task automatic output_fill();
    word_t words [$];
    int    first;

    u_sink.ready_percent = 0;
    clocks(4);
    first = u_sink.received_order.size();
    for (int k = 0; k < TILES; k++) begin
      output_burst(words, OUTPUT_BURST, k);
      load_half(k, 0, words);
    end
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    void'(model.run());
    clocks(100);
    u_sink.ready_percent = 100;
    wait_outputs(model_outputs(), 500);
    for (int k = 0; k < TILES; k++)
      check_outputs(k);
    for (int k = 0; k < 2; k++) begin
      wait_halted(k);
      reg_check(k, 8'h11, "VALID0 after a shorter block");
    end
    check_turns(first);
  endtask

  // The two tiles of a row take turns on the down-bus: while both still
  // have words to send, neither sends more than two in a row. The words
  // that the foot's landing queue and port register took before the
  // release are skipped.
  localparam int FOOT_WORDS = 5;

  function automatic void check_turns(int first);
    for (int row = 0; row < TILES / 2; row++) begin
      int left [2];
      int run     = 0;
      int last    = -1;
      int longest = 0;
      left[0] = OUTPUT_BURST;
      left[1] = OUTPUT_BURST;
      for (int i = first; i < u_sink.received_order.size(); i++) begin
        int k = u_sink.received_order[i];
        if (k / 2 != row)
          continue;
        if (i < first + FOOT_WORDS) begin
          left[k % 2]--;
          continue;
        end
        if (left[0] > 0 && left[1] > 0) begin
          run = (k == last) ? run + 1 : 1;
          if (run > longest)
            longest = run;
        end
        last = k;
        left[k % 2]--;
      end
      checks++;
      if (longest > 2)
        fail($sformatf("row %0d: %0d words of one tile in a row while the other waited", row, longest));
    end
  endfunction

  // ==========================================================================
  // errors: fetch errors, refusals, illegal words, register errors, column ends
  // ==========================================================================

  task automatic test_errors();
    word_t     words [$];
    word_t     block [$];
    bit [27:0] address;
    int        ar_before;
    bit        got;
    bit        error;
    bit [31:0] data;

    // Phase 1: one error in each tile
    for (int k = 0; k < TILES; k++) begin
      words.delete();
      case (k)
        0: begin
          // AXI error responses on two beats of half 1
          race_block(random, 32, block, 12, 0);
          address = place(block);
          code_error[address + 3] = 1;
          code_error[address + 4] = 1;
          set_descriptor(0, 1, address, 12, 1);
          reg_write(0, 8'h10, 1);
          wait_block_closed(0);
          words.push_back(iw(seq(SQ_JUMP, 32), pass_imm(dst_a(0), 1)));
        end
        1: begin
          // Prefetch into the running half, and a block of 33 words
          set_descriptor(1, 0, 28'h0000E00, 4, 0);
          set_descriptor(1, 3, 28'h0000E00, 33, 1);
          words.push_back(iw(seq(SQ_PREFETCH, 0, 0), pass_imm(dst_a(0), 11)));
          words.push_back(iw(seq(SQ_PREFETCH, 0, 3), pass_imm(dst_a(1), 12)));
          words.push_back(iw(seq(SQ_HALT), pass_imm(dst_a(2), 13)));
        end
        2: begin
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 21), pass_imm(dst_a(0), 22)));
          words.push_back(iw(seq(4'd12), pass_imm(dst_a(1), 23), pass_imm(dst_a(1), 24)));
          words.push_back(iw(seq(SQ_HALT)));
        end
        3: begin
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 31), pass_imm(DST_NONE, 32)));
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(1), 33), ALU_NOP,
                             sts(0, SD_FWD), ls(LS_RSV)));
          words.push_back(iw(seq(SQ_HALT), ALU_NOP, ALU_NOP, sts(1, SD_FWD), sts(1, SD_FWD)));
        end
        4: begin
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 41), pass_imm(dst_b(0), 42)));
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(1), 43),
                             alu(OP_MUL, SRC_ORF0, SRC_ORF0, DST_XRF)));
          words.push_back(iw(seq(SQ_HALT)));
        end
        5: begin
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 51), pass_imm(dst_a(0), 52)));
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(1), 53), ALU_NOP, LS_NONE,
                             ls(LS_LD, 2'd0, 1'b0, DST_XI1)));
          words.push_back(iw(seq(SQ_HALT)));
        end
        6: begin
          // A word sent past the north column end
          words.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 61), pass_imm(DST_NONE, 62)));
          words.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(NORTH, SD_FWD)));
          for (int i = 0; i < 3; i++)
            words.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 1)));
          words.push_back(iw(seq(SQ_HALT)));
        end
        7: begin
          words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(0), 71), pass_imm(dst_b(0), 72)));
          words.push_back(iw(SEQ_NEXT, alu(OP_MUL, SRC_ORF0, SRC_ORF0, dst_a(1)), ALU_NOP,
                             ld(0, 0, dst_a(1)), LS_NONE));
          words.push_back(iw(seq(SQ_HALT)));
        end
      endcase
      load_half(k, 0, words);
    end
    ar_before = u_mem.ar_count[1];
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    void'(model.run());
    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    clocks(40);
    for (int k = 0; k < TILES; k++)
      check_tile(k, CHECK_KERNEL);
    expect_equal("ARs of refused blocks", u_mem.ar_count[1] - ar_before, 0);

    // Register errors
    begin
      bit [7:0] unmapped [6] = '{8'h07, 8'h13, 8'h1C, 8'h94, 8'hA2, 8'hFF};
      bit [7:0] read_only [5] = '{8'h00, 8'h02, 8'h04, 8'h11, 8'h18};
      foreach (unmapped[i]) begin
        reg_expect(0, 3, unmapped[i], 32'd0, "unmapped");
        reg_expect(1, 3, unmapped[i], 32'h1, "unmapped");
      end
      foreach (read_only[i])
        reg_expect(1, 3, read_only[i], 32'h1, "read-only");
      reg_expect(0, 9, 8'h00, 32'd0, "target 9");
      reg_expect(1, 255, 8'h01, 32'd5, "target 255");
      reg_expect(0, TARGET_SPINE, 8'h06, 32'd0, "spine unmapped");
      reg_expect(1, TARGET_SPINE, 8'h00, 32'd1, "CLUSTER_ID");
      reg_expect(1, TARGET_SPINE, 8'h02, 32'd1, "RDROP");
      reg_expect(1, TARGET_SPINE, 8'h04, 32'd1, "IN_WORDS");
      reg_write(TARGET_SPINE, 8'h01, 32'hA5A5_0F0F);
      reg_check(TARGET_SPINE, 8'h01, "SCRATCH");
    end

    // Phase 2: tile 0 sends past the south column end
    words.delete();
    words.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 5), pass_imm(DST_NONE, 6)));
    words.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, LS_NONE, stl(SOUTH, SD_OTHER)));
    words.push_back(iw(seq(SQ_HALT), alu(OP_ADD, SRC_FWD0, SRC_FWD1)));
    load_half(0, 0, words);

    // Tile 1 waits on its input, and its H registers refuse access
    reg_write(1, 8'h80, 32'h0000_1111);
    reg_write(1, 8'h05, 32'h0000_0022);
    words.delete();
    words.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, lds(1, dst_a(0)), LS_NONE));
    words.push_back(iw(seq(SQ_HALT)));
    load_half(1, 0, words);
    start_tile(0, 0);
    start_tile(1, 0);
    void'(model.run());
    clocks(40);
    reg_expect(0, 1, 8'h05, 32'd0, "LC0 while running");
    reg_expect(1, 1, 8'h80, 32'h0000_7777, "ORF while running");
    reg_expect(0, 1, 8'h40, 32'd0, "XRF while running");
    reg_expect(1, 1, 8'h20, 32'd3, "AR while running");
    reg_expect(1, 1, 8'h90, 32'd3, "XI while running");
    reg_write(1, 8'hA0, 32'd5);
    reg_expect(0, 1, 8'hA1, 32'd0, "DMEM_DATA while running");
    reg_check(1, 8'hA0, "DMEM_ADDR after a refused DMEM_DATA");
    reg_check(1, 8'h00, "TILE_ID while running");
    reg_check(1, 8'h02, "STATUS while running");
    reg_check(1, 8'h04, "PC while waiting");
    reg_write(1, 8'h01, 32'd0);
    wait_halted(1);
    wait_halted(0);
    clocks(40);
    check_tile(0, CHECK_KERNEL);
    check_tile(1, CHECK_KERNEL);

    // Tile 3: the next address wraps inside half 1
    words.delete();
    words.push_back(iw(seq(SQ_HALT), pass_imm(dst_a(0), 33), pass_imm(dst_a(0), 34)));
    for (int i = 1; i < 30; i++)
      words.push_back(iw());
    words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(1), 35), pass_imm(dst_a(1), 36)));
    words.push_back(iw(SEQ_NEXT, pass_imm(dst_a(2), 37), pass_imm(dst_a(2), 38)));
    load_half(3, 1, words);
    start_tile(3, 62);
    void'(model.run());
    wait_halted(3);
    check_tile(3, CHECK_LIGHT);

    // Tile 2: PF_GO while its block is open
    race_block(random, 32, block, 16, 0);
    set_descriptor(2, 0, place(block), 16, 1);
    u_mem.pause_after[2] = 2;
    reg_write(2, 8'h10, 0);
    clocks(40);
    reg_read_expect(2, 8'h02, 32'h0000_0080, 32'h0000_0080, "STATUS with a block open");
    reg_read_expect(TARGET_SPINE, 8'h03, 32'h0000_0404, 32'h0001_FFFF, "FETCH_STAT with a block open");
    reg_raw(1, 2, 8'h10, 32'd0, got, error, data);
    checks++;
    if (!got || !error)
      fail($sformatf("PF_GO with a block open: response %0b error %0b", got, error));
    u_mem.pause_after[2] = -1;
    wait_block_closed(2);
    reg_check(2, 8'h12, "VALID1 after the block");

    // Phase 3: tile 5 meets an AXI error inside a block that it has entered
    error_in_entered_block(5);

    // Phase 4: tile 0 runs in half 1 while a block for half 0 is held
    other_half_block(0);
  endtask

  // ==========================================================================
  // errors, phase 3: an AXI error response inside a block that the tile has
  // already entered (interface 6.8, 6.9, 7 STATUS, 1.2 rresp; plan 4.7)
  // ==========================================================================

  // Port events of the watched tile, in the bench's cycles
  int          entered_tile = -1;       // tile watched, -1 none
  int          entered_beats;           // R beats of the tile, in order
  int          entered_err_beat;        // index of the first beat in error
  longint      entered_beat0_cycle;     // first R beat
  longint      entered_err_cycle;       // first R beat with rresp[1] = 1
  longint      entered_in_cycle;        // first s_axis word for the tile
  longint      entered_out_cycle [$];   // m_axis words of the tile
  bit [63:0]   entered_out_data  [$];

  function automatic void entered_watch(int k);
    entered_tile        = k;
    entered_beats       = 0;
    entered_err_beat    = -1;
    entered_beat0_cycle = -1;
    entered_err_cycle   = -1;
    entered_in_cycle    = -1;
    entered_out_cycle.delete();
    entered_out_data.delete();
  endfunction

  always @(posedge clk) begin
    if (entered_tile >= 0) begin
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && m_axi_rid == 3'(entered_tile)) begin
        if (entered_beats == 0)
          entered_beat0_cycle = cycle;
        if (m_axi_rresp[1] === 1'b1 && entered_err_cycle < 0) begin
          entered_err_cycle = cycle;
          entered_err_beat  = entered_beats;
        end
        entered_beats++;
      end
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tdest == 3'(entered_tile) &&
          entered_in_cycle < 0)
        entered_in_cycle = cycle;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tdest == 3'(entered_tile)) begin
        entered_out_cycle.push_back(cycle);
        entered_out_data.push_back(m_axis_tdata);
      end
    end
  end

  localparam int ENTERED_LENGTH = 16;   // words of the block
  localparam int ENTERED_FAIL   = 10;   // block word whose beat is in error

  // Word i of the block writes 0x20 + i into XRF0[i], counts in FWD1 and
  // sends {FWD1, FWD0} as they stood before it, so that every word that
  // executes leaves an output word, a count and an XRF entry behind.
  function automatic bit [63:0] entered_output(int i);
    return {32'(i), (i == 0) ? 32'h55 : 32'(32'h20 + i - 1)};
  endfunction

  task automatic error_in_entered_block(int k);
    word_t     words [$];
    word_t     block [$];
    bit [27:0] address;
    bit [63:0] sample;
    int        waited;

    for (int i = 0; i < ENTERED_LENGTH; i++)
      block.push_back(iw((i == ENTERED_LENGTH - 1) ? seq(SQ_HALT) : SEQ_NEXT,
                         alu(OP_PASS, SRC_IMM, SRC_IMM, DST_XRF, 32'h20 + i, 6'd0, xdir(i)),
                         alu(OP_ADD, SRC_FWD1, SRC_IMM, DST_NONE, 1),
                         sts(0, SD_FWD), sts(1, SD_FWD)));
    address = place(block);
    code_error[address + 28'(ENTERED_FAIL)] = 1;
    set_descriptor(k, 1, address, ENTERED_LENGTH, 1);

    // Half 0: PREFETCH of the block, then a JUMP to its word 0 that waits
    // for an input word, which the bench sends only after word 0 has come
    words.push_back(iw(seq(SQ_PREFETCH, 0, 1), pass_imm(DST_NONE, 32'h55), pass_imm(DST_NONE, 0)));
    words.push_back(iw(seq(SQ_JUMP, 32), ALU_NOP, ALU_NOP, lds(1, dst_a(3)), LS_NONE));
    load_half(k, 0, words);
    for (int i = 0; i < ENTERED_LENGTH; i++)
      reg_write(k, 8'(8'h40 + i), 32'hDEAD_0000 | 32'(i));

    // Word 0 comes 4 cycles after the AR, and the burst then holds
    u_mem.latency_id[k]  = 4;
    u_mem.pause_after[k] = 1;
    u_mem.gap_min        = 2;
    u_mem.gap_max        = 5;
    entered_watch(k);
    sample = sample_word();
    model_input(k, sample);
    start_tile(k, 0);
    void'(model.run());

    waited = 0;
    while (entered_beats < 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    clocks(20);
    expect_equal("block beats before the jump", entered_beats, 1);
    expect_equal("outputs before the jump", entered_out_cycle.size(), 0);

    // The JUMP executes, word 0 runs and the tile waits for word 1
    u_source.send(k, sample);
    waited = 0;
    while (entered_out_cycle.size() < 1 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    expect_equal("outputs of block word 0 alone", entered_out_cycle.size(), 1);
    expect_equal("block beats when word 0 has run", entered_beats, 1);

    // Words 1 to 9 arrive 2 to 5 cycles apart; the tile runs into each as it lands
    u_mem.pause_after[k] = ENTERED_FAIL;
    waited = 0;
    while (entered_out_cycle.size() < ENTERED_FAIL && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    clocks(40);
    expect_equal("outputs of block words 0 to 9", entered_out_cycle.size(), ENTERED_FAIL);
    expect_equal("error beats while the tile waits for word 10", entered_err_cycle, -1);
    reg_read_expect(k, 8'h02, 32'h0000_0081, 32'h0000_039F, "STATUS waiting for block word 10");
    reg_read_expect(k, 8'h04, 32'd32 + ENTERED_FAIL, 32'h3F, "PC waiting for block word 10");
    reg_read_expect(k, 8'h12, 32'h0000_03FF, 32'hFFFF_FFFF, "VALID1 waiting for block word 10");
    reg_read_expect(k, 8'h19, ENTERED_FAIL, 32'hFFFF_FFFF, "FWD1 waiting for block word 10");

    // The beat of word 10 returns SLVERR while the tile waits for it, and the
    // rest of the block stays held
    u_mem.pause_after[k] = ENTERED_FAIL + 1;
    waited = 0;
    while (entered_err_cycle < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_halted(k);
    reg_read_expect(k, 8'h02, 32'h0000_0284, 32'h0000_039F, "STATUS after the error beat, block open");
    reg_read_expect(k, 8'h04, 32'd32 + ENTERED_FAIL, 32'h3F, "PC after the error beat");
    u_mem.pause_after[k] = -1;
    wait_block_closed(k);
    u_mem.latency_id[k] = -1;
    u_mem.gap_min       = 0;
    u_mem.gap_max       = 0;
    clocks(40);

    $display("NOTE entered block: word 0 beat at cycle %0d, input word (jump) at %0d, block word 0 out at %0d, word 9 out at %0d, error beat %0d at %0d",
             entered_beat0_cycle, entered_in_cycle, entered_out_cycle[0],
             entered_out_cycle[entered_out_cycle.size() - 1], entered_err_beat, entered_err_cycle);
    begin
      string list = "";
      foreach (entered_out_cycle[i])
        list = {list, $sformatf(" %0d", entered_out_cycle[i])};
      $display("NOTE entered block: outputs of words 0 to %0d at cycles%s", entered_out_cycle.size() - 1, list);
    end
    expect_equal("beat in error", entered_err_beat, ENTERED_FAIL);
    expect_equal("beats of the block", entered_beats, ENTERED_LENGTH);
    checks++;
    if (!(entered_beat0_cycle >= 0 && entered_beat0_cycle < entered_in_cycle &&
          entered_in_cycle < entered_out_cycle[0] &&
          entered_out_cycle[ENTERED_FAIL - 1] < entered_err_cycle))
      fail($sformatf("entered block out of order: word 0 beat %0d, input %0d, word 0 out %0d, word 9 out %0d, error beat %0d",
                     entered_beat0_cycle, entered_in_cycle, entered_out_cycle[0],
                     entered_out_cycle[ENTERED_FAIL - 1], entered_err_cycle));

    // Words 0 to 9 once each, and nothing of word 10 or later
    expect_equal("outputs of the entered block", entered_out_cycle.size(), ENTERED_FAIL);
    foreach (entered_out_data[i])
      expect_equal($sformatf("output of block word %0d", i), entered_out_data[i], entered_output(i));
    for (int i = 0; i < ENTERED_LENGTH; i++)
      reg_read_expect(k, 8'(8'h40 + i), (i < ENTERED_FAIL) ? 32'h20 + i : 32'hDEAD_0000 | 32'(i),
                      32'hFFFF_FFFF, $sformatf("XRF0[%0d] after the error", i));
    reg_read_expect(k, 8'h18, 32'h20 + ENTERED_FAIL - 1, 32'hFFFF_FFFF, "FWD0 after the error");
    reg_read_expect(k, 8'h19, ENTERED_FAIL, 32'hFFFF_FFFF, "FWD1 after the error");
    reg_read_expect(k, 8'h12, 32'h0000_FFFF & ~(32'd1 << ENTERED_FAIL), 32'hFFFF_FFFF,
                    "VALID1 after the block");
    reg_read_expect(k, 8'h02, 32'h0000_0204, 32'h0000_039F, "STATUS after the block");
    check_outputs(k);
    check_tile(k, CHECK_KERNEL);

    // A new start: its PREFETCH fetches the block again, now without the
    // error, and the whole block runs
    code_error.delete(address + 28'(ENTERED_FAIL));
    entered_watch(k);
    sample = sample_word();
    model_input(k, sample);
    u_source.send(k, sample);
    start_tile(k, 0);
    void'(model.run());
    wait_halted(k);
    clocks(40);
    expect_equal("beats of the block fetched again", entered_beats, ENTERED_LENGTH);
    expect_equal("error beats of the block fetched again", entered_err_cycle, -1);
    expect_equal("outputs of the whole block", entered_out_cycle.size(), ENTERED_LENGTH);
    reg_read_expect(k, 8'h02, 32'h0000_0002, 32'h0000_039F, "STATUS after the block ran whole");
    check_outputs(k);
    check_tile(k, CHECK_KERNEL);
    entered_tile = -1;
  endtask

  // ==========================================================================
  // errors, phase 4: a block for half 0 held while the kernel runs in half 1
  // ==========================================================================

  localparam int OTHER_ROUNDS  = 4;    // rounds of the half 1 loop, one input word each
  localparam int OTHER_LENGTH  = 8;    // words of the block for half 0
  localparam int OTHER_EARLY   = 3;    // beats let through ahead of the rest
  localparam int OTHER_LATENCY = 32;   // cycles from an input word to its output, at most

  // Round r of the loop sends {count, input bits 31:0 xor count}
  function automatic bit [63:0] other_round_output(int r, bit [63:0] data);
    return {32'(r + 1), data[31:0] ^ 32'(r + 1)};
  endfunction

  // Word i of the block sends {FWD1, FWD0} as they stood before it
  function automatic bit [63:0] other_block_output(int i, bit [63:0] last_input);
    if (i == 0)
      return other_round_output(OTHER_ROUNDS - 1, last_input);
    return {32'(OTHER_ROUNDS + 16 * i), 32'(32'h40 + i - 1)};
  endfunction

  task automatic other_half_block(int k);
    word_t     stale  [$];
    word_t     kernel [$];
    word_t     block  [$];
    bit [63:0] data;
    int        ar_before;
    int        waited;
    int        latency [$];
    longint    ar_cycle;
    longint    sent_cycle;
    longint    release_cycle;
    string     list = "";

    // Stale half 0 jumps into half 1, and its later words halt with an output
    stale.push_back(iw(seq(SQ_JUMP, 32)));
    for (int i = 1; i < 32; i++)
      stale.push_back(iw(seq(SQ_HALT), pass_imm(DST_NONE, -i), pass_imm(DST_NONE, -i),
                         sts(0, SD_FWD), sts(1, SD_FWD)));
    load_half(k, 0, stale);

    // Half 1 starts the block for half 0, runs a round per input word and
    // jumps to word 0
    kernel.push_back(iw(seq(SQ_PREFETCH, 0, 2), pass_imm(DST_NONE, 32'h11), pass_imm(DST_NONE, 0)));
    kernel.push_back(iw(setlc(0, OTHER_ROUNDS - 1)));
    kernel.push_back(iw(SEQ_NEXT, ALU_NOP, alu(OP_ADD, SRC_FWD1, SRC_IMM, DST_NONE, 1), lds(1, dst_a(0))));
    kernel.push_back(iw(SEQ_NEXT, alu(OP_XOR, SRC_ORF0, SRC_FWD1)));
    kernel.push_back(iw(seq(SQ_LOOP0, 34), ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
    kernel.push_back(iw(seq(SQ_JUMP, 0)));
    load_half(k, 1, kernel);

    // New block for half 0
    for (int i = 0; i < OTHER_LENGTH; i++)
      block.push_back(iw((i == OTHER_LENGTH - 1) ? seq(SQ_HALT) : SEQ_NEXT, pass_imm(DST_NONE, 32'h40 + i),
                         alu(OP_ADD, SRC_FWD1, SRC_IMM, DST_NONE, 16), sts(0, SD_FWD), sts(1, SD_FWD)));
    set_descriptor(k, 2, place(block), OTHER_LENGTH, 0);
    reg_read_expect(k, 8'h11, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "VALID0 before the block");
    reg_read_expect(k, 8'h12, 32'h0000_003F, 32'hFFFF_FFFF, "VALID1 before the block");

    // Start in half 0 and hold every beat of the block
    u_mem.pause_after[k] = 0;
    ar_before = u_mem.ar_count[k];
    entered_watch(k);
    start_tile(k, 0);
    void'(model.run());
    waited = 0;
    while (u_mem.ar_count[k] == ar_before && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ar_cycle = cycle;
    expect_equal("ARs of the block for half 0", u_mem.ar_count[k] - ar_before, 1);
    reg_read_expect(k, 8'h11, 32'd0, 32'hFFFF_FFFF, "VALID0 with the block held");
    reg_read_expect(k, 8'h12, 32'h0000_003F, 32'hFFFF_FFFF, "VALID1 with the block held");
    reg_read_expect(k, 8'h02, 32'h0000_0081, 32'h0000_039F, "STATUS with the block held");
    reg_read_expect(k, 8'h04, 32'd34, 32'h3F, "PC waiting for input in half 1");

    // Every round in half 1 answers its input word while the block is held
    for (int r = 0; r < OTHER_ROUNDS; r++) begin
      data = sample_word();
      model_input(k, data);
      void'(model.run());
      u_source.send(k, data);
      sent_cycle = cycle;
      waited     = 0;
      while (entered_out_cycle.size() <= r && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (entered_out_cycle.size() <= r) begin
        fail($sformatf("tile %0d: no output of round %0d in half 1 with the block held", k, r));
        break;
      end
      latency.push_back(int'(entered_out_cycle[r] - sent_cycle));
      expect_equal($sformatf("output of round %0d in half 1", r), entered_out_data[r],
                   other_round_output(r, data));
      checks++;
      if (latency[r] > OTHER_LATENCY)
        fail($sformatf("tile %0d: round %0d in half 1 took %0d cycles with the block held", k, r,
                       latency[r]));
    end

    // The jump waits at word 0, which is not valid yet
    clocks(20);
    reg_read_expect(k, 8'h04, 32'd0, 32'h3F, "PC waiting for block word 0");
    reg_read_expect(k, 8'h02, 32'h0000_0081, 32'h0000_039F, "STATUS waiting for block word 0");
    reg_read_expect(k, 8'h11, 32'd0, 32'hFFFF_FFFF, "VALID0 waiting for block word 0");
    expect_equal("beats of the held block", entered_beats, 0);
    expect_equal("outputs before the first beat", entered_out_cycle.size(), OTHER_ROUNDS);

    // Words 0 to 2 land and run. Word 3 was valid before the PREFETCH, and
    // the tile must wait for its new copy.
    release_cycle        = cycle;
    u_mem.pause_after[k] = OTHER_EARLY;
    waited = 0;
    while (entered_out_cycle.size() < OTHER_ROUNDS + OTHER_EARLY && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    clocks(20);
    expect_equal("outputs of block words 0 to 2", entered_out_cycle.size(), OTHER_ROUNDS + OTHER_EARLY);
    reg_read_expect(k, 8'h04, OTHER_EARLY, 32'h3F, "PC waiting for block word 3");
    reg_read_expect(k, 8'h11, (32'd1 << OTHER_EARLY) - 1, 32'hFFFF_FFFF, "VALID0 waiting for block word 3");
    reg_read_expect(k, 8'h02, 32'h0000_0081, 32'h0000_039F, "STATUS waiting for block word 3");

    // The rest of the block, 1 to 4 cycles apart
    u_mem.gap_min        = 1;
    u_mem.gap_max        = 4;
    u_mem.pause_after[k] = -1;
    wait_halted(k);
    u_mem.gap_min = 0;
    u_mem.gap_max = 0;
    clocks(20);

    foreach (latency[i])
      list = {list, $sformatf(" %0d", latency[i])};
    $display("NOTE block for half 0: AR by cycle %0d, held until %0d, first beat at %0d, round latencies%s",
             ar_cycle, release_cycle, entered_beat0_cycle, list);
    list = "";
    foreach (entered_out_cycle[i])
      list = {list, $sformatf(" %0d", entered_out_cycle[i])};
    $display("NOTE block for half 0: outputs at cycles%s", list);
    expect_equal("beats of the block for half 0", entered_beats, OTHER_LENGTH);
    expect_equal("outputs of the loop and the block", entered_out_cycle.size(), OTHER_ROUNDS + OTHER_LENGTH);
    for (int i = 0; i < OTHER_LENGTH && OTHER_ROUNDS + i < entered_out_data.size(); i++)
      expect_equal($sformatf("output of block word %0d", i), entered_out_data[OTHER_ROUNDS + i],
                   other_block_output(i, data));
    check_outputs(k);
    check_tile(k, CHK_BASIC);
    entered_tile = -1;
  endtask

  // ==========================================================================
  // links: words between column neighbours both ways
  // ==========================================================================

  localparam int LINK_ROUNDS = 6;

  // Each round a tile passes two words up and two down, then swaps one word
  // with each neighbour. Neighbours read a link in the order it was written.
  function automatic void link_kernel(ref word_t w[$], input int row, int salt);
    w.delete();
    w.push_back(iw(setlc(0, LINK_ROUNDS - 1), pass_imm(dst_b(0), 9 + salt), pass_imm(dst_b(0), -3 - salt)));
    w.push_back(iw(SEQ_NEXT, pass_imm(dst_b(1), 40 + salt), pass_imm(dst_b(1), 50 - salt)));
    if (row == 0) begin
      w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_IMM, SRC_ORF1, dst_b(1), 5),
                     alu(OP_XOR, SRC_IMM, SRC_ORF1, dst_b(1), 77)));
      // Both slots on one link: slot 0's word leaves first
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(NORTH, SD_FWD), stl(NORTH, SD_FWD)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(NORTH, dst_a(0)), ldl(NORTH, dst_a(0))));
      w.push_back(iw(SEQ_NEXT, alu(OP_SUB, SRC_ORF0, SRC_IMM, DST_NONE, 1), alu(OP_ADD, SRC_ORF0, SRC_ORF1)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, sts(0, SD_FWD), sts(1, SD_FWD)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(NORTH, SD_OTHER), LS_NONE));
      w.push_back(iw(seq(SQ_LOOP0, 2), ALU_NOP, ALU_NOP, ldl(NORTH, dst_a(3)), LS_NONE));
    end else if (row == 3) begin
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(SOUTH, dst_a(0)), ldl(SOUTH, dst_a(0))));
      w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF0, SRC_ORF0), alu(OP_SUB, SRC_ORF0, SRC_ORF1)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(SOUTH, SD_FWD), stl(SOUTH, SD_OTHER)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(SOUTH, SD_FWD), LS_NONE));
      w.push_back(iw(seq(SQ_LOOP0, 2), ALU_NOP, ALU_NOP, ldl(SOUTH, dst_a(3)), LS_NONE));
    end else begin
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(SOUTH, dst_a(0)), ldl(SOUTH, dst_a(0))));
      w.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_ORF0, SRC_ORF0), alu(OP_XOR, SRC_ORF0, SRC_ORF0)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(NORTH, SD_FWD), stl(NORTH, SD_FWD)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(NORTH, dst_a(1)), ldl(NORTH, dst_a(1))));
      w.push_back(iw(SEQ_NEXT, alu(OP_SUB, SRC_ORF1, SRC_ORF0), alu(OP_ADD, SRC_ORF1, SRC_IMM, DST_NONE, 3)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(SOUTH, SD_FWD), stl(SOUTH, SD_FWD)));
      // One word on both links: north from slot 0, south from slot 1
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, stl(NORTH, SD_FWD), stl(SOUTH, SD_FWD)));
      w.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, ldl(NORTH, dst_a(2)), ldl(SOUTH, dst_a(2))));
      w.push_back(iw(seq(SQ_LOOP0, 2), alu(OP_ADD, SRC_ORF2, SRC_FWD1), alu(OP_ADD, SRC_ORF2, SRC_FWD0)));
    end
    link_burst(w, row, salt);
  endfunction

  task automatic test_links();
    word_t words   [$];
    word_t kernels [TILES][$];
    for (int k = 0; k < TILES; k++) begin
      link_kernel(words, k / 2, k);
      kernels[k] = words;
    end
    load_together(kernels, 0);
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    void'(model.run());
    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    wait_outputs(model_outputs(), 200);
    for (int k = 0; k < TILES; k++) begin
      check_outputs(k);
      check_tile(k, CHECK_LIGHT);
    end
  endtask

  // ==========================================================================
  // tile_sweep: registers, address registers and XRF hazards in every tile
  // ==========================================================================

  // First timed output word of the sweep kernel, after the ORF (8) and the
  // first XR word
  localparam int SWEEP_TIMED = 9;

  task automatic test_tile_sweep();
    bit [7:0]  unmapped [6] = '{8'h07, 8'h13, 8'h1C, 8'h94, 8'hA2, 8'hFF};
    bit [7:0]  read_only [5] = '{8'h00, 8'h02, 8'h04, 8'h11, 8'h18};
    word_t     first  [$];
    word_t     second [$];
    word_t     third  [$];
    int        dump;
    int        waited = 0;
    bit        ready;

    for (int k = 0; k < TILES; k++) begin
      reg_expect(0, k, unmapped[k % 6], 32'd0, "unmapped");
      reg_expect(1, k, read_only[k % 5], 32'h0000_0001, "read-only");
      reg_write(k, 8'hA0, 32'(100 + 7 * k));
      reg_write(k, 8'hA1, 32'hD0D0_0000 | 32'(k));
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < 8; e++)
          reg_write(k, 8'(8'h80 + 8 * s + e), sweep_orf(k, s, e));
        for (int a = 0; a < 4; a++)
          if (sweep_tests_ar(k, a)) begin
            ar_setup_t ar   = sweep_ar(k, s, a);
            bit [7:0]  base = 8'(8'h20 + 16 * s + 4 * a);
            reg_write(k, base + 8'd1, ar.stride);
            reg_write(k, base + 8'd2, ar.start);
            reg_write(k, base + 8'd3, ar.limit);
          end
      end
      sweep_first(first, k);
      sweep_second(second, k / 2);
      sweep_third(third, k, dump);
      set_descriptor(k, 1, place(second), second.size(), 1);
      set_descriptor(k, 2, place(third), third.size(), 0);
      load_half(k, 0, first);
    end
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    void'(model.run());

    // Every tile waits for its input word before the timed part
    do begin
      @(posedge clk);
      waited++;
      ready = 1;
      for (int k = 0; k < TILES; k++)
        if (u_sink.received[k].size() < SWEEP_TIMED)
          ready = 0;
    end while (!ready && waited < 20000);
    if (!ready)
      fail("sweep kernels never reached their input wait");

    // One tile at a time, so that no other output delays the timed words
    for (int k = 0; k < TILES; k++) begin
      bit [63:0] data = sample_word();
      u_source.send(k, data);
      model_input(k, data);
      void'(model.run());
      waited = 0;
      while (u_sink.received[k].size() < model.tile[k].out_queue.size() && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      for (int i = 0; i < $size(SWEEP_GAPS); i++)
        if (u_sink.received_cycle[k].size() > SWEEP_TIMED + i + 1)
          expect_equal($sformatf("tile %0d: cycles between timed output words %0d and %0d", k, i, i + 1),
                       u_sink.received_cycle[k][SWEEP_TIMED + i + 1] - u_sink.received_cycle[k][SWEEP_TIMED + i],
                       SWEEP_GAPS[i]);
        else
          fail($sformatf("tile %0d: timed output word %0d missing", k, i + 1));
    end
    for (int k = 0; k < TILES; k++) begin
      wait_halted(k);
      check_outputs(k);
    end

    // Every XRF entry of tile 0 through the register port, then out again
    sweep_third(third, 0, dump);
    for (int s = 0; s < 2; s++)
      for (int e = 0; e < XRF_DEPTH; e++)
        reg_write(0, 8'(8'h40 + 32 * s + e), {8'hE0 + 8'(s), 8'(e), 16'h5A3C ^ 16'(e * 2741)});
    start_tile(0, dump);
    void'(model.run());
    wait_halted(0);
    wait_outputs(model_outputs(), 200);
    check_outputs(0);
  endtask

  // ==========================================================================
  // random: random legal kernels in every tile
  // ==========================================================================

  task automatic test_random();
    word_t        prologue [$];
    word_t        body     [$];
    ar_setup_t    setups   [$];
    kernel_random generator;
    int           order    [$];
    bit [63:0]    inputs   [TILES][$];

    u_source.gap_percent = 20;
    u_sink.ready_percent = 70;
    u_mem.gap_max        = 2;
    for (int k = 0; k < TILES; k++) begin
      generator = new(64'(seed) * 1000003 + 64'(k));
      random_prologue(prologue, generator.random, 1);
      generator.body(body, 32, 32);
      // Mark what the body stores, not the prologue's fill
      model_untouched(k, 3);
      setups.delete();
      fill_setup(setups, 0, 512);
      for (int s = 0; s < 2; s++)
        for (int a = 0; a < 2; a++) begin
          int stride = generator.random.range(-8, 8);
          int start  = generator.random.range(0, 1023);
          setups.push_back(ar_config(s, a, 0, stride, start, (start + stride * generator.random.range(1, 9)) & 1023));
        end
      // CUR of every AR comes from the prologue
      foreach (setups[i]) begin
        bit [7:0] base = 8'(8'h20 + 16 * setups[i].slot + 4 * setups[i].ar);
        reg_write(k, base + 8'd1, setups[i].stride & 32'h3FF);
        reg_write(k, base + 8'd2, setups[i].start & 32'h3FF);
        reg_write(k, base + 8'd3, setups[i].limit & 32'h3FF);
      end
      load_half(k, 1, body);
      load_half(k, 0, prologue);
      for (int i = 0; i < 128; i++) begin
        inputs[k].push_back(sample_word());
        model_input(k, inputs[k][i]);
      end
    end
    for (int k = 0; k < TILES; k++)
      start_tile(k, 0);
    run_past_prologue(8'hFF);

    // Exactly the words that each kernel reads, interleaved at random
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < model.tile[k].in_needed; i++)
        order.push_back(k);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j     = random.range(0, i);
      int swap  = order[i];
      order[i]  = order[j];
      order[j]  = swap;
    end
    begin
      int next [TILES];
      foreach (next[k]) next[k] = 0;
      foreach (order[i]) begin
        u_source.send(order[i], inputs[order[i]][next[order[i]]]);
        next[order[i]]++;
      end
    end
    for (int k = 0; k < TILES; k++)
      wait_halted(k);
    wait_outputs(0, 200);
    for (int k = 0; k < TILES; k++)
      $display("NOTE tile %0d: %0d words executed, %0d read, %0d written", k, model.tile[k].executed,
               model.tile[k].in_needed, model.tile[k].out_queue.size());
    for (int k = 0; k < TILES; k++) begin
      checks++;
      if (model.tile[k].running)
        fail($sformatf("bench: random kernel of tile %0d does not halt", k));
      check_outputs(k);
      check_tile(k, (k == seed % TILES) ? (CHECK_KERNEL | CHK_AR) :
                    (k == (seed + 3) % TILES) ? CHECK_KERNEL : CHECK_LIGHT);
    end
  endtask

  // ==========================================================================
  // revision: REVISION of every tile and of the spine
  // ==========================================================================

  localparam bit [7:0] ADDR_REVISION    = 8'h14;
  localparam int       REVISION_RUNNING = 5;   // tile read while it runs
  localparam int       REVISION_LOOP    = 2047;

  function automatic string level_name(int target);
    return (target == TARGET_SPINE) ? "spine" : $sformatf("tile %0d", target);
  endfunction

  // Bits 3:0 and 31:4 are compared apart, so that a message names the field
  task automatic revision_expect(int target, int revision, string when = "");
    string     what = {level_name(target), " REVISION"};
    bit [31:0] data;
    ring_call(CALL_READ, 0, target, ADDR_REVISION, 0, {what, when}, 0, 0);
    data = call_data;
    if (call_got && !call_error) begin
      expect_equal({what, " bits 3:0", when}, data[3:0], revision);
      expect_equal({what, " bits 31:4", when}, data[31:4], 0);
    end
  endtask

  task automatic revision_write(int target, bit [31:0] data, string when = "");
    bit        got;
    bit        error;
    bit [31:0] seen;
    reg_raw(1, target, ADDR_REVISION, data, got, error, seen);
    checks++;
    if (!got || !error)
      fail($sformatf("%s REVISION write of %08h%s: response %0b error %0b, expected an error",
                     level_name(target), data, when, got, error));
  endtask

  task automatic identifiers_expect(string when);
    reg_read_expect(TARGET_SPINE, 8'h00, CLUSTER_ID_VALUE, 32'hFFFF_FFFF, {"CLUSTER_ID ", when});
    for (int k = 0; k < TILES; k++)
      reg_read_expect(k, 8'h00, TILE_ID_VALUE, 32'hFFFF_FFFF, $sformatf("tile %0d TILE_ID %s", k, when));
  endtask

  task automatic test_revision();
    int        revision = revision_plusarg();
    int        targets [$];
    word_t     words   [$];
    bit [63:0] data;
    int        k = REVISION_RUNNING;

    $display("NOTE revision %0d expected in every tile and in the spine", revision);
    for (int t = 0; t < TILES; t++)
      targets.push_back(t);
    targets.push_back(TARGET_SPINE);

    identifiers_expect("before REVISION");
    reg_write(TARGET_SPINE, 8'h01, 32'h5A5A_C3C3);

    foreach (targets[i])
      revision_expect(targets[i], revision);

    // Every bit written opposite to the revision
    foreach (targets[i])
      revision_write(targets[i], ~32'(revision));
    foreach (targets[i])
      revision_expect(targets[i], revision, " after a write");

    // The model's view, the unmapped words beside REVISION, and registers
    // that a write decoded at the wrong address would change
    foreach (targets[i]) begin
      reg_check(targets[i], ADDR_REVISION, "REVISION");
      reg_expect(0, targets[i], 8'h13, 32'd0, "unmapped below REVISION");
      reg_expect(0, targets[i], 8'h15, 32'd0, "unmapped above REVISION");
      reg_expect(1, targets[i], 8'h15, 32'hFFFF_FFFF, "unmapped above REVISION");
    end
    for (int t = 0; t < TILES; t++) begin
      reg_check(t, 8'h02, "STATUS after REVISION writes");
      reg_check(t, 8'h03, "START_PC after REVISION writes");
    end
    reg_check(TARGET_SPINE, 8'h01, "SCRATCH after REVISION writes");
    identifiers_expect("after REVISION writes");

    // A loop, then a wait for one input word, so that the tile runs
    // through all the accesses below
    words.push_back(iw(setlc(0, REVISION_LOOP), pass_imm(DST_NONE, 0)));
    words.push_back(iw(seq(SQ_LOOP0, 1), alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 1)));
    words.push_back(iw(SEQ_NEXT, ALU_NOP, ALU_NOP, lds(1, dst_a(0))));
    words.push_back(iw(seq(SQ_HALT)));
    load_half(k, 0, words);
    start_tile(k, 0);
    void'(model.run());
    reg_read_expect(k, 8'h02, 32'd1, 32'd1, "STATUS.running before REVISION");
    revision_expect(k, revision, " while running");
    revision_write(k, ~32'(revision), " while running");
    revision_expect(k, revision, " after a write while running");
    reg_check(k, ADDR_REVISION, "REVISION while running");
    reg_read_expect(k, 8'h00, TILE_ID_VALUE, 32'hFFFF_FFFF, "TILE_ID while running");
    reg_read_expect(k, 8'h02, 32'd1, 32'd1, "STATUS.running after REVISION");

    data = sample_word();
    u_source.send(k, data);
    model_input(k, data);
    void'(model.run());
    wait_halted(k);
    check_outputs(k);
    check_tile(k, CHECK_KERNEL);

    foreach (targets[i])
      revision_expect(targets[i], revision, " at the end");
    identifiers_expect("at the end");
  endtask

  // ==========================================================================
  // rst_overtake: rst_n overtakes a ring request on its way into clk
  // ==========================================================================

  localparam int        OVERTAKE_TILE  = 3;
  localparam int        OVERTAKE_KINDS = 6;
  localparam int        OVERTAKE_LAST  = 10;           // latest fall, clk cycles after arrival
  localparam bit [9:0]  OVERTAKE_ADDR  = 10'd300;      // DMEM_ADDR before a DMEM_DATA access
  localparam bit [31:0] OVERTAKE_WORD0 = 32'h0DD0_5EED;

  localparam int OV_SCRATCH    = 0;
  localparam int OV_CTRL       = 1;
  localparam int OV_START_PC   = 2;
  localparam int OV_DMEM_ADDR  = 3;
  localparam int OV_DMEM_READ  = 4;
  localparam int OV_DMEM_WRITE = 5;

  bit [31:0] overtake_word300;

  function automatic string overtake_name(int kind);
    case (kind)
      OV_SCRATCH:   return "SCRATCH write";
      OV_CTRL:      return "CTRL.run write";
      OV_START_PC:  return "START_PC write";
      OV_DMEM_ADDR: return "DMEM_ADDR write";
      OV_DMEM_READ: return "DMEM_DATA read";
      default:      return "DMEM_DATA write";
    endcase
  endfunction

  // Fraction of a clk cycle from the last rising edge to t
  function automatic real clock_phase(realtime t);
    real cycles = (t - last_rise) / clock_period;
    return cycles - $floor(cycles);
  endfunction

  // One request, and rst_n falls in the clk cycle that starts `offset`
  // cycles after the request reaches ring_in. The ring edge that drives it
  // is chosen at phase (2 * bin + 1) / 6 of a clk cycle.
  task automatic overtake_once(input int kind, int hold, int offset, int bin, output string outcome);
    int        k    = OVERTAKE_TILE;
    bit        dmem = kind >= OV_DMEM_READ;
    bit        write;
    int        target;
    bit [7:0]  address;
    bit [31:0] wdata;
    bit [31:0] data;
    bit [31:0] seen;
    int        tag;
    bit        got;
    bit        error;
    string     what;

    case (kind)
      OV_SCRATCH:   {write, target, address, wdata} = {1'b1, TARGET_SPINE, 8'h01, 32'h5A5A_5A5A};
      OV_CTRL:      {write, target, address, wdata} = {1'b1, k, 8'h01, 32'd1};
      OV_START_PC:  {write, target, address, wdata} = {1'b1, k, 8'h03, 32'd33};
      OV_DMEM_ADDR: {write, target, address, wdata} = {1'b1, k, 8'hA0, 32'd777};
      OV_DMEM_READ: {write, target, address, wdata} = {1'b0, k, 8'hA1, 32'd0};
      default:      {write, target, address, wdata} = {1'b1, k, 8'hA1, 32'hD500_0000 | 32'(hold * 16 + offset)};
    endcase
    what = $sformatf("%s overtaken by rst_n at +%0d cycles, held %0d, phase bin %0d", overtake_name(kind),
                     offset, hold, bin);
    if (dmem)
      raw_write_ok(k, 8'hA0, 32'(OVERTAKE_ADDR), {what, ", DMEM_ADDR before"});
    // Foreign words hold the response back until an empty slot
    u_ring.through_percent = dmem ? 40 : 0;

    // The request goes out at the next ring edge once its phase is right
    do
      @(negedge ring_clk);
    while (clock_phase($realtime + RING_PERIOD_NS / 2.0) < (2 * bin + 0.4) / 6.0 ||
           clock_phase($realtime + RING_PERIOD_NS / 2.0) > (2 * bin + 1.6) / 6.0);
    fork
      u_ring.inject(ring_request(NODE_ID, write, target, address, wdata), tag);
      begin
        @(posedge ring_clk);
        #(offset * clock_period);
        core_reset(0);
        repeat (hold - 1) @(negedge clk);
        core_reset(1);
      end
    join
    u_ring.await(tag, got, error, data);
    u_ring.through_percent = 0;
    model.reset_all();
    scratch_expected = 0;
    outcome = !got ? "-" : error ? "E" : "A";
    checks++;
    if (!got)
      fail({what, ": no response"});

    // Eight ring edges after edge 4 of the release also follow edge 4 of
    // the assertion by eight, which a short reset needs
    clocks(4);
    ring_clocks(8);
    @(negedge ring_clk);

    case (kind)
      OV_SCRATCH: begin
        raw_read_ok(TARGET_SPINE, 8'h01, seen, what);
        expect_equal({what, ": SCRATCH after the release"}, seen, 0);
      end
      OV_CTRL: begin
        raw_read_ok(k, 8'h02, seen, what);
        expect_equal({what, ": STATUS after the release"}, seen & 32'h3FF, 0);
        if (seen[0]) begin
          raw_write_ok(k, 8'h01, 32'd0, {what, ", stop"});
          wait_halted(k);
        end
      end
      OV_START_PC: begin
        raw_read_ok(k, 8'h03, seen, what);
        expect_equal({what, ": START_PC after the release"}, seen, 0);
      end
      default: begin
        raw_read_ok(k, 8'hA0, seen, what);
        expect_equal({what, ": DMEM_ADDR after the release"}, seen, 0);
      end
    endcase

    // A success response only for the access as addressed before the reset
    if (kind == OV_DMEM_READ && got && !error)
      expect_equal({what, ": data of the read answered without error"}, data, overtake_word300);
    if (kind == OV_DMEM_WRITE) begin
      raw_write_ok(k, 8'hA0, 32'd0, what);
      raw_read_ok(k, 8'hA1, seen, what);
      expect_equal({what, ": DMEM word 0"}, seen, OVERTAKE_WORD0);
      if (seen != OVERTAKE_WORD0) begin
        raw_write_ok(k, 8'hA0, 32'd0, what);
        raw_write_ok(k, 8'hA1, OVERTAKE_WORD0, what);
      end
      raw_write_ok(k, 8'hA0, 32'(OVERTAKE_ADDR), what);
      raw_read_ok(k, 8'hA1, seen, what);
      checks++;
      if (got && !error && seen != wdata)
        fail($sformatf("%s: answered without error, but DMEM word %0d holds %08h", what, OVERTAKE_ADDR, seen));
      else if (seen != wdata && seen != overtake_word300)
        fail($sformatf("%s: DMEM word %0d holds %08h, neither the old %08h nor the written %08h", what,
                       OVERTAKE_ADDR, seen, overtake_word300, wdata));
      overtake_word300 = seen;
    end
  endtask

  task automatic test_rst_overtake();
    int    k = OVERTAKE_TILE;
    string outcomes [OVERTAKE_KINDS][2];

    overtake_word300 = 32'h3003_0300;
    raw_write_ok(k, 8'hA0, 32'd0, "DMEM_ADDR");
    raw_write_ok(k, 8'hA1, OVERTAKE_WORD0, "DMEM word 0");
    raw_write_ok(k, 8'hA0, 32'(OVERTAKE_ADDR), "DMEM_ADDR");
    raw_write_ok(k, 8'hA1, overtake_word300, "DMEM word 300");

    // Each offset meets every phase bin over the kinds and holds
    for (int kind = 0; kind < OVERTAKE_KINDS; kind++)
      for (int h = 0; h < 2; h++) begin
        outcomes[kind][h] = "";
        for (int offset = 0; offset <= OVERTAKE_LAST; offset++) begin
          string outcome;
          overtake_once(kind, h ? 12 : 8, offset, (kind + h + offset) % 3, outcome);
          outcomes[kind][h] = {outcomes[kind][h], outcome};
        end
      end
    for (int kind = 0; kind < OVERTAKE_KINDS; kind++)
      $display("NOTE rst_overtake %s, offsets 0 to %0d: held 8 %s, held 12 %s", overtake_name(kind),
               OVERTAKE_LAST, outcomes[kind][0], outcomes[kind][1]);

    for (int t = 0; t < TILES; t++)
      reg_read_expect(t, 8'h02, 32'd0, 32'h0000_03FF, $sformatf("tile %0d STATUS after the sweep", t));
    reg_read_expect(TARGET_SPINE, 8'h01, 32'd0, 32'hFFFF_FFFF, "SCRATCH after the sweep");
  endtask

  // ==========================================================================
  // pf_go_word: PF_GO around a two-cycle word that holds a PREFETCH
  // ==========================================================================

  // The access cycle of a PF_GO is found from the cluster's ports. A block
  // starts a fixed number of cycles before its AR, and a register write
  // reaches the tile a number of clk cycles after the first clk edge that
  // follows the ring edge at which the node takes it. That number depends
  // on where the ring edge falls in the clk cycle, so it is measured in ten
  // phase bins, and every request of the sweep is sent in the bin farthest
  // from a change. Each AR of the sweep checks the timing again.

  localparam int  PF_TILE     = 6;
  localparam int  PF_WORD     = 6;      // the PREFETCH word, after the loop and five plain words
  localparam int  PF_BINS     = 10;
  localparam real PF_MARGIN   = 0.03;   // of a clk cycle, each side of a bin's middle
  localparam int  PF_ATTEMPTS = 20;
  localparam int  PF_LENGTH_B = 2;
  localparam int  PF_LENGTH_C = 3;

  bit [63:0]   pf_watch_word;
  bit          pf_watch_armed   = 0;
  bit          pf_watch_sampled = 0;
  longint      pf_watch_ring;           // ring edge that took the request
  longint      pf_watch_cycle;          // first clk cycle that follows it
  longint      pf_ring_count    = 0;
  longint      pf_cycle         = 0;
  bit          pf_ar_shown      = 0;
  longint      pf_ar_cycle [$];
  bit [27:0]   pf_ar_addr  [$];
  int          pf_ar_beats [$];

  always @(posedge ring_clk) begin
    pf_ring_count++;
    if (pf_watch_armed && ring_in_valid === 1'b1 && ring_in_data === pf_watch_word) begin
      pf_watch_armed   = 0;
      pf_watch_sampled = 1;
      pf_watch_ring    = pf_ring_count;
    end
  end

  always @(posedge clk) begin
    pf_cycle++;
    if (pf_watch_sampled) begin
      pf_watch_sampled = 0;
      pf_watch_cycle   = pf_cycle;
    end
    // First cycle of each AR of the tile
    if (m_axi_arvalid === 1'b1 && !pf_ar_shown && m_axi_arid == 3'(PF_TILE)) begin
      pf_ar_cycle.push_back(pf_cycle);
      pf_ar_addr.push_back(m_axi_araddr[31:4]);
      pf_ar_beats.push_back(int'(m_axi_arlen) + 1);
    end
    pf_ar_shown = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
  end

  // Phase of the ring edge that takes a request injected at this negedge
  function automatic real pf_phase();
    return clock_phase($realtime + 1.5 * RING_PERIOD_NS);
  endfunction

  function automatic real pf_distance(real a, real b);
    real d = a - b - $floor(a - b);
    return (d > 0.5) ? 1.0 - d : d;
  endfunction

  // Called at a negedge of ring_clk
  task automatic pf_inject(bit write, bit [7:0] address, bit [31:0] data, output int tag);
    pf_watch_word  = ring_request(NODE_ID, write, PF_TILE, address, data);
    pf_watch_armed = 1;
    u_ring.inject(pf_watch_word, tag);
  endtask

  task automatic pf_wait_phase(real middle, real margin);
    do
      @(negedge ring_clk);
    while (pf_distance(pf_phase(), middle) > margin);
  endtask

  task automatic pf_access(bit write, bit [7:0] address, bit [31:0] data, real middle, real margin,
                           output bit got, output bit error, output longint taken);
    int        tag;
    bit [31:0] seen;
    pf_wait_phase(middle, margin);
    pf_inject(write, address, data, tag);
    u_ring.await(tag, got, error, seen);
    taken = pf_watch_cycle;
    repeat (u_ring.spacing) @(negedge ring_clk);
  endtask

  function automatic string pf_ar_list(int first);
    string list = "";
    for (int i = first; i < pf_ar_cycle.size(); i++)
      list = {list, $sformatf(" %07h/%0d@%0d", pf_ar_addr[i], pf_ar_beats[i], pf_ar_cycle[i])};
    return (list == "") ? " none" : list;
  endfunction

  task automatic pf_wait_idle();
    int waited = 0;
    while (!u_mem.idle(PF_TILE) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    clocks(8);
  endtask

  // The outcome that every attempt shares: block B has run
  task automatic pf_ran_b(string what);
    wait_halted(PF_TILE);
    reg_read_expect(PF_TILE, 8'h02, 32'h0000_0002, 32'h0000_03FF, {"STATUS after ", what});
    reg_read_expect(PF_TILE, 8'h04, 32'd33, 32'h0000_003F, {"PC after ", what});
    reg_read_expect(PF_TILE, 8'h12, 32'h0000_0003, 32'hFFFF_FFFF, {"VALID1 after ", what});
    reg_read_expect(PF_TILE, 8'h18, 32'h0000_001C, 32'hFFFF_FFFF, {"FWD0 after ", what});
    reg_read_expect(PF_TILE, 8'h19, 32'h0000_002B, 32'hFFFF_FFFF, {"FWD1 after ", what});
  endtask

  task automatic test_pf_go_word();
    int        k = PF_TILE;
    word_t     words [$];
    word_t     block [$];
    ar_setup_t setups[$];
    bit [27:0] address_b;
    bit [27:0] address_c;
    int        latency [PF_BINS];  // first clk cycle after the taking edge to a PF_GO's AR
    int        bin = -1;
    real       middle;
    int        spacing = 0;        // ring cycles from CTRL.run to the PF_GO
    real       drift   = 1.0;
    int        go_latency;
    int        start_latency;      // the same for CTRL.run to B's AR, less the loop
    int        gap;
    int        hits [int];
    int        first;
    int        loops;
    int        offset;
    int        tag;
    longint    ctrl_cycle;
    longint    ctrl_ring;
    longint    go_cycle;
    bit        got;
    bit        error;
    bit [31:0] data;
    string     what;
    string     list = "";

    // Blocks B and C leave their own marks in FWD0, FWD1 and PC
    block.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 32'h1B), pass_imm(DST_NONE, 32'h2B)));
    block.push_back(iw(seq(SQ_HALT), alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 1)));
    address_b = place(block);
    set_descriptor(k, 1, address_b, PF_LENGTH_B, 1);
    block.delete();
    block.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 32'h4C), pass_imm(DST_NONE, 32'h5C)));
    block.push_back(iw(SEQ_NEXT, alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 1)));
    block.push_back(iw(seq(SQ_HALT), alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, 1)));
    address_c = place(block);
    set_descriptor(k, 2, address_c, PF_LENGTH_C, 1);

    // Both loads of word 6 in bank 0, so that it takes two cycles
    setups.push_back(ar_config(0, 0, 0, 0, 0, 0));
    setups.push_back(ar_config(1, 0, 4, 0, 4, 4));
    apply_ar(k, setups);
    reg_write(k, 8'hA0, 32'd0);
    for (int i = 0; i < 5; i++)
      reg_write(k, 8'hA1, 32'h0000_0A00 + i);

    // Word 0 loops on itself LC0 + 1 times, so that LC0 places word 6
    words.push_back(iw(seq(SQ_LOOP0, 0)));
    for (int i = 1; i < PF_WORD; i++)
      words.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, 32'h60 + i), pass_imm(DST_NONE, 32'h70 + i)));
    words.push_back(iw(seq(SQ_PREFETCH, 0, 1), ALU_NOP, ALU_NOP, ld(0, 0, dst_a(0)), ld(0, 0, dst_a(0))));
    words.push_back(iw(setlc(0, 60)));
    words.push_back(iw(seq(SQ_LOOP0, PF_WORD + 2)));
    words.push_back(iw(seq(SQ_JUMP, 32)));
    load_half(k, 0, words);

    // PF_GO to the halted tile in every phase bin
    for (int b = 0; b < PF_BINS; b++) begin
      first = pf_ar_cycle.size();
      pf_access(1, 8'h10, 32'd2, (b + 0.5) / PF_BINS, 0.5 / PF_BINS, got, error, go_cycle);
      pf_wait_idle();
      checks++;
      if (!got || error || pf_ar_cycle.size() != first + 1) begin
        fail($sformatf("PF_GO to the halted tile: response %0b error %0b, ARs%s", got, error, pf_ar_list(first)));
        return;
      end
      latency[b] = int'(pf_ar_cycle[first] - go_cycle);
      list = {list, $sformatf(" %0d", latency[b])};
    end
    wait_block_closed(k);

    // The bin farthest from a change of latency
    for (int b = 0, widest = 0; b < PF_BINS; b++) begin
      int width = 0;
      while (width < PF_BINS / 2 && latency[(b + width + 1) % PF_BINS] == latency[b] &&
             latency[(b + PF_BINS - width - 1) % PF_BINS] == latency[b])
        width++;
      if (width > widest) begin
        widest = width;
        bin    = b;
      end
    end
    $display("NOTE pf_go_word: PF_GO to AR by phase bin:%s", list);
    if (bin < 0) begin
      fail("bench: no three phase bins in a row with one PF_GO latency");
      return;
    end
    middle     = (bin + 0.5) / PF_BINS;
    go_latency = latency[bin];

    // A spacing after which the ring edge is back at nearly the same phase
    for (int n = 14; n <= 30; n++)
      if (pf_distance(n * RING_PERIOD_NS / clock_period, 0.0) < drift) begin
        drift   = pf_distance(n * RING_PERIOD_NS / clock_period, 0.0);
        spacing = n;
      end
    checks++;
    if (drift > 0.01)
      fail($sformatf("bench: no ring spacing keeps the phase (%0.3f)", drift));

    // A run with no PF_GO places word 6
    loops = 100;
    first = pf_ar_cycle.size();
    raw_write_ok(PF_TILE, 8'h05, loops, "LC0");
    pf_access(1, 8'h01, 32'd1, middle, PF_MARGIN, got, error, ctrl_cycle);
    pf_ran_b("a run with no PF_GO");
    pf_wait_idle();
    expect_equal("ARs of a run with no PF_GO", pf_ar_cycle.size() - first, 1);
    if (pf_ar_cycle.size() != first + 1)
      return;
    // B's AR follows the end of the word's second cycle as a PF_GO's AR
    // follows its access cycle
    start_latency = int'(pf_ar_cycle[first] - ctrl_cycle) - go_latency - 1 - loops;
    $display("NOTE pf_go_word: phase bin %0d, PF_GO to AR %0d cycles, CTRL.run to word %0d %0d cycles and the loop, spacing %0d ring cycles",
             bin, go_latency, PF_WORD, start_latency, spacing);
    // The start at the end of the access cycle, word 0 taken LC0 + 1 times,
    // then words 1 to 5
    expect_equal("cycles from the CTRL.run access to word 6, less the loop", start_latency, PF_WORD + 1);

    // Each attempt aims at one offset, from the gap seen in the last one
    gap = int'(spacing * RING_PERIOD_NS / clock_period);
    for (int attempt = 0; attempt < PF_ATTEMPTS; attempt++) begin
      int        target = attempt % 5 - 2;
      bit        accept;
      bit [27:0] expected_addr  [$];
      int        expected_beats [$];

      if (attempt >= 10 && hits.exists(target))
        continue;
      loops = gap - start_latency - target;
      raw_write_ok(PF_TILE, 8'h05, loops, "LC0");
      first = pf_ar_cycle.size();

      // CTRL.run, then the PF_GO a fixed number of ring cycles later
      pf_wait_phase(middle, PF_MARGIN);
      pf_inject(1, 8'h01, 32'd1, tag);
      u_ring.await(tag, got, error, data);
      ctrl_cycle = pf_watch_cycle;
      ctrl_ring  = pf_watch_ring;
      checks++;
      if (!got || error)
        fail($sformatf("CTRL.run in attempt %0d: response %0b error %0b", attempt, got, error));
      repeat (u_ring.spacing) @(negedge ring_clk);
      if (pf_ring_count > ctrl_ring + spacing - 2) begin
        fail($sformatf("bench: CTRL.run answered too late for the PF_GO (ring edge %0d of %0d)",
                       pf_ring_count - ctrl_ring, spacing));
        wait_halted(k);
        continue;
      end
      while (pf_ring_count < ctrl_ring + spacing - 2)
        @(negedge ring_clk);
      pf_inject(1, 8'h10, 32'd2, tag);
      u_ring.await(tag, got, error, data);
      go_cycle = pf_watch_cycle;
      gap      = int'(go_cycle - ctrl_cycle);
      offset   = gap - loops - start_latency;
      hits[offset]++;
      what = $sformatf("PF_GO at offset %0d of word %0d (attempt %0d)", offset, PF_WORD, attempt);
      repeat (u_ring.spacing) @(negedge ring_clk);
      pf_ran_b(what);
      pf_wait_idle();
      $display("NOTE pf_go_word attempt %0d: offset %0d, response %0b error %0b, ARs%s", attempt, offset,
               got, error, pf_ar_list(first));

      // Offsets -2 and -1 come before the word, 0 and 1 are its cycles, 2 follows it
      accept = offset < 0;
      checks++;
      if (!got || error == accept)
        fail($sformatf("%s: response %0b error %0b, expected error %0b", what, got, error, !accept));
      if (accept) begin
        expected_addr.push_back(address_c);
        expected_beats.push_back(PF_LENGTH_C);
      end
      expected_addr.push_back(address_b);
      expected_beats.push_back(PF_LENGTH_B);
      expect_equal({what, ": block requests"}, pf_ar_cycle.size() - first, expected_addr.size());
      for (int i = 0; i < expected_addr.size() && first + i < pf_ar_cycle.size(); i++) begin
        expect_equal($sformatf("%s: address of request %0d", what, i), pf_ar_addr[first + i], expected_addr[i]);
        expect_equal($sformatf("%s: length of request %0d", what, i), pf_ar_beats[first + i], expected_beats[i]);
      end

      // A block started without an error response must not be lost
      begin
        bit requested = 0;
        for (int i = first; i < pf_ar_cycle.size(); i++)
          requested |= pf_ar_addr[i] == address_c;
        checks++;
        if (got && !error && !requested)
          fail($sformatf("%s: answered without error, but block C was never requested", what));
      end

      // The timing that placed the attempt, wherever an AR shows it
      for (int i = first; i < pf_ar_cycle.size(); i++) begin
        if (pf_ar_addr[i] == address_c)
          expect_equal({what, ": cycles from the PF_GO to the AR of C"}, pf_ar_cycle[i] - go_cycle, go_latency);
        if (pf_ar_addr[i] == address_b && i == first)
          expect_equal({what, ": cycles from CTRL.run to the AR of B"}, pf_ar_cycle[i] - ctrl_cycle,
                       start_latency + loops + go_latency + 1);
      end
    end

    foreach (hits[o])
      $display("NOTE pf_go_word: offset %0d hit %0d times", o, hits[o]);
    for (int o = -2; o <= 2; o++) begin
      checks++;
      if (!hits.exists(o))
        fail($sformatf("no PF_GO landed at offset %0d of word %0d", o, PF_WORD));
    end
  endtask

  // ==========================================================================
  // stray_beat: R beats on an ID in every cycle up to the one before its AR
  // ==========================================================================

  localparam int STRAY_TILE   = 5;
  localparam int STRAY_LENGTH = 12;
  localparam int STRAY_ROUNDS = 5;

  // FWD0 sums the immediates and FWD1 folds in every sum, so that a word
  // lost, doubled or moved changes both
  function automatic void stray_block(ref word_t w[$], input int salt);
    w.delete();
    w.push_back(iw(SEQ_NEXT, pass_imm(DST_NONE, salt), pass_imm(DST_NONE, 3 * salt + 1)));
    for (int i = 1; i < STRAY_LENGTH; i++)
      w.push_back(iw((i == STRAY_LENGTH - 1) ? seq(SQ_HALT) : SEQ_NEXT,
                     alu(OP_ADD, SRC_FWD0, SRC_IMM, DST_NONE, salt + 5 * i),
                     alu(OP_XOR, SRC_FWD1, SRC_FWD0)));
  endfunction

  task automatic test_stray_beat();
    // rlast and rresp of every stray beat in a round, -1 random per beat
    int        train_last [STRAY_ROUNDS] = '{0, 1, 0, 1, -1};
    int        train_resp [STRAY_ROUNDS] = '{0, 0, 2, 3, -1};
    int        k = STRAY_TILE;
    word_t     words [$];
    bit [31:0] rdrop;
    bit [31:0] valid;
    int        strays;
    int        ars;
    int        waited;
    string     round;

    u_mem.ready_held = 1;
    for (int r = 0; r < STRAY_ROUNDS; r++) begin
      round = $sformatf("round %0d (rlast %0d, rresp %0d)", r, train_last[r], train_resp[r]);
      stray_block(words, 16 + 9 * r);
      set_descriptor(k, 0, place(words), STRAY_LENGTH, 0);
      checks++;
      if (!u_mem.idle(k))
        fail($sformatf("%s: a burst of ID %0d is still outstanding", round, k));
      reg_read(TARGET_SPINE, 8'h02, rdrop);
      strays = u_axi_check.strays;
      ars    = u_mem.ar_count[k];

      // The checker allows stray beats until the AR, then none
      u_axi_check.stray_expected = strays + 100000;
      @(negedge clk);
      u_mem.start_train(k, train_last[r], train_resp[r]);
      reg_write(k, 8'h10, 0);
      waited = 0;
      while (u_mem.train_id >= 0 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      u_axi_check.stray_expected = u_axi_check.strays;
      if (u_mem.train_id >= 0) begin
        fail($sformatf("%s: no AR on ID %0d after PF_GO", round, k));
        u_mem.train_id = -1;
        continue;
      end
      $display("NOTE stray_beat %s: %0d stray beats, the last one cycle %0d with rlast %0b rresp %0d, AR in cycle %0d",
               round, u_mem.train_beats, u_mem.train_beat_cycle, u_mem.train_beat_last,
               u_mem.train_beat_resp, u_mem.train_ar_cycle);
      expect_equal({round, ": cycles from the last stray beat to the AR"},
                   u_mem.train_ar_cycle - u_mem.train_beat_cycle, 1);
      expect_equal({round, ": stray beats seen by the checker"}, u_axi_check.strays - strays,
                   u_mem.train_beats);
      checks++;
      if (u_mem.train_beats < 20)
        fail($sformatf("%s: only %0d stray beats before the AR", round, u_mem.train_beats));

      wait_block_closed(k);
      while (!u_mem.idle(k) && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      expect_equal({round, ": ARs of the block"}, u_mem.ar_count[k] - ars, 1);
      reg_read_expect(TARGET_SPINE, 8'h02, rdrop + 32'(u_mem.train_beats), 32'h0000_FFFF,
                      {"RDROP after the stray beats of ", round});
      reg_read(k, 8'h11, valid);
      expect_equal({"VALID0 after the block of ", round}, valid, 32'h0000_0FFF);
      reg_check(k, 8'h02, {"STATUS after the block of ", round});

      // A shifted or short block would run into words that never arrive
      if (valid != 32'h0000_0FFF)
        continue;
      start_tile(k, 0);
      void'(model.run());
      wait_halted(k);
      reg_check(k, 8'h18, {"FWD0 after the block of ", round});
      reg_check(k, 8'h19, {"FWD1 after the block of ", round});
      reg_check(k, 8'h04, {"PC after the block of ", round});
      reg_check(k, 8'h02, {"STATUS after the block of ", round, " ran"});
    end
    u_mem.ready_held = 0;
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic finish_run();
    int total;
    clocks(20);
    ring_clocks(20);
    check_model();
    checks++;
    if (u_ring.unanswered() != 0)
      fail($sformatf("%0d ring requests without a response", u_ring.unanswered()));
    total = bench_errors + u_axi_check.violations + u_source.violations + u_sink.violations +
            u_ring.violations;
    $display("NOTE run %s: %0d checks, %0d ring requests (%0d refused), %0d words forwarded, %0d AXI bursts, %0d cycles",
             test_name, checks, u_ring.requests, u_ring.error_responses, u_ring.forwarded, u_axi_check.ar_total,
             cycle);
    if (total == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d bench errors, %0d AXI, %0d source, %0d sink, %0d ring violations", bench_errors,
             u_axi_check.violations, u_source.violations, u_sink.violations, u_ring.violations);
    end
    $finish;
  endtask

  initial begin
    watchdog_cycles = 400000;
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s did not end in %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random           = new(64'(seed) * 64'd6364136223846793005 + 64'd1442695040888963407);
    model            = new();
    bench_errors     = 0;
    checks           = 0;
    cycle            = 0;
    last_rise        = 0;
    clock_period     = 0;
    scratch_expected = 0;
    $display("NOTE run %s, seed %0d, clk period %0.5f ns", test_name, seed, period_ns);

    // The four-state run from a cold start takes the minimum resets
    initial_reset(test_name == "fill_race");
    ring_clocks(5);
    wait_ring_ready();
    // A run may chain several tests, named with commas, on one reset
    name_start = 0;
    for (int n = 0; n <= test_name.len(); n++) begin
      if (n == test_name.len() || test_name[n] == ",") begin
        parts.push_back(test_name.substr(name_start, n - 1));
        name_start = n + 1;
      end
    end

    foreach (parts[p]) begin
      case (parts[p])
        "workload":            test_workload();
        "conflicts":           test_conflicts();
        "fill_race":           test_fill_race();
        "rst_core":            test_rst_core();
        "rst_axi":             test_rst_axi();
        "rst_ring":            test_rst_ring();
        "stream_backpressure": test_stream_backpressure();
        "errors":              test_errors();
        "links":               test_links();
        "tile_sweep":          test_tile_sweep();
        "random":              test_random();
        "revision":            test_revision();
        "rst_overtake":        test_rst_overtake();
        "pf_go_word":          test_pf_go_word();
        "stray_beat":          test_stray_beat();
        default:               fail($sformatf("unknown test %s", parts[p]));
      endcase
    end
    finish_run();
  end

endmodule
