# HAND-OFF VIEWS
# make handoff-base and make handoff-eco write each revision's views into build/handoff/REVISION/, a folder
# for the top and one for the bank, and check them. The ECO freezes the bank, so the ECO revision links the
# base revision's bank views. Every tool runs on two pinned cores with two threads.
HANDOFF_DIR := build/handoff
HANDOFF_CPUS ?= 8-9
HANDOFF_THREADS ?= 2
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_LAYPNR = $(HANDOFF_PIN) laypnr -no_splash -threads $(HANDOFF_THREADS) --no-guess
HANDOFF_STA = $(HANDOFF_PIN) sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD = $(HANDOFF_PIN) openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
handoff_space := $() $()
handoff_comma := ,

# LIBRARIES
# $(call handoff_cell_libs,CORNER): every threshold's cells at CORNER
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_NLDM := $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_TECH_LEF := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CORNERS := SS TT FF
handoff_cell_libs = $(foreach vt,LVT RVT SLVT,\
  $(HANDOFF_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The SRAMs have one typical view, which serves every corner. The SDC sessions load every corner and read it
# from run-time copies, each marked as a macro cell, because the sign-off helper's register search in laypnr
# knows macros only by that mark and would take an SRAM's clock pin for a register's, where sign-off itself
# leaves the SRAMs out. The copies after the first corner's are named for their corner, since the timer takes
# no library twice.
define handoff_macro_copy
$(HANDOFF_DIR)/libs/$(1)/%.lib: $(HANDOFF_NLDM)/%.lib
	@mkdir -p $$(dir $$@)
	@sed -e '1s/^library *( *$$* *)/library ($$*$(2))/' -e 's/^cell *( *$$* *) *{/&\n    is_macro_cell : true;/' $$< > $$@
	@head -1 $$@ | grep -q '($$*$(2))' && [ $$$$(grep -c is_macro_cell $$@) = 1 ] \
	  || { rm -f $$@; echo "$$<: no library or cell line to change"; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_macro_copy,$(corner),$(if $(filter-out $(firstword $(HANDOFF_CORNERS)),$(corner)),_$(corner)))))

# FOLDERS
# One key for each folder of views: the bank, and the top of each revision. The top's files carry the revision
# in their names, and its Liberty in its library name; the cell stays manisa_vds.
HANDOFF_KEYS := bank base eco

HANDOFF_DESIGN_bank := vds_bank
HANDOFF_OUT_bank := $(HANDOFF_DIR)/base/vds_bank
HANDOFF_STEM_bank := vds_bank
HANDOFF_DB_bank ?= build/vds_bank/10_final.odb
HANDOFF_DEF_bank ?= build/vds_bank/final.def
HANDOFF_GDS_bank ?= build/vds_bank/final.gds
HANDOFF_SIGNOFF_bank ?= build/signoff/vds_bank
HANDOFF_MACROS_bank := fakeram_256x128
HANDOFF_VIEWS_SDC_bank := constraints/clk_900mhz.sdc constraints/vds_bank_views.sdc
HANDOFF_SDC_func_bank := constraints/clk_900mhz.sdc constraints/vds_bank_func.sdc
HANDOFF_SDC_shift_bank := constraints/clk_900mhz.sdc constraints/vds_bank_shift.sdc

HANDOFF_DESIGN_base := manisa_vds
HANDOFF_OUT_base := $(HANDOFF_DIR)/base/manisa_vds
HANDOFF_STEM_base := manisa_vds_base
HANDOFF_DB_base ?= build/manisa_vds/10_final.odb
HANDOFF_DEF_base ?= build/manisa_vds/final.def
HANDOFF_GDS_base ?= build/manisa_vds/final.gds
HANDOFF_SIGNOFF_base ?= build/signoff/manisa_vds
HANDOFF_SDC_func_base := constraints/clk_900mhz.sdc constraints/manisa_vds_func.sdc
HANDOFF_SDC_shift_base := constraints/clk_900mhz.sdc constraints/manisa_vds_shift.sdc

