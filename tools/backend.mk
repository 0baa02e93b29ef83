# STAGES AFTER PLACEMENT
# Clock tree, global route, detailed route and final, each on the database of the one before. From the tree on
# the stages load the fast libraries beside the slow ones, so hold is repaired at both corners. The macro has
# one typical view. The timer takes no library twice, so the fast corner reads a run-time copy of it under
# another library name, marked as a macro cell like the slow corner's copy.
FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(LAYOUT_DIR)/libs/$(macro)_fast.lib)
FAST_BLOCK_LIBS_top := $(BANK_VIEW_DIR)/vds_bank_FF.lib
FAST_LIB_FILES := $(filter-out $(MACRO_LIBS),$(subst _SS_,_FF_,$(LIB_FILES))) $(FAST_MACRO_LIBS) \
  $(FAST_BLOCK_LIBS_$(LEVEL))
LAYOUT_ENV += FAST_LIB_FILES='$(FAST_LIB_FILES)'
BACKEND_SHARED := flow/load_corners.tcl flow/summary.tcl $(FAST_LIB_FILES)

$(LAYOUT_DIR)/libs/%_fast.lib: $(NLDM)/%.lib
	@mkdir -p $(dir $@)
	@sed -e '1s/^library *( *$* *)/library ($*_fast)/' -e 's/^cell *( *$* *) *{/&\n    is_macro_cell : true;/' $< > $@
	@head -1 $@ | grep -q '($*_fast)' && [ $$(grep -c is_macro_cell $@) = 1 ] || { rm -f $@; echo "$<: no library or cell line to change"; exit 1; }

# The fast RVT library of simple gates has one more arc group on XOR and XNOR than the slow one. The timer
# passes it by (STA-1122) and times those cells by their conditional arcs, so the message is let through.
# laypnr's closing checks name no corner and take the first, the slow one (STA-1556). The router keeps no
# metal density (DRT-9890), which is left to the decks.
$(eval $(call layout_stage,7_cts,cts.tcl,$(LAYOUT_DIR)/6_dpl.odb,placement))
$(eval $(call layout_stage,8_grt,grt.tcl,$(LAYOUT_DIR)/7_cts.odb,placement))
$(eval $(call layout_stage,9_drt,drt.tcl,$(LAYOUT_DIR)/8_grt.odb,placement routed route_violations))
$(eval $(call layout_stage,10_final,final.tcl,$(LAYOUT_DIR)/9_drt.odb,placement routed route_violations))
BACKEND_STAGES := 7_cts 8_grt 9_drt 10_final
$(SUMS)/7_cts: flow/scan_chains.tcl flow/scan_order.tcl
$(addprefix $(SUMS)/,$(BACKEND_STAGES)): $(BACKEND_SHARED) $(wildcard $(STAGE_DIR)/constraints.tcl)
$(foreach stage,$(BACKEND_STAGES),$(LAYOUT_DIR)/$(stage).odb): LAYPNR_ALLOW += --allow STA-1122 --allow STA-1556 --allow DRT-9890

# At the top the slow libraries of these stages take the bank's slow view, and the fast ones its fast view
$(foreach stage,$(BACKEND_STAGES),$(LAYOUT_DIR)/$(stage).odb): private LIB_FILES += $(BLOCK_LIBS)

FINAL_FILES := $(addprefix $(LAYOUT_DIR)/,final.def final.v final.spef)
$(FINAL_FILES): $(LAYOUT_DIR)/10_final.odb ;

# PORT SLACK BY GROUP
# The worst setup at the slow corner and hold at the fast one of each port group, as the last stage times
# them, for the correlation with sign-off's figures
$(LAYOUT_DIR)/reports/port_slack.tsv: $(LAYOUT_DIR)/10_final.odb $(LAYOUT_DIR)/final.spef flow/port_slack.tcl $(BACKEND_SHARED)
	@mkdir -p $(dir $@)
	@$(LAYOUT_ENV) LIB_FILES='$(LAYOUT_LIB_FILES) $(BLOCK_LIBS)' INPUT_DB=$< INPUT_SPEF=$(LAYOUT_DIR)/final.spef OUTPUT_REPORT=$@ \
	STAGE_SCRIPT=flow/port_slack.tcl STAGE_CHECKS='$(TIMING_CHECKS)' $(PIN) $(LAYPNR) --allow STA-1122 --allow STA-1556 -exit tools/stage.tcl > $(LAYOUT_DIR)/logs/port_slack.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/port_slack.log; exit 1; }
	@cat $@

.PHONY: port-slack
port-slack: $(LAYOUT_DIR)/reports/port_slack.tsv

# GDS
# KLayout streams the routed DEF with the platform's layer map and puts in the kit's cell layouts as
# instances, and at the top each bank instance takes the bank's own GDS as its cell. The SRAMs have no layout
# in the kit and stay empty cells. The script stops at any via of the
# LEFs that the DEF names and the GDS lacks, since a DEF read without the technology LEF loses its vias with
# a warning only.
empty :=
space := $(empty) $(empty)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
BLOCK_GDS_top := build/vds_bank/final.gds
BLOCK_GDS := $(BLOCK_GDS_$(LEVEL))
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py $(BLOCK_GDS)
	@$(PIN) $(KLAYOUT_PYTHON) flow/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(LEF_FILES)) --gds $(CELL_GDS) $(if $(BLOCK_GDS),--blocks $(BLOCK_GDS)) --empty '$(subst $(space),|,$(MACROS))' \
	  --out $@ > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/logs/gds.log

# PICTURE OF THE ROUTED LAYOUT
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/routed_picture.tcl
	cd $(LAYOUT_DIR) && LEF_FILES='$(abspath $(LEF_FILES))' INPUT_DEF=final.def OUTPUT_PNG=final.png \
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -exit $(CURDIR)/flow/routed_picture.tcl > logs/final_picture.log 2>&1 \
	  || { tail -20 logs/final_picture.log; exit 1; }

# FULL SIGN-OFF
# Takes tens of minutes and tens of GB: run it alone
SIGNOFF_JOBS ?= 8
full-signoff: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	$(PIN) signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(DESIGN)

.PHONY: cts grt drt final gds final-picture full-signoff
cts: $(LAYOUT_DIR)/7_cts.odb
grt: $(LAYOUT_DIR)/8_grt.odb
drt: $(LAYOUT_DIR)/9_drt.odb
final: $(LAYOUT_DIR)/10_final.odb
gds: $(LAYOUT_DIR)/final.gds
final-picture: $(LAYOUT_DIR)/final.png

# TOP LEVEL
# The bank's fast view comes from the same sub-make as its slow one. The top's clock trunk to the bank pins is
# built by hand and kept from the tree builder, which says so for the net at the pins (CTS-9354). The repair
# after detailed routing asks for an antenna check, which the technology LEF cannot give (ANT-9700).
ifeq ($(LEVEL),top)
$(FAST_BLOCK_LIBS_top): $(BLOCK_LIBS) ;
$(LAYOUT_DIR)/7_cts.odb: private LAYPNR_ALLOW += --allow CTS-9354
$(SUMS)/8_grt: tools/top_repair.tcl
$(LAYOUT_DIR)/8_grt.odb: private LAYOUT_ENV += TOOL_SETTINGS=tools/top_repair.tcl
$(SUMS)/9_drt: tools/top_routed_repair.tcl
$(LAYOUT_DIR)/9_drt.odb: private LAYOUT_ENV += TOOL_SETTINGS=tools/top_routed_repair.tcl
$(LAYOUT_DIR)/9_drt.odb: private LAYPNR_ALLOW += --allow ANT-9700
endif
