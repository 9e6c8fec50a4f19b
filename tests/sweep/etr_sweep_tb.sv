module etr_sweep_tb #(
  parameter int LAGS = 24
);

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_ACQ_SETS = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] ADDR_LAGS = 8'h07;
  localparam logic [7:0] ADDR_SKEW1 = 8'h08;
  localparam logic [7:0] ADDR_SETS_TAKEN = 8'h10;
  localparam logic [7:0] ADDR_TAG_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_DISCARDS = 8'h12;

  localparam logic [31:0] COMMAND_ACQ_START = 32'h01;
  localparam logic [31:0] COMMAND_ACQ_STOP = 32'h02;
  localparam logic [31:0] COMMAND_CLEAR = 32'h04;
  localparam logic [31:0] COMMAND_SEARCH = 32'h10;
  localparam logic [31:0] COMMAND_TRACK = 32'h20;

  localparam logic [31:0] IRQ_ACQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_CLEAR_DONE = 32'h02;
  localparam logic [31:0] IRQ_SEARCH_DONE = 32'h08;
  localparam logic [31:0] IRQ_CMD_REJECTED = 32'h20;
  localparam logic [31:0] IRQ_ALL = 32'h7F;

  localparam int SWEEP_SETS = 4096;
  localparam int WINDOWS = (51 + LAGS - 1) / LAGS;
  localparam int MAX_PRINTED = 1000;

  // ports
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_smp;
  logic        rst_smp_n;
  logic        smp_valid;
  logic [11:0] smp_ch0;
  logic [11:0] smp_ch1;
  logic [11:0] smp_ch2;
  logic [11:0] smp_ch3;
  logic [15:0] smp_tag;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        sts_busy;
  logic        sts_lock;
  logic        sts_irq;
  logic        clk_rd;
  logic        rst_rd_n;
  logic        rec_valid;
  logic        rec_ready;
  logic [31:0] rec_data;
  logic        rec_last;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  // Sign-off builds this bench on netlists whose parameters are fixed, so LAGS reaches the design only in the
  // builds that define PASS_LAGS.
  etr
