# Metal-only ECOs on release 1.2's base layers
# Release 1.3 is eco1. Release 1.4 is eco2, which carries eco1's patch set and adds its own, so each
# release's ECO stage starts from the same base database.

ECO_SCRIPTS := flow/eco/run.sh flow/eco/patch.tcl flow/eco/scratch.py flow/eco/route.tcl flow/eco/route_check.py \
	flow/eco/splice.py flow/eco/splice_check.tcl flow/eco/splice_sort.py flow/eco/finish.tcl flow/eco/picture.py flow/picture.py flow/stream.py

ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch
ECO1_NETS := eco/eco1/fde_eco1.net
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_NETS := $(ECO1_NETS) eco/eco2/fde_eco2.net

# Rules of one ECO
# $(1) is the ECO's name, $(2) its patches in the order they apply, $(3) its patch netlists, and $(4) the
# layers that it keeps as released.
define eco_rules
.PHONY: $(1)-src $(1)-synth $(1) $(1)-checks

# Patched sources
# The RTL, bench and model are release 1.2's with the patch sets applied, in build/$(1)/src.
build/$(1)/src/inputs.sha256: FORCE
	$$(call record_inputs,$$(RTL) $$(wildcard tb/*) $$(wildcard model/*.py) $(2))
build/$(1)/src/done: build/$(1)/src/inputs.sha256
	rm -rf build/$(1)/src/rtl build/$(1)/src/tb build/$(1)/src/model
	cp -r rtl tb model build/$(1)/src/
	for patch in $(2); do patch -d build/$(1)/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; done
	ln -sfn $$(CURDIR)/flow build/$(1)/src/flow
	touch $$@
$(1)-src: build/$(1)/src/done

# Patch netlist
# The patch netlists are read as one, in order.
build/$(1)/patch.net: $(3)
	@mkdir -p build/$(1)
	cat $(3) > $$@

# Resynthesis
# The flow's own synthesis script runs in the patched tree, so the netlist is made as the base's was.
build/$(1)/src/build/synth/inputs.sha256: build/$(1)/src/done build/tech/done FORCE
	$$(call record_inputs,build/$(1)/src/rtl/*.sv flow/synth.tcl flow/synth.abc $$(SETTINGS) $$(KIT_VIEWS))
build/$(1)/src/build/synth/$$(TOP).v: build/$(1)/src/build/synth/inputs.sha256
	cd build/$(1)/src && $$(YOSYS) -c flow/synth.tcl -l build/synth/synth.log > /dev/null
	@cat build/$(1)/src/build/synth/cells.rpt

# Name the new registers after their spares
# Sign-off pairs registers by name, so the resynthesized netlist takes the layout's names for the
# patch's flops and for the generated names of the recoded slot register.
build/$(1)/synth/$$(TOP).v: build/$(1)/src/build/synth/$$(TOP).v build/synth/$$(TOP).v build/$(1)/final/$$(TOP).odb \
		build/$(1)/patch.net flow/eco/synth_names.py
	@mkdir -p build/$(1)/synth
	python3 flow/eco/synth_names.py build/$(1)/src/build/synth/$$(TOP).v build/synth/$$(TOP).v build/$(1)/patch.net \
		build/$(1)/final/spares.map $$@.new | tee build/$(1)/synth/names.log
	mv $$@.new $$@
$(1)-synth: build/$(1)/synth/$$(TOP).v

# ECO stage on the base's final database
# The base must equal release 1.2's manifest first, so the patch lands on the released masks.
build/$(1)/final/inputs.sha256: build/final/$$(TOP).odb build/$(1)/patch.net FORCE
	$$(call record_inputs,build/final/$$(TOP).odb eco/base/fde_base.manifest.gz build/$(1)/patch.net $$(ECO_SCRIPTS) \
		flow/eco/eco.mk constraints/fde_func.sdc $$(SETTINGS))
build/$(1)/final/$$(TOP).odb: build/$(1)/final/inputs.sha256
	$$(MAKE) manifest-check
	ECO_BASE=build/final/$$(TOP).odb ECO_PATCH=build/$(1)/patch.net ECO_OUT=build/$(1)/final ECO_HELD_LAYERS="$(4)" \
		flow/eco/run.sh 2>&1 | tee build/$(1)/final/eco.log
	ECO_OUT=build/$(1)/final python3 flow/eco/splice.py 2>&1 | tee -a build/$(1)/final/eco.log
	ECO_OUT=build/$(1)/final $$(OPENROAD) flow/eco/finish.tcl 2>&1 | tee build/$(1)/final/finish.log
	PICTURE_DEF=build/$(1)/final/$$(TOP).def PICTURE_FILE=build/$(1)/final/$$(TOP).png klayout -zz -r flow/picture.py
	PICTURE_FOLDER=build/$(1)/final klayout -zz -r flow/eco/picture.py
$(1): build/$(1)/final/$$(TOP).odb

# Project checks on the ECO layout
# Each runs even after another fails, so that one pass lists every miss; the log is read for FAIL.
$(1)-checks: $(1)
	-$$(MAKE) check scan-sim fourstate unit
	-CHECK_DATABASE=build/$(1)/final/$$(TOP).odb CHECK_BASE_DATABASE=build/final/$$(TOP).odb CHECK_PATCH=build/$(1)/patch.net \
		CHECK_PATCH_MAP=build/$(1)/final/spares.map $$(OPENROAD) flow/checks/check_floorplan.tcl
	-CHECK_DATABASE=build/$(1)/final/$$(TOP).odb $$(OPENROAD) flow/checks/insertion_delay.tcl 2>&1 \
		| tee build/$(1)/final/insertion_delay.rpt
	-CHECK_DATABASE=build/$(1)/final/$$(TOP).odb CHECK_SPEF=build/$(1)/final/$$(TOP).final CHECK_FOLDER=build/checks/$(1)_clock_skew \
		tclsh flow/checks/clock_skew.tcl 2>&1 | tee build/$(1)/final/clock_skew.rpt
	-RC_DATABASE=build/$(1)/final/$$(TOP).odb RC_SPEF=build/$(1)/final/$$(TOP).final.slow.spef LAYER_RC=flow/rc/layer_rc_fitted.tcl \
		tclsh flow/checks/rc_correlation.tcl
	-for corner in slow fast; do \
		CHECK_DATABASE=build/$(1)/final/$$(TOP).odb CHECK_SPEF=build/$(1)/final/$$(TOP).final.$$$$corner.spef \
		CHECK_PATCH=build/$(1)/patch.net CHECK_PATCH_MAP=build/$(1)/final/spares.map CHECK_CORNER=$$$$corner \
		$$(OPENROAD) flow/eco/new_paths.tcl 2>&1 | tee build/$(1)/final/new_paths_$$$$corner.rpt; done
	-$$(MAKE) views views-check pins-check FINAL=build/$(1)/final
	-$$(MAKE) power-route POWER_DATABASE=build/$(1)/final/$$(TOP).odb
endef

# Release 1.4 routes one net again that ran on Metal5, the transform gate's enable, so it holds only the
# top layers.
$(eval $(call eco_rules,eco1,$(ECO1_PATCHES),$(ECO1_NETS),Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2))
$(eval $(call eco_rules,eco2,$(ECO2_PATCHES),$(ECO2_NETS),TopVia1 TopMetal1 TopVia2 TopMetal2))

# Power-up reset run
# The bench starts from random register values with the core reset synchronizer at 0, on release 1.4's
# sources.
.PHONY: powerup
powerup: build/eco2/src/done
	SOURCE=build/eco2/src tests/powerup/run.sh 2>&1 | tee build/eco2/powerup.log

# Power-up reset run on release 1.3's RTL
# Release 1.3's RTL with release 1.4's bench shows the fault that release 1.4 mends, so this run is
# expected to end in POWERUP FAIL.
.PHONY: powerup-1.3
powerup-1.3: build/eco1/src/done
	rm -rf build/powerup-1.3/src
	mkdir -p build/powerup-1.3/src
	cp -r build/eco1/src/rtl build/eco1/src/tb build/powerup-1.3/src/
	patch -d build/powerup-1.3/src -p1 --no-backup-if-mismatch < eco/eco2/tb.patch
	-SOURCE=build/powerup-1.3/src BUILD=build/powerup-1.3 tests/powerup/run.sh 2>&1 | tee build/powerup-1.3/powerup.log
