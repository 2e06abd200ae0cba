# Hand-off to chip integration, both revisions
#
# Every file comes from a layout that the level's whole sign-off run judged,
# so nothing here starts a layout stage. A run that is missing or not PASS,
# or a file that has changed since its run read it, stops the hand-off. A
# run whose every failed item stands in the pending list is delivered, and
# its revision is marked NOT SIGNED OFF in the manifest and the summary.
# $(PNR) comes from tools/tools.mk and FORCE from flow/flow.mk.

# Release 1.0, 1.1 with the ECO's top (HANDOFF_RELEASE=1.1), 1.2 with
# the new layout of the top (HANDOFF_RELEASE=1.2), 1.3 with spare cells
# at every level (HANDOFF_RELEASE=1.3), 1.4 with the change made through
# them on the top (HANDOFF_RELEASE=1.4) or 1.5 with every level laid out
# anew (HANDOFF_RELEASE=1.5); make handoff delivers them side
# by side
HANDOFF_RELEASE ?= 1.0
HANDOFF_DIR := $(BUILD)/handoff/$(HANDOFF_RELEASE)
HANDOFF_SIGNOFF := build/signoff
HANDOFF_PENDING := signoff/pending
HANDOFF_THREADS := 4
HANDOFF_REVISIONS := base north
HANDOFF_TOP := sabzevar_lpm
HANDOFF_SPARES := $(filter 1.3 1.4 1.5,$(HANDOFF_RELEASE))
HANDOFF_PARTITION_SUFFIX := $(if $(filter 1.5,$(HANDOFF_RELEASE)),_r15,$(if $(HANDOFF_SPARES),_r13))
HANDOFF_PARTITIONS := $(addsuffix $(HANDOFF_PARTITION_SUFFIX),lpm_lane lpm_leaf)
HANDOFF_TOP_RUN := $(if $(filter 1.1,$(HANDOFF_RELEASE)),sabzevar_lpm_eco1,$(if $(filter 1.2,$(HANDOFF_RELEASE)),sabzevar_lpm_r12,$(if $(filter 1.3,$(HANDOFF_RELEASE)),sabzevar_lpm_r13,$(if $(filter 1.4,$(HANDOFF_RELEASE)),sabzevar_lpm_eco2,$(if $(filter 1.5,$(HANDOFF_RELEASE)),sabzevar_lpm_r15,$(HANDOFF_TOP))))))
HANDOFF_LEVELS := $(HANDOFF_TOP_RUN) $(HANDOFF_PARTITIONS)
handoff_module = $(if $(filter $(HANDOFF_TOP_RUN),$(1)),$(HANDOFF_TOP),$(patsubst %$(HANDOFF_PARTITION_SUFFIX),%,$(1)))
# The top's sessions find the partitions of its release under this root
HANDOFF_ROOT := $(if $(filter 1.5,$(HANDOFF_RELEASE)),$(R15_ROOT),$(if $(HANDOFF_SPARES),$(R13_ROOT),build))
HANDOFF_VIEWS := slow typical fast
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_REPORTS = $(PYTHON) scripts/handoff_reports.py --signoff $(HANDOFF_SIGNOFF) --pending $(HANDOFF_PENDING)

# The north pin map, which the north-pin-map target writes from both
# revisions' DEF
HANDOFF_PIN_MAP ?= $(if $(filter 1.1,$(HANDOFF_RELEASE)),$(ECO1_PIN_MAP),$(if $(filter 1.2,$(HANDOFF_RELEASE)),$(R12_PIN_MAP),$(if $(filter 1.3,$(HANDOFF_RELEASE)),$(R13_PIN_MAP),$(if $(filter 1.4,$(HANDOFF_RELEASE)),$(ECO2_PIN_MAP),$(if $(filter 1.5,$(HANDOFF_RELEASE)),$(R15_PIN_MAP),doc/north_pin_map.rst)))))

# Layout folder and sign-off run of a level: $(1) revision, $(2) level.
# The sign-off configurations name their files under build/ itself.
handoff_layout = build/$(2)$(if $(filter north,$(1)),-north)
handoff_run = $(HANDOFF_SIGNOFF)/$(2)-$(1)
handoff_work = $(HANDOFF_DIR)/work/$(1)
handoff_targets = $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_work,$(revision))/$(1))

# Verdicts of a revision's runs, and the inputs that they judged
$(call handoff_targets,runs.stamp): $(HANDOFF_DIR)/work/%/runs.stamp: scripts/handoff_reports.py FORCE
	$(HANDOFF_REPORTS) check --revision $* --stamp $@ $(HANDOFF_LEVELS)

