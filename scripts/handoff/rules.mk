HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_PORT_PARASITICS ?= build/signoff/d2d_port/parasitics
HANDOFF_TOP_PARASITICS ?= build/signoff/d2d_bridge/parasitics

handoff_port := $(HANDOFF)/d2d_port
handoff_top := $(HANDOFF)/d2d_bridge
handoff_corners := slow typical fast
handoff_modes := func shift

# sign-off's parasitics are named by the kit's corners
handoff_kit = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
handoff_openroad = openroad -no_init -exit -threads $(HANDOFF_THREADS)
handoff_log = $(HANDOFF)/logs/$(1).log

# handoff_copy TARGET SOURCE
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D) && cp $(2) $$@
endef

handoff_run = mkdir -p $(@D) $(HANDOFF)/logs && env $(2) $(handoff_openroad) $(1) > $(call handoff_log,$(3)) 2>&1 \
  || { tail -n 20 $(call handoff_log,$(3)); exit 1; }

.PHONY: handoff handoff-port handoff-top

handoff: handoff-port handoff-top

# the port: the port flow's own views, written one corner a session without
# a driving cell, and the sign-off run's parasitics
handoff-port: $(handoff_port)/d2d_port.gds $(handoff_port)/d2d_port.lef $(handoff_port)/d2d_port.v \
  $(foreach corner,$(handoff_corners),$(handoff_port)/d2d_port_$(corner).lib $(handoff_port)/d2d_port_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(handoff_port)/d2d_port_$(mode).sdc)

$(eval $(call handoff_copy,$(handoff_port)/d2d_port.gds,build/port/6_final.gds))
$(eval $(call handoff_copy,$(handoff_port)/d2d_port.lef,build/port/d2d_port.lef))
$(eval $(call handoff_copy,$(handoff_port)/d2d_port.v,build/port/6_final.v))
$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_copy,$(handoff_port)/d2d_port_$(corner).lib,build/port/d2d_port_$(corner).lib))\
  $(eval $(call handoff_copy,$(handoff_port)/d2d_port_$(corner).spef,$(HANDOFF_PORT_PARASITICS)/$(call handoff_kit,$(corner)).spef)))

$(handoff_port)/d2d_port_%.sdc: build/port/6_final.odb scripts/handoff/constraints.tcl scripts/checks/common.tcl constraints/d2d_port_%.sdc \
  constraints/d2d_port_common.sdc $(HANDOFF_PORT_PARASITICS)/SS.spef
	$(call handoff_run,scripts/handoff/constraints.tcl,HANDOFF_LEVEL=d2d_port HANDOFF_MODE=$* \
	  HANDOFF_ODB=build/port/6_final.odb HANDOFF_SPEF=$(HANDOFF_PORT_PARASITICS)/SS.spef HANDOFF_OUTPUT=$@,d2d_port_$*_sdc)

# the top: its layout, an abstract with the notch, a timing model for each
# corner with that corner's parasitics, the modes' constraints and the schedule
handoff-top: $(handoff_top)/d2d_bridge.gds $(handoff_top)/d2d_bridge.lef $(handoff_top)/d2d_bridge.v \
  $(foreach corner,$(handoff_corners),$(handoff_top)/d2d_bridge_$(corner).lib $(handoff_top)/d2d_bridge_$(corner).spef) \
  $(foreach mode,$(handoff_modes),$(handoff_top)/d2d_bridge_$(mode).sdc) \
  $(handoff_top)/d2d_bridge_schedule.csv

$(eval $(call handoff_copy,$(handoff_top)/d2d_bridge.gds,build/top/6_final.gds))
$(eval $(call handoff_copy,$(handoff_top)/d2d_bridge.v,build/top/6_final.v))
$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_copy,$(handoff_top)/d2d_bridge_$(corner).spef,$(HANDOFF_TOP_PARASITICS)/$(call handoff_kit,$(corner)).spef)))

$(handoff_top)/d2d_bridge.lef: build/top/6_final.odb scripts/handoff/top_abstract.tcl
	$(call handoff_run,scripts/handoff/top_abstract.tcl,HANDOFF_ODB=$< HANDOFF_OUTPUT=$@,d2d_bridge_lef)

$(foreach corner,$(handoff_corners),$(eval $(handoff_top)/d2d_bridge_$(corner).lib: \
  build/port/d2d_port_$(corner).lib $(HANDOFF_TOP_PARASITICS)/$(call handoff_kit,$(corner)).spef))

$(handoff_top)/d2d_bridge_%.lib: build/top/6_final.odb scripts/handoff/top_view.tcl scripts/derate_model.tcl scripts/checks/common.tcl constraints/d2d_bridge_func.sdc \
  constraints/d2d_bridge_common.sdc
	$(call handoff_run,scripts/handoff/top_view.tcl,HANDOFF_CORNER=$* HANDOFF_ODB=$< HANDOFF_PORT_LIB=build/port/d2d_port_$*.lib \
	  HANDOFF_SPEF=$(HANDOFF_TOP_PARASITICS)/$(call handoff_kit,$*).spef HANDOFF_OUTPUT=$@,d2d_bridge_$*_lib)

$(handoff_top)/d2d_bridge_%.sdc: build/top/6_final.odb scripts/handoff/constraints.tcl scripts/checks/common.tcl constraints/d2d_bridge_%.sdc \
  constraints/d2d_bridge_common.sdc constraints/d2d_bridge_schedule.tcl build/port/d2d_port_slow.lib \
  $(HANDOFF_TOP_PARASITICS)/SS.spef
	$(call handoff_run,scripts/handoff/constraints.tcl,HANDOFF_LEVEL=d2d_bridge HANDOFF_MODE=$* HANDOFF_ODB=$< \
	  HANDOFF_PORT_LIB=build/port/d2d_port_slow.lib HANDOFF_SPEF=$(HANDOFF_TOP_PARASITICS)/SS.spef \
	  HANDOFF_OUTPUT=$@,d2d_bridge_$*_sdc)

# The schedule is measured by the schedule check at each corner. Its log is
# kept whatever the verdict, which make checks judges, and the file gives
# the verdict of each corner beside the figure.
$(CHECKS_BUILD)/schedule_%.log: $(CHECKS_SCHEDULE) scripts/checks/schedule.tcl scripts/checks/flat.tcl \
  $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_NETLIST) $(wildcard $(CHECKS_TOP_PARASITICS)/*.spef $(CHECKS_PORT_PARASITICS)/*.spef)
	-$(MAKE) --no-print-directory checks-schedule-$*

$(handoff_top)/d2d_bridge_schedule.csv: constraints/d2d_bridge_schedule.tcl scripts/handoff/schedule.tcl \
  $(CHECKS_BUILD)/schedule_slow.log $(CHECKS_BUILD)/schedule_fast.log
	mkdir -p $(@D)
	tclsh scripts/handoff/schedule.tcl constraints/d2d_bridge_schedule.tcl $(CHECKS_BUILD)/schedule_slow.log \
	  $(CHECKS_BUILD)/schedule_fast.log $@ $(handoff_top)/d2d_bridge_schedule_pins.csv
