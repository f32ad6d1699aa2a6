# The placer's and the router's results follow their thread count, and the
# record in runs/signoff.csv is of a build at 12 threads a level, so the
# count is set here and not taken from the environment. A build at another
# count (make TOP_THREADS=N) gives another layout, which the sign-off's
# record check then fails.
TOP_THREADS = 12
TOP_BUILD := build/top
TOP_ORFS := $(TOP_BUILD)/orfs

# port views from the port flow
TOP_PORT_LEF ?= build/port/d2d_port.lef
TOP_PORT_LIB ?= build/port/d2d_port_slow.lib

$(TOP_PORT_LIB): $(TOP_PORT_LEF)
$(TOP_BUILD)/stamps/synth $(TOP_BUILD)/stamps/floorplan: $(TOP_PORT_LEF) $(TOP_PORT_LIB)

top_verilog := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))
top_sdc := $(wildcard constraints/d2d_bridge_*.sdc)
top_views := $(TOP_PORT_LEF) $(TOP_PORT_LIB)
top_scan_swap := $(wildcard scripts/scan_swap.tcl)
top_scan_stitch := $(wildcard scripts/scan_stitch.tcl)

# the band's height (TOP_BAND_UM) and the port's pin setting enter the
# stamps when set
top_band_setting = $(if $(TOP_BAND_UM),$(TOP_BUILD)/stamps/band)
top_pins_setting = $(if $(filter-out edge,$(PORT_TOP_PINS)),$(TOP_BUILD)/stamps/top_pins)
$(TOP_BUILD)/stamps/band: FORCE
	@mkdir -p $(dir $@)
	@echo '$(TOP_BAND_UM)' | cmp -s - $@ || echo '$(TOP_BAND_UM)' > $@
$(TOP_BUILD)/stamps/top_pins: FORCE
	@mkdir -p $(dir $@)
	@echo '$(PORT_TOP_PINS)' | cmp -s - $@ || echo '$(PORT_TOP_PINS)' > $@

top_openroad = TOP_PORT_LEF=$(abspath $(TOP_PORT_LEF)) TOP_PORT_LIB=$(abspath $(TOP_PORT_LIB)) \
  openroad -exit -no_init -threads $(TOP_THREADS)
top_log = $(TOP_BUILD)/logs/$(1).log

.PHONY: FORCE top-synth top-floorplan top-scan top-place top-groute top-cts top-route top-eco top-eco-fault top-eco-slew-fault top-final top-gds top-views top-signoff top-image-route top-check top-early top-images
FORCE:

# stamps follow the content of each stage's inputs
$(TOP_BUILD)/stamps/synth: FORCE
	@scripts/update_hash $@ $(top_verilog) flow/top/config.mk flow/top/synth.tcl $(top_sdc) $(top_views)
$(TOP_BUILD)/stamps/floorplan: FORCE $(top_band_setting)
	@scripts/update_hash $@ flow/top/load.tcl flow/top/floorplan.tcl flow/top/place_macros.tcl flow/top/place_pins.tcl flow/top/pdn.tcl $(top_sdc) $(top_views) $(top_band_setting)
$(TOP_BUILD)/stamps/scan: FORCE
	@scripts/update_hash $@ flow/top/load.tcl flow/top/scan.tcl $(top_scan_swap)
$(TOP_BUILD)/stamps/place: FORCE
	@scripts/update_hash $@ flow/top/load.tcl flow/top/place.tcl flow/top/place_pins.tcl $(top_sdc) $(top_scan_stitch)
$(TOP_BUILD)/stamps/tree: FORCE
	@scripts/update_hash $@ flow/top/load.tcl flow/top/cts.tcl flow/top/schedule.tcl constraints/d2d_bridge_schedule.tcl $(top_sdc)
$(TOP_BUILD)/stamps/setup: FORCE
	@scripts/update_hash $@ flow/top/load.tcl flow/top/cts_repair.tcl flow/top/clock_rc.tcl flow/top/schedule.tcl constraints/d2d_bridge_schedule.tcl $(top_sdc)
