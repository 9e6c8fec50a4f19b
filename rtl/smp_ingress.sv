module smp_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [11:0] smp_ch0,
  input  logic [11:0] smp_ch1,
  input  logic [11:0] smp_ch2,
  input  logic [11:0] smp_ch3,
  input  logic [15:0] smp_tag,
  output logic        fifo_w_en,
  output logic [63:0] fifo_w_data,
  input  logic        fifo_w_ready,
  output logic [15:0] drop_gray
);

  function automatic logic [15:0] to_gray(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  logic        set_valid;
  logic [63:0] set_data;
  logic        drop;

  // input register at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
      set_data <= '0;
    end else begin
      set_valid <= smp_valid;
      set_data <= {smp_tag, smp_ch3, smp_ch2, smp_ch1, smp_ch0};
    end
  end

  assign fifo_w_en = set_valid && fifo_w_ready;
  assign fifo_w_data = set_data;
  assign drop = set_valid && !fifo_w_ready;

  // drop counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_gray <= '0;
    end else if (drop) begin
      drop_gray <= to_gray(to_binary(drop_gray) + 16'd1);
    end
  end

endmodule
