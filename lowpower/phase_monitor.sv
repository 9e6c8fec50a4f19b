module phase_monitor #(
  parameter bit PORT_GATES = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  state,
  input logic [7:0]  regional_en,
  input logic [15:0] port_en,
  input logic [15:0] port_sel
);

  localparam int PHASES = 8;
  localparam int RESET = 0;
  localparam int BEFORE = 1;
  localparam int CLEARING = 2;
  localparam int ACQUIRING = 3;
  localparam int DRAINING = 4;
  localparam int READING = 5;
  localparam int GAPS = 6;
  localparam int AFTER = 7;
  localparam int GATES = PORT_GATES ? 24 : 8;

  string phase_names [PHASES] = '{"reset", "before the first command", "CLEAR", "ACQUIRE", "DRAIN", "READOUT",
                                  "IDLE gaps", "after the last"};
  string gate_names [8] = '{"en_corr", "en_front", "en_csr", "en_out", "en_bank[0]", "en_bank[1]", "en_bank[2]",
                            "en_bank[3]"};

  longint unsigned cycles [PHASES];
  real             length_ns [PHASES];
  longint unsigned open_cycles [PHASES][24];
  longint unsigned port_edges [PHASES][16];
  longint unsigned accesses [PHASES][16];

  bit     started;
  int     phase;
  int     last_phase;
  realtime last_edge;
  int     cycle_file;
  string  cycle_path;
  string  vcd_path;

  initial begin
    started = 1'b0;
    last_phase = RESET;
    last_edge = 0.0;
    cycle_file = 0;
    for (int p = 0; p < PHASES; p++) begin
      cycles[p] = 0;
      length_ns[p] = 0.0;
      for (int g = 0; g < 24; g++) open_cycles[p][g] = 0;
      for (int k = 0; k < 16; k++) begin
        port_edges[p][k] = 0;
        accesses[p][k] = 0;
      end
    end
    if ($value$plusargs("phase_cycles=%s", cycle_path)) begin
      cycle_file = $fopen(cycle_path, "w");
    end
    if ($value$plusargs("phase_vcd=%s", vcd_path)) begin
      $dumpfile(vcd_path);
      $dumpvars;
    end
  end

  function automatic string gate_name(int gate);
    if (gate < 8) return gate_names[gate];
    return $sformatf("u_gate_sram%0d_%s", (gate - 8) / 2, (gate % 2) ? "rd" : "wr");
  endfunction

  // idle cycles after an operation wait in AFTER until the next operation makes them a gap
  function automatic void fold_after_into_gaps();
    cycles[GAPS] += cycles[AFTER];
    length_ns[GAPS] += length_ns[AFTER];
    cycles[AFTER] = 0;
    length_ns[AFTER] = 0.0;
    for (int g = 0; g < 24; g++) begin
      open_cycles[GAPS][g] += open_cycles[AFTER][g];
      open_cycles[AFTER][g] = 0;
    end
    for (int k = 0; k < 16; k++) begin
      port_edges[GAPS][k] += port_edges[AFTER][k];
      accesses[GAPS][k] += accesses[AFTER][k];
      port_edges[AFTER][k] = 0;
      accesses[AFTER][k] = 0;
    end
  endfunction

  // every value is read before the edge takes effect, so a cycle is counted with the enables and selects that
  // its own edge sees
  always @(posedge clk) begin
    logic [23:0] gates_open;

    length_ns[last_phase] += $realtime - last_edge;
    last_edge = $realtime;

    if (rst_n !== 1'b1) begin
      phase = RESET;
    end else begin
      if (state != 3'd0) begin
        if (started) fold_after_into_gaps();
        started = 1'b1;
      end
      case (state)
        3'd0: phase = started ? AFTER : BEFORE;
        3'd1: phase = ACQUIRING;
        3'd2: phase = DRAINING;
        3'd3: phase = CLEARING;
        3'd4: phase = READING;
        default: phase = GAPS;
      endcase
    end

    last_phase = phase;
    cycles[phase] += 1;

    gates_open = {port_en, regional_en};
    for (int g = 0; g < GATES; g++) begin
      if (gates_open[g] === 1'b1) open_cycles[phase][g] += 1;
    end
    for (int k = 0; k < 16; k++) begin
      if (port_en[k] === 1'b1) begin
        port_edges[phase][k] += 1;
        if (port_sel[k] === 1'b1) accesses[phase][k] += 1;
      end
    end

    if (cycle_file != 0) begin
      $fwrite(cycle_file, "%0.3f %0d %h %h %h\n", $realtime, phase, regional_en, port_en, port_sel);
    end
  end

  final begin
    length_ns[last_phase] += $realtime - last_edge;
    if (cycle_file != 0) $fclose(cycle_file);
    $display("PHASES end %0.3f ns", $realtime);
    for (int p = 0; p < PHASES; p++) begin
      $display("PHASE %0d cycles %0d ns %0.3f name %s", p, cycles[p], length_ns[p], phase_names[p]);
      for (int g = 0; g < GATES; g++) begin
        $display("OPEN %0d %s %0d", p, gate_name(g), open_cycles[p][g]);
      end
      for (int k = 0; k < 16; k++) begin
        $display("PORT %0d sram%0d_%s edges %0d accesses %0d", p, k / 2, (k % 2) ? "rd" : "wr", port_edges[p][k],
                 accesses[p][k]);
      end
    end
  end

endmodule

// the SRAM ports run on their bank's clock in release 1.3, and on a port gate of their own in the revision
`ifdef ETR_PORT_GATES
bind etr phase_monitor #(.PORT_GATES(1'b1)) u_phase_monitor (
  .clk         (core_clk),
  .rst_n       (core_rst_n),
  .state       (state),
  .regional_en ({en_bank, en_out, en_csr, en_front, en_corr}),
  .port_en     ({u_gate_sram7_rd.en, u_gate_sram7_wr.en, u_gate_sram6_rd.en, u_gate_sram6_wr.en,
                 u_gate_sram5_rd.en, u_gate_sram5_wr.en, u_gate_sram4_rd.en, u_gate_sram4_wr.en,
                 u_gate_sram3_rd.en, u_gate_sram3_wr.en, u_gate_sram2_rd.en, u_gate_sram2_wr.en,
                 u_gate_sram1_rd.en, u_gate_sram1_wr.en, u_gate_sram0_rd.en, u_gate_sram0_wr.en}),
  .port_sel    ({u_bank7.memory.rd_en, u_bank7.memory.wr_en, u_bank6.memory.rd_en, u_bank6.memory.wr_en,
                 u_bank5.memory.rd_en, u_bank5.memory.wr_en, u_bank4.memory.rd_en, u_bank4.memory.wr_en,
                 u_bank3.memory.rd_en, u_bank3.memory.wr_en, u_bank2.memory.rd_en, u_bank2.memory.wr_en,
                 u_bank1.memory.rd_en, u_bank1.memory.wr_en, u_bank0.memory.rd_en, u_bank0.memory.wr_en})
);
`else
bind etr phase_monitor #(.PORT_GATES(1'b0)) u_phase_monitor (
  .clk         (core_clk),
  .rst_n       (core_rst_n),
  .state       (state),
  .regional_en ({en_bank, en_out, en_csr, en_front, en_corr}),
  .port_en     ({{2{en_bank[3]}}, {2{en_bank[3]}}, {2{en_bank[2]}}, {2{en_bank[2]}},
                 {2{en_bank[1]}}, {2{en_bank[1]}}, {2{en_bank[0]}}, {2{en_bank[0]}}}),
  .port_sel    ({u_bank7.memory.rd_en, u_bank7.memory.wr_en, u_bank6.memory.rd_en, u_bank6.memory.wr_en,
                 u_bank5.memory.rd_en, u_bank5.memory.wr_en, u_bank4.memory.rd_en, u_bank4.memory.wr_en,
                 u_bank3.memory.rd_en, u_bank3.memory.wr_en, u_bank2.memory.rd_en, u_bank2.memory.wr_en,
                 u_bank1.memory.rd_en, u_bank1.memory.wr_en, u_bank0.memory.rd_en, u_bank0.memory.wr_en})
);
`endif
