# FOLDERS AND REVISIONS
# Trial metal revisions of the ID register's revision byte, each on a copy of one revision's routed top
METAL_DIR ?= build/metal
METAL_CPUS ?= 8-11
METAL_THREADS ?= 4
METAL_PIN = taskset -c $(METAL_CPUS)
METAL_REVISION ?= 0x02
METAL_PATCH ?= eco/id_0x02.patch

METAL_DB_base ?= build/manisa_vds/10_final.odb
METAL_DEF_base ?= build/manisa_vds/final.def
METAL_DB_eco ?= build/manisa_vds_eco/final.odb
METAL_DEF_eco ?= build/manisa_vds_eco/final.def

METAL_PLATFORM := $(FLOW_HOME)/platforms/asap7
METAL_LEFS := $(METAL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(METAL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(METAL_PLATFORM)/lef/fakeram7_2048x39.lef build/vds_bank/views/vds_bank.lef
METAL_LAYPNR = $(METAL_PIN) laypnr -no_splash -threads $(METAL_THREADS) -exit

# $(call metal_session,LOG,SCRIPT,VARIABLES): one laypnr session of the trial, logged into the revision's folder
define metal_session
	@$(3) $(METAL_LAYPNR) $(2) > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }
endef

# LAYOUT
# The edit moves tie readers on the trial's own copy of the database and fails where a revision tie is missing.
# The changed nets are then routed in a scratch session from the edit's DEF with every other net held, and
# their wires are spliced into the edit's DEF, which is compared with the revision's routed DEF.
$(METAL_DIR)/%/routed.odb: FORCE_METAL
	@mkdir -p $(@D)
	@[ -e $(METAL_DB_$*) ] || { echo "metal $*: no database $(METAL_DB_$*)"; exit 1; }
	@cmp -s $(METAL_DB_$*) $@ || cp $(METAL_DB_$*) $@

$(METAL_DIR)/%/edited.def: $(METAL_DIR)/%/routed.odb eco/metal_trial.tcl
	$(call metal_session,edit,eco/metal_trial.tcl,INPUT_DB=$< OUTPUT_DEF=$@ METAL_REVISION=$(METAL_REVISION))
	@grep -h "^bit \|^metal:" $(@D)/edit.log

$(METAL_DIR)/%/metal_changes.txt: $(METAL_DIR)/%/edited.def ;

$(METAL_DIR)/%/scratch.def: $(METAL_DIR)/%/edited.def eco/metal_route.tcl
	@start=$$(date +%s); \
	$(METAL_PIN) env LEF_FILES='$(METAL_LEFS)' INPUT_DEF=$< METAL_CHANGES=$(@D)/metal_changes.txt OUTPUT_DEF=$@ \
	  OUTPUT_DRC=$(@D)/route_drc.rpt SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
	  laypnr -no_splash -threads $(METAL_THREADS) -exit eco/metal_route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }; \
	echo "metal $*: route took $$(( $$(date +%s) - start )) s"
	@grep -h "^metal route:\|DRT-0198\|Number of violations\|violations" $(@D)/route.log | tail -4

$(METAL_DIR)/%/trial.def: $(METAL_DIR)/%/scratch.def eco/metal_splice.py
	@python3 eco/metal_splice.py --base $(METAL_DEF_$*) --edited $(@D)/edited.def --routed $< \
	  --changes $(@D)/metal_changes.txt --out $@ > $(@D)/splice.log 2>&1; status=$$?; cat $(@D)/splice.log; \
	  [ $$status -eq 0 ] || { rm -f $@; exit 1; }

# Design rules around the changed nets, the netlist and a database of the spliced layout, then laypnr's check of
# every net's wiring for opens and dead ends
$(METAL_DIR)/%/trial.v: $(METAL_DIR)/%/trial.def eco/metal_check.tcl
	$(call metal_session,check,eco/metal_check.tcl,LEF_FILES='$(METAL_LEFS)' INPUT_DEF=$< \
	  METAL_CHANGES=$(@D)/metal_changes.txt OUTPUT_DRC=$(@D)/trial_drc.rpt OUTPUT_NETLIST=$@ OUTPUT_DB=$(@D)/trial.odb)
	@grep -h "^metal check:\|DRC\|violation" $(@D)/check.log | tail -3
	@printf '%s\n' 'foreach lef $$::env(LEF_FILES) { read_lef $$lef }' 'read_def $$::env(INPUT_DEF)' \
	  'if {[check_wiring -verbose]} { error "wiring faults in $$::env(INPUT_DEF)" }' > $(@D)/wiring.tcl
	@LEF_FILES='$(METAL_LEFS)' INPUT_DEF=$< $(METAL_LAYPNR) $(@D)/wiring.tcl > $(@D)/wiring.log 2>&1 \
	  || { tail -20 $(@D)/wiring.log; rm -f $@; exit 1; }
	@grep -h "check_wiring:" $(@D)/wiring.log

.PRECIOUS: $(METAL_DIR)/%/routed.odb $(METAL_DIR)/%/edited.def $(METAL_DIR)/%/scratch.def $(METAL_DIR)/%/trial.def
.PHONY: FORCE_METAL metal-base metal-eco
FORCE_METAL:
metal-base metal-eco: metal-%: $(METAL_DIR)/%/trial.v

