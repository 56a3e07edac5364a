# The lane's RTL from its design file, else every top-level RTL file. The register file's
# model is for simulation only: synthesis takes the macro from Liberty.
LANE_FILE_LIST := $(firstword $(wildcard $(PROJECT_ROOT)/designs/pcs_lane.json))
LANE_SOURCES ?= $(if $(LANE_FILE_LIST), \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_FILE_LIST)), \
  $(patsubst $(PROJECT_ROOT)/%,%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
LANE_RTL := $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/models/%,$(LANE_SOURCES)))
