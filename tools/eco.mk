# release 1.3's ECO on the frozen final database: spares rewired by plan, the touched nets routed again, then the
# stock final report and GDS merge in the ECO's folder
ECO1_LOGS := $(ECO1_DIR)/logs
$(ECO1_FINAL)/6_1_fill.odb: $(ECO1_DIR)/eco1.inputs $(ECO1_PLAN) $(SRAM_FLOW_LIB)
	mkdir -p $(ECO1_FINAL) $(ECO1_LOGS)
	rm -f $(ECO1_FINAL)/6_final.*
	$(ECO_ENV) ECO1_DB_IN=$(FINAL)/6_final.odb ECO1_DB_OUT=$@ ECO1_PLAN=$(ECO1_PLAN) ECO1_WORK=$(ECO1_DIR)/objects/eco1 \
	ECO1_REPORT=$(ECO1_DIR)/eco1.txt $(LAYPNR) -no_init -exit -threads $(THREADS) flow/eco1.tcl > $(ECO1_LOGS)/eco1.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/eco1.log; rm -f $@; exit 1; }
	cp $(FINAL)/6_1_fill.sdc $(ECO1_FINAL)/6_1_fill.sdc
	cat $(ECO1_DIR)/eco1.txt

# the final report reads the SRAM views from the layout folder, and sign-off its LEF
$(ECO1_FINAL)/6_final.def: $(ECO1_FINAL)/6_1_fill.odb
	$(ECO1_MAKE) $(ECO1_DIR)/lib/$(notdir $(SRAM_FLOW_LIB)) $(ECO1_DIR)/lib/$(notdir $(SRAM_FLOW_LEF)) $@

# the ECO stage must fail a plan whose spare flop of drive 1 also drives a dozen inputs in far islands
test-eco1: $(ECO1_PLAN) flow/eco1.tcl tests/cases/eco1_weak_branch.py $(SRAM_FLOW_LIB)
	mkdir -p $(ECO1_DIR)/cases
	python3 tests/cases/eco1_weak_branch.py $(ECO1_PLAN) $(ECO1_DIR)/eco1_plan.spares.def $(ECO1_DIR)/cases/weak_branch_plan.tcl
	$(ECO_ENV) ECO1_DB_IN=$(FINAL)/6_final.odb ECO1_DB_OUT=$(ECO1_DIR)/cases/weak_branch.odb \
	ECO1_PLAN=$(ECO1_DIR)/cases/weak_branch_plan.tcl ECO1_WORK=$(ECO1_DIR)/cases/weak_branch ECO1_REPORT=$(ECO1_DIR)/cases/weak_branch.txt \
	  $(LAYPNR) -no_init -exit -threads $(THREADS) flow/eco1.tcl > $(ECO1_DIR)/cases/weak_branch.log 2>&1; test $$? -eq 1
	grep -q '^slew over the limit at spare_.* (net eco1_sat_status)' $(ECO1_DIR)/cases/weak_branch.txt
	@echo "eco1 case: pass"

# release 1.6: the read clock ECO on release 1.3's final database, by the ECO stage's clock step with its read step
# alone, then the stock final report and GDS merge in the ECO's folder
ECO2_LOGS := $(ECO2_DIR)/logs
$(ECO2_FINAL)/6_1_fill.odb: $(ECO2_DIR)/eco2.inputs $(SRAM_FLOW_LIB)
	mkdir -p $(ECO2_FINAL) $(ECO2_LOGS)
	rm -f $(ECO2_FINAL)/6_final.*
	$(ECO_ENV) CLOCK_ECO_STEPS=read CLOCK_ECO_DB_IN=$(ECO1_FINAL)/6_final.odb CLOCK_ECO_DB_OUT=$@ \
	CLOCK_ECO_WORK=$(ECO2_DIR)/objects/eco2 CLOCK_ECO_REPORT=$(ECO2_DIR)/eco2.txt \
	$(LAYPNR) -no_init -exit -threads $(THREADS) flow/clock_eco.tcl > $(ECO2_LOGS)/eco2.log 2>&1 \
	  || { tail -20 $(ECO2_LOGS)/eco2.log; rm -f $@; exit 1; }
	cp $(ECO1_FINAL)/6_1_fill.sdc $(ECO2_FINAL)/6_1_fill.sdc
	cat $(ECO2_DIR)/eco2.txt

$(ECO2_FINAL)/6_final.def: $(ECO2_FINAL)/6_1_fill.odb
	$(ECO2_MAKE) $(ECO2_DIR)/lib/$(notdir $(SRAM_FLOW_LIB)) $(ECO2_DIR)/lib/$(notdir $(SRAM_FLOW_LEF)) $@

