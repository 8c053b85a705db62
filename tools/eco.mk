# Options of the router's own for the functional ECO

# No cell of the start is placed again, hold repair pads only the ends that miss, and the top's copied
# read path, which misses by 40% of the period before repair, gets the router's high effort
ECO_SETUP_ARGS = -skip_placing_again
ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again
ECO_TOP_OPT_CONFIG = -effort high

# Threads of each simulation of the cross-check of both releases, which runs several side by side
SIMULATE_THREADS = --threads $(THREADS) --build-threads $(THREADS)
