THREADS ?= 4
TOP = prach
BUILD = build/$(TOP)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# CLOCK PERIODS
# One layout, built at the faster grade's period and signed off at both grades' periods: prach
# at the specification's 909 ps and prach_fast at 800 ps. constraints/func.sdc reads the period
# from CLK_PERIOD_PS, as the sign-off gives it from each configuration's func mode.
CONFIGS = prach prach_fast
PERIOD_prach = 909
PERIOD_prach_fast = 800
DESIGN_prach = design.json
DESIGN_prach_fast = design_fast.json
LAYOUT_PERIOD = $(PERIOD_prach_fast)
export CLK_PERIOD_PS = $(LAYOUT_PERIOD)
signoff_run = signoff run signoff/$(1).toml -j $(THREADS)

# A metal-only change on this layout sets these to its own build folder, copy and records.
SIGNOFF_SUFFIX ?=
RTL_DIR ?= rtl
SPARES_PLACED ?= $(BUILD)/place.def
SPARES_USED ?=
EQUIVALENCE_TARGETS ?= equivalence
MASKS_VIEW ?=
FLOORPLAN_DEF ?= $(BUILD)/place.def

# LIBRARIES
# Slow corner, RVT first since the first file sets the units of synthesis.
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_SS = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIB_MACROS = $(foreach macro,fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
export LIB_SS LIB_MACROS
export RESULTS = $(BUILD)

include tools/tools.mk

.PHONY: model-test all synth floorplan scan pdn place equivalence early check-floorplan check-floorplan-bad \
  picture signoff ci ci-signoff-rtl clean FORCE
.DELETE_ON_ERROR:

all: place

$(BUILD):
	mkdir -p $@

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its command changes, not their dates.
# stamp NAME, FILES, WORDS: $(BUILD)/NAME.hash holds a hash of both and is only rewritten
# when that hash changes.
define stamp
$(BUILD)/$(1).hash: FORCE | $(BUILD)
	@{ for file in $(2); do sha256sum < $$$$file; done; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETTINGS = flow/settings.tcl $(wildcard flow/outline.tcl)

# The hooks of the layout stages, which the placement stamp takes
LAYOUT_HOOK_FILES = $(foreach hook,eco_start finish_start load_corners place_end route_start views_sdc_start views_start,\
  $(LAYOUT_HOOKS)/$(hook).tcl)

# TURNED MACROS
# The SRAMs that the floorplan turns by 90 degrees are reached from M5, so they get a copy of their
# abstract with the signal pins on M5.
TURNED_LEFS = $(foreach macro,fakeram7_2048x39 fakeram_256x128,$(BUILD)/macros/$(macro).lef)
$(BUILD)/macros/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef scripts/turned_macro_lef.py
	mkdir -p $(@D)
	python3 scripts/turned_macro_lef.py $< $@

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl constraints/func.sdc $(LIB_SS) $(LIB_MACROS),$(SYNTHESIS_VERSION) $(call synthesize,X,Y) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/pins.tcl $(SETTINGS) constraints/func.sdc $(TURNED_LEFS),$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,scan,$(BUILD)/floorplan.odb flow/scan.tcl $(SETTINGS),$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,pdn,$(BUILD)/scan.odb flow/pdn.tcl $(SETTINGS),$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,place,$(BUILD)/pdn.odb flow/place.tcl flow/spares.tcl $(SETTINGS) constraints/func.sdc $(LAYOUT_HOOK_FILES),$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,equivalence_rtl,$(BUILD)/synth.v $(RTL) $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION) $(call prove_equal,rtl,X,Y,Z)))
$(eval $(call stamp,equivalence_layout,$(BUILD)/place.v $(BUILD)/synth.v $(EQUIVALENCE_SCRIPT),$(EQUIVALENCE_VERSION) $(call prove_equal,layout,X,Y,Z)))
$(foreach config,$(CONFIGS),$(eval $(call stamp,early_$(config),$(BUILD)/place.def signoff/$(config).toml signoff/$(config).limits.toml $(DESIGN_$(config)) constraints/func.sdc constraints/shift.sdc,$(call signoff_run,$(config)))))
$(eval $(call stamp,check_floorplan,$(FLOORPLAN_DEF) scripts/check_floorplan.tcl $(SETTINGS),check))

# SYNTHESIS
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call synthesize,$(BUILD),constraints/func.sdc) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -h 'area' $(BUILD)/synth_area.txt

# LAYOUT
# Each stage starts from the database of the one before and leaves a database and a DEF.
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
$(BUILD)/scan.odb: $(BUILD)/scan.hash
$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
$(BUILD)/place.odb: $(BUILD)/place.hash
$(BUILD)/floorplan.odb $(BUILD)/scan.odb $(BUILD)/pdn.odb $(BUILD)/place.odb:
	$(call layout,$(basename $(notdir $@))) || { tail -20 $(BUILD)/$(basename $(notdir $@)).log; exit 1; }
	@grep -hE '^(macro |scan: |Design area|worst slack|tns )' $(BUILD)/$(basename $(notdir $@)).log || true

$(BUILD)/floorplan.hash: $(BUILD)/synth.v $(TURNED_LEFS)
$(BUILD)/scan.hash: $(BUILD)/floorplan.odb
$(BUILD)/pdn.hash: $(BUILD)/scan.odb
$(BUILD)/place.hash: $(BUILD)/pdn.odb
$(CONFIGS:%=$(BUILD)/early_%.hash) $(BUILD)/equivalence_layout.hash: $(BUILD)/place.odb
$(BUILD)/check_floorplan.hash: $(FLOORPLAN_DEF)
$(BUILD)/equivalence_rtl.hash: $(BUILD)/synth.v
$(BUILD)/place.def $(BUILD)/place.v: $(BUILD)/place.odb

# EQUIVALENCE
# The placed netlist is proved equal to the synthesized one register by register, and that
# one to the RTL, with scan_en held low.
equivalence: $(BUILD)/equivalence_rtl.pass $(BUILD)/equivalence_layout.pass
$(BUILD)/equivalence_rtl.pass: $(BUILD)/equivalence_rtl.hash
	rm -f $@
	$(call prove_equal,rtl,$(BUILD)/synth.v,$(BUILD)/equivalence_rtl,$(RTL)) || { tail -5 $(BUILD)/equivalence_rtl.log; exit 1; }
	@tail -1 $(BUILD)/equivalence_rtl.log
	touch $@
$(BUILD)/equivalence_layout.pass: $(BUILD)/equivalence_layout.hash
	rm -f $@
	$(call prove_equal,layout,$(BUILD)/place.v,$(BUILD)/equivalence_layout,$(BUILD)/synth.v) || { tail -5 $(BUILD)/equivalence_layout.log; exit 1; }
	@tail -1 $(BUILD)/equivalence_layout.log
	touch $@

# EARLY SIGN-OFF
# Both configurations on the placed layout, side by side.
early:
	$(MAKE) --no-print-directory -j 2 $(CONFIGS:%=$(BUILD)/early_%.pass)
$(BUILD)/early_%.pass: $(BUILD)/early_%.hash
	rm -f $@
	$(call signoff_run,$*) --early $(BUILD)/place.def > $(BUILD)/early_$*.log 2>&1 || { tail -20 $(BUILD)/early_$*.log; exit 1; }
	@tail -1 $(BUILD)/early_$*.log
	touch $@

