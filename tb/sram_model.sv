module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  localparam real HOLD_NS = 0.5;
  localparam real ACCESS_NS = 3.0;

  logic [31:0] memory [0:511];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;
  realtime     edge0;
  realtime     edge1;

  initial begin
    for (int word = 0; word < 512; word++)
      memory[word] = 'x;
    csb0_q = 1'b1;
    csb1_q = 1'b1;
    dout0 = 'x;
    dout1 = 'x;
    edge0 = -1.0;
    edge1 = -2.0;
  end

  // port 0, inputs registered on the rising edge, access after the falling edge
  always @(posedge clk0) begin
    csb0_q = csb0;
    web0_q = web0;
    wmask0_q = wmask0;
    addr0_q = addr0;
    din0_q = din0;
    edge0 = $realtime;
    #(HOLD_NS) dout0 = 'x;
  end

  always @(negedge clk0) begin
    if (csb0_q === 1'b0 && web0_q === 1'b0) begin
      for (int lane = 0; lane < 4; lane++)
        if (wmask0_q[lane] !== 1'b0)
          memory[addr0_q][8 * lane +: 8] = wmask0_q[lane] === 1'b1 ? din0_q[8 * lane +: 8] : 'x;
    end else if (csb0_q === 1'b0 && web0_q === 1'b1) begin
      dout0 <= #(ACCESS_NS) memory[addr0_q];
    end else if (csb0_q !== 1'b1) begin
      dout0 <= #(ACCESS_NS) 'x;
    end
  end

  // port 1
  always @(posedge clk1) begin
    csb1_q = csb1;
    addr1_q = addr1;
    edge1 = $realtime;
    #(HOLD_NS) dout1 = 'x;
  end

  // a read of the word written at the same edge gives unknown data
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      if (edge0 == edge1 && csb0_q === 1'b0 && web0_q === 1'b0 && addr0_q == addr1_q)
        dout1 <= #(ACCESS_NS) 'x;
      else
        dout1 <= #(ACCESS_NS) memory[addr1_q];
    end else if (csb1_q !== 1'b1) begin
      dout1 <= #(ACCESS_NS) 'x;
    end
  end

endmodule
