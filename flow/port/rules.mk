PORT_THREADS ?= 6
PORT_FIFO_DEPTH ?= 3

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

PORT_RTL = $(wildcard rtl/port/*.sv rtl/common/*.sv)
PORT_CONSTRAINTS = flow/port/stage.tcl constraints/d2d_port_func.sdc constraints/d2d_port_shift.sdc \
  constraints/d2d_port_common.sdc

.PHONY: port-synth port-floorplan port-place port-check port-early port-ci port-faults port-image FORCE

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
$(PORT_STAMPS)/floorplan: FORCE $(PORT_SYNTH)/1_synth.odb
	@scripts/update_hash $@ $(PORT_SYNTH)/1_2_yosys.v $(PORT_CONSTRAINTS) flow/port/floorplan.tcl \
	  scripts/scan_swap.tcl

$(PORT_BUILD)/2_floorplan.odb: $(PORT_STAMPS)/floorplan
	$(call port_stage,floorplan,$(PORT_SYNTH)/1_synth.odb,$@,$(PORT_BUILD)/logs/2_floorplan.log)

port-floorplan: $(PORT_BUILD)/2_floorplan.odb

# placement
$(PORT_STAMPS)/place: FORCE $(PORT_BUILD)/2_floorplan.odb
	@scripts/update_hash $@ $(PORT_STAMPS)/floorplan $(PORT_CONSTRAINTS) flow/port/place.tcl

$(PORT_BUILD)/3_place.odb: $(PORT_STAMPS)/place
	$(call port_stage,place,$(PORT_BUILD)/2_floorplan.odb,$@,$(PORT_BUILD)/logs/3_place.log,PORT_PLACE_STEPS=full)

port-place: $(PORT_BUILD)/3_place.odb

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

# views for the top: abstract and slow-corner timing model of the placed port
port_liberty_at = $(shell $(PORT_ORFS) CORNER=$(1) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

# port_views DATABASE OUTPUT LOG: abstract and a timing model for each corner
port_views = \
  $(call port_stage,abstract,$(1),$(2),$(3)_slow.log,PORT_VIEW=slow) && \
  $(call port_stage,abstract,$(1),$(2),$(3)_typical.log,PORT_VIEW=typical PORT_LIBERTY='$(call port_liberty_at,TC)') && \
  $(call port_stage,abstract,$(1),$(2),$(3)_fast.log,PORT_VIEW=fast PORT_LIBERTY='$(call port_liberty_at,BC)')

$(PORT_BUILD)/d2d_port.lef: $(PORT_BUILD)/3_place.odb flow/port/abstract.tcl
	$(call port_views,$<,$(PORT_BUILD)/d2d_port,$(PORT_BUILD)/logs/abstract)

port-abstract: $(PORT_BUILD)/d2d_port.lef

# views from the ci placement, for the top's synthesis in ci
$(PORT_BUILD)/ci/d2d_port.lef: $(PORT_BUILD)/ci/3_place.odb flow/port/abstract.tcl
	$(call port_views,$<,$(PORT_BUILD)/ci/d2d_port,$(PORT_BUILD)/ci/abstract)

port-ci-views: $(PORT_BUILD)/ci/d2d_port.lef
