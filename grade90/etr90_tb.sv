module etr90_tb;

  etr_tb bench ();

  // the bench fixes clk_smp at 70 MHz, so the grade's 84 MHz is set once the settings are read and before the
  // generator's first half period, which waits out its random phase first
  initial begin
    wait (bench.settings_ready);
    if (!bench.test_run) bench.period_smp = 11.905;
  end

endmodule
