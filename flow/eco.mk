# Metal-only ECOs of Antares-FBC

# Levels
# Each ECO changes the final database of the level before it. Its patches,
# and those of every ECO before it, are applied to copies of the base's RTL,
# bench and model in its build folder, and the patched RTL is synthesized
# there as the reference for equivalence. The base's sources stay as they are.
ECO_COPIED := rtl tb model tests/model tests/cases/generate.py
ECO2_BUILD := $(dir $(BUILD))fbc_eco2
ECO3_BUILD := $(dir $(BUILD))fbc_eco3
# The stage's route is repeated exactly only at a fixed thread count
ECO_THREADS ?= 8

# Rules of one level
# $(1) is the ECO's number, $(2) the numbers of the ECOs whose patches it
# applies, its own last, $(3) the build folder of the database that it
# changes and $(4) the target that makes that database. Make variables and
# automatic variables in the recipes are written $$, shell variables $$$$.
define eco_level
ECO$(1)_SOURCE := $$(ECO$(1)_BUILD)/source
ECO$(1)_PATCHES := $$(foreach number,$(2),$$(wildcard eco/fbc_eco$$(number)_*.patch))
ECO$(1)_TESTS := $$(foreach number,$(2),eco/fbc_eco$$(number)_tests.txt)
ECO$(1)_RTL := $$(addprefix $$(ECO$(1)_SOURCE)/,$$(RTL_FILES))
ECO$(1)_STAMPS := $$(ECO$(1)_BUILD)/stamps
ECO$(1)_INPUTS = $(3)/6_final.odb eco/fbc_eco$(1)_change.json flow/eco_spares.py $$(BACKEND_LOAD)

.PHONY: eco$(1)-source eco$(1)-synth eco$(1) eco$(1)-hand-off eco$(1)-own-checks

eco$(1)-source: $$(ECO$(1)_BUILD)/design.json
eco$(1)-synth: $$(ECO$(1)_BUILD)/1_synth.v
eco$(1): $$(ECO$(1)_BUILD)/5_3_eco.odb

$$(ECO$(1)_STAMPS)/source.sha: FORCE
	@mkdir -p $$(ECO$(1)_STAMPS)
	{ find $$(ECO_COPIED) -type f | sort | xargs sha256sum; sha256sum $$(ECO$(1)_PATCHES) $$(ECO$(1)_TESTS) design.json \
	  flow/eco_design.py; } | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi

# Patch a copy and write its design file
$$(ECO$(1)_BUILD)/design.json: $$(ECO$(1)_STAMPS)/source.sha
	rm -rf $$(ECO$(1)_SOURCE)
	mkdir -p $$(ECO$(1)_SOURCE)/tests/cases
	cp -r rtl tb model $$(ECO$(1)_SOURCE)/
	cp -r tests/model $$(ECO$(1)_SOURCE)/tests/
	cp tests/cases/generate.py $$(ECO$(1)_SOURCE)/tests/cases/
	for patch in $$(ECO$(1)_PATCHES); do
	  echo "Applying $$$$patch"
	  patch -p1 --no-backup-if-mismatch -d $$(ECO$(1)_SOURCE) < $$$$patch
	done
	python3 flow/eco_design.py design.json $$(ECO$(1)_SOURCE) $$@ $$(ECO$(1)_TESTS)

# Synthesize the patched RTL with the base's script and settings
$$(ECO$(1)_BUILD)/1_synth.v: $$(ECO$(1)_BUILD)/design.json
	$$(MAKE) --no-print-directory synth BUILD=$$(ECO$(1)_BUILD) RTL_FILES="$$(ECO$(1)_RTL)"

# Change the database on spare cells, metal and vias
$$(ECO$(1)_STAMPS)/eco.sha: $$(ECO$(1)_BUILD)/1_synth.v $(4) FORCE
	@mkdir -p $$(ECO$(1)_STAMPS)
	{ echo '$$(BACKEND_SETTINGS) $$(ECO_END_ITER) $$(ECO_THREADS)'; sha256sum $$(ECO$(1)_INPUTS); } | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi

$$(ECO$(1)_BUILD)/5_3_eco.odb: $$(ECO$(1)_STAMPS)/eco.sha
	start=$$$$(date +%s)
	mkdir -p $$(ECO$(1)_BUILD)/reports $$(ECO$(1)_BUILD)/logs $$(ECO$(1)_BUILD)/objects
	cp $$(REPORTS_DIR)/slice_sites.csv $$(REPORTS_DIR)/scan_chains.csv $$(REPORTS_DIR)/spare_cells.csv $$(ECO$(1)_BUILD)/reports/
	ECO_NAME=eco$(1) ECO_INPUT=$(3)/6_final.odb ECO_OUTPUT=$$@ ECO_CHANGE=eco/fbc_eco$(1)_change.json \
	  BUILD_DIR=$$(ECO$(1)_BUILD) REPORTS_DIR=$$(ECO$(1)_BUILD)/reports OBJECTS_DIR=$$(ECO$(1)_BUILD)/objects \
	  THREADS=$$(ECO_THREADS) $$(OPENROAD_PYTHON) -threads $$(ECO_THREADS) flow/eco_spares.py 2>&1 \
	  | tee $$(ECO$(1)_BUILD)/logs/5_3_eco$(1).log
	echo "eco$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $$(ECO$(1)_BUILD)/reports/5_3_eco$(1)_runtime.txt

# Final views and hand-off
# The base's stage rules serve the ECO's folder, with its ECO database
# taken as made.
eco$(1)-hand-off: $$(ECO$(1)_BUILD)/5_3_eco.odb
	$$(MAKE) --no-print-directory hand-off BUILD=$$(ECO$(1)_BUILD) DESIGN_FILE=$$(ECO$(1)_BUILD)/design.json \
	  -o $$(ECO$(1)_BUILD)/5_3_eco.odb

eco$(1)-own-checks:
	$$(MAKE) --no-print-directory -k -f checks/checks.mk checks-final FBC_BUILD=$$(ECO$(1)_BUILD) \
	  CHECKS_BUILD=$$(ECO$(1)_BUILD)/checks PLACED_DB=$$(ECO$(1)_BUILD)/6_final.odb DESIGN_FILE=$$(ECO$(1)_BUILD)/design.json
endef

# The base's own rules serve an ECO's build folder in a make of their own
ifeq ($(filter fbc_eco%,$(notdir $(BUILD))),)
$(eval $(call eco_level,2,2,$(BUILD),$(BUILD)/6_final.odb))
$(eval $(call eco_level,3,2 3,$(ECO2_BUILD),eco2-hand-off))
endif
