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

.PHONY: all flow synth report route-trial picture sim equivalence early check-floorplan signoff ci clean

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
# Clock tree, routing and finishing join this list as their scripts land.
STAGES := floorplan:synth pdn:floorplan scan_swap:pdn place:scan_swap scan_stitch:place detail_place:scan_stitch
LAST_STAGE := $(firstword $(subst :, ,$(lastword $(STAGES))))

define layout_stage
.PHONY: $(1)
$(1): $(2)
	$$(call run_stage,$(1),$(FLOW)/$(2).stamp flow/$(1).tcl $(SETTINGS) $(SDC),$$(PNR) flow/$(1).tcl)
endef
$(foreach pair,$(STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

report: $(LAST_STAGE)
	$(call run_stage,report,$(FLOW)/$(LAST_STAGE).stamp flow/report.tcl $(SETTINGS) $(SDC),$(PNR) flow/report.tcl)
	@cat $(FLOW)/report.txt | head -n 12

flow: report

# global-route trial of the placed design
route-trial: $(LAST_STAGE)
	$(call run_stage,route_trial,$(FLOW)/$(LAST_STAGE).stamp flow/route_trial.tcl $(SETTINGS),$(PNR) flow/route_trial.tcl)
	@cat $(FLOW)/route_trial.txt

# layout picture of the last stage, committed beside the README
picture: $(LAST_STAGE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/$(LAST_STAGE).def PICTURE=doc/layout.png openroad -exit -no_init flow/picture.tcl > $(FLOW)/picture.log 2>&1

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
early: $(LAST_STAGE)
	signoff run signoff/gorgonea_sgl.toml --early $(FLOW)/$(LAST_STAGE).def

check-floorplan: $(LAST_STAGE)
	python3 scripts/check_floorplan.py --def $(FLOW)/$(LAST_STAGE).def --settings $(SETTINGS) --chains $(FLOW)/scan_chains.txt

signoff: flow
	signoff run signoff/gorgonea_sgl.toml

ci:
	python3 -m pytest -q tests
	signoff run signoff/gorgonea_sgl.toml --only lock,design,bench
	$(MAKE) sim LANES=4
	$(MAKE) flow
	$(MAKE) early check-floorplan equivalence

clean:
	rm -rf $(FLOW)
