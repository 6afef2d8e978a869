# place and route for the layout scripts under flow/
# Results repeat exactly only at the same thread count, so each level has its
# own, and the stamps hold it.
PNR_THREADS = 4
PNR_THREADS_xpc_top = 8
pnr_threads = $(or $(PNR_THREADS_$(1)),$(PNR_THREADS))
pnr_command = laypnr -threads $(call pnr_threads,$(1)) -no_splash -exit
PNR = $(call pnr_command,)
PNR_VERSION = $(shell laypnr -version 2>&1 | head -n 1)
