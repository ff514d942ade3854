THREADS ?= 8
BUILD := build
# Folders under the build folder are named by its real path, so it must exist
# before any rule is read: two branches of make ci start at once on a clean checkout.
$(shell mkdir -p $(BUILD))
SEED ?= 1
REVISION ?= A
export THREADS REVISION

# Revision B is A's stitched netlist in an outline less a strip along the
# north edge: it has stages and a build folder of its own, and no scan stages.
ifeq ($(REVISION),B)
FLOW := $(BUILD)/flow_b
STAGES := floorplan:netlist_a pdn:floorplan place:pdn detail_place:place \
  cts:detail_place route:cts eco_hold:route eco:eco_hold eco_shift:eco finish:eco_shift
export FLOW_NETLIST := $(BUILD)/flow/scan_stitch.v
SIGNOFF_CONFIG := signoff/gorgonea_sgl_b.toml
PICTURE := doc/layout_b.png
PICTURE_OPTIONS := --north-b 136.35
DESIGN := design.json
else
FLOW := $(BUILD)/flow
STAGES := floorplan:synth pdn:floorplan scan_swap:pdn place:scan_swap scan_stitch:place detail_place:scan_stitch \
  cts:detail_place route:cts eco_hold:route eco:eco_hold eco_shift:eco finish:eco_shift
unexport FLOW_NETLIST
SIGNOFF_CONFIG := signoff/gorgonea_sgl.toml
PICTURE := doc/layout.png
PICTURE_OPTIONS := --north-b 136.35
DESIGN := design.json
endif

# The deep read window derivative is revision A's flow on the same RTL with
# the parameter values of its own design description, in an outline of its own.
ifeq ($(REVISION),DEEP)
FLOW := $(BUILD)/flow_deep
SIGNOFF_CONFIG := signoff/gorgonea_sgl_deep.toml
PICTURE := doc/layout_deep.png
PICTURE_OPTIONS :=
DESIGN := designs/gorgonea_sgl_deep.json
endif

# Release 1.3 (6061fae) also built ECO 1 as three levels of its own, on the
# routed databases of A, B and the derivative. Stepping 2 holds ECO 1 in its
# RTL; the ECO stage scripts (flow/eco1_patch.tcl, flow/eco_route.tcl,
# scripts/eco_netlist.py) stay for the metal-only change on the spare cells.

# revision B keeps A's outline record
OUTLINE := $(if $(filter B,$(REVISION)),$(BUILD)/flow,$(FLOW))/outline.txt

FLOW_REVISION := $(REVISION)
EARLY_DEF := $(FLOW)/detail_place.def

export FLOW_BUILD := $(FLOW)

include tools/tools.mk
include tools/eco.mk
-include model/model.mk
include tests/mem_gate/mem_gate.mk

# the design description gives the RTL files and defines
DESIGN_FILES = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'),$(sort $(wildcard rtl/*.sv)))
export SYNTH_DEFINES = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines", [])))'))
BENCH_TOP = $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])'),gorgonea_sgl_tb)
SETTINGS := flow/settings.tcl
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: all flow gate synth report route-trial picture xcheck sim bench-seeds mutant-proof formal-sources mutant-formal mutant-formal-bad equivalence early check-floorplan signoff ci clean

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
	$(call run_stage,synth,$(wildcard $(DESIGN)) $(DESIGN_FILES) $(SYNTH_SCRIPT) constraints/func.sdc,$(SYNTH) $(FLOW) $(THREADS) constraints/func.sdc $(DESIGN_FILES))

# revision B's start: A's stitched netlist, whose hash is its stamp
.PHONY: netlist_a
netlist_a:
	@$(MAKE) --no-print-directory REVISION=A scan_stitch
	@mkdir -p $(FLOW)
	@cp $(BUILD)/flow/scan_chains.txt $(FLOW)/scan_chains.txt
	@sha256sum < $(BUILD)/flow/scan_stitch.v | cut -d' ' -f1 > $(FLOW)/netlist_a.stamp

# layout stages, each on the database of the one before it
LAST_STAGE := $(firstword $(subst :, ,$(lastword $(STAGES))))

