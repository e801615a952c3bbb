export DESIGN_NAME = hxe_top
export DESIGN_NICKNAME = hxe_top
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(sort $(wildcard $(HXE_ROOT)/rtl/*.sv))
export SDC_FILE = $(HXE_ROOT)/flow/hxe_top/func.sdc
export SYNTH_HDL_FRONTEND = slang

# The six partitions are hardened apart and enter as their abstract views.
# The SRAM's Liberty is read only so that the front end knows the cell that
# the partition's RTL instantiates.
export SYNTH_BLACKBOXES = hxe_face
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES
# LVT gives the flops; SLVT is left for the paths and the clock tree buffers that need it.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# SYNTHESIS
# The stock adder map and the coarse ABC pass give slower logic at this size.
# -nofsm keeps each state register in the RTL's encoding and under its name:
# recoded to one-hot (the stream address generators' 2-bit segment became
# four flops), sign-off's rtl check found no partner for it, and 1,122
# registers' next states differed on top-9's netlist against 580 without.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
# The grid write buffer (16 words of 270 bits) is flops by design.
export SYNTH_MEMORY_MAX_BITS = 8192
