module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] memory [0:255];

  // Read data holds between accesses, as a macro's output latch does. An unknown here would read as zero in
  // a two-state simulator and add toggles that the silicon does not make.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
