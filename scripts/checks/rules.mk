CHECKS_THREADS ?= 2
CHECKS_TIMEOUT ?= 3600
CHECKS_BUILD ?= build/checks

# databases and the sign-off runs' netlists, parasitics and reports
CHECKS_PORT_ODB ?= build/port/6_final.odb
CHECKS_TOP_ODB ?= build/top/6_final.odb
CHECKS_PORT_SIGNOFF ?= build/signoff/d2d_port
CHECKS_TOP_SIGNOFF ?= build/signoff/d2d_bridge
CHECKS_PORT_NETLIST ?= $(CHECKS_PORT_SIGNOFF)/layout/final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_SIGNOFF)/layout/final.v
CHECKS_PORT_PARASITICS ?= $(CHECKS_PORT_SIGNOFF)/parasitics
CHECKS_TOP_PARASITICS ?= $(CHECKS_TOP_SIGNOFF)/parasitics
CHECKS_PORT_REPORT ?= $(CHECKS_PORT_SIGNOFF)/report.json
CHECKS_TOP_REPORT ?= $(CHECKS_TOP_SIGNOFF)/report.json
CHECKS_SCHEDULE ?= constraints/d2d_bridge_schedule.tcl

# repair_timing names its hold buffers holdN, the kit's hold buffers are
# HB*, and the tree builder names its buffers clkbuf_*
CHECKS_HOLD_PATTERN ?= hold*
CHECKS_HOLD_MASTERS ?= HB*
CHECKS_TREE_PATTERN ?= clkbuf_*

# targets of the requirements that signoff does not judge
CHECKS_PORT_UTILIZATION_PCT ?= 58
CHECKS_TOP_UTILIZATION_PCT ?= 52
CHECKS_UTILIZATION_TOLERANCE_PCT ?= 3
CHECKS_CHANNEL_UM ?= 12
CHECKS_SLVT_PCT ?= 32
CHECKS_PORT_HOLD_PCT ?= 8
CHECKS_TOP_HOLD_PCT ?= 10
CHECKS_SKEW_PS ?= 80
CHECKS_LEVEL_SKEW_PS ?= 100
CHECKS_INSERTION_PS ?= pclk 350 aclk 420 fclk 600
CHECKS_SCHEDULE_TOLERANCE_PS ?= 15
CHECKS_IR_PCT ?= 3

# timing views against flat timing on the worst boundary pins of each level
CHECKS_PORT_VIEWS ?= build/port
CHECKS_TOP_VIEWS ?= build/handoff/d2d_bridge
CHECKS_VIEW_PATHS ?= 10
CHECKS_VIEW_LIMIT_PS ?= 10
CHECKS_VIEW_PINS ?=

checks_flat_inputs = CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_PORT_NETLIST=$(CHECKS_PORT_NETLIST) \
  CHECK_TOP_PARASITICS=$(CHECKS_TOP_PARASITICS) CHECK_PORT_PARASITICS=$(CHECKS_PORT_PARASITICS)
checks_openroad = openroad -no_init -exit -threads $(CHECKS_THREADS)
checks_sta = sta -no_init -exit -threads $(CHECKS_THREADS)

# checks_run NAME SETTINGS COMMAND: prints the CHECK lines, and a failed line
# of its own where a crash, a time-out or a silent exit left none
checks_run = mkdir -p $(CHECKS_BUILD) && \
  { timeout $(CHECKS_TIMEOUT) env $(2) $(3) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
    grep '^CHECK' $(CHECKS_BUILD)/$(1).log; \
    if ! grep -q '^CHECK' $(CHECKS_BUILD)/$(1).log || { [ $$status -ne 0 ] && ! grep -q '^CHECK.* FAIL' $(CHECKS_BUILD)/$(1).log; }; then \
      echo "CHECK $(1) - - FAIL exit $$status without a result, see $(CHECKS_BUILD)/$(1).log"; status=1; fi; \
    [ $$status -eq 0 ]; }

