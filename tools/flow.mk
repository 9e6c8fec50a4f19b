SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# synthesis
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) design.json tools/synth.tcl constraints/etr_func.sdc $(SRAM_FLOW_LIB)
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS=$(SRAM_FLOW_LIB) \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/etr_func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# place and route through the stock flow, with the layout tool in place of openroad
ABS_RESULTS := $(CURDIR)/$(RESULTS)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	ETR_ROOT=$(CURDIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(ABS_RESULTS)/1_2_yosys.v -o $(ABS_RESULTS)/1_2_yosys.sdc

# a changed hook or layout script reruns its own stage and those after it
STAGE_SCRIPTS := \
	2_1_floorplan:flow/pins.tcl,flow/scan_swap.tcl,flow/config.mk \
	2_2_floorplan_macro:flow/macro_place.tcl \
	2_3_floorplan_tapcell:flow/tapcell.tcl \
	2_4_floorplan_pdn:flow/pdn.tcl \
	3_1_place_gp_skip_io:flow/scan_stitch.tcl \
	3_3_place_gp:flow/config.mk \
	3_5_place_dp:flow/padding.tcl \
	4_1_cts:flow/clock_trunk.tcl,flow/clock_balance.tcl,flow/post_cts.tcl,flow/padding.tcl,constraints/etr_flow.sdc,constraints/etr_func.sdc \
	5_1_grt:flow/global_route.tcl,flow/antennas.tcl

define stale_stages
	for entry in $(STAGE_SCRIPTS); do \
	  stage=$${entry%%:*}; \
	  for script in $$(tr , ' ' <<< $${entry#*:}); do \
	    if [ -e $$script ] && [ $$script -nt $(RESULTS)/$$stage.odb ]; then rm -f $(RESULTS)/$$stage.odb; fi; \
	  done; \
	done
endef

$(ABS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(dir $@)
	cp $< $@
	rm -f $(ABS_RESULTS)/1_synth.odb

$(ABS_RESULTS)/1_2_yosys.sdc: constraints/etr_func.sdc constraints/etr_flow.sdc
	mkdir -p $(dir $@)
	cp constraints/etr_flow.sdc $@
	rm -f $(ABS_RESULTS)/1_synth.odb

FLOW_INPUTS := $(ABS_RESULTS)/1_2_yosys.v $(ABS_RESULTS)/1_2_yosys.sdc $(SRAM_FLOW_LIB) $(SRAM_FLOW_LEF)

$(RESULTS)/3_3_place_gp.odb: $(FLOW_INPUTS) FORCE
	$(stale_stages)
	$(ORFS) $(ABS_RESULTS)/3_3_place_gp.odb

# routing, fill and the final database
$(RESULTS)/5_route.odb: $(FLOW_INPUTS) FORCE
	$(stale_stages)
	$(ORFS) $(ABS_RESULTS)/5_route.odb

$(RESULTS)/6_final.def $(RESULTS)/6_final.gds &: $(FLOW_INPUTS) FORCE
	$(stale_stages)
	$(ORFS) $(ABS_RESULTS)/6_final.gds

$(FLOW_DIR)/place_check.log: $(RESULTS)/3_3_place_gp.odb flow/check_place.tcl $(wildcard constraints/*.sdc)
	ETR_ROOT=$(CURDIR) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIB=$(SLOW_LIB) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/check_place.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# the clock report reads the routed database with its extracted parasitics
$(FLOW_DIR)/clock_report.txt: $(RESULTS)/6_final.def flow/clock_report.tcl
	ETR_ROOT=$(CURDIR) SLOW_LIB=$(SLOW_LIB) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	CLOCK_REPORT_DB=$(RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(RESULTS)/6_final.spef CLOCK_REPORT_OUT=$@.tmp \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1 || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(FLOW_DIR)/$(TOP)_place.def: $(RESULTS)/3_3_place_gp.odb flow/write_views.tcl
	RESULTS_DIR=$(RESULTS) VIEW_STEM=$(FLOW_DIR)/$(TOP)_place \
	$(LAYPNR) -no_init -exit flow/write_views.tcl 2>&1 | tail -5

# equivalence of the placed netlist with the rtl, scan held off; the checker refuses paths through links
EQ_DIR = $(shell readlink -f $(SYNTH_DIR))/equivalence
$(SYNTH_DIR)/equivalence/pass: $(FLOW_DIR)/$(TOP)_place.def $(SYNTH_DIR)/$(TOP).v $(RTL_FILES) tools/eqcheck.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_FLOW_LIB) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e '/^ output \[5:0\] scan_out;$$/d' -e 's/\.\([XY]\)(scan_out\[[0-9]\])/.\1()/' \
	  $(FLOW_DIR)/$(TOP)_place.v > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(CURDIR)/$(SRAM_FLOW_LIB)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
	touch $@

.PHONY: FORCE
FORCE:
