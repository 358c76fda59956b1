# ============================================================================
# signoff.mk
# Sign-off runs of both levels and own checks
# ============================================================================

SIGNOFF_CORES   ?= 8
SIGNOFF_PART    := signoff/fct_subtable.toml
SIGNOFF_TOP     := signoff/fct.toml
# The command refuses rows that name no check of its own, so the own
# checks' open items have a file of their own.
SIGNOFF_PENDING := signoff/own_pending

# The top's level name in the keys and its design file
OWN_TOP_NAME ?= fct
OWN_DESIGN   ?= designs/fct.json
OWN_PART_OUT ?= build/signoff/fct_subtable
OWN_TOP_OUT  ?= build/signoff/fct
OWN_DIR      ?= build/own
OWN_THREADS  ?= 2
OWN_TIMEOUT  ?= 1800

SIGNOFF_OWN += own-flat-timing own-clock-tree own-utilization own-vt-mix

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# {mode} and {corner} are filled in by the scripts. Point the top's views at
# other files to time a scratch top: make own-flat-timing OWN_TOP_NETLIST=...
OWN_PART_NETLIST ?= $(OWN_PART_OUT)/layout/final.v
OWN_PART_SPEF    ?= $(OWN_PART_OUT)/parasitics/{corner}.spef
OWN_PART_LIBS    ?= $(OWN_PART_OUT)/timing/{mode}/{corner}/sta.tcl
OWN_PART_ODB     ?= $(OWN_PART_OUT)/layout/final.odb
OWN_TOP_NETLIST  ?= $(OWN_TOP_OUT)/layout/final.v
OWN_TOP_SPEF     ?= $(OWN_TOP_OUT)/parasitics/{corner}.spef
OWN_TOP_LIBS     ?= $(OWN_TOP_OUT)/timing/{mode}/{corner}/sta.tcl
OWN_TOP_ODB      ?= $(OWN_TOP_OUT)/layout/final.odb
OWN_MODES        ?= func shift mbist
OWN_CORNERS      ?= SS FF

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------
# The banks and the FIFO macros have a typical view only. The top's
# constraints derate the FIFO macros, and the banks' derate is added here.
OWN_FLAT_ARGS = --root . --name $(OWN_TOP_NAME) --top fct --netlist $(OWN_TOP_NETLIST) --spef '$(OWN_TOP_SPEF)' \
  --block-module fct_subtable --block-netlist $(OWN_PART_NETLIST) --block-spef '$(OWN_PART_SPEF)' --copies 4 \
  --libs-from '$(OWN_PART_LIBS)' --libs-from '$(OWN_TOP_LIBS)' --sdc 'constraints/fct_{mode}.sdc' \
  --typical-only fakeram_256x128 fakeregfile_128x64 --derate fakeram_256x128 \
  --corners $(OWN_CORNERS) --threads $(OWN_THREADS) --timeout $(OWN_TIMEOUT) --work $(OWN_DIR)/flat

OWN_ALONE_ARGS = --root . --name fct_subtable --top fct_subtable --netlist $(OWN_PART_NETLIST) \
  --spef '$(OWN_PART_SPEF)' --libs-from '$(OWN_PART_LIBS)' --sdc 'constraints/fct_subtable_{mode}.sdc' \
  --typical-only fakeram_256x128 --corners $(OWN_CORNERS) --threads $(OWN_THREADS) \
  --timeout $(OWN_TIMEOUT) --work $(OWN_DIR)/alone

.PHONY: own-flat-timing own-clock-tree own-utilization own-vt-mix

own-flat-timing:
	python3 tools/flat_timing/flat_timing.py $(OWN_FLAT_ARGS) --modes $(OWN_MODES) \
	  --report $(OWN_DIR)/own-flat-timing.txt

# The functional sessions are reused when own-flat-timing has run on the same
# views. A session that cannot run leaves no table, which the judgement below
# then reports.
own-clock-tree:
	python3 tools/flat_timing/flat_timing.py $(OWN_FLAT_ARGS) --modes func --sessions-only; \
	python3 tools/flat_timing/flat_timing.py $(OWN_ALONE_ARGS) --modes func --sessions-only; \
	python3 tools/clock_tree/clock_tree.py --name $(OWN_TOP_NAME) --flat $(OWN_DIR)/flat --alone $(OWN_DIR)/alone \
	  --corners $(OWN_CORNERS) --report $(OWN_DIR)/own-clock-tree.txt

# ----------------------------------------------------------------------------
# Utilization and Vt mix
# ----------------------------------------------------------------------------
own-utilization:
	python3 tools/utilization/utilization.py --name fct_subtable --odb $(OWN_PART_ODB) \
	  --top-name $(OWN_TOP_NAME) --top-odb $(OWN_TOP_ODB) --work $(OWN_DIR)/utilization \
	  --report $(OWN_DIR)/own-utilization.txt

