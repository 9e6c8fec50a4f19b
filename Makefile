TOP := etr
SYNTH_DIR := build/synth

# each floorplan variant (flow/variants) builds in a folder of its own from the one netlist; base keeps build/flow
VARIANT ?= base
FLOW_DIR := build/flow$(if $(filter-out base,$(VARIANT)),-$(VARIANT))
CLOCK_PLAN := doc/clock_plan$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).csv
# where each macro's read clock pin and the flops that capture its read data sit; the revision's port gates move clk1
READ_PLAN := doc/read_clocks$(if $(filter etr-lp,$(VARIANT)),_$(VARIANT)).csv
EQUIVALENCE_DIR := $(SYNTH_DIR)/equivalence$(if $(filter-out base,$(VARIANT)),-$(VARIANT))
# the eco stage routes outside the flow, with the variant's global routing adjustments
ROUTING_ADJUSTMENTS := $(shell sed -n 's/^export ROUTING_ADJUSTMENTS = //p' flow/variants/$(VARIANT).mk)
# and with the setup margin that the variant asks of its repairs, if any
export ECO_SETUP_MARGIN := $(shell sed -n 's/^export ECO_SETUP_MARGIN = //p' flow/variants/$(VARIANT).mk)
# and how far inside the slew limit its repairs aim
export ECO_SLEW_AIM := $(shell sed -n 's/^export ECO_SLEW_AIM = //p' flow/variants/$(VARIANT).mk)
# and how late its read clock pins may end
export CLOCK_ECO_READ_INSERTION := $(shell sed -n 's/^export CLOCK_ECO_READ_INSERTION = //p' flow/variants/$(VARIANT).mk)
RESULTS := $(FLOW_DIR)/results/sky130hd/$(TOP)/base
FINAL := $(FLOW_DIR)/results/sky130hd/$(TOP)/eco
THREADS ?= 8