`ifdef PASS_LAGS
  #(
    .LAGS (LAGS)
  )
`endif
  dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_valid  (smp_valid),
    .smp_ch0    (smp_ch0),
    .smp_ch1    (smp_ch1),
    .smp_ch2    (smp_ch2),
    .smp_ch3    (smp_ch3),
    .smp_tag    (smp_tag),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .sts_busy   (sts_busy),
    .sts_lock   (sts_lock),
    .sts_irq    (sts_irq),
    .clk_rd     (clk_rd),
    .rst_rd_n   (rst_rd_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .rec_last   (rec_last),
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string   case_name;
  int      seed;
  real     period_core;
  real     period_smp;
  real     period_rd;
  real     watchdog_ns;
  int      errors;
  int      checks;
  bit      settings_ready;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("%0d checks in +case=%s +seed=%0d at LAGS %0d", checks, case_name, seed, LAGS);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0d checks in +case=%s +seed=%0d at LAGS %0d",
               errors, checks, case_name, seed, LAGS);
    end
    $finish;
  endtask

  // The draws and the noise have generators of their own, so that a draw does not depend on how many
  // sets the design took before it.
  longint unsigned draw_state;
  longint unsigned noise_state;

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int draw_range(int low, int high);
    return low + int'(next_random(draw_state) % (high - low + 1));
  endfunction

  function automatic int noise_value(int limit);
    return int'(next_random(noise_state) % (2 * limit + 1)) - limit;
  endfunction

  // Mix the case name into both generators, so that one seed does not give two cases the same skews and noise.
  task automatic separate_draws();
    longint unsigned salt;
    salt = 64'd0;
    for (int index = 0; index < case_name.len(); index++)
      salt = salt * 64'd131 + 64'(case_name[index]);
    draw_state ^= salt * 64'hD6E8_FEB8_6659_FD93;
    noise_state ^= salt * 64'hFF51_AFD7_ED55_8CCD;
    void'(next_random(draw_state));
    void'(next_random(noise_state));
  endtask

  // clocks
  realtime phase_core;
  realtime phase_smp;
  realtime phase_rd;
  longint  core_cycle;

  initial begin
    clk_core = 1'b0;
    wait (settings_ready);
    #(phase_core);
    forever begin
      #(period_core / 2.0) clk_core = 1'b1;
      #(period_core - period_core / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_smp = 1'b0;
    wait (settings_ready);
    #(phase_smp);
    forever begin
      #(period_smp / 2.0) clk_smp = 1'b1;
      #(period_smp - period_smp / 2.0) clk_smp = 1'b0;
    end
  end

  initial begin
    clk_rd = 1'b0;
    wait (settings_ready);
    #(phase_rd);
    forever begin
      #(period_rd / 2.0) clk_rd = 1'b1;
      #(period_rd - period_rd / 2.0) clk_rd = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle++;

  // sample source
  // stream_left counts the sets still to offer, and a negative count never runs out.
  int      stream_left;
  logic [15:0] stream_tag;
  longint  offers;
  real     pulse_center;
  real     pulse_sigma;
  real     pulse_peak;
  real     pulse_margin;
  int      noise_limit [4];
  int      skew_true [1:3];

  // signal shapes
  localparam int PULSE = 0;
  localparam int EDGE = 1;
  localparam int SINE = 2;
  localparam real AMPLITUDE = 900.0;
  localparam real PI = 3.141592653589793;

  int      shape;
  int      signal_level;
  real     edge_width;
  real     sine_period;
  real     sine_phase;
  bit      carries_signal [4];

  function automatic int pulse_at(real instant);
    real distance;
    distance = (instant - pulse_center) / pulse_sigma;
    if (distance * distance > 200.0)
      return 0;
    return int'(pulse_peak * $exp(-0.5 * distance * distance));
  endfunction

  // the signal before the inversion of channels 1 and 3
  function automatic int signal_at(int channel, real instant);
    if (!carries_signal[channel])
      return 0;
    case (shape)
      EDGE: return int'(AMPLITUDE * $tanh((instant - pulse_center) / edge_width));
      SINE: return int'(AMPLITUDE * $sin(2.0 * PI * instant / sine_period + sine_phase));
      default: return signal_level + pulse_at(instant);
    endcase
  endfunction

  task automatic set_noise(input int limit);
    for (int channel = 0; channel < 4; channel++)
      noise_limit[channel] = limit;
  endtask

  function automatic logic [11:0] to_sample(int value);
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return 12'(value);
  endfunction

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_tag = 16'(next_random(noise_state));
    smp_ch0 = 12'(next_random(noise_state));
    smp_ch1 = 12'(next_random(noise_state));
    smp_ch2 = 12'(next_random(noise_state));
    smp_ch3 = 12'(next_random(noise_state));
  endtask

  // dropped sets
  // A set is dropped by skipping its tag, so the core sees a tag error and the 51 sets after it are invalid.
  // Drops stay off the sets that carry the pulse, where they would take signal out of one window only, and
  // off the wrap, which a skip would hide.
  localparam int DROP_ODDS = 600;
  localparam int DROPS_PER_SWEEP = 8;

  bit      drop_on;
  bit      dropped_last;
  int      drops_in_sweep;
  int      drops;
  longint unsigned drop_state;

  function automatic bit drop_allowed(int tag);
    real low;
    real high;
    low = pulse_center - pulse_margin;
    high = pulse_center + pulse_margin + 52 * 16;
    if (tag < 64 || tag > 65536 - 64)
      return 1'b0;
    return real'(tag + 52 * 16) < low || real'(tag) > high;
  endfunction

  // span case signs
  // Channels 0 and 1 carry A * q at every set, with q = +1 or -1 by sweep position, and channel 1 takes its
  // second pattern from the wrap that starts the second window.
  localparam int SPAN_AMPLITUDE = 50;
  localparam int SPAN_WINDOWS = 2;

  bit      span_on;
  int      span_sweeps;
  int      span_wraps;
  int      span_pattern;
  int      span_q0 [SWEEP_SETS];
  int      span_q1 [SPAN_WINDOWS][SWEEP_SETS];

  task automatic drive_span();
    int position;
    position = int'(stream_tag[15:4]);
    if (position == 0) begin
      span_wraps++;
      if (span_wraps == span_sweeps + 1)
        span_pattern = 1;
    end
    smp_valid = 1'b1;
    smp_tag = stream_tag;
    smp_ch0 = to_sample(16 * SPAN_AMPLITUDE * span_q0[position] + 8);
    smp_ch1 = to_sample(16 * SPAN_AMPLITUDE * span_q1[span_pattern][position] + 8);
    smp_ch2 = 12'd0;
    smp_ch3 = 12'd0;
    stream_tag = stream_tag + 16'd16;
  endtask

  // channels 1 and 3 carry the inverted signal, channel p at the instant tag + s_p
  task automatic drive_set();
    real instant;
    if (span_on) begin
      drive_span();
      return;
    end
    if (drop_on && !dropped_last && drops_in_sweep < DROPS_PER_SWEEP && drop_allowed(int'(stream_tag))
        && next_random(drop_state) % DROP_ODDS == 0) begin
      stream_tag = stream_tag + 16'd16;
      drops_in_sweep++;
      drops++;
      dropped_last = 1'b1;
    end else begin
      dropped_last = 1'b0;
    end

    instant = real'(stream_tag);
    smp_valid = 1'b1;
    smp_tag = stream_tag;
    smp_ch0 = to_sample(signal_at(0, instant) + noise_value(noise_limit[0]));
    smp_ch1 = to_sample(-signal_at(1, instant + skew_true[1]) + noise_value(noise_limit[1]));
    smp_ch2 = to_sample(signal_at(2, instant + skew_true[2]) + noise_value(noise_limit[2]));
    smp_ch3 = to_sample(-signal_at(3, instant + skew_true[3]) + noise_value(noise_limit[3]));
    stream_tag = stream_tag + 16'd16;
    if (stream_tag < 16'd16)
      drops_in_sweep = 0;
  endtask

  // search reference
  // It windows the sets as they are offered and serves only the messages, never a check. The core takes
  // the sets in that order, because a search starts with the sample FIFO empty and the FIFO never fills.
  localparam int WAITING = 0;
  localparam int WINDOW = 1;
  localparam int GAP = 2;

  bit          reference_on;
  bit          reference_swept;
  bit          reference_refining;
  int          reference_run;
  int          reference_phase;
  int          reference_count;
  int          reference_gap;
  int          reference_shift;
  int          reference_pair;
  int          reference_window;
  int          reference_first;
  int          reference_refine_first;
  logic [15:0] reference_tag;
  int          reference_line [4][52];
  longint      reference_sum [LAGS];
  longint      reference_best;
  int          reference_best_lag;
  int          reference_best_first;
  int          reference_lag [1:3];
  bit          reference_refined [1:3];
  longint      reference_sets;

  function automatic int correlator_sample(logic [11:0] value, bit invert);
    logic [7:0] top;
    top = value[11:4] ^ {8{invert}};
    return int'($signed(top));
  endfunction

  function automatic int first_lag(int window);
    return -25 + window * LAGS < 26 - LAGS ? -25 + window * LAGS : 26 - LAGS;
  endfunction

  function automatic int refine_lag(int best);
    int lag;
    lag = best - LAGS / 2;
    if (lag < -25)
      lag = -25;
    if (lag > 26 - LAGS)
      lag = 26 - LAGS;
    return lag;
  endfunction

  task automatic reference_start(input int shift);
    reference_on = 1'b1;
    reference_swept = 1'b0;
    reference_refining = 1'b0;
    reference_run = 0;
    reference_phase = WAITING;
    reference_shift = shift;
    reference_pair = 1;
    reference_window = 0;
    reference_best = -(64'sd1 <<< 40);
    reference_sets = 0;
    for (int pair = 1; pair <= 3; pair++) begin
      reference_lag[pair] = 99;
      reference_refined[pair] = 1'b0;
    end
  endtask

  task automatic reference_add();
    for (int index = 0; index < LAGS; index++)
      reference_sum[index] += reference_line[reference_pair][26] * reference_line[0][26 - reference_first - index];
    reference_count++;
  endtask

  task automatic reference_result(input int lag);
    reference_lag[reference_pair] = lag;
    reference_refined[reference_pair] = reference_refining;
    reference_best = -(64'sd1 <<< 40);
    reference_window = 0;
    reference_refining = 1'b0;
    reference_pair++;
    if (reference_pair > 3)
      reference_on = 1'b0;
  endtask

  // a result from a refinement window is marked r
  function automatic string reference_result_text(int pair);
    string text;
    text = $sformatf("%0d", 16 * reference_lag[pair]);
    if (reference_refined[pair])
      text = {text, "r"};
    return text;
  endfunction

  task automatic reference_close();
    int peak;
    int peak_lag;
    bit edge_lag;
    peak = 0;
    for (int index = 1; index < LAGS; index++)
      if (reference_sum[index] > reference_sum[peak])
        peak = index;
    peak_lag = reference_first + peak;

    if (reference_refining) begin
      reference_result(peak_lag);
      return;
    end

    if (reference_sum[peak] > reference_best) begin
      reference_best = reference_sum[peak];
      reference_best_lag = peak_lag;
      reference_best_first = reference_first;
    end
    reference_window++;
    if (reference_window < WINDOWS)
      return;

    edge_lag = reference_best_lag == reference_best_first || reference_best_lag == reference_best_first + LAGS - 1;
    if (edge_lag && reference_best_lag != -25 && reference_best_lag != 25) begin
      reference_refining = 1'b1;
      reference_refine_first = refine_lag(reference_best_lag);
    end else begin
      reference_result(reference_best_lag);
    end
  endtask

  task automatic reference_take();
    bit wrap;
    bit continued;
    bit valid;
    bit swept_before;
    for (int channel = 0; channel < 4; channel++)
      for (int tap = 51; tap > 0; tap--)
        reference_line[channel][tap] = reference_line[channel][tap - 1];
    reference_line[0][0] = correlator_sample(smp_ch0, 1'b0);
    reference_line[1][0] = correlator_sample(smp_ch1, 1'b1);
    reference_line[2][0] = correlator_sample(smp_ch2, 1'b0);
    reference_line[3][0] = correlator_sample(smp_ch3, 1'b1);
    reference_sets++;

    // SEARCH from idle left the run at zero, so the first set starts a run of 1 whatever its tag
    wrap = {1'b0, reference_tag} + 17'd16 == {1'b1, smp_tag};
    continued = {1'b0, reference_tag} + 17'd16 == {1'b0, smp_tag};
    reference_run = !continued ? 1 : reference_run < 52 ? reference_run + 1 : 52;
    reference_tag = smp_tag;
    valid = reference_run == 52;
    swept_before = reference_swept;
    if (wrap)
      reference_swept = 1'b1;
    else if (valid)
      reference_swept = 1'b0;

    case (reference_phase)
      WAITING: begin
        if (valid && swept_before) begin
          reference_phase = WINDOW;
          reference_first = reference_refining ? reference_refine_first : first_lag(reference_window);
          reference_count = 0;
          for (int index = 0; index < LAGS; index++)
            reference_sum[index] = 0;
          reference_add();
        end
      end
      WINDOW: begin
        if (wrap && reference_count >= (1 << reference_shift)) begin
          reference_close();
          reference_phase = GAP;
          reference_gap = 1;
        end else if (valid) begin
          reference_add();
        end
      end
      default: begin
        reference_gap++;
        if (reference_gap == 8)
          reference_phase = WAITING;
      end
    endcase
  endtask

  // span reference
  // It follows the tracking windows of pair 1 at skew 0 on the sets as they are offered, with the levels of
  // channels 0 and 1, and keeps the sums of the first two windows.
  localparam int SPAN_SHIFT = 14;
  localparam int SUM_C = 0;
  localparam int SUM_U = 1;
  localparam int SUM_V = 2;
  localparam int SUM_E = 3;
  localparam int SUM_LT = 4;
  localparam int SUMS = 5;

  int          span_line [2][52];
  int          span_level [2];
  int          span_largest_level;
  bit          span_started;
  bit          span_swept;
  int          span_run;
  int          span_phase;
  int          span_gap;
  int          span_count;
  int          span_results;
  logic [15:0] span_tag;
  longint      span_sets [SPAN_WINDOWS];
  longint      span_sum [SPAN_WINDOWS][SUMS];
  int          span_first [SPAN_WINDOWS];
  int          span_last [SPAN_WINDOWS];
  longint      span_applied [SPAN_WINDOWS];

  function automatic int clamp_level(int value);
    return value > 127 ? 127 : value < -128 ? -128 : value;
  endfunction

  task automatic span_start();
    span_started = 1'b0;
    span_swept = 1'b0;
    span_run = 0;
    span_phase = WAITING;
    span_results = 0;
    span_largest_level = 0;
    for (int window = 0; window < SPAN_WINDOWS; window++) begin
      span_sets[window] = 0;
      for (int index = 0; index < SUMS; index++)
        span_sum[window][index] = 0;
      span_first[window] = -1;
      span_last[window] = -1;
    end
  endtask

  // with s = 0, v takes Z(0) = 16 * y0[n-26], E takes Z(-16) = 16 * y0[n-27] and Lt takes Z(16) = 16 * y0[n-25]
  task automatic span_add();
    int window;
    int u;
    int v;
    int factor;
    window = span_results;
    span_count++;
    if (window >= SPAN_WINDOWS)
      return;
    u = clamp_level(16 * span_line[1][26] - ((span_level[1] + 32) >>> 6));
    v = clamp_level(16 * span_line[0][26] - ((span_level[0] + 32) >>> 6));
    factor = 2 * span_line[1][26] + 1;
    span_sets[window]++;
    span_sum[window][SUM_C] += longint'(u * v);
    span_sum[window][SUM_U] += longint'(u * u);
    span_sum[window][SUM_V] += longint'(v * v);
    span_sum[window][SUM_E] += longint'(factor * (16 * span_line[0][27] + 8));
    span_sum[window][SUM_LT] += longint'(factor * (16 * span_line[0][25] + 8));
    if (span_first[window] < 0)
      span_first[window] = int'(span_tag[15:4]) - 26;
    span_last[window] = int'(span_tag[15:4]) - 26;
  endtask

  task automatic span_take();
    int  sample [2];
    int  level;
    bit  wrap;
    bit  continued;
    bit  valid;
    bit  swept_before;
    sample[0] = correlator_sample(smp_ch0, 1'b0);
    sample[1] = correlator_sample(smp_ch1, 1'b0);
    for (int channel = 0; channel < 2; channel++) begin
      for (int tap = 51; tap > 0; tap--)
        span_line[channel][tap] = span_line[channel][tap - 1];
      span_line[channel][0] = sample[channel];

      level = (span_level[channel] + 32) >>> 6;
      span_level[channel] = span_level[channel] + 16 * sample[channel] - level;
      if (absolute(level) > span_largest_level)
        span_largest_level = absolute(level);
      level = (span_level[channel] + 32) >>> 6;
      if (absolute(level) > span_largest_level)
        span_largest_level = absolute(level);
    end

    // TRACK from idle left the run at zero, so the first set starts a run of 1 whatever its tag
    wrap = span_started && {1'b0, span_tag} + 17'd16 == {1'b1, smp_tag};
    continued = span_started && {1'b0, span_tag} + 17'd16 == {1'b0, smp_tag};
    span_run = !continued ? 1 : span_run < 52 ? span_run + 1 : 52;
    span_tag = smp_tag;
    span_started = 1'b1;
    valid = span_run == 52;
    swept_before = span_swept;
    if (wrap)
      span_swept = 1'b1;
    else if (valid)
      span_swept = 1'b0;

    case (span_phase)
      WAITING: begin
        if (valid && swept_before) begin
          span_phase = WINDOW;
          span_count = 0;
          span_add();
        end
      end
      WINDOW: begin
        if (wrap && span_count >= (1 << SPAN_SHIFT)) begin
          span_phase = GAP;
          span_gap = 1;
        end else if (valid) begin
          span_add();
        end
      end
      default: begin
        span_gap++;
        if (span_gap == 8) begin
          span_phase = WAITING;
          if (span_results < SPAN_WINDOWS)
            span_applied[span_results] = offers;
          span_results++;
        end
      end
    endcase
  endtask

  always @(posedge clk_smp) begin
    if (smp_valid === 1'b1) begin
      offers++;
      if (reference_on)
        reference_take();
      if (span_on)
        span_take();
    end
    #(1.0);
    if (stream_left != 0) begin
      drive_set();
      if (stream_left > 0)
        stream_left--;
    end else begin
      drive_idle();
    end
  end

  task automatic stop_stream();
    stream_left = 0;
    @(posedge clk_smp);
    @(posedge clk_smp);
    // let the last set cross the sample FIFO
    repeat (30) @(posedge clk_core);
  endtask

  // register port host
  // The request rises 1 ns after a clk_core edge, so the block first sees it at the next edge.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int cycles;
    @(posedge clk_core);
    #(1.0);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    result = '0;
    forever begin
      @(negedge clk_core);
      cycles++;
      if (reg_ack === 1'b1) begin
        result = reg_rdata;
        break;
      end
      if (cycles > 40) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
        break;
      end
    end
    @(posedge clk_core);
    #(1.0);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic read_skews(output int skew [1:3], output logic [31:0] status);
    logic [31:0] value;
    for (int pair = 1; pair <= 3; pair++) begin
      reg_read(ADDR_SKEW1 + 8'(pair - 1), value);
      skew[pair] = $signed(value);
    end
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected)
      fail($sformatf("%s read %h, expected %h", name, value, expected));
  endtask

  // pulse or edge position, kept clear of the first 52 sets after the wrap and of the wrap on every channel
  task automatic place_signal(input real width, input int room, input int trailing_room);
    pulse_margin = 5.0 * width + 400.0;
    pulse_center = real'(draw_range(52 * 16 + room + int'(pulse_margin), 65536 - trailing_room - int'(pulse_margin)));
  endtask

  task automatic draw_pulse(input int noise, input int room, input int trailing_room);
    pulse_sigma = real'(draw_range(200, 600));
    place_signal(pulse_sigma, room, trailing_room);
    set_noise(noise);
  endtask

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // case search: three searches on a pulse once per sweep, each with new skews
  // case drops: the same, with single sets dropped inside the sweeps
  task automatic search_case(input bit with_drops);
    localparam int ACQ_SHIFT = 10;
    logic [31:0] value;
    logic [31:0] status;
    int          skew [1:3];
    longint      first_offer;
    logic [15:0] first_tag;
    int          latest_start;
    longint      limit;
    bit          done;
    bit          good;
    bit          right [1:3];
    string       reference_text;

    reg_read(ADDR_LAGS, value);
    expect_value("LAGS", value, 32'(LAGS));
    reg_write(ADDR_CONTROL, 32'h8A0A);
    reg_write(ADDR_IRQ_ENABLE, IRQ_SEARCH_DONE);
    draw_pulse(8, 52 * 16, 0);
    $display("pulse at tag %0.0f, sigma %0.0f tag units, noise +-%0d LSB%s", pulse_center, pulse_sigma, noise_limit[0],
             with_drops ? ", sets dropped" : "");

    // The first set after SEARCH is a tag error and starts no window. The start tag lies ahead of the
    // pulse, with a whole window's valid sets before the wrap, so that a first window opened at that set
    // would see the pulse too, and the result does not rest on either reading.
    latest_start = int'(pulse_center - pulse_margin) - 52 * 16;
    if (latest_start > 65536 - ((1 << ACQ_SHIFT) + 52) * 16)
      latest_start = 65536 - ((1 << ACQ_SHIFT) + 52) * 16;

    // up to a sweep before the first wrap, then a sweep for each window and a refinement window per pair
    limit = longint'((3 * (WINDOWS + 1) + 2) * SWEEP_SETS * period_smp / period_core);

    for (int search = 1; search <= 3; search++) begin
      for (int pair = 1; pair <= 3; pair++)
        skew_true[pair] = 16 * draw_range(-20, 20);
      stream_tag = 16'(draw_range(16, latest_start));
      first_tag = stream_tag;
      drop_state = 64'hA076_1D64_78BD_642F ^ (64'(seed) * 64'hE703_7ED1_A0B4_28DB) ^ 64'(search);
      void'(next_random(drop_state));
      drop_on = with_drops;
      dropped_last = 1'b0;
      drops_in_sweep = 0;
      drops = 0;

      reg_read(ADDR_STATUS, status);
      expect_value("STATUS.CORR before SEARCH", 32'(status[4:3]), 32'd0);
      reg_write(ADDR_COMMAND, COMMAND_SEARCH);
      reference_start(ACQ_SHIFT);
      first_offer = offers;
      stream_left = -1;

      done = 1'b0;
      for (longint cycle = 0; cycle < limit; cycle++) begin
        @(posedge clk_core);
        if (sts_irq === 1'b1) begin
          done = 1'b1;
          break;
        end
      end
      stop_stream();
      drop_on = 1'b0;
      checks++;
      if (!done) begin
        fail($sformatf("search %0d: no SEARCH_DONE within %0d clk_core cycles", search, limit));
        continue;
      end

      reg_read(ADDR_IRQ_STATUS, value);
      expect_value("IRQ_STATUS.SEARCH_DONE", value & IRQ_SEARCH_DONE, IRQ_SEARCH_DONE);
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      read_skews(skew, status);

      good = 1'b1;
      for (int pair = 1; pair <= 3; pair++) begin
        right[pair] = absolute(skew[pair] - skew_true[pair]) <= 16 && status[4 + pair] && !status[7 + pair];
        good &= right[pair];
      end
      if (reference_on)
        reference_text = $sformatf("reference not finished after %0d sets", reference_sets);
      else
        reference_text = $sformatf("reference %s %s %s", reference_result_text(1), reference_result_text(2),
                                   reference_result_text(3));
      $display("search %0d: %0d sets from tag %0d, %0d dropped, true skews %0d %0d %0d, read %0d %0d %0d, LOCK %b RANGE %b, %s: %s",
               search, offers - first_offer, first_tag, drops, skew_true[1], skew_true[2], skew_true[3],
               skew[1], skew[2], skew[3], status[7:5], status[10:8], reference_text, good ? "pass" : "FAIL");
      for (int pair = 1; pair <= 3; pair++) begin
        checks++;
        if (!right[pair])
          fail($sformatf("search %0d, pair %0d: skew %0d with LOCK %b RANGE %b, true skew %0d, %s",
                         search, pair, skew[pair], status[4 + pair], status[7 + pair], skew_true[pair],
                         reference_on ? "reference unfinished" : {"reference ", reference_result_text(pair)}));
      end
    end
  endtask

  // case track: tracking from the true skews over 150,000 clk_core cycles
  task automatic track_case();
    localparam int TRACK_CYCLES = 150000;
    localparam int READ_EVERY = 5000;
    localparam int TOLERANCE = 6;
    logic [31:0] status;
    int          skew [1:3];
    int          worst [1:3];
    longint      start;

    draw_pulse(1, 0, 0);
    for (int pair = 1; pair <= 3; pair++) begin
      skew_true[pair] = draw_range(-300, 300);
      worst[pair] = 0;
    end
    $display("pulse at tag %0.0f, sigma %0.0f tag units, noise +-%0d LSB, true skews %0d %0d %0d",
             pulse_center, pulse_sigma, noise_limit[0], skew_true[1], skew_true[2], skew_true[3]);

    for (int pair = 1; pair <= 3; pair++)
      reg_write(ADDR_SKEW1 + 8'(pair - 1), 32'(skew_true[pair]));
    read_skews(skew, status);
    for (int pair = 1; pair <= 3; pair++)
      expect_value($sformatf("SKEW%0d after its write", pair), 32'(skew[pair]), 32'(skew_true[pair]));
    expect_value("STATUS.LOCK after the skew writes", 32'(status[7:5]), 32'b111);

    reg_write(ADDR_CONTROL, 32'h8A1A);
    reg_write(ADDR_COMMAND, COMMAND_TRACK);
    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR after TRACK", 32'(status[4:3]), 32'd2);

    stream_tag = 16'(draw_range(0, 65535));
    start = core_cycle;
    stream_left = -1;

    for (int read = 1; read <= TRACK_CYCLES / READ_EVERY; read++) begin
      wait (core_cycle >= start + longint'(read) * READ_EVERY);
      read_skews(skew, status);
      checks++;
      if (status[4:3] != 2'd2 || status[7:5] != 3'b111)
        fail($sformatf("read %0d: STATUS.CORR %0d and LOCK %b during tracking", read, status[4:3], status[7:5]));
      $display("cycle %0d: skews %0d %0d %0d, off by %0d %0d %0d",
               core_cycle - start, skew[1], skew[2], skew[3],
               skew[1] - skew_true[1], skew[2] - skew_true[2], skew[3] - skew_true[3]);
      for (int pair = 1; pair <= 3; pair++) begin
        checks++;
        if (absolute(skew[pair] - skew_true[pair]) > worst[pair])
          worst[pair] = absolute(skew[pair] - skew_true[pair]);
        if (absolute(skew[pair] - skew_true[pair]) > TOLERANCE)
          fail($sformatf("cycle %0d, pair %0d: skew %0d, true skew %0d",
                         core_cycle - start, pair, skew[pair], skew_true[pair]));
      end
    end
    stop_stream();
    $display("largest distance from the true skews: %0d %0d %0d tag units", worst[1], worst[2], worst[3]);
  endtask

  // case absence: tracking on a pulse, on noise alone, then on the pulse again
  task automatic absence_case();
    localparam int PULSE_GOES = 100000;
    localparam int PULSE_RETURNS = 700000;
    localparam int ABSENCE_CYCLES = 800000;
    localparam int READ_EVERY = 5000;
    localparam int TOLERANCE = 4;
    localparam int BEFORE = 0;
    localparam int ABSENT = 1;
    localparam int AFTER = 2;
    logic [31:0] status;
    int          skew [1:3];
    int          held [1:3];
    int          worst [3][1:3];
    string       phase_name [3];
    int          phase;
    int          distance;
    int          held_reads;
    int          moves;
    bit          settled;
    longint      start;
    longint      gone_offers;
    longint      read_cycle;

    phase_name[BEFORE] = "before the pulse went";
    phase_name[ABSENT] = "while it was absent";
    phase_name[AFTER] = "after it returned";

    // keep the pulse clear of the last 26 sets as well, since a pair channel reaches the sums 26 sets late
    // and those sets never do
    draw_pulse(1, 0, 26 * 16);
    for (int pair = 1; pair <= 3; pair++) begin
      skew_true[pair] = draw_range(-300, 300);
      for (int index = 0; index < 3; index++)
        worst[index][pair] = 0;
    end
    $display("pulse at tag %0.0f, sigma %0.0f tag units, noise +-%0d LSB, true skews %0d %0d %0d, absent from cycle %0d to %0d",
             pulse_center, pulse_sigma, noise_limit[0], skew_true[1], skew_true[2], skew_true[3], PULSE_GOES, PULSE_RETURNS);

    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR before the skew writes", 32'(status[4:3]), 32'd0);
    for (int pair = 1; pair <= 3; pair++)
      reg_write(ADDR_SKEW1 + 8'(pair - 1), 32'(skew_true[pair]));
    read_skews(skew, status);
    for (int pair = 1; pair <= 3; pair++)
      expect_value($sformatf("SKEW%0d after its write", pair), 32'(skew[pair]), 32'(skew_true[pair]));
    expect_value("STATUS.LOCK after the skew writes", 32'(status[7:5]), 32'b111);

    reg_write(ADDR_CONTROL, 32'h8A1A);
    reg_write(ADDR_COMMAND, COMMAND_TRACK);
    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR after TRACK", 32'(status[4:3]), 32'd2);

    stream_tag = 16'(draw_range(0, 65535));
    pulse_peak = 1800.0;
    start = core_cycle;
    gone_offers = 0;
    held_reads = 0;
    moves = 0;
    stream_left = -1;

    for (int read = 1; read <= ABSENCE_CYCLES / READ_EVERY; read++) begin
      read_cycle = longint'(read) * READ_EVERY;
      wait (core_cycle >= start + read_cycle);
      if (read_cycle == PULSE_GOES) begin
        pulse_peak = 0.0;
        gone_offers = offers;
      end
      if (read_cycle == PULSE_RETURNS)
        pulse_peak = 1800.0;
      phase = read_cycle < PULSE_GOES ? BEFORE : read_cycle < PULSE_RETURNS ? ABSENT : AFTER;

      // the window open when the pulse went, and its gap, end within the next sweep
      settled = phase == ABSENT && offers - gone_offers >= 2 * SWEEP_SETS;
      read_skews(skew, status);

      if (settled) begin
        for (int pair = 1; pair <= 3; pair++) begin
          if (held_reads > 0) begin
            checks++;
            if (skew[pair] != held[pair]) begin
              moves++;
              fail($sformatf("cycle %0d, pair %0d: skew moved from %0d to %0d with the pulse absent",
                             read_cycle, pair, held[pair], skew[pair]));
            end
          end
          held[pair] = skew[pair];
        end
        held_reads++;
      end

      checks++;
      if (status[4:3] != 2'd2 || status[7:5] != 3'b111)
        fail($sformatf("cycle %0d: STATUS.CORR %0d and LOCK %b during tracking", read_cycle, status[4:3], status[7:5]));
      $display("cycle %0d, pulse %s: skews %0d %0d %0d, off by %0d %0d %0d", read_cycle,
               phase == ABSENT ? "absent" : "present", skew[1], skew[2], skew[3],
               skew[1] - skew_true[1], skew[2] - skew_true[2], skew[3] - skew_true[3]);
      for (int pair = 1; pair <= 3; pair++) begin
        distance = absolute(skew[pair] - skew_true[pair]);
        checks++;
        if (distance > worst[phase][pair])
          worst[phase][pair] = distance;
        if (distance > TOLERANCE)
          fail($sformatf("cycle %0d, pair %0d, %s: skew %0d, true skew %0d",
                         read_cycle, pair, phase_name[phase], skew[pair], skew_true[pair]));
      end
    end
    stop_stream();

    for (int index = 0; index < 3; index++)
      $display("largest distance from the true skews %s: %0d %0d %0d tag units", phase_name[index],
               worst[index][1], worst[index][2], worst[index][3]);
    $display("skews moved %0d times in %0d reads from two sweeps after the pulse went until it returned", moves,
             held_reads);
    checks++;
    if (held_reads < 2)
      fail($sformatf("only %0d reads while the pulse was absent", held_reads));
  endtask

  // tracking start shared by the signal and common-signal cases
  task automatic start_tracking(input int written [1:3]);
    logic [31:0] status;
    int          skew [1:3];

    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR before the skew writes", 32'(status[4:3]), 32'd0);
    for (int pair = 1; pair <= 3; pair++)
      reg_write(ADDR_SKEW1 + 8'(pair - 1), 32'(written[pair]));
    read_skews(skew, status);
    for (int pair = 1; pair <= 3; pair++)
      expect_value($sformatf("SKEW%0d after its write", pair), 32'(skew[pair]), 32'(written[pair]));
    expect_value("STATUS.LOCK after the skew writes", 32'(status[7:5]), 32'b111);

    reg_write(ADDR_CONTROL, 32'h8A1A);
    reg_write(ADDR_COMMAND, COMMAND_TRACK);
    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR after TRACK", 32'(status[4:3]), 32'd2);
  endtask

  task automatic expect_tracking(input longint cycle, input logic [31:0] status);
    checks++;
    if (status[4:3] != 2'd2 || status[7:5] != 3'b111)
      fail($sformatf("cycle %0d: STATUS.CORR %0d and LOCK %b during tracking", cycle, status[4:3], status[7:5]));
  endtask

  // cases level, edge, sine and wide: tracking from skews written 10 to 16 tag units off the truth
  task automatic signal_case();
    localparam int SIGNAL_CYCLES = 240000;
    localparam int READ_EVERY = 10000;
    localparam int TOLERANCE = 6;
    logic [31:0] status;
    int          skew [1:3];
    int          written [1:3];
    int          previous [1:3];
    int          worst_before [1:3];
    int          worst_after [1:3];
    int          changes [1:3];
    int          reached_at [1:3];
    int          distance;
    int          reads;
    string       signal_text;
    string       distance_text;
    longint      start;
    longint      read_cycle;

    separate_draws();
    for (int pair = 1; pair <= 3; pair++)
      skew_true[pair] = draw_range(-300, 300);
    case (case_name)
      "level": begin
        pulse_sigma = real'(draw_range(200, 600));
        place_signal(pulse_sigma, 0, 26 * 16);
        signal_level = -draw_range(400, 900);
        signal_text = $sformatf("pulse at tag %0.0f, sigma %0.0f tag units, on a level of %0d LSB", pulse_center,
                                pulse_sigma, signal_level);
      end
      "edge": begin
        shape = EDGE;
        edge_width = real'(draw_range(100, 400));
        place_signal(edge_width, 0, 26 * 16);
        signal_text = $sformatf("edge at tag %0.0f, width %0.0f tag units", pulse_center, edge_width);
      end
      "sine": begin
        shape = SINE;
        sine_period = real'(draw_range(380, 420));
        sine_phase = 2.0 * PI * draw_range(0, 999) / 1000.0;
        signal_text = $sformatf("sine of period %0.0f tag units, phase %0.3f rad", sine_period, sine_phase);
      end
      default: begin
        pulse_sigma = real'(draw_range(900, 1200));
        place_signal(pulse_sigma, 0, 26 * 16);
        signal_text = $sformatf("pulse at tag %0.0f, sigma %0.0f tag units", pulse_center, pulse_sigma);
      end
    endcase
    set_noise(8);
    for (int pair = 1; pair <= 3; pair++) begin
      written[pair] = skew_true[pair] + (draw_range(0, 1) == 1 ? 1 : -1) * draw_range(10, 16);
      previous[pair] = written[pair];
      worst_before[pair] = 0;
      worst_after[pair] = 0;
      changes[pair] = 0;
      reached_at[pair] = 0;
    end
    $display("%s, noise +-%0d LSB, true skews %0d %0d %0d, written %0d %0d %0d", signal_text, noise_limit[0],
             skew_true[1], skew_true[2], skew_true[3], written[1], written[2], written[3]);

    start_tracking(written);

    stream_tag = 16'(draw_range(0, 65535));
    start = core_cycle;
    stream_left = -1;

    reads = SIGNAL_CYCLES / READ_EVERY;
    for (int read = 1; read <= reads; read++) begin
      read_cycle = longint'(read) * READ_EVERY;
      wait (core_cycle >= start + read_cycle);
      read_skews(skew, status);
      expect_tracking(read_cycle, status);
      $display("cycle %0d: skews %0d %0d %0d, off by %0d %0d %0d", read_cycle, skew[1], skew[2], skew[3],
               skew[1] - skew_true[1], skew[2] - skew_true[2], skew[3] - skew_true[3]);

      for (int pair = 1; pair <= 3; pair++) begin
        distance = absolute(skew[pair] - skew_true[pair]);
        if (skew[pair] != previous[pair])
          changes[pair]++;
        previous[pair] = skew[pair];
        if (reached_at[pair] == 0 && distance <= TOLERANCE)
          reached_at[pair] = read;
        if (reached_at[pair] == 0) begin
          if (distance > worst_before[pair])
            worst_before[pair] = distance;
        end else begin
          if (distance > worst_after[pair])
            worst_after[pair] = distance;
          checks++;
          if (distance > TOLERANCE)
            fail($sformatf("cycle %0d, pair %0d: skew %0d, true skew %0d, after it was within %0d tag units at cycle %0d",
                           read_cycle, pair, skew[pair], skew_true[pair], TOLERANCE, reached_at[pair] * READ_EVERY));
        end
      end
    end
    stop_stream();

    for (int pair = 1; pair <= 3; pair++) begin
      checks++;
      if (absolute(previous[pair] - skew_true[pair]) > TOLERANCE)
        fail($sformatf("last read, pair %0d: skew %0d, true skew %0d, written %0d", pair, previous[pair],
                       skew_true[pair], written[pair]));
    end

    for (int pair = 1; pair <= 3; pair++) begin
      if (reached_at[pair] == 0)
        distance_text = $sformatf("largest distance %0d, never within %0d tag units", worst_before[pair], TOLERANCE);
      else
        distance_text = $sformatf("largest distance %0d until it came within %0d tag units at cycle %0d and %0d from then on",
                                  worst_before[pair], TOLERANCE, reached_at[pair] * READ_EVERY, worst_after[pair]);
      $display("pair %0d: start offset %0d, final distance %0d, %s, skew changed at %0d of %0d reads", pair,
               written[pair] - skew_true[pair], absolute(previous[pair] - skew_true[pair]), distance_text,
               changes[pair], reads);
    end
  endtask

  // cases alone and unequal: tracking from the true skews through windows without a signal common to any pair
  task automatic common_case();
    localparam int SIGNAL_GOES = 100000;
    localparam int SIGNAL_RETURNS = 700000;
    localparam int COMMON_CYCLES = 800000;
    localparam int READ_EVERY = 5000;
    localparam int SETTLING = 30000;
    localparam int TOLERANCE = 6;
    localparam int CHANGES_ALLOWED = 2;
    localparam int BEFORE = 0;
    localparam int APART = 1;
    localparam int AFTER = 2;
    logic [31:0] status;
    int          skew [1:3];
    int          previous [1:3];
    int          worst [3][1:3];
    int          changes [1:3];
    int          counted_changes [1:3];
    string       phase_name [3];
    string       apart_text;
    int          phase;
    int          distance;
    int          reads;
    int          counted_reads;
    int          changed_skews;
    bit          counted;
    longint      start;
    longint      read_cycle;

    phase_name[BEFORE] = "with the pulse on every channel";
    phase_name[APART] = "without a common signal";
    phase_name[AFTER] = "after the pulse returned";
    if (case_name == "alone")
      apart_text = "the pulse on channel 0 alone";
    else
      apart_text = "no pulse, noise +-128 LSB on channel 0 and +-16 LSB on channels 1 to 3";

    separate_draws();
    draw_pulse(1, 0, 26 * 16);
    for (int pair = 1; pair <= 3; pair++) begin
      skew_true[pair] = draw_range(-300, 300);
      previous[pair] = skew_true[pair];
      changes[pair] = 0;
      counted_changes[pair] = 0;
      for (int index = 0; index < 3; index++)
        worst[index][pair] = 0;
    end
    $display("pulse at tag %0.0f, sigma %0.0f tag units, noise +-%0d LSB, true skews %0d %0d %0d, from cycle %0d to %0d %s",
             pulse_center, pulse_sigma, noise_limit[0], skew_true[1], skew_true[2], skew_true[3], SIGNAL_GOES,
             SIGNAL_RETURNS, apart_text);

    start_tracking(skew_true);

    stream_tag = 16'(draw_range(0, 65535));
    start = core_cycle;
    counted_reads = 0;
    stream_left = -1;

    reads = COMMON_CYCLES / READ_EVERY;
    for (int read = 1; read <= reads; read++) begin
      read_cycle = longint'(read) * READ_EVERY;
      wait (core_cycle >= start + read_cycle);

      // signal changes at their read
      if (read_cycle == SIGNAL_GOES) begin
        for (int channel = 1; channel < 4; channel++)
          carries_signal[channel] = 1'b0;
        if (case_name == "unequal") begin
          carries_signal[0] = 1'b0;
          set_noise(16);
          noise_limit[0] = 128;
        end
      end
      if (read_cycle == SIGNAL_RETURNS) begin
        for (int channel = 0; channel < 4; channel++)
          carries_signal[channel] = 1'b1;
        set_noise(1);
      end
      phase = read_cycle < SIGNAL_GOES ? BEFORE : read_cycle < SIGNAL_RETURNS ? APART : AFTER;
      counted = read_cycle >= SIGNAL_GOES + SETTLING && read_cycle < SIGNAL_RETURNS;

      read_skews(skew, status);
      expect_tracking(read_cycle, status);
      $display("cycle %0d, %s: skews %0d %0d %0d, off by %0d %0d %0d", read_cycle, phase_name[phase], skew[1],
               skew[2], skew[3], skew[1] - skew_true[1], skew[2] - skew_true[2], skew[3] - skew_true[3]);

      for (int pair = 1; pair <= 3; pair++) begin
        distance = absolute(skew[pair] - skew_true[pair]);
        if (skew[pair] != previous[pair]) begin
          changes[pair]++;
          if (counted)
            counted_changes[pair]++;
        end
        previous[pair] = skew[pair];
        if (distance > worst[phase][pair])
          worst[phase][pair] = distance;
        checks++;
        if (distance > TOLERANCE)
          fail($sformatf("cycle %0d, pair %0d, %s: skew %0d, true skew %0d", read_cycle, pair, phase_name[phase],
                         skew[pair], skew_true[pair]));
      end
      if (counted)
        counted_reads++;
    end
    stop_stream();

    changed_skews = counted_changes[1] + counted_changes[2] + counted_changes[3];
    checks++;
    if (changed_skews > CHANGES_ALLOWED)
      fail($sformatf("%0d skews changed in the %0d reads of each pair from cycle %0d to %0d, more than %0d",
                     changed_skews, counted_reads, SIGNAL_GOES + SETTLING, SIGNAL_RETURNS - READ_EVERY,
                     CHANGES_ALLOWED));

    for (int pair = 1; pair <= 3; pair++)
      $display("pair %0d: start offset 0, final distance %0d, largest distance %0d %s, %0d %s and %0d %s, skew changed at %0d of %0d reads, %0d of them in the %0d counted",
               pair, absolute(previous[pair] - skew_true[pair]), worst[BEFORE][pair], phase_name[BEFORE],
               worst[APART][pair], phase_name[APART], worst[AFTER][pair], phase_name[AFTER], changes[pair], reads,
               counted_changes[pair], counted_reads);
    $display("skews changed at %0d of %0d counted reads of the three pairs, from cycle %0d to %0d", changed_skews,
             3 * counted_reads, SIGNAL_GOES + SETTLING, SIGNAL_RETURNS - READ_EVERY);
  endtask

  // log code: 8 * floor(log2 x) and the three bits after the leading one, zeros past bit 0
  function automatic int log_code(longint value);
    int     top;
    longint fraction;
    top = 0;
    for (int index = 0; index < 63; index++)
      if (value[index])
        top = index;
    fraction = top >= 3 ? (value >> (top - 3)) & 64'd7 : (value << (3 - top)) & 64'd7;
    return 8 * top + int'(fraction);
  endfunction

  // codes by which the signal test passes, negative where it fails
  function automatic int test_margin(longint sets, longint c, longint u, longint v);
    return log_code(sets) + 2 * log_code(c) - log_code(u) - log_code(v) - 40;
  endfunction

  // one paired position's terms of a sweep, with u and v saturated by the signs alone
  longint span_sweep [SUMS];

  task automatic span_position(input int position, input int sign, input int weight);
    int u;
    int v;
    int factor;
    u = sign > 0 ? 127 : -128;
    v = span_q0[position] > 0 ? 127 : -128;
    factor = 2 * SPAN_AMPLITUDE * sign + 1;
    span_sweep[SUM_C] += longint'(weight * u * v);
    span_sweep[SUM_U] += longint'(weight * u * u);
    span_sweep[SUM_V] += longint'(weight * v * v);
    span_sweep[SUM_E] += longint'(weight * factor * (16 * SPAN_AMPLITUDE * span_q0[position - 1] + 8));
    span_sweep[SUM_LT] += longint'(weight * factor * (16 * SPAN_AMPLITUDE * span_q0[position + 1] + 8));
  endtask

  // case span: two tracking windows of pair 1 whose V reaches 2^28, the first failing the signal test by a few
  // codes and the second passing it
  task automatic span_case();
    localparam int VALID_SETS = SWEEP_SETS - 51;
    localparam int FIRST_PAIRED = 51 - 26;
    localparam int LAST_PAIRED = SWEEP_SETS - 1 - 26;
    localparam int PASS_AIM = 5;
    localparam int FAIL_AIM = -8;
    localparam int LEAD = 100;
    localparam int READ_AFTER = 100;
    localparam int LEVEL_BOUND = 672;
    localparam longint V_FLOOR = 64'd1 << 28;
    logic [31:0]     status;
    longint unsigned pattern_state;
    int              order [VALID_SETS];
    int              flips [SPAN_WINDOWS];
    int              margin [SPAN_WINDOWS];
    longint          predicted [SPAN_WINDOWS][SUMS];
    int              expected [SPAN_WINDOWS];
    int              read_skew [SPAN_WINDOWS];
    int              skew [1:3];
    string           sum_name [SUMS];
    longint          sets;
    int              score;
    int              position;
    int              other;
    int              swap;

    sum_name[SUM_C] = "C";
    sum_name[SUM_U] = "U";
    sum_name[SUM_V] = "V";
    sum_name[SUM_E] = "E";
    sum_name[SUM_LT] = "Lt";

    // q0 balanced, and the order in which q1 leaves it
    pattern_state = 64'h2545_F491_4F6C_DD1D;
    void'(next_random(pattern_state));
    for (int index = 0; index < SWEEP_SETS; index++)
      span_q0[index] = index < SWEEP_SETS / 2 ? 1 : -1;
    for (int index = SWEEP_SETS - 1; index > 0; index--) begin
      other = int'(next_random(pattern_state) % (index + 1));
      swap = span_q0[index];
      span_q0[index] = span_q0[other];
      span_q0[other] = swap;
    end
    for (int index = 0; index < VALID_SETS; index++)
      order[index] = FIRST_PAIRED + index;
    for (int index = VALID_SETS - 1; index > 0; index--) begin
      other = int'(next_random(pattern_state) % (index + 1));
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    // A window takes whole sweeps until it holds 2^14 valid sets, and each valid set n pairs sweep position
    // n - 26 of both channels.
    span_sweeps = ((1 << SPAN_SHIFT) + VALID_SETS - 1) / VALID_SETS;
    sets = longint'(span_sweeps) * VALID_SETS;

    // flip q1 one position at a time, taking the second window's count where the test first passes by PASS_AIM
    // codes or less and the first window's where it first fails by -FAIL_AIM or more
    for (int index = 0; index < SUMS; index++)
      span_sweep[index] = 0;
    for (int index = FIRST_PAIRED; index <= LAST_PAIRED; index++)
      span_position(index, span_q0[index], 1);
    flips[0] = -1;
    flips[1] = -1;
    for (int count = 0; count <= VALID_SETS && flips[0] < 0; count++) begin
      if (count > 0) begin
        position = order[count - 1];
        span_position(position, span_q0[position], -1);
        span_position(position, -span_q0[position], 1);
      end
      if (span_sweep[SUM_C] <= 0)
        break;
      score = test_margin(sets, span_sweeps * span_sweep[SUM_C], span_sweeps * span_sweep[SUM_U],
                          span_sweeps * span_sweep[SUM_V]);
      for (int window = SPAN_WINDOWS - 1; window >= 0; window--) begin
        if (flips[window] < 0 && score <= (window == 0 ? FAIL_AIM : PASS_AIM)) begin
          flips[window] = count;
          margin[window] = score;
          for (int index = 0; index < SUMS; index++)
            predicted[window][index] = span_sweeps * span_sweep[index];
        end
      end
    end

    checks++;
    if (flips[0] < 0 || flips[1] < 0) begin
      fail("no count of flipped signs brings the signal test to both margins");
      return;
    end
    for (int window = 0; window < SPAN_WINDOWS; window++) begin
      for (int index = 0; index < SWEEP_SETS; index++)
        span_q1[window][index] = span_q0[index];
      for (int index = 0; index < flips[window]; index++)
        span_q1[window][order[index]] = -span_q0[order[index]];
      expected[window] = window == 0 ? 0 : predicted[window][SUM_LT] > predicted[window][SUM_E] ? 1 : -1;
      $display("window %0d planned: q1 differs from q0 at %0d of %0d paired positions, N %0d, C %0d, U %0d, V %0d, E %0d, Lt %0d, test margin %0d codes",
               window + 1, flips[window], VALID_SETS, sets, predicted[window][SUM_C], predicted[window][SUM_U],
               predicted[window][SUM_V], predicted[window][SUM_E], predicted[window][SUM_LT], margin[window]);
    end

    // the first window must fail by 5 to 20 codes and the second pass by 1 to 10, each with C > 0, V of at least
    // 2^28 and E apart from Lt, so that a window that passes moves the skew
    checks++;
    if (margin[0] < -20 || margin[0] > -5)
      fail($sformatf("window 1 fails the signal test by %0d codes, not 5 to 20", -margin[0]));
    checks++;
    if (margin[1] < 1 || margin[1] > 10)
      fail($sformatf("window 2 passes the signal test by %0d codes, not 1 to 10", margin[1]));
    for (int window = 0; window < SPAN_WINDOWS; window++) begin
      checks++;
      if (predicted[window][SUM_C] <= 0 || predicted[window][SUM_V] < V_FLOOR
          || predicted[window][SUM_E] == predicted[window][SUM_LT])
        fail($sformatf("window %0d: C %0d, V %0d below 2^28 or E %0d equal to Lt", window + 1,
                       predicted[window][SUM_C], predicted[window][SUM_V], predicted[window][SUM_E]));
    end

    // pair 1 alone, at skew 0
    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR before the SKEW1 write", 32'(status[4:3]), 32'd0);
    reg_write(ADDR_CONTROL, 32'hEA00);
    reg_write(ADDR_SKEW1, 32'd0);
    read_skews(skew, status);
    expect_value("SKEW1 after its write", 32'(skew[1]), 32'd0);
    expect_value("STATUS.LOCK after the SKEW1 write", 32'(status[7:5]), 32'b001);
    reg_write(ADDR_COMMAND, COMMAND_TRACK);
    reg_read(ADDR_STATUS, status);
    expect_value("STATUS.CORR after TRACK", 32'(status[4:3]), 32'd2);

    span_start();
    span_wraps = 0;
    span_pattern = 0;
    stream_tag = 16'(16 * (SWEEP_SETS - LEAD));
    span_on = 1'b1;
    stream_left = -1;

    // read each window's result well after its gap and long before the next
    for (int window = 0; window < SPAN_WINDOWS; window++) begin
      wait (span_results > window);
      wait (offers >= span_applied[window] + READ_AFTER);
      read_skews(skew, status);
      read_skew[window] = skew[1];
      checks++;
      if (status[4:3] != 2'd2 || status[7:5] != 3'b001)
        fail($sformatf("after window %0d: STATUS.CORR %0d and LOCK %b", window + 1, status[4:3], status[7:5]));
    end
    stop_stream();

    for (int window = 0; window < SPAN_WINDOWS; window++) begin
      $display("window %0d taken: N %0d over sweep positions %0d to %0d, C %0d, U %0d, V %0d, E %0d, Lt %0d, SKEW1 %0d, expected %0d",
               window + 1, span_sets[window], span_first[window], span_last[window], span_sum[window][SUM_C],
               span_sum[window][SUM_U], span_sum[window][SUM_V], span_sum[window][SUM_E], span_sum[window][SUM_LT],
               read_skew[window], expected[window]);
      checks++;
      if (span_sets[window] != sets || span_first[window] != FIRST_PAIRED || span_last[window] != LAST_PAIRED)
        fail($sformatf("window %0d: N %0d over sweep positions %0d to %0d, expected %0d over %0d to %0d", window + 1,
                       span_sets[window], span_first[window], span_last[window], sets, FIRST_PAIRED, LAST_PAIRED));
      for (int index = 0; index < SUMS; index++) begin
        checks++;
        if (span_sum[window][index] != predicted[window][index])
          fail($sformatf("window %0d: %s %0d from the sets, %0d from the signs", window + 1, sum_name[index],
                         span_sum[window][index], predicted[window][index]));
      end
      checks++;
      if (read_skew[window] != expected[window])
        fail($sformatf("SKEW1 %0d after window %0d, whose test margin is %0d codes, expected %0d", read_skew[window],
                       window + 1, margin[window], expected[window]));
    end

    // |16 * y - m| >= 800 - |m| stays above 128, so u and v saturate on every set
    checks++;
    if (span_largest_level >= LEVEL_BOUND)
      fail($sformatf("a level reached %0d, so u and v may not saturate", span_largest_level));
    $display("largest level %0d, below %0d", span_largest_level, LEVEL_BOUND);
  endtask

  // case stop: ACQ_STOP posted 0 to 8 clk_core cycles after the last set of an acquisition is offered
  task automatic stop_case();
    logic [31:0] status;
    logic [31:0] taken;
    logic [31:0] discards;
    logic [31:0] tag_errors;
    logic [31:0] irq;
    longint      base;
    int          accepted;
    int          rejected;
    bit          idle;
    string       outcome;

    set_noise(0);
    pulse_sigma = 400.0;
    pulse_center = 32768.0;
    for (int pair = 1; pair <= 3; pair++)
      skew_true[pair] = 0;
    // room for every set of the run without a wrap
    stream_tag = 16'(16 * draw_range(0, 600));

    for (int sets = 2; sets <= 6; sets++) begin
      accepted = 0;
      rejected = 0;
      for (int offset = 0; offset <= 8; offset++) begin
        reg_write(ADDR_COMMAND, COMMAND_CLEAR);
        idle = 1'b0;
        for (int poll = 0; poll < 100 && !idle; poll++) begin
          repeat (20) @(posedge clk_core);
          reg_read(ADDR_IRQ_STATUS, irq);
          reg_read(ADDR_STATUS, status);
          idle = (irq & IRQ_CLEAR_DONE) != 0 && status[2:0] == 3'd0;
        end
        checks++;
        if (!idle)
          fail("CLEAR did not end");
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
        reg_write(ADDR_ACQ_SETS, 32'(sets));

        reg_write(ADDR_COMMAND, COMMAND_ACQ_START);
        base = offers;
        stream_left = sets + 1;
        wait (offers == base + sets + 1);
        repeat (offset) @(posedge clk_core);
        reg_write(ADDR_COMMAND, COMMAND_ACQ_STOP);

        idle = 1'b0;
        for (int poll = 0; poll < 100 && !idle; poll++) begin
          reg_read(ADDR_STATUS, status);
          idle = status[2:0] == 3'd0;
        end
        checks++;
        if (!idle)
          fail($sformatf("N %0d, offset %0d: the sequencer did not return to IDLE", sets, offset));
        // the sets after a stop are not part of the acquisition, but must leave the FIFO first
        repeat (20) @(posedge clk_core);

        reg_read(ADDR_SETS_TAKEN, taken);
        reg_read(ADDR_DISCARDS, discards);
        reg_read(ADDR_TAG_ERRORS, tag_errors);
        reg_read(ADDR_IRQ_STATUS, irq);

        if ((irq & IRQ_CMD_REJECTED) == 0 && discards == 12 && taken >= 1 && taken <= sets) begin
          outcome = taken == sets ? "set N not taken, stop accepted" : "stop accepted before set N";
          accepted++;
        end else if ((irq & IRQ_CMD_REJECTED) != 0 && discards == 8 && taken == sets + 1) begin
          outcome = "set N taken, stop rejected";
          rejected++;
        end else if ((irq & IRQ_CMD_REJECTED) == 0 && taken == sets + 1) begin
          outcome = "set N taken and stop accepted";
        end else begin
          outcome = "none of the outcomes";
        end
        $display("N %0d, offset %0d: SETS_TAKEN %0d, DISCARDS %0d, CMD_REJECTED %0d, ACQ_DONE %0d: %s",
                 sets, offset, taken, discards, (irq & IRQ_CMD_REJECTED) != 0, irq & IRQ_ACQ_DONE, outcome);
        checks++;
        if (outcome == "set N taken and stop accepted" || outcome == "none of the outcomes")
          fail($sformatf("N %0d, offset %0d: %s (SETS_TAKEN %0d, DISCARDS %0d, IRQ_STATUS %h)",
                         sets, offset, outcome, taken, discards, irq));
        expect_value("IRQ_STATUS.ACQ_DONE", irq & IRQ_ACQ_DONE, IRQ_ACQ_DONE);
        expect_value("TAG_ERRORS", tag_errors, 32'd0);
        reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      end
      // the offsets must reach from a stop that is accepted to one that comes after the end
      checks++;
      if (accepted == 0 || rejected == 0)
        fail($sformatf("N %0d: %0d stops accepted and %0d rejected, so the offsets did not straddle set N",
                       sets, accepted, rejected));
    end
  endtask

  // watchdog
  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    // print it past the error limit, so that a run cut short is never taken for one that failed its checks
    errors++;
    $display("watchdog: +case=%s did not end within %0.0f ns", case_name, watchdog_ns);
    finish_run();
  end

  initial begin
    errors = 0;
    checks = 0;
    settings_ready = 1'b0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "search";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_core))
      period_core = 13.333;
    period_smp = 14.285;
    period_rd = 20.0;
    draw_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    noise_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    void'(next_random(draw_state));
    void'(next_random(noise_state));
    phase_core = draw_range(0, 999) / 1000.0 * period_core;
    phase_smp = draw_range(0, 999) / 1000.0 * period_smp;
    phase_rd = draw_range(0, 999) / 1000.0 * period_rd;

    case (case_name)
      "search", "drops": watchdog_ns = 3.0 * (3 * (WINDOWS + 1) + 3) * SWEEP_SETS * period_smp + 1.0e5;
      "track": watchdog_ns = 1.1 * 150000 * period_core + 1.0e5;
      "absence": watchdog_ns = 1.1 * 800000 * period_core + 1.0e5;
      "level", "edge", "sine", "wide": watchdog_ns = 1.1 * 240000 * period_core + 1.0e5;
      "alone", "unequal": watchdog_ns = 1.1 * 800000 * period_core + 1.0e5;
      "span": watchdog_ns = 1.1 * 12 * SWEEP_SETS * period_smp + 1.0e5;
      "stop": watchdog_ns = 3.0e6;
      default: watchdog_ns = 1.0e5;
    endcase

    core_cycle = 0;
    offers = 0;
    reference_on = 1'b0;
    reference_tag = 16'd0;
    drop_on = 1'b0;
    span_on = 1'b0;
    stream_left = 0;
    stream_tag = 16'd0;
    set_noise(0);
    shape = PULSE;
    signal_level = 0;
    edge_width = 1.0;
    sine_period = 1.0;
    sine_phase = 0.0;
    for (int channel = 0; channel < 4; channel++)
      carries_signal[channel] = 1'b1;
    pulse_center = 0.0;
    pulse_sigma = 1.0;
    pulse_peak = 1800.0;
    pulse_margin = 0.0;
    skew_true[1] = 0;
    skew_true[2] = 0;
    skew_true[3] = 0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_rd_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rec_ready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    drive_idle();
    settings_ready = 1'b1;

    // all three resets together, longer than their 4 cycles
    #(phase_rd + 8 * period_rd + 0.1);
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_rd_n = 1'b1;
    repeat (40) @(posedge clk_core);

    $display("+case=%s +seed=%0d, LAGS %0d, clk_core %0.3f ns, clk_smp %0.3f ns", case_name, seed, LAGS,
             period_core, period_smp);
    case (case_name)
      "search": search_case(1'b0);
      "drops": search_case(1'b1);
      "track": track_case();
      "absence": absence_case();
      "level", "edge", "sine", "wide": signal_case();
      "alone", "unequal": common_case();
      "span": span_case();
      "stop": stop_case();
      default: fail($sformatf("no case named %s", case_name));
    endcase
    finish_run();
  end

endmodule