$(TOP_BUILD)/stamps/cts: FORCE
	@scripts/update_hash $@ flow/top/load.tcl flow/top/hold.tcl flow/top/clock_rc.tcl
$(TOP_BUILD)/stamps/route: FORCE $(top_pins_setting)
	@scripts/update_hash $@ flow/top/load.tcl flow/top/route.tcl flow/top/route_layers.tcl $(top_pins_setting)
$(TOP_BUILD)/stamps/final: FORCE
	@scripts/update_hash $@ flow/top/load.tcl flow/top/final.tcl flow/top/names.tcl
$(TOP_BUILD)/stamps/groute: FORCE $(top_pins_setting)
	@scripts/update_hash $@ flow/top/load.tcl flow/top/groute.tcl flow/top/route_layers.tcl flow/top/dump_shapes.tcl $(top_pins_setting)

# synthesis in orfs, at the slow corner
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	mkdir -p $(TOP_BUILD)/logs
	rm -rf $(TOP_ORFS)/results
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  TOP_PORT_LEF=$(abspath $(TOP_PORT_LEF)) TOP_PORT_LIB=$(abspath $(TOP_PORT_LIB)) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*" \
	  synth > $(call top_log,1_synth) 2>&1 || { tail -40 $(call top_log,1_synth); exit 1; }
	cp $(TOP_ORFS)/results/asap7/d2d_bridge/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/results/asap7/d2d_bridge/base/1_synth.odb $(TOP_BUILD)/1_synth.odb
	cp $(TOP_ORFS)/reports/asap7/d2d_bridge/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/stamps/floorplan
	$(top_openroad) flow/top/floorplan.tcl > $(call top_log,2_floorplan) 2>&1 || { tail -40 $(call top_log,2_floorplan); exit 1; }

$(TOP_BUILD)/2_1_scan.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/stamps/scan
	$(top_openroad) flow/top/scan.tcl > $(call top_log,2_1_scan) 2>&1 || { tail -40 $(call top_log,2_1_scan); exit 1; }

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_1_scan.odb $(TOP_BUILD)/stamps/place
	$(top_openroad) flow/top/place.tcl > $(call top_log,3_place) 2>&1 || { tail -40 $(call top_log,3_place); exit 1; }

$(TOP_BUILD)/3_1_groute.odb: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/stamps/groute
	$(top_openroad) flow/top/groute.tcl > $(call top_log,3_1_groute) 2>&1 || { tail -40 $(call top_log,3_1_groute); exit 1; }

$(TOP_BUILD)/4_1_tree.odb: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/stamps/tree
	$(top_openroad) flow/top/cts.tcl > $(call top_log,4_1_tree) 2>&1 || { tail -40 $(call top_log,4_1_tree); exit 1; }

# schedule offsets and setup repair at the slow corner, then hold repair at
# the fast corner, each with its corner alone
$(TOP_BUILD)/4_2_setup.odb: $(TOP_BUILD)/4_1_tree.odb $(TOP_BUILD)/stamps/setup
	$(top_openroad) flow/top/cts_repair.tcl > $(call top_log,4_2_setup) 2>&1 || { tail -40 $(call top_log,4_2_setup); exit 1; }

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_2_setup.odb $(TOP_BUILD)/stamps/cts
	$(top_openroad) flow/top/hold.tcl > $(call top_log,4_cts) 2>&1 || { tail -40 $(call top_log,4_cts); exit 1; }

$(TOP_BUILD)/5_1_groute.odb: $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/stamps/route
	$(top_openroad) flow/top/route.tcl > $(call top_log,5_1_groute) 2>&1 || { tail -40 $(call top_log,5_1_groute); exit 1; }

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_groute.odb flow/top/droute.tcl
	$(top_openroad) flow/top/droute.tcl > $(call top_log,5_route) 2>&1 || { tail -40 $(call top_log,5_route); exit 1; }