own-vt-mix:
	python3 tools/vt_mix/vt_mix.py --block-netlist $(OWN_PART_NETLIST) --name $(OWN_TOP_NAME) \
	  --netlist $(OWN_TOP_NETLIST) --report $(OWN_DIR)/own-vt-mix.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Every line of every own report is printed. A FAIL whose key matches the
# first column of a pending row is open, and any other FAIL, a report that
# is missing or holds an unparsed line, or a sign-off run that did not end in
# PASS or OPEN fails the whole. A check that could not run fails whatever
# the pending list says.
define SIGNOFF_SUMMARY_PY
import fnmatch, os, sys

folder, pending_file, targets, logs = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
rows = []
if os.path.exists(pending_file):
    for line in open(pending_file):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            rows.append(fields[0])
failed, opened, passed = [], [], 0

for log in logs:
    try:
        lines = [line.strip() for line in open(log) if line.strip()]
    except OSError:
        lines = []
    verdict = " ".join(lines[-1].split()[:2]) if lines else "no output"
    print(f"  {log}: {verdict}")
    if verdict == "SIGNOFF OPEN":
        opened.append(log)
    elif verdict != "SIGNOFF PASS":
        failed.append(f"{log} ({verdict})")

for target in targets:
    path = os.path.join(folder, target + ".txt")
    if not os.path.exists(path):
        print(f"  FAIL {target}: no report {path}")
        failed.append(target)
        continue
    for line in open(path).read().splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("PASS", "FAIL", "INFO"):
            print(f"  FAIL {target}: unparsed line: {line}")
            failed.append(target)
            continue
        unrun = "cannot run" in line or "not run" in line
        if fields[0] == "FAIL" and not unrun and any(fnmatch.fnmatchcase(fields[1], row) for row in rows):
            print(f"  OPEN {line[5:]}")
            opened.append(fields[1])
            continue
        print(f"  {line}")
        if fields[0] == "FAIL":
            failed.append(fields[1])
        elif fields[0] == "PASS":
            passed += 1

result = "FAIL" if failed else "OPEN" if opened else "PASS"
print(f"signoff: {result}, {passed} own figures passed, {len(opened)} open, {len(failed)} failed"
      + (": " + ", ".join(failed[:8]) if failed else ""))
sys.exit(1 if failed else 0)
endef
export SIGNOFF_SUMMARY_PY

signoff_summary = python3 -c "$$SIGNOFF_SUMMARY_PY" $(OWN_DIR) $(SIGNOFF_PENDING) '$(SIGNOFF_OWN)' '$(1)'

# ----------------------------------------------------------------------------
# Entries
# ----------------------------------------------------------------------------
# Entries
# ----------------------------------------------------------------------------
# The partition is signed off first, since the top's level checks read its
# run. Both runs and every own check go ahead whatever the one before gave,
# and the summary decides. Stale own reports are removed first, so that a
# check that stops early shows as missing.
.PHONY: signoff signoff-build signoff-runs signoff-own signoff-own-checks
.PHONY: signoff-run-part signoff-run-top signoff-checksums

SIGNOFF_TOP_CORES ?= 12

# Everything the runs read, from the partition's synthesis to the top's GDS,
# through both ECO stages, at the thread counts the Makefiles pin.
signoff-build: $(PART)/6_final.gds $(PART_VIEWS) $(TOP)/6_final.gds

# A release run writes each level's figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record

signoff-run-part:
	@mkdir -p $(dir $(OWN_PART_OUT))
	-signoff run $(SIGNOFF_PART) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(OWN_PART_OUT) 2>&1 | tee $(OWN_PART_OUT).log

signoff-run-top:
	@mkdir -p $(dir $(OWN_TOP_OUT))
	-signoff run $(SIGNOFF_TOP) -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) --out $(OWN_TOP_OUT) 2>&1 | tee $(OWN_TOP_OUT).log

signoff-runs:
	@$(MAKE) --no-print-directory signoff-run-part
	@$(MAKE) --no-print-directory signoff-run-top

# Checksums of the final databases and GDS, for the release record
SIGNOFF_CHECKSUMS := build/signoff/checksums.txt

signoff-checksums:
	@mkdir -p $(dir $(SIGNOFF_CHECKSUMS))
	sha256sum $(PART)/6_final.odb $(PART)/6_final.gds $(TOP)/6_final.odb $(TOP)/6_final.gds \
	  | tee $(SIGNOFF_CHECKSUMS)

signoff-own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(addprefix $(OWN_DIR)/,$(addsuffix .txt,$(SIGNOFF_OWN)))
	-@$(MAKE) --no-print-directory -k $(SIGNOFF_OWN)

signoff-own: signoff-own-checks
	@echo "signoff: own checks on $(OWN_PART_OUT) and $(OWN_TOP_OUT)"
	@$(call signoff_summary,)

signoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory signoff-checksums
	@$(MAKE) --no-print-directory signoff-runs
	@$(MAKE) --no-print-directory signoff-own-checks
	@echo "signoff: runs and own checks"
	@$(call signoff_summary,$(OWN_PART_OUT).log $(OWN_TOP_OUT).log)
