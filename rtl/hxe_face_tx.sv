// Transmit port: credit count, send sequencing, forwarded block and link output registers.
module hxe_face_tx
  import hxe_pkg::*;
(
  input  logic                 clk,
  input  logic                 compute_clk,
  input  logic                 reset,
  input  logic                 rst_n,        // read by the checks alone, which stand down while it is low
  input  logic                 start,
  input  logic                 face_enabled,

  // LINK PINS
  output logic [WORD_BITS-1:0] tx_data,
  output logic                 tx_valid,
  input  logic                 tx_credit,

  // FORWARDED WORD PINS
  input  logic                 fwd_valid,
  input  logic [WORD_BITS-1:0] fwd_data,

  // POSITIONS
  input  logic                 position_last,
  input  logic                 position_staged,
  input  logic                 position_in_block,
  input  logic [5:0]           block_length,
  input  logic [5:0]           block_offset,     // position within the block, for the checks
  output logic                 position_advance,

  // TRANSMIT HALF
  input  logic                 stage_write,
  output logic                 half_read,
  input  logic [WORD_BITS-1:0] half_read_data,

  // STATUS
  output logic                 grant,
  output logic                 done
);

  logic                    forward_valid;
  logic [WORD_BITS-1:0]    forward_word;
  logic                    credit_return;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_available;
  logic                    running;
  logic [5:0]              reserved;
  logic                    send;
  logic                    reserve;
  logic                    skip;
  logic                    consume;
  logic                    read_pending;
  logic                    read_last;
  logic                    mux_valid;
  logic                    mux_last;
  logic [WORD_BITS-1:0]    mux_word;
  logic                    output_last;

  // FORWARDED WORD PIN REGISTERS
  always_ff @(posedge compute_clk) begin
    forward_word <= fwd_data;
    if (reset) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= fwd_valid;
    end
  end

  // CREDITS
  // A disabled face reserves its block without credits, because it sends nothing.
  assign credit_available = (credit_count != '0) || credit_return;
  assign consume = send || (reserve && face_enabled);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credit_count <= CREDIT_WIDTH'(RX_FIFO_DEPTH);
    end else begin
      credit_return <= tx_credit;
      credit_count <= credit_count + CREDIT_WIDTH'(credit_return) - CREDIT_WIDTH'(consume);
    end
  end

  // SEND SEQUENCING
  // Staged positions go out in order against a credit each. At the block the
  // port reserves one credit a cycle and takes the words from the forward pins.
  // A disabled face passes over its positions one a cycle. A returned credit
  // is used in the cycle after its pin (tx_credit to tx_valid is 4 cycles), and
  // a stage is read two cycles after its dispatch pin.
  assign send = running && face_enabled && !position_in_block && position_staged && credit_available && !stage_write;
  assign reserve = running && position_in_block && (reserved != block_length) && (credit_available || !face_enabled);
  assign skip = running && !face_enabled && !position_in_block;
  assign position_advance = send || forward_valid || skip;
  assign half_read = send;

  always_ff @(posedge compute_clk) begin
    if (reset) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (position_advance && position_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge compute_clk) begin
    if (reset || start) begin
      reserved <= '0;
    end else if (reserve) begin
      reserved <= reserved + 6'd1;
    end
  end

  always_ff @(posedge compute_clk) begin
    if (reset) begin
      grant <= 1'b0;
    end else begin
      grant <= reserve;
    end
  end

  // TRANSMIT MUX REGISTER
  // fwd_ to tx_data is 3 cycles, which the corner forwarding budget counts on.
  always_ff @(posedge compute_clk) begin
    read_last <= position_last;
    mux_last <= read_pending ? read_last : position_last;
    mux_word <= forward_valid ? forward_word : half_read_data;
    if (reset) begin
      read_pending <= 1'b0;
      mux_valid <= 1'b0;
    end else begin
      read_pending <= send;
      mux_valid <= read_pending || (forward_valid && face_enabled);
    end
  end

  // LINK OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (mux_valid) begin
      tx_data <= mux_word;
    end
    if (reset) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= mux_valid;
    end
  end

  // DONE
  // Set once the last word has been on tx_data, or at the last position of a disabled face.
  always_ff @(posedge compute_clk) begin
    if (reset || start) begin
      output_last <= 1'b0;
      done <= 1'b0;
    end else begin
      output_last <= mux_valid && mux_last;
      if (output_last || (position_advance && position_last && !face_enabled)) begin
        done <= 1'b1;
      end
    end
  end

  // CHECKS
  credit_before_flit: assert property (@(posedge clk) disable iff (reset || !rst_n)
    !consume || credit_available);
  credit_count_bound: assert property (@(posedge clk) disable iff (reset || !rst_n)
    !(credit_return && (credit_count == CREDIT_WIDTH'(RX_FIFO_DEPTH)) && !consume));
  forward_in_block: assert property (@(posedge compute_clk) disable iff (reset || !rst_n)
    !forward_valid || (running && position_in_block && (block_offset < reserved)));
  forward_after_read: assert property (@(posedge compute_clk) disable iff (reset || !rst_n)
    !(forward_valid && read_pending));

endmodule
