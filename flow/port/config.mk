PORT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = d2d_port
export DESIGN_NICKNAME = d2d_port
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(PORT_ROOT)/rtl/port/*.sv)) \
                       $(PORT_ROOT)/rtl/common/clock_gate.sv \
                       $(PORT_ROOT)/rtl/common/reset_sync.sv \
                       $(PORT_ROOT)/rtl/common/sync_2ff.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
export SDC_FILE = $(PORT_ROOT)/constraints/d2d_port_func.sdc

# slow corner, so that ABC sizes for the corner that is signed off
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000

# LVT comes first for the flops and clock buffers, whose clock-to-output and
# insertion delay count twice in every path at SS. RVT is loaded for the
# wrappers' kit cells and takes about half of the logic. SLVT is left out,
# since placement meets 1.0 ns without it.
export ASAP7_USE_VT = LVT RVT

# the kit's full and half adders are slow at SS, and without them ABC maps the
# packer's slot arithmetic itself, for 70 ps more slack at placement
export ADDER_MAP_FILE =

# clock gates are inferred ahead of flop mapping
export SYNTH_SCRIPT = $(PORT_ROOT)/flow/port/synth.tcl
