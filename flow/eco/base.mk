# Base layer manifest of release 1.2

.PHONY: manifest manifest-check
MANIFEST := eco/base/$(TOP)_base.manifest.gz

# Check the rebuilt base against the committed manifest
manifest-check: build/final/$(TOP).odb
	MANIFEST_DATABASE=build/final/$(TOP).odb MANIFEST_FILE=$(MANIFEST) \
		$(OPENROAD) flow/eco/manifest_check.tcl 2>&1 | tee build/final/manifest_check.rpt

# Rewrite the committed manifest
# Run this by hand only. It reads build/final as it stands, without rebuilding it, and records the run
# that built it (MANIFEST_RUN=signoff-NN) and that run's commit, HEAD unless MANIFEST_COMMIT is given.
MANIFEST_COMMIT ?= $(shell git rev-parse --short=7 HEAD)
manifest:
	@test -n "$(MANIFEST_RUN)" || { echo "set MANIFEST_RUN to the run that built build/final/$(TOP).odb"; exit 1; }
	@mkdir -p build/manifest
	MANIFEST_DATABASE=build/final/$(TOP).odb MANIFEST_OUT=build/manifest/$(TOP)_base.manifest \
		MANIFEST_RUN=$(MANIFEST_RUN) MANIFEST_COMMIT=$(MANIFEST_COMMIT) \
		$(OPENROAD) flow/eco/manifest.tcl 2>&1 | tee build/manifest/manifest.log
	cp build/manifest/$(TOP)_base.manifest.gz $(MANIFEST)