# Top abstract and timing views of revision $(1), VIEW $(2), one session
# each. The session first checks that the database gives the DEF that
# sign-off judged.
define handoff_view
	@mkdir -p $(call handoff_work,$(1))/views
	@echo "handoff: $(HANDOFF_TOP_RUN) $(2) view of the $(1) revision"
	@digest=$$($(HANDOFF_REPORTS) digest --run $(call handoff_run,$(1),$(HANDOFF_TOP_RUN)) \
	  $(call handoff_layout,$(1),$(HANDOFF_TOP_RUN))/final.def) && \
	LEVEL=$(HANDOFF_TOP) BUILD_ROOT=$(HANDOFF_ROOT) BUILD_DIR=$(call handoff_layout,$(1),$(HANDOFF_TOP_RUN)) \
	  THREADS=$(HANDOFF_THREADS) NORTH=$(if $(filter north,$(1)),1,0) FUNC_SDC=constraints/$(HANDOFF_TOP).func.sdc \
	  OPENROAD=$(OPENROAD) \
	  VIEW=$(2) HANDOFF_OUT=$(call handoff_work,$(1))/views HANDOFF_DEF_SHA256=$$digest \
	  $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(call handoff_work,$(1))/views/$(2).log \
	  flow/handoff_views.tcl > $(call handoff_work,$(1))/views/$(2).out 2>&1 \
	  || { tail -5 $(call handoff_work,$(1))/views/$(2).out; exit 1; }
endef

HANDOFF_VIEW_INPUTS := flow/handoff_views.tcl flow/common.tcl flow/extract.tcl flow/$(HANDOFF_TOP).tcl \
  constraints/$(HANDOFF_TOP).func.sdc scripts/handoff_reports.py
handoff_view_file = $(HANDOFF_TOP)$(if $(filter abstract,$(1)),.lef,_$(1).lib)

define handoff_view_rule
$(call handoff_targets,views/$(call handoff_view_file,$(1))): \
    $(HANDOFF_DIR)/work/%/views/$(call handoff_view_file,$(1)): $(HANDOFF_DIR)/work/%/runs.stamp $(HANDOFF_VIEW_INPUTS)
	$$(call handoff_view,$$*,$(1))
endef

$(foreach view,abstract $(HANDOFF_VIEWS),$(eval $(call handoff_view_rule,$(view))))

# Copies $(2) into revision $(1) as $(3), and notes the run $(4) and,
# where $(2) is no file of the flow's, how it was made ($(5))
define handoff_ship
	cp $(2) $(HANDOFF_DIR)/$(1)/$(3)
	@printf '%s\t%s\t%s\n' '$(3)' '$(or $(5),$(2))' '$(4)' >> $(call handoff_work,$(1))/sources.tsv

endef

# Groups of files for revision $(1): the Liberty of level $(3) from folder
# $(2), and the parasitics and constraints of level $(2)
handoff_ship_libs = $(foreach view,$(HANDOFF_VIEWS),$(call handoff_ship,$(1),$(2)/$(3)_$(view).lib,lib/$(3)_$(view).lib,$(or $(5),$(3)-$(1)),$(4)))
handoff_ship_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_ship,$(1),$(call handoff_run,$(1),$(2))/parasitics/$(corner).spef,spef/$(call handoff_module,$(2))_$(corner).spef,$(2)-$(1)))
handoff_ship_sdcs = $(foreach mode,$(HANDOFF_MODES),$(call handoff_ship,$(1),constraints/$(call handoff_module,$(2)).$(mode).sdc,sdc/$(call handoff_module,$(2)).$(mode).sdc,$(2)-$(1)))

# Summary of the run of level $(2) in revision $(1)
define handoff_summary
	$(HANDOFF_REPORTS) summary --run $(call handoff_run,$(1),$(2)) --level $(2) --revision $(1) \
	  --out $(HANDOFF_DIR)/$(1)/reports/$(call handoff_module,$(2)).txt
	@printf '%s\t%s\t%s\n' 'reports/$(call handoff_module,$(2)).txt' 'scripts/handoff_reports.py on $(call handoff_run,$(1),$(2))' '$(2)-$(1)' \
	  >> $(call handoff_work,$(1))/sources.tsv

endef

