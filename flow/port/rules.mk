# fixed, as TOP_THREADS in flow/top/rules.mk: the record is of 12 threads
PORT_THREADS = 12
PORT_FIFO_DEPTH ?= 3

# top-facing pins on the north edge (edge) or on M6 inside the outline (m6);
# a setting other than edge enters the floorplan and route stamps
PORT_TOP_PINS ?= edge
export PORT_TOP_PINS
port_pins_setting = $(if $(filter-out edge,$(PORT_TOP_PINS)),$(PORT_STAMPS)/top_pins)

PORT_BUILD := build/port
PORT_STAMPS := $(PORT_BUILD)/stamps
PORT_REPORTS := $(PORT_BUILD)/reports
PORT_ORFS_WORK := $(PORT_BUILD)/orfs/depth$(PORT_FIFO_DEPTH)
PORT_SYNTH := $(PORT_ORFS_WORK)/results

# the platform sets its own list, and DFFHQx4 has no scan twin
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PORT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/port/config.mk \
  WORK_HOME=$(CURDIR)/$(PORT_ORFS_WORK) \
  RESULTS_DIR=$(CURDIR)/$(PORT_SYNTH) \
  LOG_DIR=$(CURDIR)/$(PORT_ORFS_WORK)/logs \
  REPORTS_DIR=$(CURDIR)/$(PORT_ORFS_WORK)/reports \
  OBJECTS_DIR=$(CURDIR)/$(PORT_ORFS_WORK)/objects \
  NUM_CORES=$(PORT_THREADS) \
  FIFO_DEPTH=$(PORT_FIFO_DEPTH) \
  DONT_USE_CELLS='$(PORT_DONT_USE)'

