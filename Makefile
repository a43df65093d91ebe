DESIGN = viewport_splitter
BUILD = build/vps
ECO_BUILD = build/vps-eco
THREADS = 8
LANES = 2
RTL_LIST = flow/rtl.f
# the base layout is release 1.1's, built from its RTL; the functional pass brings it to RTL_LIST
LAYOUT_RTL_LIST = flow/rtl_1_1.f
REF_BUILD = build/vps-reference
FUNC_SDC = constraints/vps_func.sdc
SHIFT_SDC = constraints/vps_shift.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CLOCK_PERIOD_PS = 937.5

# synthesis
ADDER_MAP = 0
CARRY_MAP = kogge-stone
ABC_SLVT = 1

# floorplan and placement
UTILIZATION = 0.53
REPAIR_MARGIN = 0.06
PLACE_DENSITY = 0.60

export PYTHON_EXE DESIGN BUILD THREADS LANES RTL_LIST FUNC_SDC SHIFT_SDC PLATFORM_DIR CLOCK_PERIOD_PS
export ADDER_MAP CARRY_MAP ABC_SLVT UTILIZATION REPAIR_MARGIN PLACE_DENSITY
export TMPDIR = /tmp

RTL_FILES := $(shell grep -v '^\#' $(RTL_LIST))
LAYOUT_RTL_FILES := $(shell grep -v '^\#' $(LAYOUT_RTL_LIST))
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan place cts grt route final check-floorplan check-floorplan-bad check-floorplan-crossing-bad check-floorplan-wire-bad test-flow-checks clean

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb

$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/1_synth.time \
	  env RTL_LIST=$(LAYOUT_RTL_LIST) yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -n 20 $(BUILD)/logs/1_synth.log; exit 1)

# the changed RTL synthesized by the same script: the functional pass's target and the reference of
# both revisions' equivalence check
.PHONY: reference
reference: $(REF_BUILD)/1_synth.v
$(REF_BUILD)/1_synth.v: $(REF_BUILD)/stamps/synth.sum
	mkdir -p $(REF_BUILD)/logs $(REF_BUILD)/reports
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(REF_BUILD)/logs/1_synth.time \
	  env BUILD=$(REF_BUILD) RTL_LIST=$(RTL_LIST) yosys -c flow/synth.tcl > $(REF_BUILD)/logs/1_synth.log 2>&1 || (tail -n 20 $(REF_BUILD)/logs/1_synth.log; exit 1)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/2_floorplan.time \
	  $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -n 20 $(BUILD)/logs/2_floorplan.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/place.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/3_place.time \
	  $(OPENROAD) flow/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || (tail -n 20 $(BUILD)/logs/3_place.log; exit 1)
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/3_place.def $(BUILD)/reports/3_place.png

STAGE_SCRIPTS = flow/setup.tcl flow/settings.tcl flow/spare_record.tcl flow/checks.tcl flow/report.tcl flow/repair_timing.tcl $(FUNC_SDC)

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb $(BUILD)/stamps/cts.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/4_cts.time \
	  $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1 || (tail -n 20 $(BUILD)/logs/4_cts.log; exit 1)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(BUILD)/stamps/grt.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_1_grt.time \
	  $(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_1_grt.log; exit 1)

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/stamps/route.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_route.time \
	  $(OPENROAD) flow/route.tcl > $(BUILD)/logs/5_route.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_route.log; exit 1)

