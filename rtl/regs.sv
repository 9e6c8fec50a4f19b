module regs #(
  parameter int LAGS = 24
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reg_we,
  input  logic [7:0]        reg_addr,
  // no register has a field above bit 23
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              commit,
  input  logic              acq_latch,
  output logic [31:0]       rdata,

  output logic [3:0]        polarity,
  output logic              track_en,
  output logic [3:0]        acq_shift,
  output logic [3:0]        track_shift,
  output logic [23:0]       acq_limit,
  output logic [5:0]        irq_enable_next,

  output logic              cmd_write,
  output logic [6:0]        cmd,
  output logic [5:0]        irq_clear,
  output logic [2:0]        skew_write,
  output logic [9:0]        skew_wdata,

  input  logic [2:0]        state,
  input  logic [1:0]        corr_mode,
  input  logic [2:0]        lock,
  input  logic [2:0]        range,
  input  logic signed [9:0] skew1,
  input  logic signed [9:0] skew2,
  input  logic signed [9:0] skew3,
  input  logic              smp_hold,
  input  logic              rd_hold,
  input  logic              rec_abort,
  input  logic [5:0]        irq_status,
  input  logic [24:0]       sets_taken,
  input  logic [31:0]       tag_errors,
  input  logic [31:0]       discards,
  input  logic [31:0]       sat_drops,
  input  logic [15:0]       drop_gray,
  input  logic [15:0]       first_tag
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_ACQ_SETS = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h05;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h06;
  localparam logic [7:0] ADDR_LAGS = 8'h07;
  localparam logic [7:0] ADDR_SKEW1 = 8'h08;
  localparam logic [7:0] ADDR_SKEW2 = 8'h09;
  localparam logic [7:0] ADDR_SKEW3 = 8'h0A;
  localparam logic [7:0] ADDR_SETS_TAKEN = 8'h10;
  localparam logic [7:0] ADDR_TAG_ERRORS = 8'h11;
  localparam logic [7:0] ADDR_DISCARDS = 8'h12;
  localparam logic [7:0] ADDR_SAT_DROPS = 8'h13;
  localparam logic [7:0] ADDR_SMP_DROPS = 8'h14;
  localparam logic [7:0] ADDR_FIRST_TAG = 8'h15;

  localparam logic [31:0] ID = 32'h4554_5201;

  // request capture
  // The clock runs only during an access, while the host holds the request,
  // so the pins are sampled at every edge.
  logic        we;
  logic [7:0]  addr;
  logic [23:0] wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we <= 1'b0;
      addr <= 8'd0;
      wdata <= 24'd0;
    end else begin
      we <= reg_we;
      addr <= reg_addr;
      wdata <= reg_wdata[23:0];
    end
  end

  // write strobes
  logic write;

  assign write = commit & we;
  assign cmd_write = write & (addr == ADDR_COMMAND);
  assign cmd = wdata[6:0];
  assign irq_clear = (write & (addr == ADDR_IRQ_STATUS)) ? wdata[5:0] : 6'd0;
  assign skew_write[0] = write & (addr == ADDR_SKEW1);
  assign skew_write[1] = write & (addr == ADDR_SKEW2);
  assign skew_write[2] = write & (addr == ADDR_SKEW3);
  assign skew_wdata = wdata[9:0];

  // configuration
  logic [23:0] acq_sets;
  logic [5:0]  irq_enable;

  assign irq_enable_next = (write & (addr == ADDR_IRQ_ENABLE)) ? wdata[5:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polarity <= 4'b1010;
      track_en <= 1'b1;
      acq_shift <= 4'd10;
      track_shift <= 4'd8;
      acq_sets <= 24'd1024;
      acq_limit <= 24'd1024;
      irq_enable <= 6'd0;
    end else begin
      if (write & (addr == ADDR_CONTROL)) begin
        polarity <= wdata[3:0];
        track_en <= wdata[4];
        acq_shift <= wdata[11:8];
        track_shift <= wdata[15:12];
      end
      if (write & (addr == ADDR_ACQ_SETS)) begin
        acq_sets <= wdata;
      end
      if (acq_latch) begin
        acq_limit <= acq_sets;
      end
      irq_enable <= irq_enable_next;
    end
  end

  // drop count in binary
  logic [15:0] smp_drops;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      smp_drops[bit_index] = ^(drop_gray >> bit_index);
    end
  end

  // status word
  logic               clamp01;
  logic               clamp23;
  logic signed [10:0] skew_diff;
  logic        [15:0] status;

  assign clamp01 = (skew1 > 10'sd16) | (skew1 < -10'sd16);
  assign skew_diff = 11'(skew3) - 11'(skew2);
  assign clamp23 = (skew_diff > 11'sd16) | (skew_diff < -11'sd16);
  assign status = {rec_abort, rd_hold, smp_hold, clamp23, clamp01, range, lock, corr_mode, state};

  // read mux
  always_comb begin
    rdata = 32'd0;
    if (!we) begin
      case (addr)
        ADDR_ID: rdata = ID;
        ADDR_CONTROL: rdata = {16'd0, track_shift, acq_shift, 3'd0, track_en, polarity};
        ADDR_ACQ_SETS: rdata = {8'd0, acq_sets};
        ADDR_STATUS: rdata = {16'd0, status};
        ADDR_IRQ_STATUS: rdata = {26'd0, irq_status};
        ADDR_IRQ_ENABLE: rdata = {26'd0, irq_enable};
        ADDR_LAGS: rdata = 32'(LAGS);
        ADDR_SKEW1: rdata = 32'(skew1);
        ADDR_SKEW2: rdata = 32'(skew2);
        ADDR_SKEW3: rdata = 32'(skew3);
        ADDR_SETS_TAKEN: rdata = {7'd0, sets_taken};
        ADDR_TAG_ERRORS: rdata = tag_errors;
        ADDR_DISCARDS: rdata = discards;
        ADDR_SAT_DROPS: rdata = sat_drops;
        ADDR_SMP_DROPS: rdata = {16'd0, smp_drops};
        ADDR_FIRST_TAG: rdata = {16'd0, first_tag};
        default: rdata = 32'd0;
      endcase
    end
  end

endmodule
