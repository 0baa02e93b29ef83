# FOLDERS
# The ECO runs on the routed, signed-off base top in ECO_BASE_DIR and writes the ECO revision's layout into
# ECO_DIR. The banks' views and GDS are read as the base built them.
ECO_BASE_DIR ?= build/manisa_vds
ECO_DIR ?= build/manisa_vds_eco
ECO_SIGNOFF_DIR ?= build/signoff/manisa_vds_eco
ECO_BANK_DIR := build/vds_bank
ECO_CPUS ?= 0-3
ECO_THREADS ?= 4
ECO_PIN = taskset -c $(ECO_CPUS)

# LIBRARIES
# Slow and fast cells of every threshold, the map macro's one typical view under a second name for the fast
# corner, and the bank's slow and fast views, as the base's stages after placement read them
ECO_PLATFORM := $(FLOW_HOME)/platforms/asap7
ECO_NLDM := $(ECO_PLATFORM)/lib/NLDM
eco_cells = $(foreach vt,LVT RVT SLVT,\
  $(ECO_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ECO_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ECO_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ECO_SLOW_MACRO := $(ECO_DIR)/libs/fakeram7_2048x39.lib
ECO_FAST_MACRO := $(ECO_DIR)/libs/fakeram7_2048x39_fast.lib
ECO_SLOW_LIBS = $(call eco_cells,SS) $(ECO_SLOW_MACRO) $(ECO_BANK_DIR)/views/vds_bank_SS.lib
ECO_FAST_LIBS = $(call eco_cells,FF) $(ECO_FAST_MACRO) $(ECO_BANK_DIR)/views/vds_bank_FF.lib
ECO_LEFS = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ECO_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_PLATFORM)/lef/fakeram7_2048x39.lef $(ECO_BANK_DIR)/views/vds_bank.lef
ECO_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFH*_R SDFH*_SL ICG*

# Both copies of the macro's view carry the macro mark, as in the base's stages
$(ECO_SLOW_MACRO): $(ECO_NLDM)/fakeram7_2048x39.lib
	@mkdir -p $(dir $@)
	@sed -e 's/^cell *( *fakeram7_2048x39 *) *{/&\n    is_macro_cell : true;/' $< > $@
	@[ $$(grep -c is_macro_cell $@) = 1 ] || { rm -f $@; echo "$<: no cell line to mark"; exit 1; }

$(ECO_FAST_MACRO): $(ECO_NLDM)/fakeram7_2048x39.lib
	@mkdir -p $(dir $@)
	@sed -e '1s/^library *( *fakeram7_2048x39 *)/library (fakeram7_2048x39_fast)/' \
	  -e 's/^cell *( *fakeram7_2048x39 *) *{/&\n    is_macro_cell : true;/' $< > $@
	@head -1 $@ | grep -q '(fakeram7_2048x39_fast)' && [ $$(grep -c is_macro_cell $@) = 1 ] \
	  || { rm -f $@; echo "$<: no library or cell line to change"; exit 1; }

# STAGES
# Each stage runs through the flow's stage.tcl under laypnr's --no-guess, with the ECO's functional
# constraints and the same messages let through as in the base's stages after placement
ECO_SDC_FUNC := constraints/clk_1ghz.sdc constraints/manisa_vds_eco_func.sdc
ECO_SDC_SHIFT := constraints/clk_1ghz.sdc constraints/manisa_vds_eco_shift.sdc
ECO_SHARED := tools/stage.tcl flow/load_corners.tcl flow/top/constraints.tcl flow/summary.tcl $(ECO_SDC_FUNC) \
  constraints/manisa_vds_common.sdc constraints/port_reference.tcl $(ECO_SLOW_MACRO) $(ECO_FAST_MACRO)
ECO_LAYPNR = laypnr -no_splash --no-guess --allow STA-1122 --allow STA-1556 --allow DRT-9890 --allow STA-3793
ECO_ENV = DESIGN=manisa_vds PLATFORM_DIR=$(ECO_PLATFORM) LIB_FILES='$(ECO_SLOW_LIBS)' FAST_LIB_FILES='$(ECO_FAST_LIBS)' \
  DONT_USE='$(ECO_DONT_USE)' SDC_FILE='$(ECO_SDC_FUNC)' SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M2-M7 ECO_THREADS=$(ECO_THREADS)

# $(call eco_stage,NAME,SCRIPT,INPUT,CHECKS): runs SCRIPT on the database INPUT into the rule's target
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "manisa_vds ECO: $(1)"
	@start=$$(date +%s); \
	$(ECO_ENV) INPUT_DB=$(3) OUTPUT_DB=$@ STAGE_SCRIPT=$(2) STAGE_CHECKS='$(4)' $(5) \
	$(ECO_PIN) $(ECO_LAYPNR) -exit tools/stage.tcl > $(ECO_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/$(1).log; exit 1; }; \
	echo "manisa_vds ECO: $(1) took $$(( $$(date +%s) - start )) s"
endef

# The edit moves the feature pins and their buffers, repairs timing against the base's extraction with
# laypnr's repair (tools/eco_repair.tcl) and writes the change list
$(ECO_DIR)/eco_1_edit.odb: $(ECO_BASE_DIR)/10_final.odb $(ECO_BASE_DIR)/final.spef eco/edit.tcl eco/spef_without.py \
  tools/eco_repair.tcl $(ECO_SHARED)
	$(call eco_stage,edit,eco/edit.tcl,$<,placement,BASE_SPEF=$(ECO_BASE_DIR)/final.spef ECO_REPAIR=tools/eco_repair.tcl)
	@grep -h "^feature pins\|^m_feat_tready\|^port buffers\|^cells:\|^wires:\|^eco_" $(ECO_DIR)/logs/edit.log

$(ECO_DIR)/eco_changes.txt: $(ECO_DIR)/eco_1_edit.odb ;

# The frozen check's exceptions are the change list's cells, written into the sign-off configuration
ECO_CONFIG := signoff/manisa_vds_eco_common.toml
.PHONY: eco-except
eco-except: $(ECO_DIR)/eco_changes.txt eco/frozen_except.py
	$(ECO_PIN) python3 eco/frozen_except.py --changes $< --config $(ECO_CONFIG)

$(ECO_DIR)/eco_2_route.odb: $(ECO_DIR)/eco_1_edit.odb eco/route.tcl $(ECO_SHARED)
	$(call eco_stage,route,eco/route.tcl,$<,placement routed route_violations)

# Fill, extraction and the final views are the base's own last stage
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_2_route.odb flow/top/final.tcl $(ECO_SHARED)
	$(call eco_stage,final,flow/top/final.tcl,$<,placement routed route_violations)
	@grep -h "^final:\|^clock slow: all\|^clock fast: all" $(ECO_DIR)/logs/final.log

$(addprefix $(ECO_DIR)/,final.def final.v final.spef): $(ECO_DIR)/final.odb ;

# Port slack by group on the ECO's last stage, as for the base
$(ECO_DIR)/reports/port_slack.tsv: $(ECO_DIR)/final.odb flow/port_slack.tcl $(ECO_SHARED)
	@mkdir -p $(dir $@)
	@$(ECO_ENV) INPUT_DB=$< INPUT_SPEF=$(ECO_DIR)/final.spef OUTPUT_REPORT=$@ \
	STAGE_SCRIPT=flow/port_slack.tcl STAGE_CHECKS='clocked timed' $(ECO_PIN) $(ECO_LAYPNR) -exit tools/stage.tcl > $(ECO_DIR)/logs/port_slack.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/port_slack.log; exit 1; }
	@cat $@