# The ECO stage writes its routed top and its sign-off run under these names
HANDOFF_ECO_LAYOUT ?= build/manisa_vds_eco
HANDOFF_DESIGN_eco := manisa_vds
HANDOFF_OUT_eco := $(HANDOFF_DIR)/eco/manisa_vds
HANDOFF_STEM_eco := manisa_vds_eco
HANDOFF_DB_eco ?= $(HANDOFF_ECO_LAYOUT)/final.odb
HANDOFF_DEF_eco ?= $(HANDOFF_ECO_LAYOUT)/final.def
HANDOFF_GDS_eco ?= $(HANDOFF_ECO_LAYOUT)/final.gds
HANDOFF_SIGNOFF_eco ?= build/signoff/manisa_vds_eco
HANDOFF_SDC_func_eco ?= constraints/clk_900mhz.sdc constraints/manisa_vds_eco_func.sdc
HANDOFF_SDC_shift_eco ?= constraints/clk_900mhz.sdc constraints/manisa_vds_eco_shift.sdc

# Both tops read the bank's hand-off view of the same corner. Their functional case analysis on scan_en
# reaches a pin of that view, which is let pass (STA-3793): the bank's views hold the arcs of both modes.
$(foreach key,base eco,\
  $(eval HANDOFF_MACROS_$(key) := fakeram7_2048x39)\
  $(eval HANDOFF_VIEWS_SDC_$(key) := constraints/clk_900mhz.sdc constraints/manisa_vds_views.sdc)\
  $(eval HANDOFF_BLOCK_$(key) := $(HANDOFF_OUT_bank)/vds_bank_CORNER.lib)\
  $(eval HANDOFF_ALLOW_$(key) := STA-3793))

# GRADES
# Every folder holds Liberty and SDC for each grade of its one layout: the 900 MHz files keep their names, the
# 1 GHz files carry _1ghz. Each grade's constraints are those of the 900 MHz grade with the other period file.
handoff_1ghz = $(subst clk_900mhz,clk_1ghz,$(1))
$(foreach key,$(HANDOFF_KEYS),\
  $(eval HANDOFF_VIEWS_SDC_1ghz_$(key) := $(call handoff_1ghz,$(HANDOFF_VIEWS_SDC_$(key))))\
  $(eval HANDOFF_SDC_1ghz_func_$(key) := $(call handoff_1ghz,$(HANDOFF_SDC_func_$(key))))\
  $(eval HANDOFF_SDC_1ghz_shift_$(key) := $(call handoff_1ghz,$(HANDOFF_SDC_shift_$(key)))))

# Port edges as the pin table of doc/integration.rst gives them. The ECO moves the feature stream east.
HANDOFF_EDGES_base := s_child_*=west m_feat_*=north m_map_*=south scan_*=south clk=south rst_n=south \
  pclk=south presetn=south paddr*=south psel=south penable=south pwrite=south pwdata*=south prdata*=south \
  pready=south pslverr=south
HANDOFF_EDGES_eco := $(subst m_feat_*=north,m_feat_*=east,$(HANDOFF_EDGES_base))

# The fast library of simple RVT gates has one arc group more on XOR and XNOR than the slow one, which the
# timer passes by (STA-1122) when the corners are loaded together
HANDOFF_CORNERS_ALLOW := STA-1122

# $(call handoff_libs,KEY,CORNER): the cells, macros and bank view that KEY reads at CORNER alone.
# $(call handoff_corner_libs,KEY,CORNER): the same in a session of all corners, with the macros' marked copies.
handoff_block = $(subst CORNER,$(2),$(HANDOFF_BLOCK_$(1)))
handoff_libs = $(call handoff_cell_libs,$(2)) $(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF_NLDM)/$(macro).lib) \
  $(call handoff_block,$(1),$(2))