# inputs of a stage beyond its script, the settings and the constraints
scan_swap_inputs := flow/spares.tcl
place_inputs := flow/spares.tcl
detail_place_inputs := flow/port_buffers.tcl
cts_inputs := tools/tools.mk flow/port_buffers.tcl
route_inputs := flow/port_buffers.tcl
eco_hold_inputs := flow/eco_route.tcl
eco_inputs := flow/eco_route.tcl flow/port_buffers.tcl
eco_shift_inputs := flow/eco_route.tcl
eco1_patch_inputs := flow/eco_route.tcl $(ECO_NETLIST_HOOK)
finish_inputs := flow/merge_gds.py

define layout_stage
.PHONY: $(1)
$(1): $(2)
	$$(call run_stage,$(1),$(FLOW)/$(2).stamp flow/$(1).tcl $(SETTINGS) $(SDC) $$($(1)_inputs),FLOW_INPUT=$(2) REVISION=$(FLOW_REVISION) $$(PNR) flow/$(1).tcl)
endef
$(foreach pair,$(STAGES),$(eval $(call layout_stage,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

report: $(LAST_STAGE)
	$(call run_stage,report,$(FLOW)/$(LAST_STAGE).stamp flow/report.tcl $(SETTINGS) $(SDC),$(PNR) flow/report.tcl)
	@cat $(FLOW)/report.txt | head -n 12

# end-of-flow gate: router violations, unrouted nets, and negative slack in
# either mode at any corner that signoff/pending does not list
GATE_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode):$(corner)))
gate: report
	@rm -f $(FLOW)/gate_*.txt
	@echo $(GATE_RUNS) | tr ' ' '\n' | xargs -P 6 -I{} sh -c 'mode=$${1%%:*}; corner=$${1##*:}; \
	  GATE_MODE=$$mode GATE_CORNER=$$corner THREADS=2 $(PNR) flow/gate.tcl > $(FLOW)/gate_$${mode}_$${corner}.log 2>&1' sh {}
	python3 scripts/flow_gate.py --build $(FLOW)

flow: gate

# global-route trial of the placed design
route-trial: detail_place
	$(call run_stage,route_trial,$(FLOW)/detail_place.stamp flow/route_trial.tcl $(SETTINGS),$(PNR) flow/route_trial.tcl)
	@cat $(FLOW)/route_trial.txt

# floorplan picture of the final layout, committed beside the README: macros
# by group, cell density, pin bands and revision B's north edge
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
picture: $(LAST_STAGE)
	$(PYTHON_EXE) scripts/draw_layout.py --def $(FLOW)/final.def --out $(PICTURE) $(PICTURE_OPTIONS) \
	  --lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64,$(PLATFORM_LEF)/$(macro).lef)