# the functional pass: the changed RTL's logic patched into the routed base (eco/README.rst)
FUNCTIONAL_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# the patch's cone is mapped again for delay alone, with the cells that synthesis may use
FUNCTIONAL_REMAP_PS = 150
# delay-oriented balancing before the map shortens the cone's carry chains: ABC's own estimate fell from
# 343 to 265 ps on release 1.2's cone (eco/README.rst)
FUNCTIONAL_REMAP_SCRIPT = strash;&get,-n;&st;&b,-d;&syn2;&b,-d;&dch,-f;&put;map,{D};buffer,-p;upsize,{D};dnsize,{D};stime,-p
FUNCTIONAL_REMAP_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
FUNCTIONAL_REMAP_DONT_USE = '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFF*' 'ASYNC*' 'DHL*' 'DLL*' 'TIE*' '*_R'
# the new cells are sized for the revision's period, which runs on the same cells
FUNCTIONAL_SIZING_PS = 909.0
# the paths that the patch slowed are repaired by threshold swaps to within 1 ps of release 1.1's
# worst setup slack at the slow corner (+21.7 ps)
FUNCTIONAL_SETUP_TARGET_PS = 21.0
# sessions of the detailed route, each after a stop at a pin without an access point
FUNCTIONAL_ROUTE_ROUNDS = 4
.PHONY: functional
functional: $(BUILD)/5_4_setup_vt.odb
$(BUILD)/5_3_functional.odb: $(BUILD)/5_route.odb $(REF_BUILD)/1_synth.v $(BUILD)/stamps/functional.sum
	mkdir -p $(BUILD)/eco
	env ECO_START=$(BUILD)/5_route.odb START_NETLIST=$(BUILD)/eco/5_route.v SPARE_LIST=$(BUILD)/eco/spares.txt \
	  $(OPENROAD) eco/start_netlist.tcl > $(BUILD)/logs/5_3_start_netlist.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_3_start_netlist.log; exit 1)
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_3_functional_patch.time \
	  $(PYTHON_EXE) eco/functional_patch.py --liberty $(FUNCTIONAL_LIBS) --start $(BUILD)/eco/5_route.v \
	  --reference $(REF_BUILD)/1_synth.v --hold scan_enable=0 --inserted 'scan_out*' --keep $(BUILD)/eco/spares.txt \
	  --remap-delay $(FUNCTIONAL_REMAP_PS) --remap-script '$(FUNCTIONAL_REMAP_SCRIPT)' --remap-liberty $(FUNCTIONAL_REMAP_LIBS) --remap-dont-use $(FUNCTIONAL_REMAP_DONT_USE) \
	  --work $(BUILD)/eco --patch $(BUILD)/eco/functional.patch --report $(BUILD)/reports/5_3_functional_patch.txt \
	  > $(BUILD)/logs/5_3_functional_patch.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_3_functional_patch.log; exit 1)
	env ECO_START=$(BUILD)/5_route.odb FUNCTIONAL_PATCH=$(BUILD)/eco/functional.patch FUNCTIONAL_DB=$(BUILD)/5_3_functional.odb \
	  FUNCTIONAL_SIZING_PS=$(FUNCTIONAL_SIZING_PS) /usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_3_functional_place.time \
	  $(OPENROAD) eco/functional.tcl > $(BUILD)/logs/5_3_functional_place.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_3_functional_place.log; exit 1)
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_3_functional_route.time \
	  env ROUTE_STAGE=5_3 ROUTE_ROUNDS=$(FUNCTIONAL_ROUTE_ROUNDS) eco/route_rounds.sh $(OPENROAD)
	env ECO_START=$(BUILD)/5_route.odb FUNCTIONAL_PATCH=$(BUILD)/eco/functional.patch FUNCTIONAL_DB=$(BUILD)/5_3_functional.odb \
	  /usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_3_functional_finish.time \
	  $(OPENROAD) eco/functional_finish.tcl > $(BUILD)/logs/5_3_functional_finish.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_3_functional_finish.log; exit 1)
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/5_3_functional.def $(BUILD)/reports/5_3_functional.png func_

$(BUILD)/5_4_setup_vt.odb: $(BUILD)/5_3_functional.odb $(BUILD)/stamps/functional_setup_vt.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_4_setup_vt.time \
	  env ECO_START=$(BUILD)/5_3_functional.odb ECO_BUILD=$(BUILD) ECO_STAGE=5_4_setup_vt SETUP_TARGET_PS=$(FUNCTIONAL_SETUP_TARGET_PS) \
	  $(OPENROAD) eco/setup_vt.tcl > $(BUILD)/logs/5_4_setup_vt.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_4_setup_vt.log; exit 1)

# the power recovery pass (eco/README.rst): smaller drives, then RVT twins, each change judged at the
# revision's period. The size step's setup band is 10 ps for the revision, 14 ps for its route's
# effect on nearby nets (release 1.2) and 1 ps to spare; the Vt step, which no route follows, keeps
# the revision's 10 ps and 5 ps to spare. Hold at the fast corner keeps 0.5 ps over release 1.2's
# +5.8 ps less 1 ps.
POWER_BAND_PS = 25.0
POWER_VT_BAND_PS = 15.0
# and at the base's own period, 1 ps over its limit of +20 ps
POWER_BASE_BAND_PS = 21.0
POWER_HOLD_FLOOR_PS = 5.3
POWER_ROUTE_ROUNDS = 4
POWER_SETTINGS = $(ECO_PERIOD_PS) $(POWER_BAND_PS) $(POWER_VT_BAND_PS) $(POWER_BASE_BAND_PS) $(POWER_HOLD_FLOOR_PS)
power_step = env ECO_STAGE=$(1) POWER_STEP=$(2) ECO_START=$(3) ECO_SPEF=$(4) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) \
  POWER_BAND_PS=$(5) POWER_HOLD_FLOOR_PS=$(POWER_HOLD_FLOOR_PS) \
  POWER_BASE_PERIOD_PS=$(CLOCK_PERIOD_PS) POWER_BASE_BAND_PS=$(POWER_BASE_BAND_PS) \
  /usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/$(1).time \
  $(OPENROAD) eco/power_recovery.tcl > $(BUILD)/logs/$(1).log 2>&1 || (tail -n 20 $(BUILD)/logs/$(1).log; exit 1)
