module seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        sts_busy,
  output logic        sts_lock,
  output logic        sts_irq,

  output logic        reg_commit,
  output logic        acq_latch,
  input  logic [31:0] csr_rdata,
  input  logic        cmd_write,
  input  logic [6:0]  cmd,
  input  logic [5:0]  irq_clear,
  input  logic [2:0]  skew_write,
  input  logic [5:0]  irq_enable_next,
  input  logic [23:0] acq_limit,
  output logic [5:0]  irq_status,
  output logic [2:0]  state,
  output logic [24:0] sets_taken,
  input  logic [15:0] drop_gray,
  output logic [15:0] drop_gray_sync,
  input  logic        rec_abort,
  output logic        rec_abort_sync,

  input  logic        set_valid,
  output logic        front_valid,
  output logic        front_first,
  output logic        acq_start,
  output logic        acq_stop,
  input  logic        front_busy,
  input  logic [7:0]  bank_busy,

  output logic        cmd_search,
  output logic        cmd_track,
  output logic        cmd_stop,
  output logic [2:0]  skew_wr,
  input  logic [1:0]  corr_mode,
  input  logic [2:0]  lock,
  input  logic        search_done,

  output logic        start_clear,
  output logic        start_readout,
  output logic        readout_abort,
  input  logic        clear_done,
  input  logic        readout_done,
  input  logic        readout_busy,
  input  logic        rec_stopped,

  output logic        en_corr,
  output logic        en_front,
  output logic        en_csr,
  output logic        en_out,
  output logic [3:0]  en_bank
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ACQUIRE = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] CLEAR = 3'd3;
  localparam logic [2:0] READOUT = 3'd4;

  localparam logic [1:0] CORR_IDLE = 2'd0;
  localparam logic [1:0] CORR_SEARCH = 2'd1;
  localparam logic [1:0] CORR_TRACK = 2'd2;

  localparam int IRQ_ACQ_DONE = 0;
  localparam int IRQ_CLEAR_DONE = 1;
  localparam int IRQ_READOUT_DONE = 2;
  localparam int IRQ_SEARCH_DONE = 3;
  localparam int IRQ_READOUT_ABORT = 4;
  localparam int IRQ_CMD_REJECTED = 5;

  // register handshake
  // The request pin feeds the CSR gate enable directly, so regs captures the
  // request at the next edge and the write and acknowledge follow one edge
  // later.
  logic       armed;
  logic [1:0] stage;
  logic       access_start;

  assign access_start = reg_req & armed & ~|stage;
  assign reg_commit = stage[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      stage <= 2'b00;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      armed <= ~reg_req | (armed & ~access_start);
      stage <= {stage[0], access_start};
      reg_ack <= stage[1];
      reg_rdata <= stage[1] ? csr_rdata : 32'd0;
    end
  end

  // status synchronizers
  sync_2ff #(.WIDTH(16)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_abort_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_abort),
    .q     (rec_abort_sync)
  );

  // command acceptance
  logic one_bit;
  logic take_acq_start;
  logic take_acq_stop;
  logic take_clear;
  logic take_readout;
  logic take_search;
  logic take_track;
  logic take_corr_stop;
  logic take_any;
  logic take_skew;
  logic corr_idle;

  assign one_bit = (cmd != 7'd0) && ((cmd & (cmd - 7'd1)) == 7'd0);
  assign corr_idle = corr_mode == CORR_IDLE;

  assign take_acq_start = cmd_write & one_bit & cmd[0] & (state == IDLE);
  assign take_acq_stop = cmd_write & one_bit & cmd[1] & (state == ACQUIRE);
  assign take_clear = cmd_write & one_bit & cmd[2] & (state == IDLE);
  assign take_readout = cmd_write & one_bit & cmd[3] & (state == IDLE);
  assign take_search = cmd_write & one_bit & cmd[4] & (corr_idle | (corr_mode == CORR_TRACK));
  assign take_track = cmd_write & one_bit & cmd[5] & corr_idle;
  assign take_corr_stop = cmd_write & one_bit & cmd[6];
  assign take_any = take_acq_start | take_acq_stop | take_clear | take_readout | take_search | take_track | take_corr_stop;
  assign take_skew = (|skew_write) & corr_idle;

  assign acq_latch = take_acq_start;

  // acquisition set counting
  logic taking;
  logic last_set;

  assign front_valid = set_valid & taking;
  assign last_set = front_valid && (sets_taken == {1'b0, acq_limit});

  // end of DRAIN, CLEAR and READOUT
  // An operation ends only after front, banks and readout have reported
  // idle in three consecutive cycles, which covers the registered busy
  // flags and the hand-off from the front to the banks.
  logic       finishing;
  logic [1:0] quiet;
  logic       units_idle;
  logic       winding;
  logic       settled;

  assign units_idle = ~front_busy & ~|bank_busy & ~readout_busy;
  assign winding = (state == DRAIN) | finishing;
  assign settled = winding & units_idle & (quiet == 2'd2);

  // readout abort
  // Only a stop that begins during READOUT aborts it, so a readout accepted
  // while the record FIFO still finishes an earlier exchange waits for it.
  // The state returns to IDLE at once and the reads still in flight drain
  // behind the open OUT and BANK gates.
  logic rec_stopped_before;
  logic abort_now;

  assign abort_now = (state == READOUT) & ~finishing & ~readout_done & rec_stopped & ~rec_stopped_before;

  // state
  logic [2:0] state_next;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_acq_start) begin
          state_next = ACQUIRE;
        end else if (take_clear) begin
          state_next = CLEAR;
        end else if (take_readout) begin
          state_next = READOUT;
        end
      end
      ACQUIRE: begin
        if (take_acq_stop | last_set) begin
          state_next = DRAIN;
        end
      end
      READOUT: begin
        if (settled | abort_now) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (settled) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      taking <= 1'b0;
      front_first <= 1'b0;
      sets_taken <= 25'd0;
      acq_start <= 1'b0;
      acq_stop <= 1'b0;
      start_clear <= 1'b0;
      start_readout <= 1'b0;
      readout_abort <= 1'b0;
      finishing <= 1'b0;
      quiet <= 2'd0;
      rec_stopped_before <= 1'b0;
    end else begin
      state <= state_next;
      acq_start <= take_acq_start;
      acq_stop <= take_acq_stop;
      start_clear <= take_clear;
      start_readout <= take_readout;
      readout_abort <= abort_now;
      rec_stopped_before <= rec_stopped;

      // the front sees acq_start one edge before the first set
      if (acq_start) begin
        taking <= 1'b1;
      end else if (take_acq_stop | last_set) begin
        taking <= 1'b0;
      end

      if (take_acq_start) begin
        front_first <= 1'b1;
        sets_taken <= 25'd0;
      end else if (front_valid) begin
        front_first <= 1'b0;
        sets_taken <= sets_taken + 25'd1;
      end

      if (state_next == IDLE) begin
        finishing <= 1'b0;
      end else if (clear_done | readout_done) begin
        finishing <= 1'b1;
      end

      if (winding & units_idle & (quiet != 2'd2)) begin
        quiet <= quiet + 2'd1;
      end else begin
        quiet <= 2'd0;
      end
    end
  end

  // correlator commands and skew writes
  logic corr_need;
  logic corr_need_late;

  assign corr_need = cmd_search | cmd_track | cmd_stop | (|skew_wr) | ~corr_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_search <= 1'b0;
      cmd_track <= 1'b0;
      cmd_stop <= 1'b0;
      skew_wr <= 3'b000;
      corr_need_late <= 1'b0;
    end else begin
      cmd_search <= take_search;
      cmd_track <= take_track;
      cmd_stop <= take_corr_stop;
      skew_wr <= take_skew ? skew_write : 3'b000;
      corr_need_late <= corr_need;
    end
  end

  // interrupts
  logic [5:0] irq_event;
  logic [5:0] irq_next;
  logic       leaving;

  assign leaving = (state != IDLE) & (state_next == IDLE);

  assign irq_event[IRQ_ACQ_DONE] = leaving & (state == DRAIN);
  assign irq_event[IRQ_CLEAR_DONE] = leaving & (state == CLEAR);
  assign irq_event[IRQ_READOUT_DONE] = leaving & (state == READOUT) & ~abort_now;
  assign irq_event[IRQ_SEARCH_DONE] = search_done;
  assign irq_event[IRQ_READOUT_ABORT] = abort_now;
  assign irq_event[IRQ_CMD_REJECTED] = cmd_write & ~take_any;

  assign irq_next = (irq_status & ~irq_clear) | irq_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 6'd0;
      sts_busy <= 1'b0;
      sts_lock <= 1'b0;
      sts_irq <= 1'b0;
    end else begin
      irq_status <= irq_next;
      sts_busy <= (state_next != IDLE) | (corr_mode == CORR_SEARCH);
      sts_lock <= &lock;
      sts_irq <= |(irq_next & irq_enable_next);
    end
  end

  // regional clock gate enables
  // Each enable rises with the command that needs its region and falls one
  // cycle after the region is left, so a one-cycle pulse inside it clears.
  // OUT and BANK also stay open while the readout drains an aborted read.
  // Every gate is open during reset, because a simulator that acts on clock
  // edges applies an asynchronous reset only when the region is clocked.
  logic front_region;
  logic front_region_next;
  logic out_region;
  logic out_region_next;

  assign front_region = (state == ACQUIRE) | (state == DRAIN);
  assign front_region_next = (state_next == ACQUIRE) | (state_next == DRAIN);
  assign out_region = (state == CLEAR) | (state == READOUT);
  assign out_region_next = (state_next == CLEAR) | (state_next == READOUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_corr <= 1'b1;
      en_front <= 1'b1;
      en_csr <= 1'b1;
      en_out <= 1'b1;
      en_bank <= 4'b1111;
    end else begin
      en_corr <= take_search | take_track | take_corr_stop | take_skew | corr_need | corr_need_late;
      en_front <= front_region_next | front_region;
      en_csr <= access_start | stage[0];
      en_out <= out_region_next | out_region | readout_busy;
      en_bank <= {4{(state_next != IDLE) | (state != IDLE) | readout_busy}};
    end
  end

endmodule
