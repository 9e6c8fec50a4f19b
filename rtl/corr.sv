module corr #(
  parameter int LAGS = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [11:0] in_ch0,
  input  logic signed [11:0] in_ch1,
  input  logic signed [11:0] in_ch2,
  input  logic signed [11:0] in_ch3,
  input  logic [15:0]        in_tag,
  input  logic [3:0]         polarity,
  input  logic [3:0]         acq_shift,
  input  logic [3:0]         track_shift,
  input  logic               track_en,
  input  logic               cmd_search,
  input  logic               cmd_track,
  input  logic               cmd_stop,
  input  logic [2:0]         skew_wr,
  input  logic signed [9:0]  skew_wdata,
  output logic signed [9:0]  skew1,
  output logic signed [9:0]  skew2,
  output logic signed [9:0]  skew3,
  output logic [2:0]         lock,
  output logic [2:0]         range,
  output logic [1:0]         mode,
  output logic               search_done
);

  function automatic int first_lag(int window);
    int lag;
    lag = -25 + window * LAGS;
    if (lag > 26 - LAGS) begin
      lag = 26 - LAGS;
    end
    return lag;
  endfunction

  function automatic logic [1:0] next_locked(logic [1:0] from, logic [2:0] locks);
    case (from)
      2'd0: return locks[1] ? 2'd1 : locks[2] ? 2'd2 : 2'd0;
      2'd1: return locks[2] ? 2'd2 : locks[0] ? 2'd0 : 2'd1;
      default: return locks[0] ? 2'd0 : locks[1] ? 2'd1 : 2'd2;
    endcase
  endfunction

  function automatic int bits_for(int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  function automatic int level_count(int level);
    int count;
    count = LAGS + 1;
    for (int step = 0; step < level; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  function automatic int level_offset(int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset = offset + level_count(step);
    end
    return offset;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (level_count(depth) > 1) begin
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int WINDOWS = (51 + LAGS - 1) / LAGS;
  localparam int WINDOW_BITS = bits_for(WINDOWS - 1);
  localparam int INDEX_BITS = bits_for(LAGS);
  localparam int DEPTH = tree_depth();
  localparam int NODES = level_offset(DEPTH + 1);
  localparam int ROOT = level_offset(DEPTH);

  // 2^15 products of magnitude up to 2^14 need 31 bits with sign
  localparam int SUM_BITS = 31;
  localparam logic signed [SUM_BITS-1:0] SUM_LOWEST = {1'b1, {(SUM_BITS - 1){1'b0}}};

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SEARCH = 2'd1;
  localparam logic [1:0] TRACK = 2'd2;

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] WINDOW = 2'd1;
  localparam logic [1:0] GAP = 2'd2;

  localparam logic [5:0] RUN_FULL = 6'd52;
  localparam logic signed [9:0] SKEW_MAX = 10'sd384;
  localparam logic signed [9:0] SKEW_MIN = -10'sd384;

  logic signed [9:0] skew [3];
  logic [1:0]        pair;
  logic [WINDOW_BITS-1:0] window;
  logic [1:0]        phase;
  logic [14:0]       remaining;
  logic [2:0]        gap_count;
  logic [5:0]        run;

  assign skew1 = skew[0];
  assign skew2 = skew[1];
  assign skew3 = skew[2];

  // correlator samples
  logic [7:0] sample [4];

  assign sample[0] = in_ch0[11:4] ^ {8{polarity[0]}};
  assign sample[1] = in_ch1[11:4] ^ {8{polarity[1]}};
  assign sample[2] = in_ch2[11:4] ^ {8{polarity[2]}};
  assign sample[3] = in_ch3[11:4] ^ {8{polarity[3]}};

  // the correlator works on x[11:4], so the low bits stay unconnected
  logic [15:0] unused_low;

  assign unused_low = {in_ch0[3:0], in_ch1[3:0], in_ch2[3:0], in_ch3[3:0]};

  // delay lines
  logic signed [7:0] reference_delay [52];
  logic signed [7:0] pair_delay [3][26];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 52; tap++) begin
        reference_delay[tap] <= '0;
      end
      for (int channel = 0; channel < 3; channel++) begin
        for (int tap = 0; tap < 26; tap++) begin
          pair_delay[channel][tap] <= '0;
        end
      end
    end else if (in_valid) begin
      reference_delay[0] <= sample[0];
      for (int tap = 1; tap < 52; tap++) begin
        reference_delay[tap] <= reference_delay[tap-1];
      end
      for (int channel = 0; channel < 3; channel++) begin
        pair_delay[channel][0] <= sample[channel+1];
        for (int tap = 1; tap < 26; tap++) begin
          pair_delay[channel][tap] <= pair_delay[channel][tap-1];
        end
      end
    end
  end

  // tag sequence and set taking
  logic [16:0] expected_tag;
  logic        continued;
  logic        taken;
  logic        fresh;
  logic [3:0]  window_shift;
  logic        command;

  assign command = cmd_search | cmd_track | cmd_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_tag <= '0;
      continued <= 1'b0;
      taken <= 1'b0;
      fresh <= 1'b0;
      window_shift <= '0;
    end else begin
      if (in_valid) begin
        expected_tag <= {1'b0, in_tag} + 17'd16;
        continued <= expected_tag == {1'b0, in_tag};
      end
      taken <= in_valid & (mode != IDLE);

      // A set taken in the same cycle as a command is handled under the state
      // before the command, so it never opens a window of the new operation.
      fresh <= ~command;
      window_shift <= (mode == TRACK) ? track_shift : acq_shift;
    end
  end

  // run length and window progress of the set taken last
  logic        handle;
  logic [5:0]  run_next;
  logic        set_valid;
  logic        windowed;
  logic        window_start;
  logic        window_more;
  logic        window_last;
  logic        gap_set;
  logic        apply;

  assign handle = taken & (mode != IDLE);
  assign run_next = !continued ? 6'd1 : (run == RUN_FULL) ? RUN_FULL : run + 6'd1;
  assign set_valid = run_next == RUN_FULL;
  assign windowed = handle & fresh & set_valid;
  assign window_start = windowed & (phase == WAIT);
  assign window_more = windowed & (phase == WINDOW);
  assign window_last = window_start ? (window_shift == 4'd0) : window_more & (remaining == 15'd1);
  assign gap_set = handle & (phase == GAP);

  // The result is applied at the edge that takes the eighth gap set, before
  // that set is counted, so a set being counted at the same edge is added in.
  assign apply = in_valid & (mode != IDLE) & (phase == GAP) & (gap_set ? gap_count == 3'd6 : gap_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
      phase <= WAIT;
      remaining <= '0;
      gap_count <= '0;
    end else begin
      if ((cmd_search | cmd_track) & (mode == IDLE)) begin
        run <= '0;
      end else if (handle) begin
        run <= run_next;
      end

      if (cmd_search | cmd_track) begin
        phase <= WAIT;
      end else if (window_last) begin
        phase <= GAP;
        gap_count <= '0;
      end else if (window_start) begin
        phase <= WINDOW;
        remaining <= ~(15'h7fff << window_shift);
      end else if (window_more) begin
        remaining <= remaining - 15'd1;
      end else if (gap_set) begin
        if (gap_count == 3'd7) begin
          phase <= WAIT;
        end else begin
          gap_count <= gap_count + 3'd1;
        end
      end
    end
  end

  // accumulate controls, delayed for the longer tracking pipeline
  logic       search_add;
  logic       search_clear;
  logic [2:0] track_add;
  logic [2:0] track_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_add <= 1'b0;
      search_clear <= 1'b0;
      track_add <= '0;
      track_clear <= '0;
    end else if (command) begin
      search_add <= 1'b0;
      search_clear <= 1'b0;
      track_add <= '0;
      track_clear <= '0;
    end else begin
      search_add <= (window_start | window_more) & (mode == SEARCH);
      search_clear <= window_start & (mode == SEARCH);
      track_add <= {track_add[1:0], (window_start | window_more) & (mode == TRACK)};
      track_clear <= {track_clear[1:0], window_start & (mode == TRACK)};
    end
  end

  // search operands, taken before the lines shift
  logic signed [7:0] tap_choice [LAGS][WINDOWS];
  logic signed [7:0] tap [LAGS];
  logic signed [7:0] pair_sample;
  logic signed [7:0] pair_last;

  // pair never reaches 3, so the last choice covers pair 3 to keep the read inside the array
  always_comb begin
    case (pair)
      2'd0: pair_last = pair_delay[0][25];
      2'd1: pair_last = pair_delay[1][25];
      default: pair_last = pair_delay[2][25];
    endcase
  end

  for (genvar lag = 0; lag < LAGS; lag++) begin : search_tap
    for (genvar choice = 0; choice < WINDOWS; choice++) begin : window_tap
      assign tap_choice[lag][choice] = reference_delay[25 - first_lag(choice) - lag];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        tap[lag] <= '0;
      end
      pair_sample <= '0;
    end else begin
      for (int lag = 0; lag < LAGS; lag++) begin
        tap[lag] <= tap_choice[lag][window];
      end
      pair_sample <= pair_last;
    end
  end

  // tracking operands
  logic signed [9:0] tracked_skew;
  logic [5:0]        track_offset;
  logic [3:0]        track_fraction;
  logic signed [7:0] track_group [16][7];
  logic signed [7:0] group_taps [7];
  logic signed [7:0] track_tap [4];
  logic signed [7:0] early_base;
  logic signed [8:0] early_step;
  logic signed [7:0] late_base;
  logic signed [8:0] late_step;
  logic signed [7:0] early_point;
  logic signed [7:0] late_point;
  logic signed [7:0] pair_sample_held;
  logic signed [7:0] pair_sample_track;
  logic signed [12:0] early_scaled;
  logic signed [12:0] late_scaled;
  logic signed [7:0]  early_sum;
  logic signed [7:0]  late_sum;

  always_comb begin
    case (pair)
      2'd0: tracked_skew = skew[0];
      2'd1: tracked_skew = skew[1];
      default: tracked_skew = skew[2];
    endcase
  end

  for (genvar group = 0; group < 16; group++) begin : funnel_group
    for (genvar member = 0; member < 7; member++) begin : funnel_member
      if (4 * group + member < 52) begin : present
        assign track_group[group][member] = reference_delay[4 * group + member];
      end else begin : absent
        assign track_group[group][member] = '0;
      end
    end
  end

  always_comb begin
    for (int member = 0; member < 7; member++) begin
      group_taps[member] = track_group[track_offset[5:2]][member];
    end
    for (int member = 0; member < 4; member++) begin
      track_tap[member] = group_taps[3'(track_offset[1:0]) + 3'(member)];
    end
  end

  assign early_scaled = early_step * signed'({1'b0, track_fraction});
  assign late_scaled = late_step * signed'({1'b0, track_fraction});
  assign early_sum = early_base + 8'(early_scaled >>> 4);
  assign late_sum = late_base + 8'(late_scaled >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_offset <= '0;
      track_fraction <= '0;
      early_base <= '0;
      early_step <= '0;
      late_base <= '0;
      late_step <= '0;
      early_point <= '0;
      late_point <= '0;
      pair_sample_held <= '0;
      pair_sample_track <= '0;
    end else begin
      // The offset lags the skew by a cycle. The taps are taken a cycle after
      // their set, so a window that starts right after an apply sees the new skew.
      track_offset <= 6'd24 - tracked_skew[9:4];
      track_fraction <= tracked_skew[3:0];
      early_base <= track_tap[3];
      early_step <= track_tap[2] - track_tap[3];
      late_base <= track_tap[1];
      late_step <= track_tap[0] - track_tap[1];
      early_point <= early_sum;
      late_point <= late_sum;
      pair_sample_held <= pair_sample;
      pair_sample_track <= pair_sample_held;
    end
  end

  // multiply-accumulates
  logic signed [15:0]         product [LAGS];
  logic signed [SUM_BITS-1:0] accumulator [LAGS];
  logic                       tracking;
  logic [LAGS-1:0]            clear;
  logic [LAGS-1:0]            add;

  assign tracking = mode == TRACK;
  assign clear = {{(LAGS - 2){search_clear}}, {2{search_clear | track_clear[2]}}};
  assign add = {{(LAGS - 2){search_add}}, {2{search_add | track_add[2]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        product[lag] <= '0;
        accumulator[lag] <= '0;
      end
    end else begin
      for (int lag = 0; lag < LAGS; lag++) begin
        product[lag] <= pair_sample * tap[lag];
      end
      if (tracking) begin
        product[0] <= pair_sample_track * early_point;
        product[1] <= pair_sample_track * late_point;
      end

      for (int lag = 0; lag < LAGS; lag++) begin
        accumulator[lag] <= (clear[lag] ? '0 : accumulator[lag]) + (add[lag] ? SUM_BITS'(product[lag]) : '0);
      end
    end
  end

  // tracking decision
  logic rise;
  logic fall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= accumulator[1] > accumulator[0];
      fall <= accumulator[0] > accumulator[1];
    end
  end

  // peak search over the pair's best and the window's sums
  // The sums hold through the gap, so each level registers only its decision
  // and the levels above mux the sums through. A tie keeps the left, lower lag.
  logic signed [SUM_BITS-1:0] node_sum [NODES];
  logic [INDEX_BITS-1:0]      node_index [NODES];
  logic signed [SUM_BITS-1:0] best_sum;
  logic signed [5:0]          best_lag;

  assign node_sum[0] = best_sum;
  assign node_index[0] = '0;

  for (genvar lag = 0; lag < LAGS; lag++) begin : leaf
    assign node_sum[lag + 1] = accumulator[lag];
    assign node_index[lag + 1] = INDEX_BITS'(lag + 1);
  end

  for (genvar level = 1; level <= DEPTH; level++) begin : compare_level
    for (genvar node = 0; node < level_count(level); node++) begin : compare_node
      localparam int LEFT = level_offset(level - 1) + 2 * node;
      localparam int SELF = level_offset(level) + node;

      if (2 * node + 1 < level_count(level - 1)) begin : pair_node
        logic right_wins;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            right_wins <= 1'b0;
          end else begin
            right_wins <= node_sum[LEFT + 1] > node_sum[LEFT];
          end
        end

        assign node_sum[SELF] = right_wins ? node_sum[LEFT + 1] : node_sum[LEFT];
        assign node_index[SELF] = right_wins ? node_index[LEFT + 1] : node_index[LEFT];
      end else begin : single_node
        assign node_sum[SELF] = node_sum[LEFT];
        assign node_index[SELF] = node_index[LEFT];
      end
    end
  end

  // search result
  logic signed [5:0] start_choice [WINDOWS];
  logic signed [5:0] peak_lag;
  logic              peak_new;
  logic signed [5:0] result_lag;
  logic              result_guard;
  logic              final_window;
  logic [2:0]        pair_bit;
  logic [2:0]        lock_result;

  for (genvar choice = 0; choice < WINDOWS; choice++) begin : window_start_lag
    assign start_choice[choice] = 6'(first_lag(choice) - 1);
  end

  assign peak_lag = start_choice[window] + signed'(6'(node_index[ROOT]));
  assign peak_new = node_index[ROOT] != '0;
  assign result_lag = peak_new ? peak_lag : best_lag;
  assign result_guard = (result_lag == -6'sd25) | (result_lag == 6'sd25);
  assign final_window = window == WINDOW_BITS'(WINDOWS - 1);
  assign pair_bit = 3'b001 << pair;
  assign lock_result = lock | (final_window & !result_guard ? pair_bit : 3'b000);

  // tracking step and skew writes
  logic signed [9:0] track_moved;
  logic signed [9:0] track_skew;
  logic signed [9:0] written_skew;

  assign track_moved = tracked_skew + (rise ? 10'sd1 : fall ? -10'sd1 : 10'sd0);
  assign track_skew = (track_moved > SKEW_MAX) ? SKEW_MAX : (track_moved < SKEW_MIN) ? SKEW_MIN : track_moved;
  assign written_skew = (skew_wdata > SKEW_MAX) ? SKEW_MAX : (skew_wdata < SKEW_MIN) ? SKEW_MIN : skew_wdata;

  // results, pairs and commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 3; channel++) begin
        skew[channel] <= '0;
      end
      lock <= '0;
      range <= '0;
      mode <= IDLE;
      pair <= '0;
      window <= '0;
      best_sum <= SUM_LOWEST;
      best_lag <= '0;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;

      if (apply & (mode == SEARCH)) begin
        if (peak_new) begin
          best_sum <= node_sum[ROOT];
          best_lag <= peak_lag;
        end
        if (final_window) begin
          if (result_guard) begin
            range <= range | pair_bit;
          end else begin
            lock <= lock | pair_bit;
            skew[pair] <= {result_lag, 4'b0000};
          end
          best_sum <= SUM_LOWEST;
          window <= '0;
          if (pair == 2'd2) begin
            search_done <= 1'b1;
            pair <= next_locked(2'd2, lock_result);
            mode <= (track_en & (lock_result != 3'b000)) ? TRACK : IDLE;
          end else begin
            pair <= pair + 2'd1;
          end
        end else begin
          window <= window + WINDOW_BITS'(1);
        end
      end

      if (apply & (mode == TRACK)) begin
        skew[pair] <= track_skew;
        pair <= next_locked(pair, lock);
      end

      for (int channel = 0; channel < 3; channel++) begin
        if (skew_wr[channel]) begin
          skew[channel] <= written_skew;
          lock[channel] <= 1'b1;
          range[channel] <= 1'b0;
        end
      end

      if (cmd_stop) begin
        mode <= IDLE;
      end else if (cmd_search) begin
        mode <= SEARCH;
        pair <= '0;
        window <= '0;
        best_sum <= SUM_LOWEST;
        lock <= '0;
        range <= '0;
      end else if (cmd_track & (lock != 3'b000)) begin
        mode <= TRACK;
        pair <= next_locked(2'd2, lock);
      end
    end
  end

endmodule
