// Slab bank: receive and transmit halves of 256 x 256 bits, each gated on its own, with the BIST takeover.
module hxe_slab
  import hxe_pkg::*;
(
  input  logic                       compute_clk,
  input  logic                       reset,
  input  logic                       rst_n,        // read by the checks alone, which stand down while it is low
  input  logic                       scan_en,

  // RECEIVE HALF
  input  logic                       receive_write,
  input  logic [SLAB_INDEX_BITS-1:0] receive_write_index,
  input  logic [WORD_BITS-1:0]       receive_write_data,
  input  logic                       receive_read,
  input  logic [SLAB_INDEX_BITS-1:0] receive_read_index,
  output logic [WORD_BITS-1:0]       receive_read_data,

  // TRANSMIT HALF
  input  logic                       transmit_write,
  input  logic [SLAB_INDEX_BITS-1:0] transmit_write_index,
  input  logic [WORD_BITS-1:0]       transmit_write_data,
  input  logic                       transmit_read,
  input  logic [SLAB_INDEX_BITS-1:0] transmit_read_index,
  output logic [WORD_BITS-1:0]       transmit_read_data,

  // BIST
  input  logic                       bist_access,
  input  logic                       bist_write,
  input  logic [SLAB_INDEX_BITS-1:0] bist_index,
  input  logic                       bist_value
);

  localparam int HALF_BITS = WORD_BITS / 2;

  logic                       receive_enable;
  logic                       receive_we;
  logic [SLAB_INDEX_BITS-1:0] receive_address;
  logic [WORD_BITS-1:0]       receive_data_in;
  logic                       receive_clk;
  logic                       transmit_enable;
  logic                       transmit_we;
  logic [SLAB_INDEX_BITS-1:0] transmit_address;
  logic [WORD_BITS-1:0]       transmit_data_in;
  logic                       transmit_clk;

  // RECEIVE HALF
  assign receive_enable = receive_write || receive_read || bist_access;
  assign receive_we = bist_access ? bist_write : receive_write;
  assign receive_address = bist_access ? bist_index : (receive_read ? receive_read_index : receive_write_index);
  assign receive_data_in = bist_access ? {WORD_BITS{bist_value}} : receive_write_data;

  hxe_clock_gate u_receive_gate (
    .clk       (compute_clk),
    .enable    (receive_enable),
    .scan_en   (scan_en),
    .gated_clk (receive_clk)
  );

  hxe_sram_256x128 u_receive_low (
    .clk        (receive_clk),
    .enable     (receive_enable),
    .write      (receive_we),
    .address    (receive_address),
    .write_data (receive_data_in[HALF_BITS-1:0]),
    .read_data  (receive_read_data[HALF_BITS-1:0])
  );

  hxe_sram_256x128 u_receive_high (
    .clk        (receive_clk),
    .enable     (receive_enable),
    .write      (receive_we),
    .address    (receive_address),
    .write_data (receive_data_in[WORD_BITS-1:HALF_BITS]),
    .read_data  (receive_read_data[WORD_BITS-1:HALF_BITS])
  );

  // TRANSMIT HALF
  assign transmit_enable = transmit_write || transmit_read || bist_access;
  assign transmit_we = bist_access ? bist_write : transmit_write;
  assign transmit_address = bist_access ? bist_index : (transmit_write ? transmit_write_index : transmit_read_index);
  assign transmit_data_in = bist_access ? {WORD_BITS{bist_value}} : transmit_write_data;

  hxe_clock_gate u_transmit_gate (
    .clk       (compute_clk),
    .enable    (transmit_enable),
    .scan_en   (scan_en),
    .gated_clk (transmit_clk)
  );

  hxe_sram_256x128 u_transmit_low (
    .clk        (transmit_clk),
    .enable     (transmit_enable),
    .write      (transmit_we),
    .address    (transmit_address),
    .write_data (transmit_data_in[HALF_BITS-1:0]),
    .read_data  (transmit_read_data[HALF_BITS-1:0])
  );

  hxe_sram_256x128 u_transmit_high (
    .clk        (transmit_clk),
    .enable     (transmit_enable),
    .write      (transmit_we),
    .address    (transmit_address),
    .write_data (transmit_data_in[WORD_BITS-1:HALF_BITS]),
    .read_data  (transmit_read_data[WORD_BITS-1:HALF_BITS])
  );

  // CHECKS
  receive_one_access: assert property (@(posedge compute_clk) disable iff (reset || !rst_n) !(receive_write && receive_read));
  transmit_one_access: assert property (@(posedge compute_clk) disable iff (reset || !rst_n) !(transmit_write && transmit_read));

endmodule
