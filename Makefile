# SETTINGS
# The thread count is part of every stage's hash, because a stage repeats exactly only at a
# fixed count.
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit

# CPUS pins every stage to those cores (a taskset list, such as 8-11). It is left out of the
# stage hashes, so that a run on other cores finds the same checkpoints up to date.
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
YOSYS := yosys
SIGNOFF := signoff
SIGNOFF_RUN := $(SIGNOFF) run -j $(THREADS)
SIGNOFF_FLAGS ?=  # such as --record, which renews runs/signoff.csv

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
ABSTRACT_VIEW := scm_tx_scan_shift_FF.lib
CTS_DB := 6_cts.odb
GRT_DB := 7_grt.odb
ROUTE_DB := 8_route.odb
ECO_DB := 9_eco.odb
VIAS_DB := 9_vias.odb
FINAL_GDS := final.gds

.PHONY: synth-scm_tx floorplan-scm_tx pdn-scm_tx place-scm_tx abstract-scm_tx
.PHONY: synth-scm floorplan-scm pdn-scm bumps-scm place-scm
.PHONY: cts-scm_tx route-scm_tx eco-scm_tx vias-scm_tx final-scm_tx signoff-scm_tx
.PHONY: cts-scm route-scm eco-scm vias-scm final-scm signoff-scm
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
	  if ( export DESIGN=$(1) BUILD=build/$(1); $(PIN) $(5) ) > build/$(1)/$(2).log 2>&1; then \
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

# The top is built against the routed partition, so that it sees the partition's real clock
# latency. CI places the top against the placed partition (ABSTRACT_FROM=place).
ABSTRACT_FROM ?= final
abstract-scm_tx: $(ABSTRACT_FROM)-scm_tx
	$(call stage,scm_tx,abstract,cat flow/abstract.tcl flow/platform.tcl constraints/scm_tx_views.sdc constraints/scm_tx_scan_shift_views.sdc build/scm_tx/$(ABSTRACT_FROM).hash,$(ABSTRACT_VIEW),$(OPENROAD) flow/abstract.tcl)

# TOP
# The top's stages before the GDS hash the partition's views by content (abstract, timing views
# and clock latencies), so that a partition rerun that gives the same views does not reach the
# top. None of these files carries a date. Only the top's GDS stage hashes the partition's
# whole chain, because it merges the partition's layout.
TX_VIEWS = build/scm_tx/scm_tx.lef $(foreach mode,tx_on scan_shift,$(foreach corner,SS TT FF,\
  build/scm_tx/scm_tx_$(mode)_$(corner).lib build/scm_tx/scm_tx_$(mode)_$(corner).latency))

synth-scm:
	$(call stage,scm,synth,cat flow/synth.tcl $(TOP_RTL); jq -c '$(SYNTH_KEYS)' $(TOP_JSON),1_synth.v,$(YOSYS) -c flow/synth.tcl)

floorplan-scm: synth-scm abstract-scm_tx
	$(call stage,scm,floorplan,cat flow/floorplan.tcl flow/platform.tcl constraints/scm_tx_on.sdc build/scm/synth.hash $(TX_VIEWS),$(FLOORPLAN_DB),$(OPENROAD) flow/floorplan.tcl)

pdn-scm: floorplan-scm
	$(call stage,scm,pdn,cat flow/pdn.tcl flow/platform.tcl build/scm/floorplan.hash,$(PDN_DB),$(OPENROAD) flow/pdn.tcl)

# The bump map and the feed points for sign-off's [power] sources come from the top's grid.
bumps-scm: pdn-scm
	$(call stage,scm,bumps,cat flow/bumps.tcl flow/platform.tcl build/scm/pdn.hash,bumps.csv,$(OPENROAD) flow/bumps.tcl)

place-scm: pdn-scm
	$(call stage,scm,place,cat flow/place.tcl flow/platform.tcl constraints/scm_tx_on.sdc build/scm/pdn.hash,$(PLACE_DB),$(OPENROAD) flow/place.tcl)

# SCAN
.PHONY: scan-scm_tx scan-scm scan-sim

SCAN_DB := 5_scan.odb

scan-scm_tx: place-scm_tx
	$(call stage,scm_tx,scan,cat flow/scan.tcl flow/platform.tcl constraints/scm_tx_scan_shift.sdc constraints/scm_tx_scan_shift_views.sdc build/scm_tx/place.hash,$(SCAN_DB),$(OPENROAD) flow/scan.tcl)

scan-scm: place-scm
	$(call stage,scm,scan,cat flow/scan.tcl flow/platform.tcl constraints/scm_scan_shift.sdc build/scm/place.hash,$(SCAN_DB),$(OPENROAD) flow/scan.tcl)

# Both resets from power-up, from 512 random power-up states of the RTL (about three minutes).
.PHONY: power-on
power-on:
	scripts/power_on.sh

