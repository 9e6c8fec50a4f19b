# low-power revision of the 75 MHz block on the base outline, with the function of release 1.3
kind = "block"
kit = "sky130hd"
# size ceiling, twice the planned 35,000 cells
cells = 70000

# ss for setup and hold, ff for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

# signals on met1 to met4, met5 for power only
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 5 mW per sram for ir analysis
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 14.285
uncertainty_ns = [0.05, 0.429]

[[timing.clock]]
name = "clk_rd"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, timed from the clk_smp pin
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [1.0, 6.0]
against = "pin"

# north edge, register port and status
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 6.0]

# east edge, record stream
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# one sample set per clk_core cycle
[[goal]]
figure = "bench_sets_per_kcycle"
min = 1000

# outline at RTL freeze: 45% utilization of the core by cells, taps and macros at a width of 1.2 times the height,
# about 2,678 um by 2,236 um
[[goal]]
figure = "die_area_um2"
max = 6.0e6

# power of the bench run workload at tt, with the 5 mW per sram above included: at most 100 mW, 15% under the
# 118.27 mW of release 1.3 on the base outline
[[goal]]
figure = "power_mw"
max = 100.0