# every configuration builds release 1.9's function from a copy of the frozen sources patched by eco/ (release 1.3),
# rev17/ (release 1.7), rev18/ (release 1.8), rev19/ (release 1.9) and the configuration's own patch folder, with
# synthesis and layout in folders of their own:
# the base and compact outlines from one netlist (build/etr/src), the 90 MHz speed grade (etr90, grade90/), whose
# constraints are the 75 MHz files with the periods, uncertainties and sram derates that ETR_GRADE sets, and the
# low-power revision at 75 MHz (etr-lp, lowpower/); the frozen rtl/ and its programs are release 1.2's
OUTLINE := $(filter base compact,$(VARIANT))
REVISION_PATCHES := eco rev17 rev18 rev19$(if $(filter etr90,$(VARIANT)), grade90)$(if $(filter etr-lp,$(VARIANT)), lowpower)
REVISION_SOURCE := build/$(if $(OUTLINE),etr,$(VARIANT))/src
DESIGN_JSON := $(REVISION_SOURCE)/design.json
SYNTH_DIR := build/$(if $(OUTLINE),etr,$(VARIANT))/synth
EQUIVALENCE_DIR := $(SYNTH_DIR)/equivalence$(if $(filter compact,$(VARIANT)),-compact)
ifeq ($(VARIANT),etr90)
export ETR_GRADE := 90
endif
# the copy is made once for each top-level make, and sub-makes inherit it
ifndef REVISION_SOURCE_MADE
$(shell scripts/eco_source.sh $(REVISION_SOURCE) $(REVISION_PATCHES) >&2)
export REVISION_SOURCE_MADE := 1
endif

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_FLOW_LIB := $(FLOW_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_SYNTH_LIB := $(SYNTH_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_FLOW_LEF := $(FLOW_DIR)/lib/$(SRAM).lef
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: synth place global-route route eco database test-eco gds views handoff clock-report test-clock-report sram-slew test-sram-slew early-def equivalence channel-report test-channel-report \
	check-floorplan check-scan-exceptions test-scan-exceptions scan-shift four-state bench-cases signoff clean-flow integration-tables pictures model-check
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/$(TOP).v

place: $(RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/place_check.log check-floorplan

global-route: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# repairs of what misses on the routed database, which the final database, GDS and views are made from
eco: $(FINAL)/6_1_fill.odb

gds: $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/$(TOP).def

$(FLOW_DIR)/$(TOP).gds: $(FINAL)/6_final.gds flow/gds_pins.py
	klayout -zz -r flow/gds_pins.py -rd source=$< -rd target=$@

$(FLOW_DIR)/$(TOP).def: $(FINAL)/6_final.def
	cp $< $@

clock-report: $(FLOW_DIR)/clock_report.txt $(FLOW_DIR)/clock_report_tt_025C_1v80.txt $(FLOW_DIR)/clock_report_ff_n40C_1v95.txt

sram-slew: $(FLOW_DIR)/sram_slew.txt

# the channels between the core boundary and the SRAM edges with pins that face it, on the routed database
# (flow/README.rst, section SRAM array); test-channel-report sees it fail where the adjustments leave too few tracks
channel-report: $(FLOW_DIR)/channel_report.txt

# every hand-off view: layout, abstract, timing models, netlist, parasitics, constraints, the clock report and the
# sram input slew
views: gds $(addprefix $(FLOW_DIR)/$(TOP),.lef .v .spef _func.sdc _shift.sdc) \
	$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_DIR)/$(TOP)_$(corner).lib) clock-report sram-slew

# the views that the chip top reads, copied from the build into handoff/ (handoff/VARIANT for a variant), where
# sign-off's rebuilt check holds each to the one just built; the layout, netlist, parasitics and database stay in the build
HANDOFF_DIR := handoff$(if $(filter-out base,$(VARIANT)),/$(VARIANT))
HANDOFF_VIEWS := $(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(TOP)_$(corner).lib) \
	clock_report.txt clock_report_tt_025C_1v80.txt clock_report_ff_n40C_1v95.txt

handoff: $(addprefix $(FLOW_DIR)/,$(HANDOFF_VIEWS))
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

early-def: $(FLOW_DIR)/$(TOP)_place.def

# no reset reaches an SRAM's write port, the register before it or a gate that clocks it (doc/specification.rst,
# section Each reset alone); the case runs the check on small netlists that break one rule each, and on release 1.6's
# function, whose bank clears its write register asynchronously
.PHONY: sram-reset-check test-sram-reset-check
sram-reset-check: $(SYNTH_DIR)/$(TOP).v
	python3 scripts/sram_reset_check.py $<

test-sram-reset-check: eco1-synth
	tests/cases/sram_reset_check.sh
	python3 scripts/sram_reset_check.py $(ECO1_SYNTH_DIR)/$(TOP).v > $(ECO1_SYNTH_DIR)/sram_reset_check.txt; test $$? -eq 1
	grep -q '^u_bank0.memory.u_sram csb0: flop u_bank0.write_en.* with RESET_B live' $(ECO1_SYNTH_DIR)/sram_reset_check.txt
	tail -n 1 $(ECO1_SYNTH_DIR)/sram_reset_check.txt | grep -x 'sram reset check: FAIL'

# the eco stage's final database with its DEF and GDS, from which a later change to this layout starts
database: $(FINAL)/6_final.def

equivalence: $(EQUIVALENCE_DIR)/pass

# the address and mask pins carry a 0.04 ns slew limit that no cell meets; the flow reads this copy, which holds
# every sram input to the view's default of 0.5 ns instead
$(SRAM_FLOW_LIB) $(SRAM_SYNTH_LIB): $(SRAM_LIB) flow/sram_lib.sed
	mkdir -p $(dir $@)
	sed -f flow/sram_lib.sed $< > $@

# the lef has no antenna figures, so the copy gives every input the gate area that the router's antenna check reads
$(SRAM_FLOW_LEF): $(SRAM_LEF)
	mkdir -p $(dir $@)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

check-floorplan: $(FLOW_DIR)/$(TOP)_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --variant $(VARIANT) --flow-dir $(FLOW_DIR)

# shift through every chain of the stitched netlist, and the four-state run with no unknown control output after reset
scan-shift: early-def
	tools/scan_shift.sh $(FLOW_DIR)/$(TOP)_place.v $(FLOW_DIR)/logs/sky130hd/$(TOP)/base/3_1_place_gp_skip_io.log

four-state:
	BENCH_DESIGN=$(DESIGN_JSON) tools/four_state.sh $(REVISION_SOURCE)/rtl "+test=regs +cases=$(REVISION_SOURCE)/tests/cases" build/verify/four_state_$(VARIANT)

# the bench's own checks, each seen to fail on a copy of the RTL with one fault
bench-cases:
	python3 tests/cases/four_state_lost_reset.py
	python3 tests/cases/bench_faults.py

# every result from a clean checkout through the eco stage to GDS, the hand-off views, the sign-off command and the
# project's own checks; the clock report, the sram slew report, the reset assertion and the eco stage's case, and for
# the low-power revision its gate checker and port trace, run ahead of the sign-off command, which runs even when one
# of them fails, and the target then fails; the low-power revision's en_bank proof, which takes an hour or more, runs
# after it; RECORD=1 records the run's figures in runs/signoff.csv; sign-off's own equivalence checks compare the final
# netlist with the RTL
VIEW_FILES := $(addprefix $(FLOW_DIR)/$(TOP),.lef .v .spef _func.sdc _shift.sdc) \
	$(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(FLOW_DIR)/$(TOP)_$(corner).lib)

signoff: gds $(VIEW_FILES) scan-shift four-state bench-cases test-clock-report test-sram-slew check-scan-exceptions test-scan-exceptions equivalence
	failed=0; \
	$(MAKE) --no-print-directory clock-report && echo "clock report: pass" || { echo "clock report: FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory test-eco && echo "eco case: pass" || { echo "eco case: FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory sram-slew && echo "sram slew: pass" || { echo "sram slew: FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory reset-assertion && echo "reset assertion: pass" || { echo "reset assertion: FAIL"; failed=1; }; \
	$(if $(filter etr-lp,$(VARIANT)),$(MAKE) --no-print-directory sram-gate-check && echo "sram gate check: pass" || { echo "sram gate check: FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory port-trace && echo "port trace: pass" || { echo "port trace: FAIL"; failed=1; };) \
	signoff run $(SIGNOFF_RUN) $(if $(RECORD),--record) -j $(THREADS) --out build/signoff/$(SIGNOFF_NAME) \
	  || failed=1; \
	python3 scripts/def_digest.py --configuration $(SIGNOFF_NAME) --def $(FLOW_DIR)/$(TOP).def --table $(DEF_DIGESTS) \
	  $(if $(RECORD),--record $(RUN)) || failed=1; \
	$(if $(filter etr-lp,$(VARIANT)),$(MAKE) --no-print-directory en-bank-proof && echo "en_bank proof: pass" || { echo "en_bank proof: FAIL"; failed=1; };) \
	exit $$failed

# the final DEF of each configuration's record run by its SHA-256, which every later make signoff must rebuild
# exactly; RECORD=1 needs RUN, the record run's name
SIGNOFF_NAME := $(if $(OUTLINE),etr$(if $(filter compact,$(VARIANT)),-compact),$(VARIANT))
DEF_DIGESTS := runs/def_digests.csv
ifneq ($(RECORD),)
ifeq ($(RUN),)
$(error RECORD=1 needs RUN, the name of the record run)
endif
endif

# the ECO stage's clock step balances the trunk and sets the read clocks (the clocking document, section Read hold)
READ_HOLD_HELD_BY :=
CLOCK_ECO_STEPS := balance read

# the 75 MHz outlines share one configuration; each revision has its own
SIGNOFF_RUN := $(if $(OUTLINE),signoff/etr.toml $(if $(filter compact,$(VARIANT)),-D variant=compact),signoff/$(VARIANT).toml)

# pin, supply and scan chain tables of doc/integration.rst, from the abstract and routed DEF of the run named by RUN;
# a revision's files end in _VARIANT
integration-tables: $(FLOW_DIR)/$(TOP).lef $(FLOW_DIR)/$(TOP).def
	python3 scripts/integration_tables.py --lef $(FLOW_DIR)/$(TOP).lef --def $(FLOW_DIR)/$(TOP).def --variant $(VARIANT) --flow-dir $(FLOW_DIR) --run $(RUN) --out doc \
	  $(if $(OUTLINE),,--suffix _$(VARIANT))

# pictures of a routed layout: cells by unit, flops by clock region, the clock trunk, and a small one for the README
PICTURE_DEF ?= $(FLOW_DIR)/$(TOP).def
PICTURE_STEM ?= build/pictures/$(TOP)
PICTURE_TITLE ?= $(TOP)
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
PICTURE_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

pictures: $(PICTURE_DEF) scripts/layout_pictures.py
	mkdir -p $(dir $(PICTURE_STEM))
	openroad -python -exit scripts/layout_pictures.py $(addprefix --lef ,$(PICTURE_LEFS)) --liberty $(PICTURE_LIB) \
	  --def $(PICTURE_DEF) --title "$(PICTURE_TITLE)" --stem $(PICTURE_STEM) $(if $(PICTURE_CHANGED_NETS),--changed-nets $(PICTURE_CHANGED_NETS)) \
	  2>&1 | grep -v -e "^\[WARNING" -e "^\[INFO" -e "memory leak"
	for picture in units:800 clock_regions:800 clock_trunk:800 small:320 spares:800 eco:800; do \
	  [ -e $(PICTURE_STEM)_$${picture%:*}.mvg ] || continue; \
	  magick mvg:$(PICTURE_STEM)_$${picture%:*}.mvg -resize $${picture#*:}x -depth 8 -define png:exclude-chunks=date,time \
	    -set comment "drawn by scripts/layout_pictures.py from $(notdir $(PICTURE_DEF)), $(PICTURE_TITLE)" $(PICTURE_STEM)_$${picture%:*}.png; \
	done
	rm -f $(PICTURE_STEM)_*.mvg

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# release 1.3: the saturation-drop interrupt as a metal-only change of release 1.2's final database, with the
# patched sources under build/eco1/src and a layout folder of its own beside the variant's; this ECO and release 1.6's
# read clock ECO below run on release 1.2's layouts, which the outlines build at commit 32c5824, and are not part of
# make signoff or CI at later commits
ECO1_SOURCE := build/eco1/src
ECO1_SYNTH_DIR := build/eco1/synth
ECO1_DIR := $(FLOW_DIR)-eco1
ECO1_FINAL := $(ECO1_DIR)/results/sky130hd/$(TOP)/eco
ECO1_HANDOFF := handoff/eco1$(if $(filter-out base,$(VARIANT)),/$(VARIANT))
ECO1_CONFIG := signoff/etr_eco1$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).toml
# the views, reports and checks of the ECO layout are the frozen design's targets, made in the ECO's folder on the
# database that the ECO wrote
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_DIR) HANDOFF_DIR=$(ECO1_HANDOFF) -o $(ECO1_FINAL)/6_1_fill.odb

.PHONY: eco-source eco1 eco1-synth eco1-views eco1-handoff eco1-checks eco1-signoff test-eco1

eco-source:
	scripts/eco_source.sh $(ECO1_SOURCE)

eco1: eco-source
	$(MAKE) --no-print-directory $(ECO1_FINAL)/6_final.def

eco1-views: eco1
	$(ECO1_MAKE) views

eco1-handoff: eco1-views
	$(ECO1_MAKE) handoff

# the patched RTL synthesized again, which the ECO's equivalence checks compare with its final netlist
eco1-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SOURCE)/design.json"))["files"]))')"

