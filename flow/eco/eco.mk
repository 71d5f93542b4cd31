# Release 1.3: metal-only ECO on release 1.2's base layers

ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch
ECO1_SCRIPTS := flow/eco/run.sh flow/eco/patch.tcl flow/eco/scratch.py flow/eco/route.tcl flow/eco/route_check.py \
	flow/eco/splice.py flow/eco/splice_check.tcl flow/eco/splice_sort.py flow/eco/finish.tcl flow/eco/picture.py flow/picture.py flow/stream.py
ECO1_FINAL := build/eco1/final

.PHONY: eco1-src eco1-synth eco1 eco1-checks

# Patched sources
# Release 1.3's RTL, bench and model are release 1.2's with the patch set applied, in build/eco1/src.
build/eco1/src/inputs.sha256: FORCE
	$(call record_inputs,$(RTL) $(wildcard tb/*) $(wildcard model/*.py) $(ECO1_PATCHES))
build/eco1/src/done: build/eco1/src/inputs.sha256
	rm -rf build/eco1/src/rtl build/eco1/src/tb build/eco1/src/model
	cp -r rtl tb model build/eco1/src/
	for patch in $(ECO1_PATCHES); do patch -d build/eco1/src -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	ln -sfn $(CURDIR)/flow build/eco1/src/flow
	touch $@
eco1-src: build/eco1/src/done

# Resynthesis of release 1.3
# The flow's own synthesis script runs in the patched tree, so the netlist is made as the base's was.
build/eco1/src/build/synth/inputs.sha256: build/eco1/src/done build/tech/done FORCE
	$(call record_inputs,build/eco1/src/rtl/*.sv flow/synth.tcl flow/synth.abc $(SETTINGS) $(KIT_VIEWS))
build/eco1/src/build/synth/$(TOP).v: build/eco1/src/build/synth/inputs.sha256
	cd build/eco1/src && $(YOSYS) -c flow/synth.tcl -l build/synth/synth.log > /dev/null
	@cat build/eco1/src/build/synth/cells.rpt

# Name the new registers after their spares
# Sign-off pairs registers by name, so the resynthesized netlist takes the layout's names for the
# patch's flops and for the generated names of the recoded slot register.
build/eco1/synth/$(TOP).v: build/eco1/src/build/synth/$(TOP).v build/synth/$(TOP).v $(ECO1_FINAL)/$(TOP).odb flow/eco/synth_names.py
	@mkdir -p build/eco1/synth
	python3 flow/eco/synth_names.py build/eco1/src/build/synth/$(TOP).v build/synth/$(TOP).v eco/eco1/fde_eco1.net \
		$(ECO1_FINAL)/spares.map $@.new | tee build/eco1/synth/names.log
	mv $@.new $@
eco1-synth: build/eco1/synth/$(TOP).v

# ECO stage on the base's final database
# The base must equal release 1.2's manifest first, so the patch lands on the released masks.
$(ECO1_FINAL)/inputs.sha256: build/final/$(TOP).odb FORCE
	$(call record_inputs,build/final/$(TOP).odb eco/base/fde_base.manifest.gz eco/eco1/fde_eco1.net $(ECO1_SCRIPTS) \
		constraints/fde_func.sdc $(SETTINGS))
$(ECO1_FINAL)/$(TOP).odb: $(ECO1_FINAL)/inputs.sha256
	$(MAKE) manifest-check
	ECO_BASE=build/final/$(TOP).odb ECO_PATCH=eco/eco1/fde_eco1.net ECO_OUT=$(ECO1_FINAL) flow/eco/run.sh 2>&1 | tee $(ECO1_FINAL)/eco.log
	ECO_OUT=$(ECO1_FINAL) python3 flow/eco/splice.py 2>&1 | tee -a $(ECO1_FINAL)/eco.log
	ECO_OUT=$(ECO1_FINAL) $(OPENROAD) flow/eco/finish.tcl 2>&1 | tee $(ECO1_FINAL)/finish.log
	PICTURE_DEF=$(ECO1_FINAL)/$(TOP).def PICTURE_FILE=$(ECO1_FINAL)/$(TOP).png klayout -zz -r flow/picture.py
	PICTURE_FOLDER=$(ECO1_FINAL) klayout -zz -r flow/eco/picture.py
eco1: $(ECO1_FINAL)/$(TOP).odb

# Project checks on the ECO layout
# Each runs even after another fails, so that one pass lists every miss; the log is read for FAIL.
eco1-checks: eco1
	-$(MAKE) check scan-sim fourstate unit
	-CHECK_DATABASE=$(ECO1_FINAL)/$(TOP).odb CHECK_BASE_DATABASE=build/final/$(TOP).odb CHECK_PATCH=eco/eco1/fde_eco1.net \
		CHECK_PATCH_MAP=$(ECO1_FINAL)/spares.map $(OPENROAD) flow/checks/check_floorplan.tcl
	-CHECK_DATABASE=$(ECO1_FINAL)/$(TOP).odb $(OPENROAD) flow/checks/insertion_delay.tcl 2>&1 | tee $(ECO1_FINAL)/insertion_delay.rpt
	-CHECK_DATABASE=$(ECO1_FINAL)/$(TOP).odb CHECK_SPEF=$(ECO1_FINAL)/$(TOP).final CHECK_FOLDER=build/checks/eco1_clock_skew \
		tclsh flow/checks/clock_skew.tcl 2>&1 | tee $(ECO1_FINAL)/clock_skew.rpt
	-RC_DATABASE=$(ECO1_FINAL)/$(TOP).odb RC_SPEF=$(ECO1_FINAL)/$(TOP).final.slow.spef LAYER_RC=flow/rc/layer_rc_fitted.tcl \
		tclsh flow/checks/rc_correlation.tcl
	-$(MAKE) views views-check pins-check FINAL=$(ECO1_FINAL)
	-$(MAKE) power-route POWER_DATABASE=$(ECO1_FINAL)/$(TOP).odb
