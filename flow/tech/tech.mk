# Seven-layer technology

SEVEN_LAYER_DIR ?= build/tech
SEVEN_LAYER_LEF = $(abspath $(SEVEN_LAYER_DIR))/asap7_tech_7m.lef
SEVEN_LAYER_TRACKS = $(abspath $(SEVEN_LAYER_DIR))/make_tracks.tcl
SEVEN_LAYER_RC = $(abspath $(SEVEN_LAYER_DIR))/setRC.tcl
SEVEN_LAYER_LYT = $(abspath $(SEVEN_LAYER_DIR))/asap7_7m.lyt
SEVEN_LAYER_FILES = $(SEVEN_LAYER_LEF) $(SEVEN_LAYER_TRACKS) $(SEVEN_LAYER_RC) $(SEVEN_LAYER_LYT)

.PHONY: tech
tech: $(SEVEN_LAYER_FILES)

$(SEVEN_LAYER_FILES) &: $(call content_stamp,tech,flow/tech/seven_layer.tcl)
	tclsh flow/tech/seven_layer.tcl $(FLOW_HOME)/platforms/asap7 $(SEVEN_LAYER_DIR)