# the chains are those of release 1.2, which the ECO leaves as they are, so their lengths come from its stitch
eco1-checks: eco1-views
	tools/scan_shift.sh $(ECO1_DIR)/$(TOP).v $(FLOW_DIR)/logs/sky130hd/$(TOP)/base/3_1_place_gp_skip_io.log $(ECO1_DIR)/scan

# the spares, nets and pins of the change, found on the frozen layout
ECO1_PLAN := $(ECO1_DIR)/eco1_plan.tcl
$(ECO1_PLAN): $(ECO1_DIR)/eco1_plan.inputs
	python3 scripts/eco1_plan.py --def $(FINAL)/6_final.def --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  --liberty $(SLOW_LIB) --tcl $@ --report $(ECO1_DIR)/eco1_plan.txt

# the plan and the ECO are redone when the frozen layout or their scripts change in content, whatever their dates
ECO1_PLAN_INPUTS := $(FINAL)/6_final.def scripts/eco1_plan.py scripts/nearest_spares.py
ECO1_INPUTS := flow/eco1.tcl flow/global_route.tcl flow/padding.tcl flow/via_resistance.tcl constraints/etr_func.sdc \
	constraints/etr_shift.sdc tools/eco.mk
$(ECO1_DIR)/eco1_plan.inputs $(ECO1_DIR)/eco1.inputs: $(ECO1_DIR)/%.inputs: $(FINAL)/6_final.def FORCE
	mkdir -p $(ECO1_DIR)
	digest=$$(cat $(if $(filter eco1_plan,$*),$(ECO1_PLAN_INPUTS),$(ECO1_INPUTS)) | sha256sum | cut -d ' ' -f 1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

# the ECO's own checks, its clock and SRAM slew reports and its reset assertion, then the sign-off command on its configuration; the command
# runs even when a check fails, and the target then fails
eco1-signoff: eco1-views eco1-synth
	failed=0; \
	$(MAKE) --no-print-directory eco1-checks && echo "eco1 checks: pass" || { echo "eco1 checks: FAIL"; failed=1; }; \
	$(MAKE) --no-print-directory test-eco1 && echo "eco1 case: pass" || { echo "eco1 case: FAIL"; failed=1; }; \
	$(ECO1_MAKE) clock-report && echo "eco1 clock report: pass" || { echo "eco1 clock report: FAIL"; failed=1; }; \
	$(ECO1_MAKE) sram-slew && echo "eco1 sram slew: pass" || { echo "eco1 sram slew: FAIL"; failed=1; }; \
	$(ECO1_MAKE) reset-assertion && echo "eco1 reset assertion: pass" || { echo "eco1 reset assertion: FAIL"; failed=1; }; \
	signoff run $(ECO1_CONFIG) $(if $(RECORD),--record) -j $(THREADS) --out build/signoff/$(notdir $(basename $(ECO1_CONFIG))) \
	  || failed=1; \
	python3 scripts/def_digest.py --configuration etr-eco1$(if $(filter-out base,$(VARIANT)),-$(VARIANT)) --def $(ECO1_DIR)/$(TOP).def \
	  --table $(DEF_DIGESTS) $(if $(RECORD),--record $(RUN)-eco1) || failed=1; \
	exit $$failed

# release 1.6: the read clock ECO of each 75 MHz outline on release 1.3's final database, in a layout folder of its
# own: a delay buffer at each read clock pin that its capture flops follow, by the ECO stage's clock step alone
ECO2_DIR := $(FLOW_DIR)-eco2
ECO2_FINAL := $(ECO2_DIR)/results/sky130hd/$(TOP)/eco
ECO2_HANDOFF := handoff/eco2$(if $(filter-out base,$(VARIANT)),/$(VARIANT))
ECO2_CONFIG := signoff/etr_eco2$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).toml
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_DIR) HANDOFF_DIR=$(ECO2_HANDOFF) READ_HOLD_HELD_BY= \
	-o $(ECO2_FINAL)/6_1_fill.odb

