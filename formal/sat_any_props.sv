module sat_any_props (
  input logic clk,
  input logic rst_n,
  input logic sat_any,
  input logic acq_start
);

  logic reset_seen = 1'b0;
  logic drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      drop_seen <= 1'b0;
    end else begin
      reset_seen <= reset_seen;
      drop_seen <= drop_seen | sat_any;
    end
  end

  always_comb begin
    if (reset_seen) begin
`ifdef REACH
      // must fail, with a trace of an acquisition that drops and a later ACQ_START
      start_after_drop: assert (!(acq_start && drop_seen));
`else
      never_both: assert (!(sat_any && acq_start));
`endif
    end
  end

endmodule

bind seq sat_any_props u_sat_any_props (
  .clk       (clk),
  .rst_n     (rst_n),
  .sat_any   (sat_any),
  .acq_start (acq_start)
);
