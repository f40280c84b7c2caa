# Tool commands for the top-level Makefile and the flow fragments

SYN := gatesyn
PNR := laypnr
SIM := poppy
LEC := eqcheck
OPENROAD := openroad

# Placer and router settings, sourced once the netlist is linked
PNR_SETUP := tools/pnr_setup.tcl

# synthesize: level, file list, output folder, threads
synthesize = $(SYN) tools/synth.tcl $(1) $(2) $(3) $(4)

# simulate: file list, bench top, seed, plusargs
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# prove_equal: level, netlist, file list, work folder, threads, synthesis stages
prove_equal = tools/lec.sh $(1) $(2) $(3) $(4) $(5) $(6)

tool_versions = $(SYN) --version; $(PNR) -version; $(SIM) --version; $(LEC) --version