.PHONY: eco2 eco2-views eco2-handoff eco2-checks eco2-signoff

eco2: eco1
	$(MAKE) --no-print-directory $(ECO2_FINAL)/6_final.def

eco2-views: eco2
	$(ECO2_MAKE) views

eco2-handoff: eco2-views
	$(ECO2_MAKE) handoff

# the chains are those of release 1.2, which neither ECO changes
eco2-checks: eco2-views
	tools/scan_shift.sh $(ECO2_DIR)/$(TOP).v $(FLOW_DIR)/logs/sky130hd/$(TOP)/base/3_1_place_gp_skip_io.log $(ECO2_DIR)/scan

ECO2_INPUTS := flow/clock_eco.tcl flow/read_hold.tcl flow/global_route.tcl flow/padding.tcl flow/antennas.tcl \
	flow/via_resistance.tcl constraints/etr_func.sdc tools/eco.mk
$(ECO2_DIR)/eco2.inputs: $(ECO1_FINAL)/6_final.def FORCE
	mkdir -p $(ECO2_DIR)
	digest=$$(cat $(ECO2_INPUTS) $(ECO1_FINAL)/6_final.def | sha256sum | cut -d ' ' -f 1); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$digest" ] || echo $$digest > $@

eco2-signoff: eco2-views eco1-synth
	failed=0; \
	$(MAKE) --no-print-directory eco2-checks && echo "eco2 checks: pass" || { echo "eco2 checks: FAIL"; failed=1; }; \
	$(ECO2_MAKE) clock-report && echo "eco2 clock report: pass" || { echo "eco2 clock report: FAIL"; failed=1; }; \
	$(ECO2_MAKE) sram-slew && echo "eco2 sram slew: pass" || { echo "eco2 sram slew: FAIL"; failed=1; }; \
	$(ECO2_MAKE) reset-assertion && echo "eco2 reset assertion: pass" || { echo "eco2 reset assertion: FAIL"; failed=1; }; \
	signoff run $(ECO2_CONFIG) $(if $(RECORD),--record) -j $(THREADS) --out build/signoff/$(notdir $(basename $(ECO2_CONFIG))) \
	  || failed=1; \
	python3 scripts/def_digest.py --configuration etr-eco2$(if $(filter-out base,$(VARIANT)),-$(VARIANT)) --def $(ECO2_DIR)/$(TOP).def \
	  --table $(DEF_DIGESTS) $(if $(RECORD),--record $(RUN)-eco2) || failed=1; \
	exit $$failed

