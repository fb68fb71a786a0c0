PYTHON ?= python3

# A1 SOURCES
# The copy also holds the specification, constraints and flow settings, so that every path in its
# design.json stays inside it. Patches go in the order below, and any other patch in eco/a1 after them.
A1_SOURCE_DIR := build/a1/src
A1_STAGING_DIR := build/a1/src.staging
A1_PATCH_ORDER := rtl model tb
A1_PATCHES = $(wildcard $(foreach part,$(A1_PATCH_ORDER),eco/a1/$(part).patch)) \
  $(sort $(filter-out $(foreach part,$(A1_PATCH_ORDER),eco/a1/$(part).patch),$(wildcard eco/a1/*.patch)))

define A1_DESIGN_PATHS
import json
import sys

root = "$(A1_SOURCE_DIR)/"
path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)

def inside(value):
    if isinstance(value, list):
        return [inside(item) for item in value]
    if isinstance(value, str) and not value.startswith(root):
        return root + value
    return value

for key in ("files", "inc", "verilog", "spec", "model"):
    if key in design:
        design[key] = inside(design[key])
for group, keys in (("bench", ("files", "inc", "data")), ("flow", ("config", "sdc"))):
    for key in keys:
        if design.get(group) and key in design[group]:
            design[group][key] = inside(design[group][key])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export A1_DESIGN_PATHS

.PHONY: a1-sources a1-model-check

# The copy is built whole in a staging folder and synchronized by content, so files that did not change keep
# their times and nothing downstream rebuilds.
a1-sources:
	for part in rtl model; do \
	  test -f eco/a1/$$part.patch || { echo "eco/a1/$$part.patch is missing"; exit 1; }; \
	done
	rm -rf $(A1_STAGING_DIR)
	mkdir -p $(A1_STAGING_DIR)/doc $(A1_STAGING_DIR)/flow
	rsync -r --exclude=__pycache__ --exclude='*.pyc' rtl tb model tests constraints design.json $(A1_STAGING_DIR)/
	cp doc/spec.rst $(A1_STAGING_DIR)/doc/
	cp flow/config.mk $(A1_STAGING_DIR)/flow/

	for file in $(A1_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(A1_STAGING_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$file \
	    || { echo "$$file does not apply"; exit 1; }; \
	done

# The vectors are written again by the patched model, because their expected inks change in A1
	cd $(A1_STAGING_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py
	$(PYTHON) -c "$$A1_DESIGN_PATHS" $(A1_STAGING_DIR)/design.json

	mkdir -p $(A1_SOURCE_DIR)
	rsync -r --checksum --delete $(A1_STAGING_DIR)/ $(A1_SOURCE_DIR)/
	rm -rf $(A1_STAGING_DIR)

a1-model-check: a1-sources
	cd $(A1_SOURCE_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/check_node_map.py
	cd $(A1_SOURCE_DIR) && PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/test_model.py
	cd $(A1_SOURCE_DIR) && for case in tests/cases/*/; do \
	  PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/unimak_cse_model.py $$case || exit 1; \
	done
