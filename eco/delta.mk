# DELTA REVISION
# The delta revision is the base RTL with eco/delta.patch applied to a copy,
# so rtl/ and tb/ keep building the base.
DELTA_SRC := build/delta/src

.PHONY: delta-src delta-bench delta-synth delta-place delta-route

delta-src:
	rm -rf $(DELTA_SRC)
	mkdir -p $(DELTA_SRC)/tests
	cp -r rtl sim tb design.json Makefile flow constraints scripts model $(DELTA_SRC)/
	cp -r tests/cases $(DELTA_SRC)/tests/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(DELTA_SRC) -i $(CURDIR)/eco/delta.patch
	python3 -c 'import json, sys; base = json.load(open("design.json")); delta = json.load(open("eco/delta.json")); sys.exit(0 if delta["files"] == ["$(DELTA_SRC)/" + name for name in base["files"]] else "eco/delta.json does not list the files of design.json")'

delta-bench: delta-src
	signoff run signoff/lacewing_delta.toml --only lock,design,bench --out build/signoff-delta

# The delta netlist is built by the base flow in the copy, in the base
# floorplan, into a build folder of its own beside the copy.
DELTA_BUILD := $(CURDIR)/build/delta

delta-synth delta-place delta-route: delta-%: delta-src
	$(MAKE) -C $(DELTA_SRC) $* BUILD_DIR=$(DELTA_BUILD)