.PHONY: power
power: $(BUILD)/5_6_power_vt.odb

$(BUILD)/5_5_power_size.odb: $(BUILD)/5_4_setup_vt.odb $(BUILD)/stamps/power_size.sum
	$(call power_step,5_5_power_size,size,$(BUILD)/5_4_setup_vt.odb,$(BUILD)/5_3_functional.spef,$(POWER_BAND_PS))
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_5_power_size_route.time \
	  env ROUTE_STAGE=5_5_power_size ROUTE_ROUNDS=$(POWER_ROUTE_ROUNDS) eco/route_rounds.sh $(OPENROAD)
	env ROUTE_STAGE=5_5_power_size FILLER_PREFIX=POWER_FILLER_ \
	  /usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/5_5_power_size_finish.time \
	  $(OPENROAD) eco/route_finish.tcl > $(BUILD)/logs/5_5_power_size_finish.log 2>&1 || (tail -n 20 $(BUILD)/logs/5_5_power_size_finish.log; exit 1)

$(BUILD)/5_6_power_vt.odb: $(BUILD)/5_5_power_size.odb $(BUILD)/stamps/power_vt.sum
	$(call power_step,5_6_power_vt,vt,$(BUILD)/5_5_power_size.odb,$(BUILD)/5_5_power_size.spef,$(POWER_VT_BAND_PS))

$(BUILD)/6_final.odb: $(BUILD)/5_6_power_vt.odb $(BUILD)/stamps/final.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(BUILD)/logs/6_final.time \
	  env FINAL_FROM=$(BUILD)/5_6_power_vt.odb $(OPENROAD) flow/final.tcl > $(BUILD)/logs/6_final.log 2>&1 || (tail -n 20 $(BUILD)/logs/6_final.log; exit 1)
	$(PYTHON_EXE) flow/stream.py $(BUILD)/6_final.def $(BUILD)/6_final.gds > $(BUILD)/logs/6_stream.log 2>&1 || (tail -n 20 $(BUILD)/logs/6_stream.log; exit 1)
	$(PYTHON_EXE) flow/layout_image.py $(BUILD)/6_final.def $(BUILD)/reports/6_final.png


# the 1,100 MHz revision: timing eco passes on the base's routed database, into a build folder of its own
ECO_PERIOD_PS = 909.0
ECO_PASSES = setup_vt
# every endpoint to 10 ps at the slow corner, and 1 ps for the difference between the pass's timing
# and the sign-off command's
ECO_SETUP_TARGET_PS = 11.0
ECO_LAST = $(ECO_BUILD)/1_setup_vt.odb
.PHONY: eco-revision
eco-revision: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/1_setup_vt.odb: $(BUILD)/6_final.odb $(ECO_BUILD)/stamps/setup_vt.sum
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(ECO_BUILD)/logs/1_setup_vt.time \
	  env ECO_START=$(BUILD)/6_final.odb ECO_BUILD=$(ECO_BUILD) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) SETUP_TARGET_PS=$(ECO_SETUP_TARGET_PS) \
	  $(OPENROAD) eco/setup_vt.tcl > $(ECO_BUILD)/logs/1_setup_vt.log 2>&1 || (tail -n 20 $(ECO_BUILD)/logs/1_setup_vt.log; exit 1)

$(ECO_BUILD)/6_final.odb: $(ECO_LAST) $(ECO_BUILD)/stamps/final.sum
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(ECO_BUILD)/logs/6_final.time \
	  env BUILD=$(ECO_BUILD) FINAL_FROM=$(ECO_LAST) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) \
	  $(OPENROAD) flow/final.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 || (tail -n 20 $(ECO_BUILD)/logs/6_final.log; exit 1)
	$(PYTHON_EXE) flow/stream.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds > $(ECO_BUILD)/logs/6_stream.log 2>&1 || (tail -n 20 $(ECO_BUILD)/logs/6_stream.log; exit 1)
	$(PYTHON_EXE) flow/layout_image.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/reports/6_final.png

