# Release 1.1: discard broadcast as a functional ECO on the release 1.0 database

DISCARD_DIR = build/discard
DISCARD_TREE = $(DISCARD_DIR)/tree
DISCARD_PATCHES = $(sort $(wildcard eco/*.patch))
DISCARD_SOURCES = design.json $(shell find rtl tb model tests/cases formal -type f -not -path '*__pycache__*' 2>/dev/null | sort)

.PHONY: discard-tree

# Patched copy of the sources
discard-tree: $(DISCARD_TREE)/design.json
$(DISCARD_TREE)/design.json: $(DISCARD_PATCHES) $(DISCARD_SOURCES) scripts/discard_tree.py
	python3 scripts/discard_tree.py --tree $(DISCARD_TREE) $(DISCARD_PATCHES)

# Leave the default goal to the including Makefile
.DEFAULT_GOAL :=
