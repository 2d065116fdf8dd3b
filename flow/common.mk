# Shared flow settings

export PLATFORM = asap7

# Threads
# Every tool run takes its thread count from here, because the machine is shared.
FLOW_THREADS ?= 6
export NUM_CORES = $(FLOW_THREADS)

# Threshold voltages
# The first flavour gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at the slow corner, and every later stage repairs at slow and fast.
# The fakeram views are typical only, so the same file serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells the tools must not choose
# DFFHQx4 is barred so that flops map to DFFHQN, which has a scan twin (SDFH).
# The platform overwrites DONT_USE_CELLS, so this list goes on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Routing layers shared by both levels
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
