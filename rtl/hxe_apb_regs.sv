// APB register file in the pclk domain.
module hxe_apb_regs (
  input  logic             pclk,
  input  logic             rst_n,             // synchronized APB reset

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // COMMANDS TO THE CORE
  output logic             command_send,
  output logic [8:0]       command_payload,   // {bist, unfold, fold, face enables}
  input  logic             command_pending,

  // CORE STATUS, UNSYNCHRONIZED
  input  logic [3:0]       exchange_status,   // {rejected, unfold done, fold done, busy}
  input  logic [7:0]       bist_status,       // {fail per face, done, busy}
  input  logic             core_in_reset
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_FACE_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h00C;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4858_4501;
  localparam logic [31:0] FIELD_BITS = 32'h0000_3F3F;        // bits that some field sets
  localparam logic [31:0] ID_ONLY_BITS = ID_VALUE & ~FIELD_BITS;

  // STATUS SYNCHRONIZERS
  logic [12:0] status_seen;
  logic [3:0]  exchange_seen;
  logic [7:0]  bist_seen;
  logic        core_in_reset_seen;

  hxe_sync #(
    .WIDTH (13)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     ({core_in_reset, bist_status, exchange_status}),
    .q     (status_seen)
  );

  assign exchange_seen = status_seen[3:0];
  assign bist_seen = status_seen[11:4];
  assign core_in_reset_seen = status_seen[12];

  // DECODE
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_face_enable;
  logic       hit_bist_ctrl;
  logic       hit_bist_status;
  logic       hit_id;
  logic       hit_any;
  logic       read_only;
  logic       command_write;
  logic       command_bits_valid;
  logic       command_refused;
  logic [5:0] face_enable;
  logic [31:0] status_value;
  logic [31:0] bist_value;
  logic [31:0] read_value;
  logic       error;

  assign hit_ctrl = apb_paddr == ADDR_CTRL;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_face_enable = apb_paddr == ADDR_FACE_ENABLE;
  assign hit_bist_ctrl = apb_paddr == ADDR_BIST_CTRL;
  assign hit_bist_status = apb_paddr == ADDR_BIST_STATUS;
  assign hit_id = apb_paddr == ADDR_ID;
  assign hit_any = hit_ctrl | hit_status | hit_face_enable | hit_bist_ctrl | hit_bist_status | hit_id;
  assign read_only = hit_status | hit_bist_status | hit_id;

  assign command_write = apb_pwrite & (hit_ctrl | hit_bist_ctrl);
  assign command_bits_valid = hit_ctrl ? (apb_pwdata[0] ^ apb_pwdata[1]) : apb_pwdata[0];
  assign command_refused = !command_bits_valid | command_pending | core_in_reset_seen;

  assign error = !hit_any | (apb_pwrite & read_only) | (command_write & command_refused);

  // READ VALUES
  // Core status reads as 0 while the core is in reset.
  always_comb begin
    status_value = '0;
    bist_value = '0;
    if (core_in_reset_seen) begin
      status_value[4] = 1'b1;
    end else begin
      status_value[3:0] = exchange_seen;
      status_value[5] = command_pending;
      bist_value[1:0] = bist_seen[1:0];
      bist_value[13:8] = bist_seen[7:2];
    end
  end

  always_comb begin
    read_value = '0;
    if (hit_status) begin
      read_value = status_value;
    end
    if (hit_face_enable) begin
      read_value[5:0] = face_enable;
    end
    if (hit_bist_status) begin
      read_value = bist_value;
    end
    if (hit_id) begin
      read_value = ID_VALUE;
    end
  end

  // ACCESS REGISTERS
  // The response is decoded in every cycle from the address, which APB holds
  // from the setup phase to the end of the access, and is presented from
  // flops. The status synchronizers' second stage is clear in the APB reset
  // and refills at the first edge after it, so the response flops first hold
  // a decode of the refilled status at the second edge. pready rises there,
  // two registers behind the reset, and no access is answered or command sent
  // from a decode made in reset or from the cleared synchronizers.
  logic        ready_first;
  logic        ready;
  logic        error_held;
  logic        command_held;
  logic        face_enable_held;
  logic [5:0]  read_low_held;      // bits 5 to 0
  logic [5:0]  read_high_held;     // bits 13 to 8
  logic        read_id_held;
  logic        access;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready_first <= 1'b0;
      ready <= 1'b0;
      error_held <= 1'b0;
      command_held <= 1'b0;
      face_enable_held <= 1'b0;
      read_low_held <= '0;
      read_high_held <= '0;
      read_id_held <= 1'b0;
    end else begin
      ready_first <= 1'b1;
      ready <= ready_first;
      error_held <= error;
      command_held <= command_write & !error;
      face_enable_held <= apb_pwrite & hit_face_enable;
      read_low_held <= apb_pwrite ? '0 : read_value[5:0];
      read_high_held <= apb_pwrite ? '0 : read_value[13:8];
      read_id_held <= !apb_pwrite & hit_id;
    end
  end

  assign access = apb_psel & apb_penable & ready;

  // WRITES
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      face_enable <= 6'h3F;
    end else if (access && face_enable_held) begin
      face_enable <= apb_pwdata[5:0];
    end
  end

  assign command_send = access & command_held;
  assign command_payload = {hit_bist_ctrl, apb_pwdata[1] & hit_ctrl, apb_pwdata[0] & hit_ctrl, face_enable};

  logic unused_write_bits;

  assign unused_write_bits = ^apb_pwdata[31:6];

  // Read data outside the fields is either 0 or an ID bit, and every ID bit
  // there comes from the one flop that holds an ID read.
  assign apb_prdata = (ID_ONLY_BITS & {32{read_id_held}}) | {18'd0, read_high_held, 2'd0, read_low_held};
  assign apb_pready = ready;
  assign apb_pslverr = error_held;

endmodule
