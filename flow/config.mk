# Synthesis settings for twa_top

export PLATFORM = asap7
export DESIGN_NAME = twa_top
export DESIGN_NICKNAME = twa_top
export TWA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# Sources, package first
# The slang front end reads the SystemVerilog that Yosys's own parser refuses.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export VERILOG_FILES = $(TWA_ROOT)/rtl/twa_pkg.sv \
  $(filter-out %/twa_pkg.sv,$(sort $(wildcard $(TWA_ROOT)/rtl/*.sv)))
export SDC_FILE = $(TWA_ROOT)/constraints/twa_top.func.sdc

# SRAMs
# Both kinds are black boxes with their Liberty views: the kit's model of
# fakeram7_128x64 is an empty stub.
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
export ADDITIONAL_LEFS = $(PLATFORM_LEF_DIR)/fakeram_256x128.lef \
  $(PLATFORM_LEF_DIR)/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_LIB_DIR)/fakeram_256x128.lib \
  $(PLATFORM_LIB_DIR)/fakeram7_128x64.lib

# Synthesis
# Map at the slow corner with LVT first (flops and clock buffers) and SLVT
# last, and leave adders to ABC instead of the platform's FAx1/HAxp5 map.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# Registers keep their RTL names and encodings (flow/synth_names.tcl): no
# state machine recoding, and arrays mapped to registers before their ports
# can be merged into wider words.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(TWA_ROOT)/flow/synth_names.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 65536

# Corners for timing after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers for signals
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