# four-state check: no control output unknown after reset
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(sort $(wildcard tb/models/*.sv)) $(DESIGN_FILES) tests/xcheck/x_after_reset_tb.sv > $(BUILD)/xcheck/files.f
	$(SIM) --seed $(SEED) -f $(BUILD)/xcheck/files.f $(addprefix +define+,$(SYNTH_DEFINES)) --top x_after_reset_tb > $(BUILD)/xcheck/run.log 2>&1 || { tail -n 5 $(BUILD)/xcheck/run.log; exit 1; }
	@tail -n 1 $(BUILD)/xcheck/run.log

# every testbench run in the simulator, at LANES lanes
LANES ?= 2
SIM_TESTS ?=
sim:
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(DESIGN) --lanes $(LANES) --seeds $(SEED) \
	  $(if $(SIM_TESTS),--tests $(SIM_TESTS)) --out $(BUILD)/sim/$(REVISION)_lanes$(LANES)

# workload and tables runs at more bench seeds, with misses listed in signoff/pending,
# and the derivative's runs at a 1 us host, THREADS runs at once
SEED_TESTS = workload tables tables_short $(if $(filter DEEP,$(REVISION)),workload_1us miss_1us)
# Seeds 4, 6, 10, 15 and 16 are among those at which the table-fed 256 B run on the uneven
# queue-pair mix fell below 99% with four table walkers (A at 4, 5, 6, 10 and 16 of seeds 1 to
# 16, the derivative at 4, 12, 15 and 16); the derivative adds seed 14.
BENCH_SEEDS ?= 4 5 6 8 10 12 15 16 $(if $(filter DEEP,$(REVISION)),14)
bench-seeds:
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(DESIGN) --lanes $(LANES) --tests $(SEED_TESTS) \
	  --seeds $(BENCH_SEEDS) --jobs $(THREADS) --out $(BUILD)/sim/$(REVISION)_seeds_lanes$(LANES)

# request-info FIFO in SRAM against a reference queue, at three seeds
.PHONY: req-info-test
REQ_INFO_SOURCE ?= rtl/sgl_req_info.sv
req-info-test:
	@mkdir -p $(BUILD)/req_info
	@printf '%s\n' tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv rtl/sgl_icg.sv rtl/sgl_mem_gate.sv rtl/sgl_mem_elem.sv $(REQ_INFO_SOURCE) \
	  tests/req_info/req_info_tb.sv > $(BUILD)/req_info/files.f
	@status=0; for seed in 1 2 3; do \
	  log=$(BUILD)/req_info/seed$$seed.log; \
	  if $(SIM) --seed $$seed -f $(BUILD)/req_info/files.f --top req_info_tb > $$log 2>&1 && grep -q '^REQ_INFO PASS' $$log; then \
	    echo "seed $$seed: pass, $$(grep -m1 ' cycles, ' $$log)"; \
	  else echo "seed $$seed: FAIL, $$(grep -m1 -e '^error' -e 'FAIL' $$log), log in $$log"; status=1; fi; \
	done; exit $$status

# sequential equivalence of each surviving mutant's RTL, synthesized, to the RTL as written
MUTANTS ?= 4
MUTANT_DIR = $(realpath $(BUILD))/mutant_proof
mutant-proof:
	@status=0; for mutant in $(MUTANTS); do \
	  dir=$(MUTANT_DIR)/$$mutant; rm -rf $$dir && mkdir -p $$dir/in; \
	  python3 scripts/mutate_rtl.py $$mutant --out $$dir/rtl || exit 1; \
	  $(SYNTH) $$dir/in $(THREADS) constraints/func.sdc $$(cat $$dir/rtl/files.txt) > $$dir/synth.log 2>&1 || { tail -n 5 $$dir/synth.log; exit 1; }; \
	  $(MUTANT_REFERENCE) -o $$dir/in/golden.v $(DESIGN_FILES) > $$dir/reference.log 2>&1 || { tail -n 5 $$dir/reference.log; exit 1; }; \
	  $(MUTANT_JOB) > $$dir/job.yaml; \
	  if (cd $$dir && $(EQUIV) job.yaml > run.log 2>&1); then echo "mutant $$mutant: proved"; \
	  else echo "mutant $$mutant: not proved, log in $$dir/run.log"; status=1; fi; \
	  grep -m1 -i 'verdict' $$dir/run.log; \
	done; exit $$status

# compositional proofs that mutants 4 and 101 reach no port, with the open model checker
# a job is an sby file and task, or the ready equivalence at a lane count
FORMAL_DIR = $(realpath $(BUILD))/formal
FORMAL_PROOFS := element_spacing:lanes2 element_spacing:lanes4 prefetch_ready:2 prefetch_ready:4 \
  key_check_miter:proof context_access:lanes2 context_access:lanes4 \
  req_info_miter:proof bank_address_miter:proof
FORMAL_BAD := element_spacing:spacing4 prefetch_ready:other_lane key_check_miter:unassumed \
  context_access:any_address \
  req_info_miter:every_cycle req_info_miter:register bank_address_miter:any_address

formal-sources:
	@rm -rf $(FORMAL_DIR)/src $(FORMAL_DIR)/mutant_4 && mkdir -p $(FORMAL_DIR)/src
	@python3 scripts/mutate_rtl.py 4 --out $(FORMAL_DIR)/mutant_4
	@sed 's/^module sgl_key_check /module sgl_key_check_mutant /' $(FORMAL_DIR)/mutant_4/rtl/sgl_key_check.sv > $(FORMAL_DIR)/src/sgl_key_check_mutant.sv
	@sed -f formal/write_index_mutant.sed rtl/sgl_req_info.sv > $(FORMAL_DIR)/src/sgl_req_info_mutant.sv
	@sed -f formal/write_register_mutant.sed rtl/sgl_req_info.sv > $(FORMAL_DIR)/src/sgl_req_info_register_mutant.sv
	@test $$(diff rtl/sgl_req_info.sv $(FORMAL_DIR)/src/sgl_req_info_mutant.sv | grep -c '^[<>]') = 4 || { echo "formal-sources: mutant 101's edit did not apply"; exit 1; }
	@for file in formal/*.sby; do sed -e 's|@repo@|$(CURDIR)|g' -e 's|@mutants@|$(FORMAL_DIR)/src|g' $$file > $(FORMAL_DIR)/$$(basename $$file); done

# $(1) jobs, $(2) the status that each must end with
define run_formal
	@status=0; for job in $(1); do \
	  name=$${job%%:*}; task=$${job#*:}; dir=$(FORMAL_DIR)/$${name}_$$task; start=$$(date +%s); \
	  if [ $$name = prefetch_ready ]; then \
	    lanes=$$task; mask=1; if [ $$task = other_lane ]; then lanes=2; mask=2; fi; \
	    mkdir -p $$dir; \
	    if LANES=$$lanes READY_MASK=$$mask timeout 600 yosys -q -l $$dir/yosys.log -c formal/prefetch_ready.tcl > /dev/null 2>&1; then result=PASS; \
	    elif grep -q 'unproven \$$equiv' $$dir/yosys.log; then result=FAIL; else result=ERROR; fi; \
	  else \
	    sby -f -d $$dir $(FORMAL_DIR)/$$name.sby $$task > /dev/null 2>&1; \
	    result=$$(cut -d' ' -f1 $$dir/status 2>/dev/null || echo ERROR); \
	  fi; \
	  echo "$$name $$task: $$result in $$(( $$(date +%s) - start )) s"; \
	  [ "$$result" = $(2) ] || status=1; \
	done; exit $$status
endef

mutant-formal: formal-sources
	$(call run_formal,$(FORMAL_PROOFS),PASS)

# every bad input must be seen to fail
mutant-formal-bad: formal-sources
	$(call run_formal,$(FORMAL_BAD),FAIL)

# equivalence of the placed, stitched netlist to the RTL
EQUIV_DIR = $(realpath $(BUILD))/$(notdir $(FLOW))/equivalence
equivalence: report
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW)/placed_eq.v $(EQUIV_DIR)/in/placed.v
	cp -r $(FLOW)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(DESIGN_FILES)
	$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml

# sign-off
early: detail_place
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

check-floorplan: detail_place
	python3 scripts/check_floorplan.py --def $(FLOW)/detail_place.def --settings $(SETTINGS) --outline $(OUTLINE) \
	  --chains $(FLOW)/scan_chains.txt --revision $(REVISION)

# own checks on the final layout, each failing on its own
OWN_CHECKS := check-slvt check-utilization check-clock-tree check-scan check-spares
.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-slvt: finish
	python3 scripts/check_slvt.py --def $(FLOW)/final.def

check-utilization: finish
	python3 scripts/check_utilization.py --def $(FLOW)/final.def --outline $(OUTLINE) --settings $(SETTINGS) --revision $(FLOW_REVISION)

# every mode at every corner, on the final extracted parasitics
check-clock-tree: finish
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(FLOW)/final.def CHECK_SPEF=$(FLOW)/eco_shift.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_clock_tree.tcl > $(FLOW)/clock_tree_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|clock tree)' $(FLOW)/clock_tree_$${mode}_$${corner}.log; \
	done; done; exit $$status

# spare groups by region, each unit's nearest group, ECO 1's cells remade from
# the spares within reach, and the area of gates and spares against 80 um2
check-spares: finish
	python3 scripts/spare_inventory.py --def $(FLOW)/final.def --level $(REVISION)

check-scan: finish
	python3 scripts/scan_shift.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt --out $(FLOW)/scan_shift --simulator "$(SIM) --seed $(SEED)"

# every level with its own configuration, early run, floorplan check and own checks, then B against A
.PHONY: signoff-revision
signoff-revision: flow
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	  for check in early check-floorplan own-checks; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# B's pins, its proof against A and every level's pins against release 1.3
# are part of the verdict, and fail it. A and then B are built beside the
# derivative; then two branches of sign-off runs go side by side, A and B
# beside the derivative, since a third whole run at once ran this machine out
# of memory. The output of each branch is printed whole when it ends.
.PHONY: layouts layouts-ab signoff-branch-ab signoff-branch-deep
layouts-ab:
	@for revision in A B; do $(MAKE) --no-print-directory REVISION=$$revision finish || exit 1; done

layouts:
	@$(MAKE) --no-print-directory --output-sync=recurse -j 2 layouts-ab REVISION=DEEP finish

signoff-branch-ab:
	@status=0; for revision in A B; do $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; done; exit $$status

signoff-branch-deep:
	@$(MAKE) --no-print-directory REVISION=DEEP signoff-revision

signoff:
	@status=0; $(MAKE) --no-print-directory layouts || status=1; \
	  $(MAKE) --no-print-directory --output-sync=recurse -k -j 2 signoff-branch-ab signoff-branch-deep || status=1; \
	  $(MAKE) --no-print-directory compare-pins || status=1; \
	  $(MAKE) --no-print-directory compare-pins-release || status=1; \
	  $(MAKE) --no-print-directory equivalence-b || status=1; \
	  $(MAKE) --no-print-directory mem-gate-test mem-gate-test-bad || status=1; \
	  for revision in A DEEP; do $(MAKE) --no-print-directory REVISION=$$revision bench-seeds || status=1; done; \
	  if [ $$status = 0 ]; then echo "make signoff: every level, its early run, the floorplan and own checks, the pin comparisons and B's proof pass"; \
	  else echo "make signoff: FAIL"; fi; exit $$status

# Sign-off's source checks, the simulations and the derivative's layout run
# beside revisions A and B, about half an hour each on this machine. Each
# layout keeps the thread count that it was closed at.
.PHONY: ci-function ci-layout ci-layout-deep
ci:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

# the runs of tests/cases/gorgonea_sgl.runs, which sign-off's bench leaves out
# (workload takes the MTU 256 B run beside sign-off's own workload run)
OWN_RUNS := flush_credit apb_reset_access xlate_fault_drop workload tables_short
ci-function:
	$(MAKE) --no-print-directory mutant-formal req-info-test mem-gate-test mem-gate-test-bad
	signoff run signoff/gorgonea_sgl.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_a
	signoff run signoff/gorgonea_sgl_deep.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_deep
	$(MAKE) --no-print-directory sim SIM_TESTS="$(OWN_RUNS)"
	$(MAKE) --no-print-directory sim LANES=4
	$(MAKE) --no-print-directory REVISION=DEEP sim
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory REVISION=DEEP xcheck
	$(MAKE) --no-print-directory ci-layout-deep

ci-layout:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory early check-floorplan equivalence
	$(MAKE) --no-print-directory REVISION=B flow
	$(MAKE) --no-print-directory REVISION=B early check-floorplan
	$(MAKE) --no-print-directory compare-pins equivalence-b
	$(MAKE) --no-print-directory compare-pins-release LEVELS="A B"

# the derivative through detailed routing and the gate, its early run, floorplan
# check and proof against the RTL at its defines
ci-layout-deep:
	$(MAKE) --no-print-directory REVISION=DEEP flow
	$(MAKE) --no-print-directory REVISION=DEEP early check-floorplan equivalence
	$(MAKE) --no-print-directory compare-pins-release LEVELS=DEEP

# hand-off views of every level: GDS, LEF, Liberty at SS, TT and FF,
# netlist, SPEF, the SDC of each mode, pin order and scan chains
FLOW_A := $(BUILD)/flow
FLOW_B := $(BUILD)/flow_b
FLOW_DEEP := $(BUILD)/flow_deep
VIEWS := $(BUILD)/views
VIEW_STEPS := abstract func shift SS TT FF

.PHONY: views views-A views-B views-DEEP compare-pins equivalence-b

# $(1) revision, $(2) its layout folder
# The LEF and Liberty written are read back, and their pins held to the
# final DEF and netlist.
define views_of
views-$(1):
	@for file in final.odb final.def final.v final.gds scan_chains.txt; do \
	  test -f $(2)/$$$$file || { echo "views $(1): no $(2)/$$$$file, the layout of revision $(1) is not finished"; exit 1; }; \
	done
	@rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1)/work
	@for view in $(VIEW_STEPS); do \
	  echo "views $(1): $$$$view, log in $(VIEWS)/$(1)/work/$$$$view.log"; \
	  FLOW_BUILD=$(2) REVISION=$(1) VIEW=$$$$view VIEWS_DIR=$(VIEWS)/$(1) $$(PNR) flow/views.tcl \
	    > $(VIEWS)/$(1)/work/$$$$view.log 2>&1 || { tail -n 20 $(VIEWS)/$(1)/work/$$$$view.log; exit 1; }; \
	done
	python3 scripts/check_views.py --def $(2)/final.def --lef $(VIEWS)/$(1)/gorgonea_sgl.lef \
	  --netlist $(VIEWS)/$(1)/gorgonea_sgl.v --lib $(foreach corner,SS TT FF,$(VIEWS)/$(1)/gorgonea_sgl_$(corner).lib)
	@ls $(VIEWS)/$(1)
endef
$(eval $(call views_of,A,$(FLOW_A)))
$(eval $(call views_of,B,$(FLOW_B)))
$(eval $(call views_of,DEEP,$(FLOW_DEEP)))

# each level's layout is brought up to date first
views:
	$(MAKE) --no-print-directory REVISION=A finish
	$(MAKE) --no-print-directory REVISION=B finish
	$(MAKE) --no-print-directory REVISION=DEEP finish
	$(MAKE) --no-print-directory views-A views-B views-DEEP

# south, east and west pins of B exactly as in A, north pins in A's order on B's edge
PIN_REPORT = $(VIEWS)/pin_comparison.txt
compare-pins:
	@mkdir -p $(VIEWS)
	@python3 scripts/compare_pins.py --a $(FLOW_A)/final.def --b $(FLOW_B)/final.def > $(PIN_REPORT); \
	  status=$$?; cat $(PIN_REPORT); exit $$status

# every pin of each level where release 1.3 placed it, against the lists in
# signoff/pins written from release 1.3's final DEFs by scripts/pin_reference.py
LEVELS ?= A B DEEP
PIN_LEVELS := $(patsubst A,$(FLOW_A):gorgonea_sgl,$(patsubst B,$(FLOW_B):gorgonea_sgl_b,$(patsubst DEEP,$(FLOW_DEEP):gorgonea_sgl_deep,$(LEVELS))))
.PHONY: compare-pins-release
compare-pins-release:
	@status=0; for level in $(PIN_LEVELS); do \
	  python3 scripts/pin_reference.py compare --def $${level%%:*}/final.def \
	    --reference signoff/pins/release_1_3_$${level#*:}.txt || status=1; \
	done; exit $$status

# B's final netlist against A's, register by register, scan included
EQUIV_B_DIR = $(realpath $(BUILD))/equivalence_b
equivalence-b:
	@test -f $(FLOW_A)/final.v && test -f $(FLOW_B)/final.v || { echo "equivalence-b: needs $(FLOW_A)/final.v and $(FLOW_B)/final.v"; exit 1; }
	@rm -rf $(EQUIV_B_DIR) && mkdir -p $(EQUIV_B_DIR)/in
	cp $(FLOW_A)/final.v $(EQUIV_B_DIR)/in/a.v
	cp $(FLOW_B)/final.v $(EQUIV_B_DIR)/in/b.v
	$(EQUIV_REVISION_JOB) > $(EQUIV_B_DIR)/job.yaml
	cd $(EQUIV_B_DIR) && $(EQUIV) job.yaml

clean:
	rm -rf $(FLOW)

# power by component and unit of every level, from its whole sign-off run
.PHONY: power-breakdown power-compare macro-duty
power-breakdown:
	python3 scripts/power_breakdown.py --level gorgonea_sgl=$(BUILD)/signoff/gorgonea_sgl \
	  gorgonea_sgl_b=$(BUILD)/signoff/gorgonea_sgl_b \
	  gorgonea_sgl_deep=$(BUILD)/signoff/gorgonea_sgl_deep --out $(BUILD)/signoff/power_breakdown.rst

# stepping 2's sign-off runs against an earlier release's, level by level
COMPARE_LEVELS = gorgonea_sgl gorgonea_sgl_b gorgonea_sgl_deep
power-compare:
	@test -n "$(POWER_BEFORE)" || { echo "power-compare: give POWER_BEFORE, the earlier release's signoff folder"; exit 1; }
	@status=0; for level in $(COMPARE_LEVELS); do \
	  python3 scripts/power_breakdown.py --before $$level=$(POWER_BEFORE)/$$level --after $$level=$(BUILD)/signoff/$$level \
	    --labels "release 1.3" "stepping 2" --out $(BUILD)/signoff/power_compare_$$level.rst || status=1; \
	done; exit $$status

# gated duty of every macro clock pin in the workload run, at sign-off's seed
DUTY_DESIGNS = design.json designs/gorgonea_sgl_deep.json
macro-duty:
	@status=0; for design in $(DUTY_DESIGNS); do \
	  python3 tests/duty/macro_duty.py --simulator "$(SIM) --seed 1" --design $$design --out $(BUILD)/duty || status=1; \
	done; exit $$status
