# Place and route tool

# Keep the thread count fixed, because placement repeats exactly only at one count.
PNR_THREADS := 4
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_HOOKS := tools/pnr_hooks

# The stages after placement run on 8 threads, also fixed.
PNR_LATE_THREADS := 8
PNR_LATE := laypnr -threads $(PNR_LATE_THREADS) -no_splash -exit

# gate-level simulation of the routed netlist, with timing checks off
SCAN_SIM := poppy sim -nospecify --top scan_shift_tb -f