.PHONY: eco-port-slack
eco-port-slack: $(ECO_DIR)/reports/port_slack.tsv

# The ECO adds no flop, so its chains are the base's
$(ECO_DIR)/scan_chains.txt: $(ECO_BASE_DIR)/scan_chains.txt
	cp $< $@

# GDS
# Streamed as the base top is, with each bank instance taking the bank's own GDS
ECO_CELL_GDS = $(foreach vt,L R SL,$(ECO_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py $(ECO_BANK_DIR)/final.gds
	@$(ECO_PIN) $(or $(PYTHON_EXE),python3) flow/merge_gds.py --def $< --tech $(ECO_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(abspath $(ECO_LEFS)) --gds $(ECO_CELL_GDS) --blocks $(ECO_BANK_DIR)/final.gds --empty 'fakeram7_2048x39' \
	  --out $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/gds.log

.PHONY: eco
eco: $(addprefix $(ECO_DIR)/,final.odb final.def final.v final.spef final.gds scan_chains.txt) eco-except

# EQUIVALENCE
# The routed ECO netlist against the RTL, as the top's synthesized netlist is proved. No patch of the RTL
# comes with this ECO, so the reference is the base RTL.
EQUIV_LIBS_eco = $(EQUIV_LIBS_top)
SYNTH_DIR_eco = $(SYNTH_DIR_top)

.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/final.odb
	$(call equiv_inputs,eco,manisa_vds,vds_bank)
	@INPUT_DB=$< OUTPUT_NETLIST=$(EQUIV_DIR)/eco/in/eco_layout.v \
	$(EQUIV_PIN) laypnr -no_splash -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/eco/eco_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/eco/eco_netlist.log; exit 1; }
	@$(PYTHON) tools/equiv_drop_outputs.py $(EQUIV_DIR)/eco/in/eco_layout.v $(EQUIV_DIR)/eco/in/eco.v \
	  --top manisa_vds --port scan_out
	$(call equiv_proof,eco,manisa_vds,eco,clk pclk)

# OWN CHECKS
# Each compares the ECO's routed layout with the base's, or reuses a check of the base on the ECO's netlist
# and on sign-off's extraction of it (signoff run signoff/manisa_vds_eco.toml, into ECO_SIGNOFF_DIR).
ECO_COMPARE = $(ECO_PIN) python3 signoff/own/eco_layout.py
ECO_OWN_CHECKS := eco-own-cells eco-own-flops eco-own-pins eco-own-scan eco-own-clock eco-own-flat eco-own-layout \
  eco-own-released eco-own-id

.PHONY: eco-own $(ECO_OWN_CHECKS)
eco-own-cells:
	$(call own_run,eco_cells,$(ECO_COMPARE) cells --base $(ECO_BASE_DIR)/final.def --eco $(ECO_DIR)/final.def \
	  --changes $(ECO_DIR)/eco_changes.txt)

eco-own-flops:
	$(call own_run,eco_flops,$(ECO_COMPARE) flops --base $(ECO_BASE_DIR)/final.def --eco $(ECO_DIR)/final.def \
	  --base-chains $(ECO_BASE_DIR)/scan_chains.txt --eco-chains $(ECO_DIR)/scan_chains.txt)

eco-own-pins:
	$(call own_run,eco_pins,$(ECO_COMPARE) pins --base $(ECO_BASE_DIR)/final.def --eco $(ECO_DIR)/final.def)

# The chains through the banks come first, as in the base's check
eco-own-scan:
	$(call own_run,scan_eco,$(ECO_PIN) python3 signoff/own/scan_shift.py --design manisa_vds $(OWN_SCAN_LEVEL_bank) \
	  --level manisa_vds $(ECO_SIGNOFF_DIR)/layout/final.v $(ECO_DIR)/scan_chains.txt \
	  --models $(OWN_SCAN_MODELS) --libs $(OWN_CELL_LIBS) --threads $(ECO_THREADS) --build $(OWN_DIR)/scan_eco)

eco-own-clock:
	$(call own_run,clock_eco,BANK_OUT=$(OWN_OUT_bank) TOP_OUT=$(ECO_SIGNOFF_DIR) LEVEL=top CORNER=SS \
	  LIB_FILES='$(call own_libs,SS)' $(ECO_PIN) sta -no_splash -threads $(ECO_THREADS) -exit signoff/own/clock_tree.tcl)

# SLVT share, outline, channels and top signal layer of the ECO layout, by the base's layout script
eco-own-layout:
	$(call own_run,layout_eco,BANK_OUT=$(OWN_OUT_bank) TOP_OUT=$(ECO_SIGNOFF_DIR) LEVEL=top LEF_FILES='$(OWN_TOP_LEFS)' \
	  $(ECO_PIN) laypnr -no_splash -threads $(ECO_THREADS) -exit signoff/own/layout_targets.tcl)

# Die, macros and signal pins, the moved feature pins included, against release 1.1's ECO layout
eco-own-released:
	$(call own_run,released_eco,python3 signoff/own/released_floorplan.py check --def $(ECO_DIR)/final.def \
	  --reference signoff/own/released/manisa_vds_eco.txt)

eco-own-id:
	$(call own_run,id_eco,$(ECO_PIN) python3 signoff/own/id_trace.py --netlist $(ECO_SIGNOFF_DIR)/layout/final.v \
	  --libs $(OWN_CELL_LIBS))

eco-own-flat:
	@failed=0; for grade in $(OWN_GRADES); do for run in func_SS shift_SS func_FF shift_FF; do \
	  $(OWN_MAKE) own-flat-run LEVEL=top MODE=eco_$${run%_*} CORNER=$${run#*_} GRADE=$$grade OWN_OUT_top=$(ECO_SIGNOFF_DIR) \
	    OWN_CPUS=$(ECO_CPUS) OWN_THREADS=$(ECO_THREADS) || failed=1; \
	done; done; exit $$failed

eco-own:
	@failed=""; for check in $(ECO_OWN_CHECKS); do $(OWN_MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO: failed$$failed"; exit 1; fi; \
	echo "own checks of the ECO: all passed"

# PICTURES
# The routed ECO layout whole, and its northeast corner with the feature pins on the east edge
ECO_PICTURE_CPUS ?= $(ECO_CPUS)
$(ECO_DIR)/final.png: $(ECO_DIR)/final.def flow/routed_picture.tcl
	cd $(ECO_DIR) && LEF_FILES='$(abspath $(ECO_LEFS))' INPUT_DEF=final.def OUTPUT_PNG=final.png \
	QT_QPA_PLATFORM=offscreen taskset -c $(ECO_PICTURE_CPUS) openroad -no_splash -exit $(CURDIR)/flow/routed_picture.tcl \
	  > logs/final_picture.log 2>&1 || { tail -20 logs/final_picture.log; exit 1; }

$(ECO_DIR)/corner.png: $(ECO_DIR)/final.def flow/routed_picture.tcl
	cd $(ECO_DIR) && LEF_FILES='$(abspath $(ECO_LEFS))' INPUT_DEF=final.def OUTPUT_PNG=corner.png \
	PICTURE_AREA='345 255 425.682 319.14' PICTURE_RESOLUTION=0.02 \
	QT_QPA_PLATFORM=offscreen taskset -c $(ECO_PICTURE_CPUS) openroad -no_splash -exit $(CURDIR)/flow/routed_picture.tcl \
	  > logs/corner_picture.log 2>&1 || { tail -20 logs/corner_picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.png $(ECO_DIR)/corner.png
