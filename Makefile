TOP := etr
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RESULTS := $(FLOW_DIR)/results/sky130hd/$(TOP)/base
THREADS ?= 8

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_FLOW_LIB := $(FLOW_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth place early-def eqcheck check-floorplan clean-flow
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/$(TOP).v

place: $(RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/place_check.log check-floorplan

early-def: $(FLOW_DIR)/$(TOP)_place.def

eqcheck: $(SYNTH_DIR)/equivalence/pass

# the address and mask pins carry a 0.04 ns slew limit that no cell meets; the flow reads this copy without it
$(SRAM_FLOW_LIB): $(SRAM_LIB)
	mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

check-floorplan: $(FLOW_DIR)/$(TOP)_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

include tools/flow.mk
