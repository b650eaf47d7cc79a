# ECO TREE
# Under an ECO the frozen design's sources stay as they are, so that make rebuilds the released
# database. The ECO's sources are a copy of them with every patch in eco/ applied, in file name order.
ECO_TREE := build/eco/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell git ls-files rtl sim tb model tests design.json 2>/dev/null))

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; \
	done
	sha256sum $(ECO_PATCHES) > $@
