module cdc_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             w_en,
  input  logic [WIDTH-1:0] w_data,
  output logic             w_ready,
  output logic [3:0]       w_space,
  output logic             w_empty,
  output logic             w_stopped,

  input  logic             rclk,
  input  logic             rrst_n,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  input  logic             r_en,
  output logic             r_stopped
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
  endfunction

  logic [3:0] wptr;
  logic [3:0] rptr;
  logic       w_halt;
  logic       w_req;
  logic       r_halt;
  logic       r_req;

  // crossings
  // A pointer takes one register more than the request and halt flags, so the other
  // side always sees a flag before it can use a pointer that a reset or a clear has torn.
  logic       r_req_at_w;
  logic       r_halt_at_w;
  logic [3:0] rptr_synced;
  logic [3:0] rptr_at_w;
  logic       w_req_at_r;
  logic       w_halt_at_r;
  logic [3:0] wptr_synced;
  logic [3:0] wptr_at_r;

  sync_2ff #(.WIDTH(6)) u_sync_to_w (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    ({r_req, r_halt, rptr}),
    .q    ({r_req_at_w, r_halt_at_w, rptr_synced})
  );

  sync_2ff #(.WIDTH(6)) u_sync_to_r (
    .clk  (rclk),
    .rst_n(rrst_n),
    .d    ({w_req, w_halt, wptr}),
    .q    ({w_req_at_r, w_halt_at_r, wptr_synced})
  );

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      rptr_at_w <= 4'd0;
    end else begin
      rptr_at_w <= rptr_synced;
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      wptr_at_r <= 4'd0;
    end else begin
      wptr_at_r <= wptr_synced;
    end
  end

  // write side
  logic [WIDTH-1:0] store [8];
  logic [3:0]       wptr_binary;
  logic [3:0]       w_used;
  logic             w_push;
  logic             w_read_side_clear;
  logic [1:0]       w_settle;

  assign wptr_binary = to_binary(wptr);
  assign w_used = wptr_binary - to_binary(rptr_at_w);
  assign w_stopped = w_halt || r_req_at_w || r_halt_at_w;
  assign w_ready = !w_stopped && !w_used[3];
  assign w_space = w_stopped ? 4'd0 : 4'd8 - w_used;
  assign w_empty = !w_stopped && (wptr == rptr_at_w);
  assign w_push = w_en && w_ready;
  assign w_read_side_clear = (r_req_at_w || r_halt_at_w) && (rptr_at_w == 4'd0);

  // Entries have no reset, because the read side may still pop them until it sees this
  // side halted, and a pop must never return a cleared entry.
  always_ff @(posedge wclk) begin
    if (w_push) begin
      store[wptr_binary[2:0]] <= w_data;
    end
  end

  // write side reset exchange
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wptr <= 4'd0;
      w_halt <= 1'b1;
      w_req <= 1'b1;
      w_settle <= 2'd0;
    end else if (!w_halt) begin
      if (r_req_at_w) begin
        wptr <= 4'd0;
        w_halt <= 1'b1;
      end else if (w_push) begin
        wptr <= to_gray(wptr_binary + 4'd1);
      end
    end else if (w_req) begin
      if (!w_read_side_clear) begin
        w_settle <= 2'd0;
      end else if (w_settle == 2'd2) begin
        w_req <= 1'b0;
      end else begin
        w_settle <= w_settle + 2'd1;
      end
    end else if (!r_req_at_w) begin
      w_halt <= 1'b0;
      w_settle <= 2'd0;
    end
  end

  // read side
  logic [3:0] rptr_binary;
  logic       r_pop;
  logic       r_write_side_clear;
  logic [1:0] r_settle;

  assign rptr_binary = to_binary(rptr);
  assign r_stopped = r_halt || w_req_at_r || w_halt_at_r;
  assign r_valid = !r_stopped && (rptr != wptr_at_r);
  assign r_data = store[rptr_binary[2:0]];
  assign r_pop = r_en && r_valid;
  assign r_write_side_clear = (w_req_at_r || w_halt_at_r) && (wptr_at_r == 4'd0);

  // read side reset exchange
  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rptr <= 4'd0;
      r_halt <= 1'b1;
      r_req <= 1'b1;
      r_settle <= 2'd0;
    end else if (!r_halt) begin
      if (w_req_at_r) begin
        rptr <= 4'd0;
        r_halt <= 1'b1;
      end else if (r_pop) begin
        rptr <= to_gray(rptr_binary + 4'd1);
      end
    end else if (r_req) begin
      if (!r_write_side_clear) begin
        r_settle <= 2'd0;
      end else if (r_settle == 2'd2) begin
        r_req <= 1'b0;
      end else begin
        r_settle <= r_settle + 2'd1;
      end
    end else if (!w_req_at_r) begin
      r_halt <= 1'b0;
      r_settle <= 2'd0;
    end
  end

endmodule
