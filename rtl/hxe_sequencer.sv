// Pass sequencer: stream issue, tag queue, write-buffer reservation, arrival slots and interlock.
module hxe_sequencer
  import hxe_pkg::*;
#(
  parameter int REQUEST_SLOTS = 4,
  parameter int WRITE_BUFFER_DEPTH = 16,
  parameter int TAG_QUEUE_DEPTH = 64,
  parameter int FACE_LATENCY = 5           // dsp_ to sum_ at the face pins
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // EXCHANGE CONTROL
  input  logic                       start,
  input  logic                       unfold,
  output logic                       done,

  // FACE REPORTS
  input  logic [FACES-1:0]           face_received,
  input  logic [FACES-1:0]           face_grant,
  input  logic [FACES-1:0]           face_tx_done,

  // READ REQUESTS
  output logic                       request_valid,
  output logic [CUBE_ADDR_BITS-1:0]  request_addr,
  input  logic                       request_sent,

  // READ DATA HEAD
  input  logic                       read_valid,
  output logic                       read_take,

  // DATA SLOT
  output logic                       data_valid,
  output logic                       data_add,
  output logic [2:0]                 data_face,
  output logic [SLAB_INDEX_BITS-1:0] data_index,
  output logic [TAG_BITS-1:0]        data_tag,

  // COPY SLOT
  output logic                       copy_valid,
  output logic [2:0]                 copy_face,
  output logic [SLAB_INDEX_BITS-1:0] copy_index,
  output logic [TAG_BITS-1:0]        copy_tag,

  // WRITE BUFFER
  input  logic                       write_released,
  input  logic                       write_accepted,
  input  logic [1:0]                 write_column
);

  localparam int ENTRY_BITS = 1 + 3 + SLAB_INDEX_BITS + TAG_BITS;
  localparam int OUTSTANDING_BITS = $clog2(TAG_QUEUE_DEPTH + 1);
  localparam int QUEUED_BITS = $clog2(REQUEST_SLOTS + 1);
  localparam int FREE_BITS = $clog2(WRITE_BUFFER_DEPTH + 1);
  localparam int TAG_FORWARD = TAG_BITS - 1;
  localparam logic [1:0] SEND_STREAM = 2'd0;
  localparam logic [1:0] RECEIVE_STREAM = 2'd1;
  localparam logic [1:0] BLOCK_STREAM = 2'd2;

  // A result issued to column c reaches the column x result tap
  // 2 * (c + 1) + FACE_LATENCY cycles later, through c + 1 dispatch taps,
  // the face and c + 1 result taps.
  localparam int SLOT_SPAN = 2 * 3 + FACE_LATENCY + 1;

  function automatic int arrival_offset(input logic [1:0] column);
    return 2 * int'(column) + 2 + FACE_LATENCY;
  endfunction

  // Grid writes of each column's adds (fold) or copies (unfold)
  function automatic logic [9:0] column_writes(input logic unfold_pass, input int column);
    case (column)
      0: return unfold_pass ? 10'd512 : 10'd448;
      1: return unfold_pass ? 10'd448 : 10'd392;
      default: return 10'd392;
    endcase
  endfunction

  // FACE REPORTS
  logic [FACES-1:0] received_pulse;
  logic [FACES-1:0] grant_pulse;
  logic [FACES-1:0] tx_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_pulse <= '0;
      grant_pulse <= '0;
      tx_done <= '0;
    end else begin
      received_pulse <= face_received;
      grant_pulse <= face_grant;
      tx_done <= face_tx_done;
    end
  end

  // EXCHANGE STATE
  logic running;
  logic [2:0] written;               // every write of the column's stream accepted
  logic [9:0] accepted [3];

  // STREAM GENERATORS
  logic [FACES-1:0]           send_valid;
  logic [FACES-1:0]           receive_valid;
  logic [FACES-1:0]           block_valid;
  logic [FACES-1:0]           send_advance;
  logic [FACES-1:0]           receive_advance;
  logic [FACES-1:0]           block_advance;
  logic [SLAB_INDEX_BITS-1:0] send_position [FACES];
  logic [SLAB_INDEX_BITS-1:0] receive_position [FACES];
  logic [CUBE_ADDR_BITS-1:0]  send_cube [FACES];
  logic [CUBE_ADDR_BITS-1:0]  receive_cube [FACES];
  logic [CUBE_ADDR_BITS-1:0]  block_cube [FACES];
  logic [FACES-1:0]           block_source_minus;
  logic [SLAB_INDEX_BITS-1:0] block_source_position [FACES];
  logic [2:0]                 block_source_face [FACES];

  for (genvar face = 0; face < FACES; face++) begin : g_stream
    localparam logic [1:0] AXIS = 2'(face / 2);
    localparam logic MINUS = 1'(face % 2);
    localparam logic [1:0] FOLD_SOURCE_AXIS = (face / 2 == 0) ? 2'd0 : 2'(face / 2 - 1);
    localparam logic [1:0] UNFOLD_SOURCE_AXIS = (face / 2 == 2) ? 2'd2 : 2'(face / 2 + 1);

    logic [SLAB_INDEX_BITS-1:0] unused_send_source_position;
    logic [SLAB_INDEX_BITS-1:0] unused_receive_source_position;
    logic                       unused_send_source_minus;
    logic                       unused_receive_source_minus;
    logic [SLAB_INDEX_BITS-1:0] unused_block_position;

    hxe_stream_agen #(
      .AXIS  (AXIS),
      .MINUS (MINUS),
      .KIND  (SEND_STREAM)
    ) u_send (
      .clk             (clk),
      .rst_n           (rst_n),
      .start           (start),
      .unfold          (unfold),
      .advance         (send_advance[face]),
      .valid           (send_valid[face]),
      .position        (send_position[face]),
      .cube            (send_cube[face]),
      .source_minus    (unused_send_source_minus),
      .source_position (unused_send_source_position)
    );

    hxe_stream_agen #(
      .AXIS  (AXIS),
      .MINUS (MINUS),
      .KIND  (RECEIVE_STREAM)
    ) u_receive (
      .clk             (clk),
      .rst_n           (rst_n),
      .start           (start),
      .unfold          (unfold),
      .advance         (receive_advance[face]),
      .valid           (receive_valid[face]),
      .position        (receive_position[face]),
      .cube            (receive_cube[face]),
      .source_minus    (unused_receive_source_minus),
      .source_position (unused_receive_source_position)
    );

    hxe_stream_agen #(
      .AXIS  (AXIS),
      .MINUS (MINUS),
      .KIND  (BLOCK_STREAM)
    ) u_block (
      .clk             (clk),
      .rst_n           (rst_n),
      .start           (start),
      .unfold          (unfold),
      .advance         (block_advance[face]),
      .valid           (block_valid[face]),
      .position        (unused_block_position),
      .cube            (block_cube[face]),
      .source_minus    (block_source_minus[face]),
      .source_position (block_source_position[face])
    );

    assign block_source_face[face] = {unfold ? UNFOLD_SOURCE_AXIS : FOLD_SOURCE_AXIS, block_source_minus[face]};
  end

  // WORDS RECEIVED PER FACE
  logic [8:0] received [FACES];      // words in the receive half this exchange

  // INTERLOCK
  // The fold's add y and send z wait for add x, add z for add x and add y.
  // The unfold's send x waits for copy z.
  logic [2:0] add_enable;
  logic [2:0] send_enable;

  assign add_enable[0] = 1'b1;
  assign add_enable[1] = written[0];
  assign add_enable[2] = written[0] & written[1];
  assign send_enable[0] = unfold ? written[2] : 1'b1;
  assign send_enable[1] = 1'b1;
  assign send_enable[2] = unfold ? 1'b1 : written[0];

  // ARRIVAL SLOTS AND WRITE-BUFFER ENTRIES
  logic [SLOT_SPAN-1:0] occupied;    // bit k: a result reaches the column x tap k cycles on
  logic [2:0]           slot_free;
  logic [FREE_BITS-1:0] write_free;
  logic                 entry_free;

  for (genvar column = 0; column < 3; column++) begin : g_slot
    assign slot_free[column] = !occupied[arrival_offset(2'(column))];
  end

  assign entry_free = write_free != '0;

  // CANDIDATES
  logic [FACES-1:0] send_request;
  logic [FACES-1:0] add_request;
  logic [FACES-1:0] copy_request;
  logic [FACES-1:0] release_request;

  for (genvar face = 0; face < FACES; face++) begin : g_candidate
    localparam int COLUMN = face / 2;

    logic [5:0] grants;              // block credits reserved and not yet released
    logic receive_ready;
    logic source_ready;
    logic [1:0] source_column;

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        grants <= '0;
      end else begin
        grants <= grants + 6'(grant_pulse[face]) - 6'(block_advance[face]);
      end
    end

    assign receive_ready = received[face] > {1'b0, receive_position[face]};
    assign source_ready = received[block_source_face[face]] > {1'b0, block_source_position[face]};
    assign source_column = block_source_face[face][2:1];

    assign send_request[face] = running & send_valid[face] & send_enable[COLUMN];
    assign add_request[face] = running & !unfold & receive_valid[face] & receive_ready & add_enable[COLUMN];
    assign copy_request[face] = running & unfold & receive_valid[face] & receive_ready & slot_free[COLUMN] & entry_free;
    assign release_request[face] = running & block_valid[face] & (grants != 6'd0) & source_ready
                                 & (unfold ? slot_free[source_column] : add_enable[source_column]);
  end

  // ROUND ROBIN
  function automatic logic [FACES-1:0] lowest(input logic [FACES-1:0] request);
    return request & (~request + FACES'(1));
  endfunction

  function automatic logic [FACES-1:0] pick(input logic [FACES-1:0] request, input logic [FACES-1:0] first);
    logic [FACES-1:0] masked;
    masked = request & first;
    return (masked != '0) ? lowest(masked) : lowest(request);
  endfunction

  function automatic logic [FACES-1:0] after(input logic [FACES-1:0] grant);
    return ~((grant << 1) - FACES'(1));
  endfunction

  logic [FACES-1:0] release_first;
  logic [FACES-1:0] add_first;
  logic [FACES-1:0] send_first;
  logic [FACES-1:0] copy_first;

  // READ ISSUE
  // Releases first, then adds, then sends.
  logic [OUTSTANDING_BITS-1:0] outstanding;   // reads issued and not yet taken
  logic [QUEUED_BITS-1:0]      queued;        // requests not yet in the output register
  logic                        read_room;
  logic [FACES-1:0]            release_read_grant;
  logic [FACES-1:0]            add_grant;
  logic [FACES-1:0]            send_grant;

  // The counters take the issue register's request a cycle late, so it is
  // added here to keep the decision off the counters' input logic.
  assign read_room = (outstanding + OUTSTANDING_BITS'(request_valid) < OUTSTANDING_BITS'(TAG_QUEUE_DEPTH))
                   & (queued + QUEUED_BITS'(request_valid) < QUEUED_BITS'(REQUEST_SLOTS));

  always_comb begin
    release_read_grant = '0;
    add_grant = '0;
    send_grant = '0;
    if (read_room) begin
      if (!unfold && release_request != '0) begin
        release_read_grant = pick(release_request, release_first);
      end else if (add_request != '0) begin
        add_grant = pick(add_request, add_first);
      end else begin
        send_grant = pick(send_request, send_first);
      end
    end
  end

  // COPY ISSUE
  // Releases first, then copies.
  logic [FACES-1:0] release_copy_grant;
  logic [FACES-1:0] copy_grant;

  always_comb begin
    release_copy_grant = '0;
    copy_grant = '0;
    if (unfold && release_request != '0) begin
      release_copy_grant = pick(release_request, release_first);
    end else begin
      copy_grant = pick(copy_request, copy_first);
    end
  end

  assign send_advance = send_grant;
  assign receive_advance = add_grant | copy_grant;
  assign block_advance = release_read_grant | release_copy_grant;

  // ISSUED WORDS
  // Tag entry: {add, face, receive or send position, result tag}. A result
  // tag is {forward, to_minus_face, cube address}.
  logic                      read_issue;
  logic [ENTRY_BITS-1:0]     read_entry;
  logic [ENTRY_BITS-1:0]     request_entry;
  logic                      copy_forward;
  logic [1:0]                copy_column;

  always_comb begin
    read_entry = '0;
    copy_face = '0;
    copy_index = '0;
    copy_tag = '0;
    for (int face = 0; face < FACES; face++) begin
      if (release_read_grant[face]) begin
        read_entry |= {1'b1, block_source_face[face], block_source_position[face], 1'b1, 1'(face % 2), block_cube[face]};
      end
      if (add_grant[face]) begin
        read_entry |= {1'b1, 3'(face), receive_position[face], 2'b00, receive_cube[face]};
      end
      if (send_grant[face]) begin
        read_entry |= {1'b0, 3'(face), send_position[face], 2'b00, send_cube[face]};
      end
      if (release_copy_grant[face]) begin
        copy_face |= block_source_face[face];
        copy_index |= block_source_position[face];
        copy_tag |= {1'b1, 1'(face % 2), block_cube[face]};
      end
      if (copy_grant[face]) begin
        copy_face |= 3'(face);
        copy_index |= receive_position[face];
        copy_tag |= {2'b00, receive_cube[face]};
      end
    end
  end

  assign read_issue = (release_read_grant | add_grant | send_grant) != '0;
  assign copy_valid = (release_copy_grant | copy_grant) != '0;
  assign copy_forward = copy_tag[TAG_FORWARD];
  assign copy_column = copy_face[2:1];

  // ISSUE REGISTER
  // The read request and its tag leave the decision through a register, so
  // the arbiter drives no clock-gate enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    request_entry <= read_entry;
  end

  // Every tag ends in the cube address that is read, so the request takes
  // its address from the entry and has no register of its own.
  assign request_addr = request_entry[CUBE_ADDR_BITS-1:0];

  // TAG QUEUE
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_add;
  logic [2:0]            head_face;
  logic [1:0]            head_column;
  logic                  head_forward;
  logic                  head_ready;

  hxe_tag_queue #(
    .DEPTH (TAG_QUEUE_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_tag_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (request_valid),
    .push_entry (request_entry),
    .pop        (read_take),
    .head_valid (head_valid),
    .head       (head)
  );

  assign head_add = head[ENTRY_BITS-1];
  assign head_face = head[ENTRY_BITS-2 -: 3];
  assign head_column = head_face[2:1];
  assign head_forward = head[TAG_FORWARD];

  // READ DATA DECISION
  // A stage goes out at once. An add waits for its arrival slot and, unless
  // it is forwarded, for a write-buffer entry.
  assign head_ready = !head_add | (slot_free[head_column] & (head_forward | entry_free));
  assign read_take = read_valid & head_valid & head_ready;

  assign data_valid = read_take;
  assign data_add = head_add;
  assign data_face = head_face;
  assign data_index = head[TAG_BITS +: SLAB_INDEX_BITS];
  assign data_tag = head[TAG_BITS-1:0];

  // SLOT AND ENTRY BOOKING
  // Adds come only in the fold and copies only in the unfold, so at most one
  // booking is made a cycle.
  logic [SLOT_SPAN-1:0] slot_claim;
  logic                 entry_claim;

  always_comb begin
    slot_claim = '0;
    if (read_take && head_add) begin
      slot_claim[arrival_offset(head_column)] = 1'b1;
    end
    if (copy_valid) begin
      slot_claim[arrival_offset(copy_column)] = 1'b1;
    end
  end

  assign entry_claim = (read_take & head_add & !head_forward) | (copy_valid & !copy_forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      write_free <= FREE_BITS'(WRITE_BUFFER_DEPTH);
      outstanding <= '0;
      queued <= '0;
    end else begin
      occupied <= (occupied | slot_claim) >> 1;
      write_free <= write_free - FREE_BITS'(entry_claim) + FREE_BITS'(write_released);
      outstanding <= outstanding + OUTSTANDING_BITS'(request_valid) - OUTSTANDING_BITS'(read_take);
      queued <= queued + QUEUED_BITS'(request_valid) - QUEUED_BITS'(request_sent);
    end
  end

  // ROUND-ROBIN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_first <= '1;
      add_first <= '1;
      send_first <= '1;
      copy_first <= '1;
    end else begin
      if (block_advance != '0) begin
        release_first <= after(block_advance);
      end
      if (add_grant != '0) begin
        add_first <= after(add_grant);
      end
      if (send_grant != '0) begin
        send_first <= after(send_grant);
      end
      if (copy_grant != '0) begin
        copy_first <= after(copy_grant);
      end
    end
  end

  // RECEIVED WORDS
  for (genvar face = 0; face < FACES; face++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        received[face] <= '0;
      end else begin
        received[face] <= received[face] + 9'(received_pulse[face]);
      end
    end
  end

  // ACCEPTED WRITES
  for (genvar column = 0; column < 3; column++) begin : g_written
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        accepted[column] <= '0;
        written[column] <= 1'b0;
      end else begin
        if (write_accepted && write_column == 2'(column)) begin
          accepted[column] <= accepted[column] + 10'd1;
        end
        written[column] <= accepted[column] == column_writes(unfold, column);
      end
    end
  end

  // EXCHANGE DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running & (&written) & (&tx_done) & (outstanding == '0) & !request_valid & !done;
      if (start) begin
        running <= 1'b1;
      end else if (done) begin
        running <= 1'b0;
      end
    end
  end

  // CHECKS
  single_booking: assert property (@(posedge clk) !rst_n || !(read_take && head_add && copy_valid));
  tag_for_every_word: assert property (@(posedge clk) !rst_n || !read_valid || head_valid);
  entry_reserved: assert property (@(posedge clk) !rst_n || !entry_claim || entry_free);

endmodule
