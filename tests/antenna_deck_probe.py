# ============================================================================
# antenna_deck_probe.py
# Antenna deck of the GDS on three small layouts
# ============================================================================

# Usage: $PYTHON_EXE tests/antenna_deck_probe.py DECK KIT_DECK FOLDER
#
# Each layout holds one SRAM and a 300 um Metal2 wire on its A_ADDR[0] pin.
# Without a diode both decks must flag the wire. With a diode joined to the
# wire on Metal1 neither may. With the diode joined only through Metal3 the
# kit's deck passes and the sign-off copy must flag Metal2.

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

deck, kit_deck, folder = (os.path.abspath(path) for path in sys.argv[1:4])
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
diode_name = "sg13g2_antennanp"

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)

# A_ADDR[0] of the SRAM's LEF, and the diode's A pin, in um
PIN_X0, PIN_X1 = 114.60, 114.86
WIRE_LENGTH    = 300.0
DIODE_PIN      = (0.405, 0.57, 1.05, 1.16)


def build(case):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(os.path.join(kit, "sg13g2_sram", "gds", sram_name + ".gds"))
    layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
    top = layout.create_cell("probe")
    top.insert(db.CellInstArray(layout.cell(sram_name).cell_index(), db.Trans(0, 0)))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    box(METAL2, PIN_X0, -WIRE_LENGTH, PIN_X1, 0.26)
    if case == "bare":
        return layout

    # Diode below the wire's end, its A pin under the wire
    diode_x = PIN_X0 - DIODE_PIN[0]
    diode_y = -WIRE_LENGTH - 20.0
    top.insert(db.DCellInstArray(layout.cell(diode_name).cell_index(), db.DTrans(diode_x, diode_y)))
    pin_x0 = diode_x + DIODE_PIN[0]
    pin_y0 = diode_y + DIODE_PIN[1]
    if case == "joined":
        box(METAL2, PIN_X0, pin_y0, PIN_X1, -WIRE_LENGTH)
        box(VIA1, pin_x0 + 0.03, pin_y0 + 0.1, pin_x0 + 0.22, pin_y0 + 0.29)
    else:
        # Metal2 stub on the diode, joined to the wire by Metal3
        box(METAL2, PIN_X0, pin_y0, PIN_X1, pin_y0 + 0.5)
        box(VIA1, pin_x0 + 0.03, pin_y0 + 0.1, pin_x0 + 0.22, pin_y0 + 0.29)
        box(VIA2, PIN_X0 + 0.03, pin_y0 + 0.28, PIN_X0 + 0.22, pin_y0 + 0.47)
        box(VIA2, PIN_X0 + 0.03, -WIRE_LENGTH + 0.03, PIN_X0 + 0.22, -WIRE_LENGTH + 0.22)
        box(METAL3, PIN_X0 - 0.1, pin_y0 + 0.2, PIN_X1 + 0.1, -WIRE_LENGTH + 0.3)
    return layout


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def markers(rule_deck, gds, label):
    report = os.path.join(folder, label + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(folder, label + ".log"), "w") as log:
        subprocess.run(["klayout", "-b", "-r", rule_deck, "-rd", "input=" + gds, "-rd", "topcell=probe",
                        "-rd", "report=" + report, "-rd", "threads=1"], stdout=log, stderr=subprocess.STDOUT, check=True)
    if not os.path.isfile(report):
        sys.exit("antenna probe FAIL %s wrote no report" % label)
    root = ElementTree.parse(report).getroot()
    if root.find("items") is None:
        sys.exit("antenna probe FAIL %s left no items in %s" % (label, report))
    return sorted(item.findtext("category").strip("'\"") for item in root.iterfind("items/item"))


os.makedirs(folder, exist_ok=True)
expected = {
    ("bare", "kit"):      True,
    ("bare", "strict"):   True,
    ("joined", "kit"):    False,
    ("joined", "strict"): False,
    ("late", "kit"):      False,
    ("late", "strict"):   True,
}
failures = 0
for case in ("bare", "joined", "late"):
    gds = os.path.join(folder, case + ".gds")
    build(case).write(gds)
    for name, rule_deck in (("kit", kit_deck), ("strict", deck)):
        found = markers(rule_deck, gds, case + "_" + name)
        flagged = any(rule.startswith("Ant.b_Metal2") for rule in found)
        verdict = "ok" if flagged == expected[(case, name)] else "WRONG"
        failures += verdict != "ok"
        print("%-7s %-7s %-5s %s" % (case, name, verdict, ", ".join(found) or "no markers"))

if failures:
    sys.exit("antenna probe FAIL %d of 6 verdicts wrong" % failures)
print("antenna probe pass 6 of 6 verdicts")
