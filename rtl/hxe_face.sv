// Face partition: one link port, its slab halves, adder and transmit path.
module hxe_face
  import hxe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,          // synchronized at the top

  // LINK RECEIVE
  input  logic [WORD_BITS-1:0]       rx_data,
  input  logic                       rx_valid,
  output logic                       rx_credit,

  // LINK TRANSMIT
  output logic [WORD_BITS-1:0]       tx_data,
  output logic                       tx_valid,
  input  logic                       tx_credit,

  // FACE IDENTITY AND PASS CONTROL
  input  logic [1:0]                 ctl_axis,       // tied at the top
  input  logic                       ctl_minus,      // tied at the top
  input  logic                       ctl_enable,     // face enabled for this exchange
  input  logic                       ctl_start,      // exchange start pulse
  input  logic                       ctl_unfold,     // held through the exchange
  input  logic                       ctl_active,     // opens the compute clock
  output logic                       ctl_received,   // one pulse per word stored in the receive half
  output logic                       ctl_grant,      // one pulse per credit reserved for the forwarded block
  output logic                       ctl_tx_done,    // every word of this exchange has left tx_data

  // DISPATCH DATA SLOT
  input  logic                       dsp_valid,
  input  logic                       dsp_add,        // 0 stage for transmit, 1 add to receive word
  input  logic [SLAB_INDEX_BITS-1:0] dsp_index,
  input  logic [TAG_BITS-1:0]        dsp_tag,
  input  logic [WORD_BITS-1:0]       dsp_data,

  // DISPATCH COPY SLOT
  input  logic                       dsp_copy_valid,
  input  logic [SLAB_INDEX_BITS-1:0] dsp_copy_index,
  input  logic [TAG_BITS-1:0]        dsp_copy_tag,

  // RESULTS
  output logic                       sum_valid,
  output logic [TAG_BITS-1:0]        sum_tag,
  output logic [WORD_BITS-1:0]       sum_data,

  // FORWARDED WORDS
  input  logic                       fwd_valid,
  input  logic [WORD_BITS-1:0]       fwd_data,

  // MEMORY BIST
  input  logic                       bist_start,
  output logic                       bist_busy,
  output logic                       bist_done,
  output logic                       bist_fail,

  // SCAN
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic [FACE_SCAN_CHAINS-1:0] scan_in,
  output logic [FACE_SCAN_CHAINS-1:0] scan_out
);

  // RESET REGISTER
  // One stage only, so the face leaves reset on the same edge as the top's
  // output registers that drive it.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // The checks stand down from rst_n itself as well: at the first clock edge after power-up the reset register
  // still holds its start state, and gate simulation from a random start judged them there (sign-off's gatesim
  // at the top, forward_in_block at 1 ns).

  // CONTROL PIN REGISTERS
  // These stay on the free-running clock, because a start opens the compute gate.
  logic [1:0] axis;
  logic       enable_in;
  logic       start;
  logic       unfold;
  logic       active;
  logic       bist_request;

  always_ff @(posedge clk) begin
    axis <= ctl_axis;
    enable_in <= ctl_enable;
    unfold <= ctl_unfold;
    if (reset) begin
      start <= 1'b0;
      active <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      start <= ctl_start;
      active <= ctl_active;
      bist_request <= bist_start;
    end
  end

  // COMPUTE CLOCK GATE
  // Open in reset too, so that the synchronous reset reaches the gated flops.
  logic compute_open;
  logic compute_clk;

  assign compute_open = active || start || bist_request || bist_busy || reset;

  hxe_clock_gate u_compute_gate (
    .clk       (clk),
    .enable    (compute_open),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
  );

  // FACE ENABLE
  logic face_enabled;

  always_ff @(posedge compute_clk) begin
    if (reset) begin
      face_enabled <= 1'b0;
    end else if (start) begin
      face_enabled <= enable_in;
    end
  end

  // DISPATCH PIN REGISTERS
  // Gated, so a dispatch slot must not reach the pins before the cycle after
  // ctl_active. The sequencer only dispatches well after it raises ctl_active.
  logic                       data_valid;
  logic                       data_add;
  logic [SLAB_INDEX_BITS-1:0] data_index;
  logic [TAG_BITS-1:0]        data_tag;
  logic [WORD_BITS-1:0]       data_word;
  logic                       copy_valid;
  logic [SLAB_INDEX_BITS-1:0] copy_index;
  logic [TAG_BITS-1:0]        copy_tag;

  always_ff @(posedge compute_clk) begin
    data_add <= dsp_add;
    data_index <= dsp_index;
    data_tag <= dsp_tag;
    data_word <= dsp_data;
    copy_index <= dsp_copy_index;
    copy_tag <= dsp_copy_tag;
    if (reset) begin
      data_valid <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      data_valid <= dsp_valid;
      copy_valid <= dsp_copy_valid;
    end
  end

  // DISPATCH DECODE
  // Adds come only in the fold and copies only in the unfold, so the two slots
  // never read the receive half in one cycle.
  logic                       stage_write;
  logic                       add_read;
  logic                       receive_read;
  logic [SLAB_INDEX_BITS-1:0] receive_read_index;
  logic [TAG_BITS-1:0]        issue_tag;

  assign stage_write = data_valid && !data_add;
  assign add_read = data_valid && data_add;
  assign receive_read = add_read || copy_valid;
  assign receive_read_index = add_read ? data_index : copy_index;
  assign issue_tag = add_read ? data_tag : copy_tag;

  slots_apart: assert property (@(posedge compute_clk) disable iff (reset || !rst_n) !(add_read && copy_valid));

  // RECEIVE PORT AND FIFO
  logic                       link_valid;
  logic [WORD_BITS-1:0]       link_data;
  logic                       fifo_empty;
  logic                       fifo_pop;
  logic [WORD_BITS-1:0]       fifo_data;
  logic                       receive_advance;
  logic [SLAB_INDEX_BITS-1:0] receive_position;
  logic                       receive_last;

  hxe_face_rx u_rx (
    .clk              (clk),
    .compute_clk      (compute_clk),
    .reset            (reset),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_credit        (rx_credit),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .fifo_empty       (fifo_empty),
    .fifo_pop         (fifo_pop),
    .active           (active),
    .start            (start),
    .face_enabled     (face_enabled),
    .receive_read     (receive_read),
    .position_last    (receive_last),
    .position_advance (receive_advance),
    .received         (ctl_received)
  );

  hxe_rx_fifo u_rx_fifo (
    .clk         (clk),
    .compute_clk (compute_clk),
    .reset       (reset),
    .rst_n       (rst_n),
    .write       (link_valid),
    .write_data  (link_data),
    .pop         (fifo_pop),
    .empty       (fifo_empty),
    .read_data   (fifo_data)
  );

  // POSITIONS
  logic                       transmit_advance;
  logic [SLAB_INDEX_BITS-1:0] transmit_position;
  logic                       transmit_last;
  logic                       transmit_staged;
  logic                       transmit_in_block;
  logic [5:0]                 block_length;
  logic [5:0]                 block_offset;

  hxe_plane_agen u_agen (
    .compute_clk       (compute_clk),
    .reset             (reset),
    .start             (start),
    .axis              (axis),
    .unfold            (unfold),
    .receive_advance   (receive_advance),
    .receive_position  (receive_position),
    .receive_last      (receive_last),
    .stage_write       (stage_write),
    .stage_index       (data_index),
    .transmit_advance  (transmit_advance),
    .transmit_position (transmit_position),
    .transmit_last     (transmit_last),
    .transmit_staged   (transmit_staged),
    .transmit_in_block (transmit_in_block),
    .block_length      (block_length),
    .block_offset      (block_offset)
  );

  // SLAB
  logic                       transmit_read;
  logic [WORD_BITS-1:0]       receive_read_data;
  logic [WORD_BITS-1:0]       transmit_read_data;
  logic                       bist_access;
  logic                       bist_write;
  logic [SLAB_INDEX_BITS-1:0] bist_index;
  logic                       bist_value;

  hxe_slab u_slab (
    .compute_clk          (compute_clk),
    .reset                (reset),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .receive_write        (fifo_pop),
    .receive_write_index  (receive_position),
    .receive_write_data   (fifo_data),
    .receive_read         (receive_read),
    .receive_read_index   (receive_read_index),
    .receive_read_data    (receive_read_data),
    .transmit_write       (stage_write),
    .transmit_write_index (data_index),
    .transmit_write_data  (data_word),
    .transmit_read        (transmit_read),
    .transmit_read_index  (transmit_position),
    .transmit_read_data   (transmit_read_data),
    .bist_access          (bist_access),
    .bist_write           (bist_write),
    .bist_index           (bist_index),
    .bist_value           (bist_value)
  );

  // ADDER
  hxe_adder u_adder (
    .compute_clk   (compute_clk),
    .reset         (reset),
    .face_enabled  (face_enabled),
    .issue_valid   (receive_read),
    .issue_tag     (issue_tag),
    .issue_add     (add_read && !unfold),
    .issue_operand (data_word),
    .receive_word  (receive_read_data),
    .sum_valid     (sum_valid),
    .sum_tag       (sum_tag),
    .sum_data      (sum_data)
  );

  // TRANSMIT PORT
  hxe_face_tx u_tx (
    .clk               (clk),
    .compute_clk       (compute_clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .start             (start),
    .face_enabled      (face_enabled),
    .tx_data           (tx_data),
    .tx_valid          (tx_valid),
    .tx_credit         (tx_credit),
    .fwd_valid         (fwd_valid),
    .fwd_data          (fwd_data),
    .position_last     (transmit_last),
    .position_staged   (transmit_staged),
    .position_in_block (transmit_in_block),
    .block_length      (block_length),
    .block_offset      (block_offset),
    .position_advance  (transmit_advance),
    .stage_write       (stage_write),
    .half_read         (transmit_read),
    .half_read_data    (transmit_read_data),
    .grant             (ctl_grant),
    .done              (ctl_tx_done)
  );

  // MEMORY BIST
  hxe_bist u_bist (
    .compute_clk        (compute_clk),
    .reset              (reset),
    .start              (bist_request),
    .access             (bist_access),
    .write              (bist_write),
    .index              (bist_index),
    .value              (bist_value),
    .receive_read_data  (receive_read_data),
    .transmit_read_data (transmit_read_data),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
