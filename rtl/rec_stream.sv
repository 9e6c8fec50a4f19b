module rec_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_r_valid,
  input  logic [32:0] fifo_r_data,
  output logic        fifo_r_en,
  input  logic        fifo_r_stopped,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,
  output logic        rec_abort
);

  logic load;
  logic taken;
  logic in_record;
  logic open_after_offer;
  logic cut;
  logic close_cut;

  assign taken = rec_valid && rec_ready;
  assign load = fifo_r_valid && (!rec_valid || rec_ready);
  assign fifo_r_en = load;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
      rec_last <= 1'b0;
    end else if (load) begin
      rec_valid <= 1'b1;
      rec_data <= fifo_r_data[31:0];
      rec_last <= fifo_r_data[32];
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // A stop of the record FIFO cuts the record if it stays open once the beat on offer
  // is taken. The abort is raised only after that beat, so the beat does not clear it.
  assign open_after_offer = rec_valid ? !rec_last : in_record;
  assign close_cut = cut && (!rec_valid || taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      cut <= 1'b0;
      rec_abort <= 1'b0;
    end else if (close_cut) begin
      in_record <= 1'b0;
      cut <= 1'b0;
      rec_abort <= 1'b1;
    end else begin
      if (taken) begin
        in_record <= !rec_last;
        rec_abort <= 1'b0;
      end
      if (fifo_r_stopped && open_after_offer) begin
        cut <= 1'b1;
      end
    end
  end

endmodule
