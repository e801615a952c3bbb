// West-to-east dispatch bus with a data slot and a copy slot, one tap register per column.
module hxe_dispatch
  import hxe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // DATA SLOT
  input  logic                       data_valid,
  input  logic                       data_add,
  input  logic [2:0]                 data_face,
  input  logic [SLAB_INDEX_BITS-1:0] data_index,
  input  logic [TAG_BITS-1:0]        data_tag,
  input  logic [WORD_BITS-1:0]       data_word,

  // COPY SLOT
  input  logic                       copy_valid,
  input  logic [2:0]                 copy_face,
  input  logic [SLAB_INDEX_BITS-1:0] copy_index,
  input  logic [TAG_BITS-1:0]        copy_tag,

  // FACES, BUSES SHARED BY THE TWO FACES OF A COLUMN
  output logic [FACES-1:0]           dsp_valid,
  output logic [2:0]                 dsp_add,
  output logic [SLAB_INDEX_BITS-1:0] dsp_index [3],
  output logic [TAG_BITS-1:0]        dsp_tag [3],
  output logic [WORD_BITS-1:0]       dsp_data [3],
  output logic [FACES-1:0]           dsp_copy_valid,
  output logic [SLAB_INDEX_BITS-1:0] dsp_copy_index [3],
  output logic [TAG_BITS-1:0]        dsp_copy_tag [3]
);

  logic [2:0][FACES-1:0]      data_target;     // packed, so that synthesis keeps the bit names
  logic [2:0][FACES-1:0]      copy_target;
  logic                       tap_add [3];
  logic [SLAB_INDEX_BITS-1:0] tap_index [3];
  logic [TAG_BITS-1:0]        tap_tag [3];
  logic [WORD_BITS-1:0]       tap_data [3];
  logic [SLAB_INDEX_BITS-1:0] tap_copy_index [3];
  logic [TAG_BITS-1:0]        tap_copy_tag [3];

  // COLUMN X TAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_target[0] <= '0;
      copy_target[0] <= '0;
    end else begin
      data_target[0] <= data_valid ? FACES'(1) << data_face : '0;
      copy_target[0] <= copy_valid ? FACES'(1) << copy_face : '0;
    end
  end

  always_ff @(posedge clk) begin
    tap_add[0] <= data_add;
    tap_index[0] <= data_index;
    tap_tag[0] <= data_tag;
    tap_data[0] <= data_word;
    tap_copy_index[0] <= copy_index;
    tap_copy_tag[0] <= copy_tag;
  end

  // COLUMN Y AND Z TAPS
  for (genvar column = 1; column < 3; column++) begin : g_tap
    localparam logic [FACES-1:0] REACH = {FACES{1'b1}} << (2 * column);   // faces at or east of the column

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_target[column] <= '0;
        copy_target[column] <= '0;
      end else begin
        data_target[column] <= data_target[column-1] & REACH;
        copy_target[column] <= copy_target[column-1] & REACH;
      end
    end

    always_ff @(posedge clk) begin
      tap_add[column] <= tap_add[column-1];
      tap_index[column] <= tap_index[column-1];
      tap_tag[column] <= tap_tag[column-1];
      tap_data[column] <= tap_data[column-1];
      tap_copy_index[column] <= tap_copy_index[column-1];
      tap_copy_tag[column] <= tap_copy_tag[column-1];
    end
  end

  // FACE PORTS
  for (genvar face = 0; face < FACES; face++) begin : g_face
    assign dsp_valid[face] = data_target[face/2][face];
    assign dsp_copy_valid[face] = copy_target[face/2][face];
  end

  for (genvar column = 0; column < 3; column++) begin : g_column
    assign dsp_add[column] = tap_add[column];
    assign dsp_index[column] = tap_index[column];
    assign dsp_tag[column] = tap_tag[column];
    assign dsp_data[column] = tap_data[column];
    assign dsp_copy_index[column] = tap_copy_index[column];
    assign dsp_copy_tag[column] = tap_copy_tag[column];
  end

endmodule
