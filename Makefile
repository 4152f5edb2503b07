BUILD := build
THREADS ?= 4
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all help tool-versions platform synth synth-ref floorplan place route gds views pictures ci-flow check-floorplan check-floorplan-top clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place

help:
	@echo "platform         run-time kit views of IHP and the sky130 reference under $(BUILD)/platform"
	@echo "synth            synthesis of meb_part and meb_top on IHP"
	@echo "synth-ref        synthesis of meb_part and meb_top on sky130"
	@echo "floorplan        outline, macros, pins, scan swap and power grid of both levels"
	@echo "place            placement with scan stitching and timing repair of both levels"
	@echo "route            clock tree, repair, routing and fill of both levels, to the final database"
	@echo "gds              the final layout of both levels as GDS"
	@echo "views            the partition's LEF and Liberty at the slow, typical and fast corners, and its registers' mean clock insertion"
	@echo "pictures         pictures of the routed levels"
	@echo "ci-flow          meb_part through placement, its layout checks and the equivalence proof"
	@echo "check-floorplan  the placed meb_part held to its floorplan and scan targets"
	@echo "check-floorplan-top  the same for the placed meb_top"
	@echo "handoff          the hand-off views of both signed-off levels under $(BUILD)/handoff, with a manifest"
	@echo "tool-versions    the versions of the installed tools"

tool-versions:
	@$(TOOL_VERSIONS)

# constraints, which may source the sign-off helpers
SDC_meb_part ?= flow/constraints/meb_part.sdc
SDC_meb_top ?= flow/constraints/meb_top.sdc
SDC_DIR ?= /opt/signoff