handoff_corner_libs = $(call handoff_cell_libs,$(2)) $(call handoff_block,$(1),$(2)) \
  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF_DIR)/libs/$(2)/$(macro).lib)
handoff_allow = $(if $(strip $(1)),--allow $(subst $(handoff_space),$(handoff_comma),$(strip $(1))))

# $(call handoff_run,LOG,COMMAND,OUTPUTS): runs one tool into its log and removes the OUTPUTS when it fails,
# so that a later call does not take a part for a whole
define handoff_run
	@mkdir -p $(dir $(1)) $(dir $(firstword $(3)))
	@$(2) > $(1) 2>&1 || { rm -f $(3); tail -20 $(1); exit 1; }
endef

# VIEWS OF ONE FOLDER
# $(call handoff_views,KEY); the recipes' variables are written $$(...), to be expanded when the rule is made
define handoff_views
HANDOFF_PREFIX_$(1) := $(HANDOFF_OUT_$(1))/$(HANDOFF_STEM_$(1))
HANDOFF_LOGS_$(1) := $(dir $(HANDOFF_OUT_$(1)))logs/$(HANDOFF_STEM_$(1))
HANDOFF_SPEF_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT_$(1))/$(HANDOFF_STEM_$(1))_$(corner).spef)
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_OUT_$(1))/$(HANDOFF_STEM_$(1)),.gds .lef .v .pg.v _pins.csv _func.sdc _shift.sdc \
  _1ghz_func.sdc _1ghz_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _1ghz_$(corner).lib _$(corner).spef))

# GDS
$$(HANDOFF_PREFIX_$(1)).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(dir $$@)
	cp -f $$< $$@

# ABSTRACT
$$(HANDOFF_PREFIX_$(1)).lef: $(HANDOFF_DB_$(1)) flow/abstract.tcl
	$$(call handoff_run,$$(HANDOFF_LOGS_$(1))_lef.log,INPUT_DB=$$< OUTPUT_LEF=$$@ $$(HANDOFF_LAYPNR) -exit flow/abstract.tcl,$$@)
	@echo "$$(notdir $$@) written"

# NETLISTS
$$(HANDOFF_PREFIX_$(1)).v $$(HANDOFF_PREFIX_$(1)).pg.v &: $(HANDOFF_DB_$(1)) flow/handoff/netlist.tcl
	$$(call handoff_run,$$(HANDOFF_LOGS_$(1))_netlist.log,INPUT_DB=$$< OUTPUT_NETLIST=$$(HANDOFF_PREFIX_$(1)).v \
	  OUTPUT_PG_NETLIST=$$(HANDOFF_PREFIX_$(1)).pg.v $$(HANDOFF_LAYPNR) -exit flow/handoff/netlist.tcl,$$(HANDOFF_PREFIX_$(1)).v $$(HANDOFF_PREFIX_$(1)).pg.v)
	@echo "$$(notdir $$(HANDOFF_PREFIX_$(1))).v and .pg.v written"

# PIN TABLE
$$(HANDOFF_PREFIX_$(1))_pins.csv: $(HANDOFF_DB_$(1)) flow/handoff/pins.tcl
	$$(call handoff_run,$$(HANDOFF_LOGS_$(1))_pins.log,INPUT_DB=$$< OUTPUT_CSV=$$@ $$(HANDOFF_LAYPNR) -exit flow/handoff/pins.tcl,$$@)
	@echo "$$(notdir $$@) written"

