# Tool-specific make rules: synthesis and equivalence, layout stages, back end, simulation
include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/sim.mk
