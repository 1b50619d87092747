# Tools of the implementation flow

# Synthesis
SYNTH := gatesyn
export SYNTH_THREADS := 8
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Placement and routing; the flow's scripts keep to OpenROAD's commands
PNR := laypnr
PNR_RUN = $(PNR) -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Messages that fail a layout stage: a constraint that matches nothing
PNR_FATAL := STA-[0-9]+\] .* not found
