# Place and route tool

# Keep the thread count fixed, because placement repeats exactly only at one count.
PNR_THREADS := 4
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_HOOKS := tools/pnr_hooks
