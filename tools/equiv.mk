PYTHON ?= python3
EQUIV_DIR := build/equiv
EQUIV_CPUS ?= 8-11
EQUIV_WALL ?= 600
EQUIV_THREADS ?= 4
export EQUIV_CPUS EQUIV_WALL EQUIV_THREADS
EQUIV_PIN = taskset -c $(EQUIV_CPUS)

# LIBRARIES
# The same slow corner libraries as synthesis, since only the cell functions count here
EQUIV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(EQUIV_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQUIV_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
EQUIV_LIBS_bank = $(EQUIV_CELL_LIBS) $(EQUIV_NLDM)/fakeram_256x128.lib
EQUIV_LIBS_top = $(EQUIV_CELL_LIBS) $(EQUIV_NLDM)/fakeram7_2048x39.lib
EQUIV_LIBS_fault = $(EQUIV_LIBS_bank)

EQUIV_RTL = $(sort $(wildcard rtl/*.v))

# FLOW FOLDERS
SYNTH_DIR_bank ?= build/synth/vds_bank
SYNTH_DIR_top ?= build/synth/manisa_vds
SYNTH_DIR_fault = $(SYNTH_DIR_bank)
LAYOUT_DIR_bank ?= build/vds_bank
BANK_PLACED_DB = $(LAYOUT_DIR_bank)/5_gpl.odb
BANK_FLOW = $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=bank CPUS=$(EQUIV_CPUS) \
  SYNTH_DIR=$(SYNTH_DIR_bank) LAYOUT_DIR=$(LAYOUT_DIR_bank)
TOP_FLOW = $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=top CPUS=$(EQUIV_CPUS) SYNTH_DIR=$(SYNTH_DIR_top)

# REFERENCE, STAGES AND NETLIST
# $(call equiv_inputs,LEVEL,DESIGN,BLACKBOXES) fills build/equiv/LEVEL/in. The macros are library cells without
# a function, so they are compared at their pins. The RTL ties the scan outputs low while layout ends the
# chains on them, so they are taken off both sides.
define equiv_inputs
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@$(EQUIV_PIN) gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) $(addprefix --blackbox ,$(3)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/in/findings.txt --threads $(EQUIV_THREADS) \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	@grep -h '^\(x\|z\|undriven\|latch\|full_case\|parallel_case\) ' $(EQUIV_DIR)/$(1)/in/findings.txt \
	  | sed 's/^/$(2) reference finding: /' || true
	@cp -r $(SYNTH_DIR_$(1))/stages $(EQUIV_DIR)/$(1)/in/stages
	@$(PYTHON) tools/equiv_drop_outputs.py $(SYNTH_DIR_$(1))/netlist.v $(EQUIV_DIR)/$(1)/in/synth.v \
	  --top $(2) --port scan_out
endef

# PLACED NETLIST
define equiv_placed
	@INPUT_DB=$(BANK_PLACED_DB) OUTPUT_NETLIST=$(EQUIV_DIR)/$(1)/in/gpl_layout.v \
	$(EQUIV_PIN) laypnr -no_splash -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/$(1)/gpl_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/gpl_netlist.log; exit 1; }
	@$(PYTHON) tools/equiv_drop_outputs.py $(EQUIV_DIR)/$(1)/in/gpl_layout.v $(EQUIV_DIR)/$(1)/in/gpl.v \
	  --top vds_bank --port scan_out
endef

# ONE PROOF
# $(call equiv_proof,LEVEL,DESIGN,NAME,CLOCKS[,EXIT]) proves in/NAME.v, and passes on exit 0 unless told otherwise
define equiv_proof
	@sh tools/equiv_job.sh $(2) in/$(3).v $(3) "$(4)" $(EQUIV_LIBS_$(1)) > $(EQUIV_DIR)/$(1)/$(3).yaml
	@bash tools/equiv_run.sh $(EQUIV_DIR)/$(1) $(3) $(or $(5),0)
endef

.PHONY: equiv bank-equiv top-equiv equiv-fault
equiv: bank-equiv top-equiv

# BANK
# Synthesis and, where the bank was placed before, the layout stages are brought up to date first, since a
# netlist of older RTL fails the proof.
bank-equiv:
	@$(BANK_FLOW) synth
	@if [ -e $(BANK_PLACED_DB) ]; then $(BANK_FLOW) gpl; fi
	$(call equiv_inputs,bank,vds_bank,)
	$(call equiv_proof,bank,vds_bank,synth,clk)
ifneq ($(wildcard $(BANK_PLACED_DB)),)
	$(call equiv_placed,bank)
	$(call equiv_proof,bank,vds_bank,gpl,clk)
else
	@echo "bank-equiv: no placed database $(BANK_PLACED_DB) yet, so only the synthesized netlist was proved" \
	  | tee -a $(EQUIV_DIR)/bank/results.txt
endif

# TOP
# Two clocks turn the control rule off, so crossings and clock glitches are left to the crossing check
top-equiv:
	@$(TOP_FLOW) synth
	$(call equiv_inputs,top,manisa_vds,vds_bank)
	$(call equiv_proof,top,manisa_vds,synth,clk pclk)

# FAULT
# One AND2 gate in the cone of the bank's reduced feature row becomes an OR2, and the proof has to end in exit 1
equiv-fault:
	@$(BANK_FLOW) synth
	@if [ -e $(BANK_PLACED_DB) ]; then $(BANK_FLOW) gpl; fi
	$(call equiv_inputs,fault,vds_bank,)
ifneq ($(wildcard $(BANK_PLACED_DB)),)
	$(call equiv_placed,fault)
	@$(PYTHON) tools/equiv_fault.py $(EQUIV_DIR)/fault/in/gpl.v $(EQUIV_DIR)/fault/in/fault.v --registers u_reduce.w_row
else
	@$(PYTHON) tools/equiv_fault.py $(EQUIV_DIR)/fault/in/synth.v $(EQUIV_DIR)/fault/in/fault.v --registers u_reduce.w_row
endif
	$(call equiv_proof,fault,vds_bank,fault,clk,1)