# the stages read the slow-corner Liberty that synthesis used
port_liberty = $(shell $(PORT_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

# port_stage SCRIPT INPUT OUTPUT LOG [VARIABLE=VALUE...]
port_stage = mkdir -p $(PORT_REPORTS) $(dir $(4)) && \
  env PORT_INPUT=$(2) PORT_OUTPUT=$(3) PORT_REPORTS=$(PORT_REPORTS) PORT_LIBERTY='$(port_liberty)' $(5) \
  openroad -exit -no_init -threads $(PORT_THREADS) flow/port/$(1).tcl > $(4) 2>&1 \
  || { tail -n 20 $(4); exit 1; }

# the files that config.mk reads, so that an edit of another common file
# leaves the port alone
PORT_RTL = $(wildcard rtl/port/*.sv) rtl/common/clock_gate.sv rtl/common/reset_sync.sv rtl/common/sync_2ff.sv
PORT_CONSTRAINTS = flow/port/stage.tcl constraints/d2d_port_func.sdc constraints/d2d_port_shift.sdc \
  constraints/d2d_port_common.sdc

.PHONY: port-synth port-floorplan port-place port-scan port-cts port-cts-views port-grt port-route port-eco port-final port-views port-signoff port-route-image port-abstract port-ci-views port-check port-early port-ci port-faults port-image FORCE

# synthesis
$(PORT_STAMPS)/synth_depth$(PORT_FIFO_DEPTH): FORCE
	@mkdir -p $(PORT_STAMPS)
	@echo '$(PORT_DONT_USE)' > $@.settings
	@scripts/update_hash $@ $@.settings $(PORT_RTL) flow/port/config.mk flow/port/synth.tcl

$(PORT_SYNTH)/1_synth.odb: $(PORT_STAMPS)/synth_depth$(PORT_FIFO_DEPTH)
	$(PORT_ORFS) clean_synth
	$(PORT_ORFS) synth

$(PORT_REPORTS)/synth_depth$(PORT_FIFO_DEPTH).txt: $(PORT_SYNTH)/1_synth.odb flow/port/synth_report.tcl
	$(call port_stage,synth_report,$<,,$(PORT_BUILD)/logs/synth_report.log,PORT_REPORT=$@ PORT_FIFO_DEPTH=$(PORT_FIFO_DEPTH))

port-synth: $(PORT_REPORTS)/synth_depth$(PORT_FIFO_DEPTH).txt
	@cat $<

# floorplan, scan swap
$(PORT_STAMPS)/top_pins: FORCE
	@mkdir -p $(PORT_STAMPS)
	@echo '$(PORT_TOP_PINS)' | cmp -s - $@ || echo '$(PORT_TOP_PINS)' > $@

$(PORT_STAMPS)/floorplan: FORCE $(PORT_SYNTH)/1_synth.odb $(port_pins_setting)
	@scripts/update_hash $@ $(PORT_SYNTH)/1_2_yosys.v $(PORT_CONSTRAINTS) flow/port/floorplan.tcl \
	  scripts/scan_swap.tcl $(port_pins_setting)

$(PORT_BUILD)/2_floorplan.odb: $(PORT_STAMPS)/floorplan
	$(call port_stage,floorplan,$(PORT_SYNTH)/1_synth.odb,$@,$(PORT_BUILD)/logs/2_floorplan.log)

port-floorplan: $(PORT_BUILD)/2_floorplan.odb

# placement
$(PORT_STAMPS)/place: FORCE $(PORT_BUILD)/2_floorplan.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/floorplan $(PORT_CONSTRAINTS) flow/port/place.tcl

$(PORT_BUILD)/3_place.odb: $(PORT_STAMPS)/place
	$(call port_stage,place,$(PORT_BUILD)/2_floorplan.odb,$@,$(PORT_BUILD)/logs/3_place.log,PORT_PLACE_STEPS=full)

port-place: $(PORT_BUILD)/3_place.odb

# scan chains by location, one per clock domain
$(PORT_STAMPS)/scan: FORCE $(PORT_BUILD)/3_place.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/place $(PORT_CONSTRAINTS) flow/port/scan.tcl flow/port/chains.tcl \
	  scripts/scan_stitch.tcl

$(PORT_BUILD)/3_scan.odb: $(PORT_STAMPS)/scan
	$(call port_stage,scan,$(PORT_BUILD)/3_place.odb,$@,$(PORT_BUILD)/logs/3_scan.log,PORT_SCAN_CHAINS=$(PORT_REPORTS)/scan_chains_placed.txt)

port-scan: $(PORT_BUILD)/3_scan.odb

# clock trees, then setup and hold repair at both corners
$(PORT_STAMPS)/cts: FORCE $(PORT_BUILD)/3_scan.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/scan $(PORT_CONSTRAINTS) flow/port/corners.tcl flow/port/cts.tcl

$(PORT_BUILD)/4_cts.odb: $(PORT_STAMPS)/cts
	$(call port_stage,cts,$(PORT_BUILD)/3_scan.odb,$@,$(PORT_BUILD)/logs/4_cts.log,PORT_FAST_LIBERTY='$(call port_liberty_at,BC)' PORT_SCAN_CHAINS=$(PORT_BUILD)/scan_chains.txt)

port-cts: $(PORT_BUILD)/4_cts.odb

# early views of the placed tree, for the top's clock tree
$(PORT_BUILD)/cts/d2d_port.lef: $(PORT_BUILD)/4_cts.odb flow/port/abstract.tcl scripts/derate_model.tcl constraints/d2d_port_common.sdc
	@mkdir -p $(PORT_BUILD)/cts
	$(call port_views,$<,$(PORT_BUILD)/cts/d2d_port,$(PORT_BUILD)/logs/cts_abstract,placed)

port-cts-views: $(PORT_BUILD)/cts/d2d_port.lef

# global route with repair, signal layers M2 to M5 (to M6 for pins on M6)
$(PORT_STAMPS)/grt: FORCE $(PORT_BUILD)/4_cts.odb $(port_pins_setting)
	@scripts/update_hash $@ $(PORT_STAMPS)/cts $(PORT_CONSTRAINTS) flow/port/corners.tcl flow/port/grt.tcl \
	  $(port_pins_setting)

$(PORT_BUILD)/5_1_grt.odb: $(PORT_STAMPS)/grt
	$(call port_stage,grt,$(PORT_BUILD)/4_cts.odb,$@,$(PORT_BUILD)/logs/5_1_grt.log,PORT_FAST_LIBERTY='$(call port_liberty_at,BC)')

port-grt: $(PORT_BUILD)/5_1_grt.odb

# detailed route
$(PORT_STAMPS)/route: FORCE $(PORT_BUILD)/5_1_grt.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/grt flow/port/route.tcl

$(PORT_BUILD)/5_2_route.odb: $(PORT_STAMPS)/route
	$(call port_stage,route,$(PORT_BUILD)/5_1_grt.odb,$@,$(PORT_BUILD)/logs/5_2_route.log)

port-route: $(PORT_BUILD)/5_2_route.odb

# last setup and hold repair on extracted parasitics
$(PORT_STAMPS)/eco: FORCE $(PORT_BUILD)/5_2_route.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/route $(PORT_CONSTRAINTS) flow/port/corners.tcl flow/port/extract.tcl flow/port/eco.tcl

$(PORT_BUILD)/5_3_eco.odb: $(PORT_STAMPS)/eco
	$(call port_stage,extract,$(PORT_BUILD)/5_2_route.odb,$(PORT_BUILD)/5_2_route.spef,$(PORT_BUILD)/logs/5_3_extract.log)
	$(call port_stage,eco,$(PORT_BUILD)/5_2_route.odb,$@,$(PORT_BUILD)/logs/5_3_eco.log,PORT_FAST_LIBERTY='$(call port_liberty_at,BC)' PORT_SPEF=$(PORT_BUILD)/5_2_route.spef)

port-eco: $(PORT_BUILD)/5_3_eco.odb

# fill, netlist, parasitics and GDS
$(PORT_STAMPS)/final: FORCE $(PORT_BUILD)/5_3_eco.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/eco flow/port/final.tcl

$(PORT_BUILD)/6_final.odb: $(PORT_STAMPS)/final
	$(call port_stage,final,$(PORT_BUILD)/5_3_eco.odb,$@,$(PORT_BUILD)/logs/6_final.log,PORT_DEF=$(PORT_SYNTH)/6_final.def PORT_NETLIST=$(PORT_BUILD)/6_final.v PORT_SPEF=$(PORT_BUILD)/d2d_port)

# the stock merge reads the DEF beside its generated layer file, so that the
# LEF paths in it resolve and the vias are kept
$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/6_final.odb
	$(PORT_ORFS) do-gds > $(PORT_BUILD)/logs/6_gds.log 2>&1 || { tail -n 20 $(PORT_BUILD)/logs/6_gds.log; exit 1; }
	cp $(PORT_SYNTH)/6_final.gds $@

port-final: $(PORT_BUILD)/6_final.gds

# hand-off views of the routed port, with extracted parasitics
$(PORT_BUILD)/d2d_port.lef: $(PORT_BUILD)/6_final.odb flow/port/abstract.tcl scripts/derate_model.tcl constraints/d2d_port_common.sdc
	$(call port_views,$<,$(PORT_BUILD)/d2d_port,$(PORT_BUILD)/logs/abstract,routed,$(PORT_BUILD)/d2d_port_slow.spef)

$(PORT_BUILD)/d2d_port_slow.lib $(PORT_BUILD)/d2d_port_typical.lib $(PORT_BUILD)/d2d_port_fast.lib: $(PORT_BUILD)/d2d_port.lef

port-views port-abstract: $(PORT_BUILD)/d2d_port.lef $(PORT_BUILD)/6_final.gds

# sign-off of the routed port, every check
port-signoff: $(PORT_BUILD)/6_final.gds
	signoff run signoff/d2d_port.toml -j 4 --out build/signoff/d2d_port

# routed layout for the run records
port-route-image: $(PORT_BUILD)/6_final.odb
	env QT_QPA_PLATFORM=offscreen PORT_INPUT=$< PORT_OUTPUT=$(PORT_BUILD)/route.png \
	  openroad -exit -no_init flow/port/image.tcl > $(PORT_BUILD)/logs/route_image.log 2>&1
	@mkdir -p $(PORT_BUILD)/records
	convert $(PORT_BUILD)/route.png -colors 8 PNG8:$(PORT_BUILD)/records/d2d_port_route.png

port-check: $(PORT_BUILD)/3_place.odb
	$(call port_stage,check_floorplan,$<,,$(PORT_BUILD)/logs/check_floorplan.log)

# constraints and taps, ahead of routing
PORT_SIGNOFF = $(firstword $(wildcard signoff/d2d_port.toml) $(PORT_BUILD)/signoff/d2d_port.toml)

port-early: $(PORT_BUILD)/3_place.odb
	signoff run $(PORT_SIGNOFF) --early $<

# continuous integration: global placement only, then the checks
$(PORT_STAMPS)/ci_place: FORCE $(PORT_BUILD)/2_floorplan.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/floorplan $(PORT_CONSTRAINTS) flow/port/place.tcl

$(PORT_BUILD)/ci/3_place.odb: $(PORT_STAMPS)/ci_place
	$(call port_stage,place,$(PORT_BUILD)/2_floorplan.odb,$@,$(PORT_BUILD)/ci/3_place.log,PORT_PLACE_STEPS=global PORT_REPORTS=$(PORT_BUILD)/ci)

port-ci: $(PORT_BUILD)/ci/3_place.odb
	$(call port_stage,check_floorplan,$<,,$(PORT_BUILD)/ci/check_floorplan.log)

FORCE:

# each check seen to fail on a planted fault
port-faults: $(PORT_BUILD)/3_place.odb
	$(call port_stage,check_faults,$<,$(PORT_BUILD)/faults,$(PORT_BUILD)/faults/check_faults.log)
	@if env PORT_INPUT=$(PORT_BUILD)/faults/pin_moved.odb PORT_LIBERTY='$(port_liberty)' \
	  openroad -exit -no_init -threads $(PORT_THREADS) flow/port/check_floorplan.tcl \
	  > $(PORT_BUILD)/faults/check_floorplan.log 2>&1; then \
	  echo "missed: the floorplan check passed swapped pins"; exit 1; fi
	@grep '^miss' $(PORT_BUILD)/faults/check_floorplan.log
	@grep '^faults caught' $(PORT_BUILD)/faults/check_faults.log

# placed layout for the run records, in eight colours to stay small
port-image: $(PORT_BUILD)/3_place.odb
	env QT_QPA_PLATFORM=offscreen PORT_INPUT=$< PORT_OUTPUT=$(PORT_BUILD)/place.png \
	  openroad -exit -no_init flow/port/image.tcl > $(PORT_BUILD)/logs/image.log 2>&1
	convert $(PORT_BUILD)/place.png -colors 8 PNG8:runs/d2d_port_place.png

port_liberty_at = $(shell $(PORT_ORFS) CORNER=$(1) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

# port_views DATABASE OUTPUT LOG TREE [SPEF]: abstract and a timing model for
# each corner, with TREE none (ideal clocks), placed or routed
port_views = \
  $(call port_stage,abstract,$(1),$(2),$(3)_slow.log,PORT_VIEW=slow PORT_TREE=$(4) PORT_SPEF=$(5)) && \
  $(call port_stage,abstract,$(1),$(2),$(3)_typical.log,PORT_VIEW=typical PORT_TREE=$(4) PORT_SPEF=$(5) PORT_LIBERTY='$(call port_liberty_at,TC)') && \
  $(call port_stage,abstract,$(1),$(2),$(3)_fast.log,PORT_VIEW=fast PORT_TREE=$(4) PORT_SPEF=$(5) PORT_LIBERTY='$(call port_liberty_at,BC)')

# views from the ci placement, for the top's synthesis in ci
$(PORT_BUILD)/ci/d2d_port.lef: $(PORT_BUILD)/ci/3_place.odb flow/port/abstract.tcl scripts/derate_model.tcl
	$(call port_views,$<,$(PORT_BUILD)/ci/d2d_port,$(PORT_BUILD)/ci/abstract,none)

port-ci-views: $(PORT_BUILD)/ci/d2d_port.lef
