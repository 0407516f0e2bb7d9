# Simulation from random flop and memory contents, kept apart from tools.mk,
# whose content is part of every layout stage's key

# built once and run for each seed: $(SIMULATE_RANDOM) -f FILES.f --top TB
# --Mdir DIR -o NAME, then DIR/NAME $(RANDOM_START) $(RANDOM_SEED)N
SIMULATE_RANDOM = $(POPPY) verilate --binary --x-initial unique --x-assign unique
RANDOM_START = +verilator+rand+reset+2
RANDOM_SEED = +verilator+seed+
