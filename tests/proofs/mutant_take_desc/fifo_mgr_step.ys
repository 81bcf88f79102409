# One clock step of afq_fifo_mgr: every register becomes an input (.q) and an
# output (.d), and the macros become pins of the module
read_slang --top afq_fifo_mgr tests/proofs/mutant_take_desc/sram_blackbox.sv rtl/afq_fifo_mgr.sv rtl/afq_fifo_queue.sv
hierarchy -top afq_fifo_mgr
chformal -remove
proc
flatten
memory_map
opt_clean -purge
expose -evert t:afq_sram_1r1w_128x64
expose -dff -evert-dff
setundef -undriven -expose
opt_clean -purge
rename afq_fifo_mgr fifo_mgr_step
