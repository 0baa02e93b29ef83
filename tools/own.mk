# FOLDERS AND LEVELS
# The checks read sign-off's own netlist and extraction of each level. Each log ends in CHECK PASS or
# CHECK FAIL.
OWN_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
OWN_DIR := build/own
OWN_CPUS ?= 8-11
OWN_THREADS ?= 4
OWN_PIN = taskset -c $(OWN_CPUS)

OWN_DESIGN_bank := vds_bank
OWN_DESIGN_top := manisa_vds
OWN_OUT_bank := build/signoff/vds_bank
OWN_OUT_top := build/signoff/manisa_vds
OWN_OUTS = BANK_OUT=$(OWN_OUT_bank) TOP_OUT=$(OWN_OUT_top)

# LIBRARIES
# $(call own_libs,CORNER): every threshold's cells at CORNER, then the macros' one typical view
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_NLDM := $(OWN_PLATFORM)/lib/NLDM
own_libs = $(foreach vt,LVT RVT SLVT,\
  $(OWN_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(OWN_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(OWN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(OWN_NLDM)/fakeram_256x128.lib $(OWN_NLDM)/fakeram7_2048x39.lib
OWN_CELL_LIBS := $(filter-out %fakeram_256x128.lib %fakeram7_2048x39.lib,$(call own_libs,SS))
OWN_TOP_LEFS := $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(OWN_PLATFORM)/lef/fakeram7_2048x39.lef build/vds_bank/views/vds_bank.lef

# $(call own_run,LOG,COMMAND): runs one check into build/own/LOG.log and shows it without the libraries'
# warnings. A check that stops before its verdict gets CHECK FAIL.
define own_run
	@mkdir -p $(OWN_DIR)
	@$(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && ! grep -q '^CHECK FAIL' $(OWN_DIR)/$(1).log; then echo "CHECK FAIL" >> $(OWN_DIR)/$(1).log; fi; \
	grep -v '^Warning 1212\|^\[INFO' $(OWN_DIR)/$(1).log; \
	exit $$status
endef

# SCAN SHIFT
# The top's chains 0 to 47 run through the banks, so the bank's netlist and chains come first
OWN_SCAN_MODELS := tb/models/fakeram_256x128.v tb/models/map_write_log.sv tb/models/fakeram7_2048x39.v
OWN_CHAINS_bank := build/vds_bank/scan_chains.txt
OWN_CHAINS_top := build/manisa_vds/scan_chains.txt
OWN_SCAN_LEVEL_bank = --level vds_bank $(OWN_OUT_bank)/layout/final.v $(OWN_CHAINS_bank)
OWN_SCAN_LEVEL_top = $(OWN_SCAN_LEVEL_bank) --level manisa_vds $(OWN_OUT_top)/layout/final.v $(OWN_CHAINS_top)

own-scan-%:
	$(call own_run,scan_$*,$(OWN_PIN) python3 signoff/own/scan_shift.py --design $(OWN_DESIGN_$*) $(OWN_SCAN_LEVEL_$*) \
	  --models $(OWN_SCAN_MODELS) --libs $(OWN_CELL_LIBS) --threads $(OWN_THREADS) --build $(OWN_DIR)/scan_$*)

# FOUR-STATE RESET RUN
own-fourstate:
	$(call own_run,fourstate,PIN='$(OWN_PIN)' bash tools/fourstate.sh)

# CLOCK INSERTION AND SKEW
own-clock-%:
	$(call own_run,clock_$*,$(OWN_OUTS) LEVEL=$* CORNER=SS LIB_FILES='$(call own_libs,SS)' \
	  $(OWN_PIN) sta -no_splash -threads $(OWN_THREADS) -exit signoff/own/clock_tree.tcl)

# FLAT TIMING
# One session for each grade, mode and corner, as sign-off times them. Both grades read the same layout.
OWN_FLAT_RUNS := func_SS shift_SS func_FF shift_FF
OWN_GRADES := 900mhz 1ghz
GRADE ?= 900mhz
own_grade_tag = $(if $(filter 900mhz,$(1)),,_$(1))

own-flat-%:
	@failed=0; for grade in $(OWN_GRADES); do for run in $(OWN_FLAT_RUNS); do \
	  $(OWN_MAKE) own-flat-run LEVEL=$* MODE=$${run%_*} CORNER=$${run#*_} GRADE=$$grade || failed=1; \
	done; done; exit $$failed

own-flat-run:
	$(call own_run,flat_$(LEVEL)_$(MODE)_$(CORNER)$(call own_grade_tag,$(GRADE)),$(OWN_OUTS) LEVEL=$(LEVEL) MODE=$(MODE) \
	  CORNER=$(CORNER) GRADE=$(GRADE) LIB_FILES='$(call own_libs,$(CORNER))' \
	  $(OWN_PIN) sta -no_splash -threads $(OWN_THREADS) -exit signoff/own/flat_timing.tcl)

# ECO BUDGETS ON THE BASE LAYOUT
# The routed base top timed with the ECO revision's port budgets, at the slow corner
own-eco-budgets:
	$(OWN_MAKE) own-flat-run LEVEL=top MODE=eco CORNER=SS

# LAYOUT TARGETS
# The bank's starting utilisation comes from its floorplan database, which only laypnr reads
own-layout-%:
	$(call own_run,layout_$*,$(OWN_OUTS) LEVEL=$* LEF_FILES='$(OWN_TOP_LEFS)' \
	  $(OWN_PIN) laypnr -no_splash -threads $(OWN_THREADS) -exit signoff/own/layout_targets.tcl)

# RELEASED FLOORPLAN
# Die, macro places and orientations, and signal pins of each level's routed layout against release 1.1's,
# which chip integration has placed. One run serves both grades.
OWN_LAYOUT_bank := build/vds_bank
OWN_LAYOUT_top := build/manisa_vds
own-released-%:
	$(call own_run,released_$*,python3 signoff/own/released_floorplan.py check --def $(OWN_LAYOUT_$*)/final.def \
	  --reference signoff/own/released/$(OWN_DESIGN_$*).txt)

# REVISION BYTE
# Each bit of ID's revision byte read from its own tie cell in the top's final netlist
own-id-top:
	$(call own_run,id_top,$(OWN_PIN) python3 signoff/own/id_trace.py --netlist $(OWN_OUT_top)/layout/final.v \
	  --libs $(OWN_CELL_LIBS))

# ALL CHECKS OF A LEVEL
# Every check runs, and the level fails if any of them does. The four-state run is of the top's RTL.
OWN_CHECKS_bank := own-scan-bank own-clock-bank own-flat-bank own-layout-bank own-released-bank
OWN_CHECKS_top := own-scan-top own-clock-top own-flat-top own-layout-top own-released-top own-fourstate own-id-top

own-bank own-top: own-%:
	@failed=""; for check in $(OWN_CHECKS_$*); do $(OWN_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of $*: failed$$failed"; exit 1; fi; \
	echo "own checks of $*: all passed"

# The checks of one level are matched by pattern, so only these are phony
.PHONY: own-bank own-top own-fourstate own-flat-run own-eco-budgets own-id-top
