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

# ECO 1 is a patch on the routed databases of revisions A and B: the RTL and
# bench of eco/ applied to a copy, and stages of its own in a folder of its own.
ECO1_SOURCE := $(BUILD)/eco1/source
ifeq ($(REVISION),ECO1)
FLOW := $(BUILD)/flow_eco1
START_REVISION := A
START := $(BUILD)/flow
SIGNOFF_CONFIG := signoff/gorgonea_sgl_eco1.toml
PICTURE := doc/layout_eco1.png
endif
ifeq ($(REVISION),ECO1B)
FLOW := $(BUILD)/flow_b_eco1
START_REVISION := B
START := $(BUILD)/flow_b
SIGNOFF_CONFIG := signoff/gorgonea_sgl_b_eco1.toml
PICTURE := doc/layout_b_eco1.png
endif
ifeq ($(REVISION),ECO1DEEP)
FLOW := $(BUILD)/flow_deep_eco1
START_REVISION := DEEP
START := $(BUILD)/flow_deep
SIGNOFF_CONFIG := signoff/gorgonea_sgl_deep_eco1.toml
PICTURE := doc/layout_deep_eco1.png
PICTURE_OPTIONS :=
endif
ifneq ($(START),)
DESIGN := $(if $(filter DEEP,$(START_REVISION)),designs/gorgonea_sgl_deep_eco1.json,designs/gorgonea_sgl_eco1.json)
STAGES := eco1_patch:eco1_netlist eco_hold:eco1_patch eco:eco_hold eco_shift:eco finish:eco_shift
export FLOW_START := $(START)
endif

# revision B keeps A's outline record, and an ECO level its start's
OUTLINE := $(if $(filter B ECO1 ECO1B,$(REVISION)),$(BUILD)/flow,$(if $(filter ECO1DEEP,$(REVISION)),$(BUILD)/flow_deep,$(FLOW)))/outline.txt

# An ECO level's stages run with its start revision's settings and repair rules.
FLOW_REVISION := $(if $(START_REVISION),$(START_REVISION),$(REVISION))
EARLY_DEF := $(if $(START),$(FLOW)/eco1_patch.def,$(FLOW)/detail_place.def)

export FLOW_BUILD := $(FLOW)

include tools/tools.mk
include tools/eco.mk
-include model/model.mk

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

# the patched RTL and bench, copied again when the patch or the sources change,
# so that runs reading the copy are never left without it
.PHONY: eco1-source
eco1-source:
	@hash=$$(find rtl tb eco/eco1.patch -type f | sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(ECO1_SOURCE).stamp 2>/dev/null)" != "$$hash" ]; then \
	  rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && cp -r rtl tb $(ECO1_SOURCE)/ && \
	  patch -s -p1 -d $(ECO1_SOURCE) < eco/eco1.patch && echo $$hash > $(ECO1_SOURCE).stamp; \
	fi

# synthesis
synth: $(if $(START),eco1-source)
	$(call run_stage,synth,$(wildcard $(DESIGN)) $(DESIGN_FILES) $(SYNTH_SCRIPT) constraints/func.sdc,$(SYNTH) $(FLOW) $(THREADS) constraints/func.sdc $(DESIGN_FILES))

# revision B's start: A's stitched netlist, whose hash is its stamp
.PHONY: netlist_a
netlist_a:
	@$(MAKE) --no-print-directory REVISION=A scan_stitch
	@mkdir -p $(FLOW)
	@cp $(BUILD)/flow/scan_chains.txt $(FLOW)/scan_chains.txt
	@sha256sum < $(BUILD)/flow/scan_stitch.v | cut -d' ' -f1 > $(FLOW)/netlist_a.stamp

# ECO 1's netlist: the patched RTL synthesized, with the start layout's scan
# chains and a place in them for each new register
.PHONY: start-layout eco1_netlist
start-layout:
	@$(MAKE) --no-print-directory REVISION=$(START_REVISION) finish

eco1_netlist: synth start-layout
	$(call run_stage,eco1_netlist,$(FLOW)/synth.stamp $(START)/final.def $(START)/final.v $(START)/scan_chains.txt scripts/eco_netlist.py,\
	  python3 scripts/eco_netlist.py --start $(START)/final.v --start-chains $(START)/scan_chains.txt \
	    --new $(FLOW)/synth.v --out $(FLOW)/eco1_netlist.v --chains $(FLOW)/scan_chains.txt)

# layout stages, each on the database of the one before it
LAST_STAGE := $(firstword $(subst :, ,$(lastword $(STAGES))))

