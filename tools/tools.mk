# synthesis, layout, simulation and equivalence, one tool each

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
PICTURE_TOOL := openroad

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version; $(SIM_TOOL) --version; \
	$(PICTURE_TOOL) -version

# $(call synthesize,LOG) with SYNTH_* in the environment
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1 || { tail -30 $(1); exit 1; }

# $(call layout,SCRIPT,LOG) with FLOW_* in the environment
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# constraints that match nothing, as the layout tool reports them
LOG_UNMATCHED := STA-0349|STA-0350|STA-0351|STA-0363|STA-0366|STA-0367|STA-0368|STA-0391|STA-047[0-9]
unmatched = ! grep -E '$(LOG_UNMATCHED)' $(1)

# $(call reference,TOP,OUT,LIBS,FILES,REMOVED): the RTL as the golden of a proof
reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
	$(foreach port,$(5),--remove-port $(port)) -o $(2) $(4)

# $(call prove,FOLDER,LOG): run a job file from its own folder, with the inputs one below
prove = cd $(1) && $(EQUIV_TOOL) --config job.yaml > $(2) 2>&1 || { tail -30 $(2); exit 1; }
EQUIV_JOB := tools/eqcheck.yaml.in
