# SETTINGS
THREADS := 4
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys
SIGNOFF := signoff
SIGNOFF_RUN := $(SIGNOFF) run -j $(THREADS)

export THREADS

# The stages save layout pictures, which needs a Qt platform without a display.
export QT_QPA_PLATFORM := offscreen

TX_JSON := designs/scm_tx.json
TOP_JSON := design.json
TX_RTL = $(shell jq -r '.files[]' $(TX_JSON))
TOP_RTL = $(shell jq -r '.files[]' $(TOP_JSON))

# Synthesis reads these keys only, so that edits to the bench do not rerun it.
SYNTH_KEYS := {top: .top, files: .files, macros: .macros}

FLOORPLAN_DB := 2_floorplan.odb
PDN_DB := 3_pdn.odb
PLACE_DB := 4_place.odb
ABSTRACT_VIEW := scm_tx_FF.lib

.PHONY: synth-scm_tx floorplan-scm_tx pdn-scm_tx place-scm_tx abstract-scm_tx
.PHONY: synth-scm floorplan-scm pdn-scm bumps-scm place-scm
.PHONY: ci-flow early test model clean

# STAGE RUNNER
# A stage runs again only when the hash of its inputs differs from the one kept beside its
# checkpoint. File dates are not used, because a checkout gives every file the same date.
# Each stage hashes the previous stage's hash file, so a change upstream reaches every
# later stage, and a rerun that reproduces an earlier input stops there.
# Arguments: level, stage, command that prints the inputs, checkpoint, command to run.
define stage
	@mkdir -p build/$(1)
	@hash=$$( { echo '$(5)'; $(3); } | sha256sum | cut -d ' ' -f 1 ); \
	if [ -e build/$(1)/$(4) ] && [ "$$hash" = "$$(cat build/$(1)/$(2).hash 2>/dev/null)" ]; then \
	  echo "$(2) $(1): up to date"; \
	else \
	  echo "$(2) $(1): running, log in build/$(1)/$(2).log"; \
	  rm -f build/$(1)/$(2).hash; \
	  if ( export DESIGN=$(1) BUILD=build/$(1); $(5) ) > build/$(1)/$(2).log 2>&1; then \
	    echo "$$hash" > build/$(1)/$(2).hash; \
	  else \
	    tail -n 30 build/$(1)/$(2).log; \
	    echo "$(2) $(1): failed"; \
	    exit 1; \
	  fi; \
	fi
endef

# TRANSMIT PARTITION
synth-scm_tx:
	$(call stage,scm_tx,synth,cat flow/synth.tcl $(TX_RTL); jq -c '$(SYNTH_KEYS)' $(TX_JSON),1_synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan-scm_tx: synth-scm_tx
	$(call stage,scm_tx,floorplan,cat flow/floorplan.tcl flow/platform.tcl constraints/scm_tx_tx_on.sdc constraints/scm_tx_views.sdc build/scm_tx/synth.hash,$(FLOORPLAN_DB),$(OPENROAD) flow/floorplan.tcl)

pdn-scm_tx: floorplan-scm_tx
	$(call stage,scm_tx,pdn,cat flow/pdn.tcl flow/platform.tcl build/scm_tx/floorplan.hash,$(PDN_DB),$(OPENROAD) flow/pdn.tcl)

place-scm_tx: pdn-scm_tx
	$(call stage,scm_tx,place,cat flow/place.tcl flow/platform.tcl constraints/scm_tx_tx_on.sdc constraints/scm_tx_views.sdc build/scm_tx/pdn.hash,$(PLACE_DB),$(OPENROAD) flow/place.tcl)

abstract-scm_tx: place-scm_tx
	$(call stage,scm_tx,abstract,cat flow/abstract.tcl flow/platform.tcl constraints/scm_tx_views.sdc build/scm_tx/place.hash,$(ABSTRACT_VIEW),$(OPENROAD) flow/abstract.tcl)

# TOP
synth-scm:
	$(call stage,scm,synth,cat flow/synth.tcl $(TOP_RTL); jq -c '$(SYNTH_KEYS)' $(TOP_JSON),1_synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan-scm: synth-scm abstract-scm_tx
	$(call stage,scm,floorplan,cat flow/floorplan.tcl flow/platform.tcl constraints/scm_tx_on.sdc build/scm/synth.hash build/scm_tx/abstract.hash,$(FLOORPLAN_DB),$(OPENROAD) flow/floorplan.tcl)

pdn-scm: floorplan-scm
	$(call stage,scm,pdn,cat flow/pdn.tcl flow/platform.tcl build/scm/floorplan.hash,$(PDN_DB),$(OPENROAD) flow/pdn.tcl)

# The bump map and the feed points for sign-off's [power] sources come from the top's grid.
bumps-scm: pdn-scm
	$(call stage,scm,bumps,cat flow/bumps.tcl flow/platform.tcl build/scm/pdn.hash,bumps.csv,$(OPENROAD) flow/bumps.tcl)

place-scm: pdn-scm
	$(call stage,scm,place,cat flow/place.tcl flow/platform.tcl constraints/scm_tx_on.sdc build/scm/pdn.hash,$(PLACE_DB),$(OPENROAD) flow/place.tcl)

# CHECKS
ci-flow: place-scm

early: place-scm_tx place-scm
	$(SIGNOFF_RUN) signoff/scm_tx.toml --early build/scm_tx/$(PLACE_DB) --out build/signoff-early/scm_tx
	$(SIGNOFF_RUN) signoff/scm.toml --early build/scm/$(PLACE_DB) --out build/signoff-early/scm

test:
	$(SIGNOFF_RUN) signoff/scm_tx.toml --only lock,design,bench
	$(SIGNOFF_RUN) signoff/scm.toml --only lock,design,bench

# The model's tests also check that the committed bench vectors are the generator's.
model:
	python3 -m pytest -q model/test_scm_model.py

clean:
	rm -rf build/scm_tx build/scm build/signoff-early
