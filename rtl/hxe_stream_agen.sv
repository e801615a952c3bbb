// Cube address and position generator for one stream of a face's pass.
module hxe_stream_agen
  import hxe_pkg::*;
#(
  parameter logic [1:0] AXIS = AXIS_X,
  parameter logic       MINUS = 1'b0,
  parameter logic [1:0] KIND = 2'd0          // 0 send, 1 receive, 2 forwarded block
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       unfold,
  input  logic                       advance,
  output logic                       valid,
  output logic [SLAB_INDEX_BITS-1:0] position,
  output logic [CUBE_ADDR_BITS-1:0]  cube,
  output logic                       source_minus,     // block: the producing face is the - face
  output logic [SLAB_INDEX_BITS-1:0] source_position   // block: position in its receive order
);

  localparam logic [1:0] KIND_SEND = 2'd0;
  localparam logic [1:0] KIND_RECEIVE = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  // COORDINATE SETS
  localparam logic [2:0] SET_ALL = 3'd0;         // 0 to 15
  localparam logic [2:0] SET_OWNED = 3'd1;       // 1 to 14
  localparam logic [2:0] SET_INNER = 3'd2;       // 2 to 13
  localparam logic [2:0] SET_HALO = 3'd3;        // 0 and 15
  localparam logic [2:0] SET_BOUNDARY = 3'd4;    // 1 and 14

  function automatic logic [3:0] set_first(input logic [2:0] set);
    case (set)
      SET_OWNED, SET_BOUNDARY: return 4'd1;
      SET_INNER: return 4'd2;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] set_last(input logic [2:0] set);
    case (set)
      SET_OWNED, SET_BOUNDARY: return 4'd14;
      SET_INNER: return 4'd13;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [3:0] set_step(input logic [2:0] set);
    case (set)
      SET_HALO: return 4'd15;
      SET_BOUNDARY: return 4'd13;
      default: return 4'd1;
    endcase
  endfunction

  // SEGMENTS OF EACH SEND ORDER
  // A segment is an outer and an inner coordinate loop. The x pass loops
  // cz over cy, except segment 1 (cy over cz); y loops cz over cx; z loops
  // cy over cx.
  function automatic logic [2:0] outer_set(input logic unfold_pass, input logic [1:0] segment);
    case (AXIS)
      AXIS_X: return (segment == 2'd0) ? SET_ALL : SET_HALO;
      AXIS_Y: begin
        case (segment)
          2'd0: return SET_OWNED;
          2'd1: return unfold_pass ? SET_HALO : SET_OWNED;
          2'd2: return SET_HALO;
          default: return unfold_pass ? SET_OWNED : SET_HALO;
        endcase
      end
      default: return (segment == 2'd0) ? SET_INNER : SET_BOUNDARY;
    endcase
  endfunction

  function automatic logic [2:0] inner_set(input logic unfold_pass, input logic [1:0] segment);
    case (AXIS)
      AXIS_X: return (segment == 2'd0) ? SET_OWNED : SET_ALL;
      AXIS_Y: begin
        case (segment)
          2'd0: return SET_INNER;
          2'd1: return unfold_pass ? SET_INNER : SET_BOUNDARY;
          2'd2: return SET_BOUNDARY;
          default: return unfold_pass ? SET_BOUNDARY : SET_INNER;
        endcase
      end
      default: return SET_OWNED;
    endcase
  endfunction

  function automatic logic [SLAB_INDEX_BITS-1:0] segment_start(input logic unfold_pass, input logic [1:0] segment);
    case (AXIS)
      AXIS_X: return (segment == 2'd0) ? 8'd0 : 8'd224;
      AXIS_Y: begin
        case (segment)
          2'd0: return 8'd0;
          2'd1: return 8'd168;
          2'd2: return unfold_pass ? 8'd192 : 8'd196;
          default: return unfold_pass ? 8'd196 : 8'd200;
        endcase
      end
      default: return (segment == 2'd0) ? 8'd0 : 8'd168;
    endcase
  endfunction

  // Segments that the stream visits. Sends skip the forwarded block, adds
  // skip the forwarded tail, copies take every received word.
  function automatic logic [3:0] segment_mask(input logic unfold_pass);
    case (KIND)
      KIND_SEND: begin
        case (AXIS)
          AXIS_X: return unfold_pass ? 4'b0001 : 4'b0011;
          AXIS_Y: return 4'b1001;
          default: return unfold_pass ? 4'b0011 : 4'b0001;
        endcase
      end
      KIND_RECEIVE: begin
        case (AXIS)
          AXIS_X: return unfold_pass ? 4'b0011 : 4'b0001;
          AXIS_Y: return unfold_pass ? 4'b1111 : 4'b0011;
          default: return 4'b0011;
        endcase
      end
      default: begin
        case (AXIS)
          AXIS_X: return unfold_pass ? 4'b0010 : 4'b0000;
          AXIS_Y: return 4'b0110;
          default: return unfold_pass ? 4'b0000 : 4'b0010;
        endcase
      end
    endcase
  endfunction

  // Index of the face's own axis: the sent plane, or the target plane of a
  // received word.
  function automatic logic [3:0] axis_index(input logic unfold_pass);
    logic target;
    target = (KIND == KIND_RECEIVE);
    if (unfold_pass ^ target) begin
      return MINUS ? 4'd1 : 4'd14;
    end
    return MINUS ? 4'd0 : 4'd15;
  endfunction

  // STATE
  logic [1:0] segment;
  logic [3:0] outer;
  logic [3:0] inner;
  logic       plane;             // low bit of the own-axis coordinate

  // NEXT ELEMENT
  logic [3:0] mask;
  logic [1:0] first_segment;
  logic [1:0] later_segment;
  logic       later_found;
  logic       inner_last;
  logic       outer_last;
  logic       next_valid;
  logic [1:0] next_segment;
  logic [3:0] next_outer;
  logic [3:0] next_inner;
  logic [SLAB_INDEX_BITS-1:0] next_position;
  logic       next_plane;

  assign mask = segment_mask(unfold);

  always_comb begin
    first_segment = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (mask[s]) begin
        first_segment = 2'(s);
      end
    end
  end

  always_comb begin
    later_segment = segment;
    later_found = 1'b0;
    for (int s = 3; s >= 0; s--) begin
      if (mask[s] && 2'(s) > segment) begin
        later_segment = 2'(s);
        later_found = 1'b1;
      end
    end
  end

  assign inner_last = inner == set_last(inner_set(unfold, segment));
  assign outer_last = outer == set_last(outer_set(unfold, segment));

  always_comb begin
    next_valid = valid;
    next_segment = segment;
    next_outer = outer;
    next_inner = inner;
    next_position = position + 8'd1;
    if (start) begin
      next_valid = mask != 4'b0000;
      next_segment = first_segment;
      next_outer = set_first(outer_set(unfold, first_segment));
      next_inner = set_first(inner_set(unfold, first_segment));
      next_position = segment_start(unfold, first_segment);
    end else if (!inner_last) begin
      next_inner = inner + set_step(inner_set(unfold, segment));
    end else if (!outer_last) begin
      next_inner = set_first(inner_set(unfold, segment));
      next_outer = outer + set_step(outer_set(unfold, segment));
    end else if (later_found) begin
      next_segment = later_segment;
      next_outer = set_first(outer_set(unfold, later_segment));
      next_inner = set_first(inner_set(unfold, later_segment));
      next_position = segment_start(unfold, later_segment);
    end else begin
      next_valid = 1'b0;
    end
  end

  // CUBE OF THE NEXT ELEMENT
  logic [3:0] next_x;
  logic [3:0] next_y;
  logic [3:0] next_z;
  logic [3:0] plane_index;

  assign plane_index = axis_index(unfold);
  assign next_plane = plane_index[0];

  always_comb begin
    next_x = axis_index(unfold);
    next_y = next_inner;
    next_z = next_outer;
    case (AXIS)
      AXIS_X: begin
        next_x = axis_index(unfold);
        if (next_segment == 2'd1) begin
          next_y = next_outer;
          next_z = next_inner;
        end
      end
      AXIS_Y: begin
        next_x = next_inner;
        next_y = axis_index(unfold);
        next_z = next_outer;
      end
      default: begin
        next_x = next_inner;
        next_y = next_outer;
        next_z = axis_index(unfold);
      end
    endcase
  end

  // SOURCE OF A BLOCK WORD
  // The block word comes from the face of the previous pass on the same side
  // as the word's coordinate on that pass's axis, at the word's position in
  // that face's receive order.
  logic                       next_source_minus;
  logic [SLAB_INDEX_BITS-1:0] next_source_position;
  logic                       high_plane;

  assign high_plane = !MINUS;

  // FIXED SOURCE BITS
  // Block sources lie in 192 to 223 on x (bit 0 is the plane), 182 to 255 or
  // 168 to 239 on y (plus or minus face) and 198 to 223 or 196 to 211 on z.
  // The bits that are the same over a face's range are tied off, not stored.
  function automatic logic [SLAB_INDEX_BITS-1:0] source_fixed();
    case (AXIS)
      AXIS_X: return 8'b1110_0001;
      AXIS_Y: return MINUS ? 8'b1010_0000 : 8'b1000_0000;
      default: return 8'b1110_0000;
    endcase
  endfunction

  function automatic logic [SLAB_INDEX_BITS-1:0] source_ones();
    case (AXIS)
      AXIS_X: return MINUS ? 8'b1100_0000 : 8'b1100_0001;
      AXIS_Y: return MINUS ? 8'b1010_0000 : 8'b1000_0000;
      default: return 8'b1100_0000;
    endcase
  endfunction

  localparam logic [SLAB_INDEX_BITS-1:0] SOURCE_FIXED = source_fixed();
  localparam logic [SLAB_INDEX_BITS-1:0] SOURCE_ONES = source_ones();

  always_comb begin
    next_source_minus = 1'b0;
    next_source_position = '0;
    if (KIND == KIND_BLOCK) begin
      case (AXIS)
        AXIS_X: begin
          // unfold y to x: cz over cx at cy 15 or 0
          next_source_minus = !next_y[3];
          if (next_z == 4'd0 || next_z == 4'd15) begin
            next_source_position = 8'd192 + {6'd0, next_z[3], high_plane};
          end else begin
            next_source_position = 8'd194 + {3'd0, next_z, high_plane};
          end
        end
        AXIS_Y: begin
          if (unfold) begin
            // unfold z to y: cy 14 or 1 over cx 1-14
            next_source_minus = !next_z[3];
            next_source_position = (high_plane ? 8'd181 : 8'd167) + {4'd0, next_x};
          end else begin
            // fold x to y: cy 15 or 0 over cz
            next_source_minus = !next_x[3];
            next_source_position = (high_plane ? 8'd240 : 8'd224) + {4'd0, next_z};
          end
        end
        default: begin
          // fold y to z: cz 15 or 0, cx 1 and 14 first, then cx 2-13
          next_source_minus = !next_y[3];
          if (next_x == 4'd1 || next_x == 4'd14) begin
            next_source_position = 8'd196 + {6'd0, high_plane, next_x[3]};
          end else begin
            next_source_position = (high_plane ? 8'd210 : 8'd198) + {4'd0, next_x};
          end
        end
      endcase
    end
  end

  // REGISTERS
  logic load;

  assign load = start | (advance & valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      segment <= next_segment;
      outer <= next_outer;
      inner <= next_inner;
      position <= next_position;
      plane <= next_plane;
    end
  end

  // CUBE ADDRESS
  // The own-axis coordinate is 14 or 15 on a plus face and 0 or 1 on a minus
  // face, so only its low bit is stored. On the y and z axes the loop
  // coordinates are the cube's other two coordinates and are not stored twice.
  localparam logic [2:0] PLANE_HIGH = MINUS ? 3'b000 : 3'b111;

  if (AXIS == AXIS_X) begin : g_cube_x
    logic [3:0] y;
    logic [3:0] z;

    always_ff @(posedge clk) begin
      if (load) begin
        y <= next_y;
        z <= next_z;
      end
    end

    assign cube = {z, y, PLANE_HIGH, plane};
  end else if (AXIS == AXIS_Y) begin : g_cube_y
    assign cube = {outer, PLANE_HIGH, plane, inner};
  end else begin : g_cube_z
    assign cube = {PLANE_HIGH, plane, outer, inner};
  end

  // BLOCK SOURCE
  if (KIND == KIND_BLOCK) begin : g_source
    always_ff @(posedge clk) begin
      if (load) begin
        source_minus <= next_source_minus;
      end
    end

    for (genvar bit_index = 0; bit_index < SLAB_INDEX_BITS; bit_index++) begin : g_bit
      if (SOURCE_FIXED[bit_index]) begin : g_fixed
        assign source_position[bit_index] = SOURCE_ONES[bit_index];
      end else begin : g_held
        logic held;

        always_ff @(posedge clk) begin
          if (load) begin
            held <= next_source_position[bit_index];
          end
        end

        assign source_position[bit_index] = held;
      end
    end
  end else begin : g_no_source
    assign source_minus = 1'b0;
    assign source_position = '0;
  end

endmodule
