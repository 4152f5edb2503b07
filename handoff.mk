# views for chip integration, gathered from the signed-off layouts of both levels into one folder;
# the layouts are taken as they stand and never rebuilt here
handoff_default_goal := $(.DEFAULT_GOAL)

HANDOFF_PART ?= $(BUILD)/meb_part
HANDOFF_TOP ?= $(BUILD)/meb_top
HANDOFF_SIGNOFF_PART ?= $(BUILD)/signoff/meb_part
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/meb_top
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RELEASE ?= 1.0
HANDOFF_WORK := $(HANDOFF_OUT)/work

HANDOFF_LEVELS := meb_part meb_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_DB_meb_part = $(HANDOFF_PART)
HANDOFF_DB_meb_top = $(HANDOFF_TOP)
HANDOFF_RUN_meb_part = $(HANDOFF_SIGNOFF_PART)
HANDOFF_RUN_meb_top = $(HANDOFF_SIGNOFF_TOP)

# the partition's views that the top was built and signed off with
HANDOFF_VIEWS = $(HANDOFF_PART)/abstract

# sign-off's names of the corners
HANDOFF_EXTRACTION_slow := slow_1p08V_125C
HANDOFF_EXTRACTION_typical := typ_1p20V_25C
HANDOFF_EXTRACTION_fast := fast_1p32V_m40C

# mode pins
HANDOFF_CASE_func := scan_en=0 test_mode=0
HANDOFF_CASE_shift := scan_en=1 test_mode=1

# supply pins
HANDOFF_SUPPLY_LAYER_meb_part := TopMetal1
HANDOFF_SUPPLY_LAYER_meb_top := TopMetal2

# views that the constraints are written and timed with, as sign-off reads them
HANDOFF_KIT_LIBS_slow = $(IHP_LIBS_SLOW)
HANDOFF_KIT_LIBS_typical = $(IHP_LIBS_TYPICAL)
HANDOFF_KIT_LIBS_fast = $(IHP_LIBS_FAST)
handoff_timing_libs = $(HANDOFF_KIT_LIBS_$(2)) $(if $(filter meb_top,$(1)),$(HANDOFF_VIEWS)/meb_part_$(2).lib)
handoff_lefs = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_MACRO_LEFS) $(if $(filter meb_top,$(1)),$(HANDOFF_VIEWS)/meb_part.lef)

HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS), \
		$(foreach suffix,odb def v gds,$(HANDOFF_DB_$(level))/final/$(level).$(suffix)) \
		$(HANDOFF_RUN_$(level))/report.json \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN_$(level))/parasitics/$(HANDOFF_EXTRACTION_$(corner)).spef)) \
	$(HANDOFF_VIEWS)/meb_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/meb_part_$(corner).lib) \
	$(SDC_meb_part) $(SDC_meb_top) $(SDC_DIR)/sdc.tcl $(BUILD)/platform/ihp/platform.tcl $(KIT_FILES_ihp)

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS), \
	$(foreach suffix,gds lef v,$(HANDOFF_OUT)/$(level).$(suffix)) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(level)_$(corner).lib $(HANDOFF_OUT)/$(level)_$(corner).spef \
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(level)_$(mode)_$(corner).sdc)))

HANDOFF_CHECKS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).liberty.pass \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode)_$(corner).timing.pass)))