# release 1.3: the sat_irq run of eco/model.patch fails on the frozen rtl/, on the new bit alone, and passes on the
# patched copy, in both simulators (tools/eco_sat_irq.sh, which builds under build/eco-bench/check)
.PHONY: eco-bench-check
eco-bench-check:
	tools/eco_sat_irq.sh

# each configuration's sources alone, which any make with its VARIANT also makes
.PHONY: etr-source grade-source lp-source
etr-source:
	scripts/eco_source.sh build/etr/src eco rev17 rev18 rev19

# release 1.7's function alone, on which the sweep testbench's absence case must fail
.PHONY: rev17-source
rev17-source:
	scripts/eco_source.sh build/rev17/src eco rev17

# release 1.8's function alone, on which the sweep testbench's tracking cases on ordinary signals and on windows
# without a common signal must fail
.PHONY: rev18-source
rev18-source:
	scripts/eco_source.sh build/rev18/src eco rev17 rev18

grade-source:
	scripts/eco_source.sh build/etr90/src eco rev17 rev18 rev19 grade90

lp-source:
	scripts/eco_source.sh build/etr-lp/src eco rev17 rev18 rev19 lowpower

# the SAT_DROP event's acq_start term: a bench checker over every run of the patched copy in both simulators, and an
# unbounded proof on the patched RTL, each seen to fail on a copy that sets sat_any with acq_start
.PHONY: sat-any-check sat-any-proof
sat-any-check: eco-source
	tools/sat_any_check.sh

