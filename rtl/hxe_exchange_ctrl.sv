// Core-side command handling, exchange and BIST state, and the status bits.
module hxe_exchange_ctrl
  import hxe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // COMMANDS
  input  logic             command_take,
  input  logic [8:0]       command_payload,   // {bist, unfold, fold, face enables}

  // EXCHANGE
  input  logic             exchange_done,
  output logic             ctl_start,
  output logic             ctl_unfold,
  output logic             ctl_active,
  output logic [FACES-1:0] ctl_enable,

  // BIST
  input  logic [FACES-1:0] face_bist_busy,
  input  logic [FACES-1:0] face_bist_done,
  input  logic [FACES-1:0] face_bist_fail,
  output logic             bist_start,

  // STATUS
  output logic [3:0]       exchange_status,   // {rejected, unfold done, fold done, busy}
  output logic [7:0]       bist_status,       // {fail per face, done, busy}
  output logic             core_in_reset
);

  // COMMAND DECODE
  logic command_bist;
  logic command_unfold;
  logic command_fold;
  logic command_any;
  logic idle;
  logic accept;
  logic refuse;

  assign command_bist = command_payload[8];
  assign command_unfold = command_payload[7];
  assign command_fold = command_payload[6];
  assign command_any = command_bist | command_unfold | command_fold;

  logic exchange_busy;
  logic bist_busy;

  // The status busy flags cover the running flags (set on the same edge,
  // cleared one edge later), so the core takes a command only when the
  // status shows no exchange and no BIST.
  assign idle = !exchange_busy & !bist_busy;
  assign accept = command_take & command_any & idle;
  assign refuse = command_take & command_any & !idle;

  // EXCHANGE STATE
  // STATUS.BUSY (exchange_busy) falls one edge after FOLD_DONE or UNFOLD_DONE
  // rises, so that a reader who sees BUSY low through the synchronizers also
  // sees the done bit; ctl_active, which the partitions use, falls with the
  // done bit.
  logic rejected;
  logic fold_done;
  logic unfold_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start <= 1'b0;
      ctl_unfold <= 1'b0;
      ctl_active <= 1'b0;
      ctl_enable <= '0;
      exchange_busy <= 1'b0;
      rejected <= 1'b0;
      fold_done <= 1'b0;
      unfold_done <= 1'b0;
    end else begin
      ctl_start <= accept & !command_bist;
      if (accept) begin
        rejected <= 1'b0;
        fold_done <= 1'b0;
        unfold_done <= 1'b0;
      end
      if (refuse) begin
        rejected <= 1'b1;
      end
      if (accept && !command_bist) begin
        exchange_busy <= 1'b1;
      end else if (fold_done || unfold_done) begin
        exchange_busy <= 1'b0;
      end
      if (accept && !command_bist) begin
        ctl_active <= 1'b1;
        ctl_unfold <= command_unfold;
        ctl_enable <= command_payload[FACES-1:0];
      end
      if (exchange_done) begin
        ctl_active <= 1'b0;
        ctl_enable <= '0;
        fold_done <= !ctl_unfold;
        unfold_done <= ctl_unfold;
      end
    end
  end

  // BIST STATE
  // A face's done flag from the last run stays up until it sees the new
  // start, so a run ends only after every face has shown busy.
  logic             bist_running;
  logic [FACES-1:0] bist_busy_seen;
  logic [FACES-1:0] bist_busy_face;
  logic [FACES-1:0] bist_done_face;
  logic [FACES-1:0] bist_fail_face;
  logic [FACES-1:0] bist_fail;
  logic             bist_finish;
  logic             bist_finished;
  logic             bist_done;

  always_ff @(posedge clk) begin
    bist_busy_face <= face_bist_busy;
    bist_done_face <= face_bist_done;
    bist_fail_face <= face_bist_fail;
  end

  assign bist_finish = bist_running & !bist_finished & (&bist_busy_seen) & (&bist_done_face) & !(|bist_busy_face);

  // The fail flags are set a cycle before DONE, so that a reader who sees
  // DONE through the synchronizers also sees the flags, and BIST_STATUS.BUSY
  // (bist_busy) falls a cycle after DONE rises, so that a reader who sees
  // BUSY low also sees DONE.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_busy <= 1'b0;
      bist_running <= 1'b0;
      bist_busy_seen <= '0;
      bist_finished <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_start <= accept & command_bist;
      bist_finished <= bist_finish;
      if (accept && command_bist) begin
        bist_busy <= 1'b1;
      end else if (bist_done) begin
        bist_busy <= 1'b0;
      end
      if (accept && command_bist) begin
        bist_running <= 1'b1;
        bist_busy_seen <= '0;
        bist_done <= 1'b0;
        bist_fail <= '0;
      end else if (bist_running) begin
        bist_busy_seen <= bist_busy_seen | bist_busy_face;
      end
      if (bist_finish) begin
        bist_fail <= bist_fail_face;
      end
      if (bist_finished) begin
        bist_running <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  assign exchange_status = {rejected, unfold_done, fold_done, exchange_busy};
  assign bist_status = {bist_fail, bist_done, bist_busy};

endmodule
