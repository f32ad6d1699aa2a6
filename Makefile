SHELL := /bin/bash
THREADS ?= 6

.PHONY: all test tests-rtl lint model bench signoff-ci early ci clean-build signoff signoff-runs signoff-sims signoff-top FORCE

all: port-place top-place

# project tests: the command that CI and the README name
test: bench-ci tests-rtl flow-ci

# testbenches outside the sign-off bench: the port at two FIFO depths, a pclk
# reset in mid-flit, two bridges back to back, and two reset races
tests-rtl:
	tests/run_fifo_depth.sh
	tests/run_port_reset_flit.sh
	tests/run_bridge_pair.sh
	tests/run_command_release.sh
	tests/run_reset_access.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-LATCH --top-module d2d_bridge \
	  tb/models/*.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv

model:
	python3 model/d2d_reference.py --selftest
	$(MAKE) -C formal

bench-ci:
	signoff run signoff/d2d_port.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci/d2d_port
	signoff run signoff/d2d_bridge.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci/d2d_bridge

# flow to global placement of the port, then the early checks of both levels;
# the top is judged on its synthesized netlist over the port's ci views
flow-ci: port-ci port-ci-views
	signoff run signoff/d2d_port.toml --early build/port/ci/3_place.odb --out build/signoff-ci/d2d_port.early
	$(MAKE) top-synth TOP_PORT_LEF=build/port/ci/d2d_port.lef TOP_PORT_LIB=build/port/ci/d2d_port_slow.lib
	signoff run signoff/d2d_bridge.toml -D port_views=build/port/ci --early build/top/1_synth.v --out build/signoff-ci/d2d_bridge.early

# every level to GDS, the sign-off command on each, then the project's own
# scripts; hours, outside ci. A stage of the flow that fails stops it. A
# sign-off run or a check that misses lets the others run (make -k), and the
# target fails at the end. The port's sign-off run goes beside the top's flow
# (niced, since the top's stages hold the cores), and its exit status waits
# in build/signoff/port.rc for the top's run.
signoff:
	$(MAKE) port-views port-final
	@mkdir -p build/signoff; rm -f build/signoff/port.rc
	{ nice -n 5 $(MAKE) port-signoff; echo $$? > build/signoff/port.rc; } & \
	  $(MAKE) top-gds; gds=$$?; wait; [ $$gds -eq 0 ]
	{ $(MAKE) -k -j2 signoff-top signoff-sims; runs=$$?; \
	  $(MAKE) -k -j3 checks; checks=$$?; [ $$runs -eq 0 ] && [ $$checks -eq 0 ]; } || \
	  { echo "signoff: a sign-off run, check or simulation missed: see build/signoff and build/checks"; exit 1; }

# The top's levels check needs the port's own run on the same GDS, which
# run clean-5 started beside it and so failed, so the top follows the port.
signoff-runs:
	$(MAKE) port-signoff; port=$$?; $(MAKE) top-signoff && [ $$port -eq 0 ]

# the top's run once the port's has ended in make signoff; a missing status
# counts as a miss
signoff-top:
	$(MAKE) top-signoff; top=$$?; [ $$top -eq 0 ] && [ "$$(cat build/signoff/port.rc 2>/dev/null)" = 0 ]

# the simulations one after another, beside the sign-off runs; the checks
# read the sign-off runs' netlists and parasitics, so they come after
signoff-sims:
	$(MAKE) -j1 sims

-include flow/port/rules.mk
-include flow/top/rules.mk
-include scripts/sims/rules.mk
-include scripts/checks/rules.mk
-include scripts/handoff/rules.mk