# FLOORPLAN CHECK
# check-floorplan-bad passes only when the check rejects a floorplan that breaks its rules.
check-floorplan: $(BUILD)/check_floorplan.pass
$(BUILD)/check_floorplan.pass: $(BUILD)/check_floorplan.hash
	rm -f $@
	CHECK_DEF=$(FLOORPLAN_DEF) $(call layout_script,scripts/check_floorplan.tcl) \
	  > $(BUILD)/check_floorplan.log 2>&1 || { grep -E '^(ok|FAIL) ' $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(ok|FAIL) |^check_floorplan' $(BUILD)/check_floorplan.log
	touch $@

check-floorplan-bad: | $(BUILD)
	@if CHECK_DEF=tests/cases/floorplan_bad.def $(call layout_script,scripts/check_floorplan.tcl) \
	  > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a floorplan that breaks its rules"; exit 1; fi
	@grep -E '^FAIL |^check_floorplan' $(BUILD)/check_floorplan_bad.log

# PICTURE
picture: $(BUILD)/layout.png
$(BUILD)/layout.png: $(BUILD)/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/picture.log 2>&1

# SIGN-OFF
# make signoff builds the layout and signs it off at both grades, side by side with SIGNOFF_JOBS
# jobs each, and beside them the project's own checks on the final netlist, DEF and parasitics: all
# at the layout's period (the faster grade's, the tighter for the clock, port and scan_en checks),
# the power ratios again at the specification's period, the floorplan check, the spare census, and
# the base record where one is committed. Each configuration's report is in build/signoff/NAME and
# its log in BUILD/signoff_NAME.log. SIGNOFF_FLAGS adds options to both sign-off runs, such as
# --record.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = $(CONFIGS:%=%$(SIGNOFF_SUFFIX))
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory gds layout-views $(EQUIVALENCE_TARGETS) base-record || exit 1; \
	$(foreach config,$(SIGNOFF_CONFIGS),{ signoff run signoff/$(config).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(BUILD)/signoff_$(config).log 2>&1; \
	  echo $$? > $(BUILD)/signoff_$(config).status; } &) \
	$(MAKE) --no-print-directory -k checks $(FINAL_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory -k check-power check-power-bad $(FINAL_CHECKS) CHECKS_PERIOD=$(PERIOD_prach); power=$$?; \
	$(MAKE) --no-print-directory check-floorplan; floorplan=$$?; \
	$(MAKE) --no-print-directory -k check-spares check-spares-bad $(if $(SPARES_USED),check-spares-used-bad) $(FINAL_CHECKS) \
	  SPARES_REFERENCE=$(SPARES_PLACED); spares=$$?; \
	base=0; if test -f "$(BASE_RECORD)"; then $(MAKE) --no-print-directory -k check-base check-base-bad check-base-m1-bad check-base-via; base=$$?; \
	  else echo "signoff: no base record committed ($(BASE_RECORD)), so the base is not compared"; fi; \
	wait; status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  grep -E '^(FAIL|ERROR) |^ +(fail|error) ' $(BUILD)/signoff_$$config.log; tail -n 1 $(BUILD)/signoff_$$config.log; \
	  test "$$(cat $(BUILD)/signoff_$$config.status)" = 0 || status=1; \
	done; \
	echo "signoff: the layout of $(BUILD), both sign-offs and the project's checks in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && test $$checks -eq 0 && test $$power -eq 0 && test $$floorplan -eq 0 \
	  && test $$spares -eq 0 && test $$base -eq 0

# CONTINUOUS INTEGRATION
CI_STEPS = model-test ci-signoff-rtl check-correlators-bad check-ports-bad check-macro-clock-bad check-scan-mode-bad synth \
  place equivalence check-spares check-spares-bad early check-floorplan check-floorplan-bad check-reset-x check-scan-mode

# The reference model's own tests, and the committed cases against a fresh generation.
model-test:
	python3 -m pytest -q tests/test_model.py

# The RTL checks of both configurations side by side: lock, design and bench on each, and coverage
# and mutants on one (the RTL, the bench and its runs are the same at both periods).
CI_RTL_CHECKS_prach = lock,design,bench,coverage,mutants
CI_RTL_CHECKS_prach_fast = lock,design,bench
ci-signoff-rtl: | $(BUILD)
	@$(foreach config,$(CONFIGS),{ $(call signoff_run,$(config)) --only $(CI_RTL_CHECKS_$(config)) \
	  > $(BUILD)/signoff_rtl_$(config).log 2>&1; echo $$? > $(BUILD)/signoff_rtl_$(config).status; } &) wait; \
	status=0; \
	for config in $(CONFIGS); do \
	  if test "$$(cat $(BUILD)/signoff_rtl_$$config.status)" != 0; then tail -20 $(BUILD)/signoff_rtl_$$config.log; status=1; fi; \
	  tail -1 $(BUILD)/signoff_rtl_$$config.log; \
	done; exit $$status

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) $(foreach config,$(CONFIGS),build/signoff/$(config) build/signoff/$(config).early)

# PROJECT CHECKS
# What sign-off does not measure. The checks read the files below, which make signoff can point
# at the routed layout (CHECKS_NETLIST, CHECKS_DEF, CHECKS_SPEF). Each check-NAME-bad target
# passes only when its check rejects a bad input. make -k checks runs them all.
CHECKS = build/checks
$(CHECKS):
	mkdir -p $@
CHECKS_NETLIST ?= $(BUILD)/place.v
CHECKS_DEF ?= $(BUILD)/place.def
CHECKS_SPEF ?=
CHECKS_TAG = $(subst /,-,$(basename $(CHECKS_NETLIST)))
# Absolute paths, so that a check reruns when its inputs change but never rebuilds the layout.
CHECKS_INPUTS_NETLIST = $(abspath $(CHECKS_NETLIST))
CHECKS_INPUTS_LAYOUT = $(abspath $(CHECKS_DEF) $(CHECKS_SPEF))
CELL_MODELS = $(CHECKS)/cells.v
# The power runs are made at CHECKS_PERIOD (ps), by default the layout's; make signoff runs them at
# both grades' periods.
CHECKS_PERIOD ?= $(LAYOUT_PERIOD)
CHECKS_PERIOD_NS = $(shell awk 'BEGIN { print $(CHECKS_PERIOD) / 1000 }')
POWER = $(CHECKS)/power/$(CHECKS_TAG)-$(CHECKS_PERIOD)
POWER_RUNS = workload idle quarter
POWER_ENV = CLK_PERIOD_PS=$(CHECKS_PERIOD) POWER_DEF=$(CHECKS_DEF) POWER_NETLIST=$(CHECKS_NETLIST) POWER_SPEF=$(CHECKS_SPEF) \
  POWER_SDC=constraints/func.sdc POWER_SCOPE=prach_tb/dut
POWER_BAD = $(CHECKS)/power_bad/$(CHECKS_TAG)-$(CHECKS_PERIOD)
CLOCK_ENV = CLOCK_DEF=$(CHECKS_DEF) CLOCK_SPEF=$(CHECKS_SPEF) CLOCK_SDC=constraints/func.sdc
netlist_files = python3 scripts/sim_files.py --bench $(1) --netlist $(2) --cells $(CELL_MODELS) > $(3)

.PHONY: check-spares check-spares-bad
.PHONY: checks check-reset-x check-reset-x-bad check-scan check-scan-bad check-scan-en-bad check-correlators-bad check-power check-power-bad \
  check-shares check-shares-bad check-clock check-clock-bad check-ports-bad check-scan-en-timing check-scan-en-timing-bad \
  check-scan-mode check-scan-mode-bad check-macro-clock-bad

checks: check-reset-x check-scan check-scan-mode check-power check-shares check-clock \
  check-reset-x-bad check-scan-bad check-scan-en-bad check-scan-mode-bad check-macro-clock-bad check-power-bad \
  check-shares-bad check-clock-bad check-correlators-bad check-ports-bad check-scan-en-timing check-scan-en-timing-bad

$(CELL_MODELS): scripts/sim_cells.py
	mkdir -p $(@D)
	python3 scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Four-state reset: no control output unknown after reset, in the RTL and in the netlist.
check-reset-x: $(CELL_MODELS)
	mkdir -p $(CHECKS)/reset_x
	python3 scripts/sim_files.py --bench tb/reset_x_tb.sv --rtl $(RTL_DIR) > $(CHECKS)/reset_x/rtl$(SIGNOFF_SUFFIX).f
	$(call simulate,$(CHECKS)/reset_x/rtl$(SIGNOFF_SUFFIX).f,reset_x_tb,$(CHECKS)/reset_x/rtl$(SIGNOFF_SUFFIX).log,); \
	  python3 scripts/sim_result.py reset_x $$? $(CHECKS)/reset_x/rtl$(SIGNOFF_SUFFIX).log --label "RTL of $(RTL_DIR)"
	$(call netlist_files,tb/reset_x_tb.sv,$(CHECKS_NETLIST),$(CHECKS)/reset_x/$(CHECKS_TAG).f)
	$(call simulate,$(CHECKS)/reset_x/$(CHECKS_TAG).f,reset_x_tb,$(CHECKS)/reset_x/$(CHECKS_TAG).log,); \
	  python3 scripts/sim_result.py reset_x $$? $(CHECKS)/reset_x/$(CHECKS_TAG).log --label $(CHECKS_NETLIST)

check-reset-x-bad:
	rm -rf $(CHECKS)/reset_x_bad
	mkdir -p $(CHECKS)/reset_x_bad
	cp -r rtl $(CHECKS)/reset_x_bad/rtl
	patch -s -p1 -d $(CHECKS)/reset_x_bad < tests/cases/reset_x_bad.patch
	python3 scripts/sim_files.py --bench tb/reset_x_tb.sv --rtl $(CHECKS)/reset_x_bad/rtl > $(CHECKS)/reset_x_bad/rtl.f
	@$(call simulate,$(CHECKS)/reset_x_bad/rtl.f,reset_x_tb,$(CHECKS)/reset_x_bad/rtl.log,); \
	python3 scripts/sim_result.py reset_x $$? $(CHECKS)/reset_x_bad/rtl.log --label "RTL of tests/cases/reset_x_bad.patch" \
	  && exit 1; grep -q '^RESET_X FAIL' $(CHECKS)/reset_x_bad/rtl.log \
	  || { echo "check-reset-x-bad: the check did not reject RTL with an unreset control register"; exit 1; }

# Scan shift: every chain returns its pattern after its length, with the inversions it has.
check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) $(CHECKS)/scan/$(CHECKS_TAG).args
	$(call netlist_files,tb/scan_shift_tb.sv,$(CHECKS_NETLIST),$(CHECKS)/scan/$(CHECKS_TAG).f)
	$(call simulate,$(CHECKS)/scan/$(CHECKS_TAG).f,scan_shift_tb,$(CHECKS)/scan/$(CHECKS_TAG).log,$$(cat $(CHECKS)/scan/$(CHECKS_TAG).args)); \
	  python3 scripts/sim_result.py scan_shift $$? $(CHECKS)/scan/$(CHECKS_TAG).log --label $(CHECKS_NETLIST)

