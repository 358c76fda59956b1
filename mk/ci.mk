# ============================================================================
# ci.mk
# Continuous integration checks of both levels
# ============================================================================

CI_DIR           := build/ci
CI_JOBS          ?= 4
CI_FLOW_CORES    ?= 6
CI_SIGNOFF_CORES ?= 4
CI_BENCH_GROUPS  ?= lock,design,bench,coverage,mutants
CI_PART_ODB       = $(PART)/3_3_place_gp.odb
CI_TOP_NETLIST    = $(TOP)/1_2_yosys.v

CI_STEPS := pytest bench_fct bench_sub part_gp floorplan_sub early_sub top_synth early_top floorplan_top

# ----------------------------------------------------------------------------
# Step wrapper
# ----------------------------------------------------------------------------
# $(call ci_step,NAME,COMMAND) runs COMMAND with its output in the step's log
# and records pass or fail with the time taken. The last line of the log is
# echoed, so a signoff step shows its verdict. Under make ci a failed step
# still returns success, so that the steps after it are scheduled and find
# the failure in its record.
define ci_step
	@mkdir -p $(CI_DIR)/logs $(CI_DIR)/status
	@echo "ci: $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1 < /dev/null; then result=pass; else result=fail; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/status/$(1); \
	echo "ci: $(1) $$result in $$seconds s: $$(grep -v '^[[:space:]]*$$' $(CI_DIR)/logs/$(1).log | tail -n 1)"; \
	[ $$result = pass ] || [ -n "$(CI_KEEP_GOING)" ]
endef

# A step that needs another's product fails at once when that step failed,
# so a stale product from an earlier run is never judged.
ci_needs = for step in $(1); do \
  [ "$$(cut -d' ' -f1 $(CI_DIR)/status/$$step 2>/dev/null)" = pass ] || \
  { echo "ci: not run, $$step did not pass"; exit 1; }; done

# ----------------------------------------------------------------------------
# Sign-off verdict
# ----------------------------------------------------------------------------
# A run passes when its last line is SIGNOFF PASS, or SIGNOFF PARTIAL with
# every check that report.json lists, and every item of it, passed or N/A.
# The checks named by --only must all be there.
define CI_VERDICT_PY
import json, sys

log, folder, selected = sys.argv[1], sys.argv[2], [name for name in sys.argv[3].split(",") if name]
lines = [line.strip() for line in open(log) if line.strip()]
verdict = " ".join(lines[-1].split()[:2]) if lines else "no output"
misses = []
if verdict not in ("SIGNOFF PASS", "SIGNOFF PARTIAL"):
    misses.append(f"last line {verdict}")
try:
    report = json.load(open(f"{folder}/report.json"))
    checks = report["checks"]
    if f"SIGNOFF {report['verdict']}" != verdict:
        misses.append(f"report.json says {report['verdict']}")
except (OSError, ValueError, KeyError) as error:
    checks = {}
    misses.append(f"report.json unreadable ({error})")
for name in selected:
    if name not in checks:
        misses.append(f"{name} not run")
for name, check in checks.items():
    bad = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
    if check.get("status") not in ("pass", "n/a") or bad:
        misses.append(f"{name} {check.get('status')} ({len(bad)} items: {', '.join(bad[:6])})")
print(f"{verdict}: " + ("; ".join(misses) if misses else f"{len(checks)} checks passed"))
sys.exit(1 if misses else 0)
endef
export CI_VERDICT_PY

# $(call ci_signoff,CONFIG,OUT,OPTIONS,SELECTED)
ci_signoff = mkdir -p $(dir $(2)); signoff run $(1) $(3) -j $(CI_SIGNOFF_CORES) --out $(2) | tee $(2).log; \
  python3 -c "$$CI_VERDICT_PY" $(2).log $(2) '$(4)'

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
.PHONY: ci ci-steps ci-floorplan_top_placed $(addprefix ci-,$(CI_STEPS))