# the corner targets are left off the list, since make finds no pattern rule
# for a phony target
.PHONY: checks checks-port checks-top checks-flat checks-faults checks-views \
  checks-port-utilization checks-port-slvt checks-port-hold \
  checks-top-utilization checks-top-channels checks-top-slvt checks-top-hold checks-ir checks-schedule

# every check runs; make -k reports them all before it fails
checks: checks-port checks-top checks-flat checks-views

# port database
checks-port: checks-port-utilization checks-port-slvt checks-port-hold

checks-port-utilization:
	@$(call checks_run,port_utilization,CHECK_LEVEL=port CHECK_ODB=$(CHECKS_PORT_ODB) \
	  CHECK_TARGET_PCT=$(CHECKS_PORT_UTILIZATION_PCT) CHECK_TOLERANCE_PCT=$(CHECKS_UTILIZATION_TOLERANCE_PCT),\
	  $(checks_openroad) scripts/checks/utilization.tcl)

checks-port-slvt:
	@$(call checks_run,port_slvt,CHECK_LEVEL=port CHECK_ODB=$(CHECKS_PORT_ODB) CHECK_LIMIT_PCT=$(CHECKS_SLVT_PCT),\
	  $(checks_openroad) scripts/checks/slvt_share.tcl)

checks-port-hold:
	@$(call checks_run,port_hold,CHECK_LEVEL=port CHECK_ODB=$(CHECKS_PORT_ODB) CHECK_LIMIT_PCT=$(CHECKS_PORT_HOLD_PCT) \
	  CHECK_HOLD_PATTERN='$(CHECKS_HOLD_PATTERN)' CHECK_HOLD_MASTERS='$(CHECKS_HOLD_MASTERS)' CHECK_TREE_PATTERN='$(CHECKS_TREE_PATTERN)',\
	  $(checks_openroad) scripts/checks/hold_share.tcl)

# top database, and the levels' drops
checks-top: checks-top-utilization checks-top-channels checks-top-slvt checks-top-hold checks-ir

checks-top-utilization:
	@$(call checks_run,top_utilization,CHECK_LEVEL=top CHECK_ODB=$(CHECKS_TOP_ODB) \
	  CHECK_TARGET_PCT=$(CHECKS_TOP_UTILIZATION_PCT) CHECK_TOLERANCE_PCT=$(CHECKS_UTILIZATION_TOLERANCE_PCT),\
	  $(checks_openroad) scripts/checks/utilization.tcl)

checks-top-channels:
	@$(call checks_run,top_channels,CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_CHANNEL_UM=$(CHECKS_CHANNEL_UM),\
	  $(checks_openroad) scripts/checks/channels.tcl)

checks-top-slvt:
	@$(call checks_run,top_slvt,CHECK_LEVEL=top CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_LIMIT_PCT=$(CHECKS_SLVT_PCT),\
	  $(checks_openroad) scripts/checks/slvt_share.tcl)

checks-top-hold:
	@$(call checks_run,top_hold,CHECK_LEVEL=top CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_LIMIT_PCT=$(CHECKS_TOP_HOLD_PCT) \
	  CHECK_HOLD_PATTERN='$(CHECKS_HOLD_PATTERN)' CHECK_HOLD_MASTERS='$(CHECKS_HOLD_MASTERS)' CHECK_TREE_PATTERN='$(CHECKS_TREE_PATTERN)',\
	  $(checks_openroad) scripts/checks/hold_share.tcl)

checks-ir:
	@$(call checks_run,ir_split,,python3 scripts/checks/ir_split.py --limit $(CHECKS_IR_PCT) \
	  --level d2d_bridge $(CHECKS_TOP_REPORT) --level d2d_port $(CHECKS_PORT_REPORT))

# flat timing, clock trees and the schedule, one corner a session
checks-flat: checks-flat-func-slow checks-flat-func-fast checks-flat-shift-slow checks-flat-shift-fast \
  checks-clocks-slow checks-clocks-fast checks-schedule

