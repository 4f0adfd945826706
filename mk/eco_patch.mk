# CODE TABLE AMENDMENT OF RELEASE 1.2
# The amendment is a patch against release 1.1, applied to a copy of the tracked tree in ECO_TREE. The
# benches read their test inputs from fixed paths under the tree's root, so every run on the amended
# table starts in the copy, whose build link reaches this tree's build folder.
ECO_RELEASE := c7d3b6da29ffebfde8b2fbb84c883dc3a9a781f7
ECO_PATCH := eco/amendment.patch
ECO_OUT := $(BUILD)/eco
ECO_TREE := $(ECO_OUT)/tree
ECO_SOURCES := $(shell git ls-files 2>/dev/null)

.PHONY: eco-tree eco-patch eco-patch-current
eco-tree: $(ECO_TREE)/.patched

# A hunk that needs an offset or fuzz fails too, since the patch was written against these very files.
$(ECO_TREE)/.patched: $(ECO_PATCH) $(ECO_SOURCES)
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	@patch -p1 -d $(ECO_TREE) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) \
	  > $(ECO_OUT)/patch.log 2>&1 || { cat $(ECO_OUT)/patch.log; echo "eco-tree: the patch does not apply"; exit 1; }
	@! grep "^Hunk" $(ECO_OUT)/patch.log || { echo "eco-tree: the patch applies only with an offset or fuzz"; exit 1; }
	@ln -s ../.. $(ECO_TREE)/build
	@sed 's/^patching file /eco-tree: patched /' $(ECO_OUT)/patch.log
	@touch $@

# The patch is generated. eco-patch writes it again, and eco-patch-current fails where the committed one
# differs from what its generator gives.
eco-patch:
	eco/make_patch.sh $(ECO_RELEASE) $(ECO_PATCH)

eco-patch-current:
	@mkdir -p $(ECO_OUT)
	@eco/make_patch.sh $(ECO_RELEASE) $(ECO_OUT)/amendment.patch > $(ECO_OUT)/make_patch.log 2>&1 || \
	  { cat $(ECO_OUT)/make_patch.log; exit 1; }
	@cmp $(ECO_PATCH) $(ECO_OUT)/amendment.patch || { echo "eco-patch-current: $(ECO_PATCH) is stale"; exit 1; }
	@echo "eco-patch-current: $(ECO_PATCH) is what eco/make_patch.sh writes"