# sources of a level on a kit: $(call sources,LEVEL,KIT)
sources = $(sort $(wildcard rtl/part/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/$(2)/*.sv)) \
	$(if $(filter meb_top,$(1)),$(sort $(wildcard rtl/top/*.sv)))

# stamps hold the hash of a step's inputs, so a step is redone when their content changes
stamp = $(PYTHON) flow/stamp.py $(1) $(filter-out FORCE,$(2))

# platform
KITS := ihp sky130
platform: $(foreach kit,$(KITS),$(BUILD)/platform/$(kit)/platform.tcl)

$(BUILD)/platform/%/platform.tcl: $(BUILD)/platform/%.stamp
	$(PYTHON) flow/platform.py $* $(BUILD)/platform/$*

$(BUILD)/platform/%.stamp: flow/platform.py FORCE
	@$(call stamp,$@,--word $(PDK_ROOT) --word $(FLOW_HOME) $^)

$(BUILD)/platform/%/platform.mk: $(BUILD)/platform/%/platform.tcl
	@test -f $@

-include $(BUILD)/platform/ihp/platform.mk
-include $(BUILD)/platform/sky130/platform.mk
KIT_FILES_ihp = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_MACRO_LEFS) $(IHP_LIBS_SLOW) $(IHP_LIBS_TYPICAL) $(IHP_LIBS_FAST) \
	$(IHP_TRACKS) $(IHP_LAYERS) $(IHP_RC)
KIT_FILES_sky130 = $(SKY130_TECH_LEF) $(SKY130_CELL_LEF) $(SKY130_MACRO_LEFS) $(SKY130_LIBS_SLOW)

# synthesis: $(call synthesis,LEVEL,KIT,FOLDER)
define synthesis
$(3)/$(1).v: $(3)/inputs.stamp
	rm -rf $(3)/stages $(3)/hints
	SYNTH_TOP=$(1) SYNTH_OUT=$(3) SYNTH_PLATFORM=$(BUILD)/platform/$(2)/platform.tcl SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=$(SDC_DIR) \
	SYNTH_THREADS=$(THREADS) SYNTH_FILES="$(call sources,$(1),$(2))" $(if $(filter meb_top,$(1)),SYNTH_BLACKBOX=meb_part) \
	$$(call synthesize,$(3)/synth.log)
	@grep -E '^(cells|registers|area|worst slack)' $(3)/results.txt

$(3)/inputs.stamp: $(call sources,$(1),$(2)) $(SDC_$(1)) tools/synth.tcl $(BUILD)/platform/$(2)/platform.tcl $(KIT_FILES_$(2)) FORCE
	@$$(call stamp,$$@,$$^)
endef

$(eval $(call synthesis,meb_part,ihp,$(BUILD)/meb_part/synth))
$(eval $(call synthesis,meb_top,ihp,$(BUILD)/meb_top/synth))
$(eval $(call synthesis,meb_part,sky130,$(BUILD)/ref/meb_part/synth))
$(eval $(call synthesis,meb_top,sky130,$(BUILD)/ref/meb_top/synth))

synth: $(BUILD)/meb_part/synth/meb_part.v $(BUILD)/meb_top/synth/meb_top.v
synth-ref: $(BUILD)/ref/meb_part/synth/meb_part.v $(BUILD)/ref/meb_top/synth/meb_top.v

# partition views for the top, one corner a session, from constraints without a driving cell
ABSTRACT := $(BUILD)/meb_part/abstract
ABSTRACT_VIEWS := $(ABSTRACT)/meb_part.lef $(ABSTRACT)/meb_part_slow.lib $(ABSTRACT)/meb_part_fast.lib $(ABSTRACT)/meb_part_typical.lib \
	$(ABSTRACT)/meb_part_slow.insertion $(ABSTRACT)/meb_part_fast.insertion

$(ABSTRACT)/meb_part.sdc: $(SDC_meb_part)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ABSTRACT)/meb_part_%.lib: $(ABSTRACT)/inputs.stamp
	FLOW_DESIGN=meb_part FLOW_OUT=$(ABSTRACT) FLOW_PLATFORM=$(BUILD)/platform/ihp/platform.tcl \
	FLOW_SETTINGS=flow/meb_part.cfg.tcl FLOW_THREADS=$(THREADS) FLOW_SDC=$(ABSTRACT)/meb_part.sdc \
	FLOW_IN=$(BUILD)/meb_part/final/meb_part.odb FLOW_SPEF=$(BUILD)/meb_part/final/meb_part.spef FLOW_CORNER=$* FLOW_HOOKS=tools/hooks \
	$(call layout,flow/abstract.tcl,$(ABSTRACT)/$*.log)

$(ABSTRACT)/meb_part.lef: $(ABSTRACT)/meb_part_slow.lib
	@test -f $@

$(ABSTRACT)/meb_part_%.insertion: $(ABSTRACT)/meb_part_%.lib
	@test -f $@

$(ABSTRACT)/inputs.stamp: flow/abstract.tcl flow/common.tcl $(ABSTRACT)/meb_part.sdc $(wildcard tools/hooks/*.tcl) \
		$(BUILD)/meb_part/final/meb_part.odb $(BUILD)/meb_part/final/meb_part.spef $(KIT_FILES_ihp) FORCE
	@$(call stamp,$@,$^)

# layout of a level, a database and a DEF after each stage
BLOCK_ENV_meb_top = FLOW_BLOCK_LEFS=$(ABSTRACT)/meb_part.lef \
	FLOW_BLOCK_LIBS_slow=$(ABSTRACT)/meb_part_slow.lib FLOW_BLOCK_LIBS_fast=$(ABSTRACT)/meb_part_fast.lib \
	FLOW_BLOCK_INSERTION_slow=$(ABSTRACT)/meb_part_slow.insertion FLOW_BLOCK_INSERTION_fast=$(ABSTRACT)/meb_part_fast.insertion
BLOCK_VIEWS_meb_top = $(ABSTRACT_VIEWS)
BLOCK_LEF_meb_top = $(ABSTRACT)/meb_part.lef
BLOCK_GDS_meb_top = $(BUILD)/meb_part/final/meb_part.gds

layout_env = FLOW_DESIGN=$(1) FLOW_OUT=$(BUILD)/$(1)/layout FLOW_PLATFORM=$(BUILD)/platform/ihp/platform.tcl \
	FLOW_SETTINGS=flow/$(1).cfg.tcl FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	FLOW_SDC=$(SDC_$(1)) FLOW_HOOKS=tools/hooks $(BLOCK_ENV_$(1))

# $(call stage,LEVEL,STAGE,SCRIPT,INPUT)
define stage
$(BUILD)/$(1)/layout/$(2).odb: $(BUILD)/$(1)/layout/$(2).stamp
	mkdir -p $(BUILD)/$(1)/layout
	$(call layout_env,$(1)) FLOW_IN=$(4) $$(call layout,$(3),$(BUILD)/$(1)/layout/$(2).log)

$(BUILD)/$(1)/layout/$(2).def: $(BUILD)/$(1)/layout/$(2).odb
	@test -f $$@

$(BUILD)/$(1)/layout/$(2).stamp: $(3) $(4) flow/common.tcl flow/$(1).cfg.tcl $(wildcard flow/$(1).trunk.tcl flow/$(1).free_branch.tcl flow/$(1).gate_taps.tcl) $(SDC_$(1)) \
		$(wildcard tools/hooks/*.tcl) \
		$(BUILD)/platform/ihp/platform.tcl $(KIT_FILES_ihp) $(BLOCK_VIEWS_$(1)) FORCE
	@$$(call stamp,$$@,$$^)
endef

define level
$(call stage,$(1),1_floorplan,flow/$(1).floorplan.tcl,$(BUILD)/$(1)/synth/$(1).v)
$(call stage,$(1),2_scan_swap,flow/scan_swap.tcl,$(BUILD)/$(1)/layout/1_floorplan.odb)
$(call stage,$(1),3_grid,flow/$(1).grid.tcl,$(BUILD)/$(1)/layout/2_scan_swap.odb)
$(call stage,$(1),4_place_initial,flow/place_initial.tcl,$(BUILD)/$(1)/layout/3_grid.odb)
$(call stage,$(1),5_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/layout/4_place_initial.odb)
$(call stage,$(1),6_place,flow/place.tcl,$(BUILD)/$(1)/layout/5_scan_stitch.odb)
$(call stage,$(1),7_cts,flow/cts.tcl,$(BUILD)/$(1)/layout/6_place.odb)
$(call stage,$(1),8_cts_repair,flow/cts_repair.tcl,$(BUILD)/$(1)/layout/7_cts.odb)
$(call stage,$(1),9_global_route,flow/global_route.tcl,$(BUILD)/$(1)/layout/8_cts_repair.odb)
$(call stage,$(1),10_antennas,flow/antennas.tcl,$(BUILD)/$(1)/layout/9_global_route.odb)
$(call stage,$(1),11_detail_route,flow/detail_route.tcl,$(BUILD)/$(1)/layout/10_antennas.odb)
$(call stage,$(1),12_fill,flow/fill.tcl,$(BUILD)/$(1)/layout/11_detail_route.odb)
$(call stage,$(1),13_eco,flow/eco_hold.tcl,$(BUILD)/$(1)/layout/12_fill.odb)

# the final database, DEF, netlist and parasitics, then the GDS
$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.stamp
	mkdir -p $(BUILD)/$(1)/final
	$(call layout_env,$(1)) FLOW_OUT=$(BUILD)/$(1)/final FLOW_IN=$(BUILD)/$(1)/layout/13_eco.odb \
	$$(call layout,flow/final.tcl,$(BUILD)/$(1)/final/final.log)

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/final/$(1).odb
	@test -f $$@

$(BUILD)/$(1)/final/inputs.stamp: flow/final.tcl $(BUILD)/$(1)/layout/13_eco.odb flow/common.tcl flow/$(1).cfg.tcl \
		$(SDC_$(1)) $(wildcard tools/hooks/*.tcl) $(BUILD)/platform/ihp/platform.tcl $(KIT_FILES_ihp) $(BLOCK_VIEWS_$(1)) FORCE
	@$$(call stamp,$$@,$$^)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/gds.py $(KIT_FILES_ihp) $(BLOCK_GDS_$(1))
	$(PYTHON) flow/gds.py $$< $$@ --map $(IHP_LAYER_MAP) \
		$$(foreach lef,$(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_MACRO_LEFS) $(BLOCK_LEF_$(1)),--lef $$(lef)) \
		$$(foreach gds,$(BLOCK_GDS_$(1)) $(IHP_CELL_GDS) $(IHP_MACRO_GDS),--gds $$(gds)) \
		> $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }

.PHONY: floorplan-$(1) place-$(1) route-$(1) gds-$(1)
floorplan-$(1): $(BUILD)/$(1)/layout/3_grid.odb
place-$(1): $(BUILD)/$(1)/layout/6_place.odb
route-$(1): $(BUILD)/$(1)/final/$(1).odb
gds-$(1): $(BUILD)/$(1)/final/$(1).gds

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/final/$(1).def flow/image.tcl
	FLOW_PLATFORM=$(BUILD)/platform/ihp/platform.tcl FLOW_IN=$$< IMAGE_OUT=$$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$(1)) \
	$(BLOCK_ENV_$(1)) $$(call picture,flow/image.tcl,$(BUILD)/$(1)/image.log)
endef

IMAGE_RESOLUTION_meb_part = 4.0
IMAGE_RESOLUTION_meb_top = 10.0
$(eval $(call level,meb_part))
$(eval $(call level,meb_top))

floorplan: floorplan-meb_part floorplan-meb_top
place: place-meb_part place-meb_top
route: route-meb_part route-meb_top
gds: gds-meb_part gds-meb_top
views: $(ABSTRACT_VIEWS)
pictures: $(BUILD)/meb_part/meb_part.png $(BUILD)/meb_top/meb_top.png

# layout checks on the placed partition
PART_LAYOUT := $(BUILD)/meb_part/layout

$(PART_LAYOUT)/check.pass: $(PART_LAYOUT)/6_place.odb flow/check_layout.tcl flow/common.tcl flow/meb_part.cfg.tcl $(SDC_meb_part)
	$(call layout_env,meb_part) FLOW_IN=$< $(call layout,flow/check_layout.tcl,$(PART_LAYOUT)/check.log)
	$(call unmatched,$(PART_LAYOUT)/check.log)
	touch $@

check-floorplan: $(PART_LAYOUT)/6_place.def flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --level meb_part --settings flow/meb_part.cfg.tcl \
		--platform $(BUILD)/platform/ihp/platform.tcl --def $(PART_LAYOUT)/6_place.def

check-floorplan-top: $(BUILD)/meb_top/layout/6_place.def $(ABSTRACT)/meb_part.lef flow/check_floorplan.py
	$(PYTHON) flow/check_floorplan.py --level meb_top --settings flow/meb_top.cfg.tcl \
		--platform $(BUILD)/platform/ihp/platform.tcl --def $(BUILD)/meb_top/layout/6_place.def --lef $(ABSTRACT)/meb_part.lef

# equivalence of the placed partition and its RTL, scan outputs left out, scan_en and test_mode held low;
# the proof runs in the resolved build folder, as the checker takes no path through a link
PROOF_LIBS = $(IHP_LIBS_SLOW)

$(BUILD)/meb_part/proof.pass: $(PART_LAYOUT)/6_place.odb $(BUILD)/meb_part/synth/meb_part.v $(call sources,meb_part,ihp) \
		$(EQUIV_JOB) flow/drop_ports.py
	proof=$$(cd $(BUILD) && pwd -P)/meb_part/proof && \
	rm -rf $$proof && mkdir -p $$proof/in && \
	cp -r $(BUILD)/meb_part/synth/hints $$proof/in/hints && \
	cp $(PROOF_LIBS) $$proof/in/ && \
	{ $(call reference,meb_part,$$proof/in/ref.v,$(PROOF_LIBS),$(call sources,meb_part,ihp),scan_out) \
		> $$proof/reference.log 2>&1 || { tail -20 $$proof/reference.log; exit 1; }; } && \
	$(PYTHON) flow/drop_ports.py $(PART_LAYOUT)/6_place.v $$proof/in/net.v scan_out && \
	sed -e 's|@TOP@|meb_part|g' -e 's|@CLOCKS@|clk_core|' -e 's|@RESET@|rst_n|' -e 's|@THREADS@|$(THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(PROOF_LIBS),'in/$(notdir $(lib))',)|" -e 's|,\]|]|' $(EQUIV_JOB) > $$proof/job.yaml && \
	$(call prove,$$proof,proof.log)
	touch $@

ci-flow: $(PART_LAYOUT)/6_place.odb $(PART_LAYOUT)/check.pass check-floorplan $(BUILD)/meb_part/proof.pass

clean:
	rm -rf $(BUILD)/platform $(BUILD)/meb_part $(BUILD)/meb_top $(BUILD)/ref

FORCE:

# landing checks, the README's test command; each sign-off run gets its own folder
SIGNOFF_CI := $(BUILD)/signoff/ci

.PHONY: test test-model test-bench test-assert test-early test-gate-model test-macro-pessimism test-lane-head test-scan-enable \
	test-trigger-time test-core-release test-ecc-flip
test: test-model test-bench test-assert ci-flow test-early test-gate-model test-macro-pessimism test-lane-head test-scan-enable \
	test-trigger-time test-core-release test-ecc-flip

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

test-bench:
	signoff run signoff/meb_part.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_CI)/meb_part
	signoff run signoff/meb_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_CI)/meb_top

# the bench with the RTL's assertions on, which sign-off's bench leaves out
test-assert:
	TB_BUILD=$(BUILD)/tb tb/run.sh

test-early: $(PART_LAYOUT)/6_place.def $(BUILD)/meb_top/synth/meb_top.v
	signoff run signoff/meb_part.toml --early $(PART_LAYOUT)/6_place.def --out $(SIGNOFF_CI)/meb_part_early
	signoff run signoff/meb_top.toml --early $(BUILD)/meb_top/synth/meb_top.v --out $(SIGNOFF_CI)/meb_top_early

# protocol model of the slot manager, outside CI (needs the rumur package)
.PHONY: model
model:
	model/run.sh

# the testbench on the sky130 reference netlists
.PHONY: ref-gatesim
ref-gatesim: $(BUILD)/ref/meb_part/synth/meb_part.v $(BUILD)/ref/meb_top/synth/meb_top.v
	THREADS=$(THREADS) scripts/ref_gatesim.sh

# every level from the RTL to GDS, then the whole sign-off and the project's own target scripts;
# run it with -k so that one miss does not hide the others
TARGET_SCRIPTS := check-utilization check-channels check-tm2 check-ir reader-turnaround power-ratio \
	scan-shift-meb_part scan-shift-meb_top xprop-meb_part xprop-meb_top clock-report-meb_part clock-report-meb_top \
	flat-timing check-antenna-strict check-ir-sources check-reset-crossings ref-gatesim \
	gate-redundancy capture-test scan-en-arrival test-gate-model test-macro-pessimism check-gate-nesting \
	buffer-groups power-split trunk-offset
.PHONY: signoff signoff-meb_part signoff-meb_top $(TARGET_SCRIPTS)

signoff: signoff-meb_part signoff-meb_top $(TARGET_SCRIPTS)

signoff-meb_part: gds-meb_part
	signoff run signoff/meb_part.toml -j $(THREADS) --out $(BUILD)/signoff/meb_part

signoff-meb_top: gds-meb_top signoff-meb_part
	signoff run signoff/meb_top.toml -j $(THREADS) --out $(BUILD)/signoff/meb_top

check-utilization: gds-meb_part
	$(PYTHON) scripts/check_utilization.py meb_part $(BUILD)/meb_part/final/meb_part.def $(BUILD)/platform/ihp/lef/*.lef

check-channels: gds-meb_top
	$(PYTHON) scripts/check_channels.py $(BUILD)/meb_top/final/meb_top.def $(ABSTRACT)/meb_part.lef

check-tm2: gds-meb_top
	$(PYTHON) scripts/check_tm2_spacing.py $(BUILD)/meb_top/final/meb_top.gds

check-ir: signoff-meb_part signoff-meb_top
	$(PYTHON) scripts/check_ir_sum.py $(BUILD)/signoff/meb_part/report.json $(BUILD)/signoff/meb_top/report.json

reader-turnaround:
	$(PYTHON) scripts/reader_turnaround.py

# the partition's share is judged, the top's is reported, and the whole design is judged with four partitions
power-ratio: gds-meb_part gds-meb_top
	$(PYTHON) scripts/power_ratio.py meb_part
	$(PYTHON) scripts/power_ratio.py meb_top --report
	$(PYTHON) scripts/power_design.py $(BUILD)/targets/power/meb_part/power.log $(BUILD)/targets/power/meb_top/power.log

scan-shift-meb_part xprop-meb_part: gds-meb_part
scan-shift-meb_top xprop-meb_top: gds-meb_top

scan-shift-meb_part:
	$(PYTHON) scripts/scan_shift.py meb_part $(BUILD)/meb_part/final/meb_part.v

scan-shift-meb_top:
	$(PYTHON) scripts/scan_shift.py meb_top $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v

xprop-meb_part:
	scripts/xprop_reset.sh meb_part $(BUILD)/meb_part/final/meb_part.v

xprop-meb_top:
	scripts/xprop_reset.sh meb_top $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v

# parasitics of both levels joined into one flat design, one file a corner; the final stage writes
# the corner files together with the nominal one
FLAT_SPEF := $(BUILD)/flat/meb_top_flat.spef $(BUILD)/flat/meb_top_flat_slow.spef $(BUILD)/flat/meb_top_flat_fast.spef

$(FLAT_SPEF): $(BUILD)/flat/meb_top_flat%: $(BUILD)/meb_top/final/meb_top.spef $(BUILD)/meb_part/final/meb_part.spef \
		$(BUILD)/meb_top/final/meb_top.v scripts/join_spef.py
	$(PYTHON) scripts/join_spef.py $(BUILD)/meb_top/final/meb_top$* $(BUILD)/meb_part/final/meb_part$* \
		--netlist $(BUILD)/meb_top/final/meb_top.v --out $@

clock-report-meb_part: gds-meb_part
	CLOCK_LEVEL=meb_part openroad -exit -no_init scripts/clock_report.tcl

clock-report-meb_top: gds-meb_top $(FLAT_SPEF)
	CLOCK_LEVEL=meb_top openroad -exit -no_init scripts/clock_report.tcl

flat-timing: gds-meb_top $(FLAT_SPEF)
	openroad -exit -no_init scripts/flat_timing.tcl

# the clk_core offset between the partitions' registers and the top's own, flat at both corners
trunk-offset: gds-meb_top $(FLAT_SPEF)
	openroad -exit -no_init scripts/trunk_offset.tcl

# reset crossings in the final netlists, which sign-off's crossing check does not judge
check-reset-crossings: gds-meb_part gds-meb_top
	$(PYTHON) scripts/check_reset_crossings.py meb_part $(BUILD)/meb_part/final/meb_part.v --lib $(IHP_LIBS_SLOW)
	$(PYTHON) scripts/check_reset_crossings.py meb_top $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v --lib $(IHP_LIBS_SLOW)

# generated tables of the integration notes
.PHONY: integration-tables
integration-tables: gds-meb_top $(FLAT_SPEF)
	$(PYTHON) scripts/pin_table.py $(BUILD)/meb_part/final/meb_part.def --out doc/integration_pins_meb_part.rst
	$(PYTHON) scripts/pin_table.py $(BUILD)/meb_top/final/meb_top.def --block meb_part --out doc/integration_pins_meb_top.rst
	openroad -exit -no_init scripts/clock_insertion.tcl

# the partition's supply feed points in its sign-off, against the top's layout
check-ir-sources: gds-meb_top
	$(PYTHON) scripts/ir_sources.py $(BUILD)/meb_top/final/meb_top.def $(BUILD)/meb_part/final/meb_part.def \
		--out signoff/meb_part.sources.toml --check

check-antenna-strict: gds-meb_top
	$(PYTHON) scripts/check_antenna_strict.py $(BUILD)/meb_top/final/meb_top.gds --top meb_top --out $(BUILD)/targets/antenna

# every clock gate of both levels proved redundant or refuted at 0 and at 1
TARGETS_OUT := $(BUILD)/targets

gate-redundancy: gds-meb_part gds-meb_top
	mkdir -p $(TARGETS_OUT)/redundancy
	THREADS=$(THREADS) $(PYTHON) tests/proofs/gate_redundancy.py $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v \
		--all --json $(TARGETS_OUT)/redundancy/redundancy.json --witness $(TARGETS_OUT)/redundancy/witness \
		--out $(TARGETS_OUT)/redundancy/work > $(TARGETS_OUT)/redundancy.log 2>&1; \
		status=$$?; tail -30 $(TARGETS_OUT)/redundancy.log; exit $$status

# no clock gate below another whose enable implies its own
check-gate-nesting: gds-meb_part gds-meb_top
	mkdir -p $(TARGETS_OUT)/nesting
	THREADS=$(THREADS) $(PYTHON) scripts/check_gate_nesting.py meb_top $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v \
		--json $(TARGETS_OUT)/nesting/nesting.json --witness $(TARGETS_OUT)/nesting/witness \
		--out $(TARGETS_OUT)/nesting/work > $(TARGETS_OUT)/nesting.log 2>&1; \
		status=$$?; grep -v '^NOT IMPLIED' $(TARGETS_OUT)/nesting.log; exit $$status

# every clock gate's enable seen or proved redundant at both values
CAPTURE_TARGETED := $(sort $(wildcard tests/cases/capture/*.txt))
capture-test: gds-meb_part gds-meb_top gate-redundancy
	mkdir -p $(TARGETS_OUT)/capture
	THREADS=$(THREADS) $(PYTHON) scripts/capture_test.py meb_top $(BUILD)/meb_top/final/meb_top.v $(BUILD)/meb_part/final/meb_part.v \
		--proof $(TARGETS_OUT)/redundancy/redundancy.json $(addprefix --targeted ,$(CAPTURE_TARGETED)) \
		--out $(TARGETS_OUT)/capture/run > $(TARGETS_OUT)/capture/run.log 2>&1; \
		status=$$?; grep -v '^  u_' $(TARGETS_OUT)/capture/run.log; exit $$status

# the latest arrival of scan_en at a scan flop's or clock gate's test pin, at the slow corner
scan-en-arrival: gds-meb_part gds-meb_top $(FLAT_SPEF)
	SCAN_EN_LEVEL=meb_part openroad -exit -no_init -threads $(THREADS) scripts/scan_en_arrival.tcl
	SCAN_EN_LEVEL=meb_top openroad -exit -no_init -threads $(THREADS) scripts/scan_en_arrival.tcl

# repair buffers by the source of their trees, and the power of each level by class
buffer-groups: gds-meb_part gds-meb_top
	$(PYTHON) scripts/buffer_groups.py meb_part meb_top

# reads the activity of power-ratio, so it runs no simulation of its own
power-split: power-ratio
	THREADS=$(THREADS) $(PYTHON) scripts/power_split.py meb_part
	THREADS=$(THREADS) $(PYTHON) scripts/power_split.py meb_top
	$(PYTHON) scripts/power_split.py design

# the capture test's models: the clock gate against the kit's cell, and the macros' pessimism
test-gate-model:
	THREADS=$(THREADS) $(PYTHON) tests/clock_gate_model/compare_models.py --out $(BUILD)/tests/clock_gate_model

test-macro-pessimism:
	THREADS=$(THREADS) $(PYTHON) tests/macro_pessimism/macro_pessimism.py --out $(BUILD)/tests/macro_pessimism

# one staging lane against its reference model, with bad copies that must fail
test-lane-head:
	THREADS=$(THREADS) $(PYTHON) tests/lane_head/lane_head.py --out $(BUILD)/tests/lane_head

# every clock gate of the RTL under scan_en and under its own enable, with bad copies that must fail
test-scan-enable:
	THREADS=$(THREADS) $(PYTHON) tests/scan_enable/scan_enable.py --out $(BUILD)/tests/scan_enable

# directed tests of the frame counter at a time reset, the core reset's release and an ECC_TEST write during a flip,
# each with release 2.2's RTL as a bad copy that must fail
test-trigger-time:
	THREADS=$(THREADS) $(PYTHON) tests/trigger_time/trigger_time.py --out $(BUILD)/tests/trigger_time

test-core-release:
	THREADS=$(THREADS) $(PYTHON) tests/core_release/core_release.py --out $(BUILD)/tests/core_release

test-ecc-flip:
	THREADS=$(THREADS) $(PYTHON) tests/ecc_flip/ecc_flip.py --out $(BUILD)/tests/ecc_flip

HANDOFF_RELEASE := 2.4

# hand-off views, read last since its rules use the variables above
include handoff.mk
