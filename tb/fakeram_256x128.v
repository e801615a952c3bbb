module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] memory [0:255];

  // STUCK-AT CELL AND ACCESS COUNTS
  // A testbench may set stuck_enable through the hierarchy to make every read of stuck_word return stuck_bit
  // at stuck_value. It is off by default, and the counts change nothing that the macro drives.
  reg         stuck_enable = 1'b0;
  reg  [7:0]  stuck_word = 8'd0;
  reg  [6:0]  stuck_bit = 7'd0;
  reg         stuck_value = 1'b0;
  integer     writes = 0;
  integer     reads = 0;
  integer     unknown_accesses = 0;    // enable unknown, or enabled with an unknown write or address
  integer     stuck_reads = 0;         // reads that the fault changed

  // A write replaces the word, and a read in the same cycle returns the old word.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
      if (stuck_enable && addr_in == stuck_word)
        rd_out[stuck_bit] <= stuck_value;
    end else begin
      rd_out <= 128'bx;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        writes <= writes + 1;
      else
        reads <= reads + 1;
      if (!we_in && stuck_enable && addr_in == stuck_word && memory[addr_in][stuck_bit] != stuck_value)
        stuck_reads <= stuck_reads + 1;
    end else if (ce_in !== 1'b0) begin
      unknown_accesses <= unknown_accesses + 1;
    end
  end

endmodule
