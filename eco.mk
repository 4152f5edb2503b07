# Release 1.1: every clock gate's test enable from scan_en, as a metal-only ECO on the
# routed databases of release 1.0, which are rebuilt unchanged by the rules above
ECO := eco1
ECO_DIR := $(BUILD)/$(ECO)
ECO_RTL := $(ECO_DIR)/rtl
ECO_PATCH := eco/clock_gate_test_enable.patch
ECO_PART := $(BUILD)/meb_part_$(ECO)
ECO_TOP := $(BUILD)/meb_top_$(ECO)
ECO_ABSTRACT := $(ECO_PART)/abstract
ECO_SIGNOFF_PART := $(BUILD)/signoff/meb_part_$(ECO)
ECO_SIGNOFF_TOP := $(BUILD)/signoff/meb_top_$(ECO)

.PHONY: eco eco-rtl eco-synth eco-meb_part eco-meb_top signoff-eco signoff-meb_part_$(ECO) signoff-meb_top_$(ECO)
eco: eco-meb_part eco-meb_top

# the patched copy of the RTL, and the design files that name it
ALL_RTL := $(sort $(wildcard rtl/*/*.sv))
eco_sources = $(patsubst rtl/%,$(ECO_RTL)/%,$(call sources,$(1),$(2)))

$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

$(ECO_DIR)/rtl.stamp: $(ALL_RTL) $(ECO_PATCH) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$^)

$(ECO_DIR)/meb_%.json: designs/meb_%.json $(ECO_DIR)/rtl.done
	sed -e 's|"rtl/|"$(ECO_RTL)/|' $< > $@

eco-rtl: $(ECO_DIR)/rtl.done $(ECO_DIR)/meb_part.json $(ECO_DIR)/meb_top.json

# the patched RTL resynthesized, the reference of the equivalence check only
define eco_synthesis
$(3)/$(1).v: $(3)/inputs.stamp
	rm -rf $(3)/stages $(3)/hints
	SYNTH_TOP=$(1) SYNTH_OUT=$(3) SYNTH_PLATFORM=$(BUILD)/platform/$(2)/platform.tcl SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call eco_sources,$(1),$(2))" $(if $(filter meb_top,$(1)),SYNTH_BLACKBOX=meb_part) \
	$$(call synthesize,$(3)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(3)/results.txt

$(3)/inputs.stamp: $(ECO_DIR)/rtl.done $(SDC_$(1)) tools/synth.tcl $(BUILD)/platform/$(2)/platform.tcl $(KIT_FILES_$(2)) FORCE
	@mkdir -p $(3)
	@$$(call stamp,$$@,$(call eco_sources,$(1),$(2)) $$(filter-out $(ECO_DIR)/rtl.done,$$^))
endef

$(eval $(call eco_synthesis,meb_part,ihp,$(ECO_PART)/synth))
$(eval $(call eco_synthesis,meb_top,ihp,$(ECO_TOP)/synth))
eco-synth: $(ECO_PART)/synth/meb_part.v $(ECO_TOP)/synth/meb_top.v

# the ECO stage on a level's routed database, then its final views and GDS:
# $(call eco_level,LEVEL,ECO FOLDER,ENVIRONMENT,VIEWS,BLOCK LEF,BLOCK GDS)
define eco_level
$(2)/layout/eco.odb: $(2)/layout/eco.stamp
	mkdir -p $(2)/layout
	$(call layout_env,$(1)) $(3) FLOW_OUT=$(2)/layout FLOW_IN=$(BUILD)/$(1)/final/$(1).odb \
	$$(call layout,flow/eco_test_enable.tcl,$(2)/layout/eco.log)

$(2)/layout/eco.stamp: flow/eco_test_enable.tcl flow/eco.cfg.tcl $(BUILD)/$(1)/final/$(1).odb flow/common.tcl flow/$(1).cfg.tcl \
		$(SDC_$(1)) $(wildcard tools/hooks/*.tcl) $(BUILD)/platform/ihp/platform.tcl $(KIT_FILES_ihp) $(4) FORCE
	@mkdir -p $(2)/layout
	@$$(call stamp,$$@,$$^)

$(2)/final/$(1).odb: $(2)/final/inputs.stamp
	mkdir -p $(2)/final
	$(call layout_env,$(1)) $(3) FLOW_OUT=$(2)/final FLOW_IN=$(2)/layout/eco.odb \
	$$(call layout,flow/final.tcl,$(2)/final/final.log)

$(2)/final/$(1).def $(2)/final/$(1).v $(2)/final/$(1).spef $(2)/final/$(1)_slow.spef $(2)/final/$(1)_fast.spef: $(2)/final/$(1).odb
	@test -f $$@

$(2)/final/inputs.stamp: flow/final.tcl $(2)/layout/eco.odb flow/common.tcl flow/$(1).cfg.tcl \
		$(SDC_$(1)) $(wildcard tools/hooks/*.tcl) $(BUILD)/platform/ihp/platform.tcl $(KIT_FILES_ihp) $(4) FORCE
	@mkdir -p $(2)/final
	@$$(call stamp,$$@,$$^)

$(2)/final/$(1).gds: $(2)/final/$(1).def flow/gds.py $(KIT_FILES_ihp) $(6)
	$(PYTHON) flow/gds.py $$< $$@ --map $(IHP_LAYER_MAP) \
		$$(foreach lef,$(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_MACRO_LEFS) $(5),--lef $$(lef)) \
		$$(foreach gds,$(6) $(IHP_CELL_GDS) $(IHP_MACRO_GDS),--gds $$(gds)) \
		> $(2)/final/gds.log 2>&1 || { tail -20 $(2)/final/gds.log; exit 1; }

eco-$(1): $(2)/final/$(1).gds
endef

# the top reads the partition's views of the ECO
ECO_ENV_meb_top = FLOW_BLOCK_LEFS=$(ECO_ABSTRACT)/meb_part.lef \
	FLOW_BLOCK_LIBS_slow=$(ECO_ABSTRACT)/meb_part_slow.lib FLOW_BLOCK_LIBS_fast=$(ECO_ABSTRACT)/meb_part_fast.lib
ECO_VIEWS := $(ECO_ABSTRACT)/meb_part.lef $(ECO_ABSTRACT)/meb_part_slow.lib $(ECO_ABSTRACT)/meb_part_fast.lib \
	$(ECO_ABSTRACT)/meb_part_typical.lib

$(eval $(call eco_level,meb_part,$(ECO_PART),,,,))
$(eval $(call eco_level,meb_top,$(ECO_TOP),$(ECO_ENV_meb_top),$(ECO_VIEWS),$(ECO_ABSTRACT)/meb_part.lef,$(ECO_PART)/final/meb_part.gds))

# the partition's views of the ECO, one corner a session as for release 1.0
$(ECO_ABSTRACT)/meb_part_%.lib: $(ECO_ABSTRACT)/inputs.stamp
	FLOW_DESIGN=meb_part FLOW_OUT=$(ECO_ABSTRACT) FLOW_PLATFORM=$(BUILD)/platform/ihp/platform.tcl \
	FLOW_SETTINGS=flow/meb_part.cfg.tcl FLOW_THREADS=$(THREADS) FLOW_SDC=$(ABSTRACT)/meb_part.sdc \
	FLOW_IN=$(ECO_PART)/final/meb_part.odb FLOW_SPEF=$(ECO_PART)/final/meb_part.spef FLOW_CORNER=$* FLOW_HOOKS=tools/hooks \
	$(call layout,flow/abstract.tcl,$(ECO_ABSTRACT)/$*.log)

$(ECO_ABSTRACT)/meb_part.lef: $(ECO_ABSTRACT)/meb_part_slow.lib
	@test -f $@

$(ECO_ABSTRACT)/inputs.stamp: flow/abstract.tcl flow/common.tcl $(ABSTRACT)/meb_part.sdc $(wildcard tools/hooks/*.tcl) \
		$(ECO_PART)/final/meb_part.odb $(ECO_PART)/final/meb_part.spef $(KIT_FILES_ihp) FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$^)

# sign-off of both ECO levels, against release 1.0's routed databases
signoff-eco: signoff-meb_part_$(ECO) signoff-meb_top_$(ECO)

signoff-meb_part_$(ECO): eco-meb_part eco-rtl $(ECO_PART)/synth/meb_part.v
	signoff run signoff/meb_part_$(ECO).toml -j $(THREADS) --out $(ECO_SIGNOFF_PART)

signoff-meb_top_$(ECO): eco-meb_top eco-rtl $(ECO_TOP)/synth/meb_top.v signoff-meb_part_$(ECO)
	signoff run signoff/meb_top_$(ECO).toml -j $(THREADS) --out $(ECO_SIGNOFF_TOP)

signoff: signoff-eco

# release 1.2 closes the scan test of release 1.1's layouts, which it hands off unchanged
HANDOFF_RELEASE := 1.2
HANDOFF_PART := $(ECO_PART)
HANDOFF_TOP := $(ECO_TOP)
HANDOFF_SIGNOFF_PART := $(ECO_SIGNOFF_PART)
HANDOFF_SIGNOFF_TOP := $(ECO_SIGNOFF_TOP)

# the project's target scripts on the ECO layouts, each with its own work folder
ECO_TARGETS_OUT := $(BUILD)/targets_$(ECO)
ECO_SCRIPT_ENV = PART_BUILD=$(ECO_PART) TOP_BUILD=$(ECO_TOP) TARGETS_OUT=$(ECO_TARGETS_OUT)
ECO_TARGET_SCRIPTS := $(addprefix $(ECO)-,check-utilization check-channels check-tm2 check-ir power-ratio \
	scan-shift-meb_part scan-shift-meb_top xprop-meb_part xprop-meb_top clock-report-meb_part clock-report-meb_top \
	flat-timing check-antenna-strict check-ir-sources check-reset-crossings gate-redundancy capture-test capture-test-release \
	scan-en-arrival)
.PHONY: $(ECO_TARGET_SCRIPTS) eco-targets
eco-targets: $(ECO_TARGET_SCRIPTS)
signoff: eco-targets

$(ECO)-check-utilization: eco-meb_part
	$(PYTHON) scripts/check_utilization.py meb_part $(ECO_PART)/final/meb_part.def $(BUILD)/platform/ihp/lef/*.lef

$(ECO)-check-channels: eco-meb_top
	$(PYTHON) scripts/check_channels.py $(ECO_TOP)/final/meb_top.def $(ECO_ABSTRACT)/meb_part.lef

$(ECO)-check-tm2: eco-meb_top
	$(PYTHON) scripts/check_tm2_spacing.py $(ECO_TOP)/final/meb_top.gds

$(ECO)-check-ir: signoff-eco
	$(PYTHON) scripts/check_ir_sum.py $(ECO_SIGNOFF_PART)/report.json $(ECO_SIGNOFF_TOP)/report.json

$(ECO)-power-ratio: eco-meb_part eco-meb_top
	$(ECO_SCRIPT_ENV) $(PYTHON) scripts/power_ratio.py meb_part
	$(ECO_SCRIPT_ENV) $(PYTHON) scripts/power_ratio.py meb_top --report
	$(ECO_SCRIPT_ENV) $(PYTHON) scripts/power_design.py $(ECO_TARGETS_OUT)/power/meb_part/power.log $(ECO_TARGETS_OUT)/power/meb_top/power.log

$(ECO)-scan-shift-meb_part $(ECO)-xprop-meb_part $(ECO)-clock-report-meb_part: eco-meb_part
$(ECO)-scan-shift-meb_top $(ECO)-xprop-meb_top $(ECO)-clock-report-meb_top: eco-meb_top

$(ECO)-scan-shift-meb_part:
	$(ECO_SCRIPT_ENV) $(PYTHON) scripts/scan_shift.py meb_part $(ECO_PART)/final/meb_part.v

$(ECO)-scan-shift-meb_top:
	$(ECO_SCRIPT_ENV) $(PYTHON) scripts/scan_shift.py meb_top $(ECO_TOP)/final/meb_top.v $(ECO_PART)/final/meb_part.v

$(ECO)-xprop-meb_part:
	$(ECO_SCRIPT_ENV) scripts/xprop_reset.sh meb_part $(ECO_PART)/final/meb_part.v

$(ECO)-xprop-meb_top:
	$(ECO_SCRIPT_ENV) scripts/xprop_reset.sh meb_top $(ECO_TOP)/final/meb_top.v $(ECO_PART)/final/meb_part.v

$(ECO)-clock-report-meb_part:
	$(ECO_SCRIPT_ENV) CLOCK_LEVEL=meb_part openroad -exit -no_init scripts/clock_report.tcl

$(ECO)-clock-report-meb_top:
	$(ECO_SCRIPT_ENV) CLOCK_LEVEL=meb_top openroad -exit -no_init scripts/clock_report.tcl

$(ECO)-flat-timing: eco-meb_top
	$(ECO_SCRIPT_ENV) openroad -exit -no_init scripts/flat_timing.tcl

$(ECO)-check-antenna-strict: eco-meb_top
	$(PYTHON) scripts/check_antenna_strict.py $(ECO_TOP)/final/meb_top.gds --top meb_top --out $(ECO_TARGETS_OUT)/antenna

$(ECO)-check-ir-sources: eco-meb_top
	$(PYTHON) scripts/ir_sources.py $(ECO_TOP)/final/meb_top.def $(ECO_PART)/final/meb_part.def \
		--out signoff/meb_part.sources.toml --check

$(ECO)-check-reset-crossings: eco-meb_part eco-meb_top
	$(PYTHON) scripts/check_reset_crossings.py meb_part $(ECO_PART)/final/meb_part.v --lib $(IHP_LIBS_SLOW)
	$(PYTHON) scripts/check_reset_crossings.py meb_top $(ECO_TOP)/final/meb_top.v $(ECO_PART)/final/meb_part.v --lib $(IHP_LIBS_SLOW)

# every clock gate of both levels proved redundant or refuted at 0 and at 1
$(ECO)-gate-redundancy: eco-meb_part eco-meb_top
	mkdir -p $(ECO_TARGETS_OUT)/redundancy
	THREADS=$(THREADS) $(PYTHON) tests/proofs/gate_redundancy.py $(ECO_TOP)/final/meb_top.v $(ECO_PART)/final/meb_part.v \
		--all --json $(ECO_TARGETS_OUT)/redundancy/redundancy.json --witness $(ECO_TARGETS_OUT)/redundancy/witness \
		--out $(ECO_TARGETS_OUT)/redundancy/work > $(ECO_TARGETS_OUT)/redundancy.log 2>&1; \
		status=$$?; tail -30 $(ECO_TARGETS_OUT)/redundancy.log; exit $$status

# every clock gate's enable seen or proved redundant at both values on the ECO's netlists
CAPTURE_TARGETED := $(sort $(wildcard tests/cases/capture/*.txt))
$(ECO)-capture-test: eco-meb_part eco-meb_top $(ECO)-gate-redundancy
	mkdir -p $(ECO_TARGETS_OUT)/capture/eco
	THREADS=$(THREADS) $(PYTHON) scripts/capture_test.py meb_top $(ECO_TOP)/final/meb_top.v $(ECO_PART)/final/meb_part.v \
		--proof $(ECO_TARGETS_OUT)/redundancy/redundancy.json $(addprefix --targeted ,$(CAPTURE_TARGETED)) \
		--out $(ECO_TARGETS_OUT)/capture/eco > $(ECO_TARGETS_OUT)/capture/eco.log 2>&1; \
		status=$$?; grep -v '^  u_' $(ECO_TARGETS_OUT)/capture/eco.log; exit $$status

# no gate seen at either value on release 1.0, whose gates test_mode holds open
$(ECO)-capture-test-release: gds-meb_part gds-meb_top
	THREADS=$(THREADS) $(PYTHON) scripts/capture_test.py meb_top $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v \
		--out $(ECO_TARGETS_OUT)/capture/release --expect-none --patterns 512

# the latest arrival of scan_en at a scan flop's or clock gate's test pin, at the slow corner
$(ECO)-scan-en-arrival: eco-meb_part eco-meb_top
	$(ECO_SCRIPT_ENV) SCAN_EN_LEVEL=meb_part openroad -exit -no_init -threads $(THREADS) scripts/scan_en_arrival.tcl
	$(ECO_SCRIPT_ENV) SCAN_EN_LEVEL=meb_top openroad -exit -no_init -threads $(THREADS) scripts/scan_en_arrival.tcl
