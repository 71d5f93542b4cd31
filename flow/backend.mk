# fde back end, from the stitched database to the final views

.PHONY: cts groute droute postroute eco eco-electrical final

# Clock tree
build/cts/inputs.sha256: build/scan/$(TOP).odb FORCE
	$(call record_inputs,build/scan/$(TOP).odb flow/cts.tcl flow/repair.tcl flow/rc/clock_rc.tcl constraints/fde_func.sdc $(SETTINGS) $(KIT_VIEWS))
build/cts/$(TOP).odb: build/cts/inputs.sha256
	$(OPENROAD_WIDE) flow/cts.tcl 2>&1 | tee build/cts/cts.log

# Insertion delay check
build/cts/check.sha256: build/cts/$(TOP).odb FORCE
	$(call record_inputs,build/cts/$(TOP).odb flow/checks/insertion_delay.tcl flow/rc/layer_rc_fitted.tcl flow/rc/clock_rc.tcl constraints/fde_func.sdc flow/settings.tcl)
build/cts/insertion_delay.rpt: build/cts/check.sha256
	CHECK_DATABASE=build/cts/$(TOP).odb $(OPENROAD) flow/checks/insertion_delay.tcl 2>&1 | tee $@

# Clock-pin slew check at the typical corner, with the slow corner reported beside it
build/cts/clock_slew.rpt: build/cts/check.sha256 flow/checks/clock_slew.tcl
	CHECK_DATABASE=build/cts/$(TOP).odb $(OPENROAD) flow/checks/clock_slew.tcl 2>&1 | tee $@.new
	CHECK_DATABASE=build/cts/$(TOP).odb CHECK_CORNER=slow $(OPENROAD) flow/checks/clock_slew.tcl 2>&1 | tee -a $@.new
	mv $@.new $@
cts: build/cts/insertion_delay.rpt build/cts/clock_slew.rpt

# Global route
build/groute/inputs.sha256: build/cts/insertion_delay.rpt build/cts/clock_slew.rpt FORCE
	$(call record_inputs,build/cts/$(TOP).odb flow/global_route.tcl flow/repair.tcl flow/macro_buffers.tcl flow/congestion.py flow/picture.py constraints/fde_func.sdc $(SETTINGS))
build/groute/$(TOP).odb: build/groute/inputs.sha256
	$(OPENROAD_WIDE) flow/global_route.tcl 2>&1 | tee build/groute/global_route.log
	python3 flow/congestion.py build/groute/$(TOP).guide build/groute/congestion.png | tee build/groute/congestion.log
	PICTURE_DEF=build/groute/$(TOP).def PICTURE_FILE=build/groute/$(TOP).png klayout -zz -r flow/picture.py
groute: build/groute/$(TOP).odb

# Detailed route
build/droute/inputs.sha256: build/groute/$(TOP).odb FORCE
	$(call record_inputs,build/groute/$(TOP).odb flow/detail_route.tcl flow/decap.tcl constraints/fde_func.sdc $(SETTINGS))
build/droute/$(TOP).odb: build/droute/inputs.sha256
	$(OPENROAD_WIDE) flow/detail_route.tcl 2>&1 | tee build/droute/detail_route.log
droute: build/droute/$(TOP).odb

# Repair on extracted parasitics
build/postroute/inputs.sha256: build/droute/$(TOP).odb FORCE
	$(call record_inputs,build/droute/$(TOP).odb flow/postroute.tcl flow/macro_buffers.tcl flow/reroute.tcl flow/repair.tcl constraints/fde_func.sdc $(SETTINGS))
build/postroute/$(TOP).odb: build/postroute/inputs.sha256
	$(OPENROAD_WIDE) flow/postroute.tcl 2>&1 | tee build/postroute/postroute.log
postroute: build/postroute/$(TOP).odb

# Shift-mode hold ECO
build/eco/inputs.sha256: build/postroute/$(TOP).odb FORCE
	$(call record_inputs,build/postroute/$(TOP).odb flow/eco.tcl flow/reroute.tcl constraints/fde_shift.sdc $(SETTINGS))
build/eco/$(TOP).odb: build/eco/inputs.sha256
	$(OPENROAD_WIDE) flow/eco.tcl 2>&1 | tee build/eco/eco.log
eco: build/eco/$(TOP).odb

# Electrical ECO on the hold ECO's layout
build/eco_electrical/inputs.sha256: build/eco/$(TOP).odb FORCE
	$(call record_inputs,build/eco/$(TOP).odb flow/eco_electrical.tcl flow/reroute.tcl flow/macro_buffers.tcl constraints/fde_func.sdc $(SETTINGS))
build/eco_electrical/$(TOP).odb: build/eco_electrical/inputs.sha256
	$(OPENROAD_WIDE) flow/eco_electrical.tcl 2>&1 | tee build/eco_electrical/eco_electrical.log
eco-electrical: build/eco_electrical/$(TOP).odb

# Fill, final checks and views
build/final/inputs.sha256: build/eco_electrical/$(TOP).odb FORCE
	$(call record_inputs,build/eco_electrical/$(TOP).odb flow/finish.tcl flow/stream.py flow/picture.py constraints/fde_func.sdc $(SETTINGS) \
		$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds))
build/final/$(TOP).odb: build/final/inputs.sha256
	$(OPENROAD) flow/finish.tcl 2>&1 | tee build/final/finish.log
	PICTURE_DEF=build/final/$(TOP).def PICTURE_FILE=build/final/$(TOP).png klayout -zz -r flow/picture.py
	PICTURE_DEF=build/final/$(TOP).def PICTURE_FILE=build/final/$(TOP)_nofill.png PICTURE_SKIP='^sg13g2_fill_' \
		klayout -zz -r flow/picture.py
	PICTURE_DEF=build/final/$(TOP).def PICTURE_FILE=build/final/$(TOP)_spares.png PICTURE_SKIP='^sg13g2_fill_' \
		PICTURE_MARK='^u_spare_' klayout -zz -r flow/picture.py
final: build/final/$(TOP).odb build/place/timing.rpt
