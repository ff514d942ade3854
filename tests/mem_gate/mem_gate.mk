# directed tests of the memory clock gates, at the four memory wrappers and at the
# translation unit that holds the page cache's enables
.PHONY: mem-gate-test mem-gate-test-bad

MEM_GATE_DIR = $(BUILD)/mem_gate
MEM_GATE_SEED ?= 1
MEM_GATE_TESTS := context_write_read context_single context_back_to_back \
  element_write_read element_single element_back_to_back \
  page_single page_back_to_back region_single region_back_to_back xlate_fill_replay
MEM_GATE_FILES = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeregfile_128x64.sv \
  tb/models/fakeregfile_32x46.sv tb/models/fakeram7_64x28.sv tb/models/fakeram_256x64.sv \
  rtl/sgl_mem_elem.sv rtl/sgl_mem_ctx.sv rtl/sgl_mem_page.sv rtl/sgl_mem_region.sv \
  rtl/sgl_xlate.sv tests/mem_gate/mem_two_port_tb.sv tests/mem_gate/mem_one_port_tb.sv \
  tests/mem_gate/xlate_page_tb.sv

# $(1) run folder, $(2) clock gate source, $(3) pass when every test passes, fail when every
# test fails on a mismatch or a wrapper check
define run_mem_gate
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(MEM_GATE_FILES) > $(1)/files.f
	@status=0; for test in $(MEM_GATE_TESTS); do \
	  case $$test in \
	    context_*) top="mem_two_port_tb -G CONTEXT=1";; \
	    element_*) top="mem_two_port_tb -G CONTEXT=0";; \
	    page_*)    top="mem_one_port_tb -G PAGE=1";; \
	    region_*)  top="mem_one_port_tb -G PAGE=0";; \
	    *)         top="xlate_page_tb";; \
	  esac; \
	  log=$(1)/$$test.log; \
	  $(SIM) --seed $(MEM_GATE_SEED) -f $(1)/files.f --top $$top +test=$${test#*_} > $$log 2>&1; code=$$?; \
	  if grep -q 'clock gate closed' $$log; then check="wrapper check fired"; else check="wrapper check silent"; fi; \
	  if [ $$code = 0 ] && grep -q "^MEM_GATE PASS $$test:" $$log; then result=pass; \
	  elif [ $$code != 0 ] && grep -q -e "MEM_GATE FAIL $$test:" -e 'clock gate closed' $$log; then result=fail; \
	  else result=error; fi; \
	  if [ $(3) = pass ]; then \
	    if [ $$result = pass ]; then echo "$$test: $$(grep -m1 '^MEM_GATE PASS' $$log | cut -d' ' -f4-)"; \
	    else echo "$$test: FAIL ($$result, exit $$code, $$check), log in $$log"; status=1; fi; \
	  else \
	    if [ $$result = fail ]; then echo "$$test: failed as expected, $$(grep -m1 -o 'MEM_GATE FAIL.*' $$log | cut -d' ' -f4-), $$check"; \
	    else echo "$$test: did not fail on a check (exit $$code, $$check), log in $$log"; status=1; fi; \
	  fi; \
	done; exit $$status
endef

mem-gate-test:
	$(call run_mem_gate,$(MEM_GATE_DIR)/as_written,rtl/sgl_mem_gate.sv,pass)

# the gate's enable registered a cycle late must fail every test
mem-gate-test-bad:
	@mkdir -p $(MEM_GATE_DIR)/late_enable
	@sed -f tests/mem_gate/late_enable.sed rtl/sgl_mem_gate.sv > $(MEM_GATE_DIR)/late_enable/sgl_mem_gate.sv
	@test $$(diff rtl/sgl_mem_gate.sv $(MEM_GATE_DIR)/late_enable/sgl_mem_gate.sv | grep -c '^[<>]') = 3 || { echo "mem-gate-test-bad: late_enable.sed did not apply"; exit 1; }
	$(call run_mem_gate,$(MEM_GATE_DIR)/late_enable,$(MEM_GATE_DIR)/late_enable/sgl_mem_gate.sv,fail)
