[tasks]
prove
reach
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
~reach: read_slang --keep-hierarchy --top etr cells.sv sync_2ff.sv rst_sync.sv clk_gate.sv clk_mux.sv sram_bank.sv cdc_fifo.sv smp_ingress.sv corr.sv front.sv bank.sv readout.sv rec_stream.sv regs.sv seq.sv etr.sv sat_any_props.sv
reach: read_slang -D REACH --keep-hierarchy --top etr cells.sv sync_2ff.sv rst_sync.sv clk_gate.sv clk_mux.sv sram_bank.sv cdc_fifo.sv smp_ingress.sv corr.sv front.sv bank.sv readout.sv rec_stream.sv regs.sv seq.sv etr.sv sat_any_props.sv

# free outputs in place of the correlator, fifos, readout, stream and sram contents
cutpoint etr/u_corr etr/u_ingress etr/u_smp_fifo etr/u_rec_fifo etr/u_readout etr/u_stream
cutpoint -blackbox
hierarchy -top etr
flatten
prep -top etr

[files]
cells.sv
sat_any_props.sv
../build/eco1/src/rtl/sync_2ff.sv
../build/eco1/src/rtl/rst_sync.sv
../build/eco1/src/rtl/clk_gate.sv
../build/eco1/src/rtl/clk_mux.sv
../build/eco1/src/rtl/sram_bank.sv
../build/eco1/src/rtl/cdc_fifo.sv
../build/eco1/src/rtl/smp_ingress.sv
../build/eco1/src/rtl/corr.sv
../build/eco1/src/rtl/front.sv
../build/eco1/src/rtl/bank.sv
../build/eco1/src/rtl/readout.sv
../build/eco1/src/rtl/rec_stream.sv
../build/eco1/src/rtl/regs.sv
../build/eco1/src/rtl/etr.sv
~bad: ../build/eco1/src/rtl/seq.sv
bad: ../build/sat-check/formal/bad/rtl/seq.sv
