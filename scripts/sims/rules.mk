SIMS_THREADS ?= 2

.PHONY: sims sim-scan-port sim-scan-top sim-reset sim-faults sim-scan-fault sim-reset-fault

sims: sim-scan-port sim-scan-top sim-reset sim-faults

# scan shift through every chain, on the stitched netlists
sim-scan-port:
	SIMS_THREADS=$(SIMS_THREADS) scripts/sims/scan_shift.sh port

sim-scan-top:
	SIMS_THREADS=$(SIMS_THREADS) scripts/sims/scan_shift.sh top

# four-state reset, on the RTL and on the port's synthesized netlist
sim-reset:
	scripts/sims/reset_sim.sh rtl
	scripts/sims/reset_sim.sh port

# each simulation seen to fail on a planted fault
sim-faults: sim-scan-fault sim-reset-fault

sim-scan-fault:
	@if SIMS_THREADS=$(SIMS_THREADS) scripts/sims/scan_shift.sh port cut; then \
	  echo "missed: the shift passed a cut chain"; exit 1; fi
	@grep -q 'bits wrong' build/sims/scan_port_cut/shift.log || { echo "the cut chain was not shifted"; exit 1; }
	@echo "scan fault caught: a cut chain"

sim-reset-fault:
	scripts/sims/reset_sim.sh fault
