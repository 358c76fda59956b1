# ============================================================================
# test_check_floorplan.py
# Floorplan check on good and deliberately wrong inputs
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tools" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"

LEVELS = {
    "fct_subtable": (ROOT / "flow/fct_subtable/config.mk", ROOT / "signoff/fct_subtable.limits.toml"),
    "fct":          (ROOT / "flow/fct/config.mk",          ROOT / "signoff/fct.limits.toml"),
}


# ----------------------------------------------------------------------------
# Facts of a placement that meets the plan
# ----------------------------------------------------------------------------
BANK_WIDTH = 16.72
BANK_HEIGHT = 84.0
BANK_ROW = [
    ("g_slot\\[0\\].u_key_bank.u_macro",   0.54,    "R180"),
    ("g_slot\\[0\\].u_count_bank.u_macro", 29.257,  "MX"),
    ("g_slot\\[1\\].u_key_bank.u_macro",   45.978,  "R180"),
    ("g_slot\\[1\\].u_count_bank.u_macro", 74.695,  "MX"),
    ("u_fp_bank.u_macro",                  91.415,  "R180"),
    ("g_slot\\[2\\].u_key_bank.u_macro",   115.135, "R180"),
    ("g_slot\\[2\\].u_count_bank.u_macro", 143.852, "MX"),
    ("g_slot\\[3\\].u_key_bank.u_macro",   160.572, "R180"),
    ("g_slot\\[3\\].u_count_bank.u_macro", 189.29,  "MX"),
]


def macro(name, master, x, y, width, height, orient):
    return {"name": name, "master": master, "orient": orient,
            "box": [x, y, x + width, y + height], "status": "FIRM"}


def port(name, x, y, layer, edge):
    half = 0.01
    if edge in ("south", "north"):
        box = [x - half, y, x + half, y + 0.1] if edge == "south" else [x - half, y - 0.1, x + half, y]
    else:
        box = [x, y - half, x + 0.1, y + half]
    return {"name": name, "placed": True, "shapes": [{"layer": layer, "box": box}]}


