module readout (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start_clear,
  input  logic             start_readout,
  // the contract between the units names this port
  /* verilator lint_off SYMRSVDWORD */
  input  logic             abort,
  /* verilator lint_on SYMRSVDWORD */

  output logic             clr_en,
  output logic [8:0]       clr_addr,
  output logic [7:0]       rd_en,
  output logic [8:0]       rd_addr,
  input  logic [7:0][31:0] rd_data,
  input  logic [7:0]       rd_data_valid,

  output logic             fifo_w_en,
  output logic [32:0]      fifo_w_data,
  input  logic [3:0]       fifo_w_space,
  input  logic             fifo_w_empty,

  output logic             clear_done,
  output logic             readout_done,
  output logic             busy
);

  logic        clearing;
  logic        reading;
  logic [11:0] index;
  logic        issued_all;
  logic [8:0]  address;
  logic [3:0]  in_flight;
  logic        flushing;
  logic        issue;

  // one address register serves both ports, since clear and readout never overlap
  assign clr_addr = address;
  assign rd_addr = address;

  // read issue against the record FIFO's free space
  // Every read in flight or waiting in the push register holds one entry of
  // free space, so the FIFO can never overflow and w_ready is not needed.
  // After an abort no read is issued until the aborted ones have returned,
  // so a new readout never takes their data.
  logic [4:0] credit_used;

  assign credit_used = {1'b0, in_flight} + {4'd0, fifo_w_en};
  assign issue = reading & ~flushing & ~issued_all & (credit_used < {1'b0, fifo_w_space});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      index <= 12'd0;
      issued_all <= 1'b0;
      address <= 9'd0;
      clr_en <= 1'b0;
      rd_en <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clr_en & (address == 9'd511);
      clr_en <= clearing;
      rd_en <= 8'd0;

      if (start_clear) begin
        clearing <= 1'b1;
        index <= 12'd0;
      end else if (clearing) begin
        address <= index[8:0];
        index <= index + 12'd1;
        if (index[8:0] == 9'd511) begin
          clearing <= 1'b0;
        end
      end

      if (start_readout) begin
        index <= 12'd0;
        issued_all <= 1'b0;
      end else if (issue) begin
        rd_en[{index[11:10], index[0]}] <= 1'b1;
        address <= index[9:1];
        index <= index + 12'd1;
        if (index == 12'd4095) begin
          issued_all <= 1'b1;
        end
      end
    end
  end

  // read capture and push
  logic [31:0] word;
  logic        returned;
  logic [11:0] beats;
  logic        captured_all;

  always_comb begin
    word = 32'd0;
    for (int bank_index = 0; bank_index < 8; bank_index++) begin
      word = word | (rd_data[bank_index] & {32{rd_data_valid[bank_index]}});
    end
  end

  assign returned = |rd_data_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
      beats <= 12'd0;
      captured_all <= 1'b0;
      fifo_w_en <= 1'b0;
      fifo_w_data <= 33'd0;
    end else begin
      in_flight <= in_flight + {3'd0, issue} - {3'd0, returned};
      fifo_w_en <= returned & reading & ~flushing;
      fifo_w_data <= {beats[9:0] == 10'd1023, word};

      if (start_readout) begin
        beats <= 12'd0;
        captured_all <= 1'b0;
      end else if (returned & reading & ~flushing) begin
        beats <= beats + 12'd1;
        if (beats == 12'd4095) begin
          captured_all <= 1'b1;
        end
      end
    end
  end

  // start, abort and completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      flushing <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      readout_done <= 1'b0;
      if (abort) begin
        flushing <= 1'b1;
      end else if (in_flight == 4'd0) begin
        flushing <= 1'b0;
      end

      if (start_readout) begin
        reading <= 1'b1;
      end else if (abort) begin
        reading <= 1'b0;
      end else if (reading & captured_all & ~fifo_w_en & fifo_w_empty) begin
        reading <= 1'b0;
        readout_done <= 1'b1;
      end
    end
  end

  assign busy = clearing | clr_en | reading | flushing | (|rd_en) | (in_flight != 4'd0) | fifo_w_en;

endmodule
