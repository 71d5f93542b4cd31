# fde hand-off views and their read-back check

STA := sta -threads 4 -no_init -no_splash -exit
# The views are made of the base's final layout, or of an ECO's with FINAL=build/eco1/final
FINAL ?= build/final
export FINAL_DIR := $(FINAL)
VIEW_CORNERS := slow typ fast
TYPICAL_VIEWS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
VIEW_SCRIPTS := flow/views.tcl flow/views_clock.tcl flow/views_model.tcl flow/views_setup.tcl flow/views_sdc.tcl flow/pin_table.py

.PHONY: views views-check views-fault pins-check

# Views of the final layout
build/views/inputs.sha256: $(FINAL)/$(TOP).odb FORCE
	$(call record_inputs,$(FINAL)/$(TOP).odb $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).def $(VIEW_SCRIPTS) \
		constraints/fde_func.sdc constraints/fde_shift.sdc /opt/signoff/sdc.tcl $(SETTINGS) $(KIT_VIEWS) $(TYPICAL_VIEWS))
build/views/done: build/views/inputs.sha256
	@rm -f $@
	time $(OPENROAD) flow/views.tcl 2>&1 | tee build/views/views.log
	time $(OPENROAD) flow/views_clock.tcl 2>&1 | tee build/views/views_clock.log
	for corner in $(VIEW_CORNERS); do \
		time VIEWS_CORNER=$$corner $(OPENROAD) flow/views_model.tcl 2>&1 | tee build/views/model_$$corner.log || exit 1; \
	done
	python3 flow/pin_table.py $(FINAL)/$(TOP).def build/views/pins.rst
	touch $@
views: build/views/done

# Read the views back against the block
views-check: build/views/done
	@mkdir -p build/views/check
	for corner in $(VIEW_CORNERS); do \
		for side in flat model; do \
			time CHECK_CORNER=$$corner CHECK_SIDE=$$side $(STA) flow/checks/check_views.tcl 2>&1 \
				| tee build/views/check/$${side}_$$corner.log || exit 1; \
		done; \
	done
	python3 flow/checks/check_views.py build/views $(FINAL)/$(TOP).def 2>&1 | tee build/views/check/check_views.rpt

# Show the check failing on bad views
views-fault: build/views/done
	tests/views/fault.sh

# Compare the pin table with the committed one
# The chip's integration rests on the pins of release 1.0, so a layout that moves a pin fails here.
pins-check: build/views/done
	tail -n +2 doc/pins.rst > build/views/pins.committed
	tail -n +2 build/views/pins.rst > build/views/pins.built
	if cmp -s build/views/pins.committed build/views/pins.built; then \
		echo "PINS PASS: the pin table equals doc/pins.rst"; \
	else \
		diff build/views/pins.committed build/views/pins.built | head -20; \
		echo "PINS FAIL: the pin table differs from doc/pins.rst"; exit 1; \
	fi
