# RELEASES
RELEASE_COMMIT_1.0 := 5ccb76c
RELEASE_COMMIT_1.1 := b975341
RELEASE_COMMIT_2.0 := b936812
RELEASE_TREES := build/releases

RELEASE_LAYOUT_1.0 := tile top
RELEASE_LAYOUT_1.1 := tile top eco1
RELEASE_LAYOUT_2.0 := tile top

RELEASE_TARGETS := release-1.0 release-1.1 release-2.0
RELEASE_LAYOUT_TARGETS := $(addsuffix -layout,$(RELEASE_TARGETS))
.PHONY: $(RELEASE_TARGETS) $(RELEASE_LAYOUT_TARGETS)

# $(call release_tree,VERSION)
# A folder that is there already is used only if it is a work tree at the
# release's commit, and its build folder must not be a link into another
# build, because anything else would be built under the release's name.
define release_tree
@commit=$$(git rev-parse --verify --quiet '$(RELEASE_COMMIT_$(1))^{commit}') \
    || { echo "release $(1): commit $(RELEASE_COMMIT_$(1)) is not in this repository"; exit 1; }; \
tree=$(RELEASE_TREES)/$(1); \
if [ ! -e $$tree ]; then \
    mkdir -p $(RELEASE_TREES) && git worktree add --detach $$tree $$commit || exit 1; \
elif [ "$$(git -C $$tree rev-parse --show-toplevel 2>/dev/null)" != "$$(realpath $$tree)" ] \
    || [ "$$(git -C $$tree rev-parse HEAD)" != "$$commit" ]; then \
    echo "release $(1): $$tree is not a work tree at $(RELEASE_COMMIT_$(1)) and is left as it is"; exit 1; \
else \
    echo "release $(1): work tree $$tree at $(RELEASE_COMMIT_$(1))"; \
    git -C $$tree status --short --untracked-files=no; \
fi; \
if [ -L $$tree/build ]; then echo "release $(1): $$tree/build must be a folder, not a link"; exit 1; fi; \
mkdir -p $$tree/build
endef

# WHOLE RELEASE
$(RELEASE_TARGETS): release-%:
	$(call release_tree,$*)
	$(MAKE) -C $(RELEASE_TREES)/$* release THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)

# LAYOUT ONLY
$(RELEASE_LAYOUT_TARGETS): release-%-layout:
	$(call release_tree,$*)
	$(MAKE) -C $(RELEASE_TREES)/$* $(RELEASE_LAYOUT_$*) THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)