# One revision
handoff_view_origin = flow/handoff_views.tcl on $(call handoff_layout,$(1),$(HANDOFF_TOP_RUN))/final.odb
HANDOFF_SHIPPED := gds lef lib netlist spef sdc reports $(if $(HANDOFF_SPARES),spares)

.PHONY: handoff handoff-release $(addprefix handoff-,$(HANDOFF_REVISIONS))
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(HANDOFF_DIR)/work/%/runs.stamp \
    $(HANDOFF_DIR)/work/%/views/$(call handoff_view_file,abstract) \
    $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/work/%/views/$(call handoff_view_file,$(view)))
	rm -rf $(addprefix $(HANDOFF_DIR)/$*/,$(HANDOFF_SHIPPED) MANIFEST.txt $(notdir $(HANDOFF_PIN_MAP))) \
	  $(call handoff_work,$*)/sources.tsv
	mkdir -p $(addprefix $(HANDOFF_DIR)/$*/,$(HANDOFF_SHIPPED))
	touch $(call handoff_work,$*)/sources.tsv

	$(call handoff_ship,$*,$(call handoff_layout,$*,$(HANDOFF_TOP_RUN))/final.gds,gds/$(HANDOFF_TOP).gds,$(HANDOFF_TOP_RUN)-$*)
	$(call handoff_ship,$*,$(call handoff_work,$*)/views/$(HANDOFF_TOP).lef,lef/$(HANDOFF_TOP).lef,$(HANDOFF_TOP_RUN)-$*,$(call handoff_view_origin,$*))
	$(call handoff_ship_libs,$*,$(call handoff_work,$*)/views,$(HANDOFF_TOP),$(call handoff_view_origin,$*),$(HANDOFF_TOP_RUN)-$*)
	$(foreach partition,$(HANDOFF_PARTITIONS),\
	  $(call handoff_ship,$*,$(call handoff_layout,$*,$(partition))/final.gds,gds/$(call handoff_module,$(partition)).gds,$(partition)-$*) \
	  $(call handoff_ship,$*,$(call handoff_layout,$*,$(partition))/$(call handoff_module,$(partition)).lef,lef/$(call handoff_module,$(partition)).lef,$(partition)-$*) \
	  $(call handoff_ship_libs,$*,$(call handoff_layout,$*,$(partition)),$(call handoff_module,$(partition)),,$(partition)-$*))
	$(if $(HANDOFF_SPARES),$(foreach level,$(HANDOFF_LEVELS),\
	  $(call handoff_ship,$*,$(call handoff_layout,$*,$(level))/spare_map.csv,spares/$(call handoff_module,$(level)).csv,$(level)-$*,scripts/spare_map.py on the final DEF)) \
	  $(call handoff_ship,$*,constraints/spares.sdc,spares/spares.sdc,spare-rule))
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(call handoff_ship,$*,$(call handoff_run,$*,$(level))/layout/final.v,netlist/$(call handoff_module,$(level)).v,$(level)-$*) \
	  $(call handoff_ship_spefs,$*,$(level)) \
	  $(call handoff_ship_sdcs,$*,$(level)))
	$(if $(filter north,$*),$(call handoff_ship,$*,$(HANDOFF_PIN_MAP),$(notdir $(HANDOFF_PIN_MAP)),north-pin-map))

	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_summary,$*,$(level)))
	$(HANDOFF_REPORTS) manifest --release $(HANDOFF_RELEASE) --revision $* --dir $(HANDOFF_DIR)/$* \
	  --sources $(call handoff_work,$*)/sources.tsv --stamp $(call handoff_work,$*)/runs.stamp

handoff-north: $(if $(filter 1.1,$(HANDOFF_RELEASE)),north-pin-map-eco1,$(if $(filter 1.2,$(HANDOFF_RELEASE)),north-pin-map-r12,$(if $(filter 1.3,$(HANDOFF_RELEASE)),north-pin-map-r13,$(if $(filter 1.4,$(HANDOFF_RELEASE)),north-pin-map-eco2,$(if $(filter 1.5,$(HANDOFF_RELEASE)),north-pin-map-r15,north-pin-map)))))

# Each session takes the hand-off's threads, so the revisions and their
# views are made one after the other
.NOTPARALLEL: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff-release: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Every release that RELEASES names (see the Makefile), one after the other.
# A release that a run stops is not delivered, and make handoff fails at the
# end.
handoff:
	status=0; \
	for release in $(release_list); do $(MAKE) handoff-release HANDOFF_RELEASE=$$release || status=1; done; \
	exit $$status