# REVISION BYTE
# The trial's netlist must read the new byte from its ties, and must fail as the released byte
METAL_ID = python3 signoff/own/id_trace.py --libs $(OWN_CELL_LIBS)

.PHONY: metal-id-base metal-id-eco
metal-id-base metal-id-eco: metal-id-%: $(METAL_DIR)/%/trial.v
	@$(METAL_PIN) $(METAL_ID) --netlist $< --revision $(METAL_REVISION) > $(METAL_DIR)/$*/id_trial.log 2>&1; \
	status=$$?; cat $(METAL_DIR)/$*/id_trial.log; [ $$status -eq 0 ] || exit 1
	@if $(METAL_PIN) $(METAL_ID) --netlist $< > $(METAL_DIR)/$*/id_released.log 2>&1; then \
	  echo "metal $*: the trial netlist passed as revision 0x01"; exit 1; fi
	@grep -h "^bit [01]:\|^CHECK" $(METAL_DIR)/$*/id_released.log | sed 's/^/as 0x01: /'
	@grep -q "^bit 0:.*FAIL$$" $(METAL_DIR)/$*/id_released.log && grep -q "^bit 1:.*FAIL$$" $(METAL_DIR)/$*/id_released.log \
	  || { echo "metal $*: as revision 0x01 the check did not fail on bits 0 and 1"; exit 1; }

# EQUIVALENCE
# The reference is the RTL with the patch, on a copy, and the netlist is the spliced layout's without its fill
# and taps and without the scan outputs. The unpatched RTL against the same netlist must not prove equal.
METAL_RTL_DIR := $(METAL_DIR)/rtl
METAL_EQUIV_LIBS = $(EQUIV_LIBS_top)

$(METAL_RTL_DIR)/patched.stamp: $(METAL_PATCH) $(EQUIV_RTL)
	@rm -rf $(METAL_RTL_DIR)
	@mkdir -p $(METAL_RTL_DIR)/rtl
	@cp $(EQUIV_RTL) $(METAL_RTL_DIR)/rtl/
	@patch -s -p1 -d $(METAL_RTL_DIR) < $(METAL_PATCH)
	@echo "patched copy: $$(diff -r rtl $(METAL_RTL_DIR)/rtl | grep -c '^>') lines changed"
	@touch $@

# $(call metal_reference,FOLDER,RTL): gatesyn's reference of RTL and the synthesis stages as hints, into FOLDER/in
define metal_reference
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@$(METAL_PIN) gatesyn ref --top manisa_vds $(addprefix --lib ,$(METAL_EQUIV_LIBS)) --blackbox vds_bank \
	  --remove-port scan_out --findings $(1)/in/findings.txt --threads $(METAL_THREADS) \
	  -o $(1)/in/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR_top)/stages $(1)/in/stages
endef

# $(call metal_netlist,FOLDER,REVISION): the trial's netlist of REVISION as FOLDER/in/trial.v
define metal_netlist
	@INPUT_DB=$(METAL_DIR)/$(2)/trial.odb OUTPUT_NETLIST=$(1)/in/trial_layout.v \
	$(METAL_PIN) laypnr -no_splash -exit tools/equiv_netlist.tcl > $(1)/netlist.log 2>&1 \
	  || { tail -20 $(1)/netlist.log; exit 1; }
	@$(PYTHON) tools/equiv_drop_outputs.py $(1)/in/trial_layout.v $(1)/in/trial.v --top manisa_vds --port scan_out
endef

.PHONY: metal-equiv-base metal-equiv-eco metal-equiv-unpatched
metal-equiv-base metal-equiv-eco: metal-equiv-%: $(METAL_DIR)/%/trial.v $(METAL_RTL_DIR)/patched.stamp
	$(call metal_reference,$(METAL_DIR)/equiv_$*,$(addprefix $(METAL_RTL_DIR)/,$(EQUIV_RTL)))
	$(call metal_netlist,$(METAL_DIR)/equiv_$*,$*)
	@sh tools/equiv_job.sh manisa_vds in/trial.v trial "clk pclk" $(METAL_EQUIV_LIBS) > $(METAL_DIR)/equiv_$*/trial.yaml
	@EQUIV_CPUS=$(METAL_CPUS) EQUIV_THREADS=$(METAL_THREADS) bash tools/equiv_run.sh $(METAL_DIR)/equiv_$* trial 0

metal-equiv-unpatched: $(METAL_DIR)/base/trial.v
	$(call metal_reference,$(METAL_DIR)/equiv_unpatched,$(EQUIV_RTL))
	$(call metal_netlist,$(METAL_DIR)/equiv_unpatched,base)
	@sh tools/equiv_job.sh manisa_vds in/trial.v trial "clk pclk" $(METAL_EQUIV_LIBS) > $(METAL_DIR)/equiv_unpatched/trial.yaml
	@EQUIV_CPUS=$(METAL_CPUS) EQUIV_THREADS=$(METAL_THREADS) bash tools/equiv_run.sh $(METAL_DIR)/equiv_unpatched trial 1

.PHONY: metal
metal: metal-id-base metal-id-eco metal-equiv-base metal-equiv-eco metal-equiv-unpatched
