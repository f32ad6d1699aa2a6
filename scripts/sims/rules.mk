SIMS_THREADS ?= 2
SIMS_TOP_SYNTH ?= $(TOP_BUILD)/1_synth.v
SIMS_PORT_NETLIST ?= $(PORT_BUILD)/6_final.v

.PHONY: sims sim-scan-port sim-scan-top sim-reset sim-reset-rtl sim-reset-port sim-reset-top sim-faults \
  sim-scan-fault sim-reset-fault sim-reset-top-fault

sims: sim-scan-port sim-scan-top sim-reset sim-faults

# scan shift through every chain, on the stitched netlists
sim-scan-port:
	SIMS_THREADS=$(SIMS_THREADS) scripts/sims/scan_shift.sh port

sim-scan-top:
	SIMS_THREADS=$(SIMS_THREADS) scripts/sims/scan_shift.sh top

# four-state reset, on the RTL and on the netlists of both levels
sim-reset: sim-reset-rtl sim-reset-port sim-reset-top

sim-reset-rtl:
	scripts/sims/reset_sim.sh rtl

sim-reset-port:
	scripts/sims/reset_sim.sh port

# the netlists as they stand, since a rebuild here would start the flow
sim-reset-top:
	SIMS_TOP_SYNTH=$(SIMS_TOP_SYNTH) SIMS_PORT_NETLIST=$(SIMS_PORT_NETLIST) scripts/sims/reset_sim.sh top

# each simulation seen to fail on a planted fault
sim-faults: sim-scan-fault sim-reset-fault sim-reset-top-fault

sim-scan-fault:
	@if SIMS_THREADS=$(SIMS_THREADS) scripts/sims/scan_shift.sh port cut; then \
	  echo "missed: the shift passed a cut chain"; exit 1; fi
	@grep -q 'bits wrong' build/sims/scan_port_cut/shift.log || { echo "the cut chain was not shifted"; exit 1; }
	@echo "scan fault caught: a cut chain"

sim-reset-fault:
	scripts/sims/reset_sim.sh fault

sim-reset-top-fault:
	SIMS_TOP_SYNTH=$(SIMS_TOP_SYNTH) SIMS_PORT_NETLIST=$(SIMS_PORT_NETLIST) scripts/sims/reset_sim.sh top-fault
