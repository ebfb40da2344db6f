# Simulator commands of the project's own checks (scripts/checks), two threads each

CHECK_THREADS ?= 2

# Four-state simulation; kit cells run with their specify blocks off
CHECK_SIMULATE       = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_SIMULATE_CELLS = -nospecify

# Layout tool that reads the hand-off views back
CHECK_LAYOUT = laypnr -threads $(CHECK_THREADS) -no_splash -exit