# ---- python tests
# pytest exits 5 when it collects nothing, which fails the step like any
# other non-zero exit.
ci-pytest:
	$(call ci_step,pytest,python3 -m pytest -p no:cacheprovider -q model/test_model.py tests --ignore=tests/test_functional_eco.py)

# ---- function: lock, design and bench of both levels
ci-bench_fct:
	$(call ci_step,bench_fct,$(call ci_signoff,signoff/fct.toml,build/signoff/ci_bench_fct,--only $(CI_BENCH_GROUPS) -D views=abstract,$(CI_BENCH_GROUPS)))

ci-bench_sub:
	$(call ci_step,bench_sub,$(call ci_signoff,signoff/fct_subtable.toml,build/signoff/ci_bench_sub,--only $(CI_BENCH_GROUPS),$(CI_BENCH_GROUPS)))

# ---- partition through global placement, then its floorplan and constraints
# The flows run serially inside a step, at CI_FLOW_CORES threads.
ci-part_gp:
	$(call ci_step,part_gp,$(MAKE) --no-print-directory -j1 part-gp NUM_CORES=$(CI_FLOW_CORES))

ci-floorplan_sub: ci-part_gp
	$(call ci_step,floorplan_sub,$(call ci_needs,part_gp); \
	  python3 tools/check_floorplan.py fct_subtable --settings $(PART_DIR)/config.mk \
	  --limits signoff/fct_subtable.limits.toml --odb $(CI_PART_ODB))

ci-early_sub: ci-part_gp ci-bench_fct ci-bench_sub
	$(call ci_step,early_sub,$(call ci_needs,part_gp); \
	  $(call ci_signoff,signoff/fct_subtable.toml,build/signoff/ci_early_sub,--early $(CI_PART_ODB),))

# ---- top: synthesized on the partition's abstract, then its constraints
# The top is not placed in CI. Its floorplan check holds the settings alone
# and lists the database items as not checked.
ci-top_synth: ci-part_gp
	$(call ci_step,top_synth,$(call ci_needs,part_gp); \
	  $(MAKE) --no-print-directory -j1 top-synth NUM_CORES=$(CI_FLOW_CORES) TOP_CORES=$(CI_FLOW_CORES) TOP_VIEWS=placed)

ci-early_top: ci-top_synth ci-bench_fct ci-bench_sub
	$(call ci_step,early_top,$(call ci_needs,top_synth); \
	  $(call ci_signoff,signoff/fct.toml,build/signoff/ci_early_top,--early $(CI_TOP_NETLIST) -D views=abstract,))

ci-floorplan_top:
	$(call ci_step,floorplan_top,python3 tools/check_floorplan.py fct --settings $(TOP_DIR)/config.mk \
	  --limits signoff/fct.limits.toml --settings-only)

# The whole top check, for a top placed outside CI (make top-place).
CI_TOP_ODB = $(TOP)/3_3_place_gp.odb

ci-floorplan_top_placed:
	$(call ci_step,floorplan_top_placed,python3 tools/check_floorplan.py fct --settings $(TOP_DIR)/config.mk \
	  --limits signoff/fct.limits.toml --odb $(CI_TOP_ODB))

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------
# Every step runs, and the summary closes the log. A step that was not
# reached counts as failed.
ci:
	@rm -rf $(CI_DIR)/status
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps CI_KEEP_GOING=1
	@passed=0; failed=0; \
	echo "ci: summary"; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/status/$$step ]; then read result seconds < $(CI_DIR)/status/$$step; \
	  else result="not run"; seconds="-"; fi; \
	  printf "  %-16s %-8s %6s s\n" $$step "$$result" $$seconds; \
	  if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cut -d' ' -f1 $(CI_DIR)/status/$$step 2>/dev/null)" = fail ]; then \
	    echo "---- $$step: last lines of $(CI_DIR)/logs/$$step.log"; tail -n 25 $(CI_DIR)/logs/$$step.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))
