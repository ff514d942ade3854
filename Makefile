THREADS ?= 8
BUILD := build
FLOW := $(BUILD)/flow
SEED ?= 1
export THREADS

include tools/tools.mk
-include model/model.mk

DESIGN_FILES = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
BENCH_TOP = $(if $(wildcard design.json),$(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])'),gorgonea_sgl_tb)
SETTINGS := flow/settings.tcl
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: all flow synth report route-trial picture xcheck sim equivalence early check-floorplan signoff ci clean

all: flow

# A stage runs only when the content of its inputs has changed. Its stamp
# holds the hash of those inputs, the upstream stamp among them.
# $(1) stage, $(2) inputs, $(3) command
define run_stage
	@mkdir -p $(FLOW)
	@for input in $(2); do test -f $$input || { echo "$(1): no input $$input"; exit 1; }; done
	@cat $(2) | sha256sum | cut -d' ' -f1 > $(FLOW)/$(1).inputs
	@if cmp -s $(FLOW)/$(1).inputs $(FLOW)/$(1).stamp; then \
	  echo "$(1): up to date"; rm -f $(FLOW)/$(1).inputs; \
	else \
	  echo "$(1): running, log in $(FLOW)/$(1).log"; rm -f $(FLOW)/$(1).stamp; \
	  start=$$(date +%s); \
	  if $(3) > $(FLOW)/$(1).log 2>&1; then \
	    mv $(FLOW)/$(1).inputs $(FLOW)/$(1).stamp; echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 20 $(FLOW)/$(1).log; rm -f $(FLOW)/$(1).inputs; exit 1; \
	  fi; \
	fi
endef

# synthesis
synth:
	$(call run_stage,synth,$(wildcard design.json) $(DESIGN_FILES) $(SYNTH_SCRIPT) constraints/func.sdc,$(SYNTH) $(FLOW) $(THREADS) constraints/func.sdc $(DESIGN_FILES))

# layout stages, each on the database of the one before it
STAGES := floorplan:synth pdn:floorplan scan_swap:pdn place:scan_swap scan_stitch:place detail_place:scan_stitch \
  cts:detail_place route:cts eco:route eco_shift:eco finish:eco_shift
LAST_STAGE := $(firstword $(subst :, ,$(lastword $(STAGES))))

# inputs of a stage beyond its script, the settings and the constraints
detail_place_inputs := flow/port_buffers.tcl
cts_inputs := tools/tools.mk flow/port_buffers.tcl
route_inputs := flow/port_buffers.tcl
eco_inputs := flow/eco_route.tcl flow/port_buffers.tcl
eco_shift_inputs := flow/eco_route.tcl
finish_inputs := flow/merge_gds.py

define layout_stage
.PHONY: $(1)
$(1): $(2)
	$$(call run_stage,$(1),$(FLOW)/$(2).stamp flow/$(1).tcl $(SETTINGS) $(SDC) $$($(1)_inputs),$$(PNR) flow/$(1).tcl)
endef
$(foreach pair,$(STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

report: $(LAST_STAGE)
	$(call run_stage,report,$(FLOW)/$(LAST_STAGE).stamp flow/report.tcl $(SETTINGS) $(SDC),$(PNR) flow/report.tcl)
	@cat $(FLOW)/report.txt | head -n 12

flow: report

# global-route trial of the placed design
route-trial: detail_place
	$(call run_stage,route_trial,$(FLOW)/detail_place.stamp flow/route_trial.tcl $(SETTINGS),$(PNR) flow/route_trial.tcl)
	@cat $(FLOW)/route_trial.txt

# layout picture of the routed design, committed beside the README
picture: $(LAST_STAGE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/final.def PICTURE=doc/layout.png openroad -exit -no_init flow/picture.tcl > $(FLOW)/picture.log 2>&1

# four-state check: no control output unknown after reset
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(sort $(wildcard tb/models/*.sv)) $(DESIGN_FILES) tests/xcheck/x_after_reset_tb.sv > $(BUILD)/xcheck/files.f
	$(SIM) --seed $(SEED) -f $(BUILD)/xcheck/files.f --top x_after_reset_tb > $(BUILD)/xcheck/run.log 2>&1 || { tail -n 5 $(BUILD)/xcheck/run.log; exit 1; }
	@tail -n 1 $(BUILD)/xcheck/run.log

# every testbench run in the simulator, at LANES lanes
LANES ?= 2
sim:
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --lanes $(LANES) --out $(BUILD)/sim/lanes$(LANES)

# equivalence of the placed, stitched netlist to the RTL
EQUIV_DIR = $(realpath $(BUILD))/flow/equivalence
equivalence: report
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW)/placed_eq.v $(EQUIV_DIR)/in/placed.v
	cp -r $(FLOW)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(DESIGN_FILES)
	$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml

# sign-off
early: detail_place
	signoff run signoff/gorgonea_sgl.toml --early $(FLOW)/detail_place.def

check-floorplan: detail_place
	python3 scripts/check_floorplan.py --def $(FLOW)/detail_place.def --settings $(SETTINGS) --chains $(FLOW)/scan_chains.txt

# own checks on the final layout, each failing on its own
OWN_CHECKS := check-slvt check-utilization check-clock-tree check-scan
.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-slvt: finish
	python3 scripts/check_slvt.py --def $(FLOW)/final.def

check-utilization: finish
	python3 scripts/check_utilization.py --def $(FLOW)/final.def --outline $(FLOW)/outline.txt --settings $(SETTINGS)

# every mode at the slow and the fast corner, on the ECO's extracted parasitics
check-clock-tree: finish
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(FLOW)/final.def CHECK_SPEF=$(FLOW)/eco_shift.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_clock_tree.tcl > $(FLOW)/clock_tree_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|clock tree)' $(FLOW)/clock_tree_$${mode}_$${corner}.log; \
	done; done; exit $$status

check-scan: finish
	python3 scripts/scan_shift.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt --out $(BUILD)/scan_shift --simulator "$(SIM) --seed $(SEED)"

signoff: flow
	@status=0; signoff run signoff/gorgonea_sgl.toml || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

ci:
	python3 -m pytest -q tests
	signoff run signoff/gorgonea_sgl.toml --only lock,design,bench,coverage,mutants
	$(MAKE) sim LANES=4
	$(MAKE) xcheck
	$(MAKE) flow
	$(MAKE) early check-floorplan equivalence

clean:
	rm -rf $(FLOW)