# Repairs on the routed top against extracted parasitics, after a round
# that routes again the nets of the router's own leftovers: a slow round for
# setup, hold and slew, two fast rounds for hold, and a last slow round for
# the slew that the fast rounds' cells leave at SS, which they do not see
# (run top-13: an HB4xp67 put on a fabric input 55 um from its load read
# 334 ps there), each after a session that extracts and reports, then both
# corners reported on the result. The
# second fast round takes the endpoints of cells that the first one had to
# take out again (run clean-4-eco4: 6 endpoints left after the first, 2
# after the second). A round routes
# only the nets that it changed, then checks that route with every net in
# place and routes the nets of any violation again, up to
# TOP_ECO_PASSES checks. A route that stays in violation gives way to the
# round's threshold swaps alone on the round's input, as does a round that
# takes every new cell out again and so routes nothing. Swaps come first in
# a round (slower cells on hold paths at FF, faster drivers of slew misses
# at SS), so that fewer endpoints need a new cell. A round with nothing
# to repair passes its input on unchanged. The fast round of run clean-4
# needed a third check (run clean-4-eco4). The last slow round judges the
# nets of its slew repair on the placement estimate, so two slew rounds
# follow it, each on a new extraction, which repair only the slew pins
# that the extraction reads over the limit and pass their input on where
# it reads none.
TOP_ECO_PASSES ?= 3
top_eco = TOP_ECO_CORNER=$(1) TOP_ECO_STAGE=$(2) TOP_ECO_INPUT=$(3) TOP_ECO_OUTPUT=$(4) TOP_ECO_SPEF=$(5) \
  TOP_ECO_REPAIR=$(6) $(top_openroad) flow/top/eco.tcl > $(call top_log,$(2)) 2>&1 || { tail -40 $(call top_log,$(2)); exit 1; }
top_eco_step = TOP_ECO_STAGE=$(2) TOP_ECO_INPUT=$(3) TOP_ECO_OUTPUT=$(4) TOP_ECO_ROUTED=$(basename $(4))_routed.odb \
  TOP_ECO_PASS=$$pass $(top_openroad) flow/top/$(1).tcl > $(call top_log,$(2)_$(subst eco_,,$(1))$$pass) 2>&1
top_eco_checks = pass=1; while [ ! -f $(3) ] && [ -f $(basename $(3))_routed.odb ]; do \
    $(call top_eco_step,eco_check,$(1),$(2),$(3)) || { tail -40 $(call top_log,$(1)_check$$pass); exit 1; }; \
    if [ -f $(3) ] || [ $$pass -ge $(TOP_ECO_PASSES) ]; then break; fi; \
    $(call top_eco_step,eco_fix,$(1),$(2),$(3)) || { tail -20 $(call top_log,$(1)_fix$$pass); break; }; \
    pass=$$((pass + 1)); done; \
  if [ ! -f $(3) ]; then $(call top_eco_step,eco_apply,$(1),$(2),$(3)) || { tail -40 $(call top_log,$(1)_apply$$pass); exit 1; }; fi
top_eco_round = rm -f $(4) $(basename $(4))_routed.odb; \
  $(call top_eco,$(1),$(2),$(3),$(4),$(5),1); \
  $(call top_eco_checks,$(2),$(3),$(4))
top_eco_slew_round = rm -f $(3) $(basename $(3))_routed.odb; \
  TOP_ECO_SLEW=1 $(call top_eco,slow,$(1),$(2),$(3),$(4),1); \
  $(call top_eco_checks,$(1),$(2),$(3))
