module etr #(
  parameter int LAGS = 24
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_ch0,
  input  logic [11:0] smp_ch1,
  input  logic [11:0] smp_ch2,
  input  logic [11:0] smp_ch3,
  input  logic [15:0] smp_tag,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        sts_busy,
  output logic        sts_lock,
  output logic        sts_irq,

  input  logic        clk_rd,
  input  logic        rst_rd_n,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,

  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out
);

  assign scan_out = 6'd0;

  // clock roots and resets
  logic core_clk;
  logic smp_clk;
  logic rd_clk;
  logic core_rst_n;
  logic smp_rst_n;
  logic rd_rst_n;

  clk_mux u_mux_core (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clk)
  );

  clk_mux u_mux_smp (
    .clk_func  (clk_smp),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk       (smp_clk)
  );

  clk_mux u_mux_rd (
    .clk_func  (clk_rd),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk       (rd_clk)
  );

  rst_sync u_rst_core (
    .clk       (core_clk),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  rst_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_pin_n (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  rst_sync u_rst_rd (
    .clk       (rd_clk),
    .rst_pin_n (rst_rd_n),
    .test_mode (test_mode),
    .rst_n     (rd_rst_n)
  );

  // regional clock gates
  logic       en_corr;
  logic       en_front;
  logic       en_csr;
  logic       en_out;
  logic [3:0] en_bank;
  logic       corr_clk;
  logic       front_clk;
  logic       csr_clk;
  logic       out_clk;
  logic [3:0] bank_clk;

  clk_gate u_gate_corr (
    .clk     (core_clk),
    .en      (en_corr),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  clk_gate u_gate_front (
    .clk     (core_clk),
    .en      (en_front),
    .scan_en (scan_en),
    .gclk    (front_clk)
  );

  clk_gate u_gate_csr (
    .clk     (core_clk),
    .en      (en_csr),
    .scan_en (scan_en),
    .gclk    (csr_clk)
  );

  clk_gate u_gate_out (
    .clk     (core_clk),
    .en      (en_out),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clk_gate u_gate_bank0 (
    .clk     (core_clk),
    .en      (en_bank[0]),
    .scan_en (scan_en),
    .gclk    (bank_clk[0])
  );

  clk_gate u_gate_bank1 (
    .clk     (core_clk),
    .en      (en_bank[1]),
    .scan_en (scan_en),
    .gclk    (bank_clk[1])
  );

  clk_gate u_gate_bank2 (
    .clk     (core_clk),
    .en      (en_bank[2]),
    .scan_en (scan_en),
    .gclk    (bank_clk[2])
  );

  clk_gate u_gate_bank3 (
    .clk     (core_clk),
    .en      (en_bank[3]),
    .scan_en (scan_en),
    .gclk    (bank_clk[3])
  );

  // sample path
  logic        ingress_w_en;
  logic [63:0] ingress_w_data;
  logic        ingress_w_ready;
  logic [15:0] drop_gray;
  logic        set_valid;
  logic [63:0] set_data;
  logic        smp_hold;

  smp_ingress u_ingress (
    .clk          (smp_clk),
    .rst_n        (smp_rst_n),
    .smp_valid    (smp_valid),
    .smp_ch0      (smp_ch0),
    .smp_ch1      (smp_ch1),
    .smp_ch2      (smp_ch2),
    .smp_ch3      (smp_ch3),
    .smp_tag      (smp_tag),
    .fifo_w_en    (ingress_w_en),
    .fifo_w_data  (ingress_w_data),
    .fifo_w_ready (ingress_w_ready),
    .drop_gray    (drop_gray)
  );

  // the core pops every set at once, so the sample side needs only w_ready
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(64)) u_smp_fifo (
    .wclk      (smp_clk),
    .wrst_n    (smp_rst_n),
    .w_en      (ingress_w_en),
    .w_data    (ingress_w_data),
    .w_ready   (ingress_w_ready),
    .w_space   (),
    .w_empty   (),
    .w_stopped (),
    .rclk      (core_clk),
    .rrst_n    (core_rst_n),
    .r_valid   (set_valid),
    .r_data    (set_data),
    .r_en      (set_valid),
    .r_stopped (smp_hold)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // correlator
  logic [3:0]        polarity;
  logic              track_en;
  logic [3:0]        acq_shift;
  logic [3:0]        track_shift;
  logic              cmd_search;
  logic              cmd_track;
  logic              cmd_stop;
  logic [2:0]        skew_wr;
  logic [9:0]        skew_wdata;
  logic signed [9:0] skew1;
  logic signed [9:0] skew2;
  logic signed [9:0] skew3;
  logic [2:0]        lock;
  logic [2:0]        skew_range;
  logic [1:0]        corr_mode;
  logic              search_done;

  corr #(.LAGS(LAGS)) u_corr (
    .clk         (corr_clk),
    .rst_n       (core_rst_n),
    .in_valid    (set_valid),
    .in_ch0      (set_data[11:0]),
    .in_ch1      (set_data[23:12]),
    .in_ch2      (set_data[35:24]),
    .in_ch3      (set_data[47:36]),
    .in_tag      (set_data[63:48]),
    .polarity    (polarity),
    .acq_shift   (acq_shift),
    .track_shift (track_shift),
    .track_en    (track_en),
    .cmd_search  (cmd_search),
    .cmd_track   (cmd_track),
    .cmd_stop    (cmd_stop),
    .skew_wr     (skew_wr),
    .skew_wdata  (skew_wdata),
    .skew1       (skew1),
    .skew2       (skew2),
    .skew3       (skew3),
    .lock        (lock),
    .range       (skew_range),
    .mode        (corr_mode),
    .search_done (search_done)
  );

  // front
  logic             front_valid;
  logic             front_first;
  logic             acq_start;
  logic             acq_stop;
  logic [7:0]       sat_drop;
  logic [7:0]       upd_valid;
  logic [7:0][8:0]  upd_addr;
  logic [7:0][13:0] upd_value;
  logic [7:0]       upd_two;
  logic             front_busy;
  logic [31:0]      tag_errors;
  logic [31:0]      discards;
  logic [31:0]      sat_drops;
  logic [15:0]      first_tag;

  front u_front (
    .clk        (front_clk),
    .rst_n      (core_rst_n),
    .in_valid   (front_valid),
    .in_first   (front_first),
    .in_ch0     (set_data[11:0]),
    .in_ch1     (set_data[23:12]),
    .in_ch2     (set_data[35:24]),
    .in_ch3     (set_data[47:36]),
    .in_tag     (set_data[63:48]),
    .skew1      (skew1),
    .skew2      (skew2),
    .skew3      (skew3),
    .acq_start  (acq_start),
    .acq_stop   (acq_stop),
    .sat_drop   (sat_drop),
    .upd_valid  (upd_valid),
    .upd_addr   (upd_addr),
    .upd_value  (upd_value),
    .upd_two    (upd_two),
    .busy       (front_busy),
    .tag_errors (tag_errors),
    .discards   (discards),
    .sat_drops  (sat_drops),
    .first_tag  (first_tag)
  );

  // banks, two per record and one clock region per record
  logic             clr_en;
  logic [8:0]       clr_addr;
  logic [7:0]       rd_en;
  logic [8:0]       rd_addr;
  logic [7:0][31:0] rd_data;
  logic [7:0]       rd_data_valid;
  logic [7:0]       bank_busy;

  bank u_bank0 (
    .clk           (bank_clk[0]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[0]),
    .upd_addr      (upd_addr[0]),
    .upd_value     (upd_value[0]),
    .upd_two       (upd_two[0]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[0]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[0]),
    .rd_data_valid (rd_data_valid[0]),
    .busy          (bank_busy[0]),
    .sat_drop      (sat_drop[0])
  );

  bank u_bank1 (
    .clk           (bank_clk[0]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[1]),
    .upd_addr      (upd_addr[1]),
    .upd_value     (upd_value[1]),
    .upd_two       (upd_two[1]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[1]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[1]),
    .rd_data_valid (rd_data_valid[1]),
    .busy          (bank_busy[1]),
    .sat_drop      (sat_drop[1])
  );

  bank u_bank2 (
    .clk           (bank_clk[1]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[2]),
    .upd_addr      (upd_addr[2]),
    .upd_value     (upd_value[2]),
    .upd_two       (upd_two[2]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[2]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[2]),
    .rd_data_valid (rd_data_valid[2]),
    .busy          (bank_busy[2]),
    .sat_drop      (sat_drop[2])
  );

  bank u_bank3 (
    .clk           (bank_clk[1]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[3]),
    .upd_addr      (upd_addr[3]),
    .upd_value     (upd_value[3]),
    .upd_two       (upd_two[3]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[3]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[3]),
    .rd_data_valid (rd_data_valid[3]),
    .busy          (bank_busy[3]),
    .sat_drop      (sat_drop[3])
  );

  bank u_bank4 (
    .clk           (bank_clk[2]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[4]),
    .upd_addr      (upd_addr[4]),
    .upd_value     (upd_value[4]),
    .upd_two       (upd_two[4]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[4]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[4]),
    .rd_data_valid (rd_data_valid[4]),
    .busy          (bank_busy[4]),
    .sat_drop      (sat_drop[4])
  );

  bank u_bank5 (
    .clk           (bank_clk[2]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[5]),
    .upd_addr      (upd_addr[5]),
    .upd_value     (upd_value[5]),
    .upd_two       (upd_two[5]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[5]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[5]),
    .rd_data_valid (rd_data_valid[5]),
    .busy          (bank_busy[5]),
    .sat_drop      (sat_drop[5])
  );

  bank u_bank6 (
    .clk           (bank_clk[3]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[6]),
    .upd_addr      (upd_addr[6]),
    .upd_value     (upd_value[6]),
    .upd_two       (upd_two[6]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[6]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[6]),
    .rd_data_valid (rd_data_valid[6]),
    .busy          (bank_busy[6]),
    .sat_drop      (sat_drop[6])
  );

  bank u_bank7 (
    .clk           (bank_clk[3]),
    .rst_n         (core_rst_n),
    .upd_valid     (upd_valid[7]),
    .upd_addr      (upd_addr[7]),
    .upd_value     (upd_value[7]),
    .upd_two       (upd_two[7]),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en[7]),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data[7]),
    .rd_data_valid (rd_data_valid[7]),
    .busy          (bank_busy[7]),
    .sat_drop      (sat_drop[7])
  );

  // readout and record path
  logic        start_clear;
  logic        start_readout;
  logic        readout_abort;
  logic        out_w_en;
  logic [32:0] out_w_data;
  logic [3:0]  out_w_space;
  logic        out_w_empty;
  logic        rd_hold;
  logic        clear_done;
  logic        readout_done;
  logic        readout_busy;
  logic        stream_valid;
  logic [32:0] stream_data;
  logic        stream_pop;
  logic        stream_stopped;
  logic        rec_abort;

  readout u_readout (
    .clk           (out_clk),
    .rst_n         (core_rst_n),
    .start_clear   (start_clear),
    .start_readout (start_readout),
    .abort         (readout_abort),
    .clr_en        (clr_en),
    .clr_addr      (clr_addr),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid),
    .fifo_w_en     (out_w_en),
    .fifo_w_data   (out_w_data),
    .fifo_w_space  (out_w_space),
    .fifo_w_empty  (out_w_empty),
    .clear_done    (clear_done),
    .readout_done  (readout_done),
    .busy          (readout_busy)
  );

  // the readout counts credits against w_space in place of w_ready
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_fifo #(.WIDTH(33)) u_rec_fifo (
    .wclk      (core_clk),
    .wrst_n    (core_rst_n),
    .w_en      (out_w_en),
    .w_data    (out_w_data),
    .w_ready   (),
    .w_space   (out_w_space),
    .w_empty   (out_w_empty),
    .w_stopped (rd_hold),
    .rclk      (rd_clk),
    .rrst_n    (rd_rst_n),
    .r_valid   (stream_valid),
    .r_data    (stream_data),
    .r_en      (stream_pop),
    .r_stopped (stream_stopped)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  rec_stream u_stream (
    .clk            (rd_clk),
    .rst_n          (rd_rst_n),
    .fifo_r_valid   (stream_valid),
    .fifo_r_data    (stream_data),
    .fifo_r_en      (stream_pop),
    .fifo_r_stopped (stream_stopped),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .rec_last       (rec_last),
    .rec_abort      (rec_abort)
  );

  // registers and sequencer
  logic        reg_commit;
  logic        acq_latch;
  logic [31:0] csr_rdata;
  logic [23:0] acq_limit;
  logic [5:0]  irq_enable_next;
  logic        cmd_write;
  logic [6:0]  cmd;
  logic [5:0]  irq_clear;
  logic [2:0]  skew_write;
  logic [2:0]  state;
  logic [5:0]  irq_status;
  logic [24:0] sets_taken;
  logic [15:0] drop_gray_sync;
  logic        rec_abort_sync;

  regs #(.LAGS(LAGS)) u_regs (
    .clk             (csr_clk),
    .rst_n           (core_rst_n),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .commit          (reg_commit),
    .acq_latch       (acq_latch),
    .rdata           (csr_rdata),
    .polarity        (polarity),
    .track_en        (track_en),
    .acq_shift       (acq_shift),
    .track_shift     (track_shift),
    .acq_limit       (acq_limit),
    .irq_enable_next (irq_enable_next),
    .cmd_write       (cmd_write),
    .cmd             (cmd),
    .irq_clear       (irq_clear),
    .skew_write      (skew_write),
    .skew_wdata      (skew_wdata),
    .state           (state),
    .corr_mode       (corr_mode),
    .lock            (lock),
    .range           (skew_range),
    .skew1           (skew1),
    .skew2           (skew2),
    .skew3           (skew3),
    .smp_hold        (smp_hold),
    .rd_hold         (rd_hold),
    .rec_abort       (rec_abort_sync),
    .irq_status      (irq_status),
    .sets_taken      (sets_taken),
    .tag_errors      (tag_errors),
    .discards        (discards),
    .sat_drops       (sat_drops),
    .drop_gray       (drop_gray_sync),
    .first_tag       (first_tag)
  );

  seq u_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .sts_busy        (sts_busy),
    .sts_lock        (sts_lock),
    .sts_irq         (sts_irq),
    .reg_commit      (reg_commit),
    .acq_latch       (acq_latch),
    .csr_rdata       (csr_rdata),
    .cmd_write       (cmd_write),
    .cmd             (cmd),
    .irq_clear       (irq_clear),
    .skew_write      (skew_write),
    .irq_enable_next (irq_enable_next),
    .acq_limit       (acq_limit),
    .irq_status      (irq_status),
    .state           (state),
    .sets_taken      (sets_taken),
    .drop_gray       (drop_gray),
    .drop_gray_sync  (drop_gray_sync),
    .rec_abort       (rec_abort),
    .rec_abort_sync  (rec_abort_sync),
    .set_valid       (set_valid),
    .front_valid     (front_valid),
    .front_first     (front_first),
    .acq_start       (acq_start),
    .acq_stop        (acq_stop),
    .front_busy      (front_busy),
    .bank_busy       (bank_busy),
    .cmd_search      (cmd_search),
    .cmd_track       (cmd_track),
    .cmd_stop        (cmd_stop),
    .skew_wr         (skew_wr),
    .corr_mode       (corr_mode),
    .lock            (lock),
    .search_done     (search_done),
    .start_clear     (start_clear),
    .start_readout   (start_readout),
    .readout_abort   (readout_abort),
    .clear_done      (clear_done),
    .readout_done    (readout_done),
    .readout_busy    (readout_busy),
    .rec_stopped     (rd_hold),
    .en_corr         (en_corr),
    .en_front        (en_front),
    .en_csr          (en_csr),
    .en_out          (en_out),
    .en_bank         (en_bank)
  );

endmodule
