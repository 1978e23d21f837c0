# Release 1.1: the functional ECO on release 1.0's routed database

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src

# RTL and test changes, applied in this order to a copy of the frozen sources
ECO_RTL_PATCHES := eco/rtl_region_words.patch eco/rtl_sweep.patch eco/rtl_bist_flags.patch
ECO_TEST_PATCHES := eco/bench_cases.patch eco/mbist_bench.patch
ECO_PATCHES := $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES)
ECO_COPIED := rtl tb tests/unit

.PHONY: eco-src eco-src-frozen-rtl
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# The new tests on the frozen RTL: the patched bench and unit benches with the
# release 1.0 RTL, which must fail where a case is a defect
eco-src-frozen-rtl: $(ECO_BUILD)/frozen_rtl/.patched
$(ECO_BUILD)/frozen_rtl/.patched: $(ECO_TEST_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_BUILD)/frozen_rtl
	mkdir -p $(ECO_BUILD)/frozen_rtl
	cp -r --parents $(ECO_COPIED) $(ECO_BUILD)/frozen_rtl
	for patch in $(ECO_TEST_PATCHES); do \
	  patch -d $(ECO_BUILD)/frozen_rtl -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@
