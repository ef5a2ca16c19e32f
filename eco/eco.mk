# Revision 2 by functional ECO on Release 1.7

# Patched tree, function sign-off, unit bench and four-state simulation of revision 2

REV2 = build/eco_rev2
REV2_TREE = $(REV2)/tree
REV2_SOURCES = rtl tb tests model constraints design.json
REV2_CONFIG = signoff/baq_rc_rev2.toml

.PHONY: eco-rev2-tree eco-rev2-force signoff-function-rev2 unit-rev2 xprop-rev2

# Key the tree by the contents of the patch and of the committed sources, so that a new date alone redoes nothing
$(REV2)/key: eco-rev2-force
	@mkdir -p $(REV2)
	@{ sha256sum eco/rev2.patch eco/rev2_design.py && git rev-parse $(addprefix HEAD:,$(REV2_SOURCES)); } > $(REV2)/key.new
	@cmp -s $(REV2)/key.new $(REV2)/key || mv $(REV2)/key.new $(REV2)/key
	@rm -f $(REV2)/key.new

# Copy the committed sources, apply the patch exactly, and write the design JSON that sign-off reads
$(REV2)/tree.done: $(REV2)/key
	rm -rf $(REV2_TREE) $@
	mkdir -p $(REV2_TREE)
	set -o pipefail; git archive HEAD $(REV2_SOURCES) | tar -x -C $(REV2_TREE)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV2_TREE) < eco/rev2.patch
	$(PYTHON) eco/rev2_design.py $(REV2_TREE) $(REV2)/design.json
	touch $@

eco-rev2-tree: $(REV2)/tree.done

# Function checks of sign-off on the patched design: lock, design, bench, coverage and mutants
signoff-function-rev2: $(REV2)/tree.done
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_rev2

# AHB unit bench of the patched tree, which drives the counter events directly
unit-rev2: $(REV2)/tree.done
	$(PYTHON) $(REV2_TREE)/tests/unit/ahb/run_bench.py

# Four-state simulation after each reset alone and after both, on the patched RTL
xprop-rev2: $(REV2)/tree.done
	$(PYTHON) $(REV2_TREE)/tests/xprop/run_xprop.py
