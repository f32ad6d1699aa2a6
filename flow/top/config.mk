export DESIGN_NAME = d2d_bridge
export DESIGN_NICKNAME = d2d_bridge
export PLATFORM = asap7

top_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export VERILOG_FILES = $(sort $(wildcard $(top_root)/rtl/top/*.sv)) $(sort $(wildcard $(top_root)/rtl/common/*.sv))
export SDC_FILE = $(top_root)/constraints/d2d_bridge_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# slow corner; LVT gives the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# port views come from the caller (TOP_PORT_LEF, TOP_PORT_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_PORT_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TOP_PORT_LIB)

# the stock adder map ripples through half adders of the smallest drive, which
# the platform bars elsewhere; abc maps the arithmetic instead
export ADDER_MAP_FILE =

export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(top_root)/flow/top/synth.tcl
export SKIP_REPORT_METRICS = 1
