module sat_any_check (
  input logic clk,
  input logic rst_n,
  input logic sat_any,
  input logic acq_start
);

  // an unknown conjunction counts as a hit, so a four-state run cannot pass it silently
  always @(posedge clk) begin
    if (rst_n === 1'b1 && (sat_any & acq_start) !== 1'b0) begin
      $error("sat_any check: sat_any %b and acq_start %b in one cycle", sat_any, acq_start);
    end
  end

endmodule

bind seq sat_any_check u_sat_any_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .sat_any   (sat_any),
  .acq_start (acq_start)
);