check-scan-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan_bad
	python3 scripts/scan_chains.py tests/cases/scan_bad.v $(CHECKS)/scan_bad/chains.args
	$(call netlist_files,tb/scan_shift_tb.sv,tests/cases/scan_bad.v,$(CHECKS)/scan_bad/files.f)
	@$(call simulate,$(CHECKS)/scan_bad/files.f,scan_shift_tb,$(CHECKS)/scan_bad/shift.log,$$(cat $(CHECKS)/scan_bad/chains.args)); \
	python3 scripts/sim_result.py scan_shift $$? $(CHECKS)/scan_bad/shift.log --label tests/cases/scan_bad.v \
	  && exit 1; grep -q '^SCAN_SHIFT FAIL' $(CHECKS)/scan_bad/shift.log \
	  || { echo "check-scan-bad: the check did not reject a chain that cannot shift"; exit 1; }

# Scan mode between functional traffic: the macro clock pin checks follow scan_en, and an
# occasion after the reset matches, in the RTL and in the netlist.
check-scan-mode: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan_mode
	python3 scripts/sim_files.py --bench tb/scan_mode_tb.sv --rtl $(RTL_DIR) > $(CHECKS)/scan_mode/rtl$(SIGNOFF_SUFFIX).f
	$(call simulate,$(CHECKS)/scan_mode/rtl$(SIGNOFF_SUFFIX).f,scan_mode_tb,$(CHECKS)/scan_mode/rtl$(SIGNOFF_SUFFIX).log,); \
	  python3 scripts/sim_result.py scan_mode $$? $(CHECKS)/scan_mode/rtl$(SIGNOFF_SUFFIX).log --label "RTL of $(RTL_DIR)"
	$(call netlist_files,tb/scan_mode_tb.sv,$(CHECKS_NETLIST),$(CHECKS)/scan_mode/$(CHECKS_TAG).f)
	$(call simulate,$(CHECKS)/scan_mode/$(CHECKS_TAG).f,scan_mode_tb,$(CHECKS)/scan_mode/$(CHECKS_TAG).log,); \
	  python3 scripts/sim_result.py scan_mode $$? $(CHECKS)/scan_mode/$(CHECKS_TAG).log --label $(CHECKS_NETLIST)

# Without the probe the clock pin checks ignore scan_en: the scan mode run must fail at its first
# edge in scan mode.
check-scan-mode-bad:
	rm -rf $(CHECKS)/scan_mode_bad
	mkdir -p $(CHECKS)/scan_mode_bad
	python3 scripts/sim_files.py --bench tb/scan_mode_tb.sv --rtl rtl | grep -v '^tb/models/macro_scan_probe.sv$$' \
	  > $(CHECKS)/scan_mode_bad/rtl.f
	@$(call simulate,$(CHECKS)/scan_mode_bad/rtl.f,scan_mode_tb,$(CHECKS)/scan_mode_bad/rtl.log,); \
	python3 scripts/sim_result.py scan_mode $$? $(CHECKS)/scan_mode_bad/rtl.log --label "RTL, clock pin checks without the scan_en probe" \
	  && exit 1; grep -q 'clk rose with ce_in low' $(CHECKS)/scan_mode_bad/rtl.log \
	  || { echo "check-scan-mode-bad: the scan mode run did not reject clock pin checks that ignore scan_en"; exit 1; }

# The root store's clock gate always enabled: the macro clock pin check must fire in a functional run.
check-macro-clock-bad:
	rm -rf $(CHECKS)/macro_clock_bad
	mkdir -p $(CHECKS)/macro_clock_bad
	cp -r rtl $(CHECKS)/macro_clock_bad/rtl
	patch -s -p1 -d $(CHECKS)/macro_clock_bad < tests/cases/macro_clock_bad.patch
	python3 scripts/sim_files.py --bench tb/prach_tb.sv --rtl $(CHECKS)/macro_clock_bad/rtl > $(CHECKS)/macro_clock_bad/rtl.f
	@$(call simulate,$(CHECKS)/macro_clock_bad/rtl.f,prach_tb,$(CHECKS)/macro_clock_bad/rtl.log,+test=idle); \
	python3 scripts/sim_result.py bench $$? $(CHECKS)/macro_clock_bad/rtl.log --label "RTL of tests/cases/macro_clock_bad.patch" \
	  && exit 1; grep -q 'u_root_store.u_macro: clk rose with ce_in low' $(CHECKS)/macro_clock_bad/rtl.log \
	  || { echo "check-macro-clock-bad: the clock pin check did not reject a macro clock gate that is always enabled"; exit 1; }

# The stimulus holds scan_en for four clk cycles around its changes instead of ten.
check-scan-en-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan_en_bad
	python3 scripts/scan_chains.py $(CHECKS_NETLIST) $(CHECKS)/scan_en_bad/chains.args
	$(call netlist_files,tb/scan_shift_tb.sv,$(CHECKS_NETLIST),$(CHECKS)/scan_en_bad/files.f)
	@$(call simulate,$(CHECKS)/scan_en_bad/files.f,scan_shift_tb,$(CHECKS)/scan_en_bad/shift.log,$$(cat $(CHECKS)/scan_en_bad/chains.args) +scan_en_hold=4); \
	python3 scripts/sim_result.py scan_shift $$? $(CHECKS)/scan_en_bad/shift.log --label "$(CHECKS_NETLIST), +scan_en_hold=4" \
	  && exit 1; grep -q 'scan_shift_tb: scan_en changed to . after' $(CHECKS)/scan_en_bad/shift.log \
	  || { echo "check-scan-en-bad: the check did not reject scan_en held for four cycles around its changes"; exit 1; }

# Power: standard-cell power of the idle and quarter-rate runs against the full-rate run.
$(POWER)/%.nets.saif: $(CHECKS_INPUTS_NETLIST) $(CELL_MODELS) tb/prach_tb.sv tests/cases/%.in.hex tests/cases/%.out.hex
	mkdir -p $(@D)
	$(call netlist_files,tb/prach_tb.sv,$(CHECKS_NETLIST),$(POWER)/$*.f)
	$(call simulate_activity,$(POWER)/$*.f,prach_tb,$(POWER)/$*.log,+test=$* +period_ns=$(CHECKS_PERIOD_NS),$@,prach_tb.dut); \
	  python3 scripts/sim_result.py bench $$? $(POWER)/$*.log --label "$* on $(CHECKS_NETLIST)"

.PRECIOUS: $(POWER)/%.nets.saif
$(POWER)/%.pins.saif: $(POWER)/%.nets.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py $(CHECKS_NETLIST) $< prach_tb/dut $@

