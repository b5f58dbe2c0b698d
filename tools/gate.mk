# GATE-LEVEL SIMULATION
# poppy runs the netlists in its four-state mode, where every register and memory starts unknown. The cells'
# specify blocks are left out, so the cells switch at zero delay. The four-state run is fixed here whatever
# SIM_ENGINE says, because Verilator has no unknown value.
GATE_SIM_THREADS := 4

# $(1) bench module, $(2) run folder, $(3) files, $(4) plusargs
gate_sim = $(SIM) sim --timescale 1ns/1ps -nospecify --top $(1) --cache $(2)/cache \
	--build-threads $(GATE_SIM_THREADS) --threads $(GATE_SIM_THREADS) $(3) $(4)