# PARASITICS
# There is one extraction rule set, so the corners' files are the same. They are sign-off's extraction where
# sign-off ran on this layout, else laypnr's with the platform's rules and resistances. Sign-off sums its
# inputs only when it ends, so its run must also have read the DEF after the DEF was written.
$$(HANDOFF_SPEF_$(1)) &: $(HANDOFF_DB_$(1)) $(HANDOFF_DEF_$(1)) flow/handoff/extract.tcl \
  $(wildcard $(HANDOFF_SIGNOFF_$(1))/report.json $(HANDOFF_SIGNOFF_$(1))/layout/final.def $(HANDOFF_SIGNOFF_$(1))/parasitics/*.spef)
	@mkdir -p $$(dir $$@) $$(dir $$(HANDOFF_LOGS_$(1)))
	@sum=$$$$(sha256sum < $(HANDOFF_DEF_$(1)) | cut -c1-64); \
	if [ -f $(HANDOFF_SIGNOFF_$(1))/parasitics/SS.spef ] && grep -qs "\"$$$$sum\"" $(HANDOFF_SIGNOFF_$(1))/report.json \
	  && [ $(HANDOFF_SIGNOFF_$(1))/layout/final.def -nt $(HANDOFF_DEF_$(1)) ]; then \
	  echo "$(HANDOFF_STEM_$(1)): parasitics of $(HANDOFF_SIGNOFF_$(1))"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp -f $(HANDOFF_SIGNOFF_$(1))/parasitics/$$$$corner.spef $$(HANDOFF_PREFIX_$(1))_$$$$corner.spef || exit 1; \
	  done; \
	else \
	  echo "$(HANDOFF_STEM_$(1)): no sign-off extraction of this layout, extracting"; \
	  INPUT_DB=$(HANDOFF_DB_$(1)) PLATFORM_DIR=$(HANDOFF_PLATFORM) OUTPUT_SPEF=$$(HANDOFF_PREFIX_$(1))_SS.spef \
	    $$(HANDOFF_LAYPNR) -exit flow/handoff/extract.tcl > $$(HANDOFF_LOGS_$(1))_extract.log 2>&1 \
	    || { rm -f $$(HANDOFF_SPEF_$(1)); tail -20 $$(HANDOFF_LOGS_$(1))_extract.log; exit 1; }; \
	  for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
	    cp -f $$(HANDOFF_PREFIX_$(1))_SS.spef $$(HANDOFF_PREFIX_$(1))_$$$$corner.spef || exit 1; \
	  done; \
	fi

# LIBERTY
# One laypnr session a corner, since with several corners loaded every view gets the slow corner's clock to
# output. The routed database is timed on its extracted wires through its built tree, from the views SDC.
$$(HANDOFF_PREFIX_$(1))_%.lib: $(HANDOFF_DB_$(1)) $$(HANDOFF_PREFIX_$(1))_%.spef $(HANDOFF_VIEWS_SDC_$(1)) \
  flow/handoff/liberty.tcl $(subst CORNER,%,$(HANDOFF_BLOCK_$(1)))
	$$(call handoff_run,$$(HANDOFF_LOGS_$(1))_lib_$$*.log,LIB_FILES='$$(call handoff_libs,$(1),$$*)' \
	  INPUT_DB=$$< INPUT_SPEF=$$(word 2,$$^) SDC_FILE='$(HANDOFF_VIEWS_SDC_$(1))' DESIGN=$(HANDOFF_DESIGN_$(1)) \
	  LIBRARY_NAME=$(HANDOFF_STEM_$(1))_$$* OUTPUT_LIB=$$@ THREADS=$$(HANDOFF_THREADS) \
	  $$(HANDOFF_LAYPNR) $$(call handoff_allow,$(HANDOFF_ALLOW_$(1))) -exit flow/handoff/liberty.tcl,$$@)
	@echo "$$(notdir $$@) written"

# The 1 GHz grade's Liberty, from its views SDC, with the bank's view of the same grade
$$(HANDOFF_PREFIX_$(1))_1ghz_%.lib: $(HANDOFF_DB_$(1)) $$(HANDOFF_PREFIX_$(1))_%.spef $(HANDOFF_VIEWS_SDC_1ghz_$(1)) \
  flow/handoff/liberty.tcl $(subst CORNER,1ghz_%,$(HANDOFF_BLOCK_$(1)))
	$$(call handoff_run,$$(HANDOFF_LOGS_$(1))_lib_1ghz_$$*.log,LIB_FILES='$$(call handoff_cell_libs,$$*) \
	  $(foreach macro,$(HANDOFF_MACROS_$(1)),$(HANDOFF_NLDM)/$(macro).lib) $$(subst CORNER,1ghz_$$*,$(HANDOFF_BLOCK_$(1)))' \
	  INPUT_DB=$$< INPUT_SPEF=$$(word 2,$$^) SDC_FILE='$(HANDOFF_VIEWS_SDC_1ghz_$(1))' DESIGN=$(HANDOFF_DESIGN_$(1)) \
	  LIBRARY_NAME=$(HANDOFF_STEM_$(1))_1ghz_$$* OUTPUT_LIB=$$@ THREADS=$$(HANDOFF_THREADS) \
	  $$(HANDOFF_LAYPNR) $$(call handoff_allow,$(HANDOFF_ALLOW_$(1))) -exit flow/handoff/liberty.tcl,$$@)
	@echo "$$(notdir $$@) written"

# SDC BY MODE
# Written from a session of all corners, so that late budgets refer to the register nearest the slow corner's
# mean clock arrival and early budgets to the one nearest the fast corner's (constraints/port_reference.tcl)
HANDOFF_SDC_LIBS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_libs,$(1),$(corner)))
$$(HANDOFF_PREFIX_$(1))_%.sdc: $(HANDOFF_DB_$(1)) /opt/signoff/sdc.tcl constraints/port_reference.tcl flow/handoff/sdc.tcl $$(HANDOFF_SPEF_$(1)) \
  $$(filter $(HANDOFF_DIR)/%,$$(HANDOFF_SDC_LIBS_$(1)))
	$$(call handoff_run,$$(HANDOFF_LOGS_$(1))_sdc_$$*.log,CORNERS='$(HANDOFF_CORNERS)' \
	  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)='$(call handoff_corner_libs,$(1),$(corner))' \
	    SPEF_$(corner)=$(HANDOFF_OUT_$(1))/$(HANDOFF_STEM_$(1))_$(corner).spef) \
	  LIBRARY_COPIES='$(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNERS)),$(addsuffix _$(corner),$(HANDOFF_MACROS_$(1))))' \
	  INPUT_DB=$$< SDC_FILE='$$(HANDOFF_SDC_$$*_$(1))' OUTPUT_SDC=$$@ THREADS=$$(HANDOFF_THREADS) \
	  $$(HANDOFF_LAYPNR) $$(call handoff_allow,$(HANDOFF_ALLOW_$(1)) $(HANDOFF_CORNERS_ALLOW)) -exit flow/handoff/sdc.tcl,$$@)
	@echo "$$(notdir $$@) written"
$$(HANDOFF_PREFIX_$(1))_func.sdc: $(HANDOFF_SDC_func_$(1))
$$(HANDOFF_PREFIX_$(1))_shift.sdc: $(HANDOFF_SDC_shift_$(1))
$$(HANDOFF_PREFIX_$(1))_1ghz_func.sdc: $(HANDOFF_SDC_1ghz_func_$(1))
$$(HANDOFF_PREFIX_$(1))_1ghz_shift.sdc: $(HANDOFF_SDC_1ghz_shift_$(1))

# CHECKS
# The pin table against the netlist's ports and the pin table of the integration notes, each Liberty view and
# the abstract against the pin table, and each grade's and mode's SDC read back in sta on the netlist at the
# slow corner.
# The log is kept only when every check passes.
$$(HANDOFF_LOGS_$(1))_checks.log: $$(HANDOFF_FILES_$(1)) $(wildcard flow/handoff/check_*.tcl)
	@rm -f $$@
	@( DESIGN=$(HANDOFF_DESIGN_$(1)) NETLIST=$$(HANDOFF_PREFIX_$(1)).v PIN_TABLE=$$(HANDOFF_PREFIX_$(1))_pins.csv \
	    EDGES='$(HANDOFF_EDGES_$(1))' tclsh flow/handoff/check_pins.tcl \
	  && DESIGN=$(HANDOFF_DESIGN_$(1)) PIN_TABLE=$$(HANDOFF_PREFIX_$(1))_pins.csv \
	    VIEWS='$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_PREFIX_$(1))_$(corner).lib $$(HANDOFF_PREFIX_$(1))_1ghz_$(corner).lib)' \
	    $$(HANDOFF_STA) flow/handoff/check_liberty.tcl \
	  && DESIGN=$(HANDOFF_DESIGN_$(1)) PIN_TABLE=$$(HANDOFF_PREFIX_$(1))_pins.csv TECH_LEF=$$(HANDOFF_TECH_LEF) \
	    ABSTRACT=$$(HANDOFF_PREFIX_$(1)).lef $$(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl \
	  && for mode in func shift 1ghz_func 1ghz_shift; do \
	    DESIGN=$(HANDOFF_DESIGN_$(1)) LIB_FILES='$(call handoff_libs,$(1),SS)' NETLIST=$$(HANDOFF_PREFIX_$(1)).v \
	    SPEF=$$(HANDOFF_PREFIX_$(1))_SS.spef SDC_FILE=$$(HANDOFF_PREFIX_$(1))_$$$$mode.sdc \
	    $$(HANDOFF_STA) flow/handoff/check_sdc.tcl || exit 1; \
	  done ) > $$@.part 2>&1 \
	  || { grep -h "FAIL\|Warning\|Error" $$@.part | grep -v "^Warning 1212" | head -20; echo "checks of $(HANDOFF_STEM_$(1)) failed: $$@.part"; exit 1; }
	@mv $$@.part $$@
	@grep -h "^pin table\|ports as\|signal pins\|reference pins" $$@ | sed 's/^/$(HANDOFF_STEM_$(1)): /'
	@echo "$(HANDOFF_STEM_$(1)): checks passed"
endef

$(foreach key,$(HANDOFF_KEYS),$(eval $(call handoff_views,$(key))))

# BANK OF THE ECO REVISION
# Hard links to the base revision's bank views
HANDOFF_ECO_BANK := $(HANDOFF_DIR)/eco/vds_bank
HANDOFF_FILES_eco_bank := $(patsubst $(HANDOFF_OUT_bank)/%,$(HANDOFF_ECO_BANK)/%,$(HANDOFF_FILES_bank))
$(HANDOFF_ECO_BANK)/%: $(HANDOFF_OUT_bank)/%
	@mkdir -p $(dir $@)
	@ln -f $< $@

# TARGETS
# The ECO revision stops at once while its layout or its constraints are missing
HANDOFF_ECO_INPUTS = $(HANDOFF_DB_eco) $(HANDOFF_DEF_eco) $(HANDOFF_GDS_eco) $(HANDOFF_SDC_func_eco) $(HANDOFF_SDC_shift_eco)

# The ECO revision follows the base one, so that a parallel make does not build the bank's views twice at once
.PHONY: handoff handoff-base handoff-eco handoff-eco-views
handoff: handoff-base
	@$(HANDOFF_MAKE) handoff-eco

handoff-base: $(HANDOFF_FILES_bank) $(HANDOFF_LOGS_bank)_checks.log $(HANDOFF_FILES_base) $(HANDOFF_LOGS_base)_checks.log

handoff-eco:
	@missing=""; for file in $(HANDOFF_ECO_INPUTS); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff-eco: the ECO revision's inputs are missing:$$missing"; exit 1; fi
	@$(HANDOFF_MAKE) handoff-eco-views

handoff-eco-views: $(HANDOFF_FILES_bank) $(HANDOFF_LOGS_bank)_checks.log $(HANDOFF_FILES_eco_bank) \
  $(HANDOFF_FILES_eco) $(HANDOFF_LOGS_eco)_checks.log