# the router's own leftovers first, as a round without repairs
top_eco_drc = rm -f $(3) $(basename $(3))_routed.odb; \
  TOP_ECO_STAGE=$(1) TOP_ECO_INPUT=$(2) TOP_ECO_OUTPUT=$(3) TOP_ECO_ROUTED=$(basename $(3))_routed.odb TOP_ECO_DRC=$(4) \
  $(top_openroad) flow/top/eco_drc.tcl > $(call top_log,$(1)) 2>&1 || { tail -40 $(call top_log,$(1)); exit 1; }; \
  $(call top_eco_checks,$(1),$(2),$(3))
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_route.odb flow/top/eco.tcl flow/top/eco_drc.tcl flow/top/eco_route.tcl flow/top/eco_check.tcl \
  flow/top/eco_fix.tcl flow/top/eco_apply.tcl flow/top/names.tcl flow/top/route_layers.tcl flow/top/load.tcl $(top_sdc)
	$(call top_eco_drc,5_3_0_eco_drc,$<,$(TOP_BUILD)/5_3_0_eco.odb,$(TOP_BUILD)/reports/5_2_route_drc.rpt)
	$(call top_eco,slow,5_3_0_eco_slow,$(TOP_BUILD)/5_3_0_eco.odb,,$(TOP_BUILD)/5_3_0_eco.spef,0)
	$(call top_eco_round,slow,5_3_1_eco,$(TOP_BUILD)/5_3_0_eco.odb,$(TOP_BUILD)/5_3_1_eco.odb,$(TOP_BUILD)/5_3_0_eco.spef)
	$(call top_eco,fast,5_3_1_eco_fast,$(TOP_BUILD)/5_3_1_eco.odb,,$(TOP_BUILD)/5_3_1_eco.spef,0)
	$(call top_eco_round,fast,5_3_2_eco,$(TOP_BUILD)/5_3_1_eco.odb,$(TOP_BUILD)/5_3_2_eco.odb,$(TOP_BUILD)/5_3_1_eco.spef)
	$(call top_eco,fast,5_3_2_eco_fast,$(TOP_BUILD)/5_3_2_eco.odb,,$(TOP_BUILD)/5_3_2_eco.spef,0)
	$(call top_eco_round,fast,5_3_3_eco,$(TOP_BUILD)/5_3_2_eco.odb,$(TOP_BUILD)/5_3_3_eco.odb,$(TOP_BUILD)/5_3_2_eco.spef)
	$(call top_eco,slow,5_3_3_eco_slow,$(TOP_BUILD)/5_3_3_eco.odb,,$(TOP_BUILD)/5_3_3_eco.spef,0)
	$(call top_eco_round,slow,5_3_4_eco,$(TOP_BUILD)/5_3_3_eco.odb,$(TOP_BUILD)/5_3_4_eco.odb,$(TOP_BUILD)/5_3_3_eco.spef)
	$(call top_eco,slow,5_3_4_eco_slow,$(TOP_BUILD)/5_3_4_eco.odb,,$(TOP_BUILD)/5_3_4_eco.spef,0)
	$(call top_eco_slew_round,5_3_5_eco,$(TOP_BUILD)/5_3_4_eco.odb,$(TOP_BUILD)/5_3_5_eco.odb,$(TOP_BUILD)/5_3_4_eco.spef)
	$(call top_eco,slow,5_3_5_eco_slow,$(TOP_BUILD)/5_3_5_eco.odb,,$(TOP_BUILD)/5_3_5_eco.spef,0)
	$(call top_eco_slew_round,5_3_6_eco,$(TOP_BUILD)/5_3_5_eco.odb,$(TOP_BUILD)/5_3_6_eco.odb,$(TOP_BUILD)/5_3_5_eco.spef)
	$(call top_eco,slow,5_3_eco_slow,$(TOP_BUILD)/5_3_6_eco.odb,,$(TOP_BUILD)/5_3_6_eco.spef,0)
	$(call top_eco,fast,5_3_eco_fast,$(TOP_BUILD)/5_3_6_eco.odb,,$(TOP_BUILD)/5_3_6_eco.spef,0)
	cp $(TOP_BUILD)/5_3_6_eco.odb $@

