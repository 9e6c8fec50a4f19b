module bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               upd_valid,
  input  logic        [8:0]  upd_addr,
  input  logic signed [13:0] upd_value,
  input  logic               upd_two,
  input  logic               clr_en,
  input  logic        [8:0]  clr_addr,
  input  logic               rd_en,
  input  logic        [8:0]  rd_addr,
  output logic        [31:0] rd_data,
  output logic               rd_data_valid,
  output logic               busy,
  output logic               sat_drop
);

  // input register, read on port 1
  logic               take_update;
  logic               take_read;
  logic        [8:0]  take_addr;
  logic signed [13:0] take_value;
  logic               take_two;

  // read in the macro
  logic               look_update;
  logic               look_read;
  logic        [8:0]  look_addr;
  logic signed [13:0] look_value;
  logic               look_two;

  // read data captured, add
  logic               add_update;
  logic        [8:0]  add_addr;
  logic signed [13:0] add_value;
  logic               add_two;
  logic        [31:0] stored;
  logic               match_write;
  logic               match_prior;
  logic               match_older;

  // write register on port 0, then the two writes before it
  logic               write_en;
  logic        [8:0]  write_addr;
  logic        [31:0] write_data;
  logic               prior_en;
  logic        [8:0]  prior_addr;
  logic        [31:0] prior_data;
  logic               older_en;
  logic        [31:0] older_data;

  logic [31:0] sram_data;

  sram_bank memory (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data),
    .rd_en   (take_update || take_read),
    .rd_addr (take_addr),
    .rd_data (sram_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_update <= 1'b0;
      take_read <= 1'b0;
      take_addr <= '0;
      take_value <= '0;
      take_two <= 1'b0;
    end else begin
      take_update <= upd_valid;
      take_read <= rd_en;
      take_addr <= rd_en ? rd_addr : upd_addr;
      take_value <= upd_value;
      take_two <= upd_two;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_update <= 1'b0;
      look_read <= 1'b0;
      look_addr <= '0;
      look_value <= '0;
      look_two <= 1'b0;
    end else begin
      look_update <= take_update;
      look_read <= take_read;
      look_addr <= take_addr;
      look_value <= take_value;
      look_two <= take_two;
    end
  end

  // forwarding compares, one cycle ahead of the add
  // the three writes that the read missed are then in write, prior and older
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_update <= 1'b0;
      add_addr <= '0;
      add_value <= '0;
      add_two <= 1'b0;
      match_write <= 1'b0;
      match_prior <= 1'b0;
      match_older <= 1'b0;
      rd_data_valid <= 1'b0;
      stored <= '0;
    end else begin
      add_update <= look_update;
      add_addr <= look_addr;
      add_value <= look_value;
      add_two <= look_two;
      match_write <= look_addr == add_addr;
      match_prior <= look_addr == write_addr;
      match_older <= look_addr == prior_addr;
      rd_data_valid <= look_read;
      if (look_update || look_read) begin
        stored <= sram_data;
      end
    end
  end

  assign rd_data = stored;

  // forward, add, saturate
  logic [31:0] current;
  logic [23:0] sum;
  logic [8:0]  count;
  logic        overflow;

  always_comb begin
    if (match_write && write_en) begin
      current = write_data;
    end else if (match_prior && prior_en) begin
      current = prior_data;
    end else if (match_older && older_en) begin
      current = older_data;
    end else begin
      current = stored;
    end
  end

  assign sum = current[23:0] + 24'(add_value);
  assign count = {1'b0, current[31:24]} + {7'd0, add_two, !add_two};
  assign overflow = count[8];

  // a clear never meets an update, so it shares the write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      sat_drop <= 1'b0;
    end else begin
      write_en <= clr_en || (add_update && !overflow);
      write_addr <= clr_en ? clr_addr : add_addr;
      write_data <= clr_en ? 32'd0 : {count[7:0], sum};
      sat_drop <= add_update && overflow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_en <= 1'b0;
      prior_addr <= '0;
      prior_data <= '0;
      older_en <= 1'b0;
      older_data <= '0;
      busy <= 1'b0;
    end else begin
      prior_en <= write_en;
      prior_addr <= write_addr;
      prior_data <= write_data;
      older_en <= prior_en;
      older_data <= prior_data;
      busy <= upd_valid || take_update || look_update || add_update;
    end
  end

endmodule
