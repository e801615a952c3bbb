// Receive FIFO, written from the link on the free-running clock and read on the compute clock.
module hxe_rx_fifo
  import hxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 compute_clk,
  input  logic                 reset,
  input  logic                 rst_n,        // read by the checks alone, which stand down while it is low

  input  logic                 write,
  input  logic [WORD_BITS-1:0] write_data,

  input  logic                 pop,
  output logic                 empty,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int POINTER_BITS = CREDIT_WIDTH;   // covers depths 4 to 7
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RX_FIFO_DEPTH - 1);

  logic [RX_FIFO_DEPTH-1:0][WORD_BITS-1:0] storage;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    write_lap;      // toggles at each wrap
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_lap;
  logic                    same_entry;

  // WRITE SIDE
  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      write_lap <= 1'b0;
    end else if (write) begin
      if (write_pointer == LAST_ENTRY) begin
        write_pointer <= '0;
        write_lap <= !write_lap;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // READ SIDE
  always_ff @(posedge compute_clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_lap <= 1'b0;
    end else if (pop) begin
      if (read_pointer == LAST_ENTRY) begin
        read_pointer <= '0;
        read_lap <= !read_lap;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign same_entry = write_pointer == read_pointer;
  assign empty = same_entry && (write_lap == read_lap);
  assign read_data = storage[read_pointer];

  // CHECKS
  fifo_no_overflow: assert property (@(posedge clk) disable iff (reset || !rst_n)
    !(write && same_entry && (write_lap != read_lap)));

endmodule
