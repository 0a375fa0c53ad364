# =============================================================================
# antenna_strict.py
# The kit's antenna deck with diodes joined only through upper metal not
# counted, run on the block's GDS
# =============================================================================
#
# The kit's deck passes a gate whose net reaches a diode only through a
# higher metal, while the charge on the lower metals reaches the gate before
# that metal is made. This copy of the deck counts a diode nowhere, so every
# gate must meet the plain ratio limits on its own. The copy is written from
# the installed deck at every run; a substitution that finds nothing stops
# the check, so a change of the kit's deck cannot pass unseen.
#
# The deck marks every gate over the kit's limit of 200. Seen this way, a
# ratio up to 220 may stand on this kit (the sign-off command's notes on
# closing, ihp-sg13g2): such gates are listed, and the check fails on a
# gate above 220.
#
#   python3 scripts/antenna_strict.py GDS OUT_DIR
#   python3 scripts/antenna_strict.py --judge REPORT            (report only)
#   python3 scripts/antenna_strict.py --strip-diodes GDS COPY   (fault input)
#
# Exit status 0 only for a report that holds every rule and no gate above
# 220.

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TOP = "meadowfoam"
DIODE_CELLS = ("sg13g2_antennanp",)
TIME_LIMIT_S = 90 * 60
DECK_LIMIT = 200
STANDING_LIMIT = 220


def fail(message):
    print(f"antenna_strict: {message}")
    print("antenna_strict: FAIL")
    sys.exit(1)


def strict_deck(deck_dir):
    with open(os.path.join(deck_dir, "antenna.drc")) as handle:
        text = handle.read()
    # (pattern, replacement, what it does)
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0",
         "no net counts as having a diode"),
        (r"\{ var =>", '{ "d" => diode, var =>',
         "the ratio script sees the diode layer"),
        (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})",
         "kept from the ratio only by a diode on the net itself"),
        (r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'",
         "the deck's include files are read from the kit"),
    ]
    for pattern, replacement, purpose in edits:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count == 0:
            fail(f"the kit's antenna deck has no '{pattern}' ({purpose})")
    return text


def run_deck(gds, out_dir):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech",
                            "klayout", "tech", "drc", "rule_decks")
    # KLayout takes a relative report path from the deck's folder.
    out_dir = os.path.abspath(out_dir)
    gds = os.path.abspath(gds)
    os.makedirs(out_dir, exist_ok=True)
    deck = os.path.join(out_dir, "antenna_strict.drc")
    report = os.path.join(out_dir, "antenna_strict.lyrdb")
    with open(deck, "w") as handle:
        handle.write(strict_deck(deck_dir))
    if os.path.exists(report):
        os.remove(report)
    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}",
               "-rd", f"topcell={TOP}", "-rd", f"report={report}"]
    with open(os.path.join(out_dir, "klayout.log"), "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish within {TIME_LIMIT_S} s")
    if status != 0:
        fail(f"KLayout stopped with status {status} (see {out_dir}/klayout.log)")
    return report


def judge(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report: {error}")
    rules = [category.findtext("name") for category in root.iter("category")]
    ratio_rules = [name for name in rules if name and re.match(r"Ant\.[bd]_", name)]
    if len(ratio_rules) < 13:
        fail(f"the report names {len(ratio_rules)} ratio rules, expected 13 (Metal1 to TopMetal2, Via1 to TopVia2)")
    gates = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith("polygon:")), None)
        sums = [float(match.group(1)) for value in values
                for match in [re.match(r"\[#sum_\w+\] float: ([0-9.eE+-]+)", value)] if match]
        if shape is None or not sums:
            fail(f"a marker of {rule} without a gate shape or cumulative ratio: {values[:3]}")
        numbers = [float(number) for number in re.findall(r"[0-9.]+", shape)]
        x = min(numbers[0::2])
        y = min(numbers[1::2])
        key = (round(x, 2), round(y, 2))
        worst = max(sums)
        if key not in gates or worst > gates[key][1]:
            gates[key] = (rule, worst)
    above = 0
    for (x, y), (rule, worst) in sorted(gates.items()):
        verdict = "above 220" if worst > STANDING_LIMIT else "stands, up to 220"
        above += worst > STANDING_LIMIT
        print(f"antenna_strict: gate at ({x:.2f}, {y:.2f}): cumulative ratio {worst:.1f} "
              f"({rule}, limit {DECK_LIMIT}; {verdict})")
    print(f"antenna_strict: {len(ratio_rules)} ratio rules read, {len(gates)} gates over a limit")
    print(f"antenna_strict: {above} gates above {STANDING_LIMIT}")
    if above:
        print("antenna_strict: FAIL")
        return 1
    print("antenna_strict: PASS")
    return 0


def strip_diodes(gds, copy):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(TOP)
    removed = 0
    for instance in list(top.each_inst()):
        if instance.cell.name in DIODE_CELLS:
            instance.delete()
            removed += 1
    if removed == 0:
        fail("the GDS holds no antenna diode to take out")
    layout.write(copy)
    print(f"antenna_strict: {removed} diodes taken out of the copy")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--strip-diodes":
        strip_diodes(sys.argv[2], sys.argv[3])
        sys.exit(0)
    if len(sys.argv) == 3 and sys.argv[1] == "--judge":
        sys.exit(judge(sys.argv[2]))
    if len(sys.argv) != 3:
        fail("usage: antenna_strict.py GDS OUT_DIR | --judge REPORT | --strip-diodes GDS COPY")
    sys.exit(judge(run_deck(sys.argv[1], sys.argv[2])))