# The runs' check on altered copies of one pending run. The run as it is and
# as the release bars report it must pass marked NOT SIGNED OFF, while a
# second failed item, a failed check without items and a pending list
# without the row must each stop it. The copies link every other file of the
# run, so no layout session is needed.
HANDOFF_TEST_DIR := $(BUILD)/handoff_pending_test
HANDOFF_TEST_LEVEL ?= sabzevar_lpm_eco2
HANDOFF_TEST_REVISION ?= north
HANDOFF_TEST_RUN := $(HANDOFF_TEST_LEVEL)-$(HANDOFF_TEST_REVISION)
HANDOFF_TEST_ROW ?= $(HANDOFF_TEST_RUN):goals:setup_slack_func_SS_ns
HANDOFF_TEST_CASES := listed release_bars second_failure failed_check row_removed
handoff_test_edit = $(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); $(2); \
  json.dump(report, open(sys.argv[1], 'w'), indent=1)" $(HANDOFF_TEST_DIR)/$(1)/$(HANDOFF_TEST_RUN)/report.json

.PHONY: handoff-pending-test
handoff-pending-test:
	rm -rf $(HANDOFF_TEST_DIR)
	@test -f $(HANDOFF_SIGNOFF)/$(HANDOFF_TEST_RUN)/report.json \
	  || { echo "handoff pending test: no run $(HANDOFF_SIGNOFF)/$(HANDOFF_TEST_RUN)" >&2; exit 1; }
	grep -q '^$(HANDOFF_TEST_ROW)[[:space:]]' $(HANDOFF_PENDING) \
	  || { echo "handoff pending test: $(HANDOFF_PENDING) has no row $(HANDOFF_TEST_ROW)" >&2; exit 1; }
	for case in $(HANDOFF_TEST_CASES); do \
	  run=$(HANDOFF_TEST_DIR)/$$case/$(HANDOFF_TEST_RUN); mkdir -p $$run; \
	  ln -s $(abspath $(HANDOFF_SIGNOFF)/$(HANDOFF_TEST_RUN))/* $$run/; \
	  rm $$run/report.json; cp $(HANDOFF_SIGNOFF)/$(HANDOFF_TEST_RUN)/report.json $$run/; \
	  cp $(HANDOFF_PENDING) $(HANDOFF_TEST_DIR)/$$case/pending; \
	done
	$(call handoff_test_edit,release_bars,report.update(verdict='FAIL'$(comma) release=True); report['checks']['goals']['status'] = 'fail')
	$(call handoff_test_edit,second_failure,[item.update(status='fail') for item in report['checks']['goals']['items'] if item['name'] == 'power_mw'])
	$(call handoff_test_edit,failed_check,report['checks']['drc']['status'] = 'fail')
	grep -v '^$(HANDOFF_TEST_ROW)[[:space:]]' $(HANDOFF_PENDING) > $(HANDOFF_TEST_DIR)/row_removed/pending || true
	@for case in listed:pass release_bars:pass second_failure:'goals/power_mw' failed_check:'(drc)' \
	    row_removed:'(goals/setup_slack_func_SS_ns)'; do \
	  name=$${case%%:*}; expected=$${case#*:}; work=$(HANDOFF_TEST_DIR)/$$name; \
	  reports="$(PYTHON) scripts/handoff_reports.py --signoff $$work --pending $$work/pending"; \
	  if [ "$$expected" = pass ]; then \
	    $$reports check --revision $(HANDOFF_TEST_REVISION) --stamp $$work/runs.stamp $(HANDOFF_TEST_LEVEL) > $$work/check.log 2>&1 \
	      && $$reports summary --run $$work/$(HANDOFF_TEST_RUN) --level $(HANDOFF_TEST_LEVEL) \
	        --revision $(HANDOFF_TEST_REVISION) --out $$work/summary.txt >> $$work/check.log 2>&1 \
	      || { cat $$work/check.log; echo "handoff pending test: $$name refused" >&2; exit 1; }; \
	    grep -q 'NOT SIGNED OFF' $$work/check.log && head -8 $$work/summary.txt | grep -q '^NOT SIGNED OFF' \
	      && grep -qF '$(HANDOFF_TEST_ROW)' $$work/summary.txt \
	      || { echo "handoff pending test: $$name passed without the NOT SIGNED OFF mark" >&2; exit 1; }; \
	    grep 'NOT SIGNED OFF\|pending as' $$work/check.log; \
	    echo "handoff pending test: $$name delivered, NOT SIGNED OFF"; \
	    continue; \
	  fi; \
	  if $$reports check --revision $(HANDOFF_TEST_REVISION) --stamp $$work/runs.stamp $(HANDOFF_TEST_LEVEL) \
	      > $$work/check.log 2>&1; then \
	    echo "handoff pending test: $$name passed without complaint" >&2; exit 1; fi; \
	  cat $$work/check.log; \
	  grep -qF "$$expected" $$work/check.log || { \
	    echo "handoff pending test: $$name failed without the expected message" >&2; exit 1; }; \
	  echo "handoff pending test: $$name refused"; \
	done
	@echo "handoff pending test: PASS (the pending run and its release form delivered, three altered copies refused)"

# A top open only because its blocks' runs are open passes when each block
# run's failed items stand on the pending list, and is refused when a block
# run fails on an item that the list does not hold. Copies of release 1.5's
# base runs, with the top's levels items pointed at the copies.
HANDOFF_BLOCK_TEST_DIR := $(BUILD)/handoff_block_test
HANDOFF_BLOCK_TOP ?= sabzevar_lpm_r15
HANDOFF_BLOCK_PART ?= lpm_lane_r15
handoff_block_runs = $(HANDOFF_BLOCK_TOP)-base $(HANDOFF_BLOCK_PART)-base $(patsubst lpm_lane%,lpm_leaf%,$(HANDOFF_BLOCK_PART))-base

.PHONY: handoff-block-test
handoff-block-test:
	rm -rf $(HANDOFF_BLOCK_TEST_DIR)
	for case in listed unlisted; do for run in $(handoff_block_runs); do \
	  test -f $(HANDOFF_SIGNOFF)/$$run/report.json || { echo "handoff block test: no run $$run" >&2; exit 1; }; \
	  mkdir -p $(HANDOFF_BLOCK_TEST_DIR)/$$case/$$run; \
	  ln -s $(abspath $(HANDOFF_SIGNOFF)/$$run)/* $(HANDOFF_BLOCK_TEST_DIR)/$$case/$$run/; \
	  rm $(HANDOFF_BLOCK_TEST_DIR)/$$case/$$run/report.json; \
	  cp $(HANDOFF_SIGNOFF)/$$run/report.json $(HANDOFF_BLOCK_TEST_DIR)/$$case/$$run/; \
	done; \
	sed -i 's|$(HANDOFF_SIGNOFF)/|$(HANDOFF_BLOCK_TEST_DIR)/'$$case'/|g' $(HANDOFF_BLOCK_TEST_DIR)/$$case/$(HANDOFF_BLOCK_TOP)-base/report.json; \
	done
	$(PYTHON) -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	  report['checks']['drc']['status'] = 'fail'; json.dump(report, open(path, 'w'), indent=1)" \
	  $(HANDOFF_BLOCK_TEST_DIR)/unlisted/$(HANDOFF_BLOCK_PART)-base/report.json
	@reports="$(PYTHON) scripts/handoff_reports.py --pending $(HANDOFF_PENDING)"; \
	$$reports --signoff $(HANDOFF_BLOCK_TEST_DIR)/listed check --revision base \
	  --stamp $(HANDOFF_BLOCK_TEST_DIR)/listed/runs.stamp $(HANDOFF_BLOCK_TOP) > $(HANDOFF_BLOCK_TEST_DIR)/listed.log 2>&1 \
	  || { cat $(HANDOFF_BLOCK_TEST_DIR)/listed.log; echo "handoff block test: FAIL, the listed case was refused" >&2; exit 1; }; \
	grep "the block's own rows" $(HANDOFF_BLOCK_TEST_DIR)/listed.log; \
	if $$reports --signoff $(HANDOFF_BLOCK_TEST_DIR)/unlisted check --revision base \
	    --stamp $(HANDOFF_BLOCK_TEST_DIR)/unlisted/runs.stamp $(HANDOFF_BLOCK_TOP) > $(HANDOFF_BLOCK_TEST_DIR)/unlisted.log 2>&1; then \
	  echo "handoff block test: FAIL, a block run failing on an unlisted item was passed" >&2; exit 1; fi; \
	cat $(HANDOFF_BLOCK_TEST_DIR)/unlisted.log; \
	grep -q "does not list (drc)" $(HANDOFF_BLOCK_TEST_DIR)/unlisted.log \
	  || { echo "handoff block test: FAIL, refused for another reason" >&2; exit 1; }; \
	echo "handoff block test: PASS (open blocks on listed rows passed, a block's unlisted failure refused)"
