# BORDER COLOUR ECO
# Release 1.1's RTL, bench, model and cases stay as they are. The patches in eco/ apply to a copy under
# build/eco/src, whose patched model writes every case again there.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC_INPUTS := $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py model/*.mk) \
  $(shell find tests -type f | sort)
ECO_SRC_HASH := $(call text_hash,$(call flow_hash,$(ECO_SRC_INPUTS)))
ECO_SRC_STAMP := $(ECO_BUILD)/stamps/src.$(ECO_SRC_HASH)

.PHONY: eco-src eco-cases-check eco-front-end

eco-src: $(ECO_SRC_STAMP)

$(ECO_SRC_STAMP):
	rm -rf $(ECO_SRC) $(ECO_BUILD)/stamps/src.*
	mkdir -p $(ECO_SRC) $(ECO_BUILD)/stamps
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases tests/cases
	touch $@

# Every case of release 1.1 comes out of the patched model unchanged, with BORDER at zero.
eco-cases-check: $(ECO_SRC_STAMP)
	status=0; \
	for case in tests/cases/*/expected.hex; do \
	  cmp $$case $(ECO_SRC)/$$case && cmp $${case%expected.hex}stimulus.hex $(ECO_SRC)/$${case%expected.hex}stimulus.hex \
	    || status=1; \
	done; exit $$status

eco-front-end: $(ECO_SRC_STAMP)
	signoff run signoff/vse_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/eco_front_end
