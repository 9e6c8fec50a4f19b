module front (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic        [11:0]      in_ch0,
  input  logic        [11:0]      in_ch1,
  input  logic        [11:0]      in_ch2,
  input  logic        [11:0]      in_ch3,
  input  logic        [15:0]      in_tag,
  input  logic signed [9:0]       skew1,
  input  logic signed [9:0]       skew2,
  input  logic signed [9:0]       skew3,
  input  logic                    acq_start,
  input  logic                    acq_stop,
  input  logic        [7:0]       sat_drop,
  output logic        [7:0]       upd_valid,
  output logic        [7:0][8:0]  upd_addr,
  output logic signed [7:0][13:0] upd_value,
  output logic        [7:0]       upd_two,
  output logic                    busy,
  output logic        [31:0]      tag_errors,
  output logic        [31:0]      discards,
  output logic        [31:0]      sat_drops,
  output logic        [15:0]      first_tag
);

  // set register and history
  logic               set_valid;
  logic               set_first;
  logic        [15:0] set_tag;
  logic        [15:0] last_tag;
  logic signed [11:0] sample [4];
  logic signed [11:0] last_sample [4];
  logic signed [9:0]  set_skew1;
  logic signed [9:0]  set_skew2;
  logic signed [9:0]  set_skew3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_first <= 1'b0;
      set_tag <= '0;
      last_tag <= '0;
      for (int channel = 0; channel < 4; channel++) begin
        sample[channel] <= '0;
        last_sample[channel] <= '0;
      end
      set_skew1 <= '0;
      set_skew2 <= '0;
      set_skew3 <= '0;
    end else begin
      set_valid <= in_valid;
      if (in_valid) begin
        set_first <= in_first;
        set_tag <= in_tag;
        last_tag <= set_tag;
        sample[0] <= in_ch0;
        sample[1] <= in_ch1;
        sample[2] <= in_ch2;
        sample[3] <= in_ch3;
        for (int channel = 0; channel < 4; channel++) begin
          last_sample[channel] <= sample[channel];
        end
        set_skew1 <= skew1;
        set_skew2 <= skew2;
        set_skew3 <= skew3;
      end
    end
  end

  // tag check
  logic [16:0] next_tag;
  logic        tag_match;
  logic        history_ok;

  assign next_tag = {1'b0, last_tag} + 17'd16;
  assign tag_match = next_tag[15:0] == set_tag;
  assign history_ok = !set_first && tag_match && !next_tag[16];

  logic stage2_valid;
  logic stage3_valid;
  logic tag_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      stage2_valid <= set_valid;
      stage3_valid <= stage2_valid;
      tag_error <= set_valid && !set_first && !tag_match;
    end
  end

  // pair (a, b) is (0, 1) for pair 0 and (2, 3) for pair 1
  logic signed [9:0]  skew_a [2];
  logic signed [9:0]  skew_b [2];
  logic        [3:0]  taken_update;
  logic        [9:0]  bin_a [2];
  logic        [9:0]  bin_b [2];
  logic signed [17:0] base [2];
  logic signed [12:0] differential_a [2];
  logic signed [12:0] differential_b [2];
  logic signed [11:0] common_a [2];
  logic signed [11:0] common_b [2];

  assign skew_a[0] = '0;
  assign skew_b[0] = set_skew1;
  assign skew_a[1] = set_skew2;
  assign skew_b[1] = set_skew3;

  // instant of channel a in the set's own delay step
  logic        [15:0] stage2_tag;
  logic signed [17:0] stage2_shifted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_tag <= '0;
      stage2_shifted <= '0;
    end else begin
      stage2_tag <= set_tag;
      stage2_shifted <= $signed({2'b00, set_tag}) + 18'(set_skew2);
    end
  end

  assign base[0] = $signed({2'b00, stage2_tag});
  assign base[1] = stage2_shifted;

  for (genvar pair = 0; pair < 2; pair++) begin : pair_path
    localparam int A = 2 * pair;
    localparam int B = 2 * pair + 1;

    // effective skews, order and weights
    logic signed [10:0] separation;
    logic signed [5:0]  relative;
    logic               a_first;
    logic        [4:0]  weight_b_next;
    logic signed [11:0] own_a;
    logic signed [11:0] own_b;

    assign separation = skew_b[pair] - skew_a[pair];
    assign a_first = !separation[10];

    always_comb begin
      if (separation > 11'sd16) begin
        relative = 6'sd16;
      end else if (separation < -11'sd16) begin
        relative = -6'sd16;
      end else begin
        relative = separation[5:0];
      end
    end

    // a weight of 16 takes exactly the partner's later sample
    assign weight_b_next = {relative == 6'sd16, relative[3:0]};

    assign own_a = a_first ? sample[A] : last_sample[A];
    assign own_b = a_first ? last_sample[B] : sample[B];

    logic               latest_a_first;
    logic               keep;
    logic        [4:0]  weight_a;
    logic        [4:0]  weight_b;
    logic signed [12:0] difference_a;
    logic signed [12:0] difference_b;
    logic signed [12:0] total_a;
    logic signed [12:0] total_b;
    logic signed [12:0] slope_a;
    logic signed [12:0] slope_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        latest_a_first <= 1'b0;
        keep <= 1'b0;
        weight_a <= '0;
        weight_b <= '0;
        difference_a <= '0;
        difference_b <= '0;
        total_a <= '0;
        total_b <= '0;
        slope_a <= '0;
        slope_b <= '0;
      end else begin
        if (set_valid) begin
          latest_a_first <= a_first;
        end
        keep <= history_ok && (a_first == latest_a_first);
        weight_a <= 5'd16 - weight_b_next;
        weight_b <= weight_b_next;
        difference_a <= 13'(own_a) - 13'(last_sample[B]);
        difference_b <= 13'(last_sample[A]) - 13'(own_b);
        total_a <= 13'(own_a) + 13'(last_sample[B]);
        total_b <= 13'(own_b) + 13'(last_sample[A]);
        slope_a <= 13'(sample[A]) - 13'(last_sample[A]);
        slope_b <= 13'(sample[B]) - 13'(last_sample[B]);
      end
    end

    // instants
    logic signed [11:0] instant_a;
    logic signed [11:0] instant_b;

    assign instant_a = 12'((latest_a_first ? base[pair] : base[pair] - 18'sd16) >>> 6);
    assign instant_b = 12'((base[pair] - $signed({13'd0, weight_a})) >>> 6);

    // interpolation folded into one multiply-add per value
    // the sums may wrap at 17 bits, which leaves the bits kept after the shift exact
    logic signed [12:0] differential_a_next;
    logic signed [12:0] differential_b_next;
    logic signed [11:0] common_a_next;
    logic signed [11:0] common_b_next;

    assign differential_a_next = 13'(($signed({difference_a, 4'hf}) - slope_b * $signed({1'b0, weight_a})) >>> 4);
    assign common_a_next = 12'(($signed({total_a, 4'h0}) + slope_b * $signed({1'b0, weight_a})) >>> 5);
    assign differential_b_next = 13'(($signed({difference_b, 4'h0}) + slope_a * $signed({1'b0, weight_b})) >>> 4);
    assign common_b_next = 12'(($signed({total_b, 4'h0}) + slope_a * $signed({1'b0, weight_b})) >>> 5);

    logic ok_a;
    logic ok_b;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ok_a <= 1'b0;
        ok_b <= 1'b0;
        bin_a[pair] <= '0;
        bin_b[pair] <= '0;
        differential_a[pair] <= '0;
        differential_b[pair] <= '0;
        common_a[pair] <= '0;
        common_b[pair] <= '0;
      end else begin
        ok_a <= stage2_valid && keep && instant_a[11:10] == 2'b00;
        ok_b <= stage2_valid && keep && instant_b[11:10] == 2'b00;
        bin_a[pair] <= instant_a[9:0];
        bin_b[pair] <= instant_b[9:0];
        differential_a[pair] <= differential_a_next;
        differential_b[pair] <= differential_b_next;
        common_a[pair] <= common_a_next;
        common_b[pair] <= common_b_next;
      end
    end

    assign taken_update[2 * pair] = ok_a;
    assign taken_update[2 * pair + 1] = ok_b;
  end

  // merge and dispatch
  // bins of a pair are equal or adjacent, so two kept updates of one parity share a bin
  logic        [7:0]       next_valid;
  logic        [7:0][8:0]  next_addr;
  logic signed [7:0][13:0] next_value;
  logic        [7:0]       next_two;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic               pair;
      logic               use_a;
      logic               use_b;
      logic signed [13:0] value_a;
      logic signed [13:0] value_b;
      pair = bank[2];
      value_a = bank[1] ? 14'(common_a[pair]) : 14'(differential_a[pair]);
      value_b = bank[1] ? 14'(common_b[pair]) : 14'(differential_b[pair]);
      use_a = taken_update[2 * pair] && bin_a[pair][0] == bank[0];
      use_b = taken_update[2 * pair + 1] && bin_b[pair][0] == bank[0];
      next_valid[bank] = use_a || use_b;
      next_two[bank] = use_a && use_b;
      next_addr[bank] = use_a ? bin_a[pair][9:1] : bin_b[pair][9:1];
      next_value[bank] = (use_a ? value_a : 14'sd0) + (use_b ? value_b : 14'sd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= '0;
      upd_addr <= '0;
      upd_value <= '0;
      upd_two <= '0;
    end else begin
      upd_valid <= next_valid;
      upd_addr <= next_addr;
      upd_value <= next_value;
      upd_two <= next_two;
    end
  end

  // lost channel updates, two values each
  logic       taken_since_start;
  logic       stop_discard;
  logic [2:0] lost_count;
  logic [2:0] lost_updates;

  assign stop_discard = acq_stop && (taken_since_start || in_valid);

  always_comb begin
    lost_updates = '0;
    for (int update = 0; update < 4; update++) begin
      lost_updates = lost_updates + {2'b00, stage3_valid && !taken_update[update]};
    end
  end

  // sat drops from the banks
  logic [7:0] sat_pulse;
  logic [3:0] sat_count;

  always_comb begin
    sat_count = '0;
    for (int bank = 0; bank < 8; bank++) begin
      sat_count = sat_count + {3'b000, sat_pulse[bank]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_since_start <= 1'b0;
      lost_count <= '0;
      sat_pulse <= '0;
      busy <= 1'b0;
    end else begin
      if (acq_start) begin
        taken_since_start <= 1'b0;
      end else if (in_valid) begin
        taken_since_start <= 1'b1;
      end
      lost_count <= lost_updates + {stop_discard, 1'b0};
      sat_pulse <= sat_drop;
      busy <= in_valid || set_valid || stage2_valid || stage3_valid || acq_stop || sat_drop != '0;
    end
  end

  // counters
  // discards come in pairs of values, so bit 0 of DISCARDS is always zero
  logic [30:0] discard_pairs;

  assign discards = {discard_pairs, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_errors <= '0;
      discard_pairs <= '0;
      sat_drops <= '0;
      first_tag <= '0;
    end else if (acq_start) begin
      tag_errors <= '0;
      discard_pairs <= '0;
      sat_drops <= '0;
      first_tag <= '0;
    end else begin
      tag_errors <= tag_errors + {31'd0, tag_error};
      discard_pairs <= discard_pairs + {28'd0, lost_count};
      sat_drops <= sat_drops + {28'd0, sat_count};
      if (set_valid && set_first) begin
        first_tag <= set_tag;
      end
    end
  end

endmodule
