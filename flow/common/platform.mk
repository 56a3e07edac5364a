PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT

# TECHNOLOGY
# The run-time copy of the kit holds RVT and LVT only (flow/common/platform.sh).
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7_noslvt

# LVT first: flops, clock buffers, ties and hold buffers come from LVT. Synthesis and repair
# take each logic cell from either flavour.
export ASAP7_USE_VT = LVT RVT

# The platform assigns DONT_USE_CELLS after this file is read, so the list is an override.
# DFFHQx4 has no scan twin, and the other flops are swapped for SDFH after synthesis.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# CORNERS
# Synthesis maps at the slow corner. The physical stages load the slow and fast corners,
# each with its copy of the register file's typical view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64_FF.lib
