include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export DESIGN_NAME = jilin_bsp8
export DESIGN_NICKNAME = jilin_bsp8

# FLOORPLAN
# Set from the first synthesis at 46% utilization (specification, section Derivative jilin_bsp8).
export DIE_AREA = 0 0 256.608 160.38
export CORE_AREA = 0 0 256.608 160.38

# MACROS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/bsp8/macros.tcl
