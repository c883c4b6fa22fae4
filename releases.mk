# RELEASES
RELEASE_COMMIT_1.0 := 5ccb76c
RELEASE_COMMIT_1.1 := b975341
RELEASE_COMMIT_2.0 := b936812
RELEASE_COMMIT_2.1.1 := 635741c
RELEASE_COMMIT_3.0 := 210c30b
RELEASE_COMMIT_3.1 := e5378cc
RELEASE_TREES := build/releases

RELEASE_LAYOUT_1.0 := tile top
RELEASE_LAYOUT_1.1 := tile top eco1
RELEASE_LAYOUT_2.0 := tile top
RELEASE_LAYOUT_2.1.1 := tile top
RELEASE_LAYOUT_3.0 := tile top
RELEASE_LAYOUT_3.1 := tile top derivative

# The plan of release 2.1.1's metal-only ECO times its taps on the top's
# sign-off parasitics, so the layout alone runs that extraction between the
# top and the ECO.
RELEASE_ECO_2.1.1 := eco2-layout
RELEASE_ECO_PARASITICS_2.1.1 := twc_top

RELEASE_TARGETS := release-1.0 release-1.1 release-2.0 release-2.1.1 release-3.0 release-3.1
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

# $(call release_parasitics,VERSION,DESIGN)
# The sign-off's extraction alone, in a folder of its own, so that it never
# empties the folder of the design's whole sign-off run.
define release_parasitics
tree=$(RELEASE_TREES)/$(1); log=$$tree/build/signoff/$(2)_parasitics.log; \
mkdir -p $$tree/build/signoff; \
(cd $$tree && signoff run signoff/$(2).toml --only parasitics -j $(THREADS) --out build/signoff/$(2)_parasitics) > $$log 2>&1; \
status=$$?; tail -n 1 $$log; \
for corner in SS FF; do \
    test -s $$tree/build/signoff/$(2)_parasitics/parasitics/$$corner.spef \
        || { echo "release $(1): no $$corner parasitics of $(2)"; exit 1; }; \
done; \
exit $$status
endef

# WHOLE RELEASE
$(RELEASE_TARGETS): release-%:
	$(call release_tree,$*)
	$(MAKE) -C $(RELEASE_TREES)/$* release THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)

# LAYOUT ONLY
$(RELEASE_LAYOUT_TARGETS): release-%-layout:
	$(call release_tree,$*)
	$(MAKE) -C $(RELEASE_TREES)/$* $(RELEASE_LAYOUT_$*) THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES)
	$(if $(RELEASE_ECO_PARASITICS_$*),$(call release_parasitics,$*,$(RELEASE_ECO_PARASITICS_$*)))
	$(if $(RELEASE_ECO_$*),$(MAKE) -C $(RELEASE_TREES)/$* $(RELEASE_ECO_$*) THREADS=$(THREADS) SIGNOFF_CORES=$(SIGNOFF_CORES) \
	    $(if $(RELEASE_ECO_PARASITICS_$*),TOP_SPEF_DIR=build/signoff/$(RELEASE_ECO_PARASITICS_$*)_parasitics/parasitics))
