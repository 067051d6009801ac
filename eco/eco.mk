# Release 1.2: the change on the release 1.1 layout, made in M1 to M4 with
# spare cells. The RTL and testbench of 1.2 are the 1.1 sources with the
# patches of this folder, applied to a copy under build/.
R12_SOURCES := build/r12/src
R12_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: r12-sources

r12-sources: $(R12_SOURCES)/.patched

$(R12_SOURCES)/.patched: $(R12_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(R12_SOURCES)
	mkdir -p $(R12_SOURCES)
	cp -r rtl tb $(R12_SOURCES)/
	for patch in $(R12_PATCHES); do [ -s $$patch ] || continue; patch -d $(R12_SOURCES) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
