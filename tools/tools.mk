# synthesis: out_dir threads sdc rtl..
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = TMPDIR=/tmp gatesyn $(SYNTH_SCRIPT)

# layout: one stage script
PNR = laypnr -exit
# The clock tree builder trades skew for slack unless bounded, and port
# registers must stay within 30 ps of the mean arrival. The bound is in ps.
export CTS_OPTIONS := -max_skew 25

# simulation: file list, top, seed
SIM = poppy sim

# equivalence: a reference of the RTL with the design description's defines,
# then the job in tools/eqcheck.yaml
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQ_MACRO_LIBS = $(foreach macro,fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
EQUIV_REFERENCE = gatesyn ref --top gorgonea_sgl $(addprefix -D ,$(SYNTH_DEFINES)) $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) --remove-port scan_out --threads $(THREADS)
EQUIV = eqcheck --config
EQUIV_JOB = sed "s|LIBS|[$(shell echo $(EQ_LIBS) $(EQ_MACRO_LIBS) | sed 's/ /, /g')]|" tools/eqcheck.yaml

# equivalence of revision B's final netlist to revision A's, job in tools/eq_revision.yaml
EQUIV_REVISION_JOB = sed "s|LIBS|[$(shell echo $(EQ_LIBS) $(EQ_MACRO_LIBS) | sed 's/ /, /g')]|" tools/eq_revision.yaml

# surviving mutants: reference of the unmutated RTL, then the job in tools/mutant_equiv.yaml
MUTANT_REFERENCE = gatesyn ref --top gorgonea_sgl $(addprefix --lib ,$(EQ_LIBS) $(EQ_MACRO_LIBS)) --threads $(THREADS)
MUTANT_JOB = sed -e "s|LIBS|[$(shell echo $(EQ_LIBS) $(EQ_MACRO_LIBS) | sed 's/ /, /g')]|" -e "s|THREADS|$(THREADS)|" tools/mutant_equiv.yaml

# revision B's repairs rebuild no logic, so that B keeps A's netlist up to
# sizes and buffers
export REVISION_B_REPAIR := -keep_logic 1
