# RELEASE 1.3 SOURCES
# Release 1.1's RTL, bench, model and cases are locked. Release 1.3's are those files with the patches of
# patches/ applied, in build/src, where the patched model writes every case again. The flow, the sign-off
# configuration and the own checks read build/src through patches/design.json.
SRC_BUILD := build/src
SRC_DESIGN := patches/design.json
SRC_PATCHES := $(sort $(wildcard patches/*.patch))
SRC_RTL_INPUTS := $(wildcard rtl/*.sv) patches/rtl.patch $(SRC_DESIGN)
SRC_INPUTS := $(SRC_PATCHES) $(SRC_DESIGN) design.json $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py model/*.mk) \
  $(shell find tests -type f | sort)
SRC_HASH := $(call text_hash,$(call flow_hash,$(SRC_INPUTS)))
SRC_STAMP := build/stamps/src.$(SRC_HASH)

.PHONY: src src-cases-check src-model-test

src: $(SRC_STAMP)

$(SRC_STAMP):
	rm -rf $(SRC_BUILD) build/stamps/src.*
	mkdir -p $(SRC_BUILD) build/stamps
	cp -r rtl tb model tests design.json $(SRC_BUILD)/
	for patch in $(SRC_PATCHES); do patch -s -p1 -d $(SRC_BUILD) < $$patch || exit 1; done
	cd $(SRC_BUILD) && $(PYTHON) -m model.gen_cases tests/cases
	touch $@

# Release 1.1's cases come out of the patched model unchanged. The random case writes junk to 0x05,
# which release 1.1 ignores and release 1.3 takes as BORDER, so only its stimulus must be equal.
SRC_CASES_WRITING_BORDER := random

src-cases-check: $(SRC_STAMP)
	status=0; \
	for folder in tests/cases/*/; do \
	  test -e $$folder/expected.hex || continue; \
	  cmp $$folder/stimulus.hex $(SRC_BUILD)/$$folder/stimulus.hex || status=1; \
	  case " $(SRC_CASES_WRITING_BORDER) " in *" $$(basename $$folder) "*) continue;; esac; \
	  cmp $$folder/expected.hex $(SRC_BUILD)/$$folder/expected.hex || status=1; \
	done; exit $$status

src-model-test: $(SRC_STAMP)
	cd $(SRC_BUILD) && $(PYTHON) -m unittest tests.test_vse_model

# Synthesis reads the patched RTL.
$(SYNTH_STAMP): | $(SRC_STAMP)