HANDOFF_HOOKS = $(wildcard tools/hooks/*.tcl)

.PHONY: handoff
handoff: $(HANDOFF_OUT)/MANIFEST.json

# A run that stops part way must not leave the manifest of an earlier one beside new files.
$(HANDOFF_WORK)/inputs.stamp: FORCE
	@test -n "$(IHP_LIBS_SLOW)" || { echo "handoff: no IHP platform views, run make platform first"; exit 1; }
	@rm -f $(HANDOFF_OUT)/MANIFEST.json
	@$(call stamp,$@,$(HANDOFF_INPUTS))

# $(call handoff_level,LEVEL)
define handoff_level
$(HANDOFF_OUT)/$(1).v: $(HANDOFF_WORK)/inputs.stamp
	cp $(HANDOFF_DB_$(1))/final/$(1).v $$@

$(HANDOFF_OUT)/$(1).gds: $(HANDOFF_WORK)/inputs.stamp scripts/handoff.py $(if $(filter meb_top,$(1)),$(HANDOFF_OUT)/meb_part.gds)
	cp $(HANDOFF_DB_$(1))/final/$(1).gds $$@
	$(PYTHON) scripts/handoff.py gds $$@ --top $(1) \
		$(if $(filter meb_top,$(1)),--block meb_part --count 4 --block-gds $(HANDOFF_OUT)/meb_part.gds)

$(HANDOFF_WORK)/$(1).sdc: $(HANDOFF_WORK)/inputs.stamp
	grep -v set_driving_cell $(SDC_$(1)) > $$@

$(HANDOFF_WORK)/$(1)/$(1).lef: $(HANDOFF_WORK)/$(1)/$(1)_slow.lib
	@test -f $$@

$(HANDOFF_WORK)/$(1).liberty.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)_$(corner).lib) scripts/handoff.py
	$(PYTHON) scripts/handoff.py liberty --cell $(1) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)_$(corner).lib)
	touch $$@
endef

# $(call handoff_corner,LEVEL,CORNER)
define handoff_corner
$(HANDOFF_OUT)/$(1)_$(2).spef: $(HANDOFF_WORK)/inputs.stamp scripts/handoff.py
	cp $(HANDOFF_RUN_$(1))/parasitics/$(HANDOFF_EXTRACTION_$(2)).spef $$@
	$(PYTHON) scripts/handoff.py spef $$@ --design $(1)

$(HANDOFF_OUT)/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/$(1)_$(2).lib
	cp $$< $$@
endef

# $(call handoff_constraints,LEVEL,MODE,CORNER)
define handoff_constraints
$(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF_OUT)/$(1)_$(3).spef scripts/handoff_sdc.tcl
	SIGNOFF_MODE=$(2) HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_timing_libs,$(1),$(3))" \
	HANDOFF_DEF=$(HANDOFF_DB_$(1))/final/$(1).def HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)_$(3).spef \
	HANDOFF_SDC=$(SDC_$(1)) HANDOFF_OUT_SDC=$$@ openroad -exit -no_init -threads $(THREADS) scripts/handoff_sdc.tcl \
		> $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log; exit 1; }
	$(call unmatched,$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc.log)

$(HANDOFF_WORK)/$(1)_$(2)_$(3).timing.pass: $(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc $(HANDOFF_OUT)/$(1).v $(HANDOFF_OUT)/$(1)_$(3).spef \
		scripts/handoff_timing.tcl scripts/handoff.py
	HANDOFF_LIBS="$(call handoff_timing_libs,$(1),$(3))" HANDOFF_NETLIST=$(HANDOFF_OUT)/$(1).v HANDOFF_LEVEL=$(1) \
	HANDOFF_CHECK_SDC=$(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc HANDOFF_SPEF=$(HANDOFF_OUT)/$(1)_$(3).spef \
	sta -no_init -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)_$(2)_$(3).timing.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).timing.log; exit 1; }
	$(call unmatched,$(HANDOFF_WORK)/$(1)_$(2)_$(3).timing.log)
	$(PYTHON) scripts/handoff.py sdc $(HANDOFF_OUT)/$(1)_$(2)_$(3).sdc --mode $(2) \
		$(foreach case,$(HANDOFF_CASE_$(2)),--case $(case)) --log $(HANDOFF_WORK)/$(1)_$(2)_$(3).timing.log \
		--report $(HANDOFF_RUN_$(1))/report.json --corner $(HANDOFF_EXTRACTION_$(3))
	touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner))) \
		$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

# Timing models in mode func, one corner a session, on sign-off's parasitics of that corner. The
# scripts take the typical extraction as LEVEL.spef and find the others beside it as LEVEL_CORNER.spef,
# the names that the final step writes, so each corner's copy is linked in under that name.
handoff_spef_link = ln -sf $(abspath $(HANDOFF_OUT)/$(1)_$(2).spef) $(3)/$(1)$(subst _typical,,_$(2)).spef

$(HANDOFF_WORK)/meb_part/meb_part_%.lib: $(HANDOFF_WORK)/meb_part.sdc $(HANDOFF_OUT)/meb_part_%.spef \
		flow/abstract.tcl flow/common.tcl flow/meb_part.cfg.tcl $(HANDOFF_HOOKS)
	mkdir -p $(@D)
	$(call handoff_spef_link,meb_part,$*,$(@D))
	SIGNOFF_MODE=func FLOW_DESIGN=meb_part FLOW_OUT=$(@D) FLOW_PLATFORM=$(BUILD)/platform/ihp/platform.tcl \
	FLOW_SETTINGS=flow/meb_part.cfg.tcl FLOW_THREADS=$(THREADS) FLOW_SDC=$(HANDOFF_WORK)/meb_part.sdc \
	FLOW_IN=$(HANDOFF_PART)/final/meb_part.odb FLOW_SPEF=$(@D)/meb_part.spef FLOW_CORNER=$* FLOW_HOOKS=tools/hooks \
	$(call layout,flow/abstract.tcl,$(@D)/$*.log)

# the top's model reads the partition's of the same corner
$(HANDOFF_WORK)/meb_top/meb_top_%.lib: $(HANDOFF_WORK)/meb_top.sdc $(HANDOFF_OUT)/meb_top_%.spef $(HANDOFF_OUT)/meb_part_%.lib \
		flow/top_abstract.tcl flow/common.tcl flow/meb_top.cfg.tcl $(HANDOFF_HOOKS)
	mkdir -p $(@D)
	$(call handoff_spef_link,meb_top,$*,$(@D))
	SIGNOFF_MODE=func FLOW_DESIGN=meb_top FLOW_OUT=$(@D) FLOW_PLATFORM=$(BUILD)/platform/ihp/platform.tcl \
	FLOW_SETTINGS=flow/meb_top.cfg.tcl FLOW_THREADS=$(THREADS) FLOW_SDC=$(HANDOFF_WORK)/meb_top.sdc \
	FLOW_IN=$(HANDOFF_TOP)/final/meb_top.odb FLOW_SPEF=$(@D)/meb_top.spef FLOW_CORNER=$* FLOW_HOOKS=tools/hooks \
	FLOW_BLOCK_LIBS_$*=$(HANDOFF_OUT)/meb_part_$*.lib $(call layout,flow/top_abstract.tcl,$(@D)/$*.log)

# The partition's abstract is the one that the top was signed off with. It must equal the one written
# again from the partition's database, or the top was built against another layout.
$(HANDOFF_OUT)/meb_part.lef: $(HANDOFF_WORK)/inputs.stamp $(HANDOFF_WORK)/meb_part/meb_part.lef $(HANDOFF_OUT)/meb_part.v scripts/handoff.py
	cp $(HANDOFF_VIEWS)/meb_part.lef $@
	$(PYTHON) scripts/handoff.py lef $@ --macro meb_part --netlist $(HANDOFF_OUT)/meb_part.v \
		--supply-layer $(HANDOFF_SUPPLY_LAYER_meb_part) --same-as $(HANDOFF_WORK)/meb_part/meb_part.lef

$(HANDOFF_OUT)/meb_top.lef: $(HANDOFF_WORK)/meb_top/meb_top.lef $(HANDOFF_OUT)/meb_top.v scripts/handoff.py
	cp $< $@
	$(PYTHON) scripts/handoff.py lef $@ --macro meb_top --netlist $(HANDOFF_OUT)/meb_top.v \
		--supply-layer $(HANDOFF_SUPPLY_LAYER_meb_top)

# checksums, the commit and both sign-off runs, which must have passed on these very layouts
$(HANDOFF_OUT)/MANIFEST.json: $(HANDOFF_FILES) $(HANDOFF_CHECKS) scripts/handoff.py FORCE
	$(PYTHON) scripts/handoff.py manifest $(HANDOFF_OUT) $(HANDOFF_FILES) --release $(HANDOFF_RELEASE) \
		--run meb_part=$(HANDOFF_SIGNOFF_PART) --run meb_top=$(HANDOFF_SIGNOFF_TOP) \
		--database meb_part=$(HANDOFF_PART) --database meb_top=$(HANDOFF_TOP) \
		$(foreach suffix,def gds,--signed meb_part=$(HANDOFF_PART)/final/meb_part.$(suffix) \
			--signed meb_top=$(HANDOFF_TOP)/final/meb_top.$(suffix)) \
		--signed meb_top=$(HANDOFF_PART)/final/meb_part.gds --signed meb_top=$(HANDOFF_VIEWS)/meb_part.lef \
		$(foreach corner,$(HANDOFF_CORNERS),--signed meb_top=$(HANDOFF_VIEWS)/meb_part_$(corner).lib) \
		--parasitics "sign-off's extraction, copied from each level's run: one extraction, with the capacitance scaled for each corner in C_UNIT"

.DEFAULT_GOAL := $(handoff_default_goal)
