# Simulator commands of the project's own checks (flow/checks.mk)

SIMULATOR := poppy

# $(call simulate,ARGUMENTS,TOP): one four-state run from an argument file,
# which fails on $error, $fatal or a failed assertion and stops at the 50th
# error. Cell models run without their specify blocks, so a gate netlist
# runs in zero delay.
simulate = $(SIMULATOR) sim -nospecify --stop-after-errors 50 -f $(1) --top $(2) --seed 1 --threads $(THREADS)

# Models that the argument file names as libraries, never as tops
simulation_library = -v $(1)

# Macro that the argument file defines for the testbench
simulation_define = +define+$(1)
