# ECO SOURCES
# Release 1.1 is a functional ECO on release 1.0's layout. The frozen RTL and
# bench stay as they are, and the ECO's changes to them are patches, applied
# in this order to a copy in build/eco/src. ECO_PATCHES may name a subset, to
# run the new bench cases on the frozen RTL.
ECO_SRC = build/eco/src
ECO_RTL_PATCHES = eco/rx_abort_rtl.patch
ECO_BENCH_PATCHES = $(sort $(filter-out $(ECO_RTL_PATCHES),$(wildcard eco/*.patch)))
ECO_PATCHES ?= $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)

.PHONY: eco-src

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
