`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 6;
  localparam int PATTERN_BITS = 128;
  localparam real PERIOD_NS = 40.0;

  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;
  logic [31:0] rec_data;
  logic [31:0] reg_rdata;
  logic        rec_last;
  logic        rec_valid;
  logic        reg_ack;
  logic        sts_busy;
  logic        sts_irq;
  logic        sts_lock;

  // functional inputs rest at 0 and the reset pins stay released, since in test_mode they reach the flops directly
  etr dut (
    .clk_core  (1'b0),
    .rst_core_n(1'b1),
    .clk_smp   (1'b0),
    .rst_smp_n (1'b1),
    .smp_valid (1'b0),
    .smp_ch0   (12'd0),
    .smp_ch1   (12'd0),
    .smp_ch2   (12'd0),
    .smp_ch3   (12'd0),
    .smp_tag   (16'd0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .sts_busy  (sts_busy),
    .sts_lock  (sts_lock),
    .sts_irq   (sts_irq),
    .clk_rd    (1'b0),
    .rst_rd_n  (1'b1),
    .rec_valid (rec_valid),
    .rec_ready (1'b0),
    .rec_data  (rec_data),
    .rec_last  (rec_last),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int          length [CHAINS];
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          errors;
  int          cycles;
  int          longest;

  function automatic logic [15:0] advance(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    scan_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $error("scan shift not run");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
    end
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // bit k of a pattern enters at edge k + 1, so it leaves a chain of n flops after edge k + n
    cycles = longest + PATTERN_BITS;
    for (int edges = 0; edges <= cycles; edges++) begin
      if (edges > 0) begin
        @(posedge scan_clk);
        #(PERIOD_NS / 4.0);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== sent[chain][edges - length[chain]]) begin
            errors++;
            if (errors <= 20)
              $display("chain %0d, edge %0d: scan_out is %b, expected pattern bit %0d, %b",
                       chain, edges, scan_out[chain], edges - length[chain], sent[chain][edges - length[chain]]);
          end
        end
        lfsr[chain] = advance(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d pattern bits compared", chain, length[chain], PATTERN_BITS);
    if (errors == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL: %0d bits differ", errors);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