# the eco stage's route check seen to fail once, on a net drawn over a
# neighbour's wire
top-eco-fault: $(TOP_BUILD)/5_route.odb
	mkdir -p $(TOP_BUILD)/faults
	FAULT_INPUT=$< FAULT_OUTPUT=$(TOP_BUILD)/faults/eco_short.odb FAULT_NETS=$(TOP_BUILD)/reports/eco_fault_nets.txt \
	  $(top_openroad) tests/cases/eco/short_planted.tcl > $(call top_log,eco_fault) 2>&1 || { tail -20 $(call top_log,eco_fault); exit 1; }
	rm -f $(TOP_BUILD)/faults/eco_short_clean.odb
	TOP_ECO_STAGE=eco_fault TOP_ECO_ROUTED=$(TOP_BUILD)/faults/eco_short.odb TOP_ECO_OUTPUT=$(TOP_BUILD)/faults/eco_short_clean.odb \
	  TOP_ECO_PASS=1 $(top_openroad) flow/top/eco_check.tcl > $(call top_log,eco_fault_check) 2>&1 \
	  || { tail -20 $(call top_log,eco_fault_check); exit 1; }
	if [ -f $(TOP_BUILD)/faults/eco_short_clean.odb ]; then echo "missed: the eco check passed a planted short"; exit 1; fi
	grep '^routed Short' $(TOP_BUILD)/reports/eco_fault_check1.rpt

# the eco stage's slew round seen to repair a slew miss planted on the
# final ECO database (tests/cases/eco/slew_planted.tcl): the round must read
# a planted pin over the limit, and a second round, on a new extraction of
# its result, must read no pin over it
top-eco-slew-fault: $(TOP_BUILD)/5_3_eco.odb
	mkdir -p $(TOP_BUILD)/faults
	FAULT_INPUT=$< FAULT_OUTPUT=$(TOP_BUILD)/faults/slew_planted.odb FAULT_PINS=$(TOP_BUILD)/faults/slew_planted_pins.txt \
	  $(top_openroad) tests/cases/eco/slew_planted.tcl > $(call top_log,eco_slew_plant) 2>&1 || { tail -20 $(call top_log,eco_slew_plant); exit 1; }
	$(call top_eco,slow,eco_slew_fault_extract,$(TOP_BUILD)/faults/slew_planted.odb,,$(TOP_BUILD)/faults/slew_planted.spef,0)
	$(call top_eco_slew_round,eco_slew_fault,$(TOP_BUILD)/faults/slew_planted.odb,$(TOP_BUILD)/faults/slew_repaired.odb,$(TOP_BUILD)/faults/slew_planted.spef)
	awk 'NR == FNR { pin[$$1] = 1; next } /VIOLATED/ && ($$1 in pin) { found = 1; print } END { exit !found }' \
	  $(TOP_BUILD)/faults/slew_planted_pins.txt $(TOP_BUILD)/reports/eco_slew_fault_slew.rpt \
	  || { echo "missed: the slew round read no planted pin over the limit"; exit 1; }
	test -f $(TOP_BUILD)/faults/slew_repaired.odb || { echo "missed: the slew round left no database"; exit 1; }
	$(call top_eco,slow,eco_slew_fault_extract2,$(TOP_BUILD)/faults/slew_repaired.odb,,$(TOP_BUILD)/faults/slew_repaired.spef,0)
	$(call top_eco_slew_round,eco_slew_fault_again,$(TOP_BUILD)/faults/slew_repaired.odb,$(TOP_BUILD)/faults/slew_again.odb,$(TOP_BUILD)/faults/slew_repaired.spef)
	grep '^eco: 0 pins over the slew limit' $(call top_log,eco_slew_fault_again) \
	  || { grep '^eco: ' $(call top_log,eco_slew_fault_again); echo "missed: a pin stays over the slew limit after the slew round"; exit 1; }

