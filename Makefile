# fde block flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

TOP := fde
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
OPENROAD := openroad -threads 4 -no_init -no_splash -exit
OPENROAD_WIDE := openroad -threads 8 -no_init -no_splash -exit
YOSYS := yosys

RTL := $(sort $(wildcard rtl/*.sv))
TECH := flow/tech/cells.tcl flow/tech/scan_flops.v flow/tech/tracks.tcl flow/tech/layers.tcl
SETTINGS := flow/settings.tcl flow/rc/layer_rc_fitted.tcl flow/rc/stage_margins.tcl flow/extract.tcl flow/extract_child.tcl $(TECH)
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_VIEWS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef \
		$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

.PHONY: all tech synth floorplan global place scan check ci fourstate scan-sim own-checks margins paths unit signoff signoff-base FORCE
all: final

# Record input content
# A stage reruns only when the hash of its inputs changes, never on a file date alone.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Technology set-up
build/tech/inputs.sha256: FORCE
	$(call record_inputs,flow/tech/generate.tcl $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef)
build/tech/done: build/tech/inputs.sha256
	tclsh flow/tech/generate.tcl flow/tech | tee build/tech/generate.log
	touch $@
tech: build/tech/done

# Synthesis
build/synth/inputs.sha256: build/tech/done FORCE
	$(call record_inputs,$(RTL) flow/synth.tcl flow/synth.abc $(SETTINGS) $(KIT_VIEWS))
build/synth/$(TOP).v: build/synth/inputs.sha256
	$(YOSYS) -c flow/synth.tcl -l build/synth/synth.log > /dev/null
	@cat build/synth/cells.rpt
synth: build/synth/$(TOP).v

# Floorplan, macros, pins and grid
build/floorplan/inputs.sha256: build/synth/$(TOP).v FORCE
	$(call record_inputs,build/synth/$(TOP).v flow/floorplan.tcl constraints/fde_func.sdc $(SETTINGS) $(KIT_VIEWS))
build/floorplan/$(TOP).odb: build/floorplan/inputs.sha256
	$(OPENROAD_WIDE) flow/floorplan.tcl 2>&1 | tee build/floorplan/floorplan.log
floorplan: build/floorplan/$(TOP).odb

# Global placement
build/global/inputs.sha256: build/floorplan/$(TOP).odb FORCE
	$(call record_inputs,build/floorplan/$(TOP).odb flow/global_place.tcl flow/spares.tcl constraints/fde_func.sdc $(SETTINGS))
build/global/$(TOP).odb: build/global/inputs.sha256
	$(OPENROAD_WIDE) flow/global_place.tcl 2>&1 | tee build/global/global_place.log
global: build/global/$(TOP).odb

# Placement
build/place/inputs.sha256: build/global/$(TOP).odb FORCE
	$(call record_inputs,build/global/$(TOP).odb flow/place.tcl flow/repair.tcl constraints/fde_func.sdc $(SETTINGS))
build/place/$(TOP).odb: build/place/inputs.sha256
	$(OPENROAD_WIDE) flow/place.tcl 2>&1 | tee build/place/place.log

# Placement reports and picture
# They are made from the saved database, so that the stages and checks that read it need not wait for them.
build/place/report.sha256: build/place/$(TOP).odb FORCE
	$(call record_inputs,build/place/$(TOP).odb flow/place_report.tcl flow/picture.py constraints/fde_func.sdc $(SETTINGS))
build/place/timing.rpt: build/place/report.sha256
	$(OPENROAD_WIDE) flow/place_report.tcl 2>&1 | tee build/place/report.log
	PICTURE_DEF=build/place/$(TOP).def PICTURE_FILE=build/place/$(TOP).png klayout -zz -r flow/picture.py
place: build/place/$(TOP).odb build/place/timing.rpt

# Scan stitching
build/scan/inputs.sha256: build/place/$(TOP).odb FORCE
	$(call record_inputs,build/place/$(TOP).odb flow/scan.tcl flow/repair.tcl constraints/fde_func.sdc $(SETTINGS))
build/scan/$(TOP).odb: build/scan/inputs.sha256
	$(OPENROAD_WIDE) flow/scan.tcl 2>&1 | tee build/scan/scan.log
scan: build/scan/$(TOP).odb

# Floorplan and scan check
check: build/floorplan/$(TOP).odb build/place/$(TOP).odb build/scan/$(TOP).odb
	CHECK_DATABASE=build/floorplan/$(TOP).odb $(OPENROAD) flow/checks/check_floorplan.tcl
	CHECK_DATABASE=build/place/$(TOP).odb $(OPENROAD) flow/checks/check_floorplan.tcl
	CHECK_DATABASE=build/scan/$(TOP).odb $(OPENROAD) flow/checks/check_floorplan.tcl

# Landing checks
# CI takes the flow through legalized placement only and holds the floorplan and that placement to the
# floorplan targets. The check does not read global placement, whose cells still overlap the macros' edges
# until legalization. The bench runs on release 1.2's RTL and on release 1.4's patched RTL.
# The jobs run side by side. The chain from synthesis to build/place/fde.odb sets CI's time, so every other
# job runs in the idle scheduling class (chrt --idle), which takes only the cores that the chain leaves free
# and gives way at once when the chain's threads wake. Each job's output is printed whole when it ends.
# CI takes 20 to 22 minutes on eight cores and 20.3 on fifteen (run ci-1), a miss of the requirements'
# 20-minute aim: the chain took 18.5 minutes with nothing beside it, and 20.0 to 21.8 with the other jobs
# beside it.
CI_JOBS ?= 8
CI_IDLE := chrt --idle 0
CI_PARTS := ci-floorplan-check ci-place-check ci-early ci-function ci-eco2-bench ci-powerup ci-unit
.PHONY: $(CI_PARTS)
ci:
	$(MAKE) -j $(CI_JOBS) --keep-going --output-sync=target $(CI_PARTS)
ci-floorplan-check: build/floorplan/$(TOP).odb
	CHECK_DATABASE=build/floorplan/$(TOP).odb $(CI_IDLE) $(OPENROAD) flow/checks/check_floorplan.tcl
ci-place-check: build/place/$(TOP).odb
	CHECK_DATABASE=build/place/$(TOP).odb $(OPENROAD) flow/checks/check_floorplan.tcl
ci-early: build/global/$(TOP).odb
	$(CI_IDLE) signoff run signoff/fde.toml --early build/global/$(TOP).odb
ci-function:
	$(CI_IDLE) signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
ci-eco2-bench: build/eco2/src/done
	$(CI_IDLE) signoff run signoff/fde_eco2.toml --only bench --out build/signoff/ci-eco2 -j 8
ci-powerup: build/eco2/src/done
	$(CI_IDLE) $(MAKE) powerup
ci-unit:
	$(CI_IDLE) $(MAKE) unit

# Four-state reset check on the synthesized netlist
fourstate: build/synth/$(TOP).v
	@mkdir -p build/fourstate
	tests/fourstate/run.sh 2>&1 | tee build/fourstate/run.log

# Scan shift simulation through every chain
scan-sim: build/scan/$(TOP).odb
	@mkdir -p build/scan-sim
	tests/scan/run.sh 2>&1 | tee build/scan-sim/run.log

# Unit benches of the transform, tail, weight, engine and interfaces
unit:
	@mkdir -p build/unit
	status=0; for bench in fft tail weight engine interfaces feed; do tests/unit/$$bench/run.sh || status=1; done; exit $$status

# Back end from clock tree to GDS
include flow/backend.mk
include flow/views.mk
include flow/eco/base.mk
include flow/eco/eco.mk

# Project checks on the final layout
# Each runs even after another fails, so that one pass lists every miss; the log is read for FAIL.
# The layer RC fit is made again on this layout, into build/rc, for the correlation check.
own-checks: final
	@mkdir -p build/signoff
	-$(MAKE) check scan-sim fourstate unit
	-CHECK_DATABASE=build/final/$(TOP).odb $(OPENROAD) flow/checks/check_floorplan.tcl
	-CHECK_DATABASE=build/final/$(TOP).odb $(OPENROAD) flow/checks/insertion_delay.tcl 2>&1 | tee build/final/insertion_delay.rpt
	-CHECK_DATABASE=build/final/$(TOP).odb $(OPENROAD) flow/spare_sizing.tcl 2>&1 | tee build/final/spare_sizing.rpt
	-tclsh flow/checks/clock_skew.tcl 2>&1 | tee build/final/clock_skew.rpt
	-tclsh flow/checks/clock_rc.tcl 2>&1 | tee build/final/clock_rc.rpt
	-RC_FITTED=build/rc/layer_rc_refit.tcl $(OPENROAD) flow/rc/fit_layer_rc.tcl
	-LAYER_RC=flow/rc/layer_rc_fitted.tcl tclsh flow/checks/rc_correlation.tcl
	cat build/synth/cells.rpt

# Stage margin check
# It measures each stage's setup against the slack that sign-off reports, so it reads signoff's report.
margins:
	python3 flow/checks/stage_margins.py --layer-rc flow/rc/layer_rc_fitted.tcl --report build/signoff/fde/report.json \
		--output build/rc/stage_margins.tcl

# Worst paths for the run record
paths:
	python3 flow/worst_paths.py build/signoff/fde > build/signoff/paths.rst.new
	mv build/signoff/paths.rst.new build/signoff/paths.rst

# Release 1.2 sign-off on the rebuilt base
# signoff runs beside the project checks and the views, and the margin check waits for its report.
signoff-base: final
	@mkdir -p build/signoff
	signoff run signoff/fde.toml --record --out build/signoff/fde -j 10 > build/signoff/fde.log 2>&1 & \
	$(MAKE) own-checks views views-check pins-check power-route 2>&1 | tee build/signoff/scripts.log; \
	wait $$!; true
	-$(MAKE) margins 2>&1 | tee -a build/signoff/scripts.log
	-$(MAKE) paths 2>&1 | tee -a build/signoff/scripts.log
	-$(MAKE) power-breakdown POWER_BREAKDOWN_DATABASE=build/final/$(TOP).odb 2>&1 | tee build/signoff/power.rst | tee -a build/signoff/scripts.log
	tail -n 3 build/signoff/fde.log
	grep -q "^SIGNOFF PASS" build/signoff/fde.log
	! grep -E -q "^(CHECK|SCAN|FOURSTATE|VIEWS|PINS|PATHS|POWER|BREAKDOWN|SPARES) FAIL|^FAIL:|^UNIT .* FAIL|unit tests: .*fail|Error [0-9]+ \(ignored\)|^make.*Error" build/signoff/scripts.log

# Full sign-off of release 1.4 from a clean checkout
# The base is built and checked against its manifest, the ECO stage patches it, and signoff judges the
# ECO layout while the project checks run on it.
signoff: eco2 eco2-synth
	@mkdir -p build/signoff
	signoff run signoff/fde_eco2.toml --record --out build/signoff/fde_eco2 -j 10 > build/signoff/fde_eco2.log 2>&1 & \
	$(MAKE) eco2-checks powerup 2>&1 | tee build/signoff/scripts.log; \
	wait $$!; true
	-python3 flow/worst_paths.py build/signoff/fde_eco2 > build/signoff/paths.rst 2>&1 | tee -a build/signoff/scripts.log
	-$(MAKE) power-breakdown POWER_TABLE=build/signoff/fde_eco2/power/instances.tsv POWER_BREAKDOWN_DATABASE=build/eco2/final/$(TOP).odb \
		2>&1 | tee build/signoff/power.rst | tee -a build/signoff/scripts.log
	tail -n 3 build/signoff/fde_eco2.log
	grep -q "^SIGNOFF PASS" build/signoff/fde_eco2.log
	! grep -E -q "^(CHECK|SCAN|FOURSTATE|VIEWS|PINS|PATHS|POWER|POWERUP|BREAKDOWN|MANIFEST) FAIL|^FAIL:|^UNIT .* FAIL|unit tests: .*fail|Error [0-9]+ \(ignored\)|^make.*Error" build/signoff/scripts.log

.DELETE_ON_ERROR:
FORCE:

# Power estimate at the workload
# Each runs the workload on the stage's netlist and writes build/power-STAGE/breakdown.rst; the
# database is taken as it stands, never rebuilt. Set
# POWER_DATABASE and POWER_OUT to judge another database, such as a trial tree.
# The six-user window runs from the first output chip of block 6, the first block that carries all six
# users, to the first chip of block 12, the last one. It spans six whole block periods of 3,840 cycles,
# so each job of the schedule is counted six times. flow/power/window.py checks it on every run.
POWER_WINDOW_NS ?= 281809.22 481796.42
export POWER_WINDOW_NS
.PHONY: power power-cts power-route
power-cts:
	POWER_DATABASE=$${POWER_DATABASE:-build/cts/$(TOP).odb} POWER_OUT=$${POWER_OUT:-build/power-cts} \
		flow/power/run.sh 2>&1 | tee build/power-cts.log
power-route:
	POWER_DATABASE=$${POWER_DATABASE:-build/final/$(TOP).odb} POWER_OUT=$${POWER_OUT:-build/power-route} \
		flow/power/run.sh 2>&1 | tee build/power-route.log
power:
	flow/power/run.sh 2>&1 | tee $${POWER_OUT:-build/power}.log

# Breakdown of a per-instance power table, such as sign-off's power/instances.tsv
# Set POWER_TABLE, and POWER_BREAKDOWN_DATABASE to take the clock tree from that database's clock nets.
POWER_TABLE ?= build/signoff/fde/power/instances.tsv
.PHONY: power-breakdown
power-breakdown:
	python3 flow/power/breakdown.py $(POWER_TABLE) $(if $(POWER_BREAKDOWN_DATABASE),--database $(POWER_BREAKDOWN_DATABASE))
