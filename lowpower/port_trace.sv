module port_trace (
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic        sts_busy,
  input logic        sts_lock,
  input logic        sts_irq,
  input logic        rec_valid,
  input logic [31:0] rec_data,
  input logic        rec_last,
  input logic [5:0]  scan_out
);

  int          file;
  logic [75:0] outputs;
  logic [75:0] held;
  logic [75:0] written;
  realtime     held_time;
  bit          pending;
  bit          started;

  assign outputs = {reg_ack, reg_rdata, sts_busy, sts_lock, sts_irq, rec_valid, rec_data, rec_last, scan_out};

  initial begin
    string path;
    if (!$value$plusargs("port_trace=%s", path))
      path = "port_trace.txt";
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "port trace: %s cannot be written", path);
    pending = 1'b0;
    started = 1'b0;
  end

  task automatic write_held();
    if (!started || held !== written) begin
      $fdisplay(file, "%0.3f %b %h %b%b%b %b %h %b %h", held_time, held[75], held[74:43], held[42], held[41], held[40],
                held[39], held[38:7], held[6], held[5:0]);
      written = held;
      started = 1'b1;
    end
    pending = 1'b0;
  endtask

  // A time step is written when the next one begins, with the values of its last change, so outputs that settle
  // through several changes in one step give one line, whatever the simulator's order of events.
  always @(outputs) begin
    if (pending && $realtime != held_time)
      write_held();
    held = outputs;
    held_time = $realtime;
    pending = 1'b1;
  end

  final begin
    if (pending)
      write_held();
    $fclose(file);
  end

endmodule

bind etr port_trace u_port_trace (
  .reg_ack   (reg_ack),
  .reg_rdata (reg_rdata),
  .sts_busy  (sts_busy),
  .sts_lock  (sts_lock),
  .sts_irq   (sts_irq),
  .rec_valid (rec_valid),
  .rec_data  (rec_data),
  .rec_last  (rec_last),
  .scan_out  (scan_out)
);