def chains(count, length, prefix="u_stage"):
    flops, stitched = [], []
    for chain in range(count):
        names = [f"{prefix}{chain}.q_reg_{index}" for index in range(length)]
        flops += [{"name": name, "scan": True, "domain": "clk"} for name in names]
        stitched.append({"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                         "flops": names, "blocks": [], "error": None})
    return flops, stitched


def partition_facts():
    top = 137.16
    y = top - BANK_HEIGHT
    macros = [macro(name, "fakeram_256x128", x, y, BANK_WIDTH, BANK_HEIGHT, orient)
              for name, x, orient in BANK_ROW]
    blockages = []
    for bank in macros:
        x0, y0, x1, y1 = bank["box"]
        if bank["orient"] == "R180":
            width = 7.0 if "fp_bank" in bank["name"] else 5.998
            blockages.append({"box": [x1, y0, x1 + width, y1], "soft": True})
        else:
            blockages.append({"box": [x0 - 5.998, y0, x0, y1], "soft": True})

    ports = [port("clk", 203.5, 0.0, "M5", "south")]
    choice = ["st_hit", "st_load[0]", "st_load[1]", "st_load[2]", "cmd_valid", "cmd_insert"]
    ports += [port(name, 191.0 + index, 0.0, "M5", "south") for index, name in enumerate(choice)]
    ports += [port(f"other[{index}]", 127.0 + index * 0.096, 0.0, "M5", "south") for index in range(555)]

    flops, stitched = chains(8, 20)
    return {"design": "fct_subtable", "die": [0, 0, 206.55, 137.70], "core": [0.54, 0.54, 206.01, 137.16],
            "rows": [[0.54, 0.54 + 0.27 * row, 206.01, 0.81 + 0.27 * row] for row in range(190)],
            "blockages": blockages,
            "areas": {"std": 2100.0, "tap": 126.0, "macro": 9 * BANK_WIDTH * BANK_HEIGHT, "fill": 0.0},
            "macros": macros, "ports": ports, "flops": flops, "chains": stitched}


def top_facts():
    macros = [macro("u_sub0", "fct_subtable", 10.032, 187.92, 206.55, 137.70, "R0"),
              macro("u_sub1", "fct_subtable", 10.032, 0.0, 206.55, 137.70, "MX"),
              macro("u_sub2", "fct_subtable", 228.546, 187.92, 206.55, 137.70, "MY"),
              macro("u_sub3", "fct_subtable", 228.546, 0.0, 206.55, 137.70, "R180")]
    for index, (x, orient) in enumerate([(10.0, "MY"), (28.36, "R0"), (36.72, "MY"), (55.08, "R0")]):
        macros.append(macro(f"u_fifo.g_macro\\[{index}\\].u_ram.u_macro", "fakeregfile_128x64",
                            x, 146.016, 8.36, 33.6, orient))
    ports = [port("clk", 5.2, 0.0, "M5", "south"), port("rst_n", 6.0, 0.0, "M5", "south")]
    ports += [port(f"desc_key[{index}]", 0.0, 166.0 + index * 0.1, "M4", "west") for index in range(100)]
    ports += [port(f"exp_tdata[{index}]", 0.0, 141.0 + index * 0.1, "M6", "west") for index in range(100)]
    ports += [port(name, 218.0 + index, 0.0, layer, "south")
              for index, (name, layer) in enumerate([("mgmt_clk", "M5"), ("reg_req", "M7"), ("tck", "M3"),
                                                     ("trst_n", "M5"), ("tms", "M7"), ("tdi", "M3"),
                                                     ("tdo", "M5"), ("scan_en", "M7")])]
    flops, stitched = chains(40, 10, prefix="u_top")
    flops.append({"name": "u_tap.ir_reg_0", "scan": False, "domain": "tck"})
    return {"design": "fct", "die": [0, 0, 435.132, 325.62], "core": [0, 0, 435.132, 325.62],
            "rows": [[64.5, 138.78 + 0.27 * row, 435.132, 139.05 + 0.27 * row] for row in range(20)],
            "blockages": [], "areas": {"std": 10000.0, "tap": 100.0, "macro": 0.0, "fill": 0.0},
            "macros": macros, "ports": ports, "flops": flops, "chains": stitched}


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def run(tmp_path, level, facts=None, settings=None, limits=None, extra=()):
    default_settings, default_limits = LEVELS[level]
    command = [sys.executable, str(SCRIPT), level,
               "--settings", str(settings or default_settings), "--limits", str(limits or default_limits)]
    if facts is not None:
        path = tmp_path / "facts.json"
        path.write_text(json.dumps(facts))
        command += ["--facts", str(path)]
    command += list(extra)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def failed_items(output):
    return {line.split()[1] for line in output.splitlines() if line.startswith("FAIL")}


# ----------------------------------------------------------------------------
# Good inputs pass
# ----------------------------------------------------------------------------
@pytest.mark.parametrize("level,facts", [("fct_subtable", partition_facts), ("fct", top_facts)])
def test_plan_passes(tmp_path, level, facts):
    code, output = run(tmp_path, level, facts())
    assert code == 0, output
    assert "0 failed" in output.splitlines()[-1]


# ----------------------------------------------------------------------------
# Wrong inputs fail with the named item
# ----------------------------------------------------------------------------
# Each case edits one line of the level's config.mk.
SETTINGS_EDITS = {
    "wrong_top_layer":    ("fct_subtable", "routing",
                           "export MAX_ROUTING_LAYER   = M6", "export MAX_ROUTING_LAYER   = M7"),
    "die_over_area_goal": ("fct", "settings",
                           "export FCT_DIE_AREA_MAX    = 142000", "export FCT_DIE_AREA_MAX    = 150000"),
}


@pytest.mark.parametrize("case", SETTINGS_EDITS)
def test_edited_settings_fail(tmp_path, case):
    level, item, old, new = SETTINGS_EDITS[case]
    text = LEVELS[level][0].read_text()
    assert old in text
    settings = tmp_path / "config.mk"
    settings.write_text(text.replace(old, new))
    facts = partition_facts() if level == "fct_subtable" else top_facts()
    code, output = run(tmp_path, level, facts, settings=settings)
    assert code != 0
    assert failed_items(output) == {item}, output


def test_wrong_top_layer_in_limits(tmp_path):
    code, output = run(tmp_path, "fct_subtable", partition_facts(),
                       limits=CASES / "floorplan_bad_limits.toml")
    assert code != 0
    assert failed_items(output) == {"routing"}, output


def test_bank_in_wrong_orientation(tmp_path):
    facts = partition_facts()
    bank = next(bank for bank in facts["macros"] if "g_slot\\[1\\].u_count_bank" in bank["name"])
    bank["orient"] = "R180"
    code, output = run(tmp_path, "fct_subtable", facts)
    assert code != 0
    assert "bank_row" in failed_items(output), output
    assert "in R180, planned MX" in output


def unstitch(facts):
    facts["chains"] = []
    for flop in facts["flops"]:
        flop["scan"] = False


def lengthen_chains(facts):
    facts["flops"], facts["chains"] = chains(8, 601)


# Each case changes the facts of a placement that meets the plan. Exactly
# the named item fails, with the message where one is given.
WRONG_FACTS = {
    "partition_copy_in_wrong_orientation": (
        "fct", lambda facts: facts["macros"][2].update(orient="MX"), "partitions", "u_sub2 in MX, planned MY"),
    "row_on_south_edge": (
        "fct", lambda facts: facts["rows"].append([0.0, 0.0, 8.0, 0.27]),
        "edge_rows", "row at y 0 to 0.27 lies within 0.54 um"),
    "unstitched_scan": (
        "fct_subtable", unstitch, "scan", "0 chains stitched, planned 8"),
    "long_chain": (
        "fct_subtable", lengthen_chains, "scan", "holds 601 flops, at most 600"),
    "chain_across_domains": (
        "fct_subtable", lambda facts: facts["flops"][3].update(domain="mgmt_clk"), "scan", "mixes 2 clock domains"),
    "utilization_over_bound": (
        "fct_subtable", lambda facts: facts["areas"].update(std=4000.0), "utilization", ""),
    "row_under_bank_halo": (
        "fct_subtable", lambda facts: facts["rows"].append([0.54, 54.9, 209.52, 55.17]), "halo", ""),
    "port_off_window": (
        "fct_subtable", lambda facts: facts["ports"][0]["shapes"][0].update(box=[100.0, 0.0, 100.02, 0.1]),
        "pins", "clk at 100.010"),
}


@pytest.mark.parametrize("case", WRONG_FACTS)
def test_wrong_facts_fail(tmp_path, case):
    level, change, item, message = WRONG_FACTS[case]
    facts = partition_facts() if level == "fct_subtable" else top_facts()
    change(facts)
    code, output = run(tmp_path, level, facts)
    assert code != 0
    assert failed_items(output) == {item}, output
    assert message in output


def test_missing_database_fails(tmp_path):
    code, output = run(tmp_path, "fct_subtable", extra=["--odb", str(tmp_path / "none.odb")])
    assert code != 0
    assert "FAIL  database" in output
    assert "cannot read" in output


def test_missing_section_fails(tmp_path):
    facts = partition_facts()
    del facts["chains"]
    code, output = run(tmp_path, "fct_subtable", facts)
    assert code != 0
    assert "facts lack 'chains'" in output


def test_unset_setting_fails(tmp_path):
    settings = tmp_path / "config.mk"
    lines = LEVELS["fct_subtable"][0].read_text().splitlines()
    settings.write_text("\n".join(line for line in lines if "CORE_AREA" not in line) + "\n")
    code, output = run(tmp_path, "fct_subtable", partition_facts(), settings=settings)
    assert failed_items(output) == {"settings"}, output
    assert "CORE_AREA is not set" in output


# ----------------------------------------------------------------------------
# A database read through openroad
# ----------------------------------------------------------------------------
# The bank row of the plan with the fingerprint bank turned to MX, and one
# chain of three flops behind a port buffer and a clock gate.
MAKE_DATABASE = r'''
import os
import sys
import odb

lef = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lef"
db = odb.dbDatabase.create()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "fakeram_256x128.lef"):
    odb.read_lef(db, f"{lef}/{name}")
tech = db.getTech()
unit = tech.getDbUnitsPerMicron()

def dbu(um):
    return int(round(um * unit))

block = odb.dbBlock_create(odb.dbChip_create(db, tech), "fct_subtable")
block.setDieArea(odb.Rect(0, 0, dbu(206.55), dbu(137.70)))
block.setCoreArea(odb.Rect(dbu(0.54), dbu(0.54), dbu(206.01), dbu(137.16)))
site = next(site for lib in db.getLibs() for site in lib.getSites())
odb.dbRow_create(block, "row0", site, dbu(0.54), dbu(0.54), "R0", "HORIZONTAL", 100, site.getWidth())

banks = [("g_slot\\[0\\].u_key_bank.u_macro", 0.54, "R180"), ("u_fp_bank.u_macro", 91.415, "MX")]
for name, x, orient in banks:
    bank = odb.dbInst_create(block, db.findMaster("fakeram_256x128"), name)
    bank.setOrient(orient)
    bank.setLocation(dbu(x), dbu(53.16))
    bank.setPlacementStatus("FIRM")

def port(name, direction, x):
    net = odb.dbNet_create(block, name)
    bterm = odb.dbBTerm_create(net, name)
    bterm.setIoType(direction)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, tech.findLayer("M5"), dbu(x), 0, dbu(x) + 24, 100)
    pin.setPlacementStatus("PLACED")
    return net

def cell(master, name, pins):
    inst = odb.dbInst_create(block, db.findMaster(master + "_ASAP7_75t_L"), name)
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
    return inst

def net(name):
    return odb.dbNet_create(block, name)

clock, enable, scan_in, scan_out = (port("clk", "INPUT", 203.5), port("scan_en", "INPUT", 150.0),
                                    port("scan_in[0]", "INPUT", 151.0), port("scan_out[0]", "OUTPUT", 152.0))
gated, buffered = net("clk_gated"), net("scan_in_buffered")
cell("ICGx1", "u_gate", {"CLK": clock, "ENA": enable, "SE": enable, "GCLK": gated})
cell("BUFx2", "input1", {"A": scan_in, "Y": buffered})
source = buffered
for index in range(3):
    output = scan_out if index == 2 else net(f"q{index}")
    cell("SDFHx1", f"q_reg_{index}", {"CLK": gated, "SI": source, "SE": enable, "QN": output})
    source = output
odb.write_db(db, sys.argv[1])
'''


def test_database_bank_in_wrong_orientation(tmp_path):
    maker = tmp_path / "make_database.py"
    maker.write_text(MAKE_DATABASE)
    database = tmp_path / "bad.odb"
    made = subprocess.run(["openroad", "-python", "-no_init", "-exit", str(maker), str(database)],
                          capture_output=True, text=True, timeout=120, stdin=subprocess.DEVNULL)
    assert database.is_file(), made.stdout + made.stderr

    facts = tmp_path / "facts.json"
    code, output = run(tmp_path, "fct_subtable", extra=["--odb", str(database), "--write-facts", str(facts)])
    assert code != 0
    assert "bank_row" in failed_items(output), output
    assert "u_fp_bank.u_macro in MX, planned R180" in output

    read = json.loads(facts.read_text())
    assert [(chain["scan_in"], chain["scan_out"], chain["flops"], chain["error"]) for chain in read["chains"]] == \
        [("scan_in[0]", "scan_out[0]", ["q_reg_0", "q_reg_1", "q_reg_2"], None)]
    assert {flop["domain"] for flop in read["flops"]} == {"clk"}