# the final stage takes the eco stage's database, or the routed one (TOP_FINAL_INPUT=build/top/5_route.odb)
TOP_FINAL_INPUT ?= $(TOP_BUILD)/5_3_eco.odb
$(TOP_BUILD)/6_final.odb: $(TOP_FINAL_INPUT) $(TOP_BUILD)/stamps/final
	TOP_FINAL_INPUT=$(TOP_FINAL_INPUT) $(top_openroad) flow/top/final.tcl > $(call top_log,6_final) 2>&1 || { tail -40 $(call top_log,6_final); exit 1; }

# layout of the top with the port's and the cells' layouts merged by the
# flow's klayout step; the macro has no layout of its own
TOP_PORT_GDS ?= build/port/6_final.gds
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_PORT_GDS)
	mkdir -p $(TOP_ORFS)/logs/asap7/d2d_bridge/base
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	  TOP_PORT_LEF=$(abspath $(TOP_PORT_LEF)) TOP_PORT_LIB=$(abspath $(TOP_PORT_LIB)) \
	  ADDITIONAL_GDS=$(abspath $(TOP_PORT_GDS)) GDS_ALLOW_EMPTY=fakeregfile.* \
	  do-gds > $(call top_log,6_gds) 2>&1 || { tail -40 $(call top_log,6_gds); exit 1; }
	cp $(TOP_ORFS)/results/asap7/d2d_bridge/base/6_final.gds $@

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/2_1_scan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-groute: $(TOP_BUILD)/3_1_groute.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_3_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# hand-off views: layout, netlist, parasitics and constraints of the top
top-views: $(TOP_BUILD)/6_final.gds
	@ls -l $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.sdc

# sign-off of the routed top, the design rule deck included
TOP_SIGNOFF_CHECKS ?= function,logic,layout,timing,project,lvs,drc
TOP_SIGNOFF_JOBS ?= 4
top-signoff: $(TOP_BUILD)/6_final.gds
	signoff run signoff/d2d_bridge.toml -j $(TOP_SIGNOFF_JOBS) --only $(TOP_SIGNOFF_CHECKS) --out build/signoff/d2d_bridge

top-check: $(TOP_BUILD)/3_place.odb
	TOP_CHECK_DB=$< $(top_openroad) flow/top/check_floorplan.tcl > $(call top_log,check_floorplan) 2>&1 \
	  || { grep -E '^(MISS|check_floorplan)' $(call top_log,check_floorplan) | tail -40; exit 1; }
	@grep -E '^(channel|alone|slvt_pct|strip|cells|utilization_pct|check_floorplan)' $(call top_log,check_floorplan)

# constraints and taps of the placed top against the specification's limits
top-early: $(TOP_BUILD)/3_place.odb
	signoff run signoff/d2d_bridge.toml --early $(TOP_BUILD)/3_place.odb

# pictures for the run records, from the placed database and the global route's
# congestion report (make top-groute first)
top-images: $(TOP_BUILD)/3_place.odb
	openroad -exit -no_init flow/top/image.tcl > $(call top_log,image) 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/top/draw.py \
	  -rd shapes=$(TOP_BUILD)/reports/3_place.shapes -rd image=runs/d2d_bridge_place.png
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/top/draw.py \
	  -rd shapes=$(TOP_BUILD)/reports/3_1_congestion.shapes -rd image=runs/d2d_bridge_congestion.png

# routed top for the run records, in eight colours to stay small
top-image-route: $(TOP_BUILD)/6_final.odb
	env QT_QPA_PLATFORM=offscreen TOP_IMAGE_INPUT=$< TOP_IMAGE_OUTPUT=$(TOP_BUILD)/route.png \
	  openroad -exit -no_init flow/top/image_route.tcl > $(call top_log,image_route) 2>&1
	@mkdir -p $(TOP_BUILD)/records
	convert $(TOP_BUILD)/route.png +dither -colors 8 PNG8:$(TOP_BUILD)/records/d2d_bridge_route.png
