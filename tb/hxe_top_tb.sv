`timescale 1ns / 1ps

module hxe_top_tb;
  import hxe_pkg::*;

  localparam int CUBES = 1 << CUBE_ADDR_BITS;
  localparam int MAX_WORDS = 256;
  localparam string FACE_NAMES [FACES] = '{"xp", "xn", "yp", "yn", "zp", "zn"};

  // REGISTERS
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FACE_ENABLE = 12'h008;
  localparam logic [11:0] BIST_CTRL = 12'h00C;
  localparam logic [11:0] BIST_STATUS = 12'h010;
  localparam logic [11:0] ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4858_4501;

  localparam logic [31:0] START_FOLD = 32'h1;
  localparam logic [31:0] START_UNFOLD = 32'h2;
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] FOLD_DONE = 32'h02;
  localparam logic [31:0] UNFOLD_DONE = 32'h04;
  localparam logic [31:0] REJECTED = 32'h08;
  localparam logic [31:0] CORE_IN_RESET = 32'h10;
  localparam logic [31:0] CMD_PENDING = 32'h20;
  localparam logic [31:0] BIST_BUSY = 32'h01;
  localparam logic [31:0] BIST_DONE = 32'h02;
  localparam logic [31:0] BIST_FAIL = 32'h3F00;

  // BUDGETS
  localparam int EXCHANGE_BUDGET = 5000;
  localparam int FOLD_READS = 2584;
  localparam int FOLD_WRITES = 1232;
  localparam int UNFOLD_READS = 1232;
  localparam int UNFOLD_WRITES = 1352;
  localparam int RESET_SKEW = 8;                   // S, largest reset skew between linked nodes
  localparam int APB_RESET_CYCLES = 4;
  localparam int ASSERT_EDGES = 2;                 // partition rst_n register and the port register
  localparam int RELEASE_EDGES = 3;                // two synchronizer stages and the ready register
  localparam int LOOP_TOLERANCE = 60;              // two exchanges of status polling at 2 pclk
  localparam int BIST_MIN_CYCLES = 2340;            // about 2,600 cycles, within 10%
  localparam int BIST_MAX_CYCLES = 2860;

  // RUN
  string  test_name;
  string  test_names [$];
  int     seed;
  string  case_dir;
  real    clk_period;
  real    pclk_period;
  real    pclk_phase;
  real    watchdog_ns;
  longint cycle;
  int     bench_errors;
  logic [31:0] random_state;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // LINKS
  logic [WORD_BITS-1:0] rx_data [FACES];
  logic                 rx_valid [FACES];
  logic                 rx_credit [FACES];
  logic [WORD_BITS-1:0] tx_data [FACES];
  logic                 tx_valid [FACES];
  logic                 tx_credit [FACES];

  // GRID MEMORY
  logic [CUBE_ADDR_BITS-1:0] grid_rd_req_addr;
  logic                      grid_rd_req_valid;
  logic                      grid_rd_req_ready;
  logic [WORD_BITS-1:0]      grid_rd_data;
  logic                      grid_rd_valid;
  logic                      grid_rd_ready;
  logic [CUBE_ADDR_BITS-1:0] grid_wr_addr;
  logic [WORD_BITS-1:0]      grid_wr_data;
  logic                      grid_wr_valid;
  logic                      grid_wr_ready;

  // APB
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // SCAN
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  // MODEL SETUP
  int          grid_latency;
  int          grid_jitter;
  logic        grid_stall;
  logic        link_rst_n [FACES];
  logic        link_enabled [FACES];
  int          link_length [FACES];
  logic        link_mirror [FACES];
  int          link_flight [FACES];
  int          link_late [FACES];
  int          link_rx_delay [FACES];
  int          link_rx_gap [FACES];
  int          link_tx_delay [FACES];
  int          link_tx_jitter [FACES];
  int          link_hold_at [FACES];
  int          link_hold_cycles [FACES];
  logic        link_arm [FACES];
  logic        link_go [FACES];
  logic        link_inject [FACES];
  int          link_rx_position [FACES];
  int          link_tx_position [FACES];
  int          link_credits [FACES];
  int          link_outstanding [FACES];
  int          link_errors [FACES];
  int          start_offset [FACES];         // neighbor's start against our start command, negative early
  logic        silent_neighbors;
  logic [WORD_BITS-1:0] rx_now [FACES][MAX_WORDS+1];
  logic [WORD_BITS-1:0] tx_now [FACES][MAX_WORDS+1];
  logic [WORD_BITS-1:0] link_rx_word [FACES];
  logic [WORD_BITS-1:0] link_tx_word [FACES];

  // VECTORS
  logic [WORD_BITS-1:0] grid_init [CUBES];
  logic [WORD_BITS-1:0] grid_fold [CUBES];
  logic [WORD_BITS-1:0] grid_unfold [CUBES];
  logic [WORD_BITS-1:0] rx_fold [FACES][MAX_WORDS];
  logic [WORD_BITS-1:0] tx_fold [FACES][MAX_WORDS];
  logic [WORD_BITS-1:0] rx_unfold [FACES][MAX_WORDS];
  logic [WORD_BITS-1:0] tx_unfold [FACES][MAX_WORDS];
  logic [WORD_BITS-1:0] expected_grid [CUBES];
  logic [WORD_BITS-1:0] xp_received [CUBES];   // xp's fold words by target cube
  logic [WORD_BITS-1:0] zn_received [CUBES];   // zn's fold words by target cube

  // MONITORS
  logic   quiet;                              // no exchange may run
  int     reset_edges;
  int     release_edges;                      // clk edges since rst_n rose
  logic   watch_peak;
  realtime peak_start;
  realtime peak_end;
  int     grid_errors;
  int     apb_errors;
  longint span_first;                         // first grid request of the exchange
  longint span_last;                          // last write or flit of the exchange

  // ---------------------------------------------------------------------------
  // DESIGN UNDER TEST
  // ---------------------------------------------------------------------------

  hxe_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .link_xp_rx_data   (rx_data[0]),
    .link_xp_rx_valid  (rx_valid[0]),
    .link_xp_rx_credit (rx_credit[0]),
    .link_xp_tx_data   (tx_data[0]),
    .link_xp_tx_valid  (tx_valid[0]),
    .link_xp_tx_credit (tx_credit[0]),
    .link_xn_rx_data   (rx_data[1]),
    .link_xn_rx_valid  (rx_valid[1]),
    .link_xn_rx_credit (rx_credit[1]),
    .link_xn_tx_data   (tx_data[1]),
    .link_xn_tx_valid  (tx_valid[1]),
    .link_xn_tx_credit (tx_credit[1]),
    .link_yp_rx_data   (rx_data[2]),
    .link_yp_rx_valid  (rx_valid[2]),
    .link_yp_rx_credit (rx_credit[2]),
    .link_yp_tx_data   (tx_data[2]),
    .link_yp_tx_valid  (tx_valid[2]),
    .link_yp_tx_credit (tx_credit[2]),
    .link_yn_rx_data   (rx_data[3]),
    .link_yn_rx_valid  (rx_valid[3]),
    .link_yn_rx_credit (rx_credit[3]),
    .link_yn_tx_data   (tx_data[3]),
    .link_yn_tx_valid  (tx_valid[3]),
    .link_yn_tx_credit (tx_credit[3]),
    .link_zp_rx_data   (rx_data[4]),
    .link_zp_rx_valid  (rx_valid[4]),
    .link_zp_rx_credit (rx_credit[4]),
    .link_zp_tx_data   (tx_data[4]),
    .link_zp_tx_valid  (tx_valid[4]),
    .link_zp_tx_credit (tx_credit[4]),
    .link_zn_rx_data   (rx_data[5]),
    .link_zn_rx_valid  (rx_valid[5]),
    .link_zn_rx_credit (rx_credit[5]),
    .link_zn_tx_data   (tx_data[5]),
    .link_zn_tx_valid  (tx_valid[5]),
    .link_zn_tx_credit (tx_credit[5]),
    .grid_rd_req_addr  (grid_rd_req_addr),
    .grid_rd_req_valid (grid_rd_req_valid),
    .grid_rd_req_ready (grid_rd_req_ready),
    .grid_rd_data      (grid_rd_data),
    .grid_rd_valid     (grid_rd_valid),
    .grid_rd_ready     (grid_rd_ready),
    .grid_wr_addr      (grid_wr_addr),
    .grid_wr_data      (grid_wr_data),
    .grid_wr_valid     (grid_wr_valid),
    .grid_wr_ready     (grid_wr_ready),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // MODELS
  // ---------------------------------------------------------------------------

  grid_memory_model u_grid (
    .clk          (clk),
    .rst_n        (rst_n),
    .latency      (grid_latency),
    .jitter       (grid_jitter),
    .stall        (grid_stall),
    .seed         (32'(seed) * 32'd7919),
    .rd_req_addr  (grid_rd_req_addr),
    .rd_req_valid (grid_rd_req_valid),
    .rd_req_ready (grid_rd_req_ready),
    .rd_data      (grid_rd_data),
    .rd_valid     (grid_rd_valid),
    .rd_ready     (grid_rd_ready),
    .wr_addr      (grid_wr_addr),
    .wr_data      (grid_wr_data),
    .wr_valid     (grid_wr_valid),
    .wr_ready     (grid_wr_ready),
    .pending      (),
    .reads        (),
    .writes       (),
    .errors       (grid_errors)
  );

  for (genvar f = 0; f < FACES; f++) begin : g_link
    assign link_rx_word[f] = rx_now[f][link_rx_position[f]];
    assign link_tx_word[f] = tx_now[f][link_tx_position[f]];

    link_model u_link (
      .clk          (clk),
      .rst_n        (link_rst_n[f]),
      .face         (3'(f)),
      .enabled      (link_enabled[f]),
      .length       (link_length[f]),
      .mirror       (link_mirror[f]),
      .flight       (link_flight[f]),
      .late         (link_late[f]),
      .rx_delay     (link_rx_delay[f]),
      .rx_gap       (link_rx_gap[f]),
      .tx_delay     (link_tx_delay[f]),
      .tx_jitter    (link_tx_jitter[f]),
      .hold_at      (link_hold_at[f]),
      .hold_cycles  (link_hold_cycles[f]),
      .seed         (32'(seed) * 32'd104729),
      .arm          (link_arm[f]),
      .go           (link_go[f]),
      .inject       (link_inject[f]),
      .rx_word      (link_rx_word[f]),
      .rx_position  (link_rx_position[f]),
      .tx_word      (link_tx_word[f]),
      .tx_position  (link_tx_position[f]),
      .rx_data      (rx_data[f]),
      .rx_valid     (rx_valid[f]),
      .rx_credit    (rx_credit[f]),
      .tx_data      (tx_data[f]),
      .tx_valid     (tx_valid[f]),
      .tx_credit    (tx_credit[f]),
      .mirror_valid (tx_valid[f ^ 1]),
      .credits      (link_credits[f]),
      .outstanding  (link_outstanding[f]),
      .errors       (link_errors[f])
    );
  end

  apb_driver u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .errors  (apb_errors)
  );

  // ---------------------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    #0.1;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #0.1;
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // PORT CHECKS
  // ---------------------------------------------------------------------------

  // Ports quiet in the core reset and while no exchange may run. A partition
  // registers its rst_n pin like every other input, so its link output
  // registers clear at the second edge of the reset and are judged from the
  // third. A pop caught by the reset must not return its credit.
  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > ASSERT_EDGES || (quiet && rst_n)) begin
      for (int f = 0; f < FACES; f++) begin
        if (tx_valid[f])
          fail($sformatf("%s tx_valid while %s", FACE_NAMES[f], rst_n ? "idle" : "in reset"));
        if (rx_credit[f])
          fail($sformatf("%s rx_credit while %s", FACE_NAMES[f], rst_n ? "idle" : "in reset"));
      end
      if (grid_rd_req_valid)
        fail($sformatf("grid read request while %s", rst_n ? "idle" : "in reset"));
      if (grid_wr_valid)
        fail($sformatf("grid write while %s", rst_n ? "idle" : "in reset"));
    end
    if (reset_edges > ASSERT_EDGES && grid_rd_ready)
      fail("grid_rd_ready high in reset");
  end

  // The core leaves reset through two synchronizer stages, and grid_rd_ready
  // comes from a register behind them, so it must stay low at the first three
  // clk edges after rst_n rises.
  always @(posedge clk) begin
    if (!rst_n)
      release_edges = 0;
    else if (release_edges <= RELEASE_EDGES)
      release_edges++;
    if (rst_n && release_edges <= RELEASE_EDGES && grid_rd_ready)
      fail($sformatf("grid_rd_ready high at clk edge %0d after the core reset", release_edges));
  end

  // Exchange span at the ports, free of the status polling steps.
  always @(posedge clk) begin
    if (grid_rd_req_valid && grid_rd_req_ready && span_first < 0)
      span_first = cycle;
    if (grid_wr_valid && grid_wr_ready)
      span_last = cycle;
    for (int f = 0; f < FACES; f++)
      if (tx_valid[f])
        span_last = cycle;
  end

  // Window of the fold in which both x faces stream.
  always @(posedge clk) begin
    if (watch_peak) begin
      if (peak_start < 0 && link_tx_position[0] >= 32 && link_tx_position[1] >= 32)
        peak_start = $realtime;
      if (peak_end < 0 && (link_tx_position[0] >= 224 || link_tx_position[1] >= 224))
        peak_end = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // COMMON TASKS
  // ---------------------------------------------------------------------------

  task automatic fail(input string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic int pass_words(input int face);
    return face < 2 ? 256 : face < 4 ? 224 : 196;
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic finish_run();
    int total;
    total = bench_errors + grid_errors + apb_errors;
    for (int f = 0; f < FACES; f++)
      total += link_errors[f];
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", total);
    $finish;
  endtask

  // VECTOR FILES

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_grid(input string name, output logic [WORD_BITS-1:0] words [CUBES]);
    string path;
    path = {case_dir, "/", name};
    if (!readable(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, words);
  endtask

  task automatic read_stream(input string name, input int face, output logic [WORD_BITS-1:0] words [MAX_WORDS]);
    string path;
    path = $sformatf("%s/%s_%s.hex", case_dir, name, FACE_NAMES[face]);
    if (!readable(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    $readmemh(path, words, 0, pass_words(face) - 1);
  endtask

  task automatic read_vectors();
    logic [WORD_BITS-1:0] words [MAX_WORDS];
    read_grid("grid_init.hex", grid_init);
    read_grid("grid_fold.hex", grid_fold);
    read_grid("grid_unfold.hex", grid_unfold);
    for (int f = 0; f < FACES; f++) begin
      read_stream("rx_fold", f, words);
      rx_fold[f] = words;
      read_stream("tx_fold", f, words);
      tx_fold[f] = words;
      read_stream("rx_unfold", f, words);
      rx_unfold[f] = words;
      read_stream("tx_unfold", f, words);
      tx_unfold[f] = words;
    end
  endtask

  // REGISTER ACCESS

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    u_apb.transfer(1'b0, address, 32'h0, value, error);
    if (error)
      fail($sformatf("read of %h ended with pslverr", address));
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    u_apb.transfer(1'b1, address, value, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with pslverr", value, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic expect_refused(input logic write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    u_apb.transfer(write, address, value, unused, error);
    if (!error)
      fail($sformatf("%s of %h at %h was not refused", write ? "write" : "read", value, address));
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(STATUS, status);
  endtask

  // Waits for the core to leave reset as STATUS shows it.
  task automatic wait_core_ready(input longint deadline);
    logic [31:0] status;
    do begin
      read_status(status);
      if (cycle > deadline) begin
        fail($sformatf("STATUS still %h", status));
        return;
      end
    end while (status & (CORE_IN_RESET | CMD_PENDING));
  endtask

  // ---------------------------------------------------------------------------
  // MODEL CONTROL
  // ---------------------------------------------------------------------------

  task automatic default_setup();
    grid_latency = 20;
    grid_jitter = 0;
    grid_stall = 0;
    for (int f = 0; f < FACES; f++) begin
      link_enabled[f] = 1;
      link_length[f] = pass_words(f);
      link_mirror[f] = 1;
      link_flight[f] = 0;
      link_late[f] = 0;
      link_rx_delay[f] = 2;
      link_rx_gap[f] = 0;
      link_tx_delay[f] = 2;
      link_tx_jitter[f] = 0;
      link_hold_at[f] = -1;
      link_hold_cycles[f] = 0;
      start_offset[f] = 0;
    end
  endtask

  task automatic load_grid(input logic [WORD_BITS-1:0] words [CUBES]);
    for (int k = 0; k < CUBES; k++)
      u_grid.memory[k] = words[k];
  endtask

  task automatic load_streams(input bit unfold);
    for (int f = 0; f < FACES; f++) begin
      for (int i = 0; i < MAX_WORDS; i++) begin
        rx_now[f][i] = unfold ? rx_unfold[f][i] : rx_fold[f][i];
        tx_now[f][i] = unfold ? tx_unfold[f][i] : tx_fold[f][i];
      end
      rx_now[f][MAX_WORDS] = '0;
      tx_now[f][MAX_WORDS] = '0;
    end
  endtask

  task automatic arm_links();
    @(posedge clk);
    for (int f = 0; f < FACES; f++) begin
      link_arm[f] <= 1'b1;
      link_go[f] <= 1'b0;
    end
    @(posedge clk);
    for (int f = 0; f < FACES; f++)
      link_arm[f] <= 1'b0;
  endtask

  // go is a level, held until the next arm.
  task automatic pulse_go(input int face, input longint at);
    fork
      begin
        wait_cycle(at);
        link_go[face] <= 1'b1;
      end
    join_none
  endtask

  // Arms the links, starts the neighbors at their offsets and writes the start
  // command. With retry set, a refused command is written again at once, which
  // is the first cycle that the core allows after its reset.
  task automatic start_exchange(input bit unfold, input bit retry, output longint start_cycle);
    int     advance;
    longint base;
    logic [31:0] unused;
    logic   error;
    int     tries;
    advance = 0;
    for (int f = 0; f < FACES; f++)
      if (-start_offset[f] > advance)
        advance = -start_offset[f];
    arm_links();
    base = cycle + advance;
    if (!silent_neighbors)
      for (int f = 0; f < FACES; f++)
        pulse_go(f, base + start_offset[f]);
    wait_cycle(base);
    quiet = 0;
    span_first = -1;
    tries = 0;
    do begin
      u_apb.transfer(1'b1, CTRL, unfold ? START_UNFOLD : START_FOLD, unused, error);
      tries++;
    end while (error && retry && tries < 3);
    if (error)
      fail($sformatf("start command refused %0d times", tries));
    if (retry)
      $display("start accepted on write %0d after the core reset", tries);
    start_cycle = cycle;
  endtask

  // Polls STATUS until the done bit shows with BUSY low. BUSY must be up by the
  // time CMD_PENDING falls, except after an APB reset, when the status
  // synchronizers start from zero.
  task automatic wait_done(input bit unfold, input longint deadline, input bit apb_was_reset,
                           input logic [31:0] rejected, output longint done_cycle);
    logic [31:0] status;
    logic [31:0] done_bit;
    bit          busy_seen;
    bit          pending_clear;
    done_bit = unfold ? UNFOLD_DONE : FOLD_DONE;
    busy_seen = 0;
    pending_clear = 0;
    forever begin
      read_status(status);
      if (!pending_clear && !(status & CMD_PENDING)) begin
        pending_clear = 1;
        if (!(status & BUSY) && !apb_was_reset)
          fail($sformatf("STATUS %h: BUSY not up when CMD_PENDING fell", status));
      end
      if (status & BUSY)
        busy_seen = 1;
      if ((busy_seen || apb_was_reset) && !(status & BUSY) && (status & done_bit))
        break;
      if (cycle > deadline) begin
        fail($sformatf("%s not done, STATUS %h", unfold ? "unfold" : "fold", status));
        break;
      end
    end
    done_cycle = cycle;
    if (status !== (done_bit | rejected))
      fail($sformatf("STATUS %h at done, expected %h", status, done_bit | rejected));
    quiet = 1;
  endtask

  task automatic check_links();
    for (int f = 0; f < FACES; f++) begin
      int expected;
      expected = link_enabled[f] ? link_length[f] : 0;
      if (link_tx_position[f] != expected)
        fail($sformatf("%s sent %0d flits, expected %0d", FACE_NAMES[f], link_tx_position[f], expected));
      if (link_rx_position[f] != expected)
        fail($sformatf("%s neighbor sent %0d flits, expected %0d", FACE_NAMES[f], link_rx_position[f], expected));
      if (link_credits[f] != RX_FIFO_DEPTH)
        fail($sformatf("%s: %0d of %0d credits returned", FACE_NAMES[f], link_credits[f], RX_FIFO_DEPTH));
    end
  endtask

  task automatic check_grid(input string name);
    int mismatches;
    mismatches = 0;
    for (int k = 0; k < CUBES; k++) begin
      if (u_grid.memory[k] !== expected_grid[k]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: cube (%0d, %0d, %0d) holds %h, expected %h", name,
                         k % 16, (k / 16) % 16, k / 256, u_grid.memory[k], expected_grid[k]));
      end
    end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d cubes differ", name, mismatches, CUBES));
    else
      $display("%s: all %0d cubes match", name, CUBES);
  endtask

  // One exchange on the vectors' streams, checked on every link and in the grid.
  task automatic exchange(input bit unfold, input bit count_accesses, output longint cycles, output longint span);
    longint start_cycle;
    longint done_cycle;
    int     reads;
    int     writes;
    load_streams(unfold);
    reads = u_grid.reads;
    writes = u_grid.writes;
    start_exchange(unfold, 0, start_cycle);
    wait_done(unfold, start_cycle + 20000, 0, 0, done_cycle);
    cycles = done_cycle - start_cycle;
    reads = u_grid.reads - reads;
    writes = u_grid.writes - writes;
    $display("%s cycles %0d, span at the ports %0d (grid reads %0d, writes %0d)", unfold ? "unfold" : "fold",
             cycles, span_last - span_first, reads, writes);
    span = span_last - span_first;
    check_links();
    if (unfold)
      expected_grid = grid_unfold;
    else
      expected_grid = grid_fold;
    check_grid(unfold ? "grid after unfold" : "grid after fold");
    if (count_accesses) begin
      if (reads != (unfold ? UNFOLD_READS : FOLD_READS) || writes != (unfold ? UNFOLD_WRITES : FOLD_WRITES))
        fail($sformatf("%s made %0d grid reads and %0d writes, expected %0d and %0d",
                       unfold ? "unfold" : "fold", reads, writes,
                       unfold ? UNFOLD_READS : FOLD_READS, unfold ? UNFOLD_WRITES : FOLD_WRITES));
    end
  endtask

  task automatic fold_and_unfold(input bit count_accesses, output longint total, output longint span);
    longint fold_cycles;
    longint unfold_cycles;
    longint fold_span;
    longint unfold_span;
    load_grid(grid_init);
    exchange(0, count_accesses, fold_cycles, fold_span);
    exchange(1, count_accesses, unfold_cycles, unfold_span);
    total = fold_cycles + unfold_cycles;
    span = fold_span + unfold_span;
  endtask

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------

  int core_resets_running;

  // Core reset of at least the given length, asserted between clock edges
  // advance cycles from now. Each link model is reset at its own offset, up to
  // the skew S from the engine on assertion (no earlier than now) and from -S
  // to release_spread cycles on release.
  // With stale set, the link models send flits and credits while the engine
  // is deep in reset, which it must drop. Without abort, a command still in
  // its transfer may start an exchange after the reset.
  task automatic core_reset(input int length, input int release_spread, input bit stale, input bit abort,
                            input int advance);
    longint dut_assert;
    longint dut_release;
    dut_assert = cycle + advance;
    dut_release = dut_assert + length + 1;
    core_resets_running = FACES + 1;
    fork
      begin
        wait_cycle(dut_assert);
        #(clk_period * 0.3);
        rst_n = 1'b0;
        quiet = abort;
        wait_cycle(dut_assert + 4);
        for (int f = 0; f < FACES; f++)
          link_inject[f] <= stale;
        wait_cycle(dut_release - 3);
        for (int f = 0; f < FACES; f++)
          link_inject[f] <= 1'b0;
        wait_cycle(dut_release);
        #(clk_period * 0.5);
        rst_n = 1'b1;
        core_resets_running--;
      end
    join_none
    for (int f = 0; f < FACES; f++) begin
      automatic int     face = f;
      automatic longint link_assert = dut_assert + random_range(advance < RESET_SKEW ? -advance : -RESET_SKEW, RESET_SKEW);
      automatic longint link_release = dut_release + random_range(-RESET_SKEW, release_spread);
      if (link_release <= link_assert + 1)
        link_release = link_assert + 2;
      fork
        begin
          wait_cycle(link_assert);
          #(clk_period * 0.6);
          link_rst_n[face] = 1'b0;
          wait_cycle(link_release);
          #(clk_period * 0.5);
          link_rst_n[face] = 1'b1;
          core_resets_running--;
        end
      join_none
    end
  endtask

  task automatic wait_core_reset_done();
    while (core_resets_running > 0)
      @(posedge clk);
  endtask

  // APB reset of at least the given length in pclk cycles, asserted between
  // clk edges and released on a falling edge of pclk. With first_access set
  // the caller's next transfer drives its setup phase in that same cycle, so
  // the first rising edge with presetn high samples it.
  task automatic apb_reset(input int length, input bit first_access);
    #(clk_period * 0.3);
    presetn = 1'b0;
    repeat (length)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    if (first_access)
      u_apb.mark_edge();
  endtask

  // ---------------------------------------------------------------------------
  // SEND ORDERS
  // ---------------------------------------------------------------------------

  function automatic logic [CUBE_ADDR_BITS-1:0] cube_address(input int cx, input int cy, input int cz);
    return CUBE_ADDR_BITS'((cz << 8) | (cy << 4) | cx);
  endfunction

  function automatic logic [WORD_BITS-1:0] lane_add(input logic [WORD_BITS-1:0] a, input logic [WORD_BITS-1:0] b);
    logic [WORD_BITS-1:0] sum;
    for (int lane = 0; lane < LANES; lane++)
      sum[LANE_BITS*lane +: LANE_BITS] = a[LANE_BITS*lane +: LANE_BITS] + b[LANE_BITS*lane +: LANE_BITS];
    return sum;
  endfunction

  function automatic logic [WORD_BITS-1:0] lane_subtract(input logic [WORD_BITS-1:0] a, input logic [WORD_BITS-1:0] b);
    logic [WORD_BITS-1:0] difference;
    for (int lane = 0; lane < LANES; lane++)
      difference[LANE_BITS*lane +: LANE_BITS] = a[LANE_BITS*lane +: LANE_BITS] - b[LANE_BITS*lane +: LANE_BITS];
    return difference;
  endfunction

  // Cube that a face sends at a position of its pass.
  function automatic logic [CUBE_ADDR_BITS-1:0] send_cube(input bit unfold, input int face, input int position);
    int own;
    int u;
    int v;
    int p;
    own = unfold ? (face % 2 == 0 ? 14 : 1) : (face % 2 == 0 ? 15 : 0);
    p = position;
    case (face / 2)
      0: begin                                                 // cz 0-15 by cy 1-14, then cy 0 and 15 by cz
        if (p < 224) begin
          v = p / 14;
          u = p % 14 + 1;
        end else begin
          u = p < 240 ? 0 : 15;
          v = (p - 224) % 16;
        end
        return cube_address(own, u, v);
      end
      1: begin
        if (!unfold) begin
          if (p < 168) begin
            v = p / 12 + 1;
            u = p % 12 + 2;
          end else if (p < 196) begin
            v = (p - 168) / 2 + 1;
            u = (p - 168) % 2 == 0 ? 1 : 14;
          end else if (p < 200) begin
            v = (p - 196) / 2 == 0 ? 0 : 15;
            u = (p - 196) % 2 == 0 ? 1 : 14;
          end else begin
            v = (p - 200) / 12 == 0 ? 0 : 15;
            u = (p - 200) % 12 + 2;
          end
        end else begin
          if (p < 168) begin
            v = p / 12 + 1;
            u = p % 12 + 2;
          end else if (p < 192) begin
            v = (p - 168) / 12 == 0 ? 0 : 15;
            u = (p - 168) % 12 + 2;
          end else if (p < 196) begin
            v = (p - 192) / 2 == 0 ? 0 : 15;
            u = (p - 192) % 2 == 0 ? 1 : 14;
          end else begin
            v = (p - 196) / 2 + 1;
            u = (p - 196) % 2 == 0 ? 1 : 14;
          end
        end
        return cube_address(u, own, v);
      end
      default: begin                                           // cy 2-13 by cx 1-14, then cy 1 and 14
        if (p < 168) begin
          v = p / 14 + 2;
          u = p % 14 + 1;
        end else begin
          v = (p - 168) / 14 == 0 ? 1 : 14;
          u = (p - 168) % 14 + 1;
        end
        return cube_address(u, v, own);
      end
    endcase
  endfunction

  // xp receives in xn's fold order and each word lands at cx 14; zn receives
  // in zp's order and each word lands at cz 1.
  task automatic map_xp_received();
    for (int k = 0; k < CUBES; k++) begin
      xp_received[k] = '0;
      zn_received[k] = '0;
    end
    for (int i = 0; i < 256; i++) begin
      logic [CUBE_ADDR_BITS-1:0] cube;
      cube = send_cube(0, 1, i);
      xp_received[{cube[11:4], 4'd14}] = rx_fold[0][i];
    end
    for (int i = 0; i < 196; i++) begin
      logic [CUBE_ADDR_BITS-1:0] cube;
      cube = send_cube(0, 4, i);
      zn_received[{4'd1, cube[7:0]}] = rx_fold[5][i];
    end
  endtask

  // The disabled-face run derives its expectations from the vectors through
  // these orders, so first prove the orders against the vectors themselves.
  task automatic check_orders();
    int mismatches;
    mismatches = 0;
    for (int f = 0; f < FACES; f++) begin
      for (int i = 0; i < pass_words(f); i++) begin
        logic [CUBE_ADDR_BITS-1:0] cube;
        cube = send_cube(1, f, i);
        if (tx_unfold[f][i] !== grid_unfold[cube])
          mismatches++;
        cube = send_cube(0, f, i);
        if (f < 2 && tx_fold[f][i] !== grid_init[cube])
          mismatches++;
        if (f >= 2 && f < 4 && cube[3:0] != 4'd1 && tx_fold[f][i] !== lane_add(grid_init[cube], xp_received[cube]))
          mismatches++;
        if (f >= 4 && i < 168 && tx_fold[f][i] !== grid_fold[cube])
          mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("send orders disagree with the vectors at %0d words", mismatches));
    else
      $display("send orders agree with the vectors");
  endtask

  // ---------------------------------------------------------------------------
  // RUNS
  // ---------------------------------------------------------------------------

  task automatic run_workload(input int latency, input bit figures);
    longint fold_cycles;
    longint unfold_cycles;
    longint span;
    grid_latency = latency;
    load_grid(grid_init);
    peak_start = -1;
    peak_end = -1;
    watch_peak = 1;
    exchange(0, 1, fold_cycles, span);
    watch_peak = 0;
    exchange(1, 1, unfold_cycles, span);
    $display("grid latency %0d: fold %0d, unfold %0d, exchange %0d cycles",
             latency, fold_cycles, unfold_cycles, fold_cycles + unfold_cycles);
    if (figures) begin
      $display("FIGURE exchange_cycles %0d", fold_cycles + unfold_cycles);
      $display("FIGURE fold_cycles %0d", fold_cycles);
      $display("FIGURE unfold_cycles %0d", unfold_cycles);
      if (peak_start < 0 || peak_end < 0)
        fail("no window with both x faces streaming");
      else begin
        $display("FIGURE peak_start_ns %0d", longint'(peak_start));
        $display("FIGURE peak_end_ns %0d", longint'(peak_end));
      end
    end
    if (fold_cycles + unfold_cycles > EXCHANGE_BUDGET)
      fail($sformatf("exchange took %0d cycles, budget %0d", fold_cycles + unfold_cycles, EXCHANGE_BUDGET));
  endtask

  // Flight and credit loops change the exchange span at the ports, which is
  // compared here because the status polling steps would hide small rises.
  task automatic run_flight(input bit loop);
    longint total;
    longint baseline;
    longint flown;
    longint looped;
    int     flight;
    flight = 100;

    // The first exchange after reset runs a little faster than later ones, so
    // the baseline is the second.
    fold_and_unfold(1, total, baseline);
    fold_and_unfold(1, total, baseline);
    $display("no flight, short PHY loops: span %0d cycles", baseline);

    if (!loop) begin
      for (int f = 0; f < FACES; f++)
        link_flight[f] = flight;
      fold_and_unfold(1, total, flown);
      $display("flight %0d: span %0d cycles, rise %0d, at most %0d expected", flight, flown, flown - baseline, 6 * flight);
      if (flown - baseline < flight || flown - baseline > 6 * flight + LOOP_TOLERANCE)
        fail($sformatf("flight %0d raised the exchange by %0d cycles", flight, flown - baseline));
      return;
    end

    // Longest loops that the credits cover at half a flit a cycle: our share
    // is 4 cycles on transmit and 3 on receive, the PHY takes the rest.
    for (int f = 0; f < FACES; f++) begin
      link_tx_delay[f] = 2 * RX_FIFO_DEPTH - 4;
      link_rx_delay[f] = 2 * RX_FIFO_DEPTH - 3;
    end
    fold_and_unfold(1, total, looped);
    $display("%0d-cycle credit loops: span %0d cycles, rise %0d", 2 * RX_FIFO_DEPTH, looped, looped - baseline);
    if (looped - baseline > LOOP_TOLERANCE)
      fail($sformatf("%0d-cycle credit loops raised the exchange by %0d cycles", 2 * RX_FIFO_DEPTH, looped - baseline));
  endtask

  task automatic run_stalls();
    longint      span;
    longint total;
    grid_jitter = 6;
    grid_stall = 1;
    for (int f = 0; f < FACES; f++) begin
      link_rx_gap[f] = 30;
      link_tx_delay[f] = 1;
      link_tx_jitter[f] = 30;
    end
    load_grid(grid_init);
    exchange(0, 1, total, span);

    // Starve yp's transmit port for most of unfold y.
    link_hold_at[2] = 20;
    link_hold_cycles[2] = 800;
    exchange(1, 1, total, span);

    // Shortest grid latency, credits held at the end of every pass
    grid_latency = 1;
    grid_jitter = 2;
    for (int f = 0; f < FACES; f++) begin
      link_hold_at[f] = pass_words(f) - RX_FIFO_DEPTH;
      link_hold_cycles[f] = 60;
      link_tx_jitter[f] = 8;
    end
    fold_and_unfold(1, total, span);
  endtask

  task automatic run_neighbors();
    longint      span;
    longint total;
    for (int f = 0; f < FACES; f++) begin
      link_hold_at[f] = pass_words(f) - RX_FIFO_DEPTH;
      link_hold_cycles[f] = 200;
    end
    load_grid(grid_init);
    for (int unfold = 0; unfold < 2; unfold++) begin
      for (int f = 0; f < FACES; f++) begin
        start_offset[f] = random_range(-1000, 1000);
        link_mirror[f] = start_offset[f] >= 0;
        link_late[f] = start_offset[f] >= 0 ? start_offset[f] : 0;
        $display("%s neighbor starts %0d cycles %s", FACE_NAMES[f],
                 start_offset[f] < 0 ? -start_offset[f] : start_offset[f], start_offset[f] < 0 ? "early" : "late");
      end
      exchange(unfold[0], 1, total, span);
    end
  endtask

  // Core reset during add x with grid reads outstanding, then during the
  // unfold; each time the start is written in the first cycle allowed.
  task automatic run_reset_core();
    longint start_cycle;
    longint done_cycle;

    for (int unfold = 0; unfold < 2; unfold++) begin
      if (unfold)
        load_grid(grid_fold);
      else
        load_grid(grid_init);
      load_streams(unfold[0]);
      start_exchange(unfold[0], 0, start_cycle);
      wait_core_ready(cycle + 2000);
      register_write(FACE_ENABLE, 32'h2A);
      if (!unfold) begin
        while (!(link_rx_position[0] >= 24 && u_grid.pending >= 4) && cycle < start_cycle + 4000)
          @(posedge clk);
        $display("core reset at cycle %0d with %0d grid reads outstanding", cycle - start_cycle, u_grid.pending);
        if (u_grid.pending < 4)
          fail("no add x with grid reads outstanding");
      end else begin
        while (link_tx_position[4] < 60 && cycle < start_cycle + 4000)
          @(posedge clk);
        $display("core reset at unfold cycle %0d", cycle - start_cycle);
      end
      core_reset(300, 0, 1, 1, RESET_SKEW);

      // STATUS AND COMMANDS IN THE RESET
      repeat (8)
        @(posedge pclk);
      expect_register(STATUS, CORE_IN_RESET);
      expect_refused(1'b1, CTRL, START_FOLD);
      expect_register(FACE_ENABLE, 32'h2A);
      register_write(FACE_ENABLE, 32'h3F);
      if (unfold)
        load_grid(grid_fold);
      else
        load_grid(grid_init);
      wait_core_reset_done();

      start_exchange(unfold[0], 1, start_cycle);
      wait_done(unfold[0], start_cycle + 20000, 0, 0, done_cycle);
      $display("%s after core reset: %0d cycles", unfold ? "unfold" : "fold", done_cycle - start_cycle);
      check_links();
      if (unfold)
        expected_grid = grid_unfold;
      else
        expected_grid = grid_fold;
      check_grid(unfold ? "grid after unfold" : "grid after fold");
    end
  endtask

  // Reset kinds: 0 core alone, 1 APB alone, 2 both. Resets at their minimum
  // length hit a command in each clk cycle of its transfer to the core, and
  // random points of a running fold. A command that the core still takes is
  // then aborted by another core reset.
  task automatic reset_at(input int kind, input int release_spread, input bit abort, input int advance);
    int     length;
    longint at;
    length = 100 + link_flight[0] + RESET_SKEW;
    at = cycle + advance;
    if (kind != 1)
      core_reset(length, release_spread, 1, abort, advance);
    if (kind != 0) begin
      wait_cycle(at);
      apb_reset(APB_RESET_CYCLES, 1);
    end
    if (kind != 1)
      wait_core_reset_done();
  endtask

  task automatic settle_after_reset(input int kind, output bit taken);
    logic [31:0] status;
    int          length;
    length = 100 + link_flight[0] + RESET_SKEW;
    taken = 0;
    if (kind != 1)
      arm_links();
    wait_core_ready(cycle + 2000);
    repeat (10)
      @(posedge pclk);
    read_status(status);
    if (status & BUSY) begin
      taken = 1;
      core_reset(length, length, 0, 1, RESET_SKEW);
      wait_core_reset_done();
      wait_core_ready(cycle + 2000);
      read_status(status);
    end
    if (status & ~REJECTED)
      fail($sformatf("STATUS %h after the reset", status));
    expect_register(FACE_ENABLE, 32'h3F);
    quiet = 1;
  endtask

  task automatic run_resets();
    longint      span;
    longint start_cycle;
    longint done_cycle;
    longint total;
    bit     taken;
    int     length;
    for (int f = 0; f < FACES; f++)
      link_flight[f] = 20;
    length = 100 + link_flight[0] + RESET_SKEW;
    $display("minimum core reset %0d cycles, APB reset %0d pclk cycles", length, APB_RESET_CYCLES);

    // RANDOM START STATES
    for (int kind = 0; kind < 3; kind++) begin
      load_grid(grid_init);
      load_streams(0);
      start_exchange(0, 0, start_cycle);
      wait_cycle(start_cycle + random_range(200, 2500));
      $display("reset kind %0d at fold cycle %0d", kind, cycle - start_cycle);
      reset_at(kind, length, 1, RESET_SKEW);
      if (kind == 1) begin
        wait_done(0, start_cycle + 20000, 1, 0, done_cycle);
        check_links();
        expected_grid = grid_fold;
        check_grid("grid after fold with APB reset");
      end else begin
        settle_after_reset(kind, taken);
      end
    end

    // EACH CYCLE OF A COMMAND TRANSFER
    // Neighbors stay silent here, so no flit waits in a FIFO when a command is dropped.
    load_streams(0);
    silent_neighbors = 1;
    for (int kind = 0; kind < 3; kind++) begin
      string outcome;
      outcome = "";
      for (int delay = 0; delay < 30; delay++) begin
        load_grid(grid_init);
        start_exchange(0, 0, start_cycle);
        wait_cycle(start_cycle + delay);
        reset_at(kind, RESET_SKEW, 0, 0);
        settle_after_reset(kind, taken);
        outcome = {outcome, taken ? "T" : "."};
      end
      $display("reset kind %0d in cycles 0-29 after a command, T where the command ran: %s", kind, outcome);
    end
    silent_neighbors = 0;

    // CLEAN EXCHANGE, CREDITS HELD FIRST TO EXPOSE ANY CREDIT KEPT FROM THE RESETS
    for (int f = 0; f < FACES; f++) begin
      link_hold_at[f] = 0;
      link_hold_cycles[f] = 100;
    end
    fold_and_unfold(0, total, span);
  endtask

  task automatic run_bist();
    logic [31:0] status;
    bit          busy_seen;
    longint      span;
    longint      total;
    longint      bist_start;

    // A core reset aborts the BIST and clears its status.
    register_write(BIST_CTRL, 32'h1);
    wait_cycle(cycle + 1000);
    expect_register(BIST_STATUS, BIST_BUSY);
    core_reset(100 + RESET_SKEW, 0, 0, 1, RESET_SKEW);
    wait_core_reset_done();
    wait_core_ready(cycle + 2000);
    expect_register(BIST_STATUS, 32'h0);
    expect_register(STATUS, 32'h0);

    // Full BIST, with an exchange start refused while it runs
    register_write(BIST_CTRL, 32'h1);
    bist_start = cycle;
    wait_core_ready(cycle + 2000);
    register_write(CTRL, START_FOLD);
    busy_seen = 0;
    do begin
      register_read(BIST_STATUS, status);
      if (status & BIST_BUSY)
        busy_seen = 1;
    end while (!(status & BIST_DONE) && cycle < 20000);
    $display("BIST done %0d cycles after its command, BIST_STATUS %h", cycle - bist_start, status);
    if (cycle - bist_start < BIST_MIN_CYCLES || cycle - bist_start > BIST_MAX_CYCLES)
      fail($sformatf("BIST took %0d cycles", cycle - bist_start));
    if (!busy_seen)
      fail("BIST_STATUS never showed BUSY");
    if (status !== BIST_DONE)
      fail($sformatf("BIST_STATUS %h, expected DONE alone", status));
    expect_register(STATUS, REJECTED);

    // The fold clears REJECTED and runs on macros that BIST left undefined.
    load_grid(grid_init);
    exchange(0, 1, total, span);
  endtask

  task automatic run_registers();
    longint      span;
    longint      start_cycle;
    longint      done_cycle;
    longint      total;
    logic [31:0] unused;

    // RESET VALUES
    expect_register(CTRL, 32'h0);
    expect_register(STATUS, 32'h0);
    expect_register(FACE_ENABLE, 32'h3F);
    expect_register(BIST_CTRL, 32'h0);
    expect_register(BIST_STATUS, 32'h0);
    expect_register(ID, ID_VALUE);

    // ACCESS RULES
    expect_refused(1'b0, 12'h018, 32'h0);
    expect_refused(1'b1, 12'h018, 32'h1);
    expect_refused(1'b0, 12'hFFC, 32'h0);
    expect_refused(1'b1, 12'h400, 32'h1);
    expect_refused(1'b0, 12'h006, 32'h0);
    expect_refused(1'b1, STATUS, 32'hFFFF_FFFF);
    expect_refused(1'b1, BIST_STATUS, 32'hFFFF_FFFF);
    expect_refused(1'b1, ID, 32'h0);
    expect_register(ID, ID_VALUE);
    register_write(FACE_ENABLE, 32'h15);
    expect_register(FACE_ENABLE, 32'h15);
    register_write(FACE_ENABLE, 32'hFFFF_FFC0);
    expect_register(FACE_ENABLE, 32'h00);
    register_write(FACE_ENABLE, 32'h3F);
    expect_refused(1'b1, CTRL, 32'h0);
    expect_refused(1'b1, CTRL, START_FOLD | START_UNFOLD);
    expect_refused(1'b1, BIST_CTRL, 32'h0);
    repeat (10)
      @(posedge pclk);
    expect_register(STATUS, 32'h0);
    expect_register(BIST_STATUS, 32'h0);

    // COMMANDS THAT MEET
    // A second command right behind the first finds it still in the handshake.
    load_grid(grid_init);
    load_streams(0);
    start_exchange(0, 0, start_cycle);
    expect_refused(1'b1, CTRL, START_UNFOLD);
    wait_core_ready(cycle + 2000);
    expect_register(STATUS, BUSY);
    register_write(FACE_ENABLE, 32'h00);
    register_write(CTRL, START_UNFOLD);
    wait_core_ready(cycle + 2000);
    register_write(BIST_CTRL, 32'h1);
    repeat (10)
      @(posedge pclk);
    expect_register(STATUS, BUSY | REJECTED);
    expect_register(BIST_STATUS, 32'h0);
    wait_done(0, start_cycle + 20000, 0, REJECTED, done_cycle);
    $display("fold with FACE_ENABLE cleared mid-exchange: %0d cycles", done_cycle - start_cycle);
    check_links();
    expected_grid = grid_fold;
    check_grid("grid after fold");
    expect_register(FACE_ENABLE, 32'h00);
    expect_register(BIST_STATUS, 32'h0);

    register_write(FACE_ENABLE, 32'h3F);
    exchange(1, 1, total, span);
    expect_register(STATUS, UNFOLD_DONE);
  endtask

  // With xp off in the fold, sums wrap, so the result is the vectors' result
  // less xp's received words at cx 14, in the grid and in every send.
  task automatic expect_fold_without_xp();
    load_streams(0);
    for (int k = 0; k < CUBES; k++) begin
      int cy;
      cy = (k / 16) % 16;
      expected_grid[k] = grid_fold[k];
      if (k % 16 == 14 && cy >= 1 && cy <= 14)
        expected_grid[k] = lane_subtract(grid_fold[k], xp_received[k]);
    end
    for (int f = 0; f < FACES; f++) begin
      link_enabled[f] = f != 0;
      link_mirror[f] = 0;
      for (int i = 0; i < pass_words(f); i++)
        tx_now[f][i] = lane_subtract(tx_fold[f][i], xp_received[send_cube(0, f, i)]);
    end
  endtask

  // With yp off in the unfold, zero copies land in the cy 15 halo. After a
  // fold without xp, the owned cx 14 cubes still lack xp's words. Every unfold
  // send is the final grid word of its cube.
  task automatic expect_unfold_without_yp(input bit after_xp_fold);
    load_streams(1);
    for (int k = 0; k < CUBES; k++) begin
      int cx;
      int cy;
      int cz;
      cx = k % 16;
      cy = (k / 16) % 16;
      cz = k / 256;
      expected_grid[k] = grid_unfold[k];
      if (after_xp_fold && cx == 14 && cy >= 1 && cy <= 14 && cz >= 1 && cz <= 14)
        expected_grid[k] = lane_subtract(grid_unfold[k], xp_received[k]);
      if (cx >= 1 && cx <= 14 && cy == 15)
        expected_grid[k] = '0;
    end
    for (int f = 0; f < FACES; f++) begin
      link_enabled[f] = f != 2;
      link_mirror[f] = 0;
      for (int i = 0; i < pass_words(f); i++)
        tx_now[f][i] = expected_grid[send_cube(1, f, i)];
    end
  endtask

  // One exchange on prepared streams and grid, with an APB reset after
  // apb_reset_at cycles unless that is zero.
  task automatic enabled_exchange(input bit unfold, input logic [31:0] enables, input int apb_reset_at);
    longint start_cycle;
    longint done_cycle;
    register_write(FACE_ENABLE, enables);
    start_exchange(unfold, 0, start_cycle);
    if (apb_reset_at > 0) begin
      wait_cycle(start_cycle + apb_reset_at);
      apb_reset(APB_RESET_CYCLES, 1);
      expect_register(FACE_ENABLE, 32'h3F);
      expect_register(ID, ID_VALUE);
      expect_register(BIST_STATUS, 32'h0);
    end
    wait_done(unfold, start_cycle + 20000, apb_reset_at > 0, 0, done_cycle);
    if (apb_reset_at > 0)
      $display("%s with FACE_ENABLE %h and an APB reset: %0d cycles", unfold ? "unfold" : "fold",
               enables, done_cycle - start_cycle);
    else
      $display("%s with FACE_ENABLE %h: %0d cycles", unfold ? "unfold" : "fold", enables, done_cycle - start_cycle);
    check_links();
    check_grid(unfold ? "grid after unfold" : "grid after fold");
  endtask

  // With zn off in the fold, z is the last pass, so only the cz 1 targets lack
  // zn's words and no other face's sends change. The unfold that follows
  // sends those cubes as they are.
  task automatic expect_fold_without_zn();
    load_streams(0);
    for (int k = 0; k < CUBES; k++)
      expected_grid[k] = lane_subtract(grid_fold[k], zn_received[k]);
    for (int f = 0; f < FACES; f++) begin
      link_enabled[f] = f != 5;
      link_mirror[f] = 0;
    end
  endtask

  task automatic expect_unfold_after_zn_fold();
    load_streams(1);
    for (int k = 0; k < CUBES; k++)
      expected_grid[k] = lane_subtract(grid_unfold[k], zn_received[k]);
    for (int f = 0; f < FACES; f++) begin
      link_enabled[f] = 1;
      link_mirror[f] = 0;
      for (int i = 0; i < pass_words(f); i++)
        tx_now[f][i] = expected_grid[send_cube(1, f, i)];
    end
  endtask

  task automatic run_disabled();
    map_xp_received();
    check_orders();
    load_grid(grid_init);
    expect_fold_without_xp();
    enabled_exchange(0, 32'h3E, 0);
    expect_unfold_without_yp(1);
    enabled_exchange(1, 32'h3B, 0);

    load_grid(grid_init);
    expect_fold_without_zn();
    enabled_exchange(0, 32'h1F, 0);
    expect_unfold_after_zn_fold();
    enabled_exchange(1, 32'h3F, 0);
  endtask

  // APB reset in mid-exchange: the registers return to their defaults,
  // FACE_ENABLE among them, and the exchange keeps its copy. The unfold runs
  // with yp off, so live enables would show in the grid.
  task automatic run_reset_apb();
    map_xp_received();
    load_grid(grid_init);
    load_streams(0);
    expected_grid = grid_fold;
    enabled_exchange(0, 32'h3F, 900);
    expect_unfold_without_yp(0);
    enabled_exchange(1, 32'h3B, 700);
  endtask

  // Core reset held from its assertion until released by hand, for runs that
  // need the release at a point of their own.
  task automatic hold_core_reset();
    #(clk_period * 0.3);
    rst_n = 1'b0;
    for (int f = 0; f < FACES; f++)
      link_rst_n[f] = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    for (int f = 0; f < FACES; f++)
      link_rst_n[f] = 1'b1;
  endtask

  // The access in the first cycle after an APB reset, with the core in reset
  // throughout: a START or BIST START ends with pslverr and never runs, and
  // STATUS reads CORE_IN_RESET alone. The core reset starts 4 pclk cycles
  // before the APB reset and then together with it.
  task automatic run_first_access_core_reset();
    logic [31:0] value;
    logic        error;
    longint      reset_cycle;
    realtime     reads_end;
    for (int together = 0; together < 2; together++) begin
      for (int access = 0; access < 3; access++) begin
        reset_cycle = cycle;
        if (together) begin
          fork
            hold_core_reset();
          join_none
        end else begin
          hold_core_reset();
          repeat (4)
            @(posedge pclk);
        end
        apb_reset(APB_RESET_CYCLES, 1);

        case (access)
          0: begin
            u_apb.transfer(1'b1, CTRL, START_FOLD, value, error);
            if (!error)
              fail("START_FOLD as the first access with the core in reset was not refused");
          end
          1: begin
            u_apb.transfer(1'b1, BIST_CTRL, 32'h1, value, error);
            if (!error)
              fail("BIST START as the first access with the core in reset was not refused");
          end
          default: begin
            reads_end = $realtime + 10 * pclk_period;
            do begin
              u_apb.transfer(1'b0, STATUS, 32'h0, value, error);
              if (error)
                fail("STATUS read with the core in reset ended with pslverr");
              if (value !== CORE_IN_RESET)
                fail($sformatf("STATUS %h with the core in reset, expected %h", value, CORE_IN_RESET));
            end while ($realtime < reads_end);
          end
        endcase
        repeat (10)
          @(posedge pclk);
        release_core_reset();
        if (together)
          $display("first access %0d, core reset with the APB reset: %0d clk cycles of core reset", access,
                   cycle - reset_cycle);
        else
          $display("first access %0d, core reset ahead of the APB reset: %0d clk cycles of core reset", access,
                   cycle - reset_cycle);

        // Nothing may run: the ports stay quiet, and the status stays clear.
        wait_core_ready(cycle + 2000);
        wait_cycle(cycle + 300);
        expect_register(STATUS, 32'h0);
        expect_register(BIST_STATUS, 32'h0);
      end
    end
  endtask

  // The counterpart with the core running: a START and then a BIST START as
  // the first access after an APB reset alone are taken and run.
  task automatic run_first_access_core_running();
    longint      start_cycle;
    longint      done_cycle;
    logic [31:0] value;
    logic [31:0] status;
    logic        error;
    bit          busy_seen;

    default_setup();
    load_grid(grid_init);
    load_streams(0);
    arm_links();
    apb_reset(APB_RESET_CYCLES, 1);
    for (int f = 0; f < FACES; f++)
      pulse_go(f, cycle);
    quiet = 0;
    span_first = -1;
    u_apb.transfer(1'b1, CTRL, START_FOLD, value, error);
    if (error)
      fail("START_FOLD as the first access after an APB reset was refused");
    start_cycle = cycle;
    wait_done(0, start_cycle + 20000, 0, 0, done_cycle);
    $display("fold started by the first access after an APB reset: %0d cycles", done_cycle - start_cycle);
    check_links();
    expected_grid = grid_fold;
    check_grid("grid after fold");

    apb_reset(APB_RESET_CYCLES, 1);
    u_apb.transfer(1'b1, BIST_CTRL, 32'h1, value, error);
    if (error)
      fail("BIST START as the first access after an APB reset was refused");
    start_cycle = cycle;
    busy_seen = 0;
    do begin
      register_read(BIST_STATUS, status);
      if (status & BIST_BUSY)
        busy_seen = 1;
    end while (!(status & BIST_DONE) && cycle < start_cycle + 2 * BIST_MAX_CYCLES);
    $display("BIST started by the first access after an APB reset: BIST_STATUS %h after %0d cycles", status,
             cycle - start_cycle);
    if (!busy_seen)
      fail("BIST_STATUS never showed BUSY");
    if (status !== BIST_DONE)
      fail($sformatf("BIST_STATUS %h, expected DONE alone", status));
    expect_register(STATUS, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    longint total;
    longint span;

    // RUN SETUP
    clk_period = 1.0;
    pclk_period = 10.0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_dir = $sformatf("tests/cases/seed%0d", seed);
    random_state = 32'(seed) * 32'h9E37_79B9 | 32'h1;
    pclk_phase = 0.1 * random_range(1, 89);
    if (test_name == "registers")
      pclk_period = 10.03;
    void'($value$plusargs("pclk_phase=%f", pclk_phase));
    watchdog_ns = 150000.0;

    bench_errors = 0;
    quiet = 1;
    watch_peak = 0;
    silent_neighbors = 0;
    reset_edges = 0;
    release_edges = RELEASE_EDGES + 1;
    // The resets rise at time 0 and fall 50 ps later, ahead of the first clock edge at 100 ps or later. The
    // falling edge clears the asynchronous reset synchronizers from any start state, as a level does in
    // silicon; a reset held low from time 0 gives a simulator no edge to act on.
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int f = 0; f < FACES; f++)
      link_rst_n[f] = 1'b1;
    #0.05;
    rst_n = 1'b0;
    presetn = 1'b0;
    for (int f = 0; f < FACES; f++) begin
      link_rst_n[f] = 1'b0;
      link_arm[f] = 1'b0;
      link_go[f] = 1'b0;
      link_inject[f] = 1'b0;
    end
    default_setup();
    load_streams(0);
    read_vectors();
    $display("run %s on vectors %s, pclk %0.2f ns", test_name, case_dir, pclk_period);

    // POWER-ON RESET
    repeat (6)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    wait_cycle(100 + RESET_SKEW + 40);
    @(negedge clk);
    for (int f = 0; f < FACES; f++)
      link_rst_n[f] = 1'b1;
    wait_cycle(100 + RESET_SKEW + 40 + random_range(1, RESET_SKEW));
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready(cycle + 2000);

    // "+test=A,B" runs A and then B after one power-on reset.
    test_names.push_back("");
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",")
        test_names.push_back("");
      else
        test_names[test_names.size() - 1] = {test_names[test_names.size() - 1], test_name.substr(i, i)};
    end

    foreach (test_names[i]) case (test_names[i])
      "workload":   run_workload(20, 1);
      "g40": begin
        run_workload(40, 0);
        grid_latency = 100;
        fold_and_unfold(1, total, span);
        $display("grid latency 100: exchange %0d cycles", total);
      end
      "flight":     run_flight(0);
      "loop":       run_flight(1);
      "stalls":     run_stalls();
      "neighbors":  run_neighbors();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "resets":     run_resets();
      "bist":       run_bist();
      "registers":  run_registers();
      "disabled":   run_disabled();
      "first_access_core_reset":   run_first_access_core_reset();
      "first_access_core_running": run_first_access_core_running();
      default:      fail($sformatf("no run named %s", test_names[i]));
    endcase
    finish_run();
  end

endmodule
