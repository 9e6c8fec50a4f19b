SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# synthesis
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl constraints/etr_func.sdc $(SRAM_SYNTH_LIB)
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS=$(SRAM_SYNTH_LIB) \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	SYNTH_RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/etr_func.sdc SIGNOFF_SDC_DIR=/opt/signoff \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# place and route through the stock flow, with the layout tool in place of openroad
ABS_RESULTS := $(CURDIR)/$(RESULTS)
# the router's own antenna cure adds repeaters and open-output load gates, which sign-off's antenna check did not count
# at two SRAM pins of base r16: it is held to metal bridges, and the flow's hooks add diodes for the rest
ROUTE_OPTIONS := -bridge_antennas
ORFS := DETAILED_ROUTE_ARGS="-verbose 1 -drc_report_iter_step 5 $(ROUTE_OPTIONS)" ROUTE_OPTIONS="$(ROUTE_OPTIONS)" \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	ETR_ROOT=$(CURDIR) ETR_VARIANT=$(VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	-o $(ABS_RESULTS)/1_2_yosys.v -o $(ABS_RESULTS)/1_2_yosys.sdc

# a changed hook or layout script reruns its own stage and those after it
STAGE_SCRIPTS := \
	2_1_floorplan:flow/pins.tcl,flow/scan_swap.tcl,flow/config.mk,flow/variants/$(VARIANT).mk \
	2_2_floorplan_macro:flow/macro_place.tcl \
	2_3_floorplan_tapcell:flow/tapcell.tcl \
	2_4_floorplan_pdn:flow/pdn.tcl \
	3_1_place_gp_skip_io:flow/scan_stitch.tcl \
	3_3_place_gp:flow/config.mk,flow/variants/$(VARIANT).mk,flow/sram_lib.sed,flow/spares.tcl \
	3_4_place_resized:flow/place_repair.tcl \
	3_5_place_dp:flow/padding.tcl \
	4_1_cts:flow/pre_cts.tcl,flow/clock_trunk.tcl,flow/clock_local.tcl,flow/clock_balance.tcl,flow/post_cts.tcl,flow/padding.tcl,constraints/etr_flow.sdc,constraints/etr_func.sdc \
	5_1_grt:flow/global_route.tcl,flow/antennas.tcl \
	5_2_route:flow/antennas_routed.tcl,tools/flow.mk

# a stage is redone when the content of one of its scripts changes, whatever the files' dates
define stale_stages
	mkdir -p $(RESULTS); \
	for entry in $(STAGE_SCRIPTS); do \
	  stage=$${entry%%:*}; \
	  digest=$$(for script in $$(tr , ' ' <<< $${entry#*:}); do [ -e $$script ] && cat $$script; done | sha256sum | cut -d ' ' -f 1); \
	  if [ "$$(cat $(RESULTS)/$$stage.inputs 2>/dev/null)" != "$$digest" ]; then \
	    rm -f $(RESULTS)/$$stage.odb; \
	    echo $$digest > $(RESULTS)/$$stage.inputs; \
	  fi; \
	done
endef

# the copies are renewed only when their content changes, so an unchanged netlist leaves the layout stages alone
$(ABS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(dir $@)
	cmp -s $< $@ || { cp $< $@; rm -f $(ABS_RESULTS)/1_synth.odb; }

$(ABS_RESULTS)/1_2_yosys.sdc: constraints/etr_func.sdc constraints/etr_flow.sdc
	mkdir -p $(dir $@)
	cmp -s constraints/etr_flow.sdc $@ || { cp constraints/etr_flow.sdc $@; rm -f $(ABS_RESULTS)/1_synth.odb; }

FLOW_INPUTS := $(ABS_RESULTS)/1_2_yosys.v $(ABS_RESULTS)/1_2_yosys.sdc $(SRAM_FLOW_LIB) $(SRAM_FLOW_LEF)

$(RESULTS)/3_3_place_gp.odb: $(FLOW_INPUTS) FORCE
	$(stale_stages)
	$(ORFS) $(ABS_RESULTS)/3_3_place_gp.odb

# global routing alone, to judge congestion and timing ahead of detailed routing
$(RESULTS)/5_1_grt.odb: $(FLOW_INPUTS) FORCE
	$(stale_stages)
	$(ORFS) $(ABS_RESULTS)/5_1_grt.odb

# routing, fill and the final database
$(RESULTS)/5_route.odb: $(FLOW_INPUTS) FORCE
	$(stale_stages)
	$(ORFS) $(ABS_RESULTS)/5_route.odb

# the eco stage repairs the routed database into a flow variant of its own, from which the stock final report and
# GDS merge make 6_final; it is redone when the routed database changes or the content of its scripts does
ECO_SCRIPTS := flow/clock_eco.tcl flow/read_hold.tcl flow/eco.tcl flow/via_resistance.tcl flow/global_route.tcl flow/padding.tcl flow/antennas.tcl constraints/etr_func.sdc constraints/etr_shift.sdc tools/flow.mk \
	flow/variants/$(VARIANT).mk
ECO_LOGS := $(FLOW_DIR)/logs/sky130hd/$(TOP)/eco
ECO_REPORTS := $(FLOW_DIR)/reports/sky130hd/$(TOP)/eco
# placed cells stay where they stand, and hold repair leaves ends that meet the margin alone
ECO_ENV = ETR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) \
	SLOW_LIB=$(SLOW_LIB) TYPICAL_LIB=$(TYPICAL_LIB) FAST_LIB=$(FAST_LIB) \
	SLOW_RC_RULES=$(RC_RULES_ss_100C_1v60) NOMINAL_RC_RULES=$(RC_RULES_tt_025C_1v80) FAST_RC_RULES=$(RC_RULES_ff_n40C_1v95) \
	ECO_SETUP_OPTIONS=-skip_cell_moves ECO_HOLD_OPTIONS="-skip_cell_moves -hold_missed_only" ROUTE_OPTIONS="$(ROUTE_OPTIONS)" \
	ROUTING_ADJUSTMENTS="$(ROUTING_ADJUSTMENTS)"

$(FINAL)/eco.inputs: FORCE
	mkdir -p $(FINAL)
	digest=$$({ cat $(ECO_SCRIPTS); echo "$(CLOCK_ECO_STEPS)"; } | sha256sum | cut -d ' ' -f 1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

# the clock step first brings early regions and leaves in line on the routed parasitics, then timing is repaired
$(FINAL)/6_1_fill.odb: $(RESULTS)/5_route.odb $(FINAL)/eco.inputs $(SRAM_FLOW_LIB)
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) CLOCK_ECO_STEPS="$(CLOCK_ECO_STEPS)" CLOCK_ECO_DB_IN=$(RESULTS)/5_route.odb CLOCK_ECO_DB_OUT=$(FINAL)/5_clock.odb \
	CLOCK_ECO_WORK=$(FLOW_DIR)/objects/sky130hd/$(TOP)/eco/clock CLOCK_ECO_REPORT=$(ECO_REPORTS)/5_clock.txt \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/clock_eco.tcl > $(ECO_LOGS)/5_clock.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/5_clock.log; exit 1; }
	cat $(ECO_REPORTS)/5_clock.txt
	$(ECO_ENV) ECO_DB_IN=$(FINAL)/5_clock.odb ECO_DB_OUT=$@ ECO_WORK=$(FLOW_DIR)/objects/sky130hd/$(TOP)/eco/parasitics \
	ECO_REPORT=$(ECO_REPORTS)/6_eco.txt $(LAYPNR) -no_init -exit -threads $(THREADS) flow/eco.tcl > $(ECO_LOGS)/6_eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/6_eco.log; exit 1; }
	cp $(RESULTS)/5_1_grt.sdc $(FINAL)/6_1_fill.sdc
	cat $(ECO_REPORTS)/6_eco.txt

$(FINAL)/6_final.def $(FINAL)/6_final.gds &: $(FINAL)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(FLOW_DIR)/place_check.log: $(RESULTS)/3_3_place_gp.odb flow/check_place.tcl $(wildcard constraints/*.sdc)
	ETR_ROOT=$(CURDIR) RESULTS_DIR=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIB=$(SLOW_LIB) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/check_place.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

# hand-off views of the routed block, each timing model in a session with its corner alone
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 := $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 := $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 := $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
VIEW_ENV = ETR_ROOT=$(CURDIR) RESULTS_DIR=$(FINAL) VIEW_DIR=$(FLOW_DIR) DESIGN_NAME=$(TOP) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB)

$(FLOW_DIR)/$(TOP).lef $(FLOW_DIR)/$(TOP).v $(FLOW_DIR)/$(TOP).spef $(FLOW_DIR)/$(TOP)_func.sdc $(FLOW_DIR)/$(TOP)_shift.sdc &: \
		$(FINAL)/6_final.def flow/write_handoff.tcl $(wildcard constraints/*.sdc)
	$(VIEW_ENV) SLOW_LIB=$(SLOW_LIB) NOMINAL_RC_RULES=$(NOMINAL_RC_RULES) $(LAYPNR) -no_init -exit flow/write_handoff.tcl > $(FLOW_DIR)/handoff.log 2>&1 || { tail $(FLOW_DIR)/handoff.log; exit 1; }

$(FLOW_DIR)/$(TOP)_%.lib: $(FINAL)/6_final.def flow/write_model.tcl constraints/etr_func.sdc
	$(VIEW_ENV) MODEL_CORNER=$* ETR_CORNER=$* MODEL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib MODEL_RC_RULES=$(RC_RULES_$*) \
	$(LAYPNR) -no_init -exit flow/write_model.tcl > $(FLOW_DIR)/model_$*.log 2>&1 || { tail $(FLOW_DIR)/model_$*.log; exit 1; }

# the clock report must refuse a bad limit and a plan that it can't read or find in the layout, and fail a layout with
# the correlator's flops on an ungated tap, two gate enables under exceptions, a layout whose clk_rd tree is late
# against the plan while every requirement holds, a gate off the trunk, and branches longer than a bound below the
# layout's own
CASE_DIR := $(FLOW_DIR)/cases
REPORT_ENV = ETR_ROOT=$(CURDIR) ETR_CORNER=ss_100C_1v60 SLOW_LIB=$(SLOW_LIB) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_REPORT_PLAN=$(CLOCK_PLAN) \
	CLOCK_REPORT_READ_PLAN=$(READ_PLAN) CLOCK_REPORT_READ_HOLD_HELD_BY=$(READ_HOLD_HELD_BY)
CLOCK_REPORT = $(LAYPNR) -no_init -exit -threads $(THREADS) flow/clock_report.tcl
test-clock-report: $(FINAL)/6_final.def flow/clock_report.tcl flow/read_hold.tcl $(CLOCK_PLAN) $(READ_PLAN) \
		$(wildcard tests/cases/clock_report_* tests/cases/clock_plan_* tests/cases/read_clocks_*)
	mkdir -p $(CASE_DIR)
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/bad_limit.txt CLOCK_LIMIT_GATE_SPREAD_NS=-0.25 \
	  $(CLOCK_REPORT) > $(CASE_DIR)/bad_limit.log 2>&1; test $$? -eq 2
	grep -q 'CLOCK_LIMIT_GATE_SPREAD_NS is -0.25, not a positive number' $(CASE_DIR)/bad_limit.log
	rm -f $(CASE_DIR)/missing_plan.csv
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/missing_plan.txt CLOCK_REPORT_PLAN=$(CASE_DIR)/missing_plan.csv \
	  $(CLOCK_REPORT) > $(CASE_DIR)/missing_plan.log 2>&1; test $$? -eq 2
	grep -q 'missing_plan.csv cannot be read' $(CASE_DIR)/missing_plan.log
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/plan_bad_row.txt CLOCK_REPORT_PLAN=tests/cases/clock_plan_bad_row.csv \
	  $(CLOCK_REPORT) > $(CASE_DIR)/plan_bad_row.log 2>&1; test $$? -eq 2
	grep -q 'plan line 2 not understood' $(CASE_DIR)/plan_bad_row.log
	cat $(CLOCK_PLAN) tests/cases/clock_plan_extra_clock.csv > $(CASE_DIR)/plan_extra_clock.csv
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/plan_extra_clock.txt CLOCK_REPORT_PLAN=$(CASE_DIR)/plan_extra_clock.csv \
	  $(CLOCK_REPORT) > $(CASE_DIR)/plan_extra_clock.log 2>&1; test $$? -eq 2
	grep -q 'plan point insertion of clk_aux not found in the layout' $(CASE_DIR)/plan_extra_clock.log
	CASE_DB_IN=$(FINAL)/6_final.odb CASE_DB_OUT=$(CASE_DIR)/ungated_region.odb \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) tests/cases/clock_report_ungated_region.tcl > $(CASE_DIR)/ungated_region_edit.log 2>&1
	$(REPORT_ENV) CLOCK_REPORT_DB=$(CASE_DIR)/ungated_region.odb CLOCK_REPORT_OUT=$(CASE_DIR)/ungated_region.txt \
	  $(CLOCK_REPORT) > $(CASE_DIR)/ungated_region.log 2>&1; test $$? -eq 1
	grep -q 'FAIL gated share' $(CASE_DIR)/ungated_region.txt
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/gate_exceptions.txt \
	  CLOCK_REPORT_SDC=tests/cases/clock_report_gate_exceptions.sdc $(CLOCK_REPORT) > $(CASE_DIR)/gate_exceptions.log 2>&1; test $$? -eq 1
	grep -q 'FAIL gate enable CORR not a single-cycle path: setup at $(if $(filter etr90,$(VARIANT)),22.222,26.666)' $(CASE_DIR)/gate_exceptions.txt
	grep -q 'FAIL gate enable CSR not a single-cycle path: hold untimed' $(CASE_DIR)/gate_exceptions.txt
	CASE_DB_IN=$(FINAL)/6_final.odb CASE_DB_OUT=$(CASE_DIR)/late_edge_clock.odb \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) tests/cases/clock_report_late_edge_clock.tcl > $(CASE_DIR)/late_edge_clock_edit.log 2>&1
	$(REPORT_ENV) CLOCK_REPORT_DB=$(CASE_DIR)/late_edge_clock.odb CLOCK_REPORT_RULES=$(SLOW_RC_RULES) CLOCK_REPORT_OUT=$(CASE_DIR)/late_edge_clock.txt \
	  $(CLOCK_REPORT) > $(CASE_DIR)/late_edge_clock.log 2>&1; test $$? -eq 1
	grep -q 'FAIL plan insertion clk_rd' $(CASE_DIR)/late_edge_clock.txt
	if grep '^FAIL' $(CASE_DIR)/late_edge_clock.txt | grep -v '^FAIL plan '; then exit 1; fi
	CASE_DB_IN=$(FINAL)/6_final.odb CASE_DB_OUT=$(CASE_DIR)/gate_off_tree.odb \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) tests/cases/clock_report_gate_off_tree.tcl > $(CASE_DIR)/gate_off_tree_edit.log 2>&1
	$(REPORT_ENV) CLOCK_REPORT_DB=$(CASE_DIR)/gate_off_tree.odb CLOCK_REPORT_OUT=$(CASE_DIR)/gate_off_tree.txt \
	  $(CLOCK_REPORT) > $(CASE_DIR)/gate_off_tree.log 2>&1; test $$? -eq 1
	grep -q 'FAIL [0-9]* regional gates found on clk_core, [0-9]* in the layout' $(CASE_DIR)/gate_off_tree.txt
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/bad_branch_limit.txt CLOCK_PLAN_BRANCH_WIRE_UM=short \
	  $(CLOCK_REPORT) > $(CASE_DIR)/bad_branch_limit.log 2>&1; test $$? -eq 2
	grep -q 'CLOCK_PLAN_BRANCH_WIRE_UM is short, not a positive number' $(CASE_DIR)/bad_branch_limit.log
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/long_branches.txt CLOCK_PLAN_BRANCH_WIRE_UM=400 \
	  $(CLOCK_REPORT) > $(CASE_DIR)/long_branches.log 2>&1; test $$? -eq 1
	grep -q 'FAIL clock branch clock_branch_[a-z0-9_]* routed [0-9]* um, over 400 um' $(CASE_DIR)/long_branches.txt
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/bad_read_limit.txt CLOCK_LIMIT_READ_HOLD_NS=0 \
	  $(CLOCK_REPORT) > $(CASE_DIR)/bad_read_limit.log 2>&1; test $$? -eq 2
	grep -q 'CLOCK_LIMIT_READ_HOLD_NS is 0, not a positive number' $(CASE_DIR)/bad_read_limit.log
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_OUT=$(CASE_DIR)/read_wrong_region.txt \
	  CLOCK_REPORT_READ_PLAN=tests/cases/read_clocks_wrong_region.csv $(CLOCK_REPORT) > $(CASE_DIR)/read_wrong_region.log 2>&1; test $$? -eq 1
	grep -q 'FAIL func read clock plan of u_bank0.memory.u_sram: clk1 in [A-Z0-9_]*, 32 capture flops in BANK0, plan BANK1' $(CASE_DIR)/read_wrong_region.txt
	grep -q 'FAIL macro u_bank7.memory.u_sram is not in the read clock plan' $(CASE_DIR)/read_wrong_region.txt
	CASE_DB_IN=$(FINAL)/6_final.odb CASE_DB_OUT=$(CASE_DIR)/early_read_clock.odb \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) tests/cases/clock_report_early_read_clock.tcl > $(CASE_DIR)/early_read_clock_edit.log 2>&1
	$(REPORT_ENV) CLOCK_REPORT_DB=$(CASE_DIR)/early_read_clock.odb CLOCK_REPORT_OUT=$(CASE_DIR)/early_read_clock.txt \
	  CLOCK_REPORT_READ_HOLD_HELD_BY= $(CLOCK_REPORT) > $(CASE_DIR)/early_read_clock.log 2>&1; test $$? -eq 1
	grep -q 'FAIL func read hold of u_bank2.memory.u_sram [0-9.]* ns over 0.100' $(CASE_DIR)/early_read_clock.txt
	grep -q 'FAIL shift read hold of u_bank2.memory.u_sram [0-9.]* ns over 0.100' $(CASE_DIR)/early_read_clock.txt
	@echo "clock report cases: pass"

.PRECIOUS: $(FLOW_DIR)/clock_report.txt $(FLOW_DIR)/sram_slew.txt

# the clock report extracts the routed database with the kit's maximum rules, as sign-off does at ss
SLOW_RC_RULES := $(RC_RULES_ss_100C_1v60)
NOMINAL_RC_RULES := $(RC_RULES_tt_025C_1v80)
# a report that stops on its inputs writes none, so the old one is removed and the log's end is shown; a report
# that is written gets a first line naming its make target, as the copy in handoff/ must equal it
$(FLOW_DIR)/clock_report.txt: $(FINAL)/6_final.def flow/clock_report.tcl flow/read_hold.tcl $(CLOCK_PLAN) $(READ_PLAN)
	rm -f $@.tmp
	$(REPORT_ENV) CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_RULES=$(SLOW_RC_RULES) CLOCK_REPORT_OUT=$@.tmp \
	$(CLOCK_REPORT) > $(FLOW_DIR)/clock_report.log 2>&1; \
	  status=$$?; if [ -e $@.tmp ]; then sed '1i # generated by make clock-report (flow/clock_report.tcl)' $@.tmp > $@; rm $@.tmp; \
	  grep -e '^FAIL' -e '^clock report:' $@; \
	  else rm -f $@; tail -3 $(FLOW_DIR)/clock_report.log; fi; exit $$status

# the clock report at tt and ff, each with its corner's Liberty and extraction rules, for the integration notes
$(FLOW_DIR)/clock_report_%.txt: $(FINAL)/6_final.def flow/clock_report.tcl flow/read_hold.tcl $(READ_PLAN)
	rm -f $@.tmp
	$(REPORT_ENV) SLOW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib CLOCK_REPORT_CORNER=$* ETR_CORNER=$* \
	CLOCK_REPORT_DB=$(FINAL)/6_final.odb CLOCK_REPORT_RULES=$(RC_RULES_$*) CLOCK_REPORT_OUT=$@.tmp \
	$(CLOCK_REPORT) > $(FLOW_DIR)/clock_report_$*.log 2>&1; \
	  status=$$?; if [ -e $@.tmp ]; then sed '1i # generated by make clock-report (flow/clock_report.tcl)' $@.tmp > $@; rm $@.tmp; \
	  grep -e '^FAIL' -e '^clock report:' $@; \
	  else rm -f $@; tail -3 $(FLOW_DIR)/clock_report_$*.log; fi; exit $$status

# the slew at every sram input at ss, on the clock report's parasitics, against the view's default of 0.5 ns
$(FLOW_DIR)/sram_slew.txt: $(FINAL)/6_final.def flow/sram_slew.tcl
	$(REPORT_ENV) SRAM_SLEW_DB=$(FINAL)/6_final.odb SRAM_SLEW_RULES=$(SLOW_RC_RULES) SRAM_SLEW_OUT=$@.tmp \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/sram_slew.tcl > $(FLOW_DIR)/sram_slew.log 2>&1; \
	  status=$$?; mv $@.tmp $@ 2>/dev/null && sed -n '/^  pins/,/^$$/p' $@ && tail -1 $@ || tail $(FLOW_DIR)/sram_slew.log; \
	  exit $$status

CHANNEL_REPORT = CHANNEL_DB=$(FINAL)/6_final.odb $(LAYPNR) -no_init -exit -threads $(THREADS) flow/channel_report.tcl
$(FLOW_DIR)/channel_report.txt: $(FINAL)/6_final.def flow/channel_report.tcl
	CHANNEL_OUT=$@.tmp CHANNEL_ADJUSTMENTS="$(ROUTING_ADJUSTMENTS)" $(CHANNEL_REPORT) > $(FLOW_DIR)/channel_report.log 2>&1; \
	  status=$$?; mv $@.tmp $@ 2>/dev/null && cat $@ || tail $(FLOW_DIR)/channel_report.log; exit $$status

# the channel report must fail where the adjustments leave fewer tracks than the nets use, and refuse a short list
test-channel-report: $(FINAL)/6_final.def flow/channel_report.tcl
	mkdir -p $(CASE_DIR)
	CHANNEL_OUT=$(CASE_DIR)/channel_narrow.txt CHANNEL_ADJUSTMENTS="0.95 0.1 0.95 0.1" $(CHANNEL_REPORT) \
	  > $(CASE_DIR)/channel_narrow.log 2>&1; test $$? -eq 1
	grep -q '^FAIL .* nets cross one gcell edge at .* um, over .* tracks' $(CASE_DIR)/channel_narrow.txt
	CHANNEL_OUT=$(CASE_DIR)/channel_short_list.txt CHANNEL_ADJUSTMENTS="0.1 0.1" $(CHANNEL_REPORT) \
	  > $(CASE_DIR)/channel_short_list.log 2>&1; test $$? -eq 2
	grep -q 'CHANNEL_ADJUSTMENTS must give met1 to met4' $(CASE_DIR)/channel_short_list.log
	@echo "channel report cases: pass"

# the slew report must fail a layout whose sram data inputs hang on one weak buffer
test-sram-slew: $(FINAL)/6_final.def flow/sram_slew.tcl tests/cases/sram_slew_overloaded.tcl
	mkdir -p $(CASE_DIR)
	CASE_DB_IN=$(FINAL)/6_final.odb CASE_DB_OUT=$(CASE_DIR)/sram_overloaded.odb \
	  $(LAYPNR) -no_init -exit tests/cases/sram_slew_overloaded.tcl > $(CASE_DIR)/sram_overloaded_edit.log 2>&1
	$(REPORT_ENV) SRAM_SLEW_DB=$(CASE_DIR)/sram_overloaded.odb SRAM_SLEW_RULES=$(SLOW_RC_RULES) SRAM_SLEW_OUT=$(CASE_DIR)/sram_overloaded.txt \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) flow/sram_slew.tcl > $(CASE_DIR)/sram_overloaded.log 2>&1; test $$? -eq 1
	grep -q 'FAIL u_bank0.memory.u_sram/din0\[31\] .* from case_weak_driver' $(CASE_DIR)/sram_overloaded.txt
	@echo "sram slew case: pass"

# the hold false paths of shift mode must end on scan flops that scan_en switches to their scan input
SCAN_CHECK_ENV = ETR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB=$(SLOW_LIB) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) \
	SRAM_FLOW_LEF=$(SRAM_FLOW_LEF)
check-scan-exceptions: $(FLOW_DIR)/$(TOP)_place.def flow/check_scan_exceptions.tcl constraints/etr_shift.sdc
	$(SCAN_CHECK_ENV) SCAN_NETLIST=$(FLOW_DIR)/$(TOP)_place.v \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/check_scan_exceptions.tcl > $(FLOW_DIR)/scan_exceptions.log 2>&1; \
	  status=$$?; grep -e '^  -' -e '^FAIL' -e '^scan exceptions' $(FLOW_DIR)/scan_exceptions.log | head -n 40 || tail $(FLOW_DIR)/scan_exceptions.log; \
	  exit $$status

# and fail a netlist in which one synchronizer stage has its scan enable tied low
test-scan-exceptions: $(FLOW_DIR)/$(TOP)_place.def flow/check_scan_exceptions.tcl tests/cases/scan_enable_tied.py
	mkdir -p $(CASE_DIR)
	python3 tests/cases/scan_enable_tied.py $(FLOW_DIR)/$(TOP)_place.v $(CASE_DIR)/scan_enable_tied.v > $(CASE_DIR)/scan_enable_tied.flop
	$(SCAN_CHECK_ENV) SCAN_NETLIST=$(CASE_DIR)/scan_enable_tied.v \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) flow/check_scan_exceptions.tcl > $(CASE_DIR)/scan_enable_tied.log 2>&1; test $$? -eq 1
	grep -qF "FAIL $$(sed 's/: SCE tied low$$//' $(CASE_DIR)/scan_enable_tied.flop)/D: SCE is driven by nothing" $(CASE_DIR)/scan_enable_tied.log
	grep -q '^scan exceptions: 1 failures$$' $(CASE_DIR)/scan_enable_tied.log
	@echo "scan exception case: pass"

# the eco stage must find and repair every miss of a routed copy with weakened drivers and bypassed hold delays; the
# copy is taken after the clock step, as the stage's own input is, since the clock nets that the repairs leave alone
# come out of that step within the slew aim (on base13's routed database before it, ten correlator leaves read 0.45 to
# 0.47 ns at ss)
test-eco: $(FINAL)/6_1_fill.odb flow/eco.tcl tests/cases/eco_weak_drivers.tcl $(SRAM_FLOW_LIB)
	mkdir -p $(CASE_DIR)/eco
	ETR_ROOT=$(CURDIR) FAST_LIB=$(FAST_LIB) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) FAST_RC_RULES=$(RC_RULES_ff_n40C_1v95) \
	CASE_DB_IN=$(FINAL)/5_clock.odb CASE_DB_OUT=$(CASE_DIR)/eco_weak.odb \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) tests/cases/eco_weak_drivers.tcl > $(CASE_DIR)/eco_weak_edit.log 2>&1
	$(ECO_ENV) ECO_DB_IN=$(CASE_DIR)/eco_weak.odb ECO_DB_OUT=$(CASE_DIR)/eco/6_1_fill.odb ECO_WORK=$(CASE_DIR)/eco \
	ECO_REPORT=$(CASE_DIR)/eco/6_eco.txt $(LAYPNR) -no_init -exit -threads $(THREADS) flow/eco.tcl > $(CASE_DIR)/eco/6_eco.log 2>&1
	cat $(CASE_DIR)/eco/6_eco.txt
	grep -q '^misses after each round' $(CASE_DIR)/eco/6_eco.txt
	! grep -q '^misses remain' $(CASE_DIR)/eco/6_eco.txt
	@echo "eco case: pass"

$(FLOW_DIR)/$(TOP)_place.def: $(RESULTS)/3_3_place_gp.odb flow/write_views.tcl
	RESULTS_DIR=$(RESULTS) VIEW_STEM=$(FLOW_DIR)/$(TOP)_place \
	$(LAYPNR) -no_init -exit flow/write_views.tcl 2>&1 | tail -5

# equivalence of a netlist ($1) with the rtl in a folder ($2), scan held off; the checker refuses paths through links
EQ_DIR = $(shell readlink -f $(SYNTH_DIR))/$(notdir $(EQUIVALENCE_DIR))
define equivalence_run
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_FLOW_LIB) --remove-port scan_out \
	  -o $(2)/in/ref.v $(RTL_FILES)
	sed -e '/^    scan_out,$$/d' -e '/^ output \[5:0\] scan_out;$$/d' -e 's/\.\([XY]\)(scan_out\[[0-9]\])/.\1()/' \
	  -e '/^ assign scan_out\[[0-9]\] = /d' \
	  $(1) > $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	sed -e 's|@SLOW_LIB@|$(SLOW_LIB)|' -e 's|@SRAM_LIB@|$(CURDIR)/$(SRAM_FLOW_LIB)|' -e 's|^threads: .*|threads: $(THREADS)|' \
	  tools/eqcheck.yaml > $(2)/job.yaml
	cd $(2) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log
endef

$(EQUIVALENCE_DIR)/pass: $(FLOW_DIR)/$(TOP)_place.def $(SYNTH_DIR)/$(TOP).v $(RTL_FILES) tools/eqcheck.yaml
	$(call equivalence_run,$(FLOW_DIR)/$(TOP)_place.v,$(EQ_DIR))
	touch $@

.PHONY: FORCE
FORCE:

# each corner's timing model against flat timing of the hand-off netlist, on parasitics extracted from the routed DEF
# with that corner's rules, one session a corner (MODEL_VIEWS may name another folder of hand-off views)
MODEL_VIEWS ?= $(FLOW_DIR)
MODEL_CHECK_DIR ?= $(FLOW_DIR)/model_check
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: model-check
.PRECIOUS: $(MODEL_CHECK_DIR)/$(TOP)_%.spef

model-check: $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK_DIR)/$(corner).txt)

$(MODEL_CHECK_DIR)/$(TOP)_%.spef: $(MODEL_VIEWS)/$(TOP).def flow/write_spef.tcl $(SRAM_FLOW_LEF) $(SRAM_FLOW_LIB)
	mkdir -p $(MODEL_CHECK_DIR)
	ETR_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_FLOW_LEF=$(SRAM_FLOW_LEF) SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) \
	CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib SPEF_DEF=$< SPEF_CORNER=$* SPEF_RULES=$(RC_RULES_$*) SPEF_OUT=$@ \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/write_spef.tcl > $(MODEL_CHECK_DIR)/spef_$*.log 2>&1 \
	  || { tail $(MODEL_CHECK_DIR)/spef_$*.log; exit 1; }

$(MODEL_CHECK_DIR)/%.txt: $(MODEL_CHECK_DIR)/$(TOP)_%.spef $(MODEL_VIEWS)/$(TOP)_%.lib $(MODEL_VIEWS)/$(TOP).v \
		flow/model_check.tcl constraints/etr_func.sdc $(SRAM_FLOW_LIB)
	mkdir -p $(MODEL_CHECK_DIR)/$*
	ETR_ROOT=$(CURDIR) MODEL_CORNER=$* ETR_CORNER=$* MODEL_LIB=$(MODEL_VIEWS)/$(TOP)_$*.lib CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
	SRAM_FLOW_LIB=$(SRAM_FLOW_LIB) NETLIST=$(MODEL_VIEWS)/$(TOP).v SPEF=$< CHECK_DIR=$(MODEL_CHECK_DIR)/$* CHECK_OUT=$@.tmp \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/model_check.tcl > $(MODEL_CHECK_DIR)/$*.log 2>&1 \
	  || { tail $(MODEL_CHECK_DIR)/$*.log; exit 1; }
	mv $@.tmp $@
	cat $@

# setup ends at ss by path class in each mode, on the final database or the one PATHS_DB names
PATHS_DB ?= $(FINAL)/6_final.odb
PATHS_TAG ?= $(notdir $(basename $(PATHS_DB)))
.PHONY: path-classes
path-classes: flow/path_classes.tcl $(SRAM_FLOW_LIB)
	for mode in func shift; do \
	  $(REPORT_ENV) PATHS_DB=$(PATHS_DB) PATHS_MODE=$$mode PATHS_RULES=$(SLOW_RC_RULES) PATHS_SLACK_MAX=1000 \
	  PATHS_OUT=$(FLOW_DIR)/paths_$(PATHS_TAG)_$$mode.txt $(LAYPNR) -no_init -exit -threads $(THREADS) flow/path_classes.tcl \
	    > $(FLOW_DIR)/paths_$(PATHS_TAG)_$$mode.log 2>&1 || { tail $(FLOW_DIR)/paths_$(PATHS_TAG)_$$mode.log; exit 1; }; \
	  cat $(FLOW_DIR)/paths_$(PATHS_TAG)_$$mode.txt; \
	done

# the assertion of each reset pin through its synchronizer to every asynchronous pin of its clock's registers, at ss
# on the final database or the one RESET_DB names; the case must fail with a limit below the layout's own figure
RESET_DB ?= $(FINAL)/6_final.odb
RESET_RUN = $(REPORT_ENV) RESET_DB=$(RESET_DB) RESET_RULES=$(SLOW_RC_RULES) \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/reset_assertion.tcl
.PHONY: reset-assertion test-reset-assertion
reset-assertion: flow/reset_assertion.tcl $(SRAM_FLOW_LIB)
	test -f $(RESET_DB) || { echo "reset assertion: no database $(RESET_DB)"; exit 2; }
	RESET_OUT=$(FLOW_DIR)/reset_assertion.txt $(RESET_RUN) > $(FLOW_DIR)/reset_assertion.log 2>&1; status=$$?; \
	  cat $(FLOW_DIR)/reset_assertion.txt || tail $(FLOW_DIR)/reset_assertion.log; exit $$status

test-reset-assertion: flow/reset_assertion.tcl $(SRAM_FLOW_LIB)
	test -f $(RESET_DB) || { echo "reset assertion: no database $(RESET_DB)"; exit 2; }
	mkdir -p $(CASE_DIR)
	RESET_OUT=$(CASE_DIR)/reset_tight.txt RESET_ASSERTION_LIMIT_NS=1.0 $(RESET_RUN) > $(CASE_DIR)/reset_tight.log 2>&1; test $$? -eq 1
	grep -q '^  MISS: rst_core_n reaches .* beyond 1.000 ns' $(CASE_DIR)/reset_tight.txt
	grep -q '^reset assertion: FAIL' $(CASE_DIR)/reset_tight.txt