checks-flat-%:
	@$(call checks_run,flat_$*,$(checks_flat_inputs) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	  CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_LIMITS=signoff/d2d_bridge.limits.toml,\
	  $(checks_sta) scripts/checks/flat_timing.tcl)

checks-clocks-%:
	@$(call checks_run,clocks_$*,$(checks_flat_inputs) CHECK_CORNER=$* CHECK_SCHEDULE=$(CHECKS_SCHEDULE) \
	  CHECK_SKEW_PS=$(CHECKS_SKEW_PS) CHECK_LEVEL_SKEW_PS=$(CHECKS_LEVEL_SKEW_PS) CHECK_INSERTION_PS='$(CHECKS_INSERTION_PS)',\
	  $(checks_sta) scripts/checks/clock_tree.tcl)

# offsets are planned at the slow corner, where the setup paths that they
# serve bind, and measured at both
checks-schedule: checks-schedule-slow checks-schedule-fast

checks-schedule-%:
	@$(call checks_run,schedule_$*,$(checks_flat_inputs) CHECK_CORNER=$* CHECK_SCHEDULE=$(CHECKS_SCHEDULE) \
	  CHECK_TOLERANCE_PS=$(CHECKS_SCHEDULE_TOLERANCE_PS),\
	  $(checks_sta) scripts/checks/schedule.tcl)

# Each level's Liberty against flat timing: setup at the slow corner, hold at
# the fast one. One flat session picks the pins, then the top is timed with
# the port's view and the top's view is timed alone.
checks-views: checks-views-slow checks-views-fast

checks_view_step = CHECK_STEP=$(1) $(checks_sta) scripts/checks/views.tcl

checks-views-%: $(CHECKS_PORT_VIEWS)/d2d_port_%.lib $(CHECKS_TOP_VIEWS)/d2d_bridge_%.lib
	@$(call checks_run,views_$*,$(checks_flat_inputs) CHECK_CORNER=$* CHECK_VIEW_TABLE=$(CHECKS_BUILD)/views_$*.table \
	  CHECK_VIEW_PATHS=$(CHECKS_VIEW_PATHS) CHECK_VIEW_LIMIT_PS=$(CHECKS_VIEW_LIMIT_PS) CHECK_VIEW_PINS='$(CHECKS_VIEW_PINS)' \
	  CHECK_PORT_LIB=$(CHECKS_PORT_VIEWS)/d2d_port_$*.lib CHECK_TOP_LIB=$(CHECKS_TOP_VIEWS)/d2d_bridge_$*.lib,\
	  sh -c '$(call checks_view_step,flat) && { $(call checks_view_step,port); port=$$?; $(call checks_view_step,top) && [ $$port -eq 0 ]; }')

# each check seen to fail once on a bad input, made under $(CHECKS_FAULTS)
CHECKS_FAULTS ?= $(CHECKS_BUILD)/faults
checks_fault_db = mkdir -p $(CHECKS_FAULTS) && env FAULT_KIND=$(1) FAULT_INPUT=$(2) FAULT_OUTPUT=$(CHECKS_FAULTS)/$(1).odb \
  $(checks_openroad) scripts/checks/plant_fault.tcl > $(CHECKS_FAULTS)/$(1).log 2>&1 || { tail -5 $(CHECKS_FAULTS)/$(1).log; exit 1; }

# checks_expect TARGET FIGURE SETTINGS: the target must fail on FIGURE
checks_expect = if $(MAKE) --no-print-directory -f scripts/checks/rules.mk $(1) CHECKS_BUILD=$(CHECKS_FAULTS) $(3) \
    > $(CHECKS_FAULTS)/$(1).out 2>&1; then echo "missed: $(1) passed"; exit 1; fi; \
  grep -E '^CHECK $(2) .* FAIL$$' $(CHECKS_FAULTS)/$(1).out || { echo "missed: $(1) failed elsewhere"; cat $(CHECKS_FAULTS)/$(1).out; exit 1; }

