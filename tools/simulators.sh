# Simulator command lines for the project's scripts

# four-state simulator, one compile a run
FOUR_STATE=(poppy sim -j "$THREADS" --threads "$THREADS" --build-threads "$THREADS")

# the four-state simulator prefixes its own messages with its name
FOUR_STATE_PREFIX="poppy: "