$(POWER)/report/workload.json: $(POWER_RUNS:%=$(POWER)/%.pins.saif) $(CHECKS_INPUTS_LAYOUT) scripts/power.tcl constraints/func.sdc
	mkdir -p $(@D)
	$(POWER_ENV) POWER_OUT=$(@D) POWER_RUNS="$(foreach run,$(POWER_RUNS),$(run)=$(POWER)/$(run).pins.saif)" \
	  $(call layout_script,scripts/power.tcl) > $(@D)/power.log 2>&1 || { tail -5 $(@D)/power.log; exit 1; }

check-power: $(POWER)/report/workload.json
	python3 scripts/power_ratios.py $(POWER)/report $(CHECKS_PERIOD) $(foreach run,$(POWER_RUNS),$(run)=$(POWER)/$(run).pins.saif)

# The full-rate run's activity given as the idle run's.
check-power-bad: $(POWER)/report/workload.json
	mkdir -p $(POWER_BAD)
	$(POWER_ENV) POWER_OUT=$(POWER_BAD) POWER_RUNS="idle=$(POWER)/workload.pins.saif" \
	  $(call layout_script,scripts/power.tcl) > $(POWER_BAD)/power.log 2>&1 || { tail -5 $(POWER_BAD)/power.log; exit 1; }
	cp $(POWER)/report/workload.json $(POWER)/report/workload.annotation.txt $(POWER)/report/quarter.json \
	  $(POWER)/report/quarter.annotation.txt $(POWER_BAD)/
	@python3 scripts/power_ratios.py $(POWER_BAD) $(CHECKS_PERIOD) workload=$(POWER)/workload.pins.saif \
	  idle=$(POWER)/workload.pins.saif quarter=$(POWER)/quarter.pins.saif > $(POWER_BAD)/ratios.log; \
	status=$$?; cat $(POWER_BAD)/ratios.log; test $$status -ne 0 && grep -q '^power: idle is' $(POWER_BAD)/ratios.log \
	  || { echo "check-power-bad: the check did not reject the full-rate activity given as the idle run's"; exit 1; }