# inputs of a stage beyond its script, the settings and the constraints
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
xcheck: $(if $(START),eco1-source)
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(sort $(wildcard tb/models/*.sv)) $(DESIGN_FILES) tests/xcheck/x_after_reset_tb.sv > $(BUILD)/xcheck/files.f
	$(SIM) --seed $(SEED) -f $(BUILD)/xcheck/files.f $(addprefix +define+,$(SYNTH_DEFINES)) --top x_after_reset_tb > $(BUILD)/xcheck/run.log 2>&1 || { tail -n 5 $(BUILD)/xcheck/run.log; exit 1; }
	@tail -n 1 $(BUILD)/xcheck/run.log

# every testbench run in the simulator, at LANES lanes
LANES ?= 2
sim: $(if $(START),eco1-source)
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(DESIGN) --lanes $(LANES) --seeds $(SEED) \
	  --out $(BUILD)/sim/$(REVISION)_lanes$(LANES)

# workload and tables runs at more bench seeds, with misses listed in signoff/pending,
# and the derivative's runs at a 1 us host
SEED_TESTS = workload tables $(if $(filter DEEP ECO1DEEP,$(REVISION)),workload_1us miss_1us)
# The derivative's seed 14 misses the tables run's bar; it stays in as a listed miss.
BENCH_SEEDS ?= 5 8 12 $(if $(filter DEEP ECO1DEEP,$(REVISION)),14)
bench-seeds: $(if $(START),eco1-source)
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(DESIGN) --lanes $(LANES) --tests $(SEED_TESTS) \
	  --seeds $(BENCH_SEEDS) --out $(BUILD)/sim/$(REVISION)_seeds_lanes$(LANES)

# ECO 1's bench on release 1.1's RTL: the phase of G1's case must fail at two
# lanes and on the derivative, whose RTL keeps release 1.1's hold, and the
# derivative's core-reset run at 1 us, with WQEs that need no read in its
# quiet period, must pass
ECO1_BEFORE = $(BUILD)/eco1/before
.PHONY: eco1-before
eco1-before: eco1-source
	@mkdir -p $(ECO1_BEFORE)
	@python3 scripts/eco_bench_design.py --design design.json --bench $(ECO1_SOURCE) --out $(ECO1_BEFORE)/release.json
	@python3 scripts/eco_bench_design.py --design designs/gorgonea_sgl_deep.json --bench $(ECO1_SOURCE) --run +test=grant_latency \
	  --out $(ECO1_BEFORE)/deep.json
	@status=0; for design in release deep; do \
	  out=$(ECO1_BEFORE)/$${design}_grant; log="$$out/test=grant_latency,seed=$(SEED).log"; \
	  if python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(ECO1_BEFORE)/$$design.json --lanes 2 \
	      --seeds $(SEED) --tests grant_latency --out $$out > $$out.txt 2>&1; then \
	    echo "$$design: the phase of G1's case passed on release 1.1's RTL, where it must fail"; status=1; \
	  elif grep -q 'bus idle for' "$$log"; then \
	    echo "$$design: the phase of G1's case fails on release 1.1's RTL, as it must: $$(grep -m1 '^FIGURE grant_idle_cycles' "$$log")"; \
	  else echo "$$design: grant_latency failed for another reason, log in $$log"; status=1; fi; \
	done; \
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(ECO1_BEFORE)/deep.json --lanes 2 \
	  --seeds $(SEED) --tests core_reset_1us --out $(ECO1_BEFORE)/deep_reset || status=1; \
	python3 scripts/eco_bench_design.py --design designs/gorgonea_sgl_deep.json --bench $(ECO1_SOURCE) --rtl $(ECO1_SOURCE) \
	  --run +test=grant_latency --out $(ECO1_BEFORE)/deep_patched.json; \
	python3 scripts/run_bench.py --simulator "$(SIM) --seed $(SEED)" --design $(ECO1_BEFORE)/deep_patched.json --lanes 2 \
	  --seeds $(SEED) --tests grant_latency --out $(ECO1_BEFORE)/deep_patched_grant || status=1; \
	exit $$status

# out_loaded of every lane against half its window, on ECO 1 and on the derivative, at four
# lanes; it probes inside the design, so it runs outside the sign-off bench
LOADED_OUT = $(BUILD)/loaded
LOADED_RUNS = "designs/gorgonea_sgl_eco1.json grant_latency eco1" "designs/gorgonea_sgl_deep.json window_1us deep"

.PHONY: loaded-check
loaded-check: eco1-source
	@mkdir -p $(LOADED_OUT)
	@status=0; for run in $(LOADED_RUNS); do \
	  set -- $$run; \
	  python3 -c 'import glob, json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sorted(glob.glob("tb/models/*.sv")) + d["files"] + d["bench"]["files"] + ["tests/loaded/loaded_probe_tb.sv"]))' \
	    $$1 > $(LOADED_OUT)/$$3.f; \
	  defines=$$(python3 -c 'import json, sys; print(" ".join("+define+" + d for d in json.load(open(sys.argv[1]))["defines"] if not d.startswith("SGL_NUM_LANES")))' $$1); \
	  $(SIM) --seed $(SEED) -f $(LOADED_OUT)/$$3.f --top sgl_loaded_probe_tb +define+SGL_NUM_LANES=4 $$defines \
	    +test=$$2 +seed=$(SEED) > $(LOADED_OUT)/$$3.log 2>&1; \
	  if grep -q '^BENCH PASS' $(LOADED_OUT)/$$3.log && grep -q '^LOADED PASS' $(LOADED_OUT)/$$3.log; then \
	    echo "$$3: $$(grep -m1 '^LOADED PASS' $(LOADED_OUT)/$$3.log)"; \
	  else \
	    echo "$$3: out_loaded check failed, log in $(LOADED_OUT)/$$3.log"; status=1; \
	  fi; \
	done; exit $$status

# request-info FIFO in SRAM against a reference queue, at three seeds
.PHONY: req-info-test
REQ_INFO_SOURCE ?= rtl/sgl_req_info.sv
req-info-test:
	@mkdir -p $(BUILD)/req_info
	@printf '%s\n' tb/models/fakeregfile_128x64.sv rtl/sgl_icg.sv rtl/sgl_mem_elem.sv $(REQ_INFO_SOURCE) \
	  tests/req_info/req_info_tb.sv > $(BUILD)/req_info/files.f
	@status=0; for seed in 1 2 3; do \
	  log=$(BUILD)/req_info/seed$$seed.log; \
	  if $(SIM) --seed $$seed -f $(BUILD)/req_info/files.f --top req_info_tb > $$log 2>&1 && grep -q '^REQ_INFO PASS' $$log; then \
	    echo "seed $$seed: pass, $$(grep -m1 ' cycles, ' $$log)"; \
	  else echo "seed $$seed: FAIL, $$(grep -m1 -e '^error' -e 'FAIL' $$log), log in $$log"; status=1; fi; \
	done; exit $$status

# sequential equivalence of each surviving mutant's RTL, synthesized, to the RTL as written
MUTANTS ?= 4 19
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

# compositional proofs that mutants 4, 19 and 101 reach no port, with the open model checker
# a job is an sby file and task, or the ready equivalence at a lane count
FORMAL_DIR = $(realpath $(BUILD))/formal
FORMAL_PROOFS := element_spacing:lanes2 element_spacing:lanes4 prefetch_ready:2 prefetch_ready:4 \
  key_check_miter:proof context_access:lanes2 context_access:lanes4 context_edge_miter:proof \
  req_info_miter:proof bank_address_miter:proof
FORMAL_BAD := element_spacing:spacing4 prefetch_ready:other_lane key_check_miter:unassumed \
  context_access:any_address context_edge_miter:unassumed context_edge_miter:unregistered \
  req_info_miter:every_cycle req_info_miter:register bank_address_miter:any_address

formal-sources:
	@rm -rf $(FORMAL_DIR)/src $(FORMAL_DIR)/mutant_4 $(FORMAL_DIR)/mutant_19 && mkdir -p $(FORMAL_DIR)/src
	@python3 scripts/mutate_rtl.py 4 --out $(FORMAL_DIR)/mutant_4
	@python3 scripts/mutate_rtl.py 19 --out $(FORMAL_DIR)/mutant_19
	@sed 's/^module sgl_key_check /module sgl_key_check_mutant /' $(FORMAL_DIR)/mutant_4/rtl/sgl_key_check.sv > $(FORMAL_DIR)/src/sgl_key_check_mutant.sv
	@sed 's/^module sgl_mem_ctx /module sgl_mem_ctx_mutant /' $(FORMAL_DIR)/mutant_19/rtl/sgl_mem_ctx.sv > $(FORMAL_DIR)/src/sgl_mem_ctx_mutant.sv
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
early: $(if $(START),eco1_patch,detail_place)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

check-floorplan: detail_place
	python3 scripts/check_floorplan.py --def $(FLOW)/detail_place.def --settings $(SETTINGS) --chains $(FLOW)/scan_chains.txt --revision $(REVISION)

# own checks on the final layout, each failing on its own
OWN_CHECKS := check-slvt check-utilization check-clock-tree check-scan $(if $(filter ECO1DEEP,$(REVISION)),check-congestion)
.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check-slvt: finish
	python3 scripts/check_slvt.py --def $(FLOW)/final.def

check-utilization: finish
	python3 scripts/check_utilization.py --def $(FLOW)/final.def --outline $(OUTLINE) --settings $(SETTINGS) --revision $(FLOW_REVISION)

# every mode at the slow and the fast corner, on the ECO's extracted parasitics
check-clock-tree: finish
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(FLOW)/final.def CHECK_SPEF=$(FLOW)/eco_shift.spef \
	    openroad -exit -no_init -threads $(THREADS) scripts/check_clock_tree.tcl > $(FLOW)/clock_tree_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|clock tree)' $(FLOW)/clock_tree_$${mode}_$${corner}.log; \
	done; done; exit $$status

check-scan: finish
	python3 scripts/scan_shift.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt --out $(FLOW)/scan_shift --simulator "$(SIM) --seed $(SEED)"

# The derivative's start overflows in its bank channels at global route, so its
# ECO keeps new cells and rerouted nets out of them. Both layouts are routed
# globally from scratch alike for the overflow figures.
CONGESTION = $(FLOW)/congestion
.PHONY: check-congestion
check-congestion: finish
	@mkdir -p $(CONGESTION)
	@for layout in start:$(START) eco:$(FLOW); do \
	  name=$${layout%%:*}; folder=$${layout#*:}; \
	  CONGESTION_DB=$$folder/final.odb CONGESTION_REPORT=$(CONGESTION)/$$name.rpt REVISION=$(FLOW_REVISION) \
	    $(PNR) flow/eco_congestion.tcl > $(CONGESTION)/$$name.log 2>&1 || { tail -n 20 $(CONGESTION)/$$name.log; exit 1; }; \
	done
	python3 scripts/eco_congestion.py --start-def $(START)/final.def --eco-def $(FLOW)/final.def \
	  --channels $(START)/route_congestion.rpt --start-route $(CONGESTION)/start.rpt --eco-route $(CONGESTION)/eco.rpt

# every level with its own configuration and own checks, then B against A
.PHONY: signoff-revision
signoff-revision: flow
	@status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# B's pins and its proofs against A are part of the verdict, and fail it.
# Every layout is built first: A and then B beside the derivative, then the
# ECO levels on the databases of A, B and the derivative. Two branches of
# sign-off runs then go side by side, A, B and B's ECO beside the derivative
# and the ECOs of A and the derivative, since a third whole run at once ran
# this machine out of memory. The output of each branch is printed whole when
# it ends.
.PHONY: layouts layouts-ab signoff-branch-ab signoff-branch-deep
layouts-ab:
	@for revision in A B; do $(MAKE) --no-print-directory REVISION=$$revision finish || exit 1; done

layouts:
	@$(MAKE) --no-print-directory --output-sync=recurse -j 2 layouts-ab REVISION=DEEP finish
	@for revision in ECO1 ECO1B ECO1DEEP; do $(MAKE) --no-print-directory REVISION=$$revision finish || exit 1; done

signoff-branch-ab:
	@status=0; for revision in A B ECO1B; do $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; done; exit $$status

signoff-branch-deep:
	@status=0; for revision in DEEP ECO1 ECO1DEEP; do $(MAKE) --no-print-directory REVISION=$$revision signoff-revision || status=1; done; exit $$status

signoff:
	@status=0; $(MAKE) --no-print-directory layouts || status=1; \
	  $(MAKE) --no-print-directory --output-sync=recurse -k -j 2 signoff-branch-ab signoff-branch-deep || status=1; \
	  $(MAKE) --no-print-directory compare-pins || status=1; \
	  $(MAKE) --no-print-directory equivalence-b || status=1; \
	  $(MAKE) --no-print-directory compare-pins-eco1 || status=1; \
	  $(MAKE) --no-print-directory equivalence-b-eco1 || status=1; \
	  $(MAKE) --no-print-directory eco1-before || status=1; \
	  for revision in A DEEP ECO1 ECO1DEEP; do $(MAKE) --no-print-directory REVISION=$$revision bench-seeds || status=1; done; \
	  if [ $$status = 0 ]; then echo "make signoff: every level, the own checks, both pin comparisons and both proofs of B pass"; \
	  else echo "make signoff: FAIL"; fi; exit $$status

# Sign-off's source checks, the simulations and the derivative's layout run
# beside revisions A and B, about half an hour each on this machine. Each
# layout keeps the thread count that it was closed at.
.PHONY: ci-function ci-layout ci-layout-deep
ci:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	$(MAKE) --no-print-directory mutant-formal req-info-test
	signoff run signoff/gorgonea_sgl.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_a
	signoff run signoff/gorgonea_sgl_deep.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_deep
	$(MAKE) --no-print-directory sim LANES=4
	$(MAKE) --no-print-directory REVISION=DEEP sim
	$(MAKE) --no-print-directory eco1-source
	signoff run signoff/gorgonea_sgl_eco1.toml -j 6 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco1
	$(MAKE) --no-print-directory REVISION=ECO1 sim LANES=4
	$(MAKE) --no-print-directory eco1-before
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory REVISION=DEEP xcheck
	$(MAKE) --no-print-directory ci-layout-deep

ci-layout:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory early check-floorplan equivalence
	$(MAKE) --no-print-directory REVISION=B flow
	$(MAKE) --no-print-directory compare-pins equivalence-b
	$(MAKE) --no-print-directory ci-layout-eco1

# ECO 1 on A's and B's routed databases through detailed routing and the gate,
# the early run on each patched database, the proofs against the patched RTL
# and of B's ECO against A's
.PHONY: ci-layout-eco1
ci-layout-eco1:
	$(MAKE) --no-print-directory REVISION=ECO1 flow
	$(MAKE) --no-print-directory REVISION=ECO1 early equivalence
	$(MAKE) --no-print-directory REVISION=ECO1B flow
	$(MAKE) --no-print-directory REVISION=ECO1B early equivalence
	$(MAKE) --no-print-directory compare-pins-eco1 equivalence-b-eco1

# the derivative, then ECO 1 on its routed database through detailed routing
# and the gate, the early run on the patched database and the proof against
# the patched RTL at the derivative's defines
ci-layout-deep:
	$(MAKE) --no-print-directory REVISION=DEEP flow
	$(MAKE) --no-print-directory REVISION=DEEP early check-floorplan equivalence
	$(MAKE) --no-print-directory REVISION=ECO1DEEP flow
	$(MAKE) --no-print-directory REVISION=ECO1DEEP early equivalence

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
$(eval $(call views_of,ECO1,$(BUILD)/flow_eco1))
$(eval $(call views_of,ECO1B,$(BUILD)/flow_b_eco1))
$(eval $(call views_of,ECO1DEEP,$(BUILD)/flow_deep_eco1))

# each level's layout is brought up to date first
views:
	$(MAKE) --no-print-directory REVISION=A finish
	$(MAKE) --no-print-directory REVISION=B finish
	$(MAKE) --no-print-directory REVISION=DEEP finish
	$(MAKE) --no-print-directory REVISION=ECO1 finish
	$(MAKE) --no-print-directory REVISION=ECO1B finish
	$(MAKE) --no-print-directory REVISION=ECO1DEEP finish
	$(MAKE) --no-print-directory views-A views-B views-DEEP views-ECO1 views-ECO1B views-ECO1DEEP

# south, east and west pins of B exactly as in A, north pins in A's order on B's edge
PIN_REPORT = $(VIEWS)/pin_comparison.txt
compare-pins:
	@mkdir -p $(VIEWS)
	@python3 scripts/compare_pins.py --a $(FLOW_A)/final.def --b $(FLOW_B)/final.def > $(PIN_REPORT); \
	  status=$$?; cat $(PIN_REPORT); exit $$status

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

# power by component and unit of revision A, the derivative and the derivative
# after ECO 1, from their whole sign-off runs
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --level gorgonea_sgl=$(BUILD)/signoff/gorgonea_sgl \
	  gorgonea_sgl_deep=$(BUILD)/signoff/gorgonea_sgl_deep \
	  gorgonea_sgl_deep_eco1=$(BUILD)/signoff/gorgonea_sgl_deep_eco1 --out $(BUILD)/signoff/power_breakdown.rst

# the same two checks on the ECO 1 pair
.PHONY: compare-pins-eco1 equivalence-b-eco1
compare-pins-eco1:
	@$(MAKE) --no-print-directory compare-pins FLOW_A=$(BUILD)/flow_eco1 FLOW_B=$(BUILD)/flow_b_eco1 \
	  PIN_REPORT=$(VIEWS)/pin_comparison_eco1.txt

equivalence-b-eco1:
	@$(MAKE) --no-print-directory equivalence-b FLOW_A=$(BUILD)/flow_eco1 FLOW_B=$(BUILD)/flow_b_eco1 \
	  EQUIV_B_DIR=$(realpath $(BUILD))/equivalence_b_eco1