# The shift simulation of both stitched levels takes about three minutes, so CI leaves it out.
# It runs on the stitched databases and then on both levels' final netlists.
scan-sim: scan-scm_tx scan-scm
	scripts/scan_sim.sh
	$(MAKE) scan-sim-final

FINAL_NETLIST_DROP := $(foreach flavor,R L SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor) TAPCELL_ASAP7_75t_$(flavor))

.PHONY: scan-sim-final
scan-sim-final: final-scm final-scm_tx
	@mkdir -p build/scan/final
	@for level in scm scm_tx; do \
	  echo "read_db build/$$level/final.odb; write_verilog -remove_cells {$(FINAL_NETLIST_DROP)} build/scan/final/$$level.v" > build/scan/final/write_$$level.tcl; \
	  openroad -no_init -exit build/scan/final/write_$$level.tcl > build/scan/final/write_$$level.log 2>&1 || exit 1; \
	done
	TOP_NETLIST=build/scan/final/scm.v PARTITION_NETLIST=build/scan/final/scm_tx.v SCAN_SIM_DIR=build/scan/final scripts/scan_sim.sh

# BACK END
# Clock tree, global and detailed route, the ECO on the routed database, the pin-access via
# repair, then fill and GDS.
TX_SDC := constraints/scm_tx_tx_on.sdc constraints/scm_tx_views.sdc
TOP_SDC := constraints/scm_tx_on.sdc

cts-scm_tx: scan-scm_tx
	$(call stage,scm_tx,cts,cat flow/cts.tcl flow/platform.tcl $(TX_SDC) build/scm_tx/scan.hash,$(CTS_DB),$(OPENROAD) flow/cts.tcl)

route-scm_tx: cts-scm_tx
	$(call stage,scm_tx,grt,cat flow/grt.tcl flow/platform.tcl $(TX_SDC) build/scm_tx/cts.hash,$(GRT_DB),$(OPENROAD) flow/grt.tcl)
	$(call stage,scm_tx,drt,cat flow/drt.tcl flow/sessions.sh flow/platform.tcl build/scm_tx/grt.hash,$(ROUTE_DB),flow/sessions.sh flow/drt.tcl)

eco-scm_tx: route-scm_tx
	$(call stage,scm_tx,eco,cat flow/eco.tcl flow/sessions.sh flow/platform.tcl $(TX_SDC) build/scm_tx/drt.hash,$(ECO_DB),flow/sessions.sh flow/eco.tcl)

vias-scm_tx: eco-scm_tx
	$(call stage,scm_tx,vias,cat flow/vias.tcl flow/platform.tcl build/scm_tx/eco.hash,$(VIAS_DB),$(OPENROAD) flow/vias.tcl)

final-scm_tx: vias-scm_tx
	$(call stage,scm_tx,final,cat flow/final.tcl flow/add_shapes.py flow/platform.tcl build/scm_tx/vias.hash,$(FINAL_GDS),$(OPENROAD) flow/final.tcl)

cts-scm: scan-scm
	$(call stage,scm,cts,cat flow/cts.tcl flow/platform.tcl $(TOP_SDC) build/scm/scan.hash,$(CTS_DB),$(OPENROAD) flow/cts.tcl)

route-scm: cts-scm
	$(call stage,scm,grt,cat flow/grt.tcl flow/platform.tcl $(TOP_SDC) build/scm/cts.hash,$(GRT_DB),$(OPENROAD) flow/grt.tcl)
	$(call stage,scm,drt,cat flow/drt.tcl flow/sessions.sh flow/platform.tcl build/scm/grt.hash,$(ROUTE_DB),flow/sessions.sh flow/drt.tcl)

eco-scm: route-scm
	$(call stage,scm,eco,cat flow/eco.tcl flow/sessions.sh flow/platform.tcl $(TOP_SDC) build/scm/drt.hash,$(ECO_DB),flow/sessions.sh flow/eco.tcl)

vias-scm: eco-scm
	$(call stage,scm,vias,cat flow/vias.tcl flow/platform.tcl build/scm/eco.hash,$(VIAS_DB),$(OPENROAD) flow/vias.tcl)

# The top's GDS takes in the partition's.
final-scm: vias-scm final-scm_tx
	$(call stage,scm,final,cat flow/final.tcl flow/add_shapes.py flow/platform.tcl build/scm/vias.hash build/scm_tx/final.hash,$(FINAL_GDS),$(OPENROAD) flow/final.tcl)

# SIGN-OFF
# The top's run needs a passing run of the partition under build/signoff (check levels).
# signoff exits 0 on OPEN, so the verdict is read from its report, and the old report is removed
# first so that a run that writes none cannot pass. The project's own checks run whatever signoff
# said, and a level passes only with SIGNOFF PASS and every own check passed.
define signoff_verdict
	@verdict=$$(jq -r .verdict build/signoff/$(1)/report.json 2>/dev/null); \
	scripts/own_checks.sh $(1); \
	own=$$?; \
	echo "signoff-$(1): SIGNOFF $${verdict:-missing}, own checks $$([ $$own = 0 ] && echo PASS || echo FAIL)"; \
	if [ "$$verdict" = PASS ] && [ $$own = 0 ]; then \
	  echo "signoff-$(1): PASS"; \
	else \
	  echo "signoff-$(1): FAIL"; \
	  exit 1; \
	fi