# floorplan and scan rules on the placed database
CHECK_DB = $(BUILD)/3_place.odb
CHECK_STAGE = place
check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a cell moved into the keep-out
check-floorplan-bad:
	CHECK_DB=$(CHECK_DB) BAD_DB=$(BUILD)/keepout_intrusion.odb $(OPENROAD) tests/cases/keepout_intrusion.tcl
	! CHECK_DB=$(BUILD)/keepout_intrusion.odb $(OPENROAD) scripts/check_floorplan.tcl

# and on a crossing register outside its box
check-floorplan-crossing-bad:
	CHECK_DB=$(CHECK_DB) BAD_DB=$(BUILD)/crossing_outside.odb $(OPENROAD) tests/cases/crossing_outside.tcl
	! CHECK_DB=$(BUILD)/crossing_outside.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/crossing_outside.log 2>&1
	grep -E 'crossing register .* is outside' $(BUILD)/logs/crossing_outside.log
	rm -f $(BUILD)/crossing_outside.odb

# and on a signal wire on M3 across the keep-out of the routed layout
check-floorplan-wire-bad:
	CHECK_DB=$(SIGNOFF_DB) BAD_DB=$(BUILD)/keepout_wire.odb $(OPENROAD) tests/cases/keepout_wire.tcl
	! CHECK_DB=$(BUILD)/keepout_wire.odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/keepout_wire.log 2>&1
	grep -E 'M3 wire of .* in the keep-out' $(BUILD)/logs/keepout_wire.log
	rm -f $(BUILD)/keepout_wire.odb

# the stage checks must fail on a copy with one fault
test-flow-checks:
	tests/flow_checks.sh

clean:
	rm -rf $(BUILD)

# project's own sign-off scripts on the final layout
SIGNOFF_DB = $(BUILD)/6_final.odb
.PHONY: ci signoff own-checks report-port-registers test-own-checks check-scan-shift check-four-state check-vt-share check-clock-skew check-floorplan-final check-eco-unchanged bench-lanes1 bench-probe test-bench bench-release-1-1

check-scan-shift:
	scripts/scan_shift.sh $(SIGNOFF_DB)
check-four-state:
	scripts/four_state.sh $(RTL_LIST)
check-vt-share:
	VT_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/vt_share.tcl
check-clock-skew:
	SKEW_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/clock_skew.tcl

# port registers far from their leaf buffer or from the rest of their clock's registers
report-port-registers:
	REPORT_DB=$(SIGNOFF_DB) $(OPENROAD) scripts/port_register_report.tcl

# spare groups against their insertion record, and unchanged since the routed start
.PHONY: report-spares report-spares-eco
SPARES_RECORD = $(BUILD)/reports/3_spares.tsv
SPARES_START = $(BUILD)/5_route.odb
report-spares:
	REPORT_DB=$(SIGNOFF_DB) SPARES_RECORD=$(SPARES_RECORD) SPARES_START=$(SPARES_START) \
	  SPARES_REPORT=$(BUILD)/reports/6_spares.txt $(OPENROAD) scripts/spare_report.tcl

# the revision's spares against the base's final layout
report-spares-eco:
	$(MAKE) report-spares BUILD=$(ECO_BUILD) SIGNOFF_DB=$(ECO_BUILD)/6_final.odb SPARES_RECORD=$(SPARES_RECORD) SPARES_START=$(BUILD)/6_final.odb

check-floorplan-final:
	$(MAKE) check-floorplan CHECK_DB=$(SIGNOFF_DB) CHECK_STAGE=final

# macros and the grid below M8 of the revision against the base, which the frozen table leaves out
START_DB = $(BUILD)/6_final.odb
ECO_DB = $(ECO_BUILD)/6_final.odb
check-eco-unchanged:
	START_DB=$(START_DB) ECO_DB=$(ECO_DB) $(OPENROAD) scripts/eco_unchanged.tcl

own-checks: check-four-state check-scan-shift check-vt-share check-clock-skew check-floorplan-final check-functional-unchanged report-spares

# macros and the grid below M8 of the patched base against release 1.1's routed base
.PHONY: check-functional-unchanged
check-functional-unchanged:
	$(MAKE) check-eco-unchanged START_DB=$(BUILD)/5_route.odb ECO_DB=$(BUILD)/6_final.odb

