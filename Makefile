SHELL := /bin/bash
THREADS ?= 6

.PHONY: all test lint model bench signoff-ci early ci clean-build FORCE

all: port-place top-place

# project tests: the command that CI and the README name
test: bench-ci flow-ci

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-LATCH --top-module d2d_bridge \
	  tb/models/*.sv rtl/common/*.sv rtl/port/*.sv rtl/top/*.sv

model:
	python3 model/d2d_reference.py --selftest
	$(MAKE) -C formal

bench-ci:
	signoff run signoff/d2d_port.toml --only lock,design,bench --out build/signoff-ci/d2d_port
	signoff run signoff/d2d_bridge.toml --only lock,design,bench --out build/signoff-ci/d2d_bridge

-include flow/port/rules.mk
-include flow/top/rules.mk
