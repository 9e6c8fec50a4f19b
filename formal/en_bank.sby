[tasks]
prove
bad

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --keep-hierarchy --top etr cells.sv sync_2ff.sv rst_sync.sv clk_gate.sv clk_mux.sv sram_bank.sv cdc_fifo.sv smp_ingress.sv corr.sv front.sv bank.sv readout.sv rec_stream.sv regs.sv seq.sv etr.sv en_bank_props.sv

# free outputs in place of the correlator, the sample path, the record fifo, the stream and the sram contents; the
# front, the banks, the readout and the sequencer stay as they are
cutpoint etr/u_corr etr/u_ingress etr/u_smp_fifo etr/u_rec_fifo etr/u_stream
cutpoint -blackbox
hierarchy -top etr
flatten
prep -top etr

[files]
cells.sv
en_bank_props.sv
../build/en-bank-check/src/rtl/sync_2ff.sv
../build/en-bank-check/src/rtl/rst_sync.sv
../build/en-bank-check/src/rtl/clk_gate.sv
../build/en-bank-check/src/rtl/clk_mux.sv
../build/en-bank-check/src/rtl/sram_bank.sv
../build/en-bank-check/src/rtl/cdc_fifo.sv
../build/en-bank-check/src/rtl/smp_ingress.sv
../build/en-bank-check/src/rtl/corr.sv
../build/en-bank-check/src/rtl/front.sv
../build/en-bank-check/src/rtl/bank.sv
../build/en-bank-check/src/rtl/readout.sv
../build/en-bank-check/src/rtl/rec_stream.sv
../build/en-bank-check/src/rtl/regs.sv
../build/en-bank-check/src/rtl/etr.sv
~bad: ../build/en-bank-check/src/rtl/seq.sv
bad: ../build/en-bank-check/bad/seq.sv
