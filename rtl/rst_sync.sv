module rst_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan needs the reset under direct control of the pin
  assign rst_n = test_mode ? rst_pin_n : released;

endmodule
