# SIMULATION
# Poppy compiles and runs in one call and keeps its work in a cache folder beside the run logs.
# SIM_ENGINE=verilator builds the bench once the way the sign-off run does, then starts the program for each run.
SIM_ENGINE ?= poppy
SIM_THREADS := 4
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ifeq ($(SIM_ENGINE),verilator)
sim_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 -j $(SIM_THREADS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(1) -Mdir $(2)/obj -o bench $(3) \
	> $(2)/build.log 2>&1 || { grep -m 10 '%Error' $(2)/build.log; exit 1; }
sim_run = $(2)/obj/bench +verilator+seed+1 $(3)
else
sim_build = printf '%s\n' $(3) > $(2)/files.f
sim_run = $(SIM) sim --timescale 1ns/1ps --top $(1) --cache $(2)/cache --build-threads $(SIM_THREADS) \
	-f $(2)/files.f $(3)
endif