endef

.PHONY: signoff
signoff: signoff-scm_tx signoff-scm

signoff-scm_tx: final-scm_tx
	@rm -f build/signoff/scm_tx/report.json
	-$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/scm_tx.toml --out build/signoff/scm_tx
	$(call signoff_verdict,scm_tx)

signoff-scm: final-scm bumps-scm signoff-scm_tx
	@rm -f build/signoff/scm/report.json
	-$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/scm.toml --out build/signoff/scm
	$(call signoff_verdict,scm)

# HAND-OFF
# The views for chip integration are gathered afresh in build/handoff on every call, with a
# manifest. A missing or empty file stops the recipe.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

# One manifest line: checksum, size, file and what it is.
handoff_entry = test -s $(HANDOFF)/$(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }; \
  printf '%s %10s  %-32s %s\n' $$(sha256sum $(HANDOFF)/$(1) | cut -c 1-64) $$(stat -c %s $(HANDOFF)/$(1)) $(1) "$(2)" >> $(HANDOFF)/MANIFEST.txt

.PHONY: handoff handoff-check

HANDOFF_TOP ?= build/scm

handoff: final-scm final-scm_tx abstract-scm_tx bumps-scm
	@test "$(ABSTRACT_FROM)" = final || { echo "handoff: the partition's views must come from its routed database"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/scm_tx
	@echo "handoff: running, log in build/handoff.log"
	@( export DESIGN=scm BUILD=$(HANDOFF_TOP) HANDOFF=$(HANDOFF); $(PIN) $(OPENROAD) flow/handoff.tcl ) > build/handoff.log 2>&1 || \
	  { tail -n 30 build/handoff.log; echo "handoff: failed"; exit 1; }
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/scm.gds
	cp $(HANDOFF_TOP)/final.spef $(HANDOFF)/scm.spef
	cp constraints/scm.upf $(HANDOFF)
	cp build/scm/bumps.csv $(HANDOFF)/bumps.csv
	cp build/scm_tx/scm_tx.lef $(HANDOFF)/scm_tx/scm_tx.lef
	cp build/scm_tx/final.gds $(HANDOFF)/scm_tx/scm_tx.gds
	cp build/scm_tx/final.spef $(HANDOFF)/scm_tx/scm_tx.spef
	cp $(foreach mode,tx_on scan_shift,$(foreach corner,$(HANDOFF_CORNERS),build/scm_tx/scm_tx_$(mode)_$(corner).lib)) $(HANDOFF)/scm_tx

	@echo "Serandite-SCM hand-off views" > $(HANDOFF)/MANIFEST.txt
	@echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git --no-optional-locks status --porcelain)" || echo ' with uncommitted changes'), top from $(HANDOFF_TOP)" >> $(HANDOFF)/MANIFEST.txt
	@echo >> $(HANDOFF)/MANIFEST.txt
	@$(call handoff_entry,scm.gds,layout of the top with the partition layout merged in)
	@$(call handoff_entry,scm.lef,abstract of the top (closed over the L and open over the notch))
	@for mode in tx_on tx_off scan_shift; do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_entry,scm_$${mode}_$${corner}.lib,timing view of the top in mode $${mode} at corner $${corner}); \
	done; done
	@$(call handoff_entry,scm.v,routed netlist of the top without fillers and taps)
	@$(call handoff_entry,scm.spef,parasitics extracted from the routed top)
	@for mode in tx_on tx_off scan_shift; do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_entry,scm_$${mode}_$${corner}.sdc,self-contained constraints of mode $${mode} at corner $${corner}); \
	done; done
	@$(call handoff_entry,scm.upf,power intent of the domains PD_AON and PD_TX and the clamps)
	@$(call handoff_entry,bumps.csv,bump map in um from the die corner)
	@$(call handoff_entry,scm_tx/scm_tx.lef,abstract of the partition)
	@$(call handoff_entry,scm_tx/scm_tx.gds,layout of the partition)
	@for mode in tx_on scan_shift; do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_entry,scm_tx/scm_tx_$${mode}_$${corner}.lib,timing view of the partition in mode $${mode} at corner $${corner}); \
	done; done
	@$(call handoff_entry,scm_tx/scm_tx.v,routed netlist of the partition without fillers and taps)
	@$(call handoff_entry,scm_tx/scm_tx.spef,parasitics extracted from the routed partition)
	@echo "handoff: $$(grep -c '^[0-9a-f]\{64\} ' $(HANDOFF)/MANIFEST.txt) files in $(HANDOFF)"

# The views are read back and the top's Liberty views compared with the routed database.
handoff-check: handoff
	HANDOFF=$(HANDOFF) BUILD=$(HANDOFF_TOP) scripts/check_views.sh
