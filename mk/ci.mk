CI_DIR := build/ci

.PHONY: ci test-model signoff-function signoff-early signoff-early-b signoff-early-compact signoff-validate

# Model tests, the bench on RTL, then each level's constraints before
# routing: A and the derivative through placement with their floorplan
# checks, and B's SDCs on A's placed database.
ci: test-model signoff-validate signoff-function own-cases place signoff-early check_floorplan \
  signoff-early-b compact-check_floorplan signoff-early-compact

signoff-validate:
	signoff validate signoff/$(DESIGN).toml
	signoff validate signoff/$(DESIGN)_b.toml
	signoff validate signoff/$(COMPACT).toml

test-model:
	python3 -m pytest -q tests

signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function -j $(THREADS)

signoff-early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(CI_DIR)/early -j $(THREADS)

signoff-early-b: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN)_b.toml --early $< --out $(CI_DIR)/early_b -j $(THREADS)

signoff-early-compact: compact-place
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_BUILD)/place/$(DESIGN).odb --out $(CI_DIR)/early_compact -j $(THREADS)