# the same scripts on the revision's layout, and its macros and grid against the base
.PHONY: own-checks-eco
own-checks-eco:
	status=0; \
	$(MAKE) -k check-scan-shift check-vt-share check-clock-skew check-floorplan-final \
	  BUILD=$(ECO_BUILD) SIGNOFF_DB=$(ECO_BUILD)/6_final.odb CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) || status=1; \
	$(MAKE) check-eco-unchanged || status=1; \
	$(MAKE) report-spares-eco || status=1; \
	exit $$status

# each own check must fail once on a bad input
test-own-checks:
	tests/scan_shift_bad.sh $(BUILD)/3_place.odb
	tests/four_state_bad.sh
	tests/vt_share_bad.sh $(BUILD)/3_place.odb
	tests/clock_skew_bad.sh $(BUILD)/3_place.odb $(BUILD)/4_cts.odb
	tests/spare_report_bad.sh $(BUILD)/4_cts.odb
	$(MAKE) check-floorplan-wire-bad
	tests/eco_unchanged_bad.sh $(SIGNOFF_DB)
	tests/power_split_bad.sh

# the workload with one re-projection lane, a parameter that the sign-off bench does not set
bench-lanes1:
	scripts/bench_lanes1.sh

# every run of the bench with the design's registers checked against its predictions, which the
# sign-off bench may not do because it also runs on the netlists
bench-probe:
	scripts/bench_probe.sh $(RTL_LIST)

# the bench's directed rounds and the register checks must fail on faulty copies of the rtl
test-bench:
	tests/bench_bad.sh

# release 1.1's netlist has inclusive scissor upper bounds, so the bench's ownership run must fail
# on it at the scissor; the same run on the current rtl is the control
NETLIST ?= $(BUILD)/eco/5_route.v
bench-release-1-1:
	scripts/bench_release_1_1.sh $(NETLIST)
	scripts/bench_release_1_1.sh --rtl --expect pass $(RTL_LIST)

# the test command: function checks, the flow through placement with its checks, early sign-off
ci:
	signoff run signoff/vps.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(THREADS)
	$(MAKE) bench-lanes1
	$(MAKE) bench-probe
	tests/power_split_bad.sh
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad check-floorplan-crossing-bad test-flow-checks
	signoff run signoff/vps.toml --early $(BUILD)/3_place.odb --out build/signoff/ci-early -j $(THREADS)

# both revisions from a clean build, base first and then the eco passes on its routed database, then the
# sign-off command and the own scripts on both
# the run's figures go to runs/signoff.csv; RECORD= leaves the file alone
RECORD = --record
# The two configurations are judged side by side, each with half of the threads.
SIGNOFF_JOBS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(REF_BUILD)
	$(MAKE) signoff-update

# the same on the build folders as they stand: a stage is built again only where its inputs' content
# changed (stamps/)
.PHONY: signoff-update
signoff-update:
	$(MAKE) final
	$(MAKE) eco-revision
	status=0; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	signoff run signoff/vps.toml -j $(SIGNOFF_JOBS) $(RECORD) > $(BUILD)/logs/signoff_vps.log 2>&1 & base=$$!; \
	signoff run signoff/vps-eco.toml -j $(SIGNOFF_JOBS) $(RECORD) > $(ECO_BUILD)/logs/signoff_vps-eco.log 2>&1 & revision=$$!; \
	wait $$base || status=1; wait $$revision || status=1; \
	cat $(BUILD)/logs/signoff_vps.log $(ECO_BUILD)/logs/signoff_vps-eco.log; \
	exit $$status