sat-any-proof: eco-source
	formal/sat_any.sh

# release 1.5: the en_bank term of the SRAM port gate enables, by an unbounded proof on a copy of the revision's
# sources of its own (review row L9), seen to fail on a copy whose bank gates leave out the readout's busy term
.PHONY: en-bank-proof
en-bank-proof:
	formal/en_bank.sh

include tools/flow.mk
include tools/eco.mk

# release 1.5: the SRAM port gate checker in every bench run of the low-power revision, failing on a copy whose read
# enable closes a cycle early, and the revision's outputs against the base configuration's, cycle for cycle, in every
# bench run
.PHONY: sram-gate-check port-trace workload-phases power-breakdown phase-power
sram-gate-check: lp-source
	tools/sram_gate_check.sh

port-trace: etr-source lp-source
	tools/port_trace_compare.sh

# the workload's phases and gate open cycles of both, and the power of a sign-off power run by unit and clock region
workload-phases:
	tools/workload_phases.sh

POWER_RUN ?= build/signoff/etr-lp
POWER_CONFIG ?= signoff/etr-lp.toml
power-breakdown:
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --config $(POWER_CONFIG) --def $(FLOW_DIR)/$(TOP).def \
	  --out $(POWER_RUN)/power_breakdown.rst

# each phase's mean power and energy for release 1.3 (run lp0) and a run of the revision, by the open cycles of each
# region's clock (an estimate by proportion); needs make workload-phases
phase-power:
	python3 scripts/phase_power.py --release-name lp0 --revision-run $(POWER_RUN) --revision-name $(or $(POWER_NAME),$(notdir $(POWER_RUN))) \
	  --revision-def build/flow-etr-lp/etr.def \
	  --out $(POWER_RUN)/phase_power.rst
