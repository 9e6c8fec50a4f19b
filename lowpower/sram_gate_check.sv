module sram_gate_check (
  input logic       core_clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic [3:0] bank_clk,
  input logic [7:0] wr_clk,
  input logic [7:0] rd_clk,
  input logic [7:0] wr_sel,
  input logic [7:0] rd_sel,
  input logic [7:0] wr_csb,
  input logic [7:0] rd_csb
);

  localparam string SIDE [2] = '{"wr", "rd"};
  localparam string STATE [8] = '{"IDLE", "ACQUIRE", "DRAIN", "CLEAR", "READOUT", "5", "6", "7"};

  // rising edges of every gate output
  int unsigned bank_edges [4];
  int unsigned port_edges [8][2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(posedge bank_clk[bank]) bank_edges[bank]++;
  end

  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    always @(posedge wr_clk[sram]) port_edges[sram][0]++;
    always @(posedge rd_clk[sram]) port_edges[sram][1]++;
  end

  // selects and chip selects as the macros latch them
  logic       rst_at_edge;
  realtime    edge_time;
  logic [2:0] state_at_edge;
  logic [7:0] sel_at_edge [2];
  logic [7:0] csb_at_edge [2];
  logic [3:0] bank_clk_at_edge;
  logic [7:0] port_clk_at_edge [2];

  always @(posedge core_clk) begin
    rst_at_edge = rst_n;
    edge_time = $realtime;
    state_at_edge = state;
    sel_at_edge[0] = wr_sel;
    sel_at_edge[1] = rd_sel;
    csb_at_edge[0] = wr_csb;
    csb_at_edge[1] = rd_csb;
    bank_clk_at_edge = bank_clk;
    port_clk_at_edge[0] = wr_clk;
    port_clk_at_edge[1] = rd_clk;
  end

  // The edges of a cycle are counted from one falling edge of core_clk to the next, because the gate outputs rise
  // in the same time step as core_clk and their order against a process on its rising edge is not defined.
  int unsigned bank_seen [4];
  int unsigned port_seen [8][2];
  int unsigned open_cycles [4];
  int unsigned closed_cycles [8][2];

  always @(negedge core_clk) begin
    int unsigned bank_rises [4];
    int unsigned port_rises;
    logic        checking;
    logic        unknown;
    logic        port_clk;
    string       name;
    string       phase;

    checking = rst_at_edge === 1'b1 && rst_n === 1'b1;
    phase = $isunknown(state_at_edge) ? "x" : STATE[state_at_edge];

    for (int bank = 0; bank < 4; bank++) begin
      bank_rises[bank] = bank_edges[bank] - bank_seen[bank];
      bank_seen[bank] = bank_edges[bank];
      if (bank_rises[bank] != 0)
        open_cycles[bank]++;
    end

    for (int sram = 0; sram < 8; sram++) begin
      for (int side = 0; side < 2; side++) begin
        port_rises = port_edges[sram][side] - port_seen[sram][side];
        port_seen[sram][side] = port_edges[sram][side];
        if (bank_rises[sram / 2] != 0 && port_rises == 0)
          closed_cycles[sram][side]++;

        name = $sformatf("sram%0d_%s in %s", sram, SIDE[side], phase);
        port_clk = side == 0 ? wr_clk[sram] : rd_clk[sram];
        unknown = $isunknown({sel_at_edge[side][sram], csb_at_edge[side][sram], bank_clk_at_edge[sram / 2],
                              port_clk_at_edge[side][sram], bank_clk[sram / 2], port_clk, core_clk});
        if (checking && unknown) begin
          $error("sram gate check: %s unknown at %0.3f ns: select %b, csb %b, bank gate %0d %b%b, port clock %b%b",
                 name, edge_time, sel_at_edge[side][sram], csb_at_edge[side][sram], sram / 2,
                 bank_clk_at_edge[sram / 2], bank_clk[sram / 2], port_clk_at_edge[side][sram], port_clk);
        end else if (checking && bank_rises[sram / 2] != 0 && csb_at_edge[side][sram] == 1'b0 && port_rises == 0) begin
          $error("sram gate check: %s selected at %0.3f ns, but its clock did not rise with bank gate %0d",
                 name, edge_time, sram / 2);
        end else if (checking && port_rises > bank_rises[sram / 2]) begin
          $error("sram gate check: %s clock rose %0d times in the cycle of %0.3f ns, bank gate %0d %0d times",
                 name, port_rises, edge_time, sram / 2, bank_rises[sram / 2]);
        end
      end
    end
  end

  // FIGURE lines stay out of the bench verdict, which reads the last other line
  final begin
    for (int bank = 0; bank < 4; bank++)
      $display("FIGURE bank%0d_open_cycles %0d", bank, open_cycles[bank]);
    for (int sram = 0; sram < 8; sram++)
      for (int side = 0; side < 2; side++)
        $display("FIGURE sram%0d_%s_closed_cycles %0d", sram, SIDE[side], closed_cycles[sram][side]);
  end

endmodule

bind etr sram_gate_check u_sram_gate_check (
  .core_clk (core_clk),
  .rst_n    (core_rst_n),
  .state    (state),
  .bank_clk (bank_clk),
  .wr_clk   (sram_wr_clk),
  .rd_clk   (sram_rd_clk),
  .wr_sel   (sram_wr_sel),
  .rd_sel   (sram_rd_sel),
  .wr_csb   ({u_bank7.memory.u_sram.csb0, u_bank6.memory.u_sram.csb0, u_bank5.memory.u_sram.csb0,
              u_bank4.memory.u_sram.csb0, u_bank3.memory.u_sram.csb0, u_bank2.memory.u_sram.csb0,
              u_bank1.memory.u_sram.csb0, u_bank0.memory.u_sram.csb0}),
  .rd_csb   ({u_bank7.memory.u_sram.csb1, u_bank6.memory.u_sram.csb1, u_bank5.memory.u_sram.csb1,
              u_bank4.memory.u_sram.csb1, u_bank3.memory.u_sram.csb1, u_bank2.memory.u_sram.csb1,
              u_bank1.memory.u_sram.csb1, u_bank0.memory.u_sram.csb1})
);