# The standard cells' power of both revisions at the slow corner (0.63 V, 100 C): the sign-off command's
# power check alone, on configurations of their own whose power corner is the slow one, and the
# power tables of those runs and of make signoff's runs (typical corner) split by threshold flavour
# and by unit (scripts/power_split.py), with the spares, as the functional pass listed them from
# the insertion record, apart; into reports/power_*.txt of each build folder
.PHONY: power-report slack-histograms
power-report:
	status=0; \
	for config in vps:$(BUILD) vps-eco:$(ECO_BUILD); do \
	  name=$${config%%:*}; build=$${config#*:}; \
	  signoff run signoff/$$name-power-ss.toml --only power -j $(SIGNOFF_JOBS) --out $$build/signoff-power-ss \
	    > $$build/logs/signoff_power_ss.log 2>&1 || status=1; \
	  tail -n 1 $$build/logs/signoff_power_ss.log; \
	  $(PYTHON_EXE) scripts/power_split.py --instances $$build/signoff-power-ss/power/instances.tsv --netlist $$build/6_final.v \
	    --spares $(BUILD)/eco/spares.txt \
	    --title "$$name, SS 0.63 V 100 C, sign-off power check of signoff/$$name-power-ss.toml" > $$build/reports/power_ss.txt || status=1; \
	  $(PYTHON_EXE) scripts/power_split.py --instances build/signoff/$$name/power/instances.tsv --netlist $$build/6_final.v \
	    --spares $(BUILD)/eco/spares.txt \
	    --title "$$name, TT 0.7 V 25 C, sign-off power check of signoff/$$name.toml" > $$build/reports/power_tt.txt || status=1; \
	done; \
	exit $$status

# standard cells by the worst setup slack through them at the slow corner, at both periods
# (scripts/slack_histogram.tcl), into reports/ of each build folder
slack-histograms:
	HIST_DB=$(BUILD)/6_final.odb HIST_SPEF=$(BUILD)/6_final.spef CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  HIST_OUT=$(BUILD)/reports/slack_histogram_$(CLOCK_PERIOD_PS).txt $(OPENROAD) scripts/slack_histogram.tcl
	HIST_DB=$(BUILD)/6_final.odb HIST_SPEF=$(BUILD)/6_final.spef CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) \
	  HIST_OUT=$(BUILD)/reports/slack_histogram_$(ECO_PERIOD_PS).txt $(OPENROAD) scripts/slack_histogram.tcl
	HIST_DB=$(ECO_BUILD)/6_final.odb HIST_SPEF=$(ECO_BUILD)/6_final.spef CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) \
	  HIST_OUT=$(ECO_BUILD)/reports/slack_histogram_$(ECO_PERIOD_PS).txt $(OPENROAD) scripts/slack_histogram.tcl

# hand-off views of the base and of the 1,100 MHz revision, each into views/ of its build folder
.PHONY: views views-one views-check views-check-bad models-compare models-compare-bad

views: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	$(MAKE) views-one VIEW_BUILD=$(BUILD) VIEW_NAME=vps VIEW_PERIOD_PS=$(CLOCK_PERIOD_PS)
	$(MAKE) views-one VIEW_BUILD=$(ECO_BUILD) VIEW_NAME=vps-eco VIEW_PERIOD_PS=$(ECO_PERIOD_PS)

# the views of one revision from the final files in VIEW_BUILD, which this target does not rebuild
VIEW_BUILD = $(BUILD)
VIEW_NAME = vps
VIEW_PERIOD_PS = $(CLOCK_PERIOD_PS)
VIEW_DIR = $(VIEW_BUILD)/views
VIEW_LOGS = $(VIEW_BUILD)/logs/views
export VIEW_BUILD VIEW_NAME VIEW_PERIOD_PS VIEW_DIR VIEW_LOGS
view_step = /usr/bin/time -f '%e s wall, %M kB peak' -o $(VIEW_LOGS)/$(1).time env $(2) > $(VIEW_LOGS)/$(1).log 2>&1 || (tail -n 20 $(VIEW_LOGS)/$(1).log; exit 1)

views-one:
	rm -rf $(VIEW_DIR) $(VIEW_LOGS)
	mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	cp $(VIEW_BUILD)/6_final.gds $(VIEW_DIR)/$(VIEW_NAME).gds
	cp $(VIEW_BUILD)/6_final.v $(VIEW_DIR)/$(VIEW_NAME).v
	$(call view_step,abstract,$(OPENROAD) flow/views.tcl)
	$(call view_step,soc_route,SOC_ROUTE_DIR=$(VIEW_LOGS) timeout 900 $(OPENROAD) scripts/soc_route_test.tcl)
	grep 'soc_route:' $(VIEW_LOGS)/soc_route.log
	$(call view_step,sdc_func,VIEW_MODE=func $(OPENROAD) flow/view_sdc.tcl)
	$(call view_step,sdc_shift,VIEW_MODE=shift $(OPENROAD) flow/view_sdc.tcl)
	$(call view_step,model_slow,VIEW_CORNER=slow $(OPENROAD) flow/timing_model.tcl)
	$(call view_step,model_typical,VIEW_CORNER=typical $(OPENROAD) flow/timing_model.tcl)
	$(call view_step,model_fast,VIEW_CORNER=fast $(OPENROAD) flow/timing_model.tcl)
	{ echo "clock insertion of $(VIEW_NAME): late arrival of the rising edge at the clock pins in ps, without derates"; \
	  printf '%-8s %-8s %-9s %6s %7s %7s %7s\n' corner clock sinks pins min mean max; \
	  cat $(foreach corner,slow typical fast,$(VIEW_LOGS)/clock_insertion_$(corner).txt); } > $(VIEW_DIR)/clock_insertion.txt
	$(MAKE) views-check
	$(MAKE) models-compare

