module apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  output int          errors
);

  localparam int WAIT_LIMIT = 16;

  realtime finished_at;
  int      out_of_reset;
  bit      trace;
  int      gap;                                // idle cycles between back-to-back transfers
  bit      first_cycle;
  bit      busy;                               // next setup phase follows at once

  task automatic fail(input string message);
    errors++;
    if (errors <= 8)
      $display("ERROR apb at %0t: %s", $realtime, message);
  endtask

  initial begin
    errors = 0;
    finished_at = -1.0;
    out_of_reset = 0;
    trace = $test$plusargs("apb_trace");
    gap = 0;
    first_cycle = 0;
    busy = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // PREADY OUTSIDE RESET
  // The first four edges after presetn rises belong to the reset synchronizer
  // and the two ready registers.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      out_of_reset <= 0;
    end else begin
      if (out_of_reset < 4)
        out_of_reset <= out_of_reset + 1;
      else if (!pready)
        fail("pready low outside reset");
    end
  end

  // One transfer. The bus changes half a pclk cycle after an edge, clear of
  // any clock that the design derives from pclk. A call made at the edge that
  // ended the previous transfer drives its setup phase in that same cycle, so
  // transfers run back to back unless gap asks for idle cycles.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waits;
    busy = !first_cycle && $realtime == finished_at && gap == 0;
    if (first_cycle) begin
      first_cycle = 0;
    end else begin
      if ($realtime != finished_at)
        @(posedge pclk);
      else
        repeat (gap)
          @(posedge pclk);
      @(negedge pclk);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'hDEAD_BEEF;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (!pready && waits < WAIT_LIMIT) begin
      @(posedge pclk);
      waits++;
    end
    if (!pready)
      fail($sformatf("no pready on %s of %h", write ? "write" : "read", address));
    read_data = prdata;
    error = pslverr;
    if (trace)
      $display("apb %0t: %s %h %h%s", $realtime, write ? "write" : "read ", address,
               write ? data : read_data, error ? " pslverr" : "");
    finished_at = $realtime;
    busy = 0;
    fork
      begin
        @(negedge pclk);
        if (!busy) begin
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    join_none
  endtask

  // The next transfer drives its setup phase now, at a falling edge of pclk.
  task automatic mark_edge();
    first_cycle = 1;
  endtask

endmodule
