# Functional ECO 1 of Antares-FBC

# Sources
# The release's RTL, bench and model stay as they are. The ECO's patches are
# applied to copies in the ECO's build folder, and the patched RTL is
# synthesized there for the equivalence check and as the source of new cells.
ECO1_BUILD := $(dir $(BUILD))fbc_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := $(wildcard eco/fbc_eco1_*.patch)
ECO1_COPIED := rtl tb model tests/model tests/cases/generate.py
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))
ECO1_STAMPS := $(ECO1_BUILD)/stamps
# The stage's route is repeated exactly only at the thread count it ran with
ECO1_THREADS ?= 12
# The global route's estimate read the count's chain up to 0.65 ns faster
# than extraction, so the stage's repairs aim that far above zero
ECO1_SETUP_MARGIN ?= 0.6

# The release's own rules serve the ECO's build folder in a make of its own
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1_BUILD)))

.PHONY: eco1-source eco1-synth eco1 eco1-hand-off eco1-own-checks

eco1-source: $(ECO1_BUILD)/design.json
eco1-synth: $(ECO1_BUILD)/1_synth.v
eco1: $(ECO1_BUILD)/5_3_eco.odb

$(ECO1_STAMPS)/source.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	{ find $(ECO1_COPIED) -type f | sort | xargs sha256sum; sha256sum $(ECO1_PATCHES) eco/fbc_eco1_tests.txt design.json \
	  flow/eco_design.py; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

# Patch a copy and write its design file
$(ECO1_BUILD)/design.json: $(ECO1_STAMPS)/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests/cases
	cp -r rtl tb model $(ECO1_SOURCE)/
	cp -r tests/model $(ECO1_SOURCE)/tests/
	cp tests/cases/generate.py $(ECO1_SOURCE)/tests/cases/
	for patch in $(ECO1_PATCHES); do
	  echo "Applying $$patch"
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch
	done
	python3 flow/eco_design.py design.json $(ECO1_SOURCE) eco/fbc_eco1_tests.txt $@

# Synthesize the patched RTL with the release's script and settings
$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)"

# Netlists of the change as JSON
# The resynthesized netlist gives the cones of the new registers, and the
# readback patch is synthesized with the release's cells and ABC script.
$(ECO1_BUILD)/objects/1_synth.json: $(ECO1_BUILD)/1_synth.v eco/fbc_eco1_patch.v flow/eco_netlists.tcl
	ECO1_BUILD=$(ECO1_BUILD) $(YOSYS) -q -l $(ECO1_BUILD)/logs/eco1_netlists.log -c flow/eco_netlists.tcl

# Functional ECO on the release's routed database
ECO1_INPUTS = $(BUILD)/6_final.odb $(ECO1_BUILD)/objects/1_synth.json eco/fbc_eco1_patch.json \
  flow/eco_functional.py $(REPORTS_DIR)/scan_chains.csv $(BACKEND_LOAD)

$(ECO1_STAMPS)/eco.sha: $(ECO1_BUILD)/objects/1_synth.json FORCE
	{ echo '$(BACKEND_SETTINGS) $(ECO_END_ITER) $(ECO1_THREADS) $(ECO1_SETUP_MARGIN) $(ECO_MAX_WIRE)'; sha256sum $(ECO1_INPUTS); } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(ECO1_BUILD)/5_3_eco.odb: $(ECO1_STAMPS)/eco.sha
	start=$$(date +%s)
	mkdir -p $(ECO1_BUILD)/reports $(ECO1_BUILD)/logs $(ECO1_BUILD)/objects
	cp $(REPORTS_DIR)/slice_sites.csv $(ECO1_BUILD)/reports/
	ECO_INPUT=$(BUILD)/6_final.odb ECO_OUTPUT=$@ ECO_SYNTH_JSON=$(ECO1_BUILD)/objects/1_synth.json \
	  ECO_PATCH_JSON=$(ECO1_BUILD)/objects/patch.json ECO_PATCH_BINDING=eco/fbc_eco1_patch.json \
	  ECO_CHAINS=$(REPORTS_DIR)/scan_chains.csv ECO_CHAINS_OUTPUT=$(ECO1_BUILD)/reports/scan_chains.csv \
	  BUILD_DIR=$(ECO1_BUILD) REPORTS_DIR=$(ECO1_BUILD)/reports OBJECTS_DIR=$(ECO1_BUILD)/objects \
	  ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) $(OPENROAD_PYTHON) -threads $(ECO1_THREADS) flow/eco_functional.py 2>&1 | tee $(ECO1_BUILD)/logs/5_3_eco1.log
	echo "eco1 $$(( $$(date +%s) - start )) s" | tee $(ECO1_BUILD)/reports/5_3_eco1_runtime.txt

# Final views and hand-off of the ECO's database
# The release's stage rules serve the ECO's folder, with its ECO database
# taken as made.
eco1-hand-off: $(ECO1_BUILD)/5_3_eco.odb
	$(MAKE) --no-print-directory hand-off BUILD=$(ECO1_BUILD) -o $(ECO1_BUILD)/5_3_eco.odb

eco1-own-checks:
	$(MAKE) --no-print-directory -k -f checks/checks.mk checks-final FBC_BUILD=$(ECO1_BUILD) \
	  CHECKS_BUILD=$(ECO1_BUILD)/checks PLACED_DB=$(ECO1_BUILD)/6_final.odb DESIGN_FILE=$(ECO1_BUILD)/design.json

endif
