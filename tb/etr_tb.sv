module etr_tb;

  // opcodes of the programs written by model/make_cases.py
  localparam logic [7:0] OP_SET = 8'h01;
  localparam logic [7:0] OP_GAPS = 8'h02;
  localparam logic [7:0] OP_READY = 8'h03;
  localparam logic [7:0] OP_FLUSH = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_POLL = 8'h07;
  localparam logic [7:0] OP_IDLE = 8'h08;
  localparam logic [7:0] OP_EXPECT = 8'h09;
  localparam logic [7:0] OP_EXPECT_CLEAR = 8'h0A;
  localparam logic [7:0] OP_READOUT = 8'h0B;
  localparam logic [7:0] OP_SENT = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_LEARN = 8'h0E;
  localparam logic [7:0] OP_CASE = 8'h0F;
  localparam logic [7:0] OP_JUMP = 8'h10;
  localparam logic [7:0] OP_FIGURE_BEGIN = 8'h11;
  localparam logic [7:0] OP_FIGURE_END = 8'h12;
  localparam logic [7:0] OP_STEP = 8'h13;
  localparam logic [7:0] OP_SCAN_CLOCK = 8'h14;
  localparam logic [7:0] OP_HOST = 8'h15;
  localparam logic [7:0] OP_PINS = 8'h16;
  localparam logic [7:0] OP_NO_CASE = 8'h17;
  localparam logic [7:0] OP_READOUT_WAIT = 8'h18;
  localparam logic [7:0] OP_BEATS = 8'h19;
  localparam logic [7:0] OP_RESET = 8'h20;
  localparam logic [7:0] OP_LOSS_CHECK = 8'h21;
  localparam logic [7:0] OP_DROPS_BASE = 8'h22;
  localparam logic [7:0] OP_DROPS_CHECK = 8'h23;
  localparam logic [7:0] OP_ABORT_CHECK = 8'h24;
  localparam logic [7:0] OP_TIMED_WRITE = 8'h25;
  localparam logic [7:0] OP_NEXT_ACCESS = 8'h26;
  localparam logic [7:0] OP_BUSY_CHECK = 8'h27;
  localparam logic [7:0] OP_END = 8'hFF;

  // registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;
  localparam logic [7:0] ADDR_SETS_TAKEN = 8'h10;
  localparam logic [7:0] ADDR_TAG_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_DISCARDS = 8'h12;
  localparam logic [7:0] ADDR_SMP_DROPS = 8'h14;
  localparam logic [7:0] ADDR_FIRST_TAG = 8'h15;
  localparam logic [31:0] ID_VALUE = 32'h4554_5201;
  localparam logic [31:0] COMMAND_ACQ_START = 32'h1;
  localparam logic [31:0] COMMAND_READOUT = 32'h8;
  localparam logic [2:0] STATE_ACQUIRE = 3'd1;
  localparam logic [2:0] STATE_READOUT = 3'd4;

  localparam int BEATS = 4096;
  localparam int PROGRAM_LINES = 16384;
  localparam int OFFER_LOG = 8192;
  localparam int MAX_ERRORS = 10;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam int SAMPLE_STOP_CYCLES = 16;

  // reset domains
  localparam logic [7:0] DOMAIN_CORE = 8'h1;
  localparam logic [7:0] DOMAIN_SAMPLE = 8'h2;
  localparam logic [7:0] DOMAIN_READ = 8'h4;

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

  etr dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .smp_valid (smp_valid),
    .smp_ch0   (smp_ch0),
    .smp_ch1   (smp_ch1),
    .smp_ch2   (smp_ch2),
    .smp_ch3   (smp_ch3),
    .smp_tag   (smp_tag),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .sts_busy  (sts_busy),
    .sts_lock  (sts_lock),
    .sts_irq   (sts_irq),
    .clk_rd    (clk_rd),
    .rst_rd_n  (rst_rd_n),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run settings
  string   test_name;
  string   case_folder;
  realtime period_core;
  realtime period_smp;
  realtime period_rd;
  realtime period_scan;
  int      seed;
  int      errors;
  int      step;
  int      pc;
  logic [79:0] program_lines [0:PROGRAM_LINES-1];
  logic    readout_armed;
  int      beat_count;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns, step %0d, line %0d: %s", $realtime, step, pc, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in +test=%s", errors, test_name);
      $finish;
    end
  endtask

  // clocks

  realtime phase_core;
  realtime phase_smp;
  realtime phase_rd;
  logic    scan_running;
  bit      test_run;
  bit      settings_ready = 1'b0;

  initial begin
    clk_core = 1'b0;
    wait (settings_ready);
    #(phase_core);
    while (!test_run) begin
      #(period_core / 2.0) clk_core = 1'b1;
      #(period_core - period_core / 2.0) clk_core = 1'b0;
    end
  end

  // the front end may park clk_smp low while rst_smp_n is low
  logic smp_stop;
  logic smp_parked;

  initial begin
    clk_smp = 1'b0;
    wait (settings_ready);
    #(phase_smp);
    while (!test_run) begin
      if (smp_stop) begin
        smp_parked = 1'b1;
        wait (!smp_stop);
        smp_parked = 1'b0;
      end
      #(period_smp / 2.0) clk_smp = 1'b1;
      #(period_smp - period_smp / 2.0) clk_smp = 1'b0;
    end
  end

  initial begin
    clk_rd = 1'b0;
    wait (settings_ready);
    #(phase_rd);
    while (!test_run) begin
      #(period_rd / 2.0) clk_rd = 1'b1;
      #(period_rd - period_rd / 2.0) clk_rd = 1'b0;
    end
  end

  // scan_clk only runs where a program asks for it, with test_mode low, or in the test-mode run, where every
  // bench clock follows it so that host, source and sink stay in step with the design
  initial begin
    scan_clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(period_scan / 2.0);
      scan_clk = scan_running || test_run ? ~scan_clk : 1'b0;
      if (test_run) begin
        clk_core = scan_clk;
        clk_smp = scan_clk;
        clk_rd = scan_clk;
      end
    end
  end

  longint core_cycle;
  always @(posedge clk_core) core_cycle++;

  // output monitors are armed once each domain's power-up reset has acted
  logic core_checks;
  logic read_checks;

  // register port host, registered on clk_core

  logic        ack_sampled;
  logic [31:0] rdata_sampled;
  logic        ack_before;
  logic        request_open;
  logic        arm_on_ack;
  logic        host_busy;
  int          host_hold;
  int          host_spacing;
  realtime     acq_start_ack;
  longint      ack_cycle;
  longint      busy_fall;
  logic [7:0]  reg_addr_acked;

  // a readout is armed in its acknowledge cycle, so that beats still due from an aborted one are not taken for new ones
  always @(negedge clk_core) begin
    ack_sampled <= reg_ack === 1'b1;
    rdata_sampled <= reg_rdata;
    if (reg_ack === 1'b1) begin
      ack_cycle = core_cycle;
      reg_addr_acked = reg_addr;
      busy_fall = -1;
    end
    if (busy_fall < 0 && sts_busy !== 1'b1)
      busy_fall = core_cycle;
    if (reg_ack === 1'b1 && arm_on_ack) begin
      beat_count = 0;
      readout_armed = 1'b1;
      arm_on_ack = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    if (core_checks) begin
      if ($isunknown({reg_ack, reg_rdata, sts_busy, sts_lock, sts_irq}))
        fail($sformatf("unknown control output: reg_ack %b reg_rdata %h sts_busy %b sts_lock %b sts_irq %b",
                       reg_ack, reg_rdata, sts_busy, sts_lock, sts_irq));
      else if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %h outside reg_ack", reg_rdata));
      if (reg_ack === 1'b1 && ack_before)
        fail("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && !request_open)
        fail("reg_ack without an open request");
      if (reg_ack === 1'b1 && rst_core_n !== 1'b1)
        fail("reg_ack while rst_core_n is low");
    end
    ack_before <= reg_ack === 1'b1;
  end

  // one access; latency is checked from the launch unless the request waits out a reset
  task automatic host_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result, input bit check_latency, output int cycles, input bit arm = 0);
    wait (!host_busy);
    host_busy = 1'b1;
    // outputs change 1 ns after the edge, as from the host's own registers
    @(posedge clk_core);
    #(1.0);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    request_open = 1'b1;
    arm_on_ack = arm;
    cycles = 0;
    forever begin
      @(posedge clk_core);
      cycles++;
      if (ack_sampled)
        break;
      if (cycles > 200) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
        break;
      end
    end
    request_open = 1'b0;
    result = rdata_sampled;
    if (check_latency && (cycles < 4 || cycles > 6))
      fail($sformatf("reg_ack %0d cycles after the request was raised, outside 2 to 4 cycles after it was seen", cycles));
    if (write && address == ADDR_COMMAND && data[0])
      acq_start_ack = $realtime;
    repeat (host_hold) @(posedge clk_core);
    #(1.0);
    reg_req = 1'b0;
    reg_we = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    repeat (host_spacing) @(posedge clk_core);
    host_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int cycles;
    host_access(1'b1, address, data, ignored, 1, cycles);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int cycles;
    host_access(1'b0, address, 32'd0, data, 1, cycles);
  endtask

  // sample source on clk_smp

  logic [63:0] source_queue [$];
  int          gap_percent;
  int          gap_longest;
  int          gap_left;
  longint      offered;
  realtime     offer_time [0:OFFER_LOG-1];
  logic [15:0] offer_tag [0:OFFER_LOG-1];
  event        set_offered;
  int          offered_sample_low;
  int          offered_core_low;
  int          offered_after;
  logic        after_window;

  task automatic drive_idle();
    smp_valid = 1'b0;
    {smp_tag, smp_ch3, smp_ch2, smp_ch1, smp_ch0} = {$urandom(), $urandom()};
  endtask

  always @(posedge clk_smp) begin
    if (smp_valid === 1'b1) begin
      offer_time[offered % OFFER_LOG] = $realtime;
      offer_tag[offered % OFFER_LOG] = smp_tag;
      offered++;
      if (rst_smp_n !== 1'b1)
        offered_sample_low++;
      if (rst_core_n !== 1'b1)
        offered_core_low++;
      if (after_window)
        offered_after++;
      -> set_offered;
    end
    // data changes between 1.0 and 6.0 ns after the edge
    #(1.0 + $urandom_range(0, 5000) / 1000.0);
    if (gap_left > 0) begin
      gap_left--;
      drive_idle();
    end else if (source_queue.size() > 0) begin
      smp_valid = 1'b1;
      {smp_tag, smp_ch3, smp_ch2, smp_ch1, smp_ch0} = source_queue.pop_front();
      if ($urandom_range(0, 99) < gap_percent)
        gap_left = $urandom_range(1, gap_longest);
    end else begin
      drive_idle();
    end
  end

  task automatic flush(input int cycles);
    while (source_queue.size() != 0)
      @(posedge clk_smp);
    repeat (2) @(posedge clk_smp);
    repeat (cycles) @(posedge clk_core);
  endtask

  // record sink on clk_rd

  logic [31:0] expected_beats [0:BEATS-1];
  int          ready_percent;
  logic        force_ready;
  logic        hold_ready_low;
  int          beats_since_core_reset;
  int          beat_limit;
  int          beats_since_read_release;
  event        beat_taken;
  logic        beat_held;
  logic [31:0] held_data;
  logic        held_last;
  logic        read_reset_seen;

  always @(posedge clk_rd) begin
    #(1.0);
    rec_ready = !hold_ready_low && (force_ready || $urandom_range(0, 99) < ready_percent);
  end

  always @(negedge rst_rd_n)
    read_reset_seen = 1'b1;

  always @(negedge clk_rd) begin
    if (read_checks) begin
      if ($isunknown({rec_valid, rec_data, rec_last}))
        fail($sformatf("unknown record output: rec_valid %b rec_data %h rec_last %b", rec_valid, rec_data, rec_last));
      else if (rec_valid && rst_rd_n !== 1'b1)
        fail("rec_valid high while rst_rd_n is low");
      if (beat_held && !read_reset_seen && (rec_valid !== 1'b1 || rec_data !== held_data || rec_last !== held_last))
        fail($sformatf("beat %h last %b changed to valid %b %h last %b before it was taken", held_data, held_last, rec_valid, rec_data, rec_last));
      if (rec_valid === 1'b1 && rec_ready === 1'b1)
        take_beat();
      beat_held = rec_valid === 1'b1 && rec_ready !== 1'b1;
      held_data = rec_data;
      held_last = rec_last;
    end
    read_reset_seen = 1'b0;
  end

  task automatic take_beat();
    beats_since_core_reset++;
    beats_since_read_release++;
    if (!readout_armed) begin
      fail($sformatf("beat %h offered outside a readout", rec_data));
    end else if (beat_count >= BEATS) begin
      fail($sformatf("beat %h beyond the 4,096 of a readout", rec_data));
    end else begin
      if (rec_data !== expected_beats[beat_count])
        fail($sformatf("record %0d bin %0d is %h, expected %h (count %0d sum %0d, expected count %0d sum %0d)",
                       beat_count / 1024, beat_count % 1024, rec_data, expected_beats[beat_count],
                       rec_data[31:24], $signed(rec_data[23:0]), expected_beats[beat_count][31:24],
                       $signed(expected_beats[beat_count][23:0])));
      if (rec_last !== (beat_count % 1024 == 1023))
        fail($sformatf("rec_last is %b on record %0d bin %0d", rec_last, beat_count / 1024, beat_count % 1024));
      beat_count++;
    end
    -> beat_taken;
  endtask

  // resets

  task automatic hold_reset(input logic [7:0] domain, input realtime delay, input int cycles, output realtime ended);
    #(delay);
    case (domain)
      DOMAIN_CORE: begin
        rst_core_n = 1'b0;
        beats_since_core_reset = 0;
        #(cycles * period_core + 0.1);
        rst_core_n = 1'b1;
      end
      DOMAIN_SAMPLE: begin
        if (sample_clock_stop) begin
          smp_stop = 1'b1;
          wait (smp_parked);
          #($urandom_range(1, 999) / 1000.0 * period_smp);
          rst_smp_n = 1'b0;
          repeat (SAMPLE_STOP_CYCLES) @(posedge clk_core);
          smp_stop = 1'b0;
        end else begin
          rst_smp_n = 1'b0;
        end
        #(cycles * period_smp + 0.1);
        rst_smp_n = 1'b1;
      end
      default: begin
        rst_rd_n = 1'b0;
        #(0.5);
        if (read_checks && rec_valid !== 1'b0)
          fail("rec_valid did not fall at once with rst_rd_n");
        #(cycles * period_rd - 0.4);
        rst_rd_n = 1'b1;
        beats_since_read_release = 0;
      end
    endcase
    ended = $realtime;
  endtask

  // the write that a later reset holds across its end
  logic [7:0]  next_address;
  logic [31:0] next_data;

  // an access in the first cycle after the release, or one held across it, or a STATUS read while a FIFO is stopped
  task automatic access_after(input int kind, input logic [7:0] domains);
    logic [31:0] data;
    logic [7:0] domain;
    int cycles;
    int since;
    bit held;
    bit readout;
    bit written;
    realtime ended;
    if (kind == 0)
      return;
    if (kind == 5) begin
      if (domains & DOMAIN_SAMPLE)
        wait (rst_smp_n === 1'b0);
      else
        wait (rst_rd_n === 1'b0);
      repeat (2) @(posedge clk_core);
      host_access(1'b0, ADDR_STATUS, 32'd0, data, 1, cycles);
      if ((domains & DOMAIN_SAMPLE) && !data[13])
        fail($sformatf("STATUS %h shows no SMP_HOLD during the sample reset%s", data, sample_clock_stop ? " with clk_smp stopped" : ""));
      if (sample_clock_stop && !smp_parked)
        fail("the STATUS read ended after clk_smp had restarted");
      if ((domains & DOMAIN_READ) && !data[14])
        fail($sformatf("STATUS %h shows no RD_HOLD during the read reset", data));
      return;
    end
    domain = domains & DOMAIN_CORE ? DOMAIN_CORE : DOMAIN_READ;
    held = kind == 2 || kind == 4 || kind == 6;
    readout = kind == 3 || kind == 4;
    written = readout || kind == 6;
    if (held) begin
      wait (rst_core_n === 1'b0);
    end else begin
      wait (domain == DOMAIN_READ ? rst_rd_n === 1'b0 : rst_core_n === 1'b0);
      wait (domain == DOMAIN_READ ? rst_rd_n === 1'b1 : rst_core_n === 1'b1);
    end
    if (kind == 6)
      host_access(1'b1, next_address, next_data, data, 0, cycles);
    else
      host_access(readout, readout ? ADDR_COMMAND : ADDR_ID, COMMAND_READOUT, data, 0, cycles, readout);
    ended = released_at(domain);
    since = int'(($realtime - ended) / period_core + 0.5);
    if (!written && data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the reset gave %h", data));
    if (since > (held ? 7 : 8))
      fail($sformatf("reg_ack %0d cycles after the release of the reset", since));
  endtask

  realtime release_core;
  realtime release_read;

  function automatic realtime released_at(input logic [7:0] domain);
    return domain == DOMAIN_READ ? release_read : release_core;
  endfunction

  // each reset and the access after it run as processes of their own, started by go flags. They avoid fork,
  // whose join counter Verilator lost across split output functions.
  int      reset_cycles;
  bit      sample_clock_stop;
  realtime core_delay;
  realtime sample_delay;
  int      access_kind;
  logic [7:0] access_domains;
  bit      core_go = 1'b0;
  bit      sample_go = 1'b0;
  bit      read_go = 1'b0;
  bit      access_go = 1'b0;

  initial forever begin
    realtime ended;
    wait (core_go);
    hold_reset(DOMAIN_CORE, core_delay, reset_cycles, ended);
    release_core = ended;
    core_go = 1'b0;
  end

  initial forever begin
    realtime ended;
    wait (sample_go);
    hold_reset(DOMAIN_SAMPLE, sample_delay, reset_cycles, ended);
    sample_go = 1'b0;
  end

  initial forever begin
    realtime ended;
    wait (read_go);
    hold_reset(DOMAIN_READ, 0.0, reset_cycles, ended);
    release_read = ended;
    read_go = 1'b0;
  end

  initial forever begin
    wait (access_go);
    access_after(access_kind, access_domains);
    access_go = 1'b0;
  end

  task automatic apply_reset(input logic [7:0] domains, input logic [31:0] settings, input int cycles);
    int align;
    int offset;
    int access;
    int stagger;
    align = settings[7:0];
    offset = settings[15:8];
    access = settings[19:16];
    stagger = settings[23:20];
    force_ready = settings[24];
    beat_limit = settings[25] ? 1 : 3;
    sample_clock_stop = settings[26];
    if (align == 1) begin
      @(set_offered);
      #((offset + $urandom_range(0, 999) / 1000.0) * period_smp / 4.0);
    end else if (align == 2) begin
      @(beat_taken);
      // a beat held by a low rec_ready across the reset must still complete, and no other may follow it
      if (settings[25]) begin
        hold_ready_low = 1'b1;
        repeat (2) @(posedge clk_rd);
      end
      #((offset + $urandom_range(0, 999) / 1000.0) * period_rd / 4.0);
    end
    offered_sample_low = 0;
    offered_core_low = 0;
    offered_after = 0;
    reset_cycles = cycles;
    core_delay = stagger == 1 ? 2 * period_smp : 0.0;
    sample_delay = stagger == 2 ? 2 * period_core : 0.0;
    access_kind = access;
    access_domains = domains;
    core_go = domains[0];
    sample_go = domains[1];
    read_go = domains[2];
    access_go = 1'b1;
    wait (!core_go && !sample_go && !read_go && !access_go);
    if (hold_ready_low) begin
      repeat (8) @(posedge clk_rd);
      hold_ready_low = 1'b0;
    end
    after_window = 1'b1;
    repeat (20) @(posedge clk_smp);
    after_window = 1'b0;
    force_ready = 1'b0;
    sample_clock_stop = 1'b0;
  endtask

  // throughput of the workload

  longint  figure_total;
  longint  figure_first;
  bit      figure_done;
  bit      figure_go = 1'b0;
  realtime figure_from;

  initial forever begin
    wait (figure_go);
    measure_throughput();
    figure_go = 1'b0;
  end

  function automatic longint offered_before(input realtime limit);
    longint count = 0;
    for (longint index = figure_first; index < offered; index++)
      if (offer_time[index % OFFER_LOG] <= limit)
        count++;
    return count;
  endfunction

  // sets taken are polled back to back. An interval counts every cycle as waiting when more than one set offered
  // at least the shortest observed latency before its end is not yet taken, and only its taken sets otherwise.
  task automatic measure_throughput();
    logic [31:0] value;
    longint  taken [$];
    realtime seen [$];
    realtime latency;
    realtime cycle_start;
    longint  waiting;
    longint  counted;
    longint  backlog;
    int      cycles;
    latency = 1.0e9;
    forever begin
      host_access(1'b0, ADDR_SETS_TAKEN, 32'd0, value, 1, cycles);
      taken.push_back(value);
      seen.push_back($realtime);
      if (value > 0 && value <= offered - figure_first)
        if ($realtime - offer_time[(figure_first + value - 1) % OFFER_LOG] < latency)
          latency = $realtime - offer_time[(figure_first + value - 1) % OFFER_LOG];
      if (value >= figure_total)
        break;
    end
    waiting = 0;
    counted = 0;
    for (int poll = 1; poll < taken.size(); poll++) begin
      if (taken[poll - 1] == 0)
        continue;
      backlog = offered_before(seen[poll] - latency) - taken[poll];
      cycles = int'((seen[poll] - seen[poll - 1]) / period_core + 0.5);
      waiting += backlog > 1 ? cycles : taken[poll] - taken[poll - 1];
      counted += taken[poll] - taken[poll - 1];
    end
    if (waiting == 0)
      fail("no set was seen waiting in the throughput measurement");
    else
      $display("FIGURE sets_per_kcycle %0d", (1000 * counted + waiting / 2) / waiting);
    $display("FIGURE workload_from_ns %0d", longint'(figure_from));
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    figure_done = 1'b1;
  endtask

  // program steps

  logic [15:0] learned_tag;
  longint      mark;
  int          drops_base;

  task automatic learn_first_set();
    logic [31:0] data;
    bit found;
    realtime offered_at;
    reg_read(ADDR_FIRST_TAG, data);
    learned_tag = data[15:0];
    found = 0;
    for (longint index = offered - 1; index >= 0 && index >= offered - OFFER_LOG; index--)
      if (offer_tag[index % OFFER_LOG] == learned_tag) begin
        offered_at = offer_time[index % OFFER_LOG];
        found = 1;
        break;
      end
    if (!found)
      fail($sformatf("FIRST_TAG %h was never offered", learned_tag));
    else if (offered_at < acq_start_ack - 12 * period_core || offered_at > acq_start_ack + 12 * period_core)
      fail($sformatf("the first set taken (tag %h) was offered %0.1f ns from the acknowledge of ACQ_START", learned_tag, offered_at - acq_start_ack));
  endtask

  // an eager readout is attempted back to back and armed once, since rejected attempts give no beats
  task automatic start_readout(input bit eager);
    logic [31:0] ignored;
    int attempts;
    int cycles;
    attempts = 0;
    host_access(1'b1, ADDR_COMMAND, COMMAND_READOUT, ignored, 1, cycles, 1);
    while (eager && beat_count == 0 && rec_valid !== 1'b1) begin
      host_access(1'b1, ADDR_COMMAND, COMMAND_READOUT, ignored, 1, cycles, 0);
      attempts++;
      if (attempts > 200) begin
        fail("no readout after 200 attempts");
        break;
      end
    end
    if (eager)
      $display("readout began after %0d further attempts", attempts);
  endtask

  task automatic wait_beats(input int count);
    longint limit;
    limit = core_cycle + 40 * count + 20000;
    while (beat_count < count && core_cycle < limit)
      @(posedge clk_core);
    if (beat_count < count)
      fail($sformatf("only %0d of %0d beats arrived", beat_count, count));
  endtask

  task automatic loss_check();
    logic [31:0] data;
    logic [31:0] status;
    longint taken;
    longint tag_errors;
    longint discards;
    longint drops;
    longint sent;
    longint lost;
    reg_read(ADDR_SETS_TAKEN, data);
    taken = data;
    reg_read(ADDR_TAG_ERRORS, data);
    tag_errors = data;
    reg_read(ADDR_DISCARDS, data);
    discards = data;
    reg_read(ADDR_SMP_DROPS, data);
    drops = data;
    reg_read(ADDR_STATUS, status);
    sent = offered - mark;
    lost = sent - taken;
    $display("sample reset: %0d sets sent, %0d taken, %0d dropped and counted, %0d offered in reset", sent, taken, drops, offered_sample_low);
    if (status[2:0] != STATE_ACQUIRE)
      fail($sformatf("the acquisition did not wait through the sample reset (STATE %0d)", status[2:0]));
    if (lost < 0 || lost - drops < offered_sample_low || lost - drops > offered_sample_low + 6)
      fail($sformatf("%0d sets lost, %0d counted as dropped, %0d offered during the reset", lost, drops, offered_sample_low));
    if (drops > offered_after)
      fail($sformatf("SMP_DROPS %0d, but only %0d sets were offered after the release", drops, offered_after));
    if (tag_errors != (lost > 0))
      fail($sformatf("TAG_ERRORS %0d after losing %0d contiguous sets", tag_errors, lost));
    if (discards != 8 + 8 * tag_errors)
      fail($sformatf("DISCARDS %0d with %0d tag errors", discards, tag_errors));
  endtask

  task automatic drops_check(input int kind);
    logic [31:0] drops;
    int delta;
    reg_read(ADDR_SMP_DROPS, drops);
    if (kind == 1) begin
      delta = (drops - drops_base) & 16'hFFFF;
      $display("core reset: %0d sets dropped and counted, %0d offered in reset", delta, offered_core_low);
      if (delta < offered_core_low - 3 || delta > offered_core_low + offered_after)
        fail($sformatf("SMP_DROPS rose by %0d with %0d sets offered during the core reset and %0d after it", delta, offered_core_low, offered_after));
    end else begin
      $display("sample and core reset: %0d sets dropped and counted", drops);
      if (drops > offered_after + offered_core_low)
        fail($sformatf("SMP_DROPS %0d after a sample reset, with %0d sets offered after it", drops, offered_after));
    end
  endtask

  task automatic abort_check(input logic [7:0] domain);
    logic [31:0] status;
    int settled;
    settled = beat_count;
    repeat (40) @(posedge clk_rd);
    if (beat_count != settled)
      fail($sformatf("%0d beats after the aborted readout had settled", beat_count - settled));
    if (domain == DOMAIN_READ) begin
      if (beats_since_read_release != 0)
        fail($sformatf("%0d beats after rst_rd_n ended", beats_since_read_release));
    end else begin
      $display("core reset in mid-readout: %0d beats completed after it", beats_since_core_reset);
      if (beats_since_core_reset > beat_limit)
        fail($sformatf("%0d beats offered after rst_core_n", beats_since_core_reset));
      reg_read(ADDR_STATUS, status);
      if (status[15] !== (beat_count % 1024 != 0))
        fail($sformatf("REC_ABORT %b after %0d beats", status[15], beat_count));
      if (status[2:0] != 0)
        fail($sformatf("STATE %0d after the core reset", status[2:0]));
    end
    readout_armed = 1'b0;
  endtask

  // sts_busy must be high from the last reg_ack until exactly the given cycle after it
  task automatic busy_check(input int expected);
    longint limit;
    limit = ack_cycle + expected + 20;
    while (busy_fall < 0 && core_cycle < limit)
      @(negedge clk_core);
    if (busy_fall < 0)
      fail($sformatf("sts_busy still high %0d cycles after reg_ack of address %h", limit - ack_cycle, reg_addr_acked));
    else if (busy_fall - ack_cycle != expected)
      fail($sformatf("sts_busy fell %0d cycles after reg_ack of address %h, expected %0d", busy_fall - ack_cycle, reg_addr_acked, expected));
  endtask

  task automatic check_pins(input logic [2:0] mask, input logic [2:0] expected);
    logic [2:0] pins;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    pins = {sts_irq, sts_lock, sts_busy};
    if ((pins & mask) !== (expected & mask))
      fail($sformatf("sts_irq, sts_lock, sts_busy are %b, expected %b", pins, expected));
  endtask

  task automatic poll(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    longint limit;
    limit = core_cycle + 200000;
    forever begin
      reg_read(address, data);
      if ((data & mask) == (expected & mask))
        break;
      if (core_cycle > limit) begin
        fail($sformatf("address %h stayed %h, waiting for %h under mask %h", address, data, expected, mask));
        break;
      end
    end
  endtask

  task automatic run_program();
    logic [79:0] line;
    logic [7:0]  code;
    logic [7:0]  aux;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] data;
    pc = 0;
    forever begin
      line = program_lines[pc];
      {code, aux, a, b} = line;
      if ($isunknown(line)) begin
        fail("program line unknown: the program was not read or has no end");
        return;
      end
      case (code)
        OP_SET: source_queue.push_back({a, b});
        OP_GAPS: begin
          gap_percent = a;
          gap_longest = b;
        end
        OP_READY: ready_percent = a;
        OP_FLUSH: flush(b);
        OP_WRITE: reg_write(aux, b);
        OP_READ: begin
          reg_read(aux, data);
          if ((data & b) !== (a & b))
            fail($sformatf("address %h read %h, expected %h under mask %h", aux, data, a, b));
        end
        OP_POLL: poll(aux, a, b);
        OP_IDLE: repeat (b) @(posedge clk_core);
        OP_EXPECT: expected_beats[a] = b;
        OP_EXPECT_CLEAR: for (int index = 0; index < BEATS; index++) expected_beats[index] = 32'd0;
        OP_READOUT: start_readout(aux[0]);
        OP_READOUT_WAIT: begin
          for (int part = 0; part < 2; part++) begin
            wait_beats(part == 0 ? 2100 : 4000);
            reg_read(ADDR_STATUS, data);
            if (data[2:0] != STATE_READOUT)
              fail($sformatf("STATE %0d with %0d beats of the readout taken", data[2:0], beat_count));
            reg_read(ADDR_IRQ_STATUS, data);
            if (data[2])
              fail($sformatf("READOUT_DONE with %0d beats of the readout taken", beat_count));
          end
          wait_beats(BEATS);
          readout_armed = 1'b0;
        end
        OP_BEATS: wait_beats(b);
        OP_SENT: while (offered - mark < b) @(posedge clk_smp);
        OP_MARK: mark = offered;
        OP_LEARN: learn_first_set();
        OP_CASE: if (learned_tag != a[15:0]) pc += b;
        OP_JUMP: pc += b;
        OP_NO_CASE: fail($sformatf("no expectation for a first set with tag %h", learned_tag));
        OP_FIGURE_BEGIN: begin
          figure_total = a;
          figure_first = offered;
          figure_done = 1'b0;
          figure_from = $realtime;
          figure_go = 1'b1;
        end
        OP_FIGURE_END: wait (figure_done);
        OP_STEP: begin
          step = b;
          $display("step %0d at %0.1f ns", step, $realtime);
        end
        OP_SCAN_CLOCK: scan_running = a[0];
        OP_HOST: begin
          host_hold = a;
          host_spacing = b;
        end
        OP_PINS: check_pins(aux[2:0], a[2:0]);
        OP_RESET: apply_reset(aux, a, b);
        OP_LOSS_CHECK: loss_check();
        OP_DROPS_BASE: begin
          reg_read(ADDR_SMP_DROPS, data);
          drops_base = data[15:0];
        end
        OP_DROPS_CHECK: drops_check(aux);
        OP_ABORT_CHECK: abort_check(aux);
        OP_TIMED_WRITE: begin
          reg_write(aux, b);
          busy_check(a);
        end
        OP_NEXT_ACCESS: begin
          next_address = aux;
          next_data = b;
        end
        OP_BUSY_CHECK: busy_check(a);
        OP_END: return;
        default: begin
          fail($sformatf("unknown opcode %h", code));
          return;
        end
      endcase
      pc++;
    end
  endtask

  // power-up, with all three resets together at their minimum length

  initial begin
    wait (settings_ready);
    #(phase_core + 2 * period_core);
    core_checks = 1'b1;
    #(2 * period_core + 0.1);
    rst_core_n = 1'b1;
  end

  initial begin
    wait (settings_ready);
    #(phase_smp + 4 * period_smp + 0.1);
    rst_smp_n = 1'b1;
  end

  initial begin
    wait (settings_ready);
    #(phase_rd + 2 * period_rd);
    read_checks = 1'b1;
    #(2 * period_rd + 0.1);
    rst_rd_n = 1'b1;
  end

  initial begin
    wait (settings_ready);
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the program did not end within %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL: %0d errors in +test=%s", errors, test_name);
    $finish;
  end

  initial begin
    errors = 0;
    step = 0;
    pc = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_core))
      period_core = 13.333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_smp = 14.285;
    period_rd = 20.0;
    period_scan = 40.0;
    test_run = $test$plusargs("test_mode");
    if (test_run) begin
      period_core = period_scan;
      period_smp = period_scan;
      period_rd = period_scan;
    end
    void'($urandom(seed));
    phase_core = $urandom_range(0, 999) / 1000.0 * period_core;
    phase_smp = $urandom_range(0, 999) / 1000.0 * period_smp;
    phase_rd = $urandom_range(0, 999) / 1000.0 * period_rd;
    scan_running = 1'b0;
    scan_en = 1'b0;
    test_mode = test_run;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_rd_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rec_ready = 1'b0;
    force_ready = 1'b0;
    hold_ready_low = 1'b0;
    beat_limit = 3;
    smp_stop = 1'b0;
    smp_parked = 1'b0;
    sample_clock_stop = 1'b0;
    ready_percent = 100;
    readout_armed = 1'b0;
    beat_count = 0;
    beat_held = 1'b0;
    read_reset_seen = 1'b0;
    core_checks = 1'b0;
    read_checks = 1'b0;
    request_open = 1'b0;
    arm_on_ack = 1'b0;
    ack_before = 1'b0;
    host_busy = 1'b0;
    host_hold = 0;
    host_spacing = 0;
    gap_percent = 0;
    gap_longest = 1;
    gap_left = 0;
    offered = 0;
    mark = 0;
    after_window = 1'b0;
    core_cycle = 0;
    figure_done = 1'b0;
    acq_start_ack = 0.0;
    ack_cycle = 0;
    busy_fall = 0;
    reg_addr_acked = 0;
    next_address = 0;
    next_data = 0;
    drive_idle();
    for (int index = 0; index < PROGRAM_LINES; index++)
      program_lines[index] = 'x;
    $readmemh({case_folder, "/", test_name, ".hex"}, program_lines);
    settings_ready = 1'b1;

    wait (rst_core_n === 1'b1 && rst_smp_n === 1'b1 && rst_rd_n === 1'b1);
    repeat (40) @(posedge clk_core);
    run_program();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in +test=%s", errors, test_name);
    end
    $finish;
  end

endmodule