# Stage one is written for two correlators, so the design must refuse three.
check-correlators-bad: | $(BUILD)
	@printf '%s\n' tb/models/*.v $(RTL) > $(BUILD)/correlators_bad.f
	@$(call elaborate,$(BUILD)/correlators_bad.f,$(TOP),$(BUILD)/correlators_bad.log,NUM_CORRELATORS=3) \
	  && { echo "check-correlators-bad: the design elaborated with NUM_CORRELATORS = 3"; exit 1; }; \
	grep -q 'supports NUM_CORRELATORS = 2 only' $(BUILD)/correlators_bad.log \
	  || { echo "check-correlators-bad: elaboration failed without the correlator message"; tail -3 $(BUILD)/correlators_bad.log; exit 1; }
	@grep -m1 'supports NUM_CORRELATORS' $(BUILD)/correlators_bad.log

# The scan_en network on the routed layout, which neither sign-off mode times (scan_en is held by
# case analysis in both): free, under the flow's multicycle of 11 and 10 cycles, at both corners.
# Without the multicycle its setup fails, which the bad case requires.
check-scan-en-timing: $(BUILD)/6_final.odb $(BUILD)/views.spef | $(CHECKS)
	$(call layout_script,scripts/scan_en_timing.tcl) > $(CHECKS)/scan_en_timing.log 2>&1 \
	  || { grep '^scan_en' $(CHECKS)/scan_en_timing.log; tail -3 $(CHECKS)/scan_en_timing.log; exit 1; }
	@grep '^scan_en' $(CHECKS)/scan_en_timing.log

check-scan-en-timing-bad: $(BUILD)/6_final.odb $(BUILD)/views.spef | $(CHECKS)
	@SCAN_EN_SETUP_CYCLES=1 SCAN_EN_HOLD_CYCLES=0 $(call layout_script,scripts/scan_en_timing.tcl) \
	  > $(CHECKS)/scan_en_timing_bad.log 2>&1 \
	  && { echo "check-scan-en-timing-bad: scan_en met setup in one functional cycle"; exit 1; }; \
	grep -q '^scan_en: FAIL$$' $(CHECKS)/scan_en_timing_bad.log \
	  || { echo "check-scan-en-timing-bad: the check failed for another reason"; tail -3 $(CHECKS)/scan_en_timing_bad.log; exit 1; }
	@grep '^scan_en: SS' $(CHECKS)/scan_en_timing_bad.log

# The read-back's port table must reject a hand-off SDC whose slack differs from the layout
# constraints' in the same session, here by 0.5 ps at one interface, and a folder that holds no
# sign-off report (an ECO's read-back once looked in build/signoff/ and passed with the column empty).
check-ports-bad: | $(BUILD)
	@python3 scripts/port_table.py tests/cases/port_table_bad.log --signoff none > $(BUILD)/ports_bad.log \
	  && { echo "check-ports-bad: the port table passed a hand-off SDC that differs from the layout's"; exit 1; }; \
	grep -q 'FAIL func SS west in setup: the hand-off SDC gives 121.5 ps' $(BUILD)/ports_bad.log \
	  || { echo "check-ports-bad: the port table failed for another reason"; tail -3 $(BUILD)/ports_bad.log; exit 1; }
	@grep -m1 'FAIL func SS west in setup' $(BUILD)/ports_bad.log
	@python3 scripts/port_table.py tests/cases/port_table_bad.log --signoff $(BUILD)/no-signoff > $(BUILD)/ports_bad_signoff.log \
	  && { echo "check-ports-bad: the port table passed with no sign-off report"; exit 1; }; \
	grep -q 'FAIL no sign-off report in $(BUILD)/no-signoff' $(BUILD)/ports_bad_signoff.log \
	  || { echo "check-ports-bad: the port table did not name the missing sign-off report"; tail -3 $(BUILD)/ports_bad_signoff.log; exit 1; }
	@grep -m1 'FAIL no sign-off report' $(BUILD)/ports_bad_signoff.log

# Spare cells: each island's mix and ties, its flip-flops' clock, scan enable and chain, its
# spread, the reach from every logic cell to an island, and the reference change within reach of
# every logic cell. A routed layout's spares must keep the cells and places that they were given
# at placement: SPARES_REFERENCE names the placed DEF, as make signoff does.
SPARES_REFERENCE ?=
census = python3 scripts/spare_census.py $(1) $(2) --lef $$($(LAYOUT_LEFS)) $(3) > $(4) 2>&1
check-spares: | $(CHECKS)
	@$(call census,$(CHECKS_DEF),$(CHECKS_NETLIST),$(if $(SPARES_REFERENCE),--reference $(SPARES_REFERENCE)) $(if $(SPARES_USED),--used $(SPARES_USED)),$(CHECKS)/spares_$(CHECKS_TAG).log); \
	status=$$?; grep -v '^spares:   ' $(CHECKS)/spares_$(CHECKS_TAG).log; exit $$status

# Three bad copies of the layout under check: the last island taken out, input A of
# spare_1_nor2_1 left open, and one XNOR2 an island, with settings to match. After a change the
# census reads them with the list of used spares.
SPARES_USED_OPTION = $(if $(SPARES_USED),--used $(SPARES_USED))
SPARES_BAD = $(CHECKS)/spares_bad/$(CHECKS_TAG)
check-spares-bad:
	@mkdir -p $(SPARES_BAD)
	@python3 tests/cases/spares_bad.py $(CHECKS_DEF) $(CHECKS_NETLIST) $(SPARES_BAD) --open spare_1_nor2_1/A --thin xnor2
	@$(call census,$(SPARES_BAD)/missing_island.def,$(SPARES_BAD)/missing_island.v,$(SPARES_USED_OPTION),$(SPARES_BAD)/missing_island.log) \
	  && { echo "check-spares-bad: the census passed a layout without its last island"; exit 1; }; \
	tail -1 $(SPARES_BAD)/missing_island.log; tail -1 $(SPARES_BAD)/missing_island.log | grep -qE '^spares: FAIL, [0-9]+ logic cells out of reach' \
	  || { echo "check-spares-bad: the census failed the layout without its last island for another reason than reach"; exit 1; }
	@$(call census,$(SPARES_BAD)/open_input.def,$(SPARES_BAD)/open_input.v,$(SPARES_USED_OPTION),$(SPARES_BAD)/open_input.log) \
	  && { echo "check-spares-bad: the census passed a spare input left open"; exit 1; }; \
	tail -1 $(SPARES_BAD)/open_input.log; tail -1 $(SPARES_BAD)/open_input.log | grep -qx 'spares: FAIL, spare_1_nor2_1 pin A is open' \
	  || { echo "check-spares-bad: the census failed for another reason than input A of spare_1_nor2_1"; exit 1; }
	@$(call census,$(SPARES_BAD)/thin.def,$(SPARES_BAD)/thin.v,--settings $(SPARES_BAD)/thin_settings.tcl $(SPARES_USED_OPTION),$(SPARES_BAD)/thin.log) \
	  && { echo "check-spares-bad: the census passed islands of one XNOR2 each"; exit 1; }; \
	tail -1 $(SPARES_BAD)/thin.log; tail -1 $(SPARES_BAD)/thin.log | grep -qE '^spares: FAIL, [0-9]+ logic cells cannot take the reference change' \
	  || { echo "check-spares-bad: the census failed the thinned islands for another reason than the reference change"; exit 1; }

.PHONY: check-spares-used-bad

# A metal change on the layout under check, applied to copies: spare_3_nand2_1 fed from two logic
# nets and driving one logic input. SPARES_USED lists the spares that the layout already uses (none
# when empty), and each list below is a copy of it. The copy with the new spare listed must pass, and
# three must fail: the spare left out of its list, spare_3_xnor2_1 listed while still tied, and
# input A of the unused spare_3_nor2_1 left open. A change that already uses one of these three
# spares needs others here.
SPARES_USED_BAD = $(CHECKS)/spares_used_bad/$(CHECKS_TAG)
check-spares-used-bad:
	@mkdir -p $(SPARES_USED_BAD)
	@python3 tests/cases/spares_used_bad.py $(CHECKS_DEF) $(CHECKS_NETLIST) $(SPARES_USED_BAD) $(if $(SPARES_USED),--list $(SPARES_USED)) \
	  --spare spare_3_nand2_1 --tied spare_3_xnor2_1 --open spare_3_nor2_1/A
	@$(call census,$(SPARES_USED_BAD)/used.def,$(SPARES_USED_BAD)/used.v,--used $(SPARES_USED_BAD)/used.txt,$(SPARES_USED_BAD)/used.log) \
	  || { grep -v '^spares:   ' $(SPARES_USED_BAD)/used.log; echo "check-spares-used-bad: the census failed the copy whose used spares are all listed"; exit 1; }; \
	grep '^spares: after the change\|^spares:   short: ' $(SPARES_USED_BAD)/used.log; tail -1 $(SPARES_USED_BAD)/used.log
	@$(call census,$(SPARES_USED_BAD)/used.def,$(SPARES_USED_BAD)/used.v,--used $(SPARES_USED_BAD)/used_unlisted.txt,$(SPARES_USED_BAD)/used_unlisted.log) \
	  && { echo "check-spares-used-bad: the census passed spare_3_nand2_1 used and left out of the list"; exit 1; }; \
	tail -1 $(SPARES_USED_BAD)/used_unlisted.log; tail -1 $(SPARES_USED_BAD)/used_unlisted.log \
	  | grep -qE '^spares: FAIL, spare_3_nand2_1 is used \(pin [A-Z0-9]+ on [^)]+\) and missing from $(SPARES_USED_BAD)/used_unlisted.txt$$' \
	  || { echo "check-spares-used-bad: the census failed for another reason than spare_3_nand2_1 left out of the list"; exit 1; }
	@$(call census,$(SPARES_USED_BAD)/used.def,$(SPARES_USED_BAD)/used.v,--used $(SPARES_USED_BAD)/used_tied.txt,$(SPARES_USED_BAD)/used_tied.log) \
	  && { echo "check-spares-used-bad: the census passed spare_3_xnor2_1 listed as used while still tied"; exit 1; }; \
	tail -1 $(SPARES_USED_BAD)/used_tied.log; tail -1 $(SPARES_USED_BAD)/used_tied.log \
	  | grep -qx 'spares: FAIL, spare_3_xnor2_1 is listed as used in $(SPARES_USED_BAD)/used_tied.txt but unconnected (output Y open, every input tied)' \
	  || { echo "check-spares-used-bad: the census failed for another reason than spare_3_xnor2_1 still tied"; exit 1; }
	@$(call census,$(SPARES_USED_BAD)/used_open.def,$(SPARES_USED_BAD)/used_open.v,--used $(SPARES_USED_BAD)/used.txt,$(SPARES_USED_BAD)/used_open.log) \
	  && { echo "check-spares-used-bad: the census passed input A of the unused spare_3_nor2_1 left open"; exit 1; }; \
	tail -1 $(SPARES_USED_BAD)/used_open.log; tail -1 $(SPARES_USED_BAD)/used_open.log | grep -qx 'spares: FAIL, spare_3_nor2_1 pin A is open' \
	  || { echo "check-spares-used-bad: the census failed for another reason than input A of spare_3_nor2_1"; exit 1; }

# Shares of SLVT cells and of gated flip-flops, and no SLVT on the clock.
check-shares:
	python3 scripts/netlist_shares.py $(CHECKS_NETLIST)

check-shares-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/netlist_shares.py tests/cases/shares_bad.v > $(CHECKS)/shares_bad.log; \
	status=$$?; cat $(CHECKS)/shares_bad.log; test $$status -ne 0 && grep -q '^shares: FAIL, .*gated share' $(CHECKS)/shares_bad.log \
	  || { echo "check-shares-bad: the check did not reject a netlist of ungated and SLVT flip-flops"; exit 1; }

# Utilization, insertion delay and skew by register group, port registers against the mean arrival.
check-clock:
	mkdir -p $(CHECKS)/clock
	@$(CLOCK_ENV) $(call layout_script,scripts/clock_tree.tcl) > $(CHECKS)/clock/$(CHECKS_TAG).log 2>&1; \
	status=$$?; grep '^clock_tree' $(CHECKS)/clock/$(CHECKS_TAG).log || tail -5 $(CHECKS)/clock/$(CHECKS_TAG).log; exit $$status

check-clock-bad:
	@mkdir -p $(CHECKS)/clock
	@CLOCK_DEF=tests/cases/clock_bad.def CLOCK_SDC=constraints/func.sdc $(call layout_script,scripts/clock_tree.tcl) > $(CHECKS)/clock/clock_bad.log 2>&1; \
	status=$$?; grep '^clock_tree' $(CHECKS)/clock/clock_bad.log; \
	test $$status -ne 0 && grep -q '^clock_tree: FAIL, .*port register' $(CHECKS)/clock/clock_bad.log \
	  || { echo "check-clock-bad: the check did not reject tests/cases/clock_bad.def, a trunk fed from one end"; exit 1; }

# CLOCK TREE, ROUTING AND HAND-OFF
# The tree builder and the router run on eight threads whatever THREADS says, so that their
# results do not change with it. Both corners are loaded from the tree on.
ROUTE_THREADS = 8
LIB_FF = $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export LIB_FF

# The macros' typical views serve the fast corner too, as copies under library names of their own.
LIB_MACROS_FF = $(foreach macro,fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,\
  $(BUILD)/liberty/$(macro)_fast.lib)
export LIB_MACROS_FF
$(BUILD)/liberty/%_fast.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed 's/^library(\(.*\))/library(\1_fast)/' $< > $@

# The final stage takes the database of the scripted ECO, which repairs on the routed wires as the
# sign-off extracts them, or with ROUTED=route the routed one.
ROUTED ?= eco
export ROUTED
PYTHON_EXE ?= python3
GDS_FILES = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_ALLOW_EMPTY = fake.*
LAYOUT_LEFS = echo 'source flow/settings.tcl; puts [concat [list $$tech_lef] $$cell_lefs $$macro_lefs]' | tclsh
VIEWS = $(BUILD)/views
VIEW_FILES = $(foreach corner,SS FF,$(VIEWS)/prach_$(corner).lib) $(VIEWS)/prach.lef $(VIEWS)/prach.v \
  $(VIEWS)/prach.spef
HANDOFF_FILES = $(VIEWS)/prach.gds $(foreach grade,$(CONFIGS),$(foreach mode,func shift,$(VIEWS)/$(grade)_$(mode).sdc)) \
  $(VIEWS)/prach_scan.txt $(VIEWS)/prach_spares.txt $(foreach grade,$(CONFIGS),$(VIEWS)/power/$(grade)/power.txt) $(MASKS_VIEW)

.PHONY: cts route eco final gds layout-views final-picture

$(eval $(call stamp,cts,$(BUILD)/place.odb flow/cts.tcl $(SETTINGS) constraints/func.sdc $(LIB_MACROS_FF),$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,route,$(BUILD)/cts.odb flow/route.tcl $(SETTINGS) constraints/func.sdc,$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,route_rcx,$(BUILD)/route.def flow/views_spef.tcl $(SETTINGS) $(TURNED_LEFS),$(OPENROAD_VERSION)))
$(eval $(call stamp,eco,$(BUILD)/route.odb $(BUILD)/route_rcx.spef flow/eco.tcl $(SETTINGS) constraints/func.sdc,$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,finish,$(BUILD)/$(ROUTED).odb flow/finish.tcl $(SETTINGS) constraints/func.sdc,$(LAYOUT_VERSION) $(ROUTED) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,gds,$(BUILD)/6_final.def flow/gds.py $(SETTINGS),$(GDS_FILES) $(GDS_ALLOW_EMPTY)))
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
$(eval $(call stamp,views_spef,$(BUILD)/6_final.def flow/views_spef.tcl $(SETTINGS) $(TURNED_LEFS),$(OPENROAD_VERSION)))
$(eval $(call stamp,views,$(BUILD)/6_final.odb $(BUILD)/views.spef flow/views.tcl $(SETTINGS) constraints/func.sdc,$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD)))
$(eval $(call stamp,views_sdc,$(BUILD)/6_final.odb $(BUILD)/views.spef flow/views_sdc.tcl $(SETTINGS) constraints/func.sdc constraints/shift.sdc $(LIB_MACROS_FF),$(LAYOUT_VERSION) $(call layout,X) period $(LAYOUT_PERIOD) grades $(foreach grade,$(CONFIGS),$(PERIOD_$(grade)))))

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
layout-views: $(VIEW_FILES) $(HANDOFF_FILES)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
$(BUILD)/route.odb: $(BUILD)/route.hash
$(BUILD)/eco.odb: $(BUILD)/eco.hash
$(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/eco.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/eco.odb:
	$(call layout,$(basename $(notdir $@))) || { tail -20 $(BUILD)/$(basename $(notdir $@)).log; exit 1; }
	@grep -hE '^(cts|groute|macro clock|Design area)|violations are left|Number of violations = [0-9]+\.$$' \
	  $(BUILD)/$(basename $(notdir $@)).log | tail -12 || true

$(BUILD)/cts.hash: $(BUILD)/place.odb $(LIB_MACROS_FF)
$(BUILD)/route.hash: $(BUILD)/cts.odb
$(BUILD)/route_rcx.hash: $(BUILD)/route.odb $(TURNED_LEFS)
$(BUILD)/eco.hash: $(BUILD)/route.odb $(BUILD)/route_rcx.spef
$(BUILD)/route.def: $(BUILD)/route.odb
$(BUILD)/finish.hash: $(BUILD)/$(ROUTED).odb
$(BUILD)/gds.hash: $(BUILD)/6_final.def
$(BUILD)/views_spef.hash: $(BUILD)/6_final.def $(TURNED_LEFS)
$(BUILD)/views.hash: $(BUILD)/6_final.odb $(BUILD)/views.spef
$(BUILD)/views_sdc.hash: $(BUILD)/6_final.odb $(BUILD)/views.spef $(LIB_MACROS_FF)

$(BUILD)/6_final.odb: $(BUILD)/finish.hash
	$(call layout,finish) || { tail -20 $(BUILD)/finish.log; exit 1; }
	@grep -hE '^(final|Design area)' $(BUILD)/finish.log || true
$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

$(BUILD)/6_final.gds: $(BUILD)/gds.hash
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/6_final.def --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --lef $$($(LAYOUT_LEFS)) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(TOP) --out $@ \
	  > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

# The parasitics of the ECO stage's repair and of the views, extracted as the sign-off extracts
# them (flow/views_spef.tcl).
extract_rcx = SPEF_DEF=$(1) SPEF_OUT=$(2) openroad -threads $(THREADS) -no_splash -exit flow/views_spef.tcl > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }; grep -h 'RCX-0045' $(3)
$(BUILD)/views.spef: $(BUILD)/views_spef.hash
	@$(call extract_rcx,$(BUILD)/6_final.def,$@,$(BUILD)/views_spef.log)
$(BUILD)/route_rcx.spef: $(BUILD)/route_rcx.hash
	@$(call extract_rcx,$(BUILD)/route.def,$@,$(BUILD)/route_rcx.log)

# Each corner's timing model is written in a session of its own. The SPEF view is a copy that
# keeps its source's date, older than the stamp, so the views are touched to stay up to date.
$(VIEW_FILES) &: $(BUILD)/views.hash
	for corner in SS FF; do \
	  VIEW_CORNER=$$corner $(call layout,views) || { tail -20 $(BUILD)/views.log; exit 1; }; \
	  mv $(BUILD)/views.log $(BUILD)/views_$$corner.log; \
	done
	touch $(VIEW_FILES)

$(VIEWS)/prach.gds: $(BUILD)/6_final.gds
	cp $< $@

# The hand-off SDC of each mode, with the port delays' reference register named.
# Each grade has its own pair, at its own period.
HANDOFF_SDC = $(foreach grade,$(CONFIGS),$(foreach mode,func shift,$(VIEWS)/$(grade)_$(mode).sdc))
$(HANDOFF_SDC) &: $(BUILD)/views_sdc.hash
	$(foreach grade,$(CONFIGS),for mode in func shift; do \
	  VIEW_GRADE=$(grade) VIEW_MODE=$$mode CLK_PERIOD_PS=$(PERIOD_$(grade)) $(call layout,views_sdc) \
	    || { tail -20 $(BUILD)/views_sdc.log; exit 1; }; \
	  mv $(BUILD)/views_sdc.log $(BUILD)/views_sdc_$(grade)_$$mode.log; \
	  grep -h '^views_sdc' $(BUILD)/views_sdc_$(grade)_$$mode.log; \
	done;)

$(VIEWS)/prach_scan.txt: $(VIEWS)/prach.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(VIEWS)/prach_scan.args --description $@

# The spare table for chip integration, from the final layout.
$(VIEWS)/prach_spares.txt: $(BUILD)/6_final.def $(BUILD)/6_final.v $(SPARES_PLACED) $(SPARES_USED) scripts/spare_census.py $(SETTINGS)
	mkdir -p $(@D)
	@$(call census,$(BUILD)/6_final.def,$(BUILD)/6_final.v,--reference $(SPARES_PLACED) $(if $(SPARES_USED),--used $(SPARES_USED)) --table $@,$(VIEWS)/prach_spares.log) \
	  || { grep -v '^spares:   ' $(VIEWS)/prach_spares.log; exit 1; }
	@tail -1 $(VIEWS)/prach_spares.log

# The three power runs of the final netlist at each grade's period, their reports and the ratios.
FINAL_CHECKS = CHECKS_NETLIST=$(BUILD)/6_final.v CHECKS_DEF=$(BUILD)/6_final.def CHECKS_SPEF=$(BUILD)/views.spef
$(VIEWS)/power/%/power.txt: $(BUILD)/6_final.odb $(BUILD)/views.spef scripts/power_ratios.py tb/prach_tb.sv $(wildcard tests/cases/*.hex)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory check-power $(FINAL_CHECKS) CHECKS_PERIOD=$(PERIOD_$*) > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	cp $(CHECKS)/power/$(subst /,-,$(basename $(BUILD)/6_final.v))-$(PERIOD_$*)/report/*.json $(@D)/
	grep '^power: \|^run \|^workload \|^idle \|^quarter ' $@.log > $@
	@cat $@

# READ-BACK
# Each view read in fresh sessions, as the chip would read it: the abstract with the technology,
# the netlist and parasitics under the hand-off SDC and under the layout's own constraints, the
# timing models under the hand-off SDC as the integration notes apply it, the GDS, and the chain
# description. scripts/port_table.py sets the port slacks beside the sign-off's, and fails where
# the configuration's sign-off report is missing or the hand-off SDC and the layout's constraints
# differ. The grade is written ${grade} in the shell, since an ECO's suffix would join its name.
READBACK_PORTS = $(foreach grade,$(CONFIGS),$(foreach mode,func shift,$(foreach session,handoff-both layout-both layout-SS layout-FF,\
  readback-ports-$(grade)-$(mode)-$(session))))
READBACK_MODELS = $(foreach grade,$(CONFIGS),$(foreach mode,func shift,$(foreach corner,SS FF,readback-model-$(grade)-$(mode)-$(corner))))
READBACK_JOBS ?= 4
READBACK_THREADS ?= 2
.PHONY: layout-read-views readback-abstract $(READBACK_PORTS) $(READBACK_MODELS)
layout-read-views: layout-views
	$(MAKE) --no-print-directory readback-abstract
	$(MAKE) --no-print-directory -j $(READBACK_JOBS) $(READBACK_PORTS) $(READBACK_MODELS) THREADS=$(READBACK_THREADS)
	$(PYTHON_EXE) scripts/read_gds.py $(VIEWS)/prach.gds $(TOP) > $(VIEWS)/readback_gds.log
	python3 scripts/read_spares.py $(VIEWS)/prach_spares.txt $(VIEWS)/prach.v $(VIEWS)/prach.lef
	@awk '!done && !/^#/ { sub(/NAND2x1_ASAP7_75t_R/, "NAND2x2_ASAP7_75t_R"); if (/NAND2x2/) done = 1 } { print }' \
	  $(VIEWS)/prach_spares.txt > $(VIEWS)/prach_spares_bad.txt
	@python3 scripts/read_spares.py $(VIEWS)/prach_spares_bad.txt $(VIEWS)/prach.v $(VIEWS)/prach.lef \
	  > $(VIEWS)/readback_spares_bad.log && { echo "read-views: the spare table's read-back passed a wrong cell"; exit 1; }; \
	grep -q 'NAND2x2_ASAP7_75t_R in the table and NAND2x1_ASAP7_75t_R in' $(VIEWS)/readback_spares_bad.log \
	  || { echo "read-views: the spare table's read-back failed for another reason"; cat $(VIEWS)/readback_spares_bad.log; exit 1; }
	@cat $(VIEWS)/readback_spares_bad.log
	grep -h '^views:' $(VIEWS)/readback_abstract.log $(VIEWS)/readback_model_*.log
	cat $(VIEWS)/readback_gds.log
	grep '^chain [0-9]' $(VIEWS)/prach_scan.txt
	@status=0; for grade in $(CONFIGS); do \
	  echo "ports: grade $$grade"; \
	  python3 scripts/port_table.py $(VIEWS)/readback_ports_$$grade-*.log $(VIEWS)/readback_model_$$grade-*.log \
	    --signoff build/signoff/$${grade}$(SIGNOFF_SUFFIX) --out $(VIEWS)/readback_ports_$$grade.txt || status=1; \
	done; exit $$status

readback-abstract:
	VIEWS=$(VIEWS) $(call layout_script,scripts/read_views.tcl) > $(VIEWS)/readback_abstract.log 2>&1 \
	  || { tail -5 $(VIEWS)/readback_abstract.log; exit 1; }

# readback-ports-GRADE-MODE-SDC-CORNERS: both corners in one session, or one corner alone.
$(READBACK_PORTS): readback-ports-%:
	grade=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); sdc=$(word 3,$(subst -, ,$*)); \
	corners=$(word 4,$(subst -, ,$*)); test "$$corners" = both && corners="SS FF"; \
	VIEWS=$(VIEWS) VIEW_GRADE=$$grade VIEW_MODE=$$mode VIEW_CORNERS="$$corners" PORT_SDC=$$sdc \
	  CLK_PERIOD_PS=$(PERIOD_$(word 1,$(subst -, ,$*))) \
	  $(call layout_script,scripts/read_ports.tcl) > $(VIEWS)/readback_ports_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/readback_ports_$*.log; exit 1; }

$(READBACK_MODELS): readback-model-%:
	VIEWS=$(VIEWS) VIEW_GRADE=$(word 1,$(subst -, ,$*)) VIEW_MODE=$(word 2,$(subst -, ,$*)) \
	  VIEW_CORNER=$(word 3,$(subst -, ,$*)) CLK_PERIOD_PS=$(PERIOD_$(word 1,$(subst -, ,$*))) \
	  $(call layout_script,scripts/read_model.tcl) > $(VIEWS)/readback_model_$*.log 2>&1 \
	  || { tail -5 $(VIEWS)/readback_model_$*.log; exit 1; }

final-picture: $(BUILD)/layout_final.png
$(BUILD)/layout_final.png: $(BUILD)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(BUILD)/picture_final.log 2>&1

# Leakage and clock power of the spares and of the clock buffers that serve them alone, on the
# final layout at each grade's period (their inputs are tied and their outputs open).
.PHONY: spare-power
spare-power: $(BUILD)/6_final.def $(BUILD)/views.spef scripts/spare_power.tcl | $(CHECKS)
	@for period in $(PERIOD_prach) $(PERIOD_prach_fast); do \
	  POWER_DEF=$(BUILD)/6_final.def POWER_SDC=constraints/func.sdc POWER_SPEF=$(BUILD)/views.spef CLK_PERIOD_PS=$$period \
	    $(call layout_script,scripts/spare_power.tcl) > $(CHECKS)/spare_power_$$period.log 2>&1 \
	    || { tail -3 $(CHECKS)/spare_power_$$period.log; exit 1; }; \
	  grep '^spare_power' $(CHECKS)/spare_power_$$period.log; \
	done

# The spare cells in red over the final layout, whole and around one island.
.PHONY: spare-picture
spare-picture: $(BUILD)/6_final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $(BUILD)/6_final.def $(BUILD)/spares.png $(BUILD)/spares_zoom.png \
	  --lef $$(echo 'source flow/settings.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)

# FAILING ENDPOINTS
# The worst path of each failing endpoint of a routed layout (ENDPOINT_RESULTS, by default this
# build's) at CLK_PERIOD_PS: setup at SS and hold at FF, on the views' parasitics, grouped by
# unit and by cause (scripts/endpoint_groups.py), and the delay per mm of the signals that cross
# the strip (scripts/strip_wire.tcl).
ENDPOINT_RESULTS ?= $(BUILD)
ENDPOINTS = $(CHECKS)/endpoints/$(CLK_PERIOD_PS)
.PHONY: endpoints
endpoints: $(LIB_MACROS_FF) | $(CHECKS)
	mkdir -p $(ENDPOINTS)
	for corner in SS FF; do \
	  ENDPOINT_DB=$(ENDPOINT_RESULTS)/6_final.odb ENDPOINT_SPEF=$(ENDPOINT_RESULTS)/views.spef ENDPOINT_CORNER=$$corner \
	    ENDPOINT_OUT=$(ENDPOINTS)/$$corner.tsv RESULTS=$(ENDPOINT_RESULTS) \
	    $(call layout_script,scripts/endpoint_paths.tcl) > $(ENDPOINTS)/$$corner.log 2>&1 & \
	done; wait
	grep -h '^endpoint_paths' $(ENDPOINTS)/SS.log $(ENDPOINTS)/FF.log
	python3 scripts/endpoint_groups.py $(ENDPOINTS)/SS.tsv $(ENDPOINTS)/FF.tsv | tee $(ENDPOINTS)/groups.txt
	STRIP_DB=$(ENDPOINT_RESULTS)/6_final.odb STRIP_SPEF=$(ENDPOINT_RESULTS)/views.spef RESULTS=$(ENDPOINT_RESULTS) \
	  $(call layout_script,scripts/strip_wire.tcl) > $(ENDPOINTS)/strip_wire.log 2>&1 \
	  || { tail -3 $(ENDPOINTS)/strip_wire.log; exit 1; }
	grep -h '^strip_wire' $(ENDPOINTS)/strip_wire.log | tee -a $(ENDPOINTS)/groups.txt

# VIEWS
# make views gives the hand-off views (build/prach/views), and make read-views reads them back
# against the sign-off's reports.
.PHONY: views read-views
views: layout-views
read-views: layout-read-views

# RELEASE 1.2.0's ABSTRACT
# The new layout must keep release 1.2.0's ports, pin shapes, pin order and outline. Release 1.2.0
# is built from its own commit in a work tree of its own, and signoff/prach_abstract.toml runs the
# sign-off's frozen check against its final DEF.
RELEASE_120 = 8c8dfa5
RELEASE_120_TREE = build/release-1.2.0
.PHONY: check-abstract
$(RELEASE_120_TREE)/build/eco1/6_final.def:
	rm -rf $(RELEASE_120_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_120_TREE) $(RELEASE_120)
	$(MAKE) -C $(RELEASE_120_TREE) --no-print-directory THREADS=8 views > $(RELEASE_120_TREE).log 2>&1 \
	  || { tail -20 $(RELEASE_120_TREE).log; exit 1; }
check-abstract: $(RELEASE_120_TREE)/build/eco1/6_final.def $(BUILD)/6_final.def
	signoff run signoff/prach_abstract.toml --only frozen --out build/signoff/prach_abstract \
	  > $(BUILD)/signoff_abstract.log 2>&1 || { tail -20 $(BUILD)/signoff_abstract.log; exit 1; }
	@grep -iE '^ *(ok|pass|fail)|frozen' $(BUILD)/signoff_abstract.log | head -12
	@tail -n 1 $(BUILD)/signoff_abstract.log

# BASE RECORD
# A metal-only change starts from a rebuild of the release layout, which must place every cell and
# draw every base layer as the masks already made. base-record writes the record of this build's
# final layout, with the tool versions in BUILD/base_versions.txt (they go to tools/versions.txt
# when the record is committed as BASE_RECORD). check-base compares the build with the committed
# record of the release run. check-base-bad passes only when the check rejects a copy of the DEF
# with one cell moved by a site and names the cell's row band, check-base-m1-bad only when it
# rejects a copy of the GDS with an M1 box added in the top cell and names M1 and the box's band,
# and check-base-via only when it accepts a copy of the GDS without one via on a spare cell's pin,
# which leaves the M1 mask as it is, and names V1 and M2 as the masks to remake.
BASE_RECORD ?= runs/r22_base_record.json
BASE_VERSIONS ?= tools/versions.txt
BASE_INPUTS = $(abspath $(BUILD)/6_final.def $(BUILD)/6_final.gds)
base_check = $(PYTHON_EXE) scripts/base_record.py check --record $(3) --def $(1) --gds $(2) \
  --versions "$(TOOL_VERSIONS) $(OPENROAD_VERSION)" --threads "$(THREADS)/$(ROUTE_THREADS)"
# A check that stops early also ends with status 1 when Python cannot start it, so a bad input
# counts as rejected only with the check's own final line.
base_failed = test $$status -eq 1 && tail -1 $(1) | grep -Eq '^base: FAIL, .* from the record, in [0-9]+ s$$'
.PHONY: base-record check-base check-base-bad check-base-m1-bad check-base-via check-base-start check-base-start-bad

base-record: $(BUILD)/base_record.json
$(BUILD)/base_record.json: $(BASE_INPUTS) scripts/base_record.py
	$(PYTHON_EXE) scripts/base_record.py write --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds \
	  --versions "$(TOOL_VERSIONS) $(OPENROAD_VERSION)" --versions-file $(BUILD)/base_versions.txt \
	  --threads "$(THREADS)/$(ROUTE_THREADS)" --commit "$$(git rev-parse HEAD)" --out $@

check-base: $(BASE_INPUTS)
	@test -f "$(BASE_RECORD)" || { echo "check-base: FAIL, no base record at '$(BASE_RECORD)'"; exit 1; }
	$(call base_check,$(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(BASE_RECORD)) --versions-file $(BASE_VERSIONS)

check-base-bad: $(BUILD)/base_record.json
	@band=$$(python3 tests/cases/base_bad.py $(BUILD)/6_final.def $(BUILD)/base_bad.def) || exit 1; \
	$(call base_check,$(BUILD)/base_bad.def,$(BUILD)/6_final.gds,$<) --versions-file $(BUILD)/base_versions.txt \
	  > $(BUILD)/base_bad.log; status=$$?; \
	$(call base_failed,$(BUILD)/base_bad.log) \
	  || { echo "check-base-bad: the check ended with status $$status on a cell moved by one site"; \
	  tail -3 $(BUILD)/base_bad.log; exit 1; }; \
	grep -F "base: components differ in $$band: " $(BUILD)/base_bad.log \
	  || { echo "check-base-bad: the check failed without naming the moved cell's $$band"; tail -3 $(BUILD)/base_bad.log; \
	  exit 1; }
	@tail -1 $(BUILD)/base_bad.log

check-base-m1-bad: $(BUILD)/base_record.json
	@band=$$($(PYTHON_EXE) tests/cases/base_m1_bad.py $(BUILD)/6_final.def $(BUILD)/6_final.gds \
	  $(BUILD)/base_m1_bad.gds) || exit 1; \
	$(call base_check,$(BUILD)/6_final.def,$(BUILD)/base_m1_bad.gds,$<) --versions-file $(BUILD)/base_versions.txt \
	  > $(BUILD)/base_m1_bad.log; status=$$?; \
	$(call base_failed,$(BUILD)/base_m1_bad.log) \
	  || { echo "check-base-m1-bad: the check ended with status $$status on an M1 box added"; \
	  tail -3 $(BUILD)/base_m1_bad.log; exit 1; }; \
	grep -F "base: GDS base layer 19/0 M1 differs in $$band: " $(BUILD)/base_m1_bad.log \
	  || { echo "check-base-m1-bad: the check failed without naming M1 in the box's $$band"; \
	  tail -3 $(BUILD)/base_m1_bad.log; exit 1; }
	@tail -1 $(BUILD)/base_m1_bad.log

# The start of a metal-only change must equal the record in its routing layers too: check-base-start,
# and check-base-start-bad on the copy of the GDS without one via on a spare's pin.
check-base-start: $(BASE_INPUTS)
	@test -f "$(BASE_RECORD)" || { echo "check-base-start: FAIL, no base record at '$(BASE_RECORD)'"; exit 1; }
	$(call base_check,$(BUILD)/6_final.def,$(BUILD)/6_final.gds,$(BASE_RECORD)) --versions-file $(BASE_VERSIONS) --whole

check-base-start-bad: $(BASE_INPUTS)
	@masks=$$($(PYTHON_EXE) tests/cases/base_m1_bad.py --remove-via12 $(BUILD)/6_final.def $(BUILD)/6_final.gds \
	  $(BUILD)/base_start_bad.gds) || exit 1; \
	$(call base_check,$(BUILD)/6_final.def,$(BUILD)/base_start_bad.gds,$(BASE_RECORD)) --versions-file $(BASE_VERSIONS) \
	  --whole > $(BUILD)/base_start_bad.log; status=$$?; \
	$(call base_failed,$(BUILD)/base_start_bad.log) && grep -q 'GDS routing layers (start of a change)' $(BUILD)/base_start_bad.log \
	  || { echo "check-base-start-bad: the check ended with status $$status on a start without one via"; \
	  tail -3 $(BUILD)/base_start_bad.log; exit 1; }; \
	grep -Fx "base: routing layers that differ from the record (masks to remake): $$masks" $(BUILD)/base_start_bad.log
	@tail -1 $(BUILD)/base_start_bad.log
	@rm -f $(BUILD)/base_start_bad.gds

check-base-via: $(BUILD)/base_record.json
	@masks=$$($(PYTHON_EXE) tests/cases/base_m1_bad.py --remove-via12 $(BUILD)/6_final.def $(BUILD)/6_final.gds \
	  $(BUILD)/base_via.gds) || exit 1; \
	$(call base_check,$(BUILD)/6_final.def,$(BUILD)/base_via.gds,$<) --versions-file $(BUILD)/base_versions.txt \
	  > $(BUILD)/base_via.log; status=$$?; \
	test $$status -eq 0 && tail -1 $(BUILD)/base_via.log | grep -q '^base: PASS, ' \
	  || { echo "check-base-via: the check ended with status $$status on a via removed from a pin"; \
	  tail -3 $(BUILD)/base_via.log; exit 1; }; \
	grep -Fx "base: routing layers that differ from the record (masks to remake): $$masks" $(BUILD)/base_via.log \
	  || { echo "check-base-via: the check passed without naming $$masks alone as the masks to remake"; \
	  tail -3 $(BUILD)/base_via.log; exit 1; }
	@tail -1 $(BUILD)/base_via.log
