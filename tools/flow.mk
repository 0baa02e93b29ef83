# LEVELS
empty :=
space := $(empty) $(empty)
comma := ,
LEVEL ?= bank
DESIGN_bank := vds_bank
DESIGN_top := manisa_vds
DESIGN ?= $(DESIGN_$(LEVEL))

# The sources of a level are those of its design description, as sign-off reads them
DESIGN_JSON_bank := designs/vds_bank.json
DESIGN_JSON_top := design.json
DESIGN_JSON := $(DESIGN_JSON_$(LEVEL))
RTL_FILES ?= $(if $(wildcard $(DESIGN_JSON)),\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),\
  $(sort $(wildcard rtl/*.v)))
SYNTH_DIR ?= build/synth/$(DESIGN)
LAYOUT_DIR ?= build/$(DESIGN)
STAGE_DIR ?= flow/$(LEVEL)
# Every level is laid out for the 1 GHz grade, whose layout the 900 MHz grade shares. A grade's constraints
# are its core period file followed by the mode's own, which take the period from it.
GRADE ?= 1ghz
SDC_GRADE := constraints/clk_$(GRADE).sdc
SDC_FUNC ?= $(SDC_GRADE) constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= $(SDC_GRADE) constraints/$(DESIGN)_shift.sdc
SDC_SHARED := $(wildcard constraints/$(DESIGN)_common.sdc) constraints/port_reference.tcl /opt/signoff/sdc.tcl

# Every tool run gets four threads on four pinned cores. Layout stops at a constraint that names nothing and
# at anything else that it would drop or guess.
CPUS ?= 0-3
PIN := taskset -c $(CPUS)
LAYPNR = laypnr -no_splash --no-guess $(LAYPNR_ALLOW)

# LIBRARIES
# Synthesis and layout run at the slow corner. LVT comes first: it gives the units, and flops and clock buffers
# are taken from it. SLVT stays under a quarter of the cells (synthesis reports the share in vt_share.txt).
# The macros have one typical view, which serves every corner.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
MACROS_bank := fakeram_256x128
MACROS_top := fakeram7_2048x39
MACROS := $(MACROS_$(LEVEL))

# $(call corner_libs,CORNER): the cell libraries of every threshold at CORNER (SS, TT or FF), then the macros'
corner_libs = $(foreach vt,$(VT_LIST),\
  $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
LIB_FILES := $(call corner_libs,SS)

# The layout stages read the macros' view from a run-time copy marked as a macro cell. The sign-off helper's
# register search in laypnr knows macros by that mark alone, and without it takes each SRAM's clock pin for a
# register's, where sign-off itself leaves the SRAMs out. The list is expanded late, so that it follows the
# block views that the stages after placement add to LIB_FILES.
MACRO_LIBS := $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)
LAYOUT_MACRO_LIBS := $(foreach macro,$(MACROS),$(LAYOUT_DIR)/libs/$(macro).lib)
LAYOUT_LIB_FILES = $(filter-out $(MACRO_LIBS),$(LIB_FILES)) $(LAYOUT_MACRO_LIBS)

$(LAYOUT_DIR)/libs/%.lib: $(NLDM)/%.lib
	@mkdir -p $(dir $@)
	@sed -e 's/^cell *( *$* *) *{/&\n    is_macro_cell : true;/' $< > $@
	@[ $$(grep -c is_macro_cell $@) = 1 ] || { rm -f $@; echo "$<: no cell line to mark"; exit 1; }
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# BLOCK VIEWS
# The top synthesizes the bank as a black box and places and times it by the bank's abstract and slow view,
# which the bank's own flow writes into its views folder. With BLOCK_LIBS set empty the bank has no arcs,
# and layout lets its missing Liberty cell pass.
BLACKBOXES_top := vds_bank
BANK_VIEW_DIR := build/vds_bank/views
BLOCK_LEFS_top := $(BANK_VIEW_DIR)/vds_bank.lef
BLOCK_LIBS_top := $(BANK_VIEW_DIR)/vds_bank_SS.lib
BLOCK_LEFS := $(BLOCK_LEFS_$(LEVEL))
BLOCK_LIBS ?= $(BLOCK_LIBS_$(LEVEL))
LEF_FILES += $(BLOCK_LEFS)
BLACKBOX_ALLOW = $(if $(and $(filter top,$(LEVEL)),$(if $(strip $(BLOCK_LIBS)),,missing)),ORD-2011)
TIMING_CHECKS = $(if $(BLACKBOX_ALLOW),,clocked timed)

# The views are written with scan_en free, so they hold the arcs of both modes. The top's case analysis on
# scan_en then reaches a pin of the model, which laypnr reports as STA-3793 and lets pass here: the arcs that
# the constant would turn off inside the bank stay timed, which adds paths and hides none.
MODEL_ALLOW_top := STA-3793
LAYPNR_ALLOW = $(if $(strip $(BLACKBOX_ALLOW) $(MODEL_ALLOW_$(LEVEL))),\
  --allow $(subst $(space),$(comma),$(strip $(BLACKBOX_ALLOW) $(MODEL_ALLOW_$(LEVEL)))))

# CELL CHOICE
# DFFHQx4 has no scan twin, and DFFHQN of other sizes would swap to SDFHx1 at another drive, so synthesis
# maps every flop to DFFHQNx1. Flops stay on the first threshold through layout too, so that placement
# repair does not trade their clock-to-output for leakage. Scan flops and clock gates are only instantiated or
# swapped in.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*
OTHER_VT_TAGS := $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)),$(call vt_tag,$(vt)))
DONT_USE_SYNTH := $(DONT_USE_COMMON) DFFHQNx2* DFFHQNx3* $(foreach tag,$(OTHER_VT_TAGS),DFFHQN*_$(tag)) SDF* ICG*
DONT_USE_LAYOUT := $(DONT_USE_COMMON) $(foreach tag,$(OTHER_VT_TAGS),SDFH*_$(tag)) ICG*

SIGNAL_LAYERS_bank := M2-M6
SIGNAL_LAYERS_top := M2-M7
SIGNAL_LAYERS := $(SIGNAL_LAYERS_$(LEVEL))

# Scan chains by clock port: the bank's twelve on clk, the top's own on scan_in[63:48], with chain 63 on pclk
SCAN_CHAINS_bank := clk 0-11
SCAN_CHAINS_top := clk 48-62 pclk 63
SCAN_CHAINS := $(SCAN_CHAINS_$(LEVEL))

# CONTENT STAMPS
# A stage is rebuilt when the content of its inputs or settings changes, not their dates, so a build folder
# handed to a fresh checkout stays valid. A stamp file holds the sums and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

.PHONY: FORCE
FORCE:

# A failed tool run leaves no result behind that a later call would take for a good one
.DELETE_ON_ERROR:

SUMS := $(LAYOUT_DIR)/sums

# SYNTHESIS
NETLIST := $(SYNTH_DIR)/netlist.v
SYNC_FLOPS := $(SYNTH_DIR)/sync_flops.txt

$(SYNTH_DIR)/sums/synth: tools/synth.tcl $(RTL_FILES) $(SDC_FUNC) $(SDC_SHARED) $(BLOCK_LIBS) FORCE
	$(call content_stamp,$(DESIGN) $(LIB_FILES) $(DONT_USE_SYNTH) $(BLACKBOXES_$(LEVEL)))

$(NETLIST) $(SYNC_FLOPS) &: $(SYNTH_DIR)/sums/synth
	@mkdir -p $(SYNTH_DIR)
	@SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC='$(SDC_FUNC)' RTL_FILES='$(RTL_FILES)' \
	LIB_FILES='$(LIB_FILES)' BLOCK_LIBS='$(BLOCK_LIBS)' DONT_USE='$(DONT_USE_SYNTH)' \
	SYNTH_BLACKBOXES='$(BLACKBOXES_$(LEVEL))' \
	$(PIN) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|SLVT share" $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own
LAYOUT_ENV = DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES='$(LAYOUT_LIB_FILES)' BLOCK_LIBS='$(BLOCK_LIBS)' \
  LEF_FILES='$(LEF_FILES)' DONT_USE='$(DONT_USE_LAYOUT)' SDC_FILE='$(SDC_FUNC)' \
  SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(SIGNAL_LAYERS) SYNC_FLOPS=$(SYNC_FLOPS) SCAN_CHAINS='$(SCAN_CHAINS)' \
  SCAN_ORDER=$(LAYOUT_DIR)/scan_chains_placed.txt SCAN_ORDER_TREE=$(LAYOUT_DIR)/scan_chains.txt
SETTINGS = $(LAYOUT_LIB_FILES) $(BLOCK_LIBS) $(LEF_FILES) $(DONT_USE_LAYOUT) $(SIGNAL_LAYERS) $(SCAN_CHAINS)

# $(call layout_stage,NAME,SCRIPT,INPUT,CHECKS): the stage NAME runs STAGE_DIR/SCRIPT on the database INPUT and
# ends with laypnr's CHECKS, and with its timing checks where every cell has a timing view. Every stage reads
# the block views. The recipe's variables are written $$(...), so that they are expanded when the recipe runs
# and see settings made further down this file, not when $(eval) defines the rule.
define layout_stage
$(SUMS)/$(1): $(STAGE_DIR)/$(2) tools/stage.tcl flow/load.tcl flow/checks.tcl $(3) $(SDC_FUNC) $(SDC_SHARED) $(SYNC_FLOPS) $(BLOCK_LEFS) $(BLOCK_LIBS) $(LAYOUT_MACRO_LIBS) FORCE
	$$(call content_stamp,$$(SETTINGS) $(4))

$(LAYOUT_DIR)/$(1).odb: $(SUMS)/$(1)
	@mkdir -p $$(LAYOUT_DIR)/logs
	@echo "$$(DESIGN): $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV) $(if $(filter %.odb,$(3)),INPUT_DB=$(3),NETLIST=$(3)) OUTPUT_DB=$$@ OUTPUT_DEF=$$(LAYOUT_DIR)/$(1).def \
	STAGE_SCRIPT=$$(STAGE_DIR)/$(2) STAGE_CHECKS='$(4) $$(TIMING_CHECKS)' \
	$$(PIN) $$(LAYPNR) -exit tools/stage.tcl > $$(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $$(LAYOUT_DIR)/logs/$(1).log; exit 1; }; \
	echo "$$(DESIGN): $(1) took $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,2_floorplan,floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,3_pdn,pdn.tcl,$(LAYOUT_DIR)/2_floorplan.odb))
$(eval $(call layout_stage,4_scan,scan.tcl,$(LAYOUT_DIR)/3_pdn.odb))
$(eval $(call layout_stage,5_gpl,gpl.tcl,$(LAYOUT_DIR)/4_scan.odb))
$(eval $(call layout_stage,6_dpl,dpl.tcl,$(LAYOUT_DIR)/5_gpl.odb,placement power_grid))

$(LAYOUT_DIR)/6_dpl.def: $(LAYOUT_DIR)/6_dpl.odb

# The scan scripts that each stage sources
$(SUMS)/4_scan: flow/scan_swap.tcl
$(SUMS)/5_gpl: flow/scan_chains.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl $(wildcard $(STAGE_DIR)/trunk_stops.tcl)

# TIMING BY MODE
# The placed design timed with each mode's constraints
$(LAYOUT_DIR)/6_timing_%.rpt: $(LAYOUT_DIR)/6_dpl.odb $(SDC_GRADE) constraints/$(DESIGN)_%.sdc flow/timing.tcl tools/stage.tcl $(SDC_SHARED) $(LAYOUT_MACRO_LIBS)
	@$(LAYOUT_ENV) INPUT_DB=$< SDC_FILE='$(SDC_GRADE) constraints/$(DESIGN)_$*.sdc' STAGE_SCRIPT=flow/timing.tcl STAGE_CHECKS='$(TIMING_CHECKS)' \
	$(PIN) $(LAYPNR) -exit tools/stage.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep -h "^mode" $@

# PICTURE
# laypnr draws nothing, so OpenROAD renders the placed DEF
$(LAYOUT_DIR)/6_dpl.png: $(LAYOUT_DIR)/6_dpl.def flow/picture.tcl
	cd $(LAYOUT_DIR) && LEF_FILES='$(abspath $(LEF_FILES))' INPUT_DEF=6_dpl.def OUTPUT_PNG=6_dpl.png \
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_splash -exit $(CURDIR)/flow/picture.tcl > logs/picture.log 2>&1 \
	  || { tail -20 logs/picture.log; exit 1; }

# BLOCK VIEWS OF THIS LEVEL
# The abstract and one Liberty view a corner, for the level above. Each corner is written in a laypnr session
# of its own, because with several corners loaded every view gets the slow corner's clock-to-output. The
# views come from the routed and filled database with its extracted parasitics and its built clock tree, so
# every arc holds the block's own clock latency and the clock pin carries it as its clock tree path.
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_SOURCE ?= $(LAYOUT_DIR)/10_final.odb
VIEW_SPEF ?= $(LAYOUT_DIR)/final.spef
VIEW_CORNERS := SS TT FF
SDC_VIEWS := $(SDC_GRADE) constraints/$(DESIGN)_views.sdc

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_SOURCE) flow/abstract.tcl
	@mkdir -p $(VIEW_DIR)/logs
	@INPUT_DB=$< OUTPUT_LEF=$@ $(PIN) $(LAYPNR) -exit flow/abstract.tcl > $(VIEW_DIR)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/abstract.log; exit 1; }

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_SOURCE) $(VIEW_SPEF) $(SDC_VIEWS) $(SDC_SHARED) flow/views.tcl flow/load.tcl tools/stage.tcl
	@mkdir -p $(VIEW_DIR)/logs
	@DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES='$(call corner_libs,$*)' DONT_USE='$(DONT_USE_LAYOUT)' \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(SIGNAL_LAYERS) INPUT_DB=$< VIEW_SPEF=$(VIEW_SPEF) SDC_FILE='$(SDC_VIEWS)' \
	VIEW_LIBRARY=$(DESIGN)_$* OUTPUT_LIB=$@ STAGE_SCRIPT=flow/views.tcl STAGE_CHECKS= \
	$(PIN) $(LAYPNR) -exit tools/stage.tcl > $(VIEW_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/logs/views_$*.log; exit 1; }
	@echo "$(DESIGN): $(notdir $@) written"

# EARLY SIGN-OFF
# Constraints and taps of the placed design, by the configuration of this level. GRADE_CONFIG=_1ghz picks
# the 1 GHz grade's configuration of the same layout.
GRADE_CONFIG ?=
early: $(LAYOUT_DIR)/6_dpl.def
	signoff run signoff/$(DESIGN)$(GRADE_CONFIG).toml --early $< --out build/signoff/$(DESIGN)$(GRADE_CONFIG).early

.PHONY: synth floorplan pdn scan gpl dpl timing picture views early
synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
scan: $(LAYOUT_DIR)/4_scan.odb
gpl: $(LAYOUT_DIR)/5_gpl.odb
dpl: $(LAYOUT_DIR)/6_dpl.odb
timing: $(LAYOUT_DIR)/6_timing_func.rpt $(LAYOUT_DIR)/6_timing_shift.rpt
picture: $(LAYOUT_DIR)/6_dpl.png
views: $(VIEW_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)

# TOP LEVEL
# The bank's views come from the bank's own flow, which a sub-make brings up to date. It runs on every call,
# and the content stamps of the top's stages then decide whether anything changed. It names the bank's own
# folders, because folder settings on a top run's command line reach the sub-make too.
ifeq ($(LEVEL),top)
$(BLOCK_LEFS) $(BLOCK_LIBS) &: FORCE
	$(MAKE) -f tools/flow.mk LEVEL=bank SYNTH_DIR=build/synth/vds_bank LAYOUT_DIR=build/vds_bank views
endif

# One global route of the placed top, for its overflow and congestion report
# Limits and pulse width mean nothing before the clock tree, so the probe ends with the timing checks alone.
$(LAYOUT_DIR)/6_congestion.rpt: $(LAYOUT_DIR)/6_dpl.odb flow/top/congestion.tcl tools/stage.tcl
	@$(LAYOUT_ENV) INPUT_DB=$< CONGESTION_REPORT=$@ STAGE_SCRIPT=flow/top/congestion.tcl STAGE_CHECKS='$(TIMING_CHECKS)' \
	$(PIN) $(LAYPNR) -exit tools/stage.tcl > $(LAYOUT_DIR)/logs/6_congestion.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/6_congestion.log; exit 1; }
	@grep -h "Total.*overflow\|^Total" $(LAYOUT_DIR)/logs/6_congestion.log | tail -3

# Static drop of the placed top from feed points on the chip's bump grid
$(LAYOUT_DIR)/reports/ir_VDD.csv: $(LAYOUT_DIR)/6_dpl.odb flow/top/ir_estimate.tcl tools/stage.tcl
	@mkdir -p $(dir $@)
	@$(LAYOUT_ENV) INPUT_DB=$< REPORTS_DIR=$(dir $@) STAGE_SCRIPT=flow/top/ir_estimate.tcl STAGE_CHECKS='$(TIMING_CHECKS)' \
	$(PIN) $(LAYPNR) -exit tools/stage.tcl > $(LAYOUT_DIR)/logs/ir_estimate.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/ir_estimate.log; exit 1; }
	@grep -h "^Net\|Percentage drop" $(LAYOUT_DIR)/logs/ir_estimate.log

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_DIR)/6_dpl.odb
	@$(LAYOUT_ENV) INPUT_DB=$< $(PIN) $(LAYPNR) -exit flow/check_floorplan.tcl

# Spare cell faults planted in a copy of the placed top, which the floorplan check must fail exactly
spare-faults: $(LAYOUT_DIR)/6_dpl.odb
	@mkdir -p $(LAYOUT_DIR)/spare_faults
	@$(LAYOUT_ENV) INPUT_DB=$< OUTPUT_DB=$(LAYOUT_DIR)/spare_faults/6_dpl.odb $(PIN) $(LAYPNR) -exit tests/spare_faults.tcl

.PHONY: congestion ir check-floorplan spare-faults
congestion: $(LAYOUT_DIR)/6_congestion.rpt
ir: $(LAYOUT_DIR)/reports/ir_VDD.csv
include tools/backend.mk

# TREE VIEWS OF THE BANK
# The top's tree stage balances its registers against copies of the bank's slow and fast views whose clock
# tree path arcs carry the mean clock arrival at the bank's registers, timed on the bank's routed layout as
# its views are. The stage reads the true views back after the tree (flow/top/cts.tcl), and laypnr's note
# that the copies and the true views hold the same cell (STA-9719) is let through there.
ifeq ($(LEVEL),top)
BANK_LAYOUT_DIR := build/vds_bank
TREE_BLOCK_LIBS := $(foreach corner,SS FF,$(LAYOUT_DIR)/libs/vds_bank_$(corner)_tree.lib)
$(LAYOUT_DIR)/libs/vds_bank_%_tree.lib: $(BANK_VIEW_DIR)/vds_bank_%.lib $(BANK_LAYOUT_DIR)/10_final.odb $(BANK_LAYOUT_DIR)/final.spef \
  flow/top/bank_tree_view.tcl flow/load.tcl tools/stage.tcl $(SDC_GRADE) constraints/vds_bank_views.sdc constraints/vds_bank_common.sdc
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/logs
	@DESIGN=vds_bank PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE='$(DONT_USE_LAYOUT)' \
	LIB_FILES='$(filter-out $(MACRO_LIBS),$(call corner_libs,$*)) $(foreach macro,$(MACROS_bank),$(NLDM)/$(macro).lib)' \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS_bank) CLOCK_LAYERS=$(SIGNAL_LAYERS_bank) INPUT_DB=$(BANK_LAYOUT_DIR)/10_final.odb \
	VIEW_SPEF=$(BANK_LAYOUT_DIR)/final.spef SDC_FILE='$(SDC_GRADE) constraints/vds_bank_views.sdc' BLOCK_VIEW=$< OUTPUT_LIB=$@ \
	STAGE_SCRIPT=flow/top/bank_tree_view.tcl STAGE_CHECKS= \
	$(PIN) $(LAYPNR) -exit tools/stage.tcl > $(LAYOUT_DIR)/logs/tree_view_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/tree_view_$*.log; exit 1; }
	@grep -h "^bank clock pins\|^max clock tree path" $(LAYOUT_DIR)/logs/tree_view_$*.log
$(SUMS)/7_cts: $(TREE_BLOCK_LIBS)
$(LAYOUT_DIR)/7_cts.odb: private LAYOUT_ENV += TREE_BLOCK_LIBS='$(TREE_BLOCK_LIBS)'
$(LAYOUT_DIR)/7_cts.odb: private LAYPNR_ALLOW += --allow STA-9719
endif
