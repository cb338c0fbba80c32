include flow/config.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export RTL_FILES

OPENROAD = openroad -exit -no_init -threads $(THREADS)

.PHONY: synth synth-lanes1 synth-timing floorplan pdn place clone cts grt route eco final gds views FORCE
.DELETE_ON_ERROR:

synth: $(BUILD_DIR)/synth.v
synth-timing: $(BUILD_DIR)/synth_timing.txt
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
clone: $(BUILD_DIR)/clone.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views.done

synth-lanes1:
	$(MAKE) synth LANES=1 BUILD_DIR=$(BUILD_DIR)/lanes1

# A stage's stamp holds the hashes of its input files and the values of its settings. It is
# rewritten only when they change, so a stage reruns on a change of content, not of file dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	$(1) > $(BUILD_DIR)/$(2).log 2>&1 || { tail -30 $(BUILD_DIR)/$(2).log; exit 1; }
endef

# synthesis
$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES),LANES ABC_DELAY RTL_FILES)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call run,yosys -c flow/synth.tcl,synth)

$(BUILD_DIR)/synth_timing.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,flow/synth_timing.tcl flow/setup.tcl constraints/func.sdc $<,)

$(BUILD_DIR)/synth_timing.txt: $(BUILD_DIR)/synth_timing.stamp
	$(call run,$(OPENROAD) flow/synth_timing.tcl,synth_timing)

# floorplan
$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/setup.tcl $<,FP_UTILIZATION FP_GROWTH FP_ASPECT FP_CORE_MARGIN FP_CHANNEL FP_HALO)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

# power grid
$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl flow/setup.tcl $<,BUMP_PITCH BUMP_PAD TOP_PITCH TOP_WIDTH)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

# scan swap and placement
$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/scan.tcl flow/setup.tcl constraints/func.sdc $<,PLACE_DENSITY SLEW_MARGIN THREADS)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(call run,$(OPENROAD) flow/place.tcl,place)

# register cloning of the predictors
$(BUILD_DIR)/clone.stamp: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,flow/clone.tcl flow/setup.tcl constraints/func.sdc $<,THREADS)

$(BUILD_DIR)/clone.odb: $(BUILD_DIR)/clone.stamp
	$(call run,$(OPENROAD) flow/clone.tcl,clone)

# clock tree, and repair on the built tree
$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/clone.odb FORCE
	$(call stamp,flow/cts.tcl flow/cts_repair.tcl flow/cts_report.tcl flow/scan.tcl flow/setup.tcl constraints/func.sdc $<,SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN THREADS)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run,$(OPENROAD) flow/cts.tcl,cts)

# global route, repair on its wires and antenna diodes
$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/setup.tcl constraints/func.sdc $<,GRT_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN THREADS)

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.stamp
	$(call run,$(OPENROAD) flow/grt.tcl,grt)

# detailed route
$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/grt.odb FORCE
	$(call stamp,flow/route.tcl flow/setup.tcl constraints/func.sdc $<,THREADS)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(call run,$(OPENROAD) flow/route.tcl,route)

# repair of what the extracted wires still miss, with incremental routing of the touched nets
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/extract.tcl flow/setup.tcl constraints/func.sdc $<,ECO_SETUP_MARGIN ECO_HOLD_MARGIN GRT_ADJUSTMENT THREADS)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(call run,$(OPENROAD) flow/eco.tcl,eco)

# fill, final database, netlist and DEF
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,flow/final.tcl flow/setup.tcl constraints/func.sdc $<,THREADS)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(call run,$(OPENROAD) flow/final.tcl,final)

# layout stream
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,flow/gds.sh $(BUILD_DIR)/final.def,)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(call run,flow/gds.sh $(BUILD_DIR),gds)