# every view read back once; a view that can't be read fails
views-check:
	mkdir -p $(VIEW_LOGS)
	/usr/bin/time -f '%e s wall, %M kB peak' -o $(VIEW_LOGS)/check.time $(OPENROAD) scripts/check_views.tcl > $(VIEW_LOGS)/check.log 2>&1; \
	  status=$$?; grep 'views_check:' $(VIEW_LOGS)/check.log; [ $$status -eq 0 ] || { tail -n 5 $(VIEW_LOGS)/check.log; exit 1; }

# the load check must fail on faulty copies of the views
views-check-bad:
	tests/views_check_bad.sh

# the top-level route must fail on an abstract with one pin that the SoC can't reach
.PHONY: soc-route-bad
soc-route-bad:
	tests/soc_route_bad.sh

# Each timing model, late and early, against the netlist with its parasitics at its corner, a
# session for each side and corner, into VIEW_LOGS. Setup and hold are single values that agree
# within 0.001 ps. The netlist's clock-to-output is linear between the tables' loads within 0.07 ps,
# and the output tolerance covers what write_timing_model's tables lose by taking the driver's load
# as lumped, 1.84 ps at most on the base.
MODEL_CHECK_TOLERANCE_PS = 0.01
MODEL_TOLERANCE_PS = 2.0
STA = sta -no_init -no_splash -exit -threads $(THREADS)
export MODEL_CHECK_TOLERANCE_PS MODEL_TOLERANCE_PS
models-compare:
	mkdir -p $(VIEW_LOGS)
	status=0; \
	for corner in slow typical fast; do \
	  rm -f $(VIEW_LOGS)/model_compare_$$corner* $(VIEW_LOGS)/model_derates_$$corner.txt; \
	  /usr/bin/time -f '%e s wall, %M kB peak' -o $(VIEW_LOGS)/compare_netlist_$$corner.time \
	    env VIEW_CORNER=$$corner $(OPENROAD) flow/model_compare_netlist.tcl > $(VIEW_LOGS)/compare_netlist_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_LOGS)/compare_netlist_$$corner.log; status=1; continue; }; \
	  /usr/bin/time -f '%e s wall, %M kB peak' -o $(VIEW_LOGS)/compare_$$corner.time \
	    env VIEW_CORNER=$$corner $(STA) flow/model_compare.tcl > $(VIEW_LOGS)/compare_$$corner.log 2>&1 || status=1; \
	  grep -E '^model compare: (PASS|FAIL .*: [0-9]+ faults)' $(VIEW_LOGS)/compare_$$corner.log \
	    || { tail -n 5 $(VIEW_LOGS)/compare_$$corner.log; status=1; }; \
	done; \
	for corner in slow typical fast; do \
	  cat $(VIEW_LOGS)/model_compare_$$corner.txt $(VIEW_LOGS)/model_derates_$$corner.txt || status=1; \
	done > $(VIEW_LOGS)/model_compare.txt; \
	exit $$status

# the comparison must fail on copies of a model with one arc changed
models-compare-bad:
	tests/models_compare_bad.sh

