# GATE-LEVEL SIMULATION
# Netlists run on the kit's cell models with their specify blocks off, so every cell is zero-delay and every
# register starts unknown. The kit's files set a timescale and the netlists do not.
GATE_SIM_OPTIONS := -nospecify --timescale 1ns/1ps
