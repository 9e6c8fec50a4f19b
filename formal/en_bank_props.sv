// Low-power revision: the en_bank term of the SRAM port gate enables (review row L9). Each port gate's enable is
// en_bank[r] & (active | ~core_rst_n). The term never removes an edge that the port needs if, in every state that
// follows a reset, a port's active signal is high only while its bank gate's enable is high. In reset en_bank is
// set, so the reset term needs no property of its own.
module en_bank_props (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] en_bank,
  input logic [7:0] wr_active,
  input logic [7:0] rd_active
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    always_comb begin
      if (reset_seen) begin
        port_under_bank_gate: assert (!((wr_active[sram] || rd_active[sram]) && !en_bank[sram / 2]));
      end
    end
  end

endmodule

bind etr en_bank_props u_en_bank_props (
  .clk       (core_clk),
  .rst_n     (core_rst_n),
  .en_bank   (en_bank),
  .wr_active (sram_wr_active),
  .rd_active (sram_rd_active)
);