# a stage reruns when the content of its inputs or of the settings changes, not their dates
SETTINGS = $(DESIGN) $(LANES) $(CLOCK_PERIOD_PS) $(ADDER_MAP) $(CARRY_MAP) $(ABC_SLVT) $(UTILIZATION) $(REPAIR_MARGIN) $(PLACE_DENSITY)
content_sum = mkdir -p $(@D); { echo '$(SETTINGS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(BUILD)/stamps/synth.sum: $(LAYOUT_RTL_FILES) $(LAYOUT_RTL_LIST) flow/synth.tcl FORCE
	@$(content_sum)

$(REF_BUILD)/stamps/synth.sum: $(RTL_FILES) $(RTL_LIST) flow/synth.tcl FORCE
	@$(content_sum)

$(BUILD)/stamps/functional_setup_vt.sum: eco/setup_vt.tcl eco/power_common.tcl $(STAGE_SCRIPTS) FORCE
	@mkdir -p $(@D); { echo '$(SETTINGS) $(FUNCTIONAL_SETUP_TARGET_PS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(BUILD)/stamps/functional.sum: eco/start_netlist.tcl eco/functional_patch.py eco/functional.tcl eco/functional_common.tcl \
  eco/route_rounds.sh eco/route_incremental.tcl eco/functional_finish.tcl flow/layout_image.py $(STAGE_SCRIPTS) FORCE
	@mkdir -p $(@D); { echo '$(SETTINGS) $(FUNCTIONAL_REMAP_PS) $(FUNCTIONAL_REMAP_SCRIPT) $(FUNCTIONAL_REMAP_DONT_USE) $(FUNCTIONAL_SIZING_PS) $(FUNCTIONAL_ROUTE_ROUNDS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(BUILD)/stamps/power_size.sum: eco/power_recovery.tcl eco/power_common.tcl eco/power_clock_guard.tcl flow/crossings.tcl \
  flow/clock_source.tcl eco/route_rounds.sh eco/route_incremental.tcl eco/route_finish.tcl $(STAGE_SCRIPTS) FORCE
	@mkdir -p $(@D); { echo '$(SETTINGS) $(POWER_SETTINGS) $(POWER_ROUTE_ROUNDS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(BUILD)/stamps/power_vt.sum: eco/power_recovery.tcl eco/power_common.tcl eco/power_clock_guard.tcl flow/crossings.tcl \
  flow/clock_source.tcl $(STAGE_SCRIPTS) FORCE
	@mkdir -p $(@D); { echo '$(SETTINGS) $(POWER_SETTINGS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(BUILD)/stamps/floorplan.sum: $(FUNC_SDC) flow/floorplan.tcl flow/setup.tcl flow/settings.tcl flow/spare_record.tcl flow/scan_swap.tcl FORCE
	@$(content_sum)

$(BUILD)/stamps/place.sum: $(FUNC_SDC) flow/place.tcl flow/spares.tcl flow/spare_record.tcl flow/crossings.tcl flow/setup.tcl flow/settings.tcl flow/scan_stitch.tcl flow/clock_source.tcl flow/report.tcl flow/layout_image.py FORCE
	@$(content_sum)

$(BUILD)/stamps/cts.sum: flow/cts.tcl flow/crossings.tcl flow/clock_source.tcl $(STAGE_SCRIPTS) FORCE
	@$(content_sum)

$(BUILD)/stamps/grt.sum: flow/global_route.tcl $(STAGE_SCRIPTS) FORCE
	@$(content_sum)

$(BUILD)/stamps/route.sum: flow/route.tcl $(STAGE_SCRIPTS) FORCE
	@$(content_sum)

$(BUILD)/stamps/final.sum: flow/final.tcl flow/stream.py flow/layout_image.py $(STAGE_SCRIPTS) FORCE
	@$(content_sum)

ECO_SETTINGS = $(SETTINGS) $(ECO_PERIOD_PS) $(ECO_PASSES) $(ECO_SETUP_TARGET_PS)
$(ECO_BUILD)/stamps/setup_vt.sum: eco/setup_vt.tcl eco/power_common.tcl $(STAGE_SCRIPTS) FORCE
	@mkdir -p $(@D); { echo '$(ECO_SETTINGS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_BUILD)/stamps/final.sum: flow/final.tcl flow/stream.py flow/layout_image.py $(STAGE_SCRIPTS) FORCE
	@mkdir -p $(@D); { echo '$(ECO_SETTINGS)'; cat $(filter-out FORCE,$^); } | sha256sum > $@.new; cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@


.PHONY: FORCE
FORCE:


# one revision's views against an earlier release's, built from that release's commit: the abstract
# must be equal, and the timing models' differences are printed (scripts/views_diff.py)
OLD_VIEWS =
OLD_NAME = $(VIEW_NAME)
.PHONY: views-diff
views-diff:
	@test -n "$(OLD_VIEWS)" || { echo "views-diff: FAIL give OLD_VIEWS, the views folder of the earlier release"; exit 1; }
	mkdir -p $(VIEW_LOGS)
	$(PYTHON_EXE) scripts/views_diff.py $(OLD_VIEWS) $(OLD_NAME) $(VIEW_DIR) $(VIEW_NAME) > $(VIEW_LOGS)/views_diff.txt; \
	  status=$$?; cat $(VIEW_LOGS)/views_diff.txt; exit $$status

# the comparison must fail on an abstract with one pin moved
.PHONY: views-diff-bad
views-diff-bad:
	tests/views_diff_bad.sh $(VIEW_DIR) $(VIEW_NAME)
