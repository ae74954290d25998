# Fiber partition after the edge-lag ECO

ECO_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_CONFIG_DIR)/../fbg_fiber/config.mk

# The patched copy of the sources, which make eco-sources writes
export VERILOG_FILES = $(shell python3 -c "import json; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open('$(PROJECT_ROOT)/designs/fbg_fiber_eco.json'))['files']))")

# The change is made on the signed-off database, not rebuilt from placement
export ECO_START = $(BUILD_ROOT)/fbg_fiber/final.odb
export ECO_SCRIPT = $(ECO_CONFIG_DIR)/edge_lag.tcl
# A spare cell serves where it stands this close to the pins it joins
export ECO_SPARE_REACH_UM = 100
