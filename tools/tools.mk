# Tool-specific make rules: synthesis and equivalence, place and route, simulation
include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