checks-faults:
	@$(call checks_fault_db,port_moved,$(CHECKS_TOP_ODB))
	@$(call checks_fault_db,slvt_swapped,$(CHECKS_TOP_ODB))
	@$(call checks_fault_db,hold_renamed,$(CHECKS_PORT_ODB))
	@mkdir -p $(CHECKS_FAULTS)/port_parasitics
	@for spef in $(CHECKS_PORT_PARASITICS)/*.spef; do \
	  sed 's/^\*R_UNIT 1 /*R_UNIT 100 /' $$spef > $(CHECKS_FAULTS)/port_parasitics/$$(basename $$spef); done
	@$(call checks_expect,checks-port-utilization,port_utilization,CHECKS_PORT_UTILIZATION_PCT=20)
	@$(call checks_expect,checks-top-utilization,top_utilization,CHECKS_TOP_UTILIZATION_PCT=90)
	@$(call checks_expect,checks-top-channels,channel_u_port2_u_port3,CHECKS_TOP_ODB=$(CHECKS_FAULTS)/port_moved.odb)
	@$(call checks_expect,checks-top-slvt,top_slvt_share,CHECKS_TOP_ODB=$(CHECKS_FAULTS)/slvt_swapped.odb)
	@$(call checks_expect,checks-port-hold,port_hold_share,CHECKS_PORT_ODB=$(CHECKS_FAULTS)/hold_renamed.odb)
	@$(call checks_expect,checks-ir,ir_sum_VDD,CHECKS_TOP_REPORT=tests/cases/checks/ir_bridge_over.json \
	  CHECKS_PORT_REPORT=tests/cases/checks/ir_port_over.json)
	@$(call checks_expect,checks-schedule-slow,offset_divider_late_slow,\
	  CHECKS_SCHEDULE=tests/cases/checks/schedule_divider_late.tcl)
	@$(call checks_expect,checks-flat-func-slow,flat_setup_wns_func_slow,CHECKS_PORT_PARASITICS=$(CHECKS_FAULTS)/port_parasitics)
	@$(call checks_expect,checks-clocks-slow,insertion_fclk_u_port0_slow,CHECKS_PORT_PARASITICS=$(CHECKS_FAULTS)/port_parasitics)
	@mkdir -p $(CHECKS_FAULTS)/views
	@tclsh tests/cases/checks/liberty_shift.tcl $(CHECKS_PORT_VIEWS)/d2d_port_slow.lib $(CHECKS_FAULTS)/views/d2d_port_slow.lib \
	  rx_req_valid rising_edge 20
	@tclsh tests/cases/checks/liberty_shift.tcl $(CHECKS_FAULTS)/views/d2d_port_slow.lib $(CHECKS_FAULTS)/views/d2d_port_slow.lib \
	  fclk_rst_n setup_rising 20
	@tclsh tests/cases/checks/liberty_shift.tcl $(CHECKS_TOP_VIEWS)/d2d_bridge_slow.lib $(CHECKS_FAULTS)/views/d2d_bridge_slow.lib \
	  fab_rx_req_valid rising_edge 20
	@$(call checks_expect,checks-views-slow,view_port_u_port0/rx_req_valid_setup_slow,CHECKS_PORT_VIEWS=$(CHECKS_FAULTS)/views \
	  CHECKS_TOP_VIEWS=$(CHECKS_FAULTS)/views CHECKS_VIEW_PINS='u_port0/rx_req_valid u_port0/fclk_rst_n fab_rx_req_valid')
	@grep -E '^CHECK view_top_fab_rx_req_valid_setup_slow .* FAIL$$' $(CHECKS_FAULTS)/checks-views-slow.out \
	  || { echo "missed: checks-views-slow passed the top's shifted arc"; exit 1; }
	@grep -E '^CHECK view_port_u_port0/fclk_rst_n_setup_slow .* FAIL$$' $(CHECKS_FAULTS)/checks-views-slow.out \
	  || { echo "missed: checks-views-slow passed the shifted reset bound at a top port's flat budget"; exit 1; }