# hand-off views: abstract, netlist, parasitics, constraints, and a late and an early timing
# model for each corner
# The views carry the sign-off command's parasitics, so they follow a sign-off run on the same build.
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.gds FORCE
	$(call stamp,flow/views.tcl flow/views_sdc.tcl flow/model_bounds.py flow/scan_order.py scripts/scan_shift.py scripts/gatelevel.py flow/setup.tcl constraints/func.sdc constraints/shift.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds $(BUILD_DIR)/scan_order.txt $(BUILD_DIR)/clone.csv $(wildcard $(dir $(BUILD_DIR))signoff/$(DESIGN)/parasitics/*.spef),THREADS)

$(BUILD_DIR)/views.done: $(BUILD_DIR)/views.stamp
	$(call run,$(OPENROAD) flow/views.tcl,views)
	$(call run,CORNER=ss $(OPENROAD) flow/views.tcl,views_ss)
	$(call run,CORNER=tt $(OPENROAD) flow/views.tcl,views_tt)
	$(call run,CORNER=ff $(OPENROAD) flow/views.tcl,views_ff)
	touch $@

# test cases are generated: the committed ones must be what the generator writes
.PHONY: cases check-cases bench prove-mutants ci early
cases:
	python3 model/gen_cases.py

check-cases: cases
	git diff --exit-code --stat -- tests/cases

# bench on the RTL, with mutants, by the sign-off tool
bench:
	signoff run signoff/jorhat_fre.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

# constraints and taps of the placed database
# proofs that the mutants the benches leave alive change no output
prove-mutants:
	python3 scripts/mutants/prove.py -j 4

early: $(BUILD_DIR)/place.odb
	signoff run signoff/jorhat_fre.toml --early $(BUILD_DIR)/place.odb

# an ECO: the sources with a patch applied in build/eco/src, its cases, and its bench by the
# sign-off tool. give the patch and the ECO's sign-off configuration on the command line, for example
#   make eco ECO_PATCH=eco/NAME.patch ECO_CASES=tests/cases/NAME
# release 1.1 was such an ECO (eco/narrow_range.patch, at commit 4c44dd8); its change is now part of
# the sources.
ECO_SRC = build/eco/src
ECO_PATCH ?=
ECO_CASES ?=
ECO_BASE_RTL ?= rtl

.PHONY: eco-src eco-cases check-eco-cases bench-eco prove-mutants-eco eco-cases-on-base

# a patch that needs an offset or fuzz no longer fits the frozen sources, so it fails here. the
# physical design chapter is copied because the specification includes it
eco-src:
	@test -n "$(ECO_PATCH)" && test -f "$(ECO_PATCH)" || { echo "eco-src: give ECO_PATCH=FILE, a patch of the sources"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	git ls-files -z -- rtl model tb doc/specification.rst doc/physical.rst | xargs -0 cp --parents -t $(ECO_SRC)
	patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(ECO_PATCH) > build/eco/patch.log 2>&1 \
	  || { cat build/eco/patch.log; echo "eco-src: $(ECO_PATCH) does not apply"; exit 1; }
	if grep -E 'offset|fuzz' build/eco/patch.log; then echo "eco-src: $(ECO_PATCH) does not apply cleanly"; exit 1; fi

eco-cases: eco-src
	@test -n "$(ECO_CASES)" || { echo "eco-cases: give ECO_CASES=FOLDER"; exit 1; }
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)

check-eco-cases: eco-cases
	git diff --exit-code --stat -- $(ECO_CASES)

bench-eco: eco-src
	signoff run signoff/jorhat_fre_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench-eco

# the proofs of the surviving mutants, on the patched sources
prove-mutants-eco: eco-src
	python3 scripts/mutants/prove.py -j 4 --root $(ECO_SRC) --out build/eco/mutants

# the patched bench on the unpatched RTL: a run that tests the change must fail there
eco-cases-on-base: eco-src
	scripts/bench_eco.sh --rtl $(ECO_BASE_RTL) --expect fail narrow

# an ECO's layout on the final database. the stages run in a second make, which reads the patched
# sources that eco-src has just written.
ECO_SYNTH = build/eco/synth
ECO_BUILD = build/eco/$(DESIGN)
ECO_SIGNOFF = build/signoff/$(DESIGN)_eco
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_nldm_2*.lib*

.PHONY: eco eco-stages eco-frozen check-eco-frozen eco-signoff eco-signoff-run eco-check-final eco-check-clock eco-check-fanout \
  eco-scan-shift eco-xprop-gates eco-views eco-read-views
eco: eco-src $(BUILD_DIR)/final.odb $(BUILD_DIR)/synth.v
	$(MAKE) eco-stages

eco-stages: $(ECO_BUILD)/final.gds

$(ECO_SYNTH)/synth.stamp: FORCE
	$(call stamp,flow/synth.tcl $(ECO_RTL),LANES ABC_DELAY)

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.stamp
	RTL_FILES="$(ECO_RTL)" BUILD_DIR=$(ECO_SYNTH) yosys -c flow/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }

# the changed endpoints and their new cones
$(ECO_BUILD)/cones.stamp: $(ECO_SYNTH)/synth.v $(BUILD_DIR)/synth.v FORCE
	$(call stamp,flow/eco_cones.py $(ECO_SYNTH)/synth.v $(BUILD_DIR)/synth.v,)

$(ECO_BUILD)/cones.json: $(ECO_BUILD)/cones.stamp
	python3 flow/eco_cones.py --old $(BUILD_DIR)/synth.v --new $(ECO_SYNTH)/synth.v --out $@ \
	  --liberty "$(ECO_LIBERTY)" > $(ECO_BUILD)/cones.log 2>&1 || { tail -30 $(ECO_BUILD)/cones.log; exit 1; }

# cones copied into the database, placed with every start cell locked, repaired, routed
$(ECO_BUILD)/patched.stamp: $(ECO_BUILD)/cones.json $(BUILD_DIR)/final.odb FORCE
	$(call stamp,flow/eco_rtl.tcl flow/setup.tcl constraints/func.sdc $(ECO_BUILD)/cones.json $(BUILD_DIR)/final.odb,GRT_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN THREADS)

$(ECO_BUILD)/patched.odb: $(ECO_BUILD)/patched.stamp
	BUILD_DIR=$(ECO_BUILD) ECO_BASE=$(BUILD_DIR)/final.odb ECO_PATCH=$(ECO_BUILD)/cones.json \
	  $(OPENROAD) flow/eco_rtl.tcl > $(ECO_BUILD)/patched.log 2>&1 || { tail -30 $(ECO_BUILD)/patched.log; exit 1; }

# the 1.0 post-route repair on extracted wires, for the margins that the base keeps
$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/patched.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/extract.tcl flow/setup.tcl constraints/func.sdc $<,ECO_SETUP_MARGIN ECO_HOLD_MARGIN GRT_ADJUSTMENT THREADS)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	BUILD_DIR=$(ECO_BUILD) ECO_INPUT=$(ECO_BUILD)/patched.odb $(OPENROAD) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }

# fill, final database, netlist and DEF, and the layout stream, by the 1.0 scripts
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/eco.odb FORCE
	$(call stamp,flow/final.tcl flow/setup.tcl constraints/func.sdc $<,THREADS)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/final.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/final.log; exit 1; }

$(ECO_BUILD)/gds.stamp: $(ECO_BUILD)/final.odb FORCE
	$(call stamp,flow/gds.sh $(ECO_BUILD)/final.def,)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.stamp
	flow/gds.sh $(ECO_BUILD) > $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }

# the removed start cells that the ECO sign-off's [frozen] table excepts, written from the ECO's report
eco-frozen: eco
	python3 flow/eco_frozen.py $(ECO_BUILD)/eco_cells.txt --out signoff/$(DESIGN)_eco.frozen.toml

check-eco-frozen: eco
	python3 flow/eco_frozen.py $(ECO_BUILD)/eco_cells.txt --out $(ECO_BUILD)/frozen.toml
	cmp $(ECO_BUILD)/frozen.toml signoff/$(DESIGN)_eco.frozen.toml

# the ECO sign-off and the project's own checks on the ECO's final database
eco-signoff: check-eco-frozen eco-signoff-run eco-check-final eco-check-clock eco-check-fanout eco-scan-shift eco-xprop-gates \
  eco-views eco-read-views

eco-signoff-run: eco
	signoff run signoff/$(DESIGN)_eco.toml

eco-check-final: eco
	DB=$(ECO_BUILD)/final.odb $(OPENROAD) scripts/check_layout.tcl

eco-check-clock: eco
	status=0; for corner in SS TT FF; do DB=$(ECO_BUILD)/final.odb CORNER=$$corner SPEF=$(ECO_SIGNOFF)/parasitics/$$corner.spef \
	  $(OPENROAD) scripts/check_clock.tcl || status=1; done; exit $$status

eco-check-fanout: eco
	DB=$(ECO_BUILD)/final.odb $(OPENROAD) scripts/check_fanout.tcl

eco-scan-shift: eco
	python3 scripts/scan_shift.py $(ECO_BUILD)/final.v --order $(BUILD_DIR)/scan_order.txt

eco-xprop-gates: eco
	python3 scripts/xprop.py --netlist $(ECO_BUILD)/final.v

# the ECO's hand-off views, after its sign-off run that gives their parasitics
eco-views: eco
	BUILD_DIR=$(ECO_BUILD) SIGNOFF_DIR=$(ECO_SIGNOFF) ECO_BASE_BUILD=$(BUILD_DIR) $(OPENROAD) flow/views.tcl > $(ECO_BUILD)/views.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/views.log; exit 1; }
	for corner in ss tt ff; do BUILD_DIR=$(ECO_BUILD) SIGNOFF_DIR=$(ECO_SIGNOFF) CORNER=$$corner $(OPENROAD) flow/views.tcl \
	  > $(ECO_BUILD)/views_$$corner.log 2>&1 || { tail -30 $(ECO_BUILD)/views_$$corner.log; exit 1; }; done

eco-read-views: eco-views
	BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) scripts/read_views.sh

# what CI runs on every landing
ci: check-cases bench prove-mutants xprop place early check-layout check-sources

# floorplan and scan targets held on the placed database
.PHONY: check-layout
check-layout: $(BUILD_DIR)/place.odb
	DB=$< $(OPENROAD) scripts/check_layout.tcl

# sign-off: the command with every check, then the project's own checks. make -k runs them all.
.PHONY: sources check-sources read-views signoff signoff-run check-final check-clock check-fanout scan-shift xprop xprop-gates
signoff: check-sources signoff-run check-final check-clock check-fanout scan-shift xprop xprop-gates views read-views

# the bump sites in the sign-off's power sources are written by the grid script, and the committed
# copy must equal them
sources: $(BUILD_DIR)/pdn.odb
	cp $(BUILD_DIR)/power_sources.toml signoff/$(DESIGN).sources.toml

check-sources: $(BUILD_DIR)/pdn.odb
	cmp $(BUILD_DIR)/power_sources.toml signoff/$(DESIGN).sources.toml

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_ARGS ?=
signoff-run: $(BUILD_DIR)/final.gds $(BUILD_DIR)/synth.v
	signoff run signoff/jorhat_fre.toml $(SIGNOFF_ARGS)

check-final: $(BUILD_DIR)/final.odb
	DB=$< $(OPENROAD) scripts/check_layout.tcl

# clock insertion and skew on the sign-off's extracted wires of each corner
check-clock: $(BUILD_DIR)/final.odb
	status=0; for corner in SS TT FF; do DB=$< CORNER=$$corner SPEF=build/signoff/$(DESIGN)/parasitics/$$corner.spef \
	  $(OPENROAD) scripts/check_clock.tcl || status=1; done; exit $$status

check-fanout: $(BUILD_DIR)/final.odb
	DB=$< $(OPENROAD) scripts/check_fanout.tcl

scan-shift: $(BUILD_DIR)/final.odb
	python3 scripts/scan_shift.py $(BUILD_DIR)/final.v

xprop:
	python3 scripts/xprop.py

# the views read back as an integrator reads them
read-views: $(BUILD_DIR)/views.done
	BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) scripts/read_views.sh

xprop-gates: $(BUILD_DIR)/final.odb
	python3 scripts/xprop.py --netlist $(BUILD_DIR)/final.v
