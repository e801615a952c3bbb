`timescale 1ns/1ps
module bist_netlist_tb;
  import hxe_pkg::*;

  // REGISTERS
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BIST_CTRL = 12'h00C;
  localparam logic [11:0] BIST_STATUS = 12'h010;
  localparam logic [11:0] ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4858_4501;
  localparam logic [31:0] CORE_IN_RESET = 32'h10;
  localparam logic [31:0] BIST_BUSY = 32'h01;
  localparam logic [31:0] BIST_DONE = 32'h02;

  // RUN LIMITS
  localparam int CORE_RESET_CYCLES = 100;
  localparam int APB_RESET_CYCLES = 4;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int RESET_POLLS = 20;
  localparam int BIST_LIMIT_CYCLES = 20000;      // clk cycles from the command to DONE
  localparam real WATCHDOG_NS = 40000.0;

  // Element 0 writes every word, the four read-write elements read and write every word, and the last
  // element reads every word.
  localparam int MARCH_WRITES = 5 * 256;
  localparam int MARCH_READS = 5 * 256;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // LINKS
  logic [WORD_BITS-1:0] link_xp_rx_data = '0;
  logic                 link_xp_rx_valid = 1'b0;
  logic                 link_xp_rx_credit;
  logic [WORD_BITS-1:0] link_xp_tx_data;
  logic                 link_xp_tx_valid;
  logic                 link_xp_tx_credit = 1'b0;
  logic [WORD_BITS-1:0] link_xn_rx_data = '0;
  logic                 link_xn_rx_valid = 1'b0;
  logic                 link_xn_rx_credit;
  logic [WORD_BITS-1:0] link_xn_tx_data;
  logic                 link_xn_tx_valid;
  logic                 link_xn_tx_credit = 1'b0;
  logic [WORD_BITS-1:0] link_yp_rx_data = '0;
  logic                 link_yp_rx_valid = 1'b0;
  logic                 link_yp_rx_credit;
  logic [WORD_BITS-1:0] link_yp_tx_data;
  logic                 link_yp_tx_valid;
  logic                 link_yp_tx_credit = 1'b0;
  logic [WORD_BITS-1:0] link_yn_rx_data = '0;
  logic                 link_yn_rx_valid = 1'b0;
  logic                 link_yn_rx_credit;
  logic [WORD_BITS-1:0] link_yn_tx_data;
  logic                 link_yn_tx_valid;
  logic                 link_yn_tx_credit = 1'b0;
  logic [WORD_BITS-1:0] link_zp_rx_data = '0;
  logic                 link_zp_rx_valid = 1'b0;
  logic                 link_zp_rx_credit;
  logic [WORD_BITS-1:0] link_zp_tx_data;
  logic                 link_zp_tx_valid;
  logic                 link_zp_tx_credit = 1'b0;
  logic [WORD_BITS-1:0] link_zn_rx_data = '0;
  logic                 link_zn_rx_valid = 1'b0;
  logic                 link_zn_rx_credit;
  logic [WORD_BITS-1:0] link_zn_tx_data;
  logic                 link_zn_tx_valid;
  logic                 link_zn_tx_credit = 1'b0;

  // GRID MEMORY
  logic [CUBE_ADDR_BITS-1:0] grid_rd_req_addr;
  logic                      grid_rd_req_valid;
  logic                      grid_rd_req_ready = 1'b1;
  logic [WORD_BITS-1:0]      grid_rd_data = '0;
  logic                      grid_rd_valid = 1'b0;
  logic                      grid_rd_ready;
  logic [CUBE_ADDR_BITS-1:0] grid_wr_addr;
  logic [WORD_BITS-1:0]      grid_wr_data;
  logic                      grid_wr_valid;
  logic                      grid_wr_ready = 1'b1;

  // APB AND SCAN
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  hxe_top dut (.*);

  // MACRO PROBES
  // Slots follow FACE_ENABLE order, four macros a face. Each probe copies its macro's counts every cycle and
  // plants the stuck-at cell when its slot is chosen.
  localparam int MACROS = FACES * 4;

  string  macro_names [MACROS];
  int     macro_writes [MACROS];
  int     macro_reads [MACROS];
  int     macro_unknowns [MACROS];
  int     macro_stuck_reads [MACROS];
  int     fault_slot = -1;
  int     stuck_word = 0;
  int     stuck_bit = 0;
  int     stuck_value = 0;
  event   plant;

`define MACRO_FIELD(face, half, name) dut.u_face_``face``.\u_slab.u_``half``.u_macro .name
`define MACRO_PROBE(slot, face, half) \
  initial macro_names[slot] = `"face.half`"; \
  always @(plant) begin \
    if (fault_slot == slot) begin \
      `MACRO_FIELD(face, half, stuck_word) = stuck_word; \
      `MACRO_FIELD(face, half, stuck_bit) = stuck_bit; \
      `MACRO_FIELD(face, half, stuck_value) = stuck_value; \
      `MACRO_FIELD(face, half, stuck_enable) = 1'b1; \
    end \
  end \
  always @(negedge clk) begin \
    macro_writes[slot] = `MACRO_FIELD(face, half, writes); \
    macro_reads[slot] = `MACRO_FIELD(face, half, reads); \
    macro_unknowns[slot] = `MACRO_FIELD(face, half, unknown_accesses); \
    macro_stuck_reads[slot] = `MACRO_FIELD(face, half, stuck_reads); \
  end

  `MACRO_PROBE(0, xp, receive_low)
  `MACRO_PROBE(1, xp, receive_high)
  `MACRO_PROBE(2, xp, transmit_low)
  `MACRO_PROBE(3, xp, transmit_high)
  `MACRO_PROBE(4, xn, receive_low)
  `MACRO_PROBE(5, xn, receive_high)
  `MACRO_PROBE(6, xn, transmit_low)
  `MACRO_PROBE(7, xn, transmit_high)
  `MACRO_PROBE(8, yp, receive_low)
  `MACRO_PROBE(9, yp, receive_high)
  `MACRO_PROBE(10, yp, transmit_low)
  `MACRO_PROBE(11, yp, transmit_high)
  `MACRO_PROBE(12, yn, receive_low)
  `MACRO_PROBE(13, yn, receive_high)
  `MACRO_PROBE(14, yn, transmit_low)
  `MACRO_PROBE(15, yn, transmit_high)
  `MACRO_PROBE(16, zp, receive_low)
  `MACRO_PROBE(17, zp, receive_high)
  `MACRO_PROBE(18, zp, transmit_low)
  `MACRO_PROBE(19, zp, transmit_high)
  `MACRO_PROBE(20, zn, receive_low)
  `MACRO_PROBE(21, zn, receive_high)
  `MACRO_PROBE(22, zn, transmit_low)
  `MACRO_PROBE(23, zn, transmit_high)

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BIST ERROR %s", message);
  endtask

  // APB ACCESS
  // The bus changes on the falling edge of pclk and is sampled on the rising edge.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      @(posedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("no pready on access to %h", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("BIST FAIL time-out: no verdict at %0.0f ns", $realtime);
    $finish;
  end

  // SEQUENCE
  logic [31:0] expected;
  logic [31:0] read_data;
  logic        error;
  logic [31:0] status;
  string       stuck_macro;
  int          start_writes [MACROS];
  int          start_reads [MACROS];
  int          start_unknowns [MACROS];
  longint      command_cycle;
  longint      done_cycle;
  bit          busy_seen;
  int          polls;

  initial begin
    // FAULT AND EXPECTED STATUS
    if (!$value$plusargs("expect_status=%h", expected)) begin
      $display("BIST FAIL no +expect_status given");
      $finish;
    end
    #1;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      foreach (macro_names[slot])
        if (macro_names[slot] == stuck_macro)
          fault_slot = slot;
      if (fault_slot < 0 || !$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_bit=%d", stuck_bit)
          || !$value$plusargs("stuck_value=%d", stuck_value) || stuck_word > 255 || stuck_bit > 127 || stuck_value > 1) begin
        $display("BIST FAIL bad fault: macro %s, or +stuck_word, +stuck_bit or +stuck_value missing or out of range",
                 stuck_macro);
        $finish;
      end
      -> plant;
      $display("BIST fault: %s (slot %0d) word %0d bit %0d stuck at %0d", stuck_macro, fault_slot, stuck_word,
               stuck_bit, stuck_value);
    end else begin
      $display("BIST fault: none");
    end

    // RESETS
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    polls = 0;
    do begin
      apb_access(1'b0, STATUS, '0, status, error);
      polls++;
    end while (status !== '0 && polls < RESET_POLLS);
    if (status !== '0)
      fail($sformatf("STATUS %h after the resets, CORE_IN_RESET %b", status, status[4]));
    apb_access(1'b0, ID, '0, read_data, error);
    if (read_data !== ID_VALUE)
      fail($sformatf("ID reads %h", read_data));
    apb_access(1'b0, BIST_STATUS, '0, read_data, error);
    if (read_data !== '0)
      fail($sformatf("BIST_STATUS %h before the command", read_data));

    // BIST COMMAND
    @(negedge clk);
    foreach (macro_names[slot]) begin
      start_writes[slot] = macro_writes[slot];
      start_reads[slot] = macro_reads[slot];
      start_unknowns[slot] = macro_unknowns[slot];
    end
    apb_access(1'b1, BIST_CTRL, 32'h1, read_data, error);
    command_cycle = cycle;
    if (error !== 1'b0)
      fail($sformatf("BIST_CTRL write answered pslverr %b", error));

    busy_seen = 0;
    do begin
      apb_access(1'b0, BIST_STATUS, '0, status, error);
      busy_seen |= status[0] === 1'b1;
    end while (status[1] !== 1'b1 && cycle - command_cycle < BIST_LIMIT_CYCLES);
    done_cycle = cycle;
    if (status[1] !== 1'b1) begin
      fail($sformatf("no DONE %0d cycles after the command, BIST_STATUS %h", BIST_LIMIT_CYCLES, status));
    end
    if (!busy_seen)
      fail("BIST_STATUS never showed BUSY");
    $display("BIST DONE seen %0d clk cycles after the command, BIST_STATUS %h", done_cycle - command_cycle, status);

    // RESULT
    // FAIL reaches the APB side bit by bit, so the result is read again once DONE has settled.
    repeat (4) @(posedge pclk);
    apb_access(1'b0, BIST_STATUS, '0, status, error);
    $display("BIST_STATUS %h, expected %h", status, expected);
    if (status !== expected)
      fail($sformatf("BIST_STATUS %h is not %h", status, expected));

    @(negedge clk);
    foreach (macro_names[slot]) begin
      $display("BIST macro %-17s %0d writes, %0d reads, %0d unknown accesses, %0d reads changed by the fault",
               macro_names[slot], macro_writes[slot] - start_writes[slot], macro_reads[slot] - start_reads[slot],
               macro_unknowns[slot] - start_unknowns[slot], macro_stuck_reads[slot]);
      if (macro_writes[slot] - start_writes[slot] != MARCH_WRITES || macro_reads[slot] - start_reads[slot] != MARCH_READS)
        fail($sformatf("macro %s did not run March C- exactly once", macro_names[slot]));
      if (macro_unknowns[slot] != start_unknowns[slot])
        fail($sformatf("macro %s saw an unknown enable, write or address", macro_names[slot]));
    end
    if (fault_slot >= 0 && macro_stuck_reads[fault_slot] == 0)
      fail($sformatf("the fault in %s was never read", stuck_macro));

    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
