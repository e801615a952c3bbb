`timescale 1ns/100fs
module status_order_tb;
  import hxe_pkg::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIST_CTRL = 12'h00C;
  localparam logic [11:0] BIST_STATUS = 12'h010;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] FOLD_DONE = 32'h02;
  localparam logic [31:0] UNFOLD_DONE = 32'h04;
  localparam logic [31:0] REJECTED = 32'h08;
  localparam logic [31:0] CMD_PENDING = 32'h20;
  localparam logic [31:0] BIST_BUSY = 32'h01;
  localparam logic [31:0] BIST_DONE = 32'h02;

  localparam int CLOCK_SPREAD_PS = 200;             // clock arrival spread on top of each path's bound
  localparam int OFFSET_STEPS = 100;                // 50 ps apart, 0.0125 to 4.9625 ns
  localparam int POLL_LIMIT = 40;

  // Bit positions of {core_in_reset, bist_status, exchange_status}
  localparam int EXCHANGE_BUSY_BIT = 0;
  localparam int FOLD_DONE_BIT = 1;
  localparam int UNFOLD_DONE_BIT = 2;
  localparam int REJECTED_BIT = 3;
  localparam int BIST_BUSY_BIT = 4;
  localparam int BIST_DONE_BIT = 5;
  localparam int BIST_FAIL_BIT = 6;
  localparam int STATUS_BITS = 13;

  // Trial kinds and delay profiles
  localparam int FOLD = 0;
  localparam int UNFOLD = 1;
  localparam int BIST = 2;
  localparam int AT_START = 0;                      // set bits late, acknowledge early
  localparam int AT_END = 1;                        // DONE late, BUSY early
  localparam int FAIL_FIRST = 2;                    // FAIL late, BIST DONE early

  // RUN SETUP
  int  status_bound_ps;
  int  acknowledge_bound_ps;
  int  pclk_ratio;                                  // clk cycles a pclk cycle
  int  errors;
  int  trials;
  int  reversed_samples;                            // pclk edges that took a pair out of order
  int  busy_without_done;                           // reads that broke an order
  int  done_without_fail;
  int  pending_before_set;

  // CLOCKS AND RESETS
  logic  clk;
  logic  pclk;
  logic  core_rst_n;
  logic  apb_rst_n;
  longint clk_count;
  longint pclk_base;                                // clk edge of the latest pclk rising edge
  real   pclk_phase;                                // pclk rises this long after a clk rising edge

  // APB
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // CORE
  logic             command_send;
  logic [8:0]       command_payload;
  logic             command_pending;
  logic             command_take;
  logic [8:0]       command_taken;
  logic             exchange_done;
  logic             ctl_start;
  logic             ctl_unfold;
  logic             ctl_active;
  logic [FACES-1:0] ctl_enable;
  logic [FACES-1:0] face_bist_busy;
  logic [FACES-1:0] face_bist_done;
  logic [FACES-1:0] face_bist_fail;
  logic             bist_start;
  logic [3:0]       exchange_status;
  logic [7:0]       bist_status;
  logic             core_in_reset;

  // CROSSING WIRES
  logic [STATUS_BITS-1:0] status_core;
  logic [STATUS_BITS-1:0] status_late;
  real                    status_delay [STATUS_BITS];
  logic                   acknowledge_late;
  real                    acknowledge_delay;

  // ---------------------------------------------------------------------------
  // DESIGN
  // ---------------------------------------------------------------------------

  hxe_apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .command_send    (command_send),
    .command_payload (command_payload),
    .command_pending (command_pending),
    .exchange_status (status_late[3:0]),
    .bist_status     (status_late[11:4]),
    .core_in_reset   (status_late[12])
  );

  hxe_cmd_sync #(
    .WIDTH (9)
  ) u_cmd_sync (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .send         (command_send),
    .send_payload (command_payload),
    .pending      (command_pending),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .take         (command_take),
    .take_payload (command_taken)
  );

  hxe_exchange_ctrl u_exchange_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .command_take    (command_take),
    .command_payload (command_taken),
    .exchange_done   (exchange_done),
    .ctl_start       (ctl_start),
    .ctl_unfold      (ctl_unfold),
    .ctl_active      (ctl_active),
    .ctl_enable      (ctl_enable),
    .face_bist_busy  (face_bist_busy),
    .face_bist_done  (face_bist_done),
    .face_bist_fail  (face_bist_fail),
    .bist_start      (bist_start),
    .exchange_status (exchange_status),
    .bist_status     (bist_status),
    .core_in_reset   (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // CROSSINGS
  // ---------------------------------------------------------------------------

  // Each core-to-APB bit reaches its synchronizer after its own transport
  // delay. The acknowledge synchronizer sits inside hxe_cmd_sync, so its input
  // is forced from a delayed copy of the acknowledge register. The force is
  // applied again at every change, because Verilator reads its right-hand
  // side only when the force is applied.
  assign status_core = {core_in_reset, bist_status, exchange_status};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status
    always @(status_core[i])
      status_late[i] <= #(status_delay[i]) status_core[i];
  end

  always @(u_cmd_sync.acknowledge_delay[1])
    acknowledge_late <= #(acknowledge_delay) u_cmd_sync.acknowledge_delay[1];

  always @(acknowledge_late)
    force u_cmd_sync.acknowledge = acknowledge_late;

  always @(posedge pclk)
    if (apb_rst_n && u_cmd_sync.u_acknowledge_sync.d !== acknowledge_late)
      fail("the delayed acknowledge does not reach its synchronizer");

  // ---------------------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------------------

  // clk rises at 0.5 ns and every 1 ns after. pclk rises pclk_phase after
  // every pclk_ratio-th clk edge, so a new phase takes effect at the next pclk
  // cycle.
  initial begin
    clk = 1'b0;
    clk_count = 0;
    forever begin
      #0.5;
      clk_count++;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_base = 0;
    forever begin
      @(posedge clk);
      if (clk_count % pclk_ratio == 0) begin
        pclk_base = clk_count;
        #(pclk_phase);
        pclk = 1'b1;
        #(pclk_ratio / 2.0);
        pclk = 1'b0;
      end
    end
  end

  initial begin
    #20_000_000;
    fail("watchdog");
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // ORDER AT THE FIRST STAGES
  // ---------------------------------------------------------------------------

  // Counts the pclk edges that sample a pair out of order, before any read
  // sees it: BUSY low while DONE is still low after the exchange ran, BIST
  // BUSY low before BIST DONE, and BIST DONE before a FAIL bit.
  logic             exchange_ran;
  logic             bist_ran;
  logic [FACES-1:0] fail_expected;
  int               kind_running;

  always @(posedge pclk) begin
    if (kind_running != BIST && exchange_ran && !status_late[EXCHANGE_BUSY_BIT]
        && !status_late[kind_running == UNFOLD ? UNFOLD_DONE_BIT : FOLD_DONE_BIT])
      reversed_samples++;
    if (kind_running == BIST && bist_ran && !status_late[BIST_BUSY_BIT] && !status_late[BIST_DONE_BIT])
      reversed_samples++;
    if (kind_running == BIST && bist_ran && status_late[BIST_DONE_BIT]
        && (status_late[BIST_FAIL_BIT +: FACES] & fail_expected) != fail_expected)
      reversed_samples++;
  end

  // ---------------------------------------------------------------------------
  // TASKS
  // ---------------------------------------------------------------------------

  string trial_name;

  function automatic string kind_name(input int kind);
    return kind == FOLD ? "fold" : kind == UNFOLD ? "unfold" : "bist";
  endfunction

  function automatic string profile_name(input int profile);
    return profile == AT_START ? "start" : profile == AT_END ? "end" : "fail";
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.4f ns, %s: %s", $realtime, trial_name, message);
  endtask

  task automatic finish_run();
    $display("trials %0d, pclk edges that sampled DONE, BUSY or FAIL out of order %0d", trials, reversed_samples);
    $display("reads out of order: BUSY low without DONE %0d, DONE without FAIL %0d, CMD_PENDING low first %0d",
             busy_without_done, done_without_fail, pending_before_set);
    if (errors == 0)
      $display("STATUS ORDER PASS");
    else
      $display("STATUS ORDER FAIL (%0d errors)", errors);
    $finish;
  endtask

  // One APB transfer. The setup phase is driven at the falling edge after the
  // previous transfer ended, so transfers run back to back. The bus goes idle
  // at that edge only when no transfer follows.
  int transfer_count;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waits;
    int number;
    transfer_count++;
    number = transfer_count;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!pready && waits < 8) begin
      @(posedge pclk);
      waits++;
    end
    if (!pready)
      fail($sformatf("no pready for %h", address));
    if (pslverr)
      fail($sformatf("pslverr on %s of %h", write ? "write" : "read", address));
    read_data = prdata;
    fork
      begin
        @(negedge pclk);
        if (transfer_count == number) begin
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    join_none
  endtask

  function automatic real random_delay(input int bound_ps);
    return $urandom_range(bound_ps + CLOCK_SPREAD_PS, 0) / 1000.0;
  endfunction

  // The pair that the profile orders gets its leading bit at the longest
  // delay and its lagging bit at zero. Every other bit takes a random delay.
  task automatic set_delays(input int profile);
    real longest;
    longest = (status_bound_ps + CLOCK_SPREAD_PS) / 1000.0;
    for (int i = 0; i < STATUS_BITS; i++)
      status_delay[i] = random_delay(status_bound_ps);
    acknowledge_delay = random_delay(acknowledge_bound_ps);
    case (profile)
      AT_START: begin
        status_delay[EXCHANGE_BUSY_BIT] = longest;
        status_delay[REJECTED_BIT] = longest;
        status_delay[BIST_BUSY_BIT] = longest;
        acknowledge_delay = 0.0;
      end
      AT_END: begin
        status_delay[FOLD_DONE_BIT] = longest;
        status_delay[UNFOLD_DONE_BIT] = longest;
        status_delay[BIST_DONE_BIT] = longest;
        status_delay[EXCHANGE_BUSY_BIT] = 0.0;
        status_delay[BIST_BUSY_BIT] = 0.0;
      end
      default: begin
        for (int f = 0; f < FACES; f++)
          status_delay[BIST_FAIL_BIT + f] = longest;
        status_delay[BIST_DONE_BIT] = 0.0;
      end
    endcase
  endtask

  // Polls STATUS until CMD_PENDING reads low. That read must already show the
  // bit that the command sets.
  task automatic wait_command(input logic [31:0] expected, input string command);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      transfer(1'b0, STATUS, 32'h0, value);
      polls++;
    end while ((value & CMD_PENDING) && polls < POLL_LIMIT);
    if (value & CMD_PENDING)
      fail($sformatf("%s still pending, STATUS %h", command, value));
    else if (expected != 0 && !(value & expected)) begin
      pending_before_set++;
      fail($sformatf("STATUS %h: CMD_PENDING low before %s shows %h", value, command, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // TRIAL
  // ---------------------------------------------------------------------------

  // The bench's finishing input (exchange_done, or the faces' done) is first
  // sampled at clk edge X, and a later pclk edge P lies offset_ns after X.
  // parity moves P by one pclk cycle against the back-to-back reads, because
  // a read answers from every second pclk cycle only.
  task automatic trial(input int kind, input int profile, input real offset_ns, input int parity);
    logic [31:0] value;
    logic [31:0] done_bit;
    logic [31:0] expected;
    longint      finish_edge;
    int          polls;
    bit          finished;
    logic        rejected;

    trial_name = $sformatf("%s, %s profile, P - X %0.4f ns, parity %0d", kind_name(kind), profile_name(profile),
                           offset_ns, parity);
    trials++;
    set_delays(profile);
    pclk_phase = offset_ns - $floor(offset_ns);
    kind_running = kind;
    exchange_ran = 1'b0;
    bist_ran = 1'b0;
    fail_expected = FACES'($urandom_range(63, 1));
    done_bit = kind == UNFOLD ? UNFOLD_DONE : FOLD_DONE;
    repeat (2)
      @(posedge pclk);

    // START
    if (kind == BIST) begin
      transfer(1'b1, BIST_CTRL, 32'h1, value);
      wait_command(0, "BIST START");
      transfer(1'b0, BIST_STATUS, 32'h0, value);
      if (!(value & BIST_BUSY)) begin
        pending_before_set++;
        fail($sformatf("BIST_STATUS %h after CMD_PENDING fell", value));
      end
    end else begin
      transfer(1'b1, CTRL, kind == UNFOLD ? 32'h2 : 32'h1, value);
      wait_command(BUSY, "START");
    end

    // A second START meets the running one and is refused.
    rejected = profile == AT_START;
    if (rejected) begin
      transfer(1'b1, CTRL, 32'h1, value);
      wait_command(REJECTED, "a refused START");
    end

    // END
    // From the completion edge of the last read, the end lands offset_ns
    // before the pclk edge two or three cycles on.
    finish_edge = pclk_base + (2 + parity) * pclk_ratio - longint'($floor(offset_ns));
    exchange_ran = kind != BIST;
    bist_ran = kind == BIST;
    fork
      begin
        while (clk_count < finish_edge - 1)
          @(posedge clk);
        @(negedge clk);
        if (kind == BIST) begin
          face_bist_busy = '0;
          face_bist_done = '1;
          face_bist_fail = fail_expected;
        end else begin
          exchange_done = 1'b1;
          @(negedge clk);
          exchange_done = 1'b0;
        end
      end
      begin
        finished = 1'b0;
        polls = 0;
        while (!finished && polls < POLL_LIMIT) begin
          polls++;
          if (kind == BIST) begin
            transfer(1'b0, BIST_STATUS, 32'h0, value);
            if ((value & BIST_DONE) && value[13:8] != 6'(fail_expected)) begin
              done_without_fail++;
              fail($sformatf("BIST_STATUS %h shows DONE, FAIL expected %h", value, fail_expected));
            end
            if (!(value & BIST_BUSY) && !(value & BIST_DONE)) begin
              busy_without_done++;
              fail($sformatf("BIST_STATUS %h: BUSY low without DONE", value));
            end
            finished = !(value & BIST_BUSY) && (value & BIST_DONE);
          end else begin
            transfer(1'b0, STATUS, 32'h0, value);
            if (!(value & BUSY) && !(value & done_bit)) begin
              busy_without_done++;
              fail($sformatf("STATUS %h: BUSY low without %s DONE", value, kind_name(kind)));
            end
            finished = !(value & BUSY) && (value & done_bit);
          end
        end
        if (!finished)
          fail($sformatf("no end after %0d reads, last %h", polls, value));
      end
    join

    // FINAL VALUES
    if (kind == BIST) begin
      expected = BIST_DONE | (32'(fail_expected) << 8);
      transfer(1'b0, BIST_STATUS, 32'h0, value);
    end else begin
      expected = done_bit | (rejected ? REJECTED : 32'h0);
      transfer(1'b0, STATUS, 32'h0, value);
    end
    if (value !== expected)
      fail($sformatf("%s %h at the end, expected %h", kind == BIST ? "BIST_STATUS" : "STATUS", value, expected));
    exchange_ran = 1'b0;
    bist_ran = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // FACE BIST MODEL
  // ---------------------------------------------------------------------------

  // Every face shows busy from the start pulse until the trial ends it; done
  // and fail stay up until the next start.
  always @(negedge clk) begin
    if (bist_start) begin
      face_bist_busy = '1;
      face_bist_done = '0;
      face_bist_fail = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          polls;

    errors = 0;
    trials = 0;
    transfer_count = 0;
    reversed_samples = 0;
    busy_without_done = 0;
    done_without_fail = 0;
    pending_before_set = 0;
    trial_name = "reset";
    kind_running = FOLD;
    exchange_ran = 1'b0;
    bist_ran = 1'b0;
    fail_expected = '0;
    pclk_ratio = 10;
    pclk_phase = 0.0125;
    status_bound_ps = -1;
    acknowledge_bound_ps = -1;
    void'($value$plusargs("status_bound_ps=%d", status_bound_ps));
    void'($value$plusargs("acknowledge_bound_ps=%d", acknowledge_bound_ps));
    void'($value$plusargs("pclk_ratio=%d", pclk_ratio));
    if (status_bound_ps < 0 || acknowledge_bound_ps < 0) begin
      fail("no +status_bound_ps or +acknowledge_bound_ps given");
      finish_run();
    end
    $display("bounds: status %0d ps, acknowledge %0d ps, clock spread %0d ps, pclk %0d ns",
             status_bound_ps, acknowledge_bound_ps, CLOCK_SPREAD_PS, pclk_ratio);
    set_delays(AT_START);

    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    exchange_done = 1'b0;
    face_bist_busy = '0;
    face_bist_done = '0;
    face_bist_fail = '0;

    // RESETS
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4)
      @(posedge pclk);
    @(negedge pclk);
    apb_rst_n = 1'b1;
    repeat (4)
      @(posedge pclk);
    @(negedge clk);
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      transfer(1'b0, STATUS, 32'h0, value);
      polls++;
    end while (value != 0 && polls < POLL_LIMIT);
    if (value != 0)
      fail($sformatf("STATUS %h after the resets", value));

    // SWEEP
    for (int kind = FOLD; kind <= BIST; kind++)
      for (int profile = AT_START; profile <= (kind == BIST ? FAIL_FIRST : AT_END); profile++)
        for (int step = 0; step < OFFSET_STEPS; step++)
          for (int parity = 0; parity < 2; parity++)
            trial(kind, profile, 0.0125 + 0.05 * step, parity);
    finish_run();
  end

endmodule
